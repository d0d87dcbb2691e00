// ============================================================================
// srs_rsqrt_latency_check.v : pivot reciprocal latency properties
// ============================================================================
module srs_rsqrt_latency_check #(
    parameter BOUND = 8
) (
    input wire        clk,
    input wire        diag_valid,
    input wire [2:0]  diag_index,
    input wire [27:0] diag_sum,
    input wire [15:0] pivot_floor,
    input wire [2:0]  read_index,
    input wire        watch
);

    // Pivot unit as the solver connects it
    wire [17:0] read_mantissa;
    wire [2:0]  read_shift;
    wire        written;
    wire [2:0]  written_index;

    reg reset = 1'b1;

    always @(posedge clk)
        reset <= 1'b0;

    srs_solver_pivot u_pivot (
        .clk           (clk),
        .reset         (reset),
        .scan_mode     (1'b0),
        .diag_valid    (diag_valid && !reset),
        .diag_index    (diag_index),
        .diag_sum      (diag_sum),
        .pivot_floor   (pivot_floor),
        .read_index    (read_index),
        .read_mantissa (read_mantissa),
        .read_shift    (read_shift),
        .written       (written),
        .written_index (written_index)
    );

    // ------------------------------------------------------------------------
    // Environment of the factor phase
    // ------------------------------------------------------------------------
    // The floor is at least one and holds through the factor phase, and a
    // column's pivot is accumulated once, so one index does not recur within
    // the bound.
    reg [15:0] floor_before;
    reg [2:0]  index_history [0:BOUND];
    reg        valid_history [0:BOUND];
    integer    step;

    always @(posedge clk) begin
        floor_before     <= pivot_floor;
        index_history[0] <= diag_index;
        valid_history[0] <= diag_valid && !reset;
        for (step = 1; step <= BOUND; step = step + 1) begin
            index_history[step] <= index_history[step - 1];
            valid_history[step] <= valid_history[step - 1];
        end
    end

    always @(*) begin
        assume (pivot_floor != 16'd0);
        if (!reset)
            assume (pivot_floor == floor_before);
        for (step = 0; step <= BOUND; step = step + 1)
            if (diag_valid && valid_history[step])
                assume (index_history[step] != diag_index);
    end

    // ------------------------------------------------------------------------
    // One pivot, chosen freely, from its final accumulation on
    // ------------------------------------------------------------------------
    reg       watching = 1'b0;
    reg       seen = 1'b0;
    reg [2:0] watched_index;
    reg [4:0] age;

    always @(posedge clk) begin
        if (!watching && watch && diag_valid && !reset) begin
            watching      <= 1'b1;
            watched_index <= diag_index;
            age           <= 5'd0;
        end else if (watching && (age != 5'd31)) begin
            age <= age + 5'd1;
        end
        if (watching && written && (written_index == watched_index))
            seen <= 1'b1;
    end

    // Cycles from the final accumulation to the current one
    wire [4:0] elapsed = age + 5'd1;

    always @(*) begin
        // Reciprocal written to the file within the bound, whatever the pivot
        if (watching && (elapsed == BOUND))
            assert (seen);

        // From then on the entry holds a reciprocal of a pivot in 1..65535
        if (watching && seen && (elapsed <= BOUND) && (read_index == watched_index)) begin
            assert (read_mantissa > 18'd65536);
            assert (read_mantissa <= 18'd131072);
        end
    end

endmodule
