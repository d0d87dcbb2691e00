// ============================================================================
// srs_image_cdc_tb.sv : settings and status crossing bench
// ============================================================================
`timescale 1ns/1ps
module srs_image_cdc_tb;

    wire settings_done;
    wire status_done;

    // settings: hclk to clk, hresetn of 8 hclk and rst_n of 16 clk
    srs_image_cdc_harness #(
        .TX_HALF_NS   (1.25),
        .RX_HALF_NS   (0.5555),
        .TX_RESET_MIN (8),
        .RX_RESET_MIN (16),
        .SEED         (3)
    ) u_settings (
        .done (settings_done)
    );

    // status: clk to hclk
    srs_image_cdc_harness #(
        .TX_HALF_NS   (0.5555),
        .RX_HALF_NS   (1.25),
        .TX_RESET_MIN (16),
        .RX_RESET_MIN (8),
        .SEED         (5)
    ) u_status (
        .done (status_done)
    );

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        wait (settings_done && status_done);
        $display("BENCH PASS");
        $finish;
    end

endmodule
