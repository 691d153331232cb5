// ============================================================================
// btr_compare.v  Compare, sticky fail flags and any-fail reduction
// ============================================================================

`include "btr_config.vh"

module btr_compare #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire                        clk,
    input  wire                        srst,
    input  wire                        test_enable,
    input  wire [ROWS_PER_PASS*34-1:0] capture_data,
    input  wire                        capture_valid,
    input  wire [ROWS_PER_PASS*34-1:0] expected,
    input  wire                        flags_clear,
    output wire [ROWS_PER_PASS*34-1:0] pass_flags,
    output reg                         any_fail
);

    localparam integer WIDTH = ROWS_PER_PASS * 34;

    reg  [WIDTH-1:0]         flags;
    reg  [ROWS_PER_PASS-1:0] row_any;
    wire [WIDTH-1:0]         difference;
    wire [WIDTH-1:0]         mismatch;
    wire [ROWS_PER_PASS-1:0] row_difference;
    wire                     flags_clk;

    // Mismatch
    assign difference = capture_data ^ expected;
    assign mismatch   = difference & {WIDTH{capture_valid}};
    assign pass_flags = flags | mismatch;

    // Sticky flags
    btr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (srst | capture_valid | flags_clear),
        .test_enable (test_enable),
        .gated_clk   (flags_clk)
    );

    always @(posedge flags_clk) begin
        if (srst) begin
            flags <= {WIDTH{1'b0}};
        end else if (flags_clear) begin
            flags <= {WIDTH{1'b0}};
        end else begin
            flags <= pass_flags;
        end
    end

    // Row partials
    // The valid bit is applied after the row OR to keep it off the long path.
    genvar row;
    generate
        for (row = 0; row < ROWS_PER_PASS; row = row + 1) begin : g_row
            assign row_difference[row] = |difference[row*34 +: 34];
        end
    endgenerate

    // Any fail
    always @(posedge clk) begin
        if (srst) begin
            row_any  <= {ROWS_PER_PASS{1'b0}};
            any_fail <= 1'b0;
        end else begin
            row_any  <= row_difference & {ROWS_PER_PASS{capture_valid}};
            any_fail <= |row_any;
        end
    end

endmodule
