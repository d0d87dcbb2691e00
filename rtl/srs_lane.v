// ============================================================================
// srs_lane.v : lane partition of the SRS channel reconstructor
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
    output wire         ctl_busy,
    output wire         ctl_done,
    output wire         ctl_half_free,
    output wire [1:0]   ctl_cmacs,

    output wire         lag_valid,
    output wire [2:0]   lag_index,
    output wire [43:0]  lag_re,
    output wire [43:0]  lag_im,

    input  wire         csi_start,
    input  wire [3:0]   csi_user,
    input  wire         csi_next,
    output wire         csi_valid,
    output wire         csi_hop_valid,
    output wire [255:0] csi_data,
    output wire         csi_done,

    input  wire [7:0]   cfg_age_slope,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Complex MAC count
    `include "srs_params.vh"

    assign ctl_cmacs = CMAC_COUNT[1:0];

    // Chains are stitched after synthesis
    assign scan_out = 16'd0;

    // ========================================================================
    // Reset
    // ========================================================================
    // One registered copy per unit, so that the pin's budget does not have
    // to carry the reset across the partition
    wire [7:0] unit_reset;

    srs_reset_tree #(
        .COPIES (8)
    ) u_reset_tree (
        .clk    (clk),
        .reset  (~rst_n),
        .copies (unit_reset)
    );

    // ========================================================================
    // Pass sequencer
    // ========================================================================
    wire [3:0]               pass_user;
    wire [1:0]               pass_hop;
    wire                     tap_load;
    wire                     read_enable;
    wire                     read_half;
    wire [5:0]               read_address;
    wire                     window_shift;
    wire [CMAC_COUNT-1:0]    product_valid;
    wire [CMAC_COUNT-1:0]    product_second;
    wire [CMAC_COUNT-1:0]    product_conj;
    wire [32*CMAC_COUNT-1:0] a_select;
    wire [64*CMAC_COUNT-1:0] b_select;
    wire                     group_end;
    wire                     group_restart;
    wire                     group_lag;
    wire                     group_next_lag;
    wire [2:0]               group_index;
    wire [3:0]               group_point;
    wire                     group_first;
    wire                     group_last;
    wire                     pass_written;
    wire                     lags_sent;

    srs_lane_pass #(
        .CMAC_COUNT (CMAC_COUNT)
    ) u_pass (
        .clk            (clk),
        .rst_n          (~unit_reset[0]),
        .ctl_start      (ctl_start),
        .ctl_half       (ctl_half),
        .ctl_user       (ctl_user),
        .ctl_hop        (ctl_hop),
        .ctl_busy       (ctl_busy),
        .ctl_done       (ctl_done),
        .ctl_half_free  (ctl_half_free),
        .pass_user      (pass_user),
        .pass_hop       (pass_hop),
        .tap_load       (tap_load),
        .read_enable    (read_enable),
        .read_half      (read_half),
        .read_address   (read_address),
        .window_shift   (window_shift),
        .product_valid  (product_valid),
        .product_second (product_second),
        .product_conj   (product_conj),
        .a_select       (a_select),
        .b_select       (b_select),
        .group_end      (group_end),
        .group_restart  (group_restart),
        .group_lag      (group_lag),
        .group_next_lag (group_next_lag),
        .group_index    (group_index),
        .group_point    (group_point),
        .group_first    (group_first),
        .group_last     (group_last),
        .pass_written   (pass_written),
        .lags_sent      (lags_sent)
    );

    // ========================================================================
    // Hop buffer, window and taps
    // ========================================================================
    wire [255:0]  read_data;
    wire [2047:0] window;
    wire [767:0]  taps;

    srs_lane_hop_buffer u_hop_buffer (
        .clk          (clk),
        .rst_n        (~unit_reset[1]),
        .scan_mode    (scan_mode),
        .est_valid    (est_valid),
        .est_half     (est_half),
        .est_rb       (est_rb),
        .est_data     (est_data),
        .read_enable  (read_enable),
        .read_half    (read_half),
        .read_address (read_address),
        .read_data    (read_data)
    );

    srs_lane_window u_window (
        .clk       (clk),
        .scan_mode (scan_mode),
        .shift     (window_shift),
        .newest    (read_data),
        .window    (window)
    );

    srs_lane_taps u_taps (
        .clk       (clk),
        .rst_n     (~unit_reset[2]),
        .scan_mode (scan_mode),
        .flt_valid (flt_valid),
        .flt_index (flt_index),
        .flt_tap   (flt_tap),
        .load      (tap_load),
        .working   (taps)
    );

    // ========================================================================
    // Complex MAC units
    // ========================================================================
    wire [72*CMAC_COUNT-1:0] product_re;
    wire [72*CMAC_COUNT-1:0] product_im;

    genvar unit;
    generate
        for (unit = 0; unit < CMAC_COUNT; unit = unit + 1) begin : g_cmac
            wire [31:0] operand_a;
            wire [31:0] operand_b;

            srs_lane_operand u_operand (
                .window   (window),
                .taps     (taps),
                .a_select (a_select[32*unit +: 32]),
                .b_select (b_select[64*unit +: 64]),
                .a        (operand_a),
                .b        (operand_b)
            );

            srs_cmac u_cmac (
                .clk        (clk),
                .a          (operand_a),
                .b          (operand_b),
                .conj       (product_conj[unit]),
                .product_re (product_re[72*unit +: 72]),
                .product_im (product_im[72*unit +: 72])
            );
        end
    endgenerate

    // ========================================================================
    // Group totals
    // ========================================================================
    wire        total_valid;
    wire [35:0] total_re;
    wire [35:0] total_im;
    wire        total_lag;
    wire [2:0]  total_index;
    wire [3:0]  total_point;
    wire        total_last;
    wire [7:0]  total_select;

    srs_lane_reduce #(
        .CMAC_COUNT (CMAC_COUNT)
    ) u_reduce (
        .clk            (clk),
        .rst_n          (~unit_reset[3]),
        .product_re     (product_re),
        .product_im     (product_im),
        .product_valid  (product_valid),
        .product_second (product_second),
        .group_end      (group_end),
        .group_restart  (group_restart),
        .group_lag      (group_lag),
        .group_next_lag (group_next_lag),
        .group_index    (group_index),
        .group_point    (group_point),
        .group_first    (group_first),
        .group_last     (group_last),
        .total_valid    (total_valid),
        .total_re       (total_re),
        .total_im       (total_im),
        .total_lag      (total_lag),
        .total_index    (total_index),
        .total_point    (total_point),
        .total_last     (total_last),
        .total_select   (total_select)
    );

    srs_lane_lags u_lags (
        .clk        (clk),
        .rst_n      (~unit_reset[4]),
        .scan_mode  (scan_mode),
        .add_valid  (total_valid & total_lag),
        .add_lag    (total_index),
        .add_select (total_select),
        .add_last   (total_last),
        .add_re     (total_re),
        .add_im     (total_im),
        .lag_valid  (lag_valid),
        .lag_index  (lag_index),
        .lag_re     (lag_re),
        .lag_im     (lag_im),
        .lags_sent  (lags_sent)
    );

    // ========================================================================
    // Grid points and estimate store
    // ========================================================================
    wire [1023:0] write_data;
    wire          write_request;
    wire [7:0]    write_address;
    wire          read_request;
    wire [7:0]    store_address;
    wire [1:0]    store_slot;
    wire          read_grant;
    wire          point_loaded;
    wire [255:0]  point_data;

    srs_lane_points u_points (
        .clk           (clk),
        .scan_mode     (scan_mode),
        .point_valid   (total_valid & ~total_lag),
        .point_antenna (total_index),
        .point_index   (total_point),
        .point_re      (total_re[35:14]),
        .point_im      (total_im[35:14]),
        .pass_user     (pass_user),
        .pass_hop      (pass_hop),
        .write_data    (write_data),
        .write_request (write_request),
        .write_address (write_address),
        .pass_written  (pass_written)
    );

    srs_lane_store u_store (
        .clk           (clk),
        .rst_n         (~unit_reset[5]),
        .scan_mode     (scan_mode),
        .write_request (write_request),
        .write_address (write_address),
        .write_data    (write_data),
        .read_request  (read_request),
        .read_address  (store_address),
        .read_slot     (store_slot),
        .read_grant    (read_grant),
        .point_loaded  (point_loaded),
        .point_data    (point_data)
    );

    // ========================================================================
    // Ages and CSI readout
    // ========================================================================
    wire        age_strobe;
    wire [3:0]  age_user;
    wire [3:0]  age_valid;
    wire [31:0] age_values;

    srs_lane_ages u_ages (
        .clk         (clk),
        .rst_n       (~unit_reset[6]),
        .scan_mode   (scan_mode),
        .update      (ctl_done),
        .update_user (pass_user),
        .update_hop  (pass_hop),
        .read_strobe (age_strobe),
        .read_user   (age_user),
        .read_valid  (age_valid),
        .read_ages   (age_values)
    );

    srs_lane_csi u_csi (
        .clk           (clk),
        .rst_n         (~unit_reset[7]),
        .scan_mode     (scan_mode),
        .csi_start     (csi_start),
        .csi_user      (csi_user),
        .csi_next      (csi_next),
        .cfg_age_slope (cfg_age_slope),
        .csi_valid     (csi_valid),
        .csi_hop_valid (csi_hop_valid),
        .csi_data      (csi_data),
        .csi_done      (csi_done),
        .age_strobe    (age_strobe),
        .age_user      (age_user),
        .age_valid     (age_valid),
        .age_values    (age_values),
        .read_request  (read_request),
        .read_address  (store_address),
        .read_slot     (store_slot),
        .read_grant    (read_grant),
        .point_loaded  (point_loaded),
        .point_data    (point_data)
    );

endmodule
