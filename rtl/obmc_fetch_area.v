// ============================================================================
// obmc_fetch_area.v : tile area of one window and reference
// ============================================================================

module obmc_fetch_area (
    input  wire        clk,
    input  wire        scan_en,

    input  wire [3:0]  stage_load,
    input  wire [15:0] vector_x,
    input  wire [15:0] vector_y,
    input  wire [7:0]  block_row,
    input  wire [7:0]  block_column,
    input  wire [10:0] width_limit,
    input  wire [10:0] height_limit,

    output reg  [28:0] area
);

    // area fields: 28:20 first tile row, 19:18 tile rows minus one,
    // 17:10 first chroma tile column, 9 two chroma columns,
    // 8:1 first luma tile column, 0 two luma columns

    // one step of a long division by 3
    function [2:0] divide_step;
        input [1:0] remainder;
        input       bit_in;
        reg   [2:0] partial;
        begin
            partial = {remainder, bit_in};
            if (partial >= 3'd3) begin
                divide_step = {1'b1, partial[1:0] - 2'd3};
            end else begin
                divide_step = {1'b0, partial[1:0]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: sample area ends
    // ------------------------------------------------------------------------
    wire signed [16:0] luma_shift   = {{3{vector_x[15]}}, vector_x[15:2]};
    wire signed [16:0] chroma_shift = {{3{vector_x[15]}}, vector_x[15:3], 1'b0};
    wire signed [16:0] row_shift    = {{3{vector_y[15]}}, vector_y[15:2]};
    wire signed [16:0] column_base  = {6'd0, block_column, 3'd0};
    wire signed [16:0] row_base     = {6'd0, block_row, 3'd0};

    reg signed [16:0] luma_first;
    reg signed [16:0] luma_last;
    reg signed [16:0] chroma_first;
    reg signed [16:0] chroma_last;
    reg signed [16:0] row_first;
    reg signed [16:0] row_last;

    wire stage1_clk;

    obmc_clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (stage_load[0]),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        luma_first   <= column_base + luma_shift - 17'sd5;
        luma_last    <= column_base + luma_shift + 17'sd5;
        chroma_first <= column_base + chroma_shift - 17'sd6;
        chroma_last  <= column_base + chroma_shift + 17'sd7;
        row_first    <= row_base + row_shift - 17'sd5;
        row_last     <= row_base + row_shift + 17'sd5;
    end

    // ------------------------------------------------------------------------
    // Stage 2: clamp to the plane
    // ------------------------------------------------------------------------
    function [10:0] clamp;
        input signed [16:0] value;
        input        [10:0] limit;
        begin
            if (value[16]) begin
                clamp = 11'd0;
            end else if (value > $signed({6'd0, limit})) begin
                clamp = limit;
            end else begin
                clamp = value[10:0];
            end
        end
    endfunction

    reg [10:0] luma_first_c;
    reg [10:0] luma_last_c;
    reg [10:0] chroma_first_c;
    reg [10:0] chroma_last_c;
    reg [10:0] row_first_c;
    reg [10:0] row_last_c;

    wire stage2_clk;

    obmc_clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage_load[1]),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        luma_first_c   <= clamp(luma_first, width_limit);
        luma_last_c    <= clamp(luma_last, width_limit);
        chroma_first_c <= clamp(chroma_first, width_limit);
        chroma_last_c  <= clamp(chroma_last, width_limit);
        row_first_c    <= clamp(row_first, height_limit);
        row_last_c     <= clamp(row_last, height_limit);
    end

    // ------------------------------------------------------------------------
    // Stage 3: upper half of the tile column division (x / 12)
    // ------------------------------------------------------------------------
    // quotient bits 8:4 of (x >> 2) / 3, remainder, and the bits still to go
    function [12:0] divide_upper;
        input [10:0] value;
        reg   [1:0]  remainder;
        reg   [2:0]  step;
        reg   [4:0]  quotient;
        integer b;
        begin
            remainder = 2'd0;
            quotient  = 5'd0;
            for (b = 10; b >= 6; b = b - 1) begin
                step        = divide_step(remainder, value[b]);
                quotient    = {quotient[3:0], step[2]};
                remainder   = step[1:0];
            end
            divide_upper = {quotient, remainder, value[5:0]};
        end
    endfunction

    // tile column and the position of x inside its tile
    function [11:0] divide_lower;
        input [12:0] partial;
        reg   [1:0]  remainder;
        reg   [2:0]  step;
        reg   [8:0]  quotient;
        integer b;
        begin
            quotient  = {4'd0, partial[12:8]};
            remainder = partial[7:6];
            for (b = 5; b >= 2; b = b - 1) begin
                step      = divide_step(remainder, partial[b]);
                quotient  = {quotient[7:0], step[2]};
                remainder = step[1:0];
            end
            divide_lower = {quotient[7:0], remainder, partial[1:0]};
        end
    endfunction

    reg [12:0] luma_first_d;
    reg [12:0] chroma_first_d;
    reg [3:0]  luma_span;
    reg [3:0]  chroma_span;
    reg [8:0]  tile_row_first;
    reg [1:0]  tile_rows;

    wire stage3_clk;

    obmc_clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage_load[2]),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // the last sample lies at most 13 samples on, so in the next tile at most
    wire [10:0] luma_span_full   = luma_last_c - luma_first_c;
    wire [10:0] chroma_span_full = chroma_last_c - chroma_first_c;

    always @(posedge stage3_clk) begin
        luma_first_d   <= divide_upper(luma_first_c);
        chroma_first_d <= divide_upper(chroma_first_c);
        luma_span      <= luma_span_full[3:0];
        chroma_span    <= chroma_span_full[3:0];
        tile_row_first <= row_first_c[10:2];
        tile_rows      <= row_last_c[3:2] - row_first_c[3:2];
    end

    // ------------------------------------------------------------------------
    // Stage 4: tile columns
    // ------------------------------------------------------------------------
    wire [11:0] luma_tile   = divide_lower(luma_first_d);
    wire [11:0] chroma_tile = divide_lower(chroma_first_d);

    // position in the tile (0 to 11) plus the span reaches the next tile
    wire [4:0]  luma_reach   = {1'b0, luma_tile[3:2], luma_tile[1:0]} + {1'b0, luma_span};
    wire [4:0]  chroma_reach = {1'b0, chroma_tile[3:2], chroma_tile[1:0]} + {1'b0, chroma_span};

    wire stage4_clk;

    obmc_clock_gate u_gate_stage4 (
        .clk         (clk),
        .enable      (stage_load[3]),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    always @(posedge stage4_clk) begin
        area <= {tile_row_first,
                 tile_rows,
                 chroma_tile[11:4],
                 chroma_reach >= 5'd12,
                 luma_tile[11:4],
                 luma_reach >= 5'd12};
    end

endmodule
