// ============================================================================
// obmc_fetch.v : request queues, tile tables, AXI read addresses
// ============================================================================

module obmc_fetch (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         frame_start,
    input  wire [7:0]   frame_width,
    input  wire [7:0]   frame_height,
    input  wire [7:0]   frame_stride,
    input  wire [25:0]  ref0_luma_base,
    input  wire [25:0]  ref0_chroma_base,
    input  wire [25:0]  ref1_luma_base,
    input  wire [25:0]  ref1_chroma_base,

    input  wire         south_req_valid,
    output reg          south_req_ready,
    input  wire [87:0]  south_req_data,
    input  wire         north_req_valid,
    output reg          north_req_ready,
    input  wire [87:0]  north_req_data,

    output reg          axi_arvalid,
    input  wire         axi_arready,
    output reg  [3:0]   axi_arid,
    output reg  [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,

    output wire         issue_valid,
    output wire [3:0]   issue_id,
    output wire [1:0]   issue_part,
    output wire         issue_ref,
    output wire [5:0]   issue_slot,
    output wire         issue_tracker,
    input  wire [15:0]  id_busy,

    input  wire         burst_done,
    input  wire [1:0]   burst_done_part,
    input  wire         burst_done_tracker,

    output wire [3:0]   token_ready,
    output wire [767:0] token_words,
    output wire [31:0]  token_meta,
    output wire [3:0]   token_intake,
    input  wire [3:0]   token_pop,
    input  wire [3:0]   token_done,
    input  wire         taken_sent,

    input  wire         intake_valid,
    input  wire [80:0]  intake_data,
    output wire         intake_hold
);

    assign axi_arlen = 8'd3;

    // ------------------------------------------------------------------------
    // Request beats
    // ------------------------------------------------------------------------
    // Beat fields: 63:0 vectors or release mask, 71:64 row, 79:72 column,
    // 81:80 partition, 83:82 kind, 84 last, 85 release reference,
    // 87:86 window index.
    localparam [1:0] KIND_RELEASE = 2'd2;
    localparam [1:0] KIND_NOTICE  = 2'd3;

    // intake lookup of window 4
    reg         probe_active;
    reg  [1:0]  probe_part;
    reg  [1:0]  probe_inject;
    reg  [87:0] probe_beat;
    wire [3:0]  probe_match;
    wire [3:0]  probe_abort;
    wire        probe_start = |probe_match;
    wire [1:0]  probe_chain = {probe_match[3] | probe_match[1], probe_match[2] | probe_match[0]};

    reg  [1:0]  beat_valid;
    reg  [87:0] beat_south;
    reg  [87:0] beat_north;

    wire [1:0]  req_take = {north_req_valid & north_req_ready,
                            south_req_valid & south_req_ready};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            south_req_ready <= 1'b0;
            north_req_ready <= 1'b0;
            beat_valid      <= 2'd0;
        end else begin
            south_req_ready <= ~probe_chain[0];
            north_req_ready <= ~probe_chain[1];
            beat_valid      <= req_take | probe_inject;
        end
    end

    wire beat_south_clk;
    wire beat_north_clk;

    obmc_clock_gate u_gate_beat_south (
        .clk         (clk),
        .enable      (req_take[0] | probe_inject[0]),
        .test_enable (scan_en),
        .gated_clk   (beat_south_clk)
    );

    obmc_clock_gate u_gate_beat_north (
        .clk         (clk),
        .enable      (req_take[1] | probe_inject[1]),
        .test_enable (scan_en),
        .gated_clk   (beat_north_clk)
    );

    always @(posedge beat_south_clk) begin
        beat_south <= probe_inject[0] ? probe_beat : south_req_data;
    end

    always @(posedge beat_north_clk) begin
        beat_north <= probe_inject[1] ? probe_beat : north_req_data;
    end

    // ------------------------------------------------------------------------
    // Intake lookup
    // ------------------------------------------------------------------------
    // A vector held at the intake for the block that its partition waits for
    // has window 4 looked up as a phase-2 request of that partition, on the
    // chain's own area pipeline. The chain's ready is low for the cycle in
    // which the request is put in its beat register.
    wire [1:0] part_of_match = {probe_match[3] | probe_match[2], probe_match[3] | probe_match[1]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_active <= 1'b0;
            probe_part   <= 2'd0;
            probe_inject <= 2'd0;
        end else begin
            probe_inject <= probe_chain;
            if (probe_start) begin
                probe_active <= 1'b1;
                probe_part   <= part_of_match;
            end else if (taken_sent | (|probe_abort) | frame_start) begin
                probe_active <= 1'b0;
            end
        end
    end

    wire probe_beat_clk;

    obmc_clock_gate u_gate_probe_beat (
        .clk         (clk),
        .enable      (probe_start),
        .test_enable (scan_en),
        .gated_clk   (probe_beat_clk)
    );

    always @(posedge probe_beat_clk) begin
        probe_beat <= {2'd0, 1'b0, 1'b1, 2'd1, part_of_match, intake_data[79:64], intake_data[63:0]};
    end

    assign intake_hold = probe_start | probe_active;

    // ------------------------------------------------------------------------
    // Window areas, one pipeline per chain and reference
    // ------------------------------------------------------------------------
    // last sample column and row of the planes
    wire [7:0]  width_less   = frame_width - 8'd1;
    wire [7:0]  height_less  = frame_height - 8'd1;
    wire [10:0] width_limit  = {width_less, 3'b111};
    wire [10:0] height_limit = {height_less, 3'b111};

    wire [175:0] beat_pair   = {beat_north, beat_south};

    wire [1:0]  chain_out_valid;
    wire [3:0]  chain_out_part;
    wire [7:0]  chain_out_meta;
    wire [115:0] chain_out_area;
    wire [1:0]   chain_busy;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_chain
            wire [87:0] beat   = beat_pair[c * 88 +: 88];
            wire        window = beat_valid[c] & ~beat[83];

            // window 4 travels as number 3
            wire [1:0]  window_index = beat[82] ? 2'd3 : beat[87:86];

            // part, index, phase, last
            reg  [3:0]  stage_valid;
            reg  [5:0]  meta1;
            reg  [5:0]  meta2;
            reg  [5:0]  meta3;
            reg  [5:0]  meta4;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stage_valid <= 4'd0;
                    meta1       <= 6'd0;
                    meta2       <= 6'd0;
                    meta3       <= 6'd0;
                    meta4       <= 6'd0;
                end else begin
                    stage_valid <= {stage_valid[2:0], window};
                    meta1       <= {beat[81:80], window_index, beat[82], beat[84]};
                    meta2       <= meta1;
                    meta3       <= meta2;
                    meta4       <= meta3;
                end
            end

            obmc_fetch_area u_area_ref0 (
                .clk          (clk),
                .scan_en      (scan_en),
                .stage_load   ({stage_valid[2:0], window}),
                .vector_x     (beat[15:0]),
                .vector_y     (beat[31:16]),
                .block_row    (beat[71:64]),
                .block_column (beat[79:72]),
                .width_limit  (width_limit),
                .height_limit (height_limit),
                .area         (chain_out_area[c * 58 +: 29])
            );

            obmc_fetch_area u_area_ref1 (
                .clk          (clk),
                .scan_en      (scan_en),
                .stage_load   ({stage_valid[2:0], window}),
                .vector_x     (beat[47:32]),
                .vector_y     (beat[63:48]),
                .block_row    (beat[71:64]),
                .block_column (beat[79:72]),
                .width_limit  (width_limit),
                .height_limit (height_limit),
                .area         (chain_out_area[c * 58 + 29 +: 29])
            );

            assign chain_out_valid[c]         = stage_valid[3];
            assign chain_busy[c]              = window | (|stage_valid);
            assign chain_out_part[c * 2 +: 2] = meta4[5:4];
            assign chain_out_meta[c * 4 +: 4] = {meta4[0], meta4[1], meta4[3:2]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Per partition: queue, trackers, tables, burst queue
    // ------------------------------------------------------------------------
    wire [3:0]   fifo_valid;
    wire [7:0]   fifo_head_ref;
    wire [3:0]   fifo_pop;
    wire [103:0] fifo_head;

    wire [3:0]   outstanding_room;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_part
            localparam CHAIN = p % 2;

            wire        push      = chain_out_valid[CHAIN] &
                                    (chain_out_part[CHAIN * 2 +: 2] == p);
            wire [3:0]  push_meta = chain_out_meta[CHAIN * 4 +: 4];
            wire [57:0] push_area = chain_out_area[CHAIN * 58 +: 58];

            // ----------------------------------------------------------------
            // Trackers, one per request awaiting its token
            // ----------------------------------------------------------------
            reg  [1:0] tracker_valid;
            reg  [1:0] tracker_done;
            reg  [6:0] tracker_bursts0;
            reg  [6:0] tracker_bursts1;
            reg        tracker_tail;
            reg        tracker_head;

            wire        burst_push;
            wire        burst_ref;
            wire [5:0]  burst_slot;
            wire [17:0] burst_key;
            wire        burst_tracker;
            wire        done;
            wire        done_tracker;
            wire        returned = burst_done & (burst_done_part == p);

            reg  [2:0] queue_count;

            // the lookup of the intake
            wire       probe_here = probe_active & (probe_part == p);
            wire       table_idle;
            wire [1:0] tracker_free;
            wire       probe_miss;
            reg        probe_missed;
            wire       probe_failed = done & probe_here & (probe_missed | probe_miss);
            reg        drop_valid;
            reg        drop_tracker;

            assign probe_abort[p] = probe_failed;
            assign token_intake[p] = probe_here;

            wire       add0 = burst_push & ~burst_tracker;
            wire       add1 = burst_push & burst_tracker;
            wire       sub0 = returned & ~burst_done_tracker;
            wire       sub1 = returned & burst_done_tracker;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tracker_valid   <= 2'd0;
                    tracker_done    <= 2'd0;
                    tracker_bursts0 <= 7'd0;
                    tracker_bursts1 <= 7'd0;
                    tracker_tail    <= 1'b0;
                    tracker_head    <= 1'b0;
                end else begin
                    if (push) begin
                        tracker_valid[tracker_tail] <= 1'b1;
                        if (push_meta[3]) begin
                            tracker_tail <= ~tracker_tail;
                        end
                    end
                    if (probe_failed) begin
                        tracker_valid[done_tracker] <= 1'b0;
                        tracker_tail                <= done_tracker;
                    end else if (done) begin
                        tracker_done[done_tracker] <= 1'b1;
                    end
                    if (token_done[p]) begin
                        tracker_valid[tracker_head] <= 1'b0;
                        tracker_done[tracker_head]  <= 1'b0;
                        tracker_head                <= ~tracker_head;
                    end
                    tracker_bursts0 <= tracker_bursts0 + {6'd0, add0} - {6'd0, sub0};
                    tracker_bursts1 <= tracker_bursts1 + {6'd0, add1} - {6'd0, sub1};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    probe_missed <= 1'b0;
                    drop_valid   <= 1'b0;
                    drop_tracker <= 1'b0;
                end else begin
                    probe_missed <= probe_here & ~done & (probe_missed | probe_miss);
                    drop_valid   <= probe_failed;
                    drop_tracker <= done_tracker;
                end
            end

            // Block that the partition waits for: the last phase-1 window or
            // a corner's notice names it, a phase-2 window ends the wait
            wire [87:0] chain_beat = beat_pair[CHAIN * 88 +: 88];
            wire        own_beat   = beat_valid[CHAIN] & (chain_beat[81:80] == p);
            wire        wait_set   = own_beat & chain_beat[84] &
                                     ((chain_beat[83:82] == 2'd0) | (chain_beat[83:82] == KIND_NOTICE));
            wire        wait_clear = (own_beat & (chain_beat[83:82] == 2'd1)) | frame_start;

            reg        waiting;
            reg [15:0] waiting_block;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    waiting       <= 1'b0;
                    waiting_block <= 16'd0;
                end else if (wait_clear) begin
                    waiting <= 1'b0;
                end else if (wait_set) begin
                    waiting       <= 1'b1;
                    waiting_block <= chain_beat[79:64];
                end
            end

            // The lookup needs every token of the partition sent, the next
            // tracker's slots released and the lookup pipeline idle
            wire next_free = tracker_tail ? tracker_free[1] : tracker_free[0];

            assign probe_match[p] = intake_valid & ~intake_data[80] & waiting &
                                    (intake_data[79:64] == waiting_block) &
                                    ~probe_active & (probe_inject == 2'd0) &
                                    (tracker_valid == 2'd0) & next_free & table_idle &
                                    ~chain_busy[CHAIN] & (queue_count == 3'd0);

            wire [6:0] head_bursts = tracker_head ? tracker_bursts1 : tracker_bursts0;

            // the slot lists are read back as soon as the lookups are done
            wire       token_pending = tracker_valid[tracker_head] &
                                       tracker_done[tracker_head];
            wire       token_built;

            assign token_ready[p] = token_pending & token_built &
                                    (head_bursts == 7'd0);

            // ----------------------------------------------------------------
            // Window queue
            // ----------------------------------------------------------------
            // A window stays until its token has left, because the token
            // rebuilds the slot lists from the window areas. A partition has
            // at most two requests without a token, so six windows.
            reg  [2:0] queue_write;
            reg  [2:0] queue_read;
            reg  [2:0] queue_lookup;
            reg  [2:0] queue_token;
            wire [377:0] queue_flat;

            wire take;

            genvar e;
            for (e = 0; e < 6; e = e + 1) begin : g_entry
                reg  [62:0] entry;
                wire        entry_clk;

                obmc_clock_gate u_gate_entry (
                    .clk         (clk),
                    .enable      (push & (queue_write == e)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry <= {tracker_tail, push_meta[3:0], push_area};
                end

                assign queue_flat[e * 63 +: 63] = entry;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_write  <= 3'd0;
                    queue_read   <= 3'd0;
                    queue_lookup <= 3'd0;
                    queue_token  <= 3'd0;
                    queue_count  <= 3'd0;
                end else begin
                    if (push) begin
                        queue_write <= (queue_write == 3'd5) ? 3'd0 : queue_write + 3'd1;
                    end
                    if (take) begin
                        queue_read   <= (queue_read == 3'd5) ? 3'd0 : queue_read + 3'd1;
                        queue_lookup <= queue_read;
                    end
                    if (token_pop[p] | probe_failed) begin
                        queue_token <= (queue_token == 3'd5) ? 3'd0 : queue_token + 3'd1;
                    end
                    queue_count <= queue_count + {2'd0, push} - {2'd0, take};
                end
            end

            // next window to take, window under lookup, window of the token
            reg  [4:0]  next_meta;
            reg  [62:0] lookup_window;
            reg  [61:0] token_head;

            always @(*) begin
                case (queue_read)
                    3'd0:    next_meta = queue_flat[62:58];
                    3'd1:    next_meta = queue_flat[125:121];
                    3'd2:    next_meta = queue_flat[188:184];
                    3'd3:    next_meta = queue_flat[251:247];
                    3'd4:    next_meta = queue_flat[314:310];
                    default: next_meta = queue_flat[377:373];
                endcase
                case (queue_lookup)
                    3'd0:    lookup_window = queue_flat[62:0];
                    3'd1:    lookup_window = queue_flat[125:63];
                    3'd2:    lookup_window = queue_flat[188:126];
                    3'd3:    lookup_window = queue_flat[251:189];
                    3'd4:    lookup_window = queue_flat[314:252];
                    default: lookup_window = queue_flat[377:315];
                endcase
                case (queue_token)
                    3'd0:    token_head = queue_flat[61:0];
                    3'd1:    token_head = queue_flat[124:63];
                    3'd2:    token_head = queue_flat[187:126];
                    3'd3:    token_head = queue_flat[250:189];
                    3'd4:    token_head = queue_flat[313:252];
                    default: token_head = queue_flat[376:315];
                endcase
            end

            // ----------------------------------------------------------------
            // Tables of both references
            // ----------------------------------------------------------------
            wire        burst_room;

            wire        release_valid = beat_valid[CHAIN] &
                                        (beat_pair[CHAIN * 88 + 82 +: 2] == KIND_RELEASE) &
                                        (beat_pair[CHAIN * 88 + 80 +: 2] == p);
            wire        release_ref   = beat_pair[CHAIN * 88 + 85];
            wire [51:0] release_mask  = beat_pair[CHAIN * 88 +: 52];

            obmc_fetch_table u_table (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .invalidate      (frame_start),
                .window_valid    (queue_count != 3'd0),
                .window_next     (next_meta),
                .window_take     (take),
                .window_area     (lookup_window[57:0]),
                .window_meta     (lookup_window[62:58]),
                .release_valid   (release_valid),
                .release_ref     (release_ref),
                .release_mask    (release_mask),
                .burst_room      (burst_room),
                .burst_push      (burst_push),
                .burst_ref       (burst_ref),
                .burst_slot      (burst_slot),
                .burst_key       (burst_key),
                .burst_tracker   (burst_tracker),
                .request_done    (done),
                .request_tracker (done_tracker),
                .token_pending   (token_pending),
                .token_area      (token_head[57:0]),
                .token_built     (token_built),
                .token_words     (token_words[p * 192 +: 192]),
                .token_pop       (token_pop[p]),
                .probe           (probe_here),
                .probe_miss      (probe_miss),
                .drop_valid      (drop_valid),
                .drop_tracker    (drop_tracker),
                .idle            (table_idle),
                .tracker_free    (tracker_free)
            );

            assign token_meta[p * 8 +: 8] = {2{token_head[61:58]}};

            // ----------------------------------------------------------------
            // Burst queue, oldest first
            // ----------------------------------------------------------------
            // entry: 25 tracker, 24 ref, 23:18 slot, 17:0 key
            reg  [3:0] burst_write;
            reg  [3:0] burst_read;
            wire [3:0] burst_count = burst_write - burst_read;
            wire [207:0] burst_flat;

            wire [25:0] burst_entry = {burst_tracker, burst_ref, burst_slot, burst_key};

            // room for the entries of stages 2 and 3
            assign burst_room = (burst_count <= 4'd6);

            genvar b;
            for (b = 0; b < 8; b = b + 1) begin : g_burst
                reg  [25:0] entry;
                wire        entry_clk;

                obmc_clock_gate u_gate_entry (
                    .clk         (clk),
                    .enable      (burst_push & (burst_write[2:0] == b)),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    entry <= burst_entry;
                end

                assign burst_flat[b * 26 +: 26] = entry;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    burst_write <= 4'd0;
                    burst_read  <= 4'd0;
                end else begin
                    burst_write <= burst_write + {3'd0, burst_push};
                    if (fifo_pop[p]) begin
                        burst_read <= burst_read + 4'd1;
                    end
                end
            end

            reg  [25:0] head_entry;

            always @(*) begin
                case (burst_read[2:0])
                    3'd0:    head_entry = burst_flat[25:0];
                    3'd1:    head_entry = burst_flat[51:26];
                    3'd2:    head_entry = burst_flat[77:52];
                    3'd3:    head_entry = burst_flat[103:78];
                    3'd4:    head_entry = burst_flat[129:104];
                    3'd5:    head_entry = burst_flat[155:130];
                    3'd6:    head_entry = burst_flat[181:156];
                    default: head_entry = burst_flat[207:182];
                endcase
            end

            assign fifo_valid[p]            = (burst_count != 4'd0);
            assign fifo_head[p * 26 +: 26]  = head_entry;
            assign fifo_head_ref[p * 2 +: 2] = {head_entry[24], ~head_entry[24]};

            // ----------------------------------------------------------------
            // Bursts in flight
            // ----------------------------------------------------------------
            reg [3:0] outstanding;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    outstanding <= 4'd0;
                end else begin
                    outstanding <= outstanding + {3'd0, fifo_pop[p]} - {3'd0, returned};
                end
            end

            assign outstanding_room[p] = (outstanding < 4'd8);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Burst arbitration, round robin over the eight tables
    // ------------------------------------------------------------------------
    wire       ar_advance = ~axi_arvalid | axi_arready;
    wire [7:0] table_request = fifo_head_ref &
                               {{2{fifo_valid[3] & outstanding_room[3]}},
                                {2{fifo_valid[2] & outstanding_room[2]}},
                                {2{fifo_valid[1] & outstanding_room[1]}},
                                {2{fifo_valid[0] & outstanding_room[0]}}};

    reg  [2:0] round_robin;
    reg  [2:0] grant_table;
    reg        grant_found;
    reg  [3:0] free_id;
    reg        id_found;
    integer    k;
    reg  [2:0] candidate;

    always @(*) begin
        grant_table = 3'd0;
        grant_found = 1'b0;
        for (k = 1; k <= 8; k = k + 1) begin
            candidate = round_robin + k[2:0];
            if (!grant_found && table_request[candidate]) begin
                grant_table = candidate;
                grant_found = 1'b1;
            end
        end
    end

    always @(*) begin
        free_id  = 4'd0;
        id_found = 1'b0;
        for (k = 15; k >= 0; k = k - 1) begin
            if (!id_busy[k]) begin
                free_id  = k[3:0];
                id_found = 1'b1;
            end
        end
    end

    wire        grant      = grant_found & id_found & ar_advance;
    wire [1:0]  grant_part = grant_table[2:1];
    reg  [25:0] grant_entry;

    always @(*) begin
        case (grant_part)
            2'd0:    grant_entry = fifo_head[25:0];
            2'd1:    grant_entry = fifo_head[51:26];
            2'd2:    grant_entry = fifo_head[77:52];
            default: grant_entry = fifo_head[103:78];
        endcase
    end

    assign fifo_pop      = {4{grant}} & (4'd1 << grant_part);
    assign issue_valid   = grant;
    assign issue_id      = free_id;
    assign issue_part    = grant_part;
    assign issue_ref     = grant_entry[24];
    assign issue_slot    = grant_entry[23:18];
    assign issue_tracker = grant_entry[25];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_robin <= 3'd7;
        end else if (grant) begin
            round_robin <= grant_table;
        end
    end

    // ------------------------------------------------------------------------
    // Address pipeline: (ty * STRIDE + tx) * 64 + base
    // ------------------------------------------------------------------------
    reg        a1_valid;
    reg [3:0]  a1_id;
    reg [1:0]  a1_plane;
    reg [7:0]  a1_column;
    reg [8:0]  a1_row;

    reg        a2_valid;
    reg [3:0]  a2_id;
    reg [1:0]  a2_plane;
    reg [7:0]  a2_column;
    reg [12:0] a2_low;
    reg [12:0] a2_high;

    reg        a3_valid;
    reg [3:0]  a3_id;
    reg [1:0]  a3_plane;
    reg [16:0] a3_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_valid    <= 1'b0;
            a2_valid    <= 1'b0;
            a3_valid    <= 1'b0;
            axi_arvalid <= 1'b0;
        end else if (ar_advance) begin
            a1_valid    <= grant;
            a2_valid    <= a1_valid;
            a3_valid    <= a2_valid;
            axi_arvalid <= a3_valid;
        end
    end

    wire a1_clk;
    wire a2_clk;
    wire a3_clk;
    wire ar_clk;

    obmc_clock_gate u_gate_a1 (
        .clk         (clk),
        .enable      (grant),
        .test_enable (scan_en),
        .gated_clk   (a1_clk)
    );

    obmc_clock_gate u_gate_a2 (
        .clk         (clk),
        .enable      (ar_advance & a1_valid),
        .test_enable (scan_en),
        .gated_clk   (a2_clk)
    );

    obmc_clock_gate u_gate_a3 (
        .clk         (clk),
        .enable      (ar_advance & a2_valid),
        .test_enable (scan_en),
        .gated_clk   (a3_clk)
    );

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_ar (
        .clk         (clk),
        .enable      ((ar_advance & a3_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (ar_clk)
    );

    // plane select: 1 reference, 0 chroma
    always @(posedge a1_clk) begin
        a1_id     <= free_id;
        a1_plane  <= {grant_entry[24], grant_entry[17]};
        a1_column <= grant_entry[16:9];
        a1_row    <= grant_entry[8:0];
    end

    always @(posedge a2_clk) begin
        a2_id     <= a1_id;
        a2_plane  <= a1_plane;
        a2_column <= a1_column;
        a2_low    <= a1_row * frame_stride[3:0];
        a2_high   <= a1_row * frame_stride[7:4];
    end

    always @(posedge a3_clk) begin
        a3_id    <= a2_id;
        a3_plane <= a2_plane;
        a3_index <= {4'd0, a2_low} + {a2_high, 4'd0} + {9'd0, a2_column};
    end

    reg [25:0] plane_base;

    always @(*) begin
        case (a3_plane)
            2'd0:    plane_base = ref0_luma_base;
            2'd1:    plane_base = ref0_chroma_base;
            2'd2:    plane_base = ref1_luma_base;
            default: plane_base = ref1_chroma_base;
        endcase
    end

    always @(posedge ar_clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_arid   <= 4'd0;
            axi_araddr <= 32'd0;
        end else begin
            axi_arid   <= a3_id;
            axi_araddr <= {plane_base + {9'd0, a3_index}, 6'd0};
        end
    end

endmodule
