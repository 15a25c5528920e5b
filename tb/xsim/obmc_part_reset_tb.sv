// ============================================================================
// obmc_part_reset_tb.sv : four-state reset check of the partition netlist
// ============================================================================
`timescale 1ns/1ps

module obmc_part_reset_tb;

    localparam real CLK_PERIOD   = 6.45;
    localparam real RING_PERIOD  = 40.0;
    localparam int  RESET_CYCLES = 4;       // of ring_clk, the slower clock
    localparam int  CHECK_CYCLES = 256;     // of clk, after the release

    // Ports
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n;
    logic         ring_rst_n;
    logic         scan_en;
    logic         scan_mode;
    logic [1:0]   scan_in;
    wire  [1:0]   scan_out;
    logic [1:0]   part_id;
    logic         fill_in_valid;
    logic [143:0] fill_in_data;
    wire          fill_out_valid;
    wire  [143:0] fill_out_data;
    logic         vec_in_valid;
    wire          vec_in_ready;
    logic [80:0]  vec_in_data;
    wire          vec_out_valid;
    logic         vec_out_ready;
    wire  [80:0]  vec_out_data;
    logic         pix_in_valid;
    wire          pix_in_ready;
    logic [39:0]  pix_in_data;
    wire          pix_out_valid;
    logic         pix_out_ready;
    wire  [39:0]  pix_out_data;
    logic         req_in_valid;
    wire          req_in_ready;
    logic [87:0]  req_in_data;
    wire          req_out_valid;
    logic         req_out_ready;
    wire  [87:0]  req_out_data;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;

    obmc_part dut (.*);

    // Control outputs
    wire [7:0] control = {fill_out_valid, vec_in_ready, vec_out_valid, pix_in_ready,
                          pix_out_valid, req_in_ready, req_out_valid, ring_out_valid};
    localparam string NAMES [8] = '{"fill_out_valid", "vec_in_ready", "vec_out_valid", "pix_in_ready",
                                    "pix_out_valid", "req_in_ready", "req_out_valid", "ring_out_valid"};

    // Clocks
    initial forever #(CLK_PERIOD / 2) clk = ~clk;
    initial begin
        #(RING_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Stimulus
    bit released = 1'b0;

    // The resets are first held inactive for a few clk cycles, so that the
    // unknown start state is clocked before the reset clears it.
    initial begin
        {rst_n, ring_rst_n} = '1;
        {scan_en, scan_mode, scan_in, part_id} = '0;
        {fill_in_valid, fill_in_data, vec_in_valid, vec_in_data, vec_out_ready} = '0;
        {pix_in_valid, pix_in_data, pix_out_ready} = '0;
        {req_in_valid, req_in_data, req_out_ready, ring_in_valid, ring_in_data} = '0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        $display("%t: control outputs %b before the reset", $realtime, control);
        {rst_n, ring_rst_n} = '0;
        repeat (RESET_CYCLES) @(posedge ring_clk);
        @(negedge clk);
        {rst_n, ring_rst_n} = '1;
        released = 1'b1;
    end

    // Check after the release
    int checked = 0;
    int unknown = 0;

    always @(negedge clk) begin
        if (released && checked < CHECK_CYCLES) begin
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                if ($isunknown(control[7 - bit_index])) begin
                    if (unknown < 10)
                        $display("%t: %s is %b, cycle %0d after the release",
                                 $realtime, NAMES[bit_index], control[7 - bit_index], checked);
                    unknown++;
                end
            end
            checked++;
        end
    end

    initial begin
        wait (checked == CHECK_CYCLES);
        if (unknown != 0)
            $error("reset check: %0d unknown control outputs in %0d clk cycles after the release", unknown, checked);
        else
            $display("reset check passed: 8 control outputs known for %0d clk cycles after the release", checked);
        $finish;
    end

endmodule
