// ============================================================================
// btr_tile_tb.sv  Self-checking testbench of one tile
// ============================================================================

`timescale 1ns/1ps
`include "btr_config.vh"

module btr_tile_tb;

    localparam integer R = `BTR_ROWS_PER_PASS;
    localparam integer W = R * 34;

    // ------------------------------------------------------------------------
    // Clock and DUT
    // ------------------------------------------------------------------------

    real period_ns = 0.66667;
    logic clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    logic            tile_rst = 1'b1;
    logic [W-1:0]    cap_data = '0;
    logic            cap_valid = 1'b0;
    logic [31:0]     seed = '0;
    logic            seed_load = 1'b0;
    logic            pass_last = 1'b0;
    wire  [3:0]      scan_out;
    wire             any_fail;
    wire             pass_done;
    wire             flush_valid;
    wire  [33:0]     flush_row;
    wire  [5:0]      flush_count;
    wire             col_valid;
    wire  [32*6-1:0] col_count;

    btr_tile dut (
        .clk         (clk),
        .tile_rst    (tile_rst),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (4'b0),
        .scan_out    (scan_out),
        .cap_data    (cap_data),
        .cap_valid   (cap_valid),
        .seed        (seed),
        .any_fail    (any_fail),
        .seed_load   (seed_load),
        .pass_last   (pass_last),
        .pass_done   (pass_done),
        .flush_valid (flush_valid),
        .flush_row   (flush_row),
        .flush_count (flush_count),
        .col_valid   (col_valid),
        .col_count   (col_count)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int errors = 0;
    longint cycle = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Pattern generator
    // ------------------------------------------------------------------------

    int unsigned bit_index [W];

    initial begin
        for (int r = 0; r < R; r++) begin
            for (int c = 0; c < 34; c++) begin
                bit_index[r*34 + c] = (7*r + c) % 31;
            end
        end
    end

    function automatic logic [30:0] lfsr_start(input logic [31:0] s);
        return (s[30:0] == 31'h0) ? 31'h1 : s[30:0];
    endfunction

    function automatic logic [30:0] lfsr_next(input logic [30:0] l);
        return {l[29:0], l[30] ^ l[27]};
    endfunction

    function automatic logic [W-1:0] expected_word(input logic [30:0] l, input logic flip);
        logic [W-1:0] word;
        for (int b = 0; b < W; b++) begin
            word[b] = l[bit_index[b]] ^ flip;
        end
        return word;
    endfunction

    function automatic logic [W-1:0] random_word();
        logic [W-1:0] word;
        for (int b = 0; b < W; b += 32) begin
            word[b +: 32] = $urandom;
        end
        return word;
    endfunction

    function automatic logic [5:0] popcount32(input logic [31:0] v);
        logic [5:0] n = 0;
        for (int i = 0; i < 32; i++) begin
            n += v[i];
        end
        return n;
    endfunction

    function automatic logic [32*6-1:0] column_counts(input logic [W-1:0] flags, input logic last);
        logic [32*6-1:0] counts = '0;
        int rows = last ? R - 4 : R;
        for (int c = 0; c < 32; c++) begin
            for (int r = 0; r < rows; r++) begin
                counts[6*c +: 6] += flags[r*34 + c];
            end
        end
        return counts;
    endfunction

    // ------------------------------------------------------------------------
    // Reference state of the tile, advanced by the driver
    // ------------------------------------------------------------------------

    logic         counting = 1'b0;
    int           word_number = 0;
    logic [30:0]  lfsr = 31'h1;
    logic         toggle = 1'b0;
    logic         current_last = 1'b0;
    logic [W-1:0] flags = '0;

    // Expected per-cycle pins, indexed by the cycle the word was driven in
    logic         fail_ring [16];
    logic         done_ring [16];
    longint       ring_cycle [16];

    // Finished passes waiting for their flush
    logic [W-1:0] queue_flags [$];
    logic         queue_last [$];

    // Flush tracking
    int           flush_delay = -1;
    logic         flush_active = 1'b0;
    longint       flush_done_at = 0;
    logic [W-1:0] flush_flags;
    logic         flush_last;
    int           flush_rows_seen = 0;
    logic         column_pending = 1'b0;
    longint       column_deadline = 0;
    logic [32*6-1:0] column_expected = '0;
    logic [32*6-1:0] column_held = '0;
    int           passes_done = 0;
    int           flush_rows_total = 0;
    int           flushes_complete = 0;
    logic         last_fail_seen = 1'b0;

    // The tile registers tile_rst, so the inputs of a cycle meet the pin value
    // of the cycle before
    logic         reset_pin_before = 1'b1;

    function automatic void clear_model();
        counting = 1'b0;
        word_number = 0;
        flags = '0;
        queue_flags.delete();
        queue_last.delete();
        flush_active = 1'b0;
        column_pending = 1'b0;
        column_held = '0;
        for (int i = 0; i < 16; i++) begin
            fail_ring[i] = 1'b0;
            done_ring[i] = 1'b0;
            ring_cycle[i] = -1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Monitor, called once per rising edge before the driver
    // ------------------------------------------------------------------------

    function automatic logic fail_expected(input longint driven);
        return (driven >= 0 && ring_cycle[driven % 16] == driven) ? fail_ring[driven % 16] : 1'b0;
    endfunction

    function automatic logic done_expected(input longint driven);
        return (driven >= 0 && ring_cycle[driven % 16] == driven) ? done_ring[driven % 16] : 1'b0;
    endfunction

    task automatic monitor();
        logic expected_fail;
        logic expected_done;

        // Outputs are judged only once the first reset has reached the
        // output flops, two edges after the pin, because the tile may start
        // from any state
        if (cycle < 3) begin
            return;
        end

        if (scan_out !== 4'b0) begin
            fail("scan_out is not 0");
        end

        // Fail bit three edges after the word
        expected_fail = fail_expected(cycle - 3);
        if (any_fail !== expected_fail) begin
            fail($sformatf("any_fail %b, expected %b for the word of cycle %0d", any_fail, expected_fail, cycle - 3));
        end
        if (any_fail === 1'b1 && done_expected(cycle - 3) === 1'b1) begin
            last_fail_seen = 1'b1;
        end

        // Pass done two edges after the 64th word
        expected_done = done_expected(cycle - 2);
        if (pass_done !== expected_done) begin
            fail($sformatf("pass_done %b, expected %b", pass_done, expected_done));
        end
        if (expected_done) begin
            if (queue_flags.size() == 0) begin
                fail("pass_done with no finished pass in the model");
            end else begin
                if (flush_active) begin
                    fail("pass_done while the previous flush is still running");
                end
                flush_flags = queue_flags.pop_front();
                flush_last = queue_last.pop_front();
                flush_active = 1'b1;
                flush_done_at = cycle;
                flush_rows_seen = 0;
                column_pending = 1'b1;
                column_expected = column_counts(flush_flags, flush_last);
                passes_done++;
            end
        end

        // Flush rows in order, a fixed delay after pass_done
        if (flush_valid === 1'b1) begin
            if (!flush_active) begin
                fail("flush_valid with no flush due");
            end else begin
                if (flush_rows_seen == 0) begin
                    if (flush_delay < 0) begin
                        flush_delay = int'(cycle - flush_done_at);
                        $display("flush starts %0d cycles after pass_done", flush_delay);
                        if (flush_delay > 6) begin
                            fail($sformatf("flush starts %0d cycles after pass_done", flush_delay));
                        end
                    end else if (cycle - flush_done_at != flush_delay) begin
                        fail($sformatf("flush starts %0d cycles after pass_done, earlier passes took %0d",
                                       cycle - flush_done_at, flush_delay));
                    end
                end
                if (flush_row !== flush_flags[flush_rows_seen*34 +: 34]) begin
                    fail($sformatf("flush row %0d is %h, expected %h", flush_rows_seen, flush_row,
                                   flush_flags[flush_rows_seen*34 +: 34]));
                end
                if (flush_count !== popcount32(flush_flags[flush_rows_seen*34 +: 32])) begin
                    fail($sformatf("flush count of row %0d is %0d, expected %0d", flush_rows_seen, flush_count,
                                   popcount32(flush_flags[flush_rows_seen*34 +: 32])));
                end
                flush_rows_seen++;
                flush_rows_total++;
                if (flush_rows_seen == R) begin
                    flushes_complete++;
                    flush_active = 1'b0;
                    column_deadline = cycle + 1;
                end
            end
        end else if (flush_valid !== 1'b0) begin
            fail("flush_valid unknown");
        end else if (flush_active && flush_rows_seen > 0) begin
            fail($sformatf("flush_valid fell after %0d rows", flush_rows_seen));
        end else if (flush_active && flush_delay >= 0 && cycle - flush_done_at > flush_delay) begin
            fail("flush did not start in time");
            flush_active = 1'b0;
        end

        // Column counts once per pass, then held
        if (col_valid === 1'b1) begin
            if (!column_pending) begin
                fail("col_valid with no pass to count");
            end else if (col_count !== column_expected) begin
                fail($sformatf("col_count %h, expected %h (last pass %b)", col_count, column_expected, flush_last));
            end
            column_pending = 1'b0;
            column_held = column_expected;
        end else if (col_valid !== 1'b0) begin
            fail("col_valid unknown");
        end else begin
            if (col_count !== column_held) begin
                fail("col_count changed without col_valid");
                column_held = col_count;
            end
            if (column_pending && !flush_active && cycle >= column_deadline) begin
                fail("col_valid later than the cycle after the last flush row");
                column_pending = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Driver: one call per cycle
    // ------------------------------------------------------------------------

    // Advance to the next edge, check, then drive the next cycle
    task automatic drive(input logic valid, input logic [W-1:0] invert, input logic load,
                         input logic [31:0] load_seed, input logic last, input logic reset);
        logic word_counts;
        logic in_reset;

        // Sample and drive on the falling edge, clear of the flops
        @(negedge clk);
        cycle++;
        monitor();

        in_reset = reset_pin_before;
        reset_pin_before = reset;
        word_counts = valid && !load && counting && !in_reset;
        ring_cycle[cycle % 16] = cycle;
        fail_ring[cycle % 16] = 1'b0;
        done_ring[cycle % 16] = 1'b0;

        tile_rst = reset;
        cap_valid = valid;
        seed_load = load;
        seed = load ? load_seed : $urandom;
        pass_last = load ? last : $urandom_range(0, 1);

        if (word_counts) begin
            cap_data = expected_word(lfsr, toggle & word_number[0]) ^ invert;
            fail_ring[cycle % 16] = |invert;
            flags |= invert;
            if (!toggle) begin
                lfsr = lfsr_next(lfsr);
            end
            word_number++;
            if (word_number == 64) begin
                done_ring[cycle % 16] = 1'b1;
                queue_flags.push_back(flags);
                queue_last.push_back(current_last);
                flags = '0;
                counting = 1'b0;
            end
        end else begin
            cap_data = random_word();
        end

        if (in_reset) begin
            clear_model();
            ring_cycle[cycle % 16] = cycle;
        end else if (load) begin
            counting = 1'b1;
            word_number = 0;
            flags = '0;
            lfsr = lfsr_start(load_seed);
            toggle = load_seed[31];
            current_last = last;
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            drive(1'b0, '0, 1'b0, 32'h0, 1'b0, 1'b0);
        end
    endtask

    // The cycle after the pin falls is still in reset, so its inputs are dropped
    task automatic reset_tile(input int cycles);
        repeat (cycles) begin
            drive($urandom_range(0, 1), random_word(), $urandom_range(0, 1), $urandom, 1'b0, 1'b1);
        end
        drive($urandom_range(0, 1), random_word(), $urandom_range(0, 1), $urandom, 1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Pass stimulus
    // ------------------------------------------------------------------------

    // Fault shapes of one pass
    typedef enum int {
        FAIL_NONE, FAIL_SPARSE, FAIL_DENSE, FAIL_ALL, FAIL_LAST_ROW, FAIL_COLUMN, FAIL_SPARE_ROWS
    } fail_shape_t;

    typedef enum int {
        WORDS_EVERY, WORDS_RANDOM, WORDS_LAST, WORDS_FIRST
    } word_shape_t;

    function automatic logic [W-1:0] fail_bits(input fail_shape_t shape);
        logic [W-1:0] bits = '0;
        int column;
        case (shape)
            FAIL_SPARSE: begin
                repeat ($urandom_range(1, 8)) begin
                    bits[$urandom_range(0, W-1)] = 1'b1;
                end
            end
            FAIL_DENSE: begin
                for (int b = 0; b < W; b++) begin
                    bits[b] = ($urandom_range(0, 15) == 0);
                end
            end
            FAIL_ALL: begin
                bits = '1;
            end
            FAIL_LAST_ROW: begin
                for (int c = 0; c < 34; c++) begin
                    bits[(R-1)*34 + c] = $urandom_range(0, 1);
                end
                bits[(R-1)*34 + $urandom_range(0, 33)] = 1'b1;
            end
            FAIL_COLUMN: begin
                column = $urandom_range(0, 33);
                for (int r = 0; r < R; r++) begin
                    bits[r*34 + column] = $urandom_range(0, 3) != 0;
                end
            end
            FAIL_SPARE_ROWS: begin
                for (int b = (R-4)*34; b < W; b++) begin
                    bits[b] = ($urandom_range(0, 3) == 0);
                end
                bits[$urandom_range(0, W-1)] = 1'b1;
            end
            default: begin
            end
        endcase
        return bits;
    endfunction

    function automatic logic [W-1:0] word_faults(input logic [W-1:0] bits, input word_shape_t shape, input int p);
        case (shape)
            WORDS_EVERY:  return bits;
            WORDS_RANDOM: return bits & random_word() & random_word();
            WORDS_LAST:   return (p == 63) ? bits : '0;
            WORDS_FIRST:  return (p == 0) ? bits : '0;
            default:      return '0;
        endcase
    endfunction

    // One pass: seed load, then words with optional gaps; abort_after < 64 drops the pass
    task automatic run_pass(input logic [31:0] pass_seed, input logic last, input fail_shape_t shape,
                            input word_shape_t words, input int gap_percent, input int abort_after,
                            input int reset_after);
        logic [W-1:0] bits = fail_bits(shape);
        int sent = 0;

        drive($urandom_range(0, 1), random_word(), 1'b1, pass_seed, last, 1'b0);
        while (sent < 64) begin
            if (sent == reset_after) begin
                reset_tile($urandom_range(1, 3));
                return;
            end
            if (sent == abort_after) begin
                return;
            end
            if ($urandom_range(0, 99) < gap_percent) begin
                drive(1'b0, '0, 1'b0, 32'h0, 1'b0, 1'b0);
            end else begin
                // The word ahead of a dropped pass stays clean, because its fate is left open
                if (abort_after < 64 && sent + 1 == abort_after) begin
                    drive(1'b1, '0, 1'b0, 32'h0, 1'b0, 1'b0);
                end else begin
                    drive(1'b1, word_faults(bits, words, sent), 1'b0, 32'h0, 1'b0, 1'b0);
                end
                sent++;
            end
        end

        // Words after the 64th are ignored
        repeat ($urandom_range(1, 3)) begin
            drive(1'b1, random_word(), 1'b0, 32'h0, 1'b0, 1'b0);
        end
    endtask

    function automatic logic [31:0] random_seed(input int toggle_percent);
        logic [31:0] s = $urandom;
        s[31] = ($urandom_range(0, 99) < toggle_percent);
        if ($urandom_range(0, 15) == 0) begin
            s[30:0] = 31'h0;
        end
        return s;
    endfunction

    task automatic drain();
        idle(R + 16);
        if (flush_active || column_pending || queue_flags.size() != 0) begin
            fail("a pass was not flushed");
        end
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    // Toggle seed, every bond toggling, no fails, passes back to back
    task automatic test_workload();
        logic [31:0] pass_seed = {1'b1, $urandom_range(1, 32'h7fff_ffff)};
        longint start;
        int passes = 24;

        idle(4);
        start = cycle;
        $display("FIGURE toggle_start_ns %0.3f", $realtime);
        for (int n = 0; n < passes; n++) begin
            run_pass(pass_seed, (n % (96 / R)) == (96 / R) - 1, FAIL_NONE, WORDS_EVERY, 0, 64, 99);
        end
        $display("FIGURE toggle_end_ns %0.3f", $realtime);
        $display("FIGURE pass_cycles %0d", (cycle - start) / passes);
        drain();
        if (passes_done != passes) begin
            fail($sformatf("%0d passes done, expected %0d", passes_done, passes));
        end
    endtask

    // Random fails, gaps, dropped passes and resets
    task automatic test_compare(input int passes);
        int aborted = 0;
        int resets = 0;
        int completed = 0;
        int gap_percent;
        int abort_after;
        int reset_after;
        fail_shape_t shape;
        word_shape_t words;

        // Words ahead of the first seed load are ignored
        repeat (8) begin
            drive(1'b1, random_word(), 1'b0, 32'h0, 1'b0, 1'b0);
        end

        for (int n = 0; n < passes; n++) begin
            shape = fail_shape_t'($urandom_range(0, 6));
            words = word_shape_t'($urandom_range(0, 3));
            gap_percent = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(5, 40);
            abort_after = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 63) : 64;
            reset_after = ($urandom_range(0, 11) == 0) ? $urandom_range(0, 63) : 99;
            run_pass(random_seed(25), $urandom_range(0, 2) == 0, shape, words, gap_percent,
                     abort_after, reset_after);
            if (reset_after < 64) begin
                resets++;
            end else if (abort_after < 64) begin
                aborted++;
            end else begin
                completed++;
            end

            // Next seed load during the flush, right after it, or later
            case ($urandom_range(0, 3))
                0: idle(0);
                1: idle($urandom_range(1, R));
                2: idle(R + $urandom_range(0, 8));
                default: begin
                    if ($urandom_range(0, 1) == 1) begin
                        idle($urandom_range(0, R + 8));
                        reset_tile($urandom_range(1, 2));
                        resets++;
                    end
                end
            endcase
        end
        drain();
        $display("passes: %0d sent whole, %0d dropped by seed load, %0d cut by reset, %0d flushed whole",
                 completed, aborted, resets, flushes_complete);
        if (flushes_complete == 0 || flush_rows_total < flushes_complete * R) begin
            fail("flushed rows do not add up");
        end
    endtask

    // Fails only on word 63 and only in the last row, passes back to back
    task automatic test_edges();
        for (int n = 0; n < 12; n++) begin
            run_pass(random_seed(50), n % 2, (n % 3 == 0) ? FAIL_LAST_ROW : FAIL_SPARSE,
                     (n % 4 < 2) ? WORDS_LAST : WORDS_FIRST, 0, 64, 99);
        end
        for (int n = 0; n < 8; n++) begin
            run_pass(random_seed(50), n % 2, n < 4 ? FAIL_SPARE_ROWS : FAIL_ALL, WORDS_EVERY, 0, 64, 99);
        end
        drain();
        if (!last_fail_seen) begin
            fail("no fail on a 64th word reached any_fail");
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        string test_name = "compare";
        int seed_value = 1;
        int passes = 60;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed_value));
        void'($value$plusargs("passes=%d", passes));
        void'($urandom(seed_value));
        clear_model();
        $display("FIGURE rows_per_pass %0d", R);

        reset_tile(4);
        idle(2);

        case (test_name)
            "workload": test_workload();
            "compare":  test_compare(passes);
            "edges":    test_edges();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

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
        #200us;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
