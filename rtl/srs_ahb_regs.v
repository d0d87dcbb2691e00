// ============================================================================
// srs_ahb_regs.v : AHB-Lite slave and register file
// ============================================================================
module srs_ahb_regs (
    input  wire        hclk,
    input  wire        port_reset,
    input  wire        logic_reset,

    input  wire        ahb_hsel,
    input  wire [9:0]  ahb_word_address,
    input  wire        ahb_htrans_active,
    input  wire        ahb_hwrite,
    input  wire [7:0]  ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_irq,

    output wire [22:0] settings_image,
    input  wire [49:0] status_image,
    input  wire        status_loaded
);

    `include "srs_params.vh"

    // ========================================================================
    // Register map
    // ========================================================================
    localparam [9:0]  ADDR_ID         = 10'd0;
    localparam [9:0]  ADDR_CONTROL    = 10'd1;
    localparam [9:0]  ADDR_IRQ_STATUS = 10'd2;
    localparam [9:0]  ADDR_LAG_SHIFT  = 10'd4;
    localparam [9:0]  ADDR_AVG_SHIFT  = 10'd5;
    localparam [9:0]  ADDR_THRESHOLD  = 10'd6;
    localparam [9:0]  ADDR_AGE_SLOPE  = 10'd7;
    localparam [9:0]  ADDR_PASS_COUNT = 10'd8;
    localparam [9:0]  ADDR_DROP_COUNT = 10'd9;
    localparam [9:0]  ADDR_CSI_COUNT  = 10'd10;
    localparam [9:0]  ADDR_CONFIG     = 10'd11;

    localparam [31:0] BLOCK_ID        = 32'h53525201;

    // ========================================================================
    // Address and data phase
    // ========================================================================
    reg        data_phase_valid;
    reg        data_phase_write;
    reg [9:0]  data_phase_address;
    reg        hreadyout_q;
    reg [3:0]  reset_capture;
    reg [31:0] hrdata_q;
    reg        commit_valid;
    reg [9:0]  commit_address;
    reg [7:0]  hwdata_q;
    reg        irq_q;

    wire transfer_start   = ahb_hsel & ahb_htrans_active & ahb_hready;
    wire write_completing = data_phase_valid & data_phase_write & hreadyout_q;
    wire read_after_write = transfer_start & ~ahb_hwrite & write_completing;
    wire read_now         = transfer_start & ~ahb_hwrite & ~write_completing & ~port_reset;
    wire wait_served      = ~hreadyout_q & ~port_reset;
    wire read_served      = wait_served & data_phase_valid & ~data_phase_write;
    wire write_fire       = write_completing & ~port_reset;

    // Capture registers take no reset: a master drives IDLE during reset
    always @(posedge hclk) begin
        if (ahb_hready) begin
            data_phase_valid   <= ahb_hsel & ahb_htrans_active;
            data_phase_write   <= ahb_hwrite;
            data_phase_address <= ahb_word_address;
        end
    end

    // A transfer captured in the last cycles of reset waits until the
    // register file is out of reset. The capture history is a shift register
    // of a known input, so it settles during any reset of minimum length.
    always @(posedge hclk)
        reset_capture <= {reset_capture[2:0], transfer_start & port_reset};

    always @(posedge hclk) begin
        if (port_reset)
            hreadyout_q <= ~(transfer_start | (|reset_capture));
        else if (~hreadyout_q)
            hreadyout_q <= 1'b1;
        else
            hreadyout_q <= ~read_after_write;
    end

    // Write data is registered at its pin and committed a cycle later. Only
    // the low byte holds register bits.
    always @(posedge hclk) begin
        if (write_fire) begin
            commit_address <= data_phase_address;
            hwdata_q       <= ahb_hwdata;
        end
    end

    always @(posedge hclk) begin
        if (logic_reset)
            commit_valid <= 1'b0;
        else
            commit_valid <= write_fire;
    end

    // ========================================================================
    // Register file
    // ========================================================================
    reg [2:0]  control;
    reg [2:0]  irq_status;
    reg [4:0]  lag_shift;
    reg [1:0]  avg_shift;
    reg [7:0]  threshold;
    reg [7:0]  age_slope;
    reg [15:0] pass_count;
    reg [15:0] drop_count;
    reg [15:0] csi_count;

    wire [15:0] image_pass = status_image[15:0];
    wire [15:0] image_drop = status_image[31:16];
    wire [15:0] image_csi  = status_image[47:32];
    wire [1:0]  image_cmac = status_image[49:48];

    // Write strobes
    wire write_irq_status = commit_valid & (commit_address == ADDR_IRQ_STATUS);
    wire write_control    = commit_valid & (commit_address == ADDR_CONTROL);
    wire write_lag_shift  = commit_valid & (commit_address == ADDR_LAG_SHIFT);
    wire write_avg_shift  = commit_valid & (commit_address == ADDR_AVG_SHIFT);
    wire write_threshold  = commit_valid & (commit_address == ADDR_THRESHOLD);
    wire write_age_slope  = commit_valid & (commit_address == ADDR_AGE_SLOPE);

    // Next values, which the read path also uses, so a read at the edge of
    // a commit returns the value just written
    wire [2:0] irq_set = {3{status_loaded}} & {image_csi != csi_count, image_drop != drop_count, image_pass != pass_count};
    wire [2:0] irq_clear = write_irq_status ? hwdata_q[2:0] : 3'd0;

    wire [2:0]  control_next    = write_control ? hwdata_q[2:0] : control;
    wire [2:0]  irq_status_next = (irq_status & ~irq_clear) | irq_set;
    wire [4:0]  lag_shift_next  = write_lag_shift ? hwdata_q[4:0] : lag_shift;
    wire [1:0]  avg_shift_next  = write_avg_shift ? hwdata_q[1:0] : avg_shift;
    wire [7:0]  threshold_next  = write_threshold ? hwdata_q[7:0] : threshold;
    wire [7:0]  age_slope_next  = write_age_slope ? hwdata_q[7:0] : age_slope;
    wire [15:0] pass_count_next = status_loaded ? image_pass : pass_count;
    wire [15:0] drop_count_next = status_loaded ? image_drop : drop_count;
    wire [15:0] csi_count_next  = status_loaded ? image_csi  : csi_count;

    always @(posedge hclk) begin
        if (logic_reset) begin
            control    <= 3'd0;
            irq_status <= 3'd0;
            lag_shift  <= DEFAULT_LAG_SHIFT;
            avg_shift  <= DEFAULT_AVG_SHIFT;
            threshold  <= DEFAULT_THRESHOLD;
            age_slope  <= DEFAULT_AGE_SLOPE;
            pass_count <= 16'd0;
            drop_count <= 16'd0;
            csi_count  <= 16'd0;
            irq_q      <= 1'b0;
        end else begin
            control    <= control_next;
            irq_status <= irq_status_next;
            lag_shift  <= lag_shift_next;
            avg_shift  <= avg_shift_next;
            threshold  <= threshold_next;
            age_slope  <= age_slope_next;
            pass_count <= pass_count_next;
            drop_count <= drop_count_next;
            csi_count  <= csi_count_next;
            irq_q      <= |(irq_status & control);
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================
    wire [9:0] read_address = read_served ? data_phase_address : ahb_word_address;
    reg [31:0] read_value;

    always @(*) begin
        case (read_address)
            ADDR_ID:         read_value = BLOCK_ID;
            ADDR_CONTROL:    read_value = {29'd0, control_next};
            ADDR_IRQ_STATUS: read_value = {29'd0, irq_status_next};
            ADDR_LAG_SHIFT:  read_value = {27'd0, lag_shift_next};
            ADDR_AVG_SHIFT:  read_value = {30'd0, avg_shift_next};
            ADDR_THRESHOLD:  read_value = {24'd0, threshold_next};
            ADDR_AGE_SLOPE:  read_value = {24'd0, age_slope_next};
            ADDR_PASS_COUNT: read_value = {16'd0, pass_count_next};
            ADDR_DROP_COUNT: read_value = {16'd0, drop_count_next};
            ADDR_CSI_COUNT:  read_value = {16'd0, csi_count_next};
            ADDR_CONFIG:     read_value = {30'd0, image_cmac};
            default:         read_value = 32'd0;
        endcase
    end

    always @(posedge hclk)
        if (read_now | read_served)
            hrdata_q <= read_value;

    assign ahb_hreadyout  = hreadyout_q;
    assign ahb_hrdata     = hrdata_q;
    assign ahb_irq        = irq_q;
    assign settings_image = {age_slope, threshold, avg_shift, lag_shift};

endmodule
