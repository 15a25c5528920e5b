// ============================================================================
// obmc_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module obmc_tb;

    import obmc_tb_pkg::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam real RING_PERIOD_NS = 40.0;
    localparam real RING_PHASE_NS  = 13.37;

    real  clk_period_ns = 6.45;
    logic clk           = 1'b0;
    logic ring_clk      = 1'b0;
    logic rst_n         = 1'b1;
    logic ring_rst_n    = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period_ns));
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         vec_valid;
    logic         vec_ready;
    logic [63:0]  vec_data;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [3:0]   axi_arid;
    logic [31:0]  axi_araddr;
    logic [7:0]   axi_arlen;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [3:0]   axi_rid;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    logic         pix_valid;
    logic         pix_ready;
    logic [39:0]  pix_data;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [9:0]   scan_out;
    logic         scan_mode = 1'b0;

    obmc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .vec_valid      (vec_valid),
        .vec_ready      (vec_ready),
        .vec_data       (vec_data),
        .axi_arvalid    (axi_arvalid),
        .axi_arready    (axi_arready),
        .axi_arid       (axi_arid),
        .axi_araddr     (axi_araddr),
        .axi_arlen      (axi_arlen),
        .axi_rvalid     (axi_rvalid),
        .axi_rready     (axi_rready),
        .axi_rid        (axi_rid),
        .axi_rdata      (axi_rdata),
        .axi_rresp      (axi_rresp),
        .axi_rlast      (axi_rlast),
        .pix_valid      (pix_valid),
        .pix_ready      (pix_ready),
        .pix_data       (pix_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (10'd0),
        .scan_out       (scan_out)
    );

    obmc_tb_axi_memory u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .arid    (axi_arid),
        .araddr  (axi_araddr),
        .arlen   (axi_arlen),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .rid     (axi_rid),
        .rdata   (axi_rdata),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast)
    );

    obmc_tb_ring_master u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // ========================================================================
    // Run settings and case data
    // ========================================================================

    string        case_name;
    string        test_name;
    string        case_root;
    string        case_dir;
    case_config_t settings;
    hex_word_t    vectors [$];
    hex_word_t    expected [$];
    int           frame_beats;
    real          watchdog_extra_us = 0.0;
    int           errors;
    int           checks;

    function automatic void fail(input string message);
        $error("%s: %s at %0.2f ns", test_name, message, $realtime);
        errors++;
    endfunction

    function automatic void check(input bit condition, input string message);
        checks++;
        if (!condition)
            fail(message);
    endfunction

    // ========================================================================
    // Cycle count and reset assertions
    // ========================================================================

    longint cycle;
    int     clk_reset_age;
    int     ring_reset_age;
    int     clk_reset_edges;
    int     ring_reset_edges;

    initial begin
        cycle            = 0;
        clk_reset_age    = 0;
        ring_reset_age   = 0;
        clk_reset_edges  = 0;
        ring_reset_edges = 0;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // No port takes a transfer while its domain is in reset. The first edge in
    // reset is not judged, because a flop whose reset synchronizer starts low
    // sees no reset edge in a two-state simulation until its clock ticks.
    always @(posedge clk) begin
        clk_reset_age   = rst_n ? clk_reset_age + 1 : 0;
        clk_reset_edges = rst_n ? 0 : clk_reset_edges + 1;
        // In scan mode the reset acts at the pin, so only the reset itself is judged
        if (clk_reset_age <= (scan_mode ? 0 : 2) && (rst_n || clk_reset_edges >= 2)) begin
            if (vec_ready)
                fail("vec_ready high in clk reset");
            if (axi_arvalid)
                fail("axi_arvalid high in clk reset");
            if (axi_rready)
                fail("axi_rready high in clk reset");
            if (pix_valid)
                fail("pix_valid high in clk reset");
        end
        if (clk_reset_age > 8 && !axi_rready)
            fail("axi_rready low outside reset");
    end

    always @(posedge ring_clk) begin
        ring_reset_age   = ring_rst_n ? ring_reset_age + 1 : 0;
        ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
        if (ring_reset_age <= 2 && (ring_rst_n || ring_reset_edges >= 2) && ring_out_valid)
            fail("ring_out_valid high in ring reset");
    end

    // ========================================================================
    // Vector driver
    // ========================================================================

    bit     vector_enable;
    int     vector_next;
    int     vector_gap_left;
    int     vector_gap;
    int     vector_pause;
    int     pause_left;
    int     paused_at;

    initial begin
        vec_valid       = 1'b0;
        vec_data        = '0;
        vector_enable   = 1'b0;
        vector_next     = 0;
        vector_gap_left = 0;
        vector_gap      = 0;
        vector_pause    = 0;
        pause_left      = 0;
        paused_at       = -1;
    end

    // With +pause=N the stream stops for N cycles ahead of partition 3's first
    // own column in every row, so that partition 2 runs well ahead of it
    function automatic bit pause_due();
        return vector_pause > 0 && vector_next < vectors.size() && paused_at != vector_next &&
               vector_next % settings.vw == 3 * (settings.vw / 4);
    endfunction

    always @(posedge clk) begin
        if (vec_valid && vec_ready) begin
            vector_next++;
            vector_gap_left = vector_gap;
        end else if (!vec_valid && vector_gap_left > 0) begin
            vector_gap_left--;
        end
        if (vector_enable && pause_due() && !(vec_valid && !vec_ready)) begin
            pause_left = vector_pause;
            paused_at  = vector_next;
        end else if (pause_left > 0) begin
            pause_left--;
        end
        if (vector_enable && vector_next < vectors.size() && vector_gap_left == 0 && pause_left == 0) begin
            vec_valid <= 1'b1;
            vec_data  <= vectors[vector_next][63:0];
        end else begin
            vec_valid <= 1'b0;
        end
    end

    task automatic restart_vectors(input int first);
        vector_enable   = 1'b0;
        vector_next     = first;
        vector_gap_left = 0;
        pause_left      = 0;
        paused_at       = -1;
    endtask

    // ========================================================================
    // Pixel checker
    // ========================================================================

    int     pixel_index;
    int     pixel_errors;
    int     pixel_stall;
    int     pixel_hold_at;
    bit     pixel_quiet;
    longint block_start [$];
    real    block_start_ns [$];
    int     block_start_r_beats [$];

    initial begin
        pix_ready     = 1'b0;
        pixel_index   = 0;
        pixel_errors  = 0;
        pixel_stall   = 0;
        pixel_hold_at = -1;
        pixel_quiet   = 1'b0;
    end

    function automatic void report_pixel(input int index, input logic [39:0] seen);
        int frame;
        int block;
        int row;
        int column;

        frame  = index / frame_beats;
        block  = (index % frame_beats) / 32;
        row    = block / (settings.vw + 1);
        column = output_column(block % (settings.vw + 1), settings.vw);
        pixel_errors++;
        if (pixel_errors <= 20)
            fail($sformatf("pixel beat %0d (frame %0d block (%0d,%0d) beat %0d): expected %010h, seen %010h",
                           index, frame, row, column, index % 32,
                           (index < expected.size()) ? expected[index][39:0] : 40'h0, seen));
        else
            errors++;
    endfunction

    always @(posedge clk) begin
        if (pix_valid && pix_ready) begin
            if (pixel_quiet)
                fail("pixel beat while the unit must be idle");
            if (pixel_index >= expected.size())
                report_pixel(pixel_index, pix_data);
            else if (pix_data !== expected[pixel_index][39:0])
                report_pixel(pixel_index, pix_data);
            if (pixel_index % 32 == 0) begin
                block_start.push_back(cycle);
                block_start_ns.push_back($realtime);
                block_start_r_beats.push_back(u_memory.beats_returned);
            end
            pixel_index++;
        end
        // A hold keeps the beat of that index on offer
        if (pixel_index == pixel_hold_at)
            pix_ready <= 1'b0;
        else
            case (pixel_stall)
                0:       pix_ready <= 1'b1;
                1:       pix_ready <= 1'($urandom_range(0, 1));
                default: pix_ready <= ((cycle % 1600) < 1000);
            endcase
    end

    // ========================================================================
    // Register access
    // ========================================================================

    task automatic expect_register(input int node, input logic [7:0] address,
                                   input logic [31:0] value, input string name);
        logic [31:0] seen;

        u_ring.read_register(node, address, seen);
        checks++;
        if (seen !== value)
            fail($sformatf("register %s (node %0d, 0x%02h): expected 0x%08h, seen 0x%08h",
                           name, node, address, value, seen));
    endtask

    task automatic read_status(output logic [31:0] status);
        u_ring.read_register(0, TOP_STATUS, status);
    endtask

    function automatic logic [31:0] geometry_word();
        return {8'd0, 8'(settings.stride), 8'(settings.vh), 8'(settings.vw)};
    endfunction

    task automatic program_unit();
        u_ring.write_register(0, TOP_GEOMETRY, geometry_word());
        u_ring.write_register(0, TOP_REF0_LUMA, settings.base[0]);
        u_ring.write_register(0, TOP_REF0_CHROMA, settings.base[1]);
        u_ring.write_register(0, TOP_REF1_LUMA, settings.base[2]);
        u_ring.write_register(0, TOP_REF1_CHROMA, settings.base[3]);
    endtask

    task automatic expect_programmed(input string when);
        expect_register(0, TOP_GEOMETRY, geometry_word(), {"GEOMETRY ", when});
        expect_register(0, TOP_REF0_LUMA, settings.base[0], {"REF0_LUMA ", when});
        expect_register(0, TOP_REF0_CHROMA, settings.base[1], {"REF0_CHROMA ", when});
        expect_register(0, TOP_REF1_LUMA, settings.base[2], {"REF1_LUMA ", when});
        expect_register(0, TOP_REF1_CHROMA, settings.base[3], {"REF1_CHROMA ", when});
    endtask

    // Polls STATUS until the masked bits read as wanted
    task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted,
                               input real limit_us, input string what);
        logic [31:0] status;
        real         deadline;

        deadline = $realtime + limit_us * 1000.0;
        read_status(status);
        while ((status & mask) != wanted && $realtime < deadline)
            read_status(status);
        checks++;
        if ((status & mask) != wanted)
            fail($sformatf("%s: STATUS 0x%08h after %0.0f us", what, status, limit_us));
    endtask

    // Waits and the watchdog grow with frames longer than the short cases
    function automatic real frame_us();
        return 200.0 * ((frame_beats > 8192) ? frame_beats / 8192.0 : 1.0);
    endfunction

    task automatic wait_pixels(input int count, input real limit_us);
        real deadline;

        deadline = $realtime + limit_us * 1000.0;
        while (pixel_index < count && $realtime < deadline)
            @(posedge clk);
        checks++;
        if (pixel_index < count)
            fail($sformatf("%0d of %0d pixel beats after %0.0f us", pixel_index, count, limit_us));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Edges land between clock edges on purpose
    task automatic clk_reset_assert();
        @(posedge clk);
        #(clk_period_ns * 0.37);
        rst_n = 1'b0;
    endtask

    task automatic clk_reset_release();
        @(posedge clk);
        #(clk_period_ns * 0.61);
        rst_n = 1'b1;
    endtask

    task automatic ring_reset_assert();
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.29);
        ring_rst_n = 1'b0;
    endtask

    task automatic ring_reset_release();
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.53);
        ring_rst_n = 1'b1;
    endtask

    // Both resets fall after time zero, so that they act on a random start state
    task automatic power_on_reset();
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        clk_reset_release();
        ring_reset_release();
        repeat (4) @(posedge ring_clk);
    endtask

    // ========================================================================
    // Frame runs
    // ========================================================================

    function automatic int blocks_of_partition(input int partition);
        return (settings.vh + 1) * (settings.vw / 4 + ((partition == 3) ? 1 : 0));
    endfunction

    task automatic start_frames(input int frames);
        for (int frame = 0; frame < frames; frame++) begin
            u_ring.write_register(0, TOP_CONTROL, 32'd1);
            // The next START waits in the ring node until this frame is done
            wait_status(32'h4, 32'h0, 200.0, $sformatf("START of frame %0d taken", frame));
        end
    endtask

    task automatic finish_frames(input int frames, input logic [31:0] error_bit,
                                 input int frames_before = 0);
        int first_row;

        wait_pixels(frames * frame_beats, frame_us());
        wait_status(32'h5, 32'h0, 50.0, "unit idle after the last frame");
        expect_register(0, TOP_STATUS, error_bit, "STATUS after the frames");
        expect_register(0, TOP_CONTROL, 32'd0, "CONTROL after the frames");
        expect_register(0, TOP_FRAMES, 32'(frames_before + frames), "FRAMES");
        check(u_memory.bursts.size() == 0,
              $sformatf("%0d AXI bursts still outstanding with the unit idle", u_memory.bursts.size()));
        for (int p = 0; p < 4; p++) begin
            expect_register(p + 1, PART_BLOCKS, 32'(blocks_of_partition(p)),
                            $sformatf("BLOCKS of partition %0d", p));
            expect_register(p + 1, PART_STATUS, 32'd0, $sformatf("STATUS of partition %0d", p));
        end
    endtask

    task automatic run_frames(input int frames, input logic [31:0] error_bit,
                              input int frames_before = 0);
        int errors_before;

        program_unit();
        expect_programmed("after programming");
        vector_enable = 1'b1;
        start_frames(frames);
        errors_before = pixel_errors;
        wait_pixels((settings.vw + 1) * 32, frame_us());
        $display("check first block row: %0d beats, %0d mismatches",
                 (settings.vw + 1) * 32, pixel_errors - errors_before);
        finish_frames(frames, error_bit, frames_before);
        $display("check whole output: %0d frames, %0d beats, %0d mismatches",
                 frames, pixel_index, pixel_errors);
    endtask

    // Steady state of each partition: its blocks of output rows 2 to VH-1,
    // from its first block of row 2 to its first block of row VH. Row 0 fills
    // the tables, row 1 still takes up the partitions' skew at the end of
    // row 0, and row VH has two windows a block, so all three are left out.
    localparam int STEADY_ROW    = 2;

    // Cycles of the four lanes for each distinct window of a block
    localparam int WINDOW_CYCLES = 64;

    task automatic report_block_cycles(input string figure);
        int     worst;
        int     blocks_per_row;
        int     own_blocks;
        longint row_start [4][];
        longint lane_cycles [4];
        real    steady_from_ns;
        real    steady_to_ns;
        longint steady_from;
        longint steady_to;
        int     r_beats_from;
        int     r_beats_to;

        worst          = 0;
        blocks_per_row = settings.vw + 1;
        steady_from_ns = -1.0;
        steady_to_ns   = -1.0;
        steady_from    = -1;
        steady_to      = -1;
        r_beats_from   = 0;
        r_beats_to     = 0;
        for (int p = 0; p < 4; p++) begin
            row_start[p] = new[settings.vh + 1];
            foreach (row_start[p][r])
                row_start[p][r] = -1;
            lane_cycles[p] = 0;
        end
        for (int b = blocks_per_row; b < (settings.vh + 1) * blocks_per_row && b < block_start.size(); b++) begin
            int p;
            int row;
            int rows [$];
            int columns [$];

            p   = owner_of(output_column(b % blocks_per_row, settings.vw), settings.vw);
            row = b / blocks_per_row;
            if (row >= STEADY_ROW && row < settings.vh) begin
                block_windows(row, output_column(b % blocks_per_row, settings.vw), settings.vw, settings.vh,
                              rows, columns);
                lane_cycles[p] += WINDOW_CYCLES * rows.size();
            end
            if (row_start[p][row] >= 0)
                continue;
            row_start[p][row] = block_start[b];
            if (row == STEADY_ROW && (steady_from < 0 || block_start[b] < steady_from)) begin
                steady_from    = block_start[b];
                steady_from_ns = block_start_ns[b];
                r_beats_from   = block_start_r_beats[b];
            end
            if (row == settings.vh && block_start[b] > steady_to) begin
                steady_to    = block_start[b];
                steady_to_ns = block_start_ns[b];
                r_beats_to   = block_start_r_beats[b];
            end
        end

        for (int p = 0; p < 4; p++) begin
            int value;

            own_blocks = settings.vw / 4 + ((p == 3) ? 1 : 0);
            if (settings.vh <= STEADY_ROW || row_start[p][STEADY_ROW] < 0 || row_start[p][settings.vh] < 0) begin
                fail($sformatf("block cycles of partition %0d unmeasured: rows %0d and %0d not both seen",
                               p, STEADY_ROW, settings.vh));
                continue;
            end
            for (int row = 1; row < settings.vh; row++)
                $display("partition %0d row %0d: %0d blocks, %0d cycles, %0.1f cycles a block", p, row,
                         own_blocks, row_start[p][row + 1] - row_start[p][row],
                         real'(row_start[p][row + 1] - row_start[p][row]) / own_blocks);
            value = int'((row_start[p][settings.vh] - row_start[p][STEADY_ROW] +
                          own_blocks * (settings.vh - STEADY_ROW) - 1) /
                         (own_blocks * (settings.vh - STEADY_ROW)));
            $display("partition %0d: %0d blocks of rows %0d to %0d, %0d cycles a block (%0.1f), %0.1f for the lanes",
                     p, own_blocks * (settings.vh - STEADY_ROW), STEADY_ROW, settings.vh - 1, value,
                     real'(row_start[p][settings.vh] - row_start[p][STEADY_ROW]) /
                     (own_blocks * (settings.vh - STEADY_ROW)),
                     real'(lane_cycles[p]) / (own_blocks * (settings.vh - STEADY_ROW)));
            if (value > worst)
                worst = value;
        end
        if (steady_to > steady_from)
            $display("R channel: %0d beats in the %0d cycles of rows %0d to %0d, %0.1f%% busy, %0.1f beats a block",
                     r_beats_to - r_beats_from, steady_to - steady_from, STEADY_ROW, settings.vh - 1,
                     100.0 * (r_beats_to - r_beats_from) / (steady_to - steady_from),
                     real'(r_beats_to - r_beats_from) / (blocks_per_row * (settings.vh - STEADY_ROW)));
        $display("FIGURE %s %0d", figure, worst);
        if (figure == "block_cycles") begin
            $display("FIGURE steady_from_ns %0d", longint'(steady_from_ns));
            $display("FIGURE steady_to_ns %0d", longint'(steady_to_ns));
        end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    task automatic test_frames();
        string next_case;

        run_frames(settings.frames, 32'd0);
        if ($value$plusargs("then=%s", next_case))
            run_next_case(next_case, settings.frames);
    endtask

    task automatic test_workload();
        run_frames(settings.frames, 32'd0);
        report_block_cycles((test_name == "narrow") ? "block_cycles_narrow" : "block_cycles");
    endtask

    task automatic test_error();
        run_frames(settings.frames, 32'd2);
        check(u_memory.error_bursts > 0, "the SLVERR tile was never read");
        expect_register(0, TOP_STATUS, 32'd2, "AXI_ERROR sticky");

        // A ring reset clears AXI_ERROR with no clear written before it
        ring_reset_assert();
        ring_reset_release();
        repeat (3) @(posedge ring_clk);
        expect_register(0, TOP_STATUS, 32'd0, "AXI_ERROR after a ring reset");
        run_next_case(case_name, settings.frames, 32'd2);
        expect_register(0, TOP_STATUS, 32'd2, "AXI_ERROR set again");
        u_ring.write_register(0, TOP_STATUS, 32'd1);
        expect_register(0, TOP_STATUS, 32'd2, "AXI_ERROR after writing 0 to it");
        u_ring.write_register(0, TOP_STATUS, 32'd2);
        expect_register(0, TOP_STATUS, 32'd0, "AXI_ERROR after write 1 to clear");
        $display("check AXI_ERROR: %0d error bursts, set, then cleared", u_memory.error_bursts);
    endtask

    task automatic test_registers();
        logic [31:0] other_geometry;

        // Defaults
        expect_register(0, TOP_ID, TOP_ID_VALUE, "ID");
        expect_register(0, TOP_CONTROL, 32'd0, "CONTROL default");
        expect_register(0, TOP_STATUS, 32'd0, "STATUS default");
        expect_register(0, TOP_GEOMETRY, TOP_GEOMETRY_DEFAULT, "GEOMETRY default");
        expect_register(0, TOP_REF0_LUMA, 32'd0, "REF0_LUMA default");
        expect_register(0, TOP_REF0_CHROMA, 32'd0, "REF0_CHROMA default");
        expect_register(0, TOP_REF1_LUMA, 32'd0, "REF1_LUMA default");
        expect_register(0, TOP_REF1_CHROMA, 32'd0, "REF1_CHROMA default");
        expect_register(0, TOP_FRAMES, 32'd0, "FRAMES default");
        expect_register(0, 8'h24, 32'd0, "top unused address 0x24");
        expect_register(0, 8'hFC, 32'd0, "top unused address 0xFC");
        for (int p = 0; p < 4; p++) begin
            expect_register(p + 1, PART_ID, 32'(p), $sformatf("PART_ID of partition %0d", p));
            expect_register(p + 1, PART_BLOCKS, 32'd0, $sformatf("BLOCKS default of partition %0d", p));
            expect_register(p + 1, PART_STATUS, 32'd0, $sformatf("STATUS default of partition %0d", p));
            expect_register(p + 1, PART_SCRATCH, 32'd0, $sformatf("SCRATCH default of partition %0d", p));
            expect_register(p + 1, 8'h10, 32'd0, $sformatf("unused address of partition %0d", p));
        end
        expect_register(5, TOP_ID, 32'hA5C3_5A3C, "read of absent node 5 passes unchanged");
        expect_register(7, TOP_ID, 32'hA5C3_5A3C, "read of node 7 passes unchanged");
        $display("check register defaults: %0d errors so far", errors);

        // Writable registers
        for (int p = 0; p < 4; p++)
            u_ring.write_register(p + 1, PART_SCRATCH, 32'h5CA7_C000 + 32'(p * 17));
        for (int p = 0; p < 4; p++)
            expect_register(p + 1, PART_SCRATCH, 32'h5CA7_C000 + 32'(p * 17),
                            $sformatf("SCRATCH of partition %0d", p));
        u_ring.write_register(7, PART_SCRATCH, 32'h0003_0204);
        for (int p = 0; p < 4; p++)
            expect_register(p + 1, PART_SCRATCH, 32'h0003_0204,
                            $sformatf("SCRATCH of partition %0d after a write to all", p));
        expect_register(0, TOP_GEOMETRY, 32'h0003_0204, "GEOMETRY after a write to all");
        u_ring.write_register(0, TOP_REF0_LUMA, 32'h1234_567F);
        expect_register(0, TOP_REF0_LUMA, 32'h1234_5640, "REF0_LUMA low bits read 0");
        u_ring.write_register(0, TOP_REF0_CHROMA, 32'h8765_4300);
        expect_register(0, TOP_REF0_CHROMA, 32'h8765_4300, "REF0_CHROMA");
        u_ring.write_register(0, TOP_REF1_LUMA, 32'h0F0F_0F00);
        expect_register(0, TOP_REF1_LUMA, 32'h0F0F_0F00, "REF1_LUMA");
        u_ring.write_register(0, TOP_REF1_CHROMA, 32'hF0F0_F0C0);
        expect_register(0, TOP_REF1_CHROMA, 32'hF0F0_F0C0, "REF1_CHROMA");

        // Read-only and absent registers ignore writes
        u_ring.write_register(0, TOP_ID, 32'hFFFF_FFFF);
        u_ring.write_register(0, TOP_FRAMES, 32'hFFFF_FFFF);
        u_ring.write_register(0, 8'h24, 32'hFFFF_FFFF);
        u_ring.write_register(1, PART_ID, 32'hFFFF_FFFF);
        u_ring.write_register(2, PART_BLOCKS, 32'hFFFF_FFFF);
        u_ring.write_register(3, PART_STATUS, 32'hFFFF_FFFF);
        u_ring.write_register(4, 8'h10, 32'hFFFF_FFFF);
        u_ring.write_register(5, TOP_GEOMETRY, 32'hFFFF_FFFF);
        expect_register(0, TOP_ID, TOP_ID_VALUE, "ID after a write");
        expect_register(0, TOP_FRAMES, 32'd0, "FRAMES after a write");
        expect_register(0, 8'h24, 32'd0, "top unused address after a write");
        expect_register(0, TOP_GEOMETRY, 32'h0003_0204, "GEOMETRY after a write to absent node 5");
        expect_register(1, PART_ID, 32'd0, "PART_ID after a write");
        expect_register(2, PART_BLOCKS, 32'd0, "BLOCKS after a write");
        expect_register(3, PART_STATUS, 32'd0, "partition STATUS after a write");
        expect_register(4, 8'h10, 32'd0, "partition unused address after a write");
        expect_register(0, TOP_STATUS, 32'd0, "STATUS after the writes");
        $display("check register writes: %0d errors so far", errors);

        // START pending holds the configuration
        program_unit();
        expect_programmed("after programming");
        vector_enable = 1'b1;
        start_frames(1);
        wait_pixels(frame_beats / 3, 200.0);
        expect_register(0, TOP_STATUS, 32'd1, "STATUS in a frame");
        for (int p = 0; p < 4; p++)
            expect_register(p + 1, PART_STATUS, 32'd1, $sformatf("STATUS of partition %0d in a frame", p));
        u_ring.write_register(0, TOP_CONTROL, 32'd1);
        expect_register(0, TOP_STATUS, 32'd5, "STATUS with START pending");
        expect_register(0, TOP_CONTROL, 32'd1, "CONTROL with START pending");
        other_geometry = {8'd0, 8'(settings.stride + 3), 8'(settings.vh + 1), 8'(settings.vw + 4)};
        u_ring.write_register(0, TOP_GEOMETRY, other_geometry);
        u_ring.write_register(0, TOP_REF0_LUMA, 32'h00AB_C000);
        u_ring.write_register(0, TOP_REF1_CHROMA, 32'h00CD_E000);
        expect_programmed("after writes while START is pending");

        // The pending START runs the frame again
        for (int k = 0; k < settings.vw * settings.vh; k++)
            vectors.push_back(vectors[k]);
        for (int k = 0; k < frame_beats; k++)
            expected.push_back(expected[k]);
        wait_status(32'h4, 32'h0, 200.0, "pending START taken");
        finish_frames(2, 32'd0);
        $display("check START pending: %0d frames, %0d beats, %0d mismatches",
                 2, pixel_index, pixel_errors);

        // Configuration writes between frames act at once
        u_ring.write_register(0, TOP_GEOMETRY, other_geometry);
        expect_register(0, TOP_GEOMETRY, other_geometry, "GEOMETRY written while idle");
    endtask

    task automatic test_clk_reset();
        int reset_errors;

        // Reset in the middle of a frame, with no START pending
        program_unit();
        vector_enable = 1'b1;
        start_frames(1);
        wait_pixels(frame_beats * 2 / 5, 200.0);
        clk_reset_assert();
        restart_vectors(0);
        expect_register(0, TOP_STATUS, 32'd0, "STATUS in clk reset");
        expect_register(0, TOP_FRAMES, 32'd0, "FRAMES in clk reset");
        for (int p = 0; p < 4; p++) begin
            expect_register(p + 1, PART_BLOCKS, 32'd0, $sformatf("BLOCKS of partition %0d in clk reset", p));
            expect_register(p + 1, PART_STATUS, 32'd0, $sformatf("STATUS of partition %0d in clk reset", p));
        end
        expect_programmed("in clk reset");

        // A vector is offered from within the reset on, and must wait for START
        pixel_index   = 0;
        pixel_quiet   = 1'b1;
        reset_errors  = errors;
        vector_enable = 1'b1;
        clk_reset_release();
        repeat (400) begin
            @(posedge clk);
            if (vec_ready)
                fail("vec_ready high with no START after clk reset");
            if (axi_arvalid)
                fail("axi_arvalid high with no START after clk reset");
        end
        check(vector_next == 0, "a vector was taken with no START after clk reset");
        pixel_quiet = 1'b0;
        expect_register(0, TOP_STATUS, 32'd0, "STATUS idle after clk reset");
        expect_programmed("after clk reset");
        $display("check clk reset, idle: %0d errors", errors - reset_errors);

        // New frame after the reset
        start_frames(1);
        wait_pixels(frame_beats * 2 / 5, 200.0);

        // START pending when the reset comes is taken after it
        u_ring.write_register(0, TOP_CONTROL, 32'd1);
        expect_register(0, TOP_STATUS, 32'd5, "STATUS with START pending");
        clk_reset_assert();
        restart_vectors(0);
        expect_register(0, TOP_STATUS, 32'd4, "STATUS with START pending in clk reset");
        pixel_index   = 0;
        vector_enable = 1'b1;
        clk_reset_release();
        finish_frames(1, 32'd0);
        $display("check clk reset, pending START: %0d beats, %0d mismatches", pixel_index, pixel_errors);
        test_scan_mode_reset();
    endtask

    // With scan_mode high every reset synchronizer is bypassed
    task automatic test_scan_mode_reset();
        scan_mode = 1'b1;
        clk_reset_assert();
        ring_reset_assert();
        ring_reset_release();
        clk_reset_release();
        @(posedge clk);
        #(clk_period_ns * 0.1);
        check(axi_rready === 1'b1, "axi_rready low one edge after a clk reset in scan mode");
        expect_register(0, TOP_REF0_LUMA, 32'd0, "REF0_LUMA after a ring reset in scan mode");
        expect_register(0, TOP_FRAMES, 32'd0, "FRAMES after a clk reset in scan mode");
        for (int p = 0; p < 4; p++) begin
            expect_register(p + 1, PART_ID, 32'(p), $sformatf("PART_ID of partition %0d in scan mode", p));
            expect_register(p + 1, PART_BLOCKS, 32'd0,
                            $sformatf("BLOCKS of partition %0d after a clk reset in scan mode", p));
        end
        scan_mode = 1'b0;
        $display("check scan mode: every reset acts at its pin");
    endtask

    task automatic test_ring_reset();
        localparam logic [31:0] FIRST_VALUE = 32'h0003_0A0C;
        logic [31:0] geometry;
        logic [31:0] scratch;
        bit          taken;
        int          frames_done;

        program_unit();
        u_ring.write_register(1, PART_SCRATCH, 32'h0000_1234);
        u_ring.write_register(4, PART_SCRATCH, 32'h0000_4321);
        vector_enable = 1'b1;
        start_frames(1);
        wait_pixels(frame_beats / 3, 200.0);

        // Bytes sent in reset are dropped
        ring_reset_assert();
        u_ring.send_packet(1'b0, 2, PART_SCRATCH, 32'h0BAD_0BAD);
        repeat (3) @(posedge ring_clk);

        // A write to every node in the first ring cycle after the reset is taken
        // whole by all of them or dropped by the top node
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.53);
        ring_rst_n = 1'b1;
        u_ring.send_packet(1'b0, 7, TOP_GEOMETRY, FIRST_VALUE, 1'b1);
        u_ring.drain(20);

        u_ring.read_register(0, TOP_GEOMETRY, geometry);
        taken = (geometry == FIRST_VALUE);
        checks++;
        if (!taken && geometry != TOP_GEOMETRY_DEFAULT)
            fail($sformatf("GEOMETRY after ring reset: 0x%08h, default 0x%08h or 0x%08h from the first packet",
                           geometry, TOP_GEOMETRY_DEFAULT, FIRST_VALUE));
        for (int p = 0; p < 4; p++) begin
            u_ring.read_register(p + 1, PART_SCRATCH, scratch);
            checks++;
            if (scratch != (taken ? FIRST_VALUE : 32'd0))
                fail($sformatf("SCRATCH of partition %0d after ring reset: 0x%08h with the first packet %s at the top",
                               p, scratch, taken ? "taken" : "dropped"));
        end
        expect_register(0, TOP_ID, TOP_ID_VALUE, "ID after ring reset");
        expect_register(0, TOP_REF0_LUMA, 32'd0, "REF0_LUMA after ring reset");
        expect_register(0, TOP_REF0_CHROMA, 32'd0, "REF0_CHROMA after ring reset");
        expect_register(0, TOP_REF1_LUMA, 32'd0, "REF1_LUMA after ring reset");
        expect_register(0, TOP_REF1_CHROMA, 32'd0, "REF1_CHROMA after ring reset");
        expect_register(0, TOP_CONTROL, 32'd0, "CONTROL after ring reset");
        $display("check ring reset: registers at defaults, first packet %s", taken ? "taken" : "dropped");

        // A packet that starts in the first ring cycle after the synchronizers
        // have released is taken by every node
        ring_reset_assert();
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.24);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1.0;
        u_ring.send_packet(1'b0, 7, TOP_GEOMETRY, FIRST_VALUE, 1'b1);
        u_ring.drain(20);
        expect_register(0, TOP_GEOMETRY, FIRST_VALUE, "GEOMETRY after a write in the first cycle out of ring reset");
        for (int p = 0; p < 4; p++)
            expect_register(p + 1, PART_SCRATCH, FIRST_VALUE,
                            $sformatf("SCRATCH of partition %0d after a write in the first cycle out of ring reset", p));

        // The frame runs on with the configuration it copied
        finish_frames(1, 32'd0);
        $display("check frame across ring reset: %0d beats, %0d mismatches", pixel_index, pixel_errors);

        // A START pending at a frame's end, before and after the clk domain takes it
        frames_done = 1;
        start_at_frame_end(4.7, 1'b0, frames_done);
        start_at_frame_end(2.0 * clk_period_ns, 1'b0, frames_done);
        start_at_frame_end(3.0 * clk_period_ns - 0.1, 1'b0, frames_done);
        start_at_frame_end(30.0, 1'b1, frames_done);

        // Reference 1 at the far right end of the vector range, programmed
        // after the ring reset
        run_next_case("right", frames_done);
    endtask

    // A ring reset lands delay_ns after the last pixel beat of frame A, close
    // to the clk edge that takes the pending START of frame B. B must run with
    // its own settings or not at all, and must run when must_run is set.
    task automatic start_at_frame_end(input real delay_ns, input bit must_run, inout int frames_done);
        int    frame_vectors;
        int    first_beat;
        int    first_vector;
        int    last_beat;
        real   last_beat_ns;
        bit    ran;
        bit    dropped;
        string outcome;

        frame_vectors = settings.vw * settings.vh;
        first_beat    = pixel_index;
        first_vector  = vector_next;
        repeat (2) begin
            for (int k = 0; k < frame_vectors; k++)
                vectors.push_back(vectors[k]);
            for (int k = 0; k < frame_beats; k++)
                expected.push_back(expected[k]);
        end
        last_beat     = first_beat + frame_beats - 1;
        pixel_hold_at = last_beat;
        program_unit();
        start_frames(1);
        while (!(pixel_index == last_beat && pix_valid))
            @(posedge clk);

        program_unit();
        u_ring.write_register(0, TOP_CONTROL, 32'd1);
        expect_register(0, TOP_STATUS, 32'd5, "STATUS with START pending at the held last beat");

        pixel_hold_at = -1;
        wait (pixel_index == last_beat + 1);
        last_beat_ns = $realtime;
        #(delay_ns);
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.53);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);

        wait_status(32'h5, 32'h0, 50.0, "unit idle after a ring reset at a frame's end");
        ran     = (pixel_index == first_beat + 2 * frame_beats);
        dropped = (pixel_index == first_beat + frame_beats && vector_next == first_vector + frame_vectors);
        checks++;
        if (!ran && !dropped)
            fail($sformatf("frame B neither ran nor was dropped: %0d of %0d vectors taken, %0d pixel beats",
                           vector_next - first_vector - frame_vectors, frame_vectors,
                           pixel_index - first_beat - frame_beats));
        else if (!ran && must_run)
            fail($sformatf("frame B dropped with the ring reset %0.1f ns after the last beat of A", delay_ns));
        frames_done += ran ? 2 : 1;
        expect_register(0, TOP_FRAMES, 32'(frames_done), "FRAMES after a ring reset at a frame's end");
        outcome = ran ? "ran" : dropped ? "dropped" : "stuck";
        $display("check START at a frame's end: last beat at %0.2f ns, ring reset %0.1f ns later, frame B %s",
                 last_beat_ns, delay_ns, outcome);
        if (!ran) begin
            for (int k = 0; k < frame_vectors; k++)
                void'(vectors.pop_back());
            for (int k = 0; k < frame_beats; k++)
                void'(expected.pop_back());
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        errors = 0;
        checks = 0;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "still";
        if (!$value$plusargs("test=%s", test_name))
            test_name = "frames";
        if (!$value$plusargs("case_root=%s", case_root))
            case_root = "tests/cases";
        load_case(case_name);
        watchdog_extra_us += frame_us() - 200.0;

        // Every ring node delays the stream by one ring cycle
        u_ring.expected_delay = 5;
        power_on_reset();
        case (test_name)
            "workload",
            "narrow":     test_workload();
            "frames":     test_frames();
            "error":      test_error();
            "registers":  test_registers();
            "clk_reset":  test_clk_reset();
            "ring_reset": test_ring_reset();
            default:      fail({"unknown test ", test_name});
        endcase

        // Nothing may follow the last expected beat
        repeat (200) @(posedge clk);
        check(pixel_index == expected.size(),
              $sformatf("%0d pixel beats seen, %0d expected", pixel_index, expected.size()));
        finish_run();
    end

    task automatic load_case(input string name);
        case_dir = {case_root, "/", name};
        vectors.delete();
        expected.delete();
        settings = read_config({case_dir, "/config.hex"});
        void'(read_words({case_dir, "/vectors.hex"}, vectors));
        void'(read_words({case_dir, "/expected.hex"}, expected));
        u_memory.load({case_dir, "/memory.hex"}, settings.max_latency, settings.reorder != 0,
                      settings.error_tile);
        u_memory.describe_planes(settings.base, settings.stride);
        frame_beats = (settings.vw + 1) * (settings.vh + 1) * 32;
        vector_gap  = settings.vector_gap;
        pixel_stall = settings.pixel_stall;
        void'($value$plusargs("gap=%d", vector_gap));
        void'($value$plusargs("stall=%d", pixel_stall));
        void'($value$plusargs("pause=%d", vector_pause));
        check(vectors.size() == settings.vw * settings.vh * settings.frames, "vectors.hex length");
        check(expected.size() == frame_beats * settings.frames, "expected.hex length");
        $display("run: case %s, test %s, VW %0d, VH %0d, %0d frame(s), clk %0.3f ns, pixel stall %0d, vector gap %0d, vector pause %0d",
                 name, test_name, settings.vw, settings.vh, settings.frames, clk_period_ns,
                 pixel_stall, vector_gap, vector_pause);
    endtask

    // Runs the frames of a second case after the test, on the unit as the test left it
    task automatic run_next_case(input string name, input int frames_before,
                                 input logic [31:0] error_bit = 32'd0);
        wait_status(32'h5, 32'h0, 50.0, {"unit idle ahead of case ", name});
        restart_vectors(0);
        load_case(name);
        watchdog_extra_us += 200.0 * settings.frames;
        pixel_index = 0;
        block_start.delete();
        block_start_ns.delete();
        block_start_r_beats.delete();
        run_frames(settings.frames, error_bit, frames_before);
    endtask

    task automatic finish_run();
        int total;

        total = errors + u_ring.errors + u_memory.errors;
        $display("summary: %0d checks, %0d pixel mismatches, %0d ring errors, %0d AXI errors, %0d bursts",
                 checks, pixel_errors, u_ring.errors, u_memory.errors, u_memory.bursts_accepted);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", total);
        $finish;
    endtask

    // Watchdog, extended by every case after the first
    initial begin
        real limit_us;

        if (!$value$plusargs("watchdog_us=%f", limit_us))
            limit_us = 250.0;
        while ($realtime < (limit_us + watchdog_extra_us) * 1000.0)
            #(1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", limit_us + watchdog_extra_us));
        finish_run();
    end

endmodule
