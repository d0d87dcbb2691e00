// ============================================================================
// srs_lane_ages.v : hop ages and valid bits of every user
// ============================================================================
module srs_lane_ages (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,

    input  wire         update,
    input  wire [3:0]   update_user,
    input  wire [1:0]   update_hop,

    input  wire         read_strobe,
    input  wire [3:0]   read_user,
    output wire [3:0]   read_valid,
    output reg  [31:0]  read_ages
);

    wire reset = ~rst_n;

    // Entry 4u+h belongs to user u and hop h
    wire [5:0] update_entry = {update_user, update_hop};

    // ========================================================================
    // Valid bits and pass count
    // ========================================================================
    reg [63:0] valid;
    reg [8:0]  pass_count;

    wire [8:0] next_count = pass_count + 9'd1;

    always @(posedge clk) begin
        if (reset) begin
            valid      <= 64'd0;
            pass_count <= 9'd0;
        end else if (update) begin
            valid[update_entry] <= 1'b1;
            pass_count          <= next_count;
        end
    end

    // ========================================================================
    // Stamps
    // ========================================================================
    // The age of an entry is min(255, pass_count - stamp), which is exact
    // while the entry is younger than 512 passes. An old bit keeps it at 255
    // beyond that. The read port serves the readout when it samples and
    // otherwise visits the users in turn, setting the old bit of every hop
    // found at 255 or more, so each entry is checked about every 16 cycles,
    // long before its difference could wrap. Stamps and old bits are not
    // reset, because a hop that was never written is read through its valid
    // bit.
    wire [575:0] stamps;
    reg  [63:0]  old;
    reg  [3:0]   check_user;

    always @(posedge clk) begin
        if (reset)
            check_user <= 4'd0;
        else
            check_user <= check_user + 4'd1;
    end

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            localparam [5:0] INDEX = entry;

            wire      stamp_clk;
            reg [8:0] stamp;

            srs_clock_gate u_gate (
                .clk         (clk),
                .enable      (update & (update_entry == INDEX)),
                .test_enable (scan_mode),
                .gated_clk   (stamp_clk)
            );

            always @(posedge stamp_clk) begin
                stamp <= next_count;
            end

            assign stamps[9*entry +: 9] = stamp;
        end
    endgenerate

    // ========================================================================
    // Read port
    // ========================================================================
    // The port registers the stamps, old and valid bits of one user with the
    // pass count, so the ages computed from them describe one instant. A
    // read strobed in the cycle of an update therefore still sees the state
    // before it.
    wire [3:0] port_user = read_strobe ? read_user : check_user;

    reg [3:0]  held_user;
    reg [35:0] held_stamps;
    reg [3:0]  held_old;
    reg [3:0]  held_valid;
    reg [8:0]  held_count;
    reg [3:0]  held_written;

    always @(posedge clk) begin
        held_user   <= port_user;
        held_stamps <= stamps[36*port_user +: 36];
        held_old    <= old[4*port_user +: 4];
        held_valid  <= valid[4*port_user +: 4];
        held_count  <= pass_count;
    end

    // Hops of the held user written at the edge that loaded the port
    always @(posedge clk) begin
        if (reset)
            held_written <= 4'd0;
        else
            held_written <= {4{update & (update_user == port_user)}} & (4'd1 << update_hop);
    end

    reg [3:0] saturated;
    reg [8:0] difference;
    integer   hop;

    assign read_valid = held_valid;

    always @(*) begin
        for (hop = 0; hop < 4; hop = hop + 1) begin
            difference     = held_count - held_stamps[9*hop +: 9];
            saturated[hop] = difference >= 9'd255;
            if (held_old[hop] | saturated[hop])
                read_ages[8*hop +: 8] = 8'd255;
            else
                read_ages[8*hop +: 8] = difference[7:0];
        end
    end

    // A write clears the old bit, being the later assignment. A hop written
    // since the port was loaded is not marked from its previous stamp.
    always @(posedge clk) begin
        for (hop = 0; hop < 4; hop = hop + 1) begin
            if (saturated[hop] & ~held_written[hop])
                old[4*held_user + hop] <= 1'b1;
        end
        if (update)
            old[update_entry] <= 1'b0;
    end

endmodule
