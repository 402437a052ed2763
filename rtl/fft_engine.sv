// ============================================================================
// fft_engine.sv  In-place 1,024-point radix-2 FFT over four banks
// ============================================================================
module fft_engine (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               load_start,
    input  logic [9:0]         load_offset,
    input  logic               load_valid,
    input  logic signed [15:0] load_i,
    input  logic signed [15:0] load_q,

    input  logic               fft_start,
    output logic               busy,
    output logic               fft_done,
    output logic [4:0]         block_exponent,

    output logic               bins_valid,
    output logic [9:0]         bin_address_top,
    output logic [9:0]         bin_address_bottom,
    output logic signed [15:0] bin_top_i,
    output logic signed [15:0] bin_top_q,
    output logic signed [15:0] bin_bottom_i,
    output logic signed [15:0] bin_bottom_q,

    input  logic               read_request,
    input  logic [9:0]         read_address,
    output logic               read_valid,
    output logic signed [15:0] read_i,
    output logic signed [15:0] read_q,

    input  logic [9:0]         cos_index,
    output logic signed [15:0] cos_value
);

    localparam int          LAST_STAGE   = 9;
    localparam int          DRAIN_CYCLES = 9;
    localparam logic [15:0] COS_HALF_TURN = 16'hc000;

    // Bank {a[9], parity} of a bin address, whose row is a[8:1]. The two
    // operands of a butterfly differ in one address bit, so their parities
    // differ and they always lie in two different banks, for reads and for
    // writes alike.
    function automatic logic [1:0] bank_of(input logic [9:0] address);
        return {address[9], ^address};
    endfunction

    // Range flags {|w| >= 16384, |w| >= 8192} of one word
    function automatic logic [1:0] range_of(input logic signed [15:0] word);
        logic reaches_16384;
        logic reaches_8192;
        reaches_16384 = (word >= 16'sd16384) || (word <= -16'sd16384);
        reaches_8192  = (word >= 16'sd8192) || (word <= -16'sd8192);
        return {reaches_16384, reaches_8192};
    endfunction

    // ------------------------------------------------------------------------
    // Stage sequencer
    // ------------------------------------------------------------------------
    logic       running;
    logic       issuing;
    logic [8:0] butterfly;
    logic [3:0] stage;
    logic [3:0] drain_count;
    logic [9:0] span;
    logic [7:0] low_mask_reg;
    logic [8:0] low_mask;
    logic       last_stage;
    logic       stage_advance;
    logic       stage_end;
    logic       finishing;

    assign stage_end = running && !issuing && drain_count == 4'(DRAIN_CYCLES - 1);
    assign finishing = stage_end && last_stage;

    // The top bit of the mask always equals span[9] and is taken from it, so
    // that no flop holds a copy for synthesis to merge.
    assign low_mask = {span[9], low_mask_reg};

    // Stage t+1 reads what stage t writes. A write reaches its bank
    // DRAIN_CYCLES + 1 edges after the read address of its butterfly was
    // registered, so the issue pauses for DRAIN_CYCLES cycles after the last
    // butterfly of a stage.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running       <= 1'b0;
            issuing       <= 1'b0;
            butterfly     <= '0;
            stage         <= '0;
            drain_count   <= '0;
            span          <= 10'd512;
            low_mask_reg  <= 8'hff;
            last_stage    <= 1'b0;
            stage_advance <= 1'b0;
            fft_done      <= 1'b0;
        end else begin
            stage_advance <= 1'b0;
            fft_done      <= 1'b0;

            if (!running) begin
                if (fft_start) begin
                    running      <= 1'b1;
                    issuing      <= 1'b1;
                    butterfly    <= '0;
                    stage        <= '0;
                    drain_count  <= '0;
                    span         <= 10'd512;
                    low_mask_reg <= 8'hff;
                    last_stage   <= 1'b0;
                end
            end else if (issuing) begin
                butterfly <= butterfly + 9'd1;

                if (butterfly == 9'h1ff) begin
                    issuing     <= 1'b0;
                    drain_count <= '0;
                end
            end else begin
                drain_count <= drain_count + 4'd1;

                if (stage_end) begin
                    if (last_stage) begin
                        running  <= 1'b0;
                        fft_done <= 1'b1;
                    end else begin
                        issuing       <= 1'b1;
                        stage         <= stage + 4'd1;
                        span          <= span >> 1;
                        low_mask_reg  <= low_mask[8:1];
                        last_stage    <= (stage == 4'(LAST_STAGE - 1));
                        stage_advance <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (load_start || (fft_start && !running)) begin
            busy <= 1'b1;
        end else if (finishing) begin
            busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Butterfly addresses
    // ------------------------------------------------------------------------
    logic [9:0] issue_top;
    logic [9:0] issue_bottom;
    logic [8:0] issue_twiddle;
    logic       issue_refine;

    assign issue_top     = {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
    assign issue_bottom  = issue_top | span;
    assign issue_twiddle = 9'(butterfly << stage);
    assign issue_refine  = read_request && !running;

    // ------------------------------------------------------------------------
    // Read requests, port 1 of every bank
    // ------------------------------------------------------------------------
    logic [9:0] request_top;
    logic [1:0] request_top_bank;
    logic [1:0] request_bottom_bank;

    assign request_top         = issuing ? issue_top : read_address;
    assign request_top_bank    = bank_of(request_top);
    assign request_bottom_bank = bank_of(issue_bottom);

    // The bank registers are packed arrays. Yosys reads an unpacked register
    // array as a memory and may widen it, which renames its flops.
    logic [3:0]       bank_read_enable;
    logic [3:0][7:0]  bank_read_row;
    logic [31:0]      bank_read_data [4];
    logic [3:0]       bank_write_enable;
    logic [3:0][7:0]  bank_write_row;
    logic [3:0][31:0] bank_write_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_enable <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                bank_read_enable[bank] <= ((issuing || issue_refine) && request_top_bank == 2'(bank))
                                          || (issuing && request_bottom_bank == 2'(bank));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_read_row[bank] <= (request_top_bank == 2'(bank)) ? request_top[8:1] : issue_bottom[8:1];
        end
    end

    // ------------------------------------------------------------------------
    // Spectrum banks
    // ------------------------------------------------------------------------
    for (genvar bank = 0; bank < 4; bank++) begin : spectrum_bank
        spectrum_ram u_ram (
            .clk           (clk),
            .write_enable  (bank_write_enable[bank]),
            .write_address (bank_write_row[bank]),
            .write_data    (bank_write_data[bank]),
            .read_enable   (bank_read_enable[bank]),
            .read_address  (bank_read_row[bank]),
            .read_data     (bank_read_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Read pipeline: request, macro, wrapper register
    // ------------------------------------------------------------------------
    logic [2:0] read_pipe_valid;
    logic [2:0] read_pipe_refine;
    logic [1:0] read_pipe_top_bank    [3];
    logic [1:0] read_pipe_bottom_bank [3];
    logic [9:0] read_pipe_address     [3];
    logic [8:0] read_pipe_twiddle     [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe_valid  <= '0;
            read_pipe_refine <= '0;
        end else begin
            read_pipe_valid  <= {read_pipe_valid[1:0], issuing};
            read_pipe_refine <= {read_pipe_refine[1:0], issue_refine};
        end
    end

    always_ff @(posedge clk) begin
        read_pipe_top_bank[0]    <= request_top_bank;
        read_pipe_bottom_bank[0] <= request_bottom_bank;
        read_pipe_address[0]     <= request_top;
        read_pipe_twiddle[0]     <= issue_twiddle;

        for (int step = 1; step < 3; step++) begin
            read_pipe_top_bank[step]    <= read_pipe_top_bank[step-1];
            read_pipe_bottom_bank[step] <= read_pipe_bottom_bank[step-1];
            read_pipe_address[step]     <= read_pipe_address[step-1];
        end

        // One step longer, to meet the butterfly's difference register
        for (int step = 1; step < 4; step++) begin
            read_pipe_twiddle[step] <= read_pipe_twiddle[step-1];
        end
    end

    // ------------------------------------------------------------------------
    // Bank select and operand registers
    // ------------------------------------------------------------------------
    logic        operand_valid;
    logic        operand_refine;
    logic [31:0] operand_top;
    logic [31:0] operand_bottom;
    logic [9:0]  operand_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid  <= 1'b0;
            operand_refine <= 1'b0;
        end else begin
            operand_valid  <= read_pipe_valid[2];
            operand_refine <= read_pipe_refine[2];
        end
    end

    always_ff @(posedge clk) begin
        operand_top     <= bank_read_data[read_pipe_top_bank[2]];
        operand_bottom  <= bank_read_data[read_pipe_bottom_bank[2]];
        operand_address <= read_pipe_address[2];
    end

    assign read_valid = operand_refine;
    assign read_i     = operand_top[15:0];
    assign read_q     = operand_top[31:16];

    // ------------------------------------------------------------------------
    // Twiddle table, shared with the cosine lookup
    // ------------------------------------------------------------------------
    // The butterfly owns the table while a transform runs. Otherwise the
    // table serves cos_index, and index 512 (a half turn) lies past the
    // quarter-wave range, so its value is forced.
    logic [8:0]         table_index;
    logic [1:0]         cos_half_turn;
    logic signed [15:0] twiddle_i;
    logic signed [15:0] twiddle_q;

    assign table_index = running ? read_pipe_twiddle[3] : cos_index[8:0];

    always_ff @(posedge clk) begin
        cos_half_turn <= {cos_half_turn[0], cos_index[9]};
    end

    twiddle_rom u_twiddle_rom (
        .clk       (clk),
        .index     (table_index),
        .twiddle_i (twiddle_i),
        .twiddle_q (twiddle_q)
    );

    assign cos_value = cos_half_turn[1] ? COS_HALF_TURN : twiddle_i;

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------
    logic [1:0]         shift;
    logic               result_valid;
    logic signed [15:0] result_top_i;
    logic signed [15:0] result_top_q;
    logic signed [15:0] result_bottom_i;
    logic signed [15:0] result_bottom_q;
    logic [9:0]         result_pipe_address [5];

    fft_butterfly u_butterfly (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (operand_valid),
        .shift        (shift),
        .top_i        (operand_top[15:0]),
        .top_q        (operand_top[31:16]),
        .bottom_i     (operand_bottom[15:0]),
        .bottom_q     (operand_bottom[31:16]),
        .twiddle_i    (twiddle_i),
        .twiddle_q    (twiddle_q),
        .out_valid    (result_valid),
        .out_top_i    (result_top_i),
        .out_top_q    (result_top_q),
        .out_bottom_i (result_bottom_i),
        .out_bottom_q (result_bottom_q)
    );

    always_ff @(posedge clk) begin
        result_pipe_address[0] <= operand_address;

        for (int step = 1; step < 5; step++) begin
            result_pipe_address[step] <= result_pipe_address[step-1];
        end
    end

    // ------------------------------------------------------------------------
    // Bins of the last stage
    // ------------------------------------------------------------------------
    assign bins_valid         = result_valid && last_stage;
    assign bin_address_top    = result_pipe_address[4];
    assign bin_address_bottom = {result_pipe_address[4][9:1], 1'b1};
    assign bin_top_i          = result_top_i;
    assign bin_top_q          = result_top_q;
    assign bin_bottom_i       = result_bottom_i;
    assign bin_bottom_q       = result_bottom_q;

    // ------------------------------------------------------------------------
    // Writes, port 0 of every bank
    // ------------------------------------------------------------------------
    logic [9:0] result_top;
    logic [9:0] result_bottom;
    logic [1:0] result_top_bank;
    logic [1:0] result_bottom_bank;
    logic [9:0] load_address;
    logic [9:0] load_target;
    logic [1:0] load_bank;
    logic       load_write;

    assign result_top         = result_pipe_address[4];
    assign result_bottom      = result_top | span;
    assign result_top_bank    = bank_of(result_top);
    assign result_bottom_bank = bank_of(result_bottom);

    assign load_target = load_start ? load_offset : load_address;
    assign load_bank   = bank_of(load_target);
    assign load_write  = load_valid && !running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_address <= '0;
        end else if (load_start || load_write) begin
            load_address <= load_target + 10'(load_write);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                bank_write_enable[bank] <= (result_valid && result_top_bank == 2'(bank))
                                           || (result_valid && result_bottom_bank == 2'(bank))
                                           || (load_write && load_bank == 2'(bank));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (!result_valid) begin
                bank_write_row[bank]  <= load_target[8:1];
                bank_write_data[bank] <= {load_q, load_i};
            end else if (result_top_bank == 2'(bank)) begin
                bank_write_row[bank]  <= result_top[8:1];
                bank_write_data[bank] <= {result_top_q, result_top_i};
            end else begin
                bank_write_row[bank]  <= result_bottom[8:1];
                bank_write_data[bank] <= {result_bottom_q, result_bottom_i};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block floating point
    // ------------------------------------------------------------------------
    // range_flags collects the load, then each stage's outputs. It is read
    // one cycle after the stage advance, once the last result of the stage
    // before has been counted.
    logic [1:0] range_flags;
    logic [1:0] range_next;
    logic [1:0] range_shift;

    assign range_shift = {range_flags[1], range_flags[0] & ~range_flags[1]};

    always_comb begin
        range_next = '0;

        if (load_write) begin
            range_next = range_of(load_i) | range_of(load_q);
        end

        if (result_valid) begin
            range_next = range_of(result_top_i) | range_of(result_top_q)
                         | range_of(result_bottom_i) | range_of(result_bottom_q);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_flags    <= '0;
            shift          <= '0;
            block_exponent <= '0;
        end else if (fft_start && !running) begin
            range_flags    <= '0;
            shift          <= range_shift;
            block_exponent <= 5'(range_shift);
        end else if (stage_advance) begin
            range_flags    <= range_next;
            shift          <= range_shift;
            block_exponent <= block_exponent + 5'(range_shift);
        end else if (load_start) begin
            range_flags    <= range_next;
        end else begin
            range_flags    <= range_flags | range_next;
        end
    end

endmodule
