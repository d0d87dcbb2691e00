// ============================================================================
// srs_cmac.v : pipelined complex multiplier for the lane MAC
// ============================================================================
module srs_cmac (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire        conj,
    output reg  [71:0] product_re,
    output reg  [71:0] product_im
);

    // ========================================================================
    // Partial products and carry-save tree
    // ========================================================================
    // Every sum is kept modulo 2^36 in two rows, {carry, sum}. A complex
    // sum of two 16x16 products lies within +-2^31, so the two rows add to
    // it exactly in the group accumulator and no stage here resolves it.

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

    // Booth rows of x times the digits. Row i is 17 bits at bit 2i with its
    // sign bit inverted instead of extended, and row 8 holds the correction
    // -(2^16 + 2^18 + ... + 2^30) = 0xFAAAB0000 modulo 2^36. The +1 of a
    // negated row i goes into bit 2i of row i+1, which that row leaves free,
    // and the +1 of row 7 into row 8. Negating every digit gives -(x * y);
    // a zero digit then gives all ones plus one, still zero.
    function [323:0] booth_rows;
        input [15:0] x;
        input [23:0] digits;
        reg   [16:0] wide;
        reg   [16:0] pick;
        integer      row;
        begin
            booth_rows = {36'hfaaab0000, 288'd0};
            wide       = {x[15], x};
            for (row = 0; row < 8; row = row + 1) begin
                pick = ({17{digits[3*row]}} & wide) | ({17{digits[3*row+1]}} & {wide[15:0], 1'b0});
                pick = pick ^ {17{digits[3*row+2]}};
                booth_rows[36*row +: 36] = booth_rows[36*row +: 36] | ({19'd0, ~pick[16], pick[15:0]} << (2*row));
                booth_rows[36*(row+1) + 2*row] = digits[3*row+2];
            end
        end
    endfunction

    // Three rows in, sum and carry out
    function [71:0] compress;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        begin
            compress[35:0]  = x ^ y ^ z;
            compress[71:36] = {(x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]), 1'b0};
        end
    endfunction

    // Eighteen rows of two products down to three in five layers:
    // 18, 12, 8, 6, 4, 3
    function [107:0] partial_sum;
        input [647:0] rows;
        reg   [431:0] layer1;
        reg   [287:0] layer2;
        reg   [215:0] layer3;
        reg   [143:0] layer4;
        integer       group;
        begin
            for (group = 0; group < 6; group = group + 1)
                layer1[72*group +: 72] = compress(rows[108*group +: 36], rows[108*group+36 +: 36], rows[108*group+72 +: 36]);

            for (group = 0; group < 4; group = group + 1)
                layer2[72*group +: 72] = compress(layer1[108*group +: 36], layer1[108*group+36 +: 36], layer1[108*group+72 +: 36]);

            for (group = 0; group < 2; group = group + 1)
                layer3[72*group +: 72] = compress(layer2[108*group +: 36], layer2[108*group+36 +: 36], layer2[108*group+72 +: 36]);
            layer3[144 +: 72] = layer2[216 +: 72];

            for (group = 0; group < 2; group = group + 1)
                layer4[72*group +: 72] = compress(layer3[108*group +: 36], layer3[108*group+36 +: 36], layer3[108*group+72 +: 36]);

            partial_sum[71:0]   = compress(layer4[0 +: 36], layer4[36 +: 36], layer4[72 +: 36]);
            partial_sum[107:72] = layer4[108 +: 36];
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

    always @(posedge clk) begin
        a_o          <= a;
        b_re_o       <= re_digits;
        b_im_minus_o <= im_digits ^ (im_sign & {24{~conj}});
        b_im_plus_o  <= im_digits ^ (im_sign & {24{conj}});
    end

    // ========================================================================
    // Stage 1: complex sums down to three rows
    // ========================================================================
    reg [107:0] re_m1;
    reg [107:0] im_m1;

    always @(posedge clk) begin
        re_m1 <= partial_sum({booth_rows(a_o[31:16], b_im_minus_o), booth_rows(a_o[15:0], b_re_o)});
        im_m1 <= partial_sum({booth_rows(a_o[15:0], b_im_plus_o), booth_rows(a_o[31:16], b_re_o)});
    end

    // ========================================================================
    // Stage 2: two rows
    // ========================================================================
    always @(posedge clk) begin
        product_re <= compress(re_m1[35:0], re_m1[71:36], re_m1[107:72]);
        product_im <= compress(im_m1[35:0], im_m1[71:36], im_m1[107:72]);
    end

endmodule
