// ============================================================================
// srs_scheduler_tb.sv : top-level scheduling bench with partition models
// ============================================================================
`timescale 1ns/1ps
module srs_scheduler_tb;

    // ========================================================================
    // Clocks, resets and the design
    // ========================================================================
    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg rst_n = 1'b0;
    reg hresetn = 1'b0;

    always #0.5555 clk = ~clk;
    always #1.25 hclk = ~hclk;

    reg  [255:0] s_tdata;
    reg  [15:0]  s_tuser;
    reg          s_tlast;
    reg          s_tvalid;
    wire         s_tready;
    reg  [3:0]   req_user;
    reg          req_valid;
    wire         req_ready;
    wire [255:0] m_tdata;
    wire [15:0]  m_tuser;
    wire         m_tlast;
    wire         m_tvalid;
    reg          m_tready;
    reg          hsel;
    reg  [11:0]  haddr;
    reg  [1:0]   htrans;
    reg          hwrite;
    reg  [31:0]  hwdata;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         irq;
    wire [87:0]  scan_out;

    srs_recon dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .s_axis_est_tdata  (s_tdata),
        .s_axis_est_tuser  (s_tuser),
        .s_axis_est_tlast  (s_tlast),
        .s_axis_est_tvalid (s_tvalid),
        .s_axis_est_tready (s_tready),
        .csi_req_user      (req_user),
        .csi_req_valid     (req_valid),
        .csi_req_ready     (req_ready),
        .m_axis_csi_tdata  (m_tdata),
        .m_axis_csi_tuser  (m_tuser),
        .m_axis_csi_tlast  (m_tlast),
        .m_axis_csi_tvalid (m_tvalid),
        .m_axis_csi_tready (m_tready),
        .ahb_hsel          (hsel),
        .ahb_haddr         (haddr),
        .ahb_htrans        (htrans),
        .ahb_hwrite        (hwrite),
        .ahb_hsize         (3'd2),
        .ahb_hwdata        (hwdata),
        .ahb_hready        (hreadyout),
        .ahb_hreadyout     (hreadyout),
        .ahb_hresp         (hresp),
        .ahb_hrdata        (hrdata),
        .ahb_irq           (irq),
        .scan_en           (1'b0),
        .scan_mode         (1'b0),
        .scan_in           (88'd0),
        .scan_out          (scan_out)
    );

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8*64-1:0] what;
        begin
            $display("BENCH FAIL %0s at cycle %0d", what, cycle);
            $finish;
        end
    endtask

    // Watchdog
    initial begin
        #400000;
        fail("watchdog");
    end

    // ========================================================================
    // AHB-Lite master, one transfer at a time
    // ========================================================================
    task ahb_write;
        input [11:0] address;
        input [31:0] value;
        begin
            @(posedge hclk);
            hsel   <= 1'b1;
            htrans <= 2'b10;
            hwrite <= 1'b1;
            haddr  <= address;
            @(posedge hclk);
            while (!hreadyout)
                @(posedge hclk);
            hsel   <= 1'b0;
            htrans <= 2'b00;
            hwdata <= value;
            @(posedge hclk);
            while (!hreadyout)
                @(posedge hclk);
        end
    endtask

    task ahb_read;
        input  [11:0] address;
        output [31:0] value;
        begin
            @(posedge hclk);
            hsel   <= 1'b1;
            htrans <= 2'b10;
            hwrite <= 1'b0;
            haddr  <= address;
            @(posedge hclk);
            while (!hreadyout)
                @(posedge hclk);
            hsel   <= 1'b0;
            htrans <= 2'b00;
            @(posedge hclk);
            while (!hreadyout)
                @(posedge hclk);
            value = hrdata;
        end
    endtask

    // ========================================================================
    // Estimate packets
    // ========================================================================
    localparam PACKETS = 40;

    integer good_packets = 0;
    integer bad_packets  = 0;
    integer source_done  = 0;
    integer packet       = 0;
    integer beat         = 0;
    integer length       = 256;
    integer kind;
    integer antenna;
    reg [3:0] user;
    reg [1:0] hop;
    reg       started    = 1'b0;
    integer   pause      = 0;

    // Packets are driven and counted at clock edges, so the handshake is
    // sampled as the design samples it
    task new_packet;
        begin
            kind   = $urandom % 10;
            length = 256;
            if (kind == 8)
                length = 1 + ($urandom % 255);
            if (kind == 9)
                length = 257 + ($urandom % 40);
            // users 0 to 5 only, so users repeat and user 15 is never sounded
            user = $urandom % 6;
            hop  = $urandom % 4;
            // one user around the idle gaps, where commit timing shows
            if (packet >= 9 && packet <= 13) begin
                user   = 4'd2;
                length = 256;
            end
            beat = 0;
        end
    endtask

    initial begin
        s_tvalid = 1'b0;
        s_tlast  = 1'b0;
        s_tdata  = 256'd0;
        s_tuser  = 16'd0;
        new_packet;
    end

    always @(posedge clk) begin
        if (!started) begin
            started <= rst_n && (cycle > 100);
        end else if (!source_done) begin
            if (s_tvalid && s_tready) begin
                if (beat == length - 1) begin
                    if (length == 256)
                        good_packets = good_packets + 1;
                    else
                        bad_packets = bad_packets + 1;
                    packet = packet + 1;
                    new_packet;
                    // idle gaps longer than a solve, so solves finish
                    // before the next pass starts
                    if (packet == 10 || packet == 11 || packet == 12)
                        pause = 1500;
                    if (packet == PACKETS)
                        source_done = 1;
                end else begin
                    beat = beat + 1;
                end
            end
            if (pause != 0) begin
                pause = pause - 1;
                s_tvalid <= 1'b0;
            end else if (!source_done && ($urandom % 8 != 0 || packet > PACKETS / 2)) begin
                s_tvalid <= 1'b1;
                for (antenna = 0; antenna < 8; antenna = antenna + 1)
                    s_tdata[32*antenna +: 32] <= {packet[11:0], beat[7:0], antenna[2:0], user, hop, 3'd0};
                s_tuser <= (beat == 0) ? {10'h3FF, hop, user} : 16'hFFFF;
                s_tlast <= (beat == length - 1);
            end else begin
                s_tvalid <= 1'b0;
            end
        end else begin
            s_tvalid <= 1'b0;
        end
    end

    // ========================================================================
    // Readout requests and response checks
    // ========================================================================
    integer requests_sent = 0;
    integer responses     = 0;
    integer out_beat      = 0;
    integer request_start;
    integer longest       = 0;
    reg [3:0] expected_user;
    reg [31:0] word;
    integer q;
    integer l;
    integer k;

    integer request_wait = 600;

    initial begin
        req_valid = 1'b0;
        req_user  = 4'd0;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            if (req_valid && req_ready) begin
                req_valid     <= 1'b0;
                expected_user <= req_user;
                request_start <= cycle;
                requests_sent <= requests_sent + 1;
                request_wait  <= $urandom % 900;
            end else if (!req_valid && responses == requests_sent && (!source_done || requests_sent < 12)) begin
                if (request_wait == 0) begin
                    req_valid <= 1'b1;
                    // every fifth request names a user never sounded, others
                    // the user of the next pass or of a running pass
                    if (requests_sent % 5 == 4)
                        req_user <= 4'd15;
                    else if (requests_sent % 5 == 2 && dut.u_scheduler.queue_count != 2'd0)
                        req_user <= dut.u_scheduler.head_user;
                    else if (requests_sent % 2 == 1 && dut.u_scheduler.pass_active)
                        req_user <= dut.u_scheduler.pass_user_q;
                    else
                        req_user <= $urandom % 6;
                end else begin
                    request_wait <= request_wait - 1;
                end
            end
        end
    end

    always @(posedge clk)
        m_tready <= ($urandom % 4 != 0);

    always @(posedge clk) begin
        if (rst_n && m_tvalid && m_tready) begin
            q = out_beat / 4;
            l = out_beat % 4;
            for (k = 0; k < 8; k = k + 1) begin
                word = m_tdata[32*k +: 32];
                if (word[31:24] != 8'hC5 || word[23:18] != q || word[17:16] != l || word[15:12] != expected_user || word[11:9] != k) begin
                    $display("beat %0d word %0d: %h (point %0d lane %0d user %0d) expected user %0d", out_beat, k, word, word[23:18], word[17:16], word[15:12], expected_user);
                    fail("CSI beat content or order");
                end
                if (word[0] != m_tuser[12])
                    fail("CSI hop valid bit");
            end
            if (m_tuser != {3'd0, word[0], l[1:0], q[3:0], q[5:4], expected_user})
                fail("CSI tuser");
            if (expected_user == 4'd15 && m_tuser[12])
                fail("user never sounded has a valid hop");
            if (m_tlast != (out_beat == 255))
                fail("CSI tlast");
            if (out_beat == 255) begin
                out_beat  <= 0;
                responses <= responses + 1;
                if (cycle - request_start > longest)
                    longest = cycle - request_start;
            end else begin
                out_beat <= out_beat + 1;
            end
        end
    end

    // ========================================================================
    // A pass and its solve see one settings image
    // ========================================================================
    wire [22:0] port_settings = {dut.lane0_cfg_age_slope, dut.solver_cfg_threshold, dut.solver_cfg_avg_shift, dut.solver_cfg_lag_shift};
    reg  [22:0] pass_settings;
    reg         pass_open = 1'b0;

    always @(posedge clk) begin
        if (cycle < 100) begin
            pass_open <= 1'b0;
        end else if (dut.lane0_ctl_start) begin
            if (pass_open)
                fail("pass started before the previous solve");
            pass_settings <= port_settings;
            pass_open     <= 1'b1;
        end
        if (cycle >= 100 && pass_open && port_settings != pass_settings)
            fail("settings changed during a pass");
        if (dut.solver_ctl_start)
            pass_open <= 1'b0;
    end

    // ========================================================================
    // Pass gaps
    // ========================================================================
    integer passes = 0;
    integer last_done = 0;
    integer gap_sum = 0;
    integer gap_count = 0;
    integer gap_max = 0;
    always @(posedge clk) begin
        if (dut.lane0_ctl_done)
            last_done <= cycle;
        if (dut.lane0_ctl_start) begin
            passes <= passes + 1;
            if (last_done != 0 && cycle - last_done < 100) begin
                gap_sum   <= gap_sum + cycle - last_done;
                gap_count <= gap_count + 1;
                if (cycle - last_done > gap_max)
                    gap_max <= cycle - last_done;
            end
        end
    end

    // ========================================================================
    // Readout duration at the lanes, start to last word read
    // ========================================================================
    integer read_start = 0;
    integer read_max   = 0;
    integer read_sum   = 0;
    integer read_count = 0;
    always @(posedge clk) begin
        if (dut.lane0_csi_start)
            read_start <= cycle;
        if (dut.lane0_csi_done) begin
            read_sum   <= read_sum + cycle - read_start;
            read_count <= read_count + 1;
            if (cycle - read_start > read_max)
                read_max <= cycle - read_start;
        end
    end

    // ========================================================================
    // Cases reached
    // ========================================================================
    integer held_handoffs   = 0;
    integer blocked_passes  = 0;
    integer blocked_reads   = 0;
    always @(posedge clk) begin
        if (dut.u_lag_adder.replay_go)
            held_handoffs <= held_handoffs + 1;
        if (dut.u_scheduler.readout_blocks && dut.u_scheduler.fetched && !dut.u_scheduler.pass_active && dut.u_scheduler.queue_count != 0 && !dut.u_scheduler.solve_due)
            blocked_passes <= blocked_passes + 1;
        if (dut.u_scheduler.request_pending && dut.u_scheduler.pass_active && dut.u_scheduler.pass_user_q == dut.u_scheduler.request_user)
            blocked_reads <= blocked_reads + 1;
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    reg [31:0] value;
    initial begin
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr  = 12'd0;
        hwdata = 32'd0;
        #30;
        rst_n   = 1'b1;
        hresetn = 1'b1;

        ahb_read(12'h000, value);
        if (value != 32'h53525201)
            fail("ID");
        ahb_write(12'h004, 32'h7);
        // settings written during traffic
        repeat (3000) @(posedge clk);
        ahb_write(12'h01C, 32'd9);
        ahb_write(12'h010, 32'd18);
        repeat (2000) @(posedge clk);
        ahb_write(12'h018, 32'd40);

        wait (source_done);
        while (passes < good_packets || dut.u_scheduler.pass_active || dut.u_scheduler.solve_due || dut.u_solver.ctl_busy || requests_sent < 12 || responses < requests_sent)
            @(posedge clk);
        repeat (200) @(posedge clk);

        ahb_read(12'h020, value);
        if (value != good_packets)
            fail("PASS_COUNT");
        ahb_read(12'h024, value);
        if (value != bad_packets)
            fail("DROP_COUNT");
        ahb_read(12'h028, value);
        if (value != responses)
            fail("CSI_COUNT");
        ahb_read(12'h02C, value);
        if (value != 2)
            fail("CONFIG");
        ahb_read(12'h008, value);
        if (value != 7 || !irq)
            fail("IRQ_STATUS");
        ahb_write(12'h008, 32'h7);
        repeat (4) @(posedge hclk);
        if (irq)
            fail("irq after clear");
        if (dut.lane0_cfg_age_slope != 9 || dut.solver_cfg_lag_shift != 18 || dut.solver_cfg_threshold != 40)
            fail("settings not applied");

        $display("passes %0d dropped %0d readouts %0d", passes, bad_packets, responses);
        $display("held hand-offs %0d, cycles of passes behind readouts %0d, of readouts behind passes %0d", held_handoffs, blocked_passes, blocked_reads);
        if (held_handoffs == 0 || blocked_passes == 0 || blocked_reads == 0)
            fail("a case was not reached");
        $display("FIGURE pass_gap_mean %0d", gap_count ? gap_sum / gap_count : 0);
        $display("FIGURE pass_gap_max %0d", gap_max);
        $display("FIGURE readout_cycles_max %0d", longest);
        $display("FIGURE readout_read_mean %0d", read_count ? read_sum / read_count : 0);
        $display("FIGURE readout_read_max %0d", read_max);
        $display("BENCH PASS");
        $finish;
    end

endmodule
