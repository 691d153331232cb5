// ============================================================================
// four_state_tb.sv  Control outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps
`include "btr_config.vh"

module four_state_tb;

    localparam integer R = `BTR_ROWS_PER_PASS;

    string plant  = "none";
    int    cycles = 200;

    initial begin
        void'($value$plusargs("plant=%s", plant));
        void'($value$plusargs("cycles=%d", cycles));
    end

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk   = 1'b0;
    logic pclk  = 1'b0;
    logic reset = 1'b1;

    always #0.5 clk = ~clk;

    initial begin
        #1.237;
        forever #2.0 pclk = ~pclk;
    end

    // Data inputs stay unknown. Only the controls are driven.
    logic known_data = 1'b0;

    initial begin
        if ($test$plusargs("known_data")) begin
            known_data = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

`ifdef FOUR_STATE_TOP
    wire [35:0]      scan_out;
    wire [255:0]     seed;
    wire [7:0]       seed_valid;
    wire [2:0]       seed_pass;
    wire [8*47-1:0]  rmap;
    wire [7:0]       rmap_valid;
    wire             sof;
    wire [31:0]      prdata;
    wire             pready;
    wire             pslverr;
    wire             irq;

    btr_top dut (
        .clk           (clk),
        .rst_n         (!reset),
        .pclk          (pclk),
        .presetn       (!reset),
        .bt_power_good (1'b1),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (known_data ? 36'h0 : 36'hx),
        .scan_out      (scan_out),
        .cap_data      (known_data ? {(8*R*34){1'b0}} : {(8*R*34){1'bx}}),
        .cap_valid     (8'h00),
        .seed          (seed),
        .seed_valid    (seed_valid),
        .seed_pass     (seed_pass),
        .rmap          (rmap),
        .rmap_valid    (rmap_valid),
        .sof           (sof),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (known_data ? 1'b0 : 1'bx),
        .paddr         (known_data ? 12'h0 : 12'hx),
        .pwdata        (known_data ? 32'h0 : 32'hx),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq)
    );

    wire [5:0] control_x = {$isunknown(sof), $isunknown(seed_valid), $isunknown(rmap_valid),
                            $isunknown(irq), $isunknown(pready), $isunknown(pslverr)};
    localparam string NAMES = "sof seed_valid rmap_valid irq pready pslverr";
`else
    wire         any_fail;
    wire         pass_done;
    wire         flush_valid;
    wire [33:0]  flush_row;
    wire [5:0]   flush_count;
    wire         col_valid;
    wire [203:0] col_count;
    wire [3:0]   scan_out;

    btr_tile dut (
        .clk         (clk),
        .tile_rst    (reset),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (known_data ? 4'h0 : 4'hx),
        .scan_out    (scan_out),
        .cap_data    (known_data ? {(R*34){1'b0}} : {(R*34){1'bx}}),
        .cap_valid   (1'b0),
        .seed        (known_data ? 32'h0 : 32'hx),
        .any_fail    (any_fail),
        .seed_load   (1'b0),
        .pass_last   (1'b0),
        .pass_done   (pass_done),
        .flush_valid (flush_valid),
        .flush_row   (flush_row),
        .flush_count (flush_count),
        .col_valid   (col_valid),
        .col_count   (col_count)
    );

    wire [3:0] control_x = {$isunknown(any_fail), $isunknown(pass_done), $isunknown(flush_valid),
                            $isunknown(col_valid)};
    localparam string NAMES = "any_fail pass_done flush_valid col_valid";
`endif

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int unknown = 0;

    initial begin
        // The planted fault never asserts the resets
        if (plant == "no_reset") begin
            reset = 1'b0;
        end
        repeat (8) @(negedge pclk);
        reset = 1'b0;

        for (int i = 0; i < cycles; i++) begin
            @(negedge clk);
            if (control_x != 0) begin
                unknown++;
                if (unknown <= 5) begin
                    $display("cycle %0d after reset: unknown outputs %b of {%s}", i, control_x, NAMES);
                end
            end
        end

        if (unknown == 0) begin
            $display("FOUR-STATE PASS  {%s} known for %0d cycles after reset", NAMES, cycles);
        end else begin
            $display("FOUR-STATE FAIL  unknown control outputs in %0d of %0d cycles", unknown, cycles);
            $error("four-state check failed");
        end
        $finish;
    end

endmodule
