// ============================================================================
// srs_solver_tb.v : solver partition bench against the reference model
// ============================================================================
`timescale 1ns / 1ps

module srs_solver_tb;

    localparam RECORD      = 41;
    localparam MAX_RECORDS = 200;
    localparam SOLVE_LIMIT = 1500;

    // ------------------------------------------------------------------------
    // Clock and design
    // ------------------------------------------------------------------------
    real period_ns;
    reg  clk;
    reg  rst_n;

    reg         lag_valid;
    reg  [2:0]  lag_index;
    reg  [43:0] lag_re;
    reg  [43:0] lag_im;
    reg         ctl_start;
    reg  [3:0]  ctl_user;
    reg  [4:0]  cfg_lag_shift;
    reg  [1:0]  cfg_avg_shift;
    reg  [7:0]  cfg_threshold;
    wire        ctl_busy;
    wire        ctl_done;
    wire        flt_valid;
    wire [4:0]  flt_index;
    wire [31:0] flt_tap;
    wire [7:0]  scan_out;

    srs_solver dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .lag_valid     (lag_valid),
        .lag_index     (lag_index),
        .lag_re        (lag_re),
        .lag_im        (lag_im),
        .ctl_start     (ctl_start),
        .ctl_user      (ctl_user),
        .ctl_busy      (ctl_busy),
        .ctl_done      (ctl_done),
        .flt_valid     (flt_valid),
        .flt_index     (flt_index),
        .flt_tap       (flt_tap),
        .cfg_lag_shift (cfg_lag_shift),
        .cfg_avg_shift (cfg_avg_shift),
        .cfg_threshold (cfg_threshold),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (8'b0),
        .scan_out      (scan_out)
    );

    initial begin
        period_ns = 1.111;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("period %0.3f ns", period_ns);
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    reg [63:0] vectors [0:1 + RECORD * MAX_RECORDS - 1];
    reg [31:0] expected [0:23];

    integer errors;
    integer cycle;
    integer seed;

    always @(posedge clk)
        cycle <= cycle + 1;

    task fail;
        input [8 * 64 - 1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("BENCH FAIL at cycle %0d: %0s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------
    reg     expect_taps;
    reg     expect_busy;
    integer tap_count;
    integer last_tap_cycle;
    integer done_count;

    always @(posedge clk) begin
        if (rst_n && flt_valid) begin
            if (!expect_taps) begin
                fail("tap outside a solve");
            end else if (tap_count >= 24) begin
                fail("more than 24 taps");
            end else begin
                if (flt_index != tap_count[4:0])
                    fail("tap index out of order");
                if (flt_tap !== expected[tap_count]) begin
                    fail("tap value");
                    if (errors < 20)
                        $display("  tap %0d: got %08x expected %08x", tap_count, flt_tap, expected[tap_count]);
                end
                if ((tap_count > 0) && (last_tap_cycle != cycle - 1))
                    fail("taps not on consecutive cycles");
                tap_count = tap_count + 1;
                last_tap_cycle = cycle;
            end
        end
        if (rst_n && ctl_done) begin
            if ((tap_count != 24) || (last_tap_cycle != cycle - 1))
                fail("done not one cycle after the last tap");
            if (ctl_busy)
                fail("busy during done");
            done_count = done_count + 1;
        end
        if (rst_n && expect_busy && !ctl_busy)
            fail("busy low during a solve");
        if (scan_out !== 8'b0)
            fail("scan_out not tied low");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    task idle_inputs;
        begin
            lag_valid = 1'b0;
            ctl_start = 1'b0;
            lag_index = $random(seed);
            lag_re    = {$random(seed), $random(seed)};
            lag_im    = {$random(seed), $random(seed)};
            ctl_user  = $random(seed);
        end
    endtask

    task scramble_settings;
        begin
            cfg_lag_shift = $random(seed);
            cfg_avg_shift = $random(seed);
            cfg_threshold = $random(seed);
        end
    endtask

    task core_reset;
        input integer length;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (length) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    // Lag words 0..7 on consecutive cycles, ctl_start with word 0
    task send_lags;
        input integer base;
        input [63:0]  control;
        input         with_start;
        integer k;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                @(negedge clk);
                lag_valid = 1'b1;
                lag_index = k;
                lag_re    = vectors[base + 1 + k][43:0];
                lag_im    = vectors[base + 9 + k][43:0];
                ctl_start = with_start && (k == 0);
                ctl_user  = (k == 0) ? control[3:0] : $random(seed);
                if ((k == 1) && with_start && !ctl_busy)
                    fail("busy not raised the cycle after start");
                if (k == 0) begin
                    cfg_lag_shift = control[8:4];
                    cfg_avg_shift = control[10:9];
                    cfg_threshold = control[18:11];
                end else begin
                    scramble_settings;
                end
            end
            @(negedge clk);
            idle_inputs;
        end
    endtask

    integer records;
    integer record;
    integer base;
    integer index;
    integer start_cycle;
    integer latency;
    integer latency_max;
    integer latency_min;
    integer solves;
    integer waited;
    reg [63:0] control;

    initial begin
        errors      = 0;
        cycle       = 0;
        seed        = 7;
        expect_taps = 1'b0;
        expect_busy = 1'b0;
        tap_count   = 0;
        done_count  = 0;
        latency_max = 0;
        latency_min = 1 << 30;
        solves      = 0;
        rst_n       = 1'b0;
        idle_inputs;
        scramble_settings;
        $readmemh("tests/cases/solver/solves.hex", vectors);
        records = vectors[0];
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        for (record = 0; record < records; record = record + 1) begin
            base    = 1 + RECORD * record;
            control = vectors[base];
            for (index = 0; index < 24; index = index + 1)
                expected[index] = vectors[base + 17 + index][31:0];

            // stray lag words while idle are ignored
            if (record % 5 == 1) begin
                @(negedge clk);
                lag_valid = 1'b1;
                @(negedge clk);
                idle_inputs;
            end
            repeat (record % 7) @(negedge clk);

            if (ctl_busy)
                fail("busy while idle");
            tap_count   = 0;
            expect_taps = !control[19];
            start_cycle = cycle + 1;
            send_lags(base, control, 1'b1);
            expect_busy = !control[19];

            if (control[19]) begin
                // core reset part way through, at the specification's minimum length
                repeat (control[31:20]) @(negedge clk);
                expect_busy = 1'b0;
                core_reset(16);
                repeat (4) @(negedge clk);
                if (ctl_busy)
                    fail("busy after reset");
            end else begin
                // a start while busy is ignored
                if (record % 4 == 3) begin
                    repeat (100) @(negedge clk);
                    send_lags(base, control ^ 64'h7, 1'b1);
                end
                waited = 0;
                while ((tap_count < 24) && (waited < 4 * SOLVE_LIMIT)) begin
                    @(negedge clk);
                    waited = waited + 1;
                end
                if (tap_count < 24)
                    fail("solve did not finish");
                latency = last_tap_cycle - start_cycle;
                if (latency > latency_max)
                    latency_max = latency;
                if (latency < latency_min)
                    latency_min = latency;
                if (latency > SOLVE_LIMIT)
                    fail("solve over 1500 cycles");
                expect_busy = 1'b0;
                @(negedge clk);
                @(negedge clk);
                expect_taps = 1'b0;
                if (ctl_busy)
                    fail("busy after done");
                solves = solves + 1;
            end
        end

        if (done_count != solves)
            fail("done count");
        $display("solves %0d, cycles from lag word 0 to last tap %0d to %0d", solves, latency_min, latency_max);
        $display("FIGURE solve_cycles %0d", latency_max);
        if ((errors == 0) && (solves > 0))
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    // Watchdog
    initial begin
        #(period_ns * 400000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
