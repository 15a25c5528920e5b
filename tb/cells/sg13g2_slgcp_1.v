// ============================================================================
// sg13g2_slgcp_1.v : behavioral clock gate cell for simulation
// ============================================================================

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    // Latch is open while CLK is low, so GCLK cannot glitch
    always_latch begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
