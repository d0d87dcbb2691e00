// ============================================================================
// srs_readout_launch_lemmas.vh : readout progress lemmas across the lanes
// ============================================================================
// Included in srs_readout_launch_check. Every lemma is asserted and proved
// with the comparison, and together they are inductive. The central one is
// that lanes 0 to 2 never hold fewer points than lane 3, which makes the
// mutant's launch condition equal to the original's.

    // ========================================================================
    // Views of the four lanes
    // ========================================================================
    wire       lane_reading      [0:3];
    wire [6:0] lane_requested    [0:3];
    wire [1:0] lane_in_use       [0:3];
    wire [1:0] lane_spacing      [0:3];
    wire       lane_next         [0:3];
    wire       lane_done_status  [0:3];
    wire       lane_start        [0:3];
    wire       lane_reset_n      [0:3];
    wire       unit_start        [0:3];
    wire       unit_next         [0:3];
    wire       unit_active       [0:3];
    wire [5:0] unit_issued       [0:3];
    wire [2:0] unit_pending      [0:3];
    wire [1:0] unit_gap          [0:3];
    wire       unit_last_granted [0:3];
    wire       unit_done         [0:3];
    wire       unit_grant        [0:3];
    wire       unit_reset        [0:3];
    wire       store_reset       [0:3];
    wire       multiply_active   [0:3];
    wire [1:0] multiply_count    [0:3];
    wire       product_valid     [0:3];
    wire [1:0] product_lane      [0:3];
    wire [1:0] lane_avail        [0:3];

    // Stage k holds a point k cycles after its grant
    wire [9:1] stage [0:3];

`define SRS_LANE_VIEW(n) \
    assign lane_reading[n]      = u_strip``n.reading; \
    assign lane_requested[n]    = u_strip``n.requested; \
    assign lane_in_use[n]       = u_strip``n.in_use; \
    assign lane_spacing[n]      = u_strip``n.spacing; \
    assign lane_next[n]         = u_strip``n.lane_csi_next; \
    assign lane_done_status[n]  = u_strip``n.status_csi_done; \
    assign lane_start[n]        = lane``n``_csi_start; \
    assign lane_reset_n[n]      = lane``n``_rst_n; \
    assign unit_start[n]        = u_lane``n``_csi.start_q; \
    assign unit_next[n]         = u_lane``n``_csi.next_q; \
    assign unit_active[n]       = u_lane``n``_csi.active; \
    assign unit_issued[n]       = u_lane``n``_csi.issued; \
    assign unit_pending[n]      = u_lane``n``_csi.pending; \
    assign unit_gap[n]          = u_lane``n``_csi.gap; \
    assign unit_last_granted[n] = u_lane``n``_csi.last_granted; \
    assign unit_done[n]         = u_lane``n``_csi.csi_done; \
    assign unit_grant[n]        = lane``n``_read_grant; \
    assign unit_reset[n]        = lane``n``_unit_reset[0]; \
    assign store_reset[n]       = lane``n``_unit_reset[1]; \
    assign multiply_active[n]   = u_lane``n``_csi.multiply_active; \
    assign multiply_count[n]    = u_lane``n``_csi.multiply_count; \
    assign product_valid[n]     = u_lane``n``_csi.product_valid; \
    assign product_lane[n]      = u_lane``n``_csi.product_lane; \
    assign lane_avail[n]        = u_original.avail``n; \
    assign stage[n][1]          = u_lane``n``_store.read_issued; \
    assign stage[n][2]          = u_lane``n``_store.read_returned; \
    assign stage[n][3]          = u_lane``n``_store.point_loaded; \
    assign stage[n][4]          = u_lane``n``_csi.multiply_active & (u_lane``n``_csi.multiply_count == 2'd1); \
    assign stage[n][5]          = u_lane``n``_csi.multiply_active & (u_lane``n``_csi.multiply_count == 2'd2); \
    assign stage[n][6]          = u_lane``n``_csi.multiply_active & (u_lane``n``_csi.multiply_count == 2'd3); \
    assign stage[n][7]          = u_lane``n``_csi.product_valid & (u_lane``n``_csi.product_lane == 2'd3); \
    assign stage[n][8]          = u_lane``n``_csi.csi_valid; \
    assign stage[n][9]          = u_strip``n.status_point_received;

    `SRS_LANE_VIEW(0)
    `SRS_LANE_VIEW(1)
    `SRS_LANE_VIEW(2)
    `SRS_LANE_VIEW(3)

`undef SRS_LANE_VIEW

    // ========================================================================
    // Phases
    // ========================================================================
    // run_cycles counts the cycles since the core logic left reset, and
    // start_age those since the last readout start, both saturating
    reg [2:0] run_cycles  = 3'd0;
    reg [3:0] boot_cycles = 4'd0;
    reg [4:0] start_age;

    always @(posedge clk) begin
        if (boot_cycles != 4'd15)
            boot_cycles <= boot_cycles + 4'd1;

        if (logic_reset)
            run_cycles <= 3'd0;
        else if (run_cycles != 3'd7)
            run_cycles <= run_cycles + 3'd1;

        if (logic_reset)
            start_age <= 5'd0;
        else if (readout_start)
            start_age <= 5'd1;
        else if ((start_age != 5'd0) && (start_age != 5'd31))
            start_age <= start_age + 5'd1;
    end

    wire running = u_original.response_active & ~original_pending;
    wire live    = (start_age >= 5'd4);

    // ========================================================================
    // Point counts of each lane since the readout start
    // ========================================================================
    reg  [6:0] grants          [0:3];
    wire [6:0] inserted_count  [0:3];
    wire [6:0] next_count      [0:3];
    wire [6:0] queued_count    [0:3];
    wire [6:0] passed          [0:3][0:9];
    wire       done_seen       [0:3];
    wire       unit_quiet      [0:3];
    wire       strip_quiet     [0:3];

    genvar lane;
    genvar step;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : counts
            always @(posedge clk) begin
                if (logic_reset | readout_start)
                    grants[lane] <= 7'd0;
                else if (unit_grant[lane])
                    grants[lane] <= grants[lane] + 7'd1;
            end

            assign inserted_count[lane] = lane_requested[lane] - {5'd0, lane_in_use[lane]};
            assign next_count[lane]     = lane_requested[lane] - {6'd0, lane_next[lane]};
            assign queued_count[lane]   = next_count[lane] - {6'd0, unit_next[lane]};

            // Points that have left stage k, the received points at k = 9
            assign passed[lane][0] = grants[lane];
            for (step = 1; step <= 9; step = step + 1) begin : pipeline
                assign passed[lane][step] = passed[lane][step-1] - {6'd0, stage[lane][step]};
            end

            // The lane's done pulse has reached the scheduler
            assign done_seen[lane] = (grants[lane] == 7'd64) & ~stage[lane][1] & ~stage[lane][2] & ~stage[lane][3];

            assign unit_quiet[lane] = ~unit_start[lane] & ~unit_next[lane] & ~unit_active[lane] &
                                      (unit_pending[lane] == 3'd0) & (unit_gap[lane] == 2'd0) &
                                      (unit_issued[lane] == 6'd0) & ~unit_last_granted[lane] &
                                      ~unit_done[lane] & ~lane_done_status[lane] & (stage[lane] == 9'd0);
            assign strip_quiet[lane] = ~lane_reading[lane] & (lane_in_use[lane] == 2'd0) & ~lane_next[lane];
        end
    endgenerate

    // ========================================================================
    // Point trains in the merge chain
    // ========================================================================
    // A launch puts a train of four points, one per lane, into the chain.
    // train_new and train_old count the chain steps since the last two
    // launches, from 1, and 0 once the train has left the chain after 8.
    reg [3:0] train_new;
    reg [3:0] train_old;

    function automatic [3:0] train_step(input [3:0] age);
        train_step = ((age == 4'd0) || (age == 4'd8)) ? 4'd0 : age + 4'd1;
    endfunction

    always @(posedge clk) begin
        if (logic_reset | readout_start) begin
            train_new <= 4'd0;
            train_old <= 4'd0;
        end else if (advance) begin
            train_new <= launch ? 4'd1 : train_step(train_new);
            train_old <= launch ? train_step(train_new) : train_step(train_old);
        end
    end

    // Stage positions: 0 and 1 above lanes 0 and 1, 2 the centre, 3 and 4
    // above lanes 2 and 3. A train at age a holds these stages and tags.
    function automatic [4:0] train_stages(input [3:0] age);
        train_stages = {(age >= 4'd5) & (age <= 4'd8),
                        (age >= 4'd4) & (age <= 4'd6),
                        (age == 4'd3) | (age == 4'd4),
                        (age == 4'd2) | (age == 4'd3),
                        (age == 4'd1)};
    endfunction

    function automatic [9:0] train_tags(input [3:0] age);
        train_tags = {(age >= 4'd5) ? age[1:0] - 2'd1 : 2'd0,
                      (age >= 4'd4) ? age[1:0] : 2'd0,
                      (age == 4'd4) ? 2'd1 : 2'd0,
                      (age == 4'd3) ? 2'd1 : 2'd0,
                      2'd0};
    endfunction

    // Beats of a train still to leave the chain
    function automatic [8:0] train_remaining(input [3:0] age);
        train_remaining = (age == 4'd0) ? 9'd0 : (age <= 4'd5) ? 9'd4 : 9'd9 - {5'd0, age};
    endfunction

    wire [4:0] chain_valid = {u_strip3.chain_valid_q, u_strip2.chain_valid_q,
                              u_strip_centre.chain_out_valid, u_strip1.chain_valid_q,
                              u_strip0.chain_valid_q};
    wire [9:0] chain_tags  = {u_strip3.chain_lane_q, u_strip2.chain_lane_q,
                              u_strip_centre.chain_data_q[258:257], u_strip1.chain_lane_q,
                              u_strip0.chain_lane_q};
    wire [4:0] new_stages  = train_stages(train_new);
    wire [4:0] old_stages  = train_stages(train_old);
    wire [9:0] new_tags    = train_tags(train_new);
    wire [9:0] old_tags    = train_tags(train_old);

    wire [8:0] entered = {u_original.launched, 2'd0} - train_remaining(train_new) - train_remaining(train_old);

    wire       skid_out   = u_csi_skid.out_valid_q;
    wire       skid_spare = u_csi_skid.spare_valid_q;
    wire [8:0] skid_count = {8'd0, skid_out} + {8'd0, skid_spare};

    // ========================================================================
    // Reset pipeline
    // ========================================================================
    wire sync_first  = u_core_reset.u_sync.stage1;
    wire sync_second = u_core_reset.u_sync.stage2;
    wire logic_first = u_core_reset.logic_reset_q;

    // The synchroniser has flushed its power-up state after two cycles
    always @(*) begin
        assert ({1'b0, logic_cycles} <= boot_cycles);
        if (settled)
            assert (boot_cycles >= 4'd5);
        if (boot_cycles >= 4'd2) begin
            assert ((reset_cycles != 4'd0) == !sync_first);
            if (reset_cycles >= 4'd2)
                assert (!sync_second);
            if (reset_cycles >= 4'd3)
                assert (logic_first);
            if (reset_cycles >= 4'd4)
                assert (logic_reset);
            for (integer index = 1; index <= 7; index = index + 1)
                if (reset_cycles >= 4 + index)
                    assert (logic_cycles >= index);
            if (sync_first && !sync_second)
                assert (logic_first && logic_reset && (logic_cycles >= 3'd5));
            if (sync_second && logic_first)
                assert (logic_reset && (logic_cycles >= 3'd6));
            if (!logic_first && logic_reset && (boot_cycles >= 4'd4))
                assert (logic_cycles == 3'd7);
            if (!logic_reset && (run_cycles == 3'd0) && (boot_cycles >= 4'd5))
                assert (logic_cycles == 3'd7);
            assert ((logic_cycles != 3'd0) == (run_cycles == 3'd0));
            assert (port_reset == (logic_first | logic_reset));
            for (integer index = 0; index < 4; index = index + 1) begin
                assert (lane_reset_n[index] == (logic_cycles == 3'd0));
                assert (unit_reset[index] == ((logic_cycles >= 3'd2) | (run_cycles == 3'd1)));
                assert (store_reset[index] == unit_reset[index]);
            end
        end
    end

    // ========================================================================
    // Reset clears every lane
    // ========================================================================
    always @(*) begin
        if (settled && logic_reset && (logic_cycles >= 3'd3)) begin
            for (integer index = 0; index < 4; index = index + 1) begin
                assert (unit_quiet[index]);
                assert (strip_quiet[index]);
                assert (lane_requested[index] == 7'd0);
                assert (grants[index] == 7'd0);
            end
        end
    end

    // ========================================================================
    // Commands and the request port
    // ========================================================================
    always @(*) begin
        if (settled && !logic_reset) begin
            if (start_age != 5'd0)
                assert (run_cycles >= 3'd3);
            if (original_pending)
                assert (run_cycles >= 3'd2);
            if (u_original.ready_q)
                assert (run_cycles >= 3'd1);
            if (run_cycles >= 3'd1)
                assert (u_original.ready_q == !u_original.response_active);
            if (original_pending)
                assert (u_original.response_active);

            assert (u_scheduler.csi_start == (start_age == 5'd1));
            assert (u_strip1.first_pulse[2] == (start_age == 5'd2));
            assert (u_strip2.first_pulse[2] == (start_age == 5'd2));
            for (integer index = 0; index < 4; index = index + 1) begin
                assert (lane_start[index] == (start_age == 5'd3));
                assert (unit_start[index] == (start_age == 5'd4));
            end
        end
    end

    // ========================================================================
    // Readout lifecycle
    // ========================================================================
    always @(*) begin
        if (settled && !logic_reset) begin
            assert (u_original.launched <= 7'd64);

            if (!running) begin
                assert (!u_original.launching);
                assert (!skid_out && !skid_spare);
                assert (!u_scheduler.readout_reading);
                assert ((start_age == 5'd0) || (start_age == 5'd31));
                assert ((train_new == 4'd0) && (train_old == 4'd0));
                if (start_age != 5'd0)
                    assert (u_original.launched == 7'd64);
                for (integer index = 0; index < 4; index = index + 1) begin
                    assert (unit_quiet[index]);
                    assert (strip_quiet[index]);
                    if (start_age != 5'd0) begin
                        assert (lane_requested[index] == 7'd64);
                        assert (grants[index] == 7'd64);
                    end
                end
            end else begin
                assert (start_age != 5'd0);
                assert (u_original.launching == (u_original.launched < 7'd64));
                assert (u_scheduler.readout_reading == !(done_seen[0] & done_seen[1] & done_seen[2] & done_seen[3]));
                if (u_scheduler.readout_reading)
                    assert (u_scheduler.csi_mask == {done_seen[3], done_seen[2], done_seen[1], done_seen[0]});
            end

            if (start_age == 5'd0) begin
                assert (u_original.launched == 7'd0);
                for (integer index = 0; index < 4; index = index + 1) begin
                    assert (unit_quiet[index]);
                    assert (strip_quiet[index]);
                    assert (lane_requested[index] == 7'd0);
                    assert (grants[index] == 7'd0);
                end
            end

            if ((start_age != 5'd0) && !live) begin
                assert (u_original.launched == 7'd0);
                for (integer index = 0; index < 4; index = index + 1) begin
                    assert (unit_quiet[index]);
                    assert (strip_quiet[index]);
                    assert (grants[index] == 7'd0);
                end
            end

            if (!live) begin
                assert (u_original.cadence == 2'd3);
                assert (u_original.beat_count == 8'd0);
                assert ((train_new == 4'd0) && (train_old == 4'd0));
                assert (!skid_out && !skid_spare);
                for (integer index = 0; index < 4; index = index + 1)
                    assert (lane_avail[index] == 2'd0);
            end
        end
    end

    // ========================================================================
    // Merge chain and output skid buffer
    // ========================================================================
    always @(*) begin
        if (settled && !logic_reset) begin
            assert (train_new <= 4'd8);
            assert (train_old <= 4'd8);
            assert ((train_old == 4'd0) || (train_old >= train_new + 4'd4));
            if (train_new == 4'd0)
                assert (train_old == 4'd0);
            if (u_original.launched == 7'd0)
                assert (train_new == 4'd0);
            if (u_original.launched == 7'd1)
                assert (train_old == 4'd0);
            assert (u_original.cadence == (((train_new == 4'd0) || (train_new >= 4'd4)) ? 2'd3 : train_new[1:0] - 2'd1));

            assert (chain_valid == (new_stages | old_stages));
            for (integer index = 0; index < 5; index = index + 1)
                if (chain_valid[index])
                    assert (chain_tags[2*index +: 2] == (new_stages[index] ? new_tags[2*index +: 2] : old_tags[2*index +: 2]));

            assert (u_original.beat_count == entered[7:0]);
            assert (entered <= 9'd256);
            assert (skid_count <= entered);
            if (skid_spare)
                assert (skid_out);
            if (run_cycles >= 3'd1)
                assert (u_csi_skid.in_ready_q == !skid_spare);
            if (skid_out)
                assert (u_csi_skid.out_data_q[0] == ((entered - 9'd1 - {8'd0, skid_spare}) == 9'd255));
            if (skid_spare)
                assert (u_csi_skid.spare_data_q[0] == ((entered - 9'd1) == 9'd255));
        end
    end

    // Every select copy equals its stage's valid register
    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : selects
            always @(*) begin
                if (settled && !logic_reset) begin
                    assert (u_strip0.select_copies.copy[slice].select_q == chain_valid[0]);
                    assert (u_strip1.select_copies.copy[slice].select_q == chain_valid[1]);
                    assert (u_strip_centre.select_copies[slice].select_q == chain_valid[2]);
                    assert (u_strip2.select_copies.copy[slice].select_q == chain_valid[3]);
                end
            end
        end
    endgenerate

    // ========================================================================
    // Lane progress during a readout
    // ========================================================================
    always @(*) begin
        if (settled && !logic_reset && live) begin
            for (integer index = 0; index < 4; index = index + 1) begin
                // request side
                assert (lane_requested[index] <= 7'd64);
                assert (lane_in_use[index] <= 2'd2);
                if (lane_requested[index] < 7'd64)
                    assert (lane_reading[index]);
                if (!lane_reading[index])
                    assert (lane_requested[index] == 7'd64);
                if (lane_reading[index] && (lane_requested[index] == 7'd64))
                    assert (lane_next[index]);
                assert ((lane_spacing[index] == 2'd3) == lane_next[index]);
                assert (next_count[index] <= lane_requested[index]);
                assert (queued_count[index] <= next_count[index]);

                // reads
                assert ({4'd0, unit_pending[index]} == queued_count[index] - grants[index]);
                assert (grants[index] <= queued_count[index]);
                assert (grants[index] <= 7'd64);
                assert (unit_issued[index] == grants[index][5:0]);
                assert (unit_active[index] == ((start_age >= 5'd5) && (grants[index] < 7'd64)));
                assert (unit_gap[index] == (stage[index][1] ? 2'd3 : stage[index][2] ? 2'd2 : stage[index][3] ? 2'd1 : 2'd0));
                assert (unit_last_granted[index] == (stage[index][1] && (grants[index] == 7'd64)));
                assert (unit_done[index] == (stage[index][2] && (grants[index] == 7'd64)));
                assert (lane_done_status[index] == (stage[index][3] && (grants[index] == 7'd64)));

                // point pipeline
                for (integer k = 1; k < 9; k = k + 1)
                    for (integer j = k + 1; (j <= k + 3) && (j <= 9); j = j + 1)
                        assert (!(stage[index][k] && stage[index][j]));
                if (multiply_active[index])
                    assert (multiply_count[index] != 2'd0);
                if (stage[index][3])
                    assert (!multiply_active[index]);
                if (multiply_active[index])
                    assert (product_valid[index] && (product_lane[index] == multiply_count[index] - 2'd1));
                if (product_valid[index] && (product_lane[index] != 2'd3))
                    assert (multiply_active[index]);
                if (stage[index][7])
                    assert (!multiply_active[index]);
                for (integer k = 1; k <= 9; k = k + 1)
                    assert (passed[index][k] <= passed[index][k-1]);

                // each step takes at least one cycle
                if (start_age != 5'd31) begin
                    if (lane_requested[index] != 7'd0)
                        assert (lane_requested[index] + 7'd4 <= {2'd0, start_age});
                    if (next_count[index] != 7'd0)
                        assert (next_count[index] + 7'd5 <= {2'd0, start_age});
                    if (queued_count[index] != 7'd0)
                        assert (queued_count[index] + 7'd6 <= {2'd0, start_age});
                    for (integer k = 0; k <= 9; k = k + 1)
                        if (passed[index][k] != 7'd0)
                            assert (passed[index][k] + 7'd6 + k[6:0] <= {2'd0, start_age});
                    if (u_original.launched != 7'd0)
                        assert (u_original.launched + 7'd15 <= {2'd0, start_age});
                end

                // received points not yet launched
                assert ({5'd0, lane_avail[index]} == passed[index][9] - u_original.launched);
            end

            // merge chain insertions
            assert (inserted_count[0] == u_original.launched);
            assert (inserted_count[0] - inserted_count[1] ==
                    {6'd0, (train_new == 4'd1) || (train_new == 4'd2)} + {6'd0, (train_old == 4'd1) || (train_old == 4'd2)});
            assert (inserted_count[1] - inserted_count[2] ==
                    {6'd0, (train_new >= 4'd3) && (train_new <= 4'd5)} + {6'd0, (train_old >= 4'd3) && (train_old <= 4'd5)});
            assert (inserted_count[2] - inserted_count[3] ==
                    {6'd0, (train_new == 4'd6) || (train_new == 4'd7)} + {6'd0, (train_old == 4'd6) || (train_old == 4'd7)});

            // lanes 0 to 2 are never behind lane 3
            for (integer index = 0; index < 3; index = index + 1) begin
                assert (inserted_count[index] >= inserted_count[3]);
                assert (lane_requested[index] >= lane_requested[3]);
                if (lane_requested[index] == lane_requested[3])
                    assert (lane_spacing[index] <= lane_spacing[3]);
                assert (next_count[index] >= next_count[3]);
                assert (queued_count[index] >= queued_count[3]);
                for (integer k = 0; k <= 9; k = k + 1)
                    assert (passed[index][k] >= passed[3][k]);
                assert (lane_avail[index] >= lane_avail[3]);
            end
        end
    end
