// ============================================================================
// readpath_flag.sv : phase-1 release flag of the read path without reset
// ============================================================================

module readpath_flag_check (
    input wire       clk,
    input wire       rst_n,
    input wire [2:0] state,
    input wire [1:0] window_count,
    input wire       release_phase1,
    input wire       phase1_released
);

    localparam [2:0] P_IDLE = 3'd0;
    localparam [2:0] P_WAIT = 3'd2;

    // Copies of the flag with no reset: one holds through reset, the other
    // takes its next value on every edge
    reg flag_held;
    reg flag_loaded;

    always @(posedge clk) begin
        if (rst_n) begin
            if (state == P_IDLE)
                flag_held <= (window_count == 2'd0);
            else if (state == P_WAIT && release_phase1)
                flag_held <= 1'b1;
        end
        if (state == P_IDLE)
            flag_loaded <= (window_count == 2'd0);
        else if (state == P_WAIT && release_phase1)
            flag_loaded <= 1'b1;
    end

    // Reset at the start
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*)
        if (!started)
            assume (!rst_n);

    // The flag is read only outside P_IDLE
    always @(*) begin
        if (state != P_IDLE) begin
            assert (flag_held == phase1_released);
            assert (flag_loaded == phase1_released);
        end
    end

endmodule

bind obmc_part_readpath readpath_flag_check u_flag_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .state           (state),
    .window_count    (window_count),
    .release_phase1  (release_phase1),
    .phase1_released (phase1_released)
);
