// ============================================================================
// btr_sequencer.v  Run and pass sequencing, allocation hand-off
// ============================================================================

`include "btr_config.vh"

module btr_sequencer #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire        clk,
    input  wire        srst,

    // register file
    input  wire        start,
    input  wire [7:0]  run_count,
    input  wire [31:0] seed_base,
    input  wire [15:0] timeout,
    input  wire [1:0]  map_hold,
    output wire        busy,
    output wire        waiting,
    output wire [2:0]  last_result,
    output wire        last_map,
    output wire        alloc_pending,
    output wire        run_done_event,
    output wire        run_error_event,
    output wire        alloc_done_event,

    // power and stop-on-fail
    input  wire        clamp_open,
    input  wire        sof,
    output wire        run_in_compare,

    // tiles
    input  wire [7:0]  pass_done,
    output wire        issue,
    output wire [2:0]  issue_pass,
    output wire        issue_last,
    output wire [31:0] run_seed,
    output wire [2:0]  seed_pass,

    // groups
    output wire        run_start,
    output wire        run_map,
    input  wire [7:0]  run_flushed,
    input  wire [7:0]  alloc_busy,
    output wire        alloc_start,
    output wire        rmap_update
);

    localparam integer PASSES    = 96 / ROWS_PER_PASS;
    localparam integer LAST_PASS = PASSES - 1;

    // Cycles after an issue in which a pass_done is stale
    localparam [2:0] STALE_CYCLES = 3'd5;

    // Cycles after alloc_start before alloc_busy is trusted. The groups see
    // alloc_start a cycle late, through the registers beside each tile.
    localparam [2:0] ALLOC_SETTLE_CYCLES = 3'd5;

    // Quiet time after an aborted run, long enough for a tile to finish the
    // pass it was given and flush it, so the next run sees no stray pass.
    localparam [6:0] DRAIN_CYCLES = 7'd127;

    // Cycles after a launch before the compare window may open
    localparam [2:0] COMPARE_WAIT_CYCLES = 3'd7;

    localparam [2:0] RESULT_NONE    = 3'd0;
    localparam [2:0] RESULT_OK      = 3'd1;
    localparam [2:0] RESULT_POWER   = 3'd2;
    localparam [2:0] RESULT_TIMEOUT = 3'd3;
    localparam [2:0] RESULT_SOF     = 3'd4;

    localparam [2:0] SEQ_IDLE  = 3'd0;
    localparam [2:0] SEQ_DUE   = 3'd1;
    localparam [2:0] SEQ_PASS  = 3'd2;
    localparam [2:0] SEQ_FLUSH = 3'd3;
    localparam [2:0] SEQ_DRAIN = 3'd4;

    localparam [1:0] ALLOC_IDLE   = 2'd0;
    localparam [1:0] ALLOC_WAIT   = 2'd1;
    localparam [1:0] ALLOC_WRITE  = 2'd2;
    localparam [1:0] ALLOC_SETTLE = 2'd3;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg       clamp_open_q;
    reg [7:0] run_flushed_q;
    reg [7:0] alloc_busy_q;

    always @(posedge clk) begin
        if (srst) begin
            clamp_open_q  <= 1'b0;
            run_flushed_q <= 8'd0;
            alloc_busy_q  <= 8'd0;
        end else begin
            clamp_open_q  <= clamp_open;
            run_flushed_q <= run_flushed;
            alloc_busy_q  <= alloc_busy;
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg [2:0]  state_q;
    reg [7:0]  runs_left_q;
    reg        final_run_q;
    reg        map_next_q;
    reg        run_map_q;
    reg [31:0] run_seed_q;
    reg [2:0]  pass_q;
    reg        issue_q;
    reg        run_start_q;
    reg [2:0]  seed_pass_q;
    reg [7:0]  pass_seen_q;
    reg [2:0]  stale_q;
    reg [15:0] timer_q;
    reg        expired_q;
    reg [6:0]  drain_q;
    reg [2:0]  last_result_q;
    reg        run_done_q;
    reg        run_error_q;

    reg        alloc_queued_q;
    reg        alloc_queued_map_q;
    reg [1:0]  alloc_state_q;
    reg        alloc_map_q;
    reg [2:0]  alloc_guard_q;
    reg        alloc_start_q;
    reg        rmap_update_q;
    reg        alloc_done_q;

    reg [2:0]  compare_wait_q;
    reg [4:0]  compare_history_q;
    reg        run_in_compare_q;

    // ------------------------------------------------------------------------
    // Conditions
    // ------------------------------------------------------------------------

    wire alloc_active = (alloc_state_q != ALLOC_IDLE);

    // The statistics of a completed run are taken by alloc_start before the
    // next run_start clears them, so a queued job also holds the next run.
    wire alloc_blocks = alloc_queued_q | (alloc_active & (alloc_map_q == map_next_q));
    wire run_blocked  = map_hold[map_next_q] | alloc_blocks;

    wire pass_is_last = (pass_q == LAST_PASS[2:0]);
    wire all_seen     = &pass_seen_q;
    wire timed_out    = expired_q & (stale_q == 3'd0);

    // sof of the last run is still high in the first cycle of a new one
    wire sof_seen     = sof & (stale_q == 3'd0);
    wire all_flushed  = &run_flushed_q;

    // ------------------------------------------------------------------------
    // Sequence state machine
    // ------------------------------------------------------------------------

    reg [2:0]  state_next;
    reg [7:0]  runs_left_next;
    reg        launch;
    reg        advance;
    reg        complete;
    reg        abort;
    reg [2:0]  result_next;
    reg        run_done_next;
    reg        run_error_next;

    always @(*) begin
        state_next     = state_q;
        runs_left_next = runs_left_q;
        launch         = 1'b0;
        advance        = 1'b0;
        complete       = 1'b0;
        abort          = 1'b0;
        result_next    = last_result_q;
        run_done_next  = 1'b0;
        run_error_next = 1'b0;

        case (state_q)
            SEQ_IDLE: begin
                if (start) begin
                    state_next = SEQ_DUE;
                    if (run_count == 8'd0) begin
                        runs_left_next = 8'd1;
                    end else begin
                        runs_left_next = run_count;
                    end
                end
            end

            SEQ_DUE: begin
                if (!clamp_open_q) begin
                    state_next     = SEQ_IDLE;
                    result_next    = RESULT_POWER;
                    run_error_next = 1'b1;
                end else if (!run_blocked) begin
                    state_next = SEQ_PASS;
                    launch     = 1'b1;
                end
            end

            SEQ_PASS: begin
                if (!clamp_open_q) begin
                    abort       = 1'b1;
                    result_next = RESULT_POWER;
                end else if (sof_seen) begin
                    abort       = 1'b1;
                    result_next = RESULT_SOF;
                end else if (all_seen) begin
                    if (pass_is_last) begin
                        state_next = SEQ_FLUSH;
                    end else begin
                        advance = 1'b1;
                    end
                end else if (timed_out) begin
                    abort       = 1'b1;
                    result_next = RESULT_TIMEOUT;
                end
            end

            SEQ_FLUSH: begin
                if (!clamp_open_q) begin
                    abort       = 1'b1;
                    result_next = RESULT_POWER;
                end else if (sof) begin
                    abort       = 1'b1;
                    result_next = RESULT_SOF;
                end else if (all_flushed) begin
                    complete       = 1'b1;
                    result_next    = RESULT_OK;
                    runs_left_next = runs_left_q - 8'd1;
                    if (final_run_q) begin
                        state_next    = SEQ_IDLE;
                        run_done_next = 1'b1;
                    end else begin
                        state_next = SEQ_DUE;
                    end
                end
            end

            SEQ_DRAIN: begin
                if (drain_q == 7'd0) begin
                    state_next = SEQ_IDLE;
                end
            end

            default: begin
                state_next = SEQ_IDLE;
            end
        endcase

        if (abort) begin
            state_next     = SEQ_DRAIN;
            run_error_next = 1'b1;
        end
    end

    wire issue_next           = launch | advance;
    wire run_in_progress_next = (state_next == SEQ_PASS) | (state_next == SEQ_FLUSH);

    always @(posedge clk) begin
        if (srst) begin
            state_q       <= SEQ_IDLE;
            runs_left_q   <= 8'd0;
            final_run_q   <= 1'b0;
            map_next_q    <= 1'b0;
            run_map_q     <= 1'b0;
            run_seed_q    <= 32'd0;
            pass_q        <= 3'd0;
            issue_q       <= 1'b0;
            run_start_q   <= 1'b0;
            seed_pass_q   <= 3'd0;
            pass_seen_q   <= 8'd0;
            stale_q       <= 3'd0;
            timer_q       <= 16'd0;
            expired_q     <= 1'b0;
            drain_q       <= 7'd0;
            last_result_q <= RESULT_NONE;
            run_done_q    <= 1'b0;
            run_error_q   <= 1'b0;
        end else begin
            state_q       <= state_next;
            runs_left_q   <= runs_left_next;
            final_run_q   <= (runs_left_q == 8'd1);
            last_result_q <= result_next;
            run_done_q    <= run_done_next;
            run_error_q   <= run_error_next;
            issue_q       <= issue_next;
            run_start_q   <= launch;

            // Base seed, held from the run start until the run ends. It is
            // taken a cycle before the start, because the seed relays of the
            // halves add a cycle and the first issue must find B there.
            if (!run_in_progress_next) begin
                run_seed_q <= seed_base;
            end

            // run start
            if (launch) begin
                run_map_q  <= map_next_q;
                map_next_q <= !map_next_q;
            end

            // pass issue
            if (launch) begin
                pass_q <= 3'd0;
            end else if (advance) begin
                pass_q <= pass_q + 3'd1;
            end

            if (issue_q) begin
                seed_pass_q <= pass_q;
            end

            // pass end
            if (issue_next) begin
                pass_seen_q <= 8'd0;
                stale_q     <= STALE_CYCLES;
            end else if (stale_q != 3'd0) begin
                stale_q <= stale_q - 3'd1;
            end else begin
                pass_seen_q <= pass_seen_q | pass_done;
            end

            // Timeout, loaded a cycle after the issue to keep it off the
            // state logic. The stale window covers the old value.
            if (issue_q) begin
                timer_q   <= timeout;
                expired_q <= 1'b0;
            end else begin
                timer_q   <= timer_q - 16'd1;
                expired_q <= expired_q | (timer_q == 16'd1);
            end

            // drain after an abort
            if (abort) begin
                drain_q <= DRAIN_CYCLES;
            end else if (drain_q != 7'd0) begin
                drain_q <= drain_q - 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compare window for stop-on-fail
    // ------------------------------------------------------------------------

    // The window stays open six cycles past the last pass end, which covers
    // the any-fail of the last word on its way through the combine.
    //
    // It opens in cycle S + 9, at edge 7 of a word at the pins in S + 3, the
    // first cycle that can carry a word of the run. Words up to S + 1 still
    // belong to the pass that the tiles held before the issue, which after
    // an abort is an unfinished pass of the last run and may fail.
    wire in_pass = (state_q == SEQ_PASS);

    always @(posedge clk) begin
        if (srst) begin
            compare_wait_q    <= 3'd0;
            compare_history_q <= 5'd0;
            run_in_compare_q  <= 1'b0;
        end else begin
            if (launch) begin
                compare_wait_q <= COMPARE_WAIT_CYCLES;
            end else if (compare_wait_q != 3'd0) begin
                compare_wait_q <= compare_wait_q - 3'd1;
            end

            compare_history_q <= {compare_history_q[3:0], in_pass};
            run_in_compare_q  <= (in_pass | (|compare_history_q)) & (compare_wait_q == 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Allocation hand-off
    // ------------------------------------------------------------------------

    wire alloc_launch = (alloc_state_q == ALLOC_IDLE) & alloc_queued_q;
    wire alloc_idle   = (alloc_busy_q == 8'd0);

    always @(posedge clk) begin
        if (srst) begin
            alloc_queued_q     <= 1'b0;
            alloc_queued_map_q <= 1'b0;
            alloc_state_q      <= ALLOC_IDLE;
            alloc_map_q        <= 1'b0;
            alloc_guard_q      <= 3'd0;
            alloc_start_q      <= 1'b0;
            rmap_update_q      <= 1'b0;
            alloc_done_q       <= 1'b0;
        end else begin
            alloc_start_q <= alloc_launch;
            rmap_update_q <= 1'b0;
            alloc_done_q  <= 1'b0;

            if (complete) begin
                alloc_queued_q     <= 1'b1;
                alloc_queued_map_q <= run_map_q;
            end else if (alloc_launch) begin
                alloc_queued_q <= 1'b0;
            end

            case (alloc_state_q)
                ALLOC_IDLE: begin
                    if (alloc_launch) begin
                        alloc_state_q <= ALLOC_WAIT;
                        alloc_map_q   <= alloc_queued_map_q;
                        alloc_guard_q <= ALLOC_SETTLE_CYCLES;
                    end
                end

                ALLOC_WAIT: begin
                    if (alloc_guard_q != 3'd0) begin
                        alloc_guard_q <= alloc_guard_q - 3'd1;
                    end else if (alloc_idle) begin
                        alloc_state_q <= ALLOC_WRITE;
                        rmap_update_q <= 1'b1;
                    end
                end

                ALLOC_WRITE: begin
                    alloc_state_q <= ALLOC_SETTLE;
                end

                default: begin
                    alloc_state_q <= ALLOC_IDLE;
                    alloc_done_q  <= 1'b1;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign busy             = (state_q != SEQ_IDLE);
    assign waiting          = (state_q == SEQ_DUE) & clamp_open_q & run_blocked;
    assign last_result      = last_result_q;
    assign last_map         = run_map_q;
    assign alloc_pending    = alloc_queued_q | alloc_active;
    assign run_done_event   = run_done_q;
    assign run_error_event  = run_error_q;
    assign alloc_done_event = alloc_done_q;

    assign run_in_compare   = run_in_compare_q;

    assign issue            = issue_q;
    assign issue_pass       = pass_q;
    assign issue_last       = pass_is_last;
    assign run_seed         = run_seed_q;
    assign seed_pass        = seed_pass_q;

    assign run_start        = run_start_q;
    assign run_map          = run_map_q;
    assign alloc_start      = alloc_start_q;
    assign rmap_update      = rmap_update_q;

endmodule
