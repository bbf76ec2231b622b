// Pixel stream reception, frame checks and the gradient front end.
module aml_pixin (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        pix_valid,
    input  logic [31:0] pix_data,
    input  logic        pix_sof,
    input  logic        pix_eol,
    input  logic        pix_eof,

    input  logic        rx_allow,
    output logic        rx_start,
    output logic        rx_drop,
    output logic        rx_end,
    output logic [4:0]  rx_flags,
    output logic [7:0]  rx_width,
    output logic [6:0]  rx_height,
    output logic        rx_active,
    output logic        grad_done,

    output logic        gw_valid,
    output logic [9:0]  gw_word,
    output logic [31:0] gw_data,
    output logic [1:0]  gw_mask
);

    localparam logic [4:0] TRUNCATED = 5'b00001;
    localparam logic [4:0] TOO_LONG  = 5'b00010;
    localparam logic [4:0] TOO_MANY  = 5'b00100;
    localparam logic [4:0] UNEQUAL   = 5'b01000;
    localparam logic [4:0] TOO_SMALL = 5'b10000;

    // DATAPATH CLOCK
    logic data_clk;
    logic datapath_on;

    aml_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (datapath_on),
        .test_enable (test_enable),
        .gclk        (data_clk)
    );

    // INPUT REGISTERS
    logic        in_valid;
    logic        in_sof;
    logic        in_eol;
    logic        in_eof;
    logic [31:0] in_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_sof   <= 1'b0;
            in_eol   <= 1'b0;
            in_eof   <= 1'b0;
        end else begin
            in_valid <= pix_valid;
            in_sof   <= pix_valid & pix_sof;
            in_eol   <= pix_valid & pix_eol;
            in_eof   <= pix_valid & pix_eof;
        end
    end

    always_ff @(posedge clk) begin
        if (pix_valid) begin
            in_data <= pix_data;
        end
    end

    // FRAME CHECKS
    logic       receiving;
    logic [5:0] line_beats;                // beats so far in the current line
    logic [6:0] lines;                     // lines completed
    logic [5:0] first_beats;               // beats of line 0
    logic       end_pending;
    logic [4:0] pending_flags;
    logic       good_end;                  // last beat ended a good frame
    logic       allowed;

    logic       sof_beat;
    logic       start;
    logic       drop;
    logic       truncate;
    logic       frame_beat;
    logic [5:0] beat_index;
    logic [6:0] line_index;
    logic [5:0] beat_count;
    logic [5:0] width_beats;
    logic       line_end;
    logic       too_many;
    logic       too_long;
    logic       unequal;
    logic       too_small;
    logic       fault;
    logic [4:0] own_flags;
    logic       own_end;
    logic       forward;

    // The sequencer turns busy only after it has seen rx_end, so a pix_sof
    // right behind a good pix_eof is refused here.
    assign allowed     = rx_allow & ~good_end;
    assign sof_beat    = in_valid & in_sof;
    assign start       = sof_beat & allowed;
    assign drop        = sof_beat & ~allowed;
    assign truncate    = sof_beat & receiving;
    assign frame_beat  = in_valid & (start | (receiving & ~in_sof));
    assign beat_index  = start ? 6'd0 : line_beats;
    assign line_index  = start ? 7'd0 : lines;
    assign beat_count  = beat_index + 6'd1;
    assign line_end    = in_eol | in_eof;

    // The checks are made for a beat that goes on with the frame, and start selects them last, since it
    // comes late from the sequencer. A starting beat has both indices 0 and a width of one beat.
    logic [5:0] next_beats;
    logic [5:0] next_width;

    assign next_beats  = line_beats + 6'd1;
    assign next_width  = (lines == 7'd0) ? next_beats : first_beats;
    assign width_beats = start ? 6'd1 : next_width;

    assign too_many  = !start && lines == 7'd64;
    assign too_long  = !start && line_beats == 6'd32;
    assign unequal   = !start && line_end && lines != 7'd0 && next_beats != first_beats;
    assign too_small = in_eof && (start || next_width < 6'd12 || lines < 7'd47);
    assign fault     = too_many | too_long | unequal | too_small;

    // The first fault of a beat wins, in the order the line meets them
    always_comb begin
        if (too_many) begin
            own_flags = TOO_MANY;
        end else if (too_long) begin
            own_flags = TOO_LONG;
        end else if (unequal) begin
            own_flags = UNEQUAL;
        end else if (too_small) begin
            own_flags = TOO_SMALL;
        end else begin
            own_flags = 5'd0;
        end
    end

    assign own_end = frame_beat & (fault | in_eof);
    assign forward = frame_beat & ~fault;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving   <= 1'b0;
            line_beats  <= 6'd0;
            lines       <= 7'd0;
            first_beats <= 6'd0;
        end else if (frame_beat) begin
            receiving <= ~(fault | in_eof);
            if (line_end) begin
                line_beats <= 6'd0;
                lines      <= line_index + 7'd1;
            end else begin
                line_beats <= beat_count;
                lines      <= line_index;
            end
            if (line_end && line_index == 7'd0) begin
                first_beats <= beat_count;
            end
        end else if (truncate) begin
            receiving <= 1'b0;
        end
    end

    // FRAME EVENTS
    // A frame that ends on its own pix_sof beat reports its end a cycle
    // later, so it never meets the end of a truncated frame in one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_start      <= 1'b0;
            rx_drop       <= 1'b0;
            rx_end        <= 1'b0;
            rx_flags      <= 5'd0;
            rx_active     <= 1'b0;
            rx_width      <= 8'd0;
            rx_height     <= 7'd0;
            end_pending   <= 1'b0;
            pending_flags <= 5'd0;
            good_end      <= 1'b0;
        end else begin
            good_end      <= forward & in_eof;
            rx_start      <= start;
            rx_drop       <= drop;
            rx_end        <= truncate | (own_end & ~start) | end_pending;
            rx_active     <= receiving | end_pending;
            end_pending   <= own_end & start;
            pending_flags <= own_flags;
            if (truncate) begin
                rx_flags <= TRUNCATED;
            end else if (end_pending) begin
                rx_flags <= pending_flags;
            end else begin
                rx_flags <= own_flags;
            end
            if (forward && in_eof) begin
                rx_width  <= {width_beats, 2'b00};
                rx_height <= line_index + 7'd1;
            end
        end
    end

    // LINE BUFFER REQUEST
    // Row y is written at slot (y/2) mod 8 of its parity's macro, while the
    // rows y-1 and y-2 are read at the same beat from the slots below.
    logic       a_valid;
    logic [5:0] a_row;
    logic [4:0] a_beat;
    logic       a_last;
    logic       a_eof;
    logic [31:0] a_data;
    logic [2:0] read_slot_even;
    logic [2:0] read_slot_odd;
    logic [7:0] write_addr;
    logic [7:0] read_addr_even;
    logic [7:0] read_addr_odd;
    logic [2:0] slot;

    assign slot = line_index[3:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= forward;
        end
    end

    always_ff @(posedge data_clk) begin
        a_row          <= line_index[5:0];
        a_beat         <= beat_index[4:0];
        a_last         <= line_end;
        a_eof          <= in_eof;
        a_data         <= in_data;
        read_slot_even <= line_index[0] ? slot : slot - 3'd1;
        read_slot_odd  <= slot - 3'd1;
    end

    // The write slot and the beat are already held in a_row and a_beat
    assign write_addr     = {a_row[3:1], a_beat};
    assign read_addr_even = {read_slot_even, a_beat};
    assign read_addr_odd  = {read_slot_odd, a_beat};

    logic [31:0] even_row;
    logic [31:0] odd_row;

    aml_linebuf u_linebuf (
        .clk            (clk),
        .data_clk       (data_clk),
        .write          (a_valid),
        .write_odd      (a_row[0]),
        .write_addr     (write_addr),
        .write_data     (a_data),
        .read           (a_valid),
        .read_addr_even (read_addr_even),
        .read_addr_odd  (read_addr_odd),
        .even_row       (even_row),
        .odd_row        (odd_row)
    );

    // ALIGNMENT WITH THE LINE BUFFER READ
    logic        b_valid;
    logic [5:0]  b_row;
    logic [4:0]  b_beat;
    logic        b_last;
    logic        b_eof;
    logic [31:0] b_data;
    logic        c_valid;
    logic [5:0]  c_row;
    logic [4:0]  c_beat;
    logic        c_last;
    logic        c_eof;
    logic [31:0] c_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            b_valid <= a_valid;
            c_valid <= b_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        b_row  <= a_row;
        b_beat <= a_beat;
        b_last <= a_last;
        b_eof  <= a_eof;
        b_data <= a_data;
        c_row  <= b_row;
        c_beat <= b_beat;
        c_last <= b_last;
        c_eof  <= b_eof;
        c_data <= b_data;
    end

    // GRADIENT
    logic gradient_busy;

    aml_gradient u_gradient (
        .clk        (clk),
        .data_clk   (data_clk),
        .rst_n      (rst_n),
        .in_valid   (c_valid),
        .in_row     (c_row),
        .in_beat    (c_beat),
        .in_last    (c_last),
        .in_eof     (c_eof),
        .in_pixels  (c_data),
        .even_row   (even_row),
        .odd_row    (odd_row),
        .busy       (gradient_busy),
        .grad_done  (grad_done),
        .gw_valid   (gw_valid),
        .gw_word    (gw_word),
        .gw_data    (gw_data),
        .gw_mask    (gw_mask)
    );

    // The enable is a register, so each term is the stage before the one
    // that loads, and a beat at the port opens the gate for the request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_on <= 1'b0;
        end else begin
            datapath_on <= pix_valid | forward | a_valid | b_valid | c_valid | gradient_busy;
        end
    end

endmodule
