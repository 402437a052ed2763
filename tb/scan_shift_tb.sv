// ============================================================================
// scan_shift_tb.sv  Shift test of every scan chain
// ============================================================================
module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int          CHAINS       = 16;
    localparam real         PERIOD_NS    = 40.0;
    localparam int          RUN_FACTOR   = 3;
    localparam int          REPORT_LIMIT = 4;
    localparam logic [15:0] TAPS         = 16'hB400;
    localparam logic [15:0] SEED         = 16'hACE1;

    // ========================================================================
    // Design
    // ========================================================================
    logic        clk_core = 1'b0;
    logic        clk_reg  = 1'b0;
    logic [15:0] scan_in  = '0;
    logic [15:0] scan_out;

    always #(PERIOD_NS / 2) clk_core = ~clk_core;
    always #(PERIOD_NS / 2) clk_reg  = ~clk_reg;

    capoeira_cr dut (
        .clk_core      (clk_core),
        .clk_reg       (clk_reg),
        .rst_core_n    (1'b1),
        .rst_reg_n     (1'b1),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .smp_valid     (1'b0),
        .smp_i         (12'd0),
        .smp_q         (12'd0),
        .smp_first     (1'b0),
        .smp_last      (1'b0),
        .dec_in_valid  (1'b0),
        .dec_in_i      (8'd0),
        .dec_in_q      (8'd0),
        .dec_in_last   (1'b0),
        .dec_out_ready (1'b0),
        .reg_req       (1'b0),
        .reg_write     (1'b0),
        .reg_addr      (12'd0),
        .reg_wdata     (32'd0)
    );

    // ========================================================================
    // Patterns
    // ========================================================================
    // Each chain shifts its own phase of one 16-bit maximal-length sequence.
    // No 16-bit window repeats within its period, which makes a chain that is
    // longer or shorter by any count show mismatches.
    function automatic logic [15:0] step(input logic [15:0] state);
        return (state >> 1) ^ (state[0] ? TAPS : 16'h0000);
    endfunction

    function automatic logic [15:0] seed_of(input int chain);
        return SEED ^ (16'(chain) * 16'h0101);
    endfunction

    // ========================================================================
    // Chain table
    // ========================================================================
    int length    [CHAINS];
    int inversion [CHAINS];
    int longest;

    task automatic read_table();
        string path;
        int    handle;
        int    index;
        int    flops;
        int    inverters;
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift_tb: no +chains=FILE");
        handle = $fopen(path, "r");
        if (handle == 0) $fatal(1, "scan_shift_tb: cannot open %s", path);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($fscanf(handle, "%d %d %d", index, flops, inverters) != 3 || index != chain || flops < 1)
                $fatal(1, "scan_shift_tb: bad line %0d in %s", chain, path);
            length[chain]    = flops;
            inversion[chain] = inverters;
        end
        $fclose(handle);
        longest = 0;
        foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    endtask

    // ========================================================================
    // Shift
    // ========================================================================
    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from the rising edges of both clocks. Bit n enters at
    // rising edge n and leaves the last flop after edge n + length - 1.
    logic [15:0] sender   [CHAINS];
    logic [15:0] receiver [CHAINS];
    int          checked  [CHAINS];
    int          wrong    [CHAINS];
    int          cycles;
    int          failed;
    logic        expected;

    initial begin
        read_table();
        cycles = RUN_FACTOR * longest;
        foreach (sender[chain]) begin
            sender[chain]   = seed_of(chain);
            receiver[chain] = seed_of(chain);
            checked[chain]  = 0;
            wrong[chain]    = 0;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            foreach (sender[chain]) begin
                scan_in[chain] = sender[chain][0];
                sender[chain]  = step(sender[chain]);
            end
            @(posedge clk_core);
            @(negedge clk_core);
            foreach (receiver[chain]) begin
                if (cycle < length[chain] - 1) continue;
                expected = receiver[chain][0] ^ inversion[chain][0];
                receiver[chain] = step(receiver[chain]);
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (wrong[chain] < REPORT_LIMIT)
                        $display("scan_shift_tb: chain %0d cycle %0d scan_out %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    wrong[chain]++;
                end
            end
        end

        // Verdict
        failed = 0;
        foreach (length[chain]) begin
            if (wrong[chain] > 0) begin
                $display("chain %2d  %4d flops  %0d inversions  %4d bits  FAIL, %0d wrong", chain,
                         length[chain], inversion[chain], checked[chain], wrong[chain]);
                failed++;
            end else begin
                $display("chain %2d  %4d flops  %0d inversions  %4d bits  pass", chain,
                         length[chain], inversion[chain], checked[chain]);
            end
        end
        if (failed > 0) begin
            $display("scan_shift_tb: %0d of %0d chains failed", failed, CHAINS);
            $display("SCAN_SHIFT FAIL");
            $fatal(1, "scan_shift_tb: shift test failed");
        end
        $display("scan_shift_tb: %0d chains over %0d cycles", CHAINS, cycles);
        $display("SCAN_SHIFT PASS");
        $finish;
    end

endmodule
