// ============================================================================
// obmc_intake_median.v : 3x3 L1 vector median, three distances a cycle
// ============================================================================

module obmc_intake_median (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [575:0] window,
    output reg          done,
    output reg  [63:0]  result
);

    // Window entry q = 3 * row + column holds the pair of block
    // (r - 1 + row, c - 1 + column). Candidate k maps to entry
    // 4, 0, 1, 2, 3, 5, 6, 7, 8 so that the centre comes first.

    function [3:0] candidate_entry;
        input [3:0] k;
        begin
            case (k)
                4'd0:    candidate_entry = 4'd4;
                4'd1:    candidate_entry = 4'd0;
                4'd2:    candidate_entry = 4'd1;
                4'd3:    candidate_entry = 4'd2;
                4'd4:    candidate_entry = 4'd3;
                default: candidate_entry = k;
            endcase
        end
    endfunction

    function [63:0] window_entry;
        input [575:0] entries;
        input [3:0]   q;
        begin
            case (q)
                4'd0:    window_entry = entries[63:0];
                4'd1:    window_entry = entries[127:64];
                4'd2:    window_entry = entries[191:128];
                4'd3:    window_entry = entries[255:192];
                4'd4:    window_entry = entries[319:256];
                4'd5:    window_entry = entries[383:320];
                4'd6:    window_entry = entries[447:384];
                4'd7:    window_entry = entries[511:448];
                default: window_entry = entries[575:512];
            endcase
        end
    endfunction

    // |a - b| + |c - d| from the two signed differences; the magnitudes are
    // formed as one's complements and the two carries added in the same sum
    function [16:0] distance;
        input [16:0] difference_x;
        input [16:0] difference_y;
        reg          sign_x;
        reg          sign_y;
        begin
            sign_x   = difference_x[16];
            sign_y   = difference_y[16];
            distance = {1'b0, difference_x[15:0] ^ {16{sign_x}}} +
                       {1'b0, difference_y[15:0] ^ {16{sign_y}}} +
                       {16'd0, sign_x} +
                       {16'd0, sign_y};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Issue: candidate k against window row g
    // ------------------------------------------------------------------------
    reg        issuing;
    reg [3:0]  issue_k;
    reg [1:0]  issue_g;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue_k <= 4'd0;
            issue_g <= 2'd0;
        end else if (start) begin
            issuing <= 1'b1;
            issue_k <= 4'd0;
            issue_g <= 2'd0;
        end else if (issuing) begin
            if (issue_g == 2'd2) begin
                issue_g <= 2'd0;
                issue_k <= issue_k + 4'd1;
                if (issue_k == 4'd8) begin
                    issuing <= 1'b0;
                end
            end else begin
                issue_g <= issue_g + 2'd1;
            end
        end
    end

    // stage 0: candidate register
    reg        s0_valid;
    reg [3:0]  s0_k;
    reg [1:0]  s0_g;
    reg [63:0] candidate;

    wire [3:0] issue_entry = candidate_entry(issue_k);
    wire       candidate_load = issuing & (issue_g == 2'd0);
    wire       candidate_clk;

    obmc_clock_gate u_gate_candidate (
        .clk         (clk),
        .enable      (candidate_load),
        .test_enable (scan_en),
        .gated_clk   (candidate_clk)
    );

    always @(posedge candidate_clk) begin
        candidate <= window_entry(window, issue_entry);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s0_k     <= 4'd0;
            s0_g     <= 2'd0;
        end else begin
            s0_valid <= issuing;
            s0_k     <= issue_k;
            s0_g     <= issue_g;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: component differences
    // ------------------------------------------------------------------------
    // difference[12*m + 4*0..3] holds fx, fy, bx, by of member m
    reg        s1_valid;
    reg [3:0]  s1_k;
    reg [1:0]  s1_g;
    reg [203:0] s1_difference;

    reg [191:0] group;

    always @(*) begin
        case (s0_g)
            2'd0:    group = window[191:0];
            2'd1:    group = window[383:192];
            default: group = window[575:384];
        endcase
    end

    reg  [203:0] difference;
    integer m;
    integer f;

    always @(*) begin
        for (m = 0; m < 3; m = m + 1) begin
            for (f = 0; f < 4; f = f + 1) begin
                difference[(4 * m + f) * 17 +: 17] =
                    {candidate[16 * f + 15], candidate[16 * f +: 16]} -
                    {group[64 * m + 16 * f + 15], group[64 * m + 16 * f +: 16]};
            end
        end
    end

    wire s1_clk;

    obmc_clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (s0_valid),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_difference <= difference;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_k     <= 4'd0;
            s1_g     <= 2'd0;
        end else begin
            s1_valid <= s0_valid;
            s1_k     <= s0_k;
            s1_g     <= s0_g;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: L1 distance of each member, forward and backward
    // ------------------------------------------------------------------------
    // distance[17*(2*m + v)] for member m, vector v (0 forward, 1 backward)
    reg        s3_valid;
    reg [3:0]  s3_k;
    reg [1:0]  s3_g;
    reg [101:0] s3_distance;

    reg [101:0] distances;
    integer v;

    always @(*) begin
        for (m = 0; m < 3; m = m + 1) begin
            for (v = 0; v < 2; v = v + 1) begin
                distances[(2 * m + v) * 17 +: 17] =
                    distance(s1_difference[(4 * m + 2 * v) * 17 +: 17],
                             s1_difference[(4 * m + 2 * v + 1) * 17 +: 17]);
            end
        end
    end

    wire s3_clk;

    obmc_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk) begin
        s3_distance <= distances;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_k     <= 4'd0;
            s3_g     <= 2'd0;
        end else begin
            s3_valid <= s1_valid;
            s3_k     <= s1_k;
            s3_g     <= s1_g;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: row sum
    // ------------------------------------------------------------------------
    reg        s4_valid;
    reg [3:0]  s4_k;
    reg [1:0]  s4_g;
    reg [18:0] s4_forward;
    reg [18:0] s4_backward;

    wire [18:0] row_forward  = {2'b00, s3_distance[0 +: 17]} +
                               {2'b00, s3_distance[34 +: 17]} +
                               {2'b00, s3_distance[68 +: 17]};
    wire [18:0] row_backward = {2'b00, s3_distance[17 +: 17]} +
                               {2'b00, s3_distance[51 +: 17]} +
                               {2'b00, s3_distance[85 +: 17]};

    wire s4_clk;

    obmc_clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (s3_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always @(posedge s4_clk) begin
        s4_forward  <= row_forward;
        s4_backward <= row_backward;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
            s4_k     <= 4'd0;
            s4_g     <= 2'd0;
        end else begin
            s4_valid <= s3_valid;
            s4_k     <= s3_k;
            s4_g     <= s3_g;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: candidate cost
    // ------------------------------------------------------------------------
    reg        s5_valid;
    reg [3:0]  s5_k;
    reg [20:0] cost_forward;
    reg [20:0] cost_backward;

    wire s5_clk;

    obmc_clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (s4_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always @(posedge s5_clk) begin
        if (s4_g == 2'd0) begin
            cost_forward  <= {2'b00, s4_forward};
            cost_backward <= {2'b00, s4_backward};
        end else begin
            cost_forward  <= cost_forward + {2'b00, s4_forward};
            cost_backward <= cost_backward + {2'b00, s4_backward};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s5_k     <= 4'd0;
        end else begin
            s5_valid <= s4_valid & (s4_g == 2'd2);
            s5_k     <= s4_k;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: lowest cost, lowest candidate wins a tie
    // ------------------------------------------------------------------------
    reg [20:0] best_forward;
    reg [20:0] best_backward;
    reg [3:0]  best_k_forward;
    reg [3:0]  best_k_backward;
    reg        finish;

    wire take_forward  = (s5_k == 4'd0) | (cost_forward < best_forward);
    wire take_backward = (s5_k == 4'd0) | (cost_backward < best_backward);

    wire best_forward_clk;
    wire best_backward_clk;

    // Gates of banks with a reset also open while the reset is asserted, so
    // the flops reach their reset values even without a falling reset edge.
    obmc_clock_gate u_gate_best_forward (
        .clk         (clk),
        .enable      ((s5_valid & take_forward) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (best_forward_clk)
    );

    obmc_clock_gate u_gate_best_backward (
        .clk         (clk),
        .enable      ((s5_valid & take_backward) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (best_backward_clk)
    );

    always @(posedge best_forward_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_forward   <= 21'd0;
            best_k_forward <= 4'd0;
        end else begin
            best_forward   <= cost_forward;
            best_k_forward <= s5_k;
        end
    end

    always @(posedge best_backward_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_backward   <= 21'd0;
            best_k_backward <= 4'd0;
        end else begin
            best_backward   <= cost_backward;
            best_k_backward <= s5_k;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
        end else begin
            finish <= s5_valid & (s5_k == 4'd8);
        end
    end

    // result, window still held by the intake
    wire [3:0] entry_forward  = candidate_entry(best_k_forward);
    wire [3:0] entry_backward = candidate_entry(best_k_backward);
    wire [63:0] forward_pair  = window_entry(window, entry_forward);
    wire [63:0] backward_pair = window_entry(window, entry_backward);
    wire       result_clk;

    obmc_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (finish | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result <= 64'd0;
        end else begin
            result <= {backward_pair[63:32], forward_pair[31:0]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finish;
        end
    end

endmodule
