// ============================================================================
// peak_search.sv  Bin power maximum and three-point refinement
// ============================================================================
module peak_search (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_start,
    input  logic               bins_valid,
    input  logic [9:0]         bin_address_top,
    input  logic [9:0]         bin_address_bottom,
    input  logic signed [15:0] bin_top_i,
    input  logic signed [15:0] bin_top_q,
    input  logic signed [15:0] bin_bottom_i,
    input  logic signed [15:0] bin_bottom_q,
    input  logic               refine_start,
    input  logic [10:0]        burst_length,
    output logic               read_request,
    output logic [9:0]         read_address,
    input  logic               read_valid,
    input  logic signed [15:0] read_i,
    input  logic signed [15:0] read_q,
    output logic [9:0]         cos_index,
    input  logic signed [15:0] cos_value,
    output logic               refine_done,
    output logic [19:0]        frequency,
    output logic [9:0]         peak_bin
);

    // ------------------------------------------------------------------------
    // Refinement schedule
    // ------------------------------------------------------------------------
    // Steps count from the cycle after the third bin is captured. The wide
    // unit returns a sum three cycles after its operands are loaded.
    localparam logic [4:0] STEP_CENTRE       = 5'd0;
    localparam logic [4:0] STEP_DENOMINATOR  = 5'd3;
    localparam logic [4:0] STEP_CROSS        = 5'd4;
    localparam logic [4:0] STEP_SQUARE       = 5'd5;
    localparam logic [4:0] STEP_NUMERATOR    = 5'd8;
    localparam logic [4:0] STEP_DIVIDE_FIRST = 5'd9;
    localparam logic [4:0] STEP_DIVIDE_LAST  = 5'd18;
    localparam logic [4:0] STEP_FREQUENCY    = 5'd19;

    typedef enum logic [2:0] {
        IDLE,
        DRAIN,
        READ,
        GATHER,
        COMPUTE
    } refine_state_t;

    refine_state_t state;
    logic [4:0]    step;
    logic [1:0]    request_index;
    logic [1:0]    capture_index;
    logic          scan_empty;

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------
    // The wide unit squares the top bins during the scan and later forms
    // Pn and Q. The narrow unit squares the bottom bins and later scales X0.
    logic signed [18:0] wide_a0;
    logic signed [18:0] wide_b0;
    logic signed [18:0] wide_a1;
    logic signed [18:0] wide_b1;
    logic signed [15:0] narrow_a0;
    logic signed [15:0] narrow_b0;
    logic signed [15:0] narrow_a1;
    logic signed [15:0] narrow_b1;

    logic signed [15:0] centre_i;
    logic signed [15:0] centre_q;
    logic signed [15:0] below_i;
    logic signed [15:0] below_q;
    logic signed [15:0] above_i;
    logic signed [15:0] above_q;
    logic signed [16:0] numerator_i;
    logic signed [16:0] numerator_q;
    logic signed [17:0] outer_i;
    logic signed [17:0] outer_q;
    logic signed [18:0] denominator_i;
    logic signed [18:0] denominator_q;

    logic computing;

    assign computing = (state == COMPUTE);

    always_ff @(posedge clk) begin
        if (bins_valid) begin
            wide_a0 <= 19'(bin_top_i);
            wide_b0 <= 19'(bin_top_i);
            wide_a1 <= 19'(bin_top_q);
            wide_b1 <= 19'(bin_top_q);
        end else if (computing && step == STEP_CROSS) begin
            wide_a0 <= 19'(numerator_i);
            wide_b0 <= denominator_i;
            wide_a1 <= 19'(numerator_q);
            wide_b1 <= denominator_q;
        end else if (computing && step == STEP_SQUARE) begin
            wide_a0 <= denominator_i;
            wide_b0 <= denominator_i;
            wide_a1 <= denominator_q;
            wide_b1 <= denominator_q;
        end
    end

    always_ff @(posedge clk) begin
        if (bins_valid) begin
            narrow_a0 <= bin_bottom_i;
            narrow_b0 <= bin_bottom_i;
            narrow_a1 <= bin_bottom_q;
            narrow_b1 <= bin_bottom_q;
        end else if (computing && step == STEP_CENTRE) begin
            narrow_a0 <= cos_value;
            narrow_b0 <= centre_i;
            narrow_a1 <= cos_value;
            narrow_b1 <= centre_q;
        end
    end

    // ------------------------------------------------------------------------
    // Multipliers and sums
    // ------------------------------------------------------------------------
    logic signed [37:0] wide_product0;
    logic signed [37:0] wide_product1;
    logic signed [31:0] narrow_product0;
    logic signed [31:0] narrow_product1;
    logic signed [36:0] wide_sum;
    logic [32:0]        narrow_sum;

    multiplier #(.A_WIDTH(19), .B_WIDTH(19)) u_wide0 (
        .clk     (clk),
        .a       (wide_a0),
        .b       (wide_b0),
        .product (wide_product0)
    );

    multiplier #(.A_WIDTH(19), .B_WIDTH(19)) u_wide1 (
        .clk     (clk),
        .a       (wide_a1),
        .b       (wide_b1),
        .product (wide_product1)
    );

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_narrow0 (
        .clk     (clk),
        .a       (narrow_a0),
        .b       (narrow_b0),
        .product (narrow_product0)
    );

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_narrow1 (
        .clk     (clk),
        .a       (narrow_a1),
        .b       (narrow_b1),
        .product (narrow_product1)
    );

    // |Pn| < 2^34 and Q <= 2^35, so 37 bits hold every wide sum. Squares are
    // never negative, so the narrow sum is taken unsigned.
    always_ff @(posedge clk) begin
        wide_sum   <= 37'(wide_product0 + wide_product1);
        narrow_sum <= 33'(unsigned'(narrow_product0)) + 33'(unsigned'(narrow_product1));
    end

    // ------------------------------------------------------------------------
    // Scan pipeline
    // ------------------------------------------------------------------------
    logic [4:0] scan_valid;
    logic [8:0] pair_address [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid <= '0;
        end else begin
            scan_valid <= {scan_valid[3:0], bins_valid};
        end
    end

    assign scan_empty = (scan_valid == '0);

    always_ff @(posedge clk) begin
        pair_address[0] <= bin_address_top[9:1];
        pair_address[1] <= pair_address[0];
        pair_address[2] <= pair_address[1];
        pair_address[3] <= pair_address[2];
    end

    // ------------------------------------------------------------------------
    // Candidate and running maximum
    // ------------------------------------------------------------------------
    // On equal power the top bin is kept and the maximum is replaced only by
    // a greater power, so ties resolve to the lowest address.
    logic [32:0] candidate_power;
    logic [9:0]  candidate_address;
    logic [32:0] maximum_power;
    logic [9:0]  maximum_address;

    always_ff @(posedge clk) begin
        if (scan_valid[3]) begin
            if (wide_sum[32:0] >= narrow_sum) begin
                candidate_power   <= wide_sum[32:0];
                candidate_address <= {pair_address[3], 1'b0};
            end else begin
                candidate_power   <= narrow_sum;
                candidate_address <= {pair_address[3], 1'b1};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (scan_start) begin
            maximum_power   <= '0;
            maximum_address <= '0;
        end else if (scan_valid[4] && candidate_power > maximum_power) begin
            maximum_power   <= candidate_power;
            maximum_address <= candidate_address;
        end
    end

    // ------------------------------------------------------------------------
    // Neighbour addresses
    // ------------------------------------------------------------------------
    function automatic logic [9:0] bit_reverse(input logic [9:0] value);
        for (int b = 0; b < 10; b++) begin
            bit_reverse[b] = value[9-b];
        end
    endfunction

    logic [9:0] bin_below;
    logic [9:0] bin_above;

    assign peak_bin  = bit_reverse(maximum_address);
    assign bin_below = peak_bin - 10'd1;
    assign bin_above = peak_bin + 10'd1;
    assign cos_index = burst_length[10:1];

    // ------------------------------------------------------------------------
    // Refinement control
    // ------------------------------------------------------------------------
    logic last_capture;
    logic divide_active;
    logic issue_first;

    assign last_capture  = read_valid && (capture_index == 2'd2);
    assign divide_active = computing && (step >= STEP_DIVIDE_FIRST) && (step <= STEP_DIVIDE_LAST);
    assign issue_first   = scan_empty && ((state == IDLE && refine_start) || state == DRAIN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            step          <= '0;
            request_index <= '0;
            capture_index <= '0;
            read_request  <= 1'b0;
            refine_done   <= 1'b0;
        end else begin
            refine_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (refine_start) begin
                        state <= DRAIN;
                    end
                    if (issue_first) begin
                        state <= READ;
                    end
                end
                DRAIN: begin
                    if (issue_first) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (request_index == 2'd2) begin
                        state <= GATHER;
                    end
                end
                GATHER: begin
                    if (last_capture) begin
                        state <= COMPUTE;
                        step  <= '0;
                    end
                end
                default: begin
                    step <= step + 5'd1;
                    if (step == STEP_FREQUENCY) begin
                        state       <= IDLE;
                        refine_done <= 1'b1;
                    end
                end
            endcase

            if (issue_first) begin
                read_request  <= 1'b1;
                request_index <= 2'd1;
                capture_index <= 2'd0;
            end else if (state == READ) begin
                read_request  <= 1'b1;
                request_index <= request_index + 2'd1;
            end else begin
                read_request  <= 1'b0;
            end

            if (read_valid) begin
                capture_index <= capture_index + 2'd1;
            end
        end
    end

    // The centre bin is read first because its product takes longest
    always_ff @(posedge clk) begin
        if (issue_first) begin
            read_address <= maximum_address;
        end else if (state == READ && request_index == 2'd1) begin
            read_address <= bit_reverse(bin_below);
        end else if (state == READ) begin
            read_address <= bit_reverse(bin_above);
        end
    end

    // ------------------------------------------------------------------------
    // Bin capture
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (read_valid) begin
            case (capture_index)
                2'd0: begin
                    centre_i <= read_i;
                    centre_q <= read_q;
                end
                2'd1: begin
                    below_i <= read_i;
                    below_q <= read_q;
                end
                default: begin
                    above_i <= read_i;
                    above_q <= read_q;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Numerator and denominator
    // ------------------------------------------------------------------------
    logic signed [18:0] scaled_centre_i;
    logic signed [18:0] scaled_centre_q;

    assign scaled_centre_i = narrow_product0[31:13] + 19'(narrow_product0[12]);
    assign scaled_centre_q = narrow_product1[31:13] + 19'(narrow_product1[12]);

    always_ff @(posedge clk) begin
        if (computing && step == STEP_CENTRE) begin
            numerator_i <= 17'(below_i) - 17'(above_i);
            numerator_q <= 17'(below_q) - 17'(above_q);
            outer_i     <= 18'(below_i) + 18'(above_i);
            outer_q     <= 18'(below_q) + 18'(above_q);
        end
        if (computing && step == STEP_DENOMINATOR) begin
            denominator_i <= scaled_centre_i - 19'(outer_i);
            denominator_q <= scaled_centre_q - 19'(outer_q);
        end
    end

    // ------------------------------------------------------------------------
    // Offset division
    // ------------------------------------------------------------------------
    // The first quotient bit is the clamp test 2|Pn| >= Q. When it is set the
    // remaining bits are not used.
    logic [35:0] remainder;
    logic [9:0]  quotient;
    logic        negative;
    logic [36:0] trial;
    logic [35:0] divisor;

    assign divisor = wide_sum[35:0];
    assign trial   = {remainder, 1'b0} - {1'b0, divisor};

    always_ff @(posedge clk) begin
        if (computing && step == STEP_NUMERATOR) begin
            negative <= wide_sum[36];
            if (wide_sum[36]) begin
                remainder <= 36'(-wide_sum);
            end else begin
                remainder <= 36'(wide_sum);
            end
        end else if (divide_active) begin
            quotient <= {quotient[8:0], !trial[36]};
            if (!trial[36]) begin
                remainder <= trial[35:0];
            end else begin
                remainder <= {remainder[34:0], 1'b0};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frequency
    // ------------------------------------------------------------------------
    logic [9:0]  clamped;
    logic [9:0]  magnitude;
    logic [19:0] offset;

    assign clamped   = quotient[9] ? 10'd512 : {1'b0, quotient[8:0]};
    assign magnitude = (divisor == '0) ? 10'd0 : clamped;
    assign offset    = negative ? -20'(magnitude) : 20'(magnitude);

    always_ff @(posedge clk) begin
        if (computing && step == STEP_FREQUENCY) begin
            frequency <= {peak_bin, 10'd0} + offset;
        end
    end

    // Address bits fixed by the butterfly order are not needed
    logic unused_inputs;

    assign unused_inputs = ^{bin_address_top[0], bin_address_bottom, burst_length[0]};

endmodule
