// ============================================================================
// btr_capture.v  Capture register and word counter
// ============================================================================

`include "btr_config.vh"

module btr_capture #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire                        clk,
    input  wire                        srst,
    input  wire [ROWS_PER_PASS*34-1:0] cap_data,
    input  wire                        cap_valid,
    input  wire                        seed_load,
    output reg  [ROWS_PER_PASS*34-1:0] capture_data,
    output reg                         capture_valid,
    output reg                         capture_last
);

    localparam integer WIDTH = ROWS_PER_PASS * 34;

    reg  [5:0] word_count;
    reg        counting;
    wire       accept;
    wire       accept_last;

    // A word at the pins in the seed_load cycle still belongs to the old pass
    assign accept      = cap_valid & counting & ~seed_load;
    assign accept_last = accept & (word_count == 6'd63);

    // Capture
    always @(posedge clk) begin
        if (srst) begin
            capture_data  <= {WIDTH{1'b0}};
            capture_valid <= 1'b0;
            capture_last  <= 1'b0;
        end else begin
            capture_data  <= cap_data;
            capture_valid <= accept;
            capture_last  <= accept_last;
        end
    end

    // Word counter
    always @(posedge clk) begin
        if (srst) begin
            word_count <= 6'd0;
            counting   <= 1'b0;
        end else if (seed_load) begin
            word_count <= 6'd0;
            counting   <= 1'b1;
        end else if (accept) begin
            word_count <= word_count + 6'd1;
            counting   <= ~accept_last;
        end
    end

endmodule
