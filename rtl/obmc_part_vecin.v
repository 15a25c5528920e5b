// ============================================================================
// obmc_part_vecin.v : vector chain hop, frame geometry and vector store
// ============================================================================

`default_nettype none

module obmc_part_vecin (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  part_id,

    input  wire        vec_in_valid,
    output wire        vec_in_ready,
    input  wire [80:0] vec_in_data,

    output reg         vec_out_valid,
    input  wire        vec_out_ready,
    output reg  [80:0] vec_out_data,

    // frame control
    input  wire        frame_open,
    input  wire        frame_drained,
    input  wire [7:0]  rows_done,
    output wire        frame_start,
    output reg         frame_ready,

    // geometry
    output reg  [7:0]  vector_columns,
    output reg  [7:0]  vector_rows,
    output reg  [7:0]  column_first,
    output reg  [7:0]  column_last,
    output reg  [5:0]  stripe,
    output reg  [10:0] width_last,
    output reg  [10:0] height_last,
    output reg  [8:0]  half_word_last,
    output reg  [2:0]  edge_offset,

    // arrivals
    output wire        arrive_valid,
    output wire [7:0]  arrive_row,
    output wire [7:0]  arrive_column,
    output wire [63:0] arrive_vector,

    // vector store writes
    output reg         write_valid,
    output reg  [1:0]  write_bank,
    output reg  [7:0]  write_word,
    output reg  [63:0] write_data,
    input  wire        write_grant
);

    wire        head_valid;
    wire        head_ready;
    wire [80:0] head_data;

    obmc_part_skid #(
        .WIDTH   (81),
        .ENTRIES (1)
    ) u_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (vec_in_valid),
        .in_ready  (vec_in_ready),
        .in_data   (vec_in_data),
        .out_valid (head_valid),
        .out_ready (head_ready),
        .out_data  (head_data)
    );

    // ========================================================================
    // Beat classification
    // ========================================================================

    wire       is_header = head_data[80];
    wire [7:0] row       = head_data[71:64];
    wire [7:0] column    = head_data[79:72];
    wire       last_part = (part_id == 2'd3);

    wire       own_trigger = last_part & (column == vector_columns);
    wire       beyond      = (column > column_last) & ~own_trigger;
    wire       below_store      = (column + 8'd1 < column_first);
    wire       own         = ~beyond & ~below_store;
    wire       trigger_only = own_trigger | (row == vector_rows);

    // A row may overwrite the row three above once block row r-2 is read
    wire       row_free = (row < 8'd3) | (rows_done + 8'd1 >= row);

    wire out_free = ~vec_out_valid | vec_out_ready;

    // Nothing is taken while the derived geometry settles
    reg  geometry_update;
    wire settled     = ~geometry_update & ~frame_ready;
    wire take_header = head_valid & is_header & ~frame_open & frame_drained & out_free & settled;
    wire take_pass   = head_valid & ~is_header & beyond & out_free & settled;
    wire take_own    = head_valid & ~is_header & own & ~write_valid & (trigger_only | row_free) & settled;
    wire take_drop   = head_valid & ~is_header & below_store & settled;

    assign head_ready = take_header | take_pass | take_own | take_drop;
    assign frame_start = take_header;

    assign arrive_valid  = take_own;
    assign arrive_row    = row;
    assign arrive_column = column;
    assign arrive_vector = head_data[63:0];

    // ========================================================================
    // Pass-on register
    // ========================================================================

    wire out_load = take_header | take_pass;
    wire out_clk;

    // Reset opens the gate, so that the register below is reset even
    // when the reset starts low and never falls
    obmc_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (out_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n)
            vec_out_data <= 81'd0;
        else
            vec_out_data <= head_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            vec_out_valid <= 1'b0;
        else if (out_load)
            vec_out_valid <= 1'b1;
        else if (vec_out_ready)
            vec_out_valid <= 1'b0;
    end

    // ========================================================================
    // Geometry
    // ========================================================================

    wire header_clk;
    wire derived_clk;

    obmc_clock_gate u_gate_header (
        .clk         (clk),
        .enable      (take_header | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    obmc_clock_gate u_gate_derived (
        .clk         (clk),
        .enable      (geometry_update | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (derived_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_columns <= 8'd0;
            vector_rows    <= 8'd0;
        end else begin
            vector_columns <= head_data[7:0];
            vector_rows    <= head_data[15:8];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geometry_update <= 1'b0;
            frame_ready     <= 1'b0;
        end else begin
            geometry_update <= take_header;
            frame_ready     <= geometry_update;
        end
    end

    // Last six-sample word of a plane row: (8 VW - 1) / 6 by 683/2048
    wire [5:0]  stripe_next    = vector_columns[7:2];
    wire [7:0]  first_next     = {2'd0, stripe_next} * {6'd0, part_id};
    wire [10:0] width_next     = {vector_columns, 3'd0} - 11'd1;
    wire [9:0]  width_half     = width_next[10:1];
    wire [20:0] width_scaled   = {width_half, 9'd0} + {2'd0, width_half, 7'd0} + {4'd0, width_half, 5'd0}
                               + {6'd0, width_half, 3'd0} + {8'd0, width_half, 1'd0} + {11'd0, width_half};
    wire [8:0]  word_last_next = width_scaled[19:11];
    wire [10:0] word_start     = {word_last_next, 2'd0} + {1'b0, word_last_next, 1'b0};

    always @(posedge derived_clk or negedge rst_n) begin
        if (!rst_n) begin
            stripe         <= 6'd0;
            column_first   <= 8'd0;
            column_last    <= 8'd0;
            width_last     <= 11'd0;
            height_last    <= 11'd0;
            half_word_last <= 9'd0;
            edge_offset    <= 3'd0;
        end else begin
            stripe         <= stripe_next;
            column_first   <= first_next;
            column_last    <= first_next + {2'd0, stripe_next} - 8'd1 + {7'd0, last_part};
            width_last     <= width_next;
            height_last    <= {vector_rows, 3'd0} - 11'd1;
            half_word_last <= word_last_next;
            edge_offset    <= width_next[2:0] - word_start[2:0];
        end
    end

    // ========================================================================
    // Vector store writes, entry (row mod 3) * 61 + local column
    // ========================================================================

    reg  [7:0] current_row;
    reg  [1:0] current_mod3;

    wire       new_row   = (row != current_row);
    wire [1:0] row_mod3  = new_row ? ((current_mod3 == 2'd2) ? 2'd0 : current_mod3 + 2'd1) : current_mod3;
    wire [7:0] row_base  = (row_mod3 == 2'd0) ? 8'd0 : (row_mod3 == 2'd1) ? 8'd61 : 8'd122;
    wire [7:0] entry     = row_base + column + 8'd1 - column_first;

    wire row_clk;

    obmc_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (take_header | take_own | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_row  <= 8'd0;
            current_mod3 <= 2'd0;
        end else if (take_header) begin
            current_row  <= 8'd0;
            current_mod3 <= 2'd0;
        end else begin
            current_row  <= row;
            current_mod3 <= row_mod3;
        end
    end

    wire store_load = take_own & ~trigger_only;
    wire store_clk;

    obmc_clock_gate u_gate_store (
        .clk         (clk),
        .enable      (store_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 2'd0;
            write_word <= 8'd0;
            write_data <= 64'd0;
        end else begin
            write_bank <= entry[1:0];
            write_word <= 8'd210 + {2'd0, entry[7:2]};
            write_data <= head_data[63:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else if (store_load)
            write_valid <= 1'b1;
        else if (write_grant)
            write_valid <= 1'b0;
    end

endmodule

`default_nettype wire
