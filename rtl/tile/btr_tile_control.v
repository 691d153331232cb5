// ============================================================================
// btr_tile_control.v  Pass state and flush sequencing
// ============================================================================

`include "btr_config.vh"

module btr_tile_control #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire clk,
    input  wire srst,
    input  wire seed_load,
    input  wire pass_last,
    input  wire capture_last,
    output wire commit,
    output wire flags_clear,
    output reg  flush_active,
    output wire row_included,
    output reg  row_staged,
    output reg  counts_ready,
    output reg  pass_done,
    output reg  flush_valid
);

    localparam [5:0] LAST_ROW        = ROWS_PER_PASS[5:0] - 6'd1;
    localparam [5:0] FIRST_SPARE_ROW = ROWS_PER_PASS[5:0] - 6'd4;

    reg       pass_start;
    reg       pass_is_last;
    reg       flush_is_last;
    reg [5:0] flush_index;
    wire      flush_end;

    // Pass state
    // Flags are cleared one cycle after seed_load, because the word then in the
    // capture register still finishes the old pass. The capture register sets
    // capture_last only with capture_valid, so it alone marks the last word.
    assign commit      = capture_last;
    assign flags_clear = pass_start | commit;

    always @(posedge clk) begin
        if (srst) begin
            pass_start   <= 1'b0;
            pass_is_last <= 1'b0;
            pass_done    <= 1'b0;
        end else begin
            pass_start <= seed_load;
            pass_done  <= commit;
            if (seed_load) begin
                pass_is_last <= pass_last;
            end
        end
    end

    // Flush sequence
    assign flush_end    = flush_active & (flush_index == LAST_ROW);
    assign row_included = ~(flush_is_last & (flush_index >= FIRST_SPARE_ROW));

    always @(posedge clk) begin
        if (srst) begin
            flush_active  <= 1'b0;
            flush_is_last <= 1'b0;
            flush_index   <= 6'd0;
            row_staged    <= 1'b0;
            counts_ready  <= 1'b0;
            flush_valid   <= 1'b0;
        end else begin
            row_staged   <= flush_active;
            counts_ready <= flush_end;
            flush_valid  <= row_staged;
            if (commit) begin
                flush_active  <= 1'b1;
                flush_is_last <= pass_is_last;
                flush_index   <= 6'd0;
            end else if (flush_end) begin
                flush_active <= 1'b0;
                flush_index  <= 6'd0;
            end else if (flush_active) begin
                flush_index <= flush_index + 6'd1;
            end
        end
    end

endmodule
