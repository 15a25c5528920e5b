// ============================================================================
// obmc_fetch_table_tb.sv : lookup pipeline scenarios S3 and S4 on one table
// ============================================================================

module obmc_fetch_table_tb;
    logic clk = 0;
    logic rst_n = 0;
    always #3.2 clk = ~clk;

    logic        invalidate = 0;
    logic        window_valid = 0;
    logic [57:0] window_area = 0;
    logic [4:0]  window_meta = 0;
    logic [4:0]  window_next = 0;
    wire         window_take;
    logic        release_valid = 0;
    logic        release_ref = 0;
    logic [51:0] release_mask = 0;
    wire         burst_push;
    wire         burst_ref;
    wire [5:0]   burst_slot;
    wire [17:0]  burst_key;
    wire         burst_tracker;
    wire         request_done;
    wire         request_tracker;
    logic        token_pending = 0;
    logic [57:0] token_area = 0;
    wire         token_built;
    wire [191:0] token_words;
    logic        token_pop = 0;

    obmc_fetch_table dut (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .invalidate(invalidate),
        .window_valid(window_valid), .window_next(window_next), .window_take(window_take), .window_area(window_area), .window_meta(window_meta),
        .release_valid(release_valid), .release_ref(release_ref), .release_mask(release_mask),
        .burst_room(1'b1), .burst_push(burst_push), .burst_ref(burst_ref), .burst_slot(burst_slot), .burst_key(burst_key), .burst_tracker(burst_tracker),
        .request_done(request_done), .request_tracker(request_tracker),
        .token_pending(token_pending), .token_area(token_area), .token_built(token_built), .token_words(token_words), .token_pop(token_pop));

    int errors = 0;
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // table model from the allocations
    int slot_key [2][52];
    int count [2][52];
    initial foreach (slot_key[r, s]) slot_key[r][s] = -1;
    always @(posedge clk) if (burst_push) begin
        for (int s = 0; s < 52; s++) if (slot_key[burst_ref][s] == burst_key && s != burst_slot) begin
            $display("ERROR cycle %0d: key %h allocated to slot %0d while slot %0d holds it", cycle, burst_key, burst_slot, s); errors++;
        end
        if (count[burst_ref][burst_slot] != 0) begin $display("ERROR cycle %0d: slot %0d allocated with count %0d", cycle, burst_slot, count[burst_ref][burst_slot]); errors++; end
        slot_key[burst_ref][burst_slot] = burst_key;
        $display("cycle %0d: ref %0d allocate slot %0d key %h", cycle, burst_ref, burst_slot, burst_key);
    end

    // S4 coverage: stage 2 allocates a slot whose key the lookup in stage 1 matches
    int s4_seen = 0;
    int s4_stage2 = 0;
    int s4_stage3 = 0;
    always @(posedge clk) begin
        // gap 1: stage 2 allocates the slot; gap 2: stage 3 writes it
        if (dut.s2_valid && dut.s2_go && dut.s2_alloc && (dut.s1_key[18] == dut.s2_key[18]) && ((dut.slot_match & dut.alloc_onehot) != 0) && dut.s1_valid && !dut.build_compare) begin s4_seen++; s4_stage2++; end
        if (dut.s3_alloc && (dut.s1_key[18] == dut.s3_key[18]) && ((dut.slot_match & dut.s3_onehot) != 0) && dut.s1_valid && dut.s1_go && !dut.build_compare) begin s4_seen++; s4_stage3++; end
    end

    function automatic logic [28:0] area(int row, int rows, int luma, int luma_two, int chroma, int chroma_two);
        return {row[8:0], rows[1:0] - 2'd1, chroma[7:0], chroma_two[0], luma[7:0], luma_two[0]};
    endfunction

    function automatic int key_of(logic [28:0] a, int e);
        int chroma, r, c, rows, two, col;
        chroma = e / 8; r = (e % 8) / 2; c = e % 2;
        rows = a[19:18] + 1;
        two = chroma ? a[9] : a[0];
        col = chroma ? a[17:10] : a[8:1];
        if (r >= rows || (c == 1 && !two)) return -1;
        return {chroma[0], col[7:0] + c[7:0], a[28:20] + r[8:0]};
    endfunction

    // one request: windows in order, tokens popped after the last lookup
    logic [28:0] areas [$];
    logic [95:0] lists [$];

    int next_tracker = 0;
    int first_take;
    always @(posedge clk) if (window_take && window_next[1:0] == 2'd0) first_take = cycle;
    int release_cycle;

    task automatic request(input logic [28:0] win [$], output logic [51:0] mask);
        mask = 0;
        for (int w = 0; w < win.size(); w++) begin
            window_valid = 1;
            window_next  = {next_tracker[0], w == win.size() - 1, 1'b0, w[1:0]};
            #0.5;
            while (!window_take) begin
                tick();
                #0.5;
            end
            tick();
            window_valid = 0;
            window_area  = {win[w], win[w]};
            window_meta  = window_next;
        end
        while (!request_done) tick();
        repeat (2) tick();
        // tokens, both references alike
        for (int w = 0; w < win.size(); w++) begin
            logic [191:0] words;
            token_pending = 1;
            token_area    = {win[w], win[w]};
            #0.5;
            while (!token_built) begin
                tick();
                #0.5;
            end
            words = token_words;
            token_pop = 1;
            tick();
            token_pop = 0;
            for (int r = 0; r < 2; r++)
                for (int e = 0; e < 16; e++) begin
                    int k, s;
                    k = key_of(win[w], e);
                    s = words[96 * r + 6 * e +: 6];
                    if (k < 0) begin
                        if (s != 0) begin $display("ERROR entry %0d outside the area names slot %0d", e, s); errors++; end
                    end else begin
                        if (slot_key[r][s] != k) begin
                            $display("ERROR ref %0d window %0d entry %0d: slot %0d holds %h, tile %h", r, w, e, s, slot_key[r][s], k); errors++;
                        end
                        if (r == 0) mask[s] = 1;
                    end
                end
        end
        token_pending = 0;
        for (int s = 0; s < 52; s++) if (mask[s]) begin count[0][s]++; count[1][s]++; end
        next_tracker = 1 - next_tracker;
    endtask

    task automatic tick();
        @(posedge clk);
        #1;
    endtask

    // releases, applied one a cycle when due
    typedef struct { logic [51:0] mask; int due; } release_t;
    release_t due_releases [$];

    int release_beat = 0;
    always @(posedge clk) begin
        release_valid <= 0;
        if (due_releases.size() > 0 && due_releases[0].due <= cycle) begin
            release_t r;
            r = due_releases[0];
            release_valid <= 1;
            release_ref   <= release_beat[0];
            release_mask  <= r.mask;
            release_cycle = cycle;
            for (int s = 0; s < 52; s++) if (r.mask[s]) count[release_beat][s]--;
            if (release_beat == 1) void'(due_releases.pop_front());
            release_beat = 1 - release_beat;
        end
    end

    task automatic do_release(logic [51:0] mask, int delay);
        release_t r;
        r.mask = mask;
        r.due  = cycle + delay;
        due_releases.push_back(r);
        if (delay == 0) while (due_releases.size() > 0) tick();
    endtask

    task automatic scenario(int gap);
        logic [28:0] win [$];
        logic [51:0] m0, m1, m2, m3, m4;
        int seen_start;
        seen_start = s4_seen;
        // K in slot 0 and chroma tile C in slot 1, then released
        win = '{area(0, 1, 100, 0, 200, 0)};
        request(win, m0);
        do_release(m0, 0);
        // slots 2 to 49, then 50 and 51
        win = '{area(10, 4, 10, 1, 20, 1), area(14, 4, 10, 1, 20, 1), area(18, 4, 10, 1, 20, 1)};
        request(win, m1);
        win = '{area(30, 1, 50, 0, 60, 0)};
        request(win, m2);
        do_release(m1, 0);
        // L misses and takes slot 0 after the wrap, K follows 1 or 2 cycles later
        // gap 1: L left of K; gap 2: L two tile rows above K
        if (gap == 1) win = '{area(0, 1, 99, 1, 201, 0)};
        else          win = '{area(510, 3, 100, 0, 202, 0)};
        request(win, m3);
        do_release(m2, 0);
        do_release(m3, 0);
        if (s4_seen == seen_start) begin $display("ERROR scenario %0d: S4 never arose", gap); errors++; end
        // S3: sixteen misses in consecutive cycles
        win = '{area(40, 4, 70, 1, 80, 1)};
        request(win, m4);
        if ($countones(m4) != 16) begin $display("ERROR S3: 16 tiles took %0d slots", $countones(m4)); errors++; end
        do_release(m4, 0);
    endtask

    initial begin
        repeat (3) tick();
        rst_n = 1;
        repeat (3) tick();
        scenario(1);
        // new frame, fresh table
        invalidate = 1; tick(); invalidate = 0;
        foreach (slot_key[r, s]) slot_key[r][s] = -1;
        scenario(2);
        // third request sent before the first one's release
        begin
            logic [28:0] win [$];
            logic [51:0] ma, mb, mc;
            win = '{area(60, 2, 30, 1, 40, 0)};
            request(win, ma);
            win = '{area(64, 2, 30, 1, 40, 0)};
            request(win, mb);
            do_release(ma, 40);
            win = '{area(60, 3, 30, 1, 40, 1)};
            request(win, mc);
            if (first_take <= release_cycle) begin $display("ERROR third request taken at %0d, release at %0d", first_take, release_cycle); errors++; end
            else $display("third request taken at %0d after the release at %0d", first_take, release_cycle);
            do_release(mb, 0);
            do_release(mc, 0);
        end
        repeat (3) tick();
        $display("S4 events %0d: lookup read while stage 2 allocates its slot %0d, while stage 3 writes it %0d", s4_seen, s4_stage2, s4_stage3);
        if (s4_stage2 == 0 || s4_stage3 == 0) begin $display("ERROR S4 variant not covered"); errors++; end
        foreach (count[r, s]) if (count[r][s] != 0) begin $display("ERROR model slot %0d count %0d", s, count[r][s]); errors++; end
        if (dut.slot_free0 != {52{1'b1}} || dut.slot_free1 != {52{1'b1}}) begin $display("ERROR counts not zero"); errors++; end
        if (errors == 0) $display("LOOKUP PASS"); else $display("LOOKUP FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("LOOKUP FAIL time-out");
        $finish;
    end
endmodule
