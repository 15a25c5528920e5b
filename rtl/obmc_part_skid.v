// ============================================================================
// obmc_part_skid.v : registered chain input buffer of one or two entries
// ============================================================================

`default_nettype none

module obmc_part_skid #(
    parameter WIDTH   = 8,
    parameter ENTRIES = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg  [1:0]       count;
    reg  [WIDTH-1:0] entry0;
    wire [WIDTH-1:0] entry1;

    wire take = in_valid & in_ready;
    wire pop  = out_valid & out_ready;

    // The port is registered before any logic sees it
    assign out_valid = (count != 2'd0);
    assign out_data  = entry0;

    // Occupancy; with one entry the ready is registered, so the chain runs
    // at half rate
    reg [1:0] count_next;
    always @(*) begin
        count_next = count;
        if (take & ~pop)
            count_next = count + 2'd1;
        else if (~take & pop)
            count_next = count - 2'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count    <= 2'd0;
            in_ready <= 1'b0;
        end else begin
            count    <= count_next;
            in_ready <= (count_next < ENTRIES);
        end
    end

    // Head entry
    wire entry0_load = ((count == 2'd0) & take) |
                       ((count == 2'd1) & take & pop) |
                       ((count == 2'd2) & pop);
    wire entry0_clk;

    obmc_clock_gate u_gate_entry0 (
        .clk         (clk),
        .enable      (entry0_load),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    always @(posedge entry0_clk)
        entry0 <= (count == 2'd2) ? entry1 : in_data;

    // Second entry
    generate
        if (ENTRIES > 1) begin : g_second
            wire entry1_load = (count == 2'd1) & take & ~pop;
            wire entry1_clk;

            obmc_clock_gate u_gate_entry1 (
                .clk         (clk),
                .enable      (entry1_load),
                .test_enable (scan_en),
                .gated_clk   (entry1_clk)
            );

            reg [WIDTH-1:0] second;

            always @(posedge entry1_clk)
                second <= in_data;

            assign entry1 = second;
        end else begin : g_single
            assign entry1 = {WIDTH{1'b0}};
        end
    endgenerate

endmodule

`default_nettype wire
