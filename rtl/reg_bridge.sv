// ============================================================================
// reg_bridge.sv  North port handshake on the register clock
// ============================================================================
module reg_bridge (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [11:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    output logic        request,
    input  logic        acknowledge,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [31:0] access_write_data,
    input  logic [31:0] access_read_data
);

    logic request_pin;
    logic start;

    assign start = request_pin & ~request & ~reg_ack & ~acknowledge;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_pin <= 1'b0;
            request     <= 1'b0;
            reg_ack     <= 1'b0;
            reg_rdata   <= 32'd0;
        end else begin
            request_pin <= reg_req;

            if (start) begin
                request <= 1'b1;
            end else if (request & acknowledge) begin
                request <= 1'b0;
                reg_ack <= 1'b1;
                if (!access_write) begin
                    reg_rdata <= access_read_data;
                end
            end else if (reg_ack & ~request_pin) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Held fields
    // ------------------------------------------------------------------------
    // These fields have no reset, so that a reset of either side cannot hand
    // cleared fields to an access that the core has already caught.
    always_ff @(posedge clk) begin
        if (start) begin
            access_write      <= reg_write;
            access_address    <= reg_addr;
            access_write_data <= reg_wdata;
        end
    end

endmodule
