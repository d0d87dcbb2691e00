// ============================================================================
// srs_est_framing.v : estimate packet framing and beat steering
// ============================================================================
module srs_est_framing (
    input  wire         clk,
    input  wire         logic_reset,

    input  wire         beat_valid,
    input  wire         beat_last,
    input  wire [5:0]   beat_user,
    input  wire [255:0] beat_data,
    output wire         beat_ready,

    input  wire         half_available,
    input  wire         half_next,
    output wire         packet_open,
    output wire         packet_half,
    output wire         packet_drop,
    output wire         drop_half,
    output wire         hop_ready,
    output reg          hop_half,
    output reg  [3:0]   hop_user,
    output reg  [1:0]   hop_index,

    output wire         steer_valid,
    output wire [1:0]   steer_lane,
    output wire [5:0]   steer_rb,
    output wire         steer_half,
    output wire [255:0] steer_data
);

    reg [7:0] beat_count;
    reg       discard;
    reg       current_half;
    reg [3:0] current_user;
    reg [1:0] current_hop;
    reg [2:0] complete_delay;

    wire first      = (beat_count == 8'd0) & ~discard;
    wire fire       = beat_valid & beat_ready;
    wire final_beat = (beat_count == 8'd255) & ~discard;
    wire complete   = fire & beat_last & final_beat;

    // A new packet waits for a free hop buffer half
    assign beat_ready = ~first | half_available;

    // ========================================================================
    // Beat count and packet state
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset) begin
            beat_count <= 8'd0;
            discard    <= 1'b0;
        end else if (fire) begin
            if (beat_last) begin
                beat_count <= 8'd0;
                discard    <= 1'b0;
            end else begin
                beat_count <= beat_count + 8'd1;
                if (final_beat)
                    discard <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (fire & first) begin
            current_half <= half_next;
            current_user <= beat_user[3:0];
            current_hop  <= beat_user[5:4];
        end
    end

    // ========================================================================
    // Completion, delayed until the last beat has reached lane 3
    // ========================================================================
    always @(posedge clk) begin
        if (logic_reset)
            complete_delay <= 3'd0;
        else
            complete_delay <= {complete_delay[1:0], complete};
    end

    always @(posedge clk) begin
        if (complete) begin
            hop_half  <= current_half;
            hop_user  <= current_user;
            hop_index <= current_hop;
        end
    end

    assign hop_ready   = complete_delay[2];
    assign packet_open = fire & first;
    assign packet_half = half_next;
    assign packet_drop = fire & beat_last & ~final_beat;
    assign drop_half   = first ? half_next : current_half;

    // ========================================================================
    // Steering
    // ========================================================================
    assign steer_valid = fire & ~discard;
    assign steer_lane  = beat_count[1:0];
    assign steer_rb    = beat_count[7:2];
    assign steer_half  = first ? half_next : current_half;
    assign steer_data  = beat_data;

endmodule
