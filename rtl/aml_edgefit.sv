// Edge segment sums and their least-squares line solutions.
module aml_edgefit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         scan_valid,
    input  logic [127:0] scan_data,
    input  logic [3:0]   scan_seg,
    input  logic [4:0]   scan_read,
    input  logic         scan_orient,

    input  logic         solve_start,
    input  logic [7:0]   best_x,
    input  logic [7:0]   best_y,
    input  logic [287:0] seg_table,
    output logic         solve_done,

    input  logic         seg_rd_en,
    input  logic [3:0]   seg_rd_index,
    output logic [63:0]  seg_rd_word
);

    // SCAN CLOCK
    logic scan_clk;
    logic scan_on;

    aml_clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (scan_on),
        .test_enable (test_enable),
        .gclk        (scan_clk)
    );

    // SCAN INPUT REGISTERS
    logic         in_valid;
    logic [127:0] in_data;
    logic [3:0]   in_seg;
    logic [4:0]   in_read;
    logic         in_orient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= scan_valid;
        end
    end

    always_ff @(posedge scan_clk) begin
        in_data   <= scan_data;
        in_seg    <= scan_seg;
        in_read   <= scan_read;
        in_orient <= scan_orient;
    end

    // MOMENTS OF EACH HALF READ
    // Pixel i of a read has offset j = i mod 8 in its half. The sums of j w
    // and j j w are built from the sums over the pixels that have bit k of
    // j set (bit_sum) and bits k and l both set (pair_sum), because
    // j j = sum of 4^k b_k + sum over k < l of 2^(k+l+1) b_k b_l.
    logic [7:0]  weight      [16];
    logic [10:0] half_sum    [2];
    logic [12:0] half_first  [2];
    logic [15:0] half_second [2];
    logic [9:0]  bit_sum     [2][3];
    logic [8:0]  pair_sum    [2][3];
    logic [4:0]  weighted;

    always_comb begin
        weighted = 5'd0;
        for (int i = 0; i < 16; i++) begin
            weight[i] = in_data[8*i +: 8];
            weighted  = weighted + 5'(weight[i] != 8'd0);
        end
        for (int h = 0; h < 2; h++) begin
            half_sum[h] = 11'd0;
            for (int j = 0; j < 8; j++) begin
                half_sum[h] = half_sum[h] + 11'(weight[8*h + j]);
            end
            bit_sum[h][0]  = 10'(weight[8*h+1]) + 10'(weight[8*h+3]) + 10'(weight[8*h+5]) + 10'(weight[8*h+7]);
            bit_sum[h][1]  = 10'(weight[8*h+2]) + 10'(weight[8*h+3]) + 10'(weight[8*h+6]) + 10'(weight[8*h+7]);
            bit_sum[h][2]  = 10'(weight[8*h+4]) + 10'(weight[8*h+5]) + 10'(weight[8*h+6]) + 10'(weight[8*h+7]);
            pair_sum[h][0] = 9'(weight[8*h+3]) + 9'(weight[8*h+7]);
            pair_sum[h][1] = 9'(weight[8*h+5]) + 9'(weight[8*h+7]);
            pair_sum[h][2] = 9'(weight[8*h+6]) + 9'(weight[8*h+7]);
            half_first[h]  = 13'(bit_sum[h][0]) + 13'({bit_sum[h][1], 1'b0}) + 13'({bit_sum[h][2], 2'b00});
            half_second[h] = 16'(bit_sum[h][0]) + 16'({bit_sum[h][1], 2'b00}) + 16'({bit_sum[h][2], 4'b0000})
                           + 16'({pair_sum[h][0], 2'b00}) + 16'({pair_sum[h][1], 3'b000})
                           + 16'({pair_sum[h][2], 4'b0000});
        end
    end

    // Bit 0 of each second moment equals bit 0 of its first moment, so it is not held twice
    logic        s1_valid;
    logic [10:0] s1_sum    [2];
    logic [12:0] s1_first  [2];
    logic [15:1] s1_second [2];
    logic [4:0]  s1_count;
    logic [3:0]  s1_seg;
    logic [4:0]  s1_read;
    logic        s1_orient;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always_ff @(posedge scan_clk) begin
        for (int h = 0; h < 2; h++) begin
            s1_sum[h]    <= half_sum[h];
            s1_first[h]  <= half_first[h];
            s1_second[h] <= half_second[h][15:1];
        end
        s1_count  <= weighted;
        s1_seg    <= in_seg;
        s1_read   <= in_read;
        s1_orient <= in_orient;
    end

    // MOMENTS OF THE READ
    // A level edge reads row u in two halves, so the free coordinate is
    // v = 16 h + i with h the low bit of the read.
    logic [11:0] read_sum;
    logic [14:0] read_first;
    logic [18:0] read_second;
    logic        high_half;
    logic [16:0] free_first;
    logic [21:0] free_second;

    assign high_half   = s1_orient & s1_read[0];
    assign read_sum    = 12'(s1_sum[0]) + 12'(s1_sum[1]);
    assign read_first  = 15'(s1_first[0]) + 15'(s1_first[1]) + 15'({s1_sum[1], 3'b000});
    assign read_second = 19'({s1_second[0], s1_first[0][0]}) + 19'({s1_second[1], s1_first[1][0]})
                       + 19'({s1_first[1], 4'b0000}) + 19'({s1_sum[1], 6'b000000});
    assign free_first  = high_half ? 17'(read_first) + 17'({read_sum, 4'b0000}) : 17'(read_first);
    assign free_second = high_half ? 22'(read_second) + 22'({read_first, 5'b00000}) + 22'({read_sum, 8'd0})
                                   : 22'(read_second);

    // Bit 0 of the second moment is bit 0 of the first again, and bits 1..0 of a square are 0 and r[0]
    logic        s2_valid;
    logic [11:0] s2_sum;
    logic [16:0] s2_first;
    logic [21:1] s2_second;
    logic [9:2]  s2_square;
    logic [4:0]  s2_count;
    logic [3:0]  s2_seg;
    logic [4:0]  s2_read;
    logic        s2_orient;
    logic [9:0]  read_square;

    assign read_square = 10'(s1_read) * 10'(s1_read);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always_ff @(posedge scan_clk) begin
        s2_sum    <= read_sum;
        s2_first  <= free_first;
        s2_second <= free_second[21:1];
        s2_square <= read_square[9:2];
        s2_count  <= s1_count;
        s2_seg    <= s1_seg;
        s2_read   <= s1_read;
        s2_orient <= s1_orient;
    end

    // TERMS OF THE FIVE SUMS
    // The read constant m is v = r for an upright edge and u = r/2 for a
    // level one.
    logic [4:0]  row_factor;
    logic [16:0] factor_sum;
    logic [20:0] factor_first;

    assign row_factor   = s2_orient ? {1'b0, s2_read[4:1]} : s2_read;
    assign factor_sum   = 17'(row_factor) * 17'(s2_sum);
    assign factor_first = 21'(row_factor) * 21'(s2_first);

    logic        s3_valid;
    logic [11:0] term_s0;
    logic [15:0] term_su;
    logic [16:0] term_sv;
    logic [20:0] term_suv;
    logic [21:0] term_svv;
    logic [4:0]  s3_count;
    logic [3:0]  s3_seg;
    logic [4:0]  s3_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge scan_clk) begin
        term_s0  <= s2_sum;
        term_su  <= s2_orient ? factor_sum[15:0] : s2_first[15:0];
        term_sv  <= s2_orient ? s2_first : factor_sum;
        term_suv <= factor_first;
        term_svv <= s2_orient ? {s2_second, s2_first[0]} : 22'({s2_square, 1'b0, s2_read[0]}) * 22'(s2_sum);
        s3_count <= s2_count;
        s3_seg   <= s2_seg;
        s3_read  <= s2_read;
    end

    // ACCUMULATION
    logic [9:0]  sum_n;
    logic [16:0] sum_s0;
    logic [19:0] sum_su;
    logic [20:0] sum_sv;
    logic [23:0] sum_suv;
    logic [25:0] sum_svv;
    logic [3:0]  write_seg;
    logic [63:0] write_hold;
    logic        write_first;
    logic        write_second;

    always_ff @(posedge scan_clk) begin
        if (s3_valid) begin
            if (s3_read == 5'd0) begin
                sum_n   <= 10'(s3_count);
                sum_s0  <= 17'(term_s0);
                sum_su  <= 20'(term_su);
                sum_sv  <= 21'(term_sv);
                sum_suv <= 24'(term_suv);
                sum_svv <= 26'(term_svv);
            end else begin
                sum_n   <= sum_n + 10'(s3_count);
                sum_s0  <= sum_s0 + 17'(term_s0);
                sum_su  <= sum_su + 20'(term_su);
                sum_sv  <= sum_sv + 21'(term_sv);
                sum_suv <= sum_suv + 24'(term_suv);
                sum_svv <= sum_svv + 26'(term_svv);
            end
        end
        if (s3_valid && s3_read == 5'd31) begin
            write_seg <= s3_seg;
        end
        if (write_first) begin
            write_hold <= {6'd0, sum_s0, sum_su, sum_sv};
        end
    end

    // The next segment may start accumulating while its predecessor is
    // still being written, so the second word is copied aside first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_first  <= 1'b0;
            write_second <= 1'b0;
        end else begin
            write_first  <= s3_valid && s3_read == 5'd31;
            write_second <= write_first;
        end
    end

    logic scan_busy;

    assign scan_busy = in_valid | s1_valid | s2_valid | s3_valid | write_first | write_second;
    assign scan_on   = scan_valid | scan_busy;

    // SOLVER CONTROL
    typedef enum logic [3:0] {
        IDLE,
        FETCH_LOW,
        FETCH_HIGH,
        LOAD,
        SETUP,
        MULTIPLY,
        DETERMINANT,
        NUMERATOR,
        MAGNITUDE,
        ALIGN,
        OVERFLOW,
        DIVIDE,
        ROUND,
        FINISH,
        INTERCEPT,
        STORE
    } solver_state_t;

    solver_state_t state;
    logic [3:0]    segment;
    logic [4:0]    steps;                  // remaining steps of a product or division
    logic [2:0]    product;                // 0..5, odd products are subtracted
    logic          for_position;           // dividing for POS, else for SLOPE
    logic          position_step;          // for_position on the solver clock, for the datapath
    logic          solve_pending;
    logic          subtract;               // adder mode, on the solver clock
    logic          solver_clk;

    logic [17:0]   entry;
    logic          entry_enabled;
    logic          entry_orient;

    assign entry         = seg_table[18*segment +: 18];
    assign entry_enabled = entry[17];
    assign entry_orient  = entry[16];

    aml_clock_gate u_solver_gate (
        .clk         (clk),
        .enable      (state != IDLE),
        .test_enable (test_enable),
        .gclk        (solver_clk)
    );

    // SOLVER DATAPATH
    logic [9:0]  op_n;
    logic [16:0] op_s0;
    logic [19:0] op_su;
    logic [20:0] op_sv;
    logic [23:0] op_suv;
    logic [25:0] op_svv;

    logic signed [47:0] acc;               // products, then partial remainder
    logic [47:0]        mcand;             // shifted multiplicand, then divisor
    logic [20:0]        shreg;             // multiplier bits, then numerator and quotient
    logic [42:0]        det;
    logic signed [47:0] numer;             // nb, later np
    logic               negative;
    logic               round_up;
    logic               no_fit;
    logic [15:0]        slope;
    logic [23:0]        position;

    logic [63:0] sram_dout;
    logic [47:0] add_a;
    logic [47:0] add_b;
    logic        add_sub;
    logic [47:0] add_out;

    // One adder serves every product, the magnitudes and the divisions.
    // Its B operand is always mcand, and A is acc or acc shifted, to keep
    // the loop through acc short. The divisions are non-restoring: a
    // negative remainder is kept and the divisor added back in the next
    // step, so the sign of a step never has to select the remainder.
    // The adder's mode comes from registers on the solver clock, set with
    // the state that they serve, so no path from the state register on
    // the free-running clock reaches the adder.
    logic dividing;                        // OVERFLOW, DIVIDE or ROUND
    logic shifting;                        // DIVIDE or ROUND
    logic shift_quotient;                  // DIVIDE
    logic shift_in;

    assign shift_in = shift_quotient & shreg[20];

    always_comb begin
        add_a   = acc;
        add_b   = mcand;
        add_sub = dividing ? ~acc[47] : subtract;
        if (shifting) begin
            add_a = {acc[46:0], shift_in};
        end
        add_out = add_a + (add_b ^ {48{add_sub}}) + 48'(add_sub);
    end

    // Next product of the sequence det, nb, np
    logic [47:0] next_mcand;
    logic [20:0] next_shreg;
    logic [4:0]  next_steps;

    always_comb begin
        case (product)
            3'd0: begin
                next_mcand = 48'(op_sv);
                next_shreg = op_sv;
                next_steps = 5'd20;
            end
            3'd2: begin
                next_mcand = 48'(op_sv);
                next_shreg = 21'(op_su);
                next_steps = 5'd19;
            end
            default: begin
                next_mcand = 48'(op_suv);
                next_shreg = op_sv;
                next_steps = 5'd20;
            end
        endcase
    end

    // Rounded quotient and the segment word fields
    // -(q + c) is ~q + !c, so rounding and sign take one carry chain.
    logic [20:0]        quotient;
    logic [23:0]        signed_quotient;
    logic               quotient_carry;
    logic               slope_limit;
    logic signed [9:0]  origin;
    logic [23:0]        base;
    logic signed [9:0]  origin_held;      // loaded with the segment's operands

    assign quotient        = position_step ? shreg : {4'd0, shreg[16:0]};
    assign signed_quotient = {24{negative}} ^ 24'(quotient);
    assign quotient_carry  = round_up ^ negative;
    assign slope_limit     = shreg[16:15] != 2'b00 || (shreg[14:0] == 15'h7FFF && round_up);
    assign origin          = entry_orient ? $signed({2'b00, best_y}) + $signed({{2{entry[15]}}, entry[15:8]})
                                          : $signed({2'b00, best_x}) + $signed({{2{entry[7]}}, entry[7:0]});
    assign base            = {{6{origin_held[9]}}, origin_held, 8'd0};

    // OVERFLOW TEST
    // The first step of a division is tried in ALIGN with an adder of its own, so the branch out of
    // OVERFLOW reads a register and not the shared adder, whose clock is gated apart from the state's.
    logic signed [47:0] aligned;
    logic               aligned_sub;
    logic [47:0]        overflow_sum;
    logic               quotient_fits;

    assign aligned      = position_step ? acc >>> 13 : acc >>> 9;
    assign aligned_sub  = ~aligned[47];
    assign overflow_sum = aligned + (48'(det) ^ {48{aligned_sub}}) + 48'(aligned_sub);

    always_ff @(posedge solver_clk) begin
        case (state)
            FETCH_LOW: begin
                no_fit <= 1'b0;
            end
            FETCH_HIGH: begin
                op_n   <= sram_dout[59:50];
                op_svv <= sram_dout[49:24];
                op_suv <= sram_dout[23:0];
            end
            LOAD: begin
                origin_held <= origin;
                op_s0 <= sram_dout[57:41];
                op_su <= sram_dout[40:21];
                op_sv <= sram_dout[20:0];
            end
            SETUP: begin
                acc   <= 48'sd0;
                mcand <= 48'(op_svv);
                shreg <= 21'(op_s0);
            end
            MULTIPLY: begin
                if (shreg[0]) begin
                    acc <= add_out;
                end
                mcand <= mcand << 1;
                shreg <= shreg >> 1;
                if (steps == 5'd0 && !product[0]) begin
                    mcand <= next_mcand;
                    shreg <= next_shreg;
                end
            end
            DETERMINANT: begin
                det   <= acc[42:0];
                no_fit <= acc == 48'sd0;
                acc   <= 48'sd0;
                mcand <= 48'(op_suv);
                shreg <= 21'(op_s0);
            end
            NUMERATOR: begin
                numer <= acc;
                mcand <= acc;
                acc   <= 48'sd0;
            end
            MAGNITUDE: begin
                acc      <= add_out;
                negative <= numer[47];
            end
            ALIGN: begin
                mcand         <= 48'(det);
                acc           <= aligned;
                quotient_fits <= overflow_sum[47];
                if (position_step) begin
                    shreg <= {acc[12:0], 8'd0};
                end else begin
                    shreg <= {acc[8:0], 12'd0};
                end
            end
            OVERFLOW: begin
                acc    <= add_out;
                no_fit <= ~quotient_fits;
            end
            DIVIDE: begin
                acc   <= add_out;
                shreg <= {shreg[19:0], ~add_out[47]};
            end
            ROUND: begin
                round_up <= ~add_out[47];
            end
            FINISH: begin
                if (position_step) begin
                    position <= base + signed_quotient + 24'(quotient_carry);
                end else begin
                    slope  <= signed_quotient[15:0] + 16'(quotient_carry);
                    no_fit <= slope_limit;
                end
            end
            INTERCEPT: begin
                acc   <= numer <<< 4;
                mcand <= 48'(op_svv);
                shreg <= 21'(op_su);
            end
            default: begin
            end
        endcase
    end

    // SOLVER SEQUENCE
    solver_state_t state_next;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (solve_pending && !scan_busy) begin
                    state_next = FETCH_LOW;
                end
            end
            FETCH_LOW: begin
                state_next = entry_enabled ? FETCH_HIGH : STORE;
            end
            FETCH_HIGH: begin
                state_next = LOAD;
            end
            LOAD: begin
                state_next = SETUP;
            end
            SETUP: begin
                state_next = MULTIPLY;
            end
            MULTIPLY: begin
                if (steps == 5'd0) begin
                    case (product)
                        3'd1: state_next = DETERMINANT;
                        3'd3: state_next = NUMERATOR;
                        3'd5: state_next = NUMERATOR;
                        default: begin
                        end
                    endcase
                end
            end
            DETERMINANT: begin
                state_next = acc == 48'sd0 ? STORE : MULTIPLY;
            end
            NUMERATOR: begin
                state_next = MAGNITUDE;
            end
            MAGNITUDE: begin
                state_next = ALIGN;
            end
            ALIGN: begin
                state_next = OVERFLOW;
            end
            OVERFLOW: begin
                state_next = quotient_fits ? DIVIDE : STORE;
            end
            DIVIDE: begin
                if (steps == 5'd0) begin
                    state_next = ROUND;
                end
            end
            ROUND: begin
                state_next = FINISH;
            end
            FINISH: begin
                state_next = for_position || slope_limit ? STORE : INTERCEPT;
            end
            INTERCEPT: begin
                state_next = MULTIPLY;
            end
            STORE: begin
                state_next = segment == 4'd15 ? IDLE : FETCH_LOW;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            segment       <= 4'd0;
            steps         <= 5'd0;
            product       <= 3'd0;
            for_position  <= 1'b0;
            solve_pending <= 1'b0;
            solve_done    <= 1'b0;
        end else begin
            state      <= state_next;
            solve_done <= 1'b0;
            if (solve_start) begin
                solve_pending <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (solve_pending && !scan_busy) begin
                        solve_pending <= 1'b0;
                        segment       <= 4'd0;
                    end
                end
                FETCH_LOW: begin
                    for_position <= 1'b0;
                end
                SETUP: begin
                    product <= 3'd0;
                    steps   <= 5'd16;
                end
                MULTIPLY: begin
                    steps <= steps - 5'd1;
                    if (steps == 5'd0) begin
                        product <= product + 3'd1;
                        if (product != 3'd1 && product != 3'd3 && product != 3'd5) begin
                            steps <= next_steps;
                        end
                    end
                end
                DETERMINANT: begin
                    steps <= 5'd16;
                end
                ALIGN: begin
                    steps <= for_position ? 5'd20 : 5'd16;
                end
                DIVIDE: begin
                    steps <= steps - 5'd1;
                end
                FINISH: begin
                    if (!for_position && !slope_limit) begin
                        for_position <= 1'b1;
                    end
                end
                INTERCEPT: begin
                    steps <= 5'd19;
                end
                STORE: begin
                    segment <= segment + 4'd1;
                    if (segment == 4'd15) begin
                        solve_done <= 1'b1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ADDER MODE AND DIVISION KIND
    // The solver clock stops only in IDLE, where every one of these holds
    // its IDLE value, so they match the state on every solver edge.
    always_ff @(posedge solver_clk or negedge rst_n) begin
        if (!rst_n) begin
            subtract       <= 1'b1;
            dividing       <= 1'b0;
            shifting       <= 1'b0;
            shift_quotient <= 1'b0;
            position_step  <= 1'b0;
        end else begin
            subtract       <= 1'b1;
            dividing       <= state_next == OVERFLOW || state_next == DIVIDE || state_next == ROUND;
            shifting       <= state_next == DIVIDE || state_next == ROUND;
            shift_quotient <= state_next == DIVIDE;
            case (state)
                FETCH_LOW: begin
                    position_step <= 1'b0;
                end
                SETUP: begin
                    subtract <= 1'b0;
                end
                MULTIPLY: begin
                    if (steps != 5'd0) begin
                        subtract <= subtract;
                    end
                end
                DETERMINANT: begin
                    subtract <= 1'b0;
                end
                NUMERATOR: begin
                    subtract <= acc[47];
                end
                FINISH: begin
                    if (!position_step && !slope_limit) begin
                        position_step <= 1'b1;
                    end
                end
                INTERCEPT: begin
                    subtract <= 1'b0;
                end
                default: begin
                end
            endcase
        end
    end

    logic [63:0] result_word;

    always_comb begin
        result_word = 64'd0;
        if (entry_enabled) begin
            result_word[52]    = 1'b1;
            result_word[51]    = entry_orient;
            result_word[50]    = no_fit;
            result_word[49:40] = op_n;
            if (!no_fit) begin
                result_word[39:24] = slope;
                result_word[23:0]  = position;
            end
        end
    end

    // FIT SRAM
    // Sums of segment k lie at words 2k and 2k+1, its result at 32 + k.
    // The scan, the solver and the result reads never overlap in time.
    logic        sram_men;
    logic        sram_wen;
    logic        sram_ren;
    logic [5:0]  sram_addr;
    logic [63:0] sram_din;

    always_comb begin
        sram_men  = 1'b1;
        sram_wen  = 1'b0;
        sram_ren  = 1'b0;
        sram_addr = {2'b10, seg_rd_index};
        sram_din  = result_word;
        if (write_first) begin
            sram_wen  = 1'b1;
            sram_addr = {1'b0, write_seg, 1'b0};
            sram_din  = {4'd0, sum_n, sum_svv, sum_suv};
        end else if (write_second) begin
            sram_wen  = 1'b1;
            sram_addr = {1'b0, write_seg, 1'b1};
            sram_din  = write_hold;
        end else if (state == FETCH_LOW) begin
            sram_ren  = 1'b1;
            sram_addr = {1'b0, segment, 1'b0};
        end else if (state == FETCH_HIGH) begin
            sram_ren  = 1'b1;
            sram_addr = {1'b0, segment, 1'b1};
        end else if (state == STORE) begin
            sram_wen  = 1'b1;
            sram_addr = {2'b10, segment};
        end else if (seg_rd_en) begin
            sram_ren = 1'b1;
        end else begin
            sram_men = 1'b0;
        end
    end

    aml_sram_64x64 u_fit_sram (
        .clk  (clk),
        .men  (sram_men),
        .wen  (sram_wen),
        .ren  (sram_ren),
        .addr (sram_addr),
        .din  (sram_din),
        .bm   ({64{1'b1}}),
        .dout (sram_dout)
    );

    // SEGMENT WORD READ
    logic word_pending;
    logic word_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pending <= 1'b0;
        end else begin
            word_pending <= seg_rd_en;
        end
    end

    aml_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_pending),
        .test_enable (test_enable),
        .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
        seg_rd_word <= sram_dout;
    end

endmodule
