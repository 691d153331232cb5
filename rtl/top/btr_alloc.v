// ============================================================================
// btr_alloc.v  Spare allocation of one group
// ============================================================================

module btr_alloc (
    input  wire         clk,
    input  wire         srst,

    input  wire         alloc_start,
    input  wire         job_map,
    input  wire [27:0]  must_rows,
    input  wire [2:0]   must_count,
    input  wire         must_overflow,
    input  wire [31:0]  must_columns,
    input  wire [2:0]   spare_count_32,
    input  wire [2:0]   spare_count_33,
    input  wire [95:0]  row_bitmap,

    output wire         scan_request,
    output wire [7:0]   scan_address,
    input  wire         scan_grant,
    input  wire         scan_valid,
    input  wire [6:0]   scan_row,
    input  wire [33:0]  scan_data,

    output wire         alloc_busy,
    output wire [46:0]  repair_word
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_SCAN   = 3'd1;
    localparam [2:0] STATE_SEARCH = 3'd2;
    localparam [2:0] STATE_PLACE  = 3'd3;
    localparam [2:0] STATE_FINISH = 3'd4;

    integer index;
    integer shift;

    // ------------------------------------------------------------------------
    // Job
    // ------------------------------------------------------------------------

    reg        job_dead;
    reg [6:0]  job_must_row [0:3];
    reg [2:0]  job_must_count;
    reg [31:0] job_must_columns;
    reg [1:0]  job_usable;
    reg        job_map_q;

    wire [3:0] spare_rows_free = 4'd4 - {1'b0, must_count};

    always @(posedge clk) begin
        if (srst) begin
            job_dead         <= 1'b0;
            job_must_count   <= 3'd0;
            job_must_columns <= 32'd0;
            job_usable       <= 2'd0;
            job_map_q        <= 1'b0;
            for (index = 0; index < 4; index = index + 1) begin
                job_must_row[index] <= 7'd0;
            end
        end else if (alloc_start) begin
            job_dead       <= must_overflow;
            job_must_count <= must_count;
            job_usable[0]  <= ({1'b0, spare_count_32} <= spare_rows_free);
            job_usable[1]  <= ({1'b0, spare_count_33} <= spare_rows_free);
            job_map_q      <= job_map;
            for (index = 0; index < 4; index = index + 1) begin
                job_must_row[index] <= must_rows[7*index +: 7];
            end
            job_must_columns <= must_columns;
        end
    end

    // ------------------------------------------------------------------------
    // Must columns: count, lowest and highest
    // ------------------------------------------------------------------------

    reg [31:0] must_below;
    reg [31:0] must_above;
    reg [31:0] must_lowest;
    reg [31:0] must_highest;
    reg [4:0]  must_low_index;
    reg [4:0]  must_high_index;
    reg [5:0]  must_sum;

    always @(*) begin
        must_below = job_must_columns;
        must_above = job_must_columns;
        for (shift = 1; shift < 32; shift = shift * 2) begin
            must_below = must_below | (must_below << shift);
            must_above = must_above | (must_above >> shift);
        end
        must_lowest  = job_must_columns & ~(must_below << 1);
        must_highest = job_must_columns & ~(must_above >> 1);

        must_low_index  = 5'd0;
        must_high_index = 5'd0;
        must_sum        = 6'd0;
        for (index = 0; index < 32; index = index + 1) begin
            if (must_lowest[index]) begin
                must_low_index = must_low_index | index[4:0];
            end
            if (must_highest[index]) begin
                must_high_index = must_high_index | index[4:0];
            end
            must_sum = must_sum + {5'd0, job_must_columns[index]};
        end
    end

    // A count of 3 stands for three or more must columns
    reg [1:0] must_column_count;
    reg [4:0] must_column_low;
    reg [4:0] must_column_high;

    always @(posedge clk) begin
        if (srst) begin
            must_column_count <= 2'd0;
            must_column_low   <= 5'd0;
            must_column_high  <= 5'd0;
        end else begin
            must_column_count <= (must_sum > 6'd2) ? 2'd3 : must_sum[1:0];
            must_column_low   <= must_low_index;
            must_column_high  <= must_high_index;
        end
    end

    // ------------------------------------------------------------------------
    // Scan and search
    // ------------------------------------------------------------------------

    reg  [2:0]   state;
    wire         search_start;

    wire         scan_busy;
    wire         scan_overflow;
    wire [11:0]  slot_valid;
    wire [83:0]  slot_row;
    wire [11:0]  slot_any;
    wire [59:0]  slot_low;
    wire [59:0]  slot_high;
    wire [23:0]  slot_spare;
    wire [19:0]  spare_low;
    wire [19:0]  spare_high;
    wire [7:0]   spare_kind;
    wire [7:0]   spare_flags;
    wire [31:0]  candidates;

    // The scan starts with alloc_start, straight from the statistics, since
    // the next run_start may clear them in the following cycle
    btr_alloc_scan u_scan (
        .clk                 (clk),
        .srst                (srst),
        .start               (alloc_start),
        .row_bitmap          (row_bitmap),
        .map                 (job_map_q),
        .must_columns        (job_must_columns),
        .must_column_count   (must_column_count),
        .spare_column_usable (job_usable),
        .busy                (scan_busy),
        .overflow            (scan_overflow),
        .scan_request        (scan_request),
        .scan_address        (scan_address),
        .scan_grant          (scan_grant),
        .scan_valid          (scan_valid),
        .scan_row            (scan_row),
        .scan_data           (scan_data),
        .slot_valid          (slot_valid),
        .slot_row            (slot_row),
        .slot_low            (slot_low),
        .slot_high           (slot_high),
        .slot_any            (slot_any),
        .slot_spare          (slot_spare),
        .spare_low           (spare_low),
        .spare_high          (spare_high),
        .spare_kind          (spare_kind),
        .spare_flags         (spare_flags),
        .candidates          (candidates)
    );

    wire        search_busy;
    wire        search_found;
    wire [4:0]  first_column;
    wire        first_column_valid;
    wire [4:0]  second_column;
    wire [1:0]  spare_columns;
    wire [11:0] slot_needed;
    wire [3:0]  spare_row_usable;

    btr_alloc_search u_search (
        .clk                 (clk),
        .srst                (srst),
        .start               (search_start),
        .must_count          (job_must_count),
        .must_column_count   (must_column_count),
        .spare_column_usable (job_usable),
        .candidates          (candidates),
        .slot_valid          (slot_valid),
        .slot_low            (slot_low),
        .slot_high           (slot_high),
        .slot_any            (slot_any),
        .slot_spare          (slot_spare),
        .spare_low           (spare_low),
        .spare_high          (spare_high),
        .spare_kind          (spare_kind),
        .spare_flags         (spare_flags),
        .busy                (search_busy),
        .found               (search_found),
        .first_column        (first_column),
        .first_column_valid  (first_column_valid),
        .second_column       (second_column),
        .spare_columns       (spare_columns),
        .slot_needed         (slot_needed),
        .spare_row_usable    (spare_row_usable)
    );

    // ------------------------------------------------------------------------
    // Replaced columns in ascending order
    // ------------------------------------------------------------------------

    reg [4:0] column_low;
    reg [4:0] column_high;

    always @(*) begin
        case (must_column_count)
            2'd0: begin
                column_low  = first_column;
                column_high = second_column;
            end
            2'd1: begin
                if (first_column_valid & (first_column < must_column_low)) begin
                    column_low  = first_column;
                    column_high = must_column_low;
                end else begin
                    column_low  = must_column_low;
                    column_high = first_column;
                end
            end
            default: begin
                column_low  = must_column_low;
                column_high = must_column_high;
            end
        endcase
    end

    wire [5:0] column_32 = {1'b0, column_low};
    wire [5:0] column_33 = (spare_columns == 2'b10) ? {1'b0, column_low} : {1'b0, column_high};

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // A repairable group has at most 10 - Mc candidate columns: two extra
    // columns, plus two for each needed slot and for each spare row that
    // is not usable. More than that ends the job without a search.
    reg [5:0] candidate_sum;
    reg       candidate_excess;

    always @(*) begin
        candidate_sum = 6'd0;
        for (index = 0; index < 32; index = index + 1) begin
            candidate_sum = candidate_sum + {5'd0, candidates[index]};
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            candidate_excess <= 1'b0;
        end else begin
            candidate_excess <= ((candidate_sum + {4'd0, must_column_count}) > 6'd10);
        end
    end

    wire job_hopeless = job_dead | (must_column_count == 2'd3) | scan_overflow | candidate_excess;

    assign search_start = (state == STATE_SCAN) & ~scan_busy & ~job_hopeless;

    reg        busy;
    reg        unrepairable;
    reg [11:0] needed_left;
    reg [3:0]  spare_left;
    reg [2:0]  must_index;
    reg [46:0] word;

    // Lowest needed slot and lowest free spare row
    reg [11:0] needed_below;
    reg [11:0] needed_lowest;
    reg [6:0]  needed_row;
    reg [3:0]  spare_lowest;

    always @(*) begin
        needed_below = needed_left;
        for (shift = 1; shift < 12; shift = shift * 2) begin
            needed_below = needed_below | (needed_below << shift);
        end
        needed_lowest = needed_left & ~(needed_below << 1);

        needed_row = 7'd0;
        for (index = 0; index < 12; index = index + 1) begin
            if (needed_lowest[index]) begin
                needed_row = needed_row | slot_row[7*index +: 7];
            end
        end

        spare_lowest[0] = spare_left[0];
        spare_lowest[1] = spare_left[1] & ~spare_left[0];
        spare_lowest[2] = spare_left[2] & ~(|spare_left[1:0]);
        spare_lowest[3] = spare_left[3] & ~(|spare_left[2:0]);
    end

    wire [6:0] must_row_next = job_must_row[must_index[1:0]];
    wire       must_left     = (must_index < job_must_count);
    wire       needed_any    = |needed_left;
    wire       take_must     = must_left & (~needed_any | (must_row_next < needed_row));
    wire [6:0] place_row     = take_must ? must_row_next : needed_row;

    // The repair word is only valid while the allocator is idle, so it is
    // cleared at the start of a job and the spare rows are placed straight
    // into it
    always @(posedge clk) begin
        if (srst) begin
            state        <= STATE_IDLE;
            busy         <= 1'b0;
            unrepairable <= 1'b0;
            needed_left  <= 12'd0;
            spare_left   <= 4'd0;
            must_index   <= 3'd0;
            word         <= 47'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (alloc_start) begin
                        state        <= STATE_SCAN;
                        busy         <= 1'b1;
                        unrepairable <= 1'b0;
                        must_index   <= 3'd0;
                        word         <= 47'd0;
                    end
                end

                STATE_SCAN: begin
                    if (~scan_busy) begin
                        if (job_hopeless) begin
                            unrepairable <= 1'b1;
                            state        <= STATE_FINISH;
                        end else begin
                            state <= STATE_SEARCH;
                        end
                    end
                end

                STATE_SEARCH: begin
                    if (~search_busy) begin
                        if (search_found) begin
                            needed_left <= slot_needed;
                            spare_left  <= spare_row_usable;
                            state       <= STATE_PLACE;
                        end else begin
                            unrepairable <= 1'b1;
                            state        <= STATE_FINISH;
                        end
                    end
                end

                // Must rows and needed slot rows are both ascending, so they
                // are merged onto the free spare rows one row a cycle
                STATE_PLACE: begin
                    if (~must_left & ~needed_any) begin
                        state <= STATE_FINISH;
                    end else begin
                        for (index = 0; index < 4; index = index + 1) begin
                            if (spare_lowest[index]) begin
                                word[index]             <= 1'b1;
                                word[4 + 7*index +: 7] <= place_row;
                            end
                        end
                        spare_left <= spare_left & ~spare_lowest;
                        if (take_must) begin
                            must_index <= must_index + 3'd1;
                        end else begin
                            needed_left <= needed_left & ~needed_lowest;
                        end
                    end
                end

                STATE_FINISH: begin
                    busy  <= 1'b0;
                    state <= STATE_IDLE;
                    if (unrepairable) begin
                        word <= {1'b1, 46'd0};
                    end else begin
                        word[33:32] <= spare_columns;
                        word[39:34] <= spare_columns[0] ? column_32 : 6'd0;
                        word[45:40] <= spare_columns[1] ? column_33 : 6'd0;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign alloc_busy  = busy;
    assign repair_word = word;

endmodule
