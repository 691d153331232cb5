// ============================================================================
// btr_apb_core.v  Core clock side of the APB bridge
// ============================================================================

module btr_apb_core (
    input  wire        clk,
    input  wire        srst,
    input  wire        rst_n,
    input  wire        clock_gate_test,

    // from the APB clock side
    input  wire        request,
    input  wire        request_write,
    input  wire [9:0]  request_addr,
    input  wire [31:0] request_wdata,
    output wire        acknowledge,

    // to the register file
    output wire        reg_access,
    output wire        reg_write,
    output wire [9:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_done
);

    // ------------------------------------------------------------------------
    // Request edge
    // ------------------------------------------------------------------------

    wire request_seen;

    btr_sync #(
        .CLEAR_VALUE (1'b0)
    ) u_request_sync (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (request),
        .q       (request_seen)
    );

    // Reset to 1, so a request still high from before a core reset is never
    // taken as a new access.
    reg request_prev_q;

    always @(posedge clk) begin
        if (srst) begin
            request_prev_q <= 1'b1;
        end else begin
            request_prev_q <= request_seen;
        end
    end

    wire access_start = request_seen & !request_prev_q;

    // ------------------------------------------------------------------------
    // Access capture
    // ------------------------------------------------------------------------

    // The request fields are held by the APB side while the request is high.
    wire capture_clk;

    btr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (access_start | srst),
        .test_enable (clock_gate_test),
        .gated_clk   (capture_clk)
    );

    reg        write_q;
    reg [9:0]  addr_q;
    reg [31:0] wdata_q;

    always @(posedge capture_clk) begin
        if (srst) begin
            write_q <= 1'b0;
            addr_q  <= 10'd0;
            wdata_q <= 32'd0;
        end else if (access_start) begin
            write_q <= request_write;
            addr_q  <= request_addr;
            wdata_q <= request_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Access and acknowledge
    // ------------------------------------------------------------------------

    reg access_q;
    reg ack_q;

    always @(posedge clk) begin
        if (srst) begin
            access_q <= 1'b0;
            ack_q    <= 1'b0;
        end else begin
            access_q <= access_start;
            ack_q    <= request_seen & (ack_q | reg_done);
        end
    end

    assign reg_access  = access_q;
    assign reg_write   = write_q;
    assign reg_addr    = addr_q;
    assign reg_wdata   = wdata_q;
    assign acknowledge = ack_q;

endmodule
