// ============================================================================
// btr_reset_ctrl.v  Reset synchronizers and reset distribution pipelines
// ============================================================================

module btr_reset_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       pclk,
    input  wire       presetn,
    output wire       core_reset_sync,
    output wire       srst_core,
    output wire [7:0] srst_group,
    output wire       apb_reset_sync,
    output wire       srst_apb,
    output wire       core_ready
);

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    wire core_release;

    btr_reset_sync u_core_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .srst   (core_release)
    );

    // Two distribution stages, the second one copied for the centre and
    // for each group slice, so no reset net spans the strip
    reg       core_stage1;
    reg       core_stage2;
    reg [7:0] group_stage2;
    reg       core_ready_q;

    always @(posedge clk) begin
        core_stage1  <= core_release;
        core_stage2  <= core_stage1;
        group_stage2 <= {8{core_stage1}};
    end

    always @(posedge clk) begin
        if (core_stage2) begin
            core_ready_q <= 1'b0;
        end else begin
            core_ready_q <= 1'b1;
        end
    end

    assign core_reset_sync = core_release;
    assign srst_core  = core_stage2;
    assign srst_group = group_stage2;
    assign core_ready = core_ready_q;

    // ------------------------------------------------------------------------
    // APB domain
    // ------------------------------------------------------------------------

    wire apb_release;

    btr_reset_sync u_apb_sync (
        .clk    (pclk),
        .arst_n (presetn),
        .srst   (apb_release)
    );

    reg apb_stage1;
    reg apb_stage2;

    always @(posedge pclk) begin
        apb_stage1 <= apb_release;
        apb_stage2 <= apb_stage1;
    end

    assign apb_reset_sync = apb_release;
    assign srst_apb       = apb_stage2;

endmodule
