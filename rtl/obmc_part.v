// ============================================================================
// obmc_part.v : hardened partition of the compensation unit
// ============================================================================

`default_nettype none

module obmc_part #(
    parameter LANES = 4,
    parameter DEPTH = 10
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire [1:0]   part_id,
    input  wire         fill_in_valid,
    input  wire [143:0] fill_in_data,
    output wire         fill_out_valid,
    output wire [143:0] fill_out_data,
    input  wire         vec_in_valid,
    output wire         vec_in_ready,
    input  wire [80:0]  vec_in_data,
    output wire         vec_out_valid,
    input  wire         vec_out_ready,
    output wire [80:0]  vec_out_data,
    input  wire         pix_in_valid,
    output wire         pix_in_ready,
    input  wire [39:0]  pix_in_data,
    output wire         pix_out_valid,
    input  wire         pix_out_ready,
    output wire [39:0]  pix_out_data,
    input  wire         req_in_valid,
    output wire         req_in_ready,
    input  wire [87:0]  req_in_data,
    output wire         req_out_valid,
    input  wire         req_out_ready,
    output wire [87:0]  req_out_data,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data
);

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_rst_n;
    wire ring_core_rst_n;

    obmc_reset_sync u_reset_sync (
        .clk          (clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (core_rst_n)
    );

    obmc_reset_sync u_ring_reset_sync (
        .clk          (ring_clk),
        .reset_n      (ring_rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (ring_core_rst_n)
    );

    // ========================================================================
    // Partition number
    // ========================================================================

    // The strap is static; a register keeps it off the timed paths
    reg [1:0] part_number;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            part_number <= 2'd0;
        else
            part_number <= part_id;
    end

    // ========================================================================
    // Interconnect
    // ========================================================================

    // geometry
    wire         frame_start;
    wire         frame_ready;
    wire         frame_open;
    wire [7:0]   vector_columns;
    wire [7:0]   vector_rows;
    wire [7:0]   column_first;
    wire [7:0]   column_last;
    wire [5:0]   stripe;
    wire [10:0]  width_last;
    wire [10:0]  height_last;
    wire [8:0]   half_word_last;
    wire [2:0]   edge_offset;
    wire [15:0]  blocks_done;
    wire [7:0]   rows_done;

    // vectors
    wire         arrive_valid;
    wire [7:0]   arrive_row;
    wire [7:0]   arrive_column;
    wire [63:0]  arrive_vector;
    wire         vector_write_valid;
    wire [1:0]   vector_write_bank;
    wire [7:0]   vector_write_word;
    wire [63:0]  vector_write_data;
    wire         vector_write_grant;
    wire         store_read_valid;
    wire [1:0]   store_read_bank;
    wire [7:0]   store_read_word;
    wire         store_read_grant;

    // fill
    wire         fill_write_valid;
    wire         fill_write_reference;
    wire [7:0]   fill_write_address;
    wire [59:0]  fill_write_even;
    wire [59:0]  fill_write_odd;
    wire         token_valid;
    wire [1:0]   token_window;
    wire         token_reference;
    wire         token_phase2;
    wire         token_last;
    wire         token_taken;
    wire [95:0]  token_list;

    // requests
    wire         own_valid;
    wire [87:0]  own_data;
    wire         own_ready;
    wire         release_valid;
    wire [7:0]   release_row;
    wire [7:0]   release_column;
    wire [51:0]  release_mask0;
    wire [51:0]  release_mask1;
    wire         release_done;

    // contexts
    wire         read_context;
    wire [1:0]   read_window;
    wire         read_block_done;
    wire         phase1_done;
    wire         frame_drained;
    wire         context_valid;
    wire [7:0]   context_row;
    wire [7:0]   context_column;
    wire         context_split_row;
    wire         context_split_column;
    wire         context_phase1_ready;
    wire         context_window4_ready;
    wire         context_contained;
    wire         context_decided;
    wire [49:0]  context_origin;
    wire [63:0]  context_vector;
    wire         vector3_write;
    wire [63:0]  vector3_data;
    wire [191:0] current_list;
    wire         requests_done;

    // read path and lanes
    wire         bank_request;
    wire [3:0]   bank_enable;
    wire [31:0]  bank_address;
    wire         bank_blocked;
    wire         lane_load;
    wire [319:0] lane_taps;
    wire [3:0]   lane_phase;
    wire         store_valid;
    wire [3:0]   store_row;
    wire         store_half;
    wire         store_set;
    wire [6:0]   store_info;
    wire [3:0]   store_phase_y;
    wire         store_credit;
    wire [111:0] horizontal;
    wire [895:0] rows0;
    wire [895:0] rows1;
    wire [15:0]  row_valid;
    wire [17:0]  set_info0;
    wire [17:0]  set_info1;
    wire         free_valid;
    wire         free_set;
    wire [1:0]   free_slot;
    wire         free_all;
    wire         free_half;
    wire         beat_valid;
    wire [4:0]   beat_index;
    wire [39:0]  beat_data;
    wire         block_sent;

    // ========================================================================
    // Tile-cache banks
    // ========================================================================

    // Fill writes first, then the read path, then the vector store
    wire [255:0] read_data;
    wire [255:0] capture_data;
    wire [3:0]   vector_write_here;
    wire [3:0]   store_read_here;
    reg  [3:0]   captured;

    assign bank_blocked = fill_write_valid;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire       fill_here  = fill_write_valid & (fill_write_reference == bank / 2);
            wire       read_here  = bank_request & ~bank_blocked & bank_enable[bank];
            wire       busy       = fill_here | read_here;
            assign vector_write_here[bank] = ~busy & vector_write_valid & (vector_write_bank == bank);
            assign store_read_here[bank]   = ~busy & ~vector_write_here[bank] & store_read_valid &
                                             (store_read_bank == bank);

            wire        enable  = busy | vector_write_here[bank] | store_read_here[bank];
            wire        write   = fill_here | vector_write_here[bank];
            wire [7:0]  address = fill_here ? fill_write_address :
                                  read_here ? bank_address[8*bank +: 8] :
                                  vector_write_here[bank] ? vector_write_word : store_read_word;
            wire [63:0] write_data = fill_here ? {4'd0, (bank % 2) ? fill_write_odd : fill_write_even} :
                                     vector_write_data;

            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n)
                    captured[bank] <= 1'b0;
                else
                    captured[bank] <= enable & ~write;
            end

            wire capture_clk;

            obmc_clock_gate u_gate_capture (
                .clk         (clk),
                .enable      (captured[bank]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            // Capture register beside the macro: read data only
            reg [63:0] capture;

            always @(posedge capture_clk)
                capture <= read_data[64*bank +: 64];

            assign capture_data[64*bank +: 64] = capture;
        end
    endgenerate

    assign vector_write_grant = |vector_write_here;
    assign store_read_grant   = |store_read_here;

    obmc_sram_256x64 u_bank0 (
        .clk        (clk),
        .enable     (g_bank[0].enable),
        .write      (g_bank[0].write),
        .address    (g_bank[0].address),
        .write_data (g_bank[0].write_data),
        .read_data  (read_data[63:0])
    );

    obmc_sram_256x64 u_bank1 (
        .clk        (clk),
        .enable     (g_bank[1].enable),
        .write      (g_bank[1].write),
        .address    (g_bank[1].address),
        .write_data (g_bank[1].write_data),
        .read_data  (read_data[127:64])
    );

    obmc_sram_256x64 u_bank2 (
        .clk        (clk),
        .enable     (g_bank[2].enable),
        .write      (g_bank[2].write),
        .address    (g_bank[2].address),
        .write_data (g_bank[2].write_data),
        .read_data  (read_data[191:128])
    );

    obmc_sram_256x64 u_bank3 (
        .clk        (clk),
        .enable     (g_bank[3].enable),
        .write      (g_bank[3].write),
        .address    (g_bank[3].address),
        .write_data (g_bank[3].write_data),
        .read_data  (read_data[255:192])
    );

    // ========================================================================
    // Chains
    // ========================================================================

    obmc_part_fill u_fill (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .part_id         (part_number),
        .fill_in_valid   (fill_in_valid),
        .fill_in_data    (fill_in_data),
        .fill_out_valid  (fill_out_valid),
        .fill_out_data   (fill_out_data),
        .write_valid     (fill_write_valid),
        .write_reference (fill_write_reference),
        .write_address   (fill_write_address),
        .write_even      (fill_write_even),
        .write_odd       (fill_write_odd),
        .token_valid     (token_valid),
        .token_window    (token_window),
        .token_reference (token_reference),
        .token_phase2    (token_phase2),
        .token_last      (token_last),
        .token_taken     (token_taken),
        .token_list      (token_list)
    );

    obmc_part_vecin u_vecin (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .part_id        (part_number),
        .vec_in_valid   (vec_in_valid),
        .vec_in_ready   (vec_in_ready),
        .vec_in_data    (vec_in_data),
        .vec_out_valid  (vec_out_valid),
        .vec_out_ready  (vec_out_ready),
        .vec_out_data   (vec_out_data),
        .frame_open     (frame_open),
        .frame_drained  (frame_drained),
        .rows_done      (rows_done),
        .frame_start    (frame_start),
        .frame_ready    (frame_ready),
        .vector_columns (vector_columns),
        .vector_rows    (vector_rows),
        .column_first   (column_first),
        .column_last    (column_last),
        .stripe         (stripe),
        .width_last     (width_last),
        .height_last    (height_last),
        .half_word_last (half_word_last),
        .edge_offset    (edge_offset),
        .arrive_valid   (arrive_valid),
        .arrive_row     (arrive_row),
        .arrive_column  (arrive_column),
        .arrive_vector  (arrive_vector),
        .write_valid    (vector_write_valid),
        .write_bank     (vector_write_bank),
        .write_word     (vector_write_word),
        .write_data     (vector_write_data),
        .write_grant    (vector_write_grant)
    );

    obmc_part_reqchain u_reqchain (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .req_in_valid  (req_in_valid),
        .req_in_ready  (req_in_ready),
        .req_in_data   (req_in_data),
        .own_valid     (own_valid),
        .own_ready     (own_ready),
        .own_data      (own_data),
        .req_out_valid (req_out_valid),
        .req_out_ready (req_out_ready),
        .req_out_data  (req_out_data)
    );

    // ========================================================================
    // Block sequencing and read path
    // ========================================================================

    obmc_part_sched u_sched (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .part_id               (part_number),
        .frame_start           (frame_ready),
        .vector_rows           (vector_rows),
        .column_first          (column_first),
        .column_last           (column_last),
        .vector_columns        (vector_columns),
        .height_last           (height_last),
        .half_word_last        (half_word_last),
        .tile_column_last      (half_word_last[8:1]),
        .tile_row_last         ({vector_rows - 8'd1, 1'b1}),
        .arrive_valid          (arrive_valid),
        .arrive_row            (arrive_row),
        .arrive_column         (arrive_column),
        .arrive_vector         (arrive_vector),
        .write_pending         (vector_write_valid),
        .store_read_valid      (store_read_valid),
        .store_read_bank       (store_read_bank),
        .store_read_word       (store_read_word),
        .store_read_grant      (store_read_grant),
        .capture_data          (capture_data),
        .token_valid           (token_valid),
        .token_window          (token_window),
        .token_reference       (token_reference),
        .token_last            (token_last),
        .token_taken           (token_taken),
        .token_list            (token_list),
        .own_valid             (own_valid),
        .own_data              (own_data),
        .own_ready             (own_ready),
        .release_valid         (release_valid),
        .release_row           (release_row),
        .release_column        (release_column),
        .release_mask0         (release_mask0),
        .release_mask1         (release_mask1),
        .release_done          (release_done),
        .read_context          (read_context),
        .read_window           (read_window),
        .read_block_done       (read_block_done),
        .phase1_done           (phase1_done),
        .context_valid         (context_valid),
        .context_row           (context_row),
        .context_column        (context_column),
        .context_split_row     (context_split_row),
        .context_split_column  (context_split_column),
        .context_phase1_ready  (context_phase1_ready),
        .context_window4_ready (context_window4_ready),
        .context_contained     (context_contained),
        .context_decided       (context_decided),
        .context_origin        (context_origin),
        .context_vector        (context_vector),
        .vector3_write         (vector3_write),
        .vector3_data          (vector3_data),
        .current_list          (current_list),
        .rows_done             (rows_done),
        .requests_done         (requests_done),
        .frame_drained         (frame_drained)
    );

    obmc_part_readpath #(
        .CREDITS (DEPTH)
    ) u_readpath (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .scan_en               (scan_en),
        .height_last           (height_last),
        .half_word_last        (half_word_last),
        .edge_offset           (edge_offset),
        .read_context          (read_context),
        .read_window           (read_window),
        .read_block_done       (read_block_done),
        .phase1_done           (phase1_done),
        .context_valid         (context_valid),
        .context_row           (context_row),
        .context_column        (context_column),
        .context_split_row     (context_split_row),
        .context_split_column  (context_split_column),
        .context_phase1_ready  (context_phase1_ready),
        .context_window4_ready (context_window4_ready),
        .context_contained     (context_contained),
        .context_decided       (context_decided),
        .context_origin        (context_origin),
        .context_vector        (context_vector),
        .vector3_write         (vector3_write),
        .vector3_data          (vector3_data),
        .current_list          (current_list),
        .bank_request          (bank_request),
        .bank_enable           (bank_enable),
        .bank_address          (bank_address),
        .bank_blocked          (bank_blocked),
        .capture_data          (capture_data),
        .lane_load             (lane_load),
        .lane_taps             (lane_taps),
        .lane_phase            (lane_phase),
        .store_valid           (store_valid),
        .store_row             (store_row),
        .store_half            (store_half),
        .store_set             (store_set),
        .store_info            (store_info),
        .store_phase_y         (store_phase_y),
        .store_credit          (store_credit),
        .release_valid         (release_valid),
        .release_row           (release_row),
        .release_column        (release_column),
        .release_mask0         (release_mask0),
        .release_mask1         (release_mask1),
        .release_done          (release_done)
    );

    // ========================================================================
    // Horizontal lanes and h' stores
    // ========================================================================

    genvar reference;
    genvar lane;
    generate
        for (reference = 0; reference < 2; reference = reference + 1) begin : g_reference
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                obmc_part_hlane u_horizontal (
                    .clk     (clk),
                    .scan_en (scan_en),
                    .load    (lane_load),
                    .phase   (lane_phase[2*reference +: 2]),
                    .tap0    (lane_taps[160*reference+40*lane +: 10]),
                    .tap1    (lane_taps[160*reference+40*lane+10 +: 10]),
                    .tap2    (lane_taps[160*reference+40*lane+20 +: 10]),
                    .tap3    (lane_taps[160*reference+40*lane+30 +: 10]),
                    .result  (horizontal[56*reference+14*lane +: 14])
                );
            end
        end
    endgenerate

    obmc_part_hstore #(
        .DEPTH (DEPTH)
    ) u_hstore (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write_valid   (store_valid),
        .write_data    (horizontal),
        .write_row     (store_row),
        .write_half    (store_half),
        .write_set     (store_set),
        .write_info    (store_info),
        .write_phase_y (store_phase_y),
        .credit        (store_credit),
        .rows0         (rows0),
        .rows1         (rows1),
        .row_valid     (row_valid),
        .set_info0     (set_info0),
        .set_info1     (set_info1),
        .free_valid    (free_valid),
        .free_set      (free_set),
        .free_slot     (free_slot),
        .free_all      (free_all),
        .free_half     (free_half)
    );

    // ========================================================================
    // Vertical lanes, blending, output
    // ========================================================================

    obmc_part_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .rows0      (rows0),
        .rows1      (rows1),
        .row_valid  (row_valid),
        .set_info0  (set_info0),
        .set_info1  (set_info1),
        .free_valid (free_valid),
        .free_set   (free_set),
        .free_slot  (free_slot),
        .free_all   (free_all),
        .free_half  (free_half),
        .block_sent (block_sent),
        .beat_valid (beat_valid),
        .beat_index (beat_index),
        .beat_data  (beat_data)
    );

    obmc_part_outbuf u_outbuf (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .part_id       (part_number),
        .frame_start   (frame_start),
        .vector_rows   (vector_rows),
        .stripe        (stripe),
        .frame_open    (frame_open),
        .blocks_done   (blocks_done),
        .block_sent    (block_sent),
        .beat_valid    (beat_valid),
        .beat_index    (beat_index),
        .beat_data     (beat_data),
        .pix_in_valid  (pix_in_valid),
        .pix_in_ready  (pix_in_ready),
        .pix_in_data   (pix_in_data),
        .pix_out_valid (pix_out_valid),
        .pix_out_ready (pix_out_ready),
        .pix_out_data  (pix_out_data)
    );

    // ========================================================================
    // Register ring node
    // ========================================================================

    obmc_part_ring u_ring (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .frame_busy     (frame_open),
        .blocks_done    (blocks_done),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .scan_en        (scan_en),
        .part_id        (part_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

endmodule

`default_nettype wire
