// ============================================================================
// capoeira_cr_tb.sv  Self-checking top-level testbench
// ============================================================================
module capoeira_cr_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int  LANES          = 2;
    localparam int  CASE_WORDS     = 65536;
    localparam int  MAX_RECORDS    = 16;
    localparam int  MAX_ITERATIONS = 16;
    localparam int  MAX_LENGTH     = 1024;
    localparam int  HISTORY        = 64;
    localparam int  ERROR_LIMIT    = 20;
    localparam int  SETTLE_CYCLES  = 16;
    localparam int  READY_CYCLES   = 32;
    localparam int  IRQ_CYCLES     = 6;
    localparam int  ACK_CYCLES     = 40;
    localparam int  STALL_CYCLES   = 30000;

    // First edges after a reset pin rises at which a port may act
    localparam int  READY_EDGE        = 3;
    localparam int  READY_EDGE_BYPASS = 1;
    localparam int  ACK_EDGE          = 7;
    localparam int  ACK_EDGE_BYPASS   = 5;

    localparam real RESET_NS       = 400.0;
    localparam real REG_PERIOD_NS  = 50.0;
    localparam real REG_PHASE_NS   = 3.117;
    localparam real ACK_GRACE_NS   = 100.0;
    localparam real RUN_LIMIT_NS   = 3.0e6;

    // Close sweep
    // A trial starts at a clk_reg edge whose next clk_core edge follows 4 to
    // 5 ns later, which puts the core access of its register transfer at
    // clk_core edge 11 of the trial. The checks compare only the offsets at
    // which outcomes change, so this edge just centres the sweep.
    localparam int  SWEEP_FIRST       = -8;
    localparam int  SWEEP_LAST        = 6;
    localparam int  SWEEP_ACCESS_EDGE = 11;
    localparam int  SWEEP_SOFT_SHIFT  = 3;
    localparam real ALIGN_NS          = 4.0;
    localparam real ALIGN_WINDOW_NS   = 1.0;
    localparam int  ALIGN_LIMIT       = 100;

    // Close sweep checks, each with outcomes 0 and 1
    localparam int  SWEEP_STATUS  = 0;   // old word, new word
    localparam int  SWEEP_CONTROL = 1;   // kept, taken
    localparam int  SWEEP_SAMPLE  = 2;   // clear, set
    localparam int  SWEEP_SOFT    = 3;   // clear, set
    localparam int  SWEEP_BURST   = 4;   // old word, new word
    localparam int  SWEEP_CHECKS  = 5;

    localparam logic [31:0] RECORD_MAGIC = 32'hCA5E_0001;
    localparam logic [31:0] END_MARKER   = 32'hCA5E_FFFF;
    localparam logic [31:0] ID_VALUE     = 32'h4352_0100 | LANES;

    // Register map
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CONTROL    = 12'h001;
    localparam logic [11:0] ADDR_STATUS     = 12'h002;
    localparam logic [11:0] ADDR_IRQ_STATUS = 12'h003;
    localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
    localparam logic [11:0] ADDR_BURST      = 12'h005;
    localparam logic [11:0] ADDR_FREQ       = 12'h010;
    localparam logic [11:0] ADDR_PHASE      = 12'h011;
    localparam logic [11:0] ADDR_PEAK       = 12'h012;

    // IRQ_STATUS bits
    localparam int IRQ_ESTIMATE     = 0;
    localparam int IRQ_BURST_DONE   = 1;
    localparam int IRQ_SAMPLE_ERROR = 2;
    localparam int IRQ_SOFT_ERROR   = 3;

    // Tracked register fields
    localparam int FIELD_FREQ       = 0;
    localparam int FIELD_PHASE      = 1;
    localparam int FIELD_PEAK       = 2;
    localparam int FIELD_BURST      = 3;
    localparam int FIELD_BUSY       = 4;
    localparam int FIELD_OPEN       = 5;
    localparam int FIELD_ITERATION  = 6;
    localparam int FIELD_ITERATIONS = 7;
    localparam int FIELD_NUMBER     = 8;
    localparam int FIELD_CONTROL    = 9;
    localparam int FIELD_ENABLE     = 10;
    localparam int FIELDS           = 11;

    // Poller modes
    localparam int POLL_OFF      = 0;
    localparam int POLL_ROTATION = 1;
    localparam int POLL_PAIRS    = 2;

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
    // Run settings and reporting
    // ========================================================================
    string   test_name    = "workload";
    string   case_name    = "";
    int      seed         = 1;
    int      test_mode_pin = 0;
    real     period_ns    = 12.658;
    bit      stalls       = 1'b0;
    bit      clocks_on    = 1'b0;
    bit      bench_active = 1'b0;
    int      error_count  = 0;
    longint  core_edge    = 0;

    // Progress counters, never cleared by a reset
    int          bursts_closed;
    int          bursts_done;
    int          samples_accepted;
    int          beats_accepted;
    int          soft_accepted_total;
    int          reads_done;
    int          writes_done;
    int          stray_errors;
    int          restart_errors;
    int          overlong_errors;
    int          short_soft_sets;
    int          long_soft_sets;
    longint      last_activity_edge;

    function automatic void finish_run();
        $display("Summary: bursts %0d, beats %0d, soft symbols %0d, reads %0d, writes %0d, %0.1f ns",
                 bursts_done, beats_accepted, soft_accepted_total, reads_done, writes_done, $realtime);
        $display("Reset release: smp_ready first high after clk_core edge %0d, reg_ack first at clk_reg edge %0d",
                 earliest_ready_edge, earliest_ack_edge);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL test=%s errors=%0d", test_name, error_count);
        $finish;
    endfunction

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= ERROR_LIMIT)
            $display("[%0.3f ns] ERROR %s", $realtime, message);
        if (error_count == ERROR_LIMIT) begin
            $display("Stopping after %0d errors", ERROR_LIMIT);
            finish_run();
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        clk_core = 1'b0;
        wait (clocks_on);
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // The register clock starts at an odd picosecond offset so that its edges
    // drift across the core clock instead of locking to it.
    initial begin
        clk_reg = 1'b0;
        wait (clocks_on);
        #(REG_PHASE_NS);
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    end

    realtime core_rise_ns = 0.0;

    always @(posedge clk_core) begin
        core_edge    = core_edge + 1;
        core_rise_ns = $realtime;
    end

    // Rising edges since each reset pin rose, 0 while it is low
    int core_release_edges = 0;
    int reg_release_edges  = 0;

    always @(posedge clk_core)
        core_release_edges = rst_core_n ? core_release_edges + 1 : 0;

    always @(posedge clk_reg)
        reg_release_edges = rst_reg_n ? reg_release_edges + 1 : 0;

    // ========================================================================
    // Case file
    // ========================================================================
    logic [31:0] case_words [0:CASE_WORDS-1];

    int record_count = 0;
    int case_end     = 0;
    int record_length       [MAX_RECORDS];
    int record_iterations   [MAX_RECORDS];
    int record_sample_base  [MAX_RECORDS];
    int record_sample_count [MAX_RECORDS];
    int record_soft_base    [MAX_RECORDS][MAX_ITERATIONS];
    int record_soft_count   [MAX_RECORDS][MAX_ITERATIONS];
    int record_result_base  [MAX_RECORDS][MAX_ITERATIONS];

    // An appended case follows the end marker of the one before and adds
    // its records to theirs.
    function automatic bit load_case(input string name, input bit append);
        string path;
        int    position;
        int    first;
        int    length;
        int    iterations;

        path = {"tests/cases/", name, ".mem"};
        if (append) begin
            position = case_end + 1;
        end else begin
            for (int n = 0; n < CASE_WORDS; n++)
                case_words[n] = 32'd0;
            position     = 0;
            record_count = 0;
        end
        $readmemh(path, case_words, position);

        first = record_count;
        while (case_words[position] == RECORD_MAGIC) begin
            if (record_count == MAX_RECORDS) begin
                fail($sformatf("%s: more than %0d records", path, MAX_RECORDS));
                return 0;
            end
            length     = int'(case_words[position + 1]);
            iterations = int'(case_words[position + 2]);
            if (length < 1 || length > MAX_LENGTH || iterations > 15) begin
                fail($sformatf("%s: record %0d has L %0d and C %0d", path, record_count, length, iterations));
                return 0;
            end
            record_length[record_count]       = length;
            record_iterations[record_count]   = iterations;
            record_sample_count[record_count] = int'(case_words[position + 3]);
            record_sample_base[record_count]  = position + 4;
            position = position + 4 + record_sample_count[record_count];

            for (int iteration = 1; iteration <= iterations; iteration++) begin
                record_soft_count[record_count][iteration] = int'(case_words[position]);
                record_soft_base[record_count][iteration]  = position + 1;
                if (record_soft_count[record_count][iteration] < 1) begin
                    fail($sformatf("%s: record %0d iteration %0d has no soft symbols", path, record_count, iteration));
                    return 0;
                end
                position = position + 1 + record_soft_count[record_count][iteration];
            end

            for (int iteration = 0; iteration <= iterations; iteration++) begin
                record_result_base[record_count][iteration] = position;
                position = position + 4 + length;
            end

            if (position >= CASE_WORDS) begin
                fail($sformatf("%s: record %0d runs past the end of the file", path, record_count));
                return 0;
            end
            record_count++;
        end

        if (record_count == first || case_words[position] != END_MARKER) begin
            fail($sformatf("%s: missing or malformed (word %0d is %08h)", path, position, case_words[position]));
            return 0;
        end
        case_end = position;
        $display("Case %s: %0d records, %0d words", name, record_count, position + 1);
        return 1;
    endfunction

    function automatic logic [31:0] sample_word(input int record, input int index);
        return case_words[record_sample_base[record] + index];
    endfunction

    function automatic logic [31:0] soft_word(input int record, input int iteration, input int index);
        return case_words[record_soft_base[record][iteration] + index];
    endfunction

    function automatic logic [31:0] result_word(input int record, input int iteration, input int index);
        return case_words[record_result_base[record][iteration] + index];
    endfunction

    // ========================================================================
    // Register expectations
    // ========================================================================
    // Every tracked field keeps a short history of the values it has been
    // given. A change becomes possible at the port event that causes it and
    // certain once its latency has passed or a later port event proves it. A
    // read may return any value between the one certain when the request
    // rose and the newest one possible when the acknowledge came back.
    logic [31:0] field_value    [FIELDS][HISTORY];
    bit          field_wild     [FIELDS][HISTORY];
    int          field_newest   [FIELDS];
    int          field_settled  [FIELDS];
    longint      field_deadline [FIELDS];
    int          read_low       [FIELDS];

    function automatic void field_start(input int field, input logic [31:0] value);
        field_newest[field]          = 0;
        field_settled[field]         = 0;
        field_deadline[field]        = -1;
        field_value[field][0]        = value;
        field_wild[field][0]         = 1'b0;
    endfunction

    function automatic void field_push(input int field, input logic [31:0] value, input bit wild, input int latency);
        int slot;

        field_settled[field] = field_newest[field];
        field_newest[field]  = field_newest[field] + 1;
        slot                 = field_newest[field] % HISTORY;
        field_value[field][slot] = value;
        field_wild[field][slot]  = wild;
        field_deadline[field]    = -1;
        if (latency == 0)
            field_settled[field] = field_newest[field];
        else if (latency > 0)
            field_deadline[field] = core_edge + latency;
    endfunction

    function automatic void field_settle(input int field);
        field_settled[field]  = field_newest[field];
        field_deadline[field] = -1;
    endfunction

    function automatic logic [31:0] field_last(input int field);
        return field_value[field][field_newest[field] % HISTORY];
    endfunction

    function automatic bit field_allows(input int field, input int low, input logic [31:0] value);
        for (int n = low; n <= field_newest[field]; n++) begin
            if (field_wild[field][n % HISTORY] || field_value[field][n % HISTORY] == value)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic int field_index(input int field, input int low, input logic [31:0] value);
        for (int n = field_newest[field]; n >= low; n--) begin
            if (!field_wild[field][n % HISTORY] && field_value[field][n % HISTORY] == value)
                return n;
        end
        return -1;
    endfunction

    function automatic string field_choices(input int field, input int low);
        string text;

        text = "";
        for (int n = low; n <= field_newest[field]; n++) begin
            if (field_wild[field][n % HISTORY])
                text = {text, " any"};
            else
                text = {text, $sformatf(" %0h", field_value[field][n % HISTORY])};
        end
        return text;
    endfunction

    // IRQ_STATUS bits, each one known to be able to read 0, 1 or both
    bit irq_can_be_zero  [4];
    bit irq_can_be_one   [4];
    bit irq_set_pending  [4];
    bit irq_clearing     [4];
    bit irq_set_in_clear [4];
    bit irq_unsure       [4];
    longint irq_deadline [4];
    bit irq_read_active;
    bit irq_read_zero    [4];
    bit irq_read_one     [4];

    function automatic void irq_note();
        if (irq_read_active) begin
            for (int b = 0; b < 4; b++) begin
                irq_read_zero[b] = irq_read_zero[b] | irq_can_be_zero[b];
                irq_read_one[b]  = irq_read_one[b]  | irq_can_be_one[b];
            end
        end
    endfunction

    function automatic void irq_start();
        for (int b = 0; b < 4; b++) begin
            irq_can_be_zero[b]  = 1'b1;
            irq_can_be_one[b]   = 1'b0;
            irq_set_pending[b]  = 1'b0;
            irq_clearing[b]     = 1'b0;
            irq_set_in_clear[b] = 1'b0;
            irq_unsure[b]       = 1'b0;
            irq_deadline[b]     = -1;
        end
        irq_note();
    endfunction

    function automatic void irq_set(input int b, input int latency);
        irq_can_be_one[b]  = 1'b1;
        irq_set_pending[b] = 1'b1;
        if (irq_clearing[b])
            irq_set_in_clear[b] = 1'b1;
        else
            irq_unsure[b] = 1'b0;
        irq_deadline[b] = latency >= 0 ? core_edge + latency : -1;
        irq_note();
    endfunction

    function automatic void irq_confirm(input int b);
        if (!irq_set_pending[b])
            return;
        irq_set_pending[b] = 1'b0;
        irq_deadline[b]    = -1;
        irq_can_be_one[b]  = 1'b1;
        if (!irq_clearing[b] && !irq_unsure[b])
            irq_can_be_zero[b] = 1'b0;
        irq_unsure[b] = 1'b0;
        irq_note();
    endfunction

    function automatic void irq_clear_start(input logic [3:0] mask);
        for (int b = 0; b < 4; b++) begin
            if (mask[b]) begin
                irq_clearing[b]     = 1'b1;
                irq_set_in_clear[b] = irq_set_pending[b];
                irq_can_be_zero[b]  = 1'b1;
            end
        end
        irq_note();
    endfunction

    function automatic void irq_clear_end(input logic [3:0] mask);
        for (int b = 0; b < 4; b++) begin
            if (mask[b] && irq_clearing[b]) begin
                irq_clearing[b] = 1'b0;
                // A set still pending may have landed before the clear, so
                // its confirmation leaves the bit open to either value.
                if (irq_set_pending[b])
                    irq_unsure[b] = 1'b1;
                else if (!irq_set_in_clear[b])
                    irq_can_be_one[b] = 1'b0;
            end
        end
        irq_note();
    endfunction

    // Reset values of the core domain
    function automatic void registers_reset(input bit write_in_flight, input logic [11:0] write_address);
        field_push(FIELD_FREQ,       32'd0, 1'b0, 0);
        field_push(FIELD_PHASE,      32'd0, 1'b0, 0);
        field_push(FIELD_PEAK,       32'd0, 1'b0, 0);
        field_push(FIELD_BURST,      32'd0, 1'b0, 0);
        field_push(FIELD_BUSY,       32'd0, 1'b0, 0);
        field_push(FIELD_OPEN,       32'd0, 1'b0, 0);
        field_push(FIELD_ITERATION,  32'd0, 1'b0, 0);
        field_push(FIELD_ITERATIONS, 32'd0, 1'b0, 0);
        field_push(FIELD_NUMBER,     32'd0, 1'b0, 0);
        field_push(FIELD_CONTROL,    32'd1, 1'b0, 0);
        field_push(FIELD_ENABLE,     32'd0, 1'b0, 0);

        // A write caught by a core reset may land before it or be carried
        // out again after it, so its register is unknown until rewritten.
        if (write_in_flight && write_address == ADDR_CONTROL)
            field_push(FIELD_CONTROL, 32'd0, 1'b1, 0);
        if (write_in_flight && write_address == ADDR_IRQ_ENABLE)
            field_push(FIELD_ENABLE, 32'd0, 1'b1, 0);
        irq_start();
    endfunction

    function automatic void settle_deadlines();
        for (int field = 0; field < FIELDS; field++) begin
            if (field_deadline[field] >= 0 && core_edge >= field_deadline[field])
                field_settle(field);
        end
        for (int b = 0; b < 4; b++) begin
            if (irq_deadline[b] >= 0 && core_edge >= irq_deadline[b])
                irq_confirm(b);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Read checks
    // ------------------------------------------------------------------------
    function automatic void read_start();
        for (int field = 0; field < FIELDS; field++)
            read_low[field] = field_settled[field];
        irq_read_active = 1'b1;
        for (int b = 0; b < 4; b++) begin
            irq_read_zero[b] = irq_can_be_zero[b];
            irq_read_one[b]  = irq_can_be_one[b];
        end
    endfunction

    function automatic void check_field(input string name, input int field, input logic [31:0] value);
        if (field_newest[field] - read_low[field] >= HISTORY)
            fail($sformatf("%s: history window too long", name));
        else if (!field_allows(field, read_low[field], value))
            fail($sformatf("read %s = %0h, expected one of:%s", name, value, field_choices(field, read_low[field])));
    endfunction

    function automatic void check_read(input logic [11:0] address, input logic [31:0] value);
        case (address)
            ADDR_ID: begin
                if (value != ID_VALUE)
                    fail($sformatf("read ID = %08h, expected %08h", value, ID_VALUE));
            end
            ADDR_CONTROL:    check_field("CONTROL", FIELD_CONTROL, value);
            ADDR_IRQ_ENABLE: check_field("IRQ_ENABLE", FIELD_ENABLE, value);
            ADDR_BURST:      check_field("BURST", FIELD_BURST, value);
            ADDR_FREQ:       check_field("FREQ", FIELD_FREQ, value);
            ADDR_PHASE:      check_field("PHASE", FIELD_PHASE, value);
            ADDR_PEAK:       check_field("PEAK", FIELD_PEAK, value);
            ADDR_STATUS: begin
                if (value[3:2] != 2'd0 || value[23:12] != 12'd0)
                    fail($sformatf("read STATUS = %08h has reserved bits set", value));
                check_field("STATUS.BUSY", FIELD_BUSY, {31'd0, value[0]});
                check_field("STATUS.OPEN", FIELD_OPEN, {31'd0, value[1]});
                check_field("STATUS.ITERATION", FIELD_ITERATION, {28'd0, value[7:4]});
                check_field("STATUS.C", FIELD_ITERATIONS, {28'd0, value[11:8]});
                check_field("STATUS.BURST", FIELD_NUMBER, {24'd0, value[31:24]});
            end
            ADDR_IRQ_STATUS: begin
                if (value[31:4] != 28'd0)
                    fail($sformatf("read IRQ_STATUS = %08h has reserved bits set", value));
                for (int b = 0; b < 4; b++) begin
                    if (value[b] && !irq_read_one[b])
                        fail($sformatf("read IRQ_STATUS = %08h, bit %0d cannot be set", value, b));
                    if (!value[b] && !irq_read_zero[b])
                        fail($sformatf("read IRQ_STATUS = %08h, bit %0d must be set", value, b));
                end
            end
            default: begin
                if (value != 32'd0)
                    fail($sformatf("read of unmapped address %03h = %08h", address, value));
            end
        endcase
    endfunction

    function automatic void write_start(input logic [11:0] address, input logic [31:0] data);
        if (address == ADDR_CONTROL)
            field_push(FIELD_CONTROL, {28'd0, data[3:0]}, 1'b0, -1);
        if (address == ADDR_IRQ_ENABLE)
            field_push(FIELD_ENABLE, {28'd0, data[3:0]}, 1'b0, -1);
        if (address == ADDR_IRQ_STATUS)
            irq_clear_start(data[3:0]);
    endfunction

    function automatic void write_end(input logic [11:0] address, input logic [31:0] data);
        if (address == ADDR_CONTROL)
            field_settle(FIELD_CONTROL);
        if (address == ADDR_IRQ_ENABLE)
            field_settle(FIELD_ENABLE);
        if (address == ADDR_IRQ_STATUS)
            irq_clear_end(data[3:0]);
    endfunction

    // ========================================================================
    // Core-side model state
    // ========================================================================
    // West driver
    logic [31:0] west_queue [$];
    bit          west_presenting;
    logic [31:0] west_word;

    // Decoder model
    bit          soft_feeding;
    bit          soft_presenting;
    int          soft_record;
    int          soft_iteration;
    int          soft_index;

    // East output readiness
    bit          out_ready;
    int          out_stall_left;
    int          west_stall_left;

    // Bursts as seen at the ports
    int          expected_records [$];
    bit          burst_open;
    int          open_count;
    bit          burst_stored;
    int          stored_record;
    int          stored_length;
    int          stored_iterations;
    int          burst_number;
    int          output_iteration;
    int          output_beat;
    bit          output_started [MAX_ITERATIONS];
    bit          soft_done      [MAX_ITERATIONS];
    int          feed_iteration;
    int          feed_count;
    longint      soft_start_edge [MAX_ITERATIONS];

    // Close sweep hooks
    int          sweep_count    = -1;
    bit          out_hold       = 1'b0;
    bit          soft_hold_last = 1'b0;
    longint      close_edge     = -1;
    longint      stray_edge     = -1;
    longint      soft_last_edge = -1;

    // Throughput and power windows
    int          iteration_cycles_max;
    int          iteration_cycles_count;
    realtime     busy_start_ns;
    realtime     busy_end_ns;
    int          busy_burst;

    // Transfers seen at the last falling edge, taken at the next rising edge
    bit          pending_west;
    logic [31:0] pending_west_word;
    bit          pending_soft;
    bit          pending_soft_last;
    bit          pending_beat;
    logic [12*LANES-1:0] beat_i;
    logic [12*LANES-1:0] beat_q;
    logic [1:0]  beat_count;
    logic        beat_last;
    logic [3:0]  beat_iteration;
    logic        beat_final;
    logic [19:0] beat_freq;
    logic [15:0] beat_phase;
    bit          beat_waiting;

    // Reset bookkeeping
    bit          core_resetting;
    realtime     core_reset_time;
    int          ready_low_count;
    bit          ready_since_release = 1'b0;
    int          earliest_ready_edge = -1;
    int          earliest_ack_edge   = -1;

    function automatic void core_state_start();
        west_queue.delete();
        expected_records.delete();
        west_presenting   = 1'b0;
        west_word         = 32'd0;
        soft_feeding      = 1'b0;
        soft_presenting   = 1'b0;
        soft_record       = 0;
        soft_iteration    = 0;
        soft_index        = 0;
        burst_open        = 1'b0;
        open_count        = 0;
        burst_stored      = 1'b0;
        stored_record     = 0;
        stored_length     = 0;
        stored_iterations = 0;
        burst_number      = 0;
        output_iteration  = 0;
        output_beat       = 0;
        feed_iteration    = 1;
        feed_count        = 0;
        for (int n = 0; n < MAX_ITERATIONS; n++) begin
            output_started[n]  = 1'b0;
            soft_done[n]       = 1'b0;
            soft_start_edge[n] = 0;
        end
        pending_west      = 1'b0;
        pending_soft      = 1'b0;
        pending_beat      = 1'b0;
        beat_waiting      = 1'b0;
        ready_low_count   = 0;
        out_stall_left    = 0;
        west_stall_left   = 0;
    endfunction

    // ========================================================================
    // West intake model
    // ========================================================================
    function automatic void sample_error(input string kind);
        irq_set(IRQ_SAMPLE_ERROR, SETTLE_CYCLES);
        if (kind == "stray")
            stray_errors++;
        if (kind == "restart")
            restart_errors++;
        if (kind == "overlong")
            overlong_errors++;
    endfunction

    function automatic void burst_close();
        int record;

        burst_open = 1'b0;
        if (field_last(FIELD_OPEN) != 32'd0)
            field_push(FIELD_OPEN, 32'd0, 1'b0, SETTLE_CYCLES);
        if (expected_records.size() == 0) begin
            fail("a burst closed that the bench did not send");
            return;
        end
        record = expected_records.pop_front();
        if (open_count != record_length[record])
            fail($sformatf("burst closed after %0d samples, record %0d has L = %0d", open_count, record, record_length[record]));
        close_edge = core_edge;

        // A sweep trial sets C itself, since its CONTROL write may meet the close.
        if (sweep_count >= 0) begin
            stored_iterations = sweep_count;
        end else begin
            if (field_wild[FIELD_CONTROL][field_newest[FIELD_CONTROL] % HISTORY]
                || field_settled[FIELD_CONTROL] != field_newest[FIELD_CONTROL]
                || field_last(FIELD_CONTROL) != record_iterations[record])
                fail($sformatf("testbench sequencing: CONTROL not settled to %0d at the close of record %0d", record_iterations[record], record));
            stored_iterations = record_iterations[record];
        end

        burst_number      = (burst_number + 1) % 256;
        burst_stored      = 1'b1;
        stored_record     = record;
        stored_length     = record_length[record];
        output_iteration  = 0;
        output_beat       = 0;
        feed_iteration    = 1;
        feed_count        = 0;
        for (int n = 0; n < MAX_ITERATIONS; n++) begin
            output_started[n] = 1'b0;
            soft_done[n]      = 1'b0;
        end
        bursts_closed++;
        if (soft_feeding && soft_record != record)
            fail("testbench sequencing: early soft symbols belong to another record");

        field_push(FIELD_BURST, {burst_number[7:0], 13'd0, stored_length[10:0]}, 1'b0, SETTLE_CYCLES);
        field_push(FIELD_BUSY, 32'd1, 1'b0, SETTLE_CYCLES);
        field_push(FIELD_ITERATION, 32'd0, 1'b0, SETTLE_CYCLES);
        field_push(FIELD_ITERATIONS, stored_iterations, 1'b0, SETTLE_CYCLES);
        field_push(FIELD_NUMBER, burst_number, 1'b0, SETTLE_CYCLES);
    endfunction

    function automatic void west_accept(input logic [31:0] word);
        bit first;
        bit last;

        first = word[24];
        last  = word[25];
        samples_accepted++;
        if (burst_stored) begin
            fail($sformatf("sample %08h accepted while burst %0d is stored", word, burst_number));
            return;
        end

        if (first) begin
            if (burst_open)
                sample_error("restart");
            burst_open = 1'b1;
            open_count = 0;
        end else if (!burst_open) begin
            sample_error("stray");
            stray_edge = core_edge;
            return;
        end

        open_count++;
        if (last || open_count == MAX_LENGTH) begin
            if (!last)
                sample_error("overlong");
            burst_close();
        end else if (field_last(FIELD_OPEN) != 32'd1) begin
            field_push(FIELD_OPEN, 32'd1, 1'b0, SETTLE_CYCLES);
        end
    endfunction

    // ========================================================================
    // East input model
    // ========================================================================
    function automatic void soft_accept(input bit last);
        int iteration;

        soft_accepted_total++;
        if (!burst_stored) begin
            fail("soft symbol accepted while no burst is stored");
            return;
        end
        iteration = feed_iteration;
        if (iteration > stored_iterations) begin
            fail($sformatf("soft symbol accepted after the last soft phase of burst %0d", burst_number));
            return;
        end
        if (!output_started[iteration - 1])
            fail($sformatf("soft symbol of iteration %0d accepted before iteration %0d began its output", iteration, iteration - 1));

        if (feed_count == 0) begin
            soft_start_edge[iteration] = core_edge;
            if (field_last(FIELD_ITERATION) == iteration)
                field_settle(FIELD_ITERATION);
            if (busy_burst == bursts_closed && iteration == 1)
                busy_start_ns = $realtime;
        end
        feed_count++;
        if (feed_count == stored_length + 1)
            long_soft_sets++;

        // SOFT_ERROR is set at the edge that takes dec_in_last
        if (last) begin
            soft_last_edge = core_edge;
            if (feed_count < stored_length)
                short_soft_sets++;
            if (feed_count != stored_length)
                irq_set(IRQ_SOFT_ERROR, SETTLE_CYCLES);
            soft_done[iteration] = 1'b1;
            feed_iteration++;
            feed_count = 0;
            estimate_expected(iteration);
            straddle_window_open(iteration);
        end
    endfunction

    function automatic void estimate_expected(input int iteration);
        int          base;
        logic [31:0] tag;

        base = record_result_base[stored_record][iteration];
        tag  = {burst_number[7:0], iteration[3:0], 20'd0};
        field_push(FIELD_FREQ,  tag | {12'd0, case_words[base][19:0]}, 1'b0, -1);
        field_push(FIELD_PHASE, tag | {16'd0, case_words[base + 1][15:0]}, 1'b0, -1);
        field_push(FIELD_PEAK,  tag | {16'd0, case_words[base + 3][4:0], 1'b0, case_words[base + 2][9:0]}, 1'b0, -1);
        irq_set(IRQ_ESTIMATE, -1);
    endfunction

    // ========================================================================
    // East output scoreboard
    // ========================================================================
    function automatic void beat_accept();
        int           record;
        int           iteration;
        int           base;
        int           count;
        bit           last;
        logic [31:0]  word;
        logic [12*LANES-1:0] expected_i;
        logic [12*LANES-1:0] expected_q;
        logic [19:0]  expected_freq;
        logic [15:0]  expected_phase;
        string        differences;

        beats_accepted++;
        if (!burst_stored) begin
            fail("output beat sent while no burst is stored");
            return;
        end
        record    = stored_record;
        iteration = output_iteration;
        if (iteration > stored_iterations) begin
            fail($sformatf("output beat sent after the final iteration of burst %0d", burst_number));
            return;
        end
        if (iteration >= 1 && !soft_done[iteration])
            fail($sformatf("beat of iteration %0d sent before its last soft symbol", iteration));

        // Expected beat
        base  = record_result_base[record][iteration];
        count = stored_length - LANES * output_beat;
        if (count > LANES)
            count = LANES;
        last  = LANES * (output_beat + 1) >= stored_length;
        expected_i = '0;
        expected_q = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            if (lane < count) begin
                word = case_words[base + 4 + LANES * output_beat + lane];
                expected_i[12*lane +: 12] = word[11:0];
                expected_q[12*lane +: 12] = word[23:12];
            end
        end
        expected_freq  = case_words[base][19:0];
        expected_phase = case_words[base + 1][15:0];

        // Comparison
        differences = "";
        if (beat_count != count[1:0])
            differences = {differences, $sformatf(" count %0d/%0d", beat_count, count)};
        if (beat_last != last)
            differences = {differences, $sformatf(" last %0d/%0d", beat_last, last)};
        if (beat_iteration != iteration[3:0])
            differences = {differences, $sformatf(" iteration %0d/%0d", beat_iteration, iteration)};
        if (beat_final != (iteration == stored_iterations))
            differences = {differences, $sformatf(" final %0d/%0d", beat_final, iteration == stored_iterations)};
        if (beat_freq != expected_freq)
            differences = {differences, $sformatf(" freq %05h/%05h", beat_freq, expected_freq)};
        if (beat_phase != expected_phase)
            differences = {differences, $sformatf(" phase %04h/%04h", beat_phase, expected_phase)};
        if (beat_i != expected_i)
            differences = {differences, $sformatf(" i %0h/%0h", beat_i, expected_i)};
        if (beat_q != expected_q)
            differences = {differences, $sformatf(" q %0h/%0h", beat_q, expected_q)};
        if (differences != "")
            fail($sformatf("burst %0d (record %0d) iteration %0d beat %0d, got/expected:%s",
                           burst_number, record, iteration, output_beat, differences));

        if (output_beat == 0)
            iteration_output_started(iteration);
        output_beat++;
        if (last)
            iteration_output_ended(iteration);
    endfunction

    function automatic void iteration_output_started(input int iteration);
        output_started[iteration] = 1'b1;
        if (iteration >= 1) begin
            field_settle(FIELD_FREQ);
            field_settle(FIELD_PHASE);
            field_settle(FIELD_PEAK);
            irq_confirm(IRQ_ESTIMATE);
            irq_confirm(IRQ_SOFT_ERROR);
            straddle_first_beat();
        end
        if (iteration < stored_iterations)
            field_push(FIELD_ITERATION, iteration + 1, 1'b0, -1);
    endfunction

    function automatic void iteration_output_ended(input int iteration);
        int cycles;

        if (iteration >= 1 && stored_length == MAX_LENGTH) begin
            cycles = int'(core_edge - soft_start_edge[iteration]) + 1;
            $display("Burst %0d iteration %0d: %0d cycles from first soft symbol to last beat", burst_number, iteration, cycles);
            iteration_cycles_count++;
            if (cycles > iteration_cycles_max)
                iteration_cycles_max = cycles;
        end
        output_iteration = iteration + 1;
        output_beat      = 0;
        if (iteration == stored_iterations)
            burst_finished();
    endfunction

    function automatic void burst_finished();
        if (busy_burst == bursts_closed)
            busy_end_ns = $realtime;
        burst_stored = 1'b0;
        bursts_done++;
        if (soft_feeding)
            fail("testbench sequencing: decoder still feeding at the end of a burst");
        field_push(FIELD_BUSY, 32'd0, 1'b0, SETTLE_CYCLES);
        field_push(FIELD_ITERATION, 32'd0, 1'b1, SETTLE_CYCLES);
        field_push(FIELD_ITERATIONS, 32'd0, 1'b1, SETTLE_CYCLES);
        field_push(FIELD_NUMBER, 32'd0, 1'b1, SETTLE_CYCLES);
        irq_set(IRQ_BURST_DONE, SETTLE_CYCLES);
    endfunction

    // ========================================================================
    // Core clock: transfers, checks and drivers
    // ========================================================================
    // Inputs change and outputs are sampled at the falling edge, so that
    // every transfer is known half a cycle before the rising edge that makes
    // it. A reset asserted in between cancels the pending transfers.
    always @(negedge clk_core) begin
        if (bench_active)
            core_step();
    end

    function automatic void core_step();
        // Transfers at the last rising edge
        if (pending_west) begin
            west_presenting = 1'b0;
            west_accept(pending_west_word);
        end
        if (pending_soft) begin
            soft_presenting = 1'b0;
            soft_index++;
            if (soft_index == record_soft_count[soft_record][soft_iteration])
                soft_feeding = 1'b0;
            soft_accept(pending_soft_last);
        end
        if (pending_beat)
            beat_accept();
        if (pending_west || pending_soft || pending_beat)
            last_activity_edge = core_edge;

        settle_deadlines();
        core_port_checks();
        plan_core_inputs();
        apply_core_inputs();

        // Transfers at the next rising edge
        pending_west      = rst_core_n && smp_valid && smp_ready;
        pending_west_word = west_word;
        pending_soft      = rst_core_n && dec_in_valid && dec_in_ready;
        pending_soft_last = dec_in_last;
        pending_beat      = rst_core_n && dec_out_valid && dec_out_ready;
        beat_waiting      = rst_core_n && dec_out_valid && !dec_out_ready;
        beat_i            = dec_out_i;
        beat_q            = dec_out_q;
        beat_count        = dec_out_count;
        beat_last         = dec_out_last;
        beat_iteration    = dec_out_iteration;
        beat_final        = dec_out_final;
        beat_freq         = dec_out_freq;
        beat_phase        = dec_out_phase;
    endfunction

    // A reset is judged from 1 ns after its assertion, because the outputs
    // clear through the reset synchronizer's asynchronous path.
    realtime core_reset_at = 0.0;
    always @(negedge rst_core_n)
        core_reset_at = $realtime;

    function automatic void core_port_checks();
        bit soft_closed;

        if (!rst_core_n) begin
            if ($realtime - core_reset_at >= 1.0 && (smp_ready || dec_in_ready || dec_out_valid))
                fail($sformatf("core in reset, but smp_ready %0d dec_in_ready %0d dec_out_valid %0d",
                               smp_ready, dec_in_ready, dec_out_valid));
            ready_since_release = 1'b0;
            return;
        end

        // First smp_ready after the release
        if (smp_ready && !ready_since_release) begin
            ready_since_release = 1'b1;
            if (core_release_edges < (test_mode ? READY_EDGE_BYPASS : READY_EDGE))
                fail($sformatf("smp_ready high after clk_core edge %0d of the reset release", core_release_edges));
            if (earliest_ready_edge < 0 || core_release_edges < earliest_ready_edge)
                earliest_ready_edge = core_release_edges;
        end

        // West readiness
        if (smp_ready && burst_stored)
            fail($sformatf("smp_ready high while burst %0d is stored", burst_number));
        if (!smp_ready && !burst_stored && !core_resetting)
            ready_low_count++;
        else
            ready_low_count = 0;
        if (ready_low_count == READY_CYCLES)
            fail($sformatf("smp_ready low for %0d cycles with no burst stored", READY_CYCLES));

        // East input readiness
        soft_closed = !burst_stored
                      || feed_iteration > stored_iterations
                      || (feed_iteration >= 2 && !output_started[feed_iteration - 1]);
        if (dec_in_ready && soft_closed)
            fail($sformatf("dec_in_ready high outside a soft phase (burst %0d, next soft iteration %0d)", burst_number, feed_iteration));

        // East output held while stalled
        if (beat_waiting) begin
            if (!dec_out_valid)
                fail("dec_out_valid fell before the beat was taken");
            else if (dec_out_i != beat_i || dec_out_q != beat_q || dec_out_count != beat_count
                     || dec_out_last != beat_last || dec_out_iteration != beat_iteration
                     || dec_out_final != beat_final || dec_out_freq != beat_freq || dec_out_phase != beat_phase)
                fail("dec_out fields changed while the beat waited for dec_out_ready");
        end

        // Progress
        if ((burst_stored || west_queue.size() > 0 || west_presenting) && core_edge - last_activity_edge > STALL_CYCLES) begin
            fail($sformatf("no transfer for %0d cycles with work outstanding", STALL_CYCLES));
            last_activity_edge = core_edge;
        end
    endfunction

    function automatic void plan_core_inputs();
        if (core_resetting) begin
            west_presenting = 1'b0;
            soft_presenting = 1'b0;
            return;
        end

        // West driver
        if (west_stall_left > 0) begin
            west_stall_left--;
        end else if (!west_presenting && west_queue.size() > 0) begin
            if (stalls && $urandom_range(0, 99) < 2)
                west_stall_left = $urandom_range(10, 40);
            else if (!stalls || $urandom_range(0, 99) < 70) begin
                west_word       = west_queue.pop_front();
                west_presenting = 1'b1;
            end
        end

        // Decoder model, one iteration after another's output has ended
        if (!soft_feeding && burst_stored && feed_iteration <= stored_iterations && output_iteration >= feed_iteration) begin
            soft_feeding   = 1'b1;
            soft_record    = stored_record;
            soft_iteration = feed_iteration;
            soft_index     = 0;
        end
        if (soft_feeding && !soft_presenting && (!stalls || $urandom_range(0, 99) < 70)
            && !(soft_hold_last && soft_index == record_soft_count[soft_record][soft_iteration] - 1))
            soft_presenting = 1'b1;

        // Output readiness
        if (out_hold) begin
            out_ready = 1'b0;
        end else if (out_stall_left > 0) begin
            out_stall_left--;
            out_ready = 1'b0;
        end else if (stalls && $urandom_range(0, 99) < 2) begin
            out_stall_left = $urandom_range(20, 60);
            out_ready      = 1'b0;
        end else begin
            out_ready = !stalls || $urandom_range(0, 99) < 65;
        end
    endfunction

    function automatic void apply_core_inputs();
        logic [31:0] symbol;

        smp_valid = west_presenting;
        if (west_presenting || !stalls) begin
            smp_i     = west_word[11:0];
            smp_q     = west_word[23:12];
            smp_first = west_word[24];
            smp_last  = west_word[25];
        end else begin
            smp_i     = 12'($urandom);
            smp_q     = 12'($urandom);
            smp_first = 1'($urandom);
            smp_last  = 1'($urandom);
        end

        dec_in_valid = soft_presenting;
        if (soft_presenting) begin
            symbol      = soft_word(soft_record, soft_iteration, soft_index);
            dec_in_i    = symbol[7:0];
            dec_in_q    = symbol[15:8];
            dec_in_last = soft_index == record_soft_count[soft_record][soft_iteration] - 1;
        end else if (stalls) begin
            dec_in_i    = 8'($urandom);
            dec_in_q    = 8'($urandom);
            dec_in_last = 1'($urandom);
        end

        dec_out_ready = out_ready;
    endfunction

    // ========================================================================
    // Register master
    // ========================================================================
    bit          north_locked     = 1'b0;
    bit          north_in_flight  = 1'b0;
    bit          north_writing    = 1'b0;
    logic [11:0] north_address;
    int          reg_attempts;
    realtime     last_ack_ns;
    realtime     last_attempt_ns;
    realtime     access_ns        = 500.0;

    task automatic north_lock();
        while (north_locked)
            @(negedge clk_reg);
        north_locked = 1'b1;
    endtask

    function automatic void north_unlock();
        north_locked = 1'b0;
    endfunction

    function automatic void drive_reg_idle();
        reg_req = 1'b0;
        if (stalls) begin
            reg_write = 1'($urandom);
            reg_addr  = 12'($urandom);
            reg_wdata = $urandom;
        end
    endfunction

    // Every transfer is made by one process, so that its checks are built
    // once instead of at each call.
    bit          north_request = 1'b0;
    bit          request_write;
    logic [11:0] request_address;
    logic [31:0] request_data;
    bit          request_check;
    logic [31:0] request_result;

    task automatic reg_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit check, output logic [31:0] result);
        request_write   = write;
        request_address = address;
        request_data    = data;
        request_check   = check;
        north_request   = 1'b1;
        wait (!north_request);
        result = request_result;
    endtask

    initial begin
        forever begin
            wait (north_request);
            north_serve(request_write, request_address, request_data, request_check, request_result);
            north_request = 1'b0;
        end
    end

    // One four-phase transfer. A register-side reset drops the request and
    // the access is started again once the reset has ended.
    task automatic north_serve(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input bit check, output logic [31:0] result);
        bit acknowledged;
        int waited;

        result       = 32'd0;
        reg_attempts = 0;
        acknowledged = 1'b0;
        while (!acknowledged) begin
            @(negedge clk_reg);
            if (!rst_reg_n)
                continue;
            if (stalls) begin
                repeat ($urandom_range(0, 3))
                    @(negedge clk_reg);
                if (!rst_reg_n)
                    continue;
            end

            // Request
            reg_write = write;
            reg_addr  = address;
            reg_wdata = data;
            reg_req   = 1'b1;
            reg_attempts++;
            last_attempt_ns = $realtime;
            north_in_flight = 1'b1;
            north_writing   = write;
            north_address   = address;
            if (write)
                write_start(address, data);
            else
                read_start();

            // Acknowledge
            waited = 0;
            forever begin
                @(negedge clk_reg);
                if (!rst_reg_n)
                    break;
                if (reg_ack) begin
                    acknowledged = 1'b1;
                    break;
                end
                if (!core_resetting)
                    waited++;
                if (waited == ACK_CYCLES)
                    break;
            end
            if (!acknowledged) begin
                drive_reg_idle();
                north_in_flight = 1'b0;
                irq_read_active = 1'b0;
                if (rst_reg_n) begin
                    fail($sformatf("no acknowledge within %0d register cycles (write %0d, address %03h)", ACK_CYCLES, write, address));
                    return;
                end
                wait (rst_reg_n);
            end
        end

        // Completion
        result          = reg_rdata;
        last_ack_ns     = $realtime - REG_PERIOD_NS / 2.0;
        north_in_flight = 1'b0;
        if (write) begin
            writes_done++;
            write_end(address, data);
        end else begin
            reads_done++;
            irq_read_active = 1'b0;
            if (check)
                check_read(address, result);
        end
        if (stalls)
            repeat ($urandom_range(0, 3))
                @(negedge clk_reg);
        drive_reg_idle();
        do
            @(negedge clk_reg);
        while (reg_ack && rst_reg_n);
        access_ns = $realtime - last_attempt_ns;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] result);
        north_lock();
        reg_transfer(1'b0, address, 32'd0, 1'b1, result);
        north_unlock();
    endtask

    task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;

        north_lock();
        reg_transfer(1'b1, address, data, 1'b1, unused);
        north_unlock();
    endtask

    // ------------------------------------------------------------------------
    // North monitor
    // ------------------------------------------------------------------------
    logic        req_at_edge   = 1'b0;
    logic        write_at_edge = 1'b0;
    logic        ack_before    = 1'b0;
    realtime     reg_reset_at  = 0.0;

    always @(negedge rst_reg_n)
        reg_reset_at = $realtime;
    logic [31:0] rdata_before  = 32'd0;
    int          irq_one_run   = 0;
    int          irq_zero_run  = 0;
    bit          ack_since_release = 1'b0;

    always @(posedge clk_reg) begin
        req_at_edge   = reg_req;
        write_at_edge = reg_write;
    end

    always @(negedge clk_reg) begin
        if (bench_active)
            north_checks();
    end

    function automatic void north_checks();
        logic [3:0] enable_all;
        logic [3:0] enable_any;
        logic [3:0] certain_one;
        logic [3:0] possible_one;
        int         slot;

        if (!rst_reg_n) begin
            if ($realtime - reg_reset_at >= 1.0 && (reg_ack || reg_rdata != 32'd0 || reg_irq))
                fail($sformatf("register side in reset, but reg_ack %0d reg_rdata %08h reg_irq %0d", reg_ack, reg_rdata, reg_irq));
            ack_before   = 1'b0;
            rdata_before = 32'd0;
            irq_one_run  = 0;
            irq_zero_run = 0;
            ack_since_release = 1'b0;
            return;
        end

        // First acknowledge after the release
        if (reg_ack && !ack_before && !ack_since_release) begin
            ack_since_release = 1'b1;
            if (reg_release_edges < (test_mode ? ACK_EDGE_BYPASS : ACK_EDGE))
                fail($sformatf("reg_ack rose at clk_reg edge %0d of the reset release", reg_release_edges));
            if (earliest_ack_edge < 0 || reg_release_edges < earliest_ack_edge)
                earliest_ack_edge = reg_release_edges;
        end

        // Handshake
        if (reg_ack && !ack_before && !req_at_edge)
            fail("reg_ack rose without a request");
        if (!reg_ack && ack_before && req_at_edge)
            fail("reg_ack fell while reg_req was high");
        if (reg_ack && !ack_before && core_resetting && $realtime - core_reset_time > ACK_GRACE_NS + REG_PERIOD_NS / 2.0)
            fail("reg_ack rose while the core was held in reset");
        if (reg_rdata != rdata_before && !(reg_ack && !ack_before && !write_at_edge))
            fail($sformatf("reg_rdata changed from %08h to %08h outside a read acknowledge", rdata_before, reg_rdata));
        ack_before   = reg_ack;
        rdata_before = reg_rdata;

        // Interrupt line
        enable_all = 4'hf;
        enable_any = 4'h0;
        for (int n = field_settled[FIELD_ENABLE]; n <= field_newest[FIELD_ENABLE]; n++) begin
            slot = n % HISTORY;
            if (field_wild[FIELD_ENABLE][slot]) begin
                enable_all = 4'h0;
                enable_any = 4'hf;
            end else begin
                enable_all = enable_all & field_value[FIELD_ENABLE][slot][3:0];
                enable_any = enable_any | field_value[FIELD_ENABLE][slot][3:0];
            end
        end
        for (int b = 0; b < 4; b++) begin
            certain_one[b]  = irq_can_be_one[b] && !irq_can_be_zero[b];
            possible_one[b] = irq_can_be_one[b];
        end
        irq_one_run  = |(enable_all & certain_one) ? irq_one_run + 1 : 0;
        irq_zero_run = |(enable_any & possible_one) ? 0 : irq_zero_run + 1;
        if (irq_one_run > IRQ_CYCLES && !reg_irq) begin
            fail($sformatf("reg_irq low with IRQ_STATUS bits %b enabled and set", enable_all & certain_one));
            irq_one_run = 0;
        end
        if (irq_zero_run > IRQ_CYCLES && reg_irq) begin
            fail("reg_irq high with no enabled IRQ_STATUS bit set");
            irq_zero_run = 0;
        end
    endfunction

    // ========================================================================
    // Register poller
    // ========================================================================
    int      poll_mode     = POLL_OFF;
    bit      poll_busy     = 1'b0;
    bit      poll_clears   = 1'b0;
    int      poll_position = 0;

    logic [11:0] poll_rotation [12] = '{ADDR_FREQ, ADDR_PHASE, ADDR_PEAK, ADDR_STATUS, ADDR_IRQ_STATUS,
                                        ADDR_BURST, ADDR_CONTROL, ADDR_IRQ_ENABLE, ADDR_ID, 12'h006,
                                        12'h013, 12'hfff};

    // Straddle targeting
    bit      pair_window    = 1'b0;
    int      pair_window_id = 0;
    realtime pair_start_ns;
    realtime pair_close_ns;
    realtime last_soft_ns;
    realtime estimate_delay_ns = -1.0;
    real     pair_offset_ns = 0.0;
    realtime pair_ns        = 1000.0;
    bit      pair_straddled;
    int      pairs_checked;
    int      straddles_iteration;
    int      straddles_burst;

    function automatic void straddle_window_open(input int iteration);
        last_soft_ns = $realtime;
        if (poll_mode != POLL_PAIRS)
            return;
        pair_window    = 1'b1;
        pair_window_id = pair_window_id + 1;
        pair_straddled = 1'b0;
        pair_close_ns  = 1.0e12;
        if (estimate_delay_ns < 0.0)
            pair_start_ns = $realtime;
        else
            pair_start_ns = $realtime + (estimate_delay_ns > 3000.0 ? estimate_delay_ns - 3000.0 : 0.0) + pair_offset_ns;
    endfunction

    function automatic void straddle_first_beat();
        estimate_delay_ns = $realtime - last_soft_ns;
        if (pair_window)
            pair_close_ns = $realtime + 500.0;
    endfunction

    task automatic poll_pair();
        logic [31:0] frequency;
        logic [31:0] phase;
        int          frequency_low;
        int          frequency_index;
        int          phase_index;
        bit          matched;
        realtime     started;

        started = $realtime;
        north_lock();
        reg_transfer(1'b0, ADDR_FREQ, 32'd0, 1'b1, frequency);
        frequency_low = read_low[FIELD_FREQ];
        reg_transfer(1'b0, ADDR_PHASE, 32'd0, 1'b1, phase);
        north_unlock();
        pair_ns = $realtime - started;
        pairs_checked++;

        if (frequency[31:20] == phase[31:20]) begin
            matched = 1'b0;
            for (int n = frequency_low; n <= field_newest[FIELD_FREQ]; n++) begin
                if (field_value[FIELD_FREQ][n % HISTORY] == frequency && field_value[FIELD_PHASE][n % HISTORY] == phase)
                    matched = 1'b1;
            end
            if (!matched)
                fail($sformatf("FREQ %08h and PHASE %08h carry the same tag but do not belong together", frequency, phase));
        end else begin
            frequency_index = field_index(FIELD_FREQ, frequency_low, frequency);
            phase_index     = field_index(FIELD_PHASE, frequency_low, phase);
            if (frequency_index >= phase_index)
                fail($sformatf("FREQ %08h read before PHASE %08h is not the older estimate", frequency, phase));
            pair_straddled = 1'b1;
            if (frequency[31:24] != phase[31:24] && frequency[23:20] != 4'd0)
                straddles_burst++;
            else
                straddles_iteration++;
            $display("Straddling pair: FREQ %08h, PHASE %08h", frequency, phase);
        end
    endtask

    task automatic poll_one();
        logic [11:0] address;
        logic [31:0] value;

        address       = poll_rotation[poll_position];
        poll_position = (poll_position + 1) % 12;
        reg_read(address, value);
        if (address == ADDR_IRQ_STATUS && poll_clears && value[3:0] != 4'd0 && poll_mode != POLL_OFF)
            reg_write_word(ADDR_IRQ_STATUS, {28'd0, value[3:0]});
        repeat (stalls ? $urandom_range(0, 6) : 2)
            @(negedge clk_reg);
    endtask

    initial begin
        int window;

        forever begin
            wait (poll_mode != POLL_OFF);
            poll_busy = 1'b1;
            if (poll_mode == POLL_PAIRS && pair_window) begin
                window = pair_window_id;
                if ($realtime < pair_start_ns)
                    #(pair_start_ns - $realtime);
                // Two idle register cycles after each pair let a waiting
                // writer take the port, which the next pair would otherwise
                // lock again in the same time step.
                while (pair_window && window == pair_window_id && $realtime < pair_close_ns) begin
                    poll_pair();
                    repeat (2)
                        @(negedge clk_reg);
                end
                if (window == pair_window_id) begin
                    if (!pair_straddled) begin
                        pair_offset_ns = pair_offset_ns + 0.75 * pair_ns;
                        if (pair_offset_ns >= 2.0 * pair_ns)
                            pair_offset_ns = pair_offset_ns - 2.0 * pair_ns;
                    end
                    pair_window = 1'b0;
                end
            end else begin
                poll_one();
            end
            poll_busy = 1'b0;
            @(negedge clk_reg);
        end
    end

    task automatic poll_stop();
        poll_mode = POLL_OFF;
        wait (!poll_busy);
        wait (!north_locked);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    function automatic void core_reset_assert();
        rst_core_n      = 1'b0;
        core_resetting  = 1'b1;
        core_reset_time = $realtime;
        core_state_start();
        registers_reset(north_in_flight && north_writing, north_address);
        apply_core_inputs();
    endfunction

    // The next record is loaded as the reset ends, so that a sample and its
    // first soft symbol are offered in the first cycle after the reset.
    function automatic void core_reset_release(input int next_record);
        if (next_record >= 0) begin
            if (record_iterations[next_record] != 1)
                fail("testbench sequencing: a record sent after a reset must use C = 1");
            load_record(next_record);
            soft_feeding   = 1'b1;
            soft_record    = next_record;
            soft_iteration = 1;
            soft_index     = 0;
        end
        core_resetting = 1'b0;
        ready_low_count = 0;
        last_activity_edge = core_edge;
        plan_core_inputs();
        apply_core_inputs();
        rst_core_n = 1'b1;
    endfunction

    function automatic void load_record(input int record);
        expected_records.push_back(record);
        for (int n = 0; n < record_sample_count[record]; n++)
            west_queue.push_back(sample_word(record, n));
    endfunction

    task automatic power_up();
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        core_resetting = 1'b1;
        #(RESET_NS);
        @(posedge clk_reg);
        #1;
        core_reset_release(-1);
        rst_reg_n = 1'b1;
    endtask

    // Core reset in mid-traffic, then a read in the first register cycle
    task automatic core_reset_in_traffic(input int next_record, input string where);
        logic [31:0] value;

        $display("Core reset %s", where);
        north_lock();
        @(posedge clk_reg);
        #1;
        core_reset_assert();
        #(RESET_NS);
        core_reset_release(next_record);
        reg_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, value);
        north_unlock();
    endtask

    // Register-side reset while a transfer is in flight
    task automatic reg_reset_in_traffic(input string where);
        $display("Register reset %s", where);
        wait (reg_req);
        @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b0;
        #(RESET_NS);
        rst_reg_n = 1'b1;
    endtask

    // ========================================================================
    // Record sequencing
    // ========================================================================
    task automatic start_record(input int record);
        wait (west_queue.size() == 0 && !west_presenting);
        if (field_last(FIELD_CONTROL) != record_iterations[record]
            || field_wild[FIELD_CONTROL][field_newest[FIELD_CONTROL] % HISTORY])
            reg_write_word(ADDR_CONTROL, record_iterations[record]);
        load_record(record);
    endtask

    task automatic wait_done(input int target);
        wait (bursts_done >= target);
    endtask

    task automatic run_records(input int first, input int count);
        int target;

        target = bursts_done + count;
        for (int record = first; record < first + count; record++)
            start_record(record);
        wait (west_queue.size() == 0 && !west_presenting);
        wait_done(target);
    endtask

    // Writes to read-only and unmapped words, reserved bits, reset values
    task automatic register_sweep();
        logic [31:0]  value;
        logic [11:0]  read_only [9] = '{ADDR_ID, ADDR_STATUS, ADDR_BURST, ADDR_FREQ, ADDR_PHASE, ADDR_PEAK,
                                        12'h006, 12'h013, 12'hfff};

        for (int n = 0; n < 12; n++)
            reg_read(poll_rotation[n], value);
        for (int n = 0; n < 9; n++)
            reg_write_word(read_only[n], 32'hffff_ffff);
        for (int n = 0; n < 9; n++)
            reg_read(read_only[n], value);
        reg_write_word(ADDR_IRQ_STATUS, 32'hffff_ffff);
        reg_read(ADDR_IRQ_STATUS, value);
        reg_write_word(ADDR_CONTROL, 32'hffff_fff5);
        reg_read(ADDR_CONTROL, value);
        reg_write_word(ADDR_IRQ_ENABLE, 32'hffff_fffa);
        reg_read(ADDR_IRQ_ENABLE, value);
        reg_write_word(ADDR_CONTROL, 32'd1);
    endtask

    // ========================================================================
    // Reset sweeps over one register transfer
    // ========================================================================
    // Length of a plain read in core and register cycles
    int transfer_core_cycles;
    int transfer_reg_cycles;

    task automatic measure_transfer();
        longint  core_start;
        realtime start;
        logic [31:0] value;

        north_lock();
        fork
            reg_transfer(1'b0, ADDR_ID, 32'd0, 1'b1, value);
            begin
                wait (reg_req);
                core_start = core_edge;
                start      = $realtime;
                wait (reg_ack);
                wait (!reg_ack);
            end
        join
        north_unlock();
        transfer_core_cycles = int'(core_edge - core_start) + 1;
        transfer_reg_cycles  = int'(($realtime - start) / REG_PERIOD_NS) + 1;
        $display("Register transfer: %0d core cycles, %0d register cycles", transfer_core_cycles, transfer_reg_cycles);
    endtask

    // A write is taken as lost if it was acknowledged before the core reset
    // and as done if acknowledged more than two register cycles after it.
    task automatic sweep_core_reset();
        logic [31:0] value;
        logic [31:0] after;
        logic [31:0] stored;
        realtime     reset_ns;
        realtime     ack_ns;
        int          early;
        int          late;
        int          either;

        early  = 0;
        late   = 0;
        either = 0;
        for (int cycle = 0; cycle <= transfer_core_cycles + 1; cycle++) begin
            for (int kind = 0; kind < 2; kind++) begin
                stored = 32'd2 + cycle % 13;
                if (kind == 1)
                    reg_write_word(ADDR_CONTROL, stored);
                north_lock();
                fork
                    reg_transfer(kind == 0, ADDR_CONTROL, stored, 1'b0, value);
                    begin
                        wait (reg_req);
                        repeat (cycle)
                            @(negedge clk_core);
                        #1;
                        reset_ns = $realtime;
                        core_reset_assert();
                        #(RESET_NS);
                        core_reset_release(-1);
                    end
                join
                north_unlock();
                ack_ns = last_ack_ns;
                wait (rst_core_n);

                // Outcome
                if (ack_ns < reset_ns)
                    early++;
                else if (ack_ns > reset_ns + ACK_GRACE_NS)
                    late++;
                else
                    either++;
                if (kind == 0) begin
                    north_lock();
                    reg_transfer(1'b0, ADDR_CONTROL, 32'd0, 1'b0, after);
                    north_unlock();
                    if (!outcome_allowed(ack_ns, reset_ns, after, 32'd1, stored))
                        fail($sformatf("write of CONTROL = %0d with core reset in cycle %0d reads back %0d", stored, cycle, after));
                    field_push(FIELD_CONTROL, after, 1'b0, 0);
                end else begin
                    if (!outcome_allowed(ack_ns, reset_ns, value, stored, 32'd1))
                        fail($sformatf("read of CONTROL = %0d with core reset in cycle %0d returned %0d", stored, cycle, value));
                end
            end
        end
        $display("Core reset sweep: %0d transfers acknowledged before the reset, %0d within two register cycles, %0d after",
                 early, either, late);
        if (early == 0 || late == 0)
            fail("core reset sweep did not reach both outcomes");
    endtask

    function automatic bit outcome_allowed(input realtime ack_ns, input realtime reset_ns, input logic [31:0] value,
                                           input logic [31:0] before_value, input logic [31:0] after_value);
        if (ack_ns < reset_ns)
            return value == before_value;
        if (ack_ns > reset_ns + ACK_GRACE_NS)
            return value == after_value;
        return value == before_value || value == after_value;
    endfunction

    // Register-side reset, or both resets, in each register cycle of a transfer
    task automatic sweep_reg_reset(input bit both);
        logic [31:0] value;
        logic [31:0] stored;
        logic [31:0] expected;
        realtime     reset_ns;
        int          restarted;
        string       reset_name;

        restarted  = 0;
        reset_name = "register reset";
        if (both)
            reset_name = "both resets";
        for (int cycle = 0; cycle <= transfer_reg_cycles + 1; cycle++) begin
            for (int kind = 0; kind < 2; kind++) begin
                stored = 32'd2 + cycle % 13;
                if (kind == 1)
                    reg_write_word(ADDR_CONTROL, stored);
                north_lock();
                fork
                    reg_transfer(kind == 0, ADDR_CONTROL, stored, 1'b1, value);
                    begin
                        wait (reg_req);
                        repeat (cycle)
                            @(negedge clk_reg);
                        #1;
                        reset_ns      = $realtime;
                        rst_reg_n = 1'b0;
                        if (both)
                            core_reset_assert();
                        #(RESET_NS);
                        if (both)
                            core_reset_release(-1);
                        rst_reg_n = 1'b1;
                    end
                join
                if (reg_attempts > 1)
                    restarted++;
                north_unlock();
                expected = stored;
                if (both && last_attempt_ns < reset_ns)
                    expected = 32'd1;
                wait (rst_reg_n && rst_core_n);

                if (kind == 0) begin
                    reg_read(ADDR_CONTROL, value);
                    if (value != expected)
                        fail($sformatf("write of CONTROL = %0d with %s in register cycle %0d reads back %0d",
                                       stored, reset_name, cycle, value));
                end
            end
        end
        $display("Sweep of %s over a transfer: %0d of %0d transfers started again",
                 reset_name, restarted, 2 * (transfer_reg_cycles + 2));
        if (restarted == 0)
            fail("register reset sweep restarted no transfer");
    endtask

    // ========================================================================
    // Close sweep
    // ========================================================================
    int          sweep_record;
    int          sweep_short_record;
    logic [31:0] sweep_stray_word;
    int          sweep_seen [SWEEP_CHECKS][2];
    int          sweep_first_old;
    int          sweep_first_burst_old;
    int          sweep_first_taken;
    int          sweep_first_sample_clear;
    int          sweep_first_soft_clear;
    int          sweep_soft_offsets [$];
    logic [31:0] sweep_soft_values [$];

    // Only smp_first on the first sample and smp_last on the last
    function automatic bit record_clean(input int record);
        logic [31:0] word;

        if (record_sample_count[record] != record_length[record])
            return 1'b0;
        for (int n = 0; n < record_length[record]; n++) begin
            word = sample_word(record, n);
            if (word[24] != (n == 0) || word[25] != (n == record_length[record] - 1))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // A clean burst with C >= 1 whose first soft set has R different from L
    function automatic int sweep_find_record();
        for (int record = 0; record < record_count; record++) begin
            if (record_iterations[record] < 1 || record_length[record] < 3 || record_length[record] >= MAX_LENGTH
                || record_soft_count[record][1] == record_length[record])
                continue;
            if (record_clean(record))
                return record;
        end
        return -1;
    endfunction

    // A clean burst shorter than the sweep record
    function automatic int sweep_find_short_record();
        for (int record = 0; record < record_count; record++) begin
            if (record_length[record] >= 3 && record_length[record] < record_length[sweep_record] && record_clean(record))
                return record;
        end
        return -1;
    endfunction

    task automatic sweep_align(output longint reference);
        realtime lead;

        for (int n = 0; n < ALIGN_LIMIT; n++) begin
            @(posedge clk_reg);
            lead = core_rise_ns + period_ns - $realtime;
            if (lead >= ALIGN_NS && lead < ALIGN_NS + ALIGN_WINDOW_NS) begin
                reference = core_edge;
                return;
            end
        end
        fail($sformatf("no clk_reg edge in %0d with the next clk_core edge %0.1f ns later", ALIGN_LIMIT, ALIGN_NS));
        reference = core_edge;
    endtask

    // Returns 1 ns after edge target - 1. A word queued then is presented at
    // the next falling edge and taken at edge target.
    task automatic sweep_before_edge(input longint target);
        while (core_edge < target - 1) begin
            @(posedge clk_core);
            #1;
        end
    endtask

    function automatic void sweep_edge_check(input string what, input int offset, input longint reference,
                                             input longint seen, input longint target);
        if (seen != target)
            fail($sformatf("testbench timing: %s of offset %0d taken at clk_core edge %0d of the trial instead of %0d",
                           what, offset, seen - reference, target - reference));
    endfunction

    task automatic sweep_control(input logic [31:0] value);
        if (field_last(FIELD_CONTROL) != value || field_wild[FIELD_CONTROL][field_newest[FIELD_CONTROL] % HISTORY])
            reg_write_word(ADDR_CONTROL, value);
    endtask

    // All samples of the record but the closing one
    task automatic sweep_open(input int record);
        wait (!burst_stored && west_queue.size() == 0 && !west_presenting);
        expected_records.push_back(record);
        for (int n = 0; n < record_length[record] - 1; n++)
            west_queue.push_back(sample_word(record, n));
        wait (west_queue.size() == 0 && !west_presenting);
    endtask

    task automatic sweep_close_at(input int record, input longint target);
        sweep_before_edge(target);
        west_queue.push_back(sample_word(record, record_length[record] - 1));
    endtask

    // STATUS read against a close
    task automatic sweep_read_trial(input int offset);
        logic [31:0] open_word;
        logic [31:0] closed_word;
        logic [31:0] value;
        logic [31:0] after;
        longint      reference;
        longint      target;
        int          done;

        sweep_control(32'd0);
        sweep_open(sweep_record);
        reg_read(ADDR_STATUS, open_word);
        if (open_word[1:0] != 2'b10)
            fail($sformatf("testbench sequencing: STATUS %08h before a close, expected OPEN 1 and BUSY 0", open_word));
        closed_word = {open_word[31:24] + 8'd1, 24'h000001};

        done        = bursts_done + 1;
        sweep_count = 0;
        out_hold    = 1'b1;
        north_lock();
        sweep_align(reference);
        target = reference + SWEEP_ACCESS_EDGE + offset;
        fork
            reg_transfer(1'b0, ADDR_STATUS, 32'd0, 1'b1, value);
            sweep_close_at(sweep_record, target);
        join
        north_unlock();
        wait (west_queue.size() == 0 && !west_presenting);
        sweep_edge_check("closing sample", offset, reference, close_edge, target);

        // Whole word
        if (value == open_word) begin
            sweep_seen[SWEEP_STATUS][0]++;
            if (sweep_first_old > SWEEP_LAST)
                sweep_first_old = offset;
            $display("Close sweep offset %0d: STATUS read %08h, the old word", offset, value);
        end else if (value == closed_word) begin
            sweep_seen[SWEEP_STATUS][1]++;
            $display("Close sweep offset %0d: STATUS read %08h, the new word", offset, value);
            if (sweep_first_old <= SWEEP_LAST)
                fail($sformatf("close at offset %0d: STATUS read the new word %08h after the old word at offset %0d",
                               offset, value, sweep_first_old));
        end else begin
            fail($sformatf("close at offset %0d: STATUS read %08h, which is neither the old word %08h nor the new word %08h",
                           offset, value, open_word, closed_word));
        end

        reg_read(ADDR_STATUS, after);
        if (after != closed_word)
            fail($sformatf("close at offset %0d: STATUS %08h after the close, expected %08h", offset, after, closed_word));

        out_hold    = 1'b0;
        sweep_count = -1;
        wait_done(done);
    endtask

    // IRQ_STATUS read against a stray sample
    task automatic sweep_stray_trial(input int offset);
        logic [31:0] value;
        longint      reference;
        longint      target;
        int          strays;
        bit          expect_set;

        expect_set = offset < sweep_first_old;
        reg_write_word(ADDR_IRQ_STATUS, 32'hf);
        wait (smp_ready && !burst_stored && !burst_open);

        strays = stray_errors + 1;
        north_lock();
        sweep_align(reference);
        target = reference + SWEEP_ACCESS_EDGE + offset;
        fork
            reg_transfer(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b1, value);
            begin
                sweep_before_edge(target);
                west_queue.push_back(sweep_stray_word);
            end
        join
        north_unlock();
        wait (stray_errors == strays);
        sweep_edge_check("stray sample", offset, reference, stray_edge, target);

        $display("Close sweep offset %0d: IRQ_STATUS read %0h after a stray sample", offset, value[3:0]);
        sweep_seen[SWEEP_SAMPLE][value[IRQ_SAMPLE_ERROR]]++;
        if (!value[IRQ_SAMPLE_ERROR] && offset < sweep_first_sample_clear)
            sweep_first_sample_clear = offset;
        if (value[IRQ_SAMPLE_ERROR] != expect_set)
            fail($sformatf("stray sample at offset %0d: IRQ_STATUS read %08h, SAMPLE_ERROR expected %0d as a close there reads %s",
                           offset, value, expect_set, expect_set ? "new" : "old"));
    endtask

    // BURST read against the close of a burst with another L
    task automatic sweep_burst_trial(input int offset);
        logic [31:0] old_word;
        logic [31:0] new_word;
        logic [31:0] value;
        logic [31:0] after;
        logic [10:0] length;
        longint      reference;
        longint      target;
        int          done;

        sweep_control(32'd0);
        sweep_open(sweep_short_record);
        reg_read(ADDR_BURST, old_word);
        length   = record_length[sweep_short_record];
        new_word = {old_word[31:24] + 8'd1, 13'd0, length};
        if (old_word[10:0] == length)
            fail($sformatf("testbench sequencing: BURST %08h before a close already holds L = %0d", old_word, length));

        done        = bursts_done + 1;
        sweep_count = 0;
        north_lock();
        sweep_align(reference);
        target = reference + SWEEP_ACCESS_EDGE + offset;
        fork
            reg_transfer(1'b0, ADDR_BURST, 32'd0, 1'b1, value);
            sweep_close_at(sweep_short_record, target);
        join
        north_unlock();
        wait (west_queue.size() == 0 && !west_presenting);
        sweep_edge_check("closing sample", offset, reference, close_edge, target);

        // Whole word
        if (value == old_word) begin
            sweep_seen[SWEEP_BURST][0]++;
            if (sweep_first_burst_old > SWEEP_LAST)
                sweep_first_burst_old = offset;
            $display("Close sweep offset %0d: BURST read %08h, the old word", offset, value);
        end else if (value == new_word) begin
            sweep_seen[SWEEP_BURST][1]++;
            $display("Close sweep offset %0d: BURST read %08h, the new word", offset, value);
            if (sweep_first_burst_old <= SWEEP_LAST)
                fail($sformatf("close at offset %0d: BURST read the new word %08h after the old word at offset %0d",
                               offset, value, sweep_first_burst_old));
        end else begin
            fail($sformatf("close at offset %0d: BURST read %08h, which is neither the old word %08h nor the new word %08h",
                           offset, value, old_word, new_word));
        end

        reg_read(ADDR_BURST, after);
        if (after != new_word)
            fail($sformatf("close at offset %0d: BURST %08h after the close, expected %08h", offset, after, new_word));

        sweep_count = -1;
        wait_done(done);
    endtask

    // CONTROL write against a close
    task automatic sweep_write_trial(input int offset);
        logic [31:0] unused;
        logic [31:0] after;
        longint      reference;
        longint      target;
        int          done;
        int          count;
        bit          expect_taken;

        expect_taken = offset > sweep_first_old;
        sweep_control(32'd1);
        sweep_open(sweep_record);

        done           = bursts_done + 1;
        sweep_count    = expect_taken ? 0 : 1;
        out_hold       = 1'b1;
        soft_hold_last = 1'b1;
        north_lock();
        sweep_align(reference);
        target = reference + SWEEP_ACCESS_EDGE + offset;
        fork
            reg_transfer(1'b1, ADDR_CONTROL, 32'd0, 1'b1, unused);
            sweep_close_at(sweep_record, target);
        join
        north_unlock();
        wait (west_queue.size() == 0 && !west_presenting);
        sweep_edge_check("closing sample", offset, reference, close_edge, target);

        // C of the burst
        reg_read(ADDR_STATUS, after);
        count = int'(after[11:8]);
        $display("Close sweep offset %0d: the burst took C = %0d from a CONTROL write of 0 over 1", offset, count);
        if (count != sweep_count) begin
            if (expect_taken)
                fail($sformatf("CONTROL write at offset %0d: the burst took C = %0d, expected 0 as reads return the old STATUS from offset %0d",
                               offset, count, sweep_first_old));
            else
                fail($sformatf("CONTROL write at offset %0d: the burst took C = %0d, expected 1 as no read below this offset returned the old STATUS",
                               offset, count));
            if (count > 1) begin
                fail("close sweep cannot go on");
                finish_run();
            end
            stored_iterations = count;
            field_push(FIELD_ITERATIONS, count, 1'b0, 0);
        end
        sweep_seen[SWEEP_CONTROL][count == 0]++;
        if (count == 0 && offset < sweep_first_taken)
            sweep_first_taken = offset;

        if (count == 1)
            sweep_soft_trial(offset + SWEEP_SOFT_SHIFT);
        out_hold       = 1'b0;
        soft_hold_last = 1'b0;
        sweep_count    = -1;
        wait_done(done);
    endtask

    // IRQ_STATUS read against a short soft set
    task automatic sweep_soft_trial(input int offset);
        logic [31:0] value;
        longint      reference;
        longint      target;

        out_hold = 1'b0;
        wait (soft_feeding && soft_iteration == 1 && !soft_presenting
              && soft_index == record_soft_count[sweep_record][1] - 1);
        reg_write_word(ADDR_IRQ_STATUS, 32'hf);

        north_lock();
        sweep_align(reference);
        target = reference + SWEEP_ACCESS_EDGE + offset;
        fork
            reg_transfer(1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b1, value);
            begin
                sweep_before_edge(target);
                soft_hold_last = 1'b0;
            end
        join
        north_unlock();
        wait (soft_done[1]);
        sweep_edge_check("last soft symbol", offset, reference, soft_last_edge, target);

        $display("Close sweep offset %0d: IRQ_STATUS read %0h after a short soft set", offset, value[3:0]);
        sweep_seen[SWEEP_SOFT][value[IRQ_SOFT_ERROR]]++;
        if (!value[IRQ_SOFT_ERROR] && offset < sweep_first_soft_clear)
            sweep_first_soft_clear = offset;
        sweep_soft_offsets.push_back(offset);
        sweep_soft_values.push_back(value);
    endtask

    // Offset k places each event k clk_core cycles after the access edge.
    // The write trial comes first, so that the read trial at an offset where
    // the write is kept follows a burst with C = 1 and every STATUS field
    // changes at the close. The BURST trial closes a shorter burst taken from
    // the reset case, so that L changes at its close as well.
    task automatic sweep_close();
        logic [31:0] word;
        bit          expect_set;

        sweep_record = sweep_find_record();
        if (sweep_record < 0) begin
            fail("the case holds no record for the close sweep");
            return;
        end
        if (!load_case("reset", 1'b1))
            return;
        sweep_short_record = sweep_find_short_record();
        if (sweep_short_record < 0) begin
            fail("the reset case holds no shorter record for the close sweep");
            return;
        end
        word             = sample_word(sweep_record, 1);
        sweep_stray_word = {word[31:26], 2'b00, word[23:0]};
        sweep_first_old          = SWEEP_LAST + 1;
        sweep_first_burst_old    = SWEEP_LAST + 1;
        sweep_first_taken        = SWEEP_LAST + 1;
        sweep_first_sample_clear = SWEEP_LAST + 1;
        sweep_first_soft_clear   = SWEEP_LAST + SWEEP_SOFT_SHIFT + 1;
        for (int kind = 0; kind < SWEEP_CHECKS; kind++) begin
            sweep_seen[kind][0] = 0;
            sweep_seen[kind][1] = 0;
        end
        sweep_soft_offsets.delete();
        sweep_soft_values.delete();

        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
            sweep_write_trial(offset);
            sweep_read_trial(offset);
            sweep_stray_trial(offset);
            sweep_burst_trial(offset);
        end
        sweep_control(32'd1);

        // Soft phases run ahead of the reads, so they are judged here
        for (int n = 0; n < sweep_soft_offsets.size(); n++) begin
            expect_set = sweep_soft_offsets[n] < sweep_first_old;
            if (sweep_soft_values[n][IRQ_SOFT_ERROR] != expect_set)
                fail($sformatf("last soft symbol at offset %0d: IRQ_STATUS read %08h, SOFT_ERROR expected %0d as a close there reads %s",
                               sweep_soft_offsets[n], sweep_soft_values[n], expect_set, expect_set ? "new" : "old"));
        end

        $display("Close sweep: STATUS old from offset %0d, BURST old from %0d, CONTROL taken from %0d, SAMPLE_ERROR clear from %0d, SOFT_ERROR clear from %0d",
                 sweep_first_old, sweep_first_burst_old, sweep_first_taken, sweep_first_sample_clear, sweep_first_soft_clear);
        if (sweep_seen[SWEEP_STATUS][0] == 0 || sweep_seen[SWEEP_STATUS][1] == 0)
            fail("the close sweep did not read both the old and the new STATUS");
        if (sweep_seen[SWEEP_BURST][0] == 0 || sweep_seen[SWEEP_BURST][1] == 0)
            fail("the close sweep did not read both the old and the new BURST");
        if (sweep_seen[SWEEP_CONTROL][0] == 0 || sweep_seen[SWEEP_CONTROL][1] == 0)
            fail("the close sweep did not see a CONTROL write both kept and taken");
        if (sweep_seen[SWEEP_SAMPLE][0] == 0 || sweep_seen[SWEEP_SAMPLE][1] == 0)
            fail("the close sweep did not read SAMPLE_ERROR both clear and set");
        if (sweep_seen[SWEEP_SOFT][0] == 0 || sweep_seen[SWEEP_SOFT][1] == 0)
            fail("the close sweep did not read SOFT_ERROR both clear and set");
        if (sweep_first_burst_old != sweep_first_old)
            fail($sformatf("BURST old from offset %0d, expected the STATUS switch at %0d",
                           sweep_first_burst_old, sweep_first_old));
        if (sweep_first_taken != sweep_first_old + 1)
            fail($sformatf("CONTROL taken from offset %0d, expected one offset after the STATUS switch at %0d",
                           sweep_first_taken, sweep_first_old));
        if (sweep_first_sample_clear != sweep_first_old || sweep_first_soft_clear != sweep_first_old)
            fail($sformatf("SAMPLE_ERROR and SOFT_ERROR clear from offsets %0d and %0d, expected the STATUS switch at %0d",
                           sweep_first_sample_clear, sweep_first_soft_clear, sweep_first_old));
    endtask

    // ========================================================================
    // Runs
    // ========================================================================
    task automatic run_workload();
        realtime idle_start;
        realtime idle_end;

        busy_burst = 2;
        reg_write_word(ADDR_IRQ_ENABLE, 32'hf);
        poll_clears = 1'b1;
        poll_mode   = POLL_ROTATION;
        run_records(0, record_count);
        poll_stop();

        #1000;
        idle_start = $realtime;
        #22000;
        idle_end = $realtime;

        if (iteration_cycles_count == 0)
            fail("the workload case holds no full 1,024-sample iteration");
        $display("FIGURE iteration_cycles %0d", iteration_cycles_max);
        $display("FIGURE busy_start_ns %0.1f", busy_start_ns);
        $display("FIGURE busy_end_ns %0.1f", busy_end_ns);
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", idle_end);
    endtask

    task automatic run_plain();
        register_sweep();
        reg_write_word(ADDR_IRQ_ENABLE, 32'hf);
        poll_clears = 1'b1;
        poll_mode   = POLL_ROTATION;
        run_records(0, record_count);
        poll_stop();
    endtask

    task automatic run_errors();
        logic [31:0] value;
        int          sample_error_reads;
        int          soft_error_reads;

        sample_error_reads = 0;
        soft_error_reads   = 0;
        register_sweep();
        reg_write_word(ADDR_IRQ_ENABLE, 32'hc);
        poll_clears = 1'b0;
        poll_mode   = POLL_ROTATION;
        for (int record = 0; record < record_count; record++) begin
            run_records(record, 1);
            repeat (SETTLE_CYCLES + 4)
                @(negedge clk_core);
            reg_read(ADDR_IRQ_STATUS, value);
            if (value[IRQ_SAMPLE_ERROR])
                sample_error_reads++;
            if (value[IRQ_SOFT_ERROR])
                soft_error_reads++;
            reg_write_word(ADDR_IRQ_STATUS, 32'hf);
            reg_read(ADDR_IRQ_STATUS, value);
        end
        poll_stop();

        $display("Errors: %0d stray, %0d restart, %0d overlong, %0d short soft sets, %0d long soft sets",
                 stray_errors, restart_errors, overlong_errors, short_soft_sets, long_soft_sets);
        if (stray_errors == 0 || restart_errors == 0 || overlong_errors == 0 || short_soft_sets == 0 || long_soft_sets == 0)
            fail("the errors case does not cover every error kind");
        if (sample_error_reads == 0 || soft_error_reads == 0)
            fail("SAMPLE_ERROR or SOFT_ERROR never read as set");

        sweep_close();
    endtask

    task automatic run_straddle();
        reg_write_word(ADDR_IRQ_ENABLE, 32'h3);
        poll_clears = 1'b1;
        poll_mode   = POLL_PAIRS;
        fork
            run_records(0, record_count);
            begin
                // CONTROL rewritten while burst 1 iterates
                wait (bursts_closed == 1 && soft_done[1]);
                reg_write_word(ADDR_CONTROL, 32'd15);
                wait (bursts_closed == 1 && output_started[2]);
                reg_write_word(ADDR_CONTROL, record_iterations[1]);
            end
        join
        poll_stop();

        $display("Straddle: %0d pairs, %0d straddle an iteration end, %0d a burst end",
                 pairs_checked, straddles_iteration, straddles_burst);
        if (straddles_iteration == 0)
            fail("no FREQ and PHASE pair straddled the end of an iteration");
        if (straddles_burst == 0)
            fail("no FREQ and PHASE pair straddled the end of a burst");
    endtask

    task automatic run_reset_core();
        int target;

        reg_write_word(ADDR_IRQ_ENABLE, 32'hf);
        poll_clears = 1'b1;
        poll_mode   = POLL_ROTATION;
        run_records(0, 1);

        // Mid intake
        poll_stop();
        start_record(1);
        wait (open_count >= 10);
        target = bursts_done + 1;
        core_reset_in_traffic(2, "during burst intake");
        poll_mode = POLL_ROTATION;
        wait_done(target);

        // Mid soft phase
        poll_stop();
        start_record(3);
        wait (burst_stored && output_iteration == 1 && feed_count >= 10);
        target = bursts_done + 1;
        core_reset_in_traffic(0, "during a soft phase");
        poll_mode = POLL_ROTATION;
        wait_done(target);

        // Mid output
        poll_stop();
        start_record(1);
        wait (burst_stored && output_iteration == 1 && output_beat >= 5);
        target = bursts_done + 1;
        core_reset_in_traffic(2, "during an output pass");
        poll_mode = POLL_ROTATION;
        wait_done(target);

        // Every core cycle of a register transfer
        poll_stop();
        measure_transfer();
        sweep_core_reset();
        run_records(3, 1);
    endtask

    task automatic run_reset_reg();
        int target;

        reg_write_word(ADDR_IRQ_ENABLE, 32'hf);
        poll_clears = 1'b1;
        poll_mode   = POLL_ROTATION;

        // Register resets while a burst runs
        target = bursts_done + 1;
        start_record(0);
        wait (open_count >= 4);
        reg_reset_in_traffic("during burst intake");
        wait (!burst_stored || feed_iteration > 1 || feed_count >= 4);
        reg_reset_in_traffic("during a soft phase");
        wait (!burst_stored || output_iteration > 1 || (output_iteration == 1 && output_beat >= 3));
        reg_reset_in_traffic("during an output pass");
        wait_done(target);
        run_records(1, 1);

        // Every register cycle of a transfer
        poll_stop();
        measure_transfer();
        sweep_reg_reset(1'b0);
        poll_mode = POLL_ROTATION;
        run_records(2, 1);
        poll_stop();
    endtask

    task automatic run_reset_both();
        int          target;
        int          record;
        int          anchor;
        logic [31:0] value;
        bit          own_read;

        reg_write_word(ADDR_IRQ_ENABLE, 32'hf);
        poll_clears = 1'b1;
        poll_mode   = POLL_ROTATION;
        for (int round = 0; round < 4; round++) begin
            // Random state
            record = $urandom_range(0, record_count - 1);
            anchor = $urandom_range(0, 4);
            start_record(record);
            case (anchor)
                1: wait (burst_stored && output_started[0]);
                2: wait (burst_stored && feed_count > 0);
                3: wait (burst_stored && soft_done[1]);
                4: wait (burst_stored && output_started[1]);
                default: wait (samples_accepted > 0);
            endcase
            #($urandom_range(0, 8000));
            @(posedge clk_reg);
            #1;

            // Both resets, then every port in the first cycle after
            $display("Both resets, round %0d (record %0d, anchor %0d)", round, record, anchor);
            own_read = !reg_req && !north_locked;
            if (own_read)
                north_locked = 1'b1;
            rst_reg_n = 1'b0;
            core_reset_assert();
            record = $urandom_range(0, record_count - 1);
            target = bursts_done + 1;
            #(RESET_NS);
            core_reset_release(record);
            rst_reg_n = 1'b1;
            if (own_read) begin
                reg_transfer(1'b0, ADDR_BURST, 32'd0, 1'b1, value);
                north_unlock();
            end
            wait_done(target);
        end

        // Every register cycle of a transfer
        poll_stop();
        measure_transfer();
        sweep_reg_reset(1'b1);
        poll_mode = POLL_ROTATION;
        run_records(0, 1);
        poll_stop();
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        // Inputs before any clock edge
        rst_core_n    = 1'b0;
        rst_reg_n     = 1'b0;
        test_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = 16'd0;
        smp_valid     = 1'b0;
        smp_i         = 12'd0;
        smp_q         = 12'd0;
        smp_first     = 1'b0;
        smp_last      = 1'b0;
        dec_in_valid  = 1'b0;
        dec_in_i      = 8'd0;
        dec_in_q      = 8'd0;
        dec_in_last   = 1'b0;
        dec_out_ready = 1'b0;
        reg_req       = 1'b0;
        reg_write     = 1'b0;
        reg_addr      = 12'd0;
        reg_wdata     = 32'd0;

        // Bench state
        core_resetting = 1'b1;
        core_reset_time = 0.0;
        core_state_start();
        for (int field = 0; field < FIELDS; field++)
            field_start(field, field == FIELD_CONTROL ? 32'd1 : 32'd0);
        irq_read_active = 1'b0;
        irq_start();
        out_ready             = 1'b1;
        bursts_closed         = 0;
        bursts_done           = 0;
        samples_accepted      = 0;
        beats_accepted        = 0;
        soft_accepted_total   = 0;
        reads_done            = 0;
        writes_done           = 0;
        stray_errors          = 0;
        restart_errors        = 0;
        overlong_errors       = 0;
        short_soft_sets       = 0;
        long_soft_sets        = 0;
        last_activity_edge    = 0;
        iteration_cycles_max  = 0;
        iteration_cycles_count = 0;
        busy_burst            = -1;
        busy_start_ns         = 0.0;
        busy_end_ns           = 0.0;
        pairs_checked         = 0;
        straddles_iteration   = 0;
        straddles_burst       = 0;
        pair_straddled        = 1'b0;
        last_soft_ns          = 0.0;
        last_attempt_ns       = 0.0;
        last_ack_ns           = 0.0;
        reg_attempts          = 0;
        north_address         = 12'd0;
        transfer_core_cycles  = 0;
        transfer_reg_cycles   = 0;

        // Plusargs
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        case_name = test_name;
        if (test_name == "backpressure")
            case_name = "lengths";
        if (test_name == "reset_core" || test_name == "reset_reg" || test_name == "reset_both")
            case_name = "reset";
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("test_mode=%d", test_mode_pin));
        test_mode = test_mode_pin[0];
        stalls = test_name == "backpressure" || test_name == "reset_both";
        void'($urandom(seed));
        $display("Run test=%s case=%s seed=%0d test_mode=%0d period %0.3f ns", test_name, case_name, seed, test_mode, period_ns);

        if (!load_case(case_name, 1'b0))
            finish_run();

        clocks_on    = 1'b1;
        bench_active = 1'b1;
        power_up();

        case (test_name)
            "workload":     run_workload();
            "backpressure": run_plain();
            "lengths":      run_plain();
            "edges":        run_plain();
            "zero_soft":    run_plain();
            "errors":       run_errors();
            "straddle":     run_straddle();
            "reset_core":   run_reset_core();
            "reset_reg":    run_reset_reg();
            "reset_both":   run_reset_both();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        repeat (8)
            @(negedge clk_reg);
        finish_run();
    end

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin
        wait (clocks_on);
        #(RUN_LIMIT_NS);
        fail($sformatf("watchdog: run still going after %0.0f ns", RUN_LIMIT_NS));
        finish_run();
    end

endmodule
