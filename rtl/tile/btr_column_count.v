// ============================================================================
// btr_column_count.v  Column fail counters and count bus
// ============================================================================

module btr_column_count (
    input  wire         clk,
    input  wire         srst,
    input  wire         test_enable,
    input  wire         clear,
    input  wire         active,
    input  wire         row_included,
    input  wire         update,
    input  wire [31:0]  head_row,
    output reg          col_valid,
    output reg  [191:0] col_count
);

    reg  [191:0] total;
    wire [191:0] next_total;
    wire [31:0]  increment;
    wire         count_clk;

    // Clock gate
    btr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (srst | clear | active | update),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    // Regular column counters
    assign increment = head_row & {32{active & row_included}};

    genvar column;
    generate
        for (column = 0; column < 32; column = column + 1) begin : g_column
            assign next_total[6*column +: 6] = total[6*column +: 6] + {5'd0, increment[column]};
        end
    endgenerate

    always @(posedge count_clk) begin
        if (srst) begin
            total <= 192'd0;
        end else if (clear) begin
            total <= 192'd0;
        end else begin
            total <= next_total;
        end
    end

    // Count bus
    always @(posedge count_clk) begin
        if (srst) begin
            col_count <= 192'd0;
        end else if (update) begin
            col_count <= total;
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            col_valid <= 1'b0;
        end else begin
            col_valid <= update;
        end
    end

endmodule
