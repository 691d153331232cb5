// ============================================================================
// btr_sof_combine.v  Stop-on-fail OR tree across the strip
// ============================================================================

module btr_sof_combine (
    input  wire       clk,
    input  wire       srst,
    input  wire [7:0] any_fail,
    input  wire       sof_enable,
    input  wire       run_in_compare,
    input  wire       run_start,
    output wire       sof
);

    // Edge 4, one flop above each tile
    reg [7:0] tile_q;

    // Edge 5, one flop per half of the strip
    reg [1:0] half_q;

    // Edge 6 and 7, at the centre
    reg       mid_q;
    reg       sof_q;

    always @(posedge clk) begin
        if (srst) begin
            tile_q <= 8'd0;
            half_q <= 2'd0;
            mid_q  <= 1'b0;
        end else begin
            tile_q    <= any_fail;
            half_q[0] <= |tile_q[3:0];
            half_q[1] <= |tile_q[7:4];
            mid_q     <= |half_q;
        end
    end

    always @(posedge clk) begin
        if (srst | run_start) begin
            sof_q <= 1'b0;
        end else if (sof_enable & run_in_compare & mid_q) begin
            sof_q <= 1'b1;
        end
    end

    assign sof = sof_q;

endmodule
