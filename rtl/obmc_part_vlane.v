// ============================================================================
// obmc_part_vlane.v : vertical 4-tap filter lane with clip
// ============================================================================

`default_nettype none

module obmc_part_vlane (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               load,
    input  wire [1:0]         phase,
    input  wire [1:0]         rotate,
    input  wire signed [13:0] slot0,
    input  wire signed [13:0] slot1,
    input  wire signed [13:0] slot2,
    input  wire signed [13:0] slot3,
    input  wire               result_load,
    output reg  [9:0]         result
);

    // ========================================================================
    // V1: row order, inner and outer products
    // ========================================================================

    // Rows sit in a four-slot ring; slot (row mod 4) holds each row
    reg signed [13:0] row0;
    reg signed [13:0] row1;
    reg signed [13:0] row2;
    reg signed [13:0] row3;
    always @(*) begin
        case (rotate)
            2'd0: begin
                row0 = slot0;
                row1 = slot1;
                row2 = slot2;
                row3 = slot3;
            end
            2'd1: begin
                row0 = slot1;
                row1 = slot2;
                row2 = slot3;
                row3 = slot0;
            end
            2'd2: begin
                row0 = slot2;
                row1 = slot3;
                row2 = slot0;
                row3 = slot1;
            end
            default: begin
                row0 = slot3;
                row1 = slot0;
                row2 = slot1;
                row3 = slot2;
            end
        endcase
    end

    wire mirror = (phase == 2'd3);
    wire signed [13:0] outer_near = mirror ? row3 : row0;
    wire signed [13:0] inner_near = mirror ? row2 : row1;
    wire signed [13:0] inner_far  = mirror ? row1 : row2;
    wire signed [13:0] outer_far  = mirror ? row0 : row3;

    wire signed [14:0] inner_sum = inner_near + inner_far;
    wire signed [14:0] outer_sum = outer_near + outer_far;

    reg signed [20:0] inner_term;
    reg signed [17:0] outer_term;
    always @(*) begin
        case (phase)
            2'd0: begin
                inner_term = inner_near * 21'sd64;
                outer_term = 18'sd0;
            end
            2'd2: begin
                inner_term = (inner_sum <<< 5) + (inner_sum <<< 2);
                outer_term = outer_sum <<< 2;
            end
            default: begin
                inner_term = (inner_near <<< 6) - (inner_near <<< 3) - (inner_near <<< 1)
                           + (inner_far <<< 4);
                outer_term = (outer_near <<< 2) + (outer_far <<< 1);
            end
        endcase
    end

    reg signed [20:0] inner_reg;
    reg signed [17:0] outer_reg;
    wire              stage_clk;

    obmc_clock_gate u_gate_stage (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        inner_reg <= inner_term;
        outer_reg <= outer_term;
    end

    // ========================================================================
    // V2: difference, rounding and clip to 10 bits
    // ========================================================================

    wire signed [21:0] sum     = inner_reg - outer_reg + 22'sd128;
    wire signed [13:0] shifted = sum[21:8];
    wire [9:0]         clipped = shifted[13] ? 10'd0 :
                                 (shifted > 14'sd1023) ? 10'd1023 :
                                 shifted[9:0];

    wire result_clk;

    obmc_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk)
        result <= clipped;

endmodule

`default_nettype wire
