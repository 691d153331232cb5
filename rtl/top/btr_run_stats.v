// ============================================================================
// btr_run_stats.v  Flush tracking and per-run fail statistics
// ============================================================================

`include "btr_config.vh"

module btr_run_stats #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire         clk,
    input  wire         srst,

    input  wire         run_start,
    input  wire         run_map,
    input  wire [2:0]   run_pass,
    input  wire         pass_done,
    input  wire         flush_valid,
    input  wire [33:0]  flush_row,
    input  wire         flush_must,
    input  wire         col_valid,
    input  wire [191:0] col_count,

    output wire [7:0]   flush_address,
    output wire         run_flushed,
    output wire         run_flushed_map,

    output wire [27:0]  must_rows,
    output wire [2:0]   must_count,
    output wire         must_overflow,
    output wire [31:0]  must_columns,
    output wire [2:0]   spare_count_32,
    output wire [2:0]   spare_count_33,
    output wire [95:0]  row_bitmap
);

    localparam integer PASSES    = 96 / ROWS_PER_PASS;
    localparam integer LAST_PASS = PASSES - 1;
    localparam integer LAST_ROW  = ROWS_PER_PASS - 1;

    // ------------------------------------------------------------------------
    // Flush position
    // ------------------------------------------------------------------------

    // A pass_done this soon after run_start is the tail of an aborted run.
    // Its rows are still written to that run's map, but kept out of the new
    // run's statistics.
    reg  [2:0] stale_count;
    wire       stale = (stale_count != 3'd0);

    reg        pass_map;
    reg  [6:0] pass_row;
    reg  [6:0] pass_row_count;
    reg        pass_live;
    reg        pass_last;
    reg        pass_rows_done;
    reg        pass_columns_done;
    reg        flushed;
    reg        flushed_map;

    wire       live_next = ~stale & ~run_start;
    wire       column_add = col_valid & (pass_done ? live_next : pass_live);

    always @(posedge clk) begin
        if (srst) begin
            stale_count <= 3'd0;
        end else if (run_start) begin
            stale_count <= 3'd7;
        end else if (stale) begin
            stale_count <= stale_count - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            pass_map          <= 1'b0;
            pass_row          <= 7'd0;
            pass_row_count    <= 7'd0;
            pass_live         <= 1'b0;
            pass_last         <= 1'b0;
            pass_rows_done    <= 1'b0;
            pass_columns_done <= 1'b0;
        end else begin
            if (pass_done) begin
                pass_map       <= run_map;
                pass_row       <= run_pass * ROWS_PER_PASS[6:0];
                pass_row_count <= 7'd0;
                pass_last      <= (run_pass == LAST_PASS[2:0]);
                pass_rows_done <= 1'b0;
            end else if (flush_valid) begin
                pass_row       <= pass_row + 7'd1;
                pass_row_count <= pass_row_count + 7'd1;
                if (pass_row_count == LAST_ROW[6:0]) begin
                    pass_rows_done <= 1'b1;
                end
            end

            if (run_start) begin
                pass_live <= 1'b0;
            end else if (pass_done) begin
                pass_live <= live_next;
            end

            if (pass_done) begin
                pass_columns_done <= col_valid;
            end else if (col_valid) begin
                pass_columns_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            flushed     <= 1'b0;
            flushed_map <= 1'b0;
        end else if (run_start) begin
            flushed     <= 1'b0;
        end else if (pass_live & pass_last & pass_rows_done & pass_columns_done) begin
            flushed     <= 1'b1;
            flushed_map <= pass_map;
        end
    end

    assign flush_address   = {pass_map, pass_row};
    assign run_flushed     = flushed;
    assign run_flushed_map = flushed_map;

    // ------------------------------------------------------------------------
    // Row statistics
    // ------------------------------------------------------------------------

    wire row_update  = flush_valid & pass_live;
    wire row_regular = (pass_row < 7'd92);
    wire row_must    = row_regular & flush_must;
    wire row_failing = |flush_row;

    reg [6:0]  must_row [0:3];
    reg [2:0]  must_number;
    reg        must_lost;
    reg [2:0]  count_32;
    reg [2:0]  count_33;
    reg [95:0] bitmap;

    integer index;

    always @(posedge clk) begin
        if (srst | run_start) begin
            for (index = 0; index < 4; index = index + 1) begin
                must_row[index] <= 7'd0;
            end
            must_number <= 3'd0;
            must_lost   <= 1'b0;
            count_32    <= 3'd0;
            count_33    <= 3'd0;
            bitmap      <= 96'd0;
        end else if (row_update) begin
            if (row_must) begin
                if (must_number[2]) begin
                    must_lost <= 1'b1;
                end else begin
                    must_row[must_number[1:0]] <= pass_row;
                    must_number <= must_number + 3'd1;
                end
            end else if (row_failing) begin
                bitmap[pass_row] <= 1'b1;
            end

            // Counts saturate at 7, well above the four spare rows
            if (row_regular & ~row_must) begin
                if (flush_row[32] & (count_32 != 3'd7)) begin
                    count_32 <= count_32 + 3'd1;
                end
                if (flush_row[33] & (count_33 != 3'd7)) begin
                    count_33 <= count_33 + 3'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column run totals
    // ------------------------------------------------------------------------

    // Only a total above 4 matters, so each total saturates at 5 in 3 bits
    reg  [2:0] total [0:31];
    wire [2:0] total_next [0:31];

    genvar column;
    generate
        for (column = 0; column < 32; column = column + 1) begin : g_column
            wire [3:0] sum  = {1'b0, total[column]} + {1'b0, col_count[6*column +: 3]};
            wire       full = (col_count[6*column+3 +: 3] != 3'd0) | (sum > 4'd5);

            assign total_next[column] = full ? 3'd5 : sum[2:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (srst | run_start) begin
            for (index = 0; index < 32; index = index + 1) begin
                total[index] <= 3'd0;
            end
        end else if (column_add) begin
            for (index = 0; index < 32; index = index + 1) begin
                total[index] <= total_next[index];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_must
            assign must_rows[7*slot +: 7] = must_row[slot];
        end
        for (slot = 0; slot < 32; slot = slot + 1) begin : g_total
            assign must_columns[slot] = (total[slot] > 3'd4);
        end
    endgenerate

    assign must_count     = must_number;
    assign must_overflow  = must_lost;
    assign spare_count_32 = count_32;
    assign spare_count_33 = count_33;
    assign row_bitmap     = bitmap;

endmodule
