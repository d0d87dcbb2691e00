// ============================================================================
// srs_params.vh : lane sizing and settings defaults
// ============================================================================
// Included inside the body of every module that uses these values. A build
// chooses another MAC count (1 to 3) by defining SRS_CMAC_COUNT.

`ifndef SRS_CMAC_COUNT
`define SRS_CMAC_COUNT 1
`endif

// Complex MAC units per lane
localparam CMAC_COUNT = `SRS_CMAC_COUNT;

// Settings defaults
localparam [7:0]  DEFAULT_AGE_SLOPE = 8'd4;
localparam [7:0]  DEFAULT_THRESHOLD = 8'd32;
localparam [1:0]  DEFAULT_AVG_SHIFT = 2'd2;
localparam [4:0]  DEFAULT_LAG_SHIFT = 5'd20;

// Packed as the settings image: {age_slope, threshold, avg_shift, lag_shift}
localparam [22:0] DEFAULT_SETTINGS  = {DEFAULT_AGE_SLOPE, DEFAULT_THRESHOLD, DEFAULT_AVG_SHIFT, DEFAULT_LAG_SHIFT};
