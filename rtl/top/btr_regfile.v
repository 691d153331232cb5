// ============================================================================
// btr_regfile.v  Control and status registers, map read port
// ============================================================================

`include "btr_config.vh"

module btr_regfile #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire            clk,
    input  wire            srst,
    input  wire            clock_gate_test,

    // access from the bridge
    input  wire            access,
    input  wire            write,
    input  wire [9:0]      addr,
    input  wire [31:0]     wdata,
    output wire            done,
    output wire [31:0]     rdata,
    output wire            error,

    // sequencer
    output wire            start,
    output wire            sof_enable,
    output wire [7:0]      run_count,
    output wire [31:0]     seed_base,
    output wire [15:0]     timeout,
    output wire [1:0]      map_hold,
    input  wire            busy,
    input  wire            waiting,
    input  wire [2:0]      last_result,
    input  wire            last_map,
    input  wire            alloc_pending,
    input  wire            run_done_event,
    input  wire            run_error_event,
    input  wire            alloc_done_event,

    // power controller
    input  wire            clamps_open,
    input  wire            power_good,

    // repair map read relays, west half at the low end
    input  wire [2*32-1:0] rmap_data,
    input  wire [7:0]      unrepairable,

    // software map read, answers through the relay of each half
    output wire [7:0]      sw_read_req,
    output wire            sw_read_map,
    output wire [6:0]      sw_read_row,
    input  wire [1:0]      sw_read_done,
    input  wire [2*34-1:0] sw_read_data,

    output wire            irq
);

    localparam [9:0] ADDR_ID           = 10'd0;
    localparam [9:0] ADDR_CTRL         = 10'd1;
    localparam [9:0] ADDR_CMD          = 10'd2;
    localparam [9:0] ADDR_STATUS       = 10'd3;
    localparam [9:0] ADDR_IRQ_STATUS   = 10'd4;
    localparam [9:0] ADDR_IRQ_ENABLE   = 10'd5;
    localparam [9:0] ADDR_SEED         = 10'd6;
    localparam [9:0] ADDR_TIMEOUT      = 10'd7;
    localparam [9:0] ADDR_MAP_HOLD     = 10'd8;
    localparam [9:0] ADDR_MAP_READ     = 10'd9;
    localparam [9:0] ADDR_MAP_DATA_LO  = 10'd10;
    localparam [9:0] ADDR_MAP_DATA_HI  = 10'd11;
    localparam [9:0] ADDR_UNREPAIRABLE = 10'd12;

    localparam [15:0] TIMEOUT_RESET = 16'h0400;
    localparam [7:0]  ROWS_ID       = ROWS_PER_PASS[7:0];

    // ------------------------------------------------------------------------
    // Decode, first cycle of an access
    // ------------------------------------------------------------------------

    wire local_hit    = (addr <= ADDR_UNREPAIRABLE);
    wire rmap_hit     = (addr[9:4] == 6'd1);
    wire write_access = access & write;

    reg write_ctrl_q;
    reg write_cmd_q;
    reg write_irq_status_q;
    reg write_irq_enable_q;
    reg write_seed_q;
    reg write_timeout_q;
    reg write_map_hold_q;
    reg write_map_read_q;

    always @(posedge clk) begin
        if (srst) begin
            write_ctrl_q       <= 1'b0;
            write_cmd_q        <= 1'b0;
            write_irq_status_q <= 1'b0;
            write_irq_enable_q <= 1'b0;
            write_seed_q       <= 1'b0;
            write_timeout_q    <= 1'b0;
            write_map_hold_q   <= 1'b0;
            write_map_read_q   <= 1'b0;
        end else begin
            write_ctrl_q       <= write_access & (addr == ADDR_CTRL);
            write_cmd_q        <= write_access & (addr == ADDR_CMD);
            write_irq_status_q <= write_access & (addr == ADDR_IRQ_STATUS);
            write_irq_enable_q <= write_access & (addr == ADDR_IRQ_ENABLE);
            write_seed_q       <= write_access & (addr == ADDR_SEED);
            write_timeout_q    <= write_access & (addr == ADDR_TIMEOUT);
            write_map_hold_q   <= write_access & (addr == ADDR_MAP_HOLD);
            write_map_read_q   <= write_access & (addr == ADDR_MAP_READ);
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    // The load enables stay in the data path as well, because test_mode
    // holds every clock gate open.
    wire ctrl_clk;
    wire seed_clk;
    wire timeout_clk;

    btr_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (write_ctrl_q | srst),
        .test_enable (clock_gate_test),
        .gated_clk   (ctrl_clk)
    );

    btr_clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (write_seed_q | srst),
        .test_enable (clock_gate_test),
        .gated_clk   (seed_clk)
    );

    btr_clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (write_timeout_q | srst),
        .test_enable (clock_gate_test),
        .gated_clk   (timeout_clk)
    );

    reg        sof_enable_q;
    reg [7:0]  run_count_q;
    reg [31:0] seed_q;
    reg [15:0] timeout_q;

    always @(posedge ctrl_clk) begin
        if (srst) begin
            sof_enable_q <= 1'b0;
            run_count_q  <= 8'd0;
        end else if (write_ctrl_q) begin
            sof_enable_q <= wdata[0];
            run_count_q  <= wdata[15:8];
        end
    end

    always @(posedge seed_clk) begin
        if (srst) begin
            seed_q <= 32'd0;
        end else if (write_seed_q) begin
            seed_q <= wdata;
        end
    end

    always @(posedge timeout_clk) begin
        if (srst) begin
            timeout_q <= TIMEOUT_RESET;
        end else if (write_timeout_q) begin
            timeout_q <= wdata[15:0];
        end
    end

    reg       start_q;
    reg [1:0] map_hold_q;
    reg [2:0] irq_enable_q;

    always @(posedge clk) begin
        if (srst) begin
            start_q      <= 1'b0;
            map_hold_q   <= 2'd0;
            irq_enable_q <= 3'd0;
        end else begin
            start_q <= write_cmd_q & wdata[0];
            if (write_map_hold_q) begin
                map_hold_q <= wdata[1:0];
            end
            if (write_irq_enable_q) begin
                irq_enable_q <= wdata[2:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    // An event in the same cycle as a write-one-to-clear of its bit wins.
    wire [2:0] irq_set   = {alloc_done_event, run_error_event, run_done_event};
    wire [2:0] irq_clear = write_irq_status_q ? wdata[2:0] : 3'd0;

    reg [2:0] irq_status_q;
    reg       irq_q;

    always @(posedge clk) begin
        if (srst) begin
            irq_status_q <= 3'd0;
            irq_q        <= 1'b0;
        end else begin
            irq_status_q <= irq_set | (irq_status_q & ~irq_clear);
            irq_q        <= |(irq_status_q & irq_enable_q);
        end
    end

    // ------------------------------------------------------------------------
    // Software map read
    // ------------------------------------------------------------------------

    wire map_read_clk;

    btr_clock_gate u_map_read_gate (
        .clk         (clk),
        .enable      (write_map_read_q | srst),
        .test_enable (clock_gate_test),
        .gated_clk   (map_read_clk)
    );

    reg [10:0] map_read_q;

    always @(posedge map_read_clk) begin
        if (srst) begin
            map_read_q <= 11'd0;
        end else if (write_map_read_q) begin
            map_read_q <= wdata[10:0];
        end
    end

    // A read is issued only when no earlier one is outstanding at a group.
    // A newer request drops the result of the outstanding one.
    reg       read_due_q;
    reg       read_outstanding_q;
    reg [7:0] sw_read_req_q;
    reg       sw_read_map_q;
    reg [6:0] sw_read_row_q;

    wire read_issue  = read_due_q & !read_outstanding_q & !write_map_read_q;
    wire read_answer = read_outstanding_q & (|sw_read_done);
    wire read_keep   = read_answer & !read_due_q & !write_map_read_q;

    always @(posedge clk) begin
        if (srst) begin
            read_due_q         <= 1'b0;
            read_outstanding_q <= 1'b0;
            sw_read_req_q      <= 8'd0;
            sw_read_map_q      <= 1'b0;
            sw_read_row_q      <= 7'd0;
        end else begin
            sw_read_req_q <= 8'd0;

            if (write_map_read_q) begin
                read_due_q <= 1'b1;
            end else if (read_issue) begin
                read_due_q <= 1'b0;
            end

            if (read_issue) begin
                read_outstanding_q              <= 1'b1;
                sw_read_req_q[map_read_q[10:8]] <= 1'b1;
                sw_read_map_q                   <= map_read_q[7];
                sw_read_row_q                   <= map_read_q[6:0];
            end else if (read_answer) begin
                read_outstanding_q <= 1'b0;
            end
        end
    end

    // Answer of the one group asked, gated by the relays
    wire [33:0] answer = sw_read_data[33:0] | sw_read_data[67:34];

    wire map_data_clk;

    btr_clock_gate u_map_data_gate (
        .clk         (clk),
        .enable      (read_keep | srst),
        .test_enable (clock_gate_test),
        .gated_clk   (map_data_clk)
    );

    reg [33:0] map_data_q;
    reg        map_data_valid_q;

    always @(posedge map_data_clk) begin
        if (srst) begin
            map_data_q <= 34'd0;
        end else if (read_keep) begin
            map_data_q <= answer;
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            map_data_valid_q <= 1'b0;
        end else if (write_map_read_q) begin
            map_data_valid_q <= 1'b0;
        end else if (read_keep) begin
            map_data_valid_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Read data, three cycles
    // ------------------------------------------------------------------------

    wire [31:0] status = {21'd0, waiting, last_map, alloc_pending, 1'b0, last_result, 1'b0, power_good, clamps_open, busy};

    reg [31:0] local_data;

    always @(*) begin
        case (addr[3:0])
            ADDR_ID[3:0]:           local_data = {24'h425452, ROWS_ID};
            ADDR_CTRL[3:0]:         local_data = {16'd0, run_count_q, 7'd0, sof_enable_q};
            ADDR_STATUS[3:0]:       local_data = status;
            ADDR_IRQ_STATUS[3:0]:   local_data = {29'd0, irq_status_q};
            ADDR_IRQ_ENABLE[3:0]:   local_data = {29'd0, irq_enable_q};
            ADDR_SEED[3:0]:         local_data = seed_q;
            ADDR_TIMEOUT[3:0]:      local_data = {16'd0, timeout_q};
            ADDR_MAP_HOLD[3:0]:     local_data = {30'd0, map_hold_q};
            ADDR_MAP_READ[3:0]:     local_data = {21'd0, map_read_q};
            ADDR_MAP_DATA_LO[3:0]:  local_data = map_data_q[31:0];
            ADDR_MAP_DATA_HI[3:0]:  local_data = {map_data_valid_q, 29'd0, map_data_q[33:32]};
            ADDR_UNREPAIRABLE[3:0]: local_data = {24'd0, unrepairable};
            default:                local_data = 32'd0;
        endcase
    end

    wire [31:0] rmap_read = addr[3] ? rmap_data[63:32] : rmap_data[31:0];

    // The relays register the address in the first cycle of an access and
    // take the addressed repair map word in the second. Every register is
    // sampled in the third, so that all accesses take the same time.
    reg        relay_wait_q;
    reg        relay_word_q;
    reg        stage_valid_q;
    reg        stage_rmap_q;
    reg        stage_error_q;
    reg [31:0] stage_local_q;
    reg [31:0] stage_rmap_data_q;
    reg        done_q;
    reg        error_q;
    reg [31:0] rdata_q;

    always @(posedge clk) begin
        if (srst) begin
            relay_wait_q      <= 1'b0;
            relay_word_q      <= 1'b0;
            stage_valid_q     <= 1'b0;
            stage_rmap_q      <= 1'b0;
            stage_error_q     <= 1'b0;
            stage_local_q     <= 32'd0;
            stage_rmap_data_q <= 32'd0;
            done_q            <= 1'b0;
            error_q           <= 1'b0;
            rdata_q           <= 32'd0;
        end else begin
            relay_wait_q  <= access;
            relay_word_q  <= relay_wait_q;
            stage_valid_q <= relay_word_q;
            done_q        <= stage_valid_q;
            if (relay_word_q) begin
                stage_rmap_q      <= rmap_hit;
                stage_error_q     <= !(local_hit | rmap_hit);
                stage_local_q     <= local_data;
                stage_rmap_data_q <= rmap_read;
            end
            if (stage_valid_q) begin
                error_q <= stage_error_q;
                if (stage_rmap_q) begin
                    rdata_q <= stage_rmap_data_q;
                end else begin
                    rdata_q <= stage_local_q;
                end
            end
        end
    end

    assign done        = done_q;
    assign rdata       = rdata_q;
    assign error       = error_q;

    assign start       = start_q;
    assign sof_enable  = sof_enable_q;
    assign run_count   = run_count_q;
    assign seed_base   = seed_q;
    assign timeout     = timeout_q;
    assign map_hold    = map_hold_q;

    assign sw_read_req = sw_read_req_q;
    assign sw_read_map = sw_read_map_q;
    assign sw_read_row = sw_read_row_q;

    assign irq         = irq_q;

endmodule
