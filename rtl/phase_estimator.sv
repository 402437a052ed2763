// ============================================================================
// phase_estimator.sv  Rotated-product sum and vectoring CORDIC
// ============================================================================
module phase_estimator #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                clear,
    input  logic [LANES-1:0]    in_valid,
    input  logic [18*LANES-1:0] in_i,
    input  logic [18*LANES-1:0] in_q,
    input  logic                solve_start,
    output logic                done,
    output logic [15:0]         phase
);

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    logic signed [27:0] beat_x;
    logic signed [27:0] beat_y;
    logic signed [27:0] sum_x;
    logic signed [27:0] sum_y;

    always_comb begin
        beat_x = '0;
        beat_y = '0;
        for (int l = 0; l < LANES; l++) begin
            if (in_valid[l]) begin
                beat_x = beat_x + 28'(signed'(in_i[18*l +: 18]));
                beat_y = beat_y + 28'(signed'(in_q[18*l +: 18]));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            sum_x <= '0;
            sum_y <= '0;
        end else begin
            sum_x <= sum_x + beat_x;
            sum_y <= sum_y + beat_y;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    localparam int ITERATIONS = 18;

    logic       running;
    logic       finishing;
    logic [4:0] iteration;
    logic       last_iteration;

    assign last_iteration = (iteration == 5'(ITERATIONS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            finishing <= 1'b0;
            done      <= 1'b0;
            iteration <= '0;
        end else begin
            done      <= finishing;
            finishing <= running && last_iteration;
            if (solve_start) begin
                running   <= 1'b1;
                iteration <= '0;
            end else if (running && last_iteration) begin
                running   <= 1'b0;
            end else if (running) begin
                iteration <= iteration + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Vectoring CORDIC
    // ------------------------------------------------------------------------
    // round(atan(2^-i) / (2*pi) * 2^20)
    function automatic logic [19:0] angle_step(input logic [4:0] index);
        case (index)
            5'd0:      return 20'd131072;
            5'd1:      return 20'd77376;
            5'd2:      return 20'd40884;
            5'd3:      return 20'd20753;
            5'd4:      return 20'd10417;
            5'd5:      return 20'd5213;
            5'd6:      return 20'd2607;
            5'd7:      return 20'd1304;
            5'd8:      return 20'd652;
            5'd9:      return 20'd326;
            5'd10:     return 20'd163;
            5'd11:     return 20'd81;
            5'd12:     return 20'd41;
            5'd13:     return 20'd20;
            5'd14:     return 20'd10;
            5'd15:     return 20'd5;
            5'd16:     return 20'd3;
            5'd17:     return 20'd1;
            default:   return 20'd0;
        endcase
    endfunction

    logic signed [29:0] vector_x;
    logic signed [29:0] vector_y;
    logic signed [19:0] angle;
    logic               zero_sum;
    logic signed [29:0] shifted_x;
    logic signed [29:0] shifted_y;
    logic               below_axis;
    logic signed [29:0] next_x;
    logic signed [29:0] next_y;
    logic signed [19:0] next_angle;
    logic [2:0]         unused_carry;

    assign shifted_x  = vector_x >>> iteration;
    assign shifted_y  = vector_y >>> iteration;
    assign below_axis = vector_y[29];

    // A vector on or above the axis turns clockwise: x and the angle add,
    // y subtracts
    prefix_adder #(.WIDTH(30)) u_x (
        .a         (vector_x),
        .b         (shifted_y ^ {30{below_axis}}),
        .carry_in  (below_axis),
        .sum       (next_x),
        .carry_out (unused_carry[0])
    );

    prefix_adder #(.WIDTH(30)) u_y (
        .a         (vector_y),
        .b         (shifted_x ^ {30{!below_axis}}),
        .carry_in  (!below_axis),
        .sum       (next_y),
        .carry_out (unused_carry[1])
    );

    prefix_adder #(.WIDTH(20)) u_angle (
        .a         (angle),
        .b         (angle_step(iteration) ^ {20{below_axis}}),
        .carry_in  (below_axis),
        .sum       (next_angle),
        .carry_out (unused_carry[2])
    );

    always_ff @(posedge clk) begin
        if (solve_start) begin
            zero_sum <= (sum_x == '0) && (sum_y == '0);
            if (sum_x < 0) begin
                vector_x <= -30'(sum_x);
                vector_y <= -30'(sum_y);
                angle    <= 20'sh80000;
            end else begin
                vector_x <= 30'(sum_x);
                vector_y <= 30'(sum_y);
                angle    <= '0;
            end
        end else if (running) begin
            vector_x <= next_x;
            vector_y <= next_y;
            angle    <= next_angle;
        end
    end

    // ------------------------------------------------------------------------
    // Phase rounding
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (finishing) begin
            if (zero_sum) begin
                phase <= '0;
            end else begin
                phase <= angle[19:4] + 16'(angle[3]);
            end
        end
    end

endmodule
