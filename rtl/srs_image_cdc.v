// ============================================================================
// srs_image_cdc.v : request and acknowledge crossing of a register image
// ============================================================================
module srs_image_cdc #(
    parameter             WIDTH       = 8,
    parameter [WIDTH-1:0] RESET_IMAGE = {WIDTH{1'b0}}
) (
    input  wire             tx_clk,
    input  wire             tx_reset,
    input  wire [WIDTH-1:0] tx_image,

    input  wire             rx_clk,
    input  wire             rx_reset,
    output reg  [WIDTH-1:0] rx_image,
    output reg              rx_loaded,
    output reg              rx_valid
);

    // ========================================================================
    // Sending side
    // ========================================================================
    reg [WIDTH-1:0] hold;
    reg             hold_loaded;
    reg             request;
    reg             resend;
    wire            acknowledge_sync;
    wire            peer_reset_sync;
    wire            request_sync;
    reg             acknowledge;
    reg             rx_in_reset;

    // A new image is loaded only once the previous handshake has fully
    // returned to zero, so the held data never changes under a capture.
    wire idle = ~hold_loaded & ~request & ~acknowledge_sync;
    wire send = ~tx_reset & idle & ~peer_reset_sync & (resend | (tx_image != hold));

    // Held data takes no reset
    always @(posedge tx_clk)
        if (send)
            hold <= tx_image;

    always @(posedge tx_clk) begin
        if (tx_reset) begin
            hold_loaded <= 1'b0;
            request     <= 1'b0;
            resend      <= 1'b1;
        end else begin
            hold_loaded <= send;
            if (hold_loaded)
                request <= 1'b1;
            else if (acknowledge_sync)
                request <= 1'b0;
            resend <= peer_reset_sync | (resend & ~send);
        end
    end

    srs_sync2 u_acknowledge_sync (
        .clk (tx_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // The receiving side's reset reaches the sender, which sends again
    srs_sync2 u_peer_reset_sync (
        .clk (tx_clk),
        .d   (rx_in_reset),
        .q   (peer_reset_sync)
    );

    // ========================================================================
    // Receiving side
    // ========================================================================
    srs_sync2 u_request_sync (
        .clk (rx_clk),
        .d   (request),
        .q   (request_sync)
    );

    wire capture = request_sync & ~acknowledge;

    always @(posedge rx_clk)
        rx_in_reset <= rx_reset;

    always @(posedge rx_clk) begin
        if (rx_reset) begin
            acknowledge <= 1'b0;
            rx_loaded   <= 1'b0;
            rx_valid    <= 1'b0;
            rx_image    <= RESET_IMAGE;
        end else begin
            acknowledge <= request_sync;
            rx_loaded   <= capture;
            if (capture) begin
                rx_image <= hold;
                rx_valid <= 1'b1;
            end
        end
    end

endmodule
