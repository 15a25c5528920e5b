// ============================================================================
// obmc_part_reqchain.v : westward request chain hop and message merge
// ============================================================================

`default_nettype none

module obmc_part_reqchain (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        req_in_valid,
    output wire        req_in_ready,
    input  wire [87:0] req_in_data,

    input  wire        own_valid,
    output wire        own_ready,
    input  wire [87:0] own_data,

    output reg         req_out_valid,
    input  wire        req_out_ready,
    output reg  [87:0] req_out_data
);

    wire        east_valid;
    wire        east_ready;
    wire [87:0] east_data;

    obmc_part_skid #(
        .WIDTH   (88),
        .ENTRIES (1)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (req_in_valid),
        .in_ready  (req_in_ready),
        .in_data   (req_in_data),
        .out_valid (east_valid),
        .out_ready (east_ready),
        .out_data  (east_data)
    );

    // Messages are never interleaved; sources alternate between messages
    reg in_message;
    reg message_from_east;
    reg last_from_east;

    wire pick_east = in_message ? message_from_east :
                     (east_valid & own_valid) ? ~last_from_east :
                     east_valid;

    wire can_load  = ~req_out_valid | req_out_ready;
    wire take_east = can_load & pick_east & east_valid;
    wire take_own  = can_load & ~pick_east & own_valid;
    wire take      = take_east | take_own;

    assign east_ready = can_load & pick_east;
    assign own_ready  = take_own;

    wire [87:0] beat = pick_east ? east_data : own_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_out_valid     <= 1'b0;
            in_message        <= 1'b0;
            message_from_east <= 1'b0;
            last_from_east    <= 1'b0;
        end else begin
            if (can_load)
                req_out_valid <= take;
            if (take) begin
                in_message        <= ~beat[84];
                message_from_east <= pick_east;
                if (!in_message)
                    last_from_east <= pick_east;
            end
        end
    end

    wire out_clk;

    // Reset opens the gate, so that the register below is reset even
    // when the reset starts low and never falls
    obmc_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n)
            req_out_data <= 88'd0;
        else
            req_out_data <= beat;
    end

endmodule

`default_nettype wire
