// ============================================================================
// obmc_reset_sync.v : reset release synchronizer with scan bypass
// ============================================================================

module obmc_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire scan_mode,
    output wire sync_reset_n
);

    wire released;

    obmc_sync u_sync (
        .clk     (clk),
        .clear_n (reset_n),
        .d       (1'b1),
        .q       (released)
    );

    // Scan takes the raw reset so that every flop is controllable in shift
    assign sync_reset_n = scan_mode ? reset_n : released;

endmodule
