// ============================================================================
// obmc_tb_pkg.sv : shared testbench types, case readers and geometry
// ============================================================================

package obmc_tb_pkg;

    typedef logic [127:0] hex_word_t;

    // ========================================================================
    // Case configuration
    // ========================================================================

    typedef struct {
        int          vw;
        int          vh;
        int          stride;
        logic [31:0] base [4];
        int          frames;
        int          max_latency;
        int          reorder;
        int          pixel_stall;
        logic [31:0] error_tile;
        int          vector_gap;
    } case_config_t;

    // Plane numbers
    localparam int PLANE_LUMA   = 0;
    localparam int PLANE_CHROMA = 1;

    // Register addresses
    localparam logic [7:0] TOP_ID          = 8'h00;
    localparam logic [7:0] TOP_CONTROL     = 8'h04;
    localparam logic [7:0] TOP_STATUS      = 8'h08;
    localparam logic [7:0] TOP_GEOMETRY    = 8'h0C;
    localparam logic [7:0] TOP_REF0_LUMA   = 8'h10;
    localparam logic [7:0] TOP_REF0_CHROMA = 8'h14;
    localparam logic [7:0] TOP_REF1_LUMA   = 8'h18;
    localparam logic [7:0] TOP_REF1_CHROMA = 8'h1C;
    localparam logic [7:0] TOP_FRAMES      = 8'h20;
    localparam logic [7:0] PART_ID         = 8'h00;
    localparam logic [7:0] PART_BLOCKS     = 8'h04;
    localparam logic [7:0] PART_STATUS     = 8'h08;
    localparam logic [7:0] PART_SCRATCH    = 8'h0C;

    localparam logic [31:0] TOP_ID_VALUE          = 32'h0B3C_0001;
    localparam logic [31:0] TOP_GEOMETRY_DEFAULT  = 32'h00A0_87F0;

    // ========================================================================
    // Hex files
    // ========================================================================

    // Reads a $readmemh-style file: words with their word addresses
    function automatic int read_hex(input string path, ref hex_word_t words[$],
                                    ref longint addresses[$]);
        int        handle;
        string     line;
        longint    address;
        hex_word_t value;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            $error("cannot open %s", path);
            return 0;
        end
        address = 0;
        while ($fgets(line, handle) > 0) begin
            for (int k = 0; k + 1 < line.len(); k++) begin
                if (line[k] == "/" && line[k + 1] == "/") begin
                    line = (k == 0) ? "" : line.substr(0, k - 1);
                    break;
                end
            end
            if (line.len() == 0)
                continue;
            if ($sscanf(line, " @%h", address) == 1)
                continue;
            if ($sscanf(line, "%h", value) == 1) begin
                words.push_back(value);
                addresses.push_back(address);
                address++;
            end
        end
        $fclose(handle);
        return 1;
    endfunction

    function automatic int read_words(input string path, ref hex_word_t words[$]);
        longint addresses[$];
        return read_hex(path, words, addresses);
    endfunction

    function automatic case_config_t read_config(input string path);
        case_config_t config_values;
        hex_word_t    words[$];

        void'(read_words(path, words));
        if (words.size() < 13) begin
            $error("%s holds %0d words, 13 expected", path, words.size());
            for (int k = words.size(); k < 13; k++)
                words.push_back('0);
        end
        config_values.vw          = int'(words[0][31:0]);
        config_values.vh          = int'(words[1][31:0]);
        config_values.stride      = int'(words[2][31:0]);
        for (int k = 0; k < 4; k++)
            config_values.base[k] = words[3 + k][31:0];
        config_values.frames      = int'(words[7][31:0]);
        config_values.max_latency = int'(words[8][31:0]);
        config_values.reorder     = int'(words[9][31:0]);
        config_values.pixel_stall = int'(words[10][31:0]);
        config_values.error_tile  = words[11][31:0];
        config_values.vector_gap  = int'(words[12][31:0]);
        return config_values;
    endfunction

    // ========================================================================
    // Geometry
    // ========================================================================

    function automatic int clamp(input int value, input int low, input int high);
        return (value < low) ? low : (value > high) ? high : value;
    endfunction

    typedef struct {
        int tx_first;
        int tx_last;
        int ty_first;
        int ty_last;
    } tile_area_t;

    // Tiles that a window of block (i, j) reads in one plane
    function automatic tile_area_t tile_area(input int plane, input int i, input int j,
                                             input logic [15:0] vx, input logic [15:0] vy,
                                             input int vw, input int vh);
        tile_area_t area;
        int         x_first;
        int         x_last;
        int         y_first;
        int         y_last;
        int         step_x;
        int         step_y;

        step_x = int'($signed(vx));
        step_y = int'($signed(vy));
        if (plane == PLANE_LUMA) begin
            x_first = 8 * j - 5 + (step_x >>> 2);
            x_last  = x_first + 10;
        end else begin
            x_first = 2 * (4 * j - 3 + ((step_x >>> 1) >>> 2));
            x_last  = x_first + 13;
        end
        y_first = 8 * i - 5 + (step_y >>> 2);
        y_last  = y_first + 10;

        area.tx_first = clamp(x_first, 0, 8 * vw - 1) / 12;
        area.tx_last  = clamp(x_last,  0, 8 * vw - 1) / 12;
        area.ty_first = clamp(y_first, 0, 8 * vh - 1) / 4;
        area.ty_last  = clamp(y_last,  0, 8 * vh - 1) / 4;
        return area;
    endfunction

    // Distinct windows of block (i, j): phase-1 windows first, window 4 last
    function automatic void block_windows(input int i, input int j, input int vw, input int vh,
                                          ref int rows[$], ref int columns[$]);
        int final_row;
        int final_column;
        int candidate_row;
        int candidate_column;
        bit seen;

        rows.delete();
        columns.delete();
        final_row    = clamp(i, 0, vh - 1);
        final_column = clamp(j, 0, vw - 1);
        for (int k = 0; k < 3; k++) begin
            candidate_row    = clamp((k < 2) ? i - 1 : i, 0, vh - 1);
            candidate_column = clamp((k == 1) ? j : j - 1, 0, vw - 1);
            seen = (candidate_row == final_row && candidate_column == final_column);
            foreach (rows[m])
                if (rows[m] == candidate_row && columns[m] == candidate_column)
                    seen = 1;
            if (!seen) begin
                rows.push_back(candidate_row);
                columns.push_back(candidate_column);
            end
        end
        rows.push_back(final_row);
        columns.push_back(final_column);
    endfunction

    // Column of output block number k of a row in the top's output order
    function automatic int output_column(input int k, input int vw);
        int stripe;

        stripe = vw / 4;
        if (k == vw)
            return vw;
        return (k % 4) * stripe + k / 4;
    endfunction

    // Partition that owns output column j
    function automatic int owner_of(input int j, input int vw);
        return (j == vw) ? 3 : j / (vw / 4);
    endfunction

endpackage
