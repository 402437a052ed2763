// ============================================================================
// fft_prescale.sv  Rounding right shift of one butterfly input
// ============================================================================
module fft_prescale (
    input  logic signed [15:0] word,
    input  logic [1:0]         shift,
    output logic signed [15:0] scaled
);

    // A shift by two is done as a plain shift by one followed by the rounding
    // shift by one, which gives the same result as adding 2 and shifting by 2.
    logic signed [16:0] partial;
    logic [16:0]        incremented;
    logic               unused_carry;
    logic               unused_fraction;

    assign partial = shift[1] ? 17'(word >>> 1) : 17'(word);

    prefix_adder #(.WIDTH(17)) u_increment (
        .a         (partial),
        .b         (17'd0),
        .carry_in  (1'b1),
        .sum       (incremented),
        .carry_out (unused_carry)
    );

    assign unused_fraction = incremented[0];
    assign scaled          = (shift == 2'd0) ? word : incremented[16:1];

endmodule
