// ============================================================================
// btr_top.v  Bond test and repair engine, top level
// ============================================================================

`include "btr_config.vh"

module btr_top #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire                          clk,
    input  wire                          rst_n,
    input  wire                          pclk,
    input  wire                          presetn,
    input  wire                          bt_power_good,
    input  wire                          scan_en,
    input  wire                          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [35:0]                   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [35:0]                   scan_out,

    // north, bond interface
    input  wire [8*ROWS_PER_PASS*34-1:0] cap_data,
    input  wire [7:0]                    cap_valid,
    output wire [255:0]                  seed,
    output wire [7:0]                    seed_valid,
    output wire [2:0]                    seed_pass,
    output wire [8*47-1:0]               rmap,
    output wire [7:0]                    rmap_valid,
    output wire                          sof,

    // south, APB3 and interrupt
    input  wire                          psel,
    input  wire                          penable,
    input  wire                          pwrite,
    input  wire [11:0]                   paddr,
    input  wire [31:0]                   pwdata,
    output wire [31:0]                   prdata,
    output wire                          pready,
    output wire                          pslverr,
    output wire                          irq
);

    localparam integer GROUP_BITS  = ROWS_PER_PASS * 34;
    localparam integer CLAMP_WIDTH = 4 + 192 + 1 + 6 + 34 + 1 + 1 + 1;

    wire clock_gate_test = scan_en | test_mode;

    // ------------------------------------------------------------------------
    // Resets and power
    // ------------------------------------------------------------------------

    wire       core_reset_sync;
    wire       srst_core;
    wire [7:0] srst_group;
    wire       apb_reset_sync;
    wire       srst_apb;
    wire       core_ready;

    btr_reset_ctrl u_reset (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .core_reset_sync (core_reset_sync),
        .srst_core       (srst_core),
        .srst_group      (srst_group),
        .apb_reset_sync  (apb_reset_sync),
        .srst_apb        (srst_apb),
        .core_ready      (core_ready)
    );

    wire power_good;
    wire tile_rst_request;
    wire clamp_open_central;

    btr_power_ctrl u_power (
        .clk              (clk),
        .srst             (srst_core),
        .core_reset_sync  (core_reset_sync),
        .bt_power_good    (bt_power_good),
        .test_mode        (test_mode),
        .power_good       (power_good),
        .tile_rst_request (tile_rst_request),
        .clamp_open       (clamp_open_central)
    );

    // ------------------------------------------------------------------------
    // Tile nets
    // ------------------------------------------------------------------------

    // Raw tile outputs, each loaded by its clamp gate only
    wire [7:0]       tile_any_fail;
    wire [7:0]       tile_pass_done;
    wire [7:0]       tile_flush_valid;
    wire [8*34-1:0]  tile_flush_row;
    wire [8*6-1:0]   tile_flush_count;
    wire [7:0]       tile_col_valid;
    wire [8*192-1:0] tile_col_count;
    wire [8*4-1:0]   tile_scan_out;

    // Clamped tile outputs
    wire [7:0]       clamped_any_fail;
    wire [7:0]       clamped_pass_done;
    wire [7:0]       clamped_flush_valid;
    wire [8*34-1:0]  clamped_flush_row;
    wire [8*6-1:0]   clamped_flush_count;
    wire [7:0]       clamped_col_valid;
    wire [8*192-1:0] clamped_col_count;
    wire [8*4-1:0]   clamped_scan_out;

    // Tile inputs and port registers
    wire [7:0]     tile_rst;
    wire [7:0]     seed_load;
    wire [7:0]     pass_last;
    wire [7:0]     clamp_open;
    wire [7:0]     pass_done;
    wire [7:0]     group_run_start;
    wire [7:0]     group_run_map;
    wire [8*3-1:0] group_run_pass;
    wire [7:0]     group_alloc_start;

    // Group outputs
    wire [7:0]      run_flushed;
    wire [7:0]      alloc_busy;
    wire [8*47-1:0] repair_word;
    wire [7:0]      sw_read_done;
    wire [8*34-1:0] sw_read_data;

    // Relay outputs, west half at the low end
    wire [2*32-1:0] half_seed;
    wire [1:0]      half_read_done;
    wire [2*34-1:0] half_read_data;
    wire [2*32-1:0] half_rmap_data;
    wire [7:0]      half_unrepairable;

    // ------------------------------------------------------------------------
    // Sequencer and stop-on-fail
    // ------------------------------------------------------------------------

    wire        start;
    wire        sof_enable;
    wire [7:0]  run_count;
    wire [31:0] seed_base;
    wire [15:0] timeout;
    wire [1:0]  map_hold;
    wire        busy;
    wire        waiting;
    wire [2:0]  last_result;
    wire        last_map;
    wire        alloc_pending;
    wire        run_done_event;
    wire        run_error_event;
    wire        alloc_done_event;
    wire        run_in_compare;
    wire        issue;
    wire [2:0]  issue_pass;
    wire        issue_last;
    wire [31:0] run_seed;
    wire        run_start;
    wire        run_map;
    wire        alloc_start;
    wire        rmap_update;

    btr_sequencer #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_sequencer (
        .clk              (clk),
        .srst             (srst_core),
        .start            (start),
        .run_count        (run_count),
        .seed_base        (seed_base),
        .timeout          (timeout),
        .map_hold         (map_hold),
        .busy             (busy),
        .waiting          (waiting),
        .last_result      (last_result),
        .last_map         (last_map),
        .alloc_pending    (alloc_pending),
        .run_done_event   (run_done_event),
        .run_error_event  (run_error_event),
        .alloc_done_event (alloc_done_event),
        .clamp_open       (clamp_open_central),
        .sof              (sof),
        .run_in_compare   (run_in_compare),
        .pass_done        (pass_done),
        .issue            (issue),
        .issue_pass       (issue_pass),
        .issue_last       (issue_last),
        .run_seed         (run_seed),
        .seed_pass        (seed_pass),
        .run_start        (run_start),
        .run_map          (run_map),
        .run_flushed      (run_flushed),
        .alloc_busy       (alloc_busy),
        .alloc_start      (alloc_start),
        .rmap_update      (rmap_update)
    );

    btr_sof_combine u_sof (
        .clk            (clk),
        .srst           (srst_core),
        .any_fail       (clamped_any_fail),
        .sof_enable     (sof_enable),
        .run_in_compare (run_in_compare),
        .run_start      (run_start),
        .sof            (sof)
    );

    btr_repair_map u_repair_map (
        .clk             (clk),
        .srst            (srst_group),
        .clock_gate_test (clock_gate_test),
        .update          (rmap_update),
        .repair_word     (repair_word),
        .rmap            (rmap),
        .rmap_valid      (rmap_valid)
    );

    // ------------------------------------------------------------------------
    // APB and registers
    // ------------------------------------------------------------------------

    wire        request;
    wire        request_write;
    wire [9:0]  request_addr;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire        reg_access;
    wire        reg_write;
    wire [9:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_done;
    wire [31:0] reg_rdata;
    wire        reg_error;
    wire [7:0]  sw_read_req;
    wire        sw_read_map;
    wire [6:0]  sw_read_row;

    btr_apb_slave u_apb_slave (
        .pclk           (pclk),
        .srst           (srst_apb),
        .reset_sync     (apb_reset_sync),
        .presetn        (presetn),
        .rst_n          (rst_n),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .core_ready     (core_ready),
        .request        (request),
        .request_write  (request_write),
        .request_addr   (request_addr),
        .request_wdata  (request_wdata),
        .acknowledge    (acknowledge),
        .response_rdata (reg_rdata),
        .response_error (reg_error)
    );

    btr_apb_core u_apb_core (
        .clk             (clk),
        .srst            (srst_core),
        .rst_n           (rst_n),
        .clock_gate_test (clock_gate_test),
        .request         (request),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .reg_access      (reg_access),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_done        (reg_done)
    );

    btr_regfile #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_regfile (
        .clk              (clk),
        .srst             (srst_core),
        .clock_gate_test  (clock_gate_test),
        .access           (reg_access),
        .write            (reg_write),
        .addr             (reg_addr),
        .wdata            (reg_wdata),
        .done             (reg_done),
        .rdata            (reg_rdata),
        .error            (reg_error),
        .start            (start),
        .sof_enable       (sof_enable),
        .run_count        (run_count),
        .seed_base        (seed_base),
        .timeout          (timeout),
        .map_hold         (map_hold),
        .busy             (busy),
        .waiting          (waiting),
        .last_result      (last_result),
        .last_map         (last_map),
        .alloc_pending    (alloc_pending),
        .run_done_event   (run_done_event),
        .run_error_event  (run_error_event),
        .alloc_done_event (alloc_done_event),
        .clamps_open      (clamp_open_central),
        .power_good       (power_good),
        .rmap_data        (half_rmap_data),
        .unrepairable     (half_unrepairable),
        .sw_read_req      (sw_read_req),
        .sw_read_map      (sw_read_map),
        .sw_read_row      (sw_read_row),
        .sw_read_done     (half_read_done),
        .sw_read_data     (half_read_data),
        .irq              (irq)
    );

    // ------------------------------------------------------------------------
    // Relays at the centre of each half
    // ------------------------------------------------------------------------

    // Each takes the reset copy of a group beside the centre of its half.
    btr_half_relay u_relay_west (
        .clk          (clk),
        .srst         (srst_group[1]),
        .run_seed     (run_seed),
        .seed         (half_seed[31:0]),
        .sw_read_done (sw_read_done[3:0]),
        .sw_read_data (sw_read_data[34*4-1:0]),
        .read_done    (half_read_done[0]),
        .read_data    (half_read_data[33:0]),
        .rmap_select  (reg_addr[2:0]),
        .rmap         (rmap[47*4-1:0]),
        .rmap_valid   (rmap_valid[3:0]),
        .rmap_data    (half_rmap_data[31:0]),
        .unrepairable (half_unrepairable[3:0])
    );

    btr_half_relay u_relay_east (
        .clk          (clk),
        .srst         (srst_group[6]),
        .run_seed     (run_seed),
        .seed         (half_seed[63:32]),
        .sw_read_done (sw_read_done[7:4]),
        .sw_read_data (sw_read_data[34*8-1:34*4]),
        .read_done    (half_read_done[1]),
        .read_data    (half_read_data[67:34]),
        .rmap_select  (reg_addr[2:0]),
        .rmap         (rmap[47*8-1:47*4]),
        .rmap_valid   (rmap_valid[7:4]),
        .rmap_data    (half_rmap_data[63:32]),
        .unrepairable (half_unrepairable[7:4])
    );

    // ------------------------------------------------------------------------
    // Group 0
    // ------------------------------------------------------------------------

    btr_tile u_tile_g0 (
        .clk         (clk),
        .tile_rst    (tile_rst[0]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:4]),
        .scan_out    (tile_scan_out[4*0 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*0 +: GROUP_BITS]),
        .cap_valid   (cap_valid[0]),
        .seed        (seed[32*0 +: 32]),
        .any_fail    (tile_any_fail[0]),
        .seed_load   (seed_load[0]),
        .pass_last   (pass_last[0]),
        .pass_done   (tile_pass_done[0]),
        .flush_valid (tile_flush_valid[0]),
        .flush_row   (tile_flush_row[34*0 +: 34]),
        .flush_count (tile_flush_count[6*0 +: 6]),
        .col_valid   (tile_col_valid[0]),
        .col_count   (tile_col_count[192*0 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g0 (
        .open      (clamp_open[0]),
        .from_tile ({tile_scan_out[4*0 +: 4],
                     tile_col_count[192*0 +: 192],
                     tile_col_valid[0],
                     tile_flush_count[6*0 +: 6],
                     tile_flush_row[34*0 +: 34],
                     tile_flush_valid[0],
                     tile_pass_done[0],
                     tile_any_fail[0]}),
        .to_top    ({clamped_scan_out[4*0 +: 4],
                     clamped_col_count[192*0 +: 192],
                     clamped_col_valid[0],
                     clamped_flush_count[6*0 +: 6],
                     clamped_flush_row[34*0 +: 34],
                     clamped_flush_valid[0],
                     clamped_pass_done[0],
                     clamped_any_fail[0]})
    );

    btr_tile_port #(
        .GROUP (3'd0)
    ) u_port_g0 (
        .clk                (clk),
        .srst               (srst_group[0]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[31:0]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*0 +: 32]),
        .seed_valid         (seed_valid[0]),
        .seed_load          (seed_load[0]),
        .pass_last          (pass_last[0]),
        .tile_rst           (tile_rst[0]),
        .clamp_open         (clamp_open[0]),
        .pass_done_clamped  (clamped_pass_done[0]),
        .pass_done          (pass_done[0]),
        .group_run_start    (group_run_start[0]),
        .group_run_map      (group_run_map[0]),
        .group_run_pass     (group_run_pass[3*0 +: 3]),
        .group_alloc_start  (group_alloc_start[0])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g0 (
        .clk          (clk),
        .srst         (srst_group[0]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[0]),
        .run_map      (group_run_map[0]),
        .run_pass     (group_run_pass[3*0 +: 3]),
        .pass_done    (clamped_pass_done[0]),
        .flush_valid  (clamped_flush_valid[0]),
        .flush_row    (clamped_flush_row[34*0 +: 34]),
        .flush_count  (clamped_flush_count[6*0 +: 6]),
        .col_valid    (clamped_col_valid[0]),
        .col_count    (clamped_col_count[192*0 +: 192]),
        .run_flushed  (run_flushed[0]),
        .alloc_start  (group_alloc_start[0]),
        .alloc_busy   (alloc_busy[0]),
        .repair_word  (repair_word[47*0 +: 47]),
        .sw_read_req  (sw_read_req[0]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[0]),
        .sw_read_data (sw_read_data[34*0 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 1
    // ------------------------------------------------------------------------

    btr_tile u_tile_g1 (
        .clk         (clk),
        .tile_rst    (tile_rst[1]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:8]),
        .scan_out    (tile_scan_out[4*1 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*1 +: GROUP_BITS]),
        .cap_valid   (cap_valid[1]),
        .seed        (seed[32*1 +: 32]),
        .any_fail    (tile_any_fail[1]),
        .seed_load   (seed_load[1]),
        .pass_last   (pass_last[1]),
        .pass_done   (tile_pass_done[1]),
        .flush_valid (tile_flush_valid[1]),
        .flush_row   (tile_flush_row[34*1 +: 34]),
        .flush_count (tile_flush_count[6*1 +: 6]),
        .col_valid   (tile_col_valid[1]),
        .col_count   (tile_col_count[192*1 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g1 (
        .open      (clamp_open[1]),
        .from_tile ({tile_scan_out[4*1 +: 4],
                     tile_col_count[192*1 +: 192],
                     tile_col_valid[1],
                     tile_flush_count[6*1 +: 6],
                     tile_flush_row[34*1 +: 34],
                     tile_flush_valid[1],
                     tile_pass_done[1],
                     tile_any_fail[1]}),
        .to_top    ({clamped_scan_out[4*1 +: 4],
                     clamped_col_count[192*1 +: 192],
                     clamped_col_valid[1],
                     clamped_flush_count[6*1 +: 6],
                     clamped_flush_row[34*1 +: 34],
                     clamped_flush_valid[1],
                     clamped_pass_done[1],
                     clamped_any_fail[1]})
    );

    btr_tile_port #(
        .GROUP (3'd1)
    ) u_port_g1 (
        .clk                (clk),
        .srst               (srst_group[1]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[31:0]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*1 +: 32]),
        .seed_valid         (seed_valid[1]),
        .seed_load          (seed_load[1]),
        .pass_last          (pass_last[1]),
        .tile_rst           (tile_rst[1]),
        .clamp_open         (clamp_open[1]),
        .pass_done_clamped  (clamped_pass_done[1]),
        .pass_done          (pass_done[1]),
        .group_run_start    (group_run_start[1]),
        .group_run_map      (group_run_map[1]),
        .group_run_pass     (group_run_pass[3*1 +: 3]),
        .group_alloc_start  (group_alloc_start[1])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g1 (
        .clk          (clk),
        .srst         (srst_group[1]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[1]),
        .run_map      (group_run_map[1]),
        .run_pass     (group_run_pass[3*1 +: 3]),
        .pass_done    (clamped_pass_done[1]),
        .flush_valid  (clamped_flush_valid[1]),
        .flush_row    (clamped_flush_row[34*1 +: 34]),
        .flush_count  (clamped_flush_count[6*1 +: 6]),
        .col_valid    (clamped_col_valid[1]),
        .col_count    (clamped_col_count[192*1 +: 192]),
        .run_flushed  (run_flushed[1]),
        .alloc_start  (group_alloc_start[1]),
        .alloc_busy   (alloc_busy[1]),
        .repair_word  (repair_word[47*1 +: 47]),
        .sw_read_req  (sw_read_req[1]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[1]),
        .sw_read_data (sw_read_data[34*1 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 2
    // ------------------------------------------------------------------------

    btr_tile u_tile_g2 (
        .clk         (clk),
        .tile_rst    (tile_rst[2]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:12]),
        .scan_out    (tile_scan_out[4*2 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*2 +: GROUP_BITS]),
        .cap_valid   (cap_valid[2]),
        .seed        (seed[32*2 +: 32]),
        .any_fail    (tile_any_fail[2]),
        .seed_load   (seed_load[2]),
        .pass_last   (pass_last[2]),
        .pass_done   (tile_pass_done[2]),
        .flush_valid (tile_flush_valid[2]),
        .flush_row   (tile_flush_row[34*2 +: 34]),
        .flush_count (tile_flush_count[6*2 +: 6]),
        .col_valid   (tile_col_valid[2]),
        .col_count   (tile_col_count[192*2 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g2 (
        .open      (clamp_open[2]),
        .from_tile ({tile_scan_out[4*2 +: 4],
                     tile_col_count[192*2 +: 192],
                     tile_col_valid[2],
                     tile_flush_count[6*2 +: 6],
                     tile_flush_row[34*2 +: 34],
                     tile_flush_valid[2],
                     tile_pass_done[2],
                     tile_any_fail[2]}),
        .to_top    ({clamped_scan_out[4*2 +: 4],
                     clamped_col_count[192*2 +: 192],
                     clamped_col_valid[2],
                     clamped_flush_count[6*2 +: 6],
                     clamped_flush_row[34*2 +: 34],
                     clamped_flush_valid[2],
                     clamped_pass_done[2],
                     clamped_any_fail[2]})
    );

    btr_tile_port #(
        .GROUP (3'd2)
    ) u_port_g2 (
        .clk                (clk),
        .srst               (srst_group[2]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[31:0]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*2 +: 32]),
        .seed_valid         (seed_valid[2]),
        .seed_load          (seed_load[2]),
        .pass_last          (pass_last[2]),
        .tile_rst           (tile_rst[2]),
        .clamp_open         (clamp_open[2]),
        .pass_done_clamped  (clamped_pass_done[2]),
        .pass_done          (pass_done[2]),
        .group_run_start    (group_run_start[2]),
        .group_run_map      (group_run_map[2]),
        .group_run_pass     (group_run_pass[3*2 +: 3]),
        .group_alloc_start  (group_alloc_start[2])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g2 (
        .clk          (clk),
        .srst         (srst_group[2]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[2]),
        .run_map      (group_run_map[2]),
        .run_pass     (group_run_pass[3*2 +: 3]),
        .pass_done    (clamped_pass_done[2]),
        .flush_valid  (clamped_flush_valid[2]),
        .flush_row    (clamped_flush_row[34*2 +: 34]),
        .flush_count  (clamped_flush_count[6*2 +: 6]),
        .col_valid    (clamped_col_valid[2]),
        .col_count    (clamped_col_count[192*2 +: 192]),
        .run_flushed  (run_flushed[2]),
        .alloc_start  (group_alloc_start[2]),
        .alloc_busy   (alloc_busy[2]),
        .repair_word  (repair_word[47*2 +: 47]),
        .sw_read_req  (sw_read_req[2]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[2]),
        .sw_read_data (sw_read_data[34*2 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 3
    // ------------------------------------------------------------------------

    btr_tile u_tile_g3 (
        .clk         (clk),
        .tile_rst    (tile_rst[3]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[19:16]),
        .scan_out    (tile_scan_out[4*3 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*3 +: GROUP_BITS]),
        .cap_valid   (cap_valid[3]),
        .seed        (seed[32*3 +: 32]),
        .any_fail    (tile_any_fail[3]),
        .seed_load   (seed_load[3]),
        .pass_last   (pass_last[3]),
        .pass_done   (tile_pass_done[3]),
        .flush_valid (tile_flush_valid[3]),
        .flush_row   (tile_flush_row[34*3 +: 34]),
        .flush_count (tile_flush_count[6*3 +: 6]),
        .col_valid   (tile_col_valid[3]),
        .col_count   (tile_col_count[192*3 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g3 (
        .open      (clamp_open[3]),
        .from_tile ({tile_scan_out[4*3 +: 4],
                     tile_col_count[192*3 +: 192],
                     tile_col_valid[3],
                     tile_flush_count[6*3 +: 6],
                     tile_flush_row[34*3 +: 34],
                     tile_flush_valid[3],
                     tile_pass_done[3],
                     tile_any_fail[3]}),
        .to_top    ({clamped_scan_out[4*3 +: 4],
                     clamped_col_count[192*3 +: 192],
                     clamped_col_valid[3],
                     clamped_flush_count[6*3 +: 6],
                     clamped_flush_row[34*3 +: 34],
                     clamped_flush_valid[3],
                     clamped_pass_done[3],
                     clamped_any_fail[3]})
    );

    btr_tile_port #(
        .GROUP (3'd3)
    ) u_port_g3 (
        .clk                (clk),
        .srst               (srst_group[3]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[31:0]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*3 +: 32]),
        .seed_valid         (seed_valid[3]),
        .seed_load          (seed_load[3]),
        .pass_last          (pass_last[3]),
        .tile_rst           (tile_rst[3]),
        .clamp_open         (clamp_open[3]),
        .pass_done_clamped  (clamped_pass_done[3]),
        .pass_done          (pass_done[3]),
        .group_run_start    (group_run_start[3]),
        .group_run_map      (group_run_map[3]),
        .group_run_pass     (group_run_pass[3*3 +: 3]),
        .group_alloc_start  (group_alloc_start[3])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g3 (
        .clk          (clk),
        .srst         (srst_group[3]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[3]),
        .run_map      (group_run_map[3]),
        .run_pass     (group_run_pass[3*3 +: 3]),
        .pass_done    (clamped_pass_done[3]),
        .flush_valid  (clamped_flush_valid[3]),
        .flush_row    (clamped_flush_row[34*3 +: 34]),
        .flush_count  (clamped_flush_count[6*3 +: 6]),
        .col_valid    (clamped_col_valid[3]),
        .col_count    (clamped_col_count[192*3 +: 192]),
        .run_flushed  (run_flushed[3]),
        .alloc_start  (group_alloc_start[3]),
        .alloc_busy   (alloc_busy[3]),
        .repair_word  (repair_word[47*3 +: 47]),
        .sw_read_req  (sw_read_req[3]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[3]),
        .sw_read_data (sw_read_data[34*3 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 4
    // ------------------------------------------------------------------------

    btr_tile u_tile_g4 (
        .clk         (clk),
        .tile_rst    (tile_rst[4]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[23:20]),
        .scan_out    (tile_scan_out[4*4 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*4 +: GROUP_BITS]),
        .cap_valid   (cap_valid[4]),
        .seed        (seed[32*4 +: 32]),
        .any_fail    (tile_any_fail[4]),
        .seed_load   (seed_load[4]),
        .pass_last   (pass_last[4]),
        .pass_done   (tile_pass_done[4]),
        .flush_valid (tile_flush_valid[4]),
        .flush_row   (tile_flush_row[34*4 +: 34]),
        .flush_count (tile_flush_count[6*4 +: 6]),
        .col_valid   (tile_col_valid[4]),
        .col_count   (tile_col_count[192*4 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g4 (
        .open      (clamp_open[4]),
        .from_tile ({tile_scan_out[4*4 +: 4],
                     tile_col_count[192*4 +: 192],
                     tile_col_valid[4],
                     tile_flush_count[6*4 +: 6],
                     tile_flush_row[34*4 +: 34],
                     tile_flush_valid[4],
                     tile_pass_done[4],
                     tile_any_fail[4]}),
        .to_top    ({clamped_scan_out[4*4 +: 4],
                     clamped_col_count[192*4 +: 192],
                     clamped_col_valid[4],
                     clamped_flush_count[6*4 +: 6],
                     clamped_flush_row[34*4 +: 34],
                     clamped_flush_valid[4],
                     clamped_pass_done[4],
                     clamped_any_fail[4]})
    );

    btr_tile_port #(
        .GROUP (3'd4)
    ) u_port_g4 (
        .clk                (clk),
        .srst               (srst_group[4]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[63:32]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*4 +: 32]),
        .seed_valid         (seed_valid[4]),
        .seed_load          (seed_load[4]),
        .pass_last          (pass_last[4]),
        .tile_rst           (tile_rst[4]),
        .clamp_open         (clamp_open[4]),
        .pass_done_clamped  (clamped_pass_done[4]),
        .pass_done          (pass_done[4]),
        .group_run_start    (group_run_start[4]),
        .group_run_map      (group_run_map[4]),
        .group_run_pass     (group_run_pass[3*4 +: 3]),
        .group_alloc_start  (group_alloc_start[4])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g4 (
        .clk          (clk),
        .srst         (srst_group[4]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[4]),
        .run_map      (group_run_map[4]),
        .run_pass     (group_run_pass[3*4 +: 3]),
        .pass_done    (clamped_pass_done[4]),
        .flush_valid  (clamped_flush_valid[4]),
        .flush_row    (clamped_flush_row[34*4 +: 34]),
        .flush_count  (clamped_flush_count[6*4 +: 6]),
        .col_valid    (clamped_col_valid[4]),
        .col_count    (clamped_col_count[192*4 +: 192]),
        .run_flushed  (run_flushed[4]),
        .alloc_start  (group_alloc_start[4]),
        .alloc_busy   (alloc_busy[4]),
        .repair_word  (repair_word[47*4 +: 47]),
        .sw_read_req  (sw_read_req[4]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[4]),
        .sw_read_data (sw_read_data[34*4 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 5
    // ------------------------------------------------------------------------

    btr_tile u_tile_g5 (
        .clk         (clk),
        .tile_rst    (tile_rst[5]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[27:24]),
        .scan_out    (tile_scan_out[4*5 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*5 +: GROUP_BITS]),
        .cap_valid   (cap_valid[5]),
        .seed        (seed[32*5 +: 32]),
        .any_fail    (tile_any_fail[5]),
        .seed_load   (seed_load[5]),
        .pass_last   (pass_last[5]),
        .pass_done   (tile_pass_done[5]),
        .flush_valid (tile_flush_valid[5]),
        .flush_row   (tile_flush_row[34*5 +: 34]),
        .flush_count (tile_flush_count[6*5 +: 6]),
        .col_valid   (tile_col_valid[5]),
        .col_count   (tile_col_count[192*5 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g5 (
        .open      (clamp_open[5]),
        .from_tile ({tile_scan_out[4*5 +: 4],
                     tile_col_count[192*5 +: 192],
                     tile_col_valid[5],
                     tile_flush_count[6*5 +: 6],
                     tile_flush_row[34*5 +: 34],
                     tile_flush_valid[5],
                     tile_pass_done[5],
                     tile_any_fail[5]}),
        .to_top    ({clamped_scan_out[4*5 +: 4],
                     clamped_col_count[192*5 +: 192],
                     clamped_col_valid[5],
                     clamped_flush_count[6*5 +: 6],
                     clamped_flush_row[34*5 +: 34],
                     clamped_flush_valid[5],
                     clamped_pass_done[5],
                     clamped_any_fail[5]})
    );

    btr_tile_port #(
        .GROUP (3'd5)
    ) u_port_g5 (
        .clk                (clk),
        .srst               (srst_group[5]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[63:32]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*5 +: 32]),
        .seed_valid         (seed_valid[5]),
        .seed_load          (seed_load[5]),
        .pass_last          (pass_last[5]),
        .tile_rst           (tile_rst[5]),
        .clamp_open         (clamp_open[5]),
        .pass_done_clamped  (clamped_pass_done[5]),
        .pass_done          (pass_done[5]),
        .group_run_start    (group_run_start[5]),
        .group_run_map      (group_run_map[5]),
        .group_run_pass     (group_run_pass[3*5 +: 3]),
        .group_alloc_start  (group_alloc_start[5])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g5 (
        .clk          (clk),
        .srst         (srst_group[5]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[5]),
        .run_map      (group_run_map[5]),
        .run_pass     (group_run_pass[3*5 +: 3]),
        .pass_done    (clamped_pass_done[5]),
        .flush_valid  (clamped_flush_valid[5]),
        .flush_row    (clamped_flush_row[34*5 +: 34]),
        .flush_count  (clamped_flush_count[6*5 +: 6]),
        .col_valid    (clamped_col_valid[5]),
        .col_count    (clamped_col_count[192*5 +: 192]),
        .run_flushed  (run_flushed[5]),
        .alloc_start  (group_alloc_start[5]),
        .alloc_busy   (alloc_busy[5]),
        .repair_word  (repair_word[47*5 +: 47]),
        .sw_read_req  (sw_read_req[5]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[5]),
        .sw_read_data (sw_read_data[34*5 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 6
    // ------------------------------------------------------------------------

    btr_tile u_tile_g6 (
        .clk         (clk),
        .tile_rst    (tile_rst[6]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[31:28]),
        .scan_out    (tile_scan_out[4*6 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*6 +: GROUP_BITS]),
        .cap_valid   (cap_valid[6]),
        .seed        (seed[32*6 +: 32]),
        .any_fail    (tile_any_fail[6]),
        .seed_load   (seed_load[6]),
        .pass_last   (pass_last[6]),
        .pass_done   (tile_pass_done[6]),
        .flush_valid (tile_flush_valid[6]),
        .flush_row   (tile_flush_row[34*6 +: 34]),
        .flush_count (tile_flush_count[6*6 +: 6]),
        .col_valid   (tile_col_valid[6]),
        .col_count   (tile_col_count[192*6 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g6 (
        .open      (clamp_open[6]),
        .from_tile ({tile_scan_out[4*6 +: 4],
                     tile_col_count[192*6 +: 192],
                     tile_col_valid[6],
                     tile_flush_count[6*6 +: 6],
                     tile_flush_row[34*6 +: 34],
                     tile_flush_valid[6],
                     tile_pass_done[6],
                     tile_any_fail[6]}),
        .to_top    ({clamped_scan_out[4*6 +: 4],
                     clamped_col_count[192*6 +: 192],
                     clamped_col_valid[6],
                     clamped_flush_count[6*6 +: 6],
                     clamped_flush_row[34*6 +: 34],
                     clamped_flush_valid[6],
                     clamped_pass_done[6],
                     clamped_any_fail[6]})
    );

    btr_tile_port #(
        .GROUP (3'd6)
    ) u_port_g6 (
        .clk                (clk),
        .srst               (srst_group[6]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[63:32]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*6 +: 32]),
        .seed_valid         (seed_valid[6]),
        .seed_load          (seed_load[6]),
        .pass_last          (pass_last[6]),
        .tile_rst           (tile_rst[6]),
        .clamp_open         (clamp_open[6]),
        .pass_done_clamped  (clamped_pass_done[6]),
        .pass_done          (pass_done[6]),
        .group_run_start    (group_run_start[6]),
        .group_run_map      (group_run_map[6]),
        .group_run_pass     (group_run_pass[3*6 +: 3]),
        .group_alloc_start  (group_alloc_start[6])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g6 (
        .clk          (clk),
        .srst         (srst_group[6]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[6]),
        .run_map      (group_run_map[6]),
        .run_pass     (group_run_pass[3*6 +: 3]),
        .pass_done    (clamped_pass_done[6]),
        .flush_valid  (clamped_flush_valid[6]),
        .flush_row    (clamped_flush_row[34*6 +: 34]),
        .flush_count  (clamped_flush_count[6*6 +: 6]),
        .col_valid    (clamped_col_valid[6]),
        .col_count    (clamped_col_count[192*6 +: 192]),
        .run_flushed  (run_flushed[6]),
        .alloc_start  (group_alloc_start[6]),
        .alloc_busy   (alloc_busy[6]),
        .repair_word  (repair_word[47*6 +: 47]),
        .sw_read_req  (sw_read_req[6]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[6]),
        .sw_read_data (sw_read_data[34*6 +: 34])
    );

    // ------------------------------------------------------------------------
    // Group 7
    // ------------------------------------------------------------------------

    btr_tile u_tile_g7 (
        .clk         (clk),
        .tile_rst    (tile_rst[7]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[35:32]),
        .scan_out    (tile_scan_out[4*7 +: 4]),
        .cap_data    (cap_data[GROUP_BITS*7 +: GROUP_BITS]),
        .cap_valid   (cap_valid[7]),
        .seed        (seed[32*7 +: 32]),
        .any_fail    (tile_any_fail[7]),
        .seed_load   (seed_load[7]),
        .pass_last   (pass_last[7]),
        .pass_done   (tile_pass_done[7]),
        .flush_valid (tile_flush_valid[7]),
        .flush_row   (tile_flush_row[34*7 +: 34]),
        .flush_count (tile_flush_count[6*7 +: 6]),
        .col_valid   (tile_col_valid[7]),
        .col_count   (tile_col_count[192*7 +: 192])
    );

    btr_clamp #(
        .WIDTH (CLAMP_WIDTH)
    ) u_clamp_g7 (
        .open      (clamp_open[7]),
        .from_tile ({tile_scan_out[4*7 +: 4],
                     tile_col_count[192*7 +: 192],
                     tile_col_valid[7],
                     tile_flush_count[6*7 +: 6],
                     tile_flush_row[34*7 +: 34],
                     tile_flush_valid[7],
                     tile_pass_done[7],
                     tile_any_fail[7]}),
        .to_top    ({clamped_scan_out[4*7 +: 4],
                     clamped_col_count[192*7 +: 192],
                     clamped_col_valid[7],
                     clamped_flush_count[6*7 +: 6],
                     clamped_flush_row[34*7 +: 34],
                     clamped_flush_valid[7],
                     clamped_pass_done[7],
                     clamped_any_fail[7]})
    );

    btr_tile_port #(
        .GROUP (3'd7)
    ) u_port_g7 (
        .clk                (clk),
        .srst               (srst_group[7]),
        .bt_power_good      (bt_power_good),
        .issue              (issue),
        .issue_pass         (issue_pass),
        .issue_last         (issue_last),
        .run_seed           (half_seed[63:32]),
        .tile_rst_request   (tile_rst_request),
        .clamp_open_request (clamp_open_central),
        .run_start          (run_start),
        .run_map            (run_map),
        .alloc_start        (alloc_start),
        .seed               (seed[32*7 +: 32]),
        .seed_valid         (seed_valid[7]),
        .seed_load          (seed_load[7]),
        .pass_last          (pass_last[7]),
        .tile_rst           (tile_rst[7]),
        .clamp_open         (clamp_open[7]),
        .pass_done_clamped  (clamped_pass_done[7]),
        .pass_done          (pass_done[7]),
        .group_run_start    (group_run_start[7]),
        .group_run_map      (group_run_map[7]),
        .group_run_pass     (group_run_pass[3*7 +: 3]),
        .group_alloc_start  (group_alloc_start[7])
    );

    btr_group #(
        .ROWS_PER_PASS (ROWS_PER_PASS)
    ) u_group_g7 (
        .clk          (clk),
        .srst         (srst_group[7]),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .run_start    (group_run_start[7]),
        .run_map      (group_run_map[7]),
        .run_pass     (group_run_pass[3*7 +: 3]),
        .pass_done    (clamped_pass_done[7]),
        .flush_valid  (clamped_flush_valid[7]),
        .flush_row    (clamped_flush_row[34*7 +: 34]),
        .flush_count  (clamped_flush_count[6*7 +: 6]),
        .col_valid    (clamped_col_valid[7]),
        .col_count    (clamped_col_count[192*7 +: 192]),
        .run_flushed  (run_flushed[7]),
        .alloc_start  (group_alloc_start[7]),
        .alloc_busy   (alloc_busy[7]),
        .repair_word  (repair_word[47*7 +: 47]),
        .sw_read_req  (sw_read_req[7]),
        .sw_read_map  (sw_read_map),
        .sw_read_row  (sw_read_row),
        .sw_read_done (sw_read_done[7]),
        .sw_read_data (sw_read_data[34*7 +: 34])
    );

    // ------------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------------

    // Ports 0 to 3 carry the top's own chains, which are stitched in layout.
    assign scan_out = {clamped_scan_out, 4'b0000};

endmodule
