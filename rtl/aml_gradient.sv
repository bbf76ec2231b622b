// Four-pixel Sobel magnitude and packing of gradients into store words.
module aml_gradient (
    input  logic        clk,
    input  logic        data_clk,        // gated copy of clk for the datapath
    input  logic        rst_n,

    // beat of pixel row y, aligned with the line buffer registers
    input  logic        in_valid,
    input  logic [5:0]  in_row,
    input  logic [4:0]  in_beat,
    input  logic        in_last,         // last beat of its line
    input  logic        in_eof,
    input  logic [31:0] in_pixels,
    input  logic [31:0] even_row,
    input  logic [31:0] odd_row,

    output logic        busy,
    output logic        grad_done,
    output logic        gw_valid,
    output logic [9:0]  gw_word,
    output logic [31:0] gw_data,         // one half word, written to both halves of the store word
    output logic [1:0]  gw_mask          // half word enables, bit 1 for bytes 7..4
);

    // COLUMN SUMS
    // Beat b gives the outputs of columns 4b-1 .. 4b+2, so the last two
    // columns of the previous beat and the four of this beat are enough and
    // no beat has to wait for the next one.
    logic [7:0]        row_two   [4];
    logic [7:0]        row_above [4];
    logic [7:0]        row_new   [4];
    logic [9:0]        col_sum   [4];
    logic signed [8:0] col_diff  [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            row_new[k]   = in_pixels[8*k +: 8];
            row_two[k]   = in_row[0] ? odd_row[8*k +: 8] : even_row[8*k +: 8];
            row_above[k] = in_row[0] ? even_row[8*k +: 8] : odd_row[8*k +: 8];
            col_sum[k]   = {2'b00, row_two[k]} + {1'b0, row_above[k], 1'b0} + {2'b00, row_new[k]};
            col_diff[k]  = $signed({1'b0, row_new[k]}) - $signed({1'b0, row_two[k]});
        end
    end

    logic              d_valid;
    logic [5:0]        d_row;
    logic [4:0]        d_beat;
    logic              d_last;
    logic              d_eof;
    logic [9:0]        d_sum      [4];
    logic signed [8:0] d_diff     [4];
    logic [9:0]        d_prev_sum [2];
    logic signed [8:0] d_prev_diff[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
        end else begin
            d_valid <= in_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        d_row  <= in_row;
        d_beat <= in_beat;
        d_last <= in_last;
        d_eof  <= in_eof;
        for (int k = 0; k < 4; k++) begin
            d_sum[k]  <= col_sum[k];
            d_diff[k] <= col_diff[k];
        end
        if (d_valid) begin
            d_prev_sum[0]  <= d_sum[2];
            d_prev_sum[1]  <= d_sum[3];
            d_prev_diff[0] <= d_diff[2];
            d_prev_diff[1] <= d_diff[3];
        end
    end

    // HORIZONTAL FILTER
    function automatic logic signed [10:0] widen(input logic signed [8:0] value);
        return {{2{value[8]}}, value};
    endfunction

    logic [9:0]         win_sum  [6];
    logic signed [8:0]  win_diff [6];
    logic signed [10:0] grad_x   [4];
    logic signed [10:0] grad_y   [4];

    always_comb begin
        win_sum[0]  = d_prev_sum[0];
        win_sum[1]  = d_prev_sum[1];
        win_diff[0] = d_prev_diff[0];
        win_diff[1] = d_prev_diff[1];
        for (int k = 0; k < 4; k++) begin
            win_sum[k+2]  = d_sum[k];
            win_diff[k+2] = d_diff[k];
        end
        for (int j = 0; j < 4; j++) begin
            grad_x[j] = $signed({1'b0, win_sum[j+2]}) - $signed({1'b0, win_sum[j]});
            grad_y[j] = widen(win_diff[j]) + (widen(win_diff[j+1]) <<< 1) + widen(win_diff[j+2]);
        end
    end

    logic               e_valid;
    logic [5:0]         e_row;
    logic [4:0]         e_beat;
    logic               e_last;
    logic               e_eof;
    logic signed [10:0] e_grad_x [4];
    logic signed [10:0] e_grad_y [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid <= 1'b0;
        end else begin
            e_valid <= d_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        e_row  <= d_row;
        e_beat <= d_beat;
        e_last <= d_last;
        e_eof  <= d_eof;
        for (int j = 0; j < 4; j++) begin
            e_grad_x[j] <= grad_x[j];
            e_grad_y[j] <= grad_y[j];
        end
    end

    // MAGNITUDE
    // Row 0 of the gradients comes with pixel row 1 and is all border.
    logic [10:0] abs_x     [4];
    logic [10:0] abs_y     [4];
    logic [10:0] magnitude [4];
    logic [7:0]  gradient  [4];
    logic        border_row;

    assign border_row = (e_row == 6'd1);

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            abs_x[j]     = e_grad_x[j][10] ? 11'(-e_grad_x[j]) : e_grad_x[j];
            abs_y[j]     = e_grad_y[j][10] ? 11'(-e_grad_y[j]) : e_grad_y[j];
            magnitude[j] = abs_x[j] + abs_y[j] + 11'd4;
            gradient[j]  = magnitude[j][10:3];
        end
        if (border_row) begin
            for (int j = 0; j < 4; j++) begin
                gradient[j] = 8'd0;
            end
        end
        if (e_beat == 5'd0) begin
            gradient[1] = 8'd0;
        end
    end

    logic       f_valid;
    logic [5:0] f_row;
    logic [4:0] f_beat;
    logic       f_last;
    logic       f_eof;
    logic [7:0] f_grad [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
        end else begin
            f_valid <= e_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        f_row  <= e_row;
        f_beat <= e_beat;
        f_last <= e_last;
        f_eof  <= e_eof;
        for (int j = 0; j < 4; j++) begin
            f_grad[j] <= gradient[j];
        end
    end

    // PACKING
    // Four gradients of columns 4h .. 4h+3 form half word h. Half word b-1
    // is complete with beat b, and the last half word of a row, whose top
    // byte is the border column W-1, is written in the cycle after the
    // last beat. That cycle is always free because beat 0 of the next row
    // writes nothing.
    logic [7:0]  carry [3];
    logic        tail_pending;
    logic [4:0]  tail_half;
    logic [5:0]  tail_row;
    logic        flush_active;
    logic [5:0]  flush_row;
    logic [3:0]  flush_word;
    logic        flush_last;
    logic        half_write;
    logic        flush_write;
    logic [4:0]  half_index;
    logic [5:0]  grad_row;

    assign grad_row    = f_row - 6'd1;
    assign half_index  = f_beat - 5'd1;
    assign half_write  = f_valid && f_beat != 5'd0 && f_row != 6'd0;
    assign flush_write = flush_active && !tail_pending && !half_write;

    always_ff @(posedge data_clk) begin
        if (f_valid) begin
            carry[0] <= f_grad[1];
            carry[1] <= f_grad[2];
            carry[2] <= f_grad[3];
        end
        if (f_valid && f_last) begin
            tail_half <= f_beat;
            tail_row  <= grad_row;
        end
        if (f_valid && f_eof) begin
            flush_row <= f_row;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_pending <= 1'b0;
            flush_active <= 1'b0;
            flush_word   <= 4'd0;
            flush_last   <= 1'b0;
            grad_done    <= 1'b0;
        end else begin
            tail_pending <= f_valid && f_last && f_row != 6'd0;
            flush_last   <= flush_write && flush_word == 4'd15;
            grad_done    <= flush_last;
            if (f_valid && f_eof) begin
                flush_active <= 1'b1;
                flush_word   <= 4'd0;
            end else if (flush_write) begin
                flush_word <= flush_word + 4'd1;
                if (flush_word == 4'd15) begin
                    flush_active <= 1'b0;
                end
            end
        end
    end

    // STORE WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gw_valid <= 1'b0;
        end else begin
            gw_valid <= half_write || tail_pending || flush_write;
        end
    end

    always_ff @(posedge data_clk) begin
        if (half_write) begin
            gw_word <= {grad_row, half_index[4:1]};
            gw_data <= {f_grad[0], carry[2], carry[1], carry[0]};
            gw_mask <= half_index[0] ? 2'b10 : 2'b01;
        end else if (tail_pending) begin
            gw_word <= {tail_row, tail_half[4:1]};
            gw_data <= {8'h00, carry[2], carry[1], carry[0]};
            gw_mask <= tail_half[0] ? 2'b10 : 2'b01;
        end else begin
            gw_word <= {flush_row, flush_word};
            gw_data <= 32'd0;
            gw_mask <= 2'b11;
        end
    end

    assign busy = d_valid || e_valid || f_valid || tail_pending || flush_active;

endmodule
