// ============================================================================
// cordic_rotation_stage.sv  Rotation CORDIC iterations, registered
// ============================================================================
module cordic_rotation_stage #(
    parameter int FIRST = 0,
    parameter int COUNT = 2
) (
    input  logic               clk,
    input  logic               bypass,
    input  logic signed [19:0] x_in,
    input  logic signed [19:0] y_in,
    input  logic signed [21:0] z_in,
    output logic signed [19:0] x_out,
    output logic signed [19:0] y_out,
    output logic signed [21:0] z_out
);

    // round(atan(2^-i) / (2*pi) * 2^24)
    function automatic logic [21:0] angle(input int shift);
        case (shift)
            0:        return 22'd2097152;
            1:        return 22'd1238021;
            2:        return 22'd654136;
            3:        return 22'd332050;
            4:        return 22'd166669;
            5:        return 22'd83416;
            6:        return 22'd41718;
            7:        return 22'd20860;
            8:        return 22'd10430;
            9:        return 22'd5215;
            10:       return 22'd2608;
            11:       return 22'd1304;
            12:       return 22'd652;
            13:       return 22'd326;
            14:       return 22'd163;
            15:       return 22'd81;
            default:  return 22'd0;
        endcase
    endfunction

    // Before iteration i (i >= 2) the residual angle lies in
    // [-angle(i-1), angle(i-1)), so its adder is cut to that width and the
    // sum is sign-extended. The sums wrap exactly as a full-width adder would.
    function automatic int angle_width(input int shift);
        if (shift < 2) begin
            return 22;
        end
        return $clog2(int'(angle(shift - 1))) + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Iterations
    // ------------------------------------------------------------------------
    logic signed [19:0] x_step [COUNT+1];
    logic signed [19:0] y_step [COUNT+1];
    logic signed [21:0] z_step [COUNT+1];

    assign x_step[0] = x_in;
    assign y_step[0] = y_in;
    assign z_step[0] = z_in;

    for (genvar k = 0; k < COUNT; k++) begin : g_iteration
        localparam int SHIFT       = FIRST + k;
        localparam int ANGLE_WIDTH = angle_width(SHIFT);

        localparam logic [ANGLE_WIDTH-1:0] ANGLE_STEP = ANGLE_WIDTH'(angle(SHIFT));

        // A non-negative residual turns the vector counterclockwise: x and z
        // subtract, y adds
        logic                   counterclockwise;
        logic signed [19:0]     x_shifted;
        logic signed [19:0]     y_shifted;
        logic [ANGLE_WIDTH-1:0] z_low;
        logic [ANGLE_WIDTH-1:0] z_sum;
        logic [2:0]             unused_carry;

        assign counterclockwise = !z_step[k][21];
        assign x_shifted        = x_step[k] >>> SHIFT;
        assign y_shifted        = y_step[k] >>> SHIFT;
        assign z_low            = z_step[k][ANGLE_WIDTH-1:0];

        prefix_adder #(.WIDTH(20)) u_x (
            .a         (x_step[k]),
            .b         (y_shifted ^ {20{counterclockwise}}),
            .carry_in  (counterclockwise),
            .sum       (x_step[k+1]),
            .carry_out (unused_carry[0])
        );

        prefix_adder #(.WIDTH(20)) u_y (
            .a         (y_step[k]),
            .b         (x_shifted ^ {20{!counterclockwise}}),
            .carry_in  (!counterclockwise),
            .sum       (y_step[k+1]),
            .carry_out (unused_carry[1])
        );

        prefix_adder #(.WIDTH(ANGLE_WIDTH)) u_z (
            .a         (z_low),
            .b         (ANGLE_STEP ^ {ANGLE_WIDTH{counterclockwise}}),
            .carry_in  (counterclockwise),
            .sum       (z_sum),
            .carry_out (unused_carry[2])
        );

        assign z_step[k+1] = 22'(signed'(z_sum));
    end

    // ------------------------------------------------------------------------
    // Stage register
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (bypass) begin
            x_out <= x_in;
            y_out <= y_in;
        end else begin
            x_out <= x_step[COUNT];
            y_out <= y_step[COUNT];
        end
        z_out <= z_step[COUNT];
    end

endmodule
