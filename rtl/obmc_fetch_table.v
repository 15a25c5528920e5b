// ============================================================================
// obmc_fetch_table.v : tile table and lookup pipeline of one cache
// ============================================================================

module obmc_fetch_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        invalidate,

    input  wire        window_valid,
    input  wire [28:0] window_area,
    input  wire [4:0]  window_meta,
    output wire        window_take,

    input  wire        release_valid,
    input  wire [51:0] release_mask,

    input  wire        burst_room,
    output wire        burst_push,
    output wire [5:0]  burst_slot,
    output wire [17:0] burst_key,
    output wire        burst_tracker,

    output wire        request_done,
    output wire        request_tracker,

    output wire [95:0] token_word,
    output wire [3:0]  token_meta,
    input  wire        token_pop
);

    // Tile key: 17 plane (1 chroma), 16:9 tile column, 8:0 tile row.
    // Window meta: 4 tracker, 3 last window of the request, 2 phase,
    // 1:0 window index.

    localparam SLOTS = 52;

    // lowest set bit and the mask of the bits above it
    function [103:0] first_one;
        input [51:0] vector;
        reg   [51:0] prefix;
        reg   [51:0] above;
        begin
            prefix = vector;
            prefix = prefix | (prefix << 1);
            prefix = prefix | (prefix << 2);
            prefix = prefix | (prefix << 4);
            prefix = prefix | (prefix << 8);
            prefix = prefix | (prefix << 16);
            prefix = prefix | (prefix << 32);
            above  = prefix << 1;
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

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------
    reg        s1_valid;
    reg        s1_null;
    reg [17:0] s1_key;
    reg        s1_request_end;
    reg        s1_tracker;
    reg [1:0]  s1_word;

    reg        s2_valid;
    reg        s2_null;
    reg [17:0] s2_key;
    reg [51:0] s2_match;
    reg        s2_request_end;
    reg        s2_tracker;
    reg [1:0]  s2_word;

    reg        s3_valid;
    reg        s3_null;
    reg        s3_hit;
    reg [51:0] s3_onehot;
    reg [17:0] s3_key;
    reg        s3_request_end;
    reg        s3_tracker;
    reg [1:0]  s3_word;

    reg [51:0] previous_alloc;
    reg [51:0] pointer_above;

    wire [51:0] slot_match;
    wire [51:0] slot_free;

    wire        s3_touch = s3_valid & ~s3_null;
    wire        s3_alloc = s3_touch & ~s3_hit;

    // ------------------------------------------------------------------------
    // Slot list ring, one word per window
    // ------------------------------------------------------------------------
    reg [1:0]  ring_allocate;
    reg [1:0]  ring_head;
    reg [2:0]  ring_count;
    wire [383:0] ring_words;
    wire [15:0]  ring_metas;

    // ------------------------------------------------------------------------
    // Tile generator
    // ------------------------------------------------------------------------
    reg        generator_active;
    reg [3:0]  generator_entry;
    reg [28:0] generator_area;
    reg [1:0]  generator_meta;
    reg [1:0]  generator_word;

    wire       s1_free;
    wire       generator_go   = generator_active & s1_free;
    wire       generator_last = (generator_entry == 4'd15);
    wire       ring_space     = (ring_count != 3'd4);

    assign window_take = window_valid & ring_space &
                         (~generator_active | (generator_go & generator_last));

    wire       entry_chroma = generator_entry[3];
    wire [1:0] entry_row    = generator_entry[2:1];
    wire       entry_column = generator_entry[0];
    wire       area_two     = entry_chroma ? generator_area[9] : generator_area[0];
    wire [7:0] area_column  = entry_chroma ? generator_area[17:10] : generator_area[8:1];
    wire       entry_inside = (entry_row <= generator_area[19:18]) &
                              (~entry_column | area_two);
    wire [17:0] entry_key   = {entry_chroma,
                               area_column + {7'd0, entry_column},
                               generator_area[28:20] + {7'd0, entry_row}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            generator_active <= 1'b0;
            generator_entry  <= 4'd0;
            generator_word   <= 2'd0;
            ring_allocate    <= 2'd0;
        end else begin
            if (window_take) begin
                generator_active <= 1'b1;
                generator_entry  <= 4'd0;
                generator_word   <= ring_allocate;
                ring_allocate    <= ring_allocate + 2'd1;
            end else if (generator_go) begin
                generator_entry <= generator_entry + 4'd1;
                if (generator_last) begin
                    generator_active <= 1'b0;
                end
            end
        end
    end

    wire window_clk;

    obmc_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_take),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        generator_area <= window_area;
        generator_meta <= window_meta[4:3];
    end

    // ------------------------------------------------------------------------
    // Stage 1: compare against every key
    // ------------------------------------------------------------------------
    wire s2_go;
    wire s2_free_for_s1 = ~s2_valid | s2_go;

    wire s1_hazard = s1_valid & ~s1_null &
                     ((s2_valid & ~s2_null & (s2_key == s1_key)) |
                      (s3_touch & (s3_key == s1_key)));
    wire s1_go     = s1_valid & ~s1_hazard & s2_free_for_s1;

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
        s1_null        <= ~entry_inside;
        s1_key         <= entry_key;
        s1_request_end <= generator_last & generator_meta[0];
        s1_tracker     <= generator_meta[1];
        s1_word        <= generator_word;
    end

    // ------------------------------------------------------------------------
    // Stage 2: hit or first free slot after the last allocation
    // ------------------------------------------------------------------------
    wire [51:0] evicted     = ({SLOTS{s3_alloc}} & s3_onehot) | previous_alloc;
    wire [51:0] hit_vector  = s2_match & ~evicted;
    wire        s2_hit      = |hit_vector;
    wire [51:0] free_vector = slot_free & ~({SLOTS{s3_touch}} & s3_onehot);
    wire [51:0] free_high   = free_vector & pointer_above;
    wire        any_free    = |free_vector;
    wire        use_high    = |free_high;

    wire [103:0] search_high = first_one(free_high);
    wire [103:0] search_all  = first_one(free_vector);

    wire [51:0] alloc_onehot = use_high ? search_high[51:0] : search_all[51:0];
    wire [51:0] alloc_above  = use_high ? search_high[103:52] : search_all[103:52];
    wire        s2_alloc     = s2_valid & ~s2_null & ~s2_hit;

    assign s2_go = s2_valid & (s2_null | s2_hit | (any_free & burst_room));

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
        s2_null        <= s1_null;
        s2_key         <= s1_key;
        s2_request_end <= s1_request_end;
        s2_tracker     <= s1_tracker;
        s2_word        <= s1_word;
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

    // allocation pointer as the mask of slots after the last allocation
    wire pointer_clk;

    obmc_clock_gate u_gate_pointer (
        .clk         (clk),
        .enable      ((s2_go & s2_alloc) | invalidate),
        .test_enable (scan_en),
        .gated_clk   (pointer_clk)
    );

    always @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_above <= {SLOTS{1'b1}};
        end else if (invalidate) begin
            pointer_above <= {SLOTS{1'b1}};
        end else begin
            pointer_above <= alloc_above;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: table write
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid       <= 1'b0;
            previous_alloc <= {SLOTS{1'b0}};
        end else begin
            s3_valid       <= s2_go;
            previous_alloc <= {SLOTS{s3_alloc}} & s3_onehot;
        end
    end

    wire s3_clk;

    obmc_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s2_go),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_null        <= 1'b1;
            s3_hit         <= 1'b0;
            s3_onehot      <= {SLOTS{1'b0}};
            s3_key         <= 18'd0;
            s3_request_end <= 1'b0;
            s3_tracker     <= 1'b0;
            s3_word        <= 2'd0;
        end else begin
            s3_null        <= s2_null;
            s3_hit         <= s2_hit;
            s3_onehot      <= s2_hit ? hit_vector : alloc_onehot;
            s3_key         <= s2_key;
            s3_request_end <= s2_request_end;
            s3_tracker     <= s2_tracker;
            s3_word        <= s2_word;
        end
    end

    wire [5:0] s3_slot = encode(s3_onehot);

    assign burst_push      = s3_alloc;
    assign burst_slot      = s3_slot;
    assign burst_key       = s3_key;
    assign burst_tracker   = s3_tracker;
    assign request_done    = s3_valid & s3_request_end;
    assign request_tracker = s3_tracker;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    wire clear_taken = s3_valid & s3_request_end;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            reg [17:0] key;
            reg        valid;
            reg [2:0]  count;
            reg        taken;

            wire write_key = s3_alloc & s3_onehot[s];
            wire increment = s3_touch & s3_onehot[s] & ~taken;
            wire decrement = release_valid & release_mask[s];
            wire up        = increment & ~decrement;
            wire down      = decrement & ~increment;
            wire key_clk;

            obmc_clock_gate u_gate_key (
                .clk         (clk),
                .enable      (write_key),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                key <= s3_key;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    count <= 3'd0;
                    taken <= 1'b0;
                end else begin
                    if (invalidate) begin
                        valid <= 1'b0;
                    end else if (write_key) begin
                        valid <= 1'b1;
                    end
                    count <= count + {down, down, up | down};
                    if (clear_taken) begin
                        taken <= 1'b0;
                    end else if (s3_touch & s3_onehot[s]) begin
                        taken <= 1'b1;
                    end
                end
            end

            assign slot_match[s] = valid & (key == s1_key);
            assign slot_free[s]  = (count == 3'd0);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot list words
    // ------------------------------------------------------------------------
    wire [5:0] list_entry = s3_null ? 6'd0 : s3_slot;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_word
            reg  [95:0] word;
            reg  [3:0]  meta;
            wire        word_clk;
            wire meta_load = window_take & (ring_allocate == w);

            obmc_clock_gate u_gate_word (
                .clk         (clk),
                .enable      (s3_valid & (s3_word == w)),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            // entries shift in from the top, entry 0 ends in bits 5:0
            always @(posedge word_clk) begin
                word <= {list_entry, word[95:6]};
            end

            always @(posedge clk) begin
                if (meta_load) begin
                    meta <= window_meta[3:0];
                end
            end

            assign ring_words[w * 96 +: 96] = word;
            assign ring_metas[w * 4 +: 4]   = meta;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_head  <= 2'd0;
            ring_count <= 3'd0;
        end else begin
            if (token_pop) begin
                ring_head <= ring_head + 2'd1;
            end
            if (window_take & ~token_pop) begin
                ring_count <= ring_count + 3'd1;
            end else if (token_pop & ~window_take) begin
                ring_count <= ring_count - 3'd1;
            end
        end
    end

    reg [95:0] head_word;
    reg [3:0]  head_meta;

    always @(*) begin
        case (ring_head)
            2'd0:    head_word = ring_words[95:0];
            2'd1:    head_word = ring_words[191:96];
            2'd2:    head_word = ring_words[287:192];
            default: head_word = ring_words[383:288];
        endcase
        case (ring_head)
            2'd0:    head_meta = ring_metas[3:0];
            2'd1:    head_meta = ring_metas[7:4];
            2'd2:    head_meta = ring_metas[11:8];
            default: head_meta = ring_metas[15:12];
        endcase
    end

    assign token_word = head_word;
    assign token_meta = head_meta;

endmodule
