// ============================================================================
// srs_ahb_regs_tb.sv : AHB-Lite slave and register file bench
// ============================================================================
`timescale 1ns/1ps
module srs_ahb_regs_tb;

    reg hclk    = 1'b0;
    reg hresetn = 1'b0;
    always #1.25 hclk = ~hclk;

    // ========================================================================
    // Design, with a second slave on the bus that inserts wait states
    // ========================================================================
    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [31:0] hwdata;
    wire        hready;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        irq;
    wire [22:0] settings;
    reg  [49:0] status_image;
    reg         status_loaded;
    wire        port_reset;
    wire        logic_reset;

    srs_reset_sync u_reset (
        .clk         (hclk),
        .rst_n_async (hresetn),
        .scan_mode   (1'b0),
        .port_reset  (port_reset),
        .logic_reset (logic_reset)
    );

    srs_ahb_regs dut (
        .hclk              (hclk),
        .port_reset        (port_reset),
        .logic_reset       (logic_reset),
        .ahb_hsel          (hsel),
        .ahb_word_address  (haddr[11:2]),
        .ahb_htrans_active (htrans[1]),
        .ahb_hwrite        (hwrite),
        .ahb_hwdata        (hwdata[7:0]),
        .ahb_hready        (hready),
        .ahb_hreadyout     (hreadyout),
        .ahb_hrdata        (hrdata),
        .ahb_irq           (irq),
        .settings_image    (settings),
        .status_image      (status_image),
        .status_loaded     (status_loaded)
    );

    // The data phase belongs to the slave selected in the address phase; the
    // other slave answers IDLE at once and its own transfers with waits
    reg  ours_in_data;
    reg  other_in_data;
    reg  other_ready;
    assign hready = ours_in_data ? hreadyout : (other_in_data ? other_ready : 1'b1);

    integer seed = 11;
    always @(posedge hclk) begin
        if (!hresetn) begin
            ours_in_data  <= 1'b0;
            other_in_data <= 1'b0;
        end else if (hready) begin
            ours_in_data  <= hsel & htrans[1];
            other_in_data <= ~hsel & htrans[1];
        end
    end

    always @(posedge hclk)
        other_ready <= ($urandom % 3 == 0);

    integer cycle = 0;
    always @(posedge hclk)
        cycle <= cycle + 1;

    task fail;
        input [8*64-1:0] what;
        begin
            $display("BENCH FAIL %0s at cycle %0d", what, cycle);
            $finish;
        end
    endtask

    initial begin
        #20000;
        fail("watchdog");
    end

    // ========================================================================
    // Reference register file
    // ========================================================================
    reg [31:0] model [0:15];
    integer    i;

    task model_reset;
        begin
            for (i = 0; i < 16; i = i + 1)
                model[i] = 32'd0;
            model[0]  = 32'h53525201;
            model[4]  = 32'd20;
            model[5]  = 32'd2;
            model[6]  = 32'd32;
            model[7]  = 32'd4;
            model[11] = 32'd2;
        end
    endtask

    function [31:0] model_read;
        input [11:0] address;
        begin
            model_read = (address[11:6] == 6'd0) ? model[address[5:2]] : 32'd0;
        end
    endfunction

    task model_write;
        input [11:0] address;
        input [31:0] value;
        begin
            if (address[11:6] == 6'd0) begin
                case (address[5:2])
                    4'd1: model[1] = value & 32'h7;
                    4'd2: model[2] = model[2] & ~(value & 32'h7);
                    4'd4: model[4] = value & 32'h1F;
                    4'd5: model[5] = value & 32'h3;
                    4'd6: model[6] = value & 32'hFF;
                    4'd7: model[7] = value & 32'hFF;
                    default: ;
                endcase
            end
        end
    endtask

    // ========================================================================
    // Pipelined master
    // ========================================================================
    // Each transfer: kind (0 IDLE, 1 read, 2 write, 3 transfer to the other
    // slave), address, data and the wait states it must see on our slave
    reg [1:0]  kind [0:255];
    reg [11:0] address [0:255];
    reg [31:0] data [0:255];
    integer    waits_expected [0:255];
    integer    count;
    integer    issue;
    integer    phase;
    reg        phase_valid;
    integer    waits;
    integer    checked;

    task add;
        input [1:0]  k;
        input [11:0] a;
        input [31:0] d;
        input integer w;
        begin
            kind[count]           = k;
            address[count]        = a;
            data[count]           = d;
            waits_expected[count] = w;
            count = count + 1;
        end
    endtask

    // Runs the list. Signals are driven and read just after each rising
    // edge, so hready read then is what the next edge samples.
    integer presented;
    reg     presented_valid;
    reg     last_ready;
    reg     finished;

    task run;
        begin
            issue           = 0;
            phase_valid     = 1'b0;
            presented_valid = 1'b0;
            last_ready      = 1'b1;
            finished        = 1'b0;
            waits           = 0;
            while (!finished) begin
                @(posedge hclk);
                #0.1;
                // the address phase on the bus was taken at this edge
                if (last_ready) begin
                    phase       = presented;
                    phase_valid = presented_valid;
                    waits       = 0;
                    if (phase_valid)
                        hwdata = data[phase];
                    presented_valid = 1'b0;
                    hsel   = 1'b0;
                    htrans = 2'b00;
                    if (issue < count) begin
                        presented       = issue;
                        presented_valid = (kind[issue] != 2'd0);
                        hsel   = (kind[issue] == 2'd1 || kind[issue] == 2'd2);
                        htrans = (kind[issue] == 2'd0) ? 2'b00 : 2'b10;
                        hwrite = (kind[issue] == 2'd2);
                        haddr  = address[issue];
                        issue  = issue + 1;
                    end
                end
                // the data phase completes at the next edge
                if (hready) begin
                    if (phase_valid) begin
                        if (kind[phase] == 2'd1 && hrdata != model_read(address[phase])) begin
                            $display("transfer %0d read %h, expected %h", phase, hrdata, model_read(address[phase]));
                            fail("read data");
                        end
                        if (kind[phase] == 2'd2)
                            model_write(address[phase], data[phase]);
                        if (kind[phase] != 2'd3 && waits_expected[phase] >= 0 && waits != waits_expected[phase]) begin
                            $display("transfer %0d waited %0d, expected %0d", phase, waits, waits_expected[phase]);
                            fail("wait states");
                        end
                        if (waits_expected[phase] == -2 && waits < 1)
                            fail("transfer after reset did not wait");
                    end
                    finished = (issue == count) && !presented_valid;
                end else begin
                    waits = waits + 1;
                end
                last_ready = hready;
            end
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================
    integer n;
    reg [31:0] value;

    initial begin
        hsel          = 1'b0;
        htrans        = 2'b00;
        hwrite        = 1'b0;
        haddr         = 12'd0;
        hwdata        = 32'd0;
        status_image  = {2'd2, 48'd0};
        status_loaded = 1'b0;
        model_reset;

        // hreadyout is high during reset
        repeat (6) @(posedge hclk);
        if (!hreadyout)
            fail("hreadyout low in reset");
        hresetn <= 1'b1;
        repeat (6) @(posedge hclk);

        // reset values, back-to-back reads
        count = 0;
        for (n = 0; n < 16; n = n + 1)
            add(2'd1, n * 4, 0, 0);
        add(2'd1, 12'h800, 0, 0);
        run;

        // back-to-back writes, then reads; a read right after a write waits
        // one cycle and sees the new value
        count = 0;
        add(2'd2, 12'h010, 32'h0000_0007, 0);
        add(2'd2, 12'h014, 32'hFFFF_FFFF, 0);
        add(2'd2, 12'h018, 32'h0000_00A5, 0);
        add(2'd2, 12'h01C, 32'h0000_0011, 0);
        add(2'd2, 12'h004, 32'h0000_0005, 0);
        add(2'd1, 12'h01C, 0, 1);
        add(2'd1, 12'h010, 0, 0);
        add(2'd2, 12'h010, 32'h0000_0013, 0);
        add(2'd1, 12'h014, 0, 1);
        add(2'd2, 12'h018, 32'h0000_0042, 0);
        add(2'd0, 0, 0, 0);
        add(2'd1, 12'h018, 0, 0);
        add(2'd2, 12'h000, 32'h1234_5678, 0);
        add(2'd1, 12'h000, 0, 1);
        add(2'd2, 12'h900, 32'h0000_0001, 0);
        add(2'd1, 12'h900, 0, 1);
        add(2'd3, 12'h100, 0, 0);
        add(2'd1, 12'h004, 0, 0);
        add(2'd3, 12'h100, 0, 0);
        add(2'd2, 12'h01C, 32'h0000_0003, 0);
        add(2'd3, 12'h100, 0, 0);
        add(2'd1, 12'h01C, 0, 0);
        run;
        if (settings != {8'd3, 8'h42, 2'd3, 5'd19})
            fail("settings image");

        // counters and interrupts
        @(posedge hclk);
        status_image  <= {2'd2, 16'd0, 16'd0, 16'd1};
        status_loaded <= 1'b1;
        @(posedge hclk);
        status_loaded <= 1'b0;
        @(posedge hclk);
        status_image  <= {2'd2, 16'd3, 16'd0, 16'd1};
        status_loaded <= 1'b1;
        @(posedge hclk);
        status_loaded <= 1'b0;
        repeat (3) @(posedge hclk);
        model[2]  = 32'h5;
        model[8]  = 32'd1;
        model[10] = 32'd3;
        if (!irq)
            fail("irq for enabled pass and readout bits");
        count = 0;
        add(2'd1, 12'h008, 0, 0);
        add(2'd1, 12'h020, 0, 0);
        add(2'd1, 12'h028, 0, 0);
        add(2'd2, 12'h008, 32'h1, 0);
        add(2'd1, 12'h008, 0, 1);
        add(2'd2, 12'h008, 32'h4, 0);
        add(2'd1, 12'h008, 0, 1);
        run;
        repeat (3) @(posedge hclk);
        if (irq)
            fail("irq after clear");

        // reset alone in mid-traffic, at the minimum length of 8 cycles
        count = 0;
        for (n = 0; n < 40; n = n + 1)
            add(2'd1 + (n % 3 == 0), 12'h010 + 4 * (n % 4), n, -1);
        fork
            begin
                issue = 0;
                for (n = 0; n < 40; n = n + 1) begin
                    @(posedge hclk);
                    #0.1;
                    hsel   = 1'b1;
                    htrans = 2'b10;
                    hwrite = (n % 3 == 0);
                    haddr  = 12'h010 + 4 * (n % 4);
                    hwdata = n;
                end
            end
            begin
                repeat (13) @(posedge hclk);
                hresetn <= 1'b0;
            end
        join
        // a master drives IDLE during reset
        #0.1;
        hsel   = 1'b0;
        htrans = 2'b00;
        repeat (7) @(posedge hclk);
        if (!hreadyout)
            fail("hreadyout low in reset");

        // The first transfer starts in the first cycle after hresetn rises,
        // while the register file is still in reset. It is captured, waits
        // and returns the reset value.
        model_reset;
        hresetn <= 1'b1;
        count = 0;
        add(2'd1, 12'h010, 0, -2);
        add(2'd1, 12'h01C, 0, 0);
        add(2'd2, 12'h01C, 32'h77, 0);
        add(2'd1, 12'h01C, 0, 1);
        run;

        // the same with the other slave holding the bus during the release
        @(posedge hclk);
        hresetn <= 1'b0;
        repeat (8) @(posedge hclk);
        model_reset;
        hresetn <= 1'b1;
        count = 0;
        add(2'd3, 12'h100, 0, 0);
        add(2'd1, 12'h014, 0, -1);
        add(2'd1, 12'h008, 0, 0);
        run;

        // a write captured in the last cycles of reset
        @(posedge hclk);
        hresetn <= 1'b0;
        repeat (8) @(posedge hclk);
        model_reset;
        hresetn <= 1'b1;
        count = 0;
        add(2'd2, 12'h01C, 32'h55, -2);
        add(2'd1, 12'h01C, 0, 1);
        add(2'd1, 12'h010, 0, 0);
        run;

        $display("transfers checked");
        $display("BENCH PASS");
        $finish;
    end

endmodule
