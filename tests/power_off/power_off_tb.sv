// ============================================================================
// power_off_tb.sv  Tile power-off testbench of the engine top
// ============================================================================

`timescale 1ns/1ps
`include "btr_config.vh"

module power_off_tb;

    localparam integer R      = `BTR_ROWS_PER_PASS;
    localparam integer PASSES = 96 / R;
    localparam integer GW     = R * 34;

    localparam [11:0] CTRL         = 12'h004;
    localparam [11:0] CMD          = 12'h008;
    localparam [11:0] STATUS       = 12'h00C;
    localparam [11:0] IRQ_STATUS   = 12'h010;
    localparam [11:0] SEED         = 12'h018;
    localparam [11:0] MAP_READ     = 12'h024;
    localparam [11:0] MAP_DATA_LO  = 12'h028;
    localparam [11:0] MAP_DATA_HI  = 12'h02C;
    localparam [11:0] UNREPAIRABLE = 12'h030;
    localparam [11:0] RMAP_BASE    = 12'h040;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    string       case_name   = "c4";
    string       vcd_file    = "power_off.vcd";
    string       plant       = "none";
    int          drop_cycle  = 80;
    int          off_cycles  = 40;
    logic [31:0] seed_base   = 32'h1234_5678;
    logic        test_mode   = 1'b0;
    logic        all_rows    = 1'b0;

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("plant=%s", plant));
        void'($value$plusargs("vcd=%s", vcd_file));
        void'($value$plusargs("drop_cycle=%d", drop_cycle));
        void'($value$plusargs("off_cycles=%d", off_cycles));
        if ($test$plusargs("test_mode")) begin
            test_mode = 1'b1;
        end
        if ($test$plusargs("all_rows")) begin
            all_rows = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #0.5 clk = ~clk;

    // The APB clock starts at an odd offset so its edges walk across the core clock
    initial begin
        #1.237;
        forever #2.0 pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic            rst_n         = 1'b0;
    logic            presetn       = 1'b0;
    logic            bt_power_good = 1'b1;
    logic [8*GW-1:0] cap_data      = '0;
    logic [7:0]      cap_valid     = '0;
    logic            psel          = 1'b0;
    logic            penable       = 1'b0;
    logic            pwrite        = 1'b0;
    logic [11:0]     paddr         = '0;
    logic [31:0]     pwdata        = '0;
    wire  [35:0]     scan_out;
    wire  [255:0]    seed;
    wire  [7:0]      seed_valid;
    wire  [2:0]      seed_pass;
    wire  [8*47-1:0] rmap;
    wire  [7:0]      rmap_valid;
    wire             sof;
    wire  [31:0]     prdata;
    wire             pready;
    wire             pslverr;
    wire             irq;

    btr_top dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .bt_power_good (bt_power_good),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (36'h0),
        .scan_out      (scan_out),
        .cap_data      (cap_data),
        .cap_valid     (cap_valid),
        .seed          (seed),
        .seed_valid    (seed_valid),
        .seed_pass     (seed_pass),
        .rmap          (rmap),
        .rmap_valid    (rmap_valid),
        .sof           (sof),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .irq           (irq)
    );

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    int     errors = 0;
    longint cycle  = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, text);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    logic [33:0] case_map   [0:767];
    logic [63:0] case_fault [0:767];
    logic [46:0] case_rmap  [0:7];

    task automatic load_case();
        string base = {"tests/cases/", case_name};
        int fd;

        $readmemh({base, ".map.hex"}, case_map);
        $readmemh({base, ".rmap.hex"}, case_rmap);
        fd = $fopen({base, ".fault.hex"}, "r");
        if (fd != 0) begin
            $fclose(fd);
            $readmemh({base, ".fault.hex"}, case_fault);
        end else begin
            for (int i = 0; i < 768; i++) begin
                case_fault[i] = '1;
            end
        end
        for (int i = 0; i < 768; i++) begin
            if ($isunknown(case_map[i]) || $isunknown(case_fault[i])) begin
                $fatal(1, "case %s line %0d unreadable", case_name, i);
            end
        end

        // One bond that the case does not list, so the comparison must miss
        if (plant == "stimulus") begin
            case_map[3*96 + 7] ^= 34'h1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Bond interface
    // ------------------------------------------------------------------------

    logic        active      [8];
    int          pass_of     [8];
    logic [30:0] lfsr        [8];
    logic        toggle      [8];
    int          word_number [8];
    longint      issued_at = -1;

    function automatic logic [GW-1:0] group_word(input int g);
        logic [GW-1:0] word;
        logic flip = toggle[g] & word_number[g][0];
        int line;

        for (int r = 0; r < R; r++) begin
            for (int c = 0; c < 34; c++) begin
                word[r*34 + c] = lfsr[g][(7*r + c) % 31] ^ flip;
            end
            line = g*96 + pass_of[g]*R + r;
            if (case_fault[line][word_number[g]]) begin
                word[r*34 +: 34] ^= case_map[line];
            end
        end
        return word;
    endfunction

    // A word at the pins in the cycle of seed_load belongs to the previous
    // pass, so a pass starts one cycle after its seed
    always @(negedge clk) begin
        for (int g = 0; g < 8; g++) begin
            if (active[g] === 1'b1 && word_number[g] < 64) begin
                cap_valid[g]         = 1'b1;
                cap_data[g*GW +: GW] = group_word(g);
                if (!toggle[g]) begin
                    lfsr[g] = {lfsr[g][29:0], lfsr[g][30] ^ lfsr[g][27]};
                end
                word_number[g]++;
            end else begin
                active[g]            = 1'b0;
                cap_valid[g]         = 1'b0;
                cap_data[g*GW +: GW] = '0;
            end
        end

        if (rst_n === 1'b1 && seed_valid === 8'hFF) begin
            if (issued_at < 0) begin
                issued_at = cycle;
            end
            for (int g = 0; g < 8; g++) begin
                active[g]      = 1'b1;
                pass_of[g]     = seed_pass;
                lfsr[g]        = (seed[32*g +: 31] == 31'h0) ? 31'h1 : seed[32*g +: 31];
                toggle[g]      = seed[32*g + 31];
                word_number[g] = 0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        int waited = 0;

        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        while (pready !== 1'b1 && waited < 400) begin
            @(negedge pclk);
            waited++;
        end
        read_data = prdata;
        error     = pslverr;
        if (waited >= 400) begin
            fail($sformatf("APB access of %h hung", address));
            error = 1'b1;
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic error;
        apb_transfer(1'b1, address, data, unused, error);
        if (error !== 1'b0) begin
            fail($sformatf("write of %h ended with pslverr %b", address, error));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, 32'h0, data, error);
        if (error !== 1'b0) begin
            fail($sformatf("read of %h ended with pslverr %b", address, error));
        end
    endtask

    task automatic wait_clamps_open();
        logic [31:0] data;
        logic error;
        for (int i = 0; i < 200; i++) begin
            apb_transfer(1'b0, STATUS, 32'h0, data, error);
            if (error === 1'b0 && $isunknown(data)) begin
                $fatal(1, "POWER-OFF FAIL: STATUS %h unknown", data);
            end
            if (error === 1'b0 && data[1] === 1'b1) begin
                return;
            end
        end
        $fatal(1, "clamps never opened");
    endtask

    task automatic wait_idle(output logic [31:0] status);
        for (int i = 0; i < 2000; i++) begin
            apb_read(STATUS, status);
            if ($isunknown(status)) begin
                $fatal(1, "POWER-OFF FAIL: STATUS %h unknown", status);
            end
            if (status[0] === 1'b0 && status[8] === 1'b0) begin
                return;
            end
        end
        $fatal(1, "sequence still busy, STATUS %h", status);
    endtask

    // ------------------------------------------------------------------------
    // Tile power
    // ------------------------------------------------------------------------

    // Every output pin of the tile, forced unknown while its supply is off
    `define TILE_OFF(tile) \
        force tile.any_fail    = 1'bx; \
        force tile.pass_done   = 1'bx; \
        force tile.flush_valid = 1'bx; \
        force tile.flush_row   = {34{1'bx}}; \
        force tile.flush_count = {6{1'bx}}; \
        force tile.col_valid   = 1'bx; \
        force tile.col_count   = {204{1'bx}}; \
        force tile.scan_out    = {4{1'bx}};

    `define TILE_ON(tile) \
        release tile.any_fail; \
        release tile.pass_done; \
        release tile.flush_valid; \
        release tile.flush_row; \
        release tile.flush_count; \
        release tile.col_valid; \
        release tile.col_count; \
        release tile.scan_out;

    task automatic tiles_off();
        `TILE_OFF(dut.u_tile_g0)
        `TILE_OFF(dut.u_tile_g1)
        `TILE_OFF(dut.u_tile_g2)
        `TILE_OFF(dut.u_tile_g3)
        `TILE_OFF(dut.u_tile_g4)
        `TILE_OFF(dut.u_tile_g5)
        `TILE_OFF(dut.u_tile_g6)
        `TILE_OFF(dut.u_tile_g7)
    endtask

    task automatic tiles_on();
        `TILE_ON(dut.u_tile_g0)
        `TILE_ON(dut.u_tile_g1)
        `TILE_ON(dut.u_tile_g2)
        `TILE_ON(dut.u_tile_g3)
        `TILE_ON(dut.u_tile_g4)
        `TILE_ON(dut.u_tile_g5)
        `TILE_ON(dut.u_tile_g6)
        `TILE_ON(dut.u_tile_g7)
    endtask

    // Top outputs watched while the tiles are off
    logic watch = 1'b0;

    always @(negedge clk) begin
        if (watch) begin
            if ($isunknown({scan_out, seed, seed_valid, seed_pass, rmap, rmap_valid, sof}) ||
                $isunknown({prdata, pready, pslverr, irq})) begin
                fail("top output unknown while the tiles are off");
            end
        end
    end

    // Always-on registers are dumped for the window; the runner checks them
    task automatic dump_window();
        $dumpfile(vcd_file);
`ifdef NETLIST_TOP
        $dumpvars(1, dut);
`else
        $dumpvars(1, dut);
        $dumpvars(0, dut.u_reset, dut.u_power, dut.u_sequencer, dut.u_sof, dut.u_repair_map);
        $dumpvars(0, dut.u_apb_slave, dut.u_apb_core, dut.u_regfile);
        $dumpvars(0, dut.u_port_g0, dut.u_port_g1, dut.u_port_g2, dut.u_port_g3);
        $dumpvars(0, dut.u_port_g4, dut.u_port_g5, dut.u_port_g6, dut.u_port_g7);
        $dumpvars(0, dut.u_group_g0, dut.u_group_g1, dut.u_group_g2, dut.u_group_g3);
        $dumpvars(0, dut.u_group_g4, dut.u_group_g5, dut.u_group_g6, dut.u_group_g7);
        $dumpvars(0, dut.u_clamp_g0, dut.u_clamp_g1, dut.u_clamp_g2, dut.u_clamp_g3);
        $dumpvars(0, dut.u_clamp_g4, dut.u_clamp_g5, dut.u_clamp_g6, dut.u_clamp_g7);
`endif
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] high;
    logic [46:0] word;
    logic [7:0]  unrepairable;
    longint      off_at;
    int          map;
    int          rows_read = 0;

    initial begin
        load_case();

        // Reset
        repeat (8) @(negedge clk);
        presetn = 1'b1;
        rst_n   = 1'b1;
        wait_clamps_open();

        // First run, cut short by the power drop
        apb_write(SEED, seed_base);
        apb_write(CTRL, 32'h0);
        apb_write(IRQ_STATUS, 32'h7);
        apb_write(CMD, 32'h1);
        while (issued_at < 0) begin
            @(negedge clk);
        end
        while (cycle < issued_at + drop_cycle) begin
            @(negedge clk);
        end

        // Power off, with the planted fault letting the tiles go unknown
        // before the clamps close
        dump_window();
        if (plant == "early") begin
            #0.1;
            tiles_off();
            repeat (3) @(negedge clk);
        end
        #0.1;
        bt_power_good = 1'b0;
        tiles_off();
        watch = 1'b1;
        $display("tiles off at cycle %0d, %0d cycles after the first issue", cycle, cycle - issued_at);
        off_at = cycle;
        apb_read(STATUS, status);
        if (status[2:1] !== 2'b00) begin
            fail($sformatf("STATUS %h with the tiles off, expected clamps closed and no power good", status));
        end
        while (cycle < off_at + off_cycles) begin
            @(negedge clk);
        end

        tiles_on();
        bt_power_good = 1'b1;
        repeat (4) @(negedge clk);
        watch = 1'b0;
        $dumpoff;
        $display("tiles on at cycle %0d", cycle);

        // Aborted run
        wait_clamps_open();
        wait_idle(status);
        if (status[6:4] !== 3'd2) begin
            fail($sformatf("first run ended with result %0d, expected power (2)", status[6:4]));
        end

        // Second run, compared with the case
        apb_write(IRQ_STATUS, 32'h7);
        apb_write(CMD, 32'h1);
        wait_idle(status);
        if (status[6:4] !== 3'd1) begin
            fail($sformatf("second run ended with result %0d, expected ok (1)", status[6:4]));
        end
        map = status[9];

        for (int g = 0; g < 8; g++) begin
            apb_read(RMAP_BASE + 12'(8*g), data);
            apb_read(RMAP_BASE + 12'(8*g + 4), high);
            word = {high[14:0], data};
            if (high[31] !== 1'b1 || word !== case_rmap[g]) begin
                fail($sformatf("group %0d repair word %h (valid %b), case gives %h", g, word, high[31], case_rmap[g]));
            end
            unrepairable[g] = case_rmap[g][46];
        end
        apb_read(UNREPAIRABLE, data);
        if (data[7:0] !== unrepairable) begin
            fail($sformatf("UNREPAIRABLE %h, case gives %h", data[7:0], unrepairable));
        end

        // Every failing row, and the first row of each group
        for (int line = 0; line < 768; line++) begin
            if (all_rows || case_map[line] != 0 || line % 96 == 0) begin
                apb_write(MAP_READ, {21'h0, 3'(line / 96), 1'(map), 7'(line % 96)});
                do begin
                    apb_read(MAP_DATA_HI, high);
                end while (high[31] !== 1'b1 && errors == 0);
                apb_read(MAP_DATA_LO, data);
                if ({high[1:0], data} !== case_map[line]) begin
                    fail($sformatf("group %0d row %0d flags %h, case gives %h", line / 96, line % 96,
                                   {high[1:0], data}, case_map[line]));
                end
                rows_read++;
            end
        end

        $display("map %0d, %0d rows read, %0d errors", map, rows_read, errors);
        if (errors == 0) begin
            $display("POWER-OFF PASS");
        end else begin
            $display("POWER-OFF FAIL");
            $error("power-off check failed");
        end
        $finish;
    end

    initial begin
        #2_000_000;
        $fatal(1, "POWER-OFF FAIL: time limit");
    end

endmodule
