// ============================================================================
// srs_lane.v : lane port model for the top-level unit benches
// ============================================================================
module srs_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         est_valid,
    input  wire         est_half,
    input  wire [5:0]   est_rb,
    input  wire [255:0] est_data,
    input  wire         flt_valid,
    input  wire [4:0]   flt_index,
    input  wire [31:0]  flt_tap,
    input  wire         ctl_start,
    input  wire         ctl_half,
    input  wire [3:0]   ctl_user,
    input  wire [1:0]   ctl_hop,
    output reg          ctl_busy,
    output reg          ctl_done,
    output reg          ctl_half_free,
    output wire [1:0]   ctl_cmacs,
    output reg          lag_valid,
    output reg  [2:0]   lag_index,
    output reg  [43:0]  lag_re,
    output reg  [43:0]  lag_im,
    input  wire         csi_start,
    input  wire [3:0]   csi_user,
    input  wire         csi_next,
    output reg          csi_valid,
    output reg          csi_hop_valid,
    output reg  [255:0] csi_data,
    output reg          csi_done,
    input  wire [7:0]   cfg_age_slope,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Stands in for the lane partition with its ports and protocol only. It checks
    // the beats of each pass, the filter set rule and the readout and pass
    // ordering, and answers with words that encode where they came from.

    localparam PASS_CYCLES = 300;

    assign ctl_cmacs = 2'd2;
    assign scan_out  = 16'd0;

    reg [255:0] buffer [0:1][0:63];
    reg [31:0]  shadow [0:23];
    reg [31:0]  working [0:23];
    reg [3:0]   pass_users [0:4095];
    reg         hop_valid [0:15][0:3];
    integer     lane;
    integer     passes;
    integer     pass_timer;
    integer     last_sequence;
    reg [3:0]   pass_user;
    reg [1:0]   pass_hop;
    reg         reading;
    reg [3:0]   reading_user;
    integer     requests;
    integer     answers;
    integer     last_next;
    integer     now;
    integer     due [0:63];
    integer     i;
    integer     k;
    integer     expected;
    reg         failed;
    reg [31:0]  word;
    reg [1:0]   filter;

    initial begin
        passes        = 0;
        last_sequence = -1;
        now           = 0;
    end

    // lane number from the instance name, u_lane0 to u_lane3
    string name;
    initial begin
        name = $sformatf("%m");
        lane = name.getc(name.len() - 1) - "0";
    end

    // Nothing is judged before a first reset of four cycles: until the
    // synchronisers have filled, the design's outputs are those of its
    // power-up state.
    reg     reset_seen = 1'b0;
    integer reset_cycles = 0;
    always @(posedge clk) begin
        reset_cycles <= rst_n ? 0 : reset_cycles + 1;
        if (reset_cycles >= 4)
            reset_seen <= 1'b1;
    end

    task fail;
        input [8*64-1:0] what;
        if (reset_seen) begin
            $display("BENCH FAIL lane model %m: %0s at %0t", what, $time);
            $finish;
        end
    endtask

    // the default interpolator word of filter f, tap t
    function [31:0] default_tap;
        input integer f;
        input integer t;
        begin
            default_tap = 32'd0;
            if (f == 0 && (t == 3 || t == 4))
                default_tap = 32'h2000;
            if (f == 1 && (t == 1 || t == 2))
                default_tap = 32'h2000;
            if (f == 2 && (t == 5 || t == 6))
                default_tap = 32'h2000;
        end
    endfunction

    always @(posedge clk) begin
        now <= now + 1;
        if (!rst_n) begin
            ctl_busy      <= 1'b0;
            ctl_done      <= 1'b0;
            ctl_half_free <= 1'b0;
            lag_valid     <= 1'b0;
            csi_valid     <= 1'b0;
            csi_done      <= 1'b0;
            reading       <= 1'b0;
            passes        <= 0;
            last_sequence <= -1;
            for (i = 0; i < 16; i = i + 1)
                for (k = 0; k < 4; k = k + 1)
                    hop_valid[i][k] <= 1'b0;
        end else begin
            ctl_done      <= 1'b0;
            ctl_half_free <= 1'b0;
            lag_valid     <= 1'b0;
            csi_valid     <= 1'b0;
            csi_done      <= 1'b0;

            if (est_valid)
                buffer[est_half][est_rb] <= est_data;
            if (flt_valid)
                shadow[flt_index[4:3] * 8 + flt_index[2:0]] <= flt_tap;

            // pass start: check the hop and the filters
            if (ctl_start) begin
                if (ctl_busy)
                    fail("start while busy");
                if (reading && reading_user == ctl_user)
                    fail("pass starts during a readout of its user");
                for (i = 0; i < 64; i = i + 1) begin
                    for (k = 0; k < 8; k = k + 1) begin
                        word = buffer[ctl_half][i][32*k +: 32];
                        if (word[31:20] != buffer[ctl_half][0][31:20])
                            fail("mixed packets in one half");
                        if (word[19:12] != 4 * i + lane || word[11:9] != k)
                            fail("beat in the wrong place");
                        if (word[8:5] != ctl_user || word[4:3] != ctl_hop)
                            fail("user or hop of the beats");
                    end
                end
                if ($signed({20'd0, buffer[ctl_half][0][31:20]}) <= last_sequence)
                    fail("hops out of order");
                last_sequence <= buffer[ctl_half][0][31:20];
                for (i = 0; i < 24; i = i + 1) begin
                    working[i] = shadow[i];
                    filter = i / 8;
                    // expected: latest solve of this user from passes 0 .. j-2
                    expected = -1;
                    for (k = 0; k + 2 <= passes; k = k + 1)
                        if (pass_users[k] == ctl_user)
                            expected = k;
                    if (expected < 0) begin
                        if (shadow[i] != default_tap(filter, i % 8))
                            fail("filters should be the default");
                    end else begin
                        if (shadow[i] != {4'hC, expected[11:0], ctl_user, 1'b0, filter, i[2:0], 6'd0})
                            fail("filters from the wrong solve");
                    end
                end
                pass_users[passes] <= ctl_user;
                pass_user  <= ctl_user;
                pass_hop   <= ctl_hop;
                ctl_busy   <= 1'b1;
                pass_timer <= 0;
            end else if (ctl_busy) begin
                pass_timer <= pass_timer + 1;
                if (pass_timer == PASS_CYCLES - 20)
                    ctl_half_free <= 1'b1;
                if (pass_timer >= PASS_CYCLES && pass_timer < PASS_CYCLES + 8) begin
                    lag_valid <= 1'b1;
                    lag_index <= pass_timer - PASS_CYCLES;
                    lag_re    <= (passes * 8 + pass_timer - PASS_CYCLES + 1) * (lane + 1);
                    lag_im    <= passes * 8 + pass_timer - PASS_CYCLES;
                end
                if (pass_timer == PASS_CYCLES + 8) begin
                    ctl_done  <= 1'b1;
                    ctl_busy  <= 1'b0;
                    passes    <= passes + 1;
                    hop_valid[pass_user][pass_hop] <= 1'b1;
                end
            end

            // readout
            if (csi_start) begin
                if (reading)
                    fail("readout start during a readout");
                if (ctl_busy && pass_user == csi_user)
                    fail("readout starts during a pass of its user");
                reading      <= 1'b1;
                reading_user <= csi_user;
                requests     <= 0;
                answers      <= 0;
                last_next    <= -100;
            end
            if (csi_next) begin
                if (!reading || requests >= 64)
                    fail("point request outside a readout");
                if (now - last_next < 4)
                    fail("point requests closer than four cycles");
                last_next      <= now;
                due[requests]  <= now + 3 + ((requests * 7 + lane * 5) % 12);
                requests       <= requests + 1;
            end
            if (reading && answers < requests && now >= due[answers]) begin
                csi_valid     <= 1'b1;
                csi_hop_valid <= hop_valid[reading_user][answers / 16];
                for (k = 0; k < 8; k = k + 1)
                    csi_data[32*k +: 32] <= {8'hC5, answers[5:0], lane[1:0], reading_user, k[2:0], 8'd0, hop_valid[reading_user][answers / 16]};
                answers <= answers + 1;
                if (answers == 63) begin
                    csi_done <= 1'b1;
                    reading  <= 1'b0;
                end
            end
        end
    end

endmodule
