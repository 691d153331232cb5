// ============================================================================
// btr_tile.v  Compare and reduction tile of one group
// ============================================================================

`include "btr_config.vh"

module btr_tile #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire                        clk,
    input  wire                        tile_rst,
    input  wire                        scan_en,
    input  wire                        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [3:0]                  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [3:0]                  scan_out,

    // North edge
    input  wire [ROWS_PER_PASS*34-1:0] cap_data,
    input  wire                        cap_valid,
    input  wire [31:0]                 seed,
    output wire                        any_fail,

    // South edge
    input  wire                        seed_load,
    input  wire                        pass_last,
    output wire                        pass_done,
    output wire                        flush_valid,
    output wire [33:0]                 flush_row,
    output wire [5:0]                  flush_count,
    output wire                        col_valid,
    output wire [32*6-1:0]             col_count
);

    localparam integer WIDTH = ROWS_PER_PASS * 34;

    wire             test_enable;
    wire [WIDTH-1:0] capture_data;
    wire             capture_valid;
    wire             capture_last;
    wire [WIDTH-1:0] expected;
    wire [WIDTH-1:0] pass_flags;
    wire             commit;
    wire             flags_clear;
    wire             flush_active;
    wire             row_included;
    wire             row_staged;
    wire             counts_ready;
    wire [31:0]      head_row;
    reg              capture_reset;
    reg              pattern_reset;
    reg              compare_reset;
    reg              control_reset;
    reg              flush_reset;
    reg              count_reset;

    // Scan chains are stitched in layout
    assign scan_out    = 4'd0;
    assign test_enable = scan_en | test_mode;

    // Local resets
    // tile_rst is registered once per unit, so the pin has six loads and each
    // reset tree and clock gate enable starts at a flop. The tile therefore
    // enters and leaves reset one cycle after the pin.
    always @(posedge clk) begin
        capture_reset <= tile_rst;
        pattern_reset <= tile_rst;
        compare_reset <= tile_rst;
        control_reset <= tile_rst;
        flush_reset   <= tile_rst;
        count_reset   <= tile_rst;
    end

    // Capture
    btr_capture #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_capture (
        .clk           (clk),
        .srst          (capture_reset),
        .cap_data      (cap_data),
        .cap_valid     (cap_valid),
        .seed_load     (seed_load),
        .capture_data  (capture_data),
        .capture_valid (capture_valid),
        .capture_last  (capture_last)
    );

    // Pattern
    btr_pattern_gen #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_pattern_gen (
        .clk         (clk),
        .srst        (pattern_reset),
        .test_enable (test_enable),
        .seed        (seed),
        .seed_load   (seed_load),
        .advance     (capture_valid),
        .expected    (expected)
    );

    // Compare
    btr_compare #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_compare (
        .clk           (clk),
        .srst          (compare_reset),
        .test_enable   (test_enable),
        .capture_data  (capture_data),
        .capture_valid (capture_valid),
        .expected      (expected),
        .flags_clear   (flags_clear),
        .pass_flags    (pass_flags),
        .any_fail      (any_fail)
    );

    // Control
    btr_tile_control #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_control (
        .clk           (clk),
        .srst          (control_reset),
        .seed_load     (seed_load),
        .pass_last     (pass_last),
        .capture_last  (capture_last),
        .commit        (commit),
        .flags_clear   (flags_clear),
        .flush_active  (flush_active),
        .row_included  (row_included),
        .row_staged    (row_staged),
        .counts_ready  (counts_ready),
        .pass_done     (pass_done),
        .flush_valid   (flush_valid)
    );

    // Flush
    btr_flush #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_flush (
        .clk         (clk),
        .srst        (flush_reset),
        .test_enable (test_enable),
        .load        (commit),
        .pass_flags  (pass_flags),
        .shift       (flush_active),
        .staged      (row_staged),
        .head_row    (head_row),
        .flush_row   (flush_row),
        .flush_count (flush_count)
    );

    // Column counts
    btr_column_count u_column_count (
        .clk          (clk),
        .srst         (count_reset),
        .test_enable  (test_enable),
        .clear        (commit),
        .active       (flush_active),
        .row_included (row_included),
        .update       (counts_ready),
        .head_row     (head_row),
        .col_valid    (col_valid),
        .col_count    (col_count)
    );

endmodule
