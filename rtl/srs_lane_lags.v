// ============================================================================
// srs_lane_lags.v : lag accumulators and serial lag output
// ============================================================================
module srs_lane_lags (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_mode,

    input  wire               add_valid,
    input  wire [2:0]         add_lag,
    input  wire [7:0]         add_select,
    input  wire               add_last,
    input  wire [35:0]        add_re,
    input  wire [35:0]        add_im,

    output reg                lag_valid,
    output reg  [2:0]         lag_index,
    output reg  [43:0]        lag_re,
    output reg  [43:0]        lag_im,
    output reg                lags_sent
);

    wire reset = ~rst_n;

    wire [43:0] bank_re [0:7];
    wire [43:0] bank_im [0:7];

    // ========================================================================
    // Accumulate in three stages
    // ========================================================================
    // Bits 11:0 are added in stage one, next to the read mux, 27:12 in stage
    // two and 43:28 in stage three, each with the carry of the stage before.
    // A lag is updated at most once per RB, and its updates are at least
    // three cycles apart, so the write of stage three lands before the next
    // read of the same lag. The serial output shares the read port, since
    // it starts only after the last update of the pass. add_select is
    // one-hot, or zero for the first contribution of a lag, so the read
    // itself gives the zero base.
    reg        sending;
    reg [2:0]  send_lag;
    reg [7:0]  send_select;
    reg [43:0] base_re;
    reg [43:0] base_im;
    integer    entry;

    always @(*) begin
        base_re = 44'd0;
        base_im = 44'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            base_re = base_re | (bank_re[entry] & {44{add_select[entry] | send_select[entry]}});
            base_im = base_im | (bank_im[entry] & {44{add_select[entry] | send_select[entry]}});
        end
    end

    wire [43:0] wide_re  = {{8{add_re[35]}}, add_re};
    wire [43:0] wide_im  = {{8{add_im[35]}}, add_im};

    wire [12:0] first_re = {1'b0, base_re[11:0]} + {1'b0, wide_re[11:0]};
    wire [12:0] first_im = {1'b0, base_im[11:0]} + {1'b0, wide_im[11:0]};

    reg        stage1_valid;
    reg        stage1_last;
    reg [2:0]  stage1_lag;
    reg [12:0] stage1_re;
    reg [12:0] stage1_im;
    reg [63:0] stage1_rest_re;
    reg [63:0] stage1_rest_im;

    always @(posedge clk) begin
        if (reset) begin
            stage1_valid <= 1'b0;
            stage1_last  <= 1'b0;
        end else begin
            stage1_valid <= add_valid;
            stage1_last  <= add_valid & add_last;
        end
    end

    // Remaining bits as {bank 43:12, total 43:12}
    always @(posedge clk) begin
        stage1_lag     <= add_lag;
        stage1_re      <= first_re;
        stage1_im      <= first_im;
        stage1_rest_re <= {base_re[43:12], wide_re[43:12]};
        stage1_rest_im <= {base_im[43:12], wide_im[43:12]};
    end

    wire [16:0] second_re = {1'b0, stage1_rest_re[47:32]} + {1'b0, stage1_rest_re[15:0]} + {16'd0, stage1_re[12]};
    wire [16:0] second_im = {1'b0, stage1_rest_im[47:32]} + {1'b0, stage1_rest_im[15:0]} + {16'd0, stage1_im[12]};

    reg        stage2_valid;
    reg        stage2_last;
    reg [2:0]  stage2_lag;
    reg [27:0] stage2_re;
    reg [27:0] stage2_im;
    reg        stage2_carry_re;
    reg        stage2_carry_im;
    reg [31:0] stage2_rest_re;
    reg [31:0] stage2_rest_im;

    always @(posedge clk) begin
        if (reset) begin
            stage2_valid <= 1'b0;
            stage2_last  <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_last  <= stage1_last;
        end
    end

    // Remaining bits as {bank 43:28, total 43:28}
    always @(posedge clk) begin
        stage2_lag      <= stage1_lag;
        stage2_re       <= {second_re[15:0], stage1_re[11:0]};
        stage2_im       <= {second_im[15:0], stage1_im[11:0]};
        stage2_carry_re <= second_re[16];
        stage2_carry_im <= second_im[16];
        stage2_rest_re  <= {stage1_rest_re[63:48], stage1_rest_re[31:16]};
        stage2_rest_im  <= {stage1_rest_im[63:48], stage1_rest_im[31:16]};
    end

    wire [15:0] third_re = stage2_rest_re[31:16] + stage2_rest_re[15:0] + {15'd0, stage2_carry_re};
    wire [15:0] third_im = stage2_rest_im[31:16] + stage2_rest_im[15:0] + {15'd0, stage2_carry_im};

    // ========================================================================
    // Bank, one clock gate per lag
    // ========================================================================
    genvar lag;
    generate
        for (lag = 0; lag < 8; lag = lag + 1) begin : g_bank
            localparam [2:0] INDEX = lag;

            wire       entry_clk;
            reg [43:0] entry_re;
            reg [43:0] entry_im;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage2_valid & (stage2_lag == INDEX)),
                .test_enable (scan_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_re <= {third_re, stage2_re};
                entry_im <= {third_im, stage2_im};
            end

            assign bank_re[lag] = entry_re;
            assign bank_im[lag] = entry_im;
        end
    endgenerate

    // ========================================================================
    // Serial output
    // ========================================================================
    // Sending starts once the last lag group of the pass has been written.

    always @(posedge clk) begin
        if (reset) begin
            sending     <= 1'b0;
            send_lag    <= 3'd0;
            send_select <= 8'd0;
            lag_valid <= 1'b0;
            lag_index <= 3'd0;
            lags_sent <= 1'b0;
        end else begin
            lag_valid <= sending;
            lags_sent <= sending & (send_lag == 3'd7);
            if (sending)
                lag_index <= send_lag;
            if (stage2_last) begin
                sending     <= 1'b1;
                send_lag    <= 3'd0;
                send_select <= 8'd1;
            end else if (sending) begin
                sending     <= send_lag != 3'd7;
                send_lag    <= send_lag + 3'd1;
                send_select <= {send_select[6:0], 1'b0};
            end
        end
    end

    always @(posedge clk) begin
        if (sending) begin
            lag_re <= base_re;
            lag_im <= base_im;
        end
    end

endmodule
