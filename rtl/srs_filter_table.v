// ============================================================================
// srs_filter_table.v : filter table, tap staging, commit and fetch
// ============================================================================
module srs_filter_table (
    input  wire        clk,
    input  wire        logic_reset,
    input  wire        scan_mode,

    input  wire        tap_valid,
    input  wire [4:0]  tap_index,
    input  wire [31:0] tap_value,
    input  wire        solve_done,

    input  wire        commit_allowed,
    input  wire [3:0]  commit_user,
    input  wire        fetch_wanted,
    input  wire [3:0]  fetch_user,

    output reg         staged,
    output wire        commit_done,
    output wire        fetch_done,

    output reg         flt_valid,
    output reg  [4:0]  flt_index,
    output reg  [31:0] flt_tap
);

    localparam [1:0] LOAD   = 2'd0;
    localparam [1:0] IDLE   = 2'd1;
    localparam [1:0] COMMIT = 2'd2;
    localparam [1:0] FETCH  = 2'd3;

    // Default interpolator: 0.5 on the two taps around each filter's target
    localparam [31:0]  HALF       = 32'h0000_2000;
    localparam [31:0]  ZERO       = 32'h0000_0000;
    localparam [255:0] DEFAULT_F0 = {ZERO, ZERO, ZERO, HALF, HALF, ZERO, ZERO, ZERO};
    localparam [255:0] DEFAULT_F1 = {ZERO, ZERO, ZERO, ZERO, ZERO, HALF, HALF, ZERO};
    localparam [255:0] DEFAULT_F2 = {ZERO, HALF, HALF, ZERO, ZERO, ZERO, ZERO, ZERO};

    // ========================================================================
    // Staging register
    // ========================================================================
    wire [767:0] staging;

    genvar tap;
    generate
        for (tap = 0; tap < 24; tap = tap + 1) begin : stage
            reg [31:0] value;
            wire       tap_clk;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (tap_valid & (tap_index == tap)),
                .test_enable (scan_mode),
                .gated_clk   (tap_clk)
            );

            always @(posedge tap_clk)
                value <= tap_value;

            assign staging[32*tap+31:32*tap] = value;
        end
    endgenerate

    // ========================================================================
    // Table sequencer
    // ========================================================================
    reg [1:0] state;
    reg [5:0] step;
    reg [3:0] fetch_user_q;
    reg       ram_ce;
    reg       ram_we;
    reg [5:0] ram_addr;
    reg       ram_default;
    reg [1:0] ram_word;

    wire [255:0] ram_rdata;
    wire [4:0]   tap_number = step[4:0] - 5'd1;
    wire         commit_now = staged & commit_allowed;
    wire         commit_end = (state == COMMIT) & (step[1:0] == 2'd2);
    wire         fetch_end  = (state == FETCH) & (step[4:0] == 5'd24);
    wire         next_read  = (step[4:0] == 5'd7) | (step[4:0] == 5'd15);

    always @(posedge clk) begin
        if (logic_reset) begin
            state  <= LOAD;
            step   <= 6'd0;
            ram_ce <= 1'b0;
            staged <= 1'b0;
        end else begin
            if (solve_done)
                staged <= 1'b1;
            else if (commit_end)
                staged <= 1'b0;

            case (state)
                // every used word gets the default interpolator
                LOAD: begin
                    ram_ce      <= (step[1:0] != 2'd3);
                    ram_we      <= 1'b1;
                    ram_addr    <= step;
                    ram_default <= 1'b1;
                    ram_word    <= step[1:0];
                    step        <= step + 6'd1;
                    if (step == 6'd63)
                        state <= IDLE;
                end

                IDLE: begin
                    step <= 6'd0;
                    if (commit_now) begin
                        state       <= COMMIT;
                        ram_ce      <= 1'b1;
                        ram_we      <= 1'b1;
                        ram_addr    <= {commit_user, 2'd0};
                        ram_default <= 1'b0;
                        ram_word    <= 2'd0;
                    end else if (fetch_wanted) begin
                        state        <= FETCH;
                        fetch_user_q <= fetch_user;
                        ram_ce       <= 1'b1;
                        ram_we       <= 1'b0;
                        ram_addr     <= {fetch_user, 2'd0};
                    end else begin
                        ram_ce <= 1'b0;
                    end
                end

                // three words in consecutive cycles
                COMMIT: begin
                    step     <= step + 6'd1;
                    ram_addr <= {commit_user, step[1:0] + 2'd1};
                    ram_word <= step[1:0] + 2'd1;
                    if (commit_end) begin
                        state  <= IDLE;
                        ram_ce <= 1'b0;
                    end
                end

                // a read every eight cycles, eight taps from each word
                FETCH: begin
                    step     <= step + 6'd1;
                    ram_ce   <= next_read;
                    ram_addr <= {fetch_user_q, step[4:3] + 2'd1};
                    if (fetch_end)
                        state <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Tap output
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset)
            flt_valid <= 1'b0;
        else
            flt_valid <= (state == FETCH) & (step[4:0] != 5'd0);
    end

    always @(posedge clk) begin
        flt_index <= tap_number;
        flt_tap   <= ram_rdata[32*tap_number[2:0] +: 32];
    end

    // ========================================================================
    // Table macro
    // ========================================================================
    reg [255:0] default_word;
    reg [255:0] staged_word;

    always @(*) begin
        case (ram_word)
            2'd0:    default_word = DEFAULT_F0;
            2'd1:    default_word = DEFAULT_F1;
            default: default_word = DEFAULT_F2;
        endcase
    end

    always @(*) begin
        case (ram_word)
            2'd0:    staged_word = staging[255:0];
            2'd1:    staged_word = staging[511:256];
            default: staged_word = staging[767:512];
        endcase
    end

    srs_ram_64x256 u_table (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_default ? default_word : staged_word),
        .rdata (ram_rdata)
    );

    assign commit_done = commit_end;
    assign fetch_done  = fetch_end;

endmodule
