// ============================================================================
// obmc_tb_ring_master.sv : register ring packet driver and monitor
// ============================================================================

module obmc_tb_ring_master (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic       ring_in_valid,
    output logic [7:0] ring_in_data,
    input  logic       ring_out_valid,
    input  logic [7:0] ring_out_data
);

    localparam int  RETURN_TIMEOUT = 40;
    localparam real DRIVE_DELAY_NS = 1.0;

    // Six bytes, byte 0 first
    typedef logic [5:0][7:0] packet_t;

    // Packets seen at ring_out, with the ring cycle of their first byte
    packet_t collected;
    int      collected_count;
    packet_t received [$];
    longint  received_cycle [$];
    longint  ring_cycle;
    longint  first_byte_cycle;
    longint  sent_cycle;
    int      errors;

    // Ring cycles from ring_in to ring_out, set by the bench (0 leaves it unchecked)
    int      expected_delay;

    initial begin
        ring_in_valid   = 1'b0;
        ring_in_data    = 8'h00;
        collected_count = 0;
        ring_cycle      = 0;
        errors          = 0;
        expected_delay  = 0;
    end

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // ========================================================================
    // Monitor
    // ========================================================================

    // Judged from the second edge in reset on, as the benches do
    int reset_edges;

    initial
        reset_edges = 0;

    always @(posedge ring_clk) begin
        reset_edges = ring_rst_n ? 0 : reset_edges + 1;
        if (!ring_rst_n && reset_edges >= 2 && ring_out_valid) begin
            $error("ring: ring_out_valid high in ring reset at %0.2f ns", $realtime);
            errors++;
        end
        if (ring_out_valid) begin
            if (collected_count == 0)
                first_byte_cycle = ring_cycle;
            collected[collected_count] = ring_out_data;
            collected_count++;
            if (collected_count == 6) begin
                received.push_back(collected);
                received_cycle.push_back(first_byte_cycle);
                collected_count = 0;
            end
        end else begin
            // A gap drops a partial packet
            collected_count = 0;
        end
    end

    // ========================================================================
    // Packet transfer
    // ========================================================================

    // Inputs change a little after the edge to keep clear of the node's sampling
    task automatic send_bytes(input packet_t packet, input int length, input bit at_once = 1'b0);
        for (int k = 0; k < length; k++) begin
            if (k != 0 || !at_once) begin
                @(posedge ring_clk);
                #(DRIVE_DELAY_NS);
            end
            ring_in_valid = 1'b1;
            ring_in_data  = packet[k];
            if (k == 0)
                sent_cycle = ring_cycle;
        end
        @(posedge ring_clk);
        #(DRIVE_DELAY_NS);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
    endtask

    // Sends one packet and returns the packet that comes back
    task automatic transfer(input packet_t packet, output packet_t result,
                            output bit returned);
        int waited;

        received.delete();
        received_cycle.delete();
        send_bytes(packet, 6);
        waited = 0;
        while (received.size() == 0 && waited < RETURN_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
        end
        returned = (received.size() != 0);
        if (returned) begin
            result = received.pop_front();
            if (expected_delay != 0 && received_cycle[0] - sent_cycle != expected_delay) begin
                $error("ring: packet came back after %0d ring cycles, %0d expected, at %0.2f ns",
                       received_cycle[0] - sent_cycle, expected_delay, $realtime);
                errors++;
            end
        end else begin
            result = packet;
        end
        @(posedge ring_clk);
    endtask

    function automatic void make_packet(input bit read, input int node, input logic [7:0] address,
                                        input logic [31:0] data, output packet_t packet);
        packet[0] = {read, 3'(node), 4'h0};
        packet[1] = address;
        packet[2] = data[7:0];
        packet[3] = data[15:8];
        packet[4] = data[23:16];
        packet[5] = data[31:24];
    endfunction

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic write_register(input int node, input logic [7:0] address,
                                  input logic [31:0] data);
        packet_t packet;
        packet_t result;
        bit         returned;

        make_packet(1'b0, node, address, data, packet);
        transfer(packet, result, returned);
        if (!returned) begin
            $error("ring: write node %0d address 0x%02h did not come back by %0.2f ns",
                   node, address, $realtime);
            errors++;
        end else if (result != packet) begin
            $error("ring: write node %0d address 0x%02h came back changed at %0.2f ns",
                   node, address, $realtime);
            errors++;
        end
    endtask

    task automatic read_register(input int node, input logic [7:0] address,
                                 output logic [31:0] data);
        packet_t packet;
        packet_t result;
        bit         returned;

        // Filler bytes show whether the node replaced them
        make_packet(1'b1, node, address, 32'hA5C3_5A3C, packet);
        transfer(packet, result, returned);
        data = {result[5], result[4], result[3], result[2]};
        if (!returned) begin
            $error("ring: read node %0d address 0x%02h did not come back by %0.2f ns",
                   node, address, $realtime);
            errors++;
            data = 32'hDEAD_DEAD;
        end else if (result[0] != packet[0] || result[1] != packet[1]) begin
            $error("ring: read node %0d address 0x%02h came back with header %02h %02h",
                   node, address, result[0], result[1]);
            errors++;
        end
    endtask

    // Drives one packet and leaves what comes back, for accesses around a reset.
    // With at_once the first byte is driven now, ahead of the next edge.
    task automatic send_packet(input bit read, input int node, input logic [7:0] address,
                               input logic [31:0] data, input bit at_once = 1'b0);
        packet_t packet;

        make_packet(read, node, address, data, packet);
        send_bytes(packet, 6, at_once);
    endtask

    task automatic send_partial(input int node, input logic [7:0] address,
                                input logic [31:0] data, input int length);
        packet_t packet;

        make_packet(1'b0, node, address, data, packet);
        send_bytes(packet, length);
    endtask

    task automatic drain(input int cycles);
        repeat (cycles) @(posedge ring_clk);
        received.delete();
        received_cycle.delete();
    endtask

endmodule
