// ============================================================================
// soft_intake.sv  East soft-symbol handshake and arrival pass
// ============================================================================
module soft_intake (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [10:0] burst_length,

    input  logic        dec_in_valid,
    output logic        dec_in_ready,
    input  logic [7:0]  dec_in_i,
    input  logic [7:0]  dec_in_q,
    input  logic        dec_in_last,

    output logic        soft_write_enable,
    output logic [9:0]  soft_write_row,
    output logic [7:0]  soft_write_i,
    output logic [7:0]  soft_write_q,

    output logic        sample_read_enable,
    output logic        sample_read_bank,
    output logic [8:0]  sample_read_row,

    output logic        arrival_valid,
    output logic        arrival_zero,
    output logic        arrival_bank,
    output logic [7:0]  arrival_soft_i,
    output logic [7:0]  arrival_soft_q,

    output logic [10:0] received,
    output logic        soft_error,
    output logic        done
);

    // ------------------------------------------------------------------------
    // Symbol acceptance
    // ------------------------------------------------------------------------
    logic        active;
    logic [10:0] arrival_index;
    logic        transfer;
    logic        kept;
    logic        length_matched;
    logic        fill;
    logic        issue;
    logic        arrival_complete;
    logic [10:0] received_next;

    assign transfer         = dec_in_valid & dec_in_ready;
    assign kept             = transfer & (received < burst_length);
    assign arrival_complete = arrival_index[10];
    assign received_next    = received + {10'd0, kept};

    // Zero products fill the bins past the burst and stand in for symbols
    // that never came. They need no sample read.
    assign fill  = active
                 & ~kept
                 & ~arrival_complete
                 & ((arrival_index >= burst_length) | ~dec_in_ready);
    assign issue = kept | fill;

    // R equals L only when the symbol with dec_in_last finds L-1 already
    // kept. The error is set at the edge of that transfer.
    assign length_matched = (received == burst_length - 11'd1);
    assign soft_error     = transfer & dec_in_last & ~length_matched;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            dec_in_ready  <= 1'b0;
            received      <= 11'd0;
            arrival_index <= 11'd0;
            done          <= 1'b0;
        end else if (start) begin
            active        <= 1'b1;
            dec_in_ready  <= 1'b1;
            received      <= 11'd0;
            arrival_index <= 11'd0;
            done          <= 1'b0;
        end else begin
            received <= received_next;
            done     <= 1'b0;

            if (issue) begin
                arrival_index <= arrival_index + 11'd1;
            end

            if (transfer & dec_in_last) begin
                dec_in_ready <= 1'b0;
            end

            if (active & ~dec_in_ready & arrival_complete) begin
                active <= 1'b0;
                done   <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Soft store write
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_write_enable <= 1'b0;
            soft_write_row    <= 10'd0;
            soft_write_i      <= 8'd0;
            soft_write_q      <= 8'd0;
        end else begin
            soft_write_enable <= kept;

            if (kept) begin
                soft_write_row <= received[9:0];
                soft_write_i   <= dec_in_i;
                soft_write_q   <= dec_in_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Arrival pipeline
    // ------------------------------------------------------------------------
    // Three stages: sample read request, macro access, read capture. The
    // last stage lines up with the sample bank read data.
    logic       issue_valid;
    logic       issue_zero;
    logic [9:0] issue_index;
    logic [7:0] issue_soft_i;
    logic [7:0] issue_soft_q;
    logic       access_valid;
    logic       access_zero;
    logic       access_bank;
    logic [7:0] access_soft_i;
    logic [7:0] access_soft_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid    <= 1'b0;
            issue_zero     <= 1'b0;
            issue_index    <= 10'd0;
            issue_soft_i   <= 8'd0;
            issue_soft_q   <= 8'd0;
            access_valid   <= 1'b0;
            access_zero    <= 1'b0;
            access_bank    <= 1'b0;
            access_soft_i  <= 8'd0;
            access_soft_q  <= 8'd0;
            arrival_valid  <= 1'b0;
            arrival_zero   <= 1'b0;
            arrival_bank   <= 1'b0;
            arrival_soft_i <= 8'd0;
            arrival_soft_q <= 8'd0;
        end else begin
            issue_valid <= issue;
            issue_zero  <= ~kept;

            if (issue) begin
                issue_index  <= arrival_index[9:0];
                issue_soft_i <= kept ? dec_in_i : 8'd0;
                issue_soft_q <= kept ? dec_in_q : 8'd0;
            end

            access_valid  <= issue_valid;
            access_zero   <= issue_zero;
            access_bank   <= issue_index[0];
            access_soft_i <= issue_soft_i;
            access_soft_q <= issue_soft_q;

            arrival_valid  <= access_valid;
            arrival_zero   <= access_zero;
            arrival_bank   <= access_bank;
            arrival_soft_i <= access_soft_i;
            arrival_soft_q <= access_soft_q;
        end
    end

    assign sample_read_enable = issue_valid & ~issue_zero;
    assign sample_read_bank   = issue_index[0];
    assign sample_read_row    = issue_index[9:1];

endmodule
