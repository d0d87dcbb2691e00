// ============================================================================
// srs_solver_control.v : solve sequencer, slot issue and hazard checks
// ============================================================================
module srs_solver_control (
    input  wire       clk,
    input  wire       reset,
    input  wire       take,
    input  wire [3:0] start_user,
    input  wire [3:0] user,
    input  wire       lags_done,
    input  wire       profile_done,
    input  wire       level_ready,
    input  wire       rebuild_done,
    input  wire [7:0] progress,
    input  wire       pivot_written,
    input  wire [2:0] pivot_index,
    input  wire       finish,
    output reg        profile_valid,

    // memory reads of the slot being issued
    output wire       factor_read,
    output wire [7:0] factor_address,
    output wire       profile_read,
    output wire [7:0] profile_address,

    // twiddle angles, one cycle after the slot
    output reg  [5:0] angle_0,
    output reg  [5:0] angle_1,

    // slot at operand select, two cycles after issue
    output reg        op_valid,
    output reg  [1:0] op_mode,
    output reg        op_x_cache,
    output reg        op_y_cache,
    output reg  [1:0] op_scale_source,
    output reg        op_sub_u,
    output reg        op_sub_v,
    output reg        op_neg_u,
    output reg        op_neg_v,
    output reg        op_first,
    output reg        op_last,
    output reg  [1:0] op_init,
    output reg  [2:0] op_kind,
    output reg  [7:0] op_tag,
    output reg        cache_write,
    output reg  [2:0] cache_index,
    output reg        tap_valid,
    output reg        tap_last
);

    // ------------------------------------------------------------------------
    // Factor memory map
    //   0x00 + q          lags 2q and 2q+1 of the profile transform
    //   0x40 + 8i + j     A(i, j) for i > j, replaced by L(i, j) in column j
    //   0x80 + 8f + i     b_f(i), replaced by y_f(i), then by w_f(i)
    // ------------------------------------------------------------------------

    localparam STATE_IDLE         = 4'd0;
    localparam STATE_INPUT        = 4'd1;
    localparam STATE_PROFILE      = 4'd2;
    localparam STATE_PROFILE_WAIT = 4'd3;
    localparam STATE_LEVEL        = 4'd4;
    localparam STATE_LEVEL_WAIT   = 4'd5;
    localparam STATE_REBUILD      = 4'd6;
    localparam STATE_REBUILD_WAIT = 4'd7;
    localparam STATE_FACTOR       = 4'd8;
    localparam STATE_FACTOR_WAIT  = 4'd9;
    localparam STATE_FORWARD      = 4'd10;
    localparam STATE_BACKWARD     = 4'd11;
    localparam STATE_TAPS         = 4'd12;
    localparam STATE_DRAIN        = 4'd13;

    localparam MODE_PROFILE   = 2'd0;
    localparam MODE_REBUILD   = 2'd1;
    localparam MODE_COMPLEX   = 2'd2;
    localparam MODE_SCALE     = 2'd3;

    localparam SOURCE_BASE    = 2'd0;
    localparam SOURCE_ZERO    = 2'd1;
    localparam SOURCE_LEVEL   = 2'd2;

    localparam INIT_ZERO      = 2'd0;
    localparam INIT_HALF      = 2'd1;
    localparam INIT_DIAG      = 2'd2;

    localparam KIND_PROFILE   = 3'd0;
    localparam KIND_REBUILD   = 3'd1;
    localparam KIND_LEVEL     = 3'd2;
    localparam KIND_DIAG      = 3'd3;
    localparam KIND_ROW       = 3'd4;

    // A row end reserves the slot 5 on, whose operand select meets its scale
    // operation, and the slot 14 on, which carries its result to memory. Bit m
    // stands for the slot m + 1 after the one being issued.
    localparam RESERVE_OP     = 4;
    localparam RESERVE_PORT   = 13;

    // The reciprocal reaches its file 13 cycles after the pivot's last term
    // and the scale operation selects it 7 cycles after the row end, so a row
    // end in the factor phase issues no earlier than 6 slots after the pivot end
    localparam PIVOT_WAIT     = 3'd5;

    reg [3:0]  state;
    reg [4:0]  bin;
    reg [1:0]  quarter;
    reg [3:0]  half_lag;
    reg [3:0]  word;
    reg [2:0]  outer;
    reg        in_rows;
    reg [2:0]  row;
    reg [2:0]  term;
    reg [4:0]  tap_count;
    reg [2:0]  pivot_wait;
    reg [RESERVE_OP:0]   reserve_op;
    reg [RESERVE_PORT:0] reserve_port;
    reg [15:0] profile_seen;

    // ------------------------------------------------------------------------
    // Group sizes of the current column or row
    // ------------------------------------------------------------------------
    wire [2:0] outer_rest = 3'd7 - outer;
    reg  [2:0] pre_count;
    reg  [2:0] term_count;

    always @(*) begin
        case (state)
            STATE_FACTOR: begin
                pre_count  = (outer == 3'd0) ? 3'd1 : outer;
                term_count = outer;
            end
            STATE_FORWARD: begin
                pre_count  = outer;
                term_count = outer;
            end
            default: begin
                pre_count  = outer_rest;
                term_count = outer_rest;
            end
        endcase
    end

    wire [2:0] pre_last  = pre_count - 3'd1;
    wire [2:0] term_prev = term - 3'd1;

    // ------------------------------------------------------------------------
    // Slot of the current position
    // ------------------------------------------------------------------------
    reg        slot_exists;
    reg        slot_op;
    reg [1:0]  slot_mode;
    reg        slot_x_cache;
    reg        slot_y_cache;
    reg [1:0]  slot_source;
    reg        slot_sub_u;
    reg        slot_sub_v;
    reg        slot_neg_u;
    reg        slot_neg_v;
    reg        slot_first;
    reg        slot_last;
    reg [1:0]  slot_init;
    reg [2:0]  slot_kind;
    reg [7:0]  slot_tag;
    reg        slot_cache_write;
    reg [2:0]  slot_cache_index;
    reg        slot_tap;
    reg        slot_factor_read;
    reg [7:0]  slot_factor_address;
    reg        slot_profile_read;
    reg [7:0]  slot_profile_address;
    reg [5:0]  slot_angle_0;
    reg [5:0]  slot_angle_1;
    reg [7:0]  slot_need;
    reg        slot_row_end;
    reg        slot_pivot_end;

    wire [3:0] quarter_bin   = {2'b0, quarter} * bin[3:0];
    wire [4:0] odd_bin       = {2'b0, quarter, 1'b1} * bin;
    wire [4:0] lag_word      = half_lag * {1'b0, word};
    wire [5:0] lag_word_odd  = half_lag * {1'b0, word, 1'b1};

    // Bins 16 to 31 are negative delays, which turns odd half lags by pi
    wire       negative_turn = half_lag[0] & word[3];

    always @(*) begin
        slot_exists          = 1'b0;
        slot_op              = 1'b0;
        slot_mode            = MODE_SCALE;
        slot_x_cache         = 1'b0;
        slot_y_cache         = 1'b0;
        slot_source          = SOURCE_BASE;
        slot_sub_u           = 1'b0;
        slot_sub_v           = 1'b0;
        slot_neg_u           = 1'b0;
        slot_neg_v           = 1'b0;
        slot_first           = 1'b0;
        slot_last            = 1'b0;
        slot_init            = INIT_ZERO;
        slot_kind            = KIND_ROW;
        slot_tag             = 8'd0;
        slot_cache_write     = 1'b0;
        slot_cache_index     = 3'd0;
        slot_tap             = 1'b0;
        slot_factor_read     = 1'b0;
        slot_factor_address  = 8'd0;
        slot_profile_read    = 1'b0;
        slot_profile_address = {user, word};
        slot_angle_0         = 6'd0;
        slot_angle_1         = 6'd0;
        slot_need            = 8'd0;
        slot_row_end         = 1'b0;
        slot_pivot_end       = 1'b0;

        case (state)
            // profile transform, two lags per slot
            STATE_PROFILE: begin
                slot_exists         = 1'b1;
                slot_op             = 1'b1;
                slot_mode           = MODE_PROFILE;
                slot_first          = quarter == 2'd0;
                slot_last           = quarter == 2'd3;
                slot_kind           = KIND_PROFILE;
                slot_tag            = {3'b0, bin};
                slot_factor_read    = 1'b1;
                slot_factor_address = {6'b0, quarter};
                slot_angle_0        = {quarter_bin, 2'b00};
                slot_angle_1        = {odd_bin, 1'b0};
            end

            // noise floor times threshold
            STATE_LEVEL: begin
                slot_exists = 1'b1;
                slot_op     = 1'b1;
                slot_source = SOURCE_LEVEL;
                slot_first  = 1'b1;
                slot_last   = 1'b1;
                slot_kind   = KIND_LEVEL;
            end

            // correlation at half lag d2, two bins per slot
            STATE_REBUILD: begin
                slot_exists       = 1'b1;
                slot_op           = 1'b1;
                slot_mode         = MODE_REBUILD;
                slot_first        = word == 4'd0;
                slot_last         = word == 4'd15;
                slot_kind         = KIND_REBUILD;
                slot_tag          = {4'b0, half_lag};
                slot_profile_read = 1'b1;
                slot_angle_0      = {lag_word[4] ^ negative_turn, lag_word[3:0], 1'b0};
                slot_angle_1      = {lag_word_odd[5] ^ negative_turn, lag_word_odd[4:0]};
            end

            // column outer: pivot sum over row outer, then rows below it
            STATE_FACTOR: begin
                slot_exists = 1'b1;
                if (!in_rows) begin
                    slot_op        = 1'b1;
                    slot_first     = term == 3'd0;
                    slot_last      = term == pre_last;
                    slot_init      = INIT_DIAG;
                    slot_kind      = KIND_DIAG;
                    slot_tag       = {5'b0, outer};
                    slot_pivot_end = slot_last;
                    if (outer == 3'd0) begin
                        slot_source = SOURCE_ZERO;
                    end else begin
                        slot_mode           = MODE_COMPLEX;
                        slot_neg_u          = 1'b1;
                        slot_cache_write    = 1'b1;
                        slot_cache_index    = term;
                        slot_factor_read    = 1'b1;
                        slot_factor_address = {2'b01, outer, term};
                        slot_need           = {2'b00, term, outer};
                        // The pivot ends only once the previous column is written,
                        // so the first row below it runs without a stall
                        if (slot_last)
                            slot_need = {2'b00, outer - 3'd1, 3'd7};
                    end
                end else begin
                    slot_op          = 1'b1;
                    slot_tag         = {2'b00, outer, row};
                    slot_factor_read = 1'b1;
                    if (term == 3'd0) begin
                        slot_first          = 1'b1;
                        slot_init           = INIT_HALF;
                        slot_last           = outer == 3'd0;
                        slot_factor_address = {2'b01, row, outer};
                    end else begin
                        slot_mode           = MODE_COMPLEX;
                        slot_y_cache        = 1'b1;
                        slot_cache_index    = term_prev;
                        slot_sub_v          = 1'b1;
                        slot_neg_u          = 1'b1;
                        slot_neg_v          = 1'b1;
                        slot_last           = term == term_count;
                        slot_factor_address = {2'b01, row, term_prev};
                        slot_need           = {2'b00, term_prev, row};
                    end
                    slot_row_end = slot_last;
                end
            end

            // forward row outer: cache L(i, k), then one sum per filter row
            STATE_FORWARD: begin
                slot_exists      = 1'b1;
                slot_factor_read = 1'b1;
                if (!in_rows) begin
                    slot_cache_write    = 1'b1;
                    slot_cache_index    = term;
                    slot_factor_address = {2'b01, outer, term};
                end else begin
                    slot_op  = 1'b1;
                    slot_tag = {2'b01, outer, row};
                    if (term == 3'd0) begin
                        slot_first          = 1'b1;
                        slot_init           = INIT_HALF;
                        slot_last           = outer == 3'd0;
                        slot_factor_address = {3'b100, row[1:0], outer};
                    end else begin
                        slot_mode           = MODE_COMPLEX;
                        slot_x_cache        = 1'b1;
                        slot_cache_index    = term_prev;
                        slot_sub_u          = 1'b1;
                        slot_neg_u          = 1'b1;
                        slot_neg_v          = 1'b1;
                        slot_last           = term == term_count;
                        slot_factor_address = {3'b100, row[1:0], term_prev};
                        slot_need           = {2'b01, term_prev, row};
                    end
                    slot_row_end = slot_last;
                end
            end

            // backward row outer: cache L(k, i) for k = 7 down, then filter rows
            STATE_BACKWARD: begin
                slot_exists      = 1'b1;
                slot_factor_read = 1'b1;
                if (!in_rows) begin
                    slot_cache_write    = 1'b1;
                    slot_cache_index    = term;
                    slot_factor_address = {2'b01, ~term, outer};
                end else begin
                    slot_op  = 1'b1;
                    slot_tag = {2'b10, outer_rest, row};
                    if (term == 3'd0) begin
                        slot_first          = 1'b1;
                        slot_init           = INIT_HALF;
                        slot_last           = outer == 3'd7;
                        slot_factor_address = {3'b100, row[1:0], outer};
                        slot_need           = {2'b01, outer, row};
                    end else begin
                        slot_mode           = MODE_COMPLEX;
                        slot_x_cache        = 1'b1;
                        slot_cache_index    = term_prev;
                        slot_sub_v          = 1'b1;
                        slot_neg_u          = 1'b1;
                        slot_last           = term == term_count;
                        slot_factor_address = {3'b100, row[1:0], ~term_prev};
                        slot_need           = {2'b10, term_prev, row};
                    end
                    slot_row_end = slot_last;
                end
            end

            // taps of filter f, tap 0 first, once the last result is written
            STATE_TAPS: begin
                slot_exists         = 1'b1;
                slot_tap            = 1'b1;
                slot_tag            = {3'b0, tap_count};
                slot_factor_read    = 1'b1;
                slot_factor_address = {3'b100, tap_count};
                slot_need           = {2'b10, 3'd7, 3'd2};
            end

            default: begin
                slot_exists = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Issue: free port and operand slot, data written, pivot in time
    // ------------------------------------------------------------------------
    wire slot_free    = !reserve_port[0] && (!slot_op || !reserve_op[0]);
    wire slot_written = progress >= slot_need;
    wire slot_timed   = !(slot_row_end && (state == STATE_FACTOR)) || (pivot_wait == 3'd0);
    wire issue        = slot_exists && slot_free && slot_written && slot_timed;

    assign factor_read     = issue && slot_factor_read;
    assign factor_address  = slot_factor_address;
    assign profile_read    = issue && slot_profile_read;
    assign profile_address = slot_profile_address;

    always @(posedge clk) begin
        if (reset) begin
            reserve_op   <= {(RESERVE_OP + 1){1'b0}};
            reserve_port <= {(RESERVE_PORT + 1){1'b0}};
        end else begin
            reserve_op   <= {1'b0, reserve_op[RESERVE_OP:1]};
            reserve_port <= {1'b0, reserve_port[RESERVE_PORT:1]};
            if (issue && slot_row_end) begin
                reserve_op[RESERVE_OP]     <= 1'b1;
                reserve_port[RESERVE_PORT] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset)
            pivot_wait <= 3'd0;
        else if (issue && slot_pivot_end)
            pivot_wait <= PIVOT_WAIT;
        else if (pivot_wait != 3'd0)
            pivot_wait <= pivot_wait - 3'd1;
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    wire       group_end   = in_rows ? (term == term_count) : (term == pre_last);
    wire       rows_end    = (state == STATE_FACTOR) ? (row == 3'd7) : (row == 3'd2);
    wire [2:0] next_outer  = (state == STATE_BACKWARD) ? outer - 3'd1 : outer + 3'd1;
    wire [2:0] next_rest   = 3'd7 - next_outer;

    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take)
                        state <= STATE_INPUT;
                end
                STATE_INPUT: begin
                    if (lags_done)
                        state <= STATE_PROFILE;
                end
                STATE_PROFILE: begin
                    if (issue && (bin == 5'd31) && (quarter == 2'd3))
                        state <= STATE_PROFILE_WAIT;
                end
                STATE_PROFILE_WAIT: begin
                    if (profile_done)
                        state <= STATE_LEVEL;
                end
                STATE_LEVEL: begin
                    if (issue)
                        state <= STATE_LEVEL_WAIT;
                end
                STATE_LEVEL_WAIT: begin
                    if (level_ready)
                        state <= STATE_REBUILD;
                end
                STATE_REBUILD: begin
                    if (issue && (half_lag == 4'd14) && (word == 4'd15))
                        state <= STATE_REBUILD_WAIT;
                end
                STATE_REBUILD_WAIT: begin
                    if (rebuild_done)
                        state <= STATE_FACTOR;
                end
                STATE_FACTOR: begin
                    if (issue && !in_rows && group_end && (outer == 3'd7))
                        state <= STATE_FACTOR_WAIT;
                end
                STATE_FACTOR_WAIT: begin
                    if (pivot_written && (pivot_index == 3'd7))
                        state <= STATE_FORWARD;
                end
                STATE_FORWARD: begin
                    if (issue && in_rows && group_end && rows_end && (outer == 3'd7))
                        state <= STATE_BACKWARD;
                end
                STATE_BACKWARD: begin
                    if (issue && in_rows && group_end && rows_end && (outer == 3'd0))
                        state <= STATE_TAPS;
                end
                STATE_TAPS: begin
                    if (issue && (tap_count == 5'd23))
                        state <= STATE_DRAIN;
                end
                default: begin
                    if (finish)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Loop counters
    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            bin       <= 5'd0;
            quarter   <= 2'd0;
            half_lag  <= 4'd0;
            word      <= 4'd0;
            outer     <= 3'd0;
            in_rows   <= 1'b0;
            row       <= 3'd1;
            term      <= 3'd0;
            tap_count <= 5'd0;
        end else if (state == STATE_FACTOR_WAIT) begin
            outer   <= 3'd0;
            in_rows <= 1'b1;
            row     <= 3'd0;
            term    <= 3'd0;
        end else if ((state == STATE_FORWARD) && issue && in_rows && group_end && rows_end && (outer == 3'd7)) begin
            outer   <= 3'd7;
            in_rows <= 1'b1;
            row     <= 3'd0;
            term    <= 3'd0;
        end else if (issue) begin
            case (state)
                STATE_PROFILE: begin
                    quarter <= quarter + 2'd1;
                    if (quarter == 2'd3)
                        bin <= bin + 5'd1;
                end
                STATE_REBUILD: begin
                    word <= word + 4'd1;
                    if ((word == 4'd15) && (half_lag == 4'd12))
                        half_lag <= 4'd14;
                    else if (word == 4'd15)
                        half_lag <= half_lag + 4'd1;
                end
                STATE_TAPS: begin
                    tap_count <= tap_count + 5'd1;
                end
                default: begin
                    if (!group_end) begin
                        term <= term + 3'd1;
                    end else if (!in_rows) begin
                        in_rows <= 1'b1;
                        term    <= 3'd0;
                    end else if (!rows_end) begin
                        row  <= row + 3'd1;
                        term <= 3'd0;
                    end else begin
                        outer <= next_outer;
                        term  <= 3'd0;
                        if (state == STATE_FACTOR) begin
                            row     <= next_outer + 3'd1;
                            in_rows <= 1'b0;
                        end else begin
                            row <= 3'd0;
                            if (state == STATE_FORWARD)
                                in_rows <= next_outer == 3'd0;
                            else
                                in_rows <= next_rest == 3'd0;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Profile valid bits
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (reset)
            profile_seen <= 16'd0;
        else if (profile_done)
            profile_seen[user] <= 1'b1;
    end

    always @(posedge clk) begin
        if (take)
            profile_valid <= profile_seen[start_user];
    end

    // ------------------------------------------------------------------------
    // Slot pipeline to operand select
    // ------------------------------------------------------------------------
    reg        stage0_op;
    reg [1:0]  stage0_mode;
    reg        stage0_x_cache;
    reg        stage0_y_cache;
    reg [1:0]  stage0_source;
    reg        stage0_sub_u;
    reg        stage0_sub_v;
    reg        stage0_neg_u;
    reg        stage0_neg_v;
    reg        stage0_first;
    reg        stage0_last;
    reg [1:0]  stage0_init;
    reg [2:0]  stage0_kind;
    reg [7:0]  stage0_tag;
    reg        stage0_cache_write;
    reg [2:0]  stage0_cache_index;
    reg        stage0_tap;
    reg [5:0]  stage0_angle_0;
    reg [5:0]  stage0_angle_1;

    reg        stage1_op;
    reg [1:0]  stage1_mode;
    reg        stage1_x_cache;
    reg        stage1_y_cache;
    reg [1:0]  stage1_source;
    reg        stage1_sub_u;
    reg        stage1_sub_v;
    reg        stage1_neg_u;
    reg        stage1_neg_v;
    reg        stage1_first;
    reg        stage1_last;
    reg [1:0]  stage1_init;
    reg [2:0]  stage1_kind;
    reg [7:0]  stage1_tag;
    reg        stage1_cache_write;
    reg [2:0]  stage1_cache_index;
    reg        stage1_tap;

    always @(posedge clk) begin
        if (reset) begin
            stage0_op          <= 1'b0;
            stage0_cache_write <= 1'b0;
            stage0_tap         <= 1'b0;
            stage1_op          <= 1'b0;
            stage1_cache_write <= 1'b0;
            stage1_tap         <= 1'b0;
            op_valid           <= 1'b0;
            cache_write        <= 1'b0;
            tap_valid          <= 1'b0;
        end else begin
            stage0_op          <= issue && slot_op;
            stage0_cache_write <= issue && slot_cache_write;
            stage0_tap         <= issue && slot_tap;
            stage1_op          <= stage0_op;
            stage1_cache_write <= stage0_cache_write;
            stage1_tap         <= stage0_tap;
            op_valid           <= stage1_op;
            cache_write        <= stage1_cache_write;
            tap_valid          <= stage1_tap;
        end
    end

    always @(posedge clk) begin
        stage0_mode        <= slot_mode;
        stage0_x_cache     <= slot_x_cache;
        stage0_y_cache     <= slot_y_cache;
        stage0_source      <= slot_source;
        stage0_sub_u       <= slot_sub_u;
        stage0_sub_v       <= slot_sub_v;
        stage0_neg_u       <= slot_neg_u;
        stage0_neg_v       <= slot_neg_v;
        stage0_first       <= slot_first;
        stage0_last        <= slot_last;
        stage0_init        <= slot_init;
        stage0_kind        <= slot_kind;
        stage0_tag         <= slot_tag;
        stage0_cache_index <= slot_cache_index;
        stage0_angle_0     <= slot_angle_0;
        stage0_angle_1     <= slot_angle_1;

        stage1_mode        <= stage0_mode;
        stage1_x_cache     <= stage0_x_cache;
        stage1_y_cache     <= stage0_y_cache;
        stage1_source      <= stage0_source;
        stage1_sub_u       <= stage0_sub_u;
        stage1_sub_v       <= stage0_sub_v;
        stage1_neg_u       <= stage0_neg_u;
        stage1_neg_v       <= stage0_neg_v;
        stage1_first       <= stage0_first;
        stage1_last        <= stage0_last;
        stage1_init        <= stage0_init;
        stage1_kind        <= stage0_kind;
        stage1_tag         <= stage0_tag;
        stage1_cache_index <= stage0_cache_index;
        angle_0            <= stage0_angle_0;
        angle_1            <= stage0_angle_1;

        op_mode            <= stage1_mode;
        op_x_cache         <= stage1_x_cache;
        op_y_cache         <= stage1_y_cache;
        op_scale_source    <= stage1_source;
        op_sub_u           <= stage1_sub_u;
        op_sub_v           <= stage1_sub_v;
        op_neg_u           <= stage1_neg_u;
        op_neg_v           <= stage1_neg_v;
        op_first           <= stage1_first;
        op_last            <= stage1_last;
        op_init            <= stage1_init;
        op_kind            <= stage1_kind;
        op_tag             <= stage1_tag;
        cache_index        <= stage1_cache_index;
        tap_last           <= stage1_tag[4:0] == 5'd23;
    end

endmodule
