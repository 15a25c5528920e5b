// ============================================================================
// obmc_distrib.v : AXI read data routing, fill chains, ready tokens
// ============================================================================

module obmc_distrib (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         axi_rvalid,
    output reg          axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    output reg          axi_error_event,

    input  wire         issue_valid,
    input  wire [3:0]   issue_id,
    input  wire [1:0]   issue_part,
    input  wire         issue_ref,
    input  wire [5:0]   issue_slot,
    input  wire         issue_tracker,
    output reg  [15:0]  id_busy,

    output reg          burst_done,
    output reg  [1:0]   burst_done_part,
    output reg          burst_done_tracker,

    input  wire [3:0]   token_ready,
    input  wire [767:0] token_words,
    input  wire [31:0]  token_meta,
    input  wire [3:0]   token_intake,
    output wire [3:0]   token_pop,
    output wire [3:0]   token_done,
    output wire         taken_sent,

    output reg          fill_south_valid,
    output wire [143:0] fill_south_data,
    output reg          fill_north_valid,
    output wire [143:0] fill_north_data
);

    // ------------------------------------------------------------------------
    // Burst table, one entry per AXI ID
    // ------------------------------------------------------------------------
    reg [1:0]  id_part    [0:15];
    reg        id_ref     [0:15];
    reg [5:0]  id_slot    [0:15];
    reg        id_tracker [0:15];
    reg [1:0]  id_beat    [0:15];

    // ------------------------------------------------------------------------
    // R capture
    // ------------------------------------------------------------------------
    reg         beat_valid;
    reg [3:0]   beat_id;
    reg [119:0] beat_data;
    reg         beat_error;

    wire r_data_clk;

    obmc_clock_gate u_gate_r_data (
        .clk         (clk),
        .enable      (axi_rvalid),
        .test_enable (scan_en),
        .gated_clk   (r_data_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axi_rready      <= 1'b0;
            beat_valid      <= 1'b0;
            beat_id         <= 4'd0;
            beat_error      <= 1'b0;
            axi_error_event <= 1'b0;
        end else begin
            axi_rready      <= 1'b1;
            beat_valid      <= axi_rvalid & axi_rready;
            beat_id         <= axi_rid;
            beat_error      <= axi_rresp != 2'b00;
            axi_error_event <= beat_valid & beat_error;
        end
    end

    always @(posedge r_data_clk) begin
        beat_data <= axi_rdata[119:0];
    end

    // ------------------------------------------------------------------------
    // Beat lookup
    // ------------------------------------------------------------------------
    wire [1:0] beat_part    = id_part[beat_id];
    wire       beat_ref     = id_ref[beat_id];
    wire [5:0] beat_slot    = id_slot[beat_id];
    wire       beat_tracker = id_tracker[beat_id];
    wire [1:0] beat_row     = id_beat[beat_id];
    wire       beat_last    = beat_valid & (beat_row == 2'd3);

    wire [11:0] beat_header = {beat_row, beat_slot, 1'b0, beat_ref, beat_part};

    wire       south_beat = beat_valid & ~beat_part[0];
    wire       north_beat = beat_valid & beat_part[0];

    integer n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            id_busy <= 16'd0;
            for (n = 0; n < 16; n = n + 1) begin
                id_beat[n] <= 2'd0;
            end
        end else begin
            for (n = 0; n < 16; n = n + 1) begin
                if (issue_valid && issue_id == n[3:0]) begin
                    id_busy[n] <= 1'b1;
                    id_beat[n] <= 2'd0;
                end else if (beat_valid && beat_id == n[3:0]) begin
                    id_beat[n] <= id_beat[n] + 2'd1;
                    if (beat_last) begin
                        id_busy[n] <= 1'b0;
                    end
                end
            end
        end
    end

    // burst entries are written at issue and read until the fourth beat
    always @(posedge clk) begin
        if (issue_valid) begin
            id_part[issue_id]    <= issue_part;
            id_ref[issue_id]     <= issue_ref;
            id_slot[issue_id]    <= issue_slot;
            id_tracker[issue_id] <= issue_tracker;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_done         <= 1'b0;
            burst_done_part    <= 2'd0;
            burst_done_tracker <= 1'b0;
        end else begin
            burst_done         <= beat_last;
            burst_done_part    <= beat_part;
            burst_done_tracker <= beat_tracker;
        end
    end

    // ------------------------------------------------------------------------
    // Token senders, one per chain
    // ------------------------------------------------------------------------
    // A token beat is prepared one cycle ahead and leaves in the first cycle
    // without a data beat for its chain. Each window waits until its slot
    // lists have been read back from the tables. The tracker count behind
    // token_ready drops only as the last data beat enters the fill register,
    // so a token always follows the data of its request.
    reg  [1:0]   sender_active;
    reg  [1:0]   sender_upper;
    reg  [1:0]   sender_ref;
    reg  [1:0]   sender_prefer_upper;
    reg  [1:0]   token_valid;
    reg  [131:0] token_beat_south;
    reg  [131:0] token_beat_north;

    wire [1:0]   chain_data_beat = {north_beat, south_beat};
    wire [1:0]   token_taken     = token_valid & ~chain_data_beat;

    reg  [3:0]   pop_next;
    reg  [3:0]   done_next;
    reg  [1:0]   token_load;
    reg  [131:0] token_build [0:1];
    reg  [1:0]   active_next;
    reg  [1:0]   upper_next;
    reg  [1:0]   ref_next;
    reg  [1:0]   prefer_next;

    integer c;
    reg [1:0]  lower_part;
    reg [1:0]  upper_part;
    reg [1:0]  part;
    reg [95:0] word;
    reg [3:0]  meta;

    always @(*) begin
        pop_next    = 4'd0;
        done_next   = 4'd0;
        token_load  = 2'd0;
        active_next = sender_active;
        upper_next  = sender_upper;
        ref_next    = sender_ref;
        prefer_next = sender_prefer_upper;
        for (c = 0; c < 2; c = c + 1) begin
            lower_part = c[1:0];
            upper_part = c[1:0] + 2'd2;
            token_build[c] = 132'd0;

            // pick a partition whose head request is complete
            if (!sender_active[c]) begin
                if (token_ready[lower_part] & token_ready[upper_part]) begin
                    active_next[c] = 1'b1;
                    upper_next[c]  = sender_prefer_upper[c];
                end else if (token_ready[lower_part]) begin
                    active_next[c] = 1'b1;
                    upper_next[c]  = 1'b0;
                end else if (token_ready[upper_part]) begin
                    active_next[c] = 1'b1;
                    upper_next[c]  = 1'b1;
                end
                ref_next[c] = 1'b0;
            end

            // next beat of the active token
            part        = sender_upper[c] ? upper_part : lower_part;
            case ({sender_upper[c], sender_ref[c]})
                2'b00:   word = token_words[(c * 2) * 96 +: 96];
                2'b01:   word = token_words[(c * 2 + 1) * 96 +: 96];
                2'b10:   word = token_words[(c * 2 + 4) * 96 +: 96];
                default: word = token_words[(c * 2 + 5) * 96 +: 96];
            endcase
            case ({sender_upper[c], sender_ref[c]})
                2'b00:   meta = token_meta[(c * 2) * 4 +: 4];
                2'b01:   meta = token_meta[(c * 2 + 1) * 4 +: 4];
                2'b10:   meta = token_meta[(c * 2 + 4) * 4 +: 4];
                default: meta = token_meta[(c * 2 + 5) * 4 +: 4];
            endcase
            token_build[c] = {
                3'd0,
                token_intake[part],
                sender_ref[c] & meta[3],
                meta[2],
                meta[1:0],
                1'b1,
                sender_ref[c],
                part,
                24'd0,
                word
            };
            if (sender_active[c] && token_ready[part] && (!token_valid[c] || token_taken[c])) begin
                token_load[c] = 1'b1;
                ref_next[c]   = ~sender_ref[c];
                if (sender_ref[c]) begin
                    pop_next[part] = 1'b1;
                    if (meta[3]) begin
                        done_next[part] = 1'b1;
                        active_next[c]  = 1'b0;
                        prefer_next[c]  = ~sender_upper[c];
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sender_active       <= 2'd0;
            sender_upper        <= 2'd0;
            sender_ref          <= 2'd0;
            sender_prefer_upper <= 2'd0;
            token_valid         <= 2'd0;
        end else begin
            sender_active       <= active_next;
            sender_upper        <= upper_next;
            sender_ref          <= ref_next;
            sender_prefer_upper <= prefer_next;
            token_valid         <= token_load | (token_valid & ~token_taken);
        end
    end

    assign token_pop  = pop_next;
    assign token_done = done_next;

    // last beat of a token taken at the intake, as it enters the fill register
    assign taken_sent = (token_taken[0] & token_beat_south[127] & token_beat_south[128]) |
                        (token_taken[1] & token_beat_north[127] & token_beat_north[128]);

    wire token_south_clk;
    wire token_north_clk;

    obmc_clock_gate u_gate_token_south (
        .clk         (clk),
        .enable      (token_load[0]),
        .test_enable (scan_en),
        .gated_clk   (token_south_clk)
    );

    obmc_clock_gate u_gate_token_north (
        .clk         (clk),
        .enable      (token_load[1]),
        .test_enable (scan_en),
        .gated_clk   (token_north_clk)
    );

    always @(posedge token_south_clk) begin
        token_beat_south <= token_build[0];
    end

    always @(posedge token_north_clk) begin
        token_beat_north <= token_build[1];
    end

    // ------------------------------------------------------------------------
    // Fill chain registers
    // ------------------------------------------------------------------------
    reg [11:0]  fill_south_header;
    reg [119:0] fill_south_payload;
    reg [11:0]  fill_north_header;
    reg [119:0] fill_north_payload;

    wire south_load = south_beat | token_valid[0];
    wire north_load = north_beat | token_valid[1];

    wire fill_south_clk;
    wire fill_north_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_fill_south (
        .clk         (clk),
        .enable      (south_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_south_clk)
    );

    obmc_clock_gate u_gate_fill_north (
        .clk         (clk),
        .enable      (north_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_north_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_south_valid <= 1'b0;
            fill_north_valid <= 1'b0;
        end else begin
            fill_south_valid <= south_load;
            fill_north_valid <= north_load;
        end
    end

    always @(posedge fill_south_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_south_header  <= 12'd0;
            fill_south_payload <= 120'd0;
        end else if (south_beat) begin
            fill_south_header  <= beat_header;
            fill_south_payload <= beat_data;
        end else begin
            fill_south_header  <= token_beat_south[131:120];
            fill_south_payload <= token_beat_south[119:0];
        end
    end

    always @(posedge fill_north_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_north_header  <= 12'd0;
            fill_north_payload <= 120'd0;
        end else if (north_beat) begin
            fill_north_header  <= beat_header;
            fill_north_payload <= beat_data;
        end else begin
            fill_north_header  <= token_beat_north[131:120];
            fill_north_payload <= token_beat_north[119:0];
        end
    end

    assign fill_south_data = {4'd0, fill_south_header, 8'd0, fill_south_payload};
    assign fill_north_data = {4'd0, fill_north_header, 8'd0, fill_north_payload};

endmodule
