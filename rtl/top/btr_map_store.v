// ============================================================================
// btr_map_store.v  Fail map SRAM of one group with port arbitration
// ============================================================================

module btr_map_store (
    input  wire        clk,
    input  wire        srst,

    input  wire        flush_write,
    input  wire [7:0]  flush_address,
    input  wire [33:0] flush_data,

    input  wire        scan_request,
    input  wire [7:0]  scan_address,
    output wire        scan_grant,
    output wire        scan_valid,
    output wire [6:0]  scan_row,
    output wire [33:0] scan_data,

    input  wire        sw_read_req,
    input  wire        sw_read_map,
    input  wire [6:0]  sw_read_row,
    output wire        sw_read_done,
    output wire [33:0] sw_read_data
);

    // ------------------------------------------------------------------------
    // Software request
    // ------------------------------------------------------------------------

    reg       sw_pending;
    reg [7:0] sw_address;

    // A new request is never granted in the cycle it arrives, so it cannot
    // race the one that it replaces.
    wire sw_grant = sw_pending & ~flush_write & ~scan_request & ~sw_read_req;

    always @(posedge clk) begin
        if (srst) begin
            sw_pending <= 1'b0;
            sw_address <= 8'd0;
        end else if (sw_read_req) begin
            sw_pending <= 1'b1;
            sw_address <= {sw_read_map, sw_read_row};
        end else if (sw_grant) begin
            sw_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Arbitration: flush write, then scan read, then software read
    // ------------------------------------------------------------------------

    assign scan_grant = scan_request & ~flush_write;

    wire       sram_enable = flush_write | scan_request | sw_grant;
    wire [7:0] sram_address;

    assign sram_address = flush_write  ? flush_address :
                          scan_request ? scan_address  :
                                         sw_address;

    wire [33:0] sram_read_data;

    fakeram7_256x34 u_sram (
        .clk     (clk),
        .ce_in   (sram_enable),
        .we_in   (flush_write),
        .addr_in (sram_address),
        .wd_in   (flush_data),
        .rd_out  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    reg        read_scan_1;
    reg        read_sw_1;
    reg [6:0]  read_row_1;
    reg        read_scan_2;
    reg        read_sw_2;
    reg [6:0]  read_row_2;
    reg [33:0] read_data_2;

    always @(posedge clk) begin
        if (srst) begin
            read_scan_1 <= 1'b0;
            read_sw_1   <= 1'b0;
            read_row_1  <= 7'd0;
            read_scan_2 <= 1'b0;
            read_sw_2   <= 1'b0;
            read_row_2  <= 7'd0;
        end else begin
            read_scan_1 <= scan_grant;
            read_sw_1   <= sw_grant;
            read_row_1  <= scan_address[6:0];
            read_scan_2 <= read_scan_1;
            read_sw_2   <= read_sw_1 & ~sw_read_req;
            read_row_2  <= read_row_1;
        end
    end

    // rd_out is undefined after a cycle without ce_in, so it is sampled only
    // behind a read.
    always @(posedge clk) begin
        if (srst) begin
            read_data_2 <= 34'd0;
        end else if (read_scan_1 | read_sw_1) begin
            read_data_2 <= sram_read_data;
        end
    end

    // Scan return register
    // The allocator can be placed some way towards the centre of the strip,
    // so scan data cross to it in a cycle of their own.
    reg        read_scan_3;
    reg [6:0]  read_row_3;
    reg [33:0] read_data_3;

    always @(posedge clk) begin
        if (srst) begin
            read_scan_3 <= 1'b0;
            read_row_3  <= 7'd0;
            read_data_3 <= 34'd0;
        end else begin
            read_scan_3 <= read_scan_2;
            if (read_scan_2) begin
                read_row_3  <= read_row_2;
                read_data_3 <= read_data_2;
            end
        end
    end

    assign scan_valid   = read_scan_3;
    assign scan_row     = read_row_3;
    assign scan_data    = read_data_3;
    assign sw_read_done = read_sw_2;
    assign sw_read_data = read_data_2;

endmodule
