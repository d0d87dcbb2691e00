// ============================================================================
// srs_lane_csi.v : CSI readout sequencer and age weighting
// ============================================================================
module srs_lane_csi (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         csi_start,
    input  wire [3:0]   csi_user,
    input  wire         csi_next,
    input  wire [7:0]   cfg_age_slope,
    output reg          csi_valid,
    output reg          csi_hop_valid,
    output wire [255:0] csi_data,
    output reg          csi_done,

    output wire         age_strobe,
    output wire [3:0]   age_user,
    input  wire [3:0]   age_valid,
    input  wire [31:0]  age_values,

    output wire         read_request,
    output wire [7:0]   read_address,
    output wire [1:0]   read_slot,
    input  wire         read_grant,
    input  wire         point_loaded,
    input  wire [255:0] point_data
);

    wire reset = ~rst_n;

    // ========================================================================
    // Port registers
    // ========================================================================
    reg       start_q;
    reg       next_q;
    reg [3:0] user_q;
    reg [7:0] slope_q;

    always @(posedge clk) begin
        if (reset) begin
            start_q <= 1'b0;
            next_q  <= 1'b0;
        end else begin
            start_q <= csi_start;
            next_q  <= csi_next;
        end
    end

    always @(posedge clk) begin
        user_q  <= csi_user;
        slope_q <= cfg_age_slope;
    end

    // ========================================================================
    // Readout state, sampled at start
    // ========================================================================
    // The age store answers the cycle after start_q.
    reg [3:0]  readout_user;
    reg [7:0]  slope;
    reg        sample_step;
    reg [3:0]  hop_valid;
    reg [31:0] hop_age;

    assign age_strobe = start_q;
    assign age_user   = user_q;

    always @(posedge clk) begin
        if (start_q) begin
            readout_user <= user_q;
            slope        <= slope_q;
        end
    end

    always @(posedge clk) begin
        if (reset)
            sample_step <= 1'b0;
        else
            sample_step <= start_q;
    end

    always @(posedge clk) begin
        if (sample_step) begin
            hop_valid <= age_valid;
            hop_age   <= age_values;
        end
    end

    // ========================================================================
    // Word reads
    // ========================================================================
    // Reads are spaced by at least four cycles, so a point stays in the
    // point register for the four cycles of its weighting.
    reg       active;
    reg [5:0] issued;
    reg [2:0] pending;
    reg [1:0] gap;

    assign read_request = active & ~start_q & ((pending != 3'd0) | next_q) & (gap == 2'd0);
    assign read_address = {readout_user, issued[5:2]};
    assign read_slot    = issued[1:0];

    always @(posedge clk) begin
        if (reset) begin
            active  <= 1'b0;
            issued  <= 6'd0;
            pending <= 3'd0;
            gap     <= 2'd0;
        end else if (start_q) begin
            active  <= 1'b1;
            issued  <= 6'd0;
            pending <= {2'd0, next_q};
            gap     <= 2'd0;
        end else begin
            pending <= pending + {2'd0, next_q} - {2'd0, read_grant};
            if (read_grant) begin
                active <= issued != 6'd63;
                issued <= issued + 6'd1;
                gap    <= 2'd3;
            end else if (gap != 2'd0) begin
                gap <= gap - 2'd1;
            end
        end
    end

    // The last word has been read when the macro samples its access
    reg last_granted;

    always @(posedge clk) begin
        if (reset) begin
            last_granted <= 1'b0;
            csi_done     <= 1'b0;
        end else begin
            last_granted <= read_grant & (issued == 6'd63);
            csi_done     <= last_granted;
        end
    end

    // Hop of each read, aligned with the point register
    reg [1:0] hop_issued;
    reg [1:0] hop_returned;
    reg [1:0] hop_loaded;

    always @(posedge clk) begin
        hop_issued   <= issued[5:4];
        hop_returned <= hop_issued;
        hop_loaded   <= hop_returned;
    end

    // ========================================================================
    // Multiplier schedule
    // ========================================================================
    // Once the ages are sampled the four multipliers form 256 - age * slope
    // for the four hops. After that each point takes four cycles, two
    // antennas each.
    reg       weight_step;
    reg       weight_load;
    reg       multiply_active;
    reg [1:0] multiply_count;
    reg [1:0] multiply_hop;

    always @(posedge clk) begin
        if (reset) begin
            weight_step     <= 1'b0;
            weight_load     <= 1'b0;
            multiply_active <= 1'b0;
            multiply_count  <= 2'd0;
        end else begin
            weight_step <= sample_step;
            weight_load <= weight_step;
            if (point_loaded) begin
                multiply_active <= 1'b1;
                multiply_count  <= 2'd1;
            end else if (multiply_active) begin
                multiply_active <= multiply_count != 2'd3;
                multiply_count  <= multiply_count + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (point_loaded)
            multiply_hop <= hop_loaded;
    end

    wire       multiply_valid = point_loaded | multiply_active;
    wire [1:0] current_lane   = point_loaded ? 2'd0 : multiply_count;
    wire [1:0] current_hop    = point_loaded ? hop_loaded : multiply_hop;

    // ========================================================================
    // Weights and multipliers
    // ========================================================================
    // Radix-4 Booth digits of a 10-bit y: for digit i (bits 2i+1..2i-1) the
    // flags {negative, two, one}, with negative inverted when negate is set
    function [14:0] booth_digits;
        input [9:0] y;
        input       negate;
        reg   [2:0] digit;
        integer     index;
        begin
            for (index = 0; index < 5; index = index + 1) begin
                digit = {y[2*index+1], y[2*index], (index == 0) ? 1'b0 : y[2*index-1]};
                booth_digits[3*index]   = digit[1] ^ digit[0];
                booth_digits[3*index+1] = (digit == 3'b100) | (digit == 3'b011);
                booth_digits[3*index+2] = digit[2] ^ negate;
            end
        end
    endfunction

    // Booth rows of x times the digits, modulo 2^24, the width of every
    // product here. Row i is 17 bits at bit 2i with its sign bit inverted,
    // and row 5 holds the correction -(2^16 + ... + 2^24) = 0xAB0000 and
    // the +1 of a negated row 4. The +1 of a negated row i goes into bit 2i
    // of row i+1. plus_256 adds 256 as bit 7 of rows 4 and 5, which both
    // leave free.
    function [143:0] booth_rows;
        input [15:0] x;
        input [14:0] digits;
        input        plus_256;
        reg   [16:0] wide;
        reg   [16:0] pick;
        integer      row;
        begin
            booth_rows = {24'hab0000, 120'd0};
            wide       = {x[15], x};
            for (row = 0; row < 5; row = row + 1) begin
                pick = ({17{digits[3*row]}} & wide) | ({17{digits[3*row+1]}} & {wide[15:0], 1'b0});
                pick = pick ^ {17{digits[3*row+2]}};
                booth_rows[24*row +: 24] = booth_rows[24*row +: 24] | ({7'd0, ~pick[16], pick[15:0]} << (2*row));
                booth_rows[24*(row+1) + 2*row] = digits[3*row+2];
            end
            booth_rows[24*4 + 7] = plus_256;
            booth_rows[24*5 + 7] = plus_256;
        end
    endfunction

    function [47:0] compress;
        input [23:0] x;
        input [23:0] y;
        input [23:0] z;
        begin
            compress[23:0]  = x ^ y ^ z;
            compress[47:24] = {(x[22:0] & y[22:0]) | (x[22:0] & z[22:0]) | (y[22:0] & z[22:0]), 1'b0};
        end
    endfunction

    // Six rows down to two: 6, 4, 3, 2
    function [47:0] carry_save;
        input [143:0] rows;
        reg   [95:0]  layer1;
        reg   [71:0]  layer2;
        begin
            layer1[47:0]  = compress(rows[23:0], rows[47:24], rows[71:48]);
            layer1[95:48] = compress(rows[95:72], rows[119:96], rows[143:120]);
            layer2[47:0]  = compress(layer1[23:0], layer1[47:24], layer1[71:48]);
            layer2[71:48] = layer1[95:72];
            carry_save    = compress(layer2[23:0], layer2[47:24], layer2[71:48]);
        end
    endfunction

    // The weight step forms 256 - age * slope, a negated product plus 256,
    // and a point step forms x * wgt(h) with wgt(h) = max(0, that value).
    wire [35:0]  weight;
    wire [8:0]   point_weight = weight[9*current_hop +: 9];
    wire [14:0]  point_digits = booth_digits({1'b0, point_weight}, 1'b0);
    wire [14:0]  slope_digits = booth_digits({2'd0, slope}, 1'b1);
    wire [63:0]  product;

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_multiplier
            wire [15:0] factor = weight_step ? {8'd0, hop_age[8*unit +: 8]} :
                                 point_data[64*current_lane + 16*unit +: 16];
            wire [14:0] digits = weight_step ? slope_digits : point_digits;
            wire [47:0] rows   = carry_save(booth_rows(factor, digits, weight_step));
            reg  [47:0] held_rows;
            wire [23:0] sum    = held_rows[23:0] + held_rows[47:24];
            reg  [8:0]  hop_weight;

            always @(posedge clk) begin
                held_rows <= rows;
            end

            always @(posedge clk) begin
                if (weight_load)
                    hop_weight <= sum[23] ? 9'd0 : sum[8:0];
            end

            // (x * wgt) >>> 8
            assign product[16*unit +: 16] = sum[23:8];
            assign weight[9*unit +: 9]    = hop_weight;
        end
    endgenerate

    // ========================================================================
    // Output lanes
    // ========================================================================
    // Lane n holds antennas 2n and 2n+1. A hop that was never written is
    // zeroed by the select, whatever its age and stored words hold.
    reg       product_valid;
    reg [1:0] product_lane;
    reg       product_hop_valid;

    always @(posedge clk) begin
        if (reset)
            product_valid <= 1'b0;
        else
            product_valid <= multiply_valid;
    end

    always @(posedge clk) begin
        product_lane      <= current_lane;
        product_hop_valid <= hop_valid[current_hop];
    end

    wire [63:0] lane_value = product_hop_valid ?
                             product :
                             64'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            localparam [1:0] INDEX = lane;

            wire       lane_clk;
            reg [63:0] value;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (product_valid & (product_lane == INDEX)),
                .test_enable (scan_mode),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk) begin
                value <= lane_value;
            end

            assign csi_data[64*lane +: 64] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            csi_valid     <= 1'b0;
            csi_hop_valid <= 1'b0;
        end else begin
            csi_valid <= product_valid & (product_lane == 2'd3);
            if (product_valid & (product_lane == 2'd3))
                csi_hop_valid <= product_hop_valid;
        end
    end

endmodule
