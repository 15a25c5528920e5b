// ============================================================================
// obmc_part_hstore.v : horizontal results queue and four-row store
// ============================================================================

`default_nettype none

module obmc_part_hstore (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // H2 results of one half row
    input  wire         write_valid,
    input  wire [55:0]  write_data,
    input  wire [3:0]   write_row,
    input  wire         write_half,
    input  wire         write_set,
    input  wire [6:0]   write_info,
    input  wire [1:0]   write_phase_y,
    output wire         credit,

    // vertical stage view
    output wire [895:0] rows,
    output wire [15:0]  row_valid,
    output wire [17:0]  set_info,
    input  wire         free_valid,
    input  wire         free_set,
    input  wire [1:0]   free_slot,
    input  wire         free_all,
    input  wire         free_half
);

    // ========================================================================
    // Queue of eight half rows, enough to cover the read pipeline
    // ========================================================================

    localparam ENTRY = 71;

    wire [ENTRY-1:0] queue [0:7];
    reg  [2:0]       queue_head;
    reg  [3:0]       queue_count;

    wire [ENTRY-1:0] incoming = {write_phase_y, write_info, write_set, write_half, write_row, write_data};
    wire [ENTRY-1:0] head     = queue[queue_head];
    wire             queue_empty = (queue_count == 4'd0);

    // Valid bits per set, slot and half
    reg  [15:0] valid;

    function target_free;
        input [ENTRY-1:0] entry;
        input [15:0]      valid_bits;
        begin
            target_free = ~valid_bits[{entry[61], entry[57:56], entry[60]}];
        end
    endfunction

    wire bypass     = write_valid & queue_empty & target_free(incoming, valid);
    wire head_move  = ~queue_empty & target_free(head, valid);
    wire push       = write_valid & ~bypass;
    wire [ENTRY-1:0] stored = bypass ? incoming : head;
    wire             store  = bypass | head_move;

    assign credit = store;

    wire [2:0] queue_tail = queue_head + queue_count[2:0];

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_queue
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
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (head_move)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {3'd0, push} - {3'd0, head_move};
        end
    end

    // ========================================================================
    // Row store: two sets of four slots, two halves of four columns
    // ========================================================================

    wire [3:0] store_group = {stored[61], stored[57:56], stored[60]};


    generate
        for (index = 0; index < 16; index = index + 1) begin : g_group
            wire group_clk;

            obmc_clock_gate u_gate_group (
                .clk         (clk),
                .enable      (store & (store_group == index)),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            reg [55:0] group;

            always @(posedge group_clk)
                group <= stored[55:0];

            // Group index is {set, slot, half}; rows lists columns 0 to 7
            assign rows[448*(index/8) + 112*((index/2)%4) + 56*(index%2) +: 56] = group;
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
    wire [8:0] info [0:1];
    wire       info_load = store & (stored[59:56] == 4'd0) & ~stored[60];

    generate
        for (index = 0; index < 2; index = index + 1) begin : g_info
            wire info_clk;

            obmc_clock_gate u_gate_info (
                .clk         (clk),
                .enable      (info_load & (stored[61] == index)),
                .test_enable (scan_en),
                .gated_clk   (info_clk)
            );

            reg [8:0] pass;

            always @(posedge info_clk)
                pass <= stored[70:62];

            assign info[index] = pass;
        end
    endgenerate

    assign set_info = {info[1], info[0]};

endmodule

`default_nettype wire
