// ============================================================================
// srs_lane_command_check.v : pass user at the lane ports moves only with starts
// ============================================================================
module srs_lane_command_check #(
    parameter RESET_TERM = 1,
    parameter RESET_MIN  = 8
) (
    input wire        clk,
    input wire        logic_reset,
    input wire        packet_open,
    input wire        packet_half,
    input wire        packet_drop,
    input wire        drop_half,
    input wire        hop_ready,
    input wire        hop_half,
    input wire [3:0]  hop_user,
    input wire [1:0]  hop_index,
    input wire [3:0]  lane_busy,
    input wire [3:0]  lane_done,
    input wire [3:0]  lane_half_free,
    input wire [3:0]  lane_csi_done,
    input wire        request_pending,
    input wire [3:0]  request_user,
    input wire        solver_busy,
    input wire        solver_done,
    input wire        solve_started,
    input wire        handoff_done,
    input wire        table_staged,
    input wire        commit_done,
    input wire        fetch_done,
    input wire        settings_valid,
    input wire        settings_loaded,
    input wire [22:0] settings_image
);

    // ========================================================================
    // Scheduler with free inputs
    // ========================================================================
    wire        ctl_start;
    wire        ctl_half;
    wire [3:0]  ctl_user;
    wire [1:0]  ctl_hop;
    wire        csi_start;
    wire [3:0]  csi_user;
    wire        flt_valid = 1'b0;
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
        .request_pending  (request_pending),
        .request_user     (request_user),
        .readout_start    (),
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
        .ctl_half         (ctl_half),
        .ctl_user         (ctl_user),
        .ctl_hop          (ctl_hop),
        .csi_start        (csi_start),
        .csi_user         (csi_user)
    );

    // ========================================================================
    // Strip slices of lanes 2 and 3
    // ========================================================================
    // Lane 2 takes the command through its own two stages, lane 3 through
    // the first stage of lane 2 and its own. Lanes 1 and 0 mirror them.
    wire [2:0]  command_pulse = {csi_start, flt_valid, ctl_start};
    wire [55:0] command_field = {settings_applied[22:15], csi_user, 32'd0, 5'd0, ctl_hop, ctl_user, ctl_half};
    wire [2:0]  command2_pulse;
    wire [55:0] command2_field;
    wire        lane2_rst_n;
    wire        lane2_start;
    wire [3:0]  lane2_user;
    wire [1:0]  lane2_hop;
    wire        lane3_rst_n;
    wire        lane3_start;
    wire [3:0]  lane3_user;
    wire [1:0]  lane3_hop;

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
        .chain_in_valid        (1'b0),
        .chain_in_select       (8'd0),
        .chain_in_lane         (2'd0),
        .chain_in_hop_valid    (1'b0),
        .chain_in_data         (256'd0),
        .chain_out_valid       (),
        .chain_out_select      (),
        .chain_out_lane        (),
        .chain_out_hop_valid   (),
        .chain_out_data        (),
        .advance               (1'b0),
        .launch                (1'b0),
        .status_busy           (),
        .status_done           (),
        .status_half_free      (),
        .status_csi_done       (),
        .status_point_received (),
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
        .lane_ctl_start        (lane2_start),
        .lane_ctl_half         (),
        .lane_ctl_user         (lane2_user),
        .lane_ctl_hop          (lane2_hop),
        .lane_ctl_busy         (1'b0),
        .lane_ctl_done         (1'b0),
        .lane_ctl_half_free    (1'b0),
        .lane_ctl_cmacs        (2'd0),
        .lane_lag_valid        (1'b0),
        .lane_lag_index        (3'd0),
        .lane_lag_re           (44'd0),
        .lane_lag_im           (44'd0),
        .lane_csi_start        (),
        .lane_csi_user         (),
        .lane_csi_next         (),
        .lane_csi_valid        (1'b0),
        .lane_csi_hop_valid    (1'b0),
        .lane_csi_data         (256'd0),
        .lane_csi_done         (1'b0),
        .lane_cfg_age_slope    ()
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
        .chain_in_valid        (1'b0),
        .chain_in_select       (8'd0),
        .chain_in_lane         (2'd0),
        .chain_in_hop_valid    (1'b0),
        .chain_in_data         (256'd0),
        .chain_out_valid       (),
        .chain_out_select      (),
        .chain_out_lane        (),
        .chain_out_hop_valid   (),
        .chain_out_data        (),
        .advance               (1'b0),
        .launch                (1'b0),
        .status_busy           (),
        .status_done           (),
        .status_half_free      (),
        .status_csi_done       (),
        .status_point_received (),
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
        .lane_ctl_start        (lane3_start),
        .lane_ctl_half         (),
        .lane_ctl_user         (lane3_user),
        .lane_ctl_hop          (lane3_hop),
        .lane_ctl_busy         (1'b0),
        .lane_ctl_done         (1'b0),
        .lane_ctl_half_free    (1'b0),
        .lane_ctl_cmacs        (2'd0),
        .lane_lag_valid        (1'b0),
        .lane_lag_index        (3'd0),
        .lane_lag_re           (44'd0),
        .lane_lag_im           (44'd0),
        .lane_csi_start        (),
        .lane_csi_user         (),
        .lane_csi_next         (),
        .lane_csi_valid        (1'b0),
        .lane_csi_hop_valid    (1'b0),
        .lane_csi_data         (256'd0),
        .lane_csi_done         (1'b0),
        .lane_cfg_age_slope    ()
    );

    // ========================================================================
    // Core reset
    // ========================================================================
    // The check opens with a reset, as the block does at power-up, and every
    // reset lasts RESET_MIN cycles or more, half the interface's 16
    reg       first_cycle  = 1'b1;
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
        if (!logic_reset)
            reset_cycles <= 4'd0;
        else if (reset_cycles != 4'd15)
            reset_cycles <= reset_cycles + 4'd1;
    end

    always @(*) begin
        if (first_cycle)
            assume (logic_reset);
        if (!logic_reset && (reset_cycles != 4'd0))
            assume (reset_cycles >= RESET_MIN);
    end

    // ========================================================================
    // Pass user and hop at the lane ports
    // ========================================================================
    // From the end of the lane's first reset on, they change only with
    // ctl_start, or within two cycles after the lane's rst_n was low, when a
    // reset has dropped the start that changed them
    reg [5:0] lane2_field_before;
    reg       lane2_rst_n_before     = 1'b1;
    reg       lane2_rst_n_two_before = 1'b1;
    reg       lane2_armed            = 1'b0;

    always @(posedge clk) begin
        lane2_field_before     <= {lane2_user, lane2_hop};
        lane2_rst_n_before     <= lane2_rst_n;
        lane2_rst_n_two_before <= lane2_rst_n_before;
        if (lane2_rst_n && !lane2_rst_n_before)
            lane2_armed <= 1'b1;
    end

    always @(*)
        if (lane2_armed && ({lane2_user, lane2_hop} != lane2_field_before))
            assert (lane2_start ||
                    (RESET_TERM && !(lane2_rst_n && lane2_rst_n_before && lane2_rst_n_two_before)));

    reg [5:0] lane3_field_before;
    reg       lane3_rst_n_before     = 1'b1;
    reg       lane3_rst_n_two_before = 1'b1;
    reg       lane3_armed            = 1'b0;

    always @(posedge clk) begin
        lane3_field_before     <= {lane3_user, lane3_hop};
        lane3_rst_n_before     <= lane3_rst_n;
        lane3_rst_n_two_before <= lane3_rst_n_before;
        if (lane3_rst_n && !lane3_rst_n_before)
            lane3_armed <= 1'b1;
    end

    always @(*)
        if (lane3_armed && ({lane3_user, lane3_hop} != lane3_field_before))
            assert (lane3_start ||
                    (RESET_TERM && !(lane3_rst_n && lane3_rst_n_before && lane3_rst_n_two_before)));

endmodule
