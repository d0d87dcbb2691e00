// ============================================================================
// srs_recon_tb.v : self-checking top-level testbench of srs_recon
// ============================================================================

`timescale 1ns/1ps

`define FAIL(text) begin $write("BENCH FAIL: "); $display text; $fatal(1, "srs_recon_tb check failed"); end

module srs_recon_tb;

// ============================================================================
// Limits and codes
// ============================================================================

localparam MAX_COMMANDS   = 1024;
localparam MAX_PACKETS    = 128;
localparam MAX_BEATS      = 32768;
localparam MAX_REQUESTS   = 64;
localparam MAX_CANDIDATES = 64;
localparam MAX_ROWS       = 32;
localparam MAX_TRANSFERS  = 64;
localparam WAIT_LIMIT     = 60000;
localparam AHB_WAIT_LIMIT = 64;
localparam RESET_LATENCY  = 4;

`ifdef SRS_CMAC_COUNT
localparam CMAC_COUNT     = `SRS_CMAC_COUNT;
`else
localparam CMAC_COUNT     = 1;
`endif

localparam OP_END         = 8'd0;
localparam OP_SEND        = 8'd1;
localparam OP_WAIT_SENT   = 8'd2;
localparam OP_WAIT_BEAT   = 8'd3;
localparam OP_REQUEST     = 8'd4;
localparam OP_WAIT_ACCEPT = 8'd5;
localparam OP_WAIT_FIRST  = 8'd6;
localparam OP_WAIT_RESP   = 8'd7;
localparam OP_WRITE       = 8'd8;
localparam OP_READ        = 8'd9;
localparam OP_POLL        = 8'd10;
localparam OP_DELAY       = 8'd11;
localparam OP_TREADY      = 8'd12;
localparam OP_GAPS        = 8'd13;
localparam OP_RESET       = 8'd14;
localparam OP_AHB_SUITE   = 8'd15;
localparam OP_IRQ_CHECK   = 8'd16;
localparam OP_FIGURE_HOP  = 8'd17;
localparam OP_FIGURE_CMAC = 8'd18;
localparam OP_CHECK_RATE  = 8'd19;
localparam OP_CONFIG      = 8'd20;
localparam OP_FIRST_BEAT  = 8'd21;
localparam OP_CORE_HOLD   = 8'd22;

localparam TRANS_IDLE   = 2'd0;
localparam TRANS_BUSY   = 2'd1;
localparam TRANS_NONSEQ = 2'd2;
localparam TRANS_SEQ    = 2'd3;

localparam OWNER_NONE  = 2'd0;
localparam OWNER_DUT   = 2'd1;
localparam OWNER_OTHER = 2'd2;

localparam ACCESS_RO       = 4'd0;
localparam ACCESS_RW       = 4'd1;
localparam ACCESS_W1C      = 4'd2;
localparam ACCESS_UNMAPPED = 4'd3;

localparam ANY_WAITS = 15;

localparam ADDRESS_CONTROL   = 12'h004;
localparam ADDRESS_LAG_SHIFT = 12'h010;
localparam ADDRESS_AVG_SHIFT = 12'h014;
localparam ADDRESS_THRESHOLD = 12'h018;
localparam ADDRESS_AGE_SLOPE = 12'h01C;
localparam ADDRESS_CONFIG    = 12'h02C;

// ============================================================================
// Ports
// ============================================================================

reg          clk = 1'b0;
reg          hclk = 1'b0;
reg          rst_n = 1'b0;
reg          hresetn = 1'b0;

reg  [255:0] s_axis_est_tdata = 256'd0;
reg  [15:0]  s_axis_est_tuser = 16'd0;
reg          s_axis_est_tlast = 1'b0;
reg          s_axis_est_tvalid = 1'b0;
wire         s_axis_est_tready;

reg  [3:0]   csi_req_user = 4'd0;
reg          csi_req_valid = 1'b0;
wire         csi_req_ready;

wire [255:0] m_axis_csi_tdata;
wire [15:0]  m_axis_csi_tuser;
wire         m_axis_csi_tlast;
wire         m_axis_csi_tvalid;
reg          m_axis_csi_tready = 1'b0;

reg          ahb_hsel = 1'b0;
reg  [11:0]  ahb_haddr = 12'd0;
reg  [1:0]   ahb_htrans = 2'd0;
reg          ahb_hwrite = 1'b0;
reg  [2:0]   ahb_hsize = 3'd2;
reg  [31:0]  ahb_hwdata = 32'd0;
wire         ahb_hready;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire [31:0]  ahb_hrdata;
wire         ahb_irq;

reg          scan_en = 1'b0;
reg          scan_mode = 1'b0;
reg  [87:0]  scan_in = 88'd0;
wire [87:0]  scan_out;

srs_recon dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .s_axis_est_tdata  (s_axis_est_tdata),
    .s_axis_est_tuser  (s_axis_est_tuser),
    .s_axis_est_tlast  (s_axis_est_tlast),
    .s_axis_est_tvalid (s_axis_est_tvalid),
    .s_axis_est_tready (s_axis_est_tready),
    .csi_req_user      (csi_req_user),
    .csi_req_valid     (csi_req_valid),
    .csi_req_ready     (csi_req_ready),
    .m_axis_csi_tdata  (m_axis_csi_tdata),
    .m_axis_csi_tuser  (m_axis_csi_tuser),
    .m_axis_csi_tlast  (m_axis_csi_tlast),
    .m_axis_csi_tvalid (m_axis_csi_tvalid),
    .m_axis_csi_tready (m_axis_csi_tready),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_irq           (ahb_irq),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
);

// ============================================================================
// Vectors
// ============================================================================

reg [31:0]  header         [0:15];
reg [63:0]  script         [0:MAX_COMMANDS-1];
reg [31:0]  packets        [0:MAX_PACKETS-1];
reg [255:0] beats          [0:MAX_BEATS-1];
reg [31:0]  requests       [0:MAX_REQUESTS-1];
reg [7:0]   masks          [0:MAX_CANDIDATES-1];
reg [271:0] expect_words   [0:MAX_CANDIDATES*256-1];
reg [31:0]  register_table [0:3*MAX_ROWS-1];
reg [31:0]  packet_offset  [0:MAX_PACKETS-1];

reg [8*32-1:0]  test_name;
reg [8*128-1:0] file_name;
integer         seed;
real            clk_period;
real            hclk_period;
integer         command_count;
integer         packet_count;
integer         request_count;
integer         row_count;
integer         cycle_limit;

function [31:0] next_random;
    input [31:0] state;
    reg   [31:0] value;
    begin
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        next_random = value;
    end
endfunction

// ============================================================================
// Clocks and cycle counts
// ============================================================================

initial begin : clock_core
    real period;
    if (!$value$plusargs("period_ns=%f", period))
        period = 1.111;
    #(0.25);
    forever begin
        #(period / 2.0) clk = 1'b1;
        #(period - period / 2.0) clk = 1'b0;
    end
end

initial begin : clock_fabric
    integer phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
        phase_seed = 1;
    #(0.1 + 0.001 * ((phase_seed * 977) % 2300));
    forever begin
        #1.25 hclk = 1'b1;
        #1.25 hclk = 1'b0;
    end
end

reg [31:0] cycle = 32'd0;
reg [31:0] hcycle = 32'd0;

always @(posedge clk)
    cycle <= cycle + 32'd1;

always @(posedge hclk)
    hcycle <= hcycle + 32'd1;

always @(posedge clk)
    if (cycle_limit > 0 && cycle > cycle_limit)
        `FAIL(("watchdog after %0d core cycles", cycle))

// ============================================================================
// Reset windows
// ============================================================================

reg [15:0] core_reset_edges = 16'd0;
reg [15:0] core_release_edges = 16'd0;

always @(posedge clk) begin
    if (!rst_n) begin
        if (core_reset_edges != 16'hFFFF)
            core_reset_edges <= core_reset_edges + 16'd1;
        core_release_edges <= 16'd0;
    end else begin
        core_reset_edges <= 16'd0;
        if (core_release_edges != 16'hFFFF)
            core_release_edges <= core_release_edges + 16'd1;
    end
end

// the synchroniser may let a handshake through on the first edges after assertion
wire core_in_reset = !rst_n && core_reset_edges >= RESET_LATENCY;
wire core_reset_recent = !rst_n || core_release_edges < 16'd8;

always @(posedge clk) begin
    if (core_in_reset) begin
        if (s_axis_est_tvalid && s_axis_est_tready)
            `FAIL(("estimate beat accepted while the core is in reset, cycle %0d", cycle))
        if (csi_req_valid && csi_req_ready)
            `FAIL(("CSI request accepted while the core is in reset, cycle %0d", cycle))
        if (m_axis_csi_tvalid && m_axis_csi_tready)
            `FAIL(("CSI beat sent while the core is in reset, cycle %0d", cycle))
    end
end

// ============================================================================
// Estimate stream source
// ============================================================================

integer    source_released = 0;
integer    source_packet = 0;
integer    source_beat = 0;
reg [31:0] source_random = 32'h1234_5678;
integer    gap_mode = 0;
integer    gap_level = 0;
integer    packets_done = 0;
integer    current_packet = 0;
integer    current_beats = 0;
reg [31:0] packet_start [0:MAX_PACKETS-1];
reg [31:0] packet_end   [0:MAX_PACKETS-1];

always @(posedge clk) begin : source
    reg     accepted;
    integer length;
    integer next_packet;
    integer next_beat;

    accepted = s_axis_est_tvalid && s_axis_est_tready;
    next_packet = source_packet;
    next_beat = source_beat;
    if (accepted) begin
        length = packets[source_packet][31:16];
        if (source_beat == 0)
            packet_start[source_packet] <= cycle;
        if (source_beat == length - 1) begin
            packet_end[source_packet] <= cycle;
            packets_done <= source_packet + 1;
            next_packet = source_packet + 1;
            next_beat = 0;
        end else begin
            next_beat = source_beat + 1;
        end
        current_packet <= next_packet;
        current_beats <= next_beat;
    end
    source_packet = next_packet;
    source_beat = next_beat;

    if (!s_axis_est_tvalid || accepted) begin
        source_random = next_random(source_random);
        if (source_packet < source_released && source_packet < packet_count &&
            !(gap_mode != 0 && source_random[7:0] < gap_level)) begin
            length = packets[source_packet][31:16];
            s_axis_est_tvalid <= 1'b1;
            s_axis_est_tdata <= beats[packet_offset[source_packet] + source_beat];
            s_axis_est_tuser <= (source_beat == 0) ? packets[source_packet][15:0] : source_random[31:16];
            s_axis_est_tlast <= (source_beat == length - 1);
        end else begin
            s_axis_est_tvalid <= 1'b0;
            s_axis_est_tdata <= {8{source_random}};
            s_axis_est_tuser <= source_random[15:0];
            s_axis_est_tlast <= source_random[8];
        end
    end
end

// ============================================================================
// CSI requests
// ============================================================================

integer    request_target = 0;
integer    request_next = 0;
integer    requests_accepted = 0;
integer    responses_finished = 0;
reg [31:0] request_cycle [0:MAX_REQUESTS-1];

always @(posedge clk) begin : requester
    reg accepted;
    accepted = csi_req_valid && csi_req_ready;
    if (accepted) begin
        if (responses_finished < requests_accepted)
            `FAIL(("request %0d accepted while response %0d is outstanding, cycle %0d",
                   requests_accepted, responses_finished, cycle))
        requests_accepted <= requests_accepted + 1;
        request_cycle[requests_accepted] <= cycle;
    end
    if (!csi_req_valid || accepted) begin
        if (request_next < request_target && request_next < request_count) begin
            csi_req_valid <= 1'b1;
            csi_req_user <= requests[request_next][3:0];
            request_next = request_next + 1;
        end else begin
            csi_req_valid <= 1'b0;
        end
    end
end

// ============================================================================
// CSI response checker
// ============================================================================

integer     ready_mode = 1;
integer     ready_level = 256;
reg [31:0]  ready_random = 32'h9E37_79B9;
reg         response_active = 1'b0;
integer     response_index = 0;
integer     response_beat = 0;
reg [7:0]   feasible = 8'd0;
reg [7:0]   branches = 8'hFF;
reg [1:0]   response_state [0:MAX_REQUESTS-1];
reg [0:0]   response_seen  [0:MAX_REQUESTS-1];
reg [31:0]  response_first [0:MAX_REQUESTS-1];
reg         holding = 1'b0;
reg [272:0] held_beat = 273'd0;

always @(posedge clk) begin : response_check
    reg [271:0] beat_word;
    reg [7:0]   surviving;
    reg [7:0]   allowed;
    integer     first;
    integer     count;
    integer     c;
    integer     reference;

    // AXI4-Stream stability under back-pressure
    if (holding && !core_reset_recent) begin
        if (!m_axis_csi_tvalid || {m_axis_csi_tlast, m_axis_csi_tuser, m_axis_csi_tdata} != held_beat)
            `FAIL(("CSI beat changed while stalled, request %0d beat %0d, cycle %0d", response_index, response_beat, cycle))
    end
    holding <= m_axis_csi_tvalid && !m_axis_csi_tready;
    held_beat <= {m_axis_csi_tlast, m_axis_csi_tuser, m_axis_csi_tdata};

    if (core_in_reset) begin
        // responses in flight are abandoned
        for (c = responses_finished; c < requests_accepted; c = c + 1)
            response_state[c] <= 2'd3;
        responses_finished <= requests_accepted;
        response_active = 1'b0;
    end else if (rst_n) begin
        if (m_axis_csi_tvalid && !response_active && responses_finished < requests_accepted) begin
            response_seen[responses_finished] <= 1'b1;
            if (!response_seen[responses_finished])
                response_first[responses_finished] <= cycle;
        end
        if (m_axis_csi_tvalid && m_axis_csi_tready) begin
            if (!response_active) begin
                if (responses_finished >= requests_accepted)
                    `FAIL(("CSI beat without an accepted request, cycle %0d", cycle))
                response_index = responses_finished;
                response_beat = 0;
                response_active = 1'b1;
                response_seen[response_index] <= 1'b1;
                first = requests[response_index][19:8];
                count = requests[response_index][27:24];
                feasible = 8'd0;
                for (c = 0; c < 8; c = c + 1)
                    if (c < count && (masks[first + c] & branches) != 8'd0)
                        feasible[c] = 1'b1;
                if (feasible == 8'd0)
                    `FAIL(("request %0d has no candidate left in branches %b", response_index, branches))
            end
            first = requests[response_index][19:8];
            count = requests[response_index][27:24];
            beat_word = {m_axis_csi_tuser, m_axis_csi_tdata};
            surviving = feasible;
            for (c = 0; c < 8; c = c + 1)
                if (feasible[c] && expect_words[(first + c) * 256 + response_beat] != beat_word)
                    surviving[c] = 1'b0;
            if (surviving == 8'd0) begin
                reference = 0;
                for (c = 7; c >= 0; c = c - 1)
                    if (feasible[c])
                        reference = c;
                $display("request %0d user %0d beat %0d: tuser %h data %h", response_index,
                         requests[response_index][3:0], response_beat, m_axis_csi_tuser, m_axis_csi_tdata);
                $display("expected candidate %0d: tuser %h data %h", reference,
                         expect_words[(first + reference) * 256 + response_beat][271:256],
                         expect_words[(first + reference) * 256 + response_beat][255:0]);
                `FAIL(("CSI response mismatch, request %0d beat %0d, cycle %0d", response_index, response_beat, cycle))
            end
            feasible = surviving;
            if (m_axis_csi_tlast != (response_beat == 255))
                `FAIL(("CSI tlast is %0d on beat %0d of request %0d", m_axis_csi_tlast, response_beat, response_index))
            if (response_beat == 255) begin
                allowed = 8'd0;
                for (c = 0; c < 8; c = c + 1)
                    if (feasible[c])
                        allowed = allowed | masks[first + c];
                branches = branches & allowed;
                $display("response %0d user %0d done at cycle %0d, candidates %b of %0d", response_index,
                         requests[response_index][3:0], cycle, feasible, count);
                response_state[response_index] <= 2'd2;
                responses_finished <= response_index + 1;
                response_active = 1'b0;
            end
            response_beat = response_beat + 1;
        end
    end

    ready_random = next_random(ready_random);
    if (ready_mode == 0)
        m_axis_csi_tready <= 1'b0;
    else if (ready_mode == 1)
        m_axis_csi_tready <= 1'b1;
    else
        m_axis_csi_tready <= (ready_random[7:0] < ready_level);
end

// ============================================================================
// AHB-Lite master with a second slave on the bus
// ============================================================================

reg [1:0]  data_owner = OWNER_NONE;
reg        other_ready = 1'b1;

assign ahb_hready = (data_owner == OWNER_DUT)   ? ahb_hreadyout :
                    (data_owner == OWNER_OTHER) ? other_ready   : 1'b1;

reg [1:0]  transfer_kind   [0:MAX_TRANSFERS-1];
reg        transfer_select [0:MAX_TRANSFERS-1];
reg [11:0] transfer_address[0:MAX_TRANSFERS-1];
reg        transfer_write  [0:MAX_TRANSFERS-1];
reg [2:0]  transfer_size   [0:MAX_TRANSFERS-1];
reg [31:0] transfer_data   [0:MAX_TRANSFERS-1];
reg        transfer_check  [0:MAX_TRANSFERS-1];
reg [31:0] transfer_expect [0:MAX_TRANSFERS-1];
reg [3:0]  transfer_waits  [0:MAX_TRANSFERS-1];
reg [31:0] transfer_result [0:MAX_TRANSFERS-1];
integer    transfer_count;

task add_transfer;
    input [1:0]  kind;
    input        select;
    input [11:0] address;
    input        write;
    input [31:0] data;
    input        check;
    input [31:0] expected;
    reg          previous_write;
    begin
        previous_write = 1'b0;
        if (transfer_count > 0)
            previous_write = transfer_select[transfer_count-1] && transfer_write[transfer_count-1] &&
                             transfer_kind[transfer_count-1][1];
        transfer_kind[transfer_count] = kind;
        transfer_select[transfer_count] = select;
        transfer_address[transfer_count] = address;
        transfer_write[transfer_count] = write;
        transfer_size[transfer_count] = 3'd2;
        transfer_data[transfer_count] = data;
        transfer_check[transfer_count] = check;
        transfer_expect[transfer_count] = expected;
        // a read in the data phase of a write waits one cycle
        transfer_waits[transfer_count] = (select && kind[1] && !write && previous_write) ? 4'd1 : 4'd0;
        transfer_count = transfer_count + 1;
    end
endtask

task drive_address;
    input integer index;
    begin
        if (index < transfer_count) begin
            ahb_hsel = transfer_select[index];
            ahb_htrans = transfer_kind[index];
            ahb_haddr = transfer_address[index];
            ahb_hwrite = transfer_write[index];
            ahb_hsize = transfer_size[index];
        end else begin
            ahb_hsel = 1'b0;
            ahb_htrans = TRANS_IDLE;
            ahb_haddr = 12'd0;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
        end
    end
endtask

reg [31:0] other_random = 32'hC0FF_EE11;

task ahb_run;
    input predriven;
    integer address_index;
    integer data_index;
    integer waits;
    integer other_waits;
    reg     ready_sample;
    reg     response_sample;
    reg [31:0] read_sample;
    begin
        // inputs change shortly after the edge, so the order of processes at the edge does not matter
        if (!predriven) begin
            @(posedge hclk);
            #(0.1);
            drive_address(0);
        end
        address_index = 0;
        data_index = -1;
        waits = 0;
        other_waits = 0;
        while (address_index < transfer_count || data_index >= 0) begin
            @(posedge hclk);
            ready_sample = ahb_hready;
            response_sample = ahb_hresp;
            read_sample = ahb_hrdata;
            #(0.1);
            if (ready_sample) begin
                if (data_index >= 0 && transfer_select[data_index]) begin
                    if (response_sample !== 1'b0)
                        `FAIL(("AHB response is not OKAY at %h", transfer_address[data_index]))
                    if (transfer_waits[data_index] != ANY_WAITS && waits != transfer_waits[data_index])
                        `FAIL(("AHB transfer %0d at %h took %0d wait states, expected %0d", data_index,
                               transfer_address[data_index], waits, transfer_waits[data_index]))
                    if (transfer_kind[data_index][1] && !transfer_write[data_index]) begin
                        transfer_result[data_index] = read_sample;
                        if (transfer_check[data_index] && read_sample !== transfer_expect[data_index])
                            `FAIL(("AHB read at %h returned %h, expected %h", transfer_address[data_index],
                                   read_sample, transfer_expect[data_index]))
                    end
                end
                data_index = -1;
                waits = 0;
                if (address_index < transfer_count) begin
                    data_index = address_index;
                    if (transfer_select[address_index]) begin
                        data_owner = OWNER_DUT;
                    end else if (transfer_kind[address_index][1]) begin
                        other_random = next_random(other_random);
                        other_waits = other_random[1:0];
                        data_owner = OWNER_OTHER;
                        other_ready = (other_waits == 0);
                    end else begin
                        data_owner = OWNER_NONE;
                        data_index = -1;
                    end
                    if (transfer_kind[address_index][1] && transfer_write[address_index])
                        ahb_hwdata = transfer_data[address_index];
                    else
                        ahb_hwdata = next_random(other_random);
                    address_index = address_index + 1;
                end else begin
                    data_owner = OWNER_NONE;
                end
                drive_address(address_index);
            end else begin
                waits = waits + 1;
                if (waits > AHB_WAIT_LIMIT)
                    `FAIL(("AHB data phase at %h never completes", transfer_address[data_index]))
                if (data_owner == OWNER_OTHER) begin
                    other_waits = other_waits - 1;
                    other_ready = (other_waits <= 0);
                end
            end
        end
        data_owner = OWNER_NONE;
        other_ready = 1'b1;
    end
endtask

task ahb_write;
    input [11:0] address;
    input [31:0] data;
    begin
        transfer_count = 0;
        add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b1, data, 1'b0, 32'd0);
        ahb_run(1'b0);
    end
endtask

task ahb_read;
    input  [11:0] address;
    output [31:0] data;
    begin
        transfer_count = 0;
        add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b0, 32'd0, 1'b0, 32'd0);
        ahb_run(1'b0);
        data = transfer_result[0];
    end
endtask

// ============================================================================
// Register protocol suite
// ============================================================================

reg [31:0] shadow [0:MAX_ROWS-1];

function [31:0] row_reset;
    input integer row;
    begin
        row_reset = register_table[3 * row + 1];
    end
endfunction

function [31:0] after_write;
    input integer row;
    input [31:0]  data;
    reg   [3:0]   access;
    begin
        access = register_table[3 * row][19:16];
        if (access == ACCESS_RW)
            after_write = data & register_table[3 * row + 2];
        else if (access == ACCESS_RO)
            after_write = row_reset(row);
        else
            after_write = 32'd0;
    end
endfunction

task ahb_suite;
    integer    row;
    integer    step;
    integer    pick;
    reg [31:0] value;
    reg [31:0] random_state;
    reg [11:0] address;
    begin
        random_state = 32'h5EED_0000 ^ seed;

        // reset values, back to back
        transfer_count = 0;
        for (row = 0; row < row_count; row = row + 1)
            add_transfer(TRANS_NONSEQ, 1'b1, register_table[3 * row][11:0], 1'b0, 32'd0, 1'b1, row_reset(row));
        ahb_run(1'b0);

        // access types: ones, zeros, restore, each read straight after its write
        for (row = 0; row < row_count; row = row + 1) begin
            address = register_table[3 * row][11:0];
            transfer_count = 0;
            add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b1, 32'hFFFF_FFFF, 1'b0, 32'd0);
            add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b0, 32'd0, 1'b1, after_write(row, 32'hFFFF_FFFF));
            add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b1, 32'h0000_0000, 1'b0, 32'd0);
            add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b0, 32'd0, 1'b1, after_write(row, 32'h0000_0000));
            add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b1, row_reset(row), 1'b0, 32'd0);
            add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b0, 32'd0, 1'b1, after_write(row, row_reset(row)));
            ahb_run(1'b0);
        end

        // nothing aliased into a mapped register
        transfer_count = 0;
        for (row = 0; row < row_count; row = row + 1)
            add_transfer(TRANS_NONSEQ, 1'b1, register_table[3 * row][11:0], 1'b0, 32'd0, 1'b1, row_reset(row));
        ahb_run(1'b0);

        // BUSY inside a burst and IDLE between transfers
        transfer_count = 0;
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_LAG_SHIFT, 1'b1, 32'h0000_000A, 1'b0, 32'd0);
        add_transfer(TRANS_BUSY,   1'b1, ADDRESS_AVG_SHIFT, 1'b1, 32'd0, 1'b0, 32'd0);
        add_transfer(TRANS_SEQ,    1'b1, ADDRESS_AVG_SHIFT, 1'b1, 32'h0000_0001, 1'b0, 32'd0);
        add_transfer(TRANS_IDLE,   1'b1, ADDRESS_THRESHOLD, 1'b1, 32'd0, 1'b0, 32'd0);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_LAG_SHIFT, 1'b0, 32'd0, 1'b1, 32'h0000_000A);
        add_transfer(TRANS_BUSY,   1'b1, ADDRESS_AVG_SHIFT, 1'b0, 32'd0, 1'b0, 32'd0);
        add_transfer(TRANS_SEQ,    1'b1, ADDRESS_AVG_SHIFT, 1'b0, 32'd0, 1'b1, 32'h0000_0001);
        add_transfer(TRANS_IDLE,   1'b0, ADDRESS_CONTROL,   1'b0, 32'd0, 1'b0, 32'd0);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_LAG_SHIFT, 1'b1, 32'h0000_0014, 1'b0, 32'd0);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_AVG_SHIFT, 1'b1, 32'h0000_0002, 1'b0, 32'd0);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_LAG_SHIFT, 1'b0, 32'd0, 1'b1, 32'h0000_0014);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_AVG_SHIFT, 1'b0, 32'd0, 1'b1, 32'h0000_0002);
        ahb_run(1'b0);

        // a second slave with wait states shares the bus
        for (row = 0; row < row_count; row = row + 1)
            shadow[row] = row_reset(row);
        transfer_count = 0;
        for (step = 0; step < 40; step = step + 1) begin
            random_state = next_random(random_state);
            pick = random_state[2:0];
            row = 1 + (random_state[10:8] % 6);
            address = register_table[3 * row][11:0];
            if (row == 2) begin
                row = 1;
                address = ADDRESS_CONTROL;
            end
            value = next_random(random_state);
            if (pick < 3) begin
                add_transfer(TRANS_NONSEQ, 1'b0, random_state[27:16] & 12'hFFC, random_state[28], value, 1'b0, 32'd0);
            end else if (pick < 5) begin
                add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b1, value, 1'b0, 32'd0);
                shadow[row] = after_write(row, value);
            end else if (pick < 7) begin
                add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b0, 32'd0, 1'b1, shadow[row]);
            end else begin
                add_transfer(TRANS_IDLE, random_state[29], address, 1'b0, 32'd0, 1'b0, 32'd0);
            end
        end
        ahb_run(1'b0);
        transfer_count = 0;
        for (row = 1; row < 7; row = row + 1)
            if (row != 2)
                add_transfer(TRANS_NONSEQ, 1'b1, register_table[3 * row][11:0], 1'b0, 32'd0, 1'b1, shadow[row]);
        for (row = 1; row < 7; row = row + 1)
            if (row != 2)
                add_transfer(TRANS_NONSEQ, 1'b1, register_table[3 * row][11:0], 1'b1, row_reset(row), 1'b0, 32'd0);
        ahb_run(1'b0);

        // ahb_hsize is not decoded, so a byte write sets the whole word
        transfer_count = 0;
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_AGE_SLOPE, 1'b1, 32'h1234_5678, 1'b0, 32'd0);
        transfer_size[0] = 3'd0;
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_AGE_SLOPE, 1'b0, 32'd0, 1'b1, 32'h0000_0078);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_AGE_SLOPE, 1'b1, 32'h0000_0004, 1'b0, 32'd0);
        add_transfer(TRANS_IDLE,   1'b1, ADDRESS_AGE_SLOPE, 1'b0, 32'd0, 1'b0, 32'd0);
        add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_AGE_SLOPE, 1'b0, 32'd0, 1'b1, 32'h0000_0004);
        ahb_run(1'b0);

        // everything back at its reset value
        transfer_count = 0;
        for (row = 0; row < row_count; row = row + 1)
            add_transfer(TRANS_NONSEQ, 1'b1, register_table[3 * row][11:0], 1'b0, 32'd0, 1'b1, row_reset(row));
        ahb_run(1'b0);
        $display("AHB suite done at cycle %0d", cycle);
    end
endtask

// ============================================================================
// Resets
// ============================================================================

reg [31:0] reset_random = 32'h0BAD_5EED;

task apply_reset;
    input [23:0] argument;
    input [31:0] data;
    reg          core;
    reg          fabric;
    reg   [11:0] address;
    real         core_length;
    real         fabric_length;
    real         phase;
    real         skew;
    begin
        core = argument[0];
        fabric = argument[1];
        address = argument[23:12];
        if (argument[2])
            ahb_write(address, data);
        else
            @(posedge hclk);
        repeat (argument[7:4])
            @(posedge hclk);

        // random phase against both clocks
        reset_random = next_random(reset_random);
        phase = 0.001 * (reset_random[15:0] % 2500);
        skew = 0.001 * (reset_random[31:16] % 2500);
        core_length = 16.0 * clk_period;
        if (core_length < 4.0 * hclk_period)
            core_length = 4.0 * hclk_period;
        fabric_length = 8.0 * hclk_period;
        #(phase);
        $display("reset %0d%0d at %0t, core %0.3f ns, fabric %0.3f ns", core, fabric, $time, core_length, fabric_length);
        fork
            begin
                if (core) begin
                    rst_n = 1'b0;
                    #(core_length);
                    rst_n = 1'b1;
                end
            end
            begin
                if (fabric) begin
                    if (core)
                        #(skew);
                    hresetn = 1'b0;
                    #(fabric_length);
                    hresetn = 1'b1;
                    if (argument[3]) begin
                        // address phase in the first cycle after the release
                        transfer_count = 0;
                        add_transfer(TRANS_NONSEQ, 1'b1, address, 1'b1, data, 1'b0, 32'd0);
                        transfer_waits[0] = ANY_WAITS;
                        ahb_hsel = 1'b1;
                        ahb_htrans = TRANS_NONSEQ;
                        ahb_haddr = address;
                        ahb_hwrite = 1'b1;
                        ahb_hsize = 3'd2;
                        ahb_run(1'b1);
                    end else begin
                        repeat (16)
                            @(posedge hclk);
                    end
                end
            end
            begin
                if (argument[8]) begin
                    repeat (6)
                        @(posedge clk);
                    source_released = source_released + 1;
                end
            end
            begin
                if (argument[9]) begin
                    repeat (6)
                        @(posedge clk);
                    request_target = request_target + 1;
                end
            end
        join
    end
endtask

// ============================================================================
// CONFIG reads
// ============================================================================

task config_reads;
    input         pulse;
    input integer count;
    integer       read;
    integer       wrong;
    begin
        @(posedge hclk);
        #(0.1);
        if (pulse) begin
            hresetn = 1'b0;
            repeat (8)
                @(posedge hclk);
            #(0.1);
            hresetn = 1'b1;
        end

        // back to back, the first address phase in the first cycle after hresetn rises
        transfer_count = 0;
        for (read = 0; read < count; read = read + 1)
            add_transfer(TRANS_NONSEQ, 1'b1, ADDRESS_CONFIG, 1'b0, 32'd0, 1'b0, 32'd0);
        if (pulse)
            transfer_waits[0] = ANY_WAITS;
        drive_address(0);
        ahb_run(1'b1);

        wrong = 0;
        for (read = 0; read < count; read = read + 1)
            if (transfer_result[read] !== CMAC_COUNT)
                wrong = wrong + 1;
        if (wrong != 0) begin
            $write("CONFIG reads");
            for (read = 0; read < count; read = read + 1)
                $write(" %h", transfer_result[read]);
            $display("");
            if (pulse)
                `FAIL(("CONFIG differs from CMAC_COUNT %0d on %0d of %0d reads after hresetn", CMAC_COUNT, wrong, count))
            else
                `FAIL(("CONFIG differs from CMAC_COUNT %0d on %0d of %0d reads", CMAC_COUNT, wrong, count))
        end
    end
endtask

// ============================================================================
// Sequencer
// ============================================================================

integer    pc;
integer    timeout;
integer    index;
integer    total;
reg [63:0] word;
reg [7:0]  op;
reg [23:0] argument_a;
reg [31:0] argument_b;
reg [31:0] value;
reg [31:0] second;

initial begin : sequencer
    integer c;

    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 1.111;
    hclk_period = 2.5;
    cycle_limit = 0;
    for (c = 0; c < 16; c = c + 1)
        header[c] = 32'd0;
    for (c = 0; c < MAX_PACKETS; c = c + 1) begin
        packet_start[c] = 32'd0;
        packet_end[c] = 32'd0;
    end
    for (c = 0; c < MAX_REQUESTS; c = c + 1) begin
        response_state[c] = 2'd0;
        response_seen[c] = 1'b0;
        request_cycle[c] = 32'd0;
        response_first[c] = 32'd0;
    end
    source_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    ready_random = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    reset_random = 32'h0BAD_5EED ^ (seed * 32'hC2B2_AE35);
    other_random = 32'hC0FF_EE11 ^ (seed * 32'h27D4_EB2F);

    // vectors of the run
    $sformat(file_name, "tests/cases/%0s/header.hex", test_name);
    $readmemh(file_name, header);
    $sformat(file_name, "tests/cases/%0s/script.hex", test_name);
    $readmemh(file_name, script);
    $sformat(file_name, "tests/cases/%0s/packets.hex", test_name);
    $readmemh(file_name, packets);
    $sformat(file_name, "tests/cases/%0s/beats.hex", test_name);
    $readmemh(file_name, beats);
    $sformat(file_name, "tests/cases/%0s/requests.hex", test_name);
    $readmemh(file_name, requests);
    $sformat(file_name, "tests/cases/%0s/masks.hex", test_name);
    $readmemh(file_name, masks);
    $sformat(file_name, "tests/cases/%0s/expect.hex", test_name);
    $readmemh(file_name, expect_words);
    $sformat(file_name, "tests/cases/%0s/registers.hex", test_name);
    $readmemh(file_name, register_table);
    command_count = header[0];
    packet_count = header[1];
    request_count = header[3];
    row_count = header[6];
    if (command_count == 0 || command_count > MAX_COMMANDS || packet_count > MAX_PACKETS ||
        header[2] > MAX_BEATS || request_count > MAX_REQUESTS || header[4] > MAX_CANDIDATES ||
        row_count == 0 || row_count > MAX_ROWS || header[7] == 0 || header[7] > 8)
        `FAIL(("vectors of run %0s are missing or out of range", test_name))
    total = 0;
    for (c = 0; c < packet_count; c = c + 1) begin
        packet_offset[c] = total;
        total = total + packets[c][31:16];
    end
    if (total != header[2])
        `FAIL(("packet lengths add up to %0d beats, not %0d", total, header[2]))
    branches = (8'd1 << header[7]) - 8'd1;
    cycle_limit = header[5] + 50000;
    $display("run %0s seed %0d: %0d commands, %0d packets, %0d requests, core period %0.3f ns",
             test_name, seed, command_count, packet_count, request_count, clk_period);

    // both resets from the start, released at random phases
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(40.0 + 0.001 * ((seed * 7919) % 2500));
    rst_n = 1'b1;
    #(0.001 * ((seed * 104729) % 2500));
    hresetn = 1'b1;
    repeat (100)
        @(posedge clk);

    for (pc = 0; pc < command_count; pc = pc + 1) begin
        word = script[pc];
        op = word[63:56];
        argument_a = word[55:32];
        argument_b = word[31:0];
        timeout = 0;
        case (op)
            OP_END: begin
                pc = command_count;
            end
            OP_SEND: begin
                if (argument_a + 1 > source_released)
                    source_released = argument_a + 1;
            end
            OP_WAIT_SENT: begin
                while (packets_done <= argument_a) begin
                    @(posedge clk);
                    timeout = timeout + 1;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("packet %0d not accepted, %0d beats of packet %0d taken", argument_a, current_beats, current_packet))
                end
            end
            OP_WAIT_BEAT: begin
                while (packets_done <= argument_a && !(current_packet == argument_a && current_beats >= argument_b)) begin
                    @(posedge clk);
                    timeout = timeout + 1;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("beat %0d of packet %0d not accepted", argument_b, argument_a))
                end
            end
            OP_REQUEST: begin
                if (argument_a + 1 > request_target)
                    request_target = argument_a + 1;
            end
            OP_WAIT_ACCEPT: begin
                while (requests_accepted <= argument_a) begin
                    @(posedge clk);
                    timeout = timeout + 1;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("request %0d not accepted", argument_a))
                end
            end
            OP_WAIT_FIRST: begin
                while (response_seen[argument_a] == 1'b0) begin
                    @(posedge clk);
                    timeout = timeout + 1;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("response %0d never starts", argument_a))
                end
            end
            OP_WAIT_RESP: begin
                while (response_state[argument_a] == 2'd0) begin
                    @(posedge clk);
                    timeout = timeout + 1;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("response %0d not complete, %0d beats received", argument_a, response_beat))
                end
                if (response_state[argument_a] != 2'd2)
                    `FAIL(("response %0d abandoned", argument_a))
            end
            OP_WRITE: begin
                ahb_write(argument_a[11:0], argument_b);
            end
            OP_READ: begin
                ahb_read(argument_a[11:0], value);
                if (value !== argument_b)
                    `FAIL(("register %h reads %h, expected %h", argument_a[11:0], value, argument_b))
            end
            OP_POLL: begin
                ahb_read(argument_a[11:0], value);
                while (value !== argument_b) begin
                    repeat (8)
                        @(posedge hclk);
                    timeout = timeout + 20;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("register %h stays at %h, expected %h", argument_a[11:0], value, argument_b))
                    ahb_read(argument_a[11:0], value);
                end
                if (argument_a[12]) begin
                    repeat (40)
                        @(posedge hclk);
                    ahb_read(argument_a[11:0], second);
                    if (second !== argument_b)
                        `FAIL(("register %h moved on to %h after reaching %h", argument_a[11:0], second, argument_b))
                end
            end
            OP_DELAY: begin
                repeat (argument_a)
                    @(posedge clk);
            end
            OP_TREADY: begin
                ready_mode = argument_a;
                ready_level = argument_b;
            end
            OP_GAPS: begin
                gap_mode = argument_a;
                gap_level = argument_b;
            end
            OP_RESET: begin
                apply_reset(argument_a, argument_b);
            end
            OP_AHB_SUITE: begin
                ahb_suite;
            end
            OP_IRQ_CHECK: begin
                repeat (4)
                    @(posedge hclk);
                if (ahb_irq !== argument_a[0])
                    `FAIL(("ahb_irq is %b, expected %0d", ahb_irq, argument_a[0]))
            end
            OP_FIGURE_HOP: begin
                index = argument_b;
                value = (packet_end[index] - packet_end[argument_a + 2] + (index - argument_a - 2) / 2) /
                        (index - argument_a - 2);
                $display("FIGURE user_hop_cycles %0d", value);
            end
            OP_FIGURE_CMAC: begin
                ahb_read(ADDRESS_CONFIG, value);
                if (value[31:2] != 30'd0 || value[1:0] == 2'd0)
                    `FAIL(("CONFIG reads %h, outside 1 to 3 units", value))
                $display("FIGURE cmacs_per_lane %0d", value[1:0]);
            end
            OP_CHECK_RATE: begin
                if (packet_end[argument_a] - packet_start[argument_a] != packets[argument_a][31:16] - 1)
                    `FAIL(("packet %0d took %0d cycles for %0d beats with a free buffer half", argument_a,
                           packet_end[argument_a] - packet_start[argument_a] + 1, packets[argument_a][31:16]))
            end
            OP_CONFIG: begin
                config_reads(argument_a[0], argument_b);
            end
            OP_FIRST_BEAT: begin
                while (requests_accepted <= argument_a) begin
                    @(posedge clk);
                    timeout = timeout + 1;
                    if (timeout > WAIT_LIMIT)
                        `FAIL(("request %0d not accepted", argument_a))
                end
                while (response_seen[argument_a] == 1'b0 && cycle - request_cycle[argument_a] <= argument_b + 2)
                    @(posedge clk);
                @(posedge clk);
                if (response_seen[argument_a] == 1'b0 || response_first[argument_a] - request_cycle[argument_a] > argument_b)
                    `FAIL(("response %0d to user %0d shows no beat within %0d cycles of its request at cycle %0d",
                           argument_a, requests[argument_a][3:0], argument_b, request_cycle[argument_a]))
                $display("response %0d first beat %0d cycles after its request", argument_a,
                         response_first[argument_a] - request_cycle[argument_a]);
            end
            OP_CORE_HOLD: begin
                @(posedge clk);
                #(0.1);
                rst_n = !argument_a[0];
                repeat (2 * RESET_LATENCY)
                    @(posedge clk);
            end
            default: begin
                `FAIL(("unknown command %h at %0d", op, pc))
            end
        endcase
    end

    // no stray beats once the script is done
    ready_mode = 1;
    repeat (300)
        @(posedge clk);
    if (response_active || responses_finished != requests_accepted || requests_accepted != request_count)
        `FAIL(("%0d of %0d requests accepted, %0d responses finished", requests_accepted, request_count, responses_finished))
    if (packets_done != packet_count)
        `FAIL(("%0d of %0d packets sent", packets_done, packet_count))
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish(0);
end

endmodule
