// ============================================================================
// srs_recon.v : SRS channel reconstructor, top level
// ============================================================================
module srs_recon (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire [255:0] s_axis_est_tdata,
    input  wire [15:0]  s_axis_est_tuser,
    input  wire         s_axis_est_tlast,
    input  wire         s_axis_est_tvalid,
    output wire         s_axis_est_tready,

    input  wire [3:0]   csi_req_user,
    input  wire         csi_req_valid,
    output wire         csi_req_ready,

    output wire [255:0] m_axis_csi_tdata,
    output wire [15:0]  m_axis_csi_tuser,
    output wire         m_axis_csi_tlast,
    output wire         m_axis_csi_tvalid,
    input  wire         m_axis_csi_tready,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_irq,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [87:0]  scan_in,
    output wire [87:0]  scan_out
);

    `include "srs_params.vh"

    // ========================================================================
    // Resets
    // ========================================================================
    wire core_port_reset;
    wire core_logic_reset;
    wire fabric_port_reset;
    wire fabric_logic_reset;

    srs_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_async (rst_n),
        .scan_mode   (scan_mode),
        .port_reset  (core_port_reset),
        .logic_reset (core_logic_reset)
    );

    srs_reset_sync u_fabric_reset (
        .clk         (hclk),
        .rst_n_async (hresetn),
        .scan_mode   (scan_mode),
        .port_reset  (fabric_port_reset),
        .logic_reset (fabric_logic_reset)
    );

    // One copy of each core reset per unit, placed with the unit
    wire [12:0] core_logic_copies;
    wire [2:0]  core_port_copies;

    srs_reset_tree #(
        .COPIES (13)
    ) u_core_logic_tree (
        .clk    (clk),
        .reset  (core_logic_reset),
        .copies (core_logic_copies)
    );

    srs_reset_tree #(
        .COPIES (3)
    ) u_core_port_tree (
        .clk    (clk),
        .reset  (core_port_reset),
        .copies (core_port_copies)
    );

    // ========================================================================
    // Register file and crossings
    // ========================================================================
    wire [22:0] settings_fabric;
    wire [22:0] settings_core;
    wire        settings_loaded;
    wire        settings_valid;
    wire [49:0] status_core;
    wire [49:0] status_fabric;
    wire        status_loaded;

    srs_ahb_regs u_regs (
        .hclk              (hclk),
        .port_reset        (fabric_port_reset),
        .logic_reset       (fabric_logic_reset),
        .ahb_hsel          (ahb_hsel),
        .ahb_word_address  (ahb_haddr[11:2]),
        .ahb_htrans_active (ahb_htrans[1]),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hwdata        (ahb_hwdata[7:0]),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_irq           (ahb_irq),
        .settings_image    (settings_fabric),
        .status_image      (status_fabric),
        .status_loaded     (status_loaded)
    );

    srs_image_cdc #(
        .WIDTH       (23),
        .RESET_IMAGE (DEFAULT_SETTINGS)
    ) u_settings_cdc (
        .tx_clk    (hclk),
        .tx_reset  (fabric_logic_reset),
        .tx_image  (settings_fabric),
        .rx_clk    (clk),
        .rx_reset  (core_logic_copies[0]),
        .rx_image  (settings_core),
        .rx_loaded (settings_loaded),
        .rx_valid  (settings_valid)
    );

    srs_image_cdc #(
        .WIDTH       (50),
        .RESET_IMAGE ({CMAC_COUNT[1:0], 48'd0})
    ) u_status_cdc (
        .tx_clk    (clk),
        .tx_reset  (core_logic_copies[1]),
        .tx_image  (status_core),
        .rx_clk    (hclk),
        .rx_reset  (fabric_logic_reset),
        .rx_image  (status_fabric),
        .rx_loaded (status_loaded),
        .rx_valid  ()
    );

    // ========================================================================
    // Estimate stream input
    // ========================================================================
    wire         est_valid;
    wire         est_ready;
    wire [262:0] est_beat;

    srs_skid #(
        .WIDTH (263)
    ) u_est_skid (
        .clk        (clk),
        .port_reset (core_port_copies[0]),
        .scan_mode  (scan_mode),
        .in_valid   (s_axis_est_tvalid),
        .in_data    ({s_axis_est_tlast, s_axis_est_tuser[5:0], s_axis_est_tdata}),
        .in_ready   (s_axis_est_tready),
        .out_valid  (est_valid),
        .out_data   (est_beat),
        .out_ready  (est_ready)
    );

    wire         half_available;
    wire         half_next;
    wire         packet_open;
    wire         packet_half;
    wire         packet_drop;
    wire         drop_half;
    wire         hop_ready;
    wire         hop_half;
    wire [3:0]   hop_user;
    wire [1:0]   hop_index;
    wire         steer_valid;
    wire [1:0]   steer_lane;
    wire [5:0]   steer_rb;
    wire         steer_half;
    wire [255:0] steer_data;

    srs_est_framing u_framing (
        .clk            (clk),
        .logic_reset    (core_logic_copies[2]),
        .beat_valid     (est_valid),
        .beat_last      (est_beat[262]),
        .beat_user      (est_beat[261:256]),
        .beat_data      (est_beat[255:0]),
        .beat_ready     (est_ready),
        .half_available (half_available),
        .half_next      (half_next),
        .packet_open    (packet_open),
        .packet_half    (packet_half),
        .packet_drop    (packet_drop),
        .drop_half      (drop_half),
        .hop_ready      (hop_ready),
        .hop_half       (hop_half),
        .hop_user       (hop_user),
        .hop_index      (hop_index),
        .steer_valid    (steer_valid),
        .steer_lane     (steer_lane),
        .steer_rb       (steer_rb),
        .steer_half     (steer_half),
        .steer_data     (steer_data)
    );

    // ========================================================================
    // Scheduler, filter table, lag adder, readout and counters
    // ========================================================================
    wire [3:0]  lane_busy;
    wire [3:0]  lane_done;
    wire [3:0]  lane_half_free;
    wire [3:0]  lane_csi_done;
    wire [3:0]  point_received;
    wire [1:0]  lane_cmacs;
    wire        request_pending;
    wire [3:0]  request_user;
    wire        readout_start;
    wire        solver_busy;
    wire        solver_done;
    wire        solver_free;
    wire [3:0]  pass_user;
    wire        table_staged;
    wire        commit_done;
    wire        fetch_done;
    wire        commit_allowed;
    wire [3:0]  commit_user;
    wire        fetch_wanted;
    wire [3:0]  fetch_user;
    wire [22:0] settings_applied;
    wire        pass_complete;
    wire        ctl_start;
    wire        ctl_half;
    wire [3:0]  ctl_user;
    wire [1:0]  ctl_hop;
    wire        csi_start;
    wire [3:0]  csi_user;
    wire        flt_valid;
    wire [4:0]  flt_index;
    wire [31:0] flt_tap;
    wire        handoff_lag_valid;
    wire [2:0]  handoff_lag_index;
    wire [43:0] handoff_lag_re;
    wire [43:0] handoff_lag_im;
    wire        handoff_start;
    wire [3:0]  handoff_user;
    wire        handoff_done;
    wire        tap_valid;
    wire [4:0]  tap_index;
    wire [31:0] tap_value;

    srs_scheduler u_scheduler (
        .clk              (clk),
        .logic_reset      (core_logic_copies[3]),
        .half_available   (half_available),
        .half_next        (half_next),
        .packet_open      (packet_open),
        .packet_half      (packet_half),
        .packet_drop      (packet_drop),
        .drop_half        (drop_half),
        .hop_ready        (hop_ready),
        .hop_half         (hop_half),
        .hop_user         (hop_user),
        .hop_index        (hop_index),
        .lane_busy        (lane_busy),
        .lane_done        (lane_done),
        .lane_half_free   (lane_half_free),
        .lane_csi_done    (lane_csi_done),
        .request_pending  (request_pending),
        .request_user     (request_user),
        .readout_start    (readout_start),
        .solver_busy      (solver_busy),
        .solver_done      (solver_done),
        .solve_started    (handoff_start),
        .handoff_done     (handoff_done),
        .solver_free      (solver_free),
        .pass_user        (pass_user),
        .table_staged     (table_staged),
        .commit_done      (commit_done),
        .fetch_done       (fetch_done),
        .commit_allowed   (commit_allowed),
        .commit_user      (commit_user),
        .fetch_wanted     (fetch_wanted),
        .fetch_user       (fetch_user),
        .settings_valid   (settings_valid),
        .settings_loaded  (settings_loaded),
        .settings_image   (settings_core),
        .settings_applied (settings_applied),
        .pass_complete    (pass_complete),
        .ctl_start        (ctl_start),
        .ctl_half         (ctl_half),
        .ctl_user         (ctl_user),
        .ctl_hop          (ctl_hop),
        .csi_start        (csi_start),
        .csi_user         (csi_user)
    );

    srs_filter_table u_filter_table (
        .clk            (clk),
        .logic_reset    (core_logic_copies[4]),
        .scan_mode      (scan_mode),
        .tap_valid      (tap_valid),
        .tap_index      (tap_index),
        .tap_value      (tap_value),
        .solve_done     (solver_done),
        .commit_allowed (commit_allowed),
        .commit_user    (commit_user),
        .fetch_wanted   (fetch_wanted),
        .fetch_user     (fetch_user),
        .staged         (table_staged),
        .commit_done    (commit_done),
        .fetch_done     (fetch_done),
        .flt_valid      (flt_valid),
        .flt_index      (flt_index),
        .flt_tap        (flt_tap)
    );

    wire         lane_lag_valid;
    wire [2:0]   lane_lag_index;
    wire [175:0] lane_lag_re;
    wire [175:0] lane_lag_im;

    srs_lag_adder u_lag_adder (
        .clk          (clk),
        .logic_reset  (core_logic_copies[5]),
        .scan_mode    (scan_mode),
        .lane_valid   (lane_lag_valid),
        .lane_index   (lane_lag_index),
        .lane_re      (lane_lag_re),
        .lane_im      (lane_lag_im),
        .solver_free  (solver_free),
        .pass_user    (pass_user),
        .lag_valid    (handoff_lag_valid),
        .lag_index    (handoff_lag_index),
        .lag_re       (handoff_lag_re),
        .lag_im       (handoff_lag_im),
        .solve_start  (handoff_start),
        .solve_user   (handoff_user),
        .handoff_done (handoff_done)
    );

    wire         advance;
    wire         launch;
    wire         chain_valid;
    wire         chain_hop_valid;
    wire [255:0] chain_data;
    wire [12:0]  beat_user;
    wire         beat_last;
    wire [12:0]  csi_tuser;
    wire         response_done = m_axis_csi_tvalid & m_axis_csi_tready & m_axis_csi_tlast;

    srs_readout u_readout (
        .clk             (clk),
        .port_reset      (core_port_copies[1]),
        .logic_reset     (core_logic_copies[6]),
        .csi_req_user    (csi_req_user),
        .csi_req_valid   (csi_req_valid),
        .csi_req_ready   (csi_req_ready),
        .request_pending (request_pending),
        .request_user    (request_user),
        .readout_start   (readout_start),
        .point_received  (point_received),
        .advance         (advance),
        .launch          (launch),
        .beat_fire       (chain_valid & advance),
        .beat_hop_valid  (chain_hop_valid),
        .beat_user       (beat_user),
        .beat_last       (beat_last),
        .response_done   (response_done)
    );

    srs_status_counters u_status (
        .clk               (clk),
        .logic_reset       (core_logic_copies[7]),
        .pass_complete     (pass_complete),
        .packet_drop       (packet_drop),
        .response_complete (response_done),
        .cmacs             (lane_cmacs),
        .status_image      (status_core)
    );

    // ========================================================================
    // CSI stream output
    // ========================================================================
    srs_skid #(
        .WIDTH (270)
    ) u_csi_skid (
        .clk        (clk),
        .port_reset (core_port_copies[2]),
        .scan_mode  (scan_mode),
        .in_valid   (chain_valid),
        .in_data    ({beat_last, beat_user, chain_data}),
        .in_ready   (advance),
        .out_valid  (m_axis_csi_tvalid),
        .out_data   ({m_axis_csi_tlast, csi_tuser, m_axis_csi_tdata}),
        .out_ready  (m_axis_csi_tready)
    );

    assign m_axis_csi_tuser = {3'd0, csi_tuser};

    // ========================================================================
    // Strip slices and partitions
    // ========================================================================
    // Command bus: pulses {csi_start, flt_valid, ctl_start}, fields
    // {age_slope, csi_user, flt_tap, flt_index, ctl_hop, ctl_user, ctl_half}
    wire [2:0]  command_pulse = {csi_start, flt_valid, ctl_start};
    wire [55:0] command_field = {settings_applied[22:15], csi_user, flt_tap, flt_index, ctl_hop, ctl_user, ctl_half};

    // Beats enter at lane 1, nearest the middle of the input pins, and spread
    // west to lane 0 and east through the centre to lanes 2 and 3
    wire [8:0] steer_info = {steer_half, steer_rb, steer_lane};

    wire         beat1_valid;
    wire [8:0]   beat1_info;
    wire [255:0] beat1_data;
    wire         beatc_valid;
    wire [8:0]   beatc_info;
    wire [255:0] beatc_data;
    wire         beat2_valid;
    wire [8:0]   beat2_info;
    wire [255:0] beat2_data;

    wire [2:0]   command1_pulse;
    wire [55:0]  command1_field;
    wire [2:0]   command2_pulse;
    wire [55:0]  command2_field;

    wire         chain0_valid;
    wire [7:0]   chain0_select;
    wire [1:0]   chain0_lane;
    wire         chain0_hop_valid;
    wire [255:0] chain0_data;
    wire         chain1_valid;
    wire [7:0]   chain1_select;
    wire [1:0]   chain1_lane;
    wire         chain1_hop_valid;
    wire [255:0] chain1_data;
    wire         chainc_valid;
    wire [7:0]   chainc_select;
    wire [1:0]   chainc_lane;
    wire         chainc_hop_valid;
    wire [255:0] chainc_data;
    wire         chain2_valid;
    wire [7:0]   chain2_select;
    wire [1:0]   chain2_lane;
    wire         chain2_hop_valid;
    wire [255:0] chain2_data;

    wire [43:0]  lag0_re;
    wire [43:0]  lag0_im;
    wire [43:0]  lag1_re;
    wire [43:0]  lag1_im;
    wire [43:0]  lag2_re;
    wire [43:0]  lag2_im;
    wire [43:0]  lag3_re;
    wire [43:0]  lag3_im;

    assign lane_lag_re = {lag3_re, lag2_re, lag1_re, lag0_re};
    assign lane_lag_im = {lag3_im, lag2_im, lag1_im, lag0_im};

    // lane 0
    wire          lane0_rst_n;
    wire          lane0_est_valid;
    wire          lane0_est_half;
    wire [5:0]    lane0_est_rb;
    wire [255:0]  lane0_est_data;
    wire          lane0_flt_valid;
    wire [4:0]    lane0_flt_index;
    wire [31:0]   lane0_flt_tap;
    wire          lane0_ctl_start;
    wire          lane0_ctl_half;
    wire [3:0]    lane0_ctl_user;
    wire [1:0]    lane0_ctl_hop;
    wire          lane0_ctl_busy;
    wire          lane0_ctl_done;
    wire          lane0_ctl_half_free;
    wire [1:0]    lane0_ctl_cmacs;
    wire          lane0_lag_valid;
    wire [2:0]    lane0_lag_index;
    wire [43:0]   lane0_lag_re;
    wire [43:0]   lane0_lag_im;
    wire          lane0_csi_start;
    wire [3:0]    lane0_csi_user;
    wire          lane0_csi_next;
    wire          lane0_csi_valid;
    wire          lane0_csi_hop_valid;
    wire [255:0]  lane0_csi_data;
    wire          lane0_csi_done;
    wire [7:0]    lane0_cfg_age_slope;

    srs_strip_lane #(
        .LANE (0),
        .NEAR (0)
    ) u_strip0 (
        .clk                   (clk),
        .logic_reset           (core_logic_copies[8]),
        .scan_mode             (scan_mode),
        .beat_in_valid         (beat1_valid),
        .beat_in_info          (beat1_info),
        .beat_in_data          (beat1_data),
        .beat_out_valid        (),
        .beat_out_info         (),
        .beat_out_data         (),
        .command_in_pulse      (command1_pulse),
        .command_in_field      (command1_field),
        .command_out_pulse     (),
        .command_out_field     (),
        .chain_in_valid        (1'b0),
        .chain_in_select       (8'd0),
        .chain_in_lane         (2'd0),
        .chain_in_hop_valid    (1'b0),
        .chain_in_data         (256'd0),
        .chain_out_valid       (chain0_valid),
        .chain_out_select      (chain0_select),
        .chain_out_lane        (chain0_lane),
        .chain_out_hop_valid   (chain0_hop_valid),
        .chain_out_data        (chain0_data),
        .advance               (advance),
        .launch                (launch),
        .status_busy           (lane_busy[0]),
        .status_done           (lane_done[0]),
        .status_half_free      (lane_half_free[0]),
        .status_csi_done       (lane_csi_done[0]),
        .status_point_received (point_received[0]),
        .status_cmacs          (lane_cmacs),
        .status_lag_valid      (lane_lag_valid),
        .status_lag_index      (lane_lag_index),
        .status_lag_re         (lag0_re),
        .status_lag_im         (lag0_im),
        .lane_rst_n            (lane0_rst_n),
        .lane_est_valid        (lane0_est_valid),
        .lane_est_half         (lane0_est_half),
        .lane_est_rb           (lane0_est_rb),
        .lane_est_data         (lane0_est_data),
        .lane_flt_valid        (lane0_flt_valid),
        .lane_flt_index        (lane0_flt_index),
        .lane_flt_tap          (lane0_flt_tap),
        .lane_ctl_start        (lane0_ctl_start),
        .lane_ctl_half         (lane0_ctl_half),
        .lane_ctl_user         (lane0_ctl_user),
        .lane_ctl_hop          (lane0_ctl_hop),
        .lane_ctl_busy         (lane0_ctl_busy),
        .lane_ctl_done         (lane0_ctl_done),
        .lane_ctl_half_free    (lane0_ctl_half_free),
        .lane_ctl_cmacs        (lane0_ctl_cmacs),
        .lane_lag_valid        (lane0_lag_valid),
        .lane_lag_index        (lane0_lag_index),
        .lane_lag_re           (lane0_lag_re),
        .lane_lag_im           (lane0_lag_im),
        .lane_csi_start        (lane0_csi_start),
        .lane_csi_user         (lane0_csi_user),
        .lane_csi_next         (lane0_csi_next),
        .lane_csi_valid        (lane0_csi_valid),
        .lane_csi_hop_valid    (lane0_csi_hop_valid),
        .lane_csi_data         (lane0_csi_data),
        .lane_csi_done         (lane0_csi_done),
        .lane_cfg_age_slope    (lane0_cfg_age_slope)
    );

    srs_lane u_lane0 (
        .clk           (clk),
        .rst_n         (lane0_rst_n),
        .est_valid     (lane0_est_valid),
        .est_half      (lane0_est_half),
        .est_rb        (lane0_est_rb),
        .est_data      (lane0_est_data),
        .flt_valid     (lane0_flt_valid),
        .flt_index     (lane0_flt_index),
        .flt_tap       (lane0_flt_tap),
        .ctl_start     (lane0_ctl_start),
        .ctl_half      (lane0_ctl_half),
        .ctl_user      (lane0_ctl_user),
        .ctl_hop       (lane0_ctl_hop),
        .ctl_busy      (lane0_ctl_busy),
        .ctl_done      (lane0_ctl_done),
        .ctl_half_free (lane0_ctl_half_free),
        .ctl_cmacs     (lane0_ctl_cmacs),
        .lag_valid     (lane0_lag_valid),
        .lag_index     (lane0_lag_index),
        .lag_re        (lane0_lag_re),
        .lag_im        (lane0_lag_im),
        .csi_start     (lane0_csi_start),
        .csi_user      (lane0_csi_user),
        .csi_next      (lane0_csi_next),
        .csi_valid     (lane0_csi_valid),
        .csi_hop_valid (lane0_csi_hop_valid),
        .csi_data      (lane0_csi_data),
        .csi_done      (lane0_csi_done),
        .cfg_age_slope (lane0_cfg_age_slope),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[15:0]),
        .scan_out      (scan_out[15:0])
    );

    // lane 1
    wire          lane1_rst_n;
    wire          lane1_est_valid;
    wire          lane1_est_half;
    wire [5:0]    lane1_est_rb;
    wire [255:0]  lane1_est_data;
    wire          lane1_flt_valid;
    wire [4:0]    lane1_flt_index;
    wire [31:0]   lane1_flt_tap;
    wire          lane1_ctl_start;
    wire          lane1_ctl_half;
    wire [3:0]    lane1_ctl_user;
    wire [1:0]    lane1_ctl_hop;
    wire          lane1_ctl_busy;
    wire          lane1_ctl_done;
    wire          lane1_ctl_half_free;
    wire [1:0]    lane1_ctl_cmacs;
    wire          lane1_lag_valid;
    wire [2:0]    lane1_lag_index;
    wire [43:0]   lane1_lag_re;
    wire [43:0]   lane1_lag_im;
    wire          lane1_csi_start;
    wire [3:0]    lane1_csi_user;
    wire          lane1_csi_next;
    wire          lane1_csi_valid;
    wire          lane1_csi_hop_valid;
    wire [255:0]  lane1_csi_data;
    wire          lane1_csi_done;
    wire [7:0]    lane1_cfg_age_slope;

    srs_strip_lane #(
        .LANE (1),
        .NEAR (1)
    ) u_strip1 (
        .clk                   (clk),
        .logic_reset           (core_logic_copies[9]),
        .scan_mode             (scan_mode),
        .beat_in_valid         (steer_valid),
        .beat_in_info          (steer_info),
        .beat_in_data          (steer_data),
        .beat_out_valid        (beat1_valid),
        .beat_out_info         (beat1_info),
        .beat_out_data         (beat1_data),
        .command_in_pulse      (command_pulse),
        .command_in_field      (command_field),
        .command_out_pulse     (command1_pulse),
        .command_out_field     (command1_field),
        .chain_in_valid        (chain0_valid),
        .chain_in_select       (chain0_select),
        .chain_in_lane         (chain0_lane),
        .chain_in_hop_valid    (chain0_hop_valid),
        .chain_in_data         (chain0_data),
        .chain_out_valid       (chain1_valid),
        .chain_out_select      (chain1_select),
        .chain_out_lane        (chain1_lane),
        .chain_out_hop_valid   (chain1_hop_valid),
        .chain_out_data        (chain1_data),
        .advance               (advance),
        .launch                (1'b0),
        .status_busy           (lane_busy[1]),
        .status_done           (lane_done[1]),
        .status_half_free      (lane_half_free[1]),
        .status_csi_done       (lane_csi_done[1]),
        .status_point_received (point_received[1]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (lag1_re),
        .status_lag_im         (lag1_im),
        .lane_rst_n            (lane1_rst_n),
        .lane_est_valid        (lane1_est_valid),
        .lane_est_half         (lane1_est_half),
        .lane_est_rb           (lane1_est_rb),
        .lane_est_data         (lane1_est_data),
        .lane_flt_valid        (lane1_flt_valid),
        .lane_flt_index        (lane1_flt_index),
        .lane_flt_tap          (lane1_flt_tap),
        .lane_ctl_start        (lane1_ctl_start),
        .lane_ctl_half         (lane1_ctl_half),
        .lane_ctl_user         (lane1_ctl_user),
        .lane_ctl_hop          (lane1_ctl_hop),
        .lane_ctl_busy         (lane1_ctl_busy),
        .lane_ctl_done         (lane1_ctl_done),
        .lane_ctl_half_free    (lane1_ctl_half_free),
        .lane_ctl_cmacs        (lane1_ctl_cmacs),
        .lane_lag_valid        (lane1_lag_valid),
        .lane_lag_index        (lane1_lag_index),
        .lane_lag_re           (lane1_lag_re),
        .lane_lag_im           (lane1_lag_im),
        .lane_csi_start        (lane1_csi_start),
        .lane_csi_user         (lane1_csi_user),
        .lane_csi_next         (lane1_csi_next),
        .lane_csi_valid        (lane1_csi_valid),
        .lane_csi_hop_valid    (lane1_csi_hop_valid),
        .lane_csi_data         (lane1_csi_data),
        .lane_csi_done         (lane1_csi_done),
        .lane_cfg_age_slope    (lane1_cfg_age_slope)
    );

    srs_lane u_lane1 (
        .clk           (clk),
        .rst_n         (lane1_rst_n),
        .est_valid     (lane1_est_valid),
        .est_half      (lane1_est_half),
        .est_rb        (lane1_est_rb),
        .est_data      (lane1_est_data),
        .flt_valid     (lane1_flt_valid),
        .flt_index     (lane1_flt_index),
        .flt_tap       (lane1_flt_tap),
        .ctl_start     (lane1_ctl_start),
        .ctl_half      (lane1_ctl_half),
        .ctl_user      (lane1_ctl_user),
        .ctl_hop       (lane1_ctl_hop),
        .ctl_busy      (lane1_ctl_busy),
        .ctl_done      (lane1_ctl_done),
        .ctl_half_free (lane1_ctl_half_free),
        .ctl_cmacs     (lane1_ctl_cmacs),
        .lag_valid     (lane1_lag_valid),
        .lag_index     (lane1_lag_index),
        .lag_re        (lane1_lag_re),
        .lag_im        (lane1_lag_im),
        .csi_start     (lane1_csi_start),
        .csi_user      (lane1_csi_user),
        .csi_next      (lane1_csi_next),
        .csi_valid     (lane1_csi_valid),
        .csi_hop_valid (lane1_csi_hop_valid),
        .csi_data      (lane1_csi_data),
        .csi_done      (lane1_csi_done),
        .cfg_age_slope (lane1_cfg_age_slope),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[31:16]),
        .scan_out      (scan_out[31:16])
    );

    // lane 2
    wire          lane2_rst_n;
    wire          lane2_est_valid;
    wire          lane2_est_half;
    wire [5:0]    lane2_est_rb;
    wire [255:0]  lane2_est_data;
    wire          lane2_flt_valid;
    wire [4:0]    lane2_flt_index;
    wire [31:0]   lane2_flt_tap;
    wire          lane2_ctl_start;
    wire          lane2_ctl_half;
    wire [3:0]    lane2_ctl_user;
    wire [1:0]    lane2_ctl_hop;
    wire          lane2_ctl_busy;
    wire          lane2_ctl_done;
    wire          lane2_ctl_half_free;
    wire [1:0]    lane2_ctl_cmacs;
    wire          lane2_lag_valid;
    wire [2:0]    lane2_lag_index;
    wire [43:0]   lane2_lag_re;
    wire [43:0]   lane2_lag_im;
    wire          lane2_csi_start;
    wire [3:0]    lane2_csi_user;
    wire          lane2_csi_next;
    wire          lane2_csi_valid;
    wire          lane2_csi_hop_valid;
    wire [255:0]  lane2_csi_data;
    wire          lane2_csi_done;
    wire [7:0]    lane2_cfg_age_slope;

    srs_strip_lane #(
        .LANE (2),
        .NEAR (1)
    ) u_strip2 (
        .clk                   (clk),
        .logic_reset           (core_logic_copies[10]),
        .scan_mode             (scan_mode),
        .beat_in_valid         (beatc_valid),
        .beat_in_info          (beatc_info),
        .beat_in_data          (beatc_data),
        .beat_out_valid        (beat2_valid),
        .beat_out_info         (beat2_info),
        .beat_out_data         (beat2_data),
        .command_in_pulse      (command_pulse),
        .command_in_field      (command_field),
        .command_out_pulse     (command2_pulse),
        .command_out_field     (command2_field),
        .chain_in_valid        (chainc_valid),
        .chain_in_select       (chainc_select),
        .chain_in_lane         (chainc_lane),
        .chain_in_hop_valid    (chainc_hop_valid),
        .chain_in_data         (chainc_data),
        .chain_out_valid       (chain2_valid),
        .chain_out_select      (chain2_select),
        .chain_out_lane        (chain2_lane),
        .chain_out_hop_valid   (chain2_hop_valid),
        .chain_out_data        (chain2_data),
        .advance               (advance),
        .launch                (1'b0),
        .status_busy           (lane_busy[2]),
        .status_done           (lane_done[2]),
        .status_half_free      (lane_half_free[2]),
        .status_csi_done       (lane_csi_done[2]),
        .status_point_received (point_received[2]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (lag2_re),
        .status_lag_im         (lag2_im),
        .lane_rst_n            (lane2_rst_n),
        .lane_est_valid        (lane2_est_valid),
        .lane_est_half         (lane2_est_half),
        .lane_est_rb           (lane2_est_rb),
        .lane_est_data         (lane2_est_data),
        .lane_flt_valid        (lane2_flt_valid),
        .lane_flt_index        (lane2_flt_index),
        .lane_flt_tap          (lane2_flt_tap),
        .lane_ctl_start        (lane2_ctl_start),
        .lane_ctl_half         (lane2_ctl_half),
        .lane_ctl_user         (lane2_ctl_user),
        .lane_ctl_hop          (lane2_ctl_hop),
        .lane_ctl_busy         (lane2_ctl_busy),
        .lane_ctl_done         (lane2_ctl_done),
        .lane_ctl_half_free    (lane2_ctl_half_free),
        .lane_ctl_cmacs        (lane2_ctl_cmacs),
        .lane_lag_valid        (lane2_lag_valid),
        .lane_lag_index        (lane2_lag_index),
        .lane_lag_re           (lane2_lag_re),
        .lane_lag_im           (lane2_lag_im),
        .lane_csi_start        (lane2_csi_start),
        .lane_csi_user         (lane2_csi_user),
        .lane_csi_next         (lane2_csi_next),
        .lane_csi_valid        (lane2_csi_valid),
        .lane_csi_hop_valid    (lane2_csi_hop_valid),
        .lane_csi_data         (lane2_csi_data),
        .lane_csi_done         (lane2_csi_done),
        .lane_cfg_age_slope    (lane2_cfg_age_slope)
    );

    srs_lane u_lane2 (
        .clk           (clk),
        .rst_n         (lane2_rst_n),
        .est_valid     (lane2_est_valid),
        .est_half      (lane2_est_half),
        .est_rb        (lane2_est_rb),
        .est_data      (lane2_est_data),
        .flt_valid     (lane2_flt_valid),
        .flt_index     (lane2_flt_index),
        .flt_tap       (lane2_flt_tap),
        .ctl_start     (lane2_ctl_start),
        .ctl_half      (lane2_ctl_half),
        .ctl_user      (lane2_ctl_user),
        .ctl_hop       (lane2_ctl_hop),
        .ctl_busy      (lane2_ctl_busy),
        .ctl_done      (lane2_ctl_done),
        .ctl_half_free (lane2_ctl_half_free),
        .ctl_cmacs     (lane2_ctl_cmacs),
        .lag_valid     (lane2_lag_valid),
        .lag_index     (lane2_lag_index),
        .lag_re        (lane2_lag_re),
        .lag_im        (lane2_lag_im),
        .csi_start     (lane2_csi_start),
        .csi_user      (lane2_csi_user),
        .csi_next      (lane2_csi_next),
        .csi_valid     (lane2_csi_valid),
        .csi_hop_valid (lane2_csi_hop_valid),
        .csi_data      (lane2_csi_data),
        .csi_done      (lane2_csi_done),
        .cfg_age_slope (lane2_cfg_age_slope),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[47:32]),
        .scan_out      (scan_out[47:32])
    );

    // lane 3
    wire          lane3_rst_n;
    wire          lane3_est_valid;
    wire          lane3_est_half;
    wire [5:0]    lane3_est_rb;
    wire [255:0]  lane3_est_data;
    wire          lane3_flt_valid;
    wire [4:0]    lane3_flt_index;
    wire [31:0]   lane3_flt_tap;
    wire          lane3_ctl_start;
    wire          lane3_ctl_half;
    wire [3:0]    lane3_ctl_user;
    wire [1:0]    lane3_ctl_hop;
    wire          lane3_ctl_busy;
    wire          lane3_ctl_done;
    wire          lane3_ctl_half_free;
    wire [1:0]    lane3_ctl_cmacs;
    wire          lane3_lag_valid;
    wire [2:0]    lane3_lag_index;
    wire [43:0]   lane3_lag_re;
    wire [43:0]   lane3_lag_im;
    wire          lane3_csi_start;
    wire [3:0]    lane3_csi_user;
    wire          lane3_csi_next;
    wire          lane3_csi_valid;
    wire          lane3_csi_hop_valid;
    wire [255:0]  lane3_csi_data;
    wire          lane3_csi_done;
    wire [7:0]    lane3_cfg_age_slope;

    srs_strip_lane #(
        .LANE (3),
        .NEAR (0)
    ) u_strip3 (
        .clk                   (clk),
        .logic_reset           (core_logic_copies[11]),
        .scan_mode             (scan_mode),
        .beat_in_valid         (beat2_valid),
        .beat_in_info          (beat2_info),
        .beat_in_data          (beat2_data),
        .beat_out_valid        (),
        .beat_out_info         (),
        .beat_out_data         (),
        .command_in_pulse      (command2_pulse),
        .command_in_field      (command2_field),
        .command_out_pulse     (),
        .command_out_field     (),
        .chain_in_valid        (chain2_valid),
        .chain_in_select       (chain2_select),
        .chain_in_lane         (chain2_lane),
        .chain_in_hop_valid    (chain2_hop_valid),
        .chain_in_data         (chain2_data),
        .chain_out_valid       (chain_valid),
        .chain_out_select      (),
        .chain_out_lane        (),
        .chain_out_hop_valid   (chain_hop_valid),
        .chain_out_data        (chain_data),
        .advance               (advance),
        .launch                (1'b0),
        .status_busy           (lane_busy[3]),
        .status_done           (lane_done[3]),
        .status_half_free      (lane_half_free[3]),
        .status_csi_done       (lane_csi_done[3]),
        .status_point_received (point_received[3]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (lag3_re),
        .status_lag_im         (lag3_im),
        .lane_rst_n            (lane3_rst_n),
        .lane_est_valid        (lane3_est_valid),
        .lane_est_half         (lane3_est_half),
        .lane_est_rb           (lane3_est_rb),
        .lane_est_data         (lane3_est_data),
        .lane_flt_valid        (lane3_flt_valid),
        .lane_flt_index        (lane3_flt_index),
        .lane_flt_tap          (lane3_flt_tap),
        .lane_ctl_start        (lane3_ctl_start),
        .lane_ctl_half         (lane3_ctl_half),
        .lane_ctl_user         (lane3_ctl_user),
        .lane_ctl_hop          (lane3_ctl_hop),
        .lane_ctl_busy         (lane3_ctl_busy),
        .lane_ctl_done         (lane3_ctl_done),
        .lane_ctl_half_free    (lane3_ctl_half_free),
        .lane_ctl_cmacs        (lane3_ctl_cmacs),
        .lane_lag_valid        (lane3_lag_valid),
        .lane_lag_index        (lane3_lag_index),
        .lane_lag_re           (lane3_lag_re),
        .lane_lag_im           (lane3_lag_im),
        .lane_csi_start        (lane3_csi_start),
        .lane_csi_user         (lane3_csi_user),
        .lane_csi_next         (lane3_csi_next),
        .lane_csi_valid        (lane3_csi_valid),
        .lane_csi_hop_valid    (lane3_csi_hop_valid),
        .lane_csi_data         (lane3_csi_data),
        .lane_csi_done         (lane3_csi_done),
        .lane_cfg_age_slope    (lane3_cfg_age_slope)
    );

    srs_lane u_lane3 (
        .clk           (clk),
        .rst_n         (lane3_rst_n),
        .est_valid     (lane3_est_valid),
        .est_half      (lane3_est_half),
        .est_rb        (lane3_est_rb),
        .est_data      (lane3_est_data),
        .flt_valid     (lane3_flt_valid),
        .flt_index     (lane3_flt_index),
        .flt_tap       (lane3_flt_tap),
        .ctl_start     (lane3_ctl_start),
        .ctl_half      (lane3_ctl_half),
        .ctl_user      (lane3_ctl_user),
        .ctl_hop       (lane3_ctl_hop),
        .ctl_busy      (lane3_ctl_busy),
        .ctl_done      (lane3_ctl_done),
        .ctl_half_free (lane3_ctl_half_free),
        .ctl_cmacs     (lane3_ctl_cmacs),
        .lag_valid     (lane3_lag_valid),
        .lag_index     (lane3_lag_index),
        .lag_re        (lane3_lag_re),
        .lag_im        (lane3_lag_im),
        .csi_start     (lane3_csi_start),
        .csi_user      (lane3_csi_user),
        .csi_next      (lane3_csi_next),
        .csi_valid     (lane3_csi_valid),
        .csi_hop_valid (lane3_csi_hop_valid),
        .csi_data      (lane3_csi_data),
        .csi_done      (lane3_csi_done),
        .cfg_age_slope (lane3_cfg_age_slope),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[63:48]),
        .scan_out      (scan_out[63:48])
    );

    // solver
    wire        solver_rst_n;
    wire        solver_lag_valid;
    wire [2:0]  solver_lag_index;
    wire [43:0] solver_lag_re;
    wire [43:0] solver_lag_im;
    wire        solver_ctl_start;
    wire [3:0]  solver_ctl_user;
    wire        solver_ctl_busy;
    wire        solver_ctl_done;
    wire        solver_flt_valid;
    wire [4:0]  solver_flt_index;
    wire [31:0] solver_flt_tap;
    wire [4:0]  solver_cfg_lag_shift;
    wire [1:0]  solver_cfg_avg_shift;
    wire [7:0]  solver_cfg_threshold;

    srs_strip_centre u_strip_centre (
        .clk                  (clk),
        .logic_reset          (core_logic_copies[12]),
        .scan_mode            (scan_mode),
        .beat_in_valid        (beat1_valid),
        .beat_in_info         (beat1_info),
        .beat_in_data         (beat1_data),
        .beat_out_valid       (beatc_valid),
        .beat_out_info        (beatc_info),
        .beat_out_data        (beatc_data),
        .chain_in_valid       (chain1_valid),
        .chain_in_select      (chain1_select),
        .chain_in_lane        (chain1_lane),
        .chain_in_hop_valid   (chain1_hop_valid),
        .chain_in_data        (chain1_data),
        .chain_out_valid      (chainc_valid),
        .chain_out_select     (chainc_select),
        .chain_out_lane       (chainc_lane),
        .chain_out_hop_valid  (chainc_hop_valid),
        .chain_out_data       (chainc_data),
        .advance              (advance),
        .lag_valid            (handoff_lag_valid),
        .lag_index            (handoff_lag_index),
        .lag_re               (handoff_lag_re),
        .lag_im               (handoff_lag_im),
        .solve_start          (handoff_start),
        .solve_user           (handoff_user),
        .settings             (settings_applied[14:0]),
        .status_busy          (solver_busy),
        .status_done          (solver_done),
        .status_tap_valid     (tap_valid),
        .status_tap_index     (tap_index),
        .status_tap           (tap_value),
        .solver_rst_n         (solver_rst_n),
        .solver_lag_valid     (solver_lag_valid),
        .solver_lag_index     (solver_lag_index),
        .solver_lag_re        (solver_lag_re),
        .solver_lag_im        (solver_lag_im),
        .solver_ctl_start     (solver_ctl_start),
        .solver_ctl_user      (solver_ctl_user),
        .solver_ctl_busy      (solver_ctl_busy),
        .solver_ctl_done      (solver_ctl_done),
        .solver_flt_valid     (solver_flt_valid),
        .solver_flt_index     (solver_flt_index),
        .solver_flt_tap       (solver_flt_tap),
        .solver_cfg_lag_shift (solver_cfg_lag_shift),
        .solver_cfg_avg_shift (solver_cfg_avg_shift),
        .solver_cfg_threshold (solver_cfg_threshold)
    );

    srs_solver u_solver (
        .clk           (clk),
        .rst_n         (solver_rst_n),
        .lag_valid     (solver_lag_valid),
        .lag_index     (solver_lag_index),
        .lag_re        (solver_lag_re),
        .lag_im        (solver_lag_im),
        .ctl_start     (solver_ctl_start),
        .ctl_user      (solver_ctl_user),
        .ctl_busy      (solver_ctl_busy),
        .ctl_done      (solver_ctl_done),
        .flt_valid     (solver_flt_valid),
        .flt_index     (solver_flt_index),
        .flt_tap       (solver_flt_tap),
        .cfg_lag_shift (solver_cfg_lag_shift),
        .cfg_avg_shift (solver_cfg_avg_shift),
        .cfg_threshold (solver_cfg_threshold),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in[71:64]),
        .scan_out      (scan_out[71:64])
    );

    // ========================================================================
    // Tied outputs
    // ========================================================================
    // The top's own chains (clk on bits 85:72, hclk on 87:86) are stitched
    // after synthesis
    assign scan_out[87:72] = 16'd0;
    assign ahb_hresp       = 1'b0;

endmodule
