// ============================================================================
// fetch_flag.sv : intake lookup's miss flag without reset
// ============================================================================

module fetch_flag_check (
    input wire clk,
    input wire rst_n,
    input wire probe_active,
    input wire probe_here,
    input wire done,
    input wire probe_miss,
    input wire probe_missed
);

    // Copies of the flag with no reset: one holds through reset, the other
    // takes its next value on every edge
    reg flag_held;
    reg flag_loaded;

    always @(posedge clk) begin
        if (rst_n)
            flag_held <= probe_here & ~done & (flag_held | probe_miss);
        flag_loaded <= probe_here & ~done & (flag_loaded | probe_miss);
    end

    // Reset at the start
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // The flag is read only during a lookup
    always @(*) begin
        if (probe_active) begin
            assert (flag_held == probe_missed);
            assert (flag_loaded == probe_missed);
        end
    end

endmodule

bind obmc_fetch fetch_flag_check u_flag_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .probe_active (probe_active),
    .probe_here   (g_part[1].probe_here),
    .done         (g_part[1].done),
    .probe_miss   (g_part[1].probe_miss),
    .probe_missed (g_part[1].probe_missed)
);
