// ============================================================================
// btr_pattern_gen.v  Expected bits from the pass seed
// ============================================================================

`include "btr_config.vh"

module btr_pattern_gen #(
    parameter integer ROWS_PER_PASS = `BTR_ROWS_PER_PASS
) (
    input  wire                        clk,
    input  wire                        srst,
    input  wire                        test_enable,
    input  wire [31:0]                 seed,
    input  wire                        seed_load,
    input  wire                        advance,
    output wire [ROWS_PER_PASS*34-1:0] expected
);

    localparam integer BAND_ROWS = 8;
    localparam integer BANDS     = (ROWS_PER_PASS + BAND_ROWS - 1) / BAND_ROWS;

    reg  [31:0] seed_q;
    reg         seed_load_q;
    wire [30:0] start_state;
    wire        pattern_clk;

    // Seed register
    // The seed pins feed only these flops, and the state copies load from them
    // a cycle later. The first word of a pass is compared two cycles after
    // seed_load, so it still meets the new state.
    always @(posedge clk) begin
        if (srst) begin
            seed_q      <= 32'd0;
            seed_load_q <= 1'b0;
        end else begin
            seed_q      <= seed;
            seed_load_q <= seed_load;
        end
    end

    assign start_state = (seed_q[30:0] == 31'd0) ? 31'd1 : seed_q[30:0];

    // Clock gate
    btr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (srst | seed_load_q | advance),
        .test_enable (test_enable),
        .gated_clk   (pattern_clk)
    );

    // State copies
    // Each band of eight rows has its own copy of the state, so a state bit
    // drives about nine compare gates near its rows instead of the whole tile.
    // In toggle mode a copy holds the start word inverted on odd words, so the
    // expected bits are plain taps of the state in both modes.
    genvar band;
    genvar row;
    genvar column;
    generate
        for (band = 0; band < BANDS; band = band + 1) begin : g_band
            reg  [30:0] state;
            reg         toggle_mode;
            wire [30:0] next_state;

            assign next_state = toggle_mode ? ~state : {state[29:0], state[30] ^ state[27]};

            always @(posedge pattern_clk) begin
                if (srst) begin
                    state       <= 31'd0;
                    toggle_mode <= 1'b0;
                end else if (seed_load_q) begin
                    state       <= start_state;
                    toggle_mode <= seed_q[31];
                end else if (advance) begin
                    state       <= next_state;
                end
            end

            // Expected bits
            for (row = band*BAND_ROWS; row < (band + 1)*BAND_ROWS && row < ROWS_PER_PASS; row = row + 1) begin : g_row
                for (column = 0; column < 34; column = column + 1) begin : g_column
                    assign expected[row*34 + column] = state[(7*row + column) % 31];
                end
            end
        end
    endgenerate

endmodule
