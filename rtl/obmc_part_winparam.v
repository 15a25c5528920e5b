// ============================================================================
// obmc_part_winparam.v : window position, phase and tile range
// ============================================================================

`default_nettype none

module obmc_part_winparam (
    input  wire               clk,
    input  wire               scan_en,

    // frame limits
    input  wire [10:0]        height_last,
    input  wire [8:0]         half_word_last,

    // stage 1
    input  wire               start_load,
    input  wire [7:0]         block_row,
    input  wire [7:0]         block_column,
    input  wire [15:0]        vector_x,
    input  wire [15:0]        vector_y,
    output reg  signed [11:0] luma_x,
    output reg  signed [11:0] chroma_x,
    output reg  signed [11:0] first_row,
    output reg  [1:0]         luma_phase,
    output reg  [1:0]         chroma_phase,
    output reg  [1:0]         row_phase,

    // stage 2
    input  wire               range_load,
    input  wire               plane,
    output reg  signed [9:0]  half_word_first,
    output reg  [2:0]         half_word_offset,
    output reg  [8:0]         half_word_low,
    output reg  [8:0]         half_word_high,
    output reg  [1:0]         phase_x,
    output reg  [1:0]         phase_y,
    output reg  signed [11:0] row_first,
    output reg  [8:0]         tile_row_low,
    output reg  [8:0]         tile_row_high,
    output reg                range_plane
);

    // ========================================================================
    // Stage 1: first sample of the area
    // ========================================================================

    // Areas far outside the plane clamp to the edge, so saturating the
    // position at -64 and 2047 leaves every result unchanged.
    function signed [11:0] saturate;
        input signed [17:0] value;
        begin
            if (value < -18'sd64)
                saturate = -12'sd64;
            else if (value > 18'sd2047)
                saturate = 12'sd2047;
            else
                saturate = value[11:0];
        end
    endfunction

    wire signed [17:0] column_base = $signed({7'd0, block_column, 3'd0});
    wire signed [17:0] row_base    = $signed({7'd0, block_row, 3'd0});
    wire signed [17:0] luma_shift   = {{4{vector_x[15]}}, vector_x[15:2]};
    wire signed [17:0] chroma_shift = {{4{vector_x[15]}}, vector_x[15:3], 1'b0};
    wire signed [17:0] row_shift    = {{4{vector_y[15]}}, vector_y[15:2]};

    wire signed [17:0] luma_start   = column_base - 18'sd5 + luma_shift;
    wire signed [17:0] chroma_start = column_base - 18'sd6 + chroma_shift;
    wire signed [17:0] row_start    = row_base - 18'sd5 + row_shift;

    wire start_clk;

    obmc_clock_gate u_gate_start (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        luma_x       <= saturate(luma_start);
        chroma_x     <= saturate(chroma_start);
        first_row    <= saturate(row_start);
        luma_phase   <= vector_x[1:0];
        chroma_phase <= vector_x[2:1];
        row_phase    <= vector_y[1:0];
    end

    // ========================================================================
    // Stage 2: six-sample words and tile rows
    // ========================================================================

    // Division by 6 of the offset position: halve, then multiply by 683/2048
    wire signed [11:0] start_x    = plane ? chroma_x : luma_x;
    wire [11:0]        offset_x   = start_x + 12'sd66;
    wire [10:0]        halved     = offset_x[11:1];
    wire [21:0]        scaled     = {halved, 9'd0} + {2'd0, halved, 7'd0} + {4'd0, halved, 5'd0}
                                  + {6'd0, halved, 3'd0} + {8'd0, halved, 1'd0} + {11'd0, halved};
    wire [9:0]         quotient   = scaled[20:11];
    wire [10:0]        remainder  = halved - {quotient, 1'b0} - {1'b0, quotient};
    wire signed [10:0] word_first = $signed({1'b0, quotient}) - 11'sd11;
    wire [2:0]         offset     = {remainder[1:0], offset_x[0]};

    // Luma needs 11 samples, chroma 14 interleaved samples
    wire [1:0]         span       = (plane | (offset >= 3'd2)) ? 2'd2 : 2'd1;
    wire signed [10:0] word_last  = word_first + $signed({9'd0, span});
    wire signed [10:0] word_limit = $signed({2'd0, half_word_last});

    wire [8:0] word_low  = word_first[10] ? 9'd0 :
                           (word_first > word_limit) ? half_word_last : word_first[8:0];
    wire [8:0] word_high = word_last[10] ? 9'd0 :
                           (word_last > word_limit) ? half_word_last : word_last[8:0];

    // Rows of the area
    wire signed [12:0] row_limit = $signed({2'd0, height_last});
    wire signed [12:0] row_low_raw  = first_row;
    wire signed [12:0] row_high_raw = first_row + 13'sd10;
    wire [10:0] row_low  = row_low_raw[12] ? 11'd0 :
                           (row_low_raw > row_limit) ? height_last : row_low_raw[10:0];
    wire [10:0] row_high = row_high_raw[12] ? 11'd0 :
                           (row_high_raw > row_limit) ? height_last : row_high_raw[10:0];

    wire range_clk;

    obmc_clock_gate u_gate_range (
        .clk         (clk),
        .enable      (range_load),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    always @(posedge range_clk) begin
        half_word_first  <= word_first[9:0];
        half_word_offset <= offset;
        half_word_low    <= word_low;
        half_word_high   <= word_high;
        phase_x          <= plane ? chroma_phase : luma_phase;
        phase_y          <= row_phase;
        row_first        <= first_row;
        tile_row_low     <= row_low[10:2];
        tile_row_high    <= row_high[10:2];
        range_plane      <= plane;
    end

endmodule

`default_nettype wire
