// ============================================================================
// capoeira_cr.sv  Code-aided frequency and phase estimator
// ============================================================================
module capoeira_cr #(
    parameter int LANES = 2
) (
    input  logic                  clk_core,
    input  logic                  clk_reg,
    input  logic                  rst_core_n,
    input  logic                  rst_reg_n,
    input  logic                  test_mode,
    input  logic                  scan_en,
    input  logic [15:0]           scan_in,
    output logic [15:0]           scan_out,

    // West
    input  logic                  smp_valid,
    output logic                  smp_ready,
    input  logic [11:0]           smp_i,
    input  logic [11:0]           smp_q,
    input  logic                  smp_first,
    input  logic                  smp_last,

    // East
    input  logic                  dec_in_valid,
    output logic                  dec_in_ready,
    input  logic [7:0]            dec_in_i,
    input  logic [7:0]            dec_in_q,
    input  logic                  dec_in_last,
    output logic                  dec_out_valid,
    input  logic                  dec_out_ready,
    output logic [12*LANES-1:0]   dec_out_i,
    output logic [12*LANES-1:0]   dec_out_q,
    output logic [1:0]            dec_out_count,
    output logic                  dec_out_last,
    output logic [3:0]            dec_out_iteration,
    output logic                  dec_out_final,
    output logic [19:0]           dec_out_freq,
    output logic [15:0]           dec_out_phase,

    // North
    input  logic                  reg_req,
    output logic                  reg_ack,
    input  logic                  reg_write,
    input  logic [11:0]           reg_addr,
    input  logic [31:0]           reg_wdata,
    output logic [31:0]           reg_rdata,
    output logic                  reg_irq
);

    // Skid buffer depth. Each output pass read holds a credit from issue until
    // its beat leaves the east port, so the buffer must cover that round trip
    // (18 cycles with the present lanes) to issue a read every cycle.
    localparam int OUTPUT_DEPTH = 20;

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // Chains are stitched after synthesis. The scan inputs stay unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [16:0] scan_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_unused = {scan_en, scan_in};
    assign scan_out    = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic core_rst_n;
    logic reg_rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .test_mode (test_mode),
        .rst_n_out (reg_rst_n)
    );

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    logic intake_enable;
    logic soft_enable;
    logic lanes_enable;
    logic fft_enable;
    logic peak_enable;
    logic phase_enable;
    logic output_enable;
    logic intake_clk;
    logic soft_clk;
    logic lanes_clk;
    logic fft_clk;
    logic peak_clk;
    logic phase_clk;
    logic output_clk;

    clock_gate u_intake_gate (
        .clk         (clk_core),
        .enable      (intake_enable),
        .test_enable (test_mode),
        .gated_clk   (intake_clk)
    );

    clock_gate u_soft_gate (
        .clk         (clk_core),
        .enable      (soft_enable),
        .test_enable (test_mode),
        .gated_clk   (soft_clk)
    );

    clock_gate u_lanes_gate (
        .clk         (clk_core),
        .enable      (lanes_enable),
        .test_enable (test_mode),
        .gated_clk   (lanes_clk)
    );

    clock_gate u_fft_gate (
        .clk         (clk_core),
        .enable      (fft_enable),
        .test_enable (test_mode),
        .gated_clk   (fft_clk)
    );

    clock_gate u_peak_gate (
        .clk         (clk_core),
        .enable      (peak_enable),
        .test_enable (test_mode),
        .gated_clk   (peak_clk)
    );

    clock_gate u_phase_gate (
        .clk         (clk_core),
        .enable      (phase_enable),
        .test_enable (test_mode),
        .gated_clk   (phase_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk_core),
        .enable      (output_enable),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    // ------------------------------------------------------------------------
    // Sample intake
    // ------------------------------------------------------------------------
    logic        burst_done;
    logic        store_full;
    logic        burst_open;
    logic        burst_closing;
    logic [10:0] closing_length;
    logic        burst_close;
    logic        sample_error;
    logic        sample_write_enable;
    logic        sample_write_bank;
    logic [8:0]  sample_write_row;
    logic [23:0] sample_write_word;

    sample_intake u_sample_intake (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_first      (smp_first),
        .smp_last       (smp_last),
        .store_release  (burst_done),
        .store_full     (store_full),
        .burst_open     (burst_open),
        .burst_closing  (burst_closing),
        .closing_length (closing_length),
        .burst_close    (burst_close),
        .sample_error   (sample_error),
        .write_enable   (sample_write_enable),
        .write_bank     (sample_write_bank),
        .write_row      (sample_write_row),
        .write_word     (sample_write_word)
    );

    // ------------------------------------------------------------------------
    // Soft intake
    // ------------------------------------------------------------------------
    logic        soft_start;
    logic [10:0] burst_length;
    logic        soft_write_enable;
    logic [9:0]  soft_write_row;
    logic [7:0]  soft_write_i;
    logic [7:0]  soft_write_q;
    logic        arrival_read_enable;
    logic        arrival_read_bank;
    logic [8:0]  arrival_read_row;
    logic        arrival_valid;
    logic        arrival_zero;
    logic        arrival_bank;
    logic [7:0]  arrival_soft_i;
    logic [7:0]  arrival_soft_q;
    logic [10:0] soft_received;
    logic        soft_error;
    logic        soft_done;

    soft_intake u_soft_intake (
        .clk                (soft_clk),
        .rst_n              (core_rst_n),
        .start              (soft_start),
        .burst_length       (burst_length),
        .dec_in_valid       (dec_in_valid),
        .dec_in_ready       (dec_in_ready),
        .dec_in_i           (dec_in_i),
        .dec_in_q           (dec_in_q),
        .dec_in_last        (dec_in_last),
        .soft_write_enable  (soft_write_enable),
        .soft_write_row     (soft_write_row),
        .soft_write_i       (soft_write_i),
        .soft_write_q       (soft_write_q),
        .sample_read_enable (arrival_read_enable),
        .sample_read_bank   (arrival_read_bank),
        .sample_read_row    (arrival_read_row),
        .arrival_valid      (arrival_valid),
        .arrival_zero       (arrival_zero),
        .arrival_bank       (arrival_bank),
        .arrival_soft_i     (arrival_soft_i),
        .arrival_soft_q     (arrival_soft_q),
        .received           (soft_received),
        .soft_error         (soft_error),
        .done               (soft_done)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic                  sample_transfer;
    logic [3:0]            iterations;
    logic [3:0]            iteration;
    logic [3:0]            iteration_count;
    logic [7:0]            burst_number;
    logic                  arrival_mode;
    logic                  phase_mode;
    logic                  output_mode;
    logic                  bypass;
    logic                  load_valid;
    logic                  load_start;
    logic [9:0]            load_offset;
    logic                  fft_start;
    logic                  fft_busy;
    logic                  fft_done;
    logic                  scan_start;
    logic                  refine_start;
    logic                  refine_done;
    logic [19:0]           refined_frequency;
    logic                  phase_clear;
    logic                  phase_solve;
    logic                  phase_done;
    logic [15:0]           estimated_phase;
    logic                  rotated_valid;
    logic                  nco_load;
    logic [24*LANES-1:0]   nco_offset;
    logic [23:0]           nco_step;
    logic [1:0]            pass_sample_enable;
    logic [8:0]            pass_sample_row;
    logic [1:0]            pass_soft_enable;
    logic [9:0]            pass_soft_row_even;
    logic [9:0]            pass_soft_row_odd;
    logic [LANES-1:0]      pass_valid;
    logic [LANES-1:0]      pass_zero;

    // The pass bank select is read only at one lane, where both banks feed lane 0
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  pass_bank;
    /* verilator lint_on UNUSEDSIGNAL */

    logic                  output_start;
    logic [19:0]           frequency;
    logic [15:0]           phase;
    logic                  last_iteration;
    logic                  beat_sent;
    logic                  last_beat_sent;
    logic                  estimate_write;

    assign sample_transfer = smp_valid & smp_ready;
    assign beat_sent       = dec_out_valid & dec_out_ready;
    assign last_beat_sent  = beat_sent & dec_out_last;

    sequencer #(
        .LANES           (LANES),
        .OUTPUT_CAPACITY (OUTPUT_DEPTH + 1)
    ) u_sequencer (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .sample_transfer    (sample_transfer),
        .burst_closing      (burst_closing),
        .closing_length     (closing_length),
        .burst_close        (burst_close),
        .iterations         (iterations),
        .burst_done         (burst_done),
        .iteration          (iteration),
        .iteration_count    (iteration_count),
        .burst_number       (burst_number),
        .burst_length       (burst_length),
        .intake_enable      (intake_enable),
        .soft_enable        (soft_enable),
        .lanes_enable       (lanes_enable),
        .fft_enable         (fft_enable),
        .peak_enable        (peak_enable),
        .phase_enable       (phase_enable),
        .output_enable      (output_enable),
        .arrival_mode       (arrival_mode),
        .phase_mode         (phase_mode),
        .output_mode        (output_mode),
        .bypass             (bypass),
        .soft_start         (soft_start),
        .soft_done          (soft_done),
        .soft_received      (soft_received),
        .load_valid         (load_valid),
        .load_start         (load_start),
        .load_offset        (load_offset),
        .fft_start          (fft_start),
        .fft_busy           (fft_busy),
        .fft_done           (fft_done),
        .scan_start         (scan_start),
        .refine_start       (refine_start),
        .refine_done        (refine_done),
        .refined_frequency  (refined_frequency),
        .phase_clear        (phase_clear),
        .phase_solve        (phase_solve),
        .phase_done         (phase_done),
        .estimated_phase    (estimated_phase),
        .rotated_valid      (rotated_valid),
        .nco_load           (nco_load),
        .nco_offset         (nco_offset),
        .nco_step           (nco_step),
        .sample_read_enable (pass_sample_enable),
        .sample_read_row    (pass_sample_row),
        .soft_read_enable   (pass_soft_enable),
        .soft_read_row_even (pass_soft_row_even),
        .soft_read_row_odd  (pass_soft_row_odd),
        .lane_valid         (pass_valid),
        .lane_zero          (pass_zero),
        .lane_bank          (pass_bank),
        .output_start       (output_start),
        .frequency          (frequency),
        .phase              (phase),
        .last_iteration     (last_iteration),
        .beat_sent          (beat_sent),
        .last_beat_sent     (last_beat_sent),
        .estimate_write     (estimate_write)
    );

    // ------------------------------------------------------------------------
    // Sample store
    // ------------------------------------------------------------------------
    // Intake writes, arrival reads and pass reads never overlap, so the
    // port select needs no priority beyond the order below.
    logic [31:0] sample_data [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_sample_bank
        logic       write_hit;
        logic       arrival_hit;
        logic       enable;
        logic [8:0] address;

        assign write_hit   = sample_write_enable & (sample_write_bank == bank[0]);
        assign arrival_hit = arrival_read_enable & (arrival_read_bank == bank[0]);
        assign enable      = write_hit | arrival_hit | pass_sample_enable[bank];
        assign address     = sample_write_enable ? sample_write_row
                           : arrival_read_enable ? arrival_read_row
                           : pass_sample_row;

        sample_ram u_ram (
            .clk          (intake_clk),
            .enable       (enable),
            .write_enable (write_hit),
            .address      (address),
            .write_data   ({8'h00, sample_write_word}),
            .read_data    (sample_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Soft store
    // ------------------------------------------------------------------------
    logic       soft_even_enable;
    logic [9:0] soft_even_address;
    logic [7:0] soft_even_i;
    logic [7:0] soft_even_q;

    // The odd soft ports are read only at two lanes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] soft_odd_i;
    logic [7:0] soft_odd_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign soft_even_enable  = soft_write_enable | pass_soft_enable[0];
    assign soft_even_address = soft_write_enable ? soft_write_row : pass_soft_row_even;

    soft_ram u_soft_i_ram (
        .clk             (soft_clk),
        .p0_enable       (soft_even_enable),
        .p0_write_enable (soft_write_enable),
        .p0_address      (soft_even_address),
        .p0_write_data   (soft_write_i),
        .p0_read_data    (soft_even_i),
        .p1_enable       (pass_soft_enable[1]),
        .p1_address      (pass_soft_row_odd),
        .p1_read_data    (soft_odd_i)
    );

    soft_ram u_soft_q_ram (
        .clk             (soft_clk),
        .p0_enable       (soft_even_enable),
        .p0_write_enable (soft_write_enable),
        .p0_address      (soft_even_address),
        .p0_write_data   (soft_write_q),
        .p0_read_data    (soft_even_q),
        .p1_enable       (pass_soft_enable[1]),
        .p1_address      (pass_soft_row_odd),
        .p1_read_data    (soft_odd_q)
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    logic [LANES-1:0]      product_valid;
    logic [16*LANES-1:0]   product_i;
    logic [16*LANES-1:0]   product_q;
    logic [LANES-1:0]      rotated_lane_valid;
    logic [18*LANES-1:0]   rotated_i;
    logic [18*LANES-1:0]   rotated_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [23:0]        pass_word;
        logic [7:0]         pass_soft_i;
        logic [7:0]         pass_soft_q;
        logic               multiply_valid;
        logic               arrival_feed;
        logic               phase_feed;
        logic               output_feed;
        logic signed [11:0] sample_i;
        logic signed [11:0] sample_q;
        logic signed [7:0]  soft_i;
        logic signed [7:0]  soft_q;
        logic               rotate_valid;
        logic signed [15:0] rotate_i;
        logic signed [15:0] rotate_q;

        // At two lanes each lane reads its own sample bank. At one lane the
        // bank follows the sample index.
        if (LANES == 2) begin : g_banked
            assign pass_word = sample_data[lane][23:0];
        end else begin : g_shared
            assign pass_word = sample_data[pass_bank][23:0];
        end

        if (lane == 0) begin : g_even
            assign pass_soft_i  = soft_even_i;
            assign pass_soft_q  = soft_even_q;
            assign arrival_feed = arrival_mode & arrival_valid;
        end else begin : g_odd
            assign pass_soft_i  = soft_odd_i;
            assign pass_soft_q  = soft_odd_q;
            assign arrival_feed = 1'b0;
        end

        assign phase_feed  = phase_mode & pass_valid[lane];
        assign output_feed = output_mode & pass_valid[lane];

        // Operands of idle or zero-filled slots are held at zero, so that no
        // stale read data enters the arithmetic.
        always_comb begin
            sample_i = 12'sd0;
            sample_q = 12'sd0;
            soft_i   = 8'sd0;
            soft_q   = 8'sd0;
            if (arrival_feed && !arrival_zero) begin
                sample_i = sample_data[arrival_bank][11:0];
                sample_q = sample_data[arrival_bank][23:12];
                soft_i   = arrival_soft_i;
                soft_q   = arrival_soft_q;
            end else if (phase_feed) begin
                sample_i = pass_word[11:0];
                sample_q = pass_word[23:12];
                if (!pass_zero[lane]) begin
                    soft_i = pass_soft_i;
                    soft_q = pass_soft_q;
                end
            end
        end

        assign multiply_valid = arrival_feed | phase_feed;

        product_lane u_product (
            .clk       (lanes_clk),
            .rst_n     (core_rst_n),
            .in_valid  (multiply_valid),
            .sample_i  (sample_i),
            .sample_q  (sample_q),
            .soft_i    (soft_i),
            .soft_q    (soft_q),
            .out_valid (product_valid[lane]),
            .product_i (product_i[16*lane +: 16]),
            .product_q (product_q[16*lane +: 16])
        );

        // Rotator operands are the products in the phase pass and the
        // samples scaled by 16 in the output pass
        always_comb begin
            rotate_valid = 1'b0;
            rotate_i     = 16'sd0;
            rotate_q     = 16'sd0;
            if (phase_mode && product_valid[lane]) begin
                rotate_valid = 1'b1;
                rotate_i     = product_i[16*lane +: 16];
                rotate_q     = product_q[16*lane +: 16];
            end else if (output_feed) begin
                rotate_valid = 1'b1;
                rotate_i     = {pass_word[11:0], 4'd0};
                rotate_q     = {pass_word[23:12], 4'd0};
            end
        end

        derotator_lane u_derotator (
            .clk        (lanes_clk),
            .rst_n      (core_rst_n),
            .nco_load   (nco_load),
            .nco_offset (nco_offset[24*lane +: 24]),
            .nco_step   (nco_step),
            .in_valid   (rotate_valid),
            .bypass     (bypass),
            .in_i       (rotate_i),
            .in_q       (rotate_q),
            .out_valid  (rotated_lane_valid[lane]),
            .out_i      (rotated_i[18*lane +: 18]),
            .out_q      (rotated_q[18*lane +: 18])
        );
    end

    assign rotated_valid = phase_mode & rotated_lane_valid[0];

    // ------------------------------------------------------------------------
    // Transform and peak search
    // ------------------------------------------------------------------------
    logic        bins_valid;
    logic [9:0]  bin_address_top;
    logic [9:0]  bin_address_bottom;
    logic [15:0] bin_top_i;
    logic [15:0] bin_top_q;
    logic [15:0] bin_bottom_i;
    logic [15:0] bin_bottom_q;
    logic        bin_read_request;
    logic [9:0]  bin_read_address;
    logic        bin_read_valid;
    logic [15:0] bin_read_i;
    logic [15:0] bin_read_q;
    logic [9:0]  cos_index;
    logic [15:0] cos_value;
    logic [4:0]  block_exponent;
    logic [9:0]  peak_bin;

    assign load_valid = arrival_mode & product_valid[0];

    fft_engine u_fft (
        .clk                (fft_clk),
        .rst_n              (core_rst_n),
        .load_start         (load_start),
        .load_offset        (load_offset),
        .load_valid         (load_valid),
        .load_i             (product_i[15:0]),
        .load_q             (product_q[15:0]),
        .fft_start          (fft_start),
        .busy               (fft_busy),
        .fft_done           (fft_done),
        .block_exponent     (block_exponent),
        .bins_valid         (bins_valid),
        .bin_address_top    (bin_address_top),
        .bin_address_bottom (bin_address_bottom),
        .bin_top_i          (bin_top_i),
        .bin_top_q          (bin_top_q),
        .bin_bottom_i       (bin_bottom_i),
        .bin_bottom_q       (bin_bottom_q),
        .read_request       (bin_read_request),
        .read_address       (bin_read_address),
        .read_valid         (bin_read_valid),
        .read_i             (bin_read_i),
        .read_q             (bin_read_q),
        .cos_index          (cos_index),
        .cos_value          (cos_value)
    );

    peak_search u_peak (
        .clk                (peak_clk),
        .rst_n              (core_rst_n),
        .scan_start         (scan_start),
        .bins_valid         (bins_valid),
        .bin_address_top    (bin_address_top),
        .bin_address_bottom (bin_address_bottom),
        .bin_top_i          (bin_top_i),
        .bin_top_q          (bin_top_q),
        .bin_bottom_i       (bin_bottom_i),
        .bin_bottom_q       (bin_bottom_q),
        .refine_start       (refine_start),
        .burst_length       (burst_length),
        .read_request       (bin_read_request),
        .read_address       (bin_read_address),
        .read_valid         (bin_read_valid),
        .read_i             (bin_read_i),
        .read_q             (bin_read_q),
        .cos_index          (cos_index),
        .cos_value          (cos_value),
        .refine_done        (refine_done),
        .frequency          (refined_frequency),
        .peak_bin           (peak_bin)
    );

    // ------------------------------------------------------------------------
    // Phase estimator
    // ------------------------------------------------------------------------
    phase_estimator #(
        .LANES (LANES)
    ) u_phase (
        .clk         (phase_clk),
        .rst_n       (core_rst_n),
        .clear       (phase_clear),
        .in_valid    ({LANES{phase_mode}} & rotated_lane_valid),
        .in_i        (rotated_i),
        .in_q        (rotated_q),
        .solve_start (phase_solve),
        .done        (phase_done),
        .phase       (estimated_phase)
    );

    // ------------------------------------------------------------------------
    // East output
    // ------------------------------------------------------------------------
    east_output #(
        .LANES (LANES),
        .DEPTH (OUTPUT_DEPTH)
    ) u_east_output (
        .clk               (output_clk),
        .rst_n             (core_rst_n),
        .start             (output_start),
        .iteration         (iteration),
        .frequency         (frequency),
        .phase             (phase),
        .last_iteration    (last_iteration),
        .burst_length      (burst_length),
        .lane_valid        ({LANES{output_mode}} & rotated_lane_valid),
        .lane_i            (rotated_i),
        .lane_q            (rotated_q),
        .dec_out_valid     (dec_out_valid),
        .dec_out_ready     (dec_out_ready),
        .dec_out_i         (dec_out_i),
        .dec_out_q         (dec_out_q),
        .dec_out_count     (dec_out_count),
        .dec_out_last      (dec_out_last),
        .dec_out_iteration (dec_out_iteration),
        .dec_out_final     (dec_out_final),
        .dec_out_freq      (dec_out_freq),
        .dec_out_phase     (dec_out_phase)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    reg_port #(
        .LANES (LANES)
    ) u_reg_port (
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .clk_reg            (clk_reg),
        .reg_rst_n          (reg_rst_n),
        .reg_req            (reg_req),
        .reg_ack            (reg_ack),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_rdata          (reg_rdata),
        .reg_irq            (reg_irq),
        .store_full         (store_full),
        .burst_open         (burst_open),
        .iteration          (iteration),
        .iteration_count    (iteration_count),
        .burst_number       (burst_number),
        .burst_length       (burst_length),
        .estimate_write     (estimate_write),
        .estimate_frequency (frequency),
        .estimate_phase     (phase),
        .estimate_peak_bin  (peak_bin),
        .estimate_exponent  (block_exponent),
        .burst_done         (burst_done),
        .sample_error       (sample_error),
        .soft_error         (soft_error),
        .iterations         (iterations)
    );

endmodule
