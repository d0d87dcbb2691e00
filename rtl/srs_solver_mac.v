// ============================================================================
// srs_solver_mac.v : shared operand select, four multipliers, accumulators
// ============================================================================
module srs_solver_mac (
    input  wire               clk,
    input  wire               reset,
    input  wire               scan_mode,

    // slot at operand select
    input  wire               op_valid,
    input  wire [1:0]         op_mode,
    input  wire               op_x_cache,
    input  wire               op_y_cache,
    input  wire [1:0]         op_scale_source,
    input  wire               op_sub_u,
    input  wire               op_sub_v,
    input  wire               op_neg_u,
    input  wire               op_neg_v,
    input  wire               op_first,
    input  wire               op_last,
    input  wire [1:0]         op_init,
    input  wire [2:0]         op_kind,
    input  wire [7:0]         op_tag,
    input  wire               cache_write,
    input  wire [2:0]         cache_index,

    // operand sources
    input  wire [79:0]        factor_data,
    input  wire [31:0]        profile_data,
    input  wire signed [15:0] cosine_0,
    input  wire signed [15:0] sine_0,
    input  wire signed [15:0] cosine_1,
    input  wire signed [15:0] sine_1,
    input  wire [15:0]        noise_floor,
    input  wire [7:0]         threshold,
    input  wire [15:0]        level,
    input  wire [15:0]        diagonal,
    input  wire [17:0]        recip_mantissa,
    input  wire [2:0]         recip_shift,
    output wire [2:0]         recip_index,

    // accumulator
    output reg                acc_valid,
    output reg                acc_last,
    output reg  [2:0]         acc_kind,
    output reg  [7:0]         acc_tag,
    output reg  signed [43:0] acc_re,
    output reg  signed [43:0] acc_im,

    // scale results, apart because they overtake row sums in flight
    output reg                scaled_valid,
    output reg  [7:0]         scaled_tag,
    output reg  [2:0]         scaled_shift,
    output reg  signed [43:0] scaled_re,
    output reg  signed [43:0] scaled_im
);

    localparam MODE_PROFILE = 2'd0;
    localparam MODE_REBUILD = 2'd1;
    localparam MODE_COMPLEX = 2'd2;

    localparam SOURCE_BASE  = 2'd0;
    localparam SOURCE_ZERO  = 2'd1;

    localparam INIT_ZERO    = 2'd0;
    localparam INIT_HALF    = 2'd1;
    localparam INIT_DIAG    = 2'd2;

    localparam KIND_ROW     = 3'd4;
    localparam KIND_SCALE   = 3'd5;

    // ------------------------------------------------------------------------
    // Row cache, one gated entry each
    // ------------------------------------------------------------------------
    wire [39:0] cache_entry [0:7];

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_cache
            wire gated_clk;
            reg [39:0] value;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (cache_write && (cache_index == k)),
                .test_enable (scan_mode),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                value <= factor_data[39:0];

            assign cache_entry[k] = value;
        end
    endgenerate

    assign cache_entry[7] = 40'b0;

    wire [39:0] cached = cache_entry[cache_index];

    // ------------------------------------------------------------------------
    // Scale injection from a finished row sum
    // ------------------------------------------------------------------------
    // A row sum holds t * 65536 with its rounding, so t = sat20(sum >>> 16). Its
    // scale operation enters the operand registers at once, in the slot that
    // the sequencer left free.
    wire inject = acc_valid && acc_last && (acc_kind == KIND_ROW);

    assign recip_index = (acc_tag[7:6] == 2'd2) ? ~acc_tag[5:3] : acc_tag[5:3];

    function [19:0] sat20;
        input signed [27:0] value;
        begin
            if (value > 28'sd524287)
                sat20 = 20'h7ffff;
            else if (value < -28'sd524288)
                sat20 = 20'h80000;
            else
                sat20 = value[19:0];
        end
    endfunction

    wire [19:0] row_re = sat20(acc_re[43:16]);
    wire [19:0] row_im = sat20(acc_im[43:16]);

    // ------------------------------------------------------------------------
    // Operand select
    // ------------------------------------------------------------------------
    wire [39:0] x_value = op_x_cache ? cached : factor_data[39:0];
    wire [39:0] y_value = op_y_cache ? cached : factor_data[39:0];

    wire [15:0] bin_0   = profile_data[15:0];
    wire [15:0] bin_1   = profile_data[31:16];
    wire [15:0] above_0 = bin_0 - noise_floor;
    wire [15:0] above_1 = bin_1 - noise_floor;
    wire [19:0] kept_0  = (bin_0 > level) ? {4'b0, above_0} : 20'b0;
    wire [19:0] kept_1  = (bin_1 > level) ? {4'b0, above_1} : 20'b0;

    wire [19:0] cos_0   = {{4{cosine_0[15]}}, cosine_0};
    wire [19:0] cos_1   = {{4{cosine_1[15]}}, cosine_1};
    wire [19:0] sin_0   = {{4{sine_0[15]}}, sine_0};
    wire [19:0] sin_1   = {{4{sine_1[15]}}, sine_1};

    reg [19:0] scale_re;
    reg [19:0] scale_im;
    reg [19:0] scale_by;

    always @(*) begin
        case (op_scale_source)
            SOURCE_BASE: begin
                scale_re = factor_data[19:0];
                scale_im = factor_data[39:20];
                scale_by = 20'h10000;
            end
            SOURCE_ZERO: begin
                scale_re = 20'b0;
                scale_im = 20'b0;
                scale_by = 20'b0;
            end
            default: begin
                scale_re = {4'b0, noise_floor};
                scale_im = 20'b0;
                scale_by = {12'b0, threshold};
            end
        endcase
    end

    reg [19:0] next_a0;
    reg [19:0] next_a1;
    reg [19:0] next_a2;
    reg [19:0] next_a3;
    reg [19:0] next_b0;
    reg [19:0] next_b1;
    reg [19:0] next_b2;
    reg [19:0] next_b3;

    always @(*) begin
        if (inject) begin
            next_a0 = row_re;
            next_a1 = 20'b0;
            next_a2 = row_im;
            next_a3 = 20'b0;
            next_b0 = {2'b0, recip_mantissa};
            next_b1 = 20'b0;
            next_b2 = {2'b0, recip_mantissa};
            next_b3 = 20'b0;
        end else begin
            case (op_mode)
                MODE_PROFILE: begin
                    next_a0 = factor_data[19:0];
                    next_a1 = factor_data[39:20];
                    next_a2 = factor_data[59:40];
                    next_a3 = factor_data[79:60];
                    next_b0 = cos_0;
                    next_b1 = cos_1;
                    next_b2 = sin_0;
                    next_b3 = sin_1;
                end
                MODE_REBUILD: begin
                    next_a0 = kept_0;
                    next_a1 = kept_1;
                    next_a2 = kept_0;
                    next_a3 = kept_1;
                    next_b0 = cos_0;
                    next_b1 = cos_1;
                    next_b2 = sin_0;
                    next_b3 = sin_1;
                end
                MODE_COMPLEX: begin
                    next_a0 = x_value[19:0];
                    next_a1 = x_value[39:20];
                    next_a2 = x_value[39:20];
                    next_a3 = x_value[19:0];
                    next_b0 = y_value[19:0];
                    next_b1 = y_value[39:20];
                    next_b2 = y_value[19:0];
                    next_b3 = y_value[39:20];
                end
                default: begin
                    next_a0 = scale_re;
                    next_a1 = 20'b0;
                    next_a2 = scale_im;
                    next_a3 = 20'b0;
                    next_b0 = scale_by;
                    next_b1 = 20'b0;
                    next_b2 = scale_by;
                    next_b3 = 20'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------
    reg signed [19:0] a0;
    reg signed [19:0] a1;
    reg signed [19:0] a2;
    reg signed [19:0] a3;
    reg signed [19:0] b0;
    reg signed [19:0] b1;
    reg signed [19:0] b2;
    reg signed [19:0] b3;

    always @(posedge clk) begin
        a0 <= next_a0;
        a1 <= next_a1;
        a2 <= next_a2;
        a3 <= next_a3;
        b0 <= next_b0;
        b1 <= next_b1;
        b2 <= next_b2;
        b3 <= next_b3;
    end

    // Control travels beside the data, one field per stage, valid bits reset
    reg [3:0]  valid_pipe;
    reg [3:0]  first_pipe;
    reg [3:0]  last_pipe;
    reg [5:0]  init_pipe;
    reg [11:0] shift_pipe;
    reg [11:0] kind_pipe;
    reg [31:0] tag_pipe;
    reg [2:0]  sub_u_pipe;
    reg [2:0]  sub_v_pipe;
    reg [2:0]  neg_u_pipe;
    reg [2:0]  neg_v_pipe;

    always @(posedge clk) begin
        if (reset)
            valid_pipe <= 4'b0;
        else
            valid_pipe <= {valid_pipe[2:0], inject | op_valid};
    end

    always @(posedge clk) begin
        first_pipe <= {first_pipe[2:0], inject | op_first};
        last_pipe  <= {last_pipe[2:0], inject | op_last};
        init_pipe  <= {init_pipe[3:0], inject ? 2'd3 : op_init};
        shift_pipe <= {shift_pipe[8:0], recip_shift};
        kind_pipe  <= {kind_pipe[8:0], inject ? KIND_SCALE : op_kind};
        tag_pipe   <= {tag_pipe[23:0], inject ? acc_tag : op_tag};
        sub_u_pipe <= {sub_u_pipe[1:0], op_sub_u & ~inject};
        sub_v_pipe <= {sub_v_pipe[1:0], op_sub_v & ~inject};
        neg_u_pipe <= {neg_u_pipe[1:0], op_neg_u & ~inject};
        neg_v_pipe <= {neg_v_pipe[1:0], op_neg_v & ~inject};
    end

    // Fields as they reach the accumulators
    wire       first_3 = first_pipe[3];
    wire       last_3  = last_pipe[3];
    wire [2:0] shift_3 = shift_pipe[11:9];
    wire [2:0] kind_3  = kind_pipe[11:9];
    wire [7:0] tag_3   = tag_pipe[31:24];

    // ------------------------------------------------------------------------
    // Multipliers
    // ------------------------------------------------------------------------
    wire signed [39:0] p0;
    wire signed [39:0] p1;
    wire signed [39:0] p2;
    wire signed [39:0] p3;

    srs_solver_multiplier u_mul_0 (.clk (clk), .a (a0), .b (b0), .product (p0));
    srs_solver_multiplier u_mul_1 (.clk (clk), .a (a1), .b (b1), .product (p1));
    srs_solver_multiplier u_mul_2 (.clk (clk), .a (a2), .b (b2), .product (p2));
    srs_solver_multiplier u_mul_3 (.clk (clk), .a (a3), .b (b3), .product (p3));

    // ------------------------------------------------------------------------
    // Pair sums
    // ------------------------------------------------------------------------
    // ------------------------------------------------------------------------
    // Pair sums, signed for the accumulator
    // ------------------------------------------------------------------------
    // Each sum is +-(p0 +- p1) in one carry chain. A negated pair needs a second
    // carry of one, which the accumulator adds as its own carry in.
    wire       negate_u = neg_u_pipe[2];
    wire       negate_v = neg_v_pipe[2];
    wire       flip_u   = sub_u_pipe[2] ^ negate_u;
    wire       flip_v   = sub_v_pipe[2] ^ negate_v;

    wire signed [40:0] p0_wide = {p0[39], p0};
    wire signed [40:0] p1_wide = {p1[39], p1};
    wire signed [40:0] p2_wide = {p2[39], p2};
    wire signed [40:0] p3_wide = {p3[39], p3};
    wire [41:0] pair_u = {p0_wide ^ {41{negate_u}}, 1'b1} + {p1_wide ^ {41{flip_u}}, sub_u_pipe[2] | negate_u};
    wire [41:0] pair_v = {p2_wide ^ {41{negate_v}}, 1'b1} + {p3_wide ^ {41{flip_v}}, sub_v_pipe[2] | negate_v};

    reg signed [40:0] sum_u;
    reg signed [40:0] sum_v;
    reg               carry_u;
    reg               carry_v;
    reg signed [43:0] start_value;

    always @(posedge clk) begin
        sum_u   <= pair_u[41:1];
        sum_v   <= pair_v[41:1];
        carry_u <= negate_u & ~sub_u_pipe[2];
        carry_v <= negate_v & ~sub_v_pipe[2];
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        case (init_pipe[5:4])
            INIT_ZERO: start_value <= 44'sd0;
            INIT_HALF: start_value <= 44'sd32767;
            INIT_DIAG: start_value <= {12'b0, diagonal, 16'h7fff};
            default:   start_value <= 44'sd1 <<< (5'd15 - {2'b0, shift_pipe[8:6]});
        endcase
    end

    wire signed [43:0] base_re = first_3 ? start_value : acc_re;
    wire signed [43:0] base_im = first_3 ? start_value : acc_im;
    wire signed [43:0] term_u  = {{3{sum_u[40]}}, sum_u};
    wire signed [43:0] term_v  = {{3{sum_v[40]}}, sum_v};

    // Scale results land apart, since they overtake row sums in flight
    wire               to_scale = kind_3 == KIND_SCALE;
    wire [44:0]        total_re = {base_re, carry_u} + {term_u, carry_u};
    wire [44:0]        total_im = {base_im, carry_v} + {term_v, carry_v};
    wire signed [43:0] sum_re   = total_re[44:1];
    wire signed [43:0] sum_im   = total_im[44:1];

    always @(posedge clk) begin
        if (reset) begin
            acc_valid    <= 1'b0;
            scaled_valid <= 1'b0;
        end else begin
            acc_valid    <= valid_pipe[3] && !to_scale;
            scaled_valid <= valid_pipe[3] && to_scale;
        end
    end

    always @(posedge clk) begin
        if (valid_pipe[3] && !to_scale) begin
            acc_last <= last_3;
            acc_kind <= kind_3;
            acc_tag  <= tag_3;
            acc_re   <= sum_re;
            acc_im   <= sum_im;
        end
    end

    always @(posedge clk) begin
        if (valid_pipe[3] && to_scale) begin
            scaled_tag   <= tag_3;
            scaled_shift <= shift_3;
            scaled_re    <= sum_re;
            scaled_im    <= sum_im;
        end
    end

endmodule
