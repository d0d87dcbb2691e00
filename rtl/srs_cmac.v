// ============================================================================
// srs_cmac.v : pipelined complex multiplier for the lane MAC
// ============================================================================
module srs_cmac (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire        conj,
    output reg  [32:0] product_re,
    output reg  [32:0] product_im
);

    // ========================================================================
    // Partial products and carry-save tree
    // ========================================================================
    // Radix-4 Booth digits of y: for digit i (bits 2i+1..2i-1) the flags
    // {negative, two, one}, three bits per digit
    function [23:0] booth_digits;
        input [15:0] y;
        reg   [2:0]  digit;
        integer      index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                digit = {y[2*index+1], y[2*index], (index == 0) ? 1'b0 : y[2*index-1]};
                booth_digits[3*index]   = digit[1] ^ digit[0];
                booth_digits[3*index+1] = (digit == 3'b100) | (digit == 3'b011);
                booth_digits[3*index+2] = digit[2];
            end
        end
    endfunction

    // Booth rows of x times the digits, modulo 2^32. Row i is 17 bits at
    // bit 2i. Its sign bit is inverted instead of extended, and row 8 holds
    // the correction -(2^16 + 2^18 + ... + 2^30) = 0xAAAB0000. The +1 of a
    // negated row i goes into bit 2i of row i+1, which that row leaves free,
    // and the +1 of row 7 into row 8. Negating every digit gives -(x * y);
    // a zero digit then gives all ones plus one, still zero.
    function [287:0] booth_rows;
        input [15:0] x;
        input [23:0] digits;
        reg   [16:0] wide;
        reg   [16:0] pick;
        integer      row;
        begin
            booth_rows = {32'haaab0000, 256'd0};
            wide       = {x[15], x};
            for (row = 0; row < 8; row = row + 1) begin
                pick = ({17{digits[3*row]}} & wide) | ({17{digits[3*row+1]}} & {wide[15:0], 1'b0});
                pick = pick ^ {17{digits[3*row+2]}};
                booth_rows[32*row +: 32] = booth_rows[32*row +: 32] | ({15'd0, ~pick[16], pick[15:0]} << (2*row));
                booth_rows[32*(row+1) + 2*row] = digits[3*row+2];
            end
        end
    endfunction

    // Three rows in, sum and carry out
    function [63:0] compress;
        input [31:0] x;
        input [31:0] y;
        input [31:0] z;
        begin
            compress[31:0]  = x ^ y ^ z;
            compress[63:32] = {(x[30:0] & y[30:0]) | (x[30:0] & z[30:0]) | (y[30:0] & z[30:0]), 1'b0};
        end
    endfunction

    // Eighteen rows of two products down to two in six layers:
    // 18, 12, 8, 6, 4, 3, 2
    function [63:0] carry_save;
        input [575:0] rows;
        reg   [383:0] layer1;
        reg   [255:0] layer2;
        reg   [191:0] layer3;
        reg   [127:0] layer4;
        reg   [95:0]  layer5;
        integer       group;
        begin
            for (group = 0; group < 6; group = group + 1)
                layer1[64*group +: 64] = compress(rows[96*group +: 32], rows[96*group+32 +: 32], rows[96*group+64 +: 32]);

            for (group = 0; group < 4; group = group + 1)
                layer2[64*group +: 64] = compress(layer1[96*group +: 32], layer1[96*group+32 +: 32], layer1[96*group+64 +: 32]);

            for (group = 0; group < 2; group = group + 1)
                layer3[64*group +: 64] = compress(layer2[96*group +: 32], layer2[96*group+32 +: 32], layer2[96*group+64 +: 32]);
            layer3[128 +: 64] = layer2[192 +: 64];

            for (group = 0; group < 2; group = group + 1)
                layer4[64*group +: 64] = compress(layer3[96*group +: 32], layer3[96*group+32 +: 32], layer3[96*group+64 +: 32]);

            layer5[0 +: 64]  = compress(layer4[0 +: 32], layer4[32 +: 32], layer4[64 +: 32]);
            layer5[64 +: 32] = layer4[96 +: 32];

            carry_save = compress(layer5[0 +: 32], layer5[32 +: 32], layer5[64 +: 32]);
        end
    endfunction

    // ========================================================================
    // Operand registers
    // ========================================================================
    // b is registered as Booth digits. The digits of its imaginary part are
    // kept twice, with the sign that each of its two products needs.
    //   re = ar*br - ai*bi, im = ai*br + ar*bi         (conj low)
    //   re = ar*br + ai*bi, im = ai*br - ar*bi         (conj high)
    wire [23:0] re_digits = booth_digits(b[15:0]);
    wire [23:0] im_digits = booth_digits(b[31:16]);
    wire [23:0] im_sign   = {1'b1, 2'b00, 1'b1, 2'b00, 1'b1, 2'b00, 1'b1, 2'b00,
                             1'b1, 2'b00, 1'b1, 2'b00, 1'b1, 2'b00, 1'b1, 2'b00};

    reg [31:0] a_o;
    reg [23:0] b_re_o;
    reg [23:0] b_im_minus_o;
    reg [23:0] b_im_plus_o;
    reg        conj_o;
    reg        b_extreme_o;

    always @(posedge clk) begin
        a_o          <= a;
        b_re_o       <= re_digits;
        b_im_minus_o <= im_digits ^ (im_sign & {24{~conj}});
        b_im_plus_o  <= im_digits ^ (im_sign & {24{conj}});
        conj_o       <= conj;
        b_extreme_o  <= b == 32'h80008000;
    end

    // ========================================================================
    // Stage 1: complex sums in carry-save form
    // ========================================================================
    wire [63:0] re_rows = carry_save({booth_rows(a_o[31:16], b_im_minus_o), booth_rows(a_o[15:0], b_re_o)});
    wire [63:0] im_rows = carry_save({booth_rows(a_o[15:0], b_im_plus_o), booth_rows(a_o[31:16], b_re_o)});

    // A sum reaches +2^31, one beyond the 32-bit range, only when all four
    // operand parts are -32768: the real part of a * conj(b) and the
    // imaginary part of a * b. Every other sum lies in (-2^31, 2^31).
    reg [63:0] re_m1;
    reg [63:0] im_m1;
    reg        re_overflow;
    reg        im_overflow;

    wire extreme = (a_o == 32'h80008000) & b_extreme_o;

    always @(posedge clk) begin
        re_m1       <= re_rows;
        im_m1       <= im_rows;
        re_overflow <= extreme & conj_o;
        im_overflow <= extreme & ~conj_o;
    end

    // ========================================================================
    // Stage 2: carry-propagate adds
    // ========================================================================
    wire [31:0] re_sum = re_m1[31:0] + re_m1[63:32];
    wire [31:0] im_sum = im_m1[31:0] + im_m1[63:32];

    always @(posedge clk) begin
        product_re <= {re_sum[31] & ~re_overflow, re_sum};
        product_im <= {im_sum[31] & ~im_overflow, im_sum};
    end

endmodule
