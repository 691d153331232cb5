// ============================================================================
// btr_alloc_search.v  Ordered search over extra repair columns
// ============================================================================

module btr_alloc_search (
    input  wire         clk,
    input  wire         srst,

    input  wire         start,
    input  wire [2:0]   must_count,
    input  wire [1:0]   must_column_count,
    input  wire [1:0]   spare_column_usable,
    input  wire [31:0]  candidates,

    input  wire [11:0]  slot_valid,
    input  wire [11:0]  slot_any,
    input  wire [59:0]  slot_low,
    input  wire [59:0]  slot_high,
    input  wire [23:0]  slot_spare,
    input  wire [19:0]  spare_low,
    input  wire [19:0]  spare_high,
    input  wire [7:0]   spare_kind,
    input  wire [7:0]   spare_flags,

    output wire         busy,
    output wire         found,
    output wire [4:0]   first_column,
    output wire         first_column_valid,
    output wire [4:0]   second_column,
    output wire [1:0]   spare_columns,
    output wire [11:0]  slot_needed,
    output wire [3:0]   spare_row_usable
);

    localparam [1:0] KIND_NONE = 2'd0;
    localparam [1:0] KIND_WIDE = 2'd3;

    localparam [1:0] PHASE_EMPTY  = 2'd0;
    localparam [1:0] PHASE_SINGLE = 2'd1;
    localparam [1:0] PHASE_PAIR   = 2'd2;
    localparam [1:0] PHASE_DONE   = 2'd3;

    integer index;
    integer shift;

    // ------------------------------------------------------------------------
    // Spare column choices by number of replaced columns
    // ------------------------------------------------------------------------

    // Option A is tried before option B. With one column the choices are
    // column 32, then column 33. Option B exists only for one column.
    function [1:0] option_a_columns;
        input [1:0] columns;
        begin
            case (columns)
                2'd0:    option_a_columns = 2'b00;
                2'd1:    option_a_columns = 2'b01;
                default: option_a_columns = 2'b11;
            endcase
        end
    endfunction

    function option_a_allowed;
        input [1:0] columns;
        input [1:0] usable;
        begin
            case (columns)
                2'd0:    option_a_allowed = 1'b1;
                2'd1:    option_a_allowed = usable[0];
                2'd2:    option_a_allowed = &usable;
                default: option_a_allowed = 1'b0;
            endcase
        end
    endfunction

    function option_b_allowed;
        input [1:0] columns;
        input       usable_33;
        begin
            option_b_allowed = (columns == 2'd1) & usable_33;
        end
    endfunction

    wire [1:0] columns_empty  = must_column_count;
    wire [1:0] columns_single = must_column_count + 2'd1;

    wire empty_enabled  = option_a_allowed(columns_empty, spare_column_usable) |
                          option_b_allowed(columns_empty, spare_column_usable[1]);
    wire single_enabled = (must_column_count <= 2'd1) &
                          (option_a_allowed(columns_single, spare_column_usable) |
                           option_b_allowed(columns_single, spare_column_usable[1]));
    wire pair_enabled   = (must_column_count == 2'd0) & (&spare_column_usable);

    // ------------------------------------------------------------------------
    // Column set generator
    // ------------------------------------------------------------------------

    // walk holds the candidates still to be tried alone or as the second
    // column of a pair. The next first column is the lowest candidate above
    // pair_first, so no mask of first columns is kept.
    reg        active;
    reg        hit;
    reg [1:0]  phase;
    reg [31:0] walk;
    reg [4:0]  pair_first;

    reg [31:0] first_above;
    reg [31:0] base;
    reg [31:0] base_below;
    reg [31:0] base_lowest;
    reg [4:0]  base_index;
    reg [31:0] walk_below;
    reg [31:0] walk_lowest;
    reg [4:0]  walk_index;

    always @(*) begin
        for (index = 0; index < 32; index = index + 1) begin
            first_above[index] = (index[4:0] > pair_first);
        end
        base = (phase == PHASE_PAIR) ? (candidates & first_above) : candidates;

        base_below = base;
        walk_below = walk;
        for (shift = 1; shift < 32; shift = shift * 2) begin
            base_below = base_below | (base_below << shift);
            walk_below = walk_below | (walk_below << shift);
        end
        base_lowest = base & ~(base_below << 1);
        walk_lowest = walk & ~(walk_below << 1);

        base_index = 5'd0;
        walk_index = 5'd0;
        for (index = 0; index < 32; index = index + 1) begin
            if (base_lowest[index]) begin
                base_index = base_index | index[4:0];
            end
            if (walk_lowest[index]) begin
                walk_index = walk_index | index[4:0];
            end
        end
    end

    wire [31:0] walk_after = walk & ~walk_lowest;
    wire        generating = active & ~hit;

    reg       issue_valid;
    reg [4:0] issue_first;
    reg       issue_first_valid;
    reg [4:0] issue_second;
    reg       issue_second_valid;
    reg [1:0] issue_columns;

    always @(*) begin
        issue_valid        = 1'b0;
        issue_first        = 5'd0;
        issue_first_valid  = 1'b0;
        issue_second       = 5'd0;
        issue_second_valid = 1'b0;
        issue_columns      = must_column_count;
        if (generating) begin
            case (phase)
                PHASE_EMPTY: begin
                    issue_valid = empty_enabled;
                end
                PHASE_SINGLE: begin
                    issue_valid       = single_enabled & (|walk);
                    issue_first       = walk_index;
                    issue_first_valid = 1'b1;
                    issue_columns     = columns_single;
                end
                PHASE_PAIR: begin
                    issue_valid        = pair_enabled & (|walk);
                    issue_first        = pair_first;
                    issue_first_valid  = 1'b1;
                    issue_second       = walk_index;
                    issue_second_valid = 1'b1;
                    issue_columns      = 2'd2;
                end
                default: begin
                    issue_valid = 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            phase      <= PHASE_EMPTY;
            walk       <= 32'd0;
            pair_first <= 5'd0;
        end else if (start) begin
            phase      <= PHASE_EMPTY;
            walk       <= candidates;
            pair_first <= 5'd0;
        end else if (generating) begin
            case (phase)
                PHASE_EMPTY: begin
                    phase <= PHASE_SINGLE;
                end
                PHASE_SINGLE: begin
                    walk <= walk_after;
                    if (~single_enabled | ~(|walk_after)) begin
                        phase      <= PHASE_PAIR;
                        pair_first <= base_index;
                        walk       <= base & ~base_lowest;
                    end
                end
                PHASE_PAIR: begin
                    if (~pair_enabled | ~(|walk)) begin
                        phase <= PHASE_DONE;
                    end else if (|walk_after) begin
                        walk <= walk_after;
                    end else begin
                        pair_first <= base_index;
                        walk       <= base & ~base_lowest;
                    end
                end
                default: begin
                    phase <= PHASE_DONE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: column set under test
    // ------------------------------------------------------------------------

    reg       test_valid;
    reg [4:0] test_first;
    reg       test_first_valid;
    reg [4:0] test_second;
    reg       test_second_valid;
    reg [1:0] test_columns;

    always @(posedge clk) begin
        if (srst | start) begin
            test_valid        <= 1'b0;
            test_first        <= 5'd0;
            test_first_valid  <= 1'b0;
            test_second       <= 5'd0;
            test_second_valid <= 1'b0;
            test_columns      <= 2'd0;
        end else begin
            test_valid        <= issue_valid;
            test_first        <= issue_first;
            test_first_valid  <= issue_first_valid;
            test_second       <= issue_second;
            test_second_valid <= issue_second_valid;
            test_columns      <= issue_columns;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: needed slots and usable spare rows for both options
    // ------------------------------------------------------------------------

    wire [1:0] test_option_a = option_a_columns(test_columns);
    wire [1:0] test_option_b = 2'b10;

    reg [11:0] needed_a;
    reg [11:0] needed_b;
    reg [3:0]  usable_a;
    reg [3:0]  usable_b;
    reg        low_in;
    reg        high_in;
    reg        slot_covered;
    reg        spare_covered;

    always @(*) begin
        for (index = 0; index < 12; index = index + 1) begin
            low_in          = (test_first_valid  & (slot_low[5*index +: 5]  == test_first)) |
                              (test_second_valid & (slot_low[5*index +: 5]  == test_second));
            high_in         = (test_first_valid  & (slot_high[5*index +: 5] == test_first)) |
                              (test_second_valid & (slot_high[5*index +: 5] == test_second));
            slot_covered    = ~slot_any[index] | (low_in & high_in);
            needed_a[index] = slot_valid[index] & (~slot_covered | (|(slot_spare[2*index +: 2] & test_option_a)));
            needed_b[index] = slot_valid[index] & (~slot_covered | (|(slot_spare[2*index +: 2] & test_option_b)));
        end
        for (index = 0; index < 4; index = index + 1) begin
            low_in          = (test_first_valid  & (spare_low[5*index +: 5]  == test_first)) |
                              (test_second_valid & (spare_low[5*index +: 5]  == test_second));
            high_in         = (test_first_valid  & (spare_high[5*index +: 5] == test_first)) |
                              (test_second_valid & (spare_high[5*index +: 5] == test_second));
            spare_covered   = (spare_kind[2*index +: 2] == KIND_NONE) |
                              ((spare_kind[2*index +: 2] != KIND_WIDE) & low_in & high_in);
            usable_a[index] = spare_covered & ~(|(spare_flags[2*index +: 2] & test_option_a));
            usable_b[index] = spare_covered & ~(|(spare_flags[2*index +: 2] & test_option_b));
        end
    end

    // The stage holds once a set fits, so it keeps the winner's slots
    reg        stage_valid_a;
    reg        stage_valid_b;
    reg [11:0] stage_needed_a;
    reg [11:0] stage_needed_b;
    reg [3:0]  stage_usable_a;
    reg [3:0]  stage_usable_b;
    reg [4:0]  stage_first;
    reg        stage_first_valid;
    reg [4:0]  stage_second;
    reg [1:0]  stage_columns;

    wire found_now;

    always @(posedge clk) begin
        if (srst | start) begin
            stage_valid_a     <= 1'b0;
            stage_valid_b     <= 1'b0;
            stage_needed_a    <= 12'd0;
            stage_needed_b    <= 12'd0;
            stage_usable_a    <= 4'd0;
            stage_usable_b    <= 4'd0;
            stage_first       <= 5'd0;
            stage_first_valid <= 1'b0;
            stage_second      <= 5'd0;
            stage_columns     <= 2'd0;
        end else if (~hit & ~found_now) begin
            stage_valid_a     <= test_valid & option_a_allowed(test_columns, spare_column_usable);
            stage_valid_b     <= test_valid & option_b_allowed(test_columns, spare_column_usable[1]);
            stage_needed_a    <= needed_a;
            stage_needed_b    <= needed_b;
            stage_usable_a    <= usable_a;
            stage_usable_b    <= usable_b;
            stage_first       <= test_first;
            stage_first_valid <= test_first_valid;
            stage_second      <= test_second;
            stage_columns     <= test_columns;
        end
    end

    // ------------------------------------------------------------------------
    // Fit against spare rows
    // ------------------------------------------------------------------------

    function [3:0] count_twelve;
        input [11:0] bits;
        integer      bit_index;
        begin
            count_twelve = 4'd0;
            for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin
                count_twelve = count_twelve + {3'd0, bits[bit_index]};
            end
        end
    endfunction

    function [2:0] count_four;
        input [3:0] bits;
        begin
            count_four = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    wire [4:0] demand_a = {2'd0, must_count} + {1'b0, count_twelve(stage_needed_a)};
    wire [4:0] demand_b = {2'd0, must_count} + {1'b0, count_twelve(stage_needed_b)};
    wire       fit_a    = stage_valid_a & (demand_a <= {2'd0, count_four(stage_usable_a)});
    wire       fit_b    = stage_valid_b & (demand_b <= {2'd0, count_four(stage_usable_b)});

    assign found_now = ~hit & (fit_a | fit_b);

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    reg win_option_b;

    wire exhausted = (phase == PHASE_DONE) & ~test_valid & ~stage_valid_a & ~stage_valid_b;

    always @(posedge clk) begin
        if (srst | start) begin
            hit          <= 1'b0;
            win_option_b <= 1'b0;
        end else if (found_now) begin
            hit          <= 1'b1;
            win_option_b <= ~fit_a;
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (found_now | exhausted) begin
            active <= 1'b0;
        end
    end

    assign busy               = active;
    assign found              = hit;
    assign first_column       = stage_first;
    assign first_column_valid = stage_first_valid;
    assign second_column      = stage_second;
    assign spare_columns      = win_option_b ? test_option_b : option_a_columns(stage_columns);
    assign slot_needed        = win_option_b ? stage_needed_b : stage_needed_a;
    assign spare_row_usable   = win_option_b ? stage_usable_b : stage_usable_a;

endmodule
