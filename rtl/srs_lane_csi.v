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
    reg [3:0]  readout_user;
    reg [3:0]  hop_valid;
    reg [31:0] hop_age;
    reg [7:0]  slope;

    assign age_strobe = start_q;
    assign age_user   = user_q;

    always @(posedge clk) begin
        if (start_q) begin
            readout_user <= user_q;
            hop_valid    <= age_valid;
            hop_age      <= age_values;
            slope        <= slope_q;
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
    // The cycle after start the four multipliers form age * slope for the
    // four hops. After that each point takes four cycles, two antennas each.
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
            weight_step <= start_q;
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
    // wgt(h) = max(0, 256 - age * slope), nine bits
    wire [35:0] weight;
    reg  [95:0] product;
    wire [95:0] full;
    wire [8:0]  point_weight = weight[9*current_hop +: 9];

    genvar unit;
    generate
        for (unit = 0; unit < 4; unit = unit + 1) begin : g_multiplier
            wire signed [15:0] factor_a = weight_step ? {8'd0, hop_age[8*unit +: 8]} :
                                          point_data[64*current_lane + 16*unit +: 16];
            wire signed [9:0]  factor_b = weight_step ? {2'd0, slope} : {1'b0, point_weight};
            wire signed [23:0] signed_full = factor_a * factor_b;
            wire [23:0]        weight_product = product[24*unit +: 24];
            reg  [8:0]         hop_weight;

            assign full[24*unit +: 24] = signed_full;
            assign weight[9*unit +: 9] = hop_weight;

            always @(posedge clk) begin
                if (weight_load) begin
                    if (weight_product[23:8] != 16'd0)
                        hop_weight <= 9'd0;
                    else
                        hop_weight <= 9'd256 - {1'b0, weight_product[7:0]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        product <= full;
    end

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
                             {product[95:80], product[71:56], product[47:32], product[23:8]} :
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
