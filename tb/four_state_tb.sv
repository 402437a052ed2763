// ============================================================================
// four_state_tb.sv  Unknown control outputs after power-up reset
// ============================================================================
module four_state_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int  LANES          = 2;
    localparam real CORE_PERIOD_NS = 12.658;
    localparam real REG_PERIOD_NS  = 50.0;
    localparam real REG_PHASE_NS   = 3.117;
    localparam real RAMP_NS        = 30.0;
    localparam real RESET_NS       = 400.0;
    localparam int  RESET_CYCLES   = 8;
    localparam real RELEASE_NS     = 7.3;
    localparam int  IDLE_CYCLES    = 200;
    localparam int  TAIL_CYCLES    = 200;
    localparam int  BURST_LENGTH   = 5;
    localparam int  WAIT_CYCLES    = 4000;

    localparam logic [11:0] ADDR_ID  = 12'h000;
    localparam logic [31:0] ID_VALUE = 32'h4352_0100 | LANES;

    // Observed outputs, control first
    localparam int SMP_READY         = 0;
    localparam int DEC_IN_READY      = 1;
    localparam int DEC_OUT_VALID     = 2;
    localparam int DEC_OUT_LAST      = 3;
    localparam int DEC_OUT_COUNT     = 4;
    localparam int DEC_OUT_FINAL     = 5;
    localparam int DEC_OUT_ITERATION = 6;
    localparam int SCAN_OUT          = 7;
    localparam int REG_ACK           = 8;
    localparam int REG_IRQ           = 9;
    localparam int CONTROLS          = 10;
    localparam int DEC_OUT_I         = 10;
    localparam int DEC_OUT_Q         = 11;
    localparam int DEC_OUT_FREQ      = 12;
    localparam int DEC_OUT_PHASE     = 13;
    localparam int REG_RDATA         = 14;
    localparam int OUTPUTS           = 15;

    // ========================================================================
    // Ports and design
    // ========================================================================
    logic                  clk_core;
    logic                  clk_reg;
    logic                  rst_core_n;
    logic                  rst_reg_n;
    logic                  test_mode;
    logic                  scan_en;
    logic [15:0]           scan_in;
    logic [15:0]           scan_out;

    logic                  smp_valid;
    logic                  smp_ready;
    logic [11:0]           smp_i;
    logic [11:0]           smp_q;
    logic                  smp_first;
    logic                  smp_last;

    logic                  dec_in_valid;
    logic                  dec_in_ready;
    logic [7:0]            dec_in_i;
    logic [7:0]            dec_in_q;
    logic                  dec_in_last;
    logic                  dec_out_valid;
    logic                  dec_out_ready;
    logic [12*LANES-1:0]   dec_out_i;
    logic [12*LANES-1:0]   dec_out_q;
    logic [1:0]            dec_out_count;
    logic                  dec_out_last;
    logic [3:0]            dec_out_iteration;
    logic                  dec_out_final;
    logic [19:0]           dec_out_freq;
    logic [15:0]           dec_out_phase;

    logic                  reg_req;
    logic                  reg_ack;
    logic                  reg_write;
    logic [11:0]           reg_addr;
    logic [31:0]           reg_wdata;
    logic [31:0]           reg_rdata;
    logic                  reg_irq;

    capoeira_cr dut (
        .clk_core          (clk_core),
        .clk_reg           (clk_reg),
        .rst_core_n        (rst_core_n),
        .rst_reg_n         (rst_reg_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .smp_valid         (smp_valid),
        .smp_ready         (smp_ready),
        .smp_i             (smp_i),
        .smp_q             (smp_q),
        .smp_first         (smp_first),
        .smp_last          (smp_last),
        .dec_in_valid      (dec_in_valid),
        .dec_in_ready      (dec_in_ready),
        .dec_in_i          (dec_in_i),
        .dec_in_q          (dec_in_q),
        .dec_in_last       (dec_in_last),
        .dec_out_valid     (dec_out_valid),
        .dec_out_ready     (dec_out_ready),
        .dec_out_i         (dec_out_i),
        .dec_out_q         (dec_out_q),
        .dec_out_count     (dec_out_count),
        .dec_out_last      (dec_out_last),
        .dec_out_iteration (dec_out_iteration),
        .dec_out_final     (dec_out_final),
        .dec_out_freq      (dec_out_freq),
        .dec_out_phase     (dec_out_phase),
        .reg_req           (reg_req),
        .reg_ack           (reg_ack),
        .reg_write         (reg_write),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_rdata         (reg_rdata),
        .reg_irq           (reg_irq)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
    end

    initial begin
        clk_reg = 1'b0;
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end

    // ========================================================================
    // Observation
    // ========================================================================
    string output_name [OUTPUTS] = '{
        "smp_ready", "dec_in_ready", "dec_out_valid", "dec_out_last", "dec_out_count",
        "dec_out_final", "dec_out_iteration", "scan_out", "reg_ack", "reg_irq",
        "dec_out_i", "dec_out_q", "dec_out_freq", "dec_out_phase", "reg_rdata"
    };

    bit     checking = 1'b0;
    string  phase    = "power ramp";
    int     edges          [OUTPUTS];
    int     unknown_edges  [OUTPUTS];
    int     unknown_valid  [OUTPUTS];
    real    first_time     [OUTPUTS];
    real    last_time      [OUTPUTS];
    string  first_value    [OUTPUTS];
    string  first_phase    [OUTPUTS];
    string  stall_messages [$];

    function automatic string bit_text(input logic [31:0] value, input int width);
        string text;
        text = "";
        for (int position = width - 1; position >= 0; position--) begin
            case (value[position])
                1'b0:    text = {text, "0"};
                1'b1:    text = {text, "1"};
                1'bz:    text = {text, "z"};
                default: text = {text, "x"};
            endcase
        end
        return $sformatf("%0d'b%s", width, text);
    endfunction

    function automatic void observe(input int index, input logic [31:0] value, input int width,
                                    input bit beat_valid);
        if (!checking)
            return;
        edges[index]++;
        if ($isunknown(value)) begin
            if (unknown_edges[index] == 0) begin
                first_time[index]  = $realtime;
                first_value[index] = bit_text(value, width);
                first_phase[index] = phase;
            end
            unknown_edges[index]++;
            if (beat_valid)
                unknown_valid[index]++;
            last_time[index] = $realtime;
        end
    endfunction

    // Outputs are read at the edge itself, before the design's own updates
    // land, so that each value is the one a neighbour's flop would take.
    int  beats           = 0;
    int  last_beat_count = 0;
    bit  last_beat_seen  = 1'b0;
    bit  soft_phase_seen = 1'b0;
    bit  beat_valid;

    always @(posedge clk_core) begin
        beat_valid = (dec_out_valid === 1'b1);
        observe(SMP_READY,         smp_ready,         1,            1'b0);
        observe(DEC_IN_READY,      dec_in_ready,      1,            1'b0);
        observe(DEC_OUT_VALID,     dec_out_valid,     1,            1'b0);
        observe(DEC_OUT_LAST,      dec_out_last,      1,            beat_valid);
        observe(DEC_OUT_COUNT,     dec_out_count,     2,            beat_valid);
        observe(DEC_OUT_FINAL,     dec_out_final,     1,            beat_valid);
        observe(DEC_OUT_ITERATION, dec_out_iteration, 4,            beat_valid);
        observe(SCAN_OUT,          scan_out,          16,           1'b0);
        observe(DEC_OUT_I,         dec_out_i,         12 * LANES,   beat_valid);
        observe(DEC_OUT_Q,         dec_out_q,         12 * LANES,   beat_valid);
        observe(DEC_OUT_FREQ,      dec_out_freq,      20,           beat_valid);
        observe(DEC_OUT_PHASE,     dec_out_phase,     16,           beat_valid);

        if (checking && beat_valid && dec_out_ready === 1'b1) begin
            beats++;
            if (dec_out_last === 1'b1) begin
                last_beat_seen  = 1'b1;
                last_beat_count = dec_out_count;
            end
        end
        if (checking && phase != "reset" && dec_in_ready === 1'b1)
            soft_phase_seen = 1'b1;
    end

    always @(posedge clk_reg) begin
        observe(REG_ACK,   reg_ack,   1,  1'b0);
        observe(REG_IRQ,   reg_irq,   1,  1'b0);
        observe(REG_RDATA, reg_rdata, 32, 1'b0);
    end

    // ========================================================================
    // Inputs
    // ========================================================================
    task automatic unknown_inputs();
        rst_core_n    = 1'bx;
        rst_reg_n     = 1'bx;
        test_mode     = 1'bx;
        scan_en       = 1'bx;
        scan_in       = 'x;
        smp_valid     = 1'bx;
        smp_i         = 'x;
        smp_q         = 'x;
        smp_first     = 1'bx;
        smp_last      = 1'bx;
        dec_in_valid  = 1'bx;
        dec_in_i      = 'x;
        dec_in_q      = 'x;
        dec_in_last   = 1'bx;
        dec_out_ready = 1'bx;
        reg_req       = 1'bx;
        reg_write     = 1'bx;
        reg_addr      = 'x;
        reg_wdata     = 'x;
    endtask

    // The decoder is idle and ready, every other master holds its request low
    task automatic idle_inputs();
        scan_in       = '0;
        smp_valid     = 1'b0;
        smp_i         = '0;
        smp_q         = '0;
        smp_first     = 1'b0;
        smp_last      = 1'b0;
        dec_in_valid  = 1'b0;
        dec_in_i      = '0;
        dec_in_q      = '0;
        dec_in_last   = 1'b0;
        dec_out_ready = 1'b1;
        reg_req       = 1'b0;
        reg_write     = 1'b0;
        reg_addr      = '0;
        reg_wdata     = '0;
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================
    logic [31:0] id_read;
    bit          id_read_done = 1'b0;
    int          samples_sent = 0;

    task automatic west_burst();
        int cycles;
        bit stalled;
        stalled = 1'b0;
        for (int n = 0; n < BURST_LENGTH && !stalled; n++) begin
            smp_valid = 1'b1;
            smp_i     = 12'($urandom);
            smp_q     = 12'($urandom);
            smp_first = (n == 0);
            smp_last  = (n == BURST_LENGTH - 1);
            cycles    = 0;
            do begin
                @(posedge clk_core);
                cycles++;
            end while (smp_ready !== 1'b1 && cycles < WAIT_CYCLES);
            #1;
            if (cycles >= WAIT_CYCLES) begin
                stall_messages.push_back($sformatf("west: sample %0d not taken within %0d cycles", n, WAIT_CYCLES));
                stalled = 1'b1;
            end else begin
                samples_sent++;
            end
        end
        smp_valid = 1'b0;
        smp_i     = '0;
        smp_q     = '0;
        smp_first = 1'b0;
        smp_last  = 1'b0;
    endtask

    task automatic north_read();
        int cycles;
        @(posedge clk_reg);
        #1;
        reg_write = 1'b0;
        reg_addr  = ADDR_ID;
        reg_req   = 1'b1;

        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < WAIT_CYCLES) begin
            @(posedge clk_reg);
            #1;
            cycles++;
        end
        if (reg_ack !== 1'b1) begin
            stall_messages.push_back($sformatf("north: no reg_ack within %0d clk_reg cycles", WAIT_CYCLES));
            reg_req = 1'b0;
            return;
        end
        id_read = reg_rdata;
        reg_req = 1'b0;

        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < WAIT_CYCLES) begin
            @(posedge clk_reg);
            #1;
            cycles++;
        end
        if (reg_ack !== 1'b0)
            stall_messages.push_back($sformatf("north: reg_ack still high %0d clk_reg cycles after reg_req fell", WAIT_CYCLES));
        reg_addr     = '0;
        id_read_done = 1'b1;
    endtask

    // The burst closes with ITERATIONS at its reset value of one, so the
    // uncorrected pass leaves the east port and the soft phase opens.
    task automatic east_pass();
        int cycles;
        cycles = 0;
        while (!(last_beat_seen && soft_phase_seen) && cycles < WAIT_CYCLES) begin
            @(posedge clk_core);
            cycles++;
        end
        if (!last_beat_seen)
            stall_messages.push_back($sformatf("east: no last beat within %0d cycles", WAIT_CYCLES));
        if (!soft_phase_seen)
            stall_messages.push_back($sformatf("east: dec_in_ready not high within %0d cycles", WAIT_CYCLES));
    endtask

    // ========================================================================
    // Report
    // ========================================================================
    function automatic void report_and_finish();
        int    failures;
        string id_text;

        id_text = "not done";
        if (id_read_done)
            id_text = $sformatf("%08h (expected %08h)", id_read, ID_VALUE);
        $display("Edges checked: %0d on clk_core, %0d on clk_reg", edges[SMP_READY], edges[REG_ACK]);
        $display("Traffic: %0d samples sent, %0d beats taken, last beat count %0d, ID read %s",
                 samples_sent, beats, last_beat_count, id_text);

        failures = 0;
        for (int index = 0; index < CONTROLS; index++) begin
            if (unknown_edges[index] != 0) begin
                $display("FAIL %-17s unknown first at %0.3f ns in %s (value %s), %0d of %0d edges, last at %0.3f ns",
                         output_name[index], first_time[index], first_phase[index], first_value[index],
                         unknown_edges[index], edges[index], last_time[index]);
                failures++;
            end
        end

        for (int index = CONTROLS; index < OUTPUTS; index++) begin
            if (unknown_edges[index] == 0)
                $display("Data %-17s known at all %0d edges", output_name[index], edges[index]);
            else
                $display("Data %-17s unknown at %0d of %0d edges (%0d with dec_out_valid), first at %0.3f ns in %s (value %s)",
                         output_name[index], unknown_edges[index], edges[index], unknown_valid[index],
                         first_time[index], first_phase[index], first_value[index]);
        end

        foreach (stall_messages[index]) begin
            $display("FAIL %s", stall_messages[index]);
            failures++;
        end

        if (failures == 0) begin
            $display("FOUR_STATE PASS");
            $finish;
        end
        $display("FOUR_STATE FAIL");
        $fatal(1, "%0d failing checks", failures);
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================
    real reset_start;
    int  seed = 7;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));

        // Power ramp
        unknown_inputs();
        #(RAMP_NS);

        // Reset, functional mode
        rst_core_n  = 1'b0;
        rst_reg_n   = 1'b0;
        test_mode   = 1'b0;
        scan_en     = 1'b0;
        reset_start = $realtime;
        phase       = "reset";
        checking    = 1'b1;

        // Neighbours come out of their own reset halfway through ours
        repeat (RESET_CYCLES / 2) @(posedge clk_reg);
        #1;
        idle_inputs();

        // Release between clock edges
        repeat (RESET_CYCLES / 2 + 1) @(posedge clk_reg);
        #(RELEASE_NS);
        if ($realtime - reset_start < RESET_NS)
            stall_messages.push_back($sformatf("bench: reset held only %0.3f ns", $realtime - reset_start));
        $display("Resets asserted %0.3f ns to %0.3f ns", reset_start, $realtime);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        phase      = "idle";

        repeat (IDLE_CYCLES) @(posedge clk_core);
        #1;

        phase = "traffic";
        $display("Traffic from %0.3f ns", $realtime);
        fork
            west_burst();
            north_read();
            east_pass();
        join
        $display("Traffic done at %0.3f ns", $realtime);

        @(posedge clk_core);
        #1;
        phase = "tail";
        repeat (TAIL_CYCLES) @(posedge clk_core);
        #1;
        report_and_finish();
    end

endmodule
