// ============================================================================
// btr_alloc_scan.v  Map scan into fail slots and spare rows
// ============================================================================

module btr_alloc_scan (
    input  wire         clk,
    input  wire         srst,

    input  wire         start,
    input  wire [95:0]  row_bitmap,
    input  wire         map,
    input  wire [31:0]  must_columns,
    input  wire [1:0]   must_column_count,
    input  wire [1:0]   spare_column_usable,
    output wire         busy,
    output wire         overflow,

    output wire         scan_request,
    output wire [7:0]   scan_address,
    input  wire         scan_grant,
    input  wire         scan_valid,
    input  wire [6:0]   scan_row,
    input  wire [33:0]  scan_data,

    output wire [11:0]  slot_valid,
    output wire [83:0]  slot_row,
    output wire [11:0]  slot_any,
    output wire [59:0]  slot_low,
    output wire [59:0]  slot_high,
    output wire [23:0]  slot_spare,
    output wire [19:0]  spare_low,
    output wire [19:0]  spare_high,
    output wire [7:0]   spare_kind,
    output wire [7:0]   spare_flags,
    output wire [31:0]  candidates
);

    // Kind of the regular fails left in a spare row after the must columns
    localparam [1:0] KIND_NONE = 2'd0;
    localparam [1:0] KIND_ONE  = 2'd1;
    localparam [1:0] KIND_TWO  = 2'd2;
    localparam [1:0] KIND_WIDE = 2'd3;

    localparam integer SLOTS = 12;

    integer bit_index;
    integer shift;

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    reg        active;
    reg        head_valid;
    reg [6:0]  head_row;
    reg [95:0] remaining;
    reg [1:0]  outstanding;
    reg        lost;

    // Log-depth prefix OR keeps the 96-bit search short
    reg  [95:0] remaining_below;
    reg  [95:0] remaining_lowest;
    reg  [6:0]  remaining_index;

    always @(*) begin
        remaining_below = remaining;
        for (shift = 1; shift < 96; shift = shift * 2) begin
            remaining_below = remaining_below | (remaining_below << shift);
        end
        remaining_lowest = remaining & ~(remaining_below << 1);

        remaining_index = 7'd0;
        for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1) begin
            if (remaining_lowest[bit_index]) begin
                remaining_index = remaining_index | bit_index[6:0];
            end
        end
    end

    wire head_advance = ~head_valid | scan_grant;

    always @(posedge clk) begin
        if (srst) begin
            head_valid <= 1'b0;
            head_row   <= 7'd0;
            remaining  <= 96'd0;
        end else if (start) begin
            head_valid <= 1'b0;
            remaining  <= row_bitmap;
        end else if (lost) begin
            head_valid <= 1'b0;
            remaining  <= 96'd0;
        end else if (head_advance) begin
            head_valid <= |remaining;
            head_row   <= remaining_index;
            remaining  <= remaining & ~remaining_lowest;
        end
    end

    // A read returns 3 cycles after its grant, so up to three are in
    // flight, which the 2-bit count just holds.
    always @(posedge clk) begin
        if (srst | start) begin
            outstanding <= 2'd0;
        end else if (scan_grant & ~scan_valid) begin
            outstanding <= outstanding + 2'd1;
        end else if (~scan_grant & scan_valid) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    assign scan_request = head_valid;
    assign scan_address = {map, head_row};

    // ------------------------------------------------------------------------
    // Row classification
    // ------------------------------------------------------------------------

    // Read data is classified as it leaves the map store. A regular row that
    // is not a must row has at most two regular fails, so its lowest and
    // highest fail columns describe it completely.
    wire        read_spare   = (scan_row >= 7'd92);
    wire [31:0] read_regular = scan_data[31:0] & ~must_columns;
    wire [1:0]  read_usable  = scan_data[33:32] & spare_column_usable;

    reg  [31:0] regular_below;
    reg  [31:0] regular_above;
    reg  [31:0] regular_lowest;
    reg  [31:0] regular_highest;
    reg  [4:0]  low_index;
    reg  [4:0]  high_index;

    always @(*) begin
        regular_below = read_regular;
        regular_above = read_regular;
        for (shift = 1; shift < 32; shift = shift * 2) begin
            regular_below = regular_below | (regular_below << shift);
            regular_above = regular_above | (regular_above >> shift);
        end
        regular_lowest  = read_regular & ~(regular_below << 1);
        regular_highest = read_regular & ~(regular_above >> 1);

        low_index  = 5'd0;
        high_index = 5'd0;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (regular_lowest[bit_index]) begin
                low_index = low_index | bit_index[4:0];
            end
            if (regular_highest[bit_index]) begin
                high_index = high_index | bit_index[4:0];
            end
        end
    end

    wire       regular_any  = |read_regular;
    wire       regular_more = |(read_regular & ~regular_lowest & ~regular_highest);
    wire       regular_one  = (regular_lowest == regular_highest);
    wire [1:0] read_kind    = ~regular_any  ? KIND_NONE :
                              regular_one   ? KIND_ONE  :
                              regular_more  ? KIND_WIDE :
                                              KIND_TWO;

    wire read_valid = scan_valid & active & ~start;
    wire read_slot  = read_valid & ~read_spare & (regular_any | (read_usable != 2'd0));
    wire read_row   = read_valid & read_spare;

    // A spare row joins the candidates only if the extra columns left over
    // by the must columns can still clear it
    wire spare_joins = (read_kind <= (2'd2 - must_column_count));

    // ------------------------------------------------------------------------
    // Slots and spare rows
    // ------------------------------------------------------------------------

    // Slots fill in order, so slot_used is a thermometer and its first clear
    // bit is the next slot. A repairable group never needs a 13th slot.
    reg [SLOTS-1:0] slot_used;
    reg [6:0]       slot_row_q   [0:SLOTS-1];
    reg             slot_any_q   [0:SLOTS-1];
    reg [4:0]       slot_low_q   [0:SLOTS-1];
    reg [4:0]       slot_high_q  [0:SLOTS-1];
    reg [1:0]       slot_spare_q [0:SLOTS-1];
    reg [4:0]       spare_low_q  [0:3];
    reg [4:0]       spare_high_q [0:3];
    reg [1:0]       spare_kind_q [0:3];
    reg [1:0]       spare_flag_q [0:3];
    reg [31:0]      candidate_mask;

    wire [SLOTS-1:0] slot_next = ~slot_used & {slot_used[SLOTS-2:0], 1'b1};
    wire             slots_full = slot_used[SLOTS-1];

    always @(posedge clk) begin
        if (srst | start) begin
            slot_used      <= {SLOTS{1'b0}};
            lost           <= 1'b0;
            candidate_mask <= 32'd0;
            for (bit_index = 0; bit_index < SLOTS; bit_index = bit_index + 1) begin
                slot_row_q[bit_index]   <= 7'd0;
                slot_any_q[bit_index]   <= 1'b0;
                slot_low_q[bit_index]   <= 5'd0;
                slot_high_q[bit_index]  <= 5'd0;
                slot_spare_q[bit_index] <= 2'd0;
            end
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
                spare_low_q[bit_index]  <= 5'd0;
                spare_high_q[bit_index] <= 5'd0;
                spare_kind_q[bit_index] <= KIND_NONE;
                spare_flag_q[bit_index] <= 2'd0;
            end
        end else if (read_row) begin
            spare_low_q[scan_row[1:0]]  <= low_index;
            spare_high_q[scan_row[1:0]] <= high_index;
            spare_kind_q[scan_row[1:0]] <= read_kind;
            spare_flag_q[scan_row[1:0]] <= scan_data[33:32];
            if (spare_joins) begin
                candidate_mask <= candidate_mask | read_regular;
            end
        end else if (read_slot) begin
            if (slots_full) begin
                lost <= 1'b1;
            end else begin
                slot_used      <= {slot_used[SLOTS-2:0], 1'b1};
                candidate_mask <= candidate_mask | read_regular;
                for (bit_index = 0; bit_index < SLOTS; bit_index = bit_index + 1) begin
                    if (slot_next[bit_index]) begin
                        slot_row_q[bit_index]   <= scan_row;
                        slot_any_q[bit_index]   <= regular_any;
                        slot_low_q[bit_index]   <= low_index;
                        slot_high_q[bit_index]  <= high_index;
                        slot_spare_q[bit_index] <= read_usable;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Scan state
    // ------------------------------------------------------------------------

    wire drained = ~head_valid & ~(|remaining) & (outstanding == 2'd0);

    always @(posedge clk) begin
        if (srst) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (drained) begin
            active <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
            assign slot_row[7*slot +: 7]   = slot_row_q[slot];
            assign slot_any[slot]          = slot_any_q[slot];
            assign slot_low[5*slot +: 5]   = slot_low_q[slot];
            assign slot_high[5*slot +: 5]  = slot_high_q[slot];
            assign slot_spare[2*slot +: 2] = slot_spare_q[slot];
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_spare
            assign spare_low[5*slot +: 5]   = spare_low_q[slot];
            assign spare_high[5*slot +: 5]  = spare_high_q[slot];
            assign spare_kind[2*slot +: 2]  = spare_kind_q[slot];
            assign spare_flags[2*slot +: 2] = spare_flag_q[slot];
        end
    endgenerate

    assign slot_valid = slot_used;
    assign busy       = active;
    assign overflow   = lost;
    assign candidates = candidate_mask;

endmodule
