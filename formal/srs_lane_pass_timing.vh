// ============================================================================
// srs_lane_pass_timing.vh : pass timing lemmas of the original lane
// ============================================================================
// Included in a check module that holds the lane as u_lane, its rst_n, the
// lane's ctl_busy, pass_open (a start seen and its ctl_done not yet), and
// the opening reset's first_cycle and reset_cycles.
// Each lemma is asserted and proved with the rest. Together they are
// inductive, which keeps the prover from walking the whole pass of about
// 4,900 cycles.

    // ========================================================================
    // Pipeline stages of a group total
    // ========================================================================
    // Stage 1 is the sequencer's group registers, stages 2 to 4 the control
    // and tag lines of the reduce unit, 5 to 7 its summed, low and total
    // registers. Tags are bit 0 last, bits 5:2 point, 8:6 index, 9 lag.
    wire        stage_end   [1:7];
    wire [12:0] stage_tags  [1:7];

    assign stage_end[1]  = u_lane.u_pass.group_end;
    assign stage_tags[1] = {3'd0, u_lane.u_pass.group_lag, u_lane.u_pass.group_index,
                            u_lane.u_pass.group_point, 1'b0, u_lane.u_pass.group_last};
    assign stage_end[2]  = u_lane.u_reduce.control_line[0];
    assign stage_tags[2] = u_lane.u_reduce.data_line[12:0];
    assign stage_end[3]  = u_lane.u_reduce.control_line[2];
    assign stage_tags[3] = u_lane.u_reduce.data_line[25:13];
    assign stage_end[4]  = u_lane.u_reduce.control_line[4];
    assign stage_tags[4] = u_lane.u_reduce.data_line[38:26];
    assign stage_end[5]  = u_lane.u_reduce.summed_valid;
    assign stage_tags[5] = {3'd0, u_lane.u_reduce.summed_lag, u_lane.u_reduce.summed_index,
                            u_lane.u_reduce.summed_point, 1'b0, u_lane.u_reduce.summed_last};
    assign stage_end[6]  = u_lane.u_reduce.low_valid;
    assign stage_tags[6] = {3'd0, u_lane.u_reduce.low_lag, u_lane.u_reduce.low_index,
                            u_lane.u_reduce.low_point, 1'b0, u_lane.u_reduce.low_last};
    assign stage_end[7]  = u_lane.u_reduce.total_valid;
    assign stage_tags[7] = {3'd0, u_lane.u_reduce.total_lag, u_lane.u_reduce.total_index,
                            u_lane.u_reduce.total_point, 1'b0, u_lane.u_reduce.total_last};

    // ========================================================================
    // Age of the pass's last lag group
    // ========================================================================
    // last_lag_age counts the cycles since group 7 of RB 63 ended in the
    // issue stage, from 1, and is 0 from the pass's start until then.
    reg [6:0] last_lag_age = 7'd0;
    reg       lane_settled = 1'b0;
    reg       low_before   = 1'b0;

    wire       issue_active  = u_lane.u_pass.issue_active;
    wire [5:0] issue_rb      = u_lane.u_pass.issue_rb;
    wire [4:0] issue_group   = u_lane.u_pass.issue_group;
    wire [2:0] issue_element = u_lane.u_pass.issue_element;

    always @(posedge clk) begin
        low_before <= !rst_n;
        if (!rst_n && low_before)
            lane_settled <= 1'b1;
        if (u_lane.unit_reset[0] || u_lane.u_pass.start_q)
            last_lag_age <= 7'd0;
        else if (issue_active && (issue_rb == 6'd63) && (issue_group == 5'd7) && (issue_element == 3'd7))
            last_lag_age <= 7'd1;
        else if ((last_lag_age != 7'd0) && (last_lag_age != 7'd127))
            last_lag_age <= last_lag_age + 7'd1;
    end

    // ========================================================================
    // Lemmas
    // ========================================================================
    integer stage;

    always @(*) begin
        // Check flags: the lane settles in the second cycle of the opening reset
        if (first_cycle)
            assert (!lane_settled && !low_before);
        else if (!lane_settled)
            assert (low_before && !rst_n && (reset_cycles == 4'd1));

        if (lane_settled) begin
            // Unit reset copies
            assert (u_lane.unit_reset[0] == u_lane.unit_reset[3]);
            assert (u_lane.unit_reset[0] == u_lane.unit_reset[4]);

            // Pass framing
            if ((u_lane.u_pass.start_q || (u_lane.u_pass.launch != 2'd0) || issue_active || ctl_busy) &&
                rst_n && !low_before)
                assert (pass_open);
            if (issue_active || (u_lane.u_pass.launch != 2'd0))
                assert (ctl_busy || u_lane.u_pass.start_q || u_lane.u_pass.launch[0]);
            if (u_lane.u_pass.start_q)
                assert (!ctl_busy && (u_lane.u_pass.launch == 2'd0));
            if (u_lane.u_pass.start_q || (u_lane.u_pass.launch != 2'd0)) begin
                assert (!issue_active);
                for (stage = 1; stage <= 7; stage = stage + 1)
                    assert (!stage_end[stage]);
            end
            for (stage = 1; stage <= 7; stage = stage + 1)
                if (stage_end[stage]) begin
                    assert (ctl_busy);
                    assert (last_lag_age <= stage + 64);
                end

            // Issue position against the age
            if ((last_lag_age != 7'd0) && (last_lag_age <= 7'd72))
                assert (ctl_busy);
            if (u_lane.u_pass.launch != 2'd0)
                assert (last_lag_age == 7'd0);
            if (issue_active && (issue_rb == 6'd63) && (issue_group >= 5'd8))
                assert (last_lag_age == {4'd0, issue_element} + {issue_group[2:0], 3'd0} + 7'd1);
            if (issue_active && !((issue_rb == 6'd63) && (issue_group >= 5'd8)))
                assert (last_lag_age == 7'd0);

            // The last lag group through the pipeline and the serial output
            for (stage = 1; stage <= 7; stage = stage + 1) begin
                if (stage_end[stage] && stage_tags[stage][0] && stage_tags[stage][9])
                    assert (last_lag_age == stage);
                if (last_lag_age == stage)
                    assert (stage_end[stage] && stage_tags[stage][0] && stage_tags[stage][9]);
            end
            assert (u_lane.u_lags.stage1_last == (last_lag_age == 7'd8));
            assert (u_lane.u_lags.stage2_last == (last_lag_age == 7'd9));
            assert (u_lane.u_lags.sending == ((last_lag_age >= 7'd10) && (last_lag_age <= 7'd17)));
            if (u_lane.u_lags.sending)
                assert (u_lane.u_lags.send_lag == last_lag_age[2:0] - 3'd2);
            assert (u_lane.u_lags.lags_sent == (last_lag_age == 7'd18));
            if (ctl_busy && (last_lag_age >= 7'd19))
                assert (u_lane.u_pass.lags_seen);
            if (ctl_busy && (last_lag_age < 7'd19))
                assert (!u_lane.u_pass.lags_seen);

            // Point 15 of antenna 7, the pass's last write
            for (stage = 1; stage <= 7; stage = stage + 1)
                if (stage_end[stage] && !stage_tags[stage][9] && (stage_tags[stage][8:6] == 3'd7) &&
                    (stage_tags[stage][5:2] == 4'd15))
                    assert (last_lag_age == stage + 64);
            if (u_lane.pass_written)
                assert (last_lag_age == 7'd71);
            if (u_lane.u_pass.written_seen)
                assert (last_lag_age >= 7'd72);
        end
    end
