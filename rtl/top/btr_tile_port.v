// ============================================================================
// btr_tile_port.v  Registers and clamp enable beside one tile
// ============================================================================

module btr_tile_port #(
    parameter [2:0] GROUP = 3'd0
) (
    input  wire        clk,
    input  wire        srst,
    input  wire        bt_power_good,

    // from the sequencer and power controller
    input  wire        issue,
    input  wire [2:0]  issue_pass,
    input  wire        issue_last,
    input  wire [31:0] run_seed,
    input  wire        tile_rst_request,
    input  wire        clamp_open_request,
    input  wire        run_start,
    input  wire        run_map,
    input  wire        alloc_start,

    // north band
    output wire [31:0] seed,
    output wire        seed_valid,

    // south band
    output wire        seed_load,
    output wire        pass_last,
    output wire        tile_rst,
    output wire        clamp_open,
    input  wire        pass_done_clamped,
    output wire        pass_done,

    // group below the tile
    output wire        group_run_start,
    output wire        group_run_map,
    output wire [2:0]  group_run_pass,
    output wire        group_alloc_start
);

    // ------------------------------------------------------------------------
    // Seed, north band
    // ------------------------------------------------------------------------

    wire [31:0] seed_next = {run_seed[31], run_seed[30:0] ^ {1'b0, issue_pass, GROUP, 24'h000000}};

    reg [31:0] seed_q;
    reg        seed_valid_q;

    always @(posedge clk) begin
        if (srst) begin
            seed_q       <= 32'd0;
            seed_valid_q <= 1'b0;
        end else begin
            seed_valid_q <= issue;
            if (issue) begin
                seed_q <= seed_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tile controls, south band
    // ------------------------------------------------------------------------

    reg seed_load_q;
    reg pass_last_q;
    reg tile_rst_q;
    reg pass_done_q;

    always @(posedge clk) begin
        if (srst) begin
            seed_load_q <= 1'b0;
            pass_last_q <= 1'b0;
            tile_rst_q  <= 1'b1;
            pass_done_q <= 1'b0;
        end else begin
            seed_load_q <= issue;
            pass_last_q <= issue & issue_last;
            tile_rst_q  <= tile_rst_request;
            pass_done_q <= pass_done_clamped;
        end
    end

    // Clamp register
    // Cleared without a clock like the central one. It follows that one a
    // cycle later, together with tile_rst_q, so the clamp opens on the cycle
    // after the tile's reset is last high.
    reg open_q;

    always @(posedge clk or negedge bt_power_good) begin
        if (!bt_power_good) begin
            open_q <= 1'b0;
        end else begin
            open_q <= clamp_open_request;
        end
    end

    assign seed       = seed_q;
    assign seed_valid = seed_valid_q;
    assign seed_load  = seed_load_q;
    assign pass_last  = pass_last_q;
    assign tile_rst   = tile_rst_q;
    assign clamp_open = open_q;
    assign pass_done  = pass_done_q;

    // ------------------------------------------------------------------------
    // Group controls, south band
    // ------------------------------------------------------------------------

    reg       run_start_q;
    reg       run_map_q;
    reg [2:0] run_pass_q;
    reg       alloc_start_q;

    always @(posedge clk) begin
        if (srst) begin
            run_start_q   <= 1'b0;
            run_map_q     <= 1'b0;
            run_pass_q    <= 3'd0;
            alloc_start_q <= 1'b0;
        end else begin
            run_start_q   <= run_start;
            run_map_q     <= run_map;
            run_pass_q    <= issue_pass;
            alloc_start_q <= alloc_start;
        end
    end

    assign group_run_start   = run_start_q;
    assign group_run_map     = run_map_q;
    assign group_run_pass    = run_pass_q;
    assign group_alloc_start = alloc_start_q;

endmodule
