// ============================================================================
// sample_ram.sv  Sample bank, 512 x 32, one read-write port
// ============================================================================
module sample_ram (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;
    logic [31:0] macro_unused_data;

    // Port 1 faces the west edge and is not used: deselected, clock held low
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write_enable),
        .wmask0 (4'hf),
        .addr0  (address),
        .din0   (write_data),
        .dout0  (macro_read_data),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (macro_unused_data)
    );

    // Read capture at the edge after the falling-edge read
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
