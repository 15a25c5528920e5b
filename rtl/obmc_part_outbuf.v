// ============================================================================
// obmc_part_outbuf.v : output beat buffer and pixel chain merge
// ============================================================================

`default_nettype none

module obmc_part_outbuf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  part_id,

    // frame geometry
    input  wire        frame_start,
    input  wire [7:0]  vector_rows,
    input  wire [5:0]  stripe,
    output wire        frame_open,
    output reg  [15:0] blocks_done,
    output wire        block_sent,

    // beats of window 4
    input  wire        beat_valid,
    input  wire [4:0]  beat_index,
    input  wire [39:0] beat_data,

    // pixel chain
    input  wire        pix_in_valid,
    output wire        pix_in_ready,
    input  wire [39:0] pix_in_data,
    output reg         pix_out_valid,
    input  wire        pix_out_ready,
    output reg  [39:0] pix_out_data
);

    wire merge     = part_id[1];
    wire last_part = (part_id == 2'd3);

    // ========================================================================
    // Block order of the chain
    // ========================================================================

    reg       from_west;
    reg       in_extra;
    reg [5:0] block_index;
    reg [7:0] block_row;
    reg [4:0] beat;

    // ========================================================================
    // Own beats
    // ========================================================================

    wire [39:0] entry [0:31];
    reg  [31:0] entry_valid;

    wire        west_valid;
    wire        west_ready;
    wire [39:0] west_data;

    obmc_part_skid #(
        .WIDTH (40)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (pix_in_valid),
        .in_ready  (pix_in_ready),
        .in_data   (pix_in_data),
        .out_valid (west_valid),
        .out_ready (west_ready),
        .out_data  (west_data)
    );

    // Loading stops at the frame's last beat, and the frame stays open
    // until that beat has left
    reg  load_open;
    reg  tail_block;
    reg  tail_frame;
    wire tail_leaves = pix_out_valid & pix_out_ready & tail_block;

    assign frame_open = load_open | tail_frame;

    wire can_load    = load_open & (~pix_out_valid | pix_out_ready);
    wire own_turn    = ~from_west;
    wire own_bypass  = own_turn & beat_valid & (beat_index == beat) & ~entry_valid[beat];
    wire own_ready   = own_turn & (entry_valid[beat] | own_bypass);
    wire take_west   = can_load & from_west & west_valid;
    wire take_own    = can_load & own_ready;
    wire take        = take_west | take_own;
    wire block_end   = take & (beat == 5'd31);

    assign west_ready = can_load & from_west;
    assign block_sent = take_own & (beat == 5'd31);

    // Beats are written at their index; an idle buffer hands the beat on
    wire write = beat_valid & ~(take_own & own_bypass);

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : g_entry
            wire entry_clk;

            obmc_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (write & (beat_index == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [39:0] beat_store;

            always @(posedge entry_clk)
                beat_store <= beat_data;

            assign entry[index] = beat_store;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    entry_valid[index] <= 1'b0;
                else if (write & (beat_index == index))
                    entry_valid[index] <= 1'b1;
                else if (take_own & (beat == index))
                    entry_valid[index] <= 1'b0;
            end
        end
    endgenerate

    // ========================================================================
    // Pixel output register
    // ========================================================================

    wire [39:0] own_data = entry_valid[beat] ? entry[beat] : beat_data;
    wire        out_clk;

    // Reset opens the gate, so that the register below is reset even
    // when the reset starts low and never falls
    obmc_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n)
            pix_out_data <= 40'd0;
        else
            pix_out_data <= from_west ? west_data : own_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pix_out_valid <= 1'b0;
        else if (take)
            pix_out_valid <= 1'b1;
        else if (pix_out_ready)
            pix_out_valid <= 1'b0;
    end

    // ========================================================================
    // Chain order: west block then own block per index, P3 adds column VW
    // ========================================================================

    wire row_end = in_extra | ((block_index == stripe - 6'd1) & ~last_part);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_open   <= 1'b0;
            from_west   <= 1'b0;
            in_extra    <= 1'b0;
            block_index <= 6'd0;
            beat        <= 5'd0;
        end else if (frame_start) begin
            load_open   <= 1'b1;
            from_west   <= merge;
            in_extra    <= 1'b0;
            block_index <= 6'd0;
            beat        <= 5'd0;
        end else if (take) begin
            beat <= beat + 5'd1;
            if (block_end) begin
                if (from_west) begin
                    from_west <= 1'b0;
                end else begin
                    if (row_end) begin
                        in_extra    <= 1'b0;
                        block_index <= 6'd0;
                        from_west   <= merge;
                        if (block_row == vector_rows)
                            load_open <= 1'b0;
                    end else if (block_index == stripe - 6'd1) begin
                        in_extra <= 1'b1;
                    end else begin
                        block_index <= block_index + 6'd1;
                        from_west   <= merge;
                    end
                end
            end
        end
    end

    // Own block's last beat in the output register
    wire own_end = take & block_end & ~from_west;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_block <= 1'b0;
            tail_frame <= 1'b0;
        end else if (own_end) begin
            tail_block <= 1'b1;
            tail_frame <= row_end & (block_row == vector_rows);
        end else if (tail_leaves) begin
            tail_block <= 1'b0;
            tail_frame <= 1'b0;
        end
    end

    // Output block row
    wire next_row = take & block_end & ~from_west & row_end;
    wire row_clk;

    obmc_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (frame_start | next_row | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n)
            block_row <= 8'd0;
        else if (frame_start)
            block_row <= 8'd0;
        else
            block_row <= block_row + 8'd1;
    end

    // Finished blocks, counted as their last beat leaves
    wire block_count = frame_start | tail_leaves;
    wire count_clk;

    obmc_clock_gate u_gate_count (
        .clk         (clk),
        .enable      (block_count | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n)
            blocks_done <= 16'd0;
        else if (frame_start)
            blocks_done <= 16'd0;
        else
            blocks_done <= blocks_done + 16'd1;
    end

endmodule

`default_nettype wire
