// ============================================================================
// sample_intake.sv  West sample handshake and burst framing
// ============================================================================
module sample_intake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        smp_first,
    input  logic        smp_last,

    input  logic        store_release,
    output logic        store_full,
    output logic        burst_open,
    output logic        burst_closing,
    output logic [10:0] closing_length,
    output logic        burst_close,
    output logic        sample_error,

    output logic        write_enable,
    output logic        write_bank,
    output logic [8:0]  write_row,
    output logic [23:0] write_word
);

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------
    logic       transfer;
    logic       start_burst;
    logic       continue_burst;
    logic       stray_sample;
    logic       write_now;
    logic [9:0] sample_count;
    logic [9:0] sample_index;
    logic       count_full;
    logic       store_full_next;

    assign transfer       = smp_valid & smp_ready;
    assign start_burst    = transfer & smp_first;
    assign continue_burst = transfer & ~smp_first & burst_open;
    assign stray_sample   = transfer & ~smp_first & ~burst_open;
    assign write_now      = start_burst | continue_burst;
    assign sample_index   = start_burst ? 10'd0 : sample_count;

    // Close, length and errors act at the edge of their own transfer, so
    // they are taken from the port and prepared from registered counts.
    assign count_full = ~smp_first & (sample_count == 10'd1023);

    // The 1024th sample closes the burst even without smp_last
    assign burst_closing  = write_now & (smp_last | count_full);
    assign closing_length = smp_first ? 11'd1 : {1'b0, sample_count} + 11'd1;

    assign sample_error = (start_burst & burst_open)
                        | stray_sample
                        | (write_now & ~smp_last & count_full);

    assign store_full_next = (store_full & ~store_release) | burst_closing;

    // ------------------------------------------------------------------------
    // Burst state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready    <= 1'b0;
            store_full   <= 1'b0;
            burst_open   <= 1'b0;
            burst_close  <= 1'b0;
            sample_count <= 10'd0;
        end else begin
            smp_ready   <= ~store_full_next;
            store_full  <= store_full_next;
            burst_close <= burst_closing;

            if (write_now) begin
                burst_open   <= ~burst_closing;
                sample_count <= sample_index + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample store write
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_bank   <= 1'b0;
            write_row    <= 9'd0;
            write_word   <= 24'd0;
        end else begin
            write_enable <= write_now;

            if (write_now) begin
                write_bank <= sample_index[0];
                write_row  <= sample_index[9:1];
                write_word <= {smp_q, smp_i};
            end
        end
    end

endmodule
