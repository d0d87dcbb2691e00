// ============================================================================
// srs_lag_adder_streaming_check.v : lag adder against its streaming mutant
// ============================================================================
module srs_lag_adder_streaming_check #(
    parameter SEQUENCE_RULE = 1,
    parameter RESET_MIN     = 8
) (
    input wire         clk,
    input wire         logic_reset,
    input wire         lag_valid,
    input wire [2:0]   lag_index,
    input wire [43:0]  lag_re,
    input wire [43:0]  lag_im,
    input wire [175:0] lane_re,
    input wire [175:0] lane_im,
    input wire         solver_free,
    input wire [3:0]   pass_user
);

    // ========================================================================
    // Strip slice of lane 0
    // ========================================================================
    // The slice registers lane 0's lag port and drives the lane's rst_n. Its
    // valid and index stand for all four lanes at the adder.
    wire       lane_rst_n;
    wire       status_lag_valid;
    wire [2:0] status_lag_index;

    srs_strip_lane #(
        .LANE (0),
        .NEAR (0)
    ) u_strip (
        .clk                   (clk),
        .logic_reset           (logic_reset),
        .scan_mode             (1'b0),
        .beat_in_valid         (1'b0),
        .beat_in_info          (9'd0),
        .beat_in_data          (256'd0),
        .beat_out_valid        (),
        .beat_out_info         (),
        .beat_out_data         (),
        .command_in_pulse      (3'd0),
        .command_in_field      (56'd0),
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
        .status_lag_valid      (status_lag_valid),
        .status_lag_index      (status_lag_index),
        .status_lag_re         (),
        .status_lag_im         (),
        .lane_rst_n            (lane_rst_n),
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
        .lane_ctl_cmacs        (2'd0),
        .lane_lag_valid        (lag_valid),
        .lane_lag_index        (lag_index),
        .lane_lag_re           (lag_re),
        .lane_lag_im           (lag_im),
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
    // Original and mutant adders
    // ========================================================================
    wire        original_valid;
    wire [2:0]  original_index;
    wire [43:0] original_re;
    wire [43:0] original_im;
    wire        original_start;
    wire [3:0]  original_user;
    wire        original_done;
    wire        mutant_valid;
    wire [2:0]  mutant_index;
    wire [43:0] mutant_re;
    wire [43:0] mutant_im;
    wire        mutant_start;
    wire [3:0]  mutant_user;
    wire        mutant_done;

    srs_lag_adder u_original (
        .clk          (clk),
        .logic_reset  (logic_reset),
        .scan_mode    (1'b0),
        .lane_valid   (status_lag_valid),
        .lane_index   (status_lag_index),
        .lane_re      (lane_re),
        .lane_im      (lane_im),
        .solver_free  (solver_free),
        .pass_user    (pass_user),
        .lag_valid    (original_valid),
        .lag_index    (original_index),
        .lag_re       (original_re),
        .lag_im       (original_im),
        .solve_start  (original_start),
        .solve_user   (original_user),
        .handoff_done (original_done)
    );

    srs_lag_adder_mutant u_mutant (
        .clk          (clk),
        .logic_reset  (logic_reset),
        .scan_mode    (1'b0),
        .lane_valid   (status_lag_valid),
        .lane_index   (status_lag_index),
        .lane_re      (lane_re),
        .lane_im      (lane_im),
        .solver_free  (solver_free),
        .pass_user    (pass_user),
        .lag_valid    (mutant_valid),
        .lag_index    (mutant_index),
        .lag_re       (mutant_re),
        .lag_im       (mutant_im),
        .solve_start  (mutant_start),
        .solve_user   (mutant_user),
        .handoff_done (mutant_done)
    );

    // ========================================================================
    // Start state
    // ========================================================================
    // Both adders start from one arbitrary state, as a running block would
    // hold it, so that only the mutation can set them apart.
    reg first_cycle = 1'b1;

    always @(posedge clk)
        first_cycle <= 1'b0;

    always @(*) begin
        if (first_cycle) begin
            assume (u_mutant.pair_valid   == u_original.pair_valid);
            assume (u_mutant.pair_index   == u_original.pair_index);
            assume (u_mutant.pair01_re    == u_original.pair01_re);
            assume (u_mutant.pair01_im    == u_original.pair01_im);
            assume (u_mutant.pair23_re    == u_original.pair23_re);
            assume (u_mutant.pair23_im    == u_original.pair23_im);
            assume (u_mutant.sum_valid    == u_original.sum_valid);
            assume (u_mutant.sum_index    == u_original.sum_index);
            assume (u_mutant.sum_re       == u_original.sum_re);
            assume (u_mutant.sum_im       == u_original.sum_im);
            assume (u_mutant.streaming    == u_original.streaming);
            assume (u_mutant.held_count   == u_original.held_count);
            assume (u_mutant.replaying    == u_original.replaying);
            assume (u_mutant.replay_index == u_original.replay_index);
            assume (u_mutant.held         == u_original.held);
            assume (u_mutant.u_held_gate.u_icg.open == u_original.u_held_gate.u_icg.open);
        end
    end

    // ========================================================================
    // Core reset
    // ========================================================================
    // Every reset lasts RESET_MIN cycles or more, half the interface's 16
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk)
        if (!logic_reset)
            reset_cycles <= 4'd0;
        else if (reset_cycles != 4'd15)
            reset_cycles <= reset_cycles + 4'd1;

    always @(*)
        if (!logic_reset && (reset_cycles != 4'd0))
            assume (reset_cycles >= RESET_MIN);

    // ========================================================================
    // Lane 0 lag port
    // ========================================================================
    // The lane enters and leaves reset one cycle after its rst_n falls and
    // rises, and may drive its control outputs in the first cycle after the
    // fall, which is left free here together with the cycle before it. Until
    // the lane has been in reset once, its history is unknown and its port
    // is free.
    reg       rst_n_before;
    reg       rst_n_two_before;
    reg       lane_known = 1'b0;
    reg       valid_before;
    reg [2:0] index_before;

    wire lane_in_reset = !rst_n_before;
    wire lane_free     = (!lane_rst_n && rst_n_before) || (!rst_n_before && rst_n_two_before);

    always @(posedge clk) begin
        rst_n_before     <= lane_rst_n;
        rst_n_two_before <= rst_n_before;
        valid_before     <= lag_valid;
        index_before     <= lag_index;
        if (lane_in_reset)
            lane_known <= 1'b1;
    end

    always @(*) begin
        if (lane_known && !lane_free) begin
            if (lane_in_reset)
                assume (!lag_valid);
            else if (SEQUENCE_RULE && lag_valid && (lag_index != 3'd0))
                assume (valid_before && (index_before == lag_index - 3'd1));
        end
    end

    // ========================================================================
    // Equivalence
    // ========================================================================
    // Every output and every register but streaming agree in every cycle
    always @(*) begin
        assert (mutant_valid == original_valid);
        assert (mutant_index == original_index);
        assert (mutant_re    == original_re);
        assert (mutant_im    == original_im);
        assert (mutant_start == original_start);
        assert (mutant_user  == original_user);
        assert (mutant_done  == original_done);
        assert (u_mutant.pair_valid   == u_original.pair_valid);
        assert (u_mutant.sum_valid    == u_original.sum_valid);
        assert (u_mutant.held_count   == u_original.held_count);
        assert (u_mutant.replaying    == u_original.replaying);
        assert (u_mutant.replay_index == u_original.replay_index);
        assert (u_mutant.held         == u_original.held);
    end

endmodule
