// ============================================================================
// scan_shift_tb.sv  Scan shift testbench of the tile or top netlist
// ============================================================================

`timescale 1ns/1ps
`include "btr_config.vh"

// Set by the run script to the longest traced chain when that is over 1,600
`ifndef SCAN_SHIFT_LIMIT
`define SCAN_SHIFT_LIMIT 1600
`endif

module scan_shift_tb;

    localparam integer R     = `BTR_ROWS_PER_PASS;
`ifdef SCAN_TOP
    localparam integer CHAINS = 36;
`else
    localparam integer CHAINS = 4;
`endif
    localparam integer LIMIT  = `SCAN_SHIFT_LIMIT;
    localparam integer BOUND  = 1600;
    localparam integer WINDOW = 64;
    localparam integer SHIFTS = LIMIT + 2 * WINDOW;

    string table_file = "";
    string clamps     = "";
    int    traced_length [CHAINS];
    logic  traced_invert [CHAINS];
    logic [19:0] table_line [0:CHAINS-1];

    initial begin
        void'($value$plusargs("table=%s", table_file));
        for (int c = 0; c < CHAINS; c++) begin
            traced_length[c] = -1;
            traced_invert[c] = 1'b0;
        end
        if (table_file != "") begin
            $readmemh(table_file, table_line);
            for (int c = 0; c < CHAINS; c++) begin
                traced_length[c] = table_line[c][19:4];
                traced_invert[c] = table_line[c][0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic              clk = 1'b0;
    logic              scan_en = 1'b0;
    logic              reset = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Shift runs slowly, as on the tester
    always #2.5 clk = ~clk;

`ifdef SCAN_TOP
    // Power-good low keeps the clamps closed, so every tile is passed by and
    // the tile chains hold their top segments only
    logic power_good;

    initial begin
        power_good = !$test$plusargs("clamps_closed");
        clamps     = power_good ? "open" : "closed";
    end

    btr_top dut (
        .clk           (clk),
        .rst_n         (!reset),
        .pclk          (clk),
        .presetn       (!reset),
        .bt_power_good (power_good),
        .scan_en       (scan_en),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .cap_data      ({(8*R*34){1'b0}}),
        .cap_valid     (8'h00),
        .seed          (),
        .seed_valid    (),
        .seed_pass     (),
        .rmap          (),
        .rmap_valid    (),
        .sof           (),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'h000),
        .pwdata        (32'h0),
        .prdata        (),
        .pready        (),
        .pslverr       (),
        .irq           ()
    );
`else
    btr_tile dut (
        .clk         (clk),
        .tile_rst    (reset),
        .scan_en     (scan_en),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .cap_data    ({(R*34){1'b0}}),
        .cap_valid   (1'b0),
        .seed        (32'h0),
        .any_fail    (),
        .seed_load   (1'b0),
        .pass_last   (1'b0),
        .pass_done   (),
        .flush_valid (),
        .flush_row   (),
        .flush_count (),
        .col_valid   (),
        .col_count   ()
    );
`endif

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    logic [SHIFTS-1:0] sent     [CHAINS];
    logic [SHIFTS-1:0] received [CHAINS];

    initial begin
        void'($urandom(7));
        for (int c = 0; c < CHAINS; c++) begin
            for (int t = 0; t < SHIFTS; t++) begin
                sent[c][t] = $urandom_range(0, 1);
            end
        end

        // Reset, then the power sequence, which test mode shortens and a
        // low power-good never starts
        repeat (8) @(negedge clk);
        reset = 1'b0;
        repeat (40) @(negedge clk);

        // Sample before each shift edge, then drive the next bit
        scan_en = 1'b1;
        for (int t = 0; t < SHIFTS; t++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                received[c][t] = scan_out[c];
                scan_in[c] = sent[c][t];
            end
        end
        scan_en = 1'b0;
        check();
        $finish;
    end

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    // Bit t sent shows at sample t + length, inverted when the chain holds
    // an odd number of inversions
    function automatic logic comes_out(input int c, input int length, input logic invert);
        for (int t = 0; t + length < SHIFTS; t++) begin
            if (received[c][t + length] !== (sent[c][t] ^ invert)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic check();
        int broken = 0;
        int found;
        logic invert;

        for (int c = 0; c < CHAINS; c++) begin
            found = -1;
            invert = 1'b0;
            if (traced_length[c] > 0 && comes_out(c, traced_length[c], traced_invert[c])) begin
                found = traced_length[c];
                invert = traced_invert[c];
            end else begin
                for (int length = 1; length <= LIMIT && found < 0; length++) begin
                    for (int i = 0; i < 2 && found < 0; i++) begin
                        if (received[c][length +: WINDOW] === (sent[c][0 +: WINDOW] ^ {WINDOW{i[0]}}) &&
                            comes_out(c, length, i[0])) begin
                            found = length;
                            invert = i[0];
                        end
                    end
                end
            end

            if (found < 0) begin
                $display("chain %2d  broken, the pattern does not come out within %0d shifts", c, LIMIT);
                broken++;
            end else if (traced_length[c] >= 0 && (found != traced_length[c] || invert != traced_invert[c])) begin
                $display("chain %2d  %4d flops %s, the netlist gives %0d", c, found,
                         invert ? "inverting" : "true     ", traced_length[c]);
                broken++;
            end else if (found > BOUND) begin
                $display("chain %2d  %4d flops %s  over %0d", c, found,
                         invert ? "inverting" : "true     ", BOUND);
                broken++;
            end else begin
                $display("chain %2d  %4d flops %s  ok", c, found, invert ? "inverting" : "true     ");
            end
        end

        if (broken == 0) begin
            $display("SCAN-SHIFT PASS  %0d chains%s", CHAINS, clamps == "" ? "" : {", clamps ", clamps});
        end else begin
            $display("SCAN-SHIFT FAIL  %0d of %0d chains failed%s", broken, CHAINS,
                     clamps == "" ? "" : {", clamps ", clamps});
            $error("scan shift check failed");
        end
    endtask

endmodule
