// ============================================================================
// btr_apb_slave.v  APB3 slave and request side of the bridge
// ============================================================================

module btr_apb_slave (
    input  wire        pclk,
    input  wire        srst,
    input  wire        reset_sync,
    input  wire        presetn,
    input  wire        rst_n,

    // APB3
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] paddr,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] pwdata,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    // bridge to the core clock
    input  wire        core_ready,
    output wire        request,
    output wire        request_write,
    output wire [9:0]  request_addr,
    output wire [31:0] request_wdata,
    input  wire        acknowledge,
    input  wire [31:0] response_rdata,
    input  wire        response_error
);

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire core_up;
    wire ack_seen;

    btr_sync #(
        .CLEAR_VALUE (1'b0)
    ) u_core_up_sync (
        .clk     (pclk),
        .clear_n (rst_n),
        .d       (core_ready),
        .q       (core_up)
    );

    // Cleared to 1 so that after an APB reset no request is raised before
    // the acknowledge of a dropped access has been seen low.
    btr_sync #(
        .CLEAR_VALUE (1'b1)
    ) u_ack_sync (
        .clk     (pclk),
        .clear_n (presetn),
        .d       (acknowledge),
        .q       (ack_seen)
    );

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    localparam STATE_IDLE = 1'b0;
    localparam STATE_WAIT = 1'b1;

    reg        state_q;
    reg        request_q;
    reg        write_q;
    reg [9:0]  addr_q;
    reg [31:0] wdata_q;
    reg        pready_q;
    reg        pslverr_q;
    reg [31:0] prdata_q;

    wire access = psel & penable & !pready_q;

    always @(posedge pclk) begin
        if (srst) begin
            state_q   <= STATE_IDLE;
            request_q <= 1'b0;
            write_q   <= 1'b0;
            addr_q    <= 10'd0;
            wdata_q   <= 32'd0;
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;
            prdata_q  <= 32'd0;
        end else begin
            pready_q  <= 1'b0;
            pslverr_q <= 1'b0;

            case (state_q)
                STATE_IDLE: begin
                    if (access & !core_up) begin
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'd0;
                    end else if (access & !ack_seen) begin
                        state_q   <= STATE_WAIT;
                        request_q <= 1'b1;
                        write_q   <= pwrite;
                        addr_q    <= paddr[11:2];
                        wdata_q   <= pwdata;
                    end
                end

                default: begin
                    if (!core_up) begin
                        state_q   <= STATE_IDLE;
                        request_q <= 1'b0;
                        pready_q  <= 1'b1;
                        pslverr_q <= 1'b1;
                        prdata_q  <= 32'd0;
                    end else if (ack_seen) begin
                        state_q   <= STATE_IDLE;
                        request_q <= 1'b0;
                        pready_q  <= 1'b1;
                        pslverr_q <= response_error;
                        if (write_q | response_error) begin
                            prdata_q <= 32'd0;
                        end else begin
                            prdata_q <= response_rdata;
                        end
                    end
                end
            endcase
        end
    end

    assign prdata        = prdata_q;
    // The reset pipeline reaches pready_q two edges late, so the
    // synchronizer's own output, asserted without a clock, holds pready low
    // for the whole of an APB reset.
    assign pready        = pready_q & !reset_sync;
    assign pslverr       = pslverr_q;
    assign request       = request_q;
    assign request_write = write_q;
    assign request_addr  = addr_q;
    assign request_wdata = wdata_q;

endmodule
