// ============================================================================
// btr_sync.v  Two-stage synchronizer with asynchronous clear
// ============================================================================

module btr_sync #(
    parameter CLEAR_VALUE = 1'b0
) (
    input  wire clk,
    input  wire clear_n,
    input  wire d,
    output wire q
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= CLEAR_VALUE;
            stage2 <= CLEAR_VALUE;
        end else begin
            stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
