// ============================================================================
// soft_ram.sv  Soft-symbol bank, 1024 x 8, two ports
// ============================================================================
module soft_ram (
    input  logic       clk,
    input  logic       p0_enable,
    input  logic       p0_write_enable,
    input  logic [9:0] p0_address,
    input  logic [7:0] p0_write_data,
    output logic [7:0] p0_read_data,
    input  logic       p1_enable,
    input  logic [9:0] p1_address,
    output logic [7:0] p1_read_data
);

    logic [7:0] macro_p0_data;
    logic [7:0] macro_p1_data;

    sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_enable),
        .web0   (~p0_write_enable),
        .wmask0 (1'b1),
        .addr0  (p0_address),
        .din0   (p0_write_data),
        .dout0  (macro_p0_data),
        .clk1   (clk),
        .csb1   (~p1_enable),
        .addr1  (p1_address),
        .dout1  (macro_p1_data)
    );

    // Read capture at the edge after the falling-edge read
    always_ff @(posedge clk) begin
        p0_read_data <= macro_p0_data;
        p1_read_data <= macro_p1_data;
    end

endmodule
