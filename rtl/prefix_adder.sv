// ============================================================================
// prefix_adder.sv  Kogge-Stone parallel-prefix adder
// ============================================================================
// Carry tree after "Arithmetic Arrays for Reconfigurable Fabrics", section 3.1.5.
module prefix_adder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] bit_propagate;
    logic [WIDTH-1:0] group_generate  [LEVELS+1];
    logic [WIDTH-1:0] group_propagate [LEVELS+1];

    // Bit generate and propagate
    // The carry input is merged into the generate of bit 0, so every group
    // that reaches bit 0 already holds its final carry.
    assign bit_propagate = a ^ b;

    assign group_generate[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (bit_propagate[0] & carry_in)};
    assign group_propagate[0] = bit_propagate;

    // Carry-merge levels
    for (genvar level = 0; level < LEVELS; level++) begin : merge_level
        localparam int DISTANCE = 1 << level;

        for (genvar position = 0; position < WIDTH; position++) begin : merge_bit
            if (position >= DISTANCE) begin : merge
                assign group_generate[level+1][position] =
                    group_generate[level][position]
                    | (group_propagate[level][position] & group_generate[level][position-DISTANCE]);
                assign group_propagate[level+1][position] =
                    group_propagate[level][position] & group_propagate[level][position-DISTANCE];
            end else begin : pass
                assign group_generate[level+1][position]  = group_generate[level][position];
                assign group_propagate[level+1][position] = group_propagate[level][position];
            end
        end
    end

    // Sum
    assign sum[0] = bit_propagate[0] ^ carry_in;

    for (genvar position = 1; position < WIDTH; position++) begin : sum_bit
        assign sum[position] = bit_propagate[position] ^ group_generate[LEVELS][position-1];
    end

    assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule
