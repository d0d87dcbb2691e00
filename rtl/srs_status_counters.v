// ============================================================================
// srs_status_counters.v : pass, drop and readout counters
// ============================================================================
module srs_status_counters (
    input  wire        clk,
    input  wire        logic_reset,
    input  wire        pass_complete,
    input  wire        packet_drop,
    input  wire        response_complete,
    input  wire [1:0]  cmacs,
    output wire [49:0] status_image
);

    reg [15:0] pass_count;
    reg [15:0] drop_count;
    reg [15:0] csi_count;

    // response_complete is decoded from the CSI stream's tready, an input
    // port: it is registered once, so that the port's input delay ends on
    // one flip-flop rather than on the carry of the 16-bit count. The count
    // follows the response by one cycle.
    reg        response_seen;

    always @(posedge clk) begin
        if (logic_reset) begin
            pass_count    <= 16'd0;
            drop_count    <= 16'd0;
            csi_count     <= 16'd0;
            response_seen <= 1'b0;
        end else begin
            pass_count    <= pass_count + {15'd0, pass_complete};
            drop_count    <= drop_count + {15'd0, packet_drop};
            csi_count     <= csi_count + {15'd0, response_seen};
            response_seen <= response_complete;
        end
    end

    assign status_image = {cmacs, csi_count, drop_count, pass_count};

endmodule
