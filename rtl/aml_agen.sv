// Read requests, network controls and lane tags for every step that reads the gradient stores.
module aml_agen (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         start,
    input  logic [1:0]   step,
    output logic         issue_done,
    output logic         scan_done,

    input  logic [7:0]   width,
    input  logic [6:0]   height,
    input  logic         template_select,
    input  logic [287:0] seg_table,
    input  logic [7:0]   grid_x,
    input  logic [7:0]   grid_y,
    input  logic [7:0]   best_x,
    input  logic [7:0]   best_y,

    // request register
    output logic [3:0]   f_read,
    output logic [31:0]  f_address,
    output logic [3:0]   m_read,
    output logic [31:0]  m_address,
    output logic         tpl_read,
    output logic [7:0]   tpl_address,

    // bank output stage
    output logic [1:0][4:0] f_rotate_replica,
    output logic [15:0]  f_keep,
    output logic [1:0][4:0] m_rotate_replica,
    output logic         m_mirror,
    output logic [15:0]  m_keep,
    output logic         lane_load,
    output logic         lane_template,
    output logic         lane_valid,
    output logic         lane_first,
    output logic         lane_last,
    output logic         lane_end,
    output logic         lane_pair,
    output logic [1:0]   lane_step,

    // operand stage
    output logic         scan_valid,
    output logic [3:0]   scan_seg,
    output logic [4:0]   scan_read,
    output logic         scan_orient
);

    localparam logic [1:0] STEP_TEMPLATE  = 2'd0;
    localparam logic [1:0] STEP_CANDIDATE = 2'd1;
    localparam logic [1:0] STEP_REFINE    = 2'd2;
    localparam logic [1:0] STEP_SCAN      = 2'd3;

    localparam logic [7:0] FIRST_POSITION = 8'd16;

    localparam logic [1:0] USE_ALL  = 2'd0;
    localparam logic [1:0] USE_LOW  = 2'd1;   // bytes 0 to 7
    localparam logic [1:0] USE_HIGH = 2'd2;   // bytes 8 to 15

    // Template positions step by 8 in raster order
    function automatic logic [15:0] next_position(input logic [7:0] x, input logic [7:0] y,
                                                  input logic [7:0] frame_width);
        if (9'(x) + 9'd24 <= 9'(frame_width)) begin
            return {x + 8'd8, y};
        end
        return {FIRST_POSITION, y + 8'd8};
    endfunction

    // SEGMENT ENABLES
    logic [15:0] segment_enable;
    logic [15:0] later_enable;
    logic        later_found;
    logic [3:0]  later_segment;
    logic        first_found;
    logic [3:0]  first_segment;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            segment_enable[k] = seg_table[18 * k + 17];
        end
    end

    // SEQUENCER STATE
    logic        active;
    logic [1:0]  kind;
    logic [4:0]  count;          // template row j, candidate row index or scan read
    logic [1:0]  word;
    logic [7:3]  a_x;            // template positions are multiples of 8
    logic [7:3]  a_y;
    logic [7:3]  b_x;
    logic [7:3]  b_y;
    logic        b_valid;
    logic [7:0]  centre_x;
    logic [7:0]  centre_y;
    logic [1:0]  neighbour;
    logic [3:0]  segment;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            later_enable[k] = segment_enable[k] && (4'(k) > segment);
        end
        later_found   = |later_enable;
        later_segment = 4'd0;
        for (int k = 15; k >= 0; k--) begin
            if (later_enable[k]) begin
                later_segment = 4'(k);
            end
        end
        first_found   = |segment_enable;
        first_segment = 4'd0;
        for (int k = 15; k >= 0; k--) begin
            if (segment_enable[k]) begin
                first_segment = 4'(k);
            end
        end
    end

    // NEXT TEMPLATE PASS
    logic [15:0] first_b;
    logic [15:0] next_a;
    logic [15:0] next_b;
    logic        next_a_valid;
    logic        next_b_valid;

    assign first_b      = next_position(FIRST_POSITION, FIRST_POSITION, width);
    assign next_a       = next_position({b_x, 3'b000}, {b_y, 3'b000}, width);
    assign next_b       = next_position(next_a[15:8], next_a[7:0], width);
    assign next_a_valid = 9'(next_a[7:0]) + 9'd16 <= 9'(height);
    assign next_b_valid = 9'(next_b[7:0]) + 9'd16 <= 9'(height);

    // CURRENT READ
    logic               group_last;
    logic               read_end;
    logic               read_first;
    logic signed [9:0]  f_row;
    logic signed [9:0]  f_column;
    logic signed [9:0]  m_row;
    logic signed [9:0]  m_column;
    logic               m_enable;
    logic               mirror;
    logic               half_span;      // F reads bytes 0 to 7 and M bytes 8 to 15
    logic               correlate;
    logic [16:0]        entry;
    logic signed [9:0]  origin_x;
    logic signed [9:0]  origin_y;

    assign entry    = seg_table[18 * segment +: 17];
    assign origin_x = 10'(best_x) + {{2{entry[7]}}, entry[7:0]};
    assign origin_y = 10'(best_y) + {{2{entry[15]}}, entry[15:8]};

    always_comb begin
        f_row      = '0;
        f_column      = '0;
        m_row      = '0;
        m_column      = '0;
        m_enable       = 1'b0;
        mirror     = 1'b0;
        half_span  = 1'b0;
        correlate  = 1'b1;
        read_first = 1'b0;
        group_last = 1'b0;
        read_end   = 1'b0;
        case (kind)
            STEP_TEMPLATE: begin
                f_row      = 10'({a_y, 3'b000}) - 10'sd16 + 10'(count);
                f_column      = 10'({a_x, 3'b000}) - 10'sd16 + 10'({word, 3'b000});
                m_row      = 10'({b_y, 3'b000}) - 10'sd16 + 10'(count);
                m_column      = 10'({b_x, 3'b000}) - 10'sd24 + 10'({word, 3'b000});
                m_enable       = b_valid;
                half_span  = 1'b1;
                read_first = (count == 5'd0) && (word == 2'd0);
                group_last = (count == 5'd31) && (word == 2'd3);
                read_end   = group_last && !next_a_valid;
            end
            STEP_CANDIDATE, STEP_REFINE: begin
                f_row      = 10'(centre_y) - 10'sd16 + 10'(count);
                f_column      = 10'(centre_x) - 10'sd16;
                m_row      = 10'(centre_y) + 10'sd15 - 10'(count);
                m_column      = 10'(centre_x);
                m_enable       = 1'b1;
                mirror     = 1'b1;
                read_first = count == 5'd0;
                group_last = count == 5'd31;
                if (kind == STEP_CANDIDATE) begin
                    read_end = group_last && (centre_x == grid_x + 8'd8) && (centre_y == grid_y + 8'd8);
                end else begin
                    read_end = group_last && (neighbour == 2'd3);
                end
            end
            default: begin
                if (entry[16]) begin
                    f_row = origin_y + 10'(count[4:1]);
                    f_column = origin_x + (count[0] ? 10'sd16 : 10'sd0);
                end else begin
                    f_row = origin_y + 10'(count);
                    f_column = origin_x;
                end
                correlate  = 1'b0;
                group_last = count == 5'd31;
                read_end   = group_last && !later_found;
            end
        endcase
    end

    // SEQUENCER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active     <= 1'b0;
            kind       <= STEP_TEMPLATE;
            count      <= '0;
            word       <= '0;
            a_x        <= '0;
            a_y        <= '0;
            b_x        <= '0;
            b_y        <= '0;
            b_valid    <= 1'b0;
            centre_x   <= '0;
            centre_y   <= '0;
            neighbour  <= '0;
            segment    <= '0;
            issue_done <= 1'b0;
        end else begin
            issue_done <= active && read_end;
            if (start) begin
                kind  <= step;
                count <= '0;
                word  <= '0;
                case (step)
                    STEP_TEMPLATE: begin
                        active  <= 1'b1;
                        a_x     <= FIRST_POSITION[7:3];
                        a_y     <= FIRST_POSITION[7:3];
                        b_x     <= first_b[15:11];
                        b_y     <= first_b[7:3];
                        b_valid <= 9'(first_b[7:0]) + 9'd16 <= 9'(height);
                    end
                    STEP_CANDIDATE: begin
                        active   <= 1'b1;
                        centre_x <= grid_x - 8'd8;
                        centre_y <= grid_y - 8'd8;
                    end
                    STEP_REFINE: begin
                        active    <= 1'b1;
                        centre_x  <= best_x - 8'd1;
                        centre_y  <= best_y;
                        neighbour <= 2'd0;
                    end
                    default: begin
                        active  <= first_found;
                        segment <= first_segment;
                    end
                endcase
            end else if (active) begin
                if (read_end) begin
                    active <= 1'b0;
                end
                if (kind == STEP_TEMPLATE) begin
                    word <= word + 2'd1;
                    if (word == 2'd3) begin
                        count <= count + 5'd1;
                    end
                    if (group_last) begin
                        a_x     <= next_a[15:11];
                        a_y     <= next_a[7:3];
                        b_x     <= next_b[15:11];
                        b_y     <= next_b[7:3];
                        b_valid <= next_b_valid;
                    end
                end else begin
                    count <= count + 5'd1;
                end
                if (group_last && kind == STEP_CANDIDATE) begin
                    if (centre_x == grid_x + 8'd8) begin
                        centre_x <= grid_x - 8'd8;
                        centre_y <= centre_y + 8'd1;
                    end else begin
                        centre_x <= centre_x + 8'd1;
                    end
                end
                // Neighbours in the order L, R, U, D
                if (group_last && kind == STEP_REFINE) begin
                    neighbour <= neighbour + 2'd1;
                    case (neighbour)
                        2'd0: begin
                            centre_x <= best_x + 8'd1;
                            centre_y <= best_y;
                        end
                        2'd1: begin
                            centre_x <= best_x;
                            centre_y <= best_y - 8'd1;
                        end
                        default: begin
                            centre_x <= best_x;
                            centre_y <= best_y + 8'd1;
                        end
                    endcase
                end
                if (group_last && kind == STEP_SCAN) begin
                    segment <= later_segment;
                end
            end
        end
    end

    // CLOCK GATE FOR THE REQUEST PIPELINE
    logic       coordinate_valid;
    logic [3:0] stage_load;        // request register and three delays
    logic       pipe_clk;

    aml_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (active || coordinate_valid || (|stage_load)),
        .test_enable (test_enable),
        .gclk        (pipe_clk)
    );

    // COORDINATE REGISTER
    logic               coordinate_template;
    logic               coordinate_correlate;
    logic               coordinate_first;
    logic               coordinate_last;
    logic               coordinate_end;
    logic               coordinate_pair;
    logic [1:0]         coordinate_step;
    logic signed [9:0]  coordinate_f_row;
    logic signed [9:0]  coordinate_f_column;
    logic signed [9:0]  coordinate_m_row;
    logic signed [9:0]  coordinate_m_column;
    logic               coordinate_m_enable;
    logic               coordinate_mirror;
    logic               coordinate_half_span;
    logic               coordinate_select;
    logic [1:0]         coordinate_word;
    logic [3:0]         coordinate_seg;
    logic [4:0]         coordinate_read;
    logic               coordinate_orient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coordinate_valid     <= 1'b0;
            coordinate_template  <= 1'b0;
            coordinate_correlate <= 1'b0;
            coordinate_first     <= 1'b0;
            coordinate_last      <= 1'b0;
            coordinate_end       <= 1'b0;
            coordinate_pair      <= 1'b0;
            coordinate_step      <= STEP_TEMPLATE;
        end else begin
            coordinate_valid     <= active;
            coordinate_template  <= active && kind == STEP_TEMPLATE;
            coordinate_correlate <= active && correlate;
            coordinate_first     <= read_first;
            coordinate_last      <= group_last;
            coordinate_end       <= read_end;
            coordinate_pair      <= kind != STEP_TEMPLATE || b_valid;
            coordinate_step      <= kind;
        end
    end

    always_ff @(posedge pipe_clk) begin
        coordinate_f_row       <= f_row;
        coordinate_f_column       <= f_column;
        coordinate_m_row       <= m_row;
        coordinate_m_column       <= m_column;
        coordinate_m_enable        <= m_enable;
        coordinate_mirror      <= mirror;
        coordinate_half_span   <= half_span;
        coordinate_select      <= template_select;
        coordinate_word        <= word;
        coordinate_seg         <= segment;
        coordinate_read        <= count;
        coordinate_orient      <= entry[16];
    end

    // BANK ADDRESSES, ENABLES AND KEEP MASKS
    // Bank b serves word offset (b - w0) mod 4 of the span that starts at word w0 = 16 row + column / 8.
    typedef struct packed {
        logic [3:0]  read;
        logic [31:0] address;
        logic [4:0]  rotate;
        logic [15:0] keep;
    } store_request_t;

    function automatic store_request_t store_request(
        input logic signed [9:0] row,
        input logic signed [9:0] column,
        input logic              enable,
        input logic [1:0]        use_bytes,
        input logic              reverse,
        input logic [7:0]        frame_width,
        input logic [6:0]        frame_height
    );
        store_request_t     request;
        logic [3:0]         read;
        logic [31:0]        address;
        logic [15:0]        keep;
        logic               row_inside;
        logic [9:0]         word0;
        logic [1:0]         offset;
        logic [1:0]         low_word;
        logic [1:0]         high_word;
        logic signed [10:0] low_column;
        logic signed [10:0] high_column;
        logic [15:0]        forward;
        logic               byte_used;

        row_inside = !row[9] && (row[8:0] < 9'(frame_height));
        word0      = {row[5:0], 4'b0000} + {{3{column[9]}}, column[9:3]};

        low_word = (use_bytes == USE_HIGH) ? 2'd1 : 2'd0;
        if (use_bytes == USE_LOW) begin
            high_word = (column[2:0] == 3'd0) ? 2'd0 : 2'd1;
        end else begin
            high_word = (column[2:0] == 3'd0) ? 2'd1 : 2'd2;
        end

        for (int b = 0; b < 4; b++) begin
            offset                   = 2'(b) - word0[1:0];
            read[b]           = enable && row_inside && offset >= low_word && offset <= high_word;
            address[8*b +: 8] = word0[9:2] + ((2'(b) < word0[1:0]) ? 8'd1 : 8'd0);
        end

        // Byte i is column column + i, kept when low_column <= i <= high_column
        low_column  = -11'(column);
        high_column = 11'(frame_width) - 11'sd1 - 11'(column);
        for (int i = 0; i < 16; i++) begin
            case (use_bytes)
                USE_LOW:  byte_used = i < 8;
                USE_HIGH: byte_used = i >= 8;
                default:  byte_used = 1'b1;
            endcase
            forward[i] = byte_used && (11'(i) >= low_column) && (11'(i) <= high_column);
        end
        for (int i = 0; i < 16; i++) begin
            keep[i] = enable && row_inside && (reverse ? forward[15 - i] : forward[i]);
        end

        request.read    = read;
        request.address = address;
        request.keep    = keep;
        request.rotate  = column[4:0];
        return request;
    endfunction

    store_request_t f_request;
    store_request_t m_request;

    assign f_request = store_request(coordinate_f_row, coordinate_f_column, coordinate_valid,
                                     coordinate_half_span ? USE_LOW : USE_ALL, 1'b0, width, height);
    assign m_request = store_request(coordinate_m_row, coordinate_m_column, coordinate_valid && coordinate_m_enable,
                                     coordinate_half_span ? USE_HIGH : USE_ALL, coordinate_mirror, width, height);

    // REQUEST REGISTER AND DELAYS TO THE BANK OUTPUT STAGE
    localparam int NETWORK_WIDTH = 5 + 16 + 5 + 1 + 16;
    localparam int TAG_WIDTH     = 8;
    localparam int SCAN_WIDTH    = 4 + 5 + 1;

    logic [NETWORK_WIDTH-1:0] network [4];
    logic [TAG_WIDTH-1:0]     lane_tag [4];
    logic [SCAN_WIDTH-1:0]    scan_tag [3];
    logic                     request_select;
    logic [1:0]               request_word;
    logic [3:0]               request_seg;
    logic [4:0]               request_read;
    logic                     request_orient;
    logic [TAG_WIDTH-1:0]     coordinate_tag;

    assign coordinate_tag = {coordinate_step, coordinate_pair, coordinate_end, coordinate_last, coordinate_first,
                        coordinate_correlate, coordinate_template};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_read     <= '0;
            m_read     <= '0;
            tpl_read   <= 1'b0;
            stage_load <= '0;
            for (int s = 0; s < 4; s++) begin
                lane_tag[s] <= '0;
            end
        end else begin
            f_read        <= f_request.read;
            m_read        <= m_request.read;
            tpl_read      <= coordinate_template;
            stage_load[0] <= coordinate_valid;
            lane_tag[0]   <= coordinate_valid ? coordinate_tag : '0;
            for (int s = 1; s < 4; s++) begin
                stage_load[s] <= stage_load[s - 1];
                lane_tag[s]   <= lane_tag[s - 1];
            end
        end
    end

    always_ff @(posedge pipe_clk) begin
        f_address   <= f_request.address;
        m_address   <= m_request.address;
        network[0]  <= {f_request.rotate, f_request.keep, m_request.rotate, coordinate_mirror, m_request.keep};
        for (int s = 1; s < 4; s++) begin
            network[s] <= network[s - 1];
        end
    end

    // TEMPLATE ADDRESS AND SCAN TAG DELAYS
    // The template address and the scan tag share the read index of the request stage.
    always_ff @(posedge pipe_clk) begin
        request_select <= coordinate_select;
        request_word   <= coordinate_word;
        request_seg    <= coordinate_seg;
        request_read   <= coordinate_read;
        request_orient <= coordinate_orient;
        scan_tag[0]    <= {request_seg, request_read, request_orient};
        for (int s = 1; s < 3; s++) begin
            scan_tag[s] <= scan_tag[s - 1];
        end
    end

    assign tpl_address = {request_select, request_read, request_word};

    assign f_keep   = network[3][37:22];
    assign m_mirror = network[3][16];
    assign m_keep   = network[3][15:0];

    // ROTATE REPLICAS
    // A rotate amount selects 256 multiplexers in two halves beside different bank channels, so
    // each half takes its own copy of the last stage and no select net spans both channels.
    always_ff @(posedge pipe_clk) begin
        f_rotate_replica <= {2{network[2][42:38]}};
        m_rotate_replica <= {2{network[2][21:17]}};
    end

    assign lane_load     = stage_load[3];
    assign lane_template = lane_tag[3][0];
    assign lane_valid    = lane_tag[3][1];
    assign lane_first    = lane_tag[3][2];
    assign lane_last     = lane_tag[3][3];
    assign lane_end      = lane_tag[3][4];
    assign lane_pair     = lane_tag[3][5];
    assign lane_step     = lane_tag[3][7:6];

    // EDGE SCAN TAGS AT THE OPERAND STAGE
    logic scan_tag_valid;

    assign scan_tag_valid = stage_load[3] && lane_step == STEP_SCAN;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid <= 1'b0;
            scan_done  <= 1'b0;
        end else begin
            scan_valid <= scan_tag_valid;
            scan_done  <= (scan_tag_valid && lane_end) || (start && step == STEP_SCAN && !first_found);
        end
    end

    always_ff @(posedge clk) begin
        if (scan_tag_valid) begin
            {scan_seg, scan_read, scan_orient} <= scan_tag[2];
        end
    end

endmodule
