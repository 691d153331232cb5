// ============================================================================
// btr_power_ctrl.v  Tile power-up sequence and clamp control
// ============================================================================

module btr_power_ctrl (
    input  wire clk,
    input  wire srst,
    input  wire core_reset_sync,
    input  wire bt_power_good,
    input  wire test_mode,
    output wire power_good,
    output wire tile_rst_request,
    output wire clamp_open
);

    localparam [4:0] WAIT_CYCLES = 5'd16;

    // Power-good synchronizer
    wire pg_sync;

    btr_sync #(
        .CLEAR_VALUE (1'b0)
    ) u_pg_sync (
        .clk     (clk),
        .clear_n (bt_power_good),
        .d       (1'b1),
        .q       (pg_sync)
    );

    wire hold = !pg_sync | srst;

    // Reset wait counter
    reg  [4:0] wait_count;
    wire       wait_done = (wait_count == WAIT_CYCLES);

    always @(posedge clk) begin
        if (hold) begin
            wait_count <= 5'd0;
        end else if (!wait_done) begin
            wait_count <= wait_count + 5'd1;
        end
    end

    wire tile_in_reset = hold | (!wait_done & !test_mode);

    reg tile_rst_q;

    always @(posedge clk) begin
        if (srst) begin
            tile_rst_q <= 1'b1;
        end else begin
            tile_rst_q <= tile_in_reset;
        end
    end

    // Clamp enable
    // Cleared without a clock by a low power-good, so a pulse shorter than a
    // cycle still closes the clamps and restarts the sequence. Its core reset
    // term comes from the reset synchronizer, which is no scan flop, so the
    // clamps hold still while the chains shift in test mode.
    wire clamp_closed = !pg_sync | core_reset_sync | (!wait_done & !test_mode);

    reg open_q;

    always @(posedge clk or negedge bt_power_good) begin
        if (!bt_power_good) begin
            open_q <= 1'b0;
        end else begin
            open_q <= !clamp_closed;
        end
    end

    assign power_good       = pg_sync;
    assign tile_rst_request = tile_rst_q;
    assign clamp_open       = open_q;

endmodule
