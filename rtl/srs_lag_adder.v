// ============================================================================
// srs_lag_adder.v : cross-lane lag adder tree and hand-off buffer
// ============================================================================
module srs_lag_adder (
    input  wire         clk,
    input  wire         logic_reset,
    input  wire         scan_mode,

    // Lanes start together and send their lag words in step, so lane 0's
    // valid and index stand for all four
    input  wire         lane_valid,
    input  wire [2:0]   lane_index,
    input  wire [175:0] lane_re,
    input  wire [175:0] lane_im,

    input  wire         solver_free,
    input  wire [3:0]   pass_user,

    output wire         lag_valid,
    output wire [2:0]   lag_index,
    output wire [43:0]  lag_re,
    output wire [43:0]  lag_im,
    output wire         solve_start,
    output wire [3:0]   solve_user,
    output wire         handoff_done
);

    // ========================================================================
    // Adder tree, one stage per level
    // ========================================================================
    reg        pair_valid;
    reg [2:0]  pair_index;
    reg [43:0] pair01_re;
    reg [43:0] pair01_im;
    reg [43:0] pair23_re;
    reg [43:0] pair23_im;
    reg        sum_valid;
    reg [2:0]  sum_index;
    reg [43:0] sum_re;
    reg [43:0] sum_im;

    always @(posedge clk) begin
        if (logic_reset) begin
            pair_valid <= 1'b0;
            sum_valid  <= 1'b0;
        end else begin
            pair_valid <= lane_valid;
            sum_valid  <= pair_valid;
        end
    end

    always @(posedge clk) begin
        pair_index <= lane_index;
        pair01_re  <= lane_re[43:0]    + lane_re[87:44];
        pair01_im  <= lane_im[43:0]    + lane_im[87:44];
        pair23_re  <= lane_re[131:88]  + lane_re[175:132];
        pair23_im  <= lane_im[131:88]  + lane_im[175:132];
        sum_index  <= pair_index;
        sum_re     <= pair01_re + pair23_re;
        sum_im     <= pair01_im + pair23_im;
    end

    // ========================================================================
    // Hand-off
    // ========================================================================
    // The sums go straight to the solver when it is free at lag word 0.
    // Otherwise all eight words are held and sent once it is free.
    reg         streaming;
    reg [3:0]   held_count;
    reg         replaying;
    reg [2:0]   replay_index;
    reg [703:0] held;
    wire        held_clk;

    wire first_word = sum_valid & (sum_index == 3'd0);
    wire direct     = sum_valid & (first_word ? solver_free : streaming);
    wire hold_in    = sum_valid & ~direct;
    wire replay_go  = held_count[3] & ~replaying & solver_free;

    always @(posedge clk) begin
        if (logic_reset) begin
            streaming    <= 1'b0;
            held_count   <= 4'd0;
            replaying    <= 1'b0;
            replay_index <= 3'd0;
        end else begin
            if (first_word)
                streaming <= solver_free;
            if (hold_in)
                held_count <= held_count + 4'd1;
            if (replay_go) begin
                replaying    <= 1'b1;
                replay_index <= 3'd0;
            end else if (replaying) begin
                replay_index <= replay_index + 3'd1;
                if (replay_index == 3'd7) begin
                    replaying  <= 1'b0;
                    held_count <= 4'd0;
                end
            end
        end
    end

    srs_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (hold_in | replaying),
        .test_enable (scan_mode),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk)
        held <= {held[615:0], sum_im, sum_re};

    assign lag_valid    = direct | replaying;
    assign lag_index    = replaying ? replay_index : sum_index;
    assign lag_re       = replaying ? held[659:616] : sum_re;
    assign lag_im       = replaying ? held[703:660] : sum_im;
    assign solve_start  = lag_valid & (lag_index == 3'd0);
    assign solve_user   = pass_user;
    assign handoff_done = lag_valid & (lag_index == 3'd7);

endmodule
