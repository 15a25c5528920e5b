// ============================================================================
// obmc_tb_axi_memory.sv : AXI4 read slave with reordered, interleaved return
// ============================================================================

module obmc_tb_axi_memory
    import obmc_tb_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         arvalid,
    output logic         arready,
    input  logic [3:0]   arid,
    input  logic [31:0]  araddr,
    input  logic [7:0]   arlen,
    output logic         rvalid,
    input  logic         rready,
    output logic [3:0]   rid,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast
);

    // Memory image in 16-byte words
    hex_word_t   memory [longint];

    // Settings
    int          max_latency;
    bit          reorder;
    logic [31:0] error_tile;

    // Outstanding bursts
    typedef struct {
        logic [3:0]  id;
        logic [31:0] address;
        int          beat;
        longint      ready_cycle;
    } burst_t;

    burst_t      bursts [$];
    bit          id_busy [16];
    bit          held_valid;
    logic [3:0]  held_id;
    logic [31:0] held_address;
    longint      cycle;
    int          current;

    // Statistics and findings
    int          bursts_accepted;
    int          beats_returned;
    int          error_bursts;
    int          peak_outstanding;
    int          errors;

    initial begin
        arready          = 1'b0;
        rvalid           = 1'b0;
        rid              = 4'd0;
        rdata            = '0;
        rresp            = 2'd0;
        rlast            = 1'b0;
        max_latency      = 1;
        reorder          = 1'b0;
        error_tile       = 32'hFFFF_FFFF;
        cycle            = 0;
        current          = -1;
        bursts_accepted  = 0;
        beats_returned   = 0;
        error_bursts     = 0;
        peak_outstanding = 0;
        errors           = 0;
        foreach (id_busy[k])
            id_busy[k] = 1'b0;
        plane_stride     = 0;
        held_valid       = 1'b0;
    end

    // Plane bases and STRIDE, to name a tile in messages
    logic [31:0] plane_base [4];
    int          plane_stride;

    task automatic describe_planes(input logic [31:0] bases [4], input int stride);
        plane_base   = bases;
        plane_stride = stride;
    endtask

    function automatic string tile_name(input logic [31:0] address);
        string names [4];
        int    nearest;

        names   = '{"REF0_LUMA", "REF0_CHROMA", "REF1_LUMA", "REF1_CHROMA"};
        nearest = -1;
        for (int k = 0; k < 4; k++)
            if (address >= plane_base[k] && (nearest < 0 || plane_base[k] > plane_base[nearest]))
                nearest = k;
        if (nearest < 0 || plane_stride == 0)
            return "below every plane";
        return $sformatf("%s tile tx %0d ty %0d row %0d", names[nearest],
                         ((address - plane_base[nearest]) / 64) % plane_stride,
                         ((address - plane_base[nearest]) / 64) / plane_stride,
                         (address / 16) % 4);
    endfunction

    task automatic load(input string path, input int latency, input bit interleave,
                        input logic [31:0] slverr_tile);
        hex_word_t words[$];
        longint    addresses[$];

        // A later case replaces the whole image
        memory.delete();
        void'(read_hex(path, words, addresses));
        foreach (words[k])
            memory[addresses[k]] = words[k];
        max_latency = (latency < 1) ? 1 : latency;
        reorder     = interleave;
        error_tile  = slverr_tile;
        if (memory.num() == 0)
            $error("axi: memory image %s is empty", path);
    endtask

    function automatic hex_word_t fetch(input logic [31:0] address);
        longint word_address;

        word_address = longint'(address >> 4);
        if (!memory.exists(word_address)) begin
            $error("axi: read of 0x%08h (%s) lies outside the reference planes at %0.2f ns",
                   address, tile_name(address), $realtime);
            errors++;
            return '0;
        end
        return memory[word_address];
    endfunction

    // Index of the burst that sends the next beat, or -1
    function automatic int choose_burst();
        int ready_list[$];

        foreach (bursts[k])
            if (bursts[k].ready_cycle <= cycle)
                ready_list.push_back(k);
        if (ready_list.size() == 0)
            return -1;
        if (!reorder)
            return (bursts[0].ready_cycle <= cycle) ? 0 : -1;
        return ready_list[$urandom_range(0, ready_list.size() - 1)];
    endfunction

    // ========================================================================
    // Channel behaviour
    // ========================================================================

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // The fabric is reset with the unit, so nothing stays owed
            bursts.delete();
            foreach (id_busy[k])
                id_busy[k] = 1'b0;
            current    = -1;
            held_valid = 1'b0;
            arready   <= 1'b0;
            rvalid  <= 1'b0;
            rlast   <= 1'b0;
        end else begin
            cycle++;

            // Address channel
            if (held_valid && (!arvalid || arid != held_id || araddr != held_address)) begin
                $error("axi: AR request 0x%08h ID %0d withdrawn or changed before ARREADY at %0.2f ns",
                       held_address, held_id, $realtime);
                errors++;
            end
            held_valid   = arvalid && !arready;
            held_id      = arid;
            held_address = araddr;
            if (arvalid && arready) begin
                burst_t burst;

                if (arlen != 8'd3) begin
                    $error("axi: ARLEN %0d, 3 expected, at %0.2f ns", arlen, $realtime);
                    errors++;
                end
                if (araddr[5:0] != 6'd0) begin
                    $error("axi: address 0x%08h is not tile aligned at %0.2f ns", araddr, $realtime);
                    errors++;
                end
                if (id_busy[arid]) begin
                    $error("axi: ID %0d reused while its burst is outstanding at %0.2f ns",
                           arid, $realtime);
                    errors++;
                end
                id_busy[arid]     = 1'b1;
                burst.id          = arid;
                burst.address     = araddr;
                burst.beat        = 0;
                burst.ready_cycle = cycle + longint'($urandom_range(1, max_latency));
                // In-order return keeps the issue order even with random latency
                if (!reorder && bursts.size() != 0 &&
                    burst.ready_cycle < bursts[$].ready_cycle)
                    burst.ready_cycle = bursts[$].ready_cycle;
                bursts.push_back(burst);
                bursts_accepted++;
                if (bursts.size() > peak_outstanding)
                    peak_outstanding = bursts.size();
            end

            // Data channel
            if (rvalid && rready) begin
                beats_returned++;
                bursts[current].beat++;
                if (bursts[current].beat == 4) begin
                    id_busy[bursts[current].id] = 1'b0;
                    bursts.delete(current);
                end
                current = -1;
            end
            if (!(rvalid && !rready)) begin
                current = choose_burst();
                if (current >= 0) begin
                    burst_t burst;

                    burst = bursts[current];
                    rvalid <= 1'b1;
                    rid    <= burst.id;
                    rdata  <= fetch(burst.address + 32'(16 * burst.beat));
                    rresp  <= ((burst.address >> 6) == error_tile) ? 2'd2 : 2'd0;
                    rlast  <= (burst.beat == 3);
                    if ((burst.address >> 6) == error_tile && burst.beat == 0)
                        error_bursts++;
                end else begin
                    rvalid <= 1'b0;
                    rlast  <= 1'b0;
                end
            end

            arready <= reorder ? ($urandom_range(0, 3) != 0) : 1'b1;
        end
    end

endmodule
