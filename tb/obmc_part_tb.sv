// ============================================================================
// obmc_part_tb.sv : self-checking partition testbench
// ============================================================================

`timescale 1ns/1ps

module obmc_part_tb;

    import obmc_tb_pkg::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam real RING_PERIOD_NS = 40.0;
    localparam real RING_PHASE_NS  = 13.37;
    localparam int  SLOTS          = 52;
    localparam int  IDLE_CYCLES    = 512;
    localparam int  LATENCY_LIMIT  = 18;
    localparam int  TAKE_NONE      = 0;
    localparam int  TAKE_MISSED    = 1;
    localparam int  TAKE_PENDING   = 2;
    localparam int  TAKE_SENT      = 3;
    localparam int  SWEEP_FIRST    = 7;
    localparam int  SWEEP_CYCLES   = 3;
    localparam int  PIXEL_HOLD     = 4000;
    localparam int  WINDOW_READ    = 40;
    localparam int  TAIL_HOLD      = 3000;
    localparam int  STEADY_ROW     = 2;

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

    logic [1:0]   part_id;
    logic         fill_in_valid;
    logic [143:0] fill_in_data;
    logic         fill_out_valid;
    logic [143:0] fill_out_data;
    logic         vec_in_valid;
    logic         vec_in_ready;
    logic [80:0]  vec_in_data;
    logic         vec_out_valid;
    logic         vec_out_ready;
    logic [80:0]  vec_out_data;
    logic         pix_in_valid;
    logic         pix_in_ready;
    logic [39:0]  pix_in_data;
    logic         pix_out_valid;
    logic         pix_out_ready;
    logic [39:0]  pix_out_data;
    logic         req_in_valid;
    logic         req_in_ready;
    logic [87:0]  req_in_data;
    logic         req_out_valid;
    logic         req_out_ready;
    logic [87:0]  req_out_data;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [1:0]   scan_out;
    logic         scan_mode = 1'b0;

    obmc_part dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (1'b0),
        .scan_mode      (scan_mode),
        .scan_in        (2'd0),
        .scan_out       (scan_out),
        .part_id        (part_id),
        .fill_in_valid  (fill_in_valid),
        .fill_in_data   (fill_in_data),
        .fill_out_valid (fill_out_valid),
        .fill_out_data  (fill_out_data),
        .vec_in_valid   (vec_in_valid),
        .vec_in_ready   (vec_in_ready),
        .vec_in_data    (vec_in_data),
        .vec_out_valid  (vec_out_valid),
        .vec_out_ready  (vec_out_ready),
        .vec_out_data   (vec_out_data),
        .pix_in_valid   (pix_in_valid),
        .pix_in_ready   (pix_in_ready),
        .pix_in_data    (pix_in_data),
        .pix_out_valid  (pix_out_valid),
        .pix_out_ready  (pix_out_ready),
        .pix_out_data   (pix_out_data),
        .req_in_valid   (req_in_valid),
        .req_in_ready   (req_in_ready),
        .req_in_data    (req_in_data),
        .req_out_valid  (req_out_valid),
        .req_out_ready  (req_out_ready),
        .req_out_data   (req_out_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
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
    // Run settings
    // ========================================================================

    string        case_name;
    string        test_name;
    string        case_root;
    string        case_dir;
    string        pace_mode;
    case_config_t settings;
    int           part;
    int           stripe;
    int           pixel_stall;
    int           fill_latency;
    int           fill_gap;
    int           foreign_rate;
    bit           stress;
    bit           table_full;
    bit           request_hold;
    bit           hold_last;
    int           pixel_hold_left;
    int           held_block;
    event         pixel_hold_start;
    bit           tail_hold;
    int           tail_block;
    event         tail_hold_start;
    bit           east_idle;
    bit           last_of_chain;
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
    // Case data
    // ========================================================================

    // Extended smoothed field of every frame, (VW+1) x (VH+1) pairs each
    logic [63:0] field [$];

    // Own blocks of all frames in processing order
    int          block_row [$];
    int          block_column [$];
    int          block_window_count [$];
    bit          block_phase2 [$];
    int          block_frame [$];
    int          block_start [$];
    longint      block_vector_cycle [$];
    longint      block_phase1_cycle [$];
    longint      block_token_cycle [$];
    longint      block_first_cycle [$];
    longint      block_previous_done [$];
    longint      block_done_cycle [$];
    longint      block_phase1_beat [$];
    int          block_take [$];
    int          block_sweep [$];
    int          block_sweep_beat [$];
    bit          block_paced [$];

    // Vector stream with the block each beat triggers
    logic [80:0] vector_beats [$];
    int          vector_trigger [$];
    logic [80:0] vector_passed [$];

    // pix_out stream, with the own block of each beat or -1 for a west beat
    logic [39:0] merged [$];
    int          merged_block [$];
    logic [39:0] west_beats [$];

    // Requests that the partition must send, in order
    int          expected_request_block [$];
    int          expected_request_phase [$];

    function automatic longint field_index(input int frame, input int row, input int column);
        return longint'(frame) * (settings.vw + 1) * (settings.vh + 1)
             + longint'(row) * (settings.vw + 1) + column;
    endfunction

    function automatic int first_needed_column(input int p);
        return (p == 0) ? 0 : p * stripe - 1;
    endfunction

    function automatic int last_needed_column(input int p);
        return (p == 3) ? settings.vw : p * stripe + stripe - 1;
    endfunction

    function automatic bit owns_column(input int p, input int column);
        return (column >= p * stripe && column < p * stripe + stripe) ||
               (p == 3 && column == settings.vw);
    endfunction

    // Window 4's tile areas inside another window's, for both planes and references
    function automatic bit window_covers(input int frame, input int b, input int row, input int column,
                                         input int final_row, input int final_column);
        logic [63:0] outer;
        logic [63:0] inner;

        outer = field[field_index(frame, row, column)];
        inner = field[field_index(frame, final_row, final_column)];
        for (int reference = 0; reference < 2; reference++) begin
            for (int plane = 0; plane < 2; plane++) begin
                tile_area_t outer_area;
                tile_area_t inner_area;

                outer_area = tile_area(plane, block_row[b], block_column[b],
                                       outer[32 * reference +: 16], outer[32 * reference + 16 +: 16],
                                       settings.vw, settings.vh);
                inner_area = tile_area(plane, block_row[b], block_column[b],
                                       inner[32 * reference +: 16], inner[32 * reference + 16 +: 16],
                                       settings.vw, settings.vh);
                if (inner_area.tx_first < outer_area.tx_first || inner_area.tx_last > outer_area.tx_last ||
                    inner_area.ty_first < outer_area.ty_first || inner_area.ty_last > outer_area.ty_last)
                    return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic load_case();
        hex_word_t smoothed [$];
        hex_word_t own_beats [$];
        hex_word_t info [$];
        int        frame;
        int        position;
        int        frame_first_block;
        int        own_index;
        int        per_frame;
        int        row;
        int        column;
        int        block;

        settings = read_config({case_dir, "/config.hex"});
        stripe   = settings.vw / 4;
        void'(read_words({case_dir, "/smoothed.hex"}, smoothed));
        void'(read_words($sformatf("%s/expected_p%0d.hex", case_dir, part), own_beats));
        void'(read_words($sformatf("%s/blocks_p%0d.hex", case_dir, part), info));

        // Own blocks
        per_frame = (settings.vh + 1) * (stripe + ((part == 3) ? 1 : 0));
        check(info.size() == per_frame * settings.frames, "blocks file length");
        check(own_beats.size() == info.size() * 32, "expected partition beats length");
        foreach (info[k]) begin
            block_row.push_back(int'(info[k][19:12]));
            block_column.push_back(int'(info[k][11:4]));
            block_window_count.push_back(int'(info[k][3:1]));
            block_phase2.push_back(info[k][0]);
            block_frame.push_back(k / per_frame);
            block_vector_cycle.push_back(-1);
            block_phase1_cycle.push_back(-1);
            block_token_cycle.push_back(-1);
            block_first_cycle.push_back(-1);
            block_previous_done.push_back(-1);
            block_done_cycle.push_back(-1);
            block_phase1_beat.push_back(-1);
            block_take.push_back(TAKE_NONE);
            block_sweep.push_back(0);
            block_sweep_beat.push_back(0);
            block_paced.push_back(1'b0);
            block_start.push_back(0);
            if (info[k][3:1] > 1) begin
                expected_request_block.push_back(k);
                expected_request_phase.push_back(1);
            end else if (info[k][19:4] != 16'd0) begin
                expected_request_block.push_back(k);
                expected_request_phase.push_back(0);
            end
            if (info[k][0]) begin
                expected_request_block.push_back(k);
                expected_request_phase.push_back(2);
            end
        end

        // Field and the partition's share of the vector chain
        frame = -1;
        frame_first_block = 0;
        foreach (smoothed[k]) begin
            logic [80:0] beat;

            beat = smoothed[k][80:0];
            if (beat[80]) begin
                frame++;
                frame_first_block = frame * per_frame;
                check(beat[7:0] == 8'(settings.vw) && beat[15:8] == 8'(settings.vh),
                      "frame header geometry in smoothed.hex");
                vector_beats.push_back(beat);
                vector_trigger.push_back(-1);
                if (!last_of_chain)
                    vector_passed.push_back(beat);
                continue;
            end
            row    = int'(beat[71:64]);
            column = int'(beat[79:72]);
            field.push_back(beat[63:0]);
            if (column >= first_needed_column(part) && column <= last_needed_column(part)) begin
                block = -1;
                if (owns_column(part, column)) begin
                    for (int b = frame_first_block; b < frame_first_block + per_frame; b++)
                        if (block_row[b] == row && block_column[b] == column)
                            block = b;
                    if (block < 0)
                        fail($sformatf("no block of partition %0d ends at vector (%0d,%0d)",
                                       part, row, column));
                end
                vector_beats.push_back(beat);
                vector_trigger.push_back(block);
            end else if (!last_of_chain &&
                         column >= first_needed_column(part + 2) &&
                         column <= last_needed_column(part + 2)) begin
                vector_beats.push_back(beat);
                vector_trigger.push_back(-1);
                vector_passed.push_back(beat);
            end
        end
        check(field.size() == (settings.vw + 1) * (settings.vh + 1) * settings.frames,
              "smoothed field length");

        // Window lists and tile areas agree with the case's block list
        for (int b = 0; b < block_row.size(); b++) begin
            int rows [$];
            int columns [$];
            bit covered;

            block_windows(block_row[b], block_column[b], settings.vw, settings.vh, rows, columns);
            covered = 1'b0;
            for (int w = 0; w + 1 < rows.size(); w++)
                if (window_covers(block_frame[b], b, rows[w], columns[w], rows[$], columns[$]))
                    covered = 1'b1;
            check(rows.size() == block_window_count[b] && block_phase2[b] == (rows.size() == 1 || !covered),
                  $sformatf("block (%0d,%0d): %0d windows, phase 2 %0d in the block list, %0d and %0d here",
                            block_row[b], block_column[b], block_window_count[b], block_phase2[b],
                            rows.size(), rows.size() == 1 || !covered));
        end

        // Merged pixel stream: the west block of each index ahead of the own block
        own_index = 0;
        for (int b = 0; b < block_row.size(); b++) begin
            bit west_first;

            west_first = last_of_chain && block_column[b] != settings.vw;
            if (west_first) begin
                for (int k = 0; k < 32; k++) begin
                    logic [39:0] value;

                    value = {$urandom, $urandom};
                    west_beats.push_back(value);
                    merged.push_back(value);
                    merged_block.push_back(-1);
                end
            end
            block_start[b] = merged.size();
            for (int k = 0; k < 32; k++) begin
                merged.push_back(own_beats[b * 32 + k][39:0]);
                merged_block.push_back(b);
            end
        end
    endtask

    // ========================================================================
    // Scheduler model state
    // ========================================================================

    typedef struct {
        int               block;
        int               row;
        int               column;
        int               phase;
        int               count;
        int               tiles;
        logic [2:0][63:0] vectors;
        logic [51:0]      mask0;
        logic [51:0]      mask1;
        longint           token_cycle;
        bit               released;
        bit               taken;
    } request_t;

    typedef struct {
        logic [143:0] beat;
        int           request;
        bit           token_last;
        longint       not_before;
    } fill_item_t;

    hex_word_t   memory [longint];
    request_t    requests [$];
    int          lookup_next;
    int          slot_count [2][SLOTS];
    int          slot_key [2][SLOTS];
    bit          slot_valid [2][SLOTS];
    int          last_allocation [2];
    fill_item_t  fill_queue [$];
    longint      fill_cycles [$];
    int          fill_owner [$];
    int          foreign_beats;
    int          tiles_fetched;
    int          lookup_wait_cycles;
    int          waiting_block;
    int          takes;
    int          take_misses;

    // Request chain state
    int          request_expect_next;
    logic [87:0] message [$];
    bit          message_open;
    int          message_source;
    logic [87:0] east_expected [$];
    logic [87:0] east_pending [$];
    int          east_seen;
    int          releases_seen;

    // ========================================================================
    // Case loading
    // ========================================================================

    // Case files, memory image, pacing and stalls of one case
    task automatic read_case(input string name);
        hex_word_t words [$];
        longint    addresses [$];
        int        sweep_count;

        case_dir = {case_root, "/", name};
        load_case();
        void'(read_hex({case_dir, "/memory.hex"}, words, addresses));
        foreach (words[k])
            memory[addresses[k]] = words[k];
        pixel_stall  = settings.pixel_stall;
        fill_latency = settings.max_latency;
        void'($value$plusargs("stall=%d", pixel_stall));
        void'($value$plusargs("latency=%d", fill_latency));

        sweep_count = 0;
        foreach (block_row[b]) begin
            if (block_window_count[b] > 2) begin
                block_sweep_beat[b] = (sweep_count / SWEEP_CYCLES) % (block_window_count[b] - 2);
                block_sweep[b]      = SWEEP_FIRST + sweep_count % SWEEP_CYCLES;
                sweep_count++;
            end
            if (pace_mode == "all")
                block_paced[b] = 1'b1;
            else if (pace_mode == "first" || pace_mode == "sweep")
                block_paced[b] = (b % blocks_per_frame() == 0);
            else if (pace_mode == "last")
                block_paced[b] = (b % blocks_per_frame() == blocks_per_frame() - 1);
        end
    endtask

    task automatic clear_case();
        field.delete();
        block_row.delete();
        block_column.delete();
        block_window_count.delete();
        block_phase2.delete();
        block_frame.delete();
        block_start.delete();
        block_vector_cycle.delete();
        block_phase1_cycle.delete();
        block_token_cycle.delete();
        block_first_cycle.delete();
        block_previous_done.delete();
        block_done_cycle.delete();
        block_phase1_beat.delete();
        block_take.delete();
        block_sweep.delete();
        block_sweep_beat.delete();
        block_paced.delete();
        vector_beats.delete();
        vector_trigger.delete();
        vector_passed.delete();
        merged.delete();
        merged_block.delete();
        west_beats.delete();
        expected_request_block.delete();
        expected_request_phase.delete();
        memory.delete();
    endtask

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

    // Edges since rst_n rose. Drivers that read 1 put a beat on a port for the
    // first edge after the partition's reset synchronizer has released.
    int release_edges;

    initial
        release_edges = 0;

    always @(posedge clk)
        release_edges <= rst_n ? release_edges + 1 : 0;

    // Every output is a register that the clk reset clears. The first edge in
    // reset is not judged, because a flop whose reset synchronizer starts low
    // sees no reset edge in a two-state simulation until its clock ticks.
    always @(posedge clk) begin
        clk_reset_age   = rst_n ? clk_reset_age + 1 : 0;
        clk_reset_edges = rst_n ? 0 : clk_reset_edges + 1;
        // In scan mode the reset acts at the pin, so only the reset itself is judged
        if (clk_reset_age <= (scan_mode ? 0 : 2) && (rst_n || clk_reset_edges >= 2)) begin
            if (vec_in_ready)
                fail("vec_in_ready high in clk reset");
            if (pix_in_ready)
                fail("pix_in_ready high in clk reset");
            if (req_in_ready)
                fail("req_in_ready high in clk reset");
            if (pix_out_valid)
                fail("pix_out_valid high in clk reset");
            if (req_out_valid)
                fail("req_out_valid high in clk reset");
            if (vec_out_valid)
                fail("vec_out_valid high in clk reset");
            if (fill_out_valid)
                fail("fill_out_valid high in clk reset");
        end
    end

    always @(posedge ring_clk) begin
        ring_reset_age   = ring_rst_n ? ring_reset_age + 1 : 0;
        ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
        if (ring_reset_age <= 2 && (ring_rst_n || ring_reset_edges >= 2) && ring_out_valid)
            fail("ring_out_valid high in ring reset");
    end

    // ========================================================================
    // Pacing
    // ========================================================================

    // A paced block gets its last vector only once the partition has nothing
    // else to do, and no later block's beats reach it until its first beat
    int quiet_block;
    int merged_index;

    longint own_done_cycle;

    // Index just past own block b in the pix_out stream
    function automatic int own_end(input int b);
        return (b < 0) ? 0 : block_start[b] + 32;
    endfunction

    // With +pace=sweep the last vector of a block with two or three phase-1
    // windows comes 7 to 9 cycles after the first or second beat of its phase-1
    // request. The beats leave about nine cycles apart, so the vector arrives
    // while the next phase-1 window is being worked.
    function automatic bit ready_for_trigger(input int b);
        if (pace_mode == "sweep" && !block_paced[b] && block_window_count[b] > 2)
            return block_phase1_beat[b] >= 0 && cycle >= block_phase1_beat[b] + block_sweep[b];
        if (!block_paced[b])
            return 1'b1;
        if (quiet_block >= 0 || merged_index < own_end(b - 1))
            return 1'b0;

        // The phase-1 windows of the block start only when the previous block is done
        if (cycle - own_done_cycle < IDLE_CYCLES)
            return 1'b0;
        if (fill_queue.size() != 0 || lookup_next != requests.size())
            return 1'b0;
        if (block_window_count[b] > 1 &&
            (block_phase1_cycle[b] < 0 || cycle - block_phase1_cycle[b] < IDLE_CYCLES))
            return 1'b0;
        return 1'b1;
    endfunction

    // The next vector is the last one of a paced block
    function automatic bit trigger_due();
        return vector_next < vector_beats.size() && vector_trigger[vector_next] >= 0 &&
               block_paced[vector_trigger[vector_next]];
    endfunction

    // ========================================================================
    // Vector driver
    // ========================================================================

    bit vector_enable;
    int vector_next;
    int vector_gap_left;
    int vector_frame;
    int pacing_reported;

    // A stored vector of row r (r of 3 or more) overwrites row r-3, so it may
    // be taken only once block row r-2 has been read, which needs the last
    // token of each of that row's blocks. The input buffer holds one beat, so
    // a beat taken at vec_in shows that the one ahead of it has left the buffer.
    function automatic void check_row_pacing(input int k);
        logic [80:0] beat;
        int          row;
        int          column;

        beat   = vector_beats[k];
        row    = int'(beat[71:64]);
        column = int'(beat[79:72]);
        if (beat[80] || row < 3 || row >= settings.vh || column < first_needed_column(part) ||
            column > last_needed_column(part) || (part == 3 && column == settings.vw))
            return;
        checks++;
        foreach (block_row[b]) begin
            if (block_frame[b] == vector_frame && block_row[b] == row - 2 &&
                (block_token_cycle[b] < 0 || block_token_cycle[b] >= cycle)) begin
                if (pacing_reported != vector_frame * 256 + row)
                    fail($sformatf("vector (%0d,%0d) of frame %0d taken before block (%0d,%0d) has its last token",
                                   row, column, vector_frame, block_row[b], block_column[b]));
                pacing_reported = vector_frame * 256 + row;
                return;
            end
        end
    endfunction

    initial begin
        vec_in_valid    = 1'b0;
        vec_in_data     = '0;
        vector_enable   = 1'b0;
        vector_next     = 0;
        vector_gap_left = 0;
        vector_frame    = -1;
        pacing_reported = -1;
        quiet_block     = -1;
        merged_index    = 0;
        own_done_cycle  = 0;
    end

    always @(posedge clk) begin
        if (vec_in_valid && vec_in_ready) begin
            if (vector_next > 0)
                check_row_pacing(vector_next - 1);
            if (vector_beats[vector_next][80])
                vector_frame++;
            if (vector_trigger[vector_next] >= 0) begin
                block_vector_cycle[vector_trigger[vector_next]] = cycle;
                if (block_paced[vector_trigger[vector_next]])
                    quiet_block = vector_trigger[vector_next];
            end
            vector_next++;
            vector_gap_left = settings.vector_gap;
        end else if (!vec_in_valid && vector_gap_left > 0) begin
            vector_gap_left--;
        end
        if (vec_in_valid && !vec_in_ready && vector_enable) begin
            // Hold the offered beat
        end else if (vector_enable && vector_next < vector_beats.size() && vector_gap_left == 0 &&
                     quiet_block < 0 && (!stress || $urandom_range(0, 3) != 0) &&
                     (vector_trigger[vector_next] < 0 ||
                      ready_for_trigger(vector_trigger[vector_next]))) begin
            // The top looks window 4 up as the vector reaches its intake
            if (vector_trigger[vector_next] >= 0 && may_take(vector_trigger[vector_next]))
                try_take(vector_trigger[vector_next]);
            if (vector_trigger[vector_next] >= 0 && take_holds(vector_trigger[vector_next])) begin
                vec_in_valid <= 1'b0;
            end else begin
                vec_in_valid <= 1'b1;
                vec_in_data  <= vector_beats[vector_next];
            end
        end else begin
            vec_in_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Vector pass-through
    // ========================================================================

    int vector_passed_index;

    initial begin
        vec_out_ready       = 1'b0;
        vector_passed_index = 0;
    end

    always @(posedge clk) begin
        if (vec_out_valid && vec_out_ready) begin
            if (last_of_chain) begin
                if (!vec_out_data[80] && int'(vec_out_data[79:72]) <= last_needed_column(part) &&
                    !(part == 3 && int'(vec_out_data[79:72]) == settings.vw))
                    fail($sformatf("vec_out passes a stored column %0d", vec_out_data[79:72]));
            end else if (vector_passed_index >= vector_passed.size()) begin
                fail($sformatf("vec_out beat %0d beyond the %0d expected",
                               vector_passed_index, vector_passed.size()));
            end else if (vec_out_data !== vector_passed[vector_passed_index]) begin
                fail($sformatf("vec_out beat %0d: expected %021h, seen %021h", vector_passed_index,
                               vector_passed[vector_passed_index], vec_out_data));
            end
            vector_passed_index++;
        end
        vec_out_ready <= stress ? 1'($urandom_range(0, 1)) : 1'b1;
    end

    // ========================================================================
    // West pixel driver
    // ========================================================================

    int west_next;

    initial begin
        pix_in_valid = 1'b0;
        pix_in_data  = '0;
        west_next    = 0;
    end

    always @(posedge clk) begin
        if (pix_in_valid && pix_in_ready)
            west_next++;
        if (pix_in_valid && !pix_in_ready && vector_enable) begin
            // Hold the offered beat
        end else if (last_of_chain && vector_enable && west_next < west_beats.size() &&
                     (!stress || $urandom_range(0, 2) != 0)) begin
            pix_in_valid <= 1'b1;
            pix_in_data  <= west_beats[west_next];
        end else begin
            pix_in_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Pixel checker
    // ========================================================================

    int     pixel_errors;
    longint ready_low [$];
    longint last_beat_cycle;

    initial begin
        pix_out_ready   = 1'b0;
        pixel_errors    = 0;
        last_beat_cycle = 0;
    end

    always @(posedge clk) begin
        if (!pix_out_ready)
            ready_low.push_back(cycle);
        if (pix_out_valid && pix_out_ready) begin
            int b;

            if (merged_index >= merged.size()) begin
                pixel_errors++;
                if (pixel_errors <= 20)
                    fail($sformatf("pix_out beat %0d beyond the %0d expected: %010h",
                                   merged_index, merged.size(), pix_out_data));
            end else begin
                b = merged_block[merged_index];
                if (pix_out_data !== merged[merged_index]) begin
                    pixel_errors++;
                    if (pixel_errors <= 20) begin
                        if (b >= 0)
                            fail($sformatf("pix_out beat %0d (block (%0d,%0d) of frame %0d, beat %0d): expected %010h, seen %010h",
                                           merged_index, block_row[b], block_column[b], block_frame[b],
                                           merged_index - block_start[b], merged[merged_index], pix_out_data));
                        else
                            fail($sformatf("pix_out beat %0d (west block beat %0d): expected %010h, seen %010h",
                                           merged_index, merged_index % 32, merged[merged_index], pix_out_data));
                    end else begin
                        errors++;
                    end
                end
                if (b >= 0 && merged_index == block_start[b] + 31) begin
                    own_done_cycle      = cycle;
                    block_done_cycle[b] = cycle;
                end
                if (b >= 0 && merged_index == block_start[b]) begin
                    block_first_cycle[b]   = cycle;
                    block_previous_done[b] = last_beat_cycle;
                    if (quiet_block == b)
                        quiet_block = -1;
                end
            end
            last_beat_cycle = cycle;
            merged_index++;
        end
        // The paced block gets a free pixel chain from its last vector on, so
        // that its latency counts
        if (pixel_hold_left > 0) begin
            pix_out_ready <= 1'b0;
            pixel_hold_left--;
        end else if (hold_last && last_beat_due()) begin
            pix_out_ready   <= 1'b0;
            pixel_hold_left  = PIXEL_HOLD;
            held_block       = merged_block[merged_index];
            -> pixel_hold_start;
        end else if (quiet_block >= 0 || trigger_due())
            pix_out_ready <= 1'b1;
        else case (pixel_stall)
            0:       pix_out_ready <= 1'b1;
            1:       pix_out_ready <= 1'($urandom_range(0, 1));
            default: pix_out_ready <= ((cycle % 1600) < 1000);
        endcase
    end

    // ========================================================================
    // Last beat held
    // ========================================================================

    // With +hold_last the last beat of the first and of the last own block of
    // each frame is held on pix_out while BLOCKS and STATUS are read
    initial begin
        pixel_hold_left = 0;
        held_block      = -1;
    end

    function automatic bit last_beat_due();
        int b;
        int index;

        if (merged_index >= merged.size() || merged_block[merged_index] < 0)
            return 1'b0;
        b     = merged_block[merged_index];
        index = b % blocks_per_frame();
        return b != held_block && merged_index == block_start[b] + 31 &&
               (index == 0 || index == blocks_per_frame() - 1);
    endfunction

    always begin
        int b;

        @(pixel_hold_start);
        b = held_block;
        repeat (100) @(posedge clk);
        checks++;
        if (!pix_out_valid || pix_out_ready || merged_index != block_start[b] + 31)
            fail($sformatf("block (%0d,%0d): its last beat is not on offer in the hold",
                           block_row[b], block_column[b]));
        expect_register(part + 1, PART_BLOCKS, 32'(b % blocks_per_frame()),
                        $sformatf("BLOCKS with the last beat of block (%0d,%0d) held",
                                  block_row[b], block_column[b]));
        expect_register(part + 1, PART_STATUS, 32'd1,
                        $sformatf("STATUS with the last beat of block (%0d,%0d) held",
                                  block_row[b], block_column[b]));
    end

    // ========================================================================
    // Tail hold
    // ========================================================================

    // With +tail_hold req_out_ready stays low for TAIL_HOLD cycles from the
    // phase-1 request of the frame's last block on, and an east message is
    // offered meanwhile. Its beat takes the output register, so the block's
    // phase-1 release still waits when the frame's last pixel beat leaves.
    initial
        tail_block = -1;

    always begin
        @(tail_hold_start);
        make_east_messages(1);
        request_hold = 1'b1;
        repeat (TAIL_HOLD) @(posedge clk);
        request_hold = 1'b0;
    end

    // ========================================================================
    // Request chain monitor
    // ========================================================================

    initial begin
        req_out_ready       = 1'b0;
        lookup_next         = 0;
        request_expect_next = 0;
        waiting_block       = -1;
        message_open        = 1'b0;
        message_source      = 0;
        east_seen           = 0;
        releases_seen       = 0;
    end

    function automatic string beat_text(input logic [87:0] beat);
        return $sformatf("kind %0d block (%0d,%0d) source %0d last %0d window %0d data %016h",
                         beat[83:82], beat[71:64], beat[79:72], beat[81:80], beat[84],
                         beat[87:86], beat[63:0]);
    endfunction

    // A request is certainly unread until its release has left, and until its
    // token has come and the reads of it and of every earlier request could
    // have ended, at WINDOW_READ cycles a window at the least
    function automatic int unread_requests();
        longint earliest;
        int     unread;

        earliest = 0;
        unread   = 0;
        foreach (requests[r]) begin
            if (requests[r].token_cycle < 0)
                earliest = -1;
            else if (earliest >= 0)
                earliest = ((requests[r].token_cycle > earliest) ? requests[r].token_cycle : earliest) +
                           WINDOW_READ * requests[r].count;
            if (!requests[r].released && (earliest < 0 || cycle < earliest))
                unread++;
        end
        return unread;
    endfunction

    // Own block of the current frame that a request beat names, or -1
    function automatic int named_block(input logic [87:0] beat);
        int frame;

        frame = (request_expect_next < expected_request_block.size())
              ? block_frame[expected_request_block[request_expect_next]]
              : block_frame[block_row.size() - 1];
        foreach (block_row[b])
            if (block_frame[b] == frame && block_row[b] == int'(beat[71:64]) &&
                block_column[b] == int'(beat[79:72]))
                return b;
        return -1;
    endfunction

    task automatic take_request(input int phase);
        request_t request;
        int       b;
        int       rows [$];
        int       columns [$];
        int       count;

        // A request out of turn is reported and still served, so that the run goes on
        b = named_block(message[0]);
        if (request_expect_next < expected_request_block.size() &&
            expected_request_block[request_expect_next] == b &&
            expected_request_phase[request_expect_next] == phase) begin
            request_expect_next++;
        end else begin
            if (request_expect_next < expected_request_block.size())
                fail($sformatf("phase-%0d request for block (%0d,%0d) where phase %0d of block (%0d,%0d) is due",
                               phase, message[0][71:64], message[0][79:72],
                               expected_request_phase[request_expect_next],
                               block_row[expected_request_block[request_expect_next]],
                               block_column[expected_request_block[request_expect_next]]));
            else
                fail($sformatf("request beyond the %0d expected: %s", expected_request_block.size(),
                               beat_text(message[0])));
            if (b < 0) begin
                fail($sformatf("request names no block of this partition: %s", beat_text(message[0])));
                return;
            end
        end

        block_windows_of(b, rows, columns);
        count = (phase == 1) ? rows.size() - 1 : 1;
        if (message.size() != count || count == 0) begin
            fail($sformatf("phase-%0d request of block (%0d,%0d) has %0d beats, %0d expected",
                           phase, block_row[b], block_column[b], message.size(), count));
            return;
        end
        request.block       = b;
        request.row         = block_row[b];
        request.column      = block_column[b];
        request.phase       = phase;
        request.count       = count;
        request.tiles       = 0;
        request.vectors     = '0;
        request.mask0       = '0;
        request.mask1       = '0;
        request.token_cycle = -1;
        request.released    = 1'b0;
        request.taken       = 1'b0;
        waiting_block       = (phase == 1) ? b : -1;
        foreach (message[k]) begin
            int          window;
            logic [63:0] wanted;

            window = (phase == 1) ? k : rows.size() - 1;
            wanted = field[field_index(block_frame[b], rows[window], columns[window])];
            checks++;
            if (message[k][63:0] !== wanted || message[k][84] != (k == count - 1) ||
                int'(message[k][79:64]) != int'(message[0][79:64]) ||
                (phase == 1 && int'(message[k][87:86]) != k))
                fail($sformatf("phase-%0d request beat %0d of block (%0d,%0d) window (%0d,%0d): expected vector %016h, seen %s",
                               phase, k, block_row[b], block_column[b], rows[window], columns[window],
                               wanted, beat_text(message[k])));
            request.vectors[k] = message[k][63:0];
        end
        requests.push_back(request);
        if (phase == 1 && b == tail_block) begin
            tail_block = -1;
            -> tail_hold_start;
        end
    endtask

    // A corner block other than (0, 0) names itself in a one-beat notice
    task automatic take_notice();
        int b;

        b = named_block(message[0]);
        checks++;
        if (message.size() != 1 || b < 0 || block_window_count[b] != 1 ||
            (block_row[b] == 0 && block_column[b] == 0) || message[0][63:0] != 64'd0) begin
            fail($sformatf("notice of %0d beats for no corner block: %s", message.size(), beat_text(message[0])));
            return;
        end
        if (request_expect_next < expected_request_block.size() &&
            expected_request_block[request_expect_next] == b &&
            expected_request_phase[request_expect_next] == 0)
            request_expect_next++;
        else
            fail($sformatf("notice for block (%0d,%0d) out of turn", block_row[b], block_column[b]));
        waiting_block = b;
    endtask

    function automatic void block_windows_of(input int b, ref int rows[$], ref int columns[$]);
        block_windows(block_row[b], block_column[b], settings.vw, settings.vh, rows, columns);
    endfunction

    task automatic take_release();
        int          found;
        logic [51:0] mask0;
        logic [51:0] mask1;

        if (message.size() != 2 || message[0][85] != 1'b0 || message[1][85] != 1'b1 ||
            message[0][84] != 1'b0 || message[1][84] != 1'b1 ||
            message[0][79:64] != message[1][79:64]) begin
            fail($sformatf("malformed release of %0d beats, first %s", message.size(), beat_text(message[0])));
            return;
        end
        releases_seen++;
        mask0 = message[0][51:0];
        mask1 = message[1][51:0];

        // The oldest unreleased request of the block
        found = -1;
        foreach (requests[r])
            if (found < 0 && !requests[r].released &&
                requests[r].row == int'(message[0][71:64]) &&
                requests[r].column == int'(message[0][79:72]))
                found = r;
        if (found < 0) begin
            fail($sformatf("release with no open request: %s", beat_text(message[0])));
            return;
        end
        checks++;
        if (requests[found].token_cycle < 0 || requests[found].token_cycle >= cycle)
            fail($sformatf("release of block (%0d,%0d) phase %0d ahead of its token",
                           requests[found].row, requests[found].column,
                           requests[found].phase));
        checks++;
        if (mask0 !== requests[found].mask0 || mask1 !== requests[found].mask1)
            fail($sformatf("release of block (%0d,%0d) phase %0d: masks %013h %013h, expected %013h %013h",
                           requests[found].row, requests[found].column,
                           requests[found].phase, mask0, mask1, requests[found].mask0, requests[found].mask1));
        requests[found].released = 1'b1;

        for (int s = 0; s < SLOTS; s++) begin
            if (requests[found].mask0[s])
                slot_count[0][s]--;
            if (requests[found].mask1[s])
                slot_count[1][s]--;
        end
    endtask

    always @(posedge clk) begin
        if (req_out_valid && req_out_ready) begin
            logic [87:0] beat;
            int          source;
            int          b;

            beat   = req_out_data;
            source = int'(beat[81:80]);
            if (message_open && source != message_source)
                fail($sformatf("req_out interleaves two messages: %s", beat_text(beat)));
            message_open   = !beat[84];
            message_source = source;
            if (source != part) begin
                checks++;
                if (east_seen >= east_expected.size())
                    fail($sformatf("req_out passes a beat that was never sent: %s", beat_text(beat)));
                else if (beat !== east_expected[east_seen])
                    fail($sformatf("req_out passed beat %0d changed: expected %s, seen %s", east_seen,
                                   beat_text(east_expected[east_seen]), beat_text(beat)));
                east_seen++;
            end else begin
                if (beat[83:82] <= 2'd1 && message.size() == 0) begin
                    checks++;
                    if (unread_requests() >= 2)
                        fail($sformatf("request sent with %0d earlier requests unread: %s",
                                       unread_requests(), beat_text(beat)));
                end
                if (beat[83:82] == 2'd0) begin
                    b = named_block(beat);
                    if (b >= 0 && block_phase1_beat[b] < 0 && int'(message.size()) == block_sweep_beat[b])
                        block_phase1_beat[b] = cycle;
                end
                message.push_back(beat);
                if (beat[84]) begin
                    case (int'(message[0][83:82]))
                        0:       take_request(1);
                        1:       take_request(2);
                        2:       take_release();
                        default: take_notice();
                    endcase
                    message.delete();
                end
            end
        end
        if (request_hold)
            req_out_ready <= 1'b0;
        else
            req_out_ready <= stress ? ($urandom_range(0, 3) != 0) : 1'b1;
    end

    // ========================================================================
    // East request driver
    // ========================================================================

    initial begin
        req_in_valid = 1'b0;
        req_in_data  = '0;
        request_hold = 1'b0;
        east_idle    = 1'b0;
    end

    // Messages of a made-up east partition, passed on whole. Under stress they
    // come often enough to meet the partition's own requests.
    task automatic make_east_messages(input int count);
        for (int m = 0; m < count; m++) begin
            int          kind;
            int          beats;
            logic [87:0] beat;

            kind  = $urandom_range(0, 2);
            beats = (kind == 0) ? $urandom_range(1, 3) : (kind == 1) ? 1 : 2;
            for (int k = 0; k < beats; k++) begin
                beat          = '0;
                beat[63:0]    = {$urandom, $urandom};
                beat[71:64]   = 8'($urandom_range(0, settings.vh));
                beat[79:72]   = 8'($urandom_range(0, settings.vw));
                beat[81:80]   = 2'(part + 2);
                beat[83:82]   = 2'(kind);
                beat[84]      = (k == beats - 1);
                beat[85]      = (kind == 2) ? 1'(k) : 1'b0;
                beat[87:86]   = (kind == 0) ? 2'(k) : 2'd0;
                east_pending.push_back(beat);
                east_expected.push_back(beat);
            end
        end
    endtask

    always @(posedge clk) begin
        if (req_in_valid && req_in_ready)
            void'(east_pending.pop_front());
        if (req_in_valid && !req_in_ready && (vector_enable || east_idle)) begin
            // Hold the offered beat
        end else if (east_pending.size() != 0 &&
                     (east_idle ||
                      (vector_enable && (request_hold || $urandom_range(0, stress ? 3 : 15) == 0)) ||
                      release_edges == 1)) begin
            req_in_valid <= 1'b1;
            req_in_data  <= east_pending[0];
        end else begin
            req_in_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Scheduler model: tile tables and lookup
    // ========================================================================


    function automatic void clear_tables();
        for (int r = 0; r < 2; r++) begin
            for (int s = 0; s < SLOTS; s++) begin
                slot_count[r][s] = 0;
                slot_key[r][s]   = 0;
                slot_valid[r][s] = 1'b0;
            end
            last_allocation[r] = SLOTS - 1;
        end
    endfunction

    function automatic int tile_key(input int frame, input int plane, input int tx, input int ty);
        return ((frame * 2 + plane) * 1024 + ty) * 1024 + tx;
    endfunction

    function automatic logic [31:0] tile_address(input int reference, input int plane,
                                                 input int tx, input int ty);
        return settings.base[reference * 2 + plane] + 32'((ty * settings.stride + tx) * 64);
    endfunction

    function automatic hex_word_t memory_word(input logic [31:0] address);
        longint word_address;

        word_address = longint'(address >> 4);
        if (!memory.exists(word_address)) begin
            fail($sformatf("scheduler model: tile row 0x%08h outside the planes", address));
            return '0;
        end
        return memory[word_address];
    endfunction

    // Looks a request up in both tables. A full table leaves everything as it was and returns 0.
    function automatic bit look_up(input int r, input longint now, input bit probe = 1'b0);
        int           counts [2][SLOTS];
        int           keys [2][SLOTS];
        bit           valids [2][SLOTS];
        int           lasts [2];
        logic [51:0]  masks [2];
        logic [95:0]  lists [4][2];
        fill_item_t   fills [$];
        fill_item_t   item;
        int           b;
        int           frame;
        int           windows;
        int           latency;

        counts  = slot_count;
        keys    = slot_key;
        valids  = slot_valid;
        lasts   = last_allocation;
        masks[0] = '0;
        masks[1] = '0;
        b       = requests[r].block;
        frame   = block_frame[b];
        windows = requests[r].count;

        for (int w = 0; w < windows; w++) begin
            for (int reference = 0; reference < 2; reference++) begin
                logic [63:0] pair;
                logic [15:0] vx;
                logic [15:0] vy;

                pair = requests[r].vectors[w];
                vx   = (reference == 0) ? pair[15:0]  : pair[47:32];
                vy   = (reference == 0) ? pair[31:16] : pair[63:48];
                lists[w][reference] = '0;
                for (int plane = 0; plane < 2; plane++) begin
                    tile_area_t area;

                    area = tile_area(plane, block_row[b], block_column[b], vx, vy,
                                     settings.vw, settings.vh);
                    for (int ty = area.ty_first; ty <= area.ty_last; ty++) begin
                        for (int tx = area.tx_first; tx <= area.tx_last; tx++) begin
                            int key;
                            int slot;
                            int entry;

                            key  = tile_key(frame, plane, tx, ty);
                            slot = -1;
                            for (int s = 0; s < SLOTS; s++)
                                if (valids[reference][s] && keys[reference][s] == key)
                                    slot = s;
                            if (slot < 0 && probe)
                                return 1'b0;
                            if (slot < 0) begin
                                for (int step = 1; step <= SLOTS && slot < 0; step++) begin
                                    int candidate;

                                    candidate = (lasts[reference] + step) % SLOTS;
                                    if (counts[reference][candidate] == 0)
                                        slot = candidate;
                                end
                                if (slot < 0)
                                    return 1'b0;
                                lasts[reference]        = slot;
                                keys[reference][slot]   = key;
                                valids[reference][slot] = 1'b1;
                                counts[reference][slot] = 1;
                                masks[reference][slot]  = 1'b1;
                                for (int row = 0; row < 4; row++) begin
                                    item.beat           = '0;
                                    item.beat[127:0]    = memory_word(tile_address(reference, plane, tx, ty)
                                                                      + 32'(16 * row));
                                    item.beat[129:128]  = 2'(part);
                                    item.beat[130]      = 1'(reference);
                                    item.beat[131]      = 1'b0;
                                    item.beat[137:132]  = 6'(slot);
                                    item.beat[139:138]  = 2'(row);
                                    item.request        = r;
                                    item.token_last     = 1'b0;
                                    fills.push_back(item);
                                end
                            end else if (!masks[reference][slot]) begin
                                counts[reference][slot]++;
                                masks[reference][slot] = 1'b1;
                            end
                            entry = plane * 8 + (ty - area.ty_first) * 2 + (tx - area.tx_first);
                            lists[w][reference][entry * 6 +: 6] = 6'(slot);
                        end
                    end
                end
            end
        end

        // Committed: new tiles in a shuffled order, then the token
        slot_count      = counts;
        slot_key        = keys;
        slot_valid      = valids;
        last_allocation = lasts;
        requests[r].mask0 = masks[0];
        requests[r].mask1 = masks[1];
        requests[r].tiles = fills.size() / 4;
        tiles_fetched += fills.size() / 4;
        if (stress)
            fills.shuffle();
        latency = (fill_latency <= 1) ? 1 : $urandom_range(1, fill_latency);
        foreach (fills[k]) begin
            fills[k].not_before = now + latency;
            fill_queue.push_back(fills[k]);
        end
        for (int w = 0; w < windows; w++) begin
            for (int reference = 0; reference < 2; reference++) begin
                item.beat          = '0;
                item.beat[95:0]    = lists[w][reference];
                item.beat[129:128] = 2'(part);
                item.beat[130]     = 1'(reference);
                item.beat[131]     = 1'b1;
                item.beat[133:132] = (requests[r].phase == 2) ? 2'd3 : 2'(w);
                item.beat[134]     = (requests[r].phase == 2);
                item.beat[135]     = (w == windows - 1 && reference == 1);
                item.beat[136]     = probe;
                item.request       = r;
                item.token_last    = item.beat[135];
                item.not_before    = now + latency;
                fill_queue.push_back(item);
            end
        end
        return 1'b1;
    endfunction

    // Lookup of the top's intake: the block's last vector waits while window 4
    // is looked up, when the partition waits for exactly that block, every
    // token has left and the request two before is released. Only hits count.
    function automatic bit may_take(input int b);
        int open;

        if (block_take[b] != TAKE_NONE || waiting_block != b || lookup_next != requests.size())
            return 1'b0;
        open = 0;
        foreach (requests[r]) begin
            if (requests[r].token_cycle < 0)
                return 1'b0;
            if (!requests[r].released)
                open++;
        end
        return open <= 1;
    endfunction

    // The vector of a taken block follows the token's last beat by a cycle
    function automatic bit take_holds(input int b);
        return block_take[b] == TAKE_PENDING ||
               (block_take[b] == TAKE_SENT && cycle <= block_token_cycle[b]);
    endfunction

    task automatic try_take(input int b);
        request_t request;
        int       rows [$];
        int       columns [$];

        block_windows_of(b, rows, columns);
        request.block       = b;
        request.row         = block_row[b];
        request.column      = block_column[b];
        request.phase       = 2;
        request.count       = 1;
        request.tiles       = 0;
        request.vectors     = '0;
        request.vectors[0]  = field[field_index(block_frame[b], rows[$], columns[$])];
        request.mask0       = '0;
        request.mask1       = '0;
        request.token_cycle = -1;
        request.released    = 1'b0;
        request.taken       = 1'b1;
        requests.push_back(request);
        if (look_up(requests.size() - 1, cycle, 1'b1)) begin
            lookup_next    = requests.size();
            block_take[b]  = TAKE_PENDING;
            waiting_block  = -1;
            takes++;
            if (request_expect_next < expected_request_block.size() &&
                expected_request_block[request_expect_next] == b &&
                expected_request_phase[request_expect_next] == 2)
                request_expect_next++;
        end else begin
            void'(requests.pop_back());
            block_take[b] = TAKE_MISSED;
            take_misses++;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && lookup_next < requests.size()) begin
            if (look_up(lookup_next, cycle))
                lookup_next++;
            else
                lookup_wait_cycles++;
        end
    end

    // ========================================================================
    // Scheduler model: fill chain
    // ========================================================================


    initial begin
        fill_in_valid      = 1'b0;
        fill_in_data       = '0;
        tiles_fetched      = 0;
        lookup_wait_cycles = 0;
        waiting_block      = -1;
        takes              = 0;
        take_misses        = 0;
        foreign_beats      = 0;
        clear_tables();
    end

    always @(posedge clk) begin
        bit send;

        // The top's own reset synchronizer holds the fill chain for a few cycles after a reset
        send = clk_reset_age > 4 && fill_queue.size() != 0 && fill_queue[0].not_before <= cycle &&
               (fill_gap == 0 || $urandom_range(0, 3) != 0) &&
               (quiet_block < 0 || requests[fill_queue[0].request].block <= quiet_block);
        if (send) begin
            fill_item_t item;
            int         b;

            item = fill_queue.pop_front();
            b    = requests[item.request].block;
            fill_in_valid <= 1'b1;
            fill_in_data  <= item.beat;
            fill_cycles.push_back(cycle + 1);
            fill_owner.push_back(b);
            if (item.token_last) begin
                requests[item.request].token_cycle = cycle + 1;
                if (requests[item.request].taken)
                    block_take[b] = TAKE_SENT;
                if (requests[item.request].phase == 1)
                    block_phase1_cycle[b] = cycle + 1;
                if (requests[item.request].phase == 2 || !block_phase2[b])
                    block_token_cycle[b] = cycle + 1;
            end
        end else if (foreign_rate != 0 &&
                     (release_edges == 1 ||
                      (clk_reset_age > 4 && vector_enable && merged_index < merged.size() && quiet_block < 0 &&
                       !trigger_due() && $urandom_range(1, foreign_rate) == 1))) begin
            // Beats for the partition across the chain, which this one must only pass on
            logic [143:0] beat;

            beat             = '0;
            beat[127:0]      = {$urandom, $urandom, $urandom, $urandom};
            beat[129:128]    = 2'(part ^ 2);
            beat[130]        = 1'($urandom_range(0, 1));
            beat[131]        = ($urandom_range(0, 3) == 0);
            beat[139:132]    = 8'($urandom);
            fill_in_valid   <= 1'b1;
            fill_in_data    <= beat;
            fill_cycles.push_back(cycle + 1);
            fill_owner.push_back(-1);
            foreign_beats++;
        end else begin
            fill_in_valid <= 1'b0;
        end
    end

    // Every partition passes every fill beat on
    logic [143:0] fill_passed [$];
    int           fill_passed_count;
    int           fill_pass_errors;

    initial begin
        fill_passed_count = 0;
        fill_pass_errors  = 0;
    end

    always @(posedge clk) begin
        if (fill_in_valid && rst_n)
            fill_passed.push_back(fill_in_data);
        if (fill_out_valid) begin
            if (fill_passed.size() == 0) begin
                fill_pass_errors++;
                if (fill_pass_errors <= 5)
                    fail("fill_out beat with no fill_in beat ahead of it");
            end else begin
                logic [143:0] wanted;

                wanted = fill_passed.pop_front();
                if (fill_out_data !== wanted) begin
                    fill_pass_errors++;
                    if (fill_pass_errors <= 5)
                        fail($sformatf("fill_out beat %0d: expected %036h, seen %036h",
                                       fill_passed_count, wanted, fill_out_data));
                end
            end
            fill_passed_count++;
        end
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

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic clk_reset_assert();
        @(posedge clk);
        #(clk_period_ns * 0.37);
        rst_n = 1'b0;
    endtask

    task automatic ring_reset_assert();
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.29);
        ring_rst_n = 1'b0;
    endtask

    // Both resets fall after time zero, so that they act on a random start state
    task automatic power_on_reset();
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(posedge clk);
        #(clk_period_ns * 0.61);
        rst_n = 1'b1;
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.53);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
    endtask

    // Bench state back to the start of the case, as the top's clk reset does
    task automatic restart_stream();
        vector_enable       = 1'b0;
        vector_next         = 0;
        vector_gap_left     = 0;
        vector_frame        = -1;
        pacing_reported     = -1;
        vector_passed_index = 0;
        west_next           = 0;
        merged_index        = 0;
        own_done_cycle      = cycle;
        quiet_block         = -1;
        last_beat_cycle     = 0;
        ready_low.delete();
        requests.delete();
        lookup_next         = 0;
        request_expect_next = 0;
        waiting_block       = -1;
        message.delete();
        message_open        = 1'b0;
        fill_queue.delete();
        fill_cycles.delete();
        fill_owner.delete();
        fill_passed.delete();
        clear_tables();
        east_pending.delete();
        east_expected.delete();
        east_seen           = 0;
        releases_seen       = 0;
        foreach (block_row[b]) begin
            block_vector_cycle[b]  = -1;
            block_phase1_cycle[b]  = -1;
            block_token_cycle[b]   = -1;
            block_first_cycle[b]   = -1;
            block_previous_done[b] = -1;
            block_done_cycle[b]    = -1;
            block_phase1_beat[b]   = -1;
            block_take[b]          = TAKE_NONE;
        end
    endtask

    // ========================================================================
    // Frame runs
    // ========================================================================

    function automatic int blocks_per_frame();
        return (settings.vh + 1) * (stripe + ((part == 3) ? 1 : 0));
    endfunction

    task automatic wait_output(input int count, input real limit_us);
        real deadline;

        deadline = $realtime + limit_us * 1000.0;
        while (merged_index < count && $realtime < deadline)
            @(posedge clk);
        checks++;
        if (merged_index < count)
            fail($sformatf("%0d of %0d pix_out beats after %0.0f us (%0d requests, %0d looked up, %0d released, %0d fill beats queued, %0d vectors sent)",
                           merged_index, count, limit_us, requests.size(), lookup_next, releases_seen,
                           fill_queue.size(), vector_next));
        if (merged_index < count)
            report_progress();
    endtask

    task automatic run_stream();
        vector_enable = 1'b1;
        wait_output(merged.size(), (merged.size() > 4000) ? 0.06 * merged.size() : 250.0);
        repeat (300) @(posedge clk);
    endtask

    task automatic final_checks();
        int open;
        int held;

        check(merged_index == merged.size(),
              $sformatf("%0d pix_out beats, %0d expected", merged_index, merged.size()));
        check(request_expect_next == expected_request_block.size(),
              $sformatf("%0d requests, %0d expected", request_expect_next, expected_request_block.size()));
        open = 0;
        foreach (requests[r])
            if (!requests[r].released)
                open++;
        check(open == 0, $sformatf("%0d requests never released", open));
        held = 0;
        for (int r = 0; r < 2; r++)
            for (int s = 0; s < SLOTS; s++)
                if (slot_count[r][s] != 0)
                    held++;
        check(held == 0, $sformatf("%0d slots still held", held));
        check(fill_queue.size() == 0, "fill beats left undelivered");
        check(fill_passed.size() == 0 && fill_pass_errors == 0,
              $sformatf("fill_out passed %0d beats, %0d left, %0d wrong",
                        fill_passed_count, fill_passed.size(), fill_pass_errors));
        check(last_of_chain || vector_passed_index == vector_passed.size(),
              $sformatf("vec_out passed %0d beats, %0d expected", vector_passed_index, vector_passed.size()));
        check(east_seen == east_expected.size() && east_pending.size() == 0,
              $sformatf("req_out passed %0d of %0d east beats", east_seen, east_expected.size()));
        check(west_next == west_beats.size(),
              $sformatf("pix_in took %0d of %0d west beats", west_next, west_beats.size()));
        $display("check requests: %0d requests, %0d releases, %0d tiles fetched, %0d cycles of lookups waiting for a free slot",
                 requests.size(), releases_seen, tiles_fetched, lookup_wait_cycles);

        // A phase-2 request that finds the table full waits for its own block's
        // phase-1 release (protocol scenario S1)
        if (table_full)
            check(lookup_wait_cycles > 0, "the table never ran full, so the wait for a release is untested");
        $display("check chains: %0d fill beats passed (%0d for another partition), %0d vector beats passed, %0d east beats passed",
                 fill_passed_count, foreign_beats, vector_passed_index, east_seen);
        $display("check pixels: %0d beats, %0d own blocks, %0d mismatches",
                 merged_index, block_row.size(), pixel_errors);
    endtask

    function automatic string trigger_name(input bit vector_later);
        return vector_later ? "vector" : "token";
    endfunction

    // Block b started on an idle partition with pix_out free from the trigger on
    function automatic bit started_idle(input int b, input longint trigger);
        if (block_previous_done[b] > trigger)
            return 1'b0;
        if (block_window_count[b] > 1 && block_vector_cycle[b] - block_phase1_cycle[b] < IDLE_CYCLES)
            return 1'b0;
        if (b > 0 && block_done_cycle[b - 1] >= 0 && block_vector_cycle[b] - block_done_cycle[b - 1] < IDLE_CYCLES)
            return 1'b0;
        foreach (fill_cycles[k])
            if (fill_cycles[k] > trigger && fill_cycles[k] <= block_first_cycle[b] && fill_owner[k] != b)
                return 1'b0;
        foreach (ready_low[k])
            if (ready_low[k] >= trigger && ready_low[k] <= block_first_cycle[b])
                return 1'b0;
        return 1'b1;
    endfunction

    // Figure name of the latency report, with the name of a chained case
    string latency_figure = "block_latency";

    // Latency of blocks that started on an idle partition with pix_out free
    task automatic report_latency();
        int worst;
        int counted;

        worst   = -1;
        counted = 0;
        foreach (block_row[b]) begin
            longint trigger;
            longint latency;

            if (block_first_cycle[b] < 0 || block_vector_cycle[b] < 0 || block_token_cycle[b] < 0)
                continue;
            trigger = (block_vector_cycle[b] > block_token_cycle[b]) ? block_vector_cycle[b]
                                                                     : block_token_cycle[b];
            if (!started_idle(b, trigger))
                continue;
            latency = block_first_cycle[b] - trigger;
            counted++;
            if (latency > LATENCY_LIMIT || test_name == "latency" || test_name == "resident")
                $display("block (%0d,%0d) frame %0d: latency %0d cycles from the %s",
                         block_row[b], block_column[b], block_frame[b], latency,
                         trigger_name(block_vector_cycle[b] > block_token_cycle[b]));
            if (int'(latency) > worst)
                worst = int'(latency);
        end
        check(counted > 0, "no block started on an idle partition, so latency is unmeasured");
        check(worst <= LATENCY_LIMIT, $sformatf("first beat %0d cycles after the later of vector and token, limit %0d",
                                                worst, LATENCY_LIMIT));
        report_takes();
        $display("check block latency: %0d blocks measured, largest %0d cycles, limit %0d",
                 counted, worst, LATENCY_LIMIT);
        $display("FIGURE %s %0d", latency_figure, worst);
    endtask

    // Every taken token reaches the partition ahead of its vector. A corner
    // block other than (0, 0) that started idle with its window 4 resident is
    // taken, and its first beat leaves within the limit from the vector.
    task automatic report_takes();
        int corners;
        int corner_worst;

        corners      = 0;
        corner_worst = -1;
        foreach (block_row[b]) begin
            longint latency;

            if (block_take[b] == TAKE_SENT) begin
                checks++;
                if (block_vector_cycle[b] >= 0 && block_token_cycle[b] >= block_vector_cycle[b])
                    fail($sformatf("block (%0d,%0d): taken token at cycle %0d, not ahead of the vector at %0d",
                                   block_row[b], block_column[b], block_token_cycle[b], block_vector_cycle[b]));
            end
            if (block_window_count[b] != 1 || (block_row[b] == 0 && block_column[b] == 0) ||
                block_take[b] != TAKE_SENT || block_first_cycle[b] < 0 || block_vector_cycle[b] < 0 ||
                !started_idle(b, block_vector_cycle[b]))
                continue;
            latency = block_first_cycle[b] - block_vector_cycle[b];
            corners++;
            checks++;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("corner block (%0d,%0d) taken: first beat %0d cycles after its vector, limit %0d",
                               block_row[b], block_column[b], latency, LATENCY_LIMIT));
            if (int'(latency) > corner_worst)
                corner_worst = int'(latency);
        end
        $display("check takes: %0d taken, %0d missed, %0d corner blocks taken and measured, largest %0d cycles",
                 takes, take_misses, corners, corner_worst);
    endtask

    // A block whose window 4 lies outside every phase-1 window's tile area
    // still sends a phase-2 request when all its tiles are in the table.
    // Nothing is fetched for it, so its latency counts from its last vector.
    task automatic report_resident_latency();
        int worst;
        int counted;

        worst   = -1;
        counted = 0;
        foreach (block_row[b]) begin
            int     phase2;
            longint latency;

            phase2 = -1;
            foreach (requests[r])
                if (requests[r].block == b && requests[r].phase == 2)
                    phase2 = r;
            if (phase2 < 0 || requests[phase2].tiles != 0 || block_window_count[b] < 2 ||
                block_first_cycle[b] < 0 || block_vector_cycle[b] < 0 || block_token_cycle[b] < 0)
                continue;
            if (!started_idle(b, block_vector_cycle[b]))
                continue;
            latency = block_first_cycle[b] - block_vector_cycle[b];
            counted++;
            $display("block (%0d,%0d) frame %0d: window 4 resident, phase-2 token %0d cycles and first beat %0d cycles after the vector",
                     block_row[b], block_column[b], block_frame[b],
                     block_token_cycle[b] - block_vector_cycle[b], latency);
            checks++;
            if (latency > LATENCY_LIMIT)
                fail($sformatf("block (%0d,%0d): first beat %0d cycles after its last vector with window 4's tiles resident, limit %0d",
                               block_row[b], block_column[b], latency, LATENCY_LIMIT));
            if (int'(latency) > worst)
                worst = int'(latency);
        end
        check(counted > 0, "no block with window 4 resident outside the phase-1 areas started on an idle partition");
        $display("FIGURE block_latency_resident %0d", worst);
    endtask

    // Steady state: the blocks of output rows 1 to VH-1. Row 0 fills the
    // tables and row VH has two windows a block, so both are left out.
    // The block-rate sweep reads rows 2 to VH-1 instead, which the top bench
    // and the plan count.
    task automatic report_block_cycles();
        int     first;
        int     finish;
        int     count;
        int     steady_first;
        int     steady_count;
        longint longest;
        int     longest_block;

        first        = -1;
        finish       = -1;
        count        = 0;
        steady_first = -1;
        steady_count = 0;
        for (int b = 0; b < blocks_per_frame(); b++) begin
            if (block_row[b] == settings.vh && finish < 0)
                finish = b;
            if (block_row[b] >= 1 && block_row[b] < settings.vh) begin
                if (first < 0)
                    first = b;
                count++;
            end
            if (block_row[b] >= STEADY_ROW && block_row[b] < settings.vh) begin
                if (steady_first < 0)
                    steady_first = b;
                steady_count++;
            end
        end
        if (first < 0 || finish < 0 || count == 0 ||
            block_first_cycle[first] < 0 || block_first_cycle[finish] < 0) begin
            fail("block cycles unmeasured");
            return;
        end
        longest       = 0;
        longest_block = first;
        for (int b = first + 1; b <= finish; b++) begin
            if (block_first_cycle[b] - block_first_cycle[b - 1] > longest) begin
                longest       = block_first_cycle[b] - block_first_cycle[b - 1];
                longest_block = b;
            end
        end
        $display("check block cycles: %0d blocks of rows 1 to %0d, longest gap %0d cycles, ahead of block (%0d,%0d) with %0d windows",
                 count, settings.vh - 1, longest, block_row[longest_block], block_column[longest_block],
                 block_window_count[longest_block]);
        $display("FIGURE block_cycles %0d",
                 int'((block_first_cycle[finish] - block_first_cycle[first] + count - 1) / count));

        // Rows 2 to VH-1
        if (steady_count > 0 && block_first_cycle[steady_first] >= 0) begin
            longint cycles;

            cycles = block_first_cycle[finish] - block_first_cycle[steady_first];
            $display("steady block cycles: %0d blocks of rows %0d to %0d from block (%0d,%0d), %0d cycles, %0.1f cycles a block, %0d rounded up",
                     steady_count, STEADY_ROW, settings.vh - 1, block_row[steady_first],
                     block_column[steady_first], cycles, real'(cycles) / steady_count,
                     int'((cycles + steady_count - 1) / steady_count));
        end
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // East messages cross a partition that has no frame. Its output register
    // takes the first of them with req_out_ready low, because a valid never
    // waits for its ready.
    task automatic pass_east_idle();
        int waited;

        request_hold = 1'b1;
        east_idle    = 1'b1;
        make_east_messages(3);
        repeat (40) @(posedge clk);
        check(req_out_valid === 1'b1 && req_out_data === east_expected[east_seen],
              "req_out shows no east beat while req_out_ready is low");

        request_hold = 1'b0;
        waited       = 0;
        while (east_seen < east_expected.size() && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        check(east_seen == east_expected.size(),
              $sformatf("a partition with no frame passed %0d of %0d east beats", east_seen,
                        east_expected.size()));
        east_idle = 1'b0;
        $display("check idle request chain: %0d east beats passed ahead of the frame", east_seen);
    endtask

    task automatic test_frames();
        string next_case;

        if (!last_of_chain) begin
            pass_east_idle();
            make_east_messages(stress ? 120 : 30);
        end
        if (tail_hold) begin
            if (last_of_chain || !$value$plusargs("then=%s", next_case))
                fail("+tail_hold needs +then and an east partition");
            else
                run_tail(next_case);
            return;
        end
        run_stream();
        final_checks();
        expect_register(part + 1, PART_BLOCKS, 32'(blocks_per_frame()), "BLOCKS after the case");
        expect_register(part + 1, PART_STATUS, 32'd0, "STATUS after the case");
        if ($value$plusargs("then=%s", next_case)) begin
            report_latency();
            run_next_case(next_case);
        end
    endtask

    // Another case on the idle partition, with no reset between. Its frame
    // header brings the new geometry.
    task automatic run_next_case(input string name);
        restart_stream();
        clear_case();
        read_case(name);
        tiles_fetched      = 0;
        lookup_wait_cycles = 0;
        takes              = 0;
        take_misses        = 0;
        foreign_beats      = 0;
        fill_passed_count  = 0;
        latency_figure = {"block_latency_", name};
        $display("run: case %s follows, VW %0d, VH %0d, %0d frame(s)",
                 name, settings.vw, settings.vh, settings.frames);
        if (!last_of_chain)
            make_east_messages(stress ? 120 : 30);
        run_stream();
        final_checks();
        expect_register(part + 1, PART_BLOCKS, 32'(blocks_per_frame()), {"BLOCKS after case ", name});
        expect_register(part + 1, PART_STATUS, 32'd0, {"STATUS after case ", name});
    endtask

    // The next case follows at once behind the tail hold, while a release of
    // the frame still waits on req_out. Its vectors come as fast as vec_in
    // takes them, so only its last block is paced. Requests, slots and east
    // beats of the first case stay open and are checked at the end.
    task automatic run_tail(input string name);
        int open;
        int blocks;

        foreach (block_row[b])
            if (block_window_count[b] > 1)
                tail_block = b;
        vector_enable = 1'b1;
        wait_output(merged.size(), 250.0);
        open = 0;
        foreach (requests[r])
            if (!requests[r].released)
                open++;
        check(tail_block < 0, "the tail hold never started");
        check(request_hold && open > 0, "no release waits in the tail hold as the last pixel beat leaves");
        check(request_expect_next == expected_request_block.size(),
              $sformatf("%0d requests, %0d expected", request_expect_next, expected_request_block.size()));
        check(vector_passed_index == vector_passed.size(),
              $sformatf("vec_out passed %0d beats, %0d expected", vector_passed_index, vector_passed.size()));
        check(west_next == west_beats.size(),
              $sformatf("pix_in took %0d of %0d west beats", west_next, west_beats.size()));
        check(fill_queue.size() == 0, "fill beats left undelivered");
        $display("check tail hold: %0d releases wait behind an east beat at the last pixel beat", open);
        blocks = blocks_per_frame();
        repeat (100) @(posedge clk);
        expect_register(part + 1, PART_BLOCKS, 32'(blocks), "BLOCKS at the end of the tail hold");
        expect_register(part + 1, PART_STATUS, 32'd0, "STATUS at the end of the tail hold");
        report_latency();

        // Streams restart on the new case, the request chain carries on
        vector_next         = 0;
        vector_gap_left     = 0;
        vector_frame        = -1;
        pacing_reported     = -1;
        vector_passed_index = 0;
        west_next           = 0;
        merged_index        = 0;
        own_done_cycle      = cycle;
        quiet_block         = -1;
        last_beat_cycle     = 0;
        request_expect_next = 0;
        waiting_block       = -1;
        ready_low.delete();
        fill_cycles.delete();
        fill_owner.delete();
        for (int r = 0; r < 2; r++)
            for (int s = 0; s < SLOTS; s++)
                slot_valid[r][s] = 1'b0;
        clear_case();
        pace_mode = "last";
        read_case(name);
        tiles_fetched      = 0;
        lookup_wait_cycles = 0;
        takes              = 0;
        take_misses        = 0;
        foreign_beats      = 0;
        fill_passed_count  = 0;
        latency_figure     = {"block_latency_", name};
        $display("run: case %s follows the tail hold, VW %0d, VH %0d, %0d frame(s)",
                 name, settings.vw, settings.vh, settings.frames);
        make_east_messages(stress ? 120 : 30);
        run_stream();
        final_checks();
        expect_register(part + 1, PART_BLOCKS, 32'(blocks_per_frame()), {"BLOCKS after case ", name});
        expect_register(part + 1, PART_STATUS, 32'd0, {"STATUS after case ", name});
    endtask

    task automatic test_registers();
        logic [31:0] scratch;

        expect_register(part + 1, PART_ID, 32'(part), "PART_ID");
        expect_register(part + 1, PART_BLOCKS, 32'd0, "BLOCKS default");
        expect_register(part + 1, PART_STATUS, 32'd0, "STATUS default");
        expect_register(part + 1, PART_SCRATCH, 32'd0, "SCRATCH default");
        expect_register(part + 1, 8'h10, 32'd0, "unused address 0x10");
        expect_register(part + 1, 8'hFF, 32'd0, "unused address 0xFF");
        expect_register(0, PART_ID, 32'hA5C3_5A3C, "read of the top node passes unchanged");
        expect_register(7, PART_ID, 32'hA5C3_5A3C, "read of node 7 passes unchanged");
        expect_register(((part + 1) % 4) + 1, PART_ID, 32'hA5C3_5A3C,
                        "read of another partition passes unchanged");

        u_ring.write_register(part + 1, PART_SCRATCH, 32'hC0DE_0000 + 32'(part));
        expect_register(part + 1, PART_SCRATCH, 32'hC0DE_0000 + 32'(part), "SCRATCH");
        u_ring.write_register(((part + 1) % 4) + 1, PART_SCRATCH, 32'h1111_1111);
        u_ring.write_register(0, PART_SCRATCH, 32'h2222_2222);
        expect_register(part + 1, PART_SCRATCH, 32'hC0DE_0000 + 32'(part), "SCRATCH after writes to other nodes");
        u_ring.write_register(7, PART_SCRATCH, 32'h7777_0007);
        expect_register(part + 1, PART_SCRATCH, 32'h7777_0007, "SCRATCH after a write to all");
        u_ring.write_register(part + 1, PART_ID, 32'hFFFF_FFFF);
        u_ring.write_register(part + 1, PART_BLOCKS, 32'hFFFF_FFFF);
        u_ring.write_register(part + 1, PART_STATUS, 32'hFFFF_FFFF);
        u_ring.write_register(part + 1, 8'h10, 32'hFFFF_FFFF);
        expect_register(part + 1, PART_ID, 32'(part), "PART_ID after a write");
        expect_register(part + 1, PART_BLOCKS, 32'd0, "BLOCKS after a write");
        expect_register(part + 1, PART_STATUS, 32'd0, "STATUS after a write");
        expect_register(part + 1, 8'h10, 32'd0, "unused address after a write");
        expect_register(part + 1, PART_SCRATCH, 32'h7777_0007, "SCRATCH after writes elsewhere");
        $display("check registers at rest: %0d errors so far", errors);

        // Frame open
        vector_enable = 1'b1;
        wait_output(merged.size() / 2, 200.0);
        expect_register(part + 1, PART_STATUS, 32'd1, "STATUS in a frame");
        u_ring.read_register(part + 1, PART_BLOCKS, scratch);
        check(scratch > 0 && scratch < 32'(blocks_per_frame()),
              $sformatf("BLOCKS in the middle of a frame: %0d of %0d", scratch, blocks_per_frame()));
        run_stream();
        final_checks();
        expect_register(part + 1, PART_BLOCKS, 32'(blocks_per_frame()), "BLOCKS after the frame");
        expect_register(part + 1, PART_STATUS, 32'd0, "STATUS after the frame");
    endtask

    task automatic test_clk_reset();
        u_ring.write_register(part + 1, PART_SCRATCH, 32'h0000_ABCD);
        vector_enable = 1'b1;
        wait_output(merged.size() / 2, 200.0);

        // East beats held in the partition's input buffer are lost with the reset
        if (!last_of_chain) begin
            request_hold = 1'b1;
            make_east_messages(4);
            for (int k = 0; k < 200 && !(req_in_valid && !req_in_ready); k++)
                @(posedge clk);
            check(req_in_valid && !req_in_ready, "req_in_ready never fell with req_out held");
        end

        clk_reset_assert();
        request_hold = 1'b0;
        restart_stream();
        expect_register(part + 1, PART_BLOCKS, 32'd0, "BLOCKS in clk reset");
        expect_register(part + 1, PART_STATUS, 32'd0, "STATUS in clk reset");
        expect_register(part + 1, PART_SCRATCH, 32'h0000_ABCD, "SCRATCH in clk reset");
        expect_register(part + 1, PART_ID, 32'(part), "PART_ID in clk reset");

        // The frame header, an east request and a fill beat for another partition
        // are offered for the first cycle after the reset
        if (!last_of_chain)
            make_east_messages(10);
        vector_enable = 1'b1;
        @(posedge clk);
        #(clk_period_ns * 0.61);
        rst_n = 1'b1;
        run_stream();
        final_checks();
        expect_register(part + 1, PART_SCRATCH, 32'h0000_ABCD, "SCRATCH after clk reset");
        expect_register(part + 1, PART_BLOCKS, 32'(blocks_per_frame()), "BLOCKS after the frame");
        $display("check clk reset: frame rerun with %0d mismatches", pixel_errors);
        test_scan_mode_reset();
    endtask

    // In scan mode a clk reset pulse between two clock edges must still empty
    // the request chain's buffers
    task automatic test_reset_pulse();
        real width_ns;

        request_hold  = 1'b1;
        east_idle     = 1'b1;
        vector_enable = 1'b0;
        make_east_messages(3);
        for (int k = 0; k < 200 && !(req_in_valid && !req_in_ready); k++)
            @(posedge clk);
        check(req_in_valid && !req_in_ready, "req_in_ready never fell with req_out held");

        scan_mode = 1'b1;
        width_ns  = clk_period_ns * 0.25;
        @(posedge clk);
        #(clk_period_ns * 0.1);
        rst_n = 1'b0;
        #(width_ns);
        rst_n = 1'b1;
        east_idle    = 1'b0;
        request_hold = 1'b0;
        east_pending.delete();
        east_expected.delete();
        east_seen    = 0;
        message.delete();
        message_open = 1'b0;

        // Any beat now is reported by the request chain monitor
        repeat (100) @(posedge clk);
        check(east_seen == 0, "req_out passed a beat held from before the reset pulse");
        $display("check reset pulse: request chain empty after a %0.2f ns pulse in scan mode", width_ns);
    endtask

    // With scan_mode high both resets bypass their synchronizers
    task automatic test_scan_mode_reset();
        if (!last_of_chain)
            test_reset_pulse();
        scan_mode = 1'b1;
        vector_enable = 1'b0;
        @(posedge clk);
        #(clk_period_ns * 0.37);
        rst_n = 1'b0;
        ring_reset_assert();
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.53);
        ring_rst_n = 1'b1;
        @(posedge clk);
        #(clk_period_ns * 0.61);
        rst_n = 1'b1;
        @(posedge clk);
        #(clk_period_ns * 0.1);
        check(vec_in_ready === 1'b1, "vec_in_ready low one edge after a reset in scan mode");
        expect_register(part + 1, PART_SCRATCH, 32'd0, "SCRATCH after a ring reset in scan mode");
        expect_register(part + 1, PART_ID, 32'(part), "PART_ID after resets in scan mode");
        expect_register(part + 1, PART_BLOCKS, 32'd0, "BLOCKS after a clk reset in scan mode");
        scan_mode = 1'b0;
        $display("check scan mode: both resets act at their pins");
    endtask

    function automatic string packet_outcome(input logic [31:0] scratch);
        return (scratch == 32'd0) ? "dropped" : "taken";
    endfunction

    task automatic test_ring_reset();
        logic [31:0] scratch;

        u_ring.write_register(part + 1, PART_SCRATCH, 32'h0000_1234);
        vector_enable = 1'b1;
        wait_output(merged.size() / 3, 200.0);

        ring_reset_assert();
        u_ring.send_packet(1'b0, part + 1, PART_SCRATCH, 32'h0BAD_0BAD);
        repeat (3) @(posedge ring_clk);

        // A packet in the first ring cycle after the reset is either taken whole or dropped
        @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.53);
        ring_rst_n = 1'b1;
        u_ring.send_packet(1'b0, part + 1, PART_SCRATCH, 32'h5A5A_0001, 1'b1);
        u_ring.drain(10);
        u_ring.read_register(part + 1, PART_SCRATCH, scratch);
        check(scratch == 32'd0 || scratch == 32'h5A5A_0001,
              $sformatf("SCRATCH after a write at ring reset release: 0x%08h", scratch));
        expect_register(part + 1, PART_ID, 32'(part), "PART_ID after ring reset");
        $display("check ring reset: SCRATCH at default, first packet %s", packet_outcome(scratch));

        // A packet that starts in the first ring cycle after the synchronizer
        // has released is taken
        ring_reset_assert();
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD_NS * 0.24);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1.0;
        u_ring.send_packet(1'b0, part + 1, PART_SCRATCH, 32'h5A5A_0002, 1'b1);
        u_ring.drain(10);
        expect_register(part + 1, PART_SCRATCH, 32'h5A5A_0002,
                        "SCRATCH after a write in the first cycle out of ring reset");

        run_stream();
        final_checks();
        expect_register(part + 1, PART_BLOCKS, 32'(blocks_per_frame()), "BLOCKS after the frame");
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
        if (!$value$plusargs("part=%d", part))
            part = 3;
        if (!$value$plusargs("pace=%s", pace_mode))
            pace_mode = (test_name == "latency" || test_name == "resident") ? "all" : "first";
        part_id       = 2'(part);
        last_of_chain = (part >= 2);
        stress        = $test$plusargs("stress");
        table_full    = $test$plusargs("full");
        hold_last     = $test$plusargs("hold_last");
        tail_hold     = $test$plusargs("tail_hold");

        read_case(case_name);
        fill_gap = stress ? 1 : 0;
        if (!$value$plusargs("foreign=%d", foreign_rate))
            foreign_rate = 8;
        $display("run: case %s, test %s, partition %0d, VW %0d, VH %0d, %0d frame(s), clk %0.3f ns, pacing %s",
                 case_name, test_name, part, settings.vw, settings.vh, settings.frames,
                 clk_period_ns, pace_mode);

        // Every ring node delays the stream by one ring cycle
        u_ring.expected_delay = 1;
        power_on_reset();
        case (test_name)
            "workload":   begin
                              test_frames();
                              report_block_cycles();
                          end
            "frames",
            "latency",
            "resident":   test_frames();
            "registers":  test_registers();
            "clk_reset":  test_clk_reset();
            "ring_reset": test_ring_reset();
            default:      fail({"unknown test ", test_name});
        endcase
        report_latency();
        if (test_name == "resident")
            report_resident_latency();
        finish_run();
    end

    function automatic void report_progress();
        $display("progress: %0d of %0d vectors sent, %0d of %0d pix_out beats, %0d of %0d west beats taken",
                 vector_next, vector_beats.size(), merged_index, merged.size(), west_next, west_beats.size());
        $display("progress: %0d of %0d requests, %0d looked up, %0d releases, %0d fill items queued, quiet block %0d",
                 request_expect_next, expected_request_block.size(), lookup_next, releases_seen,
                 fill_queue.size(), quiet_block);
        if (fill_queue.size() != 0)
            $display("progress: next fill item for block (%0d,%0d) phase %0d, not before cycle %0d, now %0d",
                     block_row[requests[fill_queue[0].request].block],
                     block_column[requests[fill_queue[0].request].block],
                     requests[fill_queue[0].request].phase, fill_queue[0].not_before, cycle);
        if (vector_next < vector_beats.size())
            $display("progress: next vector (%0d,%0d) header %0d, triggers block %0d",
                     vector_beats[vector_next][71:64], vector_beats[vector_next][79:72],
                     vector_beats[vector_next][80], vector_trigger[vector_next]);
    endfunction

    task automatic finish_run();
        int total;

        total = errors + u_ring.errors;
        $display("summary: %0d checks, %0d pixel mismatches, %0d ring errors",
                 checks, pixel_errors, u_ring.errors);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", total);
        $finish;
    endtask

    // Watchdog
    initial begin
        real limit_us;

        if (!$value$plusargs("watchdog_us=%f", limit_us))
            limit_us = 300.0;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
        report_progress();
        finish_run();
    end

endmodule
