// ============================================================================
// fft_butterfly.sv  Radix-2 butterfly with block scaling
// ============================================================================
module fft_butterfly (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic [1:0]         shift,
    input  logic signed [15:0] top_i,
    input  logic signed [15:0] top_q,
    input  logic signed [15:0] bottom_i,
    input  logic signed [15:0] bottom_q,
    input  logic signed [15:0] twiddle_i,
    input  logic signed [15:0] twiddle_q,
    output logic               out_valid,
    output logic signed [15:0] out_top_i,
    output logic signed [15:0] out_top_q,
    output logic signed [15:0] out_bottom_i,
    output logic signed [15:0] out_bottom_q
);

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------
    logic [4:0] valid_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[3:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[4];

    // ------------------------------------------------------------------------
    // Stage 1: pre-shift
    // ------------------------------------------------------------------------
    logic signed [15:0] scaled_top_i;
    logic signed [15:0] scaled_top_q;
    logic signed [15:0] scaled_bottom_i;
    logic signed [15:0] scaled_bottom_q;

    fft_prescale u_scale_top_i (
        .word   (top_i),
        .shift  (shift),
        .scaled (scaled_top_i)
    );

    fft_prescale u_scale_top_q (
        .word   (top_q),
        .shift  (shift),
        .scaled (scaled_top_q)
    );

    fft_prescale u_scale_bottom_i (
        .word   (bottom_i),
        .shift  (shift),
        .scaled (scaled_bottom_i)
    );

    fft_prescale u_scale_bottom_q (
        .word   (bottom_q),
        .shift  (shift),
        .scaled (scaled_bottom_q)
    );

    logic [15:0] scaled_top_i_reg;
    logic [15:0] scaled_top_q_reg;
    logic [15:0] scaled_bottom_i_reg;
    logic [15:0] scaled_bottom_q_reg;

    always_ff @(posedge clk) begin
        scaled_top_i_reg    <= scaled_top_i;
        scaled_top_q_reg    <= scaled_top_q;
        scaled_bottom_i_reg <= scaled_bottom_i;
        scaled_bottom_q_reg <= scaled_bottom_q;
    end

    // ------------------------------------------------------------------------
    // Stage 2: sum and difference
    // ------------------------------------------------------------------------
    logic [15:0] sum_i;
    logic [15:0] sum_q;
    logic [15:0] difference_i;
    logic [15:0] difference_q;
    logic [3:0]  unused_carry;

    prefix_adder #(.WIDTH(16)) u_sum_i (
        .a         (scaled_top_i_reg),
        .b         (scaled_bottom_i_reg),
        .carry_in  (1'b0),
        .sum       (sum_i),
        .carry_out (unused_carry[0])
    );

    prefix_adder #(.WIDTH(16)) u_sum_q (
        .a         (scaled_top_q_reg),
        .b         (scaled_bottom_q_reg),
        .carry_in  (1'b0),
        .sum       (sum_q),
        .carry_out (unused_carry[1])
    );

    prefix_adder #(.WIDTH(16)) u_difference_i (
        .a         (scaled_top_i_reg),
        .b         (~scaled_bottom_i_reg),
        .carry_in  (1'b1),
        .sum       (difference_i),
        .carry_out (unused_carry[2])
    );

    prefix_adder #(.WIDTH(16)) u_difference_q (
        .a         (scaled_top_q_reg),
        .b         (~scaled_bottom_q_reg),
        .carry_in  (1'b1),
        .sum       (difference_q),
        .carry_out (unused_carry[3])
    );

    logic signed [15:0] difference_i_reg;
    logic signed [15:0] difference_q_reg;
    logic signed [15:0] top_pipe_i [3];
    logic signed [15:0] top_pipe_q [3];

    always_ff @(posedge clk) begin
        difference_i_reg <= difference_i;
        difference_q_reg <= difference_q;
        top_pipe_i[0]    <= sum_i;
        top_pipe_q[0]    <= sum_q;
        top_pipe_i[1]    <= top_pipe_i[0];
        top_pipe_q[1]    <= top_pipe_q[0];
        top_pipe_i[2]    <= top_pipe_i[1];
        top_pipe_q[2]    <= top_pipe_q[1];
    end

    // ------------------------------------------------------------------------
    // Stages 3 and 4: twiddle products
    // ------------------------------------------------------------------------
    // The twiddle arrives two cycles after the operands, together with the
    // difference register.
    logic signed [31:0] product_ii;
    logic signed [31:0] product_qq;
    logic signed [31:0] product_iq;
    logic signed [31:0] product_qi;

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_ii (
        .clk     (clk),
        .a       (difference_i_reg),
        .b       (twiddle_i),
        .product (product_ii)
    );

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_qq (
        .clk     (clk),
        .a       (difference_q_reg),
        .b       (twiddle_q),
        .product (product_qq)
    );

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_iq (
        .clk     (clk),
        .a       (difference_i_reg),
        .b       (twiddle_q),
        .product (product_iq)
    );

    multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_product_qi (
        .clk     (clk),
        .a       (difference_q_reg),
        .b       (twiddle_i),
        .product (product_qi)
    );

    // ------------------------------------------------------------------------
    // Stage 5: product sums with rounding
    // ------------------------------------------------------------------------
    // Only bits 29..0 of the sums matter, because the rounded result fits
    // 16 bits. The constant 8192 rounds the final shift by 14.
    localparam logic [29:0] ROUNDING = 30'd8192;

    logic [29:0] real_addend;
    logic [29:0] imaginary_addend;
    logic [29:0] real_sum_row;
    logic [29:0] real_carry_row;
    logic [29:0] imaginary_sum_row;
    logic [29:0] imaginary_carry_row;

    assign real_addend      = ~product_qq[29:0];
    assign imaginary_addend = product_qi[29:0];

    assign real_sum_row   = product_ii[29:0] ^ real_addend ^ ROUNDING;
    assign real_carry_row = {(product_ii[28:0] & real_addend[28:0])
                             | (product_ii[28:0] & ROUNDING[28:0])
                             | (real_addend[28:0] & ROUNDING[28:0]), 1'b0};

    assign imaginary_sum_row   = product_iq[29:0] ^ imaginary_addend ^ ROUNDING;
    assign imaginary_carry_row = {(product_iq[28:0] & imaginary_addend[28:0])
                                  | (product_iq[28:0] & ROUNDING[28:0])
                                  | (imaginary_addend[28:0] & ROUNDING[28:0]), 1'b0};

    logic [29:0] real_total;
    logic [29:0] imaginary_total;
    logic [1:0]  unused_total_carry;
    logic [13:0] unused_real_fraction;
    logic [13:0] unused_imaginary_fraction;
    logic [15:0] rotated_i;
    logic [15:0] rotated_q;
    logic [7:0]  unused_product_high;

    // Subtraction of the q-by-q product is the inverted row plus the carry in
    prefix_adder #(.WIDTH(30)) u_real_total (
        .a         (real_sum_row),
        .b         (real_carry_row),
        .carry_in  (1'b1),
        .sum       (real_total),
        .carry_out (unused_total_carry[0])
    );

    prefix_adder #(.WIDTH(30)) u_imaginary_total (
        .a         (imaginary_sum_row),
        .b         (imaginary_carry_row),
        .carry_in  (1'b0),
        .sum       (imaginary_total),
        .carry_out (unused_total_carry[1])
    );

    assign {rotated_i, unused_real_fraction}      = real_total;
    assign {rotated_q, unused_imaginary_fraction} = imaginary_total;
    assign unused_product_high = {product_ii[31:30], product_qq[31:30], product_iq[31:30], product_qi[31:30]};

    always_ff @(posedge clk) begin
        out_top_i    <= top_pipe_i[2];
        out_top_q    <= top_pipe_q[2];
        out_bottom_i <= rotated_i;
        out_bottom_q <= rotated_q;
    end

endmodule
