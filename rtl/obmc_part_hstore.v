// ============================================================================
// obmc_part_hstore.v : horizontal results queue and four-row stores
// ============================================================================

`default_nettype none

module obmc_part_hstore #(
    parameter DEPTH = 10
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // H2 results of one half row, reference 1 in the upper half
    input  wire          write_valid,
    input  wire [111:0]  write_data,
    input  wire [3:0]    write_row,
    input  wire          write_half,
    input  wire          write_set,
    input  wire [6:0]    write_info,
    input  wire [3:0]    write_phase_y,
    output wire          credit,

    // vertical stage view
    output wire [895:0]  rows0,
    output wire [895:0]  rows1,
    output wire [15:0]   row_valid,
    output wire [17:0]   set_info0,
    output wire [17:0]   set_info1,
    input  wire          free_valid,
    input  wire          free_set,
    input  wire [1:0]    free_slot,
    input  wire          free_all,
    input  wire          free_half
);

    // ========================================================================
    // Queue of half rows that wait for their slot
    // ========================================================================

    // Both references share one control, since their half rows move together
    localparam DATA  = 112;
    localparam ROW   = DATA;
    localparam HALF  = DATA + 4;
    localparam SET   = DATA + 5;
    localparam INFO  = DATA + 6;
    localparam ENTRY = DATA + 17;
    localparam INDEX = (DEPTH > 8) ? 4 : 3;

    wire [ENTRY-1:0] queue [0:DEPTH-1];
    reg  [INDEX-1:0] queue_head;
    reg  [INDEX:0]   queue_count;
    reg  [DEPTH-1:0] queue_valid;

    wire [ENTRY-1:0] incoming    = {write_phase_y, write_info, write_set, write_half, write_row, write_data};
    wire [ENTRY-1:0] head        = queue[queue_head];
    wire             queue_empty = (queue_count == {(INDEX+1){1'b0}});

    // Valid bits per set, slot and half
    reg  [15:0] valid;

    function [3:0] target;
        input [ENTRY-1:0] entry;
        begin
            target = {entry[SET], entry[ROW+1 -: 2], entry[HALF]};
        end
    endfunction

    // A half row may pass queued ones of other targets, so the next pass
    // fills its set while the current pass waits for its last slots.
    reg    target_queued;
    integer queued_index;
    always @(*) begin
        target_queued = 1'b0;
        for (queued_index = 0; queued_index < DEPTH; queued_index = queued_index + 1)
            if (queue_valid[queued_index] && target(queue[queued_index]) == target(incoming))
                target_queued = 1'b1;
    end

    wire head_move  = ~queue_empty & ~valid[target(head)];
    wire bypass     = write_valid & ~valid[target(incoming)] & ~target_queued & ~head_move;
    wire push       = write_valid & ~bypass;
    wire [ENTRY-1:0] stored = bypass ? incoming : head;
    wire             store  = bypass | head_move;

    assign credit = store;

    wire [INDEX-1:0] queue_tail = (queue_head + queue_count[INDEX-1:0] >= DEPTH) ?
                                  queue_head + queue_count[INDEX-1:0] - DEPTH :
                                  queue_head + queue_count[INDEX-1:0];
    wire [INDEX-1:0] head_next  = (queue_head == DEPTH - 1) ? {INDEX{1'b0}} : queue_head + 1'b1;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_queue
            wire entry_clk;

            obmc_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (push & (queue_tail == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [ENTRY-1:0] entry;

            always @(posedge entry_clk)
                entry <= incoming;

            assign queue[index] = entry;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    queue_valid[index] <= 1'b0;
                else if (push & (queue_tail == index))
                    queue_valid[index] <= 1'b1;
                else if (head_move & (queue_head == index))
                    queue_valid[index] <= 1'b0;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= {INDEX{1'b0}};
            queue_count <= {(INDEX+1){1'b0}};
        end else begin
            if (head_move)
                queue_head <= head_next;
            queue_count <= queue_count + {{INDEX{1'b0}}, push} - {{INDEX{1'b0}}, head_move};
        end
    end

    // ========================================================================
    // Row store: two sets of four slots, two halves of four columns
    // ========================================================================

    wire [3:0] store_group = target(stored);


    generate
        for (index = 0; index < 16; index = index + 1) begin : g_group
            wire group_clk;

            obmc_clock_gate u_gate_group (
                .clk         (clk),
                .enable      (store & (store_group == index)),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            reg [DATA-1:0] group;

            always @(posedge group_clk)
                group <= stored[DATA-1:0];

            // Group index is {set, slot, half}; rows lists columns 0 to 7
            assign rows0[448*(index/8) + 112*((index/2)%4) + 56*(index%2) +: 56] = group[55:0];
            assign rows1[448*(index/8) + 112*((index/2)%4) + 56*(index%2) +: 56] = group[111:56];
        end
    endgenerate

    // Free requests clear one slot or, after row 7, the whole set
    integer bit_index;
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 16'd0;
        end else begin
            for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
                if (store && store_group == bit_index)
                    valid[bit_index] <= 1'b1;
                else if (free_valid && (bit_index / 8) == free_set && (bit_index % 2) == free_half &&
                         (free_all || ((bit_index / 2) % 4) == free_slot))
                    valid[bit_index] <= 1'b0;
            end
        end
    end

    assign row_valid = valid;

    // Pass information follows the first half row of each pass
    wire [10:0] info [0:1];
    wire        info_load = store & (stored[ROW+3 -: 4] == 4'd0) & ~stored[HALF];

    generate
        for (index = 0; index < 2; index = index + 1) begin : g_info
            wire info_clk;

            obmc_clock_gate u_gate_info (
                .clk         (clk),
                .enable      (info_load & (stored[SET] == index)),
                .test_enable (scan_en),
                .gated_clk   (info_clk)
            );

            reg [10:0] pass;

            always @(posedge info_clk)
                pass <= stored[ENTRY-1:INFO];

            assign info[index] = pass;
        end
    endgenerate

    // Per set: vertical phase of the reference, then the pass fields
    assign set_info0 = {info[1][8:7], info[1][6:0], info[0][8:7], info[0][6:0]};
    assign set_info1 = {info[1][10:9], info[1][6:0], info[0][10:9], info[0][6:0]};

endmodule

`default_nettype wire
