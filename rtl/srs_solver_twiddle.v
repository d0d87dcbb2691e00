// ============================================================================
// srs_solver_twiddle.v : registered cosine and sine of 2*pi*m/64
// ============================================================================
module srs_solver_twiddle (
    input  wire              clk,
    input  wire [5:0]        angle,
    output reg signed [15:0] cosine,
    output reg signed [15:0] sine
);

    // Quarter wave, floor(16384 * cos(2*pi*q/64) + 0.5) for q = 0..16
    function [14:0] quarter;
        input [4:0] q;
        begin
            case (q)
                5'd0:    quarter = 15'd16384;
                5'd1:    quarter = 15'd16305;
                5'd2:    quarter = 15'd16069;
                5'd3:    quarter = 15'd15679;
                5'd4:    quarter = 15'd15137;
                5'd5:    quarter = 15'd14449;
                5'd6:    quarter = 15'd13623;
                5'd7:    quarter = 15'd12665;
                5'd8:    quarter = 15'd11585;
                5'd9:    quarter = 15'd10394;
                5'd10:   quarter = 15'd9102;
                5'd11:   quarter = 15'd7723;
                5'd12:   quarter = 15'd6270;
                5'd13:   quarter = 15'd4756;
                5'd14:   quarter = 15'd3196;
                5'd15:   quarter = 15'd1606;
                default: quarter = 15'd0;
            endcase
        end
    endfunction

    wire [1:0]  quadrant = angle[5:4];
    wire [4:0]  offset   = {1'b0, angle[3:0]};
    wire [4:0]  mirror   = 5'd16 - offset;
    wire [15:0] near     = {1'b0, quarter(offset)};
    wire [15:0] far      = {1'b0, quarter(mirror)};

    // Fold the quadrant into sign and mirror
    always @(posedge clk) begin
        case (quadrant)
            2'd0: begin
                cosine <= near;
                sine   <= far;
            end
            2'd1: begin
                cosine <= -far;
                sine   <= near;
            end
            2'd2: begin
                cosine <= -near;
                sine   <= -far;
            end
            default: begin
                cosine <= far;
                sine   <= -near;
            end
        endcase
    end

endmodule
