// ============================================================================
// srs_scheduler.v : hop scheduler, pass and readout ordering
// ============================================================================
module srs_scheduler (
    input  wire        clk,
    input  wire        logic_reset,

    // framing
    output wire        half_available,
    output wire        half_next,
    input  wire        packet_open,
    input  wire        packet_half,
    input  wire        packet_drop,
    input  wire        drop_half,
    input  wire        hop_ready,
    input  wire        hop_half,
    input  wire [3:0]  hop_user,
    input  wire [1:0]  hop_index,

    // lanes
    input  wire [3:0]  lane_busy,
    input  wire [3:0]  lane_done,
    input  wire [3:0]  lane_half_free,
    input  wire [3:0]  lane_csi_done,

    // readout requests
    input  wire        request_pending,
    input  wire [3:0]  request_user,
    output wire        readout_start,

    // solver and lag hand-off
    input  wire        solver_busy,
    input  wire        solver_done,
    input  wire        solve_started,
    input  wire        handoff_done,
    output wire        solver_free,
    output wire [3:0]  pass_user,

    // filter table
    input  wire        table_staged,
    input  wire        commit_done,
    input  wire        fetch_done,
    output wire        commit_allowed,
    output wire [3:0]  commit_user,
    output wire        fetch_wanted,
    output wire [3:0]  fetch_user,

    // settings
    input  wire        settings_valid,
    input  wire        settings_loaded,
    input  wire [22:0] settings_image,
    output reg  [22:0] settings_applied,

    output wire        pass_complete,

    // lane commands
    output reg         ctl_start,
    output reg         ctl_half,
    output reg  [3:0]  ctl_user,
    output reg  [1:0]  ctl_hop,
    output reg         csi_start,
    output reg  [3:0]  csi_user
);

    localparam [1:0] FREE      = 2'd0;
    localparam [1:0] RECEIVING = 2'd1;
    localparam [1:0] READY     = 2'd2;
    localparam [1:0] READING   = 2'd3;

    `include "srs_params.vh"

    // ========================================================================
    // Hop buffer halves and the queue of complete hops
    // ========================================================================
    reg [1:0] half0_state;
    reg [1:0] half1_state;
    reg [3:0] half0_user;
    reg [3:0] half1_user;
    reg [1:0] half0_hop;
    reg [1:0] half1_hop;
    reg       preferred_half;
    reg [1:0] queue_count;
    reg       queue_head;

    wire half0_free = (half0_state == FREE);
    wire half1_free = (half1_state == FREE);

    assign half_available = half0_free | half1_free;
    assign half_next      = (preferred_half ? half1_free : half0_free) ? preferred_half : ~preferred_half;

    wire [3:0] head_user = queue_head ? half1_user : half0_user;
    wire [1:0] head_hop  = queue_head ? half1_hop  : half0_hop;

    // ========================================================================
    // Pass, solve and readout state
    // ========================================================================
    reg        pass_active;
    reg [3:0]  done_mask;
    reg        free_pending;
    reg        reading_half;
    reg [3:0]  free_mask;
    reg [3:0]  pass_user_q;
    reg        solve_due;
    reg        solver_busy_q;
    reg [3:0]  solve_user_q;
    reg [1:0]  started;
    reg [1:0]  committed;
    reg        fetched;
    reg        readout_reading;
    reg [3:0]  readout_user;
    reg [3:0]  csi_mask;
    reg        image_pending;
    reg        settings_seen;

    wire       done_all      = pass_active & (&(done_mask | lane_done));
    wire       free_all      = free_pending & (&(free_mask | lane_half_free));
    wire       csi_all       = readout_reading & (&(csi_mask | lane_csi_done));
    wire [1:0] solve_lag     = started - committed;
    wire       solves_behind = (solve_lag == 2'd2);
    wire       settings_ok   = settings_seen & ~image_pending & ~settings_loaded;

    // Readout of user u and a pass of user u never overlap, and a waiting
    // readout goes ahead of a waiting pass of the same user
    wire readout_blocks = (request_pending & (request_user == head_user)) | (readout_reading & (readout_user == head_user));

    wire start_now = (queue_count != 2'd0) & ~pass_active & ~(|lane_busy) & ~free_pending & ~solve_due & fetched & ~readout_blocks & settings_ok;

    // A readout carries the applied age slope with its start command, so it
    // waits only for the first image after a core reset, never for a pending
    // one
    wire readout_now = request_pending & ~readout_reading & settings_seen & ~(pass_active & (pass_user_q == request_user));

    // Settings change only between passes, after the lags of the last pass
    // have reached the solver
    wire apply_now = ~pass_active & ~solve_due & ~start_now;

    // ========================================================================
    // Half states
    // ========================================================================
    wire start0 = start_now & ~queue_head;
    wire start1 = start_now & queue_head;
    wire freed0 = free_all & ~reading_half;
    wire freed1 = free_all & reading_half;
    wire ready0 = hop_ready & ~hop_half;
    wire ready1 = hop_ready & hop_half;
    wire open0  = packet_open & ~packet_half;
    wire open1  = packet_open & packet_half;
    wire drop0  = packet_drop & ~drop_half;
    wire drop1  = packet_drop & drop_half;

    always @(posedge clk) begin
        if (logic_reset) begin
            half0_state    <= FREE;
            half1_state    <= FREE;
            preferred_half <= 1'b0;
        end else begin
            if (drop0 | freed0)
                half0_state <= FREE;
            else if (open0)
                half0_state <= RECEIVING;
            else if (ready0)
                half0_state <= READY;
            else if (start0)
                half0_state <= READING;

            if (drop1 | freed1)
                half1_state <= FREE;
            else if (open1)
                half1_state <= RECEIVING;
            else if (ready1)
                half1_state <= READY;
            else if (start1)
                half1_state <= READING;

            if (packet_open)
                preferred_half <= ~packet_half;
        end
    end

    always @(posedge clk) begin
        if (ready0) begin
            half0_user <= hop_user;
            half0_hop  <= hop_index;
        end
        if (ready1) begin
            half1_user <= hop_user;
            half1_hop  <= hop_index;
        end
    end

    // Queue in order of completion
    always @(posedge clk) begin
        if (logic_reset) begin
            queue_count <= 2'd0;
            queue_head  <= 1'b0;
        end else begin
            if (hop_ready & ~start_now)
                queue_count <= queue_count + 2'd1;
            else if (start_now & ~hop_ready)
                queue_count <= queue_count - 2'd1;

            if (start_now)
                queue_head <= ~queue_head;
            else if (hop_ready & (queue_count == 2'd0))
                queue_head <= hop_half;
        end
    end

    // ========================================================================
    // Passes
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            pass_active  <= 1'b0;
            done_mask    <= 4'd0;
            free_pending <= 1'b0;
            free_mask    <= 4'd0;
            solve_due    <= 1'b0;
            started      <= 2'd0;
            committed    <= 2'd0;
            fetched      <= 1'b0;
        end else begin
            if (start_now) begin
                pass_active <= 1'b1;
                done_mask   <= 4'd0;
            end else if (done_all) begin
                pass_active <= 1'b0;
            end else if (pass_active) begin
                done_mask <= done_mask | lane_done;
            end

            if (start_now) begin
                free_pending <= 1'b1;
                free_mask    <= 4'd0;
            end else if (free_all) begin
                free_pending <= 1'b0;
            end else if (free_pending) begin
                free_mask <= free_mask | lane_half_free;
            end

            // Every pass owes the solver one hand-off
            if (start_now)
                solve_due <= 1'b1;
            else if (handoff_done)
                solve_due <= 1'b0;

            if (start_now)
                started <= started + 2'd1;
            if (commit_done)
                committed <= committed + 2'd1;

            if (start_now)
                fetched <= 1'b0;
            else if (fetch_done)
                fetched <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (start_now) begin
            reading_half <= queue_head;
            pass_user_q  <= head_user;
        end
    end

    // ========================================================================
    // Solver
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset)
            solver_busy_q <= 1'b0;
        else if (solve_started)
            solver_busy_q <= 1'b1;
        else if (solver_done)
            solver_busy_q <= 1'b0;
    end

    always @(posedge clk)
        if (solve_started)
            solve_user_q <= pass_user_q;

    assign solver_free = ~solver_busy_q & ~solver_busy & ~table_staged;
    assign pass_user   = pass_user_q;

    // Taps of solve k are committed once pass k+1 has started. The fetch for
    // pass j waits for the commit of solve j-2.
    assign commit_allowed = solves_behind;
    assign commit_user    = solve_user_q;
    assign fetch_wanted   = ~fetched & (queue_count != 2'd0) & ~solves_behind;
    assign fetch_user     = head_user;

    // ========================================================================
    // Readouts
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            readout_reading <= 1'b0;
            csi_mask        <= 4'd0;
        end else if (readout_now) begin
            readout_reading <= 1'b1;
            csi_mask        <= 4'd0;
        end else if (csi_all) begin
            readout_reading <= 1'b0;
        end else if (readout_reading) begin
            csi_mask <= csi_mask | lane_csi_done;
        end
    end

    always @(posedge clk)
        if (readout_now)
            readout_user <= request_user;

    assign readout_start = readout_now;

    // ========================================================================
    // Settings
    // ========================================================================
    // settings_valid comes from the far end of the strip, so it is registered
    // here. It rises only with settings_loaded, which blocks passes in the
    // same cycle, and image_pending blocks them in the cycles after it, so the
    // register never delays settings_ok. No pass runs before the first image,
    // so apply_now takes that image in the cycle it arrives, and settings_seen
    // lets a readout start only once settings_applied holds it.
    always @(posedge clk) begin
        if (logic_reset) begin
            settings_applied <= DEFAULT_SETTINGS;
            image_pending    <= 1'b0;
            settings_seen    <= 1'b0;
        end else begin
            if (apply_now)
                settings_applied <= settings_image;
            image_pending <= settings_loaded | (image_pending & ~apply_now);
            settings_seen <= settings_valid;
        end
    end

    // ========================================================================
    // Commands
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            ctl_start <= 1'b0;
            csi_start <= 1'b0;
        end else begin
            ctl_start <= start_now;
            csi_start <= readout_now;
        end
    end

    always @(posedge clk) begin
        if (start_now) begin
            ctl_half <= queue_head;
            ctl_user <= head_user;
            ctl_hop  <= head_hop;
        end
        if (readout_now)
            csi_user <= request_user;
    end

    assign pass_complete = done_all;

endmodule
