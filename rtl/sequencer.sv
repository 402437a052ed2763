// ============================================================================
// sequencer.sv  Burst and iteration control
// ============================================================================
module sequencer #(
    parameter int LANES           = 2,
    parameter int OUTPUT_CAPACITY = 21
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // Burst store
    input  logic                  sample_transfer,
    input  logic                  burst_closing,
    input  logic [10:0]           closing_length,
    input  logic                  burst_close,
    input  logic [3:0]            iterations,
    output logic                  burst_done,

    // Status
    output logic [3:0]            iteration,
    output logic [3:0]            iteration_count,
    output logic [7:0]            burst_number,
    output logic [10:0]           burst_length,

    // Group clock enables
    output logic                  intake_enable,
    output logic                  soft_enable,
    output logic                  lanes_enable,
    output logic                  fft_enable,
    output logic                  peak_enable,
    output logic                  phase_enable,
    output logic                  output_enable,

    // Lane modes
    output logic                  arrival_mode,
    output logic                  phase_mode,
    output logic                  output_mode,
    output logic                  bypass,

    // Soft phase and arrival pass
    output logic                  soft_start,
    input  logic                  soft_done,
    input  logic [10:0]           soft_received,
    input  logic                  load_valid,

    // Transform and peak search
    output logic                  load_start,
    output logic [9:0]            load_offset,
    output logic                  fft_start,
    input  logic                  fft_busy,
    input  logic                  fft_done,
    output logic                  scan_start,
    output logic                  refine_start,
    input  logic                  refine_done,
    input  logic [19:0]           refined_frequency,

    // Phase estimate
    output logic                  phase_clear,
    output logic                  phase_solve,
    input  logic                  phase_done,
    input  logic [15:0]           estimated_phase,
    input  logic                  rotated_valid,

    // Oscillators
    output logic                  nco_load,
    output logic [24*LANES-1:0]   nco_offset,
    output logic [23:0]           nco_step,

    // Pass reads
    output logic [1:0]            sample_read_enable,
    output logic [8:0]            sample_read_row,
    output logic [1:0]            soft_read_enable,
    output logic [9:0]            soft_read_row_even,
    output logic [9:0]            soft_read_row_odd,
    output logic [LANES-1:0]      lane_valid,
    output logic [LANES-1:0]      lane_zero,
    output logic                  lane_bank,

    // Output pass
    output logic                  output_start,
    output logic [19:0]           frequency,
    output logic [15:0]           phase,
    output logic                  last_iteration,
    input  logic                  beat_sent,
    input  logic                  last_beat_sent,

    // Estimate registers
    output logic                  estimate_write
);

    localparam int CREDIT_BITS = $clog2(OUTPUT_CAPACITY + 1);

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------
    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_OUTPUT_SETUP,
        STATE_OUTPUT,
        STATE_SOFT,
        STATE_FFT,
        STATE_REFINE,
        STATE_PHASE_SETUP,
        STATE_PHASE,
        STATE_SOLVE
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [10:0] beats;
    logic [10:0] beats_left;
    logic [10:0] beats_back;
    logic [10:0] loads;
    logic        soft_finished;
    logic        loads_finished;
    logic        rotation_finished;
    logic        output_finished;

    assign loads_finished    = loads[10] & (soft_finished | soft_done);
    assign rotation_finished = rotated_valid & (beats_back == beats - 11'd1);
    assign output_finished   = last_beat_sent;

    always_comb begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (burst_close) begin
                    state_next = STATE_OUTPUT_SETUP;
                end
            end
            STATE_OUTPUT_SETUP: begin
                state_next = STATE_OUTPUT;
            end
            STATE_OUTPUT: begin
                if (output_finished && iteration == iteration_count) begin
                    state_next = STATE_IDLE;
                end else if (output_finished) begin
                    state_next = STATE_SOFT;
                end
            end
            STATE_SOFT: begin
                if (loads_finished) begin
                    state_next = STATE_FFT;
                end
            end
            STATE_FFT: begin
                if (fft_done) begin
                    state_next = STATE_REFINE;
                end
            end
            STATE_REFINE: begin
                if (refine_done) begin
                    state_next = STATE_PHASE_SETUP;
                end
            end
            STATE_PHASE_SETUP: begin
                state_next = STATE_PHASE;
            end
            STATE_PHASE: begin
                if (rotation_finished) begin
                    state_next = STATE_SOLVE;
                end
            end
            STATE_SOLVE: begin
                if (phase_done) begin
                    state_next = STATE_OUTPUT_SETUP;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------------
    // Burst and iteration registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration       <= 4'd0;
            iteration_count <= 4'd0;
            burst_number    <= 8'd0;
            burst_length    <= 11'd0;
            beats           <= 11'd0;
            load_offset     <= 10'd0;
            frequency       <= 20'd0;
            phase           <= 16'd0;
        end else begin
            // Register-visible burst fields change at the closing edge itself,
            // together with BUSY. The rest follows one cycle later.
            if (state == STATE_IDLE && burst_closing) begin
                iteration       <= 4'd0;
                iteration_count <= iterations;
                burst_number    <= burst_number + 8'd1;
                burst_length    <= closing_length;
            end

            if (state == STATE_IDLE && burst_close) begin
                beats       <= (burst_length + 11'(LANES - 1)) >> (LANES - 1);
                load_offset <= 10'd0 - 10'((burst_length - 11'd1) >> 1);
                frequency   <= 20'd0;
                phase       <= 16'd0;
            end

            if (state == STATE_OUTPUT && output_finished && iteration != iteration_count) begin
                iteration <= iteration + 4'd1;
            end

            if (state == STATE_REFINE && refine_done) begin
                frequency <= refined_frequency;
            end

            if (state == STATE_SOLVE && phase_done) begin
                phase <= estimated_phase;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Command pulses and modes
    // ------------------------------------------------------------------------
    logic entering;

    assign entering = (state_next != state);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_start     <= 1'b0;
            load_start     <= 1'b0;
            fft_start      <= 1'b0;
            scan_start     <= 1'b0;
            refine_start   <= 1'b0;
            phase_clear    <= 1'b0;
            phase_solve    <= 1'b0;
            nco_load       <= 1'b0;
            output_start   <= 1'b0;
            estimate_write <= 1'b0;
            burst_done     <= 1'b0;
            arrival_mode   <= 1'b0;
            phase_mode     <= 1'b0;
            output_mode    <= 1'b0;
            bypass         <= 1'b0;
            last_iteration <= 1'b0;
        end else begin
            soft_start     <= entering & (state_next == STATE_SOFT);
            load_start     <= entering & (state_next == STATE_SOFT);
            fft_start      <= entering & (state_next == STATE_FFT);
            scan_start     <= entering & (state_next == STATE_FFT);
            refine_start   <= entering & (state_next == STATE_REFINE);
            phase_clear    <= entering & (state_next == STATE_PHASE);
            phase_solve    <= entering & (state_next == STATE_SOLVE);
            nco_load       <= entering & ((state_next == STATE_PHASE) | (state_next == STATE_OUTPUT));
            output_start   <= entering & (state_next == STATE_OUTPUT);
            estimate_write <= (state == STATE_SOLVE) & phase_done;
            burst_done     <= (state == STATE_OUTPUT) & output_finished & (iteration == iteration_count);
            arrival_mode   <= (state_next == STATE_SOFT);
            phase_mode     <= (state_next == STATE_PHASE);
            output_mode    <= (state_next == STATE_OUTPUT);
            bypass         <= (iteration == 4'd0);
            last_iteration <= (iteration == iteration_count);
        end
    end

    // ------------------------------------------------------------------------
    // Group clock enables
    // ------------------------------------------------------------------------
    // Each enable is registered and acts on the gated edge after it is set,
    // like a synchronous clock enable. A command pulse from this block
    // always falls in a cycle in which the receiving group runs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_enable <= 1'b0;
            soft_enable   <= 1'b0;
            lanes_enable  <= 1'b0;
            fft_enable    <= 1'b0;
            peak_enable   <= 1'b0;
            phase_enable  <= 1'b0;
            output_enable <= 1'b0;
        end else begin
            intake_enable <= sample_transfer
                           | (state_next == STATE_SOFT)
                           | (state_next == STATE_PHASE)
                           | (state_next == STATE_OUTPUT);
            soft_enable   <= (state_next == STATE_SOFT)
                           | (state_next == STATE_PHASE);
            lanes_enable  <= (state_next == STATE_SOFT)
                           | (state_next == STATE_PHASE)
                           | (state_next == STATE_OUTPUT);
            fft_enable    <= fft_busy
                           | (state_next == STATE_SOFT)
                           | (state_next == STATE_FFT)
                           | (state_next == STATE_REFINE);
            peak_enable   <= (state_next == STATE_FFT)
                           | (state_next == STATE_REFINE);
            phase_enable  <= (state_next == STATE_PHASE)
                           | (state_next == STATE_SOLVE);
            output_enable <= (state_next == STATE_OUTPUT);
        end
    end

    // ------------------------------------------------------------------------
    // Oscillator setup
    // ------------------------------------------------------------------------
    logic [23:0] frequency_step;
    logic [23:0] phase_offset;

    assign frequency_step = {frequency, 4'd0};
    assign phase_offset   = (state == STATE_OUTPUT_SETUP) ? {phase, 8'd0} : 24'd0;
    assign nco_step       = frequency_step << (LANES - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_offset <= '0;
        end else if (state == STATE_OUTPUT_SETUP || state == STATE_PHASE_SETUP) begin
            for (int lane = 0; lane < LANES; lane++) begin
                nco_offset[24*lane +: 24] <= phase_offset + (lane[0] ? frequency_step : 24'd0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Arrival and pass accounting
    // ------------------------------------------------------------------------
    logic [CREDIT_BITS-1:0] credits;
    logic                   issue;
    logic [9:0]             issue_index;

    assign issue = (beats_left != 11'd0)
                 & ((state == STATE_PHASE) | ((state == STATE_OUTPUT) & (credits != '0)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loads         <= 11'd0;
            soft_finished <= 1'b0;
            beats_left    <= 11'd0;
            beats_back    <= 11'd0;
            issue_index   <= 10'd0;
            credits       <= '0;
        end else begin
            if (entering) begin
                loads         <= 11'd0;
                soft_finished <= 1'b0;
                beats_left    <= beats;
                beats_back    <= 11'd0;
                issue_index   <= 10'd0;
                credits       <= CREDIT_BITS'(OUTPUT_CAPACITY);
            end else begin
                if (load_valid) begin
                    loads <= loads + 11'd1;
                end

                if (soft_done) begin
                    soft_finished <= 1'b1;
                end

                if (rotated_valid) begin
                    beats_back <= beats_back + 11'd1;
                end

                if (issue) begin
                    beats_left  <= beats_left - 11'd1;
                    issue_index <= issue_index + 10'(LANES);
                end

                credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(beat_sent);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass reads
    // ------------------------------------------------------------------------
    // Lane tags travel two stages behind the read request, so that they meet
    // the registered read data of the sample and soft banks.
    logic [LANES-1:0] issue_valid;
    logic [LANES-1:0] issue_zero;
    logic [LANES-1:0] request_valid;
    logic [LANES-1:0] request_zero;
    logic             request_bank;
    logic [LANES-1:0] access_valid;
    logic [LANES-1:0] access_zero;
    logic             access_bank;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            issue_valid[lane] = issue & ((11'(issue_index) + 11'(lane)) < burst_length);
            issue_zero[lane]  = (11'(issue_index) + 11'(lane)) >= soft_received;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_read_enable <= 2'b00;
            sample_read_row    <= 9'd0;
            soft_read_enable   <= 2'b00;
            soft_read_row_even <= 10'd0;
            soft_read_row_odd  <= 10'd0;
            request_valid      <= '0;
            request_zero       <= '0;
            request_bank       <= 1'b0;
            access_valid       <= '0;
            access_zero        <= '0;
            access_bank        <= 1'b0;
            lane_valid         <= '0;
            lane_zero          <= '0;
            lane_bank          <= 1'b0;
        end else begin
            if (LANES == 2) begin
                sample_read_enable <= {issue_valid[LANES-1], issue_valid[0]};
                soft_read_enable   <= {issue_valid[LANES-1], issue_valid[0]} & {2{state == STATE_PHASE}};
            end else begin
                sample_read_enable <= {issue & issue_index[0], issue & ~issue_index[0]};
                soft_read_enable   <= {1'b0, issue & (state == STATE_PHASE)};
            end

            if (issue) begin
                sample_read_row    <= issue_index[9:1];
                soft_read_row_even <= issue_index;
                soft_read_row_odd  <= issue_index | 10'd1;
            end

            request_valid <= issue_valid;
            request_zero  <= issue_zero;
            request_bank  <= issue_index[0];
            access_valid  <= request_valid;
            access_zero   <= request_zero;
            access_bank   <= request_bank;
            lane_valid    <= access_valid;
            lane_zero     <= access_zero;
            lane_bank     <= access_bank;
        end
    end

endmodule
