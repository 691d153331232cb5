// ============================================================================
// btr_group.v  Fail map store and allocator of one group
// ============================================================================

`include "btr_config.vh"

module btr_group #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire          clk,
    input  wire          srst,
    input  wire          scan_en,
    input  wire          test_mode,

    input  wire          run_start,
    input  wire          run_map,
    input  wire [2:0]    run_pass,

    input  wire          pass_done,
    input  wire          flush_valid,
    input  wire [33:0]   flush_row,
    input  wire [5:0]    flush_count,
    input  wire          col_valid,
    input  wire [191:0]  col_count,
    output wire          run_flushed,

    input  wire          alloc_start,
    output wire          alloc_busy,
    output wire [46:0]   repair_word,

    input  wire          sw_read_req,
    input  wire          sw_read_map,
    input  wire [6:0]    sw_read_row,
    output wire          sw_read_done,
    output wire [33:0]   sw_read_data
);

    // ------------------------------------------------------------------------
    // Tile input registers
    // ------------------------------------------------------------------------

    // Only the must-row test of flush_count is kept.
    reg          pass_done_q;
    reg          flush_valid_q;
    reg  [33:0]  flush_row_q;
    reg          flush_must_q;
    reg          col_valid_q;

    always @(posedge clk) begin
        if (srst) begin
            pass_done_q   <= 1'b0;
            flush_valid_q <= 1'b0;
            flush_row_q   <= 34'd0;
            flush_must_q  <= 1'b0;
            col_valid_q   <= 1'b0;
        end else begin
            pass_done_q   <= pass_done;
            flush_valid_q <= flush_valid;
            flush_row_q   <= flush_row;
            flush_must_q  <= (flush_count > 6'd2);
            col_valid_q   <= col_valid;
        end
    end

    // Pass map and number
    // run_map and run_pass change at the group pins in the cycle of the
    // issue at the tile, but a pass_done up to one cycle later still ends
    // the pass before, which after an abort belongs to the last run. Each
    // pass is filed under the values that the pins held two cycles before
    // its pass_done, so late rows of an aborted run go to its own map.
    reg  [2:0]   pass_map_line;
    reg  [8:0]   pass_number_line;

    always @(posedge clk) begin
        if (srst) begin
            pass_map_line    <= 3'd0;
            pass_number_line <= 9'd0;
        end else begin
            pass_map_line    <= {pass_map_line[1:0], run_map};
            pass_number_line <= {pass_number_line[5:0], run_pass};
        end
    end

    // col_count has no register here. The tile holds the bus from col_valid
    // until the col_valid of its next pass, at least 64 cycles later, so the
    // held value is added one cycle after col_valid, beside col_valid_q.

    // ------------------------------------------------------------------------
    // Run statistics
    // ------------------------------------------------------------------------

    wire [7:0]   flush_address;
    wire         run_flushed_map;
    wire [27:0]  must_rows;
    wire [2:0]   must_count;
    wire         must_overflow;
    wire [31:0]  must_columns;
    wire [2:0]   spare_count_32;
    wire [2:0]   spare_count_33;
    wire [95:0]  row_bitmap;

    btr_run_stats #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_run_stats (
        .clk             (clk),
        .srst            (srst),
        .run_start       (run_start),
        .run_map         (pass_map_line[2]),
        .run_pass        (pass_number_line[8:6]),
        .pass_done       (pass_done_q),
        .flush_valid     (flush_valid_q),
        .flush_row       (flush_row_q),
        .flush_must      (flush_must_q),
        .col_valid       (col_valid_q),
        .col_count       (col_count),
        .flush_address   (flush_address),
        .run_flushed     (run_flushed),
        .run_flushed_map (run_flushed_map),
        .must_rows       (must_rows),
        .must_count      (must_count),
        .must_overflow   (must_overflow),
        .must_columns    (must_columns),
        .spare_count_32  (spare_count_32),
        .spare_count_33  (spare_count_33),
        .row_bitmap      (row_bitmap)
    );

    // ------------------------------------------------------------------------
    // Map store
    // ------------------------------------------------------------------------

    wire        scan_request;
    wire [7:0]  scan_address;
    wire        scan_grant;
    wire        scan_valid;
    wire [6:0]  scan_row;
    wire [33:0] scan_data;

    btr_map_store u_map (
        .clk           (clk),
        .srst          (srst),
        .flush_write   (flush_valid_q),
        .flush_address (flush_address),
        .flush_data    (flush_row_q),
        .scan_request  (scan_request),
        .scan_address  (scan_address),
        .scan_grant    (scan_grant),
        .scan_valid    (scan_valid),
        .scan_row      (scan_row),
        .scan_data     (scan_data),
        .sw_read_req   (sw_read_req),
        .sw_read_map   (sw_read_map),
        .sw_read_row   (sw_read_row),
        .sw_read_done  (sw_read_done),
        .sw_read_data  (sw_read_data)
    );

    // ------------------------------------------------------------------------
    // Allocator
    // ------------------------------------------------------------------------

    wire alloc_clk;

    btr_clock_gate u_alloc_clock_gate (
        .clk         (clk),
        .enable      (alloc_start | alloc_busy | srst),
        .test_enable (scan_en | test_mode),
        .gated_clk   (alloc_clk)
    );

    btr_alloc u_alloc (
        .clk            (alloc_clk),
        .srst           (srst),
        .alloc_start    (alloc_start),
        .job_map        (run_flushed_map),
        .must_rows      (must_rows),
        .must_count     (must_count),
        .must_overflow  (must_overflow),
        .must_columns   (must_columns),
        .spare_count_32 (spare_count_32),
        .spare_count_33 (spare_count_33),
        .row_bitmap     (row_bitmap),
        .scan_request   (scan_request),
        .scan_address   (scan_address),
        .scan_grant     (scan_grant),
        .scan_valid     (scan_valid),
        .scan_row       (scan_row),
        .scan_data      (scan_data),
        .alloc_busy     (alloc_busy),
        .repair_word    (repair_word)
    );

endmodule
