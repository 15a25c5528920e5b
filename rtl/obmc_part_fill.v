// ============================================================================
// obmc_part_fill.v : fill chain hop, bank fill writes and tokens
// ============================================================================

`default_nettype none

module obmc_part_fill (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   part_id,

    input  wire         fill_in_valid,
    input  wire [143:0] fill_in_data,
    output reg          fill_out_valid,
    output reg  [143:0] fill_out_data,

    // bank write, the cycle after arrival
    output wire         write_valid,
    output wire         write_reference,
    output wire [7:0]   write_address,
    output wire [59:0]  write_even,
    output wire [59:0]  write_odd,

    // ready token beat
    output wire         token_valid,
    output wire [1:0]   token_window,
    output wire         token_reference,
    output wire         token_phase2,
    output wire         token_last,
    output wire         token_taken,
    output wire [95:0]  token_list
);

    // One register is both the hop and the write stage
    wire beat_clk;

    // Reset opens the gate, so that the register below is reset even
    // when the reset starts low and never falls
    obmc_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (fill_in_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n)
            fill_out_data <= 144'd0;
        else
            fill_out_data <= fill_in_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fill_out_valid <= 1'b0;
        else
            fill_out_valid <= fill_in_valid;
    end

    wire for_me = fill_out_valid & (fill_out_data[129:128] == part_id);
    wire token  = fill_out_data[131];

    assign write_valid     = for_me & ~token;
    assign write_reference = fill_out_data[130];
    assign write_address   = {fill_out_data[137:132], fill_out_data[139:138]};
    assign write_even      = fill_out_data[59:0];
    assign write_odd       = fill_out_data[119:60];

    assign token_valid     = for_me & token;
    assign token_window    = fill_out_data[133:132];
    assign token_reference = fill_out_data[130];
    assign token_phase2    = fill_out_data[134];
    assign token_last      = fill_out_data[135];
    assign token_taken     = fill_out_data[136];
    assign token_list      = fill_out_data[95:0];

endmodule

`default_nettype wire
