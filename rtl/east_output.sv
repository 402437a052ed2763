// ============================================================================
// east_output.sv  Corrected-sample rounding, skid buffer and east port
// ============================================================================
module east_output #(
    parameter int LANES = 2,
    parameter int DEPTH = 20
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  start,
    input  logic [3:0]            iteration,
    input  logic [19:0]           frequency,
    input  logic [15:0]           phase,
    input  logic                  last_iteration,
    input  logic [10:0]           burst_length,

    input  logic [LANES-1:0]      lane_valid,
    input  logic [18*LANES-1:0]   lane_i,
    input  logic [18*LANES-1:0]   lane_q,

    output logic                  dec_out_valid,
    input  logic                  dec_out_ready,
    output logic [12*LANES-1:0]   dec_out_i,
    output logic [12*LANES-1:0]   dec_out_q,
    output logic [1:0]            dec_out_count,
    output logic                  dec_out_last,
    output logic [3:0]            dec_out_iteration,
    output logic                  dec_out_final,
    output logic [19:0]           dec_out_freq,
    output logic [15:0]           dec_out_phase
);

    localparam int WIDTH        = 24 * LANES;
    localparam int POINTER_BITS = $clog2(DEPTH);

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------
    // Bits 2 to 0 lie below the rounding bit and are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [11:0] round_clamp(input logic [17:0] value);
        logic signed [14:0] rounded;
        rounded = $signed({value[17], value[17:4]}) + $signed({14'd0, value[3]});
        if (rounded > 15'sd2047) begin
            round_clamp = 12'h7ff;
        end else if (rounded < -15'sd2048) begin
            round_clamp = 12'h800;
        end else begin
            round_clamp = rounded[11:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    logic [WIDTH-1:0] entry;

    always_comb begin
        entry = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane_valid[lane]) begin
                entry[12*lane +: 12]         = round_clamp(lane_i[18*lane +: 18]);
                entry[12*(LANES+lane) +: 12] = round_clamp(lane_q[18*lane +: 18]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------
    // Reads are issued against credits, so a write never finds the buffer
    // and the output register both full.
    logic [WIDTH-1:0]        storage [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   fill;
    logic                    push;
    logic                    pop;

    assign push = lane_valid[0];
    assign pop  = (fill != '0) & (~dec_out_valid | dec_out_ready);

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= entry;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end

            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end

            fill <= fill + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Beat framing
    // ------------------------------------------------------------------------
    logic [9:0] beat_index;
    logic [9:0] final_beat;
    logic [1:0] final_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_beat  <= 10'd0;
            final_count <= 2'd0;
        end else if (start) begin
            final_beat  <= 10'((burst_length - 11'd1) >> (LANES - 1));
            final_count <= (LANES == 2 && !burst_length[0]) ? 2'd2 : 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // East port
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_out_valid     <= 1'b0;
            dec_out_i         <= '0;
            dec_out_q         <= '0;
            dec_out_count     <= 2'd0;
            dec_out_last      <= 1'b0;
            dec_out_iteration <= 4'd0;
            dec_out_final     <= 1'b0;
            dec_out_freq      <= 20'd0;
            dec_out_phase     <= 16'd0;
            beat_index        <= 10'd0;
        end else begin
            if (start) begin
                dec_out_iteration <= iteration;
                dec_out_final     <= last_iteration;
                dec_out_freq      <= frequency;
                dec_out_phase     <= phase;
                beat_index        <= 10'd0;
            end

            if (pop) begin
                dec_out_valid <= 1'b1;
                dec_out_i     <= storage[read_pointer][0 +: 12*LANES];
                dec_out_q     <= storage[read_pointer][12*LANES +: 12*LANES];
                dec_out_last  <= (beat_index == final_beat);
                dec_out_count <= (beat_index == final_beat) ? final_count : 2'(LANES);
                beat_index    <= beat_index + 10'd1;
            end else if (dec_out_ready) begin
                dec_out_valid <= 1'b0;
            end
        end
    end

endmodule
