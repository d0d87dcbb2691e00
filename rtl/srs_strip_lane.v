// ============================================================================
// srs_strip_lane.v : top strip slice above one lane
// ============================================================================
module srs_strip_lane #(
    parameter LANE = 0,
    parameter NEAR = 0
) (
    input  wire         clk,
    input  wire         logic_reset,
    input  wire         scan_mode,

    // beat distribution
    input  wire         beat_in_valid,
    input  wire [8:0]   beat_in_info,
    input  wire [255:0] beat_in_data,
    output wire         beat_out_valid,
    output wire [8:0]   beat_out_info,
    output wire [255:0] beat_out_data,

    // command distribution
    input  wire [2:0]   command_in_pulse,
    input  wire [55:0]  command_in_field,
    output wire [2:0]   command_out_pulse,
    output wire [55:0]  command_out_field,

    // merge chain
    input  wire         chain_in_valid,
    input  wire [7:0]   chain_in_select,
    input  wire [1:0]   chain_in_lane,
    input  wire         chain_in_hop_valid,
    input  wire [255:0] chain_in_data,
    output wire         chain_out_valid,
    output wire [7:0]   chain_out_select,
    output wire [1:0]   chain_out_lane,
    output wire         chain_out_hop_valid,
    output wire [255:0] chain_out_data,
    input  wire         advance,
    input  wire         launch,

    // status towards the scheduler
    output reg          status_busy,
    output reg          status_done,
    output reg          status_half_free,
    output reg          status_csi_done,
    output reg          status_point_received,
    output wire [1:0]   status_cmacs,
    output reg          status_lag_valid,
    output reg  [2:0]   status_lag_index,
    output reg  [43:0]  status_lag_re,
    output reg  [43:0]  status_lag_im,

    // lane partition
    output reg          lane_rst_n,
    output reg          lane_est_valid,
    output wire         lane_est_half,
    output wire [5:0]   lane_est_rb,
    output wire [255:0] lane_est_data,
    output wire         lane_flt_valid,
    output wire [4:0]   lane_flt_index,
    output wire [31:0]  lane_flt_tap,
    output wire         lane_ctl_start,
    output wire         lane_ctl_half,
    output wire [3:0]   lane_ctl_user,
    output wire [1:0]   lane_ctl_hop,
    input  wire         lane_ctl_busy,
    input  wire         lane_ctl_done,
    input  wire         lane_ctl_half_free,
    input  wire [1:0]   lane_ctl_cmacs,
    input  wire         lane_lag_valid,
    input  wire [2:0]   lane_lag_index,
    input  wire [43:0]  lane_lag_re,
    input  wire [43:0]  lane_lag_im,
    output wire         lane_csi_start,
    output wire [3:0]   lane_csi_user,
    output reg          lane_csi_next,
    input  wire         lane_csi_valid,
    input  wire         lane_csi_hop_valid,
    input  wire [255:0] lane_csi_data,
    input  wire         lane_csi_done,
    output wire [7:0]   lane_cfg_age_slope
);

    localparam [1:0] THIS_LANE = LANE;
    localparam [1:0] LANE_AHEAD = LANE - 1;

    // ========================================================================
    // Beat stage
    // ========================================================================
    // beat info: half in bit 8, RB in bits 7:2, lane in bits 1:0
    reg         beat_valid_q;
    reg [8:0]   beat_info_q;
    reg [255:0] beat_data_q;

    always @(posedge clk) begin
        if (logic_reset) begin
            beat_valid_q   <= 1'b0;
            lane_est_valid <= 1'b0;
        end else begin
            beat_valid_q   <= beat_in_valid;
            lane_est_valid <= beat_in_valid & (beat_in_info[1:0] == THIS_LANE);
        end
    end

    // u_strip0 and u_strip_centre register the same beat. Synthesis merged
    // the two into one register, which then drove u_lane0 and u_strip2
    // from the west end of the strip (signoff_2)
    (* keep *)
    always @(posedge clk) begin
        beat_info_q <= beat_in_info;
        beat_data_q <= beat_in_data;
    end

    assign beat_out_valid = beat_valid_q;
    assign beat_out_info  = beat_info_q;
    assign beat_out_data  = beat_data_q;
    assign lane_est_half  = beat_info_q[8];
    assign lane_est_rb    = beat_info_q[7:2];
    assign lane_est_data  = beat_data_q;

    // ========================================================================
    // Command stages
    // ========================================================================
    // Lanes 1 and 2 take a second stage, so every lane sees each command in
    // the same cycle and the four lanes run their passes in step.
    reg [2:0]  first_pulse;
    reg [55:0] first_field;
    wire [2:0]  port_pulse;
    wire [55:0] port_field;

    // Synthesis merged the four slices' equal copies into one register,
    // which then drove all four lanes from above u_lane0 (recon_route_9)
    (* keep *)
    always @(posedge clk) begin
        if (logic_reset)
            first_pulse <= 3'd0;
        else
            first_pulse <= command_in_pulse;
    end

    (* keep *)
    always @(posedge clk)
        first_field <= command_in_field;

    generate
        if (NEAR) begin : balance
            reg [2:0]  second_pulse;
            reg [55:0] second_field;

            (* keep *)
            always @(posedge clk) begin
                if (logic_reset)
                    second_pulse <= 3'd0;
                else
                    second_pulse <= first_pulse;
            end

            (* keep *)
            always @(posedge clk)
                second_field <= first_field;

            assign port_pulse = second_pulse;
            assign port_field = second_field;
        end else begin : direct
            assign port_pulse = first_pulse;
            assign port_field = first_field;
        end
    endgenerate

    assign command_out_pulse  = first_pulse;
    assign command_out_field  = first_field;

    assign lane_ctl_start     = port_pulse[0];
    assign lane_flt_valid     = port_pulse[1];
    assign lane_csi_start     = port_pulse[2];
    assign lane_ctl_half      = port_field[0];
    assign lane_ctl_user      = port_field[4:1];
    assign lane_ctl_hop       = port_field[6:5];
    assign lane_flt_index     = port_field[11:7];
    assign lane_flt_tap       = port_field[43:12];
    assign lane_csi_user      = port_field[47:44];
    assign lane_cfg_age_slope = port_field[55:48];

    // ========================================================================
    // Lane outputs
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            status_busy           <= 1'b0;
            status_done           <= 1'b0;
            status_half_free      <= 1'b0;
            status_csi_done       <= 1'b0;
            status_point_received <= 1'b0;
            status_lag_valid      <= 1'b0;
        end else begin
            status_busy           <= lane_ctl_busy;
            status_done           <= lane_ctl_done;
            status_half_free      <= lane_ctl_half_free;
            status_csi_done       <= lane_csi_done;
            status_point_received <= lane_csi_valid;
            status_lag_valid      <= lane_lag_valid;
        end
    end

    // The lane ties its MAC count, so a register here would time nothing
    assign status_cmacs = lane_ctl_cmacs;

    always @(posedge clk) begin
        status_lag_index <= lane_lag_index;
        status_lag_re    <= lane_lag_re;
        status_lag_im    <= lane_lag_im;
        lane_rst_n       <= ~logic_reset;
    end

    // ========================================================================
    // Point requests
    // ========================================================================
    // At most two points are requested and not yet passed into the chain,
    // which is the depth of the point buffer.
    reg       reading;
    reg [6:0] requested;
    reg [1:0] in_use;
    reg [1:0] spacing;
    reg       write_pointer;
    reg       read_pointer;

    wire request_point = reading & ~requested[6] & (in_use != 2'd2) & (spacing == 2'd0);
    wire insert;
    wire inserted = advance & insert & ~chain_in_valid;

    always @(posedge clk) begin
        if (logic_reset | lane_csi_start) begin
            reading       <= ~logic_reset & lane_csi_start;
            requested     <= 7'd0;
            in_use        <= 2'd0;
            spacing       <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            lane_csi_next <= 1'b0;
        end else begin
            lane_csi_next <= request_point;
            if (request_point)
                requested <= requested + 7'd1;
            if (requested[6])
                reading <= 1'b0;
            in_use <= in_use + {1'b0, request_point} - {1'b0, inserted};
            if (request_point)
                spacing <= 2'd3;
            else if (spacing != 2'd0)
                spacing <= spacing - 2'd1;
            if (lane_csi_valid)
                write_pointer <= ~write_pointer;
            if (inserted)
                read_pointer <= ~read_pointer;
        end
    end

    // ========================================================================
    // Point buffer
    // ========================================================================
    reg [256:0] entry0;
    reg [256:0] entry1;
    wire        entry0_clk;
    wire        entry1_clk;

    srs_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (lane_csi_valid & ~write_pointer),
        .test_enable (scan_mode),
        .gated_clk   (entry0_clk)
    );

    srs_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (lane_csi_valid & write_pointer),
        .test_enable (scan_mode),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk)
        entry0 <= {lane_csi_hop_valid, lane_csi_data};

    always @(posedge entry1_clk)
        entry1 <= {lane_csi_hop_valid, lane_csi_data};

    wire [256:0] head = read_pointer ? entry1 : entry0;

    // ========================================================================
    // Merge chain stage
    // ========================================================================
    // Lane 0 inserts on launch. Every other lane inserts its point in the
    // slot right behind the previous lane's point of the same grid point.
    reg         chain_valid_q;
    reg [1:0]   chain_lane_q;
    reg [256:0] chain_data_q;
    wire        chain_clk;

    generate
        if (LANE == 0) begin : head_of_chain
            assign insert = launch;
        end else begin : behind
            assign insert = chain_valid_q & (chain_lane_q == LANE_AHEAD);
        end
    endgenerate

    // Synthesis merged this register into select copy 7, which it equals,
    // so the stage's own control read a register placed among the next
    // stage's selects (recon_route_7)
    (* keep *)
    always @(posedge clk) begin
        if (logic_reset)
            chain_valid_q <= 1'b0;
        else if (advance)
            chain_valid_q <= chain_in_valid | insert;
    end

    srs_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_mode),
        .gated_clk   (chain_clk)
    );

    // The next stage selects between the chain and its own head in every
    // bit of the 259-bit stage. Eight copies of chain_valid_q, each equal to
    // it, drive one 32-bit slice of that select each: one register drove all
    // of them across the strip and missed setup by 136.7 ps on the top's
    // global route (recon_route_5). The last stage's copies would have no
    // load, so it passes chain_valid_q.
    genvar slice;

    generate
        if (LANE == 3) begin : last_of_chain
            assign chain_out_select = {8{chain_valid_q}};
        end else begin : select_copies
            for (slice = 0; slice < 8; slice = slice + 1) begin : copy
                reg select_q;

                // Synthesis would merge equal registers back into one driver
                (* keep *)
                always @(posedge clk) begin
                    if (logic_reset)
                        select_q <= 1'b0;
                    else if (advance)
                        select_q <= chain_in_select[slice] | insert;
                end

                assign chain_out_select[slice] = select_q;
            end
        end
    endgenerate

    integer bit_slice;

    always @(posedge chain_clk) begin
        chain_lane_q      <= chain_in_select[7] ? chain_in_lane : THIS_LANE;
        chain_data_q[256] <= chain_in_select[7] ? chain_in_hop_valid : head[256];
        for (bit_slice = 0; bit_slice < 8; bit_slice = bit_slice + 1)
            chain_data_q[32*bit_slice +: 32] <= chain_in_select[bit_slice]
                ? chain_in_data[32*bit_slice +: 32] : head[32*bit_slice +: 32];
    end

    assign chain_out_valid     = chain_valid_q;
    assign chain_out_lane      = chain_lane_q;
    assign chain_out_hop_valid = chain_data_q[256];
    assign chain_out_data      = chain_data_q[255:0];

endmodule
