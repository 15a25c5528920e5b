// ============================================================================
// obmc_part_sched.v : block contexts, requests, tokens and slot lists
// ============================================================================

`default_nettype none

module obmc_part_sched (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   part_id,

    // frame geometry
    input  wire         frame_start,
    input  wire [7:0]   vector_rows,
    input  wire [7:0]   column_first,
    input  wire [7:0]   column_last,
    input  wire [7:0]   vector_columns,
    input  wire [10:0]  height_last,
    input  wire [8:0]   half_word_last,
    input  wire [7:0]   tile_column_last,
    input  wire [8:0]   tile_row_last,

    // vector arrivals
    input  wire         arrive_valid,
    input  wire [7:0]   arrive_row,
    input  wire [7:0]   arrive_column,
    input  wire [63:0]  arrive_vector,
    input  wire         write_pending,

    // vector store reads
    output wire         store_read_valid,
    output wire [1:0]   store_read_bank,
    output wire [7:0]   store_read_word,
    input  wire         store_read_grant,
    input  wire [255:0] capture_data,

    // ready tokens
    input  wire         token_valid,
    input  wire [1:0]   token_window,
    input  wire         token_reference,
    input  wire         token_last,
    input  wire         token_taken,
    input  wire [95:0]  token_list,

    // own request messages
    output reg          own_valid,
    output reg  [87:0]  own_data,
    input  wire         own_ready,

    // releases from the read path
    input  wire         release_valid,
    input  wire [7:0]   release_row,
    input  wire [7:0]   release_column,
    input  wire [51:0]  release_mask0,
    input  wire [51:0]  release_mask1,
    output wire         release_done,

    // read path view of the contexts
    input  wire         read_context,
    input  wire [1:0]   read_window,
    input  wire         read_block_done,
    input  wire         phase1_done,
    output wire         context_valid,
    output wire [7:0]   context_row,
    output wire [7:0]   context_column,
    output wire         context_split_row,
    output wire         context_split_column,
    output wire         context_phase1_ready,
    output wire         context_window4_ready,
    output wire         context_contained,
    output wire         context_decided,
    output wire [49:0]  context_origin,
    output wire [63:0]  context_vector,
    output wire         vector3_write,
    output wire [63:0]  vector3_data,
    output wire [191:0] current_list,
    output reg  [7:0]   rows_done,
    output wire         requests_done,
    output wire         frame_drained
);

    // ========================================================================
    // Request-side block sequencer
    // ========================================================================

    localparam [4:0] S_IDLE      = 5'd0;
    localparam [4:0] S_ALLOCATE  = 5'd1;
    localparam [4:0] S_P1_WAIT   = 5'd2;
    localparam [4:0] S_P1_READ   = 5'd3;
    localparam [4:0] S_P1_ACCESS = 5'd4;
    localparam [4:0] S_P1_DATA   = 5'd5;
    localparam [4:0] S_P1_START  = 5'd6;
    localparam [4:0] S_P1_LUMA   = 5'd7;
    localparam [4:0] S_P1_CHROMA = 5'd8;
    localparam [4:0] S_P1_SEND   = 5'd9;
    localparam [4:0] S_W4_WAIT   = 5'd10;
    localparam [4:0] S_W4_READ   = 5'd11;
    localparam [4:0] S_W4_ACCESS = 5'd12;
    localparam [4:0] S_W4_DATA   = 5'd13;
    localparam [4:0] S_W4_START  = 5'd14;
    localparam [4:0] S_DECIDE    = 5'd15;
    localparam [4:0] S_P2_SEND   = 5'd16;
    localparam [4:0] S_NEXT      = 5'd17;
    localparam [4:0] S_NOTICE    = 5'd18;

    reg [4:0] state;
    reg [7:0] block_row;
    reg [7:0] block_column;
    reg [1:0] row_mod3;
    reg       block_context;
    reg [1:0] window_index;
    reg       message_sent;

    // Window geometry of the block
    wire       first_row    = (block_row == 8'd0);
    wire       last_row     = (block_row == vector_rows);
    wire       first_column = (block_column == 8'd0);
    wire       last_column  = (block_column == vector_columns);
    wire       split_row    = ~first_row & ~last_row;
    wire       split_column = ~first_column & ~last_column;
    wire [1:0] window_count = (split_row & split_column) ? 2'd3 :
                              (split_row | split_column) ? 2'd1 : 2'd0;

    wire [7:0] row_above     = first_row ? 8'd0 : block_row - 8'd1;
    wire [7:0] row_below     = last_row ? vector_rows - 8'd1 : block_row;
    wire [7:0] column_left   = first_column ? 8'd0 : block_column - 8'd1;
    wire [7:0] column_right  = last_column ? vector_columns - 8'd1 : block_column;
    wire [1:0] row_above_mod = first_row ? row_mod3 :
                               (row_mod3 == 2'd0) ? 2'd2 : row_mod3 - 2'd1;
    wire [1:0] row_below_mod = last_row ? row_above_mod : row_mod3;

    // Phase-1 windows in request order
    reg [7:0] window_row;
    reg [7:0] window_column;
    reg [1:0] window_mod3;
    always @(*) begin
        if (split_row & split_column) begin
            case (window_index)
                2'd0: begin
                    window_row    = row_above;
                    window_column = column_left;
                    window_mod3   = row_above_mod;
                end
                2'd1: begin
                    window_row    = row_above;
                    window_column = column_right;
                    window_mod3   = row_above_mod;
                end
                default: begin
                    window_row    = row_below;
                    window_column = column_left;
                    window_mod3   = row_below_mod;
                end
            endcase
        end else if (split_row) begin
            window_row    = row_above;
            window_column = column_right;
            window_mod3   = row_above_mod;
        end else begin
            window_row    = row_below;
            window_column = column_left;
            window_mod3   = row_below_mod;
        end
    end

    // The last phase-1 window in raster order gates the request
    wire [7:0] ready_row    = (split_row & ~split_column) ? row_above : row_below;
    wire [7:0] ready_column = (split_row & ~split_column) ? column_right : column_left;

    // Vector store entry of the window, or of window 4
    wire       store_window4 = (state == S_W4_READ);
    wire [7:0] entry_row_base = ((store_window4 ? row_below_mod : window_mod3) == 2'd0) ? 8'd0 :
                                ((store_window4 ? row_below_mod : window_mod3) == 2'd1) ? 8'd61 : 8'd122;
    wire [7:0] entry_column   = (store_window4 ? column_right : window_column) + 8'd1 - column_first;
    wire [7:0] entry          = entry_row_base + entry_column;

    // The store address is registered a cycle ahead of the bank request
    wire       store_state = (state == S_P1_READ) | (state == S_W4_READ);
    reg        store_armed;
    reg  [1:0] store_bank;
    reg  [7:0] store_word;
    wire       store_address_clk;

    obmc_clock_gate u_gate_store_address (
        .clk         (clk),
        .enable      (store_state & ~store_armed),
        .test_enable (scan_en),
        .gated_clk   (store_address_clk)
    );

    always @(posedge store_address_clk) begin
        store_bank <= entry[1:0];
        store_word <= 8'd210 + {2'd0, entry[7:2]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_armed <= 1'b0;
        else
            store_armed <= store_state & ~store_read_grant;
    end

    assign store_read_valid = store_state & store_armed;
    assign store_read_bank  = store_bank;
    assign store_read_word  = store_word;

    reg  [1:0]  read_bank;
    wire [63:0] store_data = capture_data[64*read_bank +: 64];

    // ========================================================================
    // Vector arrival state
    // ========================================================================

    reg       arrived_any;
    reg [7:0] arrived_row;
    reg [7:0] arrived_column;

    wire arrived_clk;

    // Reset opens the gate, so that the register below is reset even
    // when the reset starts low and never falls
    obmc_clock_gate u_gate_arrived (
        .clk         (clk),
        .enable      ((arrive_valid & ~frame_start) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (arrived_clk)
    );

    always @(posedge arrived_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived_row    <= 8'd0;
            arrived_column <= 8'd0;
        end else begin
            arrived_row    <= arrive_row;
            arrived_column <= arrive_column;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            arrived_any <= 1'b0;
        else if (frame_start)
            arrived_any <= 1'b0;
        else if (arrive_valid)
            arrived_any <= 1'b1;
    end

    wire phase1_stored = arrived_any & ~write_pending &
                         ((arrived_row > ready_row) |
                          ((arrived_row == ready_row) & (arrived_column >= ready_column)));
    wire window4_stored = arrived_any & ~write_pending &
                          ((arrived_row > block_row) |
                           ((arrived_row == block_row) & (arrived_column >= block_column)));
    wire window4_now = arrive_valid & (arrive_row == block_row) & (arrive_column == block_column);

    // ========================================================================
    // Token queue: requests awaiting their ready token
    // ========================================================================

    reg [1:0] queue_context;
    reg [1:0] queue_phase;
    reg       queue_head;
    reg [1:0] queue_count;

    // A token taken at the top's intake answers no request of the queue. It
    // comes only while the sequencer waits for that block's last vector.
    wire queue_push;
    wire queue_push_phase;
    wire queue_pop     = token_valid & token_last & ~token_taken;
    wire taken_last    = token_valid & token_last & token_taken;
    wire token_context = token_taken ? block_context : queue_context[queue_head];
    wire token_phase2  = token_taken | queue_phase[queue_head];

    reg  block_taken;

    // A taken token must come while the sequencer waits for its block's last
    // vector, ahead of that vector
    always @(posedge clk)
        if (rst_n & token_valid & token_taken)
            assert ((state == S_W4_WAIT) & ~window4_now);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            block_taken <= 1'b0;
        else if (state == S_ALLOCATE)
            block_taken <= 1'b0;
        else if (taken_last)
            block_taken <= 1'b1;
    end
    wire queue_tail    = queue_head ^ queue_count[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_context <= 2'd0;
            queue_phase   <= 2'd0;
            queue_head    <= 1'b0;
            queue_count   <= 2'd0;
        end else begin
            if (queue_push) begin
                queue_context[queue_tail] <= block_context;
                queue_phase[queue_tail]   <= queue_push_phase;
            end
            if (queue_pop)
                queue_head <= ~queue_head;
            queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
        end
    end

    wire queue_room = (queue_count != 2'd2);

    // ========================================================================
    // Open requests: sent or taken, windows not yet read
    // ========================================================================

    // Every read ends in exactly one release, so each release load closes
    // one request. A request starts only while at most one other is open.
    reg  [1:0] requests_open;
    wire       request_opens  = queue_push | taken_last;
    wire [1:0] request_closes = {1'b0, phase1_done} + {1'b0, read_block_done};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            requests_open <= 2'd0;
        else
            requests_open <= requests_open + {1'b0, request_opens} - request_closes;
    end

    wire request_room = (requests_open < 2'd2);

    // ========================================================================
    // Tile-range units for containment
    // ========================================================================

    wire               range_start_load;
    wire [63:0]        range_vector;
    wire               range_luma_load  = (state == S_P1_LUMA) | (state == S_P1_CHROMA);
    wire               range_plane      = (state == S_P1_CHROMA);
    wire signed [11:0] unit_luma_x   [0:1];
    wire signed [11:0] unit_chroma_x [0:1];
    wire signed [11:0] unit_row      [0:1];
    wire [8:0]         unit_low      [0:1];
    wire [8:0]         unit_high     [0:1];
    wire [8:0]         unit_row_low  [0:1];
    wire [8:0]         unit_row_high [0:1];

    genvar reference;
    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_range
            wire signed [9:0]  unused_first;
            wire [2:0]         unused_offset;
            wire [1:0]         unused_phase_x;
            wire [1:0]         unused_phase_y;
            wire signed [11:0] unused_row_first;
            wire               unused_plane;
            wire [1:0]         unused_luma_phase;
            wire [1:0]         unused_chroma_phase;
            wire [1:0]         unused_row_phase;

            obmc_part_winparam u_unit (
                .clk              (clk),
                .scan_en          (scan_en),
                .height_last      (height_last),
                .half_word_last   (half_word_last),
                .start_load       (range_start_load),
                .block_row        (block_row),
                .block_column     (block_column),
                .vector_x         (range_vector[32*reference +: 16]),
                .vector_y         (range_vector[32*reference+16 +: 16]),
                .luma_x           (unit_luma_x[reference]),
                .chroma_x         (unit_chroma_x[reference]),
                .first_row        (unit_row[reference]),
                .luma_phase       (unused_luma_phase),
                .chroma_phase     (unused_chroma_phase),
                .row_phase        (unused_row_phase),
                .range_load       (range_luma_load),
                .plane            (range_plane),
                .half_word_first  (unused_first),
                .half_word_offset (unused_offset),
                .half_word_low    (unit_low[reference]),
                .half_word_high   (unit_high[reference]),
                .phase_x          (unused_phase_x),
                .phase_y          (unused_phase_y),
                .row_first        (unused_row_first),
                .tile_row_low     (unit_row_low[reference]),
                .tile_row_high    (unit_row_high[reference]),
                .range_plane      (unused_plane)
            );
        end
    endgenerate


    // Ranges of the phase-1 windows: luma low/high, chroma low/high, rows
    wire [49:0] window_range [0:2][0:1];

    wire range_luma_store   = (state == S_P1_CHROMA);
    wire range_chroma_store = (state == S_P1_SEND) & ~message_sent;

    genvar range_window;
    genvar range_reference;
    generate
        for (range_window = 0; range_window < 3; range_window = range_window + 1) begin : g_range_window
            wire luma_clk;
            wire chroma_clk;

            obmc_clock_gate u_gate_luma (
                .clk         (clk),
                .enable      (range_luma_store & (window_index == range_window)),
                .test_enable (scan_en),
                .gated_clk   (luma_clk)
            );

            obmc_clock_gate u_gate_chroma (
                .clk         (clk),
                .enable      (range_chroma_store & (window_index == range_window)),
                .test_enable (scan_en),
                .gated_clk   (chroma_clk)
            );

            for (range_reference = 0; range_reference < 2; range_reference = range_reference + 1) begin : g_range_reference
                reg [33:0] luma_range;
                reg [15:0] chroma_range;

                always @(posedge luma_clk)
                    luma_range <= {unit_row_high[range_reference], unit_row_low[range_reference],
                                   unit_high[range_reference][8:1], unit_low[range_reference][8:1]};

                always @(posedge chroma_clk)
                    chroma_range <= {unit_high[range_reference][8:1], unit_low[range_reference][8:1]};

                assign window_range[range_window][range_reference] =
                    {luma_range[33:16], chroma_range, luma_range[15:0]};
            end
        end
    endgenerate

    // Window 4 inside a phase-1 window's tile area, both planes and references
    function contained_in;
        input [49:0]        range;
        input signed [11:0] luma_x;
        input signed [11:0] chroma_x;
        input signed [11:0] row_x;
        input [7:0]         column_top;
        input [8:0]         row_top;
        reg signed [13:0]   luma_low;
        reg signed [13:0]   luma_high;
        reg signed [13:0]   chroma_low;
        reg signed [13:0]   chroma_high;
        reg signed [13:0]   row_low;
        reg signed [13:0]   row_high;
        begin
            luma_low    = $signed({6'd0, range[7:0]}) * 14'sd12;
            luma_high   = $signed({6'd0, range[15:8]}) * 14'sd12 + 14'sd1;
            chroma_low  = $signed({6'd0, range[23:16]}) * 14'sd12;
            chroma_high = $signed({6'd0, range[31:24]}) * 14'sd12 - 14'sd2;
            row_low     = $signed({3'd0, range[40:32], 2'd0});
            row_high    = $signed({3'd0, range[49:41], 2'd0}) - 14'sd7;
            contained_in = ((range[7:0] == 8'd0)        | (luma_x >= luma_low)) &
                           ((range[15:8] == column_top) | (luma_x <= luma_high)) &
                           ((range[23:16] == 8'd0)      | (chroma_x >= chroma_low)) &
                           ((range[31:24] == column_top)| (chroma_x <= chroma_high)) &
                           ((range[40:32] == 9'd0)      | (row_x >= row_low)) &
                           ((range[49:41] == row_top)   | (row_x <= row_high));
        end
    endfunction

    wire [2:0] contains;
    genvar candidate;
    generate
        for (candidate = 0; candidate < 3; candidate = candidate + 1) begin : g_inside
            assign contains[candidate] =
                (candidate < window_count) &
                contained_in(window_range[candidate][0], unit_luma_x[0], unit_chroma_x[0],
                             unit_row[0], tile_column_last, tile_row_last) &
                contained_in(window_range[candidate][1], unit_luma_x[1], unit_chroma_x[1],
                             unit_row[1], tile_column_last, tile_row_last);
        end
    endgenerate

    // A taken block reads window 4 through its own token
    wire       decide_contained = (state == S_DECIDE) & (contains != 3'd0) & ~block_taken;
    wire [1:0] container        = contains[0] ? 2'd0 : contains[1] ? 2'd1 : 2'd2;

    // ========================================================================
    // Contexts
    // ========================================================================

    reg         ctx_valid            [0:1];
    wire [7:0]  ctx_row              [0:1];
    wire [7:0]  ctx_column           [0:1];
    wire        ctx_split_row        [0:1];
    wire        ctx_split_column     [0:1];
    reg         ctx_phase1_ready     [0:1];
    reg         ctx_window4_ready    [0:1];
    reg         ctx_contained        [0:1];
    reg         ctx_decided          [0:1];
    reg  [1:0]  ctx_container        [0:1];
    wire [49:0] ctx_origin           [0:1];
    wire [63:0] ctx_vector           [0:1][0:3];
    wire [95:0] ctx_list             [0:1][0:3][0:1];

    // Stored vectors reach the range units from their context register, a
    // cycle after the store read, which keeps the bank outputs off this path
    wire        start_stored  = (state == S_P1_START) | (state == S_W4_START);
    wire [1:0]  start_slot    = (state == S_P1_START) ? window_index : 2'd3;
    wire [63:0] stored_vector = ctx_vector[block_context][start_slot];

    assign range_start_load = start_stored | ((state == S_W4_WAIT) & window4_now);
    assign range_vector     = (state == S_W4_WAIT) ? arrive_vector : stored_vector;

    wire allocate = (state == S_ALLOCATE) & ~ctx_valid[block_context];

    wire vector_store = (state == S_P1_DATA) | (state == S_W4_DATA) |
                        ((state == S_W4_WAIT) & window4_now);
    wire [1:0]  vector_slot = (state == S_P1_DATA) ? window_index : 2'd3;
    wire [63:0] vector_value = (state == S_W4_WAIT) ? arrive_vector : store_data;

    assign vector3_write = (((state == S_W4_WAIT) & window4_now) | (state == S_W4_START)) &
                           (block_context == read_context);
    assign vector3_data  = (state == S_W4_WAIT) ? arrive_vector : ctx_vector[block_context][3];

    // Origins of the containing window: luma and chroma first tile column, first tile row
    wire [49:0] container_origin = {window_range[container][1][40:32],
                                    window_range[container][1][23:16],
                                    window_range[container][1][7:0],
                                    window_range[container][0][40:32],
                                    window_range[container][0][23:16],
                                    window_range[container][0][7:0]};

    integer context_index;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (context_index = 0; context_index < 2; context_index = context_index + 1) begin
                ctx_valid[context_index]         <= 1'b0;
                ctx_phase1_ready[context_index]  <= 1'b0;
                ctx_window4_ready[context_index] <= 1'b0;
                ctx_contained[context_index]     <= 1'b0;
                ctx_decided[context_index]       <= 1'b0;
                ctx_container[context_index]     <= 2'd0;
            end
        end else begin
            if (allocate) begin
                ctx_valid[block_context]         <= 1'b1;
                ctx_phase1_ready[block_context]  <= 1'b0;
                ctx_window4_ready[block_context] <= 1'b0;
                ctx_contained[block_context]     <= 1'b0;
                ctx_decided[block_context]       <= 1'b0;
            end
            if (state == S_DECIDE)
                ctx_decided[block_context] <= 1'b1;
            if (decide_contained) begin
                ctx_window4_ready[block_context] <= 1'b1;
                ctx_contained[block_context]     <= 1'b1;
                ctx_container[block_context]     <= container;
            end
            if (queue_pop) begin
                if (token_phase2)
                    ctx_window4_ready[token_context] <= 1'b1;
                else
                    ctx_phase1_ready[token_context] <= 1'b1;
            end
            if (taken_last)
                ctx_window4_ready[block_context] <= 1'b1;
            if (read_block_done)
                ctx_valid[read_context] <= 1'b0;
        end
    end

    // Wide context fields, one clock gate per field
    genvar slot_context;
    genvar slot_window;
    genvar slot_reference;
    generate
        for (slot_context = 0; slot_context < 2; slot_context = slot_context + 1) begin : g_context
            wire position_clk;

            obmc_clock_gate u_gate_position (
                .clk         (clk),
                .enable      ((allocate & (block_context == slot_context)) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (position_clk)
            );

            reg [7:0] row;
            reg [7:0] column;
            reg       row_split;
            reg       column_split;

            always @(posedge position_clk or negedge rst_n) begin
                if (!rst_n) begin
                    row          <= 8'd0;
                    column       <= 8'd0;
                    row_split    <= 1'b0;
                    column_split <= 1'b0;
                end else begin
                    row          <= block_row;
                    column       <= block_column;
                    row_split    <= split_row;
                    column_split <= split_column;
                end
            end

            assign ctx_row[slot_context]          = row;
            assign ctx_column[slot_context]       = column;
            assign ctx_split_row[slot_context]    = row_split;
            assign ctx_split_column[slot_context] = column_split;

            wire origin_load = decide_contained & (block_context == slot_context);
            wire origin_clk;

            obmc_clock_gate u_gate_origin (
                .clk         (clk),
                .enable      (origin_load),
                .test_enable (scan_en),
                .gated_clk   (origin_clk)
            );

            reg [49:0] origin;

            always @(posedge origin_clk)
                origin <= container_origin;

            assign ctx_origin[slot_context] = origin;

            for (slot_window = 0; slot_window < 4; slot_window = slot_window + 1) begin : g_window
                wire vector_load = vector_store & (block_context == slot_context) &
                                   (vector_slot == slot_window);
                wire vector_clk;

                obmc_clock_gate u_gate_vector (
                    .clk         (clk),
                    .enable      (vector_load),
                    .test_enable (scan_en),
                    .gated_clk   (vector_clk)
                );

                reg [63:0] vector;

                always @(posedge vector_clk)
                    vector <= vector_value;

                assign ctx_vector[slot_context][slot_window] = vector;

                for (slot_reference = 0; slot_reference < 2; slot_reference = slot_reference + 1) begin : g_reference
                    wire list_load = token_valid & (token_context == slot_context) &
                                     (token_window == slot_window) &
                                     (token_reference == slot_reference);
                    wire list_clk;

                    obmc_clock_gate u_gate_list (
                        .clk         (clk),
                        .enable      (list_load),
                        .test_enable (scan_en),
                        .gated_clk   (list_clk)
                    );

                    reg [95:0] list;

                    always @(posedge list_clk)
                        list <= token_list;

                    assign ctx_list[slot_context][slot_window][slot_reference] = list;
                end
            end
        end
    endgenerate

    // Read path view
    assign context_valid         = ctx_valid[read_context];
    assign context_row           = ctx_row[read_context];
    assign context_column        = ctx_column[read_context];
    assign context_split_row     = ctx_split_row[read_context];
    assign context_split_column  = ctx_split_column[read_context];
    assign context_phase1_ready  = ctx_phase1_ready[read_context];
    assign context_window4_ready = ctx_window4_ready[read_context];
    assign context_contained     = ctx_contained[read_context];
    assign context_decided       = ctx_decided[read_context];
    assign context_origin        = ctx_origin[read_context];
    assign context_vector        = ctx_vector[read_context][read_window];

    // ========================================================================
    // Slot lists of the window being read
    // ========================================================================

    // Lists are read in place: a context's lists stay unchanged until its
    // block is done, and window 4 inside a phase-1 area reads that window's
    wire [1:0] load_window = ((read_window == 2'd3) & ctx_contained[read_context]) ?
                             ctx_container[read_context] : read_window;

    assign current_list = {ctx_list[read_context][load_window][1], ctx_list[read_context][load_window][0]};

    // ========================================================================
    // Own messages: requests and releases
    // ========================================================================

    reg release_second;
    wire release_start = release_valid & ~own_valid & ~release_second &
                         ~((state >= S_P1_READ) & (state <= S_P1_SEND));
    wire release_next  = release_second & ~own_valid;
    assign release_done = release_next;

    wire [63:0] request_vector = (state == S_P2_SEND) ? ctx_vector[block_context][3] : store_data;
    wire        request_phase2 = (state == S_P2_SEND);
    wire        request_last   = request_phase2 | (window_index == window_count - 2'd1);
    wire [87:0] request_beat   = {request_phase2 ? 2'd0 : window_index, 1'b0, request_last,
                                  request_phase2 ? 2'd1 : 2'd0, part_id,
                                  block_column, block_row, request_vector};

    wire request_load = ((state == S_P1_DATA) | ((state == S_P2_SEND) & ~message_sent &
                        ~own_valid & ~release_valid & ~release_second & queue_room & request_room));

    wire [87:0] release_beat = {2'd0, release_second, release_second, 2'd2, part_id,
                                release_column, release_row, 12'd0,
                                release_second ? release_mask1 : release_mask0};

    // Corner blocks other than (0, 0) have no phase-1 request, so a one-beat
    // notice tells the top which block waits for its vector
    wire notice_load = (state == S_NOTICE) & ~message_sent & ~own_valid &
                       ~release_valid & ~release_second;
    wire [87:0] notice_beat = {2'd0, 1'b0, 1'b1, 2'd3, part_id, block_column, block_row, 64'd0};

    wire own_load = request_load | notice_load | release_start | release_next;
    wire own_clk;

    obmc_clock_gate u_gate_own (
        .clk         (clk),
        .enable      (own_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (own_clk)
    );

    always @(posedge own_clk or negedge rst_n) begin
        if (!rst_n)
            own_data <= 88'd0;
        else
            own_data <= request_load ? request_beat : notice_load ? notice_beat : release_beat;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_valid      <= 1'b0;
            release_second <= 1'b0;
        end else begin
            if (own_load)
                own_valid <= 1'b1;
            else if (own_ready)
                own_valid <= 1'b0;
            if (release_start)
                release_second <= 1'b1;
            else if (release_next)
                release_second <= 1'b0;
        end
    end

    assign queue_push       = ((state == S_P1_SEND) & message_sent & ~own_valid &
                               (window_index == window_count - 2'd1)) |
                              ((state == S_P2_SEND) & message_sent & ~own_valid);
    assign queue_push_phase = (state == S_P2_SEND);

    // ========================================================================
    // Sequencer
    // ========================================================================

    wire [7:0] column_next = (block_column == column_last) ? column_first : block_column + 8'd1;
    wire       row_wrap    = (block_column == column_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= S_IDLE;
            row_mod3      <= 2'd0;
            block_context <= 1'b0;
            window_index  <= 2'd0;
            message_sent  <= 1'b0;
            read_bank     <= 2'd0;
        end else begin
            if (store_read_valid & store_read_grant)
                read_bank <= store_read_bank;
            case (state)
                S_IDLE: begin
                    if (frame_start) begin
                        state         <= S_ALLOCATE;
                        row_mod3      <= 2'd0;
                    end
                end
                S_ALLOCATE: begin
                    window_index <= 2'd0;
                    message_sent <= 1'b0;
                    if (allocate)
                        state <= (window_count != 2'd0)     ? S_P1_WAIT :
                                 (first_row & first_column) ? S_W4_WAIT : S_NOTICE;
                end
                S_P1_WAIT: begin
                    if (phase1_stored & queue_room & request_room & ~own_valid & ~release_valid &
                        ~release_second)
                        state <= S_P1_READ;
                end
                S_P1_READ: begin
                    message_sent <= 1'b0;
                    if (store_read_grant & ~own_valid)
                        state <= S_P1_ACCESS;
                end
                S_P1_ACCESS: state <= S_P1_DATA;
                S_P1_DATA:   state <= S_P1_START;
                S_P1_START:  state <= S_P1_LUMA;
                S_P1_LUMA:   state <= S_P1_CHROMA;
                S_P1_CHROMA: state <= S_P1_SEND;
                S_P1_SEND: begin
                    message_sent <= 1'b1;
                    if (message_sent & ~own_valid) begin
                        if (window_index == window_count - 2'd1) begin
                            state <= S_W4_WAIT;
                        end else begin
                            window_index <= window_index + 2'd1;
                            state        <= S_P1_READ;
                        end
                    end
                end
                S_W4_WAIT: begin
                    message_sent <= 1'b0;
                    if (window4_now)
                        state <= S_DECIDE;
                    else if (window4_stored)
                        state <= S_W4_READ;
                end
                S_W4_READ: begin
                    if (store_read_grant)
                        state <= S_W4_ACCESS;
                end
                S_W4_ACCESS: state <= S_W4_DATA;
                S_W4_DATA:   state <= S_W4_START;
                S_W4_START:  state <= S_DECIDE;
                S_NOTICE: begin
                    if (notice_load)
                        message_sent <= 1'b1;
                    if (message_sent & ~own_valid)
                        state <= S_W4_WAIT;
                end
                S_DECIDE: begin
                    state <= ((contains != 3'd0) | block_taken) ? S_NEXT : S_P2_SEND;
                end
                S_P2_SEND: begin
                    if (request_load)
                        message_sent <= 1'b1;
                    if (message_sent & ~own_valid)
                        state <= S_NEXT;
                end
                default: begin
                    block_context <= ~block_context;
                    if (row_wrap)
                        row_mod3 <= (row_mod3 == 2'd2) ? 2'd0 : row_mod3 + 2'd1;
                    if (row_wrap & last_row)
                        state <= S_IDLE;
                    else
                        state <= S_ALLOCATE;
                end
            endcase
        end
    end

    assign requests_done = (state == S_IDLE);

    // The next header waits for the last reads and releases, so that a late
    // row count can't free the new frame's vector rows
    assign frame_drained = (state == S_IDLE) & ~ctx_valid[0] & ~ctx_valid[1] &
                           ~release_valid & ~release_second;

    // Block position
    wire position_start = (state == S_IDLE) & frame_start;
    wire position_clk;

    obmc_clock_gate u_gate_position (
        .clk         (clk),
        .enable      ((position_start | (state == S_NEXT)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            block_row    <= 8'd0;
            block_column <= 8'd0;
        end else if (position_start) begin
            block_row    <= 8'd0;
            block_column <= column_first;
        end else begin
            block_column <= column_next;
            if (row_wrap)
                block_row <= block_row + 8'd1;
        end
    end

    // Block rows fully read free their vector-store rows
    wire row_read = read_block_done & (ctx_column[read_context] == column_last);
    wire rows_clk;

    obmc_clock_gate u_gate_rows (
        .clk         (clk),
        .enable      ((frame_start | row_read) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rows_clk)
    );

    always @(posedge rows_clk or negedge rst_n) begin
        if (!rst_n)
            rows_done <= 8'd0;
        else if (frame_start)
            rows_done <= 8'd0;
        else
            rows_done <= ctx_row[read_context] + 8'd1;
    end

endmodule

`default_nettype wire
