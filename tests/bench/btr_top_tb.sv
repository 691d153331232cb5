// ============================================================================
// btr_top_tb.sv  Self-checking testbench of the engine top
// ============================================================================

`timescale 1ns/1ps
`include "btr_config.vh"

module btr_top_tb;

    localparam integer R      = `BTR_ROWS_PER_PASS;
    localparam integer PASSES = 96 / R;
    localparam integer GW     = R * 34;

    // Register map
    localparam logic [11:0] ID           = 12'h000;
    localparam logic [11:0] CTRL         = 12'h004;
    localparam logic [11:0] CMD          = 12'h008;
    localparam logic [11:0] STATUS       = 12'h00C;
    localparam logic [11:0] IRQ_STATUS   = 12'h010;
    localparam logic [11:0] IRQ_ENABLE   = 12'h014;
    localparam logic [11:0] SEED         = 12'h018;
    localparam logic [11:0] TIMEOUT      = 12'h01C;
    localparam logic [11:0] MAP_HOLD     = 12'h020;
    localparam logic [11:0] MAP_READ     = 12'h024;
    localparam logic [11:0] MAP_DATA_LO  = 12'h028;
    localparam logic [11:0] MAP_DATA_HI  = 12'h02C;
    localparam logic [11:0] UNREPAIRABLE = 12'h030;
    localparam logic [11:0] RMAP_BASE    = 12'h040;

    // Run results in STATUS
    localparam int RESULT_NONE    = 0;
    localparam int RESULT_OK      = 1;
    localparam int RESULT_POWER   = 2;
    localparam int RESULT_TIMEOUT = 3;
    localparam int RESULT_SOF     = 4;

    // Repair words of the maps built in place
    localparam logic [46:0] UNREPAIRABLE_WORD = 47'h4000_0000_0000;
    localparam logic [46:0] COLUMN_26_WORD    = 47'h00_698c_a0a0af;
    localparam int          COLUMN_26_ROWS [5] = '{5, 29, 61, 83, 95};
    localparam int          SPARE_FLAG_ROWS [5] = '{3, 17, 30, 52, 66};

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real period_ns = 0.66667;
    real pclk_period_ns = 4.0;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // The APB clock starts at an odd offset so its edges walk across the core clock
    initial begin
        #1.237;
        forever begin
            #(pclk_period_ns / 2.0);
            pclk = ~pclk;
        end
    end

    // ------------------------------------------------------------------------
    // DUT
    // ------------------------------------------------------------------------

    logic              rst_n = 1'b0;
    logic              presetn = 1'b0;
    logic              bt_power_good = 1'b1;
    logic              test_mode = 1'b0;
    logic [8*GW-1:0]   cap_data = '0;
    logic [7:0]        cap_valid = '0;
    logic              psel = 1'b0;
    logic              penable = 1'b0;
    logic              pwrite = 1'b0;
    logic [11:0]       paddr = '0;
    logic [31:0]       pwdata = '0;
    wire  [35:0]       scan_out;
    wire  [255:0]      seed;
    wire  [7:0]        seed_valid;
    wire  [2:0]        seed_pass;
    wire  [8*47-1:0]   rmap;
    wire  [7:0]        rmap_valid;
    wire               sof;
    wire  [31:0]       prdata;
    wire               pready;
    wire               pslverr;
    wire               irq;

    btr_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .bt_power_good (bt_power_good),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (36'h0),
        .scan_out      (scan_out),
        .cap_data      (cap_data),
        .cap_valid     (cap_valid),
        .seed          (seed),
        .seed_valid    (seed_valid),
        .seed_pass     (seed_pass),
        .rmap          (rmap),
        .rmap_valid    (rmap_valid),
        .sof           (sof),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int errors = 0;
    longint cycle = 0;

    // The count moves on the rising edge, so every falling-edge process
    // reads one value whatever order they run in
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // APB transfers are stamped with the count as of the last falling edge.
    // A transfer's setup edge and the pclk edge that raises its request are
    // 2 ns apart, within 2 ps of three clk periods, so a stamp taken against
    // the rising clk edge that captures the request could slip by a cycle
    // inside one timed burst while the capture does not.
    longint fall_cycle = 0;

    always @(negedge clk) begin
        fall_cycle <= cycle;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 30) begin
            $display("ERROR at cycle %0d: %s", cycle, text);
        end
    endtask

    task automatic wait_cycles(input int n);
        repeat (n) @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    localparam int SLOTS = 256;

    logic [33:0] case_map   [SLOTS][768];
    logic [63:0] case_fault [SLOTS][768];
    logic [46:0] case_rmap  [SLOTS][8];
    string       case_name  [SLOTS];

    // Allocation time from the model: group g at W = 0, then A at W = 0 and
    // A with W = 96 in every group that reads a row
    localparam int ALLOC_A       = 8;
    localparam int ALLOC_A_DENSE = 9;

    logic [15:0] case_alloc [SLOTS][10];

    logic [33:0] file_map   [0:767];
    logic [63:0] file_fault [0:767];
    logic [46:0] file_rmap  [0:7];
    logic [15:0] file_alloc [0:9];

    task automatic load_case(input int slot, input string name);
        string base = {"tests/cases/", name};
        int fd;

        $readmemh({base, ".map.hex"}, file_map);
        $readmemh({base, ".rmap.hex"}, file_rmap);
        for (int i = 0; i < 10; i++) begin
            file_alloc[i] = 'x;
        end
        $readmemh({base, ".alloc.hex"}, file_alloc);
        fd = $fopen({base, ".fault.hex"}, "r");
        if (fd != 0) begin
            $fclose(fd);
            $readmemh({base, ".fault.hex"}, file_fault);
        end else begin
            for (int i = 0; i < 768; i++) begin
                file_fault[i] = '1;
            end
        end
        for (int i = 0; i < 768; i++) begin
            case_map[slot][i] = file_map[i];
            case_fault[slot][i] = file_fault[i];
            if ($isunknown(file_map[i]) || $isunknown(file_fault[i])) begin
                fail($sformatf("case %s line %0d unreadable", name, i));
            end
        end
        for (int g = 0; g < 8; g++) begin
            case_rmap[slot][g] = file_rmap[g];
            if ($isunknown(file_rmap[g])) begin
                fail($sformatf("case %s repair word %0d unreadable", name, g));
            end
        end
        for (int i = 0; i < 10; i++) begin
            case_alloc[slot][i] = file_alloc[i];
            if ($isunknown(file_alloc[i])) begin
                fail($sformatf("case %s allocation time line %0d unreadable", name, i));
            end
        end
        case_name[slot] = name;
    endtask

    // Probe maps come as one sparse file: a line per failing row, or per column
    // with five fails or more, and eight repair words per case
    localparam int PROBE_LINES = 32768;

    logic [127:0] probe_line [0:PROBE_LINES-1];
    logic [46:0]  probe_rmap [0:8*SLOTS-1];

    task automatic load_probes(output int count);
        int slot;
        int group;
        int index;

        $readmemh("tests/cases/probes.fail.hex", probe_line);
        $readmemh("tests/cases/probes.rmap.hex", probe_rmap);
        count = 0;
        for (int s = 0; s < SLOTS; s++) begin
            for (int i = 0; i < 768; i++) begin
                case_map[s][i] = '0;
                case_fault[s][i] = '1;
            end
        end
        for (int i = 0; i < PROBE_LINES; i++) begin
            if ($isunknown(probe_line[i]) || probe_line[i] === '1) begin
                break;
            end
            slot = int'(probe_line[i][127:116]);
            group = int'(probe_line[i][115:112]);
            index = int'(probe_line[i][107:100]);
            if (slot >= SLOTS || group > 7) begin
                fail($sformatf("probe line %0d out of range", i));
                break;
            end
            if (probe_line[i][108]) begin
                for (int row = 0; row < 96; row++) begin
                    case_map[slot][group*96 + row][index] |= probe_line[i][row];
                end
            end else begin
                case_map[slot][group*96 + index] |= probe_line[i][33:0];
            end
            if (slot + 1 > count) begin
                count = slot + 1;
            end
        end
        for (int s = 0; s < count; s++) begin
            case_name[s] = $sformatf("probe %0d", s);
            for (int g = 0; g < 8; g++) begin
                case_rmap[s][g] = probe_rmap[8*s + g];
                if ($isunknown(probe_rmap[8*s + g])) begin
                    fail($sformatf("probe %0d repair word %0d unreadable", s, g));
                end
            end
        end
        if (count == 0) begin
            fail("no probe cases");
        end
    endtask

    // ------------------------------------------------------------------------
    // Bond interface model
    // ------------------------------------------------------------------------

    int unsigned bit_index [GW];

    initial begin
        for (int r = 0; r < R; r++) begin
            for (int c = 0; c < 34; c++) begin
                bit_index[r*34 + c] = (7*r + c) % 31;
            end
        end
    end

    function automatic logic [30:0] lfsr_next(input logic [30:0] l);
        return {l[29:0], l[30] ^ l[27]};
    endfunction

    function automatic logic [31:0] expected_seed(input logic [31:0] base, input int pass, input int group);
        return {base[31], base[30:0] ^ {1'b0, pass[2:0], group[2:0], 24'h000000}};
    endfunction

    // Outputs are judged only once the first reset has acted
    logic monitors_on = 1'b0;

    // Settings of the model, set by the tests
    int          gap_percent = 0;
    int          delay_max = 0;
    int          mute_group = -1;
    int          short_group = -1;
    int          case_plan [256];
    int          plan_length = 1;
    int          last_pass_delay = 0;
    int          first_pass_delay = 0;
    logic [31:0] seed_base = 32'h0;
    logic        seed_free = 1'b0;
    logic        send_after_sof = 1'b0;

    // One slow group: a gap of gap_cycles before each of its words, in pass
    // gap_pass or in every pass (-1). With hold_last_word its 64th word of
    // that pass waits for cycle last_word_at, set by the test (-1 holds it).
    int          gap_group = -1;
    int          gap_cycles = 0;
    int          gap_pass = -1;
    logic        hold_last_word = 1'b0;
    longint      last_word_at = -1;

    // Observations
    int          runs_started = 0;
    int          passes_issued = 0;
    int          last_pass = -1;
    longint      last_issue_cycle = 0;
    longint      run_first_capture [$];
    longint      pass_last_word [$];
    realtime     pass_last_word_ns [$];
    longint      first_fail_cycle = -1;
    longint      sof_rise_cycle = -1;
    logic        sof_was_high = 1'b0;
    int          seed_errors = 0;
    int          pass_seed_errors = 0;

    // Per run of the current sequence
    logic [31:0] run_base_seen [$];
    longint      run_issue_cycle [$];
    longint      run_final_word [$];

    // The last word of each group before the first issue of a run, and
    // whether it failed
    longint      prior_word_cycle [8];
    logic        prior_word_failed [8];

    // First cycle with sof high from the first issue of a run, while watched
    logic        sof_watch = 1'b0;
    longint      sof_watch_from = -1;
    longint      sof_high_cycle = -1;

    // Per-group pass state
    logic        active [8];
    int          pass_of [8];
    int          slot_of [8];
    logic [30:0] lfsr [8];
    logic        toggle [8];
    int          word_number [8];
    longint      start_at [8];
    int          gap_of [8];
    logic        hold_of [8] = '{default: 1'b0};
    longint      word_cycle [8] = '{default: -1};
    logic        word_failed [8] = '{default: 1'b0};
    longint      pass_first_capture = -1;
    logic        first_capture_pending = 1'b0;

    function automatic logic [GW-1:0] group_word(input int g);
        logic [GW-1:0] word;
        logic flip = toggle[g] & word_number[g][0];
        int line;

        for (int b = 0; b < GW; b++) begin
            word[b] = lfsr[g][bit_index[b]] ^ flip;
        end
        for (int r = 0; r < R; r++) begin
            line = g*96 + pass_of[g]*R + r;
            if (case_fault[slot_of[g]][line][word_number[g]]) begin
                word[r*34 +: 34] ^= case_map[slot_of[g]][line];
            end
        end
        return word;
    endfunction

    function automatic logic word_fails(input int g);
        int line;
        for (int r = 0; r < R; r++) begin
            line = g*96 + pass_of[g]*R + r;
            if (case_fault[slot_of[g]][line][word_number[g]] && case_map[slot_of[g]][line] != 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Sample on the falling edge and drive the capture pins for the next rising edge
    always @(negedge clk) begin
        int limit;
        logic seed_seen;
        logic any_word;
        logic [31:0] base_seen;
        logic [31:0] base_expected;

        seed_seen = 1'b0;
        any_word = 1'b0;

        if (seed_valid !== 8'h00 && rst_n === 1'b1) begin
            seed_seen = 1'b1;
            if (seed_valid !== 8'hFF) begin
                fail($sformatf("seed_valid %h, expected all groups", seed_valid));
            end
            if (seed_pass == 0) begin
                runs_started++;
                first_capture_pending = 1'b1;
            end else if (int'(seed_pass) != last_pass + 1) begin
                fail($sformatf("pass %0d issued after pass %0d", seed_pass, last_pass));
            end
            if (seed_pass >= PASSES) begin
                fail($sformatf("seed_pass %0d out of range", seed_pass));
            end
            last_pass = seed_pass;
            last_issue_cycle = cycle;
            passes_issued++;

            // Every pass of a run carries the base seed of its first
            base_seen = expected_seed(seed[31:0], seed_pass, 0);
            if (seed_pass == 0) begin
                run_base_seen.push_back(base_seen);
                run_issue_cycle.push_back(cycle);
            end else if (run_base_seen.size() > 0 && base_seen !== run_base_seen[run_base_seen.size() - 1]) begin
                pass_seed_errors++;
                fail($sformatf("pass %0d carries base seed %h, pass 0 of the run carried %h", seed_pass, base_seen,
                               run_base_seen[run_base_seen.size() - 1]));
            end
            if (seed_pass == PASSES - 1) begin
                run_final_word.push_back(-1);
            end
            if (seed_pass == 0) begin
                for (int g = 0; g < 8; g++) begin
                    prior_word_cycle[g] = word_cycle[g];
                    prior_word_failed[g] = word_failed[g];
                end
                sof_watch_from = sof_watch ? cycle : -1;
            end
            base_expected = seed_free ? base_seen : seed_base;

            for (int g = 0; g < 8; g++) begin
                if (seed[32*g +: 32] !== expected_seed(base_expected, seed_pass, g)) begin
                    seed_errors++;
                    if (seed_errors <= 4) begin
                        fail($sformatf("group %0d pass %0d seed %h, expected %h", g, seed_pass,
                                       seed[32*g +: 32], expected_seed(base_expected, seed_pass, g)));
                    end
                end
                active[g] = (g != mute_group);
                pass_of[g] = seed_pass % PASSES;
                slot_of[g] = case_plan[(runs_started < 1) ? 0 : (runs_started - 1 < plan_length) ? runs_started - 1 : plan_length - 1];
                lfsr[g] = (seed[32*g +: 31] == 31'h0) ? 31'h1 : seed[32*g +: 31];
                toggle[g] = seed[32*g + 31];
                word_number[g] = 0;
                start_at[g] = cycle + 1 + $urandom_range(0, delay_max);
                if (seed_pass == PASSES - 1) begin
                    start_at[g] += last_pass_delay;
                end
                if (seed_pass == 0) begin
                    start_at[g] += first_pass_delay;
                end
                gap_of[g] = (g == gap_group && (gap_pass < 0 || seed_pass == gap_pass)) ? gap_cycles : 0;
                hold_of[g] = (g == gap_group && (gap_pass < 0 || seed_pass == gap_pass)) && hold_last_word;
                start_at[g] += gap_of[g];
            end
        end

        if (sof_watch_from >= 0 && sof === 1'b1 && sof_high_cycle < 0) begin
            sof_high_cycle = cycle;
        end

        if (monitors_on && sof === 1'b1 && !sof_was_high && sof_rise_cycle < 0) begin
            sof_rise_cycle = cycle;
        end

        // Stop sending once stop-on-fail is raised
        if (monitors_on && sof === 1'b1 && !seed_seen && !send_after_sof) begin
            for (int g = 0; g < 8; g++) begin
                active[g] = 1'b0;
            end
        end

        for (int g = 0; g < 8; g++) begin
            limit = (g == short_group) ? 63 : 64;
            if (active[g] && cycle >= start_at[g] && word_number[g] < limit &&
                !(hold_of[g] && word_number[g] == limit - 1 && (last_word_at < 0 || cycle < last_word_at)) &&
                (gap_percent == 0 || $urandom_range(0, 99) >= gap_percent)) begin
                cap_valid[g] = 1'b1;
                cap_data[g*GW +: GW] = group_word(g);
                word_cycle[g] = cycle;
                word_failed[g] = word_fails(g);
                if (first_fail_cycle < 0 && word_failed[g]) begin
                    first_fail_cycle = cycle;
                end
                if (gap_of[g] > 0) begin
                    start_at[g] = cycle + 1 + gap_of[g];
                end
                any_word = 1'b1;
                if (!toggle[g]) begin
                    lfsr[g] = lfsr_next(lfsr[g]);
                end
                word_number[g]++;
                if (word_number[g] == limit) begin
                    active[g] = 1'b0;
                    if (g == 0) begin
                        pass_last_word.push_back(cycle);
                        pass_last_word_ns.push_back($realtime);
                    end
                    if (pass_of[g] == PASSES - 1 && run_final_word.size() > 0 &&
                        cycle > run_final_word[run_final_word.size() - 1]) begin
                        run_final_word[run_final_word.size() - 1] = cycle;
                    end
                end
            end else begin
                cap_valid[g] = 1'b0;
                cap_data[g*GW +: GW] = {GW{cycle[0]}};
            end
        end

        sof_was_high = (sof === 1'b1);

        if (any_word && first_capture_pending) begin
            run_first_capture.push_back(cycle);
            first_capture_pending = 1'b0;
        end
    end

    // No transfer completes while presetn is low
    realtime presetn_fell_ns = 0.0;
    int      pready_in_reset = 0;

    always @(negedge presetn) begin
        presetn_fell_ns = $realtime;
    end

    always @(posedge pclk or negedge pclk or negedge clk) begin
        if (monitors_on && presetn === 1'b0 && $realtime > presetn_fell_ns && pready !== 1'b0) begin
            pready_in_reset++;
            if (pready_in_reset <= 4) begin
                fail($sformatf("pready %b %0.2f ns into an APB reset", pready, $realtime - presetn_fell_ns));
            end
        end
    end

    // APB outputs at reset values once presetn has been low for 4 pclk edges
    int apb_reset_edges = 0;
    int apb_outputs_in_reset = 0;

    always @(posedge pclk) begin
        if (presetn === 1'b0) begin
            apb_reset_edges++;
        end else begin
            apb_reset_edges = 0;
        end
    end

    always @(negedge clk) begin
        if (monitors_on && presetn === 1'b0 && apb_reset_edges >= 4 && (prdata !== 32'h0 || pslverr !== 1'b0)) begin
            apb_outputs_in_reset++;
            if (apb_outputs_in_reset <= 4) begin
                fail($sformatf("prdata %h pslverr %b after %0d pclk edges of an APB reset", prdata, pslverr,
                               apb_reset_edges));
            end
        end
    end

    // Core outputs settle within 4 clk edges of rst_n falling
    localparam int CORE_RESET_EDGES = 3;

    int core_reset_edges = 0;
    int core_reset_latest = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
    end

    always @(negedge clk) begin
        if (monitors_on && rst_n === 1'b0 &&
            (seed_valid !== 8'h00 || rmap_valid !== 8'h00 || rmap !== '0 || sof !== 1'b0 || irq !== 1'b0)) begin
            if (core_reset_edges > core_reset_latest) begin
                core_reset_latest = core_reset_edges;
            end
            if (core_reset_edges >= CORE_RESET_EDGES) begin
                fail($sformatf("core outputs not at reset values %0d clk edges into a core reset", core_reset_edges));
            end
        end
    end

    task automatic quiet_interface();
        for (int g = 0; g < 8; g++) begin
            active[g] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Repair map monitor
    // ------------------------------------------------------------------------

    logic [8*47-1:0] rmap_seen = '0;
    logic [8*47-1:0] rmap_log [$];
    longint          rmap_log_cycle [$];
    realtime         rmap_log_ns [$];
    logic            irq_seen = 1'b0;
    logic            irq_was = 1'b0;
    longint          irq_rise_cycle = -1;
    longint          irq_fall_cycle = -1;
    logic            rmap_valid_was = 1'b0;

    // An update shows as a change of the words or as rmap_valid rising
    always @(negedge clk) begin
        if (monitors_on && irq === 1'b1) begin
            irq_seen = 1'b1;
        end
        if (monitors_on && irq === 1'b1 && irq_was !== 1'b1) begin
            irq_rise_cycle = cycle;
        end
        if (monitors_on && irq === 1'b0 && irq_was === 1'b1) begin
            irq_fall_cycle = cycle;
        end
        irq_was = irq;
        if (!monitors_on) begin
            rmap_seen = '0;
        end else if (rmap_valid === 8'hFF && (rmap !== rmap_seen || !rmap_valid_was)) begin
            rmap_seen = rmap;
            rmap_log.push_back(rmap);
            rmap_log_cycle.push_back(cycle);
            rmap_log_ns.push_back($realtime);
        end else if (rmap_valid === 8'h00 && rmap !== '0) begin
            fail("rmap not 0 while rmap_valid is 0");
        end else if (rmap_valid !== 8'hFF && rmap_valid !== 8'h00) begin
            fail($sformatf("rmap_valid %h", rmap_valid));
        end
        if (rmap_valid === 8'h00) begin
            rmap_seen = '0;
        end
        rmap_valid_was = monitors_on && rmap_valid === 8'hFF;
    end

    function automatic logic [8*47-1:0] case_rmap_word(input int slot);
        logic [8*47-1:0] word;
        for (int g = 0; g < 8; g++) begin
            word[47*g +: 47] = case_rmap[slot][g];
        end
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    logic apb_dropped = 1'b0;
    longint apb_setup_cycle = 0;

    // Wait states of each transfer as the access latency gives them: the
    // acknowledge rises on the eighth clk edge after the pclk edge that
    // samples penable, and pready on the third pclk edge after that. This is
    // 5 while the pclk period lies between 4 and 7 clk periods. The clocks
    // are taken as simulated, since the delays are rounded to 1 ps.
    int      apb_waits = 0;
    int      apb_waits_expected = 0;
    int      apb_waits_min = 1000;
    int      apb_waits_max = 0;
    int      apb_waits_wrong = 0;
    logic    apb_settled = 1'b0;
    realtime clk_rise_ns = -1.0;
    realtime clk_period_seen_ns = 0.0;
    realtime pclk_rise_ns = -1.0;
    realtime pclk_period_seen_ns = 0.0;

    always @(posedge clk) begin
        if (clk_rise_ns >= 0.0) begin
            clk_period_seen_ns = $realtime - clk_rise_ns;
        end
        clk_rise_ns = $realtime;
    end

    function automatic int predicted_waits();
        realtime acknowledge = clk_rise_ns;
        if (clk_period_seen_ns <= 0.0 || pclk_period_seen_ns <= 0.0) begin
            return -1;
        end
        while (acknowledge <= $realtime + 0.0001) begin
            acknowledge += clk_period_seen_ns;
        end
        acknowledge += 7 * clk_period_seen_ns;
        return int'($floor((acknowledge - $realtime) / pclk_period_seen_ns)) + 1 + 3;
    endfunction

    // A transfer is judged when no reset edge came since the last one that
    // completed normally
    always @(negedge rst_n or posedge rst_n or negedge presetn or posedge presetn) begin
        apb_settled = 1'b0;
    end

    always @(posedge pclk) begin
        if (pclk_rise_ns >= 0.0) begin
            pclk_period_seen_ns = $realtime - pclk_rise_ns;
        end
        pclk_rise_ns = $realtime;
        if (psel === 1'b1 && penable === 1'b1 && presetn === 1'b1) begin
            if (apb_waits == 0) begin
                apb_waits_expected = predicted_waits();
            end
            if (pready !== 1'b1) begin
                apb_waits++;
            end else begin
                if (apb_settled) begin
                    apb_waits_min = (apb_waits < apb_waits_min) ? apb_waits : apb_waits_min;
                    apb_waits_max = (apb_waits > apb_waits_max) ? apb_waits : apb_waits_max;
                    if (apb_waits != apb_waits_expected) begin
                        apb_waits_wrong++;
                        if (apb_waits_wrong <= 4) begin
                            fail($sformatf("APB %s of %h: %0d wait states, expected %0d", pwrite ? "write" : "read",
                                           paddr, apb_waits, apb_waits_expected));
                        end
                    end
                end
                apb_settled = pslverr !== 1'b1 ||
                              !(paddr[11:2] <= 10'd12 || (paddr[11:2] >= 10'd16 && paddr[11:2] <= 10'd31));
                apb_waits = 0;
            end
        end else begin
            apb_waits = 0;
        end
    end

    // One process drives every transfer, so that the calls in the tests stay
    // small. A transfer returns ok = 0 if it hung or was dropped by presetn.
    // A chained transfer starts its setup phase in the cycle after the one
    // before completed, which must have been held.
    logic        apb_busy = 1'b0;
    logic        request_write;
    logic [11:0] request_address;
    logic [31:0] request_data;
    logic        request_chained;
    logic        request_hold;
    logic [31:0] response_data;
    logic        response_error;
    logic        response_ok;
    int          apb_waited;

    always begin
        wait (apb_busy);
        response_ok = 1'b0;
        response_error = 1'b0;
        response_data = '0;
        apb_waited = 0;
        if (!request_chained) begin
            @(negedge pclk);
        end
        apb_setup_cycle = fall_cycle;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = request_write;
        paddr = request_address;
        pwdata = request_data;
        @(negedge pclk);
        penable = 1'b1;
        while (pready !== 1'b1 && presetn === 1'b1 && apb_waited <= 400) begin
            @(negedge pclk);
            apb_waited++;
        end

        if (presetn !== 1'b1) begin
            apb_dropped = 1'b1;
            psel = 1'b0;
            penable = 1'b0;
        end else if (pready !== 1'b1) begin
            fail($sformatf("APB %s of %h hung", request_write ? "write" : "read", request_address));
            apb_settled = 1'b0;
            psel = 1'b0;
            penable = 1'b0;
        end else begin
            response_data = prdata;
            response_error = pslverr;
            if ($isunknown(pslverr) || (!request_write && !pslverr && $isunknown(prdata))) begin
                fail($sformatf("APB response unknown at %h", request_address));
            end
            @(negedge pclk);
            if (!request_hold) begin
                psel = 1'b0;
                penable = 1'b0;
            end
            response_ok = 1'b1;
        end
        apb_busy = 1'b0;
    end

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error, output logic ok,
                                input logic chained = 1'b0, input logic hold = 1'b0);
        request_write = write;
        request_address = address;
        request_data = data;
        request_chained = chained;
        request_hold = hold;
        apb_busy = 1'b1;
        wait (!apb_busy);
        read_data = response_data;
        error = response_error;
        ok = response_ok;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic error;
        logic ok;
        apb_transfer(1'b1, address, data, unused, error, ok);
        if (ok && error) begin
            fail($sformatf("pslverr on write of %h", address));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        logic ok;
        apb_transfer(1'b0, address, 32'h0, data, error, ok);
        if (ok && error) begin
            fail($sformatf("pslverr on read of %h", address));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_read(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Bring-up and run control
    // ------------------------------------------------------------------------

    // Poll until the core answers without pslverr
    task automatic wait_core_up();
        logic [31:0] data;
        logic error;
        logic ok;
        for (int i = 0; i < 100; i++) begin
            apb_transfer(1'b0, ID, 32'h0, data, error, ok);
            if (ok && !error) begin
                if (data !== {24'h425452, 8'(R)}) begin
                    fail($sformatf("ID reads %h", data));
                end
                return;
            end
        end
        fail("core never answered after reset");
    endtask

    // Poll STATUS; the clamps must not show open sooner than 16 cycles after released_ns
    task automatic wait_clamps_open(input realtime released_ns = -1.0);
        logic [31:0] data;
        for (int i = 0; i < 100; i++) begin
            apb_read(STATUS, data);
            if (data[1] === 1'b1) begin
                if (released_ns >= 0.0 && $realtime - released_ns < 16.0 * period_ns) begin
                    fail($sformatf("clamps open %0.2f ns after the release", $realtime - released_ns));
                end
                return;
            end
        end
        fail("clamps never opened");
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        presetn = 1'b0;
        bt_power_good = 1'b1;
        test_mode = 1'b0;
        wait_cycles(12);
        @(negedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        runs_started = 0;
        wait_core_up();
        monitors_on = 1'b1;
        wait_clamps_open();
    endtask

    function automatic void arm_interface(input logic [31:0] base);
        seed_base = base;
        runs_started = 0;
        last_pass = -1;
        run_base_seen.delete();
        run_issue_cycle.delete();
        run_final_word.delete();
    endfunction

    task automatic start_sequence(input int runs, input logic sof_enable, input logic [31:0] base);
        arm_interface(base);
        apb_write(SEED, base);
        apb_write(CTRL, {16'h0, 8'(runs), 7'h0, sof_enable});
        apb_write(IRQ_STATUS, 32'h7);
        apb_write(IRQ_ENABLE, 32'h7);
        irq_seen = 1'b0;
        apb_write(CMD, 32'h1);
    endtask

    // Wait for the sequence and any allocation to finish, then return STATUS
    task automatic wait_sequence(input int limit_us, output logic [31:0] status);
        realtime deadline = $realtime + limit_us * 1000.0;
        do begin
            apb_read(STATUS, status);
            if ($realtime > deadline) begin
                fail($sformatf("sequence still busy, STATUS %h", status));
                return;
            end
        end while (status[0] !== 1'b0 || status[8] !== 1'b0);
    endtask

    task automatic check_result(input logic [31:0] status, input int result, input string what);
        if (status[6:4] !== 3'(result)) begin
            fail($sformatf("%s: result %0d, expected %0d (STATUS %h)", what, status[6:4], result, status));
        end
    endtask

    task automatic check_irq_status(input logic [2:0] expected, input string what);
        logic [31:0] data;
        apb_read(IRQ_STATUS, data);
        if (data[2:0] !== expected) begin
            fail($sformatf("%s: IRQ_STATUS %b, expected %b", what, data[2:0], expected));
        end
        if (irq !== (|expected)) begin
            fail($sformatf("%s: irq %b with IRQ_STATUS %b and all enabled", what, irq, expected));
        end
    endtask

    // Repair map at the pins and in the registers
    task automatic check_repair_map(input int slot, input string what);
        logic [31:0] data;
        logic [7:0] unrepairable_expected;

        if (rmap_valid !== 8'hFF) begin
            fail($sformatf("%s: rmap_valid %h", what, rmap_valid));
        end
        for (int g = 0; g < 8; g++) begin
            unrepairable_expected[g] = case_rmap[slot][g][46];
            if (rmap[47*g +: 47] !== case_rmap[slot][g]) begin
                fail($sformatf("%s (%s): group %0d repair word %h, expected %h", what, case_name[slot], g,
                               rmap[47*g +: 47], case_rmap[slot][g]));
            end
            apb_read(RMAP_BASE + 12'(8*g), data);
            if (data !== case_rmap[slot][g][31:0]) begin
                fail($sformatf("%s: RMAP_LO_%0d %h, expected %h", what, g, data, case_rmap[slot][g][31:0]));
            end
            apb_read(RMAP_BASE + 12'(8*g + 4), data);
            if (data !== {1'b1, 16'h0, case_rmap[slot][g][46:32]}) begin
                fail($sformatf("%s: RMAP_HI_%0d %h, expected %h", what, g, data,
                               {1'b1, 16'h0, case_rmap[slot][g][46:32]}));
            end
        end
        expect_register(UNREPAIRABLE, {24'h0, unrepairable_expected}, what);
    endtask

    // Indirect read of one map row
    task automatic read_map_row(input int map, input int group, input int row, output logic [33:0] flags);
        logic [31:0] low;
        logic [31:0] high;
        apb_write(MAP_READ, {21'h0, 3'(group), 1'(map), 7'(row)});
        for (int i = 0; i < 200; i++) begin
            apb_read(MAP_DATA_HI, high);
            if (high[31] === 1'b1) begin
                apb_read(MAP_DATA_LO, low);
                flags = {high[1:0], low};
                return;
            end
        end
        fail($sformatf("map read of group %0d row %0d never completed", group, row));
        flags = 'x;
    endtask

    task automatic check_map_rows(input int slot, input int map, input int count);
        logic [33:0] flags;
        int group;
        int row;
        int checked = 0;

        // Failing rows first, then any rows
        for (int i = 0; i < 768 && checked < count / 2; i += 37) begin
            if (case_map[slot][i] != 0) begin
                group = i / 96;
                row = i % 96;
                read_map_row(map, group, row, flags);
                if (flags !== case_map[slot][i]) begin
                    fail($sformatf("%s map %0d group %0d row %0d reads %h, expected %h", case_name[slot], map,
                                   group, row, flags, case_map[slot][i]));
                end
                checked++;
            end
        end
        while (checked < count) begin
            group = $urandom_range(0, 7);
            row = $urandom_range(0, 95);
            read_map_row(map, group, row, flags);
            if (flags !== case_map[slot][group*96 + row]) begin
                fail($sformatf("%s map %0d group %0d row %0d reads %h, expected %h", case_name[slot], map,
                               group, row, flags, case_map[slot][group*96 + row]));
            end
            checked++;
        end
    endtask

    // First and last row of every pass in every group
    task automatic check_pass_ends(input int slot, input string what);
        logic [31:0] status;
        logic [33:0] flags;
        int row;

        apb_read(STATUS, status);
        for (int g = 0; g < 8; g++) begin
            for (int p = 0; p < PASSES; p++) begin
                for (int end_row = 0; end_row < 2; end_row++) begin
                    row = p * R + end_row * (R - 1);
                    read_map_row(status[9], g, row, flags);
                    if (flags !== case_map[slot][g*96 + row]) begin
                        fail($sformatf("%s: group %0d row %0d reads %h, expected %h", what, g, row, flags,
                                       case_map[slot][g*96 + row]));
                    end
                end
            end
        end
    endtask

    task automatic check_whole_map(input int slot, input string what);
        logic [31:0] status;
        logic [33:0] flags;
        int mismatches = 0;

        apb_read(STATUS, status);
        for (int line = 0; line < 768; line++) begin
            read_map_row(status[9], line / 96, line % 96, flags);
            if (flags !== case_map[slot][line]) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("%s: group %0d row %0d reads %h, expected %h", what, line / 96, line % 96,
                                   flags, case_map[slot][line]));
                end
            end
        end
    endtask

    function automatic void plan(input int first, input int second = -1);
        case_plan[0] = first;
        plan_length = 1;
        if (second >= 0) begin
            for (int i = 0; i < 16; i++) begin
                case_plan[i] = (i % 2 == 0) ? first : second;
            end
            plan_length = 16;
        end
    endfunction

    // One whole sequence of one case, checked at the end
    task automatic run_case(input int slot, input int runs, input int map_rows, input string what);
        logic [31:0] status;
        plan(slot);
        start_sequence(runs, 1'b0, $urandom);
        wait_sequence(200, status);
        check_result(status, RESULT_OK, what);
        if (runs_started != ((runs == 0) ? 1 : runs)) begin
            fail($sformatf("%s: %0d runs started, expected %0d", what, runs_started, runs));
        end
        check_irq_status(3'b101, what);
        check_repair_map(slot, what);
        if (map_rows > 0) begin
            check_map_rows(slot, status[9], map_rows);
        end
    endtask

    // Wait until the interface sees a given pass of the current run issued
    task automatic wait_pass(input int pass, input int extra_cycles);
        for (int i = 0; i < 5000; i++) begin
            if (last_pass == pass && runs_started > 0) begin
                wait_cycles(extra_cycles);
                return;
            end
            @(negedge clk);
        end
        fail($sformatf("pass %0d never issued", pass));
    endtask

    // ------------------------------------------------------------------------
    // Allocation time
    // ------------------------------------------------------------------------

    // Cycles from the last word at the pins to the repair map update that are
    // not allocation time: R + 7 to the run's completion, 3 more until the
    // groups see alloc_start, and 4 from cycle Z until rmap holds the words
    localparam int ALLOC_HANDOFF = R + 14;

    // An allocation this short ends before the next run's first flush write
    localparam int SHORT_ALLOCATION = 64;

    // Run period at R = 48 with the first word one cycle after seed_valid
    localparam int RUN_PERIOD = (PASSES - 1) * 70 + 75 + R;

    int allocations_timed = 0;

    task automatic check_allocation(input int run, input int update, input int expected, input string what);
        int seen;
        if (run >= run_final_word.size() || update >= rmap_log_cycle.size() || run_final_word[run] < 0) begin
            fail($sformatf("%s: no last word or no repair map update to time the allocation", what));
            return;
        end
        seen = int'(rmap_log_cycle[update] - run_final_word[run]) - ALLOC_HANDOFF;
        $display("allocation %-36s A %3d, model %3d", what, seen, expected);
        allocations_timed++;
        if (seen != expected) begin
            fail($sformatf("%s: allocation time %0d cycles, the model gives %0d", what, seen, expected));
        end
    endtask

    // Run of a sequence, timed at its own update. It is timed only if the
    // allocation before it was written by its completion, so that its own
    // allocation started then. A following run adds its flush writes to the
    // scan, 96 of them for the dense case and none to a short allocation.
    task automatic check_run_allocation(input int run, input int update, input int slot, input logic followed,
                                        input string what);
        int expected = case_alloc[slot][ALLOC_A];
        string label = $sformatf("%s run %0d (%s)", what, run, case_name[slot]);
        if (update > 0 && rmap_log_cycle[update - 1] > run_final_word[run] + R + 7) begin
            $display("allocation %-36s queued behind the one before, not timed", label);
            return;
        end
        if (followed && expected >= SHORT_ALLOCATION) begin
            if (case_name[slot] != "dense") begin
                $display("allocation %-36s W not known, not timed", label);
                return;
            end
            expected = case_alloc[slot][ALLOC_A_DENSE];
        end
        check_allocation(run, update, expected, label);
    endtask

    // Single run of a case, timed at its repair map update
    task automatic run_case_timed(input int slot, input int map_rows, input string what);
        int updates = rmap_log.size();
        run_case(slot, 1, map_rows, what);
        if (rmap_log.size() != updates + 1) begin
            fail($sformatf("%s: %0d repair map updates, expected 1", what, rmap_log.size() - updates));
        end else begin
            check_allocation(0, updates, case_alloc[slot][ALLOC_A], what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Write timing
    // ------------------------------------------------------------------------

    // Cycles from the setup of a write transfer to the first cycle in which
    // the register holds the new value. irq is registered from IRQ_STATUS
    // and IRQ_ENABLE, so it changes one cycle after an IRQ_ENABLE write has
    // taken effect. Every write takes effect at the same point of its
    // access. The lag moves by a cycle as the two clocks drift, so a write
    // that must be timed exactly is placed between two timed IRQ_ENABLE
    // writes. IRQ_STATUS must hold a set bit and IRQ_ENABLE must be 0.
    int write_lag = -1;
    int burst_offset = 0;

    task automatic timed_write(input logic [11:0] address, input logic [31:0] data, output int lag,
                               output longint setup);
        logic [31:0] unused;
        logic error;
        logic ok;
        longint enable_setup;
        longint disable_setup;

        irq_rise_cycle = -1;
        irq_fall_cycle = -1;
        apb_transfer(1'b1, IRQ_ENABLE, 32'h7, unused, error, ok, 1'b0, 1'b1);
        enable_setup = apb_setup_cycle;
        apb_transfer(1'b1, address, data, unused, error, ok, 1'b1, 1'b1);
        setup = apb_setup_cycle;
        burst_offset = int'(setup - enable_setup);
        apb_transfer(1'b1, IRQ_ENABLE, 32'h0, unused, error, ok, 1'b1, 1'b0);
        disable_setup = apb_setup_cycle;
        wait_cycles(8);
        lag = -1;
        if (irq_rise_cycle < 0 || irq_fall_cycle < 0) begin
            fail("irq did not follow IRQ_ENABLE around a timed write");
        end else if (irq_rise_cycle - 1 - enable_setup == irq_fall_cycle - 1 - disable_setup) begin
            lag = int'(irq_rise_cycle - 1 - enable_setup);
        end
    endtask

    task automatic calibrate_write_lag();
        logic [31:0] status;
        int lag;
        longint setup;

        apb_read(IRQ_STATUS, status);
        if (status[2:0] == 3'b000) begin
            fail("no IRQ_STATUS bit set to time a write");
            return;
        end
        apb_write(IRQ_ENABLE, 32'h0);
        write_lag = -1;
        for (int i = 0; i < 4 && write_lag < 0; i++) begin
            timed_write(IRQ_ENABLE, 32'h7, lag, setup);
            write_lag = lag;
        end
        $display("a write takes effect %0d cycles after the setup of its transfer", write_lag);
        if (write_lag < 1) begin
            fail("irq does not time the IRQ_ENABLE writes");
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Back-to-back runs of sparse repairable cases, one dense map for the power window
    task automatic test_workload();
        logic [31:0] status;
        longint interval;
        longint worst = 0;
        longint alloc_end;
        longint flush_start;
        logic window_found = 1'b0;
        realtime flush_start_ns;
        realtime alloc_end_ns;
        int runs = 5;
        int held_allocation;
        int expected_period;

        load_case(0, "single");
        load_case(1, "last_row");
        load_case(2, "dense");
        case_plan[0] = 0;
        case_plan[1] = 1;
        case_plan[2] = 2;
        case_plan[3] = 0;
        case_plan[4] = 1;
        plan_length = runs;
        gap_percent = 0;
        delay_max = 0;
        rmap_log.delete();
        rmap_log_cycle.delete();
        rmap_log_ns.delete();
        pass_last_word_ns.delete();
        run_first_capture.delete();
        pass_last_word.delete();
        start_sequence(runs, 1'b0, 32'h1234_5678);
        wait_sequence(200, status);
        check_result(status, RESULT_OK, "workload");
        check_irq_status(3'b101, "workload");
        check_repair_map(1, "workload");

        // A run whose map is still being allocated two runs back waits until
        // 6 cycles after the allocation ends, which sets its period to A + 6
        if (run_first_capture.size() != runs) begin
            fail($sformatf("%0d runs captured, expected %0d", run_first_capture.size(), runs));
        end else begin
            for (int i = 1; i < runs; i++) begin
                interval = run_first_capture[i] - run_first_capture[i-1];
                $display("run %0d to %0d: %0d cycles", i - 1, i, interval);
                if (interval > worst) begin
                    worst = interval;
                end
                expected_period = RUN_PERIOD;
                if (i >= 2) begin
                    held_allocation = case_alloc[case_plan[i-2]][(case_plan[i-2] == 2) ? ALLOC_A_DENSE : ALLOC_A];
                    if (held_allocation + 6 > expected_period) begin
                        expected_period = held_allocation + 6;
                    end
                end
                if (interval != expected_period) begin
                    fail($sformatf("run %0d to %0d: %0d cycles, expected %0d", i - 1, i, interval, expected_period));
                end
            end
            $display("FIGURE run_cycles %0d", worst);
            if (worst > PASSES * (64 + R)) begin
                fail($sformatf("run interval %0d cycles, limit %0d", worst, PASSES * (64 + R)));
            end
        end
        $display("FIGURE rows_per_pass %0d", R);

        // Maps differ from run to run, so every allocation shows at the pins
        if (rmap_log.size() != runs) begin
            fail($sformatf("%0d repair map updates, expected %0d", rmap_log.size(), runs));
        end
        for (int i = 0; i < rmap_log.size() && i < runs; i++) begin
            if (rmap_log[i] !== case_rmap_word(case_plan[i])) begin
                fail($sformatf("repair map update %0d does not match run %0d (%s)", i, i, case_name[case_plan[i]]));
            end
        end
        if (rmap_log.size() == runs) begin
            for (int i = 0; i < runs; i++) begin
                check_run_allocation(i, i, case_plan[i], i < runs - 1, "workload");
            end
            $display("FIGURE alloc_cycles_dense %0d", int'(rmap_log_cycle[2] - run_final_word[2]) - ALLOC_HANDOFF);
        end

        // Power window: the first flush of a run while the map of the run before is allocated.
        // The tile flush follows the 64th word by three cycles.
        for (int i = 1; i < runs && !window_found && i < rmap_log_cycle.size(); i++) begin
            alloc_end = rmap_log_cycle[i - 1];
            flush_start = pass_last_word[i * PASSES] + 3;
            $display("run %0d: first flush at cycle %0d, allocation of run %0d ends at cycle %0d", i,
                     flush_start, i - 1, alloc_end);
            if (alloc_end > flush_start + 4) begin
                flush_start_ns = pass_last_word_ns[i * PASSES] + 3 * period_ns;
                alloc_end_ns = rmap_log_ns[i - 1];
                if (alloc_end > flush_start + R) begin
                    alloc_end_ns = flush_start_ns + R * period_ns;
                end
                $display("FIGURE flush_alloc_start_ns %0.3f", flush_start_ns);
                $display("FIGURE flush_alloc_end_ns %0.3f", alloc_end_ns);
                window_found = 1'b1;
            end
        end
        if (!window_found) begin
            fail("no flush overlapped an allocation");
        end
        check_map_rows(1, status[9], 6);
    endtask

    task automatic test_maps(input string names [$]);
        foreach (names[i]) begin
            load_case(0, names[i]);
            gap_percent = (i % 3 == 1) ? 20 : 0;
            delay_max = i % 4;
            run_case_timed(0, 6, names[i]);
        end
    endtask

    // Maps built in place, the same in every group
    task automatic clear_map(input int slot, input string name, input logic [46:0] word);
        for (int i = 0; i < 768; i++) begin
            case_map[slot][i] = '0;
            case_fault[slot][i] = '1;
        end
        for (int g = 0; g < 8; g++) begin
            case_rmap[slot][g] = word;
        end
        case_name[slot] = name;
    endtask

    task automatic fail_row(input int slot, input int row, input logic [33:0] flags);
        for (int g = 0; g < 8; g++) begin
            case_map[slot][g*96 + row] = flags;
        end
    endtask

    // Cycles from the last word of a single run to its repair map update, and
    // the allocation time against the model's
    task automatic allocation_cycles(input int slot, output longint cycles, input int expected = -1);
        int updates = rmap_log.size();
        gap_percent = 0;
        delay_max = 0;
        run_case(slot, 1, 0, case_name[slot]);
        cycles = -1;
        if (rmap_log.size() != updates + 1) begin
            fail($sformatf("%s: %0d repair map updates, expected 1", case_name[slot], rmap_log.size() - updates));
        end else begin
            cycles = rmap_log_cycle[rmap_log_cycle.size() - 1] - pass_last_word[pass_last_word.size() - 1];
            if (expected >= 0) begin
                check_allocation(0, updates, expected, case_name[slot]);
            end
        end
    endtask

    // The model's case of a map built here, which must hold the same rows in
    // the given groups and none elsewhere
    task automatic match_model_case(input int slot, input int model_slot, input int first, input int last);
        int mismatches = 0;
        for (int i = 0; i < 768; i++) begin
            if (case_map[slot][i] !== ((i / 96 >= first && i / 96 <= last) ? case_map[model_slot][i] : 34'h0)) begin
                mismatches++;
            end
        end
        for (int g = first; g <= last; g++) begin
            if (case_rmap[slot][g] !== case_rmap[model_slot][g]) begin
                mismatches++;
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("%s differs from the model's %s in %0d lines", case_name[slot], case_name[model_slot],
                           mismatches));
        end
    endtask

    function automatic int single_group_allocation(input int model_slot, input int group, input int clean_slot);
        int cycles = case_alloc[model_slot][group];
        for (int g = 0; g < 8; g++) begin
            if (g != group && case_alloc[clean_slot][g] > cycles) begin
                cycles = case_alloc[clean_slot][g];
            end
        end
        return cycles;
    endfunction

    // Column 26 with four regular fails and one in spare row 95, in one group.
    // A fifth regular fail makes it a must column.
    task automatic column_26_map(input int slot, input int group, input logic must);
        clear_map(slot, must ? "column 26 a must column" : "column 26 searched", 47'h0);
        case_rmap[slot][group] = COLUMN_26_WORD;
        foreach (COLUMN_26_ROWS[i]) begin
            case_map[slot][group*96 + COLUMN_26_ROWS[i]] = 34'h400_0000;
        end
        if (must) begin
            case_map[slot][group*96 + 90] = 34'h400_0000;
        end
        case_map[slot][group*96 + 10] = 34'h003;
        case_map[slot][group*96 + 20] = 34'h00c;
        case_map[slot][group*96 + 40] = 34'h030;
        case_map[slot][group*96 + 70] = 34'h0c0;
    endtask

    // Search length seen at the pins. Six two-fail slots on ten columns fail
    // every set of the search. A seventh slot on an eleventh column exceeds
    // the candidate bound, so that map is unrepairable without a search. With
    // flags 32 and 33 on five of the six slot rows neither spare column is
    // usable, so only the empty set is tried. With column 26 below the
    // must-column limit the search reaches it after the singles below it, and
    // as a must column the empty set fits.
    task automatic test_search_length();
        longint full_search;
        longint over_bound;
        longint no_spare_column;
        longint column_cycles [4];
        longint clean_cycles;

        clear_map(4, "full search", UNREPAIRABLE_WORD);
        fail_row(4, 3, 34'h003);
        fail_row(4, 17, 34'h00c);
        fail_row(4, 30, 34'h030);
        fail_row(4, 52, 34'h0c0);
        fail_row(4, 66, 34'h300);
        fail_row(4, 80, 34'h005);
        clear_map(5, "over the candidate bound", UNREPAIRABLE_WORD);
        for (int i = 0; i < 768; i++) begin
            case_map[5][i] = case_map[4][i];
        end
        fail_row(5, 88, 34'h400);
        clear_map(6, "no usable spare column", UNREPAIRABLE_WORD);
        for (int i = 0; i < 768; i++) begin
            case_map[6][i] = case_map[4][i];
        end
        foreach (SPARE_FLAG_ROWS[i]) begin
            fail_row(6, SPARE_FLAG_ROWS[i], case_map[4][SPARE_FLAG_ROWS[i]] | 34'h3_0000_0000);
        end
        clear_map(8, "clean", 47'h0);

        load_case(20, "search_full");
        load_case(21, "search_over_bound");
        load_case(22, "search_no_spare");
        load_case(23, "clean");
        load_case(24, "column_26");
        load_case(25, "column_26_must");
        match_model_case(4, 20, 0, 7);
        match_model_case(5, 21, 0, 7);
        match_model_case(6, 22, 0, 7);
        match_model_case(8, 23, 0, 7);

        // A clean run between equal repair maps, so every update shows
        allocation_cycles(4, full_search, case_alloc[20][ALLOC_A]);
        allocation_cycles(8, clean_cycles, case_alloc[23][ALLOC_A]);
        allocation_cycles(5, over_bound, case_alloc[21][ALLOC_A]);
        allocation_cycles(8, clean_cycles, case_alloc[23][ALLOC_A]);
        allocation_cycles(6, no_spare_column, case_alloc[22][ALLOC_A]);
        $display("repair map after the last word: full search %0d, over the bound %0d, no usable spare column %0d, clean %0d cycles",
                 full_search, over_bound, no_spare_column, clean_cycles);

        // The full search tries 56 sets, one a cycle, and the map over the
        // bound reads one row more
        if (full_search - over_bound < 40) begin
            fail($sformatf("map over the candidate bound done %0d cycles before a full search, expected 40 or more",
                           full_search - over_bound));
        end

        // Without a usable spare column no single or pair has a spare column
        // set, so only the empty set is tried. A search without a fit takes
        // 11 + N + S cycles and a scan that ends unrepairable 7 + N, so with
        // one row less than the map over the bound this map is 4 cycles later.
        if (no_spare_column - over_bound > 5) begin
            fail($sformatf("map without a usable spare column done %0d cycles after the map over the candidate bound, expected 4",
                           no_spare_column - over_bound));
        end

        // One group at a time, because the update waits for the slowest group.
        // Ten sets against one, and the must column map reads one row more.
        for (int g = 0; g < 8; g += 2) begin
            for (int i = 0; i < 4; i++) begin
                column_26_map(10 + i, g + i % 2, i >= 2);
                match_model_case(10 + i, (i >= 2) ? 25 : 24, g + i % 2, g + i % 2);
            end
            for (int i = 0; i < 4; i++) begin
                allocation_cycles(10 + i, column_cycles[i],
                                  single_group_allocation((i >= 2) ? 25 : 24, g + i % 2, 23));
            end
            for (int i = 0; i < 2; i++) begin
                $display("group %0d repair map after the last word: column 26 searched %0d, must column %0d cycles",
                         g + i, column_cycles[i], column_cycles[i + 2]);
                if (column_cycles[i] - column_cycles[i + 2] < 5) begin
                    fail($sformatf("group %0d: column 26 searched done %0d cycles after the must column map, expected 5 or more",
                                   g + i, column_cycles[i] - column_cycles[i + 2]));
                end
            end
        end
    endtask

    // Groups in turn from alternate halves of the strip
    localparam int HALF_ORDER [8] = '{0, 7, 1, 6, 2, 5, 3, 4};

    // Map reads chained on the bus. Each read goes to the other half for flags
    // that differ from the last ones, and must find them valid at once.
    task automatic read_maps_chained(input int slot, input int map, input string what);
        logic [31:0] high;
        logic [31:0] low;
        logic [31:0] unused;
        logic [33:0] previous = '1;
        logic error;
        logic ok;
        int group;
        int row;

        for (int i = 0; i < 8; i++) begin
            group = HALF_ORDER[i];
            row = (11 * i) % 96;
            for (int step = 0; step < 96; step++) begin
                if (case_map[slot][group*96 + (11 * i + step) % 96] !== previous) begin
                    row = (11 * i + step) % 96;
                    break;
                end
            end
            previous = case_map[slot][group*96 + row];
            apb_transfer(1'b1, MAP_READ, {21'h0, 3'(group), 1'(map), 7'(row)}, unused, error, ok, i > 0, 1'b1);
            apb_transfer(1'b0, MAP_DATA_HI, 32'h0, high, error, ok, 1'b1, 1'b1);
            apb_transfer(1'b0, MAP_DATA_LO, 32'h0, low, error, ok, 1'b1, i < 7);
            if (high[31] !== 1'b1) begin
                fail($sformatf("%s: chained map read of group %0d row %0d not valid at the first read", what, group,
                               row));
            end else if ({high[1:0], low} !== previous || high[30:2] !== '0) begin
                fail($sformatf("%s: chained map read of group %0d row %0d gives %h %h, expected %h", what, group, row,
                               high, low, previous));
            end
        end
    endtask

    // Repair word registers chained on the bus, low and high words of groups
    // in alternate halves, then UNREPAIRABLE
    task automatic read_repair_map_chained(input int slot, input string what);
        logic [31:0] data;
        logic [31:0] expected;
        logic [11:0] address;
        logic [7:0] unrepairable_expected;
        logic error;
        logic ok;
        int group;

        for (int i = 0; i < 16; i++) begin
            group = HALF_ORDER[(i % 2 == 0) ? i / 2 : 7 - i / 2];
            address = RMAP_BASE + 12'(8 * group + 4 * (i % 2));
            expected = (i % 2 == 0) ? case_rmap[slot][group][31:0] : {1'b1, 16'h0, case_rmap[slot][group][46:32]};
            apb_transfer(1'b0, address, 32'h0, data, error, ok, i > 0, 1'b1);
            if (data !== expected || error) begin
                fail($sformatf("%s: chained read of %h gives %h, expected %h", what, address, data, expected));
            end
        end
        for (int g = 0; g < 8; g++) begin
            unrepairable_expected[g] = case_rmap[slot][g][46];
        end
        apb_transfer(1'b0, UNREPAIRABLE, 32'h0, data, error, ok, 1'b1, 1'b0);
        if (data !== {24'h0, unrepairable_expected}) begin
            fail($sformatf("%s: chained read of UNREPAIRABLE gives %h", what, data));
        end
    endtask

    // Map and repair map reads while a map is allocated. The map read is sent
    // while group 2 scans and waits behind the scan. Each repair word read
    // finds the word of the run before until the update, then the new one,
    // so the two cases must give other words to groups 2 and 5.
    task automatic reads_during_allocation(input int slot, input int before_slot, input string what);
        logic [31:0] status;
        logic [31:0] high;
        logic [31:0] low;
        logic [31:0] data;
        logic [31:0] old_word;
        logic [31:0] new_word;
        longint completion;
        longint sent;
        int updates = rmap_log.size();
        int group;
        int map;
        int row = 50;
        int old_reads = 0;
        int new_reads = 0;
        logic valid = 1'b0;

        gap_percent = 0;
        delay_max = 0;
        plan(slot);
        start_sequence(1, 1'b0, $urandom);
        wait_pass(0, 0);
        apb_read(STATUS, status);
        map = status[9];
        wait_pass(PASSES - 1, 0);
        completion = last_issue_cycle + 64 + R + 7;
        while (cycle + write_lag < completion + 4) begin
            @(negedge clk);
        end
        apb_write(MAP_READ, {21'h0, 3'd2, 1'(map), 7'(row)});
        sent = apb_setup_cycle + write_lag;
        for (int i = 0; i < 12; i++) begin
            group = (i % 2 == 0) ? 2 : 5;
            old_word = case_rmap[before_slot][group][31:0];
            new_word = case_rmap[slot][group][31:0];
            apb_read(RMAP_BASE + 12'(8 * group), data);
            if (data === new_word) begin
                new_reads++;
            end else if (data === old_word && new_reads == 0) begin
                old_reads++;
            end else begin
                fail($sformatf("%s: RMAP_LO_%0d reads %h during the allocation, old word %h, new %h%s", what, group,
                               data, old_word, new_word, new_reads > 0 ? ", after the new one" : ""));
            end
            if (!valid) begin
                apb_read(MAP_DATA_HI, high);
                valid = high[31];
                if (valid) begin
                    apb_read(MAP_DATA_LO, low);
                    if ({high[1:0], low} !== case_map[slot][2*96 + row]) begin
                        fail($sformatf("%s: group 2 row %0d read during the allocation gives %h, expected %h", what,
                                       row, {high[1:0], low}, case_map[slot][2*96 + row]));
                    end
                end
            end
        end
        wait_sequence(100, status);
        check_result(status, RESULT_OK, what);
        $display("%s: map read sent %0d cycles after completion, repair words read %0d old and %0d new", what,
                 sent - completion, old_reads, new_reads);
        if (!valid) begin
            fail($sformatf("%s: map read during the allocation never completed", what));
        end
        if (rmap_log.size() != updates + 1 || sent <= completion || sent + 20 >= rmap_log_cycle[updates]) begin
            fail($sformatf("%s: the map read was not sent while group 2 scanned", what));
        end
        if (old_reads == 0 || new_reads == 0) begin
            fail($sformatf("%s: repair word reads did not straddle the update", what));
        end
    endtask

    task automatic test_dense();
        logic [31:0] status;
        int updates;

        load_case(0, "dense");
        load_case(1, "clean");
        gap_percent = 0;
        updates = rmap_log.size();
        run_case(0, 4, 4, "dense back to back");
        if (rmap_log.size() != updates + 1) begin
            fail($sformatf("dense back to back: %0d repair map updates, expected 1", rmap_log.size() - updates));
        end else begin
            check_run_allocation(0, updates, 0, 1'b1, "dense back to back");
        end
        run_case_timed(1, 0, "clean between");
        gap_percent = 10;
        run_case_timed(0, 8, "dense single run");

        gap_percent = 0;
        run_case(1, 1, 0, "clean before reads");
        calibrate_write_lag();
        reads_during_allocation(0, 1, "reads during allocation");
        apb_read(STATUS, status);
        read_repair_map_chained(0, "dense");
        read_maps_chained(0, status[9], "dense");
    endtask

    // Probe maps back to back. Each group sees every probe, and each repair map
    // differs from the one before, so every allocation shows at the pins.
    task automatic test_probes();
        logic [31:0] status;
        int count;
        int first = 0;
        int runs;
        int mismatches = 0;

        load_probes(count);
        rmap_log.delete();
        gap_percent = 0;
        delay_max = 3;
        while (first < count) begin
            runs = (count - first > 255) ? 255 : count - first;
            for (int i = 0; i < runs; i++) begin
                case_plan[i] = first + i;
            end
            plan_length = runs;
            start_sequence(runs, 1'b0, $urandom);
            wait_sequence(400, status);
            check_result(status, RESULT_OK, "probes");
            if (runs_started != runs) begin
                fail($sformatf("probes: %0d runs started, expected %0d", runs_started, runs));
            end
            first += runs;
        end
        $display("%0d probe runs", count);

        if (rmap_log.size() != count) begin
            fail($sformatf("%0d repair map updates, expected %0d", rmap_log.size(), count));
        end
        for (int i = 0; i < rmap_log.size() && i < count; i++) begin
            for (int g = 0; g < 8; g++) begin
                if (rmap_log[i][47*g +: 47] !== case_rmap[i][g]) begin
                    mismatches++;
                    if (mismatches <= 20) begin
                        fail($sformatf("probe %0d group %0d repair word %h, expected %h", i, g,
                                       rmap_log[i][47*g +: 47], case_rmap[i][g]));
                    end
                end
            end
        end
        check_map_rows(count - 1, status[9], 8);
    endtask

    // Every flag of every tile, read back from an all-fail map
    task automatic test_readback();
        logic [31:0] status;
        logic [33:0] flags;
        int wrong = 0;

        load_case(3, "all_fail");
        run_case(3, 1, 0, "all fail for read-back");
        apb_read(STATUS, status);
        for (int g = 0; g < 8; g++) begin
            for (int row = 0; row < 96; row++) begin
                read_map_row(status[9], g, row, flags);
                if (flags !== case_map[3][g*96 + row]) begin
                    wrong++;
                    if (wrong <= 10) begin
                        fail($sformatf("read-back group %0d row %0d: %h, expected %h", g, row, flags,
                                       case_map[3][g*96 + row]));
                    end
                end
            end
        end
    endtask

    // Stop-on-fail latency and the specification's limit
    localparam int SOF_LATENCY = 7;
    localparam int SOF_LIMIT   = 9;

    // One failing bond in one row of one tile on one word, with stop-on-fail
    task automatic sof_from_row(input int group, input int row, input int pass);
        int line = group*96 + pass*R + row;
        int column = (5*group + 3*row + pass) % 34;
        int word = (7*row + group) % 64;
        logic [31:0] status;
        longint latency;

        case_map[3][line] = 34'(1) << column;
        case_fault[3][line] = 64'(1) << word;
        plan(3);
        arm_interface(32'h5a5a_0f0f);
        first_fail_cycle = -1;
        sof_rise_cycle = -1;
        apb_write(CMD, 32'h1);
        for (int i = 0; i < 400 * PASSES && sof_rise_cycle < 0; i++) begin
            @(negedge clk);
        end
        wait_sequence(20, status);
        check_result(status, RESULT_SOF, $sformatf("fail in group %0d row %0d pass %0d", group, row, pass));
        if (first_fail_cycle < 0 || sof_rise_cycle < 0) begin
            fail($sformatf("group %0d row %0d pass %0d: no failing word or no sof", group, row, pass));
        end else begin
            latency = sof_rise_cycle - first_fail_cycle;
            if (latency != SOF_LATENCY) begin
                fail($sformatf("group %0d row %0d: sof %0d cycles after the failing word, expected %0d", group, row,
                               latency, SOF_LATENCY));
            end
        end
        case_map[3][line] = '0;
        case_fault[3][line] = '1;
    endtask

    task automatic test_sof();
        logic [31:0] status;
        longint latency;

        load_case(0, "single");
        load_case(1, "o1");
        load_case(2, "clean");

        // Enabled but nothing fails
        plan(2);
        start_sequence(2, 1'b1, 32'h0bad_cafe);
        wait_sequence(100, status);
        check_result(status, RESULT_OK, "sof clean");
        if (sof_rise_cycle >= 0) begin
            fail("sof rose on a clean run");
        end
        run_case(0, 1, 0, "sof before");

        // Failing run with stop-on-fail
        first_fail_cycle = -1;
        sof_rise_cycle = -1;
        plan(1);
        start_sequence(1, 1'b1, 32'h7777_0001);
        wait_sequence(100, status);
        check_result(status, RESULT_SOF, "sof");
        check_irq_status(3'b010, "sof");
        check_repair_map(0, "sof leaves the repair map");
        if (first_fail_cycle < 0 || sof_rise_cycle < 0) begin
            fail("no failing word or no sof");
        end else begin
            latency = sof_rise_cycle - first_fail_cycle;
            $display("FIGURE sof_latency_cycles %0d", latency);
            if (latency > SOF_LIMIT) begin
                fail($sformatf("sof %0d cycles after the failing word, limit %0d", latency, SOF_LIMIT));
            end
            if (latency != SOF_LATENCY) begin
                fail($sformatf("sof %0d cycles after the failing word, expected %0d", latency, SOF_LATENCY));
            end
        end
        if (sof !== 1'b1) begin
            fail("sof fell before the next run");
        end

        // Next run clears sof and works
        plan(2);
        sof_rise_cycle = -1;
        start_sequence(1, 1'b1, 32'h0000_0000);
        wait_cycles(4);
        if (sof !== 1'b0) begin
            fail("sof still high after the next run started");
        end
        wait_sequence(100, status);
        check_result(status, RESULT_OK, "after sof");
        check_repair_map(2, "after sof");

        // Every row of every tile raises stop-on-fail on its own
        load_case(3, "clean");
        apb_write(SEED, 32'h5a5a_0f0f);
        apb_write(CTRL, 32'h0000_0101);
        for (int g = 0; g < 8; g++) begin
            for (int row = 0; row < R; row++) begin
                sof_from_row(g, row, (g + row) % PASSES);
            end
        end
        check_repair_map(2, "after the row sweep");
    endtask

    // Low pulse on power-good while a run is in pass 0
    task automatic power_pulse_in_run(input int slot, input real low_ns, input string what);
        logic [31:0] status;
        realtime raised;
        plan(slot);
        start_sequence(1, 1'b0, $urandom);
        wait_pass(0, 20);
        @(posedge clk);
        #(period_ns * 0.2);
        bt_power_good = 1'b0;
        #(low_ns);
        bt_power_good = 1'b1;
        raised = $realtime;
        quiet_interface();
        wait_sequence(100, status);
        check_result(status, RESULT_POWER, what);
        check_irq_status(3'b010, what);
        if (status[1] === 1'b1 && test_mode === 1'b0 && $realtime - raised < 16.0 * period_ns) begin
            fail($sformatf("%s: clamps open %0.2f ns after power-good rose", what, $realtime - raised));
        end
        wait_clamps_open();
    endtask

    task automatic test_power();
        logic [31:0] status;

        load_case(0, "single");
        load_case(1, "o1");

        // Start with the tiles off
        bt_power_good = 1'b0;
        wait_cycles(20);
        apb_read(STATUS, status);
        if (status[2:1] !== 2'b00) begin
            fail($sformatf("tiles off: STATUS %h shows clamps open or power good", status));
        end
        plan(0);
        start_sequence(1, 1'b0, 32'h1);
        wait_sequence(50, status);
        check_result(status, RESULT_POWER, "tiles off");
        check_irq_status(3'b010, "tiles off");
        if (runs_started != 0) begin
            fail("a pass was issued with the tiles off");
        end
        if (rmap_valid !== 8'h00) begin
            fail("repair map published by a run with the tiles off");
        end
        bt_power_good = 1'b1;
        wait_clamps_open();
        run_case(0, 1, 0, "after power-up");

        // Power-good falls in pass 1
        plan(1);
        start_sequence(1, 1'b0, 32'h5555_aaaa);
        wait_pass(1, 15);
        bt_power_good = 1'b0;
        quiet_interface();
        wait_cycles(30);
        wait_sequence(50, status);
        check_result(status, RESULT_POWER, "power drop");
        check_irq_status(3'b010, "power drop");
        check_repair_map(0, "power drop leaves the repair map");
        bt_power_good = 1'b1;
        wait_clamps_open();

        // Short pulses, then the next run must work
        power_pulse_in_run(1, period_ns * 0.3, "sub-cycle pulse");
        run_case(1, 1, 2, "after sub-cycle pulse");
        power_pulse_in_run(0, period_ns * 2.0, "two-cycle pulse");
        run_case(0, 1, 2, "after two-cycle pulse");

        // Test mode skips the wait, but the clamps still close
        test_mode = 1'b1;
        wait_cycles(4);
        power_pulse_in_run(1, period_ns * 0.3, "test mode sub-cycle pulse");
        apb_read(STATUS, status);
        run_case(1, 1, 0, "test mode after sub-cycle pulse");
        @(posedge clk);
        #(period_ns * 0.2);
        bt_power_good = 1'b0;
        #(period_ns * 2.0);
        bt_power_good = 1'b1;
        apb_read(STATUS, status);
        if (status[2:1] !== 2'b11) begin
            fail($sformatf("test mode: clamps not open at once after a pulse, STATUS %h", status));
        end
        power_pulse_in_run(0, period_ns * 2.0, "test mode two-cycle pulse");
        run_case(0, 1, 0, "test mode after two-cycle pulse");
        test_mode = 1'b0;

        // Pass ends of the first map written after a power cycle
        load_case(2, "last_row");
        bt_power_good = 1'b0;
        wait_cycles(3);
        bt_power_good = 1'b1;
        wait_clamps_open();
        run_case(2, 1, 0, "last rows after power-up");
        check_pass_ends(2, "last rows after power-up");

        // A power cycle leaves the fail maps in the top as they were
        load_case(3, "all_fail");
        run_case(3, 1, 0, "all fail before a power cycle");
        bt_power_good = 1'b0;
        wait_cycles(3);
        bt_power_good = 1'b1;
        wait_clamps_open();
        check_whole_map(3, "all fail after a power cycle");
    endtask

    // Clean state after a core reset
    task automatic check_core_reset_state(input string what);
        logic [31:0] status;
        if (rmap_valid !== 8'h00 || rmap !== '0) begin
            fail($sformatf("%s: repair map not cleared", what));
        end
        expect_register(CTRL, 32'h0, what);
        expect_register(SEED, 32'h0, what);
        expect_register(TIMEOUT, 32'h400, what);
        expect_register(MAP_HOLD, 32'h0, what);
        expect_register(IRQ_STATUS, 32'h0, what);
        expect_register(IRQ_ENABLE, 32'h0, what);
        expect_register(UNREPAIRABLE, 32'h0, what);
        expect_register(RMAP_BASE + 12'h4, 32'h0, what);
        apb_read(STATUS, status);
        if (status[0] !== 1'b0 || status[6:4] !== 3'd0 || status[8] !== 1'b0 || status[10] !== 1'b0) begin
            fail($sformatf("%s: STATUS %h after core reset", what, status));
        end
        if (irq !== 1'b0) begin
            fail($sformatf("%s: irq after core reset", what));
        end
    endtask

    task automatic core_reset(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(cycles);
        rst_n = 1'b1;
        runs_started = 0;
    endtask

    task automatic apb_reset(input int cycles);
        @(negedge pclk);
        presetn = 1'b0;
        repeat (cycles) @(negedge pclk);
        presetn = 1'b1;
    endtask

    // A write to SEED with a reset landing in a given core cycle of it
    task automatic reset_in_transfer(input int kind, input int offset);
        logic [31:0] data;
        logic [31:0] value = {$urandom} | 32'h1;
        logic [31:0] previous;
        logic error;
        logic ok;

        apb_read(SEED, previous);
        fork
            apb_transfer(1'b1, SEED, value, data, error, ok);
            begin
                @(posedge psel);
                #(offset * period_ns / 3.0);
                if (kind == 0 || kind == 2) begin
                    rst_n = 1'b0;
                end
                if (kind == 1 || kind == 2) begin
                    presetn = 1'b0;
                end
                if (kind == 0) begin
                    wait_cycles(4);
                end else begin
                    repeat (4) @(negedge pclk);
                end
                rst_n = 1'b1;
                presetn = 1'b1;
            end
        join
        if (kind == 0 && !ok) begin
            fail($sformatf("core reset at offset %0d: the transfer did not complete", offset));
        end
        wait_core_up();
        apb_read(SEED, data);
        if (kind != 1 && data !== 32'h0) begin
            fail($sformatf("reset kind %0d at offset %0d: SEED %h after core reset", kind, offset, data));
        end
        if (kind == 1 && data !== previous && data !== value) begin
            fail($sformatf("APB reset at offset %0d: SEED %h, neither %h nor %h", offset, data, previous, value));
        end
        apb_write(SEED, ~value);
        expect_register(SEED, ~value, "after reset in transfer");
    endtask

    // An access held across an APB reset never completes while presetn is low,
    // and an access set up in the first cycle after the release executes normally
    task automatic apb_reset_held(input int lead_cycles, input int low_cycles);
        logic [31:0] data;
        logic [31:0] value = $urandom;
        int waited = 0;

        apb_write(SEED, 32'h1357_9bdf);
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = SEED;
        pwdata = 32'h2468_ace0;
        for (int i = 0; i < lead_cycles; i++) begin
            @(negedge pclk);
            penable = 1'b1;
        end
        presetn = 1'b0;
        for (int i = 0; i < low_cycles; i++) begin
            @(negedge pclk);
            penable = 1'b1;
        end

        // Release with a new access already in its setup phase
        presetn = 1'b1;
        pwrite = 1'b1;
        paddr = SEED;
        pwdata = value;
        penable = 1'b0;
        @(negedge pclk);
        penable = 1'b1;
        do begin
            @(negedge pclk);
            waited++;
        end while (pready !== 1'b1 && waited < 400);
        if (pready !== 1'b1 || pslverr !== 1'b0) begin
            fail($sformatf("access in the first cycle after an APB reset: pready %b pslverr %b", pready, pslverr));
        end
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        expect_register(SEED, value, "write in the first cycle after an APB reset");
    endtask

    task automatic test_resets();
        realtime released;
        logic [31:0] status;
        logic [31:0] data;
        logic error;
        logic ok;

        load_case(0, "single");
        load_case(1, "o1");
        run_case(0, 1, 0, "before resets");

        // Core reset with irq and the repair map up
        core_reset(4);
        wait_core_up();
        check_core_reset_state("core reset after a run");
        wait_clamps_open();

        // Core reset alone in mid-run, then an access in the first APB cycle after it
        plan(1);
        start_sequence(1, 1'b0, 32'h4242_4242);
        wait_pass(1, 10);
        irq_seen = 1'b0;
        core_reset(4);
        released = $realtime;
        quiet_interface();
        apb_transfer(1'b1, SEED, 32'hdead_beef, data, error, ok);
        if (!ok || !error) begin
            fail("access right after the core reset did not end with pslverr");
        end
        wait_core_up();
        wait_clamps_open(released);
        check_core_reset_state("core reset in a run");
        if (irq_seen) begin
            fail("irq after a core reset in a run");
        end
        run_case(1, 1, 2, "after core reset");

        // Accesses while the core is held in reset
        @(negedge clk);
        rst_n = 1'b0;
        for (int i = 0; i < 3; i++) begin
            apb_transfer(1'b1, CTRL, 32'h0000_0301, data, error, ok);
            if (!ok || !error) begin
                fail("write during core reset without pslverr");
            end
            apb_transfer(1'b0, ID, 32'h0, data, error, ok);
            if (!ok || !error) begin
                fail("read during core reset without pslverr");
            end
        end
        rst_n = 1'b1;
        runs_started = 0;
        wait_core_up();
        check_core_reset_state("accesses during core reset");
        wait_clamps_open();

        // APB reset alone in mid-access while a run goes on
        run_case(0, 1, 0, "before APB reset");
        apb_write(SEED, 32'h1111_2222);
        plan(1);
        start_sequence(1, 1'b0, 32'h3333_4444);
        fork
            apb_transfer(1'b1, SEED, 32'h5555_6666, data, error, ok);
            begin
                @(posedge penable);
                apb_reset(4);
            end
        join
        apb_transfer(1'b0, SEED, 32'h0, data, error, ok);
        if (!ok || error || (data !== 32'h3333_4444 && data !== 32'h5555_6666)) begin
            fail($sformatf("access right after the APB reset: ok %b pslverr %b SEED %h", ok, error, data));
        end
        wait_sequence(100, status);
        check_result(status, RESULT_OK, "run across an APB reset");
        check_repair_map(1, "run across an APB reset");

        // Minimum lengths, alone and together, from random points
        for (int i = 0; i < 6; i++) begin
            plan(i % 2);
            start_sequence(2, 1'b0, $urandom);
            wait_cycles($urandom_range(0, 600));
            case (i % 3)
                0: core_reset(4);
                1: apb_reset(4);
                default: begin
                    fork
                        core_reset(4);
                        begin
                            #($urandom_range(0, 3000) * 0.001);
                            apb_reset(4);
                        end
                    join
                end
            endcase
            if (i % 3 != 1) begin
                quiet_interface();
            end
            wait_core_up();
            if (i % 3 == 1) begin
                wait_sequence(100, status);
                check_result(status, RESULT_OK, "APB reset from a random point");
                check_repair_map(i % 2, "APB reset from a random point");
            end else begin
                check_core_reset_state("minimum reset from a random point");
                wait_clamps_open();
                run_case(i % 2, 1, 0, "after minimum reset");
            end
        end

        // APB reset right after a read of nonzero data
        expect_register(ID, {24'h425452, 8'(R)}, "before an APB reset");
        apb_reset(5);
        expect_register(ID, {24'h425452, 8'(R)}, "after an APB reset");

        // Accesses held across APB resets
        for (int lead = 0; lead < 4; lead++) begin
            apb_reset_held(lead, 4 + 3 * lead);
        end
        $display("core outputs settled by clk edge %0d of a core reset", core_reset_latest + 1);

        // A reset in every core cycle of one transfer
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 3 * 40; offset += 2) begin
                reset_in_transfer(kind, offset + (kind % 2));
            end
        end
        wait_clamps_open();
        run_case(1, 1, 0, "after reset sweep");
    endtask

    task automatic test_hold();
        logic [31:0] status;
        logic [33:0] flags;
        logic [31:0] unused;
        logic [31:0] bases [4] = '{32'h9999_0000, 32'h1357_9bdf, 32'h8642_0eca, 32'h8642_0eca};
        logic error;
        logic ok;
        int rows_read = 0;

        load_case(0, "single");
        load_case(1, "o1");
        run_case(0, 2, 0, "fill both maps");

        // Hold map 1, which now holds the first case
        apb_write(MAP_HOLD, 32'h2);
        plan(1);
        start_sequence(4, 1'b0, bases[0]);
        seed_free = 1'b1;
        wait_cycles(800);
        apb_write(SEED, 32'h2222_3333);
        apb_read(STATUS, status);
        if (status[0] !== 1'b1 || status[10] !== 1'b1) begin
            fail($sformatf("run not waiting on the held map, STATUS %h", status));
        end
        if (runs_started != 1) begin
            fail($sformatf("%0d runs started against a held map, expected 1", runs_started));
        end
        for (int g = 0; g < 8; g += 3) begin
            for (int row = 0; row < 96; row++) begin
                read_map_row(1, g, row, flags);
                rows_read++;
                if (flags !== case_map[0][g*96 + row]) begin
                    fail($sformatf("held map group %0d row %0d reads %h, expected %h", g, row, flags,
                                   case_map[0][g*96 + row]));
                end
            end
        end
        if (runs_started != 1) begin
            fail("a run wrote the held map");
        end
        apb_read(STATUS, status);
        if (status[10] !== 1'b1) begin
            fail("waiting cleared while the map is held");
        end
        $display("%0d held rows read while runs waited", rows_read);

        // The released run takes the SEED written a transfer before the
        // release, and the runs after it the one written a transfer after
        apb_transfer(1'b1, SEED, bases[1], unused, error, ok, 1'b0, 1'b1);
        apb_transfer(1'b1, MAP_HOLD, 32'h0, unused, error, ok, 1'b1, 1'b1);
        apb_transfer(1'b1, SEED, bases[2], unused, error, ok, 1'b1, 1'b0);
        wait_sequence(200, status);
        check_result(status, RESULT_OK, "after release");
        if (runs_started != 4) begin
            fail($sformatf("%0d runs after release, expected 4", runs_started));
        end
        for (int i = 0; i < 4 && i < run_base_seen.size(); i++) begin
            if (run_base_seen[i] !== bases[i]) begin
                fail($sformatf("held sequence run %0d: base seed %h, expected %h", i, run_base_seen[i], bases[i]));
            end
        end
        seed_free = 1'b0;
        check_repair_map(1, "after release");
        check_map_rows(1, 1, 4);
        check_map_rows(1, 0, 4);
    endtask

    task automatic test_apb();
        logic [31:0] data;
        logic [31:0] status;
        logic error;
        logic ok;
        logic [11:0] unmapped [6] = '{12'h034, 12'h038, 12'h03C, 12'h080, 12'h400, 12'hFFC};
        longint event_cycle;
        int cleared_before = 0;
        int cleared_after = 0;

        // Reset values
        expect_register(ID, {24'h425452, 8'(R)}, "reset value");
        expect_register(CTRL, 32'h0, "reset value");
        expect_register(CMD, 32'h0, "reset value");
        expect_register(STATUS, 32'h6, "reset value");
        expect_register(IRQ_STATUS, 32'h0, "reset value");
        expect_register(IRQ_ENABLE, 32'h0, "reset value");
        expect_register(SEED, 32'h0, "reset value");
        expect_register(TIMEOUT, 32'h400, "reset value");
        expect_register(MAP_HOLD, 32'h0, "reset value");
        expect_register(MAP_READ, 32'h0, "reset value");
        expect_register(MAP_DATA_LO, 32'h0, "reset value");
        expect_register(MAP_DATA_HI, 32'h0, "reset value");
        expect_register(UNREPAIRABLE, 32'h0, "reset value");
        for (int g = 0; g < 16; g++) begin
            expect_register(RMAP_BASE + 12'(4*g), 32'h0, "reset value");
        end

        // Read and write, byte lanes ignored
        apb_write(CTRL, 32'hFFFF_FFFF);
        expect_register(CTRL, 32'h0000_FF01, "write");
        apb_write(CTRL | 12'h3, 32'h0000_0300);
        expect_register(CTRL | 12'h1, 32'h0000_0300, "paddr[1:0] ignored");
        apb_write(SEED, 32'hA5C3_0F96);
        expect_register(SEED, 32'hA5C3_0F96, "write");
        apb_write(TIMEOUT, 32'hFFFF_1234);
        expect_register(TIMEOUT, 32'h0000_1234, "write");
        apb_write(IRQ_ENABLE, 32'hFFFF_FFFF);
        expect_register(IRQ_ENABLE, 32'h7, "write");
        apb_write(MAP_HOLD, 32'hFFFF_FFFF);
        expect_register(MAP_HOLD, 32'h3, "write");
        apb_write(MAP_HOLD, 32'h0);
        apb_write(IRQ_ENABLE, 32'h0);
        apb_write(TIMEOUT, 32'h400);

        // Read-only registers ignore writes without error
        apb_write(ID, 32'h0);
        apb_write(STATUS, 32'hFFFF_FFFF);
        apb_write(UNREPAIRABLE, 32'hFF);
        apb_write(RMAP_BASE, 32'hFFFF_FFFF);
        apb_write(RMAP_BASE + 12'h3C, 32'hFFFF_FFFF);
        apb_write(MAP_DATA_LO, 32'hFFFF_FFFF);
        expect_register(ID, {24'h425452, 8'(R)}, "read-only");
        expect_register(STATUS, 32'h6, "read-only");
        expect_register(RMAP_BASE, 32'h0, "read-only");
        expect_register(RMAP_BASE + 12'h3C, 32'h0, "read-only");
        expect_register(MAP_DATA_LO, 32'h0, "read-only");

        // Unmapped addresses, each right after a read of nonzero data
        foreach (unmapped[i]) begin
            expect_register(ID, {24'h425452, 8'(R)}, "before unmapped write");
            apb_transfer(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error, ok);
            if (!ok || !error || data !== 32'h0) begin
                fail($sformatf("write to unmapped %h: pslverr %b prdata %h", unmapped[i], error, data));
            end
            expect_register(SEED, 32'hA5C3_0F96, "before unmapped read");
            apb_transfer(1'b0, unmapped[i], 32'h0, data, error, ok);
            if (!ok || !error || data !== 32'h0) begin
                fail($sformatf("read of unmapped %h: pslverr %b prdata %h", unmapped[i], error, data));
            end
        end
        expect_register(CTRL, 32'h0000_0300, "after unmapped writes");
        expect_register(SEED, 32'hA5C3_0F96, "after unmapped writes");

        // W1C and the interrupt enable
        load_case(0, "single");
        load_case(1, "last_row");
        plan(0);
        arm_interface(32'hA5C3_0F96);
        apb_write(CTRL, 32'h0);
        apb_write(IRQ_ENABLE, 32'h0);
        apb_write(CMD, 32'h1);
        wait_sequence(100, status);
        if (irq !== 1'b0) begin
            fail("irq with every source disabled");
        end
        expect_register(IRQ_STATUS, 32'h5, "run without enables");
        apb_write(IRQ_ENABLE, 32'h2);
        wait_cycles(4);
        if (irq !== 1'b0) begin
            fail("irq from a disabled source");
        end
        apb_write(IRQ_ENABLE, 32'h4);
        wait_cycles(4);
        if (irq !== 1'b1) begin
            fail("no irq with alloc_done enabled");
        end
        apb_write(IRQ_STATUS, 32'h4);
        expect_register(IRQ_STATUS, 32'h1, "W1C of alloc_done");
        wait_cycles(4);
        if (irq !== 1'b0) begin
            fail("irq after its status bit was cleared");
        end
        apb_write(IRQ_STATUS, 32'h0);
        expect_register(IRQ_STATUS, 32'h1, "W1C of nothing");
        apb_write(IRQ_STATUS, 32'h1);
        expect_register(IRQ_STATUS, 32'h0, "W1C of run_done");
        arm_interface(32'hA5C3_0F96);
        apb_write(CMD, 32'h1);
        apb_write(CMD, 32'h1);
        wait_sequence(100, status);
        if (runs_started != 1) begin
            fail($sformatf("start during a sequence was not ignored: %0d runs", runs_started));
        end

        // A second MAP_READ replaces the first
        apb_write(MAP_READ, {21'h0, 3'd1, 1'(status[9]), 7'd92});
        apb_write(MAP_READ, {21'h0, 3'd1, 1'(status[9]), 7'd17});
        expect_register(MAP_READ, {21'h0, 3'd1, 1'(status[9]), 7'd17}, "MAP_READ");
        for (int i = 0; i < 50; i++) begin
            apb_read(MAP_DATA_HI, data);
            if (data[31] === 1'b1) begin
                break;
            end
        end
        expect_register(MAP_DATA_LO, case_map[0][96 + 17][31:0], "replaced map read");
        expect_register(MAP_DATA_HI, {1'b1, 29'h0, case_map[0][96 + 17][33:32]}, "replaced map read");

        // Clear alloc_done around the cycle it is set; the event must show
        plan(1);
        start_sequence(1, 1'b0, 32'h600d_f00d);
        wait_sequence(100, status);
        event_cycle = rmap_log_cycle[rmap_log_cycle.size() - 1] - last_issue_cycle;
        apb_write(IRQ_ENABLE, 32'h4);
        for (int offset = -30; offset <= 30; offset += 2) begin
            plan(offset % 4 == 0 ? 0 : 1);
            apb_write(IRQ_STATUS, 32'h7);
            wait_cycles(4);
            irq_seen = 1'b0;
            arm_interface(32'h600d_f00d);
            apb_write(CMD, 32'h1);
            wait_pass(PASSES - 1, 0);
            wait_cycles(int'(event_cycle) + offset - 20);
            #(($urandom_range(0, 999)) * 0.001 * period_ns);
            apb_write(IRQ_STATUS, 32'h4);
            wait_sequence(100, status);
            wait_cycles(4);
            if (!irq_seen) begin
                fail($sformatf("alloc_done lost against its W1C at offset %0d", offset));
            end
            apb_read(IRQ_STATUS, data);
            if (data[2]) begin
                cleared_before++;
            end else begin
                cleared_after++;
            end
        end
        $display("W1C of alloc_done: %0d before the event, %0d after it", cleared_before, cleared_after);
        if (cleared_before == 0 || cleared_after == 0) begin
            fail("the W1C sweep did not straddle the alloc_done event");
        end

        test_seed_timing();
    endtask

    // Base seed of a run against SEED writes close to its start. B is the
    // value that SEED holds in the cycle before the run starts, and the run
    // starts two cycles before its first seed_valid.
    task automatic test_seed_timing();
        logic [31:0] status;
        logic [31:0] unused;
        logic [31:0] old_base = 32'h1357_2468;
        logic [31:0] new_base;
        logic [31:0] expected;
        logic error;
        logic ok;
        longint gap;
        longint target;
        longint first_new;
        longint margin;
        longint setup;
        int lag;
        int cycle_after = 0;
        int two_after = 0;

        load_case(2, "clean");
        plan(2);
        gap_percent = 0;
        delay_max = 0;
        start_sequence(1, 1'b0, old_base);
        wait_sequence(50, status);
        calibrate_write_lag();
        seed_free = 1'b1;

        // SEED written just before and just after CMD.start, on one bus burst
        arm_interface(32'h0);
        apb_write(CTRL, 32'h0000_0200);
        apb_transfer(1'b1, SEED, 32'h0f1e_2d3c, unused, error, ok, 1'b0, 1'b1);
        apb_transfer(1'b1, CMD, 32'h1, unused, error, ok, 1'b1, 1'b1);
        apb_transfer(1'b1, SEED, 32'h4b5a_6978, unused, error, ok, 1'b1, 1'b0);
        wait_sequence(50, status);
        check_result(status, RESULT_OK, "SEED around CMD.start");
        if (run_base_seen.size() != 2) begin
            fail($sformatf("SEED around CMD.start: %0d runs issued, expected 2", run_base_seen.size()));
        end else if (run_base_seen[0] !== 32'h0f1e_2d3c || run_base_seen[1] !== 32'h4b5a_6978) begin
            fail($sformatf("SEED around CMD.start: base seeds %h and %h, expected 0f1e2d3c and 4b5a6978",
                           run_base_seen[0], run_base_seen[1]));
        end

        // SEED written in pass 0 leaves the run's later passes alone
        arm_interface(32'h0);
        apb_write(SEED, 32'h2a2a_1b1b);
        apb_write(CMD, 32'h1);
        wait_pass(0, 0);
        apb_write(SEED, 32'h6c6c_5d5d);
        first_new = apb_setup_cycle + write_lag;
        wait_pass(1, 0);
        if (first_new >= last_issue_cycle - 2) begin
            fail("SEED write in pass 0 took effect after pass 1 was issued");
        end
        wait_sequence(50, status);
        if (run_base_seen.size() != 2) begin
            fail($sformatf("SEED in pass 0: %0d runs issued, expected 2", run_base_seen.size()));
        end else if (run_base_seen[0] !== 32'h2a2a_1b1b || run_base_seen[1] !== 32'h6c6c_5d5d) begin
            fail($sformatf("SEED in pass 0: base seeds %h and %h, expected 2a2a1b1b and 6c6c5d5d",
                           run_base_seen[0], run_base_seen[1]));
        end

        // Issue to issue of two runs, then SEED writes aimed at 2 and 4 cycles
        // before the second start, with the last pass delayed by 0 to 5 cycles.
        // The clocks drift by about a clk period in each trial, so the write
        // lands up to 5 cycles later than aimed, and the trials go on until
        // both sides of the boundary have been seen twice.
        arm_interface(old_base);
        apb_write(SEED, old_base);
        apb_write(CMD, 32'h1);
        wait_pass(0, 0);
        wait_sequence(50, status);
        gap = run_issue_cycle[1] - run_issue_cycle[0];
        for (int trial = 0; trial < 40 && (trial < 12 || cycle_after < 2 || two_after < 2); trial++) begin
            new_base = 32'h5eed_0000 + trial;
            last_pass_delay = trial % 6;
            arm_interface(old_base);
            apb_write(SEED, old_base);
            apb_write(CMD, 32'h1);
            wait_pass(0, 0);
            target = run_issue_cycle[0] + gap + last_pass_delay - 1 - 2 * (1 + trial % 2) - write_lag - burst_offset;
            while (cycle < target) begin
                @(negedge clk);
            end
            timed_write(SEED, new_base, lag, setup);
            wait_sequence(50, status);
            if (run_issue_cycle.size() != 2 || run_base_seen.size() != 2) begin
                fail($sformatf("SEED trial %0d: %0d runs issued", trial, run_issue_cycle.size()));
                continue;
            end
            if (run_base_seen[0] !== old_base) begin
                fail($sformatf("SEED trial %0d: first run base seed %h, expected %h", trial, run_base_seen[0],
                               old_base));
            end
            if (lag < 0) begin
                $display("SEED trial %0d: the clocks drifted across the timed burst, not judged", trial);
                continue;
            end

            // Cycles from the cycle of the write, at whose end SEED changes, to the run start
            margin = run_issue_cycle[1] - 2 - (setup + lag - 1);
            expected = (margin >= 2) ? new_base : old_base;
            $display("run starts %0d cycles after the SEED write: base seed %h, expected %h", margin,
                     run_base_seen[1], expected);
            if (run_base_seen[1] !== expected) begin
                fail($sformatf("run starts %0d cycles after the SEED write: base seed %h, expected %h", margin,
                               run_base_seen[1], expected));
            end
            cycle_after += (margin == 1);
            two_after += (margin == 2);
        end
        if (cycle_after == 0 || two_after == 0) begin
            fail($sformatf("SEED sweep missed the boundary: %0d runs one cycle after the write, %0d two cycles after",
                           cycle_after, two_after));
        end
        last_pass_delay = 0;
        seed_free = 1'b0;
    endtask

    task automatic test_timeout();
        logic [31:0] status;
        longint issued;
        longint ended;

        load_case(0, "single");
        load_case(1, "o1");
        run_case(0, 1, 0, "before timeout");
        apb_write(TIMEOUT, 32'd300);

        for (int i = 0; i < 2; i++) begin
            if (i == 0) begin
                mute_group = 3;
            end else begin
                short_group = 5;
            end
            plan(1);
            start_sequence(1, 1'b0, 32'h0101_0101);
            wait_pass(0, 0);
            issued = last_issue_cycle;
            while (irq !== 1'b1 && cycle < issued + 2000) begin
                @(negedge clk);
            end
            ended = cycle;
            $display("timeout after %0d cycles", ended - issued);
            if (ended - issued < 300 || ended - issued > 320) begin
                fail($sformatf("run ended %0d cycles after the pass issue, TIMEOUT 300", ended - issued));
            end
            wait_sequence(50, status);
            check_result(status, RESULT_TIMEOUT, i == 0 ? "group silent" : "group short");
            check_irq_status(3'b010, "timeout");
            check_repair_map(0, "timeout leaves the repair map");
            if (runs_started != 1 || passes_issued == 0) begin
                fail("timed-out run went on");
            end
            mute_group = -1;
            short_group = -1;
        end
        run_case(1, 1, 2, "after timeouts");
    endtask

    task automatic test_restart();
        logic [31:0] status;
        logic [33:0] flags;
        logic [33:0] expected;
        int row;

        load_case(0, "single");
        load_case(1, "o1");
        run_case(0, 1, 0, "before restart");
        plan(1);
        start_sequence(1, 1'b0, 32'hcafe_0000);
        wait_pass(1, 30);
        bt_power_good = 1'b0;
        wait_cycles(3);
        bt_power_good = 1'b1;
        wait_sequence(50, status);
        check_result(status, RESULT_POWER, "power drop in pass 1");
        check_repair_map(0, "power drop in pass 1");
        wait_clamps_open();
        gap_percent = 15;
        delay_max = 3;
        run_case(1, 2, 8, "restart after abort");

        // Power loss after the first flush of a run. The map keeps the rows
        // flushed by that run and the older rows of the later passes.
        load_case(2, "all_fail");
        load_case(3, "clean");
        gap_percent = 0;
        delay_max = 0;
        run_case(2, 1, 0, "all fail before a power loss");
        run_case(3, 1, 0, "clean between");
        plan(3);
        start_sequence(1, 1'b0, 32'h0ddb_a11e);
        wait_pass(1, 0);
        quiet_interface();
        wait_cycles(R + 24);
        bt_power_good = 1'b0;
        wait_cycles(3);
        bt_power_good = 1'b1;
        wait_sequence(50, status);
        check_result(status, RESULT_POWER, "power loss after the first flush");
        wait_clamps_open();
        wait_cycles(8);
        for (int g = 0; g < 8; g++) begin
            for (int i = 0; i < 4; i++) begin
                row = (i == 0) ? 0 : (i == 1) ? R - 1 : (i == 2) ? R : 95;
                expected = (row < R) ? case_map[3][g*96 + row] : case_map[2][g*96 + row];
                read_map_row(status[9], g, row, flags);
                if (flags !== expected) begin
                    fail($sformatf("power loss after the first flush: group %0d row %0d reads %h, expected %h",
                                   g, row, flags, expected));
                end
            end
        end
    endtask

    task automatic test_last();
        logic [31:0] status;
        load_case(0, "last_word");
        load_case(1, "last_row");
        plan(0, 1);
        gap_percent = 0;
        rmap_log.delete();
        start_sequence(3, 1'b0, 32'h0f0f_f0f0);
        wait_sequence(200, status);
        check_result(status, RESULT_OK, "last");
        check_repair_map(0, "last");
        if (rmap_log.size() != 3) begin
            fail($sformatf("%0d repair map updates, expected 3", rmap_log.size()));
        end
        for (int i = 0; i < rmap_log.size() && i < 3; i++) begin
            if (rmap_log[i] !== case_rmap_word(case_plan[i])) begin
                fail($sformatf("repair map of run %0d does not match %s", i, case_name[case_plan[i]]));
            end
        end
        if (rmap_log.size() == 3) begin
            for (int i = 0; i < 3; i++) begin
                check_run_allocation(i, i, case_plan[i], i < 2, "last");
            end
        end
        check_map_rows(0, 0, 8);
        check_map_rows(1, 1, 8);
    endtask

    // ------------------------------------------------------------------------
    // Review cases
    // ------------------------------------------------------------------------

    localparam int REVIEW_CLEAN       = 40;
    localparam int REVIEW_SINGLE      = 41;
    localparam int REVIEW_LAST_ROW    = 42;
    localparam int REVIEW_MUST_ROWS   = 43;
    localparam int REVIEW_MUST_OVER   = 44;
    localparam int REVIEW_NO_ROW      = 45;
    localparam int REVIEW_NO_SET      = 46;
    localparam int REVIEW_UNREPAIR    = 47;
    localparam int REVIEW_PAIRS       = 48;
    localparam int REVIEW_SCAN        = 49;
    localparam int REVIEW_WORDS       = 50;
    localparam int REVIEW_ISOLATED    = 51;

    task automatic load_review_cases();
        load_case(REVIEW_CLEAN, "clean");
        load_case(REVIEW_SINGLE, "single");
        load_case(REVIEW_LAST_ROW, "last_row");
        load_case(REVIEW_MUST_ROWS, "must_rows_only");
        load_case(REVIEW_MUST_OVER, "must_rows_over");
        load_case(REVIEW_NO_ROW, "no_row_to_read");
        load_case(REVIEW_NO_SET, "no_set_tried");
        load_case(REVIEW_UNREPAIR, "unrepairable");
        load_case(REVIEW_PAIRS, "pairs_unusable");
        load_case(REVIEW_SCAN, "read_behind_scan");
        load_case(REVIEW_WORDS, "rmap_words");
    endtask

    // One group of a model case, the other groups clean
    task automatic isolate_group(input int slot, input int model_slot, input int group);
        clear_map(slot, $sformatf("%s group %0d", case_name[model_slot], group), 47'h0);
        for (int row = 0; row < 96; row++) begin
            case_map[slot][group*96 + row] = case_map[model_slot][group*96 + row];
            case_fault[slot][group*96 + row] = case_fault[model_slot][group*96 + row];
        end
        case_rmap[slot][group] = case_rmap[model_slot][group];
    endtask

    // A sequence at D_b = 1 whose first allocation is timed at the pins. A
    // clean or other run goes first when the case's words are already there,
    // because an update shows only as a change.
    task automatic review_run(input int slot, input int runs, input int expected, input string what);
        logic [31:0] status;
        int spacer;
        int updates;

        gap_percent = 0;
        delay_max = 0;
        if (rmap_valid === 8'hFF && rmap === case_rmap_word(slot)) begin
            spacer = (case_rmap_word(slot) === case_rmap_word(REVIEW_CLEAN)) ? REVIEW_WORDS : REVIEW_CLEAN;
            plan(spacer);
            start_sequence(1, 1'b0, $urandom);
            wait_sequence(100, status);
            check_result(status, RESULT_OK, {what, ", run before"});
        end

        updates = rmap_log.size();
        run_first_capture.delete();
        plan(slot);
        start_sequence(runs, 1'b0, $urandom);
        wait_sequence(200, status);
        check_result(status, RESULT_OK, what);
        if (runs_started != runs) begin
            fail($sformatf("%s: %0d runs started, expected %0d", what, runs_started, runs));
        end
        if (rmap_log.size() != updates + 1) begin
            fail($sformatf("%s: %0d repair map updates, expected 1", what, rmap_log.size() - updates));
            return;
        end
        for (int g = 0; g < 8; g++) begin
            if (rmap_log[updates][47*g +: 47] !== case_rmap[slot][g]) begin
                fail($sformatf("%s: group %0d repair word %h, the model gives %h", what, g,
                               rmap_log[updates][47*g +: 47], case_rmap[slot][g]));
            end
        end
        check_allocation(0, updates, expected, what);
    endtask

    // Allocation times, one group at a time where the groups differ, since
    // the update waits for the slowest group. Group 0 of the unrepairable
    // case takes 4 cycles, which only must_rows_over can show.
    task automatic review_alloc_times();
        string what = "alloc_times";

        review_run(REVIEW_CLEAN, 1, case_alloc[REVIEW_CLEAN][ALLOC_A], {what, " clean"});
        review_run(REVIEW_SINGLE, 1, case_alloc[REVIEW_SINGLE][ALLOC_A], {what, " single"});
        review_run(REVIEW_LAST_ROW, 1, case_alloc[REVIEW_LAST_ROW][ALLOC_A], {what, " last_row"});
        review_run(REVIEW_MUST_ROWS, 1, case_alloc[REVIEW_MUST_ROWS][ALLOC_A], {what, " must_rows_only"});
        review_run(REVIEW_MUST_OVER, 1, case_alloc[REVIEW_MUST_OVER][ALLOC_A], {what, " must_rows_over"});
        for (int g = 1; g < 8; g++) begin
            isolate_group(REVIEW_ISOLATED, REVIEW_NO_ROW, g);
            review_run(REVIEW_ISOLATED, 1, single_group_allocation(REVIEW_NO_ROW, g, REVIEW_CLEAN),
                       $sformatf("%s no_row_to_read group %0d", what, g));
        end
        for (int g = 0; g < 8; g++) begin
            isolate_group(REVIEW_ISOLATED, REVIEW_NO_SET, g);
            review_run(REVIEW_ISOLATED, 1, single_group_allocation(REVIEW_NO_SET, g, REVIEW_CLEAN),
                       $sformatf("%s no_set_tried group %0d", what, g));
        end
        for (int g = 1; g < 8; g++) begin
            isolate_group(REVIEW_ISOLATED, REVIEW_UNREPAIR, g);
            review_run(REVIEW_ISOLATED, 1, single_group_allocation(REVIEW_UNREPAIR, g, REVIEW_CLEAN),
                       $sformatf("%s unrepairable group %0d", what, g));
        end
    endtask

    // The longest scan without a fitting set, alone and back to back. Its
    // 96-row scan spans both flushes of the next run as the dense case's
    // does, so W = 96.
    task automatic review_pairs_unusable();
        string what = "alloc_pairs_unusable";
        int allocation = case_alloc[REVIEW_PAIRS][ALLOC_A_DENSE];
        int expected;
        longint interval;

        review_run(REVIEW_PAIRS, 1, case_alloc[REVIEW_PAIRS][ALLOC_A], {what, " single run"});
        review_run(REVIEW_PAIRS, 4, allocation, {what, " back to back"});
        if (run_first_capture.size() != 4) begin
            fail($sformatf("%s: %0d runs captured, expected 4", what, run_first_capture.size()));
            return;
        end

        // Runs 2 and 3 wait for the allocations of runs 0 and 1
        for (int i = 1; i < 4; i++) begin
            interval = run_first_capture[i] - run_first_capture[i-1];
            expected = (i >= 2 && allocation + 6 > RUN_PERIOD) ? allocation + 6 : RUN_PERIOD;
            $display("%s: run %0d to %0d, %0d cycles", what, i - 1, i, interval);
            if (interval != expected) begin
                fail($sformatf("%s: run %0d to %0d, %0d cycles, expected %0d", what, i - 1, i, interval, expected));
            end
            if (interval > PASSES * (64 + R)) begin
                fail($sformatf("%s: run %0d to %0d, %0d cycles over the limit of %0d", what, i - 1, i, interval,
                               PASSES * (64 + R)));
            end
        end
    endtask

    // Map reads written early in the scans, with the next run flushing, so
    // that the 96-row scans of groups 1 and 5 run 2 + 96 + 96 cycles from
    // the allocation start. MAP_DATA keeps its value with valid low until
    // the read of the last MAP_READ written returns, and then holds that
    // word. Only the high word is polled, so that an answer kept for a
    // short while is seen, and the low word is read once ahead of the first
    // poll, which predates any answer if that poll finds valid low.
    task automatic reads_behind_scan(input int groups [$], input int rows [$], input logic poll_in_scan,
                                     input string what);
        logic [31:0] status;
        logic [31:0] high;
        logic [31:0] low;
        logic [31:0] unused;
        logic [33:0] old_flags;
        logic [33:0] last_flags;
        logic [10:0] last_request;
        logic error;
        logic ok;
        longint completion;
        longint first_write;
        longint scan_end;
        longint poll_cycle [$];
        logic   poll_valid [$];
        int updates;
        int map;
        int last = groups.size() - 1;
        logic long_scan = groups[0] inside {1, 5} || groups[last] inside {1, 5};

        gap_percent = 0;
        delay_max = 0;
        if (rmap_valid === 8'hFF && rmap === case_rmap_word(REVIEW_SCAN)) begin
            plan(REVIEW_CLEAN);
            start_sequence(1, 1'b0, $urandom);
            wait_sequence(100, status);
        end
        apb_read(MAP_DATA_LO, low);
        apb_read(MAP_DATA_HI, high);
        old_flags = {high[1:0], low};

        updates = rmap_log.size();
        plan(REVIEW_SCAN);
        start_sequence(2, 1'b0, $urandom);
        wait_pass(0, 0);
        apb_read(STATUS, status);
        map = status[9];
        last_flags = case_map[REVIEW_SCAN][groups[last]*96 + rows[last]];
        last_request = {3'(groups[last]), 1'(map), 7'(rows[last])};
        wait_pass(PASSES - 1, 0);
        completion = last_issue_cycle + 64 + R + 7;
        while (cycle + write_lag < completion + 4) begin
            @(negedge clk);
        end

        foreach (groups[i]) begin
            apb_transfer(1'b1, MAP_READ, {21'h0, 3'(groups[i]), 1'(map), 7'(rows[i])}, unused, error, ok, i > 0,
                         1'b1);
            if (i == 0) begin
                first_write = apb_setup_cycle + write_lag;
            end
        end
        apb_transfer(1'b0, MAP_DATA_LO, 32'h0, low, error, ok, 1'b1, 1'b1);
        for (int i = 0; i < 80; i++) begin
            apb_transfer(1'b0, MAP_DATA_HI, 32'h0, high, error, ok, 1'b1, 1'b1);
            poll_cycle.push_back(apb_setup_cycle + write_lag);
            poll_valid.push_back(high[31]);
            if (high[31] === 1'b1) begin
                break;
            end
            if (high[1:0] !== old_flags[33:32] || (i == 0 && low !== old_flags[31:0])) begin
                fail($sformatf("%s: MAP_DATA_HI %h and MAP_DATA_LO %h with valid low, expected the old word %h", what,
                               high, low, old_flags));
            end
        end
        apb_transfer(1'b0, MAP_DATA_LO, 32'h0, low, error, ok, 1'b1, 1'b0);
        if (high[31] !== 1'b1) begin
            fail($sformatf("%s: MAP_DATA never valid", what));
        end else if ({high[1:0], low} !== last_flags || high[30:2] !== '0) begin
            fail($sformatf("%s: MAP_DATA %h %h, expected group %0d row %0d, %h", what, high, low, groups[last],
                           rows[last], last_flags));
        end

        wait_sequence(100, status);
        check_result(status, RESULT_OK, what);
        expect_register(MAP_READ, {21'h0, last_request}, what);
        expect_register(MAP_DATA_LO, last_flags[31:0], {what, ", after the allocation"});
        expect_register(MAP_DATA_HI, {1'b1, 29'h0, last_flags[33:32]}, {what, ", after the allocation"});

        // The last request is answered after the first, and neither before
        // the 96-row scan of its group has read its last row. The groups see
        // alloc_start 3 cycles after the completion, and the reads take the
        // port from 2 cycles later for N + W cycles. The margin covers the
        // bench's cycle count.
        if (rmap_log.size() != updates + 1) begin
            fail($sformatf("%s: %0d repair map updates, expected 1", what, rmap_log.size() - updates));
        end
        scan_end = long_scan ? completion + 3 + 2 + 96 + 96 : completion;
        $display("%s: first MAP_READ %0d cycles after completion, scan ends about %0d after, valid seen %0d after",
                 what, first_write - completion, scan_end - completion, poll_cycle[poll_cycle.size() - 1] - completion);
        foreach (poll_cycle[i]) begin
            if (poll_valid[i] === 1'b1 && poll_cycle[i] < scan_end - 8) begin
                fail($sformatf("%s: MAP_DATA valid %0d cycles before the 96-row scan ended", what,
                               scan_end - poll_cycle[i]));
            end
        end
        if (poll_in_scan && poll_cycle[0] >= scan_end - 8) begin
            fail($sformatf("%s: no poll during the 96-row scan", what));
        end
    endtask

    task automatic review_map_read_second();
        int groups [$];
        int rows [$];

        // One read behind the scan, granted right after its last row
        groups = '{1};
        rows = '{2};
        reads_behind_scan(groups, rows, 1'b1, "map_read_second, one read");

        // A second MAP_READ, to a group whose port is free, while the first
        // is outstanding at group 1
        groups = '{1, 6};
        rows = '{4, 40};
        reads_behind_scan(groups, rows, 1'b1, "map_read_second, two reads");

        // The first answer, from group 2's shorter scan, comes long before
        // the second, which waits behind group 5's scan
        groups = '{2, 5};
        rows = '{10, 3};
        reads_behind_scan(groups, rows, 1'b1, "map_read_second, second read behind a scan");

        // A third replaces the second before it is sent. The writes take
        // most of the scan, so no poll need fall inside it.
        groups = '{1, 6, 6};
        rows = '{0, 41, 93};
        reads_behind_scan(groups, rows, 1'b0, "map_read_second, three reads");
    endtask

    // Groups of both halves, each next to one of the other half or of its own
    localparam int READ_ORDER [8] = '{3, 4, 0, 1, 7, 6, 2, 5};

    // Repair map registers read back to back from the first pclk edge after
    // an update, found at the pins or through IRQ_STATUS.alloc_done
    task automatic rmap_reads_after_update(input int slot, input logic by_interrupt, input string what);
        logic [31:0] status;
        logic [31:0] data;
        logic [31:0] expected;
        logic [11:0] address;
        logic [7:0] unrepairable_expected;
        logic error;
        logic ok;
        int updates = rmap_log.size();
        int group;

        gap_percent = 0;
        delay_max = 0;
        plan(slot);
        start_sequence(1, 1'b0, $urandom);
        if (by_interrupt) begin
            for (int i = 0; i < 200; i++) begin
                apb_read(IRQ_STATUS, data);
                if (data[2] === 1'b1) begin
                    break;
                end
            end
        end else begin
            for (int i = 0; i < 5000 && rmap_log.size() == updates; i++) begin
                @(negedge clk);
            end
        end
        if (rmap_log.size() != updates + 1) begin
            fail($sformatf("%s: no repair map update to read after", what));
        end

        for (int i = 0; i < 16; i++) begin
            group = READ_ORDER[(i / 4) * 2 + ((i % 4 == 1 || i % 4 == 2) ? 1 : 0)];
            address = RMAP_BASE + 12'(8 * group + ((i % 4 >= 2) ? 4 : 0));
            expected = (i % 4 >= 2) ? {1'b1, 16'h0, case_rmap[slot][group][46:32]} : case_rmap[slot][group][31:0];
            apb_transfer(1'b0, address, 32'h0, data, error, ok, i > 0, 1'b1);
            if (data !== expected || error) begin
                fail($sformatf("%s: %s_%0d reads %h, expected %h", what, (i % 4 >= 2) ? "RMAP_HI" : "RMAP_LO", group,
                               data, expected));
            end
        end
        for (int g = 0; g < 8; g++) begin
            unrepairable_expected[g] = case_rmap[slot][g][46];
        end
        apb_transfer(1'b0, UNREPAIRABLE, 32'h0, data, error, ok, 1'b1, 1'b0);
        if (data !== {24'h0, unrepairable_expected}) begin
            fail($sformatf("%s: UNREPAIRABLE reads %h, expected %h", what, data, unrepairable_expected));
        end
        wait_sequence(100, status);
        check_result(status, RESULT_OK, what);
    endtask

    task automatic review_rmap_read_groups();
        logic [31:0] status;

        // Every group's words differ from the other case's, group 5's low word aside
        if (rmap_valid === 8'hFF && rmap === case_rmap_word(REVIEW_WORDS)) begin
            plan(REVIEW_CLEAN);
            start_sequence(1, 1'b0, $urandom);
            wait_sequence(100, status);
        end
        rmap_reads_after_update(REVIEW_WORDS, 1'b0, "rmap_read_groups, update at the pins");
        rmap_reads_after_update(REVIEW_CLEAN, 1'b0, "rmap_read_groups, update to clean at the pins");
        rmap_reads_after_update(REVIEW_WORDS, 1'b1, "rmap_read_groups, after alloc_done");
    endtask

    // B is the value that SEED holds in cycle S - 1
    task automatic review_seed_window();
        string what = "seed_window";
        logic [31:0] status;
        logic [31:0] unused;
        logic [31:0] base = 32'h3c3c_a5a5;
        logic [31:0] old_base = 32'h0123_4567;
        logic [31:0] new_base;
        logic [31:0] expected;
        logic [31:0] held_bases [2] = '{32'h7e57_0001, 32'h7e57_0002};
        logic error;
        logic ok;
        longint gap;
        longint target;
        longint margin;
        longint setup;
        int errors_before;
        int pass_errors_before = pass_seed_errors;
        int lag;
        int map_next;
        int landed [5] = '{0, 0, 0, 0, 0};

        // Three runs back to back with one SEED value, every group and pass checked
        errors_before = seed_errors;
        gap_percent = 0;
        delay_max = 0;
        run_first_capture.delete();
        plan(REVIEW_CLEAN);
        start_sequence(3, 1'b0, base);
        wait_sequence(100, status);
        check_result(status, RESULT_OK, what);
        if (run_base_seen.size() != 3) begin
            fail($sformatf("%s: %0d runs issued, expected 3", what, run_base_seen.size()));
        end
        foreach (run_base_seen[i]) begin
            if (run_base_seen[i] !== base) begin
                fail($sformatf("%s: run %0d of three base seed %h, expected %h", what, i, run_base_seen[i], base));
            end
        end
        for (int i = 1; i < run_first_capture.size(); i++) begin
            if (run_first_capture[i] - run_first_capture[i-1] != RUN_PERIOD) begin
                fail($sformatf("%s: runs %0d and %0d not back to back (%0d cycles)", what, i - 1, i,
                               run_first_capture[i] - run_first_capture[i-1]));
            end
        end
        if (seed_errors != errors_before) begin
            fail($sformatf("%s: %0d group seeds of three runs differ from seed(g, k) of B", what,
                           seed_errors - errors_before));
        end

        // SEED written while the first run of two waits on MAP_HOLD. The
        // release write starts it, between two SEED writes one transfer away.
        apb_read(STATUS, status);
        map_next = 1 - status[9];
        apb_write(MAP_HOLD, 32'(1 << map_next));
        arm_interface(32'h0);
        seed_free = 1'b1;
        apb_write(SEED, 32'h0bad_0001);
        apb_write(CTRL, 32'h0000_0200);
        apb_write(CMD, 32'h1);
        wait_cycles(300);
        apb_write(SEED, 32'h0bad_0002);
        apb_read(STATUS, status);
        if (status[0] !== 1'b1 || status[10] !== 1'b1 || runs_started != 0) begin
            fail($sformatf("%s: run not waiting on MAP_HOLD, STATUS %h, %0d runs", what, status, runs_started));
        end
        apb_transfer(1'b1, SEED, held_bases[0], unused, error, ok, 1'b0, 1'b1);
        apb_transfer(1'b1, MAP_HOLD, 32'h0, unused, error, ok, 1'b1, 1'b1);
        apb_transfer(1'b1, SEED, held_bases[1], unused, error, ok, 1'b1, 1'b0);
        wait_sequence(100, status);
        check_result(status, RESULT_OK, what);
        if (run_base_seen.size() != 2) begin
            fail($sformatf("%s: %0d runs after the release, expected 2", what, run_base_seen.size()));
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (run_base_seen[i] !== held_bases[i]) begin
                    fail($sformatf("%s: run %0d after the release base seed %h, expected %h", what, i,
                                   run_base_seen[i], held_bases[i]));
                end
            end
        end

        // SEED writes landing from 2 cycles before to 1 cycle after the
        // second start of two. The run start and the write both follow pclk
        // edges, so the delay of the last pass, 0 to 5 cycles, sets where
        // the write lands. Each landing is measured, and trials go on until
        // the write has landed in each of S - 2 to S + 1 at least once.
        calibrate_write_lag();
        arm_interface(old_base);
        apb_write(SEED, old_base);
        apb_write(CMD, 32'h1);
        wait_sequence(50, status);
        gap = run_issue_cycle[1] - run_issue_cycle[0];
        for (int trial = 0; trial < 36 && (trial < 12 || landed[0] == 0 || landed[1] == 0 || landed[2] == 0 ||
                                           landed[3] == 0); trial++) begin
            new_base = 32'h5eed_a000 + trial;
            last_pass_delay = trial % 6;
            arm_interface(old_base);
            apb_write(SEED, old_base);
            apb_write(CMD, 32'h1);
            wait_pass(0, 0);
            target = run_issue_cycle[0] + gap + last_pass_delay - 2 - (write_lag - 1) - burst_offset - 3;
            while (cycle < target) begin
                @(negedge clk);
            end
            timed_write(SEED, new_base, lag, setup);
            wait_sequence(50, status);
            if (run_issue_cycle.size() != 2 || run_base_seen.size() != 2) begin
                fail($sformatf("%s: trial %0d, %0d runs issued", what, trial, run_issue_cycle.size()));
                continue;
            end
            if (run_base_seen[0] !== old_base) begin
                fail($sformatf("%s: trial %0d, first run base seed %h, expected %h", what, trial, run_base_seen[0],
                               old_base));
            end
            if (lag < 0) begin
                continue;
            end
            margin = run_issue_cycle[1] - 2 - (setup + lag - 1);
            expected = (margin >= 2) ? new_base : old_base;
            $display("%s: SEED written %0d cycles before the start, base seed %h, expected %h", what, margin,
                     run_base_seen[1], expected);
            if (run_base_seen[1] !== expected) begin
                fail($sformatf("%s: SEED written %0d cycles before the start, base seed %h, expected %h", what,
                               margin, run_base_seen[1], expected));
            end
            if (margin >= -1 && margin <= 3) begin
                landed[margin + 1]++;
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (landed[i] == 0) begin
                fail($sformatf("%s: no SEED write landed in cycle S %s %0d", what, (i == 0) ? "+" : "-",
                               (i == 0) ? 1 : i - 1));
            end
        end
        last_pass_delay = 0;
        seed_free = 1'b0;
        apb_write(CTRL, 32'h0);
        if (pass_seed_errors != pass_errors_before) begin
            fail($sformatf("%s: %0d passes carried another base seed than pass 0 of their run", what,
                           pass_seed_errors - pass_errors_before));
        end
    endtask

    task automatic test_review();
        load_review_cases();
        review_alloc_times();
        review_pairs_unusable();
        review_seed_window();
        review_map_read_second();
        review_rmap_read_groups();
    endtask

    // ------------------------------------------------------------------------
    // Aborted runs
    // ------------------------------------------------------------------------

    localparam int LATE_FAIL_GROUP  = 3;
    localparam int LATE_FLUSH_GROUP = 5;
    localparam int LATE_GAP         = 6;
    localparam int LATE_TIMEOUT     = 120;
    localparam int LATE_NONE        = 99;

    localparam logic [31:0] LATE_BASE = 32'h1a7e_0b0e;

    localparam int LATE_SINGLE  = 60;
    localparam int LATE_CLEAN   = 61;
    localparam int LATE_FAILING = 62;
    localparam int LATE_MAPS    = 63;

    localparam string ABORT_NAME [2] = '{"TIMEOUT", "SOF"};

    // Cycle S of the run whose first issue the interface saw last
    function automatic longint run_start_cycle();
        return (run_issue_cycle.size() > 0) ? run_issue_cycle[0] - 2 : -1;
    endfunction

    function automatic string start_relative(input longint offset);
        if (offset == LATE_NONE) begin
            return "no cycle up to S + 1";
        end
        return (offset < 0) ? $sformatf("S - %0d", -offset) : $sformatf("S + %0d", offset);
    endfunction

    // Flags that differ in every row of every group and case. Every regular
    // row is a must row, so every group is unrepairable.
    task automatic distinct_map(input int slot, input int tag);
        clear_map(slot, $sformatf("distinct %0d", tag), UNREPAIRABLE_WORD);
        for (int i = 0; i < 768; i++) begin
            case_map[slot][i] = {2'b11, 8'(tag), 8'(i / 96), 8'(i % 96), ~8'(i % 96)};
        end
    endtask

    // CMD.start with one word of a group aimed at cycle S + aim: the group's
    // next word, or its held 64th word. S follows the setup of the transfer
    // by start_lag cycles as the last trial measured, give or take one.
    task automatic start_aimed(input int group, input int aim, input longint start_lag, input logic last_word,
                               output longint setup);
        fork
            apb_write(CMD, 32'h1);
            begin
                @(posedge psel);
                setup = apb_setup_cycle;
                if (last_word) begin
                    last_word_at = setup + start_lag + aim;
                end else if (setup + start_lag + aim >= start_at[group]) begin
                    start_at[group] = setup + start_lag + aim;
                end
            end
        join
    endtask

    // Run n is aborted by TIMEOUT or SOF while group 3 goes on sending its
    // failing words, and one of them is at the pins from S - 5 to S + 1 of
    // run n + 1. Run n + 1 has no failing word, so sof stays low from its
    // first seed_valid and it completes OK and is allocated.
    task automatic late_fail_trial(input int kind, input int aim, inout longint start_lag, output int offset);
        string what = {"late_fail after ", ABORT_NAME[kind]};
        logic [31:0] status;
        longint setup;
        longint start;

        // Run n
        offset = LATE_NONE;
        gap_group = LATE_FAIL_GROUP;
        gap_cycles = LATE_GAP;
        gap_pass = -1;
        send_after_sof = 1'b1;
        plan(LATE_FAILING);
        arm_interface(LATE_BASE);
        apb_write(TIMEOUT, LATE_TIMEOUT);
        apb_write(CTRL, {16'h0, 8'd1, 7'h0, 1'(kind)});
        apb_write(CMD, 32'h1);
        wait_pass(0, 0);

        // Run n + 1 is set up during the drain, since group 3's pass ends
        // 448 cycles after its issue
        while (cycle < last_issue_cycle + ((kind == 1) ? 30 : LATE_TIMEOUT + 10)) begin
            @(negedge clk);
        end
        apb_read(STATUS, status);
        if (status[0] !== 1'b1) begin
            fail($sformatf("%s: run n not draining, STATUS %h", what, status));
        end
        check_result(status, (kind == 1) ? RESULT_SOF : RESULT_TIMEOUT, {what, ", run n"});
        gap_group = -1;
        plan(LATE_CLEAN);
        apb_write(TIMEOUT, 32'h400);
        apb_write(CTRL, 32'h0000_0101);
        apb_write(IRQ_STATUS, 32'h7);
        for (int i = 0; i < 20 && status[0] !== 1'b0; i++) begin
            apb_read(STATUS, status);
        end
        if (status[0] !== 1'b0) begin
            fail($sformatf("%s: run n still busy, STATUS %h", what, status));
        end

        // Run n + 1
        arm_interface(LATE_BASE);
        sof_high_cycle = -1;
        sof_watch = 1'b1;
        start_aimed(LATE_FAIL_GROUP, aim, start_lag, 1'b0, setup);
        wait_sequence(50, status);
        sof_watch = 1'b0;
        sof_watch_from = -1;
        send_after_sof = 1'b0;
        start = run_start_cycle();
        if (start < 0) begin
            fail({what, ": run n + 1 never issued"});
            return;
        end
        start_lag = start - setup;
        if (prior_word_failed[LATE_FAIL_GROUP] && prior_word_cycle[LATE_FAIL_GROUP] >= start - 5) begin
            offset = int'(prior_word_cycle[LATE_FAIL_GROUP] - start);
        end
        $display("%s: old failing word in %s, sof %s", what, start_relative(offset),
                 (sof_high_cycle < 0) ? "low" : $sformatf("high in %s", start_relative(sof_high_cycle - start)));

        if (sof_high_cycle >= 0) begin
            fail($sformatf("%s: old failing word in %s, sof high in %s of run n + 1", what, start_relative(offset),
                           start_relative(sof_high_cycle - start)));
        end
        check_result(status, RESULT_OK, $sformatf("%s, old failing word in %s", what, start_relative(offset)));
        check_irq_status(3'b101, {what, ", run n + 1"});
    endtask

    task automatic test_late_fail();
        longint start_lag = 16;
        int offset;
        int kind;
        int aim;
        int seen [2][7];
        logic found;

        load_case(LATE_SINGLE, "single");
        load_case(LATE_CLEAN, "clean");
        clear_map(LATE_FAILING, "group 3 failing in pass 0", 47'h0);
        case_map[LATE_FAILING][LATE_FAIL_GROUP*96 + 5] = 34'h0_0000_0010;
        gap_percent = 0;
        delay_max = 0;
        run_case(LATE_SINGLE, 1, 0, "late_fail, run before");
        apb_write(SEED, LATE_BASE);
        foreach (seen[k, i]) begin
            seen[k][i] = 0;
        end

        // Aim at each cycle that no word has landed in yet
        for (int trial = 0; trial < 48; trial++) begin
            found = 1'b0;
            for (int k = 0; k < 2 && !found; k++) begin
                for (int i = 0; i < 7 && !found; i++) begin
                    if (seen[k][i] == 0) begin
                        kind = k;
                        aim = i - 5;
                        found = 1'b1;
                    end
                end
            end
            if (!found) begin
                break;
            end
            late_fail_trial(kind, aim, start_lag, offset);
            if (offset >= -5 && offset <= 1) begin
                seen[kind][offset + 5]++;
            end
        end
        for (int k = 0; k < 2; k++) begin
            for (int i = 0; i < 7; i++) begin
                if (seen[k][i] == 0) begin
                    fail($sformatf("late_fail: no old failing word in %s after %s", start_relative(i - 5),
                                   ABORT_NAME[k]));
                end
            end
        end
    endtask

    // Run n times out in its last pass, whose slow group goes on sending,
    // and the group's 64th word is at the pins in cycle S + aim of run
    // n + 1, which writes the map of run n - 1. Until run n + 1 flushes a
    // row, the row holds the flags of run n - 1, and a power loss that ends
    // run n + 1 before its first flush leaves them all.
    task automatic late_flush_trial(input int kind, input int aim, inout longint start_lag, output int offset,
                                    input int tag);
        string what = (kind == 1) ? "late_flush with a power loss" : "late_flush";
        int previous = LATE_MAPS + 1 + tag % 3;
        int aborted = LATE_MAPS + 1 + (tag + 1) % 3;
        int next = LATE_MAPS + 1 + (tag + 2) % 3;
        int rows [3] = '{0, R / 2, R - 1};
        int map;
        logic [31:0] status;
        logic [33:0] flags;
        logic [33:0] expected;
        longint setup;
        longint start;
        longint first_flush;

        // Run n - 1 writes map M
        offset = LATE_NONE;
        gap_group = -1;
        hold_last_word = 1'b0;
        first_pass_delay = 0;
        plan(previous);
        start_sequence(1, 1'b0, LATE_BASE);
        wait_sequence(50, status);
        check_result(status, RESULT_OK, {what, ", run n - 1"});
        map = status[9];

        // Run n, group 5 slow in the last pass and its 64th word held
        gap_group = LATE_FLUSH_GROUP;
        gap_cycles = LATE_GAP;
        gap_pass = PASSES - 1;
        hold_last_word = 1'b1;
        last_word_at = -1;
        plan(aborted);
        apb_write(TIMEOUT, LATE_TIMEOUT);
        arm_interface(LATE_BASE);
        apb_write(CMD, 32'h1);
        wait_pass(PASSES - 1, 0);
        apb_write(TIMEOUT, 32'h400);
        apb_write(IRQ_STATUS, 32'h7);
        wait_sequence(50, status);
        check_result(status, RESULT_TIMEOUT, {what, ", run n"});
        for (int i = 0; i < 1000 && word_number[LATE_FLUSH_GROUP] < 63; i++) begin
            @(negedge clk);
        end
        if (word_number[LATE_FLUSH_GROUP] != 63) begin
            fail($sformatf("%s: %0d words of group %0d sent before the start", what, word_number[LATE_FLUSH_GROUP],
                           LATE_FLUSH_GROUP));
        end

        // Run n + 1 on map M. Without a power loss its words wait long
        // enough for three map reads.
        gap_group = -1;
        hold_last_word = 1'b0;
        plan(next);
        arm_interface(LATE_BASE);
        first_pass_delay = (kind == 1) ? 0 : 600;
        start_aimed(LATE_FLUSH_GROUP, aim, start_lag, 1'b1, setup);
        for (int i = 0; i < 100 && run_issue_cycle.size() == 0; i++) begin
            @(negedge clk);
        end
        start = run_start_cycle();
        if (start < 0) begin
            fail({what, ": run n + 1 never issued"});
            return;
        end
        start_lag = start - setup;
        if (prior_word_cycle[LATE_FLUSH_GROUP] == last_word_at) begin
            offset = int'(last_word_at - start);
        end
        $display("%s: 64th word of the aborted pass in %s", what, start_relative(offset));

        if (kind == 1) begin
            while (cycle < start + 24) begin
                @(negedge clk);
            end
            bt_power_good = 1'b0;
            wait_cycles(6);
            bt_power_good = 1'b1;
            wait_sequence(50, status);
            check_result(status, RESULT_POWER, what);
            wait_clamps_open();
        end else begin
            while (cycle < start + R + 12) begin
                @(negedge clk);
            end
        end

        foreach (rows[i]) begin
            read_map_row(map, LATE_FLUSH_GROUP, rows[i], flags);
            expected = case_map[previous][LATE_FLUSH_GROUP*96 + rows[i]];
            if (flags !== expected) begin
                fail($sformatf("%s, 64th word in %s: map %0d group %0d row %0d reads %h, expected %h of run n - 1%s", what,
                               start_relative(offset), map, LATE_FLUSH_GROUP, rows[i], flags, expected,
                               (flags === case_map[aborted][LATE_FLUSH_GROUP*96 + (PASSES - 1)*R + rows[i]]) ?
                               $sformatf(", run n's row %0d", (PASSES - 1)*R + rows[i]) : ""));
            end
        end
        if (kind == 1) begin
            return;
        end

        // The first flush of run n + 1 is 4 cycles after its 64th word
        first_flush = start + 3 + first_pass_delay + 63 + 4;
        if (cycle >= first_flush) begin
            fail($sformatf("%s: map reads ended %0d cycles after run n + 1 could flush", what, cycle - first_flush));
        end
        first_pass_delay = 0;
        wait_sequence(50, status);
        check_result(status, RESULT_OK, {what, ", run n + 1"});
        foreach (rows[i]) begin
            read_map_row(map, LATE_FLUSH_GROUP, rows[i], flags);
            expected = case_map[next][LATE_FLUSH_GROUP*96 + rows[i]];
            if (flags !== expected) begin
                fail($sformatf("%s: after run n + 1, map %0d group %0d row %0d reads %h, expected %h", what, map,
                               LATE_FLUSH_GROUP, rows[i], flags, expected));
            end
        end
    endtask

    task automatic test_late_flush();
        logic [31:0] status;
        longint start_lag = 16;
        int offset;
        int kind;
        int aim;
        int seen [2][3];
        logic found;

        for (int i = 0; i < 4; i++) begin
            distinct_map(LATE_MAPS + i, i + 1);
        end
        gap_percent = 0;
        delay_max = 0;
        plan(LATE_MAPS);
        start_sequence(1, 1'b0, LATE_BASE);
        wait_sequence(50, status);
        check_result(status, RESULT_OK, "late_flush, first map");
        foreach (seen[k, i]) begin
            seen[k][i] = 0;
        end

        for (int trial = 0; trial < 24; trial++) begin
            found = 1'b0;
            for (int k = 0; k < 2 && !found; k++) begin
                for (int i = 0; i < 3 && !found; i++) begin
                    if (seen[k][i] == 0) begin
                        kind = k;
                        aim = i - 1;
                        found = 1'b1;
                    end
                end
            end
            if (!found) begin
                break;
            end
            late_flush_trial(kind, aim, start_lag, offset, trial);
            if (offset >= -1 && offset <= 1) begin
                seen[kind][offset + 1]++;
            end
        end
        for (int k = 0; k < 2; k++) begin
            for (int i = 0; i < 3; i++) begin
                if (seen[k][i] == 0) begin
                    fail($sformatf("late_flush: no 64th word in %s%s", start_relative(i - 1),
                                   (k == 1) ? " with a power loss" : ""));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    task automatic run_test(input string name);
        case (name)
            "workload": test_workload();
            "maps": begin
                test_maps('{"clean", "all_fail", "single", "o1", "c3", "c4", "c4b", "unrepairable",
                            "random_1", "random_2", "random_3", "random_4", "slot_overflow",
                            "must_rows_only", "spare_flags"});
                test_search_length();
            end
            "probes":   test_probes();
            "dense": begin
                test_dense();
                test_readback();
            end
            "sof":      test_sof();
            "power":    test_power();
            "resets":   test_resets();
            "hold":     test_hold();
            "apb":      test_apb();
            "timeout":  test_timeout();
            "restart":  test_restart();
            "last":     test_last();
            "review":   test_review();
            "late_fail":  test_late_fail();
            "late_flush": test_late_flush();
            default:    fail($sformatf("unknown test %s", name));
        endcase
    endtask

    function automatic void split_tests(input string list, ref string names [$]);
        int start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list[i] == ",") begin
                names.push_back(list.substr(start, i - 1));
                start = i + 1;
            end
        end
    endfunction

    // A run takes one test or a comma-separated list of tests
    initial begin
        string test_name = "workload";
        string tests [$];
        int seed_value = 1;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed_value));
        void'($urandom(seed_value));
        for (int g = 0; g < 8; g++) begin
            active[g] = 1'b0;
        end
        plan(0);
        load_case(0, "clean");

        power_up();
        split_tests(test_name, tests);

        // Each test of a list starts from a power-up of its own, as it does alone
        foreach (tests[i]) begin
            if (i > 0) begin
                power_up();
            end
            run_test(tests[i]);
        end

        if (apb_waits_max > 0) begin
            $display("APB wait states %0d to %0d, %0d transfers off the predicted count (clk %0.4f ns, pclk %0.4f ns)",
                     apb_waits_min, apb_waits_max, apb_waits_wrong, clk_period_seen_ns, pclk_period_seen_ns);
        end
        if (allocations_timed > 0) begin
            $display("%0d allocations timed", allocations_timed);
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2ms;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
