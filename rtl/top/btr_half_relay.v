// ============================================================================
// btr_half_relay.v  Relay registers at the centre of one half
// ============================================================================

module btr_half_relay (
    input  wire            clk,
    input  wire            srst,

    // seed, north band
    input  wire [31:0]     run_seed,
    output wire [31:0]     seed,

    // software map read, south band
    input  wire [3:0]      sw_read_done,
    input  wire [4*34-1:0] sw_read_data,
    output wire            read_done,
    output wire [33:0]     read_data,

    // repair map read, north band
    input  wire [2:0]      rmap_select,
    input  wire [4*47-1:0] rmap,
    input  wire [3:0]      rmap_valid,
    output wire [31:0]     rmap_data,
    output wire [3:0]      unrepairable
);

    integer group;

    // ------------------------------------------------------------------------
    // Selection
    // ------------------------------------------------------------------------

    reg [33:0] answer;

    always @(*) begin
        answer = 34'd0;
        for (group = 0; group < 4; group = group + 1) begin
            if (sw_read_done[group]) begin
                answer = answer | sw_read_data[34*group +: 34];
            end
        end
    end

    // The register address comes from the centre of the strip, so it is
    // registered here before it selects the word.
    reg [2:0] rmap_select_q;

    always @(posedge clk) begin
        if (srst) begin
            rmap_select_q <= 3'd0;
        end else begin
            rmap_select_q <= rmap_select;
        end
    end

    wire [46:0] rmap_word = rmap[47*rmap_select_q[2:1] +: 47];
    wire [31:0] rmap_half = rmap_select_q[0] ? {rmap_valid[rmap_select_q[2:1]], 16'd0, rmap_word[46:32]}
                                             : rmap_word[31:0];

    wire [3:0] unrepairable_next;

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_unrepairable
            assign unrepairable_next[word] = rmap[47*word + 46];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Relays
    // ------------------------------------------------------------------------

    reg [31:0] seed_q;
    reg        read_done_q;
    reg [33:0] read_data_q;
    reg [31:0] rmap_data_q;
    reg [3:0]  unrepairable_q;

    always @(posedge clk) begin
        if (srst) begin
            seed_q         <= 32'd0;
            read_done_q    <= 1'b0;
            read_data_q    <= 34'd0;
            rmap_data_q    <= 32'd0;
            unrepairable_q <= 4'd0;
        end else begin
            seed_q         <= run_seed;
            read_done_q    <= |sw_read_done;
            read_data_q    <= answer;
            rmap_data_q    <= rmap_half;
            unrepairable_q <= unrepairable_next;
        end
    end

    assign seed         = seed_q;
    assign read_done    = read_done_q;
    assign read_data    = read_data_q;
    assign rmap_data    = rmap_data_q;
    assign unrepairable = unrepairable_q;

endmodule
