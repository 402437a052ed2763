// ============================================================================
// reg_port.sv  North register port across the two clocks
// ============================================================================
module reg_port #(
    parameter int LANES = 2
) (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        clk_reg,
    input  logic        reg_rst_n,

    // North port
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        reg_irq,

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

    output logic [3:0]  iterations
);

    logic        request;
    logic        request_core;
    logic        acknowledge;
    logic        acknowledge_reg;
    logic        access_write;
    logic [11:0] access_address;
    logic [31:0] access_write_data;
    logic [31:0] access_read_data;
    logic        irq_core;

    // ------------------------------------------------------------------------
    // Register clock side
    // ------------------------------------------------------------------------
    reg_bridge u_bridge (
        .clk               (clk_reg),
        .rst_n             (reg_rst_n),
        .reg_req           (reg_req),
        .reg_ack           (reg_ack),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .request           (request),
        .acknowledge       (acknowledge_reg),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data)
    );

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------
    sync_2ff u_request_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (request),
        .q     (request_core)
    );

    sync_2ff u_acknowledge_sync (
        .clk   (clk_reg),
        .rst_n (reg_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_reg)
    );

    sync_2ff u_irq_sync (
        .clk   (clk_reg),
        .rst_n (reg_rst_n),
        .d     (irq_core),
        .q     (reg_irq)
    );

    // ------------------------------------------------------------------------
    // Core clock side
    // ------------------------------------------------------------------------
    reg_file #(
        .LANES (LANES)
    ) u_file (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .request            (request_core),
        .acknowledge        (acknowledge),
        .access_write       (access_write),
        .access_address     (access_address),
        .access_write_data  (access_write_data),
        .access_read_data   (access_read_data),
        .store_full         (store_full),
        .burst_open         (burst_open),
        .iteration          (iteration),
        .iteration_count    (iteration_count),
        .burst_number       (burst_number),
        .burst_length       (burst_length),
        .estimate_write     (estimate_write),
        .estimate_frequency (estimate_frequency),
        .estimate_phase     (estimate_phase),
        .estimate_peak_bin  (estimate_peak_bin),
        .estimate_exponent  (estimate_exponent),
        .burst_done         (burst_done),
        .sample_error       (sample_error),
        .soft_error         (soft_error),
        .iterations         (iterations),
        .irq                (irq_core)
    );

endmodule
