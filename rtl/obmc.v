// ============================================================================
// obmc.v : overlapped block motion compensation top level
// ============================================================================

module obmc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         vec_valid,
    output wire         vec_ready,
    input  wire [63:0]  vec_data,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [31:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    output wire         pix_valid,
    input  wire         pix_ready,
    output wire [39:0]  pix_data,

    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out
);

    // ========================================================================
    // Resets
    // ========================================================================
    wire core_rst_n;
    wire ring_core_rst_n;

    obmc_reset_sync u_reset_sync_core (
        .clk          (clk),
        .reset_n      (rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (core_rst_n)
    );

    obmc_reset_sync u_reset_sync_ring (
        .clk          (ring_clk),
        .reset_n      (ring_rst_n),
        .scan_mode    (scan_mode),
        .sync_reset_n (ring_core_rst_n)
    );

    // ========================================================================
    // Ring node and frame configuration
    // ========================================================================
    wire        top_ring_valid;
    wire [7:0]  top_ring_data;

    wire        frame_start;
    wire        frame_done;
    wire        axi_error_event;
    wire [7:0]  frame_width;
    wire [7:0]  frame_height;
    wire [7:0]  frame_stride;
    wire [25:0] ref0_luma_base;
    wire [25:0] ref0_chroma_base;
    wire [25:0] ref1_luma_base;
    wire [25:0] ref1_chroma_base;

    obmc_ring u_ring (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_core_rst_n),
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .scan_mode        (scan_mode),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (top_ring_valid),
        .ring_out_data    (top_ring_data),
        .frame_start      (frame_start),
        .frame_done       (frame_done),
        .axi_error_event  (axi_error_event),
        .frame_width      (frame_width),
        .frame_height     (frame_height),
        .frame_stride     (frame_stride),
        .ref0_luma_base   (ref0_luma_base),
        .ref0_chroma_base (ref0_chroma_base),
        .ref1_luma_base   (ref1_luma_base),
        .ref1_chroma_base (ref1_chroma_base)
    );

    // ========================================================================
    // Vector intake
    // ========================================================================
    wire        vec_south_valid;
    wire        vec_south_ready;
    wire [80:0] vec_south_data;
    wire        vec_north_valid;
    wire        vec_north_ready;
    wire [80:0] vec_north_data;
    wire        intake_held_valid;
    wire [80:0] intake_held_data;
    wire        intake_hold;

    obmc_intake u_intake (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .frame_start  (frame_start),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .vec_valid    (vec_valid),
        .vec_ready    (vec_ready),
        .vec_data     (vec_data),
        .south_valid  (vec_south_valid),
        .south_ready  (vec_south_ready),
        .south_data   (vec_south_data),
        .north_valid  (vec_north_valid),
        .north_ready  (vec_north_ready),
        .north_data   (vec_north_data),
        .send_valid   (intake_held_valid),
        .send_data    (intake_held_data),
        .send_stop    (intake_hold)
    );

    // ========================================================================
    // Fetch scheduler and distributor
    // ========================================================================
    wire         req_south_valid;
    wire         req_south_ready;
    wire [87:0]  req_south_data;
    wire         req_north_valid;
    wire         req_north_ready;
    wire [87:0]  req_north_data;

    wire         issue_valid;
    wire [3:0]   issue_id;
    wire [1:0]   issue_part;
    wire         issue_ref;
    wire [5:0]   issue_slot;
    wire         issue_tracker;
    wire [15:0]  id_busy;
    wire         burst_done;
    wire [1:0]   burst_done_part;
    wire         burst_done_tracker;
    wire [3:0]   token_ready;
    wire [767:0] token_words;
    wire [31:0]  token_meta;
    wire [3:0]   token_intake;
    wire [3:0]   token_pop;
    wire [3:0]   token_done;
    wire         taken_sent;

    obmc_fetch u_fetch (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .frame_start        (frame_start),
        .frame_width        (frame_width),
        .frame_height       (frame_height),
        .frame_stride       (frame_stride),
        .ref0_luma_base     (ref0_luma_base),
        .ref0_chroma_base   (ref0_chroma_base),
        .ref1_luma_base     (ref1_luma_base),
        .ref1_chroma_base   (ref1_chroma_base),
        .south_req_valid    (req_south_valid),
        .south_req_ready    (req_south_ready),
        .south_req_data     (req_south_data),
        .north_req_valid    (req_north_valid),
        .north_req_ready    (req_north_ready),
        .north_req_data     (req_north_data),
        .axi_arvalid        (axi_arvalid),
        .axi_arready        (axi_arready),
        .axi_arid           (axi_arid),
        .axi_araddr         (axi_araddr),
        .axi_arlen          (axi_arlen),
        .issue_valid        (issue_valid),
        .issue_id           (issue_id),
        .issue_part         (issue_part),
        .issue_ref          (issue_ref),
        .issue_slot         (issue_slot),
        .issue_tracker      (issue_tracker),
        .id_busy            (id_busy),
        .burst_done         (burst_done),
        .burst_done_part    (burst_done_part),
        .burst_done_tracker (burst_done_tracker),
        .token_ready        (token_ready),
        .token_words        (token_words),
        .token_meta         (token_meta),
        .token_intake       (token_intake),
        .token_pop          (token_pop),
        .token_done         (token_done),
        .taken_sent         (taken_sent),
        .intake_valid       (intake_held_valid),
        .intake_data        (intake_held_data),
        .intake_hold        (intake_hold)
    );

    wire         fill_south_valid;
    wire [143:0] fill_south_data;
    wire         fill_north_valid;
    wire [143:0] fill_north_data;

    obmc_distrib u_distrib (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .axi_rvalid         (axi_rvalid),
        .axi_rready         (axi_rready),
        .axi_rid            (axi_rid),
        .axi_rdata          (axi_rdata),
        .axi_rresp          (axi_rresp),
        .axi_error_event    (axi_error_event),
        .issue_valid        (issue_valid),
        .issue_id           (issue_id),
        .issue_part         (issue_part),
        .issue_ref          (issue_ref),
        .issue_slot         (issue_slot),
        .issue_tracker      (issue_tracker),
        .id_busy            (id_busy),
        .burst_done         (burst_done),
        .burst_done_part    (burst_done_part),
        .burst_done_tracker (burst_done_tracker),
        .token_ready        (token_ready),
        .token_words        (token_words),
        .token_meta         (token_meta),
        .token_intake       (token_intake),
        .token_pop          (token_pop),
        .token_done         (token_done),
        .taken_sent         (taken_sent),
        .fill_south_valid   (fill_south_valid),
        .fill_south_data    (fill_south_data),
        .fill_north_valid   (fill_north_valid),
        .fill_north_data    (fill_north_data)
    );

    // ========================================================================
    // Output merger
    // ========================================================================
    wire        pix_south_valid;
    wire        pix_south_ready;
    wire [39:0] pix_south_data;
    wire        pix_north_valid;
    wire        pix_north_ready;
    wire [39:0] pix_north_data;

    obmc_merge u_merge (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .frame_start  (frame_start),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .frame_done   (frame_done),
        .south_valid  (pix_south_valid),
        .south_ready  (pix_south_ready),
        .south_data   (pix_south_data),
        .north_valid  (pix_north_valid),
        .north_ready  (pix_north_ready),
        .north_data   (pix_north_data),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_data     (pix_data)
    );

    // ========================================================================
    // Partitions
    // ========================================================================
    // South chain u_part0 -> u_part2, north chain u_part1 -> u_part3.
    // Ring: top node, u_part0, u_part1, u_part2, u_part3.
    wire         p0_fill_valid;
    wire [143:0] p0_fill_data;
    wire         p0_vec_valid;
    wire         p0_vec_ready;
    wire [80:0]  p0_vec_data;
    wire         p0_pix_valid;
    wire         p0_pix_ready;
    wire [39:0]  p0_pix_data;
    wire         p0_ring_valid;
    wire [7:0]   p0_ring_data;

    wire         p1_fill_valid;
    wire [143:0] p1_fill_data;
    wire         p1_vec_valid;
    wire         p1_vec_ready;
    wire [80:0]  p1_vec_data;
    wire         p1_pix_valid;
    wire         p1_pix_ready;
    wire [39:0]  p1_pix_data;
    wire         p1_ring_valid;
    wire [7:0]   p1_ring_data;

    wire         p2_req_valid;
    wire         p2_req_ready;
    wire [87:0]  p2_req_data;
    wire         p2_ring_valid;
    wire [7:0]   p2_ring_data;

    wire         p3_req_valid;
    wire         p3_req_ready;
    wire [87:0]  p3_req_data;

    obmc_part u_part0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[3:2]),
        .scan_out       (scan_out[3:2]),
        .part_id        (2'd0),
        .fill_in_valid  (fill_south_valid),
        .fill_in_data   (fill_south_data),
        .fill_out_valid (p0_fill_valid),
        .fill_out_data  (p0_fill_data),
        .vec_in_valid   (vec_south_valid),
        .vec_in_ready   (vec_south_ready),
        .vec_in_data    (vec_south_data),
        .vec_out_valid  (p0_vec_valid),
        .vec_out_ready  (p0_vec_ready),
        .vec_out_data   (p0_vec_data),
        .pix_in_valid   (1'b0),
        .pix_in_ready   (),
        .pix_in_data    (40'd0),
        .pix_out_valid  (p0_pix_valid),
        .pix_out_ready  (p0_pix_ready),
        .pix_out_data   (p0_pix_data),
        .req_in_valid   (p2_req_valid),
        .req_in_ready   (p2_req_ready),
        .req_in_data    (p2_req_data),
        .req_out_valid  (req_south_valid),
        .req_out_ready  (req_south_ready),
        .req_out_data   (req_south_data),
        .ring_in_valid  (top_ring_valid),
        .ring_in_data   (top_ring_data),
        .ring_out_valid (p0_ring_valid),
        .ring_out_data  (p0_ring_data)
    );

    obmc_part u_part1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[5:4]),
        .scan_out       (scan_out[5:4]),
        .part_id        (2'd1),
        .fill_in_valid  (fill_north_valid),
        .fill_in_data   (fill_north_data),
        .fill_out_valid (p1_fill_valid),
        .fill_out_data  (p1_fill_data),
        .vec_in_valid   (vec_north_valid),
        .vec_in_ready   (vec_north_ready),
        .vec_in_data    (vec_north_data),
        .vec_out_valid  (p1_vec_valid),
        .vec_out_ready  (p1_vec_ready),
        .vec_out_data   (p1_vec_data),
        .pix_in_valid   (1'b0),
        .pix_in_ready   (),
        .pix_in_data    (40'd0),
        .pix_out_valid  (p1_pix_valid),
        .pix_out_ready  (p1_pix_ready),
        .pix_out_data   (p1_pix_data),
        .req_in_valid   (p3_req_valid),
        .req_in_ready   (p3_req_ready),
        .req_in_data    (p3_req_data),
        .req_out_valid  (req_north_valid),
        .req_out_ready  (req_north_ready),
        .req_out_data   (req_north_data),
        .ring_in_valid  (p0_ring_valid),
        .ring_in_data   (p0_ring_data),
        .ring_out_valid (p1_ring_valid),
        .ring_out_data  (p1_ring_data)
    );

    obmc_part u_part2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[7:6]),
        .scan_out       (scan_out[7:6]),
        .part_id        (2'd2),
        .fill_in_valid  (p0_fill_valid),
        .fill_in_data   (p0_fill_data),
        .fill_out_valid (),
        .fill_out_data  (),
        .vec_in_valid   (p0_vec_valid),
        .vec_in_ready   (p0_vec_ready),
        .vec_in_data    (p0_vec_data),
        .vec_out_valid  (),
        .vec_out_ready  (1'b1),
        .vec_out_data   (),
        .pix_in_valid   (p0_pix_valid),
        .pix_in_ready   (p0_pix_ready),
        .pix_in_data    (p0_pix_data),
        .pix_out_valid  (pix_south_valid),
        .pix_out_ready  (pix_south_ready),
        .pix_out_data   (pix_south_data),
        .req_in_valid   (1'b0),
        .req_in_ready   (),
        .req_in_data    (88'd0),
        .req_out_valid  (p2_req_valid),
        .req_out_ready  (p2_req_ready),
        .req_out_data   (p2_req_data),
        .ring_in_valid  (p1_ring_valid),
        .ring_in_data   (p1_ring_data),
        .ring_out_valid (p2_ring_valid),
        .ring_out_data  (p2_ring_data)
    );

    obmc_part u_part3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in[9:8]),
        .scan_out       (scan_out[9:8]),
        .part_id        (2'd3),
        .fill_in_valid  (p1_fill_valid),
        .fill_in_data   (p1_fill_data),
        .fill_out_valid (),
        .fill_out_data  (),
        .vec_in_valid   (p1_vec_valid),
        .vec_in_ready   (p1_vec_ready),
        .vec_in_data    (p1_vec_data),
        .vec_out_valid  (),
        .vec_out_ready  (1'b1),
        .vec_out_data   (),
        .pix_in_valid   (p1_pix_valid),
        .pix_in_ready   (p1_pix_ready),
        .pix_in_data    (p1_pix_data),
        .pix_out_valid  (pix_north_valid),
        .pix_out_ready  (pix_north_ready),
        .pix_out_data   (pix_north_data),
        .req_in_valid   (1'b0),
        .req_in_ready   (),
        .req_in_data    (88'd0),
        .req_out_valid  (p3_req_valid),
        .req_out_ready  (p3_req_ready),
        .req_out_data   (p3_req_data),
        .ring_in_valid  (p2_ring_valid),
        .ring_in_data   (p2_ring_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // top-level scan chains are stitched after synthesis
    assign scan_out[1:0] = 2'b00;

endmodule
