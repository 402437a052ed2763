// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv  Quiet model of the spectrum bank macro
// ============================================================================
// Timing follows the OpenRAM behavioural model of this macro in the PDK
// (sky130_sram_macros/verilog): inputs are registered at the rising edge,
// memory is written and read at the falling edge, read data appears 3 ns
// after the falling edge and turns unknown 1 ns after the next rising edge.
// Rows are written with nonblocking assignments, so a port 1 read of a row
// written at the same edge returns the old word instead of racing the write.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic                  clk0,
    input  logic                  csb0,
    input  logic                  web0,
    input  logic [3:0]            wmask0,
    input  logic [7:0]            addr0,
    input  logic [31:0]           din0,
    output logic [31:0]           dout0,
    input  logic                  clk1,
    input  logic                  csb1,
    input  logic [7:0]            addr1,
    output logic [31:0]           dout1
);

    logic [31:0] mem [0:255];

    logic                  csb0_reg;
    logic                  web0_reg;
    logic [3:0]            wmask0_reg;
    logic [7:0]            addr0_reg;
    logic [31:0]           din0_reg;
    logic                  csb1_reg;
    logic [7:0]            addr1_reg;

    // ------------------------------------------------------------------------
    // Port 0, read and write
    // ------------------------------------------------------------------------
    always @(posedge clk0) begin
        csb0_reg   = csb0;
        web0_reg   = web0;
        wmask0_reg = wmask0;
        addr0_reg  = addr0;
        din0_reg   = din0;
        #1ns dout0 = 'x;
    end

    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            if (wmask0_reg[0])
                mem[addr0_reg][7:0] <= din0_reg[7:0];
            if (wmask0_reg[1])
                mem[addr0_reg][15:8] <= din0_reg[15:8];
            if (wmask0_reg[2])
                mem[addr0_reg][23:16] <= din0_reg[23:16];
            if (wmask0_reg[3])
                mem[addr0_reg][31:24] <= din0_reg[31:24];
        end
    end

    always @(negedge clk0) begin
        if (!csb0_reg && web0_reg)
            dout0 <= #3ns mem[addr0_reg];
    end

    // ------------------------------------------------------------------------
    // Port 1, read only
    // ------------------------------------------------------------------------
    always @(posedge clk1) begin
        csb1_reg  = csb1;
        addr1_reg = addr1;
        #1ns dout1 = 'x;
    end

    always @(negedge clk1) begin
        if (!csb1_reg)
            dout1 <= #3ns mem[addr1_reg];
    end

endmodule
