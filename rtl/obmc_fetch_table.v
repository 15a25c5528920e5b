// ============================================================================
// obmc_fetch_table.v : tile tables and lookup pipeline of one partition
// ============================================================================

module obmc_fetch_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         invalidate,

    input  wire         window_valid,
    input  wire [4:0]   window_next,
    output wire         window_take,
    input  wire [57:0]  window_area,
    input  wire [4:0]   window_meta,

    input  wire         release_valid,
    input  wire         release_ref,
    input  wire [51:0]  release_mask,

    input  wire         burst_room,
    output wire         burst_push,
    output wire         burst_ref,
    output wire [5:0]   burst_slot,
    output wire [17:0]  burst_key,
    output wire         burst_tracker,

    output wire         request_done,
    output wire         request_tracker,

    input  wire         token_pending,
    input  wire [57:0]  token_area,
    output wire         token_built,
    output wire [191:0] token_words,
    input  wire         token_pop,

    input  wire         probe,
    output wire         probe_miss,
    input  wire         drop_valid,
    input  wire         drop_tracker,
    output wire         idle,
    output wire [1:0]   tracker_free
);

    // Tile key: 17 plane (1 chroma), 16:9 tile column, 8:0 tile row. The
    // pipeline carries the reference in bit 18. Window area of one reference:
    // 28:20 first tile row, 19:18 tile rows less one, 17:10 first chroma tile
    // column, 9 two chroma columns, 8:1 first luma tile column, 0 two luma
    // columns. Window meta: 4 tracker, 3 last window of the request, 2 phase,
    // 1:0 window index.

    localparam SLOTS = 52;

    // lowest set bit and the mask of the bits above it, prefix in groups of four
    function [103:0] first_one;
        input [51:0] vector;
        reg   [12:0] group_any;
        reg   [12:0] group_below;
        reg   [51:0] including;
        reg   [51:0] above;
        integer g;
        integer b;
        begin
            for (g = 0; g < 13; g = g + 1) begin
                group_any[g] = |vector[4 * g +: 4];
            end
            group_below = {group_any[11:0], 1'b0};
            group_below = group_below | (group_below << 1);
            group_below = group_below | (group_below << 2);
            group_below = group_below | (group_below << 4);
            group_below = group_below | (group_below << 8);
            for (g = 0; g < 13; g = g + 1) begin
                including[4 * g] = group_below[g] | vector[4 * g];
                for (b = 1; b < 4; b = b + 1) begin
                    including[4 * g + b] = including[4 * g + b - 1] | vector[4 * g + b];
                end
            end
            above     = {including[50:0], 1'b0};
            first_one = {above, vector & ~above};
        end
    endfunction

    function [5:0] encode;
        input [51:0] onehot;
        integer k;
        integer b;
        begin
            for (b = 0; b < 6; b = b + 1) begin
                encode[b] = 1'b0;
                for (k = 0; k < SLOTS; k = k + 1) begin
                    if (((k >> b) & 1) == 1) begin
                        encode[b] = encode[b] | onehot[k];
                    end
                end
            end
        end
    endfunction

    // entry of a slot list: 18 inside the area, 17:0 tile key
    function [18:0] tile_of;
        input [28:0] area;
        input [3:0]  entry;
        reg          chroma;
        reg   [1:0]  row;
        reg          column;
        reg          two;
        reg   [7:0]  first;
        begin
            chroma  = entry[3];
            row     = entry[2:1];
            column  = entry[0];
            two     = chroma ? area[9] : area[0];
            first   = chroma ? area[17:10] : area[8:1];
            tile_of = {(row <= area[19:18]) & (~column | two),
                       chroma,
                       first + {7'd0, column},
                       area[28:20] + {7'd0, row}};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------
    reg        s1_valid;
    reg [18:0] s1_key;
    reg        s1_request_end;
    reg        s1_tracker;

    reg        s2_valid;
    reg [18:0] s2_key;
    reg [51:0] s2_match;
    reg        s2_request_end;
    reg        s2_tracker;

    reg        s3_valid;
    reg        s3_hit;
    reg [51:0] s3_onehot;
    reg [18:0] s3_key;
    reg        s3_request_end;
    reg        s3_tracker;

    reg [51:0] previous_alloc;
    reg        previous_ref;
    reg [51:0] pointer_above0;
    reg [51:0] pointer_above1;

    wire [51:0] slot_match0;
    wire [51:0] slot_match1;
    wire [51:0] slot_free0;
    wire [51:0] slot_free1;
    wire [51:0] held0_ref0;
    wire [51:0] held1_ref0;
    wire [51:0] held0_ref1;
    wire [51:0] held1_ref1;

    reg         s3_probe;
    wire        s3_touch = s3_valid & (s3_hit | ~s3_probe);
    wire        s3_alloc = s3_valid & ~s3_hit & ~s3_probe;
    wire        s3_ref   = s3_key[18];

    // ------------------------------------------------------------------------
    // Tile generator
    // ------------------------------------------------------------------------
    // Each window runs the tiles inside its area, reference 0 first, luma
    // before chroma, in slot-list order within a plane.
    reg        generator_active;
    reg        generator_ref;
    reg        generator_plane;
    reg [1:0]  generator_row;
    reg        generator_column;

    wire        s1_free;
    wire        generator_go = generator_active & s1_free;

    wire [28:0] entry_area = generator_ref ? window_area[57:29] : window_area[28:0];
    wire        entry_two  = generator_plane ? entry_area[9] : entry_area[0];
    wire        row_end    = (generator_row == entry_area[19:18]);
    wire        column_end = generator_column | ~entry_two;
    wire        plane_end  = row_end & column_end;
    wire        generator_last = plane_end & generator_plane & generator_ref;

    wire [18:0] entry_tile = tile_of(entry_area, {generator_plane, generator_row, generator_column});
    wire [18:0] entry_key  = {generator_ref, entry_tile[17:0]};

    // The first window of a request waits until the request two before it,
    // which used the same tracker, has been released in both tables. The
    // release may follow the next request on the request chain.
    wire       window_first   = (window_next[1:0] == 2'd0) | window_next[2];
    wire       tracker_held   = window_next[4] ? ((|held1_ref0) | (|held1_ref1)) :
                                                 ((|held0_ref0) | (|held0_ref1));

    // A window is taken only by an idle generator, which keeps the pipeline
    // stalls out of the queue logic. It stays in the queue until its token
    // has left, and the generator reads it there.
    assign window_take = window_valid & ~generator_active &
                         ~(window_first & tracker_held);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            generator_active <= 1'b0;
            generator_ref    <= 1'b0;
            generator_plane  <= 1'b0;
            generator_row    <= 2'd0;
            generator_column <= 1'b0;
        end else begin
            if (window_take) begin
                generator_active <= 1'b1;
                generator_ref    <= 1'b0;
                generator_plane  <= 1'b0;
                generator_row    <= 2'd0;
                generator_column <= 1'b0;
            end else if (generator_go) begin
                if (!column_end) begin
                    generator_column <= 1'b1;
                end else begin
                    generator_column <= 1'b0;
                    if (!row_end) begin
                        generator_row <= generator_row + 2'd1;
                    end else begin
                        generator_row   <= 2'd0;
                        generator_plane <= ~generator_plane;
                        if (generator_plane) begin
                            generator_ref <= 1'b1;
                            if (generator_ref) begin
                                generator_active <= 1'b0;
                            end
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: compare against every key of the reference
    // ------------------------------------------------------------------------
    wire s2_go;
    wire s2_free_for_s1 = ~s2_valid | s2_go;

    wire s1_hazard = s1_valid &
                     ((s2_valid & (s2_key == s1_key)) |
                      (s3_touch & (s3_key == s1_key)));
    wire build_compare;
    wire s1_go     = s1_valid & ~s1_hazard & s2_free_for_s1 & ~build_compare;

    wire [51:0] slot_match = s1_key[18] ? slot_match1 : slot_match0;

    assign s1_free = ~s1_valid | s1_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (generator_go) begin
            s1_valid <= 1'b1;
        end else if (s1_go) begin
            s1_valid <= 1'b0;
        end
    end

    wire s1_clk;

    obmc_clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (generator_go),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_key         <= entry_key;
        s1_request_end <= generator_last & window_meta[3];
        s1_tracker     <= window_meta[4];
    end

    // ------------------------------------------------------------------------
    // Stage 2: hit or first free slot after the last allocation
    // ------------------------------------------------------------------------
    // A hit on a slot that stage 3 writes, or that was written in the cycle
    // before and so missed the stage-1 compare, counts as a miss.
    wire        s2_ref      = s2_key[18];
    wire        s3_same     = s3_ref == s2_ref;
    wire [51:0] s3_written  = {SLOTS{s3_alloc & s3_same}} & s3_onehot;
    wire [51:0] evicted     = s3_written | ({SLOTS{previous_ref == s2_ref}} & previous_alloc);
    wire [51:0] hit_vector  = s2_match & ~evicted;
    wire        s2_hit      = |hit_vector;
    wire [51:0] slot_free   = s2_ref ? slot_free1 : slot_free0;
    wire [51:0] pointer     = s2_ref ? pointer_above1 : pointer_above0;
    wire [51:0] free_vector = slot_free & ~({SLOTS{s3_touch & s3_same}} & s3_onehot);
    wire [51:0] free_high   = free_vector & pointer;
    wire        any_free    = |free_vector;
    wire        use_high    = |free_high;

    wire [51:0]  search_input = use_high ? free_high : free_vector;
    wire [103:0] search       = first_one(search_input);

    wire [51:0] alloc_onehot = search[51:0];
    wire [51:0] alloc_above  = search[103:52];
    // A lookup of the intake only looks: a miss takes no slot and issues no
    // burst, and the request is dropped at its end
    wire        s2_alloc     = s2_valid & ~s2_hit & ~probe;

    assign s2_go = s2_valid & (s2_hit | probe | (any_free & burst_room));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else if (s1_go) begin
            s2_valid <= 1'b1;
        end else if (s2_go) begin
            s2_valid <= 1'b0;
        end
    end

    wire s2_clk;

    obmc_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s1_go),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_key         <= s1_key;
        s2_request_end <= s1_request_end;
        s2_tracker     <= s1_tracker;
    end

    // A waiting lookup keeps its match vector with evicted slots removed,
    // because the eviction masks only cover the last two writes.
    wire match_clk;

    obmc_clock_gate u_gate_match (
        .clk         (clk),
        .enable      (s1_go | s2_valid),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    always @(posedge match_clk) begin
        if (s1_go) begin
            s2_match <= slot_match;
        end else begin
            s2_match <= hit_vector;
        end
    end

    // allocation pointers as the mask of slots after the last allocation
    wire pointer0_clk;
    wire pointer1_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_pointer0 (
        .clk         (clk),
        .enable      ((s2_go & s2_alloc & ~s2_ref) | invalidate | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pointer0_clk)
    );

    obmc_clock_gate u_gate_pointer1 (
        .clk         (clk),
        .enable      ((s2_go & s2_alloc & s2_ref) | invalidate | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pointer1_clk)
    );

    always @(posedge pointer0_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_above0 <= {SLOTS{1'b1}};
        end else if (invalidate) begin
            pointer_above0 <= {SLOTS{1'b1}};
        end else begin
            pointer_above0 <= alloc_above;
        end
    end

    always @(posedge pointer1_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_above1 <= {SLOTS{1'b1}};
        end else if (invalidate) begin
            pointer_above1 <= {SLOTS{1'b1}};
        end else begin
            pointer_above1 <= alloc_above;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: table write
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid       <= 1'b0;
            s3_probe       <= 1'b0;
            previous_alloc <= {SLOTS{1'b0}};
            previous_ref   <= 1'b0;
        end else begin
            s3_valid       <= s2_go;
            s3_probe       <= probe;
            previous_alloc <= {SLOTS{s3_alloc}} & s3_onehot;
            previous_ref   <= s3_ref;
        end
    end

    wire s3_clk;

    obmc_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s2_go | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_hit         <= 1'b0;
            s3_onehot      <= {SLOTS{1'b0}};
            s3_key         <= 19'd0;
            s3_request_end <= 1'b0;
            s3_tracker     <= 1'b0;
        end else begin
            s3_hit         <= s2_hit;
            s3_onehot      <= s2_hit ? hit_vector : alloc_onehot;
            s3_key         <= s2_key;
            s3_request_end <= s2_request_end;
            s3_tracker     <= s2_tracker;
        end
    end

    wire [5:0] s3_slot = encode(s3_onehot);

    assign burst_push      = s3_alloc;
    assign burst_ref       = s3_ref;
    assign burst_slot      = s3_slot;
    assign burst_key       = s3_key[17:0];
    assign burst_tracker   = s3_tracker;
    assign request_done    = s3_valid & s3_request_end;
    assign probe_miss      = s3_valid & ~s3_hit & s3_probe;
    assign request_tracker = s3_tracker;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // A slot holds one bit for each of the partition's two requests, so the
    // use count is the number of bits set. Requests alternate between the two
    // trackers, and releases arrive in request order.
    reg [1:0] release_tracker;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_tracker <= 2'd0;
        end else if (release_valid) begin
            release_tracker[release_ref] <= ~release_tracker[release_ref];
        end
    end

    wire [35:0]  build_keys;
    wire [35:0]  compare_key = build_compare ? build_keys : {2{s1_key[17:0]}};
    wire [103:0] match_flat;
    wire [103:0] free_flat;
    wire [103:0] held0_flat;
    wire [103:0] held1_flat;

    genvar r;
    genvar s;
    generate
        for (r = 0; r < 2; r = r + 1) begin : g_ref
            wire table_write   = s3_alloc & (s3_ref == r);
            wire table_touch   = s3_touch & (s3_ref == r);
            wire table_release = release_valid & (release_ref == r);
            wire table_tracker = release_tracker[r];

            for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
                reg [17:0] key;
                reg        valid;
                reg [1:0]  holder;

                wire write_key = table_write & s3_onehot[s];
                wire hold      = table_touch & s3_onehot[s];
                wire unhold    = table_release & release_mask[s];
                wire key_clk;

                obmc_clock_gate u_gate_key (
                    .clk         (clk),
                    .enable      (write_key),
                    .test_enable (scan_en),
                    .gated_clk   (key_clk)
                );

                always @(posedge key_clk) begin
                    key <= s3_key[17:0];
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        valid  <= 1'b0;
                        holder <= 2'd0;
                    end else begin
                        if (invalidate) begin
                            valid <= 1'b0;
                        end else if (write_key) begin
                            valid <= 1'b1;
                        end
                        holder[0] <= ((holder[0] & ~(unhold & ~table_tracker)) | (hold & ~s3_tracker)) &
                                     ~(drop_valid & ~drop_tracker);
                        holder[1] <= ((holder[1] & ~(unhold & table_tracker)) | (hold & s3_tracker)) &
                                     ~(drop_valid & drop_tracker);
                    end
                end

                assign match_flat[r * SLOTS + s] = valid & (key == compare_key[r * 18 +: 18]);
                assign free_flat[r * SLOTS + s]  = (holder == 2'd0);
                assign held0_flat[r * SLOTS + s] = holder[0];
                assign held1_flat[r * SLOTS + s] = holder[1];
            end
        end
    endgenerate

    assign slot_match0 = match_flat[51:0];
    assign slot_match1 = match_flat[103:52];
    assign slot_free0  = free_flat[51:0];
    assign slot_free1  = free_flat[103:52];
    assign held0_ref0  = held0_flat[51:0];
    assign held0_ref1  = held0_flat[103:52];
    assign held1_ref0  = held1_flat[51:0];
    assign held1_ref1  = held1_flat[103:52];

    assign tracker_free = {~((|held1_ref0) | (|held1_ref1)), ~((|held0_ref0) | (|held0_ref1))};

    // ------------------------------------------------------------------------
    // Token slot lists
    // ------------------------------------------------------------------------
    // Once a request's lookups are done, its slot lists are read back from
    // the tables, one window at a time. Its slots are held, so every tile
    // inside the area hits. The comparators serve this ahead of stage 1.
    reg        build_active;
    reg        build_done;
    reg [3:0]  build_entry;
    reg        build_valid;
    reg [1:0]  build_inside;
    reg [35:0] build_key;
    reg [95:0] word0;
    reg [95:0] word1;

    wire        build_step = build_active & ~build_done;
    wire        build_last = (build_entry == 4'd15);
    wire [18:0] build_tile0 = tile_of(token_area[28:0], build_entry);
    wire [18:0] build_tile1 = tile_of(token_area[57:29], build_entry);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_active <= 1'b0;
            build_done   <= 1'b0;
            build_entry  <= 4'd0;
            build_valid  <= 1'b0;
        end else begin
            build_valid <= build_step;
            if (token_pop) begin
                build_active <= 1'b0;
                build_done   <= 1'b0;
            end else if (!build_active) begin
                build_active <= token_pending;
                build_entry  <= 4'd0;
            end else if (build_step) begin
                build_entry <= build_entry + 4'd1;
                if (build_last) begin
                    build_done <= 1'b1;
                end
            end
        end
    end

    wire key_build_clk;

    obmc_clock_gate u_gate_build_key (
        .clk         (clk),
        .enable      (build_step),
        .test_enable (scan_en),
        .gated_clk   (key_build_clk)
    );

    always @(posedge key_build_clk) begin
        build_inside <= {build_tile1[18], build_tile0[18]};
        build_key    <= {build_tile1[17:0], build_tile0[17:0]};
    end

    assign build_compare = build_valid;
    assign build_keys    = build_key;

    wire [5:0] list_entry0 = build_inside[0] ? encode(slot_match0) : 6'd0;
    wire [5:0] list_entry1 = build_inside[1] ? encode(slot_match1) : 6'd0;

    wire word_clk;

    obmc_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (build_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // entries shift in from the top, entry 0 ends in bits 5:0
    always @(posedge word_clk) begin
        word0 <= {list_entry0, word0[95:6]};
        word1 <= {list_entry1, word1[95:6]};
    end

    // the last entry is in the words one cycle after the step count ends
    assign token_built = build_done & ~build_valid;
    assign token_words = {word1, word0};

    assign idle = ~generator_active & ~s1_valid & ~s2_valid & ~s3_valid & ~build_active;

endmodule
