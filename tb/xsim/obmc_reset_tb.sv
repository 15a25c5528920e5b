// ============================================================================
// obmc_reset_tb.sv : four-state reset check of the top-level netlist
// ============================================================================
`timescale 1ns/1ps

module obmc_reset_tb;

    localparam real CLK_PERIOD   = 6.45;
    localparam real RING_PERIOD  = 40.0;
    localparam int  RESET_CYCLES = 4;       // of ring_clk, the slower clock
    localparam int  CHECK_CYCLES = 256;     // of clk, after the release

    // Ports
    logic         clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         rst_n;
    logic         ring_rst_n;
    logic         vec_valid;
    wire          vec_ready;
    logic [63:0]  vec_data;
    wire          axi_arvalid;
    logic         axi_arready;
    wire  [3:0]   axi_arid;
    wire  [31:0]  axi_araddr;
    wire  [7:0]   axi_arlen;
    logic         axi_rvalid;
    wire          axi_rready;
    logic [3:0]   axi_rid;
    logic [127:0] axi_rdata;
    logic [1:0]   axi_rresp;
    logic         axi_rlast;
    wire          pix_valid;
    logic         pix_ready;
    wire  [39:0]  pix_data;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    logic         scan_en;
    logic         scan_mode;
    logic [9:0]   scan_in;
    wire  [9:0]   scan_out;

    obmc dut (.*);

    // Control outputs
    wire [4:0] control = {vec_ready, axi_arvalid, axi_rready, pix_valid, ring_out_valid};
    localparam string NAMES [5] = '{"vec_ready", "axi_arvalid", "axi_rready", "pix_valid", "ring_out_valid"};

    // Clocks
    initial forever #(CLK_PERIOD / 2) clk = ~clk;
    initial begin
        #(RING_PERIOD / 3);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Stimulus
    // The resets are first held inactive for a few clk cycles, so that the
    // unknown start state is clocked before the reset clears it.
    bit released = 1'b0;

    initial begin
        {rst_n, ring_rst_n} = '1;
        {scan_en, scan_mode, scan_in} = '0;
        {vec_valid, vec_data, axi_arready, axi_rvalid, axi_rid, axi_rdata, axi_rresp, axi_rlast} = '0;
        {pix_ready, ring_in_valid, ring_in_data} = '0;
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
            for (int bit_index = 0; bit_index < 5; bit_index++) begin
                if ($isunknown(control[4 - bit_index])) begin
                    if (unknown < 10)
                        $display("%t: %s is %b, cycle %0d after the release",
                                 $realtime, NAMES[bit_index], control[4 - bit_index], checked);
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
            $display("reset check passed: 5 control outputs known for %0d clk cycles after the release", checked);
        $finish;
    end

endmodule
