// ============================================================================
// product_lane.sv  Sample times conjugate soft symbol
// ============================================================================
module product_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic signed [11:0] sample_i,
    input  logic signed [11:0] sample_q,
    input  logic signed [7:0]  soft_i,
    input  logic signed [7:0]  soft_q,
    output logic               out_valid,
    output logic signed [15:0] product_i,
    output logic signed [15:0] product_q
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------
    logic signed [19:0] ii_product;
    logic signed [19:0] qq_product;
    logic signed [19:0] qi_product;
    logic signed [19:0] iq_product;

    multiplier #(.A_WIDTH(12), .B_WIDTH(8)) u_ii (
        .clk     (clk),
        .a       (sample_i),
        .b       (soft_i),
        .product (ii_product)
    );

    multiplier #(.A_WIDTH(12), .B_WIDTH(8)) u_qq (
        .clk     (clk),
        .a       (sample_q),
        .b       (soft_q),
        .product (qq_product)
    );

    multiplier #(.A_WIDTH(12), .B_WIDTH(8)) u_qi (
        .clk     (clk),
        .a       (sample_q),
        .b       (soft_i),
        .product (qi_product)
    );

    multiplier #(.A_WIDTH(12), .B_WIDTH(8)) u_iq (
        .clk     (clk),
        .a       (sample_i),
        .b       (soft_q),
        .product (iq_product)
    );

    // ------------------------------------------------------------------------
    // Sum and round
    // ------------------------------------------------------------------------
    localparam logic signed [20:0] HALF = 21'sd16;

    logic signed [20:0] sum_i;
    logic signed [20:0] sum_q;

    assign sum_i = 21'(ii_product) + 21'(qq_product) + HALF;
    assign sum_q = 21'(qi_product) - 21'(iq_product) + HALF;

    always_ff @(posedge clk) begin
        product_i <= 16'(sum_i >>> 5);
        product_q <= 16'(sum_q >>> 5);
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------
    logic [1:0] valid_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= 2'b00;
            out_valid   <= 1'b0;
        end else begin
            valid_stage <= {valid_stage[0], in_valid};
            out_valid   <= valid_stage[1];
        end
    end

endmodule
