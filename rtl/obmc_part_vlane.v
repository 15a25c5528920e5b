// ============================================================================
// obmc_part_vlane.v : vertical 4-tap filter lane with clip
// ============================================================================

`default_nettype none

module obmc_part_vlane #(
    parameter STAGED = 1
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire               load,
    input  wire [2:0]         phase_select,
    input  wire [15:0]        operand_select,
    input  wire signed [13:0] slot0,
    input  wire signed [13:0] slot1,
    input  wire signed [13:0] slot2,
    input  wire signed [13:0] slot3,
    output wire [9:0]         result
);

    // ========================================================================
    // V1: row order, inner and outer products
    // ========================================================================

    // Rows sit in a four-slot ring; one-hot selects name the slot of each
    // tap, with the rotation and the mirror of phase 3 already applied
    function signed [13:0] pick;
        input [3:0]         select;
        input signed [13:0] value0;
        input signed [13:0] value1;
        input signed [13:0] value2;
        input signed [13:0] value3;
        begin
            pick = ({14{select[0]}} & value0) | ({14{select[1]}} & value1) |
                   ({14{select[2]}} & value2) | ({14{select[3]}} & value3);
        end
    endfunction

    wire signed [13:0] outer_near = pick(operand_select[3:0], slot0, slot1, slot2, slot3);
    wire signed [13:0] inner_near = pick(operand_select[7:4], slot0, slot1, slot2, slot3);
    wire signed [13:0] inner_far  = pick(operand_select[11:8], slot0, slot1, slot2, slot3);
    wire signed [13:0] outer_far  = pick(operand_select[15:12], slot0, slot1, slot2, slot3);

    // Terms of each phase group, summed without an intermediate carry chain
    wire signed [20:0] near_wide  = {{7{inner_near[13]}}, inner_near};
    wire signed [20:0] far_wide   = {{7{inner_far[13]}}, inner_far};
    wire signed [17:0] outer_low  = {{4{outer_near[13]}}, outer_near};
    wire signed [17:0] outer_high = {{4{outer_far[13]}}, outer_far};

    wire signed [20:0] inner_whole = near_wide <<< 6;
    wire signed [20:0] inner_half  = (near_wide <<< 5) + (far_wide <<< 5) + (near_wide <<< 2) + (far_wide <<< 2);
    wire signed [20:0] inner_skew  = (near_wide <<< 6) - (near_wide <<< 3) - (near_wide <<< 1) + (far_wide <<< 4);
    wire signed [17:0] outer_half  = (outer_low <<< 2) + (outer_high <<< 2);
    wire signed [17:0] outer_skew  = (outer_low <<< 2) + (outer_high <<< 1);

    wire signed [20:0] inner_term = ({21{phase_select[0]}} & inner_whole) |
                                    ({21{phase_select[1]}} & inner_half) |
                                    ({21{phase_select[2]}} & inner_skew);
    wire signed [17:0] outer_term = ({18{phase_select[1]}} & outer_half) |
                                    ({18{phase_select[2]}} & outer_skew);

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
    // V2: difference, rounding and clip to 10 bits, summed by the caller
    // ========================================================================

    // Unstaged, V1 and V2 form one stage and the caller's V2 register
    // follows the clip
    wire signed [20:0] inner_value;
    wire signed [17:0] outer_value;

    generate
        if (STAGED) begin : g_staged
            assign inner_value = inner_reg;
            assign outer_value = outer_reg;
        end else begin : g_direct
            assign inner_value = inner_term;
            assign outer_value = outer_term;
        end
    endgenerate

    wire signed [21:0] sum     = inner_value - outer_value + 22'sd128;
    wire signed [13:0] shifted = sum[21:8];
    assign result = shifted[13] ? 10'd0 :
                    (shifted > 14'sd1023) ? 10'd1023 :
                    shifted[9:0];

endmodule

`default_nettype wire
