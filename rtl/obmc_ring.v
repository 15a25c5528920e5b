// ============================================================================
// obmc_ring.v : top ring node and configuration registers
// ============================================================================

module obmc_ring (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,

    output reg         frame_start,
    input  wire        frame_done,
    input  wire        axi_error_event,
    output reg  [7:0]  frame_width,
    output reg  [7:0]  frame_height,
    output reg  [7:0]  frame_stride,
    output reg  [25:0] ref0_luma_base,
    output reg  [25:0] ref0_chroma_base,
    output reg  [25:0] ref1_luma_base,
    output reg  [25:0] ref1_chroma_base
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [7:0]  ADDR_ID          = 8'h00;
    localparam [7:0]  ADDR_CONTROL     = 8'h04;
    localparam [7:0]  ADDR_STATUS      = 8'h08;
    localparam [7:0]  ADDR_GEOMETRY    = 8'h0C;
    localparam [7:0]  ADDR_REF0_LUMA   = 8'h10;
    localparam [7:0]  ADDR_REF0_CHROMA = 8'h14;
    localparam [7:0]  ADDR_REF1_LUMA   = 8'h18;
    localparam [7:0]  ADDR_REF1_CHROMA = 8'h1C;
    localparam [7:0]  ADDR_FRAMES      = 8'h20;

    localparam [31:0] ID_VALUE         = 32'h0B3C_0001;
    localparam [23:0] GEOMETRY_DEFAULT = 24'hA0_87F0;

    // ========================================================================
    // Ring domain
    // ========================================================================

    // packet position
    reg  [2:0]  byte_index;
    reg         packet_read;
    reg  [2:0]  packet_node;
    reg  [7:0]  packet_address;
    reg  [7:0]  data_byte2;
    reg  [7:0]  data_byte3;
    reg  [7:0]  data_byte4;
    reg  [31:0] read_value;

    // configuration registers
    reg         start_pending;
    reg  [23:0] geometry;
    reg  [25:0] ref0_luma;
    reg  [25:0] ref0_chroma;
    reg  [25:0] ref1_luma;
    reg  [25:0] ref1_chroma;
    reg  [15:0] frames_ring;
    reg         error_clear_toggle;
    reg         frames_ack;
    reg         start_ack_seen;

    // status from the clk domain
    wire        busy_sync;
    wire        error_sync;
    wire        alive_sync;
    wire        start_ack_sync;
    wire        frames_request_sync;

    wire        byte0 = ring_in_valid & (byte_index == 3'd0);
    wire        byte1 = ring_in_valid & (byte_index == 3'd1);
    wire        byte5 = ring_in_valid & (byte_index == 3'd5);

    wire        node_is_top   = (packet_node == 3'd0);
    wire        node_is_all   = (packet_node == 3'd7);
    wire        write_commit  = byte5 & ~packet_read & (node_is_top | node_is_all);
    wire        replace_bytes = packet_read & node_is_top &
                                (byte_index >= 3'd2) & (byte_index <= 3'd5);

    wire [31:0] write_value   = {ring_in_data, data_byte4, data_byte3, data_byte2};

    wire        start_ack_rise = start_ack_sync & ~start_ack_seen;

    wire        write_control  = write_commit & (packet_address == ADDR_CONTROL);
    wire        write_status   = write_commit & (packet_address == ADDR_STATUS);
    wire        config_open    = write_commit & ~start_pending;
    wire        write_geometry = config_open & (packet_address == ADDR_GEOMETRY);
    wire        write_r0_luma  = config_open & (packet_address == ADDR_REF0_LUMA);
    wire        write_r0_chrom = config_open & (packet_address == ADDR_REF0_CHROMA);
    wire        write_r1_luma  = config_open & (packet_address == ADDR_REF1_LUMA);
    wire        write_r1_chrom = config_open & (packet_address == ADDR_REF1_CHROMA);

    // packet tracking
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_index <= 3'd0;
        end else if (!ring_in_valid) begin
            byte_index <= 3'd0;
        end else if (byte_index == 3'd5) begin
            byte_index <= 3'd0;
        end else begin
            byte_index <= byte_index + 3'd1;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            packet_read <= 1'b0;
            packet_node <= 3'd0;
        end else if (byte0) begin
            packet_read <= ring_in_data[7];
            packet_node <= ring_in_data[6:4];
        end
    end

    // address and write data bytes
    wire ring_address_clk;
    wire ring_byte2_clk;
    wire ring_byte3_clk;
    wire ring_byte4_clk;
    wire ring_read_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_address (
        .clk         (ring_clk),
        .enable      (byte1 | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_address_clk)
    );

    obmc_clock_gate u_gate_byte2 (
        .clk         (ring_clk),
        .enable      ((ring_in_valid & (byte_index == 3'd2)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_byte2_clk)
    );

    obmc_clock_gate u_gate_byte3 (
        .clk         (ring_clk),
        .enable      ((ring_in_valid & (byte_index == 3'd3)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_byte3_clk)
    );

    obmc_clock_gate u_gate_byte4 (
        .clk         (ring_clk),
        .enable      ((ring_in_valid & (byte_index == 3'd4)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_byte4_clk)
    );

    obmc_clock_gate u_gate_read (
        .clk         (ring_clk),
        .enable      (byte1 | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (ring_read_clk)
    );

    always @(posedge ring_address_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            packet_address <= 8'd0;
        end else begin
            packet_address <= ring_in_data;
        end
    end

    always @(posedge ring_byte2_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_byte2 <= 8'd0;
        end else begin
            data_byte2 <= ring_in_data;
        end
    end

    always @(posedge ring_byte3_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_byte3 <= 8'd0;
        end else begin
            data_byte3 <= ring_in_data;
        end
    end

    always @(posedge ring_byte4_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            data_byte4 <= 8'd0;
        end else begin
            data_byte4 <= ring_in_data;
        end
    end

    // read value, taken as the address passes
    reg [31:0] register_value;

    always @(*) begin
        case (ring_in_data)
            ADDR_ID:          register_value = ID_VALUE;
            ADDR_CONTROL:     register_value = {31'd0, start_pending};
            ADDR_STATUS:      register_value = {29'd0, start_pending,
                                                error_sync & alive_sync,
                                                busy_sync & alive_sync};
            ADDR_GEOMETRY:    register_value = {8'd0, geometry};
            ADDR_REF0_LUMA:   register_value = {ref0_luma, 6'd0};
            ADDR_REF0_CHROMA: register_value = {ref0_chroma, 6'd0};
            ADDR_REF1_LUMA:   register_value = {ref1_luma, 6'd0};
            ADDR_REF1_CHROMA: register_value = {ref1_chroma, 6'd0};
            ADDR_FRAMES:      register_value = {16'd0, frames_ring};
            default:          register_value = 32'd0;
        endcase
    end

    always @(posedge ring_read_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_value <= 32'd0;
        end else begin
            read_value <= register_value;
        end
    end

    // outgoing byte
    reg [7:0] read_byte;

    always @(*) begin
        case (byte_index)
            3'd2:    read_byte = read_value[7:0];
            3'd3:    read_byte = read_value[15:8];
            3'd4:    read_byte = read_value[23:16];
            default: read_byte = read_value[31:24];
        endcase
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (replace_bytes) begin
                ring_out_data <= read_byte;
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

    // START pending
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            start_pending  <= 1'b0;
            start_ack_seen <= 1'b0;
        end else begin
            start_ack_seen <= start_ack_sync;
            if (write_control & write_value[0]) begin
                start_pending <= 1'b1;
            end else if (start_ack_rise) begin
                start_pending <= 1'b0;
            end
        end
    end

    // AXI_ERROR clear, sent as a toggle
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            error_clear_toggle <= 1'b0;
        end else if (write_status & write_value[1]) begin
            error_clear_toggle <= ~error_clear_toggle;
        end
    end

    // configuration registers
    wire geometry_clk;
    wire r0_luma_clk;
    wire r0_chroma_clk;
    wire r1_luma_clk;
    wire r1_chroma_clk;

    obmc_clock_gate u_gate_geometry (
        .clk         (ring_clk),
        .enable      (write_geometry | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (geometry_clk)
    );

    obmc_clock_gate u_gate_r0_luma (
        .clk         (ring_clk),
        .enable      (write_r0_luma | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (r0_luma_clk)
    );

    obmc_clock_gate u_gate_r0_chroma (
        .clk         (ring_clk),
        .enable      (write_r0_chrom | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (r0_chroma_clk)
    );

    obmc_clock_gate u_gate_r1_luma (
        .clk         (ring_clk),
        .enable      (write_r1_luma | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (r1_luma_clk)
    );

    obmc_clock_gate u_gate_r1_chroma (
        .clk         (ring_clk),
        .enable      (write_r1_chrom | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (r1_chroma_clk)
    );

    always @(posedge geometry_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            geometry <= GEOMETRY_DEFAULT;
        end else begin
            geometry <= write_value[23:0];
        end
    end

    always @(posedge r0_luma_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ref0_luma <= 26'd0;
        end else begin
            ref0_luma <= write_value[31:6];
        end
    end

    always @(posedge r0_chroma_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ref0_chroma <= 26'd0;
        end else begin
            ref0_chroma <= write_value[31:6];
        end
    end

    always @(posedge r1_luma_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ref1_luma <= 26'd0;
        end else begin
            ref1_luma <= write_value[31:6];
        end
    end

    always @(posedge r1_chroma_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ref1_chroma <= 26'd0;
        end else begin
            ref1_chroma <= write_value[31:6];
        end
    end

    // FRAMES copy, taken under the request toggle
    wire frames_take = frames_request_sync ^ frames_ack;
    wire frames_ring_clk;

    obmc_clock_gate u_gate_frames_ring (
        .clk         (ring_clk),
        .enable      (frames_take | ~alive_sync | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (frames_ring_clk)
    );

    reg [15:0] frames_hold;

    always @(posedge frames_ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frames_ring <= 16'd0;
        end else if (!alive_sync) begin
            frames_ring <= 16'd0;
        end else begin
            frames_ring <= frames_hold;
        end
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frames_ack <= 1'b0;
        end else begin
            frames_ack <= frames_request_sync;
        end
    end

    // ========================================================================
    // Crossings
    // ========================================================================
    reg  start_ack;
    reg  frame_active;
    reg  axi_error;
    reg  alive;
    reg  frames_request;
    wire start_request_sync;
    wire error_clear_sync;
    wire frames_ack_sync;

    // The ring reset also clears the clk side of the START and AXI_ERROR
    // crossings, so that no START is taken on the default settings
    wire ring_clear_n;

    obmc_reset_sync u_reset_sync_ring_clear (
        .clk          (clk),
        .reset_n      (ring_rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (ring_clear_n)
    );

    wire crossing_rst_n = rst_n & ring_clear_n;

    obmc_sync u_sync_start_request (
        .clk     (clk),
        .clear_n (crossing_rst_n),
        .d       (start_pending),
        .q       (start_request_sync)
    );

    obmc_sync u_sync_error_clear (
        .clk     (clk),
        .clear_n (crossing_rst_n),
        .d       (error_clear_toggle),
        .q       (error_clear_sync)
    );

    obmc_sync u_sync_frames_ack (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (frames_ack),
        .q       (frames_ack_sync)
    );

    obmc_sync u_sync_start_ack (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (start_ack),
        .q       (start_ack_sync)
    );

    obmc_sync u_sync_busy (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (frame_active),
        .q       (busy_sync)
    );

    obmc_sync u_sync_error (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (axi_error),
        .q       (error_sync)
    );

    obmc_sync u_sync_alive (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (alive),
        .q       (alive_sync)
    );

    obmc_sync u_sync_frames_request (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (frames_request),
        .q       (frames_request_sync)
    );

    // ========================================================================
    // Clk domain
    // ========================================================================
    reg  error_clear_seen;
    reg  [15:0] frames_count;

    reg  [2:0] start_taking;
    reg  start_copied;
    wire start_confirmed;

    wire take_start = start_request_sync & ~start_ack & ~frame_active & ~|start_taking;
    wire error_clear_pulse = error_clear_sync ^ error_clear_seen;

    // Settings copied at the take; the frame starts three edges later only
    // if no ring reset came in between. A ring reset at the copying edge can
    // leave a mix of old and default settings, and that copy is never used.
    always @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n)
            start_copied <= 1'b0;
        else
            start_copied <= take_start;
    end

    obmc_sync u_sync_start_copied (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (start_copied),
        .q       (start_confirmed)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            start_taking <= 3'd0;
        else
            start_taking <= {start_taking[1:0], take_start};
    end

    // START handshake and frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ack    <= 1'b0;
            frame_start  <= 1'b0;
            frame_active <= 1'b0;
            alive        <= 1'b0;
        end else begin
            alive       <= 1'b1;
            frame_start <= start_confirmed;
            if (start_confirmed) begin
                start_ack <= 1'b1;
            end else if (!start_request_sync) begin
                start_ack <= 1'b0;
            end
            if (start_confirmed) begin
                frame_active <= 1'b1;
            end else if (frame_done) begin
                frame_active <= 1'b0;
            end
        end
    end

    // active frame configuration, held by START pending while copied
    wire config_clk;

    obmc_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (take_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_width      <= 8'd0;
            frame_height     <= 8'd0;
            frame_stride     <= 8'd0;
            ref0_luma_base   <= 26'd0;
            ref0_chroma_base <= 26'd0;
            ref1_luma_base   <= 26'd0;
            ref1_chroma_base <= 26'd0;
        end else begin
            frame_width      <= geometry[7:0];
            frame_height     <= geometry[15:8];
            frame_stride     <= geometry[23:16];
            ref0_luma_base   <= ref0_luma;
            ref0_chroma_base <= ref0_chroma;
            ref1_luma_base   <= ref1_luma;
            ref1_chroma_base <= ref1_chroma;
        end
    end

    // sticky AXI error
    always @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            axi_error        <= 1'b0;
            error_clear_seen <= 1'b0;
        end else begin
            error_clear_seen <= error_clear_sync;
            if (axi_error_event) begin
                axi_error <= 1'b1;
            end else if (error_clear_pulse) begin
                axi_error <= 1'b0;
            end
        end
    end

    // frames completed
    wire frames_count_clk;

    obmc_clock_gate u_gate_frames_count (
        .clk         (clk),
        .enable      (frame_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frames_count_clk)
    );

    always @(posedge frames_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_count <= 16'd0;
        end else begin
            frames_count <= frames_count + 16'd1;
        end
    end

    // FRAMES hold register, stable until the ring side acknowledges
    wire frames_load = (frames_ack_sync == frames_request);
    wire frames_hold_clk;

    obmc_clock_gate u_gate_frames_hold (
        .clk         (clk),
        .enable      (frames_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frames_hold_clk)
    );

    always @(posedge frames_hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_hold <= 16'd0;
        end else begin
            frames_hold <= frames_count;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames_request <= 1'b0;
        end else if (frames_load) begin
            frames_request <= ~frames_request;
        end
    end

endmodule
