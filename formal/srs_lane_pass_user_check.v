// ============================================================================
// srs_lane_pass_user_check.v : lane pass against its pass user mutant
// ============================================================================
module srs_lane_pass_user_check #(
    parameter COMMAND_RULE = 1,
    parameter RESET_MIN = 8
) (
    input wire         clk,
    input wire         rst_n,
    input wire         est_valid,
    input wire         est_half,
    input wire [5:0]   est_rb,
    input wire [255:0] est_data,
    input wire         flt_valid,
    input wire [4:0]   flt_index,
    input wire [31:0]  flt_tap,
    input wire         ctl_start,
    input wire         ctl_half,
    input wire [3:0]   ctl_user,
    input wire [1:0]   ctl_hop,
    input wire         csi_start,
    input wire [3:0]   csi_user,
    input wire         csi_next,
    input wire [7:0]   cfg_age_slope
);

    // ========================================================================
    // Original lane
    // ========================================================================
    wire ctl_busy;
    wire ctl_done;

    srs_lane u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .est_valid     (est_valid),
        .est_half      (est_half),
        .est_rb        (est_rb),
        .est_data      (est_data),
        .flt_valid     (flt_valid),
        .flt_index     (flt_index),
        .flt_tap       (flt_tap),
        .ctl_start     (ctl_start),
        .ctl_half      (ctl_half),
        .ctl_user      (ctl_user),
        .ctl_hop       (ctl_hop),
        .ctl_busy      (ctl_busy),
        .ctl_done      (ctl_done),
        .ctl_half_free (),
        .ctl_cmacs     (),
        .lag_valid     (),
        .lag_index     (),
        .lag_re        (),
        .lag_im        (),
        .csi_start     (csi_start),
        .csi_user      (csi_user),
        .csi_next      (csi_next),
        .csi_valid     (),
        .csi_hop_valid (),
        .csi_data      (),
        .csi_done      (),
        .cfg_age_slope (cfg_age_slope),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (16'd0),
        .scan_out      ()
    );

    // ========================================================================
    // Mutant sequencer beside the original
    // ========================================================================
    // The mutant takes every input of the lane's own sequencer. The lane
    // reads pass_user and pass_hop only for the estimate write address, which
    // the store takes with write_request, and for the age update on
    // ctl_done. While the two agree there and in every other output, the
    // mutant lane behaves as the original.
    wire [3:0] mutant_user;
    wire [1:0] mutant_hop;

    srs_lane_pass_user_mutant #(
        .CMAC_COUNT (1)
    ) u_mutant (
        .clk            (clk),
        .rst_n          (~u_lane.unit_reset[0]),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_user       (ctl_user),
        .ctl_hop        (ctl_hop),
        .ctl_busy       (),
        .ctl_done       (),
        .ctl_half_free  (),
        .pass_user      (mutant_user),
        .pass_hop       (mutant_hop),
        .tap_load       (),
        .read_enable    (),
        .read_half      (),
        .read_address   (),
        .window_shift   (),
        .product_valid  (),
        .product_second (),
        .product_conj   (),
        .a_select       (),
        .b_select       (),
        .group_end      (),
        .group_restart  (),
        .group_lag      (),
        .group_next_lag (),
        .group_index    (),
        .group_point    (),
        .group_first    (),
        .group_last     (),
        .pass_written   (u_lane.pass_written),
        .lags_sent      (u_lane.lags_sent)
    );

    // ========================================================================
    // Start state
    // ========================================================================
    // Both sequencers start from one arbitrary state, so that only the
    // mutation can set them apart
    reg first_cycle = 1'b1;

    always @(posedge clk)
        first_cycle <= 1'b0;

    always @(*) begin
        if (first_cycle) begin
            assume (u_mutant.start_q        == u_lane.u_pass.start_q);
            assume (u_mutant.half_q         == u_lane.u_pass.half_q);
            assume (u_mutant.user_q         == u_lane.u_pass.user_q);
            assume (u_mutant.hop_q          == u_lane.u_pass.hop_q);
            assume (u_mutant.pass_user      == u_lane.u_pass.pass_user);
            assume (u_mutant.pass_hop       == u_lane.u_pass.pass_hop);
            assume (u_mutant.launch         == u_lane.u_pass.launch);
            assume (u_mutant.issue_active   == u_lane.u_pass.issue_active);
            assume (u_mutant.issue_rb       == u_lane.u_pass.issue_rb);
            assume (u_mutant.issue_group    == u_lane.u_pass.issue_group);
            assume (u_mutant.issue_element  == u_lane.u_pass.issue_element);
            assume (u_mutant.read_enable    == u_lane.u_pass.read_enable);
            assume (u_mutant.read_half      == u_lane.u_pass.read_half);
            assume (u_mutant.read_address   == u_lane.u_pass.read_address);
            assume (u_mutant.ctl_half_free  == u_lane.u_pass.ctl_half_free);
            assume (u_mutant.product_valid  == u_lane.u_pass.product_valid);
            assume (u_mutant.group_end      == u_lane.u_pass.group_end);
            assume (u_mutant.product_second == u_lane.u_pass.product_second);
            assume (u_mutant.product_conj   == u_lane.u_pass.product_conj);
            assume (u_mutant.a_select       == u_lane.u_pass.a_select);
            assume (u_mutant.b_select       == u_lane.u_pass.b_select);
            assume (u_mutant.group_restart  == u_lane.u_pass.group_restart);
            assume (u_mutant.group_lag      == u_lane.u_pass.group_lag);
            assume (u_mutant.group_next_lag == u_lane.u_pass.group_next_lag);
            assume (u_mutant.group_index    == u_lane.u_pass.group_index);
            assume (u_mutant.group_point    == u_lane.u_pass.group_point);
            assume (u_mutant.group_first    == u_lane.u_pass.group_first);
            assume (u_mutant.group_last     == u_lane.u_pass.group_last);
            assume (u_mutant.ctl_busy       == u_lane.u_pass.ctl_busy);
            assume (u_mutant.ctl_done       == u_lane.u_pass.ctl_done);
            assume (u_mutant.written_seen   == u_lane.u_pass.written_seen);
            assume (u_mutant.lags_seen      == u_lane.u_pass.lags_seen);
        end
    end

    // ========================================================================
    // Core reset
    // ========================================================================
    // The check opens with a reset, and every reset lasts RESET_MIN cycles or
    // more, half the interface's 16
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk)
        if (rst_n)
            reset_cycles <= 4'd0;
        else if (reset_cycles != 4'd15)
            reset_cycles <= reset_cycles + 4'd1;

    always @(*) begin
        if (first_cycle)
            assume (!rst_n);
        if (rst_n && (reset_cycles != 4'd0))
            assume (reset_cycles >= RESET_MIN);
    end

    // ========================================================================
    // Pass commands
    // ========================================================================
    // A start is one cycle long, and a pass starts only while the lane is
    // idle: after a reset, or after the previous pass's ctl_done
    reg start_before = 1'b0;
    reg pass_open    = 1'b0;

    always @(posedge clk) begin
        start_before <= ctl_start;
        if (!rst_n || ctl_done)
            pass_open <= 1'b0;
        else if (ctl_start)
            pass_open <= 1'b1;
    end

    always @(*) begin
        assume (!(ctl_start && start_before));
        assume (!(ctl_start && pass_open));
    end

    // From the end of the first reset on, the pass user and hop change only
    // with ctl_start, or within two cycles after rst_n was low. This is what
    // the scheduler and the strip deliver, proved in srs_lane_command.sby.
    reg [5:0] field_before;
    reg       rst_n_before     = 1'b1;
    reg       rst_n_two_before = 1'b1;
    reg       armed            = 1'b0;

    always @(posedge clk) begin
        field_before     <= {ctl_user, ctl_hop};
        rst_n_before     <= rst_n;
        rst_n_two_before <= rst_n_before;
        if (rst_n && !rst_n_before)
            armed <= 1'b1;
    end

    always @(*)
        if (COMMAND_RULE && armed && ({ctl_user, ctl_hop} != field_before))
            assume (ctl_start || !(rst_n && rst_n_before && rst_n_two_before));

`include "srs_lane_pass_timing.vh"

    // ========================================================================
    // Equivalence
    // ========================================================================
    // From the end of the opening reset on, every register of the two
    // sequencers agrees but pass_user, and the pass user and hop agree
    // whenever the lane reads them: the store takes the write address with
    // write_request, and the ages take them with ctl_done. Writes before
    // then carry the power-up state and reach no output, because reset
    // clears the valid bits.
    always @(*) begin
        if (lane_settled) begin
            assert (u_mutant.start_q        == u_lane.u_pass.start_q);
            assert (u_mutant.half_q         == u_lane.u_pass.half_q);
            assert (u_mutant.user_q         == u_lane.u_pass.user_q);
            assert (u_mutant.hop_q          == u_lane.u_pass.hop_q);
            assert (u_mutant.pass_hop       == u_lane.u_pass.pass_hop);
            assert (u_mutant.launch         == u_lane.u_pass.launch);
            assert (u_mutant.issue_active   == u_lane.u_pass.issue_active);
            assert (u_mutant.issue_rb       == u_lane.u_pass.issue_rb);
            assert (u_mutant.issue_group    == u_lane.u_pass.issue_group);
            assert (u_mutant.issue_element  == u_lane.u_pass.issue_element);
            assert (u_mutant.read_enable    == u_lane.u_pass.read_enable);
            assert (u_mutant.read_half      == u_lane.u_pass.read_half);
            assert (u_mutant.read_address   == u_lane.u_pass.read_address);
            assert (u_mutant.ctl_half_free  == u_lane.u_pass.ctl_half_free);
            assert (u_mutant.product_valid  == u_lane.u_pass.product_valid);
            assert (u_mutant.group_end      == u_lane.u_pass.group_end);
            assert (u_mutant.product_second == u_lane.u_pass.product_second);
            assert (u_mutant.product_conj   == u_lane.u_pass.product_conj);
            assert (u_mutant.a_select       == u_lane.u_pass.a_select);
            assert (u_mutant.b_select       == u_lane.u_pass.b_select);
            assert (u_mutant.group_restart  == u_lane.u_pass.group_restart);
            assert (u_mutant.group_lag      == u_lane.u_pass.group_lag);
            assert (u_mutant.group_next_lag == u_lane.u_pass.group_next_lag);
            assert (u_mutant.group_index    == u_lane.u_pass.group_index);
            assert (u_mutant.group_point    == u_lane.u_pass.group_point);
            assert (u_mutant.group_first    == u_lane.u_pass.group_first);
            assert (u_mutant.group_last     == u_lane.u_pass.group_last);
            assert (u_mutant.ctl_busy       == u_lane.u_pass.ctl_busy);
            assert (u_mutant.ctl_done       == u_lane.u_pass.ctl_done);
            assert (u_mutant.written_seen   == u_lane.u_pass.written_seen);
            assert (u_mutant.lags_seen      == u_lane.u_pass.lags_seen);
            if (!armed)
                assert (!rst_n_before && !ctl_busy && !u_lane.u_pass.start_q && (u_lane.u_pass.launch == 2'd0));
            if (ctl_busy && !u_lane.u_pass.launch[0] && rst_n && rst_n_before && rst_n_two_before) begin
                assert (u_lane.u_pass.user_q == u_lane.pass_user);
                assert (mutant_user == u_lane.pass_user);
            end
        end
        if (armed && (u_lane.write_request || ctl_done)) begin
            assert (mutant_user == u_lane.pass_user);
            assert (mutant_hop  == u_lane.pass_hop);
        end
    end

endmodule
