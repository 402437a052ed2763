// ============================================================================
// spectrum_ram.sv  Spectrum bank, 256 x 32, write port and read port
// ============================================================================
module spectrum_ram (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] macro_read_data;
    logic [31:0] macro_unused_data;

    // Port 0 writes only, port 1 reads only
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (macro_unused_data),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (macro_read_data)
    );

    // Read data leaves the macro after the falling edge, so it is taken at the
    // next rising edge by a flop placed beside the macro pins.
    always_ff @(posedge clk) begin
        read_data <= macro_read_data;
    end

endmodule
