// ============================================================================
// obmc_merge.v : pixel port and block order of both chains
// ============================================================================

module obmc_merge (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame_start,
    input  wire [7:0]  frame_width,
    input  wire [7:0]  frame_height,
    output reg         frame_done,

    input  wire        south_valid,
    output wire        south_ready,
    input  wire [39:0] south_data,
    input  wire        north_valid,
    output wire        north_ready,
    input  wire [39:0] north_data,

    output reg         pix_valid,
    input  wire        pix_ready,
    output reg  [39:0] pix_data
);

    // ------------------------------------------------------------------------
    // Frame settings beside the port
    // ------------------------------------------------------------------------
    // The start pulse and the geometry come from the ring node in the west
    // strip. The merger keeps its own copy and starts one cycle later, long
    // before the first block arrives, so that its block order has no path
    // across the die.
    reg        start_local;
    reg [7:0]  width_local;
    reg [7:0]  height_local;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_local <= 1'b0;
        end else begin
            start_local <= frame_start;
        end
    end

    wire settings_clk;

    obmc_clock_gate u_gate_settings (
        .clk         (clk),
        .enable      (frame_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            width_local  <= 8'd0;
            height_local <= 8'd0;
        end else begin
            width_local  <= frame_width;
            height_local <= frame_height;
        end
    end

    // ------------------------------------------------------------------------
    // Input block order
    // ------------------------------------------------------------------------
    reg        in_active;
    reg        in_north;
    reg [4:0]  in_beat;
    reg [7:0]  in_block;
    reg [7:0]  in_row;
    reg        space;

    wire       in_valid = in_north ? north_valid : south_valid;
    wire [39:0] in_data = in_north ? north_data : south_data;
    wire       take     = in_active & space & in_valid;

    assign south_ready = in_active & space & ~in_north;
    assign north_ready = in_active & space & in_north;

    wire       last_beat  = (in_beat == 5'd31);
    wire       last_block = (in_block == width_local);
    wire       last_row   = (in_row == height_local);

    // the block after the row's last group is column VW from the north chain
    wire [7:0] next_block = in_block + 8'd1;
    wire       next_north = (next_block == width_local) | next_block[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_active <= 1'b0;
            in_north  <= 1'b0;
            in_beat   <= 5'd0;
            in_block  <= 8'd0;
            in_row    <= 8'd0;
        end else if (start_local) begin
            in_active <= 1'b1;
            in_north  <= 1'b0;
            in_beat   <= 5'd0;
            in_block  <= 8'd0;
            in_row    <= 8'd0;
        end else if (take) begin
            in_beat <= in_beat + 5'd1;
            if (last_beat) begin
                if (last_block) begin
                    in_block <= 8'd0;
                    in_north <= 1'b0;
                    in_row   <= in_row + 8'd1;
                    if (last_row) begin
                        in_active <= 1'b0;
                    end
                end else begin
                    in_block <= next_block;
                    in_north <= next_north;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output queue, two entries, head drives the port
    // ------------------------------------------------------------------------
    reg        second_valid;
    reg [39:0] second_data;

    wire       pop = pix_valid & pix_ready;

    wire       head_load   = (take & (~pix_valid | (pop & ~second_valid))) |
                             (pop & second_valid);
    wire       second_load = take & pix_valid & (second_valid | ~pop);

    wire       head_valid_next   = (pix_valid & ~pop) | second_valid | take;
    wire       second_valid_next = (second_valid & ~pop) |
                                   (take & pix_valid & ~pop) |
                                   (take & second_valid & pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_valid    <= 1'b0;
            second_valid <= 1'b0;
            space        <= 1'b0;
        end else begin
            pix_valid    <= head_valid_next;
            second_valid <= second_valid_next;
            space        <= ~second_valid_next;
        end
    end

    wire head_clk;
    wire second_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    obmc_clock_gate u_gate_second (
        .clk         (clk),
        .enable      (second_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_data <= 40'd0;
        end else if (second_valid & pix_valid) begin
            pix_data <= second_data;
        end else begin
            pix_data <= in_data;
        end
    end

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_data <= 40'd0;
        end else begin
            second_data <= in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Frame end at the port
    // ------------------------------------------------------------------------
    reg        out_active;
    reg [4:0]  out_beat;
    reg [7:0]  out_block;
    reg [7:0]  out_row;

    wire       out_last = (out_beat == 5'd31) & (out_block == width_local) &
                          (out_row == height_local);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            out_beat   <= 5'd0;
            out_block  <= 8'd0;
            out_row    <= 8'd0;
            frame_done <= 1'b0;
        end else begin
            frame_done <= 1'b0;
            if (start_local) begin
                out_active <= 1'b1;
                out_beat   <= 5'd0;
                out_block  <= 8'd0;
                out_row    <= 8'd0;
            end else if (pop & out_active) begin
                out_beat <= out_beat + 5'd1;
                if (out_beat == 5'd31) begin
                    if (out_block == width_local) begin
                        out_block <= 8'd0;
                        out_row   <= out_row + 8'd1;
                    end else begin
                        out_block <= out_block + 8'd1;
                    end
                end
                if (out_last) begin
                    out_active <= 1'b0;
                    frame_done <= 1'b1;
                end
            end
        end
    end

endmodule
