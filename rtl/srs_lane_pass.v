// ============================================================================
// srs_lane_pass.v : lane pass sequencer and product schedule
// ============================================================================
module srs_lane_pass #(
    parameter CMAC_COUNT = 2
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     ctl_start,
    input  wire                     ctl_half,
    input  wire [3:0]               ctl_user,
    input  wire [1:0]               ctl_hop,
    output reg                      ctl_busy,
    output reg                      ctl_done,
    output reg                      ctl_half_free,

    output reg  [3:0]               pass_user,
    output reg  [1:0]               pass_hop,
    output wire                     tap_load,

    output reg                      read_enable,
    output reg                      read_half,
    output reg  [5:0]               read_address,
    output wire                     window_shift,

    output reg  [CMAC_COUNT-1:0]    product_valid,
    output reg  [CMAC_COUNT-1:0]    product_second,
    output reg  [CMAC_COUNT-1:0]    product_conj,
    output reg  [32*CMAC_COUNT-1:0] a_select,
    output reg  [64*CMAC_COUNT-1:0] b_select,

    output reg                      group_end,
    output reg                      group_restart,
    output reg                      group_lag,
    output reg                      group_next_lag,
    output reg  [2:0]               group_index,
    output reg  [3:0]               group_point,
    output reg                      group_first,
    output reg                      group_last,

    input  wire                     pass_written,
    input  wire                     lags_sent
);

    wire reset = ~rst_n;

    // ========================================================================
    // Port registers
    // ========================================================================
    reg       start_q;
    reg       half_q;
    reg [3:0] user_q;
    reg [1:0] hop_q;

    always @(posedge clk) begin
        if (reset)
            start_q <= 1'b0;
        else
            start_q <= ctl_start;
    end

    always @(posedge clk) begin
        half_q <= ctl_half;
        user_q <= ctl_user;
        hop_q  <= ctl_hop;
    end

    assign tap_load = start_q;

    always @(posedge clk) begin
        if (start_q) begin
            pass_user <= user_q;
            pass_hop  <= hop_q;
        end
    end

    // ========================================================================
    // Issue stage
    // ========================================================================
    // The first products issue three cycles after start_q, when RB 0 has
    // passed through the hop buffer read register into the window.
    reg [1:0] launch;
    reg       issue_active;
    reg [5:0] issue_rb;
    reg [4:0] issue_group;
    reg [2:0] issue_element;

    // Work of the current RB
    wire       rb_has_point = (issue_rb == 6'd7) | (issue_rb == 6'd63) |
                              ((issue_rb[1:0] == 2'b01) & (issue_rb >= 6'd9));
    wire [3:0] rb_point     = (issue_rb == 6'd7)  ? 4'd0 :
                              (issue_rb == 6'd63) ? 4'd15 :
                              issue_rb[5:2] - 4'd1;
    wire [1:0] rb_tap_set   = (rb_point == 4'd0)  ? 2'd2 :
                              (rb_point == 4'd15) ? 2'd3 :
                              2'd1;
    wire [4:0] rb_groups    = (issue_rb < 6'd7) ? {2'b00, issue_rb[2:0]} + 5'd1 :
                              rb_has_point      ? 5'd16 :
                              5'd8;

    // A cycle's products reach into the next group only when 8 is not a
    // multiple of CMAC_COUNT, so the second-group path is built for 3 alone.
    localparam STRADDLE = (8 % CMAC_COUNT) != 0;

    // Next position
    wire [3:0] next_position = {1'b0, issue_element} + CMAC_COUNT[3:0];
    wire [4:0] next_group    = issue_group + {4'd0, next_position[3]};
    wire       rb_end        = next_group >= rb_groups;

    assign window_shift = issue_active & (issue_group == 5'd0) & (issue_element == 3'd0);

    always @(posedge clk) begin
        if (reset) begin
            launch        <= 2'b00;
            issue_active  <= 1'b0;
            issue_rb      <= 6'd0;
            issue_group   <= 5'd0;
            issue_element <= 3'd0;
        end else begin
            launch <= {launch[0], start_q};
            if (launch[1]) begin
                issue_active  <= 1'b1;
                issue_rb      <= 6'd0;
                issue_group   <= 5'd0;
                issue_element <= 3'd0;
            end else if (issue_active) begin
                if (rb_end) begin
                    issue_active  <= issue_rb != 6'd63;
                    issue_rb      <= issue_rb + 6'd1;
                    issue_group   <= 5'd0;
                    issue_element <= 3'd0;
                end else begin
                    issue_group   <= next_group;
                    issue_element <= next_position[2:0];
                end
            end
        end
    end

    // ========================================================================
    // Hop buffer reads
    // ========================================================================
    // RB r+1 is read as RB r enters the window, at least three cycles
    // before the window shifts again.
    always @(posedge clk) begin
        if (reset)
            read_enable <= 1'b0;
        else
            read_enable <= start_q | (window_shift & (issue_rb != 6'd63));
    end

    always @(posedge clk) begin
        if (start_q) begin
            read_half    <= half_q;
            read_address <= 6'd0;
        end else if (window_shift) begin
            read_address <= issue_rb + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (reset)
            ctl_half_free <= 1'b0;
        else
            ctl_half_free <= read_enable & (read_address == 6'd63);
    end

    // ========================================================================
    // Decode stage
    // ========================================================================
    // Product j of an RB is element j mod 8 of group j / 8. Groups below 8
    // are lags (element = antenna), groups 8 to 15 are the antennas of the
    // RB's grid point (element = tap). CMAC c takes product j + c. Operand
    // selects leave this stage one-hot.
    reg [CMAC_COUNT-1:0]    decode_valid;
    reg [CMAC_COUNT-1:0]    decode_second;
    reg [CMAC_COUNT-1:0]    decode_conj;
    reg [32*CMAC_COUNT-1:0] decode_a;
    reg [64*CMAC_COUNT-1:0] decode_b;
    reg [4:0]               a_index;
    reg [5:0]               b_index;
    reg [3:0]               position;
    reg [4:0]               unit_group;
    reg [2:0]               unit_element;
    reg                     unit_lag;
    integer                 unit;

    always @(*) begin
        decode_valid  = {CMAC_COUNT{1'b0}};
        decode_second = {CMAC_COUNT{1'b0}};
        decode_conj   = {CMAC_COUNT{1'b0}};
        decode_a      = {32*CMAC_COUNT{1'b0}};
        decode_b      = {64*CMAC_COUNT{1'b0}};
        for (unit = 0; unit < CMAC_COUNT; unit = unit + 1) begin
            position     = {1'b0, issue_element} + unit[3:0];
            unit_group   = issue_group + {4'd0, position[3]};
            unit_element = position[2:0];
            unit_lag     = ~unit_group[3];
            decode_valid[unit]  = issue_active & (unit_group < rb_groups);
            decode_second[unit] = STRADDLE & position[3];
            decode_conj[unit]   = unit_lag;
            if (unit_lag) begin
                a_index = {2'd0, unit_element};
                b_index = {unit_group[2:0], unit_element};
            end else begin
                a_index = {rb_tap_set, unit_element};
                b_index = {~unit_element, unit_group[2:0]};
            end
            decode_a[32*unit + {27'd0, a_index}] = 1'b1;
            decode_b[64*unit + {26'd0, b_index}] = 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            product_valid <= {CMAC_COUNT{1'b0}};
            group_end     <= 1'b0;
        end else begin
            product_valid <= decode_valid;
            group_end     <= issue_active & next_position[3];
        end
    end

    always @(posedge clk) begin
        product_second <= decode_second;
        product_conj   <= decode_conj;
        a_select       <= decode_a;
        b_select       <= decode_b;
        group_restart  <= issue_element == 3'd0;
        group_lag      <= ~issue_group[3];
        group_next_lag <= issue_group < 5'd7;
        group_index    <= issue_group[2:0];
        group_point    <= rb_point;
        group_first    <= (issue_rb[5:3] == 3'd0) & (issue_rb[2:0] == issue_group[2:0]);
        group_last     <= (issue_rb == 6'd63) & (issue_group == 5'd7);
    end

    // ========================================================================
    // Pass completion
    // ========================================================================
    reg  written_seen;
    reg  lags_seen;
    wire finish = ctl_busy & written_seen & lags_seen;

    always @(posedge clk) begin
        if (reset) begin
            ctl_busy     <= 1'b0;
            ctl_done     <= 1'b0;
            written_seen <= 1'b0;
            lags_seen    <= 1'b0;
        end else begin
            ctl_busy <= start_q | (ctl_busy & ~finish);
            ctl_done <= finish;
            if (start_q | finish) begin
                written_seen <= 1'b0;
                lags_seen    <= 1'b0;
            end else begin
                written_seen <= written_seen | pass_written;
                lags_seen    <= lags_seen | lags_sent;
            end
        end
    end

endmodule
