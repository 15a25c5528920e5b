// ============================================================================
// obmc_part_ring.v : partition register ring node and status crossing
// ============================================================================

`default_nettype none

module obmc_part_ring (
    // clk domain
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_busy,
    input  wire [15:0] blocks_done,

    // ring domain
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire [1:0]  part_id,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data
);

    // ========================================================================
    // Status handshake, clk side
    // ========================================================================

    // The snapshot is loaded together with the request toggle and then held
    // until the ring side has acknowledged it.
    reg        clk_alive;
    reg        request_toggle;
    reg        acknowledge_toggle;
    reg [16:0] snapshot;
    wire       acknowledge_seen;

    obmc_sync u_sync_acknowledge (
        .clk     (clk),
        .clear_n (rst_n),
        .d       (acknowledge_toggle),
        .q       (acknowledge_seen)
    );

    wire snapshot_load = clk_alive & (acknowledge_seen == request_toggle);
    wire snapshot_clk;

    // Reset opens the gate, so that the register below is reset even
    // when the reset starts low and never falls
    obmc_clock_gate u_gate_snapshot (
        .clk         (clk),
        .enable      (snapshot_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n)
            snapshot <= 17'd0;
        else
            snapshot <= {frame_busy, blocks_done};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clk_alive      <= 1'b0;
            request_toggle <= 1'b0;
        end else begin
            clk_alive <= 1'b1;
            if (snapshot_load)
                request_toggle <= ~request_toggle;
        end
    end

    // ========================================================================
    // Status handshake, ring side
    // ========================================================================

    reg [16:0] status_held;
    wire       alive_seen;
    wire       request_seen;

    obmc_sync u_sync_alive (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (clk_alive),
        .q       (alive_seen)
    );

    obmc_sync u_sync_request (
        .clk     (ring_clk),
        .clear_n (ring_rst_n),
        .d       (request_toggle),
        .q       (request_seen)
    );

    // A clk reset reads as zero and restarts the handshake
    wire status_capture = ~alive_seen | (request_seen != acknowledge_toggle);
    wire status_clk;

    obmc_clock_gate u_gate_status (
        .clk         (ring_clk),
        .enable      (status_capture | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            status_held <= 17'd0;
        else if (!alive_seen)
            status_held <= 17'd0;
        else
            status_held <= snapshot;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            acknowledge_toggle <= 1'b0;
        else if (!alive_seen)
            acknowledge_toggle <= 1'b0;
        else
            acknowledge_toggle <= request_seen;
    end

    // ========================================================================
    // Packet decode
    // ========================================================================

    reg [2:0]  byte_count;
    reg        packet_read;
    reg [2:0]  packet_node;
    reg [7:0]  packet_address;
    reg [23:0] write_low;
    reg [23:0] read_shift;
    reg [31:0] scratch;

    wire [2:0] own_node   = {1'b0, part_id} + 3'd1;
    wire       node_named = (packet_node == own_node);
    wire       read_hit   = packet_read & node_named;
    wire       write_hit  = ~packet_read & (node_named | (packet_node == 3'd7));

    wire header_byte  = ring_in_valid & (byte_count == 3'd0);
    wire address_byte = ring_in_valid & (byte_count == 3'd1);
    wire first_data   = ring_in_valid & (byte_count == 3'd2);
    wire data_byte    = ring_in_valid & (byte_count >= 3'd2);
    wire last_byte    = ring_in_valid & (byte_count == 3'd5);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_count  <= 3'd0;
            packet_read <= 1'b0;
            packet_node <= 3'd0;
        end else begin
            if (!ring_in_valid || byte_count == 3'd5)
                byte_count <= 3'd0;
            else
                byte_count <= byte_count + 3'd1;
            if (header_byte) begin
                packet_read <= ring_in_data[7];
                packet_node <= ring_in_data[6:4];
            end
        end
    end

    wire address_clk;

    obmc_clock_gate u_gate_address (
        .clk         (ring_clk),
        .enable      (address_byte | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            packet_address <= 8'd0;
        else
            packet_address <= ring_in_data;
    end

    // Register read value
    reg [31:0] read_value;
    always @(*) begin
        case (packet_address)
            8'h00:   read_value = {30'd0, part_id};
            8'h04:   read_value = {16'd0, status_held[15:0]};
            8'h08:   read_value = {31'd0, status_held[16]};
            8'h0C:   read_value = scratch;
            default: read_value = 32'd0;
        endcase
    end

    // Write data bytes 2 to 4
    wire write_low_load = data_byte & ~last_byte & write_hit;
    wire write_low_clk;

    obmc_clock_gate u_gate_write_low (
        .clk         (ring_clk),
        .enable      (write_low_load | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_low_clk)
    );

    always @(posedge write_low_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            write_low <= 24'd0;
        else
            write_low <= {ring_in_data, write_low[23:8]};
    end

    // Scratch register
    wire scratch_load = last_byte & write_hit & (packet_address == 8'h0C);
    wire scratch_clk;

    obmc_clock_gate u_gate_scratch (
        .clk         (ring_clk),
        .enable      (scratch_load | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (scratch_clk)
    );

    always @(posedge scratch_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            scratch <= 32'd0;
        else
            scratch <= {ring_in_data, write_low};
    end

    // Read data bytes 3 to 5
    wire read_shift_load = data_byte & read_hit;
    wire read_shift_clk;

    obmc_clock_gate u_gate_read_shift (
        .clk         (ring_clk),
        .enable      (read_shift_load | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_shift_clk)
    );

    always @(posedge read_shift_clk or negedge ring_rst_n) begin
        if (!ring_rst_n)
            read_shift <= 24'd0;
        else if (first_data)
            read_shift <= read_value[31:8];
        else
            read_shift <= {8'd0, read_shift[23:8]};
    end

    // ========================================================================
    // Ring output, one cycle behind the input
    // ========================================================================

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (first_data & read_hit)
                ring_out_data <= read_value[7:0];
            else if (data_byte & read_hit)
                ring_out_data <= read_shift[7:0];
            else
                ring_out_data <= ring_in_data;
        end
    end

endmodule

`default_nettype wire
