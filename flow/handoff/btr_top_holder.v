// ============================================================================
// btr_top_holder.v  Empty chip level that holds one btr_top
// ============================================================================

module btr_top_holder (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           pclk,
    input  wire           presetn,
    input  wire           bt_power_good,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire [35:0]    scan_in,
    output wire [35:0]    scan_out,

    input  wire [13055:0] cap_data,
    input  wire [7:0]     cap_valid,
    output wire [255:0]   seed,
    output wire [7:0]     seed_valid,
    output wire [2:0]     seed_pass,
    output wire [375:0]   rmap,
    output wire [7:0]     rmap_valid,
    output wire           sof,

    input  wire           psel,
    input  wire           penable,
    input  wire           pwrite,
    input  wire [11:0]    paddr,
    input  wire [31:0]    pwdata,
    output wire [31:0]    prdata,
    output wire           pready,
    output wire           pslverr,
    output wire           irq
);

    btr_top u_btr (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .bt_power_good (bt_power_good),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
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

endmodule
