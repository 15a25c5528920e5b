// ============================================================================
// obmc_part_skid.v : two-entry input buffer with registered ready
// ============================================================================

`default_nettype none

module obmc_part_skid #(
    parameter WIDTH = 8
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
    reg  [WIDTH-1:0] entry1;

    wire take = in_valid & in_ready;
    wire pop  = out_valid & out_ready;

    // An empty buffer passes the input straight through
    assign out_valid = (count != 2'd0) | take;
    assign out_data  = (count != 2'd0) ? entry0 : in_data;

    // Occupancy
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
            in_ready <= (count_next != 2'd2);
        end
    end

    // Entry loads
    wire entry0_load = ((count == 2'd0) & take & ~pop) |
                       ((count == 2'd1) & take & pop) |
                       ((count == 2'd2) & pop);
    wire entry1_load = (count == 2'd1) & take & ~pop;

    wire entry0_clk;
    wire entry1_clk;

    obmc_clock_gate u_gate_entry0 (
        .clk         (clk),
        .enable      (entry0_load),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    obmc_clock_gate u_gate_entry1 (
        .clk         (clk),
        .enable      (entry1_load),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always @(posedge entry0_clk)
        entry0 <= (count == 2'd2) ? entry1 : in_data;

    always @(posedge entry1_clk)
        entry1 <= in_data;

endmodule

`default_nettype wire
