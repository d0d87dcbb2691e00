// ============================================================================
// srs_readout.v : CSI request port and response launch control
// ============================================================================
module srs_readout (
    input  wire        clk,
    input  wire        port_reset,
    input  wire        logic_reset,

    input  wire [3:0]  csi_req_user,
    input  wire        csi_req_valid,
    output wire        csi_req_ready,

    output reg         request_pending,
    output reg  [3:0]  request_user,
    input  wire        readout_start,

    input  wire [3:0]  point_received,
    input  wire        advance,
    output wire        launch,

    input  wire        beat_fire,
    input  wire        beat_hop_valid,
    output wire [12:0] beat_user,
    output wire        beat_last,
    input  wire        response_done
);

    reg       ready_q;
    reg       response_active;
    reg       launching;
    reg [6:0] launched;
    reg [1:0] cadence;
    reg [1:0] avail0;
    reg [1:0] avail1;
    reg [1:0] avail2;
    reg [1:0] avail3;
    reg [7:0] beat_count;

    wire accept = csi_req_valid & ready_q;

    // ========================================================================
    // Request port
    // ========================================================================
    always @(posedge clk) begin
        if (port_reset)
            ready_q <= 1'b0;
        else
            ready_q <= ~(response_active | accept) | (response_done & ~accept);
    end

    always @(posedge clk)
        if (accept)
            request_user <= csi_req_user;

    always @(posedge clk) begin
        if (logic_reset) begin
            request_pending <= 1'b0;
            response_active <= 1'b0;
        end else begin
            if (accept)
                request_pending <= 1'b1;
            else if (readout_start)
                request_pending <= 1'b0;

            if (accept)
                response_active <= 1'b1;
            else if (response_done)
                response_active <= 1'b0;
        end
    end

    // ========================================================================
    // Launch of each point into the merge chain
    // ========================================================================
    // Lane 0's point q enters the chain only when every lane holds point q,
    // and at least four chain steps after point q-1, so that lanes 1 to 3
    // find the free slots behind it.
    wire all_available = (avail0 != 2'd0) & (avail1 != 2'd0) & (avail2 != 2'd0) & (avail3 != 2'd0);

    assign launch = launching & all_available & (cadence == 2'd3);

    wire launch_fire = launch & advance;
    wire [1:0] taken = {1'b0, launch_fire};

    always @(posedge clk) begin
        if (logic_reset) begin
            launching <= 1'b0;
            launched  <= 7'd0;
            cadence   <= 2'd3;
            avail0    <= 2'd0;
            avail1    <= 2'd0;
            avail2    <= 2'd0;
            avail3    <= 2'd0;
        end else if (readout_start) begin
            launching <= 1'b1;
            launched  <= 7'd0;
            cadence   <= 2'd3;
            avail0    <= 2'd0;
            avail1    <= 2'd0;
            avail2    <= 2'd0;
            avail3    <= 2'd0;
        end else begin
            avail0 <= avail0 + {1'b0, point_received[0]} - taken;
            avail1 <= avail1 + {1'b0, point_received[1]} - taken;
            avail2 <= avail2 + {1'b0, point_received[2]} - taken;
            avail3 <= avail3 + {1'b0, point_received[3]} - taken;
            if (launch_fire) begin
                launched <= launched + 7'd1;
                cadence  <= 2'd0;
                if (launched == 7'd63)
                    launching <= 1'b0;
            end else if (advance & (cadence != 2'd3)) begin
                cadence <= cadence + 2'd1;
            end
        end
    end

    // ========================================================================
    // Beat sideband
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset)
            beat_count <= 8'd0;
        else if (readout_start)
            beat_count <= 8'd0;
        else if (beat_fire)
            beat_count <= beat_count + 8'd1;
    end

    // tuser: user, hop, grid point, lane, hop valid
    assign beat_user = {beat_hop_valid, beat_count[1:0], beat_count[5:2], beat_count[7:6], request_user};
    assign beat_last = (beat_count == 8'd255);

    assign csi_req_ready = ready_q;

endmodule
