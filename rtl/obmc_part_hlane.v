// ============================================================================
// obmc_part_hlane.v : horizontal 4-tap filter lane
// ============================================================================

`default_nettype none

module obmc_part_hlane (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               load,
    input  wire [1:0]         phase,
    input  wire [9:0]         tap0,
    input  wire [9:0]         tap1,
    input  wire [9:0]         tap2,
    input  wire [9:0]         tap3,
    output wire signed [13:0] result
);

    // ========================================================================
    // H1: products of the inner and outer taps
    // ========================================================================

    // Phase 3 is phase 1 mirrored
    wire        mirror = (phase == 2'd3);
    wire [9:0]  outer_near = mirror ? tap3 : tap0;
    wire [9:0]  inner_near = mirror ? tap2 : tap1;
    wire [9:0]  inner_far  = mirror ? tap1 : tap2;
    wire [9:0]  outer_far  = mirror ? tap0 : tap3;

    wire [10:0] inner_sum = {1'b0, inner_near} + {1'b0, inner_far};
    wire [10:0] outer_sum = {1'b0, outer_near} + {1'b0, outer_far};

    reg  [16:0] inner_term;
    reg  [12:0] outer_term;
    always @(*) begin
        case (phase)
            2'd0: begin
                inner_term = {1'b0, inner_near, 6'd0};
                outer_term = 13'd0;
            end
            2'd2: begin
                inner_term = {1'b0, inner_sum, 5'd0} + {4'd0, inner_sum, 2'd0};
                outer_term = {outer_sum, 2'd0};
            end
            default: begin
                inner_term = {1'b0, inner_near, 6'd0} - {4'd0, inner_near, 3'd0}
                           - {6'd0, inner_near, 1'd0} + {3'd0, inner_far, 4'd0};
                outer_term = {1'b0, outer_near, 2'd0} + {2'd0, outer_far, 1'd0};
            end
        endcase
    end

    reg [16:0] inner_reg;
    reg [12:0] outer_reg;
    wire       stage_clk;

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
    // H2: difference and rounding to 14 bits
    // ========================================================================

    wire signed [17:0] sum = $signed({1'b0, inner_reg}) - $signed({5'd0, outer_reg}) + 18'sd8;

    assign result = sum[17:4];

endmodule

`default_nettype wire
