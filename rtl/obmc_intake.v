// ============================================================================
// obmc_intake.v : vector port, row buffers, median, vector chains
// ============================================================================

module obmc_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame_start,
    input  wire [7:0]  frame_width,
    input  wire [7:0]  frame_height,

    input  wire        vec_valid,
    output reg         vec_ready,
    input  wire [63:0] vec_data,

    output reg         south_valid,
    input  wire        south_ready,
    output reg  [80:0] south_data,
    output reg         north_valid,
    input  wire        north_ready,
    output reg  [80:0] north_data,

    output reg         send_valid,
    output reg  [80:0] send_data,
    input  wire        send_stop
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------
    localparam [3:0] STATE_IDLE    = 4'd0;
    localparam [3:0] STATE_HEADER  = 4'd1;
    localparam [3:0] STATE_LOAD    = 4'd2;
    localparam [3:0] STATE_READ    = 4'd3;
    localparam [3:0] STATE_CAPTURE = 4'd4;
    localparam [3:0] STATE_SHIFT   = 4'd5;
    localparam [3:0] STATE_WAIT    = 4'd6;
    localparam [3:0] STATE_FLUSH   = 4'd7;
    localparam [3:0] STATE_COPY    = 4'd8;

    reg  [3:0] state;
    reg  [7:0] row;
    reg  [7:0] column;
    reg        middle_buffer;

    wire [7:0] last_column = frame_width - 8'd1;
    wire [7:0] last_row    = frame_height - 8'd1;
    wire [7:0] input_rows  = frame_height - 8'd2;

    // pass kind of the current smoothed row
    wire       input_pass  = (row <= input_rows);
    wire       top_clamped = (row == 8'd0);

    // ------------------------------------------------------------------------
    // Input holding register
    // ------------------------------------------------------------------------
    reg        holding;
    reg [63:0] held_vector;
    reg        input_open;
    reg [7:0]  input_column;
    reg [7:0]  input_row;

    wire       accept  = vec_valid & vec_ready;
    wire       consume = ((state == STATE_LOAD) & holding) |
                         ((state == STATE_SHIFT) & input_pass);

    wire       input_last = (input_column == last_column) & (input_row == last_row);
    wire       holding_next = (holding & ~consume) | accept;
    wire       open_next    = (input_open & ~(accept & input_last)) | frame_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding      <= 1'b0;
            input_open   <= 1'b0;
            input_column <= 8'd0;
            input_row    <= 8'd0;
            vec_ready    <= 1'b0;
        end else begin
            holding    <= holding_next;
            input_open <= open_next;
            vec_ready  <= open_next & ~holding_next;
            if (frame_start) begin
                input_column <= 8'd0;
                input_row    <= 8'd0;
            end else if (accept) begin
                if (input_column == last_column) begin
                    input_column <= 8'd0;
                    input_row    <= input_row + 8'd1;
                end else begin
                    input_column <= input_column + 8'd1;
                end
            end
        end
    end

    wire held_clk;

    obmc_clock_gate u_gate_held (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_vector <= vec_data;
    end

    // ------------------------------------------------------------------------
    // Row buffers
    // ------------------------------------------------------------------------
    // Raw row k lives in buffer k mod 2. Pass r reads row r from the middle
    // buffer and row r-1 from the other one, then overwrites row r-1 there
    // with the arriving row r+1.
    wire        load_write  = (state == STATE_LOAD) & holding;
    wire        read_issue  = (state == STATE_READ) & (holding | ~input_pass);
    wire        pass_write  = (state == STATE_CAPTURE) & input_pass;

    wire        buffer0_enable = load_write | read_issue | (pass_write & middle_buffer);
    wire        buffer0_write  = load_write | (pass_write & middle_buffer);
    wire        buffer1_enable = read_issue | (pass_write & ~middle_buffer);
    wire        buffer1_write  = pass_write & ~middle_buffer;
    wire [7:0]  buffer_address = column;
    wire [63:0] buffer0_data;
    wire [63:0] buffer1_data;

    obmc_sram_256x64 u_rowbuf0 (
        .clk        (clk),
        .enable     (buffer0_enable),
        .write      (buffer0_write),
        .address    (buffer_address),
        .write_data (held_vector),
        .read_data  (buffer0_data)
    );

    obmc_sram_256x64 u_rowbuf1 (
        .clk        (clk),
        .enable     (buffer1_enable),
        .write      (buffer1_write),
        .address    (buffer_address),
        .write_data (held_vector),
        .read_data  (buffer1_data)
    );

    // capture registers beside the macros
    reg  [63:0] capture0;
    reg  [63:0] capture1;
    wire        capture_enable = (state == STATE_CAPTURE);
    wire        capture_clk;

    obmc_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture0 <= buffer0_data;
        capture1 <= buffer1_data;
    end

    // ------------------------------------------------------------------------
    // 3x3 window
    // ------------------------------------------------------------------------
    reg [191:0] window_left;
    reg [191:0] window_middle;
    reg [191:0] window_right;

    wire [63:0] middle_vector = middle_buffer ? capture1 : capture0;
    wire [63:0] other_vector  = middle_buffer ? capture0 : capture1;
    wire [63:0] top_vector    = top_clamped ? middle_vector : other_vector;
    wire [63:0] bottom_vector = input_pass ? held_vector : middle_vector;
    wire [191:0] triple       = {bottom_vector, middle_vector, top_vector};

    wire        window_shift = (state == STATE_SHIFT) | (state == STATE_FLUSH);
    wire        window_clk;

    obmc_clock_gate u_gate_window (
        .clk         (clk),
        .enable      (window_shift),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        if (state == STATE_FLUSH) begin
            window_left   <= window_middle;
            window_middle <= window_right;
        end else if (column == 8'd0) begin
            window_left   <= triple;
            window_middle <= triple;
            window_right  <= triple;
        end else begin
            window_left   <= window_middle;
            window_middle <= window_right;
            window_right  <= triple;
        end
    end

    // median entry q = 3 * row + column of the window
    wire [575:0] window_flat = {
        window_right[191:128], window_middle[191:128], window_left[191:128],
        window_right[127:64],  window_middle[127:64],  window_left[127:64],
        window_right[63:0],    window_middle[63:0],    window_left[63:0]
    };

    reg         median_start;
    wire        median_done;
    wire [63:0] median_result;

    obmc_intake_median u_median (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .start   (median_start),
        .window  (window_flat),
        .done    (median_done),
        .result  (median_result)
    );

    reg result_ready;

    // ------------------------------------------------------------------------
    // Chain outputs
    // ------------------------------------------------------------------------
    // South carries the columns of P0 and P2, north those of P1 and P3.
    wire [7:0] stripe       = {2'b00, frame_width[7:2]};
    wire [7:0] bound1       = stripe - 8'd1;
    wire [7:0] bound2       = stripe + bound1;
    wire [7:0] bound3       = stripe + bound2;

    reg  [7:0] emit_column;

    wire       emit_south = (emit_column <= bound1) |
                            ((emit_column >= bound2) & (emit_column <= bound3));
    wire       emit_north = ((emit_column >= bound1) & (emit_column <= bound2)) |
                            (emit_column >= bound3);

    wire       south_free = ~south_valid | south_ready;
    wire       north_free = ~north_valid | north_ready;

    // Every beat waits a cycle in the send register, where the fetch scheduler
    // may keep a vector until window 4's token has left
    reg        send_south;
    reg        send_north;

    wire       send_ready = (~send_south | south_free) & (~send_north | north_free) & ~send_stop;
    wire       send_leave = send_valid & send_ready;
    wire       send_free  = ~send_valid | send_leave;

    wire       header_emit = (state == STATE_HEADER) & send_free;
    wire       vector_emit = ((state == STATE_WAIT) & result_ready) | (state == STATE_COPY);
    wire       vector_sent = vector_emit & send_free;

    wire [80:0] header_beat = {1'b1, 16'd0, 48'd0, frame_height, frame_width};
    wire [80:0] vector_beat = {1'b0, emit_column, row, median_result};

    wire       send_load  = header_emit | vector_sent;
    wire       south_load = send_leave & send_south;
    wire       north_load = send_leave & send_north;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_valid <= 1'b0;
        end else begin
            send_valid <= send_load | (send_valid & ~send_leave);
        end
    end

    wire send_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_send (
        .clk         (clk),
        .enable      (send_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (send_clk)
    );

    always @(posedge send_clk or negedge rst_n) begin
        if (!rst_n) begin
            send_data  <= 81'd0;
            send_south <= 1'b0;
            send_north <= 1'b0;
        end else if (header_emit) begin
            send_data  <= header_beat;
            send_south <= 1'b1;
            send_north <= 1'b1;
        end else begin
            send_data  <= vector_beat;
            send_south <= emit_south;
            send_north <= emit_north;
        end
    end

    always @(*) begin
        if (state == STATE_COPY) begin
            emit_column = frame_width;
        end else if (column == 8'd0) begin
            emit_column = last_column;
        end else begin
            emit_column = column - 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            south_valid <= 1'b0;
            north_valid <= 1'b0;
        end else begin
            south_valid <= south_load | (south_valid & ~south_ready);
            north_valid <= north_load | (north_valid & ~north_ready);
        end
    end

    wire south_clk;
    wire north_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_south (
        .clk         (clk),
        .enable      (south_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (south_clk)
    );

    obmc_clock_gate u_gate_north (
        .clk         (clk),
        .enable      (north_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (north_clk)
    );

    always @(posedge south_clk or negedge rst_n) begin
        if (!rst_n) begin
            south_data <= 81'd0;
        end else begin
            south_data <= send_data;
        end
    end

    always @(posedge north_clk or negedge rst_n) begin
        if (!rst_n) begin
            north_data <= 81'd0;
        end else begin
            north_data <= send_data;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    // column is the window column being fetched. After the last one the
    // column index is held and a flush step repeats it as the right edge.
    wire [7:0] next_row      = row + 8'd1;
    wire       next_is_input = (next_row <= input_rows);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            row           <= 8'd0;
            column        <= 8'd0;
            middle_buffer <= 1'b0;
            median_start  <= 1'b0;
            result_ready  <= 1'b0;
        end else begin
            median_start <= 1'b0;
            if (median_done) begin
                result_ready <= 1'b1;
            end else if (vector_sent & (state == STATE_WAIT)) begin
                result_ready <= 1'b0;
            end

            case (state)
                STATE_IDLE: begin
                    if (frame_start) begin
                        state         <= STATE_HEADER;
                        row           <= 8'd0;
                        column        <= 8'd0;
                        middle_buffer <= 1'b0;
                    end
                end

                STATE_HEADER: begin
                    if (header_emit) begin
                        state <= STATE_LOAD;
                    end
                end

                // raw row 0 into buffer 0
                STATE_LOAD: begin
                    if (holding & (column == last_column)) begin
                        state  <= STATE_READ;
                        column <= 8'd0;
                    end else if (holding) begin
                        column <= column + 8'd1;
                    end
                end

                STATE_READ: begin
                    if (read_issue) begin
                        state <= STATE_CAPTURE;
                    end
                end

                STATE_CAPTURE: begin
                    state <= STATE_SHIFT;
                end

                STATE_SHIFT: begin
                    if (column == 8'd0) begin
                        state  <= STATE_READ;
                        column <= 8'd1;
                    end else begin
                        state        <= STATE_WAIT;
                        median_start <= 1'b1;
                    end
                end

                STATE_WAIT: begin
                    if (vector_sent) begin
                        if (column == 8'd0) begin
                            state  <= STATE_COPY;
                        end else if (column == last_column) begin
                            state <= STATE_FLUSH;
                        end else begin
                            state  <= STATE_READ;
                            column <= column + 8'd1;
                        end
                    end
                end

                // right edge repeats the last column
                STATE_FLUSH: begin
                    state        <= STATE_WAIT;
                    column       <= 8'd0;
                    median_start <= 1'b1;
                end

                // column VW repeats column VW-1
                STATE_COPY: begin
                    if (vector_sent) begin
                        column <= 8'd0;
                        if (row == frame_height) begin
                            state <= STATE_IDLE;
                        end else begin
                            state <= STATE_READ;
                            row   <= next_row;
                            if (next_is_input) begin
                                middle_buffer <= next_row[0];
                            end else begin
                                middle_buffer <= last_row[0];
                            end
                        end
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
