// Template peak, best candidate, neighbour scores and the sub-pixel offsets of the mark.
module aml_peak (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,             // template step begins
    input  logic [7:0]  width,
    input  logic [6:0]  height,
    input  logic [24:0] threshold,

    input  logic        score_valid,
    input  logic        score_end,
    input  logic        score_pair,
    input  logic [1:0]  score_step,
    input  logic [25:0] score_a,
    input  logic [25:0] score_b,

    output logic        done,              // pulse: the scores of a step are all taken in
    output logic [7:0]  grid_x,
    output logic [7:0]  grid_y,
    output logic [7:0]  best_x,
    output logic [7:0]  best_y,

    output logic [2:0]  mark_flags,
    output logic [15:0] mark_mx,
    output logic [15:0] mark_my,
    output logic [8:0]  mark_ox,
    output logic [8:0]  mark_oy,
    output logic [6:0]  mark_px,
    output logic [5:0]  mark_py,
    output logic [24:0] mark_cscore,
    output logic [25:0] mark_tscore
);

    localparam logic [1:0] STEP_TEMPLATE  = 2'd0;
    localparam logic [1:0] STEP_CANDIDATE = 2'd1;
    localparam logic [1:0] STEP_REFINE    = 2'd2;

    // SCORE REGISTERS
    logic        take_valid;
    logic        take_end;
    logic        take_pair;
    logic [1:0]  take_step;
    logic [25:0] take_a;
    logic [25:0] take_b;
    logic [24:0] take_sum;
    logic        second_valid;
    logic        second_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_valid   <= 1'b0;
            take_end     <= 1'b0;
            take_pair    <= 1'b0;
            take_step    <= STEP_TEMPLATE;
            second_valid <= 1'b0;
            second_end   <= 1'b0;
        end else begin
            take_valid   <= score_valid;
            take_end     <= score_end;
            take_pair    <= score_pair;
            take_step    <= score_step;
            second_valid <= take_valid && take_step == STEP_TEMPLATE && take_pair;
            second_end   <= take_end;
        end
    end

    // The accumulators start the next window in the following cycle, so the scores are taken here.
    // Candidate scores are the sum of both halves. The template score of the next cycle, B of a pair
    // or else A, is chosen ahead into its own register, so the peak compare starts at a flop.
    logic [25:0] template_score;

    always_ff @(posedge clk) begin
        if (score_valid) begin
            take_a   <= score_a;
            take_b   <= score_b;
            take_sum <= 25'(score_a) + 25'(score_b);
        end
        if (take_valid && take_step == STEP_TEMPLATE && take_pair) begin
            template_score <= score_valid ? score_b : take_b;
        end else begin
            template_score <= score_valid ? score_a : take_a;
        end
    end

    // TEMPLATE PEAK
    // Position A of a pass is compared first and position B one cycle later, so the first
    // maximum in raster order is kept. Template positions are multiples of 8, so only bits 7..3
    // of a position are held.
    localparam logic [7:0] FIRST_POSITION = 8'd16;

    logic        template_take;
    logic        template_last;
    logic [7:3]  position_x;
    logic [7:3]  position_y;
    logic [7:3]  peak_x;
    logic [7:3]  peak_y;
    logic [25:0] peak_score;
    logic        grid_load;

    assign template_take  = (take_valid && take_step == STEP_TEMPLATE) || second_valid;
    assign template_last  = second_valid ? second_end : (take_end && !take_pair);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_x <= '0;
            position_y <= '0;
            peak_x     <= '0;
            peak_y     <= '0;
            peak_score <= '0;
            grid_load  <= 1'b0;
        end else begin
            grid_load <= template_take && template_last;
            if (start) begin
                position_x <= FIRST_POSITION[7:3];
                position_y <= FIRST_POSITION[7:3];
                peak_x     <= FIRST_POSITION[7:3];
                peak_y     <= FIRST_POSITION[7:3];
                peak_score <= '0;
            end else if (template_take) begin
                if (template_score > peak_score) begin
                    peak_score <= template_score;
                    peak_x     <= position_x;
                    peak_y     <= position_y;
                end
                if (9'({position_x, 3'b000}) + 9'd24 <= 9'(width)) begin
                    position_x <= position_x + 5'd1;
                end else begin
                    position_x <= FIRST_POSITION[7:3];
                    position_y <= position_y + 5'd1;
                end
            end
        end
    end

    // CANDIDATE GRID
    logic [7:0] clamp_x;
    logic [7:0] clamp_y;

    assign clamp_x = ({peak_x, 3'b000} < 8'd24) ? 8'd24 : {peak_x, 3'b000};
    assign clamp_y = ({peak_y, 3'b000} < 8'd24) ? 8'd24 : {peak_y, 3'b000};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_x <= '0;
            grid_y <= '0;
        end else if (grid_load) begin
            grid_x <= (clamp_x > width - 8'd24) ? width - 8'd24 : clamp_x;
            grid_y <= (clamp_y > 8'(height) - 8'd24) ? 8'(height) - 8'd24 : clamp_y;
        end
    end

    // BEST CANDIDATE
    logic        candidate_take;
    logic        grid_ready;
    logic [7:0]  candidate_x;
    logic [7:0]  candidate_y;
    logic [24:0] best_score;

    assign candidate_take = take_valid && take_step == STEP_CANDIDATE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_ready  <= 1'b0;
            candidate_x <= '0;
            candidate_y <= '0;
            best_x      <= '0;
            best_y      <= '0;
            best_score  <= '0;
        end else begin
            grid_ready <= grid_load;
            if (grid_ready) begin
                candidate_x <= grid_x - 8'd8;
                candidate_y <= grid_y - 8'd8;
                best_x      <= grid_x - 8'd8;
                best_y      <= grid_y - 8'd8;
                best_score  <= '0;
            end else if (candidate_take) begin
                if (take_sum > best_score) begin
                    best_score <= take_sum;
                    best_x     <= candidate_x;
                    best_y     <= candidate_y;
                end
                if (candidate_x == grid_x + 8'd8) begin
                    candidate_x <= grid_x - 8'd8;
                    candidate_y <= candidate_y + 8'd1;
                end else begin
                    candidate_x <= candidate_x + 8'd1;
                end
            end
        end
    end

    // NEIGHBOUR SCORES
    logic        refine_take;
    logic [1:0]  neighbour;
    logic [24:0] score_left;
    logic [24:0] score_right;
    logic [24:0] score_up;
    logic        x_ready;
    logic        y_ready;

    assign refine_take = take_valid && take_step == STEP_REFINE;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            neighbour <= '0;
            x_ready   <= 1'b0;
            y_ready   <= 1'b0;
        end else begin
            x_ready <= refine_take && neighbour == 2'd1;
            y_ready <= refine_take && neighbour == 2'd3;
            if (grid_ready) begin
                neighbour <= '0;
            end else if (refine_take) begin
                neighbour <= neighbour + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (refine_take) begin
            case (neighbour)
                2'd0:    score_left  <= take_sum;
                2'd1:    score_right <= take_sum;
                2'd2:    score_up    <= take_sum;
                default: ;
            endcase
        end
    end

    // PARABOLA TERMS
    // The x terms are formed while the U and D windows are still being read. Each stage holds
    // one add, because a three-input add of 26 bits does not fit the cycle.
    logic [24:0]        side_low;
    logic [24:0]        side_high;
    logic               side_ready;
    logic               sum_ready;
    logic               terms_ready;
    logic               axis_y;
    logic signed [25:0] difference_sides;  // both sides are below 2^25
    logic [25:0]        sum_sides;
    logic signed [26:0] denominator;
    logic [25:0]        magnitude;
    logic               negative;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_ready  <= 1'b0;
            sum_ready   <= 1'b0;
            terms_ready <= 1'b0;
            axis_y      <= 1'b0;
        end else begin
            side_ready  <= x_ready || y_ready;
            sum_ready   <= side_ready;
            terms_ready <= sum_ready;
            if (x_ready || y_ready) begin
                axis_y <= y_ready;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (x_ready || y_ready) begin
            side_low  <= y_ready ? score_up : score_left;
            side_high <= y_ready ? take_sum : score_right;
        end
        if (side_ready) begin
            difference_sides <= 26'(side_high) - 26'(side_low);
            sum_sides        <= 26'(side_high) + 26'(side_low);
        end
        if (sum_ready) begin
            denominator <= {1'b0, best_score, 1'b0} - 27'(sum_sides);
            magnitude   <= difference_sides[25] ? 26'(-difference_sides) : 26'(difference_sides);
            negative    <= difference_sides[25];
        end
    end

    // DIVIDER
    // Long division of 256 |n| + d by 2 d. With |n| <= d the quotient is at most 128, so eight
    // bits are enough, and the partial remainder stays below 2 d. Every quotient bit takes two
    // cycles, a subtract into a register and then the select, because the borrow chain and the
    // select of the remainder do not fit one cycle together.
    logic        in_range;
    logic        dividing;
    logic [3:0]  step_count;       // bit 0 is the select half of a quotient bit
    logic [27:0] divisor;
    logic [27:0] partial;
    logic [7:0]  low_bits;
    logic [28:0] shifted;
    logic [28:0] trial;
    logic [7:0]  quotient;
    logic        result_axis_y;
    logic        result_valid;
    logic        result_ready;

    assign in_range = !denominator[26] && denominator != '0 && 27'(magnitude) <= denominator;
    assign shifted  = {partial, low_bits[7]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing      <= 1'b0;
            step_count    <= '0;
            result_ready  <= 1'b0;
            result_valid  <= 1'b0;
            result_axis_y <= 1'b0;
        end else begin
            result_ready <= 1'b0;
            if (terms_ready) begin
                result_axis_y <= axis_y;
                if (in_range) begin
                    dividing   <= 1'b1;
                    step_count <= 4'd0;
                end else begin
                    result_valid <= 1'b0;
                    result_ready <= 1'b1;
                end
            end else if (dividing) begin
                step_count <= step_count + 4'd1;
                if (step_count == 4'd15) begin
                    dividing     <= 1'b0;
                    result_valid <= 1'b1;
                    result_ready <= 1'b1;
                end
            end
        end
    end

    // The low eight bits of 256 |n| + d are those of d, so only the upper part needs an add
    always_ff @(posedge clk) begin
        if (terms_ready) begin
            partial  <= 28'(magnitude) + 28'(denominator[26:8]);
            low_bits <= denominator[7:0];
            divisor  <= {denominator[26:0], 1'b0};
            quotient <= '0;
        end else if (dividing && !step_count[0]) begin
            trial <= shifted - 29'(divisor);
        end else if (dividing) begin
            partial  <= trial[28] ? shifted[27:0] : trial[27:0];
            low_bits <= {low_bits[6:0], 1'b0};
            quotient <= {quotient[6:0], !trial[28]};
        end
    end

    // OFFSETS
    logic [8:0] offset;
    logic       no_ref_x;
    logic       no_ref_y;

    assign offset = negative ? -{1'b0, quotient} : {1'b0, quotient};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_ox  <= '0;
            mark_oy  <= '0;
            no_ref_x <= 1'b0;
            no_ref_y <= 1'b0;
            done     <= 1'b0;
        end else begin
            done <= grid_ready || (candidate_take && take_end) || (result_ready && result_axis_y);
            if (result_ready && !result_axis_y) begin
                mark_ox  <= result_valid ? offset : 9'd0;
                no_ref_x <= !result_valid;
            end
            if (result_ready && result_axis_y) begin
                mark_oy  <= result_valid ? offset : 9'd0;
                no_ref_y <= !result_valid;
            end
        end
    end

    // MARK FIELDS
    assign mark_flags  = {no_ref_y, no_ref_x, best_score < threshold};
    assign mark_mx     = {best_x, 8'd0} - 16'd128 + {{7{mark_ox[8]}}, mark_ox};
    assign mark_my     = {best_y, 8'd0} - 16'd128 + {{7{mark_oy[8]}}, mark_oy};
    assign mark_px     = {peak_x[6:3], 3'b000};
    assign mark_py     = {peak_y[5:3], 3'b000};
    assign mark_cscore = best_score;
    assign mark_tscore = peak_score;

endmodule
