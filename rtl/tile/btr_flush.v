// ============================================================================
// btr_flush.v  Flush buffer and row fail count
// ============================================================================

`include "btr_config.vh"

module btr_flush #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire                        clk,
    input  wire                        srst,
    input  wire                        test_enable,
    input  wire                        load,
    input  wire [ROWS_PER_PASS*34-1:0] pass_flags,
    input  wire                        shift,
    input  wire                        staged,
    output wire [31:0]                 head_row,
    output reg  [33:0]                 flush_row,
    output reg  [5:0]                  flush_count
);

    localparam integer WIDTH = ROWS_PER_PASS * 34;

    reg  [WIDTH-1:0] buffer;
    wire [33:0]      front_row;
    reg  [33:0]      stage_row;
    reg  [15:0]      stage_counts;
    wire [15:0]      byte_counts;
    wire [5:0]       row_count;
    wire             flush_clk;

    // Clock gate
    btr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (srst | load | shift | staged),
        .test_enable (test_enable),
        .gated_clk   (flush_clk)
    );

    // Flush buffer
    // Zeros shift in behind the rows, so the buffer is empty once a flush ends
    // and needs no hold path while the clock gate is shut.
    assign front_row = buffer[33:0];
    assign head_row  = front_row[31:0];

    always @(posedge flush_clk) begin
        if (srst) begin
            buffer <= {WIDTH{1'b0}};
        end else if (load) begin
            buffer <= pass_flags;
        end else begin
            buffer <= {34'd0, buffer[WIDTH-1:34]};
        end
    end

    // Byte counts
    // The row count is split over two stages, because a 32-bit count and the
    // output register do not fit one cycle at the slow corner.
    wire [1:0] pair_sum [0:15];
    wire [2:0] quad_sum [0:7];

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_pair
            assign pair_sum[i] = {1'b0, head_row[2*i]} + {1'b0, head_row[2*i + 1]};
        end
        for (i = 0; i < 8; i = i + 1) begin : g_quad
            assign quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i + 1]};
        end
        for (i = 0; i < 4; i = i + 1) begin : g_byte
            assign byte_counts[4*i +: 4] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i + 1]};
        end
    endgenerate

    always @(posedge flush_clk) begin
        if (srst) begin
            stage_row    <= 34'd0;
            stage_counts <= 16'd0;
        end else if (shift) begin
            stage_row    <= front_row;
            stage_counts <= byte_counts;
        end
    end

    // Row count
    wire [4:0] low_half;
    wire [4:0] high_half;

    assign low_half  = {1'b0, stage_counts[3:0]} + {1'b0, stage_counts[7:4]};
    assign high_half = {1'b0, stage_counts[11:8]} + {1'b0, stage_counts[15:12]};
    assign row_count = {1'b0, low_half} + {1'b0, high_half};

    // Flush port
    always @(posedge flush_clk) begin
        if (srst) begin
            flush_row   <= 34'd0;
            flush_count <= 6'd0;
        end else if (staged) begin
            flush_row   <= stage_row;
            flush_count <= row_count;
        end
    end

endmodule
