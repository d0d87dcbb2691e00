// ============================================================================
// srs_readout_launch_check.v : readout launch against its availability mutant
// ============================================================================
module srs_readout_launch_check #(
    parameter LOCKSTEP  = 1,
    parameter RESET_MIN = 8
) (
    input wire         clk,
    input wire         rst_n,
    input wire [3:0]   csi_req_user,
    input wire         csi_req_valid,
    input wire         m_axis_csi_tready,
    input wire         pass_write,
    input wire         pass_write_alone,
    input wire [7:0]   pass_address,
    input wire [3:0]   age_valid,
    input wire [31:0]  age_values,
    input wire         packet_open,
    input wire         packet_half,
    input wire         packet_drop,
    input wire         drop_half,
    input wire         hop_ready,
    input wire         hop_half,
    input wire [3:0]   hop_user,
    input wire [1:0]   hop_index,
    input wire [3:0]   lane_busy,
    input wire [3:0]   lane_done,
    input wire [3:0]   lane_half_free,
    input wire         solver_busy,
    input wire         solver_done,
    input wire         solve_started,
    input wire         handoff_done,
    input wire         table_staged,
    input wire         commit_done,
    input wire         fetch_done,
    input wire         settings_valid,
    input wire         settings_loaded,
    input wire [22:0]  settings_image
);

    // ========================================================================
    // Core reset
    // ========================================================================
    wire       core_port_reset;
    wire       core_logic_reset;
    wire [0:0] port_copy;
    wire [0:0] logic_copy;

    srs_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_async (rst_n),
        .scan_mode   (1'b0),
        .port_reset  (core_port_reset),
        .logic_reset (core_logic_reset)
    );

    srs_reset_tree #(
        .COPIES (1)
    ) u_logic_copy (
        .clk    (clk),
        .reset  (core_logic_reset),
        .copies (logic_copy)
    );

    srs_reset_tree #(
        .COPIES (1)
    ) u_port_copy (
        .clk    (clk),
        .reset  (core_port_reset),
        .copies (port_copy)
    );

    wire logic_reset = logic_copy[0];
    wire port_reset  = port_copy[0];

    // ========================================================================
    // Scheduler, with the inputs that the readout does not drive left free
    // ========================================================================
    wire [3:0]  lane_csi_done;
    wire [3:0]  point_received;
    wire        original_pending;
    wire [3:0]  original_user;
    wire        readout_start;
    wire        ctl_start;
    wire        csi_start;
    wire [3:0]  csi_user;
    wire [22:0] settings_applied;

    srs_scheduler u_scheduler (
        .clk              (clk),
        .logic_reset      (logic_reset),
        .half_available   (),
        .half_next        (),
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
        .request_pending  (original_pending),
        .request_user     (original_user),
        .readout_start    (readout_start),
        .solver_busy      (solver_busy),
        .solver_done      (solver_done),
        .solve_started    (solve_started),
        .handoff_done     (handoff_done),
        .solver_free      (),
        .pass_user        (),
        .table_staged     (table_staged),
        .commit_done      (commit_done),
        .fetch_done       (fetch_done),
        .commit_allowed   (),
        .commit_user      (),
        .fetch_wanted     (),
        .fetch_user       (),
        .settings_valid   (settings_valid),
        .settings_loaded  (settings_loaded),
        .settings_image   (settings_image),
        .settings_applied (settings_applied),
        .pass_complete    (),
        .ctl_start        (ctl_start),
        .ctl_half         (),
        .ctl_user         (),
        .ctl_hop          (),
        .csi_start        (csi_start),
        .csi_user         (csi_user)
    );

    // ========================================================================
    // Readout, original and mutant
    // ========================================================================
    wire         advance;
    wire         launch;
    wire         original_req_ready;
    wire [12:0]  original_beat_user;
    wire         original_beat_last;
    wire         mutant_req_ready;
    wire         mutant_pending;
    wire [3:0]   mutant_user;
    wire [12:0]  mutant_beat_user;
    wire         mutant_beat_last;
    wire         mutant_launch;
    wire         csi_valid_out;
    wire         csi_last_out;
    wire         response_done = csi_valid_out & m_axis_csi_tready & csi_last_out;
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
    wire         chain3_valid;
    wire [7:0]   chain3_select;
    wire [1:0]   chain3_lane;
    wire         chain3_hop_valid;
    wire [255:0] chain3_data;

    srs_readout u_original (
        .clk             (clk),
        .port_reset      (port_reset),
        .logic_reset     (logic_reset),
        .csi_req_user    (csi_req_user),
        .csi_req_valid   (csi_req_valid),
        .csi_req_ready   (original_req_ready),
        .request_pending (original_pending),
        .request_user    (original_user),
        .readout_start   (readout_start),
        .point_received  (point_received),
        .advance         (advance),
        .launch          (launch),
        .beat_fire       (chain3_valid & advance),
        .beat_hop_valid  (chain3_hop_valid),
        .beat_user       (original_beat_user),
        .beat_last       (original_beat_last),
        .response_done   (response_done)
    );

    srs_readout_mutant u_mutant (
        .clk             (clk),
        .port_reset      (port_reset),
        .logic_reset     (logic_reset),
        .csi_req_user    (csi_req_user),
        .csi_req_valid   (csi_req_valid),
        .csi_req_ready   (mutant_req_ready),
        .request_pending (mutant_pending),
        .request_user    (mutant_user),
        .readout_start   (readout_start),
        .point_received  (point_received),
        .advance         (advance),
        .launch          (mutant_launch),
        .beat_fire       (chain3_valid & advance),
        .beat_hop_valid  (chain3_hop_valid),
        .beat_user       (mutant_beat_user),
        .beat_last       (mutant_beat_last),
        .response_done   (response_done)
    );

    srs_skid #(
        .WIDTH (1)
    ) u_csi_skid (
        .clk        (clk),
        .port_reset (port_reset),
        .scan_mode  (1'b0),
        .in_valid   (chain3_valid),
        .in_data    (original_beat_last),
        .in_ready   (advance),
        .out_valid  (csi_valid_out),
        .out_data   (csi_last_out),
        .out_ready  (m_axis_csi_tready)
    );

    // ========================================================================
    // Strip slices and merge chain
    // ========================================================================
    wire [2:0]  command_pulse = {csi_start, 1'b0, ctl_start};
    wire [55:0] command_field = {settings_applied[22:15], csi_user, 44'd0};
    wire [2:0]  command1_pulse;
    wire [55:0] command1_field;
    wire [2:0]  command2_pulse;
    wire [55:0] command2_field;
    wire         lane0_rst_n;
    wire         lane0_csi_start;
    wire [3:0]   lane0_csi_user;
    wire         lane0_csi_next;
    wire         lane0_csi_valid;
    wire         lane0_csi_hop_valid;
    wire [255:0] lane0_csi_data;
    wire         lane0_csi_done;
    wire [7:0]   lane0_age_slope;
    wire [1:0]   lane0_unit_reset;
    wire         lane0_read_request;
    wire [7:0]   lane0_read_address;
    wire [1:0]   lane0_read_slot;
    wire         lane0_read_grant;
    wire         lane0_point_loaded;
    wire [255:0] lane0_point_data;
    wire         lane1_rst_n;
    wire         lane1_csi_start;
    wire [3:0]   lane1_csi_user;
    wire         lane1_csi_next;
    wire         lane1_csi_valid;
    wire         lane1_csi_hop_valid;
    wire [255:0] lane1_csi_data;
    wire         lane1_csi_done;
    wire [7:0]   lane1_age_slope;
    wire [1:0]   lane1_unit_reset;
    wire         lane1_read_request;
    wire [7:0]   lane1_read_address;
    wire [1:0]   lane1_read_slot;
    wire         lane1_read_grant;
    wire         lane1_point_loaded;
    wire [255:0] lane1_point_data;
    wire         lane2_rst_n;
    wire         lane2_csi_start;
    wire [3:0]   lane2_csi_user;
    wire         lane2_csi_next;
    wire         lane2_csi_valid;
    wire         lane2_csi_hop_valid;
    wire [255:0] lane2_csi_data;
    wire         lane2_csi_done;
    wire [7:0]   lane2_age_slope;
    wire [1:0]   lane2_unit_reset;
    wire         lane2_read_request;
    wire [7:0]   lane2_read_address;
    wire [1:0]   lane2_read_slot;
    wire         lane2_read_grant;
    wire         lane2_point_loaded;
    wire [255:0] lane2_point_data;
    wire         lane3_rst_n;
    wire         lane3_csi_start;
    wire [3:0]   lane3_csi_user;
    wire         lane3_csi_next;
    wire         lane3_csi_valid;
    wire         lane3_csi_hop_valid;
    wire [255:0] lane3_csi_data;
    wire         lane3_csi_done;
    wire [7:0]   lane3_age_slope;
    wire [1:0]   lane3_unit_reset;
    wire         lane3_read_request;
    wire [7:0]   lane3_read_address;
    wire [1:0]   lane3_read_slot;
    wire         lane3_read_grant;
    wire         lane3_point_loaded;
    wire [255:0] lane3_point_data;

    srs_strip_lane #(
        .LANE (0),
        .NEAR (0)
    ) u_strip0 (
        .clk                   (clk),
        .logic_reset           (logic_reset),
        .scan_mode             (1'b0),
        .beat_in_valid         (1'b0),
        .beat_in_info          (9'd0),
        .beat_in_data          (256'd0),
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
        .status_busy           (),
        .status_done           (),
        .status_half_free      (),
        .status_csi_done       (lane_csi_done[0]),
        .status_point_received (point_received[0]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (),
        .status_lag_im         (),
        .lane_rst_n            (lane0_rst_n),
        .lane_est_valid        (),
        .lane_est_half         (),
        .lane_est_rb           (),
        .lane_est_data         (),
        .lane_flt_valid        (),
        .lane_flt_index        (),
        .lane_flt_tap          (),
        .lane_ctl_start        (),
        .lane_ctl_half         (),
        .lane_ctl_user         (),
        .lane_ctl_hop          (),
        .lane_ctl_busy         (1'b0),
        .lane_ctl_done         (1'b0),
        .lane_ctl_half_free    (1'b0),
        .lane_ctl_cmacs        (2'd1),
        .lane_lag_valid        (1'b0),
        .lane_lag_index        (3'd0),
        .lane_lag_re           (44'd0),
        .lane_lag_im           (44'd0),
        .lane_csi_start        (lane0_csi_start),
        .lane_csi_user         (lane0_csi_user),
        .lane_csi_next         (lane0_csi_next),
        .lane_csi_valid        (lane0_csi_valid),
        .lane_csi_hop_valid    (lane0_csi_hop_valid),
        .lane_csi_data         (lane0_csi_data),
        .lane_csi_done         (lane0_csi_done),
        .lane_cfg_age_slope    (lane0_age_slope)
    );

    srs_strip_lane #(
        .LANE (1),
        .NEAR (1)
    ) u_strip1 (
        .clk                   (clk),
        .logic_reset           (logic_reset),
        .scan_mode             (1'b0),
        .beat_in_valid         (1'b0),
        .beat_in_info          (9'd0),
        .beat_in_data          (256'd0),
        .beat_out_valid        (),
        .beat_out_info         (),
        .beat_out_data         (),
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
        .status_busy           (),
        .status_done           (),
        .status_half_free      (),
        .status_csi_done       (lane_csi_done[1]),
        .status_point_received (point_received[1]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (),
        .status_lag_im         (),
        .lane_rst_n            (lane1_rst_n),
        .lane_est_valid        (),
        .lane_est_half         (),
        .lane_est_rb           (),
        .lane_est_data         (),
        .lane_flt_valid        (),
        .lane_flt_index        (),
        .lane_flt_tap          (),
        .lane_ctl_start        (),
        .lane_ctl_half         (),
        .lane_ctl_user         (),
        .lane_ctl_hop          (),
        .lane_ctl_busy         (1'b0),
        .lane_ctl_done         (1'b0),
        .lane_ctl_half_free    (1'b0),
        .lane_ctl_cmacs        (2'd1),
        .lane_lag_valid        (1'b0),
        .lane_lag_index        (3'd0),
        .lane_lag_re           (44'd0),
        .lane_lag_im           (44'd0),
        .lane_csi_start        (lane1_csi_start),
        .lane_csi_user         (lane1_csi_user),
        .lane_csi_next         (lane1_csi_next),
        .lane_csi_valid        (lane1_csi_valid),
        .lane_csi_hop_valid    (lane1_csi_hop_valid),
        .lane_csi_data         (lane1_csi_data),
        .lane_csi_done         (lane1_csi_done),
        .lane_cfg_age_slope    (lane1_age_slope)
    );

    srs_strip_centre u_strip_centre (
        .clk                  (clk),
        .logic_reset          (logic_reset),
        .scan_mode            (1'b0),
        .beat_in_valid        (1'b0),
        .beat_in_info         (9'd0),
        .beat_in_data         (256'd0),
        .beat_out_valid       (),
        .beat_out_info        (),
        .beat_out_data        (),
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
        .lag_valid            (1'b0),
        .lag_index            (3'd0),
        .lag_re               (44'd0),
        .lag_im               (44'd0),
        .solve_start          (1'b0),
        .solve_user           (4'd0),
        .settings             (15'd0),
        .status_busy          (),
        .status_done          (),
        .status_tap_valid     (),
        .status_tap_index     (),
        .status_tap           (),
        .solver_rst_n         (),
        .solver_lag_valid     (),
        .solver_lag_index     (),
        .solver_lag_re        (),
        .solver_lag_im        (),
        .solver_ctl_start     (),
        .solver_ctl_user      (),
        .solver_ctl_busy      (1'b0),
        .solver_ctl_done      (1'b0),
        .solver_flt_valid     (1'b0),
        .solver_flt_index     (5'd0),
        .solver_flt_tap       (32'd0),
        .solver_cfg_lag_shift (),
        .solver_cfg_avg_shift (),
        .solver_cfg_threshold ()
    );

    srs_strip_lane #(
        .LANE (2),
        .NEAR (1)
    ) u_strip2 (
        .clk                   (clk),
        .logic_reset           (logic_reset),
        .scan_mode             (1'b0),
        .beat_in_valid         (1'b0),
        .beat_in_info          (9'd0),
        .beat_in_data          (256'd0),
        .beat_out_valid        (),
        .beat_out_info         (),
        .beat_out_data         (),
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
        .status_busy           (),
        .status_done           (),
        .status_half_free      (),
        .status_csi_done       (lane_csi_done[2]),
        .status_point_received (point_received[2]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (),
        .status_lag_im         (),
        .lane_rst_n            (lane2_rst_n),
        .lane_est_valid        (),
        .lane_est_half         (),
        .lane_est_rb           (),
        .lane_est_data         (),
        .lane_flt_valid        (),
        .lane_flt_index        (),
        .lane_flt_tap          (),
        .lane_ctl_start        (),
        .lane_ctl_half         (),
        .lane_ctl_user         (),
        .lane_ctl_hop          (),
        .lane_ctl_busy         (1'b0),
        .lane_ctl_done         (1'b0),
        .lane_ctl_half_free    (1'b0),
        .lane_ctl_cmacs        (2'd1),
        .lane_lag_valid        (1'b0),
        .lane_lag_index        (3'd0),
        .lane_lag_re           (44'd0),
        .lane_lag_im           (44'd0),
        .lane_csi_start        (lane2_csi_start),
        .lane_csi_user         (lane2_csi_user),
        .lane_csi_next         (lane2_csi_next),
        .lane_csi_valid        (lane2_csi_valid),
        .lane_csi_hop_valid    (lane2_csi_hop_valid),
        .lane_csi_data         (lane2_csi_data),
        .lane_csi_done         (lane2_csi_done),
        .lane_cfg_age_slope    (lane2_age_slope)
    );

    srs_strip_lane #(
        .LANE (3),
        .NEAR (0)
    ) u_strip3 (
        .clk                   (clk),
        .logic_reset           (logic_reset),
        .scan_mode             (1'b0),
        .beat_in_valid         (1'b0),
        .beat_in_info          (9'd0),
        .beat_in_data          (256'd0),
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
        .chain_out_valid       (chain3_valid),
        .chain_out_select      (chain3_select),
        .chain_out_lane        (chain3_lane),
        .chain_out_hop_valid   (chain3_hop_valid),
        .chain_out_data        (chain3_data),
        .advance               (advance),
        .launch                (1'b0),
        .status_busy           (),
        .status_done           (),
        .status_half_free      (),
        .status_csi_done       (lane_csi_done[3]),
        .status_point_received (point_received[3]),
        .status_cmacs          (),
        .status_lag_valid      (),
        .status_lag_index      (),
        .status_lag_re         (),
        .status_lag_im         (),
        .lane_rst_n            (lane3_rst_n),
        .lane_est_valid        (),
        .lane_est_half         (),
        .lane_est_rb           (),
        .lane_est_data         (),
        .lane_flt_valid        (),
        .lane_flt_index        (),
        .lane_flt_tap          (),
        .lane_ctl_start        (),
        .lane_ctl_half         (),
        .lane_ctl_user         (),
        .lane_ctl_hop          (),
        .lane_ctl_busy         (1'b0),
        .lane_ctl_done         (1'b0),
        .lane_ctl_half_free    (1'b0),
        .lane_ctl_cmacs        (2'd1),
        .lane_lag_valid        (1'b0),
        .lane_lag_index        (3'd0),
        .lane_lag_re           (44'd0),
        .lane_lag_im           (44'd0),
        .lane_csi_start        (lane3_csi_start),
        .lane_csi_user         (lane3_csi_user),
        .lane_csi_next         (lane3_csi_next),
        .lane_csi_valid        (lane3_csi_valid),
        .lane_csi_hop_valid    (lane3_csi_hop_valid),
        .lane_csi_data         (lane3_csi_data),
        .lane_csi_done         (lane3_csi_done),
        .lane_cfg_age_slope    (lane3_age_slope)
    );

    // ========================================================================
    // Lane readout units and estimate store ports
    // ========================================================================
    // The four lanes run each pass together, so their pass writes fall in
    // the same cycles: one write pattern, free in every cycle, serves all.
    // The broken task lets lane 0 see writes of its own.
    srs_reset_tree #(
        .COPIES (2)
    ) u_lane0_reset (
        .clk    (clk),
        .reset  (~lane0_rst_n),
        .copies (lane0_unit_reset)
    );

    srs_lane_csi u_lane0_csi (
        .clk           (clk),
        .rst_n         (~lane0_unit_reset[0]),
        .scan_mode     (1'b0),
        .csi_start     (lane0_csi_start),
        .csi_user      (lane0_csi_user),
        .csi_next      (lane0_csi_next),
        .cfg_age_slope (lane0_age_slope),
        .csi_valid     (lane0_csi_valid),
        .csi_hop_valid (lane0_csi_hop_valid),
        .csi_data      (lane0_csi_data),
        .csi_done      (lane0_csi_done),
        .age_strobe    (),
        .age_user      (),
        .age_valid     (age_valid),
        .age_values    (age_values),
        .read_request  (lane0_read_request),
        .read_address  (lane0_read_address),
        .read_slot     (lane0_read_slot),
        .read_grant    (lane0_read_grant),
        .point_loaded  (lane0_point_loaded),
        .point_data    (lane0_point_data)
    );

    srs_lane_store u_lane0_store (
        .clk           (clk),
        .rst_n         (~lane0_unit_reset[1]),
        .scan_mode     (1'b0),
        .write_request (LOCKSTEP ? pass_write : pass_write_alone),
        .write_address (pass_address),
        .write_data    (1024'd0),
        .read_request  (lane0_read_request),
        .read_address  (lane0_read_address),
        .read_slot     (lane0_read_slot),
        .read_grant    (lane0_read_grant),
        .point_loaded  (lane0_point_loaded),
        .point_data    (lane0_point_data)
    );

    srs_reset_tree #(
        .COPIES (2)
    ) u_lane1_reset (
        .clk    (clk),
        .reset  (~lane1_rst_n),
        .copies (lane1_unit_reset)
    );

    srs_lane_csi u_lane1_csi (
        .clk           (clk),
        .rst_n         (~lane1_unit_reset[0]),
        .scan_mode     (1'b0),
        .csi_start     (lane1_csi_start),
        .csi_user      (lane1_csi_user),
        .csi_next      (lane1_csi_next),
        .cfg_age_slope (lane1_age_slope),
        .csi_valid     (lane1_csi_valid),
        .csi_hop_valid (lane1_csi_hop_valid),
        .csi_data      (lane1_csi_data),
        .csi_done      (lane1_csi_done),
        .age_strobe    (),
        .age_user      (),
        .age_valid     (age_valid),
        .age_values    (age_values),
        .read_request  (lane1_read_request),
        .read_address  (lane1_read_address),
        .read_slot     (lane1_read_slot),
        .read_grant    (lane1_read_grant),
        .point_loaded  (lane1_point_loaded),
        .point_data    (lane1_point_data)
    );

    srs_lane_store u_lane1_store (
        .clk           (clk),
        .rst_n         (~lane1_unit_reset[1]),
        .scan_mode     (1'b0),
        .write_request (pass_write),
        .write_address (pass_address),
        .write_data    (1024'd0),
        .read_request  (lane1_read_request),
        .read_address  (lane1_read_address),
        .read_slot     (lane1_read_slot),
        .read_grant    (lane1_read_grant),
        .point_loaded  (lane1_point_loaded),
        .point_data    (lane1_point_data)
    );

    srs_reset_tree #(
        .COPIES (2)
    ) u_lane2_reset (
        .clk    (clk),
        .reset  (~lane2_rst_n),
        .copies (lane2_unit_reset)
    );

    srs_lane_csi u_lane2_csi (
        .clk           (clk),
        .rst_n         (~lane2_unit_reset[0]),
        .scan_mode     (1'b0),
        .csi_start     (lane2_csi_start),
        .csi_user      (lane2_csi_user),
        .csi_next      (lane2_csi_next),
        .cfg_age_slope (lane2_age_slope),
        .csi_valid     (lane2_csi_valid),
        .csi_hop_valid (lane2_csi_hop_valid),
        .csi_data      (lane2_csi_data),
        .csi_done      (lane2_csi_done),
        .age_strobe    (),
        .age_user      (),
        .age_valid     (age_valid),
        .age_values    (age_values),
        .read_request  (lane2_read_request),
        .read_address  (lane2_read_address),
        .read_slot     (lane2_read_slot),
        .read_grant    (lane2_read_grant),
        .point_loaded  (lane2_point_loaded),
        .point_data    (lane2_point_data)
    );

    srs_lane_store u_lane2_store (
        .clk           (clk),
        .rst_n         (~lane2_unit_reset[1]),
        .scan_mode     (1'b0),
        .write_request (pass_write),
        .write_address (pass_address),
        .write_data    (1024'd0),
        .read_request  (lane2_read_request),
        .read_address  (lane2_read_address),
        .read_slot     (lane2_read_slot),
        .read_grant    (lane2_read_grant),
        .point_loaded  (lane2_point_loaded),
        .point_data    (lane2_point_data)
    );

    srs_reset_tree #(
        .COPIES (2)
    ) u_lane3_reset (
        .clk    (clk),
        .reset  (~lane3_rst_n),
        .copies (lane3_unit_reset)
    );

    srs_lane_csi u_lane3_csi (
        .clk           (clk),
        .rst_n         (~lane3_unit_reset[0]),
        .scan_mode     (1'b0),
        .csi_start     (lane3_csi_start),
        .csi_user      (lane3_csi_user),
        .csi_next      (lane3_csi_next),
        .cfg_age_slope (lane3_age_slope),
        .csi_valid     (lane3_csi_valid),
        .csi_hop_valid (lane3_csi_hop_valid),
        .csi_data      (lane3_csi_data),
        .csi_done      (lane3_csi_done),
        .age_strobe    (),
        .age_user      (),
        .age_valid     (age_valid),
        .age_values    (age_values),
        .read_request  (lane3_read_request),
        .read_address  (lane3_read_address),
        .read_slot     (lane3_read_slot),
        .read_grant    (lane3_read_grant),
        .point_loaded  (lane3_point_loaded),
        .point_data    (lane3_point_data)
    );

    srs_lane_store u_lane3_store (
        .clk           (clk),
        .rst_n         (~lane3_unit_reset[1]),
        .scan_mode     (1'b0),
        .write_request (pass_write),
        .write_address (pass_address),
        .write_data    (1024'd0),
        .read_request  (lane3_read_request),
        .read_address  (lane3_read_address),
        .read_slot     (lane3_read_slot),
        .read_grant    (lane3_read_grant),
        .point_loaded  (lane3_point_loaded),
        .point_data    (lane3_point_data)
    );


    // ========================================================================
    // Clock
    // ========================================================================
    srs_clock_toggle u_clock (
        .clk (clk)
    );

    // ========================================================================
    // Start state and reset
    // ========================================================================
    // Both readouts start from one arbitrary state. The check opens with a
    // reset, and every reset lasts RESET_MIN cycles or more, half the
    // interface's 16.
    reg       first_cycle  = 1'b1;
    reg       settled      = 1'b0;
    reg [3:0] reset_cycles = 4'd0;
    reg [2:0] logic_cycles = 3'd0;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        if (!logic_reset)
            logic_cycles <= 3'd0;
        else if (logic_cycles != 3'd7)
            logic_cycles <= logic_cycles + 3'd1;
        if (logic_cycles >= 3'd4)
            settled <= 1'b1;
        if (rst_n)
            reset_cycles <= 4'd0;
        else if (reset_cycles != 4'd15)
            reset_cycles <= reset_cycles + 4'd1;
    end

    always @(*) begin
        if (first_cycle) begin
            assume (!rst_n);
            assume (u_mutant.ready_q         == u_original.ready_q);
            assume (u_mutant.response_active == u_original.response_active);
            assume (u_mutant.launching       == u_original.launching);
            assume (u_mutant.launched        == u_original.launched);
            assume (u_mutant.cadence         == u_original.cadence);
            assume (u_mutant.avail0          == u_original.avail0);
            assume (u_mutant.avail1          == u_original.avail1);
            assume (u_mutant.avail2          == u_original.avail2);
            assume (u_mutant.avail3          == u_original.avail3);
            assume (u_mutant.beat_count      == u_original.beat_count);
            assume (u_mutant.request_pending == u_original.request_pending);
            assume (u_mutant.request_user    == u_original.request_user);
        end
        if (rst_n && (reset_cycles != 4'd0))
            assume (reset_cycles >= RESET_MIN);
    end

    // ========================================================================
    // Equivalence
    // ========================================================================
    // Once the core logic has been in reset for four cycles, past the
    // synchroniser's power-up state, every output and register of the two
    // readouts agrees. The request port and the beat count never depend on
    // the launch, so they agree from the first cycle.
    always @(*) begin
        assert (u_mutant.ready_q         == u_original.ready_q);
        assert (u_mutant.response_active == u_original.response_active);
        assert (u_mutant.request_pending == u_original.request_pending);
        assert (u_mutant.request_user    == u_original.request_user);
        assert (u_mutant.beat_count      == u_original.beat_count);
        if (settled) begin
            assert (mutant_launch    == launch);
            assert (mutant_req_ready == original_req_ready);
            assert (mutant_pending   == original_pending);
            assert (mutant_user      == original_user);
            assert (mutant_beat_user == original_beat_user);
            assert (mutant_beat_last == original_beat_last);
            assert (u_mutant.ready_q         == u_original.ready_q);
            assert (u_mutant.response_active == u_original.response_active);
            assert (u_mutant.launching       == u_original.launching);
            assert (u_mutant.launched        == u_original.launched);
            assert (u_mutant.cadence         == u_original.cadence);
            assert (u_mutant.avail0          == u_original.avail0);
            assert (u_mutant.avail1          == u_original.avail1);
            assert (u_mutant.avail2          == u_original.avail2);
            assert (u_mutant.avail3          == u_original.avail3);
            assert (u_mutant.beat_count      == u_original.beat_count);
            assert (u_mutant.request_pending == u_original.request_pending);
            assert (u_mutant.request_user    == u_original.request_user);
        end
    end

`include "srs_readout_launch_lemmas.vh"

endmodule
