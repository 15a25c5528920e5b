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

    // Chroma positions are even, since Cb and Cr alternate. The upper bound
    // of 2047 would make a far position odd and swap the two, so it is taken
    // down to 2046.
    wire signed [11:0] chroma_bound = saturate(chroma_start);

    wire start_clk;

    obmc_clock_gate u_gate_start (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        luma_x       <= saturate(luma_start);
        chroma_x     <= {chroma_bound[11:1], 1'b0};
        first_row    <= saturate(row_start);
        luma_phase   <= vector_x[1:0];
        chroma_phase <= vector_x[2:1];
        row_phase    <= vector_y[1:0];
    end

    // ========================================================================
    // Stage 2: six-sample words and tile rows
    // ========================================================================

    // Six-sample word of the first sample, floor((x + 66) / 6) - 11, as one
    // sum: with h = floor(x / 2) it is floor((683 h + 11) / 2048), exact over
    // the saturated range, and the remainder needs only two bits
    function signed [11:0] first_word;
        input signed [11:0] position;
        reg signed [22:0] half_wide;
        reg signed [22:0] scaled;
        begin
            half_wide  = {{12{position[11]}}, position[11:1]};
            scaled     = (half_wide <<< 9) + (half_wide <<< 7) + (half_wide <<< 5) +
                         (half_wide <<< 3) + (half_wide <<< 1) + half_wide + 23'sd11;
            first_word = scaled[22:11];
        end
    endfunction

    // Both planes are scaled side by side and chosen afterwards, since the
    // plane select comes late from the scheduler's state and the sum took
    // the whole cycle behind it
    wire signed [11:0] luma_word   = first_word(luma_x);
    wire signed [11:0] chroma_word = first_word(chroma_x);
    wire signed [11:0] start_x     = plane ? chroma_x : luma_x;
    wire signed [10:0] half_x      = start_x[11:1];
    wire signed [11:0] word_first  = plane ? chroma_word : luma_word;
    wire [1:0]         remainder   = half_x[1:0] + word_first[1:0];
    wire [2:0]         offset     = {remainder, start_x[0]};

    // Luma needs 11 samples, chroma 14 interleaved samples; both ends of
    // the word range are clamped with compares on the first word
    wire               span_two   = plane | (remainder != 2'd0);
    wire signed [11:0] word_limit = $signed({3'd0, half_word_last});
    wire signed [11:0] limit_less = word_limit - 12'sd1;
    wire signed [11:0] first_one  = word_first + 12'sd1;
    wire signed [11:0] first_two  = word_first + 12'sd2;

    wire [8:0] word_low  = word_first[11] ? 9'd0 :
                           (word_first > word_limit) ? half_word_last : word_first[8:0];
    wire [8:0] high_one  = (word_first < -12'sd1) ? 9'd0 :
                           (word_first >= word_limit) ? half_word_last : first_one[8:0];
    wire [8:0] high_two  = (word_first < -12'sd2) ? 9'd0 :
                           (word_first >= limit_less) ? half_word_last : first_two[8:0];
    wire [8:0] word_high = span_two ? high_two : high_one;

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
