// ============================================================================
// srs_solver_pivot.v : pivot clamp, reciprocal square root and file
// ============================================================================
module srs_solver_pivot (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_mode,
    input  wire        diag_valid,
    input  wire [2:0]  diag_index,
    input  wire [27:0] diag_sum,
    input  wire [15:0] pivot_floor,
    input  wire [2:0]  read_index,
    output wire [17:0] read_mantissa,
    output wire [2:0]  read_shift,
    output wire        written,
    output wire [2:0]  written_index
);

    // ------------------------------------------------------------------------
    // Clamp to [floor, 65535]
    // ------------------------------------------------------------------------
    wire signed [27:0] raw     = diag_sum;
    wire signed [27:0] low     = {12'b0, pivot_floor};
    wire               below   = raw < low;
    wire               above   = raw > 28'sd65535;

    reg        clamp_valid;
    reg [2:0]  clamp_index;
    reg [15:0] clamped;

    always @(posedge clk) begin
        if (reset)
            clamp_valid <= 1'b0;
        else
            clamp_valid <= diag_valid;
    end

    always @(posedge clk) begin
        clamp_index <= diag_index;
        if (below)
            clamped <= pivot_floor;
        else if (above)
            clamped <= 16'hffff;
        else
            clamped <= raw[15:0];
    end

    // ------------------------------------------------------------------------
    // Reciprocal square root
    // ------------------------------------------------------------------------
    wire        root_valid;
    wire [2:0]  root_index;
    wire [17:0] root_mantissa;
    wire [2:0]  root_shift;

    srs_rsqrt u_rsqrt (
        .clk       (clk),
        .reset     (reset),
        .in_valid  (clamp_valid),
        .in_index  (clamp_index),
        .pivot     (clamped),
        .out_valid (root_valid),
        .out_index (root_index),
        .mantissa  (root_mantissa),
        .shift     (root_shift)
    );

    assign written       = root_valid;
    assign written_index = root_index;

    // ------------------------------------------------------------------------
    // Reciprocal file, one gated entry per pivot
    // ------------------------------------------------------------------------
    wire [20:0] entry [0:7];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            wire gated_clk;
            reg [20:0] value;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (root_valid && (root_index == k)),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                value <= {root_shift, root_mantissa};

            assign entry[k] = value;
        end
    endgenerate

    assign read_mantissa = entry[read_index][17:0];
    assign read_shift    = entry[read_index][20:18];

endmodule
