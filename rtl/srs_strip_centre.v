// ============================================================================
// srs_strip_centre.v : top strip slice above the solver
// ============================================================================
module srs_strip_centre (
    input  wire         clk,
    input  wire         logic_reset,
    input  wire         scan_mode,

    // beat distribution, one stage across the centre column
    input  wire         beat_in_valid,
    input  wire [8:0]   beat_in_info,
    input  wire [255:0] beat_in_data,
    output reg          beat_out_valid,
    output reg  [8:0]   beat_out_info,
    output reg  [255:0] beat_out_data,

    // merge chain, one stage across the centre column
    input  wire         chain_in_valid,
    input  wire [7:0]   chain_in_select,
    input  wire [1:0]   chain_in_lane,
    input  wire         chain_in_hop_valid,
    input  wire [255:0] chain_in_data,
    output reg          chain_out_valid,
    output wire [7:0]   chain_out_select,
    output wire [1:0]   chain_out_lane,
    output wire         chain_out_hop_valid,
    output wire [255:0] chain_out_data,
    input  wire         advance,

    // summed lags and settings
    input  wire         lag_valid,
    input  wire [2:0]   lag_index,
    input  wire [43:0]  lag_re,
    input  wire [43:0]  lag_im,
    input  wire         solve_start,
    input  wire [3:0]   solve_user,
    input  wire [14:0]  settings,

    // status towards the scheduler and the filter table
    output reg          status_busy,
    output reg          status_done,
    output reg          status_tap_valid,
    output reg  [4:0]   status_tap_index,
    output reg  [31:0]  status_tap,

    // solver partition
    output reg          solver_rst_n,
    output reg          solver_lag_valid,
    output reg  [2:0]   solver_lag_index,
    output reg  [43:0]  solver_lag_re,
    output reg  [43:0]  solver_lag_im,
    output reg          solver_ctl_start,
    output reg  [3:0]   solver_ctl_user,
    input  wire         solver_ctl_busy,
    input  wire         solver_ctl_done,
    input  wire         solver_flt_valid,
    input  wire [4:0]   solver_flt_index,
    input  wire [31:0]  solver_flt_tap,
    output reg  [4:0]   solver_cfg_lag_shift,
    output reg  [1:0]   solver_cfg_avg_shift,
    output reg  [7:0]   solver_cfg_threshold
);

    // ========================================================================
    // Bus stages
    // ========================================================================
    reg [258:0] chain_data_q;
    wire        chain_clk;

    always @(posedge clk) begin
        if (logic_reset)
            beat_out_valid <= 1'b0;
        else
            beat_out_valid <= beat_in_valid;
    end

    // Kept apart from the select copies, which it equals
    (* keep *)
    always @(posedge clk) begin
        if (logic_reset)
            chain_out_valid <= 1'b0;
        else if (advance)
            chain_out_valid <= chain_in_valid;
    end

    // Kept apart from u_strip0's beat registers, which hold the same beat
    (* keep *)
    always @(posedge clk) begin
        beat_out_info <= beat_in_info;
        beat_out_data <= beat_in_data;
    end

    srs_clock_gate u_chain_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_mode),
        .gated_clk   (chain_clk)
    );

    always @(posedge chain_clk)
        chain_data_q <= {chain_in_lane, chain_in_hop_valid, chain_in_data};

    // Copies of chain_out_valid, one for each 32-bit slice of the next
    // stage's select (srs_strip_lane)
    genvar slice;

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : select_copies
            reg select_q;

            // Synthesis would merge equal registers back into one driver
            (* keep *)
            always @(posedge clk) begin
                if (logic_reset)
                    select_q <= 1'b0;
                else if (advance)
                    select_q <= chain_in_select[slice];
            end

            assign chain_out_select[slice] = select_q;
        end
    endgenerate

    assign chain_out_lane      = chain_data_q[258:257];
    assign chain_out_hop_valid = chain_data_q[256];
    assign chain_out_data      = chain_data_q[255:0];

    // ========================================================================
    // Solver inputs
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            solver_lag_valid <= 1'b0;
            solver_ctl_start <= 1'b0;
        end else begin
            solver_lag_valid <= lag_valid;
            solver_ctl_start <= solve_start;
        end
    end

    always @(posedge clk) begin
        solver_rst_n         <= ~logic_reset;
        solver_lag_index     <= lag_index;
        solver_lag_re        <= lag_re;
        solver_lag_im        <= lag_im;
        solver_ctl_user      <= solve_user;
        solver_cfg_lag_shift <= settings[4:0];
        solver_cfg_avg_shift <= settings[6:5];
        solver_cfg_threshold <= settings[14:7];
    end

    // ========================================================================
    // Solver outputs
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            status_busy      <= 1'b0;
            status_done      <= 1'b0;
            status_tap_valid <= 1'b0;
        end else begin
            status_busy      <= solver_ctl_busy;
            status_done      <= solver_ctl_done;
            status_tap_valid <= solver_flt_valid;
        end
    end

    always @(posedge clk) begin
        status_tap_index <= solver_flt_index;
        status_tap       <= solver_flt_tap;
    end

endmodule
