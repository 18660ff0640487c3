// Cross-channel DFE, PAM4 slicer, slicer error, lock detection and LMS update vectors of all four
// channels. The terms 3 b_ij and the thresholds are registered from the live coefficient words,
// and b_ij is the LMS engine's held word, so the loop from the decision registers back to
// themselves is a select and conditional inversion of each term, three carry-save levels and the
// sign of one final sum per threshold.
// Decisions leave in the cycle after the loop. The slicer errors, update vectors and capture
// values follow one cycle later, because the training reference comes with the decision, and the
// reference level is formed there from the held level words.
module dfe_slicer #(
    parameter  int DIRECT_TAPS = 3,
    localparam int WORDS = DIRECT_TAPS + 10,
    localparam int SLICER_WORDS = 7
) (
    input  logic                       clock,
    input  logic                       reset_n,
    input  logic                       setting_enable,
    input  logic                       setting_enable_next,
    input  logic [7:0]                 setting_lock_limit,
    input  logic [7:0]                 setting_lock_count,
    input  logic [7:0]                 setting_lock_floor,
    input  logic                       scan_enable,
    input  logic                       equalized_valid,
    input  logic [47:0]                equalized,
    input  logic [3:0]                 equalized_lane_valid,
    input  logic [4*DIRECT_TAPS-1:0]   regressor_negative,
    // The FFE words of each channel are read by the FFE
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4*WORDS*10-1:0]      live_coefficient,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [4*SLICER_WORDS*10-1:0] held_coefficient,
    input  logic [4*SLICER_WORDS-1:0]  held_load,
    input  logic [3:0]                 lock_clear,
    input  logic [3:0]                 lane_placed,
    input  logic [3:0]                 reference_use,
    input  logic [7:0]                 reference_level,
    output logic                       decision_valid,
    output logic [7:0]                 decision_level,
    output logic [3:0]                 decision_lane_valid,
    output logic [47:0]                slicer_input,
    output logic [31:0]                slicer_input8,
    output logic [15:0]                slicer_error4,
    output logic                       capture_valid,
    output logic [3:0]                 locked,
    output logic [3:0]                 window_good,
    output logic [3:0]                 update_valid,
    output logic [4*WORDS-1:0]         update_enable,
    output logic [4*WORDS-1:0]         update_direction
);

    localparam int DFE_WORD = DIRECT_TAPS + 3;
    localparam int OFFSET_WORD = DIRECT_TAPS + 7;
    localparam int INNER_WORD = DIRECT_TAPS + 8;
    localparam int OUTER_WORD = DIRECT_TAPS + 9;

    logic [3:0][3:0][9:0]    tap_single;
    logic [3:0][29:0]        level_held;

    // Each channel's slice is written only by the block on its own gated clock
    /* verilator lint_off MULTIDRIVEN */
    logic [3:0][3:0][11:0]   tap_triple;
    logic [3:0][2:0][11:0]   threshold_negated;
    /* verilator lint_on MULTIDRIVEN */

    logic [3:0]              decision_positive;
    logic [3:0]              decision_outer;
    logic [3:0]              feedback_live;

    logic [3:0][3:0][14:0]   term;
    logic [3:0][3:0]         term_invert;
    logic [3:0][14:0]        first_sum;
    logic [3:0][14:0]        first_carry;
    logic [3:0][14:0]        second_sum;
    logic [3:0][14:0]        second_carry;
    logic [3:0][2:0]         above;
    logic [3:0][14:0]        slicer_sum;
    logic [3:0]              next_positive;
    logic [3:0]              next_outer;

    logic                    decided_clock;
    logic                    error_clock;
    logic                    decided_valid;
    logic [3:0]              decided_lane_valid;
    logic [3:0][14:0]        decided_sum;
    logic [4*DIRECT_TAPS-1:0] decided_negative;
    logic [3:0]              previous_positive;
    logic [3:0]              previous_live;

    logic [3:0][11:0]        saturated_sum;
    logic [3:0][1:0]         level_index;
    logic [3:0][1:0]         reference_index;
    logic [3:0][12:0]        error_next;
    logic [3:0][WORDS-1:0]   enable_next;
    logic [3:0][WORDS-1:0]   direction_next;
    logic [3:0][7:0]         input_quarter_next;
    logic [3:0][12:0]        error;
    logic [3:0]              error_lane_valid;

    logic [3:0]              exceeds;
    logic [3:0][7:0]         symbol_count;
    logic [3:0][8:0]         error_count;
    logic [3:0][8:0]         window_count;
    logic [3:0]              good_window;
    logic [3:0]              window_end;
    logic [3:0]              lock_next;
    logic [3:0]              lock_allowed;
    logic [3:0]              level_visible;
    logic [3:0][3:0]         level_decided;
    logic [3:0][3:0]         level_seen;
    logic [3:0]              every_level;

    function automatic logic [13:0] majority(input logic [13:0] first, input logic [13:0] second, input logic [13:0] third);
        return (first & second) | (first & third) | (second & third);
    endfunction

    // Terms and thresholds
    // The coefficient words move only a few times per thousand cycles, so each channel's terms and
    // its thresholds load only in the cycle in which the LMS engine loads a held word behind them,
    // because only then does a live word differ from the held word that they were formed from.
    for (genvar i = 0; i < 4; i++) begin : g_channel
        logic signed [9:0]  offset;
        logic signed [9:0]  inner;
        logic signed [9:0]  outer;
        logic signed [10:0] spread;
        logic [3:0][9:0]    tap_word;
        logic               term_load;
        logic               term_clock;
        logic               threshold_load;
        logic               threshold_clock;

        assign offset = live_coefficient[(i*WORDS + OFFSET_WORD)*10 +: 10];
        assign inner = live_coefficient[(i*WORDS + INNER_WORD)*10 +: 10];
        assign outer = live_coefficient[(i*WORDS + OUTER_WORD)*10 +: 10];
        assign spread = (11'(inner) + 11'(outer)) >>> 1;
        assign tap_word = live_coefficient[(i*WORDS + DFE_WORD)*10 +: 40];

        assign tap_single[i] = held_coefficient[i*SLICER_WORDS*10 +: 40];
        assign level_held[i] = {held_coefficient[(i*SLICER_WORDS + 4)*10 +: 10],
                                held_coefficient[(i*SLICER_WORDS + 5)*10 +: 10],
                                held_coefficient[(i*SLICER_WORDS + 6)*10 +: 10]};

        assign term_load = |held_load[i*SLICER_WORDS +: 4];
        assign threshold_load = |held_load[i*SLICER_WORDS + 4 +: 3];

        clock_gate u_term_gate (
            .clock       (clock),
            .enable      (term_load),
            .reset_active(~reset_n),
            .test_enable (scan_enable),
            .gated_clock (term_clock)
        );

        always_ff @(posedge term_clock) begin
            if (!reset_n) begin
                tap_triple[i] <= '0;
            end else begin
                for (int j = 0; j < 4; j++) begin
                    logic signed [9:0] tap;
                    tap = tap_word[j];
                    tap_triple[i][j] <= 12'(tap) + 12'(12'(tap) <<< 1);
                end
            end
        end

        clock_gate u_threshold_gate (
            .clock       (clock),
            .enable      (threshold_load),
            .reset_active(~reset_n),
            .test_enable (scan_enable),
            .gated_clock (threshold_clock)
        );

        always_ff @(posedge threshold_clock) begin
            if (!reset_n) begin
                threshold_negated[i] <= '0;
            end else begin
                threshold_negated[i][0] <= 12'(spread) - 12'(offset);
                threshold_negated[i][1] <= -12'(offset);
                threshold_negated[i][2] <= -12'(spread) - 12'(offset);
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            level_visible <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                logic signed [9:0] inner;
                logic signed [9:0] outer;
                inner = live_coefficient[(i*WORDS + INNER_WORD)*10 +: 10];
                outer = live_coefficient[(i*WORDS + OUTER_WORD)*10 +: 10];
                level_visible[i] <= (inner > $signed({2'b00, setting_lock_floor})) && (13'(outer) <= (13'(inner) <<< 2));
            end
        end
    end

    // Term select
    // A decision of +1 or +3 subtracts its term, which is the inverted magnitude plus one. The one
    // goes into the free low bit of a carry vector, so it costs no adder level.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                logic        live;
                logic [11:0] magnitude;
                live = (i == j) || feedback_live[j];
                magnitude = decision_outer[j] ? tap_triple[i][j] : 12'($signed(tap_single[i][j]));
                term_invert[i][j] = live & decision_positive[j];
                if (live) begin
                    term[i][j] = 15'($signed(magnitude)) ^ {15{decision_positive[j]}};
                end else begin
                    term[i][j] = '0;
                end
            end
        end
    end

    // Carry-save sum of the four terms
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [13:0] first_majority;
            logic [13:0] second_majority;
            first_sum[i] = term[i][0] ^ term[i][1] ^ term[i][2];
            first_majority = majority(term[i][0][13:0], term[i][1][13:0], term[i][2][13:0]);
            first_carry[i] = {first_majority, term_invert[i][0]};
            second_sum[i] = first_sum[i] ^ first_carry[i] ^ term[i][3];
            second_majority = majority(first_sum[i][13:0], first_carry[i][13:0], term[i][3][13:0]);
            second_carry[i] = {second_majority, term_invert[i][1]};
        end
    end

    // Threshold compares and slicer input
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [14:0] equalized_wide;
            logic [14:0] margin;
            logic [14:0] third_sum;
            logic [13:0] third_majority;
            // Only the sign of a compare sum is used
            /* verilator lint_off UNUSEDSIGNAL */
            logic [14:0] compare_total;
            /* verilator lint_on UNUSEDSIGNAL */
            equalized_wide = 15'($signed(equalized[12*i +: 12]));
            for (int m = 0; m < 3; m++) begin
                margin = equalized_wide + 15'($signed(threshold_negated[i][m]));
                third_sum = second_sum[i] ^ second_carry[i] ^ margin;
                third_majority = majority(second_sum[i][13:0], second_carry[i][13:0], margin[13:0]);
                compare_total = third_sum + {third_majority, term_invert[i][2]} + 15'(term_invert[i][3]);
                above[i][m] = ~compare_total[14];
            end
            third_sum = second_sum[i] ^ second_carry[i] ^ equalized_wide;
            third_majority = majority(second_sum[i][13:0], second_carry[i][13:0], equalized_wide[13:0]);
            slicer_sum[i] = third_sum + {third_majority, term_invert[i][2]} + 15'(term_invert[i][3]);
            next_positive[i] = above[i][0] & above[i][1];
            next_outer[i] = ~above[i][0] | (above[i][1] & above[i][2]);
        end
    end

    // Decision registers
    // A lane without a symbol keeps its last decision for its own term, and its term is dropped
    // from the other channels' sums for the next vector.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            decision_positive <= '0;
            decision_outer <= '1;
            feedback_live <= '0;
        end else if (equalized_valid) begin
            for (int j = 0; j < 4; j++) begin
                if (equalized_lane_valid[j]) begin
                    decision_positive[j] <= next_positive[j];
                    decision_outer[j] <= next_outer[j];
                end
            end
            feedback_live <= equalized_lane_valid & locked;
        end
    end

    // Vectors that symbol_align and the FFE still hold when an apply clears the enable are dropped
    // here. The valid register takes the enable of its own cycle from the bridge, so the vector
    // decided after the apply is already dropped.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            decided_valid <= 1'b0;
        end else begin
            decided_valid <= equalized_valid & setting_enable_next;
        end
    end

    // Decided vector
    clock_gate u_decided_gate (
        .clock       (clock),
        .enable      (equalized_valid),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (decided_clock)
    );

    always_ff @(posedge decided_clock) begin
        if (!reset_n) begin
            decided_lane_valid <= '0;
            decided_sum <= '0;
            decided_negative <= '0;
            previous_positive <= '0;
            previous_live <= '0;
        end else begin
            decided_lane_valid <= equalized_lane_valid;
            decided_sum <= slicer_sum;
            decided_negative <= regressor_negative;
            previous_positive <= decision_positive;
            previous_live <= feedback_live;
        end
    end

    // Decision outputs
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic signed [14:0] sum;
            logic signed [9:0]  input_quarter;
            sum = decided_sum[i];
            if (sum > 15'sd2047) begin
                saturated_sum[i] = 12'h7FF;
            end else if (sum < -15'sd2048) begin
                saturated_sum[i] = 12'h800;
            end else begin
                saturated_sum[i] = sum[11:0];
            end
            level_index[i] = {decision_positive[i], ~(decision_positive[i] ^ decision_outer[i])};
            decision_level[2*i +: 2] = decided_lane_valid[i] ? level_index[i] : 2'd0;
            slicer_input[12*i +: 12] = saturated_sum[i];

            input_quarter = 10'($signed(saturated_sum[i]) >>> 2);
            if (input_quarter > 10'sd127) begin
                input_quarter_next[i] = 8'h7F;
            end else if (input_quarter < -10'sd128) begin
                input_quarter_next[i] = 8'h80;
            end else begin
                input_quarter_next[i] = input_quarter[7:0];
            end
        end
    end

    assign decision_valid = decided_valid;
    assign decision_lane_valid = decided_lane_valid;

    // Slicer error and update directions
    // The reference level is o - A3, o - A1, o + A1 or o + A3, from the held level words, which
    // the thresholds were formed from.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic              error_negative;
            logic              level_negative;
            logic              level_outer;
            logic signed [9:0] level_offset;
            logic signed [9:0] level_word;
            logic [12:0]       reference;
            reference_index[i] = reference_use[i] ? reference_level[2*i +: 2] : level_index[i];
            level_negative = ~reference_index[i][1];
            level_outer = ~(reference_index[i][1] ^ reference_index[i][0]);

            level_offset = level_held[i][29:20];
            level_word = level_outer ? level_held[i][9:0] : level_held[i][19:10];
            if (level_negative) begin
                reference = 13'(level_offset) - 13'(level_word);
            end else begin
                reference = 13'(level_offset) + 13'(level_word);
            end
            error_next[i] = 13'($signed(saturated_sum[i])) - reference;
            error_negative = error_next[i][12];
            enable_next[i] = '0;
            direction_next[i] = '0;

            for (int t = 1; t < DIRECT_TAPS; t++) begin
                enable_next[i][t] = 1'b1;
                direction_next[i][t] = ~(error_negative ^ decided_negative[i*DIRECT_TAPS + t]);
            end
            for (int n = 0; n < 3; n++) begin
                enable_next[i][DIRECT_TAPS + n] = decided_lane_valid[(n < i) ? n : n + 1];
                direction_next[i][DIRECT_TAPS + n] = ~(error_negative ^ decided_negative[((n < i) ? n : n + 1)*DIRECT_TAPS]);
            end
            for (int j = 0; j < 4; j++) begin
                enable_next[i][DFE_WORD + j] = (i == j) || previous_live[j];
                direction_next[i][DFE_WORD + j] = error_negative ^ ~previous_positive[j];
            end
            enable_next[i][OFFSET_WORD] = 1'b1;
            direction_next[i][OFFSET_WORD] = error_negative;
            enable_next[i][INNER_WORD] = ~level_outer;
            direction_next[i][INNER_WORD] = error_negative ^ level_negative;
            enable_next[i][OUTER_WORD] = level_outer;
            direction_next[i][OUTER_WORD] = error_negative ^ level_negative;
        end
    end

    // Error stage registers
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            update_valid <= '0;
        end else begin
            capture_valid <= decided_valid;
            update_valid <= {4{decided_valid}} & decided_lane_valid;
        end
    end

    clock_gate u_error_gate (
        .clock       (clock),
        .enable      (decided_valid),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (error_clock)
    );

    always_ff @(posedge error_clock) begin
        if (!reset_n) begin
            error_lane_valid <= '0;
            slicer_input8 <= '0;
            error <= '0;
            update_enable <= '0;
            update_direction <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                slicer_input8[8*i +: 8] <= input_quarter_next[i];
                error[i] <= error_next[i];
                update_enable[i*WORDS +: WORDS] <= enable_next[i];
                update_direction[i*WORDS +: WORDS] <= direction_next[i];
            end
            error_lane_valid <= decided_lane_valid;
        end
    end

    // Capture error format
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic signed [9:0] error_eighth;
            error_eighth = 10'($signed(error[i]) >>> 3);
            if (error_eighth > 10'sd7) begin
                slicer_error4[4*i +: 4] = 4'h7;
            end else if (error_eighth < -10'sd8) begin
                slicer_error4[4*i +: 4] = 4'h8;
            end else begin
                slicer_error4[4*i +: 4] = error_eighth[3:0];
            end
        end
    end

    // Lock detection
    // A negative error is compared through its ones' complement, so one 8-bit compare serves both signs.
    // A locked channel keeps lock up to twice the count, because a channel at the edge of its vector
    // carries crosstalk that no tap reaches and sits near the count while its decisions are right.
    // A dark channel under adaptation gets small errors too, because its own DFE tap and offset
    // hold its decisions on one level or swing them between two. So a window counts only when every
    // level was decided in it. No channel is locked either while its inner level is not above the
    // floor or is under a quarter of its outer level, and lock falls at once when that happens.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic       negative;
            logic       beyond;
            logic [7:0] magnitude;
            negative = error[i][12];
            beyond = (error[i][11:8] != {4{negative}});
            magnitude = error[i][7:0] ^ {8{negative}};
            exceeds[i] = beyond | (magnitude > setting_lock_limit) | (negative & (magnitude == setting_lock_limit));
            window_count[i] = error_count[i] + 9'(exceeds[i]);
        end
    end

    // Levels decided in the window
    // They are taken from the decision registers, a cycle ahead of the error stage that counts
    // the window, so the decision held there when a window ends is the first of the next window.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            level_decided[i] = (decided_valid & decided_lane_valid[i]) ? (4'b0001 << level_index[i]) : 4'b0000;
            every_level[i] = &level_seen[i];
        end
    end

    always_ff @(posedge clock) begin
        for (int i = 0; i < 4; i++) begin
            if (!reset_n) begin
                level_seen[i] <= '0;
            end else if (!setting_enable || lock_clear[i] || window_end[i]) begin
                level_seen[i] <= level_decided[i];
            end else begin
                level_seen[i] <= level_seen[i] | level_decided[i];
            end
        end
    end

    // Only one lane takes the first lock, and every other lane locks only after symbol_align has
    // placed it by its instant. A lane held back keeps counting and can lock at its next window.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            window_end[i] = capture_valid & error_lane_valid[i] & (symbol_count[i] == 8'd255);
            lock_next[i] = level_visible[i] & every_level[i]
                           & (((window_count[i] <= {1'b0, setting_lock_count}) & good_window[i])
                              | ((window_count[i] <= {setting_lock_count, 1'b0}) & locked[i]));
        end
        lock_allowed[0] = lane_placed[0] | ~|locked;
        lock_allowed[1] = lane_placed[1] | ~|locked & ~(window_end[0] & lock_next[0]);
        lock_allowed[2] = lane_placed[2] | ~|locked & ~|(window_end[1:0] & lock_next[1:0]);
        lock_allowed[3] = lane_placed[3] | ~|locked & ~|(window_end[2:0] & lock_next[2:0]);
    end

    always_ff @(posedge clock) begin
        for (int i = 0; i < 4; i++) begin
            if (!reset_n || !setting_enable || lock_clear[i]) begin
                symbol_count[i] <= '0;
                error_count[i] <= '0;
                good_window[i] <= 1'b0;
                locked[i] <= 1'b0;
            end else if (capture_valid && error_lane_valid[i]) begin
                symbol_count[i] <= symbol_count[i] + 8'd1;
                if (window_end[i]) begin
                    error_count[i] <= '0;
                    good_window[i] <= (window_count[i] <= {1'b0, setting_lock_count}) & every_level[i];
                    locked[i] <= lock_next[i] & (locked[i] | lock_allowed[i]);
                end else begin
                    error_count[i] <= window_count[i];
                end
            end
            if (reset_n && !level_visible[i]) begin
                locked[i] <= 1'b0;
            end
        end
    end

    // Last lock window good with the levels in view, so the lane can lock at the next window end and
    // timing recovery holds its retry
    assign window_good = good_window & level_visible;

endmodule
