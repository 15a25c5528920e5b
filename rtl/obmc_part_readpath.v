// ============================================================================
// obmc_part_readpath.v : tile-cache read sequencer, gather and lane select
// ============================================================================

`default_nettype none

module obmc_part_readpath #(
    parameter CREDITS = 10
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // frame geometry
    input  wire [10:0]   height_last,
    input  wire [8:0]    half_word_last,
    input  wire [2:0]    edge_offset,

    // block context of the read path
    output reg           read_context,
    output wire [1:0]    read_window,
    output wire          read_block_done,
    output wire          phase1_done,
    input  wire          context_valid,
    input  wire [7:0]    context_row,
    input  wire [7:0]    context_column,
    input  wire          context_split_row,
    input  wire          context_split_column,
    input  wire          context_phase1_ready,
    input  wire          context_window4_ready,
    input  wire          context_contained,
    input  wire          context_decided,
    input  wire [49:0]   context_origin,
    input  wire [63:0]   context_vector,
    input  wire          vector3_write,
    input  wire [63:0]   vector3_data,
    input  wire [191:0]  current_list,

    // bank access, R0 register
    output wire          bank_request,
    output wire [3:0]    bank_enable,
    output wire [31:0]   bank_address,
    input  wire          bank_blocked,
    input  wire [255:0]  capture_data,

    // horizontal lanes, R4 register
    output reg           lane_load,
    output reg  [319:0]  lane_taps,
    output reg  [3:0]    lane_phase,

    // h' store write tags, H1 register
    output reg           store_valid,
    output reg  [3:0]    store_row,
    output reg           store_half,
    output reg           store_set,
    output reg  [6:0]    store_info,
    output reg  [3:0]    store_phase_y,
    input  wire          store_credit,

    // releases
    output reg           release_valid,
    output reg  [7:0]    release_row,
    output reg  [7:0]    release_column,
    output reg  [51:0]   release_mask0,
    output reg  [51:0]   release_mask1,
    input  wire          release_done
);

    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_H0_CUR = 3'd1;
    localparam [2:0] OP_H0_PC  = 3'd2;
    localparam [2:0] OP_H1_PC  = 3'd3;
    localparam [2:0] OP_H1_PP  = 3'd4;

    localparam [1:0] MODE_NORMAL = 2'd0;
    localparam [1:0] MODE_LEFT   = 2'd1;
    localparam [1:0] MODE_EDGE   = 2'd2;
    localparam [1:0] MODE_BEYOND = 2'd3;

    localparam [2:0] P_IDLE   = 3'd0;
    localparam [2:0] P_LOAD   = 3'd1;
    localparam [2:0] P_WAIT   = 3'd2;
    localparam [2:0] P_RUN    = 3'd3;
    localparam [2:0] P_CHROMA = 3'd4;
    localparam [2:0] P_NEXT   = 3'd5;

    // ========================================================================
    // Window and pass sequencer
    // ========================================================================

    reg  [2:0] state;
    reg  [1:0] window;
    reg        plane;
    reg        pass_set;
    reg  [4:0] step;
    reg  [1:0] age;
    reg  [4:0] credit;
    reg        phase1_released;

    wire [1:0] window_count = (context_split_row & context_split_column) ? 2'd3 :
                              (context_split_row | context_split_column) ? 2'd1 : 2'd0;
    wire       window4      = (window == 2'd3);
    wire       use_container = window4 & context_contained;
    wire       to_phase2     = window4 & ~context_contained;
    wire       window_ready = window4 ? context_window4_ready : context_phase1_ready;

    // Weight types: column 0 left, 1 right, 2 full; row 0 top, 1 bottom, 2 full
    reg [1:0] weight_x;
    reg [1:0] weight_y;
    always @(*) begin
        if (context_split_row & context_split_column) begin
            weight_x = (window == 2'd0 || window == 2'd2) ? 2'd0 : 2'd1;
            weight_y = (window == 2'd0 || window == 2'd1) ? 2'd0 : 2'd1;
        end else if (context_split_row) begin
            weight_x = 2'd2;
            weight_y = window4 ? 2'd1 : 2'd0;
        end else if (context_split_column) begin
            weight_x = window4 ? 2'd1 : 2'd0;
            weight_y = 2'd2;
        end else begin
            weight_x = 2'd2;
            weight_y = 2'd2;
        end
    end
    wire first_window = (window == 2'd0) | (window_count == 2'd0);
    wire [6:0] pass_info = {plane, weight_x, weight_y, first_window, window4};

    // Window 4 luma reads the first four rows ahead of the rest
    wire       early_order = window4 & ~plane;
    wire [4:0] pass_steps  = early_order ? 5'd26 : 5'd22;

    reg  [3:0] step_row;
    reg        step_second;
    reg  [2:0] step_op;
    reg  [3:0] step_op_row;
    reg        step_drain;
    wire [4:0] late_step = early_order ? step - 5'd4 : step;
    always @(*) begin
        step_row    = 4'd0;
        step_second = 1'b0;
        step_op     = OP_NONE;
        step_op_row = 4'd0;
        step_drain  = 1'b0;
        if (step == pass_steps) begin
            step_drain  = 1'b1;
            step_op     = OP_H1_PP;
            step_op_row = 4'd10;
            step_row    = 4'd10;
        end else if (early_order & (step < 5'd4)) begin
            step_row    = step[3:0];
            step_op     = OP_H0_CUR;
            step_op_row = step[3:0];
        end else if (early_order & (step < 5'd12)) begin
            step_row    = {2'd0, late_step[2:1]};
            step_second = late_step[0];
            step_op     = late_step[0] ? OP_H1_PC : OP_NONE;
            step_op_row = {2'd0, late_step[2:1]};
        end else begin
            step_row    = late_step[4:1];
            step_second = late_step[0];
            if (late_step[0]) begin
                step_op     = OP_H0_PC;
                step_op_row = late_step[4:1];
            end else if (late_step[4:1] > (early_order ? 4'd4 : 4'd0)) begin
                step_op     = OP_H1_PP;
                step_op_row = late_step[4:1] - 4'd1;
            end
        end
    end

    // R0 register occupancy and issue
    reg  r0_valid;
    reg  r0_drain;
    wire r0_issue   = r0_valid & (r0_drain | ~bank_blocked);
    wire r0_free    = ~r0_valid | r0_issue;
    wire step_needs_credit = (step_op != OP_NONE);
    // Window 4 waits until the phase-1 slots are released or known to be
    // shared. It may start in the cycle of the release, because its own reads
    // never add to the phase-1 mask.
    wire release_phase1;
    wire phase1_settled = ~window4 | context_contained | phase1_released | release_phase1;
    // A taken token can come ahead of the vector, so window 4 also waits for
    // the sequencer's decision, which follows the vector's store
    wire window_go  = (state == P_WAIT) & window_ready & phase1_settled & (age == 2'd2) &
                      ~(vector3_write & window4) & (~window4 | context_decided);
    wire step_load  = ((state == P_RUN) | window_go) & r0_free & (~step_needs_credit | (credit != 5'd0));
    wire pass_end   = step_load & (step == pass_steps);

    wire window_last_phase1 = ~window4 & (window == window_count - 2'd1);
    wire release_free       = ~release_valid | release_done;
    assign release_phase1   = (state == P_WAIT) & window4 & context_decided & ~context_contained &
                              ~phase1_released & release_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= P_IDLE;
            read_context    <= 1'b0;
            window          <= 2'd0;
            plane           <= 1'b0;
            pass_set        <= 1'b0;
            step            <= 5'd0;
            age             <= 2'd0;
            phase1_released <= 1'b0;
        end else begin
            case (state)
                P_IDLE: begin
                    phase1_released <= (window_count == 2'd0);
                    if (context_valid) begin
                        window <= (window_count == 2'd0) ? 2'd3 : 2'd0;
                        state  <= P_LOAD;
                    end
                end
                P_LOAD: begin
                    age   <= 2'd1;
                    step  <= 5'd0;
                    plane <= 1'b0;
                    state <= P_WAIT;
                end
                P_WAIT: begin
                    if (release_phase1)
                        phase1_released <= 1'b1;
                    if (vector3_write & window4)
                        age <= 2'd1;
                    else if (age != 2'd2)
                        age <= age + 2'd1;
                    if (window_go) begin
                        step  <= step_load ? 5'd1 : 5'd0;
                        state <= P_RUN;
                    end
                end
                P_RUN: begin
                    if (step_load)
                        step <= step + 5'd1;
                    if (pass_end) begin
                        pass_set <= ~pass_set;
                        step     <= 5'd0;
                        if (!plane) begin
                            plane <= 1'b1;
                            state <= P_CHROMA;
                        end else begin
                            state <= P_NEXT;
                        end
                    end
                end
                P_CHROMA: begin
                    state <= P_RUN;
                end
                default: begin
                    if (!window4) begin
                        window <= window_last_phase1 ? 2'd3 : window + 2'd1;
                        state  <= P_LOAD;
                    end else if (release_free) begin
                        read_context <= ~read_context;
                        state        <= P_IDLE;
                    end
                end
            endcase
        end
    end

    assign read_window     = window;
    assign read_block_done = (state == P_NEXT) & window4 & release_free;
    assign phase1_done     = release_phase1;

    // ========================================================================
    // Window parameters, one unit per reference
    // ========================================================================

    wire [63:0] window_vector = (vector3_write & window4) ? vector3_data : context_vector;
    wire        start_load    = (state == P_LOAD) | (state == P_WAIT);
    wire        range_load    = (state == P_WAIT) | (state == P_CHROMA);

    wire signed [9:0]  word_first  [0:1];
    wire [2:0]         word_offset [0:1];
    wire [8:0]         word_low    [0:1];
    wire [8:0]         word_high   [0:1];
    wire [1:0]         phase_x     [0:1];
    wire [1:0]         phase_y     [0:1];
    wire signed [11:0] row_first   [0:1];
    wire [8:0]         tile_row    [0:1];

    genvar reference;
    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_param
            wire signed [11:0] unused_luma_x;
            wire signed [11:0] unused_chroma_x;
            wire signed [11:0] unused_row;
            wire [1:0]         unused_luma_phase;
            wire [1:0]         unused_chroma_phase;
            wire [1:0]         unused_row_phase;
            wire [8:0]         unused_row_high;
            wire               unused_plane;

            obmc_part_winparam u_param (
                .clk              (clk),
                .scan_en          (scan_en),
                .height_last      (height_last),
                .half_word_last   (half_word_last),
                .start_load       (start_load),
                .block_row        (context_row),
                .block_column     (context_column),
                .vector_x         (window_vector[32*reference +: 16]),
                .vector_y         (window_vector[32*reference+16 +: 16]),
                .luma_x           (unused_luma_x),
                .chroma_x         (unused_chroma_x),
                .first_row        (unused_row),
                .luma_phase       (unused_luma_phase),
                .chroma_phase     (unused_chroma_phase),
                .row_phase        (unused_row_phase),
                .range_load       (range_load),
                .plane            (plane),
                .half_word_first  (word_first[reference]),
                .half_word_offset (word_offset[reference]),
                .half_word_low    (word_low[reference]),
                .half_word_high   (word_high[reference]),
                .phase_x          (phase_x[reference]),
                .phase_y          (phase_y[reference]),
                .row_first        (row_first[reference]),
                .tile_row_low     (tile_row[reference]),
                .tile_row_high    (unused_row_high),
                .range_plane      (unused_plane)
            );
        end
    endgenerate

    // ========================================================================
    // R0: bank addresses
    // ========================================================================

    function [1:0] word_mode;
        input signed [10:0] word;
        input [8:0]         last;
        begin
            if (word < 11'sd0)
                word_mode = MODE_LEFT;
            else if (word > $signed({2'd0, last}))
                word_mode = MODE_BEYOND;
            else if (word == $signed({2'd0, last}))
                word_mode = MODE_EDGE;
            else
                word_mode = MODE_NORMAL;
        end
    endfunction

    function [8:0] clamp_word;
        input signed [10:0] word;
        input [8:0]         low;
        input [8:0]         high;
        begin
            if (word < $signed({2'd0, low}))
                clamp_word = low;
            else if (word > $signed({2'd0, high}))
                clamp_word = high;
            else
                clamp_word = word[8:0];
        end
    endfunction

    wire [15:0] next_address  [0:1];
    wire [1:0]  next_enable   [0:1];
    wire [5:0]  next_gather   [0:1];

    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_address
            wire [95:0] list = current_list[96*reference +: 96];
            wire [24:0] container_origin = context_origin[25*reference +: 25];
            wire [7:0]  origin_column = use_container ?
                                        (plane ? container_origin[15:8] : container_origin[7:0]) :
                                        word_low[reference][8:1];
            wire [8:0]  origin_row    = use_container ? container_origin[24:16] : tile_row[reference];

            // Row, clamped to the plane
            wire signed [12:0] row_raw = row_first[reference] + $signed({9'd0, step_row});
            wire [10:0] row_clamped = row_raw[12] ? 11'd0 :
                                      (row_raw > $signed({2'd0, height_last})) ? height_last :
                                      row_raw[10:0];
            wire [8:0]  tile_row_offset = row_clamped[10:2] - origin_row;

            // Two six-sample words of the pair
            wire signed [10:0] word_a = word_first[reference] + (step_second ? 11'sd2 : 11'sd0);
            wire signed [10:0] word_b = word_a + 11'sd1;
            wire [8:0] held_a = clamp_word(word_a, word_low[reference], word_high[reference]);
            wire [8:0] held_b = clamp_word(word_b, word_low[reference], word_high[reference]);
            wire [7:0] column_a = held_a[8:1] - origin_column;
            wire [7:0] column_b = held_b[8:1] - origin_column;
            wire [3:0] entry_a  = {plane, tile_row_offset[1:0], column_a[0]};
            wire [3:0] entry_b  = {plane, tile_row_offset[1:0], column_b[0]};
            wire [5:0] slot_a   = list[6*entry_a +: 6];
            wire [5:0] slot_b   = list[6*entry_b +: 6];

            wire [7:0] address_a = {slot_a, row_clamped[1:0]};
            wire [7:0] address_b = {slot_b, row_clamped[1:0]};

            assign next_address[reference] = held_a[0] ? {address_a, address_b} : {address_b, address_a};
            assign next_enable[reference]  = {held_a[0] | held_b[0], ~held_a[0] | ~held_b[0]};
            assign next_gather[reference]  = {word_mode(word_b, half_word_last), word_mode(word_a, half_word_last),
                                              held_b[0], held_a[0]};
        end
    endgenerate

    reg  [31:0] r0_address;
    reg  [3:0]  r0_enable;
    reg  [2:0]  r0_op;
    reg  [3:0]  r0_op_row;
    reg  [11:0] r0_gather;
    reg  [7:0]  r0_lane;
    reg         r0_set;
    reg  [6:0]  r0_info;

    wire r0_clk;

    obmc_clock_gate u_gate_r0 (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (scan_en),
        .gated_clk   (r0_clk)
    );

    always @(posedge r0_clk) begin
        r0_address <= {next_address[1], next_address[0]};
        r0_enable  <= step_drain ? 4'd0 : {next_enable[1], next_enable[0]};
        r0_op      <= step_op;
        r0_op_row  <= step_op_row;
        r0_gather  <= {next_gather[1], next_gather[0]};
        r0_lane    <= {phase_y[1], phase_x[1], phase_y[0], phase_x[0]};
        r0_set     <= pass_set;
        r0_info    <= pass_info;
    end

    reg [5:0] r0_offsets;
    reg       r0_phase2;
    always @(posedge r0_clk) begin
        r0_offsets <= {word_offset[1], word_offset[0]};
        r0_phase2  <= to_phase2;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r0_valid <= 1'b0;
            r0_drain <= 1'b0;
        end else if (r0_free) begin
            r0_valid <= step_load;
            r0_drain <= step_drain;
        end
    end

    assign bank_request = r0_valid & ~r0_drain;
    assign bank_enable  = r0_enable & {4{r0_valid}};
    assign bank_address = r0_address;

    // Credits for the h' store queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit <= CREDITS;
        else
            credit <= credit - {4'd0, step_load & step_needs_credit} + {4'd0, store_credit};
    end

    // ========================================================================
    // Slot masks for the releases
    // ========================================================================

    wire [51:0] phase1_mask [0:1];
    wire [51:0] phase2_mask [0:1];
    wire        release_block  = read_block_done;

    // Slots are collected from the R0 register as each read issues
    wire        mask_add    = r0_issue & ~r0_drain;

    wire clear_phase1 = release_phase1 | (release_block & ~phase1_released);
    wire add_phase1   = mask_add & ~r0_phase2;
    wire add_phase2   = mask_add & r0_phase2;

    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_mask
            wire [5:0]  slot_low  = r0_address[16*reference+2 +: 6];
            wire [5:0]  slot_high = r0_address[16*reference+10 +: 6];
            wire [51:0] slots     = (52'd1 << slot_low) | (52'd1 << slot_high);
            wire        phase1_clk;
            wire        phase2_clk;

            // Reset opens the gate, so that the register below is reset even
            // when the reset starts low and never falls
            obmc_clock_gate u_gate_phase1 (
                .clk         (clk),
                .enable      ((clear_phase1 | add_phase1) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (phase1_clk)
            );

            obmc_clock_gate u_gate_phase2 (
                .clk         (clk),
                .enable      ((release_block | add_phase2) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (phase2_clk)
            );

            reg [51:0] phase1;
            reg [51:0] phase2;

            always @(posedge phase1_clk or negedge rst_n) begin
                if (!rst_n)
                    phase1 <= 52'd0;
                else if (clear_phase1)
                    phase1 <= 52'd0;
                else
                    phase1 <= phase1 | slots;
            end

            always @(posedge phase2_clk or negedge rst_n) begin
                if (!rst_n)
                    phase2 <= 52'd0;
                else if (release_block)
                    phase2 <= 52'd0;
                else
                    phase2 <= phase2 | slots;
            end

            assign phase1_mask[reference] = phase1;
            assign phase2_mask[reference] = phase2;
        end
    endgenerate

    // After window 4: the phase-2 release, or phase 1 when window 4 used its slots
    wire release_load = release_phase1 | release_block;
    wire release_clk;

    obmc_clock_gate u_gate_release (
        .clk         (clk),
        .enable      (release_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    always @(posedge release_clk or negedge rst_n) begin
        if (!rst_n) begin
            release_row    <= 8'd0;
            release_column <= 8'd0;
            release_mask0  <= 52'd0;
            release_mask1  <= 52'd0;
        end else begin
            release_row    <= context_row;
            release_column <= context_column;
            if (release_phase1 | context_contained) begin
                release_mask0 <= phase1_mask[0];
                release_mask1 <= phase1_mask[1];
            end else begin
                release_mask0 <= phase2_mask[0];
                release_mask1 <= phase2_mask[1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            release_valid <= 1'b0;
        else if (release_load)
            release_valid <= 1'b1;
        else if (release_done)
            release_valid <= 1'b0;
    end

    // ========================================================================
    // R1 and R2: tags beside the SRAM access and the capture registers
    // ========================================================================

    reg        r1_valid;
    reg        r2_valid;
    reg [2:0]  r1_op;
    reg [2:0]  r2_op;
    reg [3:0]  r1_op_row;
    reg [3:0]  r2_op_row;
    reg [11:0] r1_gather;
    reg [11:0] r2_gather;
    reg [7:0]  r1_lane;
    reg [7:0]  r2_lane;
    reg [5:0]  r1_offsets;
    reg [5:0]  r2_offsets;
    reg        r1_set;
    reg        r2_set;
    reg [6:0]  r1_info;
    reg [6:0]  r2_info;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_valid <= 1'b0;
            r2_valid <= 1'b0;
        end else begin
            r1_valid <= r0_issue;
            r2_valid <= r1_valid;
        end
    end

    wire r1_clk;
    wire r2_clk;

    obmc_clock_gate u_gate_r1 (
        .clk         (clk),
        .enable      (r0_issue),
        .test_enable (scan_en),
        .gated_clk   (r1_clk)
    );

    obmc_clock_gate u_gate_r2 (
        .clk         (clk),
        .enable      (r1_valid),
        .test_enable (scan_en),
        .gated_clk   (r2_clk)
    );

    always @(posedge r1_clk) begin
        r1_op      <= r0_op;
        r1_op_row  <= r0_op_row;
        r1_gather  <= r0_gather;
        r1_lane    <= r0_lane;
        r1_offsets <= r0_offsets;
        r1_set     <= r0_set;
        r1_info    <= r0_info;
    end

    always @(posedge r2_clk) begin
        r2_op      <= r1_op;
        r2_op_row  <= r1_op_row;
        r2_gather  <= r1_gather;
        r2_lane    <= r1_lane;
        r2_offsets <= r1_offsets;
        r2_set     <= r1_set;
        r2_info    <= r1_info;
    end

    // ========================================================================
    // R3: bank select, gather and edge repeat
    // ========================================================================

    wire        r3_plane = r2_info[6];
    wire [2:0]  edge_cr  = edge_offset;
    wire [2:0]  edge_cb  = edge_offset - 3'd1;

    reg  [119:0] cur     [0:1];
    reg  [119:0] prev    [0:1];
    reg  [119:0] prev2   [0:1];
    wire [119:0] gathered [0:1];

    genvar word_slot;
    genvar sample;
    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_gather
            wire [59:0] even_word = capture_data[128*reference +: 60];
            wire [59:0] odd_word  = capture_data[128*reference+64 +: 60];
            wire [5:0]  info = r2_gather[6*reference +: 6];

            for (word_slot = 0; word_slot < 2; word_slot = word_slot + 1) begin : g_slot
                wire [59:0] word = info[word_slot] ? odd_word : even_word;
                wire [1:0]  mode = info[2+2*word_slot +: 2];

                for (sample = 0; sample < 6; sample = sample + 1) begin : g_sample
                    wire [2:0] edge_index = ~r3_plane ? edge_cr : ((sample % 2) ? edge_cr : edge_cb);
                    wire [2:0] left_index = (r3_plane && (sample % 2)) ? 3'd1 : 3'd0;
                    wire       past_edge  = (mode == MODE_BEYOND) |
                                            ((mode == MODE_EDGE) & (sample > edge_index));
                    wire [2:0] index      = (mode == MODE_LEFT) ? left_index :
                                            past_edge ? edge_index : sample;
                    assign gathered[reference][60*word_slot+10*sample +: 10] = word[10*index +: 10];
                end
            end
        end
    endgenerate

    reg        r3_valid;
    reg [2:0]  r3_op;
    reg [3:0]  r3_op_row;
    reg [7:0]  r3_lane;
    reg [5:0]  r3_offsets;
    reg        r3_set;
    reg [6:0]  r3_info;

    wire r3_clk;

    obmc_clock_gate u_gate_r3 (
        .clk         (clk),
        .enable      (r2_valid),
        .test_enable (scan_en),
        .gated_clk   (r3_clk)
    );

    always @(posedge r3_clk) begin
        cur[0]     <= gathered[0];
        cur[1]     <= gathered[1];
        prev[0]    <= cur[0];
        prev[1]    <= cur[1];
        prev2[0]   <= prev[0];
        prev2[1]   <= prev[1];
        r3_op      <= r2_op;
        r3_op_row  <= r2_op_row;
        r3_lane    <= r2_lane;
        r3_offsets <= r2_offsets;
        r3_set     <= r2_set;
        r3_info    <= r2_info;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            r3_valid <= 1'b0;
        else
            r3_valid <= r2_valid;
    end

    // ========================================================================
    // R4: per-lane sample select across words
    // ========================================================================

    wire r4_active = r3_valid & (r3_op != OP_NONE);
    wire r4_half   = (r3_op == OP_H1_PC) | (r3_op == OP_H1_PP);
    wire r4_plane  = r3_info[6];
    wire [319:0] taps_next;

    genvar lane;
    genvar tap;
    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_select
            wire [239:0] window_samples = (r3_op == OP_H1_PP) ? {prev[reference], prev2[reference]} :
                                          (r3_op == OP_H0_CUR) ? {cur[reference], cur[reference]} :
                                          {cur[reference], prev[reference]};
            wire [2:0]   offset = r3_offsets[3*reference +: 3];
            wire [179:0] aligned = window_samples >> (10 * offset);

            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
                    wire [3:0] position = {1'b0, r4_half, 2'd0} + lane + (r4_plane ? 2 * tap : tap);
                    assign taps_next[160*reference+40*lane+10*tap +: 10] = aligned[10*position +: 10];
                end
            end
        end
    endgenerate

    reg        r4_valid;
    reg [3:0]  r4_op_row;
    reg        r4_half_reg;
    reg [3:0]  r4_phase_y;
    reg        r4_set;
    reg [6:0]  r4_info;

    wire r4_clk;

    obmc_clock_gate u_gate_r4 (
        .clk         (clk),
        .enable      (r4_active),
        .test_enable (scan_en),
        .gated_clk   (r4_clk)
    );

    always @(posedge r4_clk) begin
        lane_taps   <= taps_next;
        lane_phase  <= {r3_lane[5:4], r3_lane[1:0]};
        r4_op_row   <= r3_op_row;
        r4_half_reg <= r4_half;
        r4_phase_y  <= {r3_lane[7:6], r3_lane[3:2]};
        r4_set      <= r3_set;
        r4_info     <= r3_info;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r4_valid  <= 1'b0;
            lane_load <= 1'b0;
        end else begin
            r4_valid  <= r4_active;
            lane_load <= r4_active;
        end
    end

    // ========================================================================
    // H1 tags, written with the H2 result
    // ========================================================================

    wire h1_clk;

    obmc_clock_gate u_gate_h1 (
        .clk         (clk),
        .enable      (r4_valid),
        .test_enable (scan_en),
        .gated_clk   (h1_clk)
    );

    always @(posedge h1_clk) begin
        store_row     <= r4_op_row;
        store_half    <= r4_half_reg;
        store_set     <= r4_set;
        store_info    <= r4_info;
        store_phase_y <= r4_phase_y;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_valid <= 1'b0;
        else
            store_valid <= r4_valid;
    end

endmodule

`default_nettype wire
