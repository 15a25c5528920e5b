// ============================================================================
// obmc_part_lanes.v : vertical lanes, blending and block accumulation
// ============================================================================

`default_nettype none

module obmc_part_lanes #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // h' stores of both references
    input  wire [895:0] rows0,
    input  wire [895:0] rows1,
    input  wire [15:0]  row_valid,
    input  wire [17:0]  set_info0,
    input  wire [17:0]  set_info1,
    output wire         free_valid,
    output wire         free_set,
    output wire [1:0]   free_slot,
    output wire         free_all,
    output wire         free_half,

    // output buffer
    input  wire         block_sent,
    output wire         beat_valid,
    output wire [4:0]   beat_index,
    output wire [39:0]  beat_data
);

    localparam SIDE     = LANES / 2;
    localparam CYCLES   = (8 + SIDE - 1) / SIDE;
    localparam STRADDLE = (4 % SIDE != 0);

    // ========================================================================
    // Vertical stage control
    // ========================================================================

    reg       vertical_set;
    reg [2:0] vertical_row;
    reg [2:0] vertical_cycle;
    reg [1:0] blocks_pending;

    wire [4:0] first_column = vertical_cycle * SIDE;
    wire [4:0] last_column  = first_column + SIDE - 1;
    wire       touch_low    = (first_column <= 5'd3);
    wire       touch_high   = (last_column >= 5'd4);
    wire       has_third    = (first_column <= 5'd3) & (last_column >= 5'd3);
    wire       has_seventh  = (last_column >= 5'd7);

    // Pass fields, the same in both stores; the phases are read ahead below
    wire [6:0] pass_info   = vertical_set ? set_info0[15:9] : set_info0[6:0];
    wire       pass_plane  = pass_info[6];
    wire [1:0] pass_wx     = pass_info[5:4];
    wire [1:0] pass_wy     = pass_info[3:2];
    wire       pass_first  = pass_info[1];
    wire       pass_last   = pass_info[0];

    wire [7:0] both_valid  = vertical_set ? row_valid[15:8] : row_valid[7:0];
    wire       low_ready   = both_valid[0] & both_valid[2] & both_valid[4] & both_valid[6];
    wire       high_ready  = both_valid[1] & both_valid[3] & both_valid[5] & both_valid[7];

    // Window 4 writes the output buffer, which must have sent the last block
    wire       block_start = pass_last & ~pass_plane & (vertical_row == 3'd0) & (vertical_cycle == 3'd0);
    wire       low_sent;
    wire       issue       = (~touch_low | low_sent | low_ready) & (~touch_high | high_ready) &
                             (~block_start | (blocks_pending == 2'd0));
    wire       row_end     = (vertical_cycle == CYCLES - 1);

    // Next position, with one-hot copies that drive the operand selects
    wire       set_next    = (issue & row_end & (vertical_row == 3'd7)) ? ~vertical_set : vertical_set;
    wire [2:0] row_next    = (issue & row_end) ? vertical_row + 3'd1 : vertical_row;
    wire [2:0] cycle_next  = ~issue ? vertical_cycle :
                             row_end ? 3'd0 : vertical_cycle + 3'd1;

    reg [15:0] position_select;
    reg [15:0] operand_select0;
    reg [15:0] operand_select1;
    reg [2:0]  phase_select0;
    reg [2:0]  phase_select1;

    // Tap k reads slot (row + k) mod 4, or slot (row + 3 - k) mod 4 for phase 3
    function [15:0] operands;
        input [1:0] row;
        input [1:0] phase;
        integer     tap;
        reg   [1:0] slot;
        begin
            operands = 16'd0;
            for (tap = 0; tap < 4; tap = tap + 1) begin
                slot = (phase == 2'd3) ? row + 2'd3 - tap[1:0] : row + tap[1:0];
                operands[4*tap + slot] = 1'b1;
            end
        end
    endfunction

    function [2:0] phases;
        input [1:0] phase;
        begin
            phases = {phase[0], phase == 2'd2, phase == 2'd0};
        end
    endfunction

    wire [1:0] next_phase0 = set_next ? set_info0[17:16] : set_info0[8:7];
    wire [1:0] next_phase1 = set_next ? set_info1[17:16] : set_info1[8:7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertical_set    <= 1'b0;
            vertical_row    <= 3'd0;
            vertical_cycle  <= 3'd0;
            position_select <= 16'd1;
            operand_select0 <= 16'h8421;
            operand_select1 <= 16'h8421;
            phase_select0   <= 3'b001;
            phase_select1   <= 3'b001;
            blocks_pending  <= 2'd0;
        end else begin
            vertical_set    <= set_next;
            vertical_row    <= row_next;
            vertical_cycle  <= cycle_next;
            position_select <= 16'd1 << {set_next, cycle_next};
            operand_select0 <= operands(row_next[1:0], next_phase0);
            operand_select1 <= operands(row_next[1:0], next_phase1);
            phase_select0   <= phases(next_phase0);
            phase_select1   <= phases(next_phase1);
            blocks_pending  <= blocks_pending + {1'b0, issue & block_start} - {1'b0, block_sent};
        end
    end

    // At three lanes a reference the cycle of columns 3 to 5 spans both
    // halves. Column 3 is issued alone once the low halves are ready, and
    // columns 4 and 5 follow with the high halves, so that the first beat
    // does not wait for them.
    wire low_early;

    generate
        if (STRADDLE) begin : g_straddle
            reg low_done;

            assign low_early = touch_low & touch_high & ~low_done & low_ready & ~high_ready;
            assign low_sent  = low_done;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    low_done <= 1'b0;
                else if (issue)
                    low_done <= 1'b0;
                else if (low_early)
                    low_done <= 1'b1;
            end
        end else begin : g_aligned
            assign low_early = 1'b0;
            assign low_sent  = 1'b0;
        end
    endgenerate

    wire v1_load = issue | low_early;

    // Column 3 ends the low half of a row, column 7 the high half
    assign free_valid = low_early | (issue & ((has_third & ~low_sent) | has_seventh));
    assign free_set   = vertical_set;
    assign free_slot  = vertical_row[1:0];
    assign free_all   = (vertical_row == 3'd7);
    assign free_half  = ~has_third;

    // ========================================================================
    // Window weights
    // ========================================================================

    function [6:0] weight;
        input [3:0] index;
        begin
            case (index)
                4'd0, 4'd15: weight = 7'd1;
                4'd1, 4'd14: weight = 7'd5;
                4'd2, 4'd13: weight = 7'd14;
                4'd3, 4'd12: weight = 7'd26;
                4'd4, 4'd11: weight = 7'd38;
                4'd5, 4'd10: weight = 7'd50;
                4'd6, 4'd9:  weight = 7'd59;
                default:     weight = 7'd63;
            endcase
        end
    endfunction

    function [6:0] axis_weight;
        input [1:0] kind;
        input [2:0] position;
        begin
            case (kind)
                2'd0:    axis_weight = weight({1'b1, position});
                2'd1:    axis_weight = weight({1'b0, position});
                default: axis_weight = 7'd64;
            endcase
        end
    endfunction

    // ========================================================================
    // Lanes
    // ========================================================================

    reg  [SIDE-1:0]   v1_valid;
    reg  [3*SIDE-1:0] v1_column;
    reg  [7*SIDE-1:0] v1_weight_x;
    reg  [6:0]        v1_weight_y;
    reg  [2:0]        v1_row;
    reg               v1_plane;
    reg               v1_first;
    reg               v1_last;

    reg  [SIDE-1:0]    v2_valid;
    reg  [3*SIDE-1:0]  v2_column;
    reg  [13*SIDE-1:0] v2_weight;
    reg  [2:0]         v2_row;
    reg                v2_plane;
    reg                v2_first;
    reg                v2_last;

    reg  [SIDE-1:0]    b1_valid;
    reg  [3*SIDE-1:0]  b1_column;
    reg  [2:0]         b1_row;
    reg                b1_plane;
    reg                b1_last;

    wire [10*SIDE-1:0] prediction0;
    wire [10*SIDE-1:0] prediction1;
    reg  [11*SIDE-1:0] prediction_sum;
    wire [23*SIDE-1:0] sums;
    wire [SIDE-1:0]    lane_active;
    wire [3*SIDE-1:0]  lane_column;
    wire [7*SIDE-1:0]  lane_weight_x;

    genvar lane;
    genvar slot;
    genvar step;
    generate
        for (lane = 0; lane < SIDE; lane = lane + 1) begin : g_lane
            wire [4:0] column     = first_column + lane;
            wire       column_low = (column < 5'd4);
            assign lane_active[lane]          = (column < 5'd8) &
                                                ((issue & ~(low_sent & column_low)) | (low_early & column_low));
            assign lane_column[3*lane +: 3]   = column[2:0];
            assign lane_weight_x[7*lane +: 7] = axis_weight(pass_wx,
                                                            pass_plane ? {column[2:1], 1'b0} : column[2:0]);

            // Slot values of this lane's columns, by set and row cycle
            wire [55:0] slots0 [0:15];
            wire [55:0] slots1 [0:15];
            for (step = 0; step < 8; step = step + 1) begin : g_step
                for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
                    if (step * SIDE + lane < 8) begin : g_column
                        assign slots0[step][14*slot +: 14]   = rows0[112*slot + 14*(step*SIDE+lane) +: 14];
                        assign slots0[8+step][14*slot +: 14] = rows0[448 + 112*slot + 14*(step*SIDE+lane) +: 14];
                        assign slots1[step][14*slot +: 14]   = rows1[112*slot + 14*(step*SIDE+lane) +: 14];
                        assign slots1[8+step][14*slot +: 14] = rows1[448 + 112*slot + 14*(step*SIDE+lane) +: 14];
                    end else begin : g_none
                        assign slots0[step][14*slot +: 14]   = 14'd0;
                        assign slots0[8+step][14*slot +: 14] = 14'd0;
                        assign slots1[step][14*slot +: 14]   = 14'd0;
                        assign slots1[8+step][14*slot +: 14] = 14'd0;
                    end
                end
            end
            reg  [55:0] lane_slots0;
            reg  [55:0] lane_slots1;
            integer     position;
            always @(*) begin
                lane_slots0 = 56'd0;
                lane_slots1 = 56'd0;
                for (position = 0; position < 16; position = position + 1) begin
                    if ((position % 8) < CYCLES) begin
                        lane_slots0 = lane_slots0 | ({56{position_select[position]}} & slots0[position]);
                        lane_slots1 = lane_slots1 | ({56{position_select[position]}} & slots1[position]);
                    end
                end
            end

            obmc_part_vlane #(
                .STAGED (SIDE > 1)
            ) u_vertical0 (
                .clk            (clk),
                .scan_en        (scan_en),
                .load           (lane_active[lane]),
                .phase_select   (phase_select0),
                .operand_select (operand_select0),
                .slot0          (lane_slots0[13:0]),
                .slot1          (lane_slots0[27:14]),
                .slot2          (lane_slots0[41:28]),
                .slot3          (lane_slots0[55:42]),
                .result         (prediction0[10*lane +: 10])
            );

            obmc_part_vlane #(
                .STAGED (SIDE > 1)
            ) u_vertical1 (
                .clk            (clk),
                .scan_en        (scan_en),
                .load           (lane_active[lane]),
                .phase_select   (phase_select1),
                .operand_select (operand_select1),
                .slot0          (lane_slots1[13:0]),
                .slot1          (lane_slots1[27:14]),
                .slot2          (lane_slots1[41:28]),
                .slot3          (lane_slots1[55:42]),
                .result         (prediction1[10*lane +: 10])
            );
        end
    endgenerate

    // V1 and V2 tags, window weight product
    wire [6:0] row_weight = axis_weight(pass_wy, vertical_row);
    wire       v1_clk;
    wire       v2_clk;
    wire       b1_clk;

    obmc_clock_gate u_gate_v1 (
        .clk         (clk),
        .enable      (v1_load),
        .test_enable (scan_en),
        .gated_clk   (v1_clk)
    );

    obmc_clock_gate u_gate_v2 (
        .clk         (clk),
        .enable      (|stage_valid),
        .test_enable (scan_en),
        .gated_clk   (v2_clk)
    );

    obmc_clock_gate u_gate_b1 (
        .clk         (clk),
        .enable      (|v2_valid),
        .test_enable (scan_en),
        .gated_clk   (b1_clk)
    );

    always @(posedge v1_clk) begin
        v1_column   <= lane_column;
        v1_weight_x <= lane_weight_x;
        v1_weight_y <= row_weight;
        v1_row      <= vertical_row;
        v1_plane    <= pass_plane;
        v1_first    <= pass_first;
        v1_last     <= pass_last;
    end

    // At two lanes the V1 register is left out, so that the first beat's
    // four columns, issued one a cycle, still meet the latency
    wire [SIDE-1:0]   stage_valid;
    wire [3*SIDE-1:0] stage_column;
    wire [7*SIDE-1:0] stage_weight_x;
    wire [6:0]        stage_weight_y;
    wire [2:0]        stage_row;
    wire              stage_plane;
    wire              stage_first;
    wire              stage_last;

    generate
        if (SIDE > 1) begin : g_v1
            assign stage_valid    = v1_valid;
            assign stage_column   = v1_column;
            assign stage_weight_x = v1_weight_x;
            assign stage_weight_y = v1_weight_y;
            assign stage_row      = v1_row;
            assign stage_plane    = v1_plane;
            assign stage_first    = v1_first;
            assign stage_last     = v1_last;
        end else begin : g_issue
            assign stage_valid    = lane_active;
            assign stage_column   = lane_column;
            assign stage_weight_x = lane_weight_x;
            assign stage_weight_y = row_weight;
            assign stage_row      = vertical_row;
            assign stage_plane    = pass_plane;
            assign stage_first    = pass_first;
            assign stage_last     = pass_last;
        end
    endgenerate

    integer weight_lane;
    always @(posedge v2_clk) begin
        for (weight_lane = 0; weight_lane < SIDE; weight_lane = weight_lane + 1)
            prediction_sum[11*weight_lane +: 11] <= {1'b0, prediction0[10*weight_lane +: 10]} +
                                                    {1'b0, prediction1[10*weight_lane +: 10]};
        v2_column <= stage_column;
        v2_row    <= stage_row;
        v2_plane  <= stage_plane;
        v2_first  <= stage_first;
        v2_last   <= stage_last;
        for (weight_lane = 0; weight_lane < SIDE; weight_lane = weight_lane + 1)
            v2_weight[13*weight_lane +: 13] <= stage_weight_x[7*weight_lane +: 7] * stage_weight_y;
    end

    // B1 tags; the weighted sum itself accumulates in the rings below
    always @(posedge b1_clk) begin
        b1_column <= v2_column;
        b1_row    <= v2_row;
        b1_plane  <= v2_plane;
        b1_last   <= v2_last;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_valid <= {SIDE{1'b0}};
            v2_valid <= {SIDE{1'b0}};
            b1_valid <= {SIDE{1'b0}};
        end else begin
            v1_valid <= lane_active;
            v2_valid <= stage_valid;
            b1_valid <= v2_valid;
        end
    end

    // Tags of the sums that form the beat
    wire [SIDE-1:0]   finish_valid;
    wire [3*SIDE-1:0] finish_column;
    wire [2:0]        finish_row;
    wire              finish_plane;
    wire              finish_last;

    generate
        if (SIDE > 1) begin : g_b1
            assign finish_valid  = b1_valid;
            assign finish_column = b1_column;
            assign finish_row    = b1_row;
            assign finish_plane  = b1_plane;
            assign finish_last   = b1_last;
        end else begin : g_v2
            assign finish_valid  = v2_valid;
            assign finish_column = v2_column;
            assign finish_row    = v2_row;
            assign finish_plane  = v2_plane;
            assign finish_last   = v2_last;
        end
    endgenerate

    // ========================================================================
    // B1: multiply and accumulate into rings, one per lane
    // ========================================================================

    // Each lane visits its own columns in the same order in every window,
    // so its sums circulate in a plain shift register. The newest sum is
    // the B1 register, so the output beat needs no adder after it, except
    // at two lanes.
    generate
        for (lane = 0; lane < SIDE; lane = lane + 1) begin : g_ring
            localparam COLUMNS = (8 - lane + SIDE - 1) / SIDE;
            localparam LENGTH  = 16 * COLUMNS;

            reg  [22:0] ring [0:LENGTH-2];
            reg  [22:0] newest;
            wire [22:0] base  = v2_first ? 23'd4096 : ring[0];
            wire [22:0] total = base + v2_weight[13*lane +: 13] * prediction_sum[11*lane +: 11];
            wire        ring_clk;

            // At two lanes the beat takes the sum ahead of its register
            if (SIDE > 1) begin : g_registered
                assign sums[23*lane +: 23] = newest;
            end else begin : g_direct
                assign sums[23*lane +: 23] = total;
            end

            obmc_clock_gate u_gate_ring (
                .clk         (clk),
                .enable      (v2_valid[lane]),
                .test_enable (scan_en),
                .gated_clk   (ring_clk)
            );

            integer position;
            always @(posedge ring_clk) begin
                for (position = 0; position < LENGTH - 2; position = position + 1)
                    ring[position] <= ring[position + 1];
                ring[LENGTH-2] <= newest;
                newest         <= total;
            end
        end
    endgenerate

    // ========================================================================
    // Beat assembly for window 4
    // ========================================================================

    reg  [79:0] assembly;
    wire [79:0] row_samples;
    wire [7:0]  produced;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_column
            reg [9:0] sample;
            reg       hit;
            integer   source;
            always @(*) begin
                sample = assembly[10*column +: 10];
                hit    = 1'b0;
                for (source = 0; source < SIDE; source = source + 1) begin
                    if (finish_valid[source] && finish_column[3*source +: 3] == column) begin
                        sample = sums[23*source+13 +: 10];
                        hit    = 1'b1;
                    end
                end
            end
            assign row_samples[10*column +: 10] = sample;
            assign produced[column] = hit & finish_last;

            wire sample_clk;

            obmc_clock_gate u_gate_sample (
                .clk         (clk),
                .enable      (produced[column]),
                .test_enable (scan_en),
                .gated_clk   (sample_clk)
            );

            always @(posedge sample_clk)
                assembly[10*column +: 10] <= sample;
        end
    endgenerate

    // The output buffer entry is the B2 register of window 4
    wire beat_low  = produced[3];
    wire beat_high = produced[7];

    assign beat_valid = beat_low | beat_high;
    assign beat_index = {finish_row, finish_plane, beat_high};
    assign beat_data  = beat_high ? row_samples[79:40] : row_samples[39:0];

endmodule

`default_nettype wire
