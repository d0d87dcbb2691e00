// ============================================================================
// srs_image_cdc_harness.sv : one direction of the image crossing under test
// ============================================================================
`timescale 1ns/1ps
module srs_image_cdc_harness #(
    parameter real    TX_HALF_NS   = 1.25,
    parameter real    RX_HALF_NS   = 0.5555,
    parameter integer TX_RESET_MIN = 8,
    parameter integer RX_RESET_MIN = 16,
    parameter integer SEED         = 1
) (
    output reg done
);

    localparam [22:0] DEFAULT_IMAGE = 23'h2A5A5A;
    localparam [22:0] RX_RESET_IMAGE = 23'h123456;

    reg tx_clk = 1'b0;
    reg rx_clk = 1'b0;
    reg tx_pin = 1'b0;
    reg rx_pin = 1'b0;

    always #(TX_HALF_NS) tx_clk = ~tx_clk;
    always #(RX_HALF_NS) rx_clk = ~rx_clk;

    wire tx_port_reset;
    wire tx_logic_reset;
    wire rx_port_reset;
    wire rx_logic_reset;

    srs_reset_sync u_tx_reset (
        .clk         (tx_clk),
        .rst_n_async (tx_pin),
        .scan_mode   (1'b0),
        .port_reset  (tx_port_reset),
        .logic_reset (tx_logic_reset)
    );

    srs_reset_sync u_rx_reset (
        .clk         (rx_clk),
        .rst_n_async (rx_pin),
        .scan_mode   (1'b0),
        .port_reset  (rx_port_reset),
        .logic_reset (rx_logic_reset)
    );

    // The source is a register that returns to its default on its own reset,
    // as the register file does
    reg  [22:0] source;
    reg  [22:0] next_value;
    reg         change;
    wire [22:0] rx_image;
    wire        rx_loaded;
    wire        rx_valid;

    always @(posedge tx_clk) begin
        if (tx_logic_reset)
            source <= DEFAULT_IMAGE;
        else if (change)
            source <= next_value;
    end

    srs_image_cdc #(
        .WIDTH       (23),
        .RESET_IMAGE (RX_RESET_IMAGE)
    ) dut (
        .tx_clk    (tx_clk),
        .tx_reset  (tx_logic_reset),
        .tx_image  (source),
        .rx_clk    (rx_clk),
        .rx_reset  (rx_logic_reset),
        .rx_image  (rx_image),
        .rx_loaded (rx_loaded),
        .rx_valid  (rx_valid)
    );

    task fail;
        input [8*64-1:0] what;
        begin
            $display("BENCH FAIL %m: %0s at %0t", what, $time);
            $finish;
        end
    endtask

    // ========================================================================
    // Safety: the held data changes only while the handshake is at rest, and
    // every captured image is one that the source held
    // ========================================================================
    reg [22:0] held_before;
    reg [22:0] seen [0:4095];
    integer    seen_count = 0;
    integer    i;
    reg        found;
    integer    captures = 0;

    always @(posedge tx_clk) begin
        held_before <= dut.hold;
        if (seen_count == 0 || seen[seen_count - 1] != source) begin
            seen[seen_count] = source;
            seen_count = seen_count + 1;
        end
    end

    // nothing is judged before both reset pins have risen once
    reg reset_seen = 1'b0;
    always @(posedge tx_clk)
        if (tx_pin & rx_pin)
            reset_seen <= 1'b1;

    always @(dut.hold) begin
        if (reset_seen && (dut.request || dut.request_sync || dut.acknowledge))
            fail("held data changed during a handshake");
    end

    always @(posedge rx_clk) begin
        if (rx_loaded && reset_seen) begin
            captures = captures + 1;
            found = 1'b0;
            for (i = 0; i < seen_count; i = i + 1)
                if (seen[i] == rx_image)
                    found = 1'b1;
            if (!found)
                fail("captured an image the source never held");
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================
    integer round;
    integer offset;

    task tx_cycles;
        input integer n;
        begin
            repeat (n) @(posedge tx_clk);
        end
    endtask

    task rx_cycles;
        input integer n;
        begin
            repeat (n) @(posedge rx_clk);
        end
    endtask

    // once everything is quiet the receiver holds the source's image
    task settle;
        input [8*32-1:0] what;
        begin
            change = 1'b0;
            tx_cycles(30);
            rx_cycles(30);
            if (rx_image != source || !rx_valid) begin
                $display("%m: source %h, received %h, valid %b", source, rx_image, rx_valid);
                fail(what);
            end
        end
    endtask

    task new_value;
        begin
            @(posedge tx_clk);
            #0.05;
            next_value = $urandom;
            change = 1'b1;
            @(posedge tx_clk);
            #0.05;
            change = 1'b0;
        end
    endtask

    initial begin
        done   = 1'b0;
        change = 1'b0;
        next_value = 23'd0;
        $urandom(SEED);

        // both resets together, for 16 clk and 8 hclk cycles at least
        #25;
        tx_pin = 1'b1;
        rx_pin = 1'b1;
        settle("after both resets");
        if (rx_image != DEFAULT_IMAGE)
            fail("default image after reset");

        // changes at random spacing
        for (round = 0; round < 200; round = round + 1) begin
            new_value;
            tx_cycles($urandom % 12);
        end
        settle("after changes");

        // sender reset alone at its minimum length, in each cycle of a transfer
        for (offset = 0; offset < 24; offset = offset + 1) begin
            new_value;
            tx_cycles(offset / 2);
            #(0.13 * offset);
            tx_pin = 1'b0;
            tx_cycles(TX_RESET_MIN);
            #0.3;
            tx_pin = 1'b1;
            settle("after a sender reset");
            if (rx_image != DEFAULT_IMAGE)
                fail("sender reset did not send the default");
        end

        // receiver reset alone at its minimum length; the image is sent again
        for (offset = 0; offset < 24; offset = offset + 1) begin
            new_value;
            rx_cycles(offset);
            #(0.07 * offset);
            rx_pin = 1'b0;
            rx_cycles(RX_RESET_MIN);
            #0.2;
            rx_pin = 1'b1;
            rx_cycles(2);
            if (rx_image != RX_RESET_IMAGE && rx_logic_reset)
                fail("receiver image in reset");
            settle("after a receiver reset");
        end

        // both resets at once, at random phases, with changes in flight
        for (offset = 0; offset < 16; offset = offset + 1) begin
            new_value;
            #(0.21 * offset);
            tx_pin = 1'b0;
            #(0.37 * offset);
            rx_pin = 1'b0;
            tx_cycles(TX_RESET_MIN);
            rx_cycles(RX_RESET_MIN);
            tx_pin = 1'b1;
            #(0.11 * offset);
            rx_pin = 1'b1;
            settle("after both resets");
        end

        $display("%m: %0d captures checked", captures);
        done = 1'b1;
    end

endmodule
