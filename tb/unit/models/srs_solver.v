// ============================================================================
// srs_solver.v : solver port model for the top-level unit benches
// ============================================================================
module srs_solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        lag_valid,
    input  wire [2:0]  lag_index,
    input  wire [43:0] lag_re,
    input  wire [43:0] lag_im,
    input  wire        ctl_start,
    input  wire [3:0]  ctl_user,
    output reg         ctl_busy,
    output reg         ctl_done,
    output reg         flt_valid,
    output reg  [4:0]  flt_index,
    output reg  [31:0] flt_tap,
    input  wire [4:0]  cfg_lag_shift,
    input  wire [1:0]  cfg_avg_shift,
    input  wire [7:0]  cfg_threshold,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Checks the summed lag words of every solve and answers with 24 taps that
    // encode the solve number and user. Every third solve takes longer than a
    // pass, so lags must wait for it.

    assign scan_out = 8'd0;

    integer   solves;
    integer   words;
    integer   timer;
    integer   length;
    reg [3:0] user;
    reg [14:0] settings;
    reg       receiving;
    integer   t;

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
            $display("BENCH FAIL solver model: %0s", what);
            $finish;
        end
    endtask

    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_busy  <= 1'b0;
            ctl_done  <= 1'b0;
            flt_valid <= 1'b0;
            solves    <= 0;
            receiving <= 1'b0;
        end else begin
            ctl_done  <= 1'b0;
            flt_valid <= 1'b0;
            if (ctl_start) begin
                if (ctl_busy)
                    fail("solve start while busy");
                if (!lag_valid || lag_index != 0)
                    fail("solve start without lag word 0");
                user      <= ctl_user;
                settings  <= {cfg_threshold, cfg_avg_shift, cfg_lag_shift};
                ctl_busy  <= 1'b1;
                receiving <= 1'b1;
                words     <= 0;
                timer     <= 0;
                length    <= (solves % 3 == 2) ? 700 : 150;
            end
            if (lag_valid) begin
                if (!(ctl_start || receiving))
                    fail("lag word outside a solve");
                t = ctl_start ? 0 : words;
                if (lag_index != t)
                    fail("lag words out of order");
                if (lag_re != (solves * 8 + t + 1) * 10 || lag_im != (solves * 8 + t) * 4)
                    fail("lag sum");
                words <= t + 1;
                if (t == 7)
                    receiving <= 1'b0;
            end else if (receiving && !ctl_start) begin
                fail("gap in the lag words");
            end
            if (ctl_busy && !ctl_start) begin
                timer <= timer + 1;
                if (timer >= length && timer < length + 24) begin
                    flt_valid <= 1'b1;
                    flt_index <= timer - length;
                    flt_tap   <= {4'hC, solves[11:0], user, 1'b0, 2'((timer - length) / 8), 3'((timer - length) % 8), 6'd0};
                end
                if (timer == length + 24) begin
                    ctl_done <= 1'b1;
                    ctl_busy <= 1'b0;
                    solves   <= solves + 1;
                end
            end
        end
    end

endmodule
