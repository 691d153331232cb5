// ============================================================================
// btr_repair_map.v  Repair map registers in the north band
// ============================================================================

module btr_repair_map (
    input  wire            clk,
    input  wire [7:0]      srst,
    input  wire            clock_gate_test,
    input  wire            update,
    input  wire [8*47-1:0] repair_word,
    output wire [8*47-1:0] rmap,
    output wire [7:0]      rmap_valid
);

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group

            wire srst_local = srst[group];

            // One copy of the update pulse above each tile
            reg update_q;

            always @(posedge clk) begin
                if (srst_local) begin
                    update_q <= 1'b0;
                end else begin
                    update_q <= update;
                end
            end

            wire gated_clk;

            btr_clock_gate u_gate (
                .clk         (clk),
                .enable      (update_q | srst_local),
                .test_enable (clock_gate_test),
                .gated_clk   (gated_clk)
            );

            // Word and valid
            // The load enable stays in the data path as well, because
            // test_mode holds every clock gate open.
            reg [46:0] word_q;
            reg        valid_q;

            always @(posedge gated_clk) begin
                if (srst_local) begin
                    word_q  <= 47'd0;
                    valid_q <= 1'b0;
                end else if (update_q) begin
                    word_q  <= repair_word[47*group +: 47];
                    valid_q <= 1'b1;
                end
            end

            assign rmap[47*group +: 47] = word_q;
            assign rmap_valid[group]    = valid_q;
        end
    endgenerate

endmodule
