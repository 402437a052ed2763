// ============================================================================
// derotator_lane.sv  Lane NCO and rotation CORDIC
// ============================================================================
module derotator_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               nco_load,
    input  logic [23:0]        nco_offset,
    input  logic [23:0]        nco_step,
    input  logic               in_valid,
    input  logic               bypass,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic               out_valid,
    output logic signed [17:0] out_i,
    output logic signed [17:0] out_q
);

    localparam int ITERATIONS_PER_STAGE = 2;
    localparam int CORDIC_STAGES        = 16 / ITERATIONS_PER_STAGE;
    localparam int LATENCY              = CORDIC_STAGES + 4;

    // ------------------------------------------------------------------------
    // Phase accumulator
    // ------------------------------------------------------------------------
    // The accumulator holds the negated phase, so that the step subtracts
    // inside the loop and the quadrant fold below needs no negation.
    logic [23:0] negative_phase;
    logic [23:0] next_phase;
    logic [23:0] negative_offset;
    logic [1:0]  unused_carry;

    prefix_adder #(.WIDTH(24)) u_phase_step (
        .a         (negative_phase),
        .b         (~nco_step),
        .carry_in  (1'b1),
        .sum       (next_phase),
        .carry_out (unused_carry[0])
    );

    prefix_adder #(.WIDTH(24)) u_offset_negate (
        .a         (~nco_offset),
        .b         (24'd0),
        .carry_in  (1'b1),
        .sum       (negative_offset),
        .carry_out (unused_carry[1])
    );

    always_ff @(posedge clk) begin
        if (nco_load) begin
            negative_phase <= negative_offset;
        end else if (in_valid) begin
            negative_phase <= next_phase;
        end
    end

    // ------------------------------------------------------------------------
    // Quadrant fold
    // ------------------------------------------------------------------------
    logic [1:0]         quadrant;
    logic [1:0]         rounded_quadrant;
    logic signed [16:0] wide_i;
    logic signed [16:0] wide_q;
    logic signed [16:0] negated_i;
    logic signed [16:0] negated_q;
    logic signed [16:0] folded_i;
    logic signed [16:0] folded_q;
    logic [1:0]         unused_negate_carry;

    // The low 22 bits are taken as a signed residual, so a residual of 2^21
    // or more belongs to the next quadrant and bit 21 rounds the quadrant up.
    assign rounded_quadrant = negative_phase[23:22] + {1'b0, negative_phase[21]};
    assign quadrant         = bypass ? 2'd0 : rounded_quadrant;

    assign wide_i = 17'(in_i);
    assign wide_q = 17'(in_q);

    prefix_adder #(.WIDTH(17)) u_negate_i (
        .a         (~wide_i),
        .b         (17'd0),
        .carry_in  (1'b1),
        .sum       (negated_i),
        .carry_out (unused_negate_carry[0])
    );

    prefix_adder #(.WIDTH(17)) u_negate_q (
        .a         (~wide_q),
        .b         (17'd0),
        .carry_in  (1'b1),
        .sum       (negated_q),
        .carry_out (unused_negate_carry[1])
    );

    always_comb begin
        case (quadrant)
            2'd0: begin
                folded_i = wide_i;
                folded_q = wide_q;
            end
            2'd1: begin
                folded_i = negated_q;
                folded_q = wide_i;
            end
            2'd2: begin
                folded_i = negated_i;
                folded_q = negated_q;
            end
            default: begin
                folded_i = wide_q;
                folded_q = negated_i;
            end
        endcase
    end

    // Stage 0 register
    logic signed [19:0] cordic_x [CORDIC_STAGES+1];
    logic signed [19:0] cordic_y [CORDIC_STAGES+1];
    logic signed [21:0] cordic_z [CORDIC_STAGES+1];

    always_ff @(posedge clk) begin
        cordic_x[0] <= {folded_i[16], folded_i, 2'b00};
        cordic_y[0] <= {folded_q[16], folded_q, 2'b00};
        cordic_z[0] <= negative_phase[21:0];
    end

    // ------------------------------------------------------------------------
    // Valid and bypass pipeline
    // ------------------------------------------------------------------------
    logic [LATENCY-1:0] valid_stage;
    logic [LATENCY-2:0] bypass_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= '0;
        end else begin
            valid_stage <= {valid_stage[LATENCY-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        bypass_stage <= {bypass_stage[LATENCY-3:0], bypass};
    end

    assign out_valid = valid_stage[LATENCY-1];

    // ------------------------------------------------------------------------
    // Rotation stages
    // ------------------------------------------------------------------------
    for (genvar s = 0; s < CORDIC_STAGES; s++) begin : g_stage
        cordic_rotation_stage #(
            .FIRST (s * ITERATIONS_PER_STAGE),
            .COUNT (ITERATIONS_PER_STAGE)
        ) u_stage (
            .clk    (clk),
            .bypass (bypass_stage[s]),
            .x_in   (cordic_x[s]),
            .y_in   (cordic_y[s]),
            .z_in   (cordic_z[s]),
            .x_out  (cordic_x[s+1]),
            .y_out  (cordic_y[s+1]),
            .z_out  (cordic_z[s+1])
        );
    end

    // ------------------------------------------------------------------------
    // Inverse gain
    // ------------------------------------------------------------------------
    // A bypassed sample is scaled by 2^14 instead of 19898, so that the same
    // multipliers return it exactly and no separate delay line is needed.
    localparam logic signed [15:0] INVERSE_GAIN = 16'sd19898;
    localparam logic signed [15:0] UNIT_GAIN    = 16'sd16384;
    localparam logic        [15:0] GAIN_FIXED   = ~(INVERSE_GAIN ^ UNIT_GAIN);

    logic signed [15:0] gain;
    logic signed [35:0] scaled_x;
    logic signed [35:0] scaled_y;

    assign gain = bypass_stage[CORDIC_STAGES] ? UNIT_GAIN : INVERSE_GAIN;

    multiplier #(.A_WIDTH(20), .B_WIDTH(16), .B_FIXED(GAIN_FIXED), .B_FIXED_SET(UNIT_GAIN)) u_gain_x (
        .clk     (clk),
        .a       (cordic_x[CORDIC_STAGES]),
        .b       (gain),
        .product (scaled_x)
    );

    multiplier #(.A_WIDTH(20), .B_WIDTH(16), .B_FIXED(GAIN_FIXED), .B_FIXED_SET(UNIT_GAIN)) u_gain_y (
        .clk     (clk),
        .a       (cordic_y[CORDIC_STAGES]),
        .b       (gain),
        .product (scaled_y)
    );

    // ------------------------------------------------------------------------
    // Round and output
    // ------------------------------------------------------------------------
    logic [17:0] rounded_x;
    logic [17:0] rounded_y;
    logic [1:0]  unused_round_carry;
    logic        unused_scaled;

    prefix_adder #(.WIDTH(18)) u_round_x (
        .a         (scaled_x[34:17]),
        .b         (18'd0),
        .carry_in  (scaled_x[16]),
        .sum       (rounded_x),
        .carry_out (unused_round_carry[0])
    );

    prefix_adder #(.WIDTH(18)) u_round_y (
        .a         (scaled_y[34:17]),
        .b         (18'd0),
        .carry_in  (scaled_y[16]),
        .sum       (rounded_y),
        .carry_out (unused_round_carry[1])
    );

    assign unused_scaled = ^{scaled_x[35], scaled_x[15:0], scaled_y[35], scaled_y[15:0]};

    always_ff @(posedge clk) begin
        if (bypass_stage[LATENCY-2]) begin
            out_i <= scaled_x[33:16];
            out_q <= scaled_y[33:16];
        end else begin
            out_i <= rounded_x;
            out_q <= rounded_y;
        end
    end

endmodule
