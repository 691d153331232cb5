// ============================================================================
// btr_reset_sync.v  Reset synchronizer, asynchronous assert
// ============================================================================

module btr_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire srst
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b1;
            stage2 <= 1'b1;
        end else begin
            stage1 <= 1'b0;
            stage2 <= stage1;
        end
    end

    assign srst = stage2;

endmodule
