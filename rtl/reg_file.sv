// ============================================================================
// reg_file.sv  Control, status and estimate registers
// ============================================================================
module reg_file #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    // Crossing from the register clock
    input  logic        request,
    output logic        acknowledge,
    input  logic        access_write,
    input  logic [11:0] access_address,
    // Every writable field lies in the low four bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] access_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] access_read_data,

    // Burst status
    input  logic        store_full,
    input  logic        burst_open,
    input  logic [3:0]  iteration,
    input  logic [3:0]  iteration_count,
    input  logic [7:0]  burst_number,
    input  logic [10:0] burst_length,

    // Estimates
    input  logic        estimate_write,
    input  logic [19:0] estimate_frequency,
    input  logic [15:0] estimate_phase,
    input  logic [9:0]  estimate_peak_bin,
    input  logic [4:0]  estimate_exponent,

    // Interrupt events
    input  logic        burst_done,
    input  logic        sample_error,
    input  logic        soft_error,

    output logic [3:0]  iterations,
    output logic        irq
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    localparam logic [11:0] ADDRESS_ID         = 12'h000;
    localparam logic [11:0] ADDRESS_CONTROL    = 12'h001;
    localparam logic [11:0] ADDRESS_STATUS     = 12'h002;
    localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h003;
    localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h004;
    localparam logic [11:0] ADDRESS_BURST      = 12'h005;
    localparam logic [11:0] ADDRESS_FREQ       = 12'h010;
    localparam logic [11:0] ADDRESS_PHASE      = 12'h011;
    localparam logic [11:0] ADDRESS_PEAK       = 12'h012;

    localparam logic [15:0] IDENTIFIER = 16'h4352;
    localparam logic [7:0]  VERSION    = 8'h01;

    logic access;
    logic write_strobe;

    assign access       = request & ~acknowledge;
    assign write_strobe = access & access_write;

    // ------------------------------------------------------------------------
    // Writable registers
    // ------------------------------------------------------------------------
    logic [3:0] irq_status;
    logic [3:0] irq_enable;
    logic [3:0] irq_set;
    logic [3:0] irq_clear;

    assign irq_set   = {soft_error, sample_error, burst_done, estimate_write};
    assign irq_clear = (write_strobe && access_address == ADDRESS_IRQ_STATUS) ? access_write_data[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iterations <= 4'd1;
            irq_enable <= 4'd0;
            irq_status <= 4'd0;
            irq        <= 1'b0;
        end else begin
            if (write_strobe && access_address == ADDRESS_CONTROL) begin
                iterations <= access_write_data[3:0];
            end

            if (write_strobe && access_address == ADDRESS_IRQ_ENABLE) begin
                irq_enable <= access_write_data[3:0];
            end

            // A set event in the cycle of a clearing write wins
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq        <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Estimate registers
    // ------------------------------------------------------------------------
    logic [19:0] frequency;
    logic [15:0] phase;
    logic [9:0]  peak_bin;
    logic [4:0]  exponent;
    logic [3:0]  estimate_iteration;
    logic [7:0]  estimate_burst;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency          <= 20'd0;
            phase              <= 16'd0;
            peak_bin           <= 10'd0;
            exponent           <= 5'd0;
            estimate_iteration <= 4'd0;
            estimate_burst     <= 8'd0;
        end else if (estimate_write) begin
            frequency          <= estimate_frequency;
            phase              <= estimate_phase;
            peak_bin           <= estimate_peak_bin;
            exponent           <= estimate_exponent;
            estimate_iteration <= iteration;
            estimate_burst     <= burst_number;
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    logic [31:0] read_value;

    always_comb begin
        case (access_address)
            ADDRESS_ID:         read_value = {IDENTIFIER, VERSION, 6'd0, 2'(LANES)};
            ADDRESS_CONTROL:    read_value = {28'd0, iterations};
            ADDRESS_STATUS:     read_value = {burst_number, 12'd0, iteration_count, iteration, 2'd0, burst_open, store_full};
            ADDRESS_IRQ_STATUS: read_value = {28'd0, irq_status};
            ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
            ADDRESS_BURST:      read_value = {burst_number, 13'd0, burst_length};
            ADDRESS_FREQ:       read_value = {estimate_burst, estimate_iteration, frequency};
            ADDRESS_PHASE:      read_value = {estimate_burst, estimate_iteration, 4'd0, phase};
            ADDRESS_PEAK:       read_value = {estimate_burst, estimate_iteration, 4'd0, exponent, 1'b0, peak_bin};
            default:            read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access handshake
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (!request) begin
            acknowledge <= 1'b0;
        end
    end

    // Held without reset, so that an acknowledge already on its way to the
    // register clock carries the data of its own access.
    always_ff @(posedge clk) begin
        if (access && !access_write) begin
            access_read_data <= read_value;
        end
    end

endmodule
