// Unit test of the DFE and slicer against a behavioural model of the specification's equations
`timescale 1ns/1ps
module dfe_slicer_tb #(
    parameter int DIRECT_TAPS = 3
);

    localparam int WORDS = DIRECT_TAPS + 10;
    localparam int DFE_WORD = DIRECT_TAPS + 3;
    localparam int OFFSET_WORD = DIRECT_TAPS + 7;
    localparam int LEVEL_VALUE [4] = '{-3, -1, 1, 3};

    typedef struct {
        bit [3:0]               lane_valid;
        int                     level [4];
        int                     slicer [4];
        int                     reference [4][4];
        bit [4*DIRECT_TAPS-1:0] negative;
        int                     previous_level [4];
        bit [3:0]               previous_live;
    } decision_t;

    typedef struct {
        bit [3:0]       lane_valid;
        int             level [4];
        int             slicer [4];
        int             error [4];
        bit [WORDS-1:0] enable [4];
        bit [WORDS-1:0] direction [4];
    } error_t;

    logic                     clock = 1'b0;
    logic                     reset_n = 1'b0;
    logic                     setting_enable = 1'b1;
    logic                     setting_enable_next = 1'b1;
    logic [7:0]               setting_lock_limit = 8'd40;
    logic [7:0]               setting_lock_count = 8'd8;
    logic                     equalized_valid = 1'b0;
    logic [47:0]              equalized = '0;
    logic [3:0]               equalized_lane_valid = '0;
    logic [4*DIRECT_TAPS-1:0] regressor_negative = '0;
    logic [4*WORDS*10-1:0]    live_coefficient = '0;
    // The words that the terms and thresholds hold, one cycle behind live_coefficient
    logic [4*WORDS*10-1:0]    held_coefficient = '0;
    logic [4*7*10-1:0]        held_words = '0;
    logic [4*7-1:0]           held_load;
    logic [3:0]               lock_clear = '0;
    logic [3:0]               reference_use = '0;
    logic [7:0]               reference_level = '0;
    logic                     decision_valid;
    logic [7:0]               decision_level;
    logic [3:0]               decision_lane_valid;
    logic [47:0]              slicer_input;
    logic [31:0]              slicer_input8;
    logic [15:0]              slicer_error4;
    logic                     capture_valid;
    logic [3:0]               locked;
    logic [3:0]               update_valid;
    logic [4*WORDS-1:0]       update_enable;
    logic [4*WORDS-1:0]       update_direction;

    decision_t                pending [$];
    error_t                   pending_error [$];
    int                       previous_level [4] = '{0, 0, 0, 0};
    bit [3:0]                 previous_live = '0;
    int                       symbol_count [4] = '{0, 0, 0, 0};
    int                       error_count [4] = '{0, 0, 0, 0};
    bit [3:0]                 good_window = '0;
    bit [3:0]                 levels_seen [4] = '{4'h0, 4'h0, 4'h0, 4'h0};
    // Levels that the clean traffic of each lane uses, and a level that lane c uses only as its
    // symbols c, c + 260, c + 520 and so on, which lie four places further into each lock window
    bit [3:0]                 level_mask [4] = '{4'hF, 4'hF, 4'hF, 4'hF};
    int                       rare_level = -1;
    int                       lane_symbols [4] = '{0, 0, 0, 0};
    bit [3:0]                 model_locked = '0;
    int                       failures = 0;
    int                       compared = 0;
    int                       decided = 0;
    bit                       reset_before = 1'b0;
    bit                       vector_before = 1'b0;
    int                       dropped = 0;
    // The terms and thresholds are registered again in the first cycle after a reset
    bit                       hold_vectors = 1'b0;
    int                       lock_changes = 0;
    int                       saturations = 0;
    int                       steps = 0;
    bit                       corrupt;

    dfe_slicer #(
        .DIRECT_TAPS(DIRECT_TAPS)
    ) dut (
        .clock               (clock),
        .reset_n             (reset_n),
        .setting_enable      (setting_enable),
        .setting_enable_next (setting_enable_next),
        .setting_lock_limit  (setting_lock_limit),
        .setting_lock_count  (setting_lock_count),
        .setting_lock_floor  (setting_lock_limit),
        .scan_enable         (1'b0),
        .equalized_valid     (equalized_valid),
        .equalized           (equalized),
        .equalized_lane_valid(equalized_lane_valid),
        .regressor_negative  (regressor_negative),
        .live_coefficient    (live_coefficient),
        .held_coefficient    (held_words),
        .held_load           (held_load),
        .lock_clear          (lock_clear),
        .lane_placed         (4'hF),
        .reference_use       (reference_use),
        .reference_level     (reference_level),
        .decision_valid      (decision_valid),
        .decision_level      (decision_level),
        .decision_lane_valid (decision_lane_valid),
        .slicer_input        (slicer_input),
        .slicer_input8       (slicer_input8),
        .slicer_error4       (slicer_error4),
        .capture_valid       (capture_valid),
        .locked              (locked),
        .update_valid        (update_valid),
        .update_enable       (update_enable),
        .update_direction    (update_direction)
    );

    always #3.571 clock = ~clock;

    // The bridge loads the enable at the edge after it gives setting_enable_next
    always @(posedge clock) begin
        setting_enable <= setting_enable_next;
    end

    // The LMS engines hold the slicer's words one cycle behind live_coefficient, and flag a word
    // while its live value differs from the held one
    always @(posedge clock) begin
        for (int i = 0; i < 4; i++) begin
            for (int s = 0; s < 7; s++) begin
                held_words[(i*7 + s)*10 +: 10] <= reset_n ? live_coefficient[(i*WORDS + DIRECT_TAPS + 3 + s)*10 +: 10] : '0;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int s = 0; s < 7; s++) begin
                held_load[i*7 + s] = live_coefficient[(i*WORDS + DIRECT_TAPS + 3 + s)*10 +: 10] != held_words[(i*7 + s)*10 +: 10];
            end
        end
    end

    function automatic void fail(input string message);
        failures++;
        if (failures < 20) begin
            $display("dfe_slicer_tb: %s", message);
        end
    endfunction

    function automatic int saturate(input int value, input int bits);
        int high;
        high = (1 << (bits - 1)) - 1;
        if (value > high) begin
            return high;
        end else if (value < -high - 1) begin
            return -high - 1;
        end
        return value;
    endfunction

    function automatic int word(input int channel, input int index);
        return int'($signed(live_coefficient[(channel*WORDS + index)*10 +: 10]));
    endfunction

    function automatic int held_word(input int channel, input int index);
        return int'($signed(held_coefficient[(channel*WORDS + index)*10 +: 10]));
    endfunction

    // Model of one vector in the cycle that the loop decides it
    function automatic decision_t decide();
        decision_t expected;
        int        level [4];
        expected.previous_level = previous_level;
        expected.previous_live = previous_live;
        expected.negative = regressor_negative;
        for (int i = 0; i < 4; i++) begin
            int feedback;
            int sum;
            int offset;
            int half;
            feedback = 0;
            for (int j = 0; j < 4; j++) begin
                if (j == i || previous_live[j]) begin
                    feedback += held_word(i, DFE_WORD + j) * LEVEL_VALUE[previous_level[j]];
                end
            end
            sum = int'($signed(equalized[12*i +: 12])) - feedback;
            if (saturate(sum, 12) != sum) begin
                saturations++;
            end
            expected.slicer[i] = saturate(sum, 12);
            offset = held_word(i, OFFSET_WORD);
            half = (held_word(i, OFFSET_WORD + 1) + held_word(i, OFFSET_WORD + 2)) >>> 1;
            if (expected.slicer[i] < offset - half) begin
                level[i] = 0;
            end else if (expected.slicer[i] < offset) begin
                level[i] = 1;
            end else if (expected.slicer[i] < offset + half) begin
                level[i] = 2;
            end else begin
                level[i] = 3;
            end
            // The reference levels are registered one cycle later, with the decision
            expected.reference[i][0] = word(i, OFFSET_WORD) - word(i, OFFSET_WORD + 2);
            expected.reference[i][1] = word(i, OFFSET_WORD) - word(i, OFFSET_WORD + 1);
            expected.reference[i][2] = word(i, OFFSET_WORD) + word(i, OFFSET_WORD + 1);
            expected.reference[i][3] = word(i, OFFSET_WORD) + word(i, OFFSET_WORD + 2);
            expected.level[i] = level[i];
        end
        expected.lane_valid = equalized_lane_valid;
        for (int i = 0; i < 4; i++) begin
            if (equalized_lane_valid[i]) begin
                previous_level[i] = level[i];
            end
        end
        previous_live = equalized_lane_valid & locked;
        return expected;
    endfunction

    // Decision outputs, and the model of the error with the reference of the same cycle
    function automatic error_t check_decision(input decision_t expected);
        error_t result;
        compared++;
        if (decision_lane_valid != expected.lane_valid) begin
            fail($sformatf("vector %0d lane valid %b, expected %b", compared, decision_lane_valid, expected.lane_valid));
        end
        for (int i = 0; i < 4; i++) begin
            int index;
            bit negative;
            if (int'(decision_level[2*i +: 2]) != (expected.lane_valid[i] ? expected.level[i] : 0)) begin
                fail($sformatf("vector %0d channel %0d level %0d, expected %0d", compared, i, decision_level[2*i +: 2], expected.level[i]));
            end
            if (expected.lane_valid[i] && int'($signed(slicer_input[12*i +: 12])) != expected.slicer[i]) begin
                fail($sformatf("vector %0d channel %0d slicer input %0d, expected %0d", compared, i, $signed(slicer_input[12*i +: 12]), expected.slicer[i]));
            end

            index = reference_use[i] ? int'(reference_level[2*i +: 2]) : expected.level[i];
            result.level[i] = expected.level[i];
            result.slicer[i] = expected.slicer[i];
            result.error[i] = expected.slicer[i] - expected.reference[i][index];
            negative = result.error[i] < 0;
            result.enable[i] = '0;
            result.direction[i] = '0;
            for (int t = 1; t < DIRECT_TAPS; t++) begin
                result.enable[i][t] = 1'b1;
                result.direction[i][t] = negative == expected.negative[i*DIRECT_TAPS + t];
            end
            for (int j = 0; j < 4; j++) begin
                int n;
                n = (j < i) ? j : j - 1;
                if (j != i) begin
                    result.enable[i][DIRECT_TAPS + n] = expected.lane_valid[j];
                    result.direction[i][DIRECT_TAPS + n] = negative == expected.negative[j*DIRECT_TAPS];
                end
            end
            for (int j = 0; j < 4; j++) begin
                result.enable[i][DFE_WORD + j] = (j == i) || expected.previous_live[j];
                result.direction[i][DFE_WORD + j] = negative != (expected.previous_level[j] < 2);
            end
            result.enable[i][OFFSET_WORD] = 1'b1;
            result.direction[i][OFFSET_WORD] = negative;
            result.enable[i][OFFSET_WORD + 1] = (index == 1 || index == 2);
            result.direction[i][OFFSET_WORD + 1] = negative != (index < 2);
            result.enable[i][OFFSET_WORD + 2] = (index == 0 || index == 3);
            result.direction[i][OFFSET_WORD + 2] = negative != (index < 2);
        end
        result.lane_valid = expected.lane_valid;
        return result;
    endfunction

    task automatic check_error(input error_t expected);
        if (update_valid != expected.lane_valid) begin
            fail($sformatf("vector %0d update valid %b", compared, update_valid));
        end
        for (int i = 0; i < 4; i++) begin
            int slicer8;
            int error4;
            if (!expected.lane_valid[i]) begin
                continue;
            end
            slicer8 = saturate(expected.slicer[i] >>> 2, 8);
            error4 = saturate(expected.error[i] >>> 3, 4);
            if (int'($signed(slicer_input8[8*i +: 8])) != slicer8 || int'($signed(slicer_error4[4*i +: 4])) != error4) begin
                fail($sformatf("vector %0d channel %0d capture %0d %0d, expected %0d %0d", compared, i,
                               $signed(slicer_input8[8*i +: 8]), $signed(slicer_error4[4*i +: 4]), slicer8, error4));
            end
            if (update_enable[i*WORDS +: WORDS] != expected.enable[i] || update_direction[i*WORDS +: WORDS] != expected.direction[i]) begin
                fail($sformatf("vector %0d channel %0d update %b %b, expected %b %b", compared, i,
                               update_enable[i*WORDS +: WORDS], update_direction[i*WORDS +: WORDS], expected.enable[i], expected.direction[i]));
            end

            // Lock windows
            if (expected.error[i] > int'(setting_lock_limit) || expected.error[i] < -int'(setting_lock_limit)) begin
                error_count[i]++;
            end
            levels_seen[i][expected.level[i]] = 1'b1;
            symbol_count[i]++;
            if (symbol_count[i] == 256) begin
                bit every_level;
                every_level = levels_seen[i] == 4'hF;
                model_locked[i] = every_level && (((error_count[i] <= int'(setting_lock_count)) && good_window[i])
                                  || ((error_count[i] <= 2 * int'(setting_lock_count)) && model_locked[i]));
                good_window[i] = every_level && error_count[i] <= int'(setting_lock_count);
                symbol_count[i] = 0;
                error_count[i] = 0;
                levels_seen[i] = '0;
            end
        end
    endtask

    always @(posedge clock) begin
        if (reset_n) begin
            if (locked != model_locked) begin
                fail($sformatf("locked %b, expected %b", locked, model_locked));
            end
            if (capture_valid) begin
                if (pending_error.size() == 0) begin
                    fail("error without a decision");
                end else begin
                    check_error(pending_error.pop_front());
                end
            end
            // A vector in the decision stage while the enable is cleared is dropped
            if (vector_before && !setting_enable) begin
                if (decision_valid) begin
                    fail("decision with the enable cleared");
                end
                if (pending.size() != 0) begin
                    void'(pending.pop_back());
                    dropped++;
                end
            end
            if (decision_valid) begin
                if (pending.size() == 0) begin
                    fail("decision without a vector");
                end else begin
                    pending_error.push_back(check_decision(pending.pop_front()));
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (lock_clear[i] || !setting_enable) begin
                    symbol_count[i] = 0;
                    error_count[i] = 0;
                    levels_seen[i] = '0;
                    good_window[i] = 1'b0;
                    model_locked[i] = 1'b0;
                end
            end
            if (equalized_valid) begin
                decision_t expected;
                expected = decide();
                decided++;
                if (corrupt && decided == 100) begin
                    expected.slicer[0] = expected.slicer[0] + 1;
                end
                pending.push_back(expected);
            end
        end else begin
            if (!reset_before && (decision_valid || capture_valid || update_valid != '0 || locked != '0)) begin
                fail("outputs active in reset");
            end
            pending.delete();
            pending_error.delete();
            vector_before = 1'b0;
            previous_level = '{0, 0, 0, 0};
            previous_live = '0;
            symbol_count = '{0, 0, 0, 0};
            error_count = '{0, 0, 0, 0};
            levels_seen = '{4'h0, 4'h0, 4'h0, 4'h0};
            good_window = '0;
            model_locked = '0;
        end
        reset_before = reset_n;
        vector_before = reset_n && equalized_valid;
        held_coefficient = reset_n ? live_coefficient : '0;
    end

    logic [3:0] locked_before = '0;

    always @(posedge clock) begin
        if (locked != locked_before) begin
            lock_changes++;
        end
        locked_before <= locked;
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge clock);
        #1;
    endtask

    task automatic set_word(input int channel, input int index, input int value);
        live_coefficient[(channel*WORDS + index)*10 +: 10] = 10'(value);
    endtask

    // Coefficients change only between vectors, as after a profile copy
    task automatic coefficients(input bit wide);
        equalized_valid = 1'b0;
        cycles(3);
        for (int i = 0; i < 4; i++) begin
            for (int w = 0; w < WORDS; w++) begin
                set_word(i, w, $urandom_range(0, 1023));
            end
            if (!wide) begin
                for (int j = 0; j < 4; j++) begin
                    set_word(i, DFE_WORD + j, (i == j) ? $urandom_range(40, 100) : $urandom_range(0, 40) - 20);
                end
                set_word(i, OFFSET_WORD, $urandom_range(0, 20) - 10);
                set_word(i, OFFSET_WORD + 1, $urandom_range(80, 110));
                set_word(i, OFFSET_WORD + 2, $urandom_range(270, 300));
            end
        end
        cycles(3);
    endtask

    // One word of one channel at a time moves during traffic, as the LMS engines move them. The
    // DFE words stay small and the levels visible, so that the lanes keep lock and every cross term
    // counts.
    task automatic step_words(input int count);
        repeat (count) begin
            if ($urandom_range(0, 2) != 0) begin
                int channel;
                int index;
                channel = $urandom_range(0, 3);
                index = $urandom_range(DFE_WORD, OFFSET_WORD + 2);
                if (index < OFFSET_WORD) begin
                    set_word(channel, index, $urandom_range(0, 8) - 4);
                end else if (index == OFFSET_WORD) begin
                    set_word(channel, index, $urandom_range(0, 6) - 3);
                end else begin
                    int level;
                    level = word(channel, index) + (($urandom_range(0, 1) == 0) ? -1 : 1);
                    if (index == OFFSET_WORD + 1) begin
                        level = (level < 80) ? 80 : (level > 110) ? 110 : level;
                    end else begin
                        level = (level < 270) ? 270 : (level > 300) ? 300 : level;
                    end
                    set_word(channel, index, level);
                end
                steps++;
            end
            cycles(1);
        end
    endtask

    function automatic int clean_level(input int lane);
        int level;
        if (rare_level >= 0 && lane_symbols[lane] % 260 == lane) begin
            return rare_level;
        end
        do begin
            level = $urandom_range(0, 3);
        end while (!level_mask[lane][level] || level == rare_level);
        return level;
    endfunction

    // Random vectors, with valid on most cycles and lanes that drop out
    task automatic traffic(input int count, input int lane_percent, input int noise, input bit clean);
        repeat (count) begin
            equalized_valid = ($urandom_range(0, 99) < 89) && !hold_vectors;
            for (int i = 0; i < 4; i++) begin
                int target;
                equalized_lane_valid[i] = ($urandom_range(0, 99) < lane_percent);
                target = LEVEL_VALUE[$urandom_range(0, 3)] * 96;
                if (clean) begin
                    int level;
                    level = clean_level(i);
                    target = word(i, OFFSET_WORD) + ((level < 2) ? -1 : 1) * word(i, (level == 1 || level == 2) ? OFFSET_WORD + 1 : OFFSET_WORD + 2);
                end
                equalized[12*i +: 12] = 12'(saturate(target + $urandom_range(0, 2*noise) - noise, 12));
                if (equalized_valid && equalized_lane_valid[i]) begin
                    lane_symbols[i]++;
                end
            end
            regressor_negative = (4*DIRECT_TAPS)'({$urandom, $urandom});
            reference_use = clean ? 4'd0 : 4'($urandom);
            reference_level = 8'($urandom);
            lock_clear = (!clean && $urandom_range(0, 999) == 0) ? 4'($urandom) : 4'd0;
            cycles(1);
        end
        equalized_valid = 1'b0;
        lock_clear = '0;
        cycles(4);
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        cycles(4);
        reset_n = 1'b1;
        cycles(2);

        coefficients(1'b0);
        traffic(3000, 90, 400, 1'b0);
        coefficients(1'b1);
        traffic(3000, 75, 2047, 1'b0);

        // Clean symbols lock every channel, then noise unlocks them
        coefficients(1'b0);
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                set_word(i, DFE_WORD + j, 0);
            end
        end
        cycles(3);
        traffic(2000, 100, 8, 1'b1);
        if (model_locked != 4'hF) begin
            fail($sformatf("clean symbols did not lock every channel, %b", model_locked));
        end

        // Noise just past the limit keeps lock while the count stays within twice LOCK.count
        traffic(3000, 100, int'(setting_lock_limit) + 1, 1'b1);
        if (model_locked != 4'hF) begin
            fail($sformatf("errors within twice the count cleared lock, %b", model_locked));
        end
        coefficients(1'b0);
        traffic(3000, 95, 300, 1'b0);
        if (model_locked != 4'h0) begin
            fail($sformatf("noise did not unlock every channel, %b", model_locked));
        end

        // Disable clears lock
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                set_word(i, DFE_WORD + j, 0);
            end
        end
        cycles(3);
        traffic(1500, 100, 8, 1'b1);
        setting_enable_next = 1'b0;
        cycles(2);
        setting_enable_next = 1'b1;
        if (locked != 4'h0) begin
            fail("disable did not clear lock");
        end
        traffic(1000, 90, 8, 1'b1);
        if (model_locked != 4'hF) begin
            fail($sformatf("channels did not lock again, %b", model_locked));
        end

        // Decisions on one, two or three levels never lock, however small their errors, as a dark
        // lane's under adaptation
        traffic(300, 100, 8, 1'b1);
        level_mask = '{4'b0100, 4'b0110, 4'b1001, 4'b1011};
        traffic(3000, 100, 8, 1'b1);
        if (model_locked != 4'h0) begin
            fail($sformatf("lanes on one to three levels locked, %b", model_locked));
        end
        level_mask = '{4'b0011, 4'b1000, 4'b0101, 4'b1110};
        traffic(3000, 90, 8, 1'b1);
        if (model_locked != 4'h0) begin
            fail($sformatf("lanes on one to three levels locked, %b", model_locked));
        end

        // A level that comes once in 260 symbols, so that most windows turn on one symbol, and that
        // symbol reaches every place in the window on one lane or another
        level_mask = '{4'hF, 4'hF, 4'hF, 4'hF};
        rare_level = 3;
        lane_symbols = '{0, 0, 0, 0};
        begin
            int changes;
            changes = lock_changes;
            traffic(38000, 100, 8, 1'b1);
            if (lock_changes - changes < 8) begin
                fail($sformatf("%0d lock changes with a rare level", lock_changes - changes));
            end
        end
        rare_level = -1;
        traffic(1500, 100, 8, 1'b1);
        if (model_locked != 4'hF) begin
            fail($sformatf("channels did not lock again after the rare level, %b", model_locked));
        end

        // An enable cleared while vectors are in flight: the vector in the decision stage then and
        // every later one give no decision, slicer error or update
        for (int round = 0; round < 8; round++) begin
            fork
                traffic(400, 100, 8, 1'b1);
                begin
                    cycles(100 + round);
                    setting_enable_next = 1'b0;
                    cycles(1 + round % 3);
                    setting_enable_next = 1'b1;
                end
            join
        end
        if (dropped < 6) begin
            fail($sformatf("only %0d vectors met a cleared enable", dropped));
        end

        // Words that move one at a time during traffic
        fork
            traffic(3000, 100, 8, 1'b1);
            step_words(3000);
        join
        if (model_locked != 4'hF) begin
            fail($sformatf("moving words cleared lock, %b", model_locked));
        end

        // Reset in mid-traffic, then lock again from the start
        fork
            traffic(1500, 100, 8, 1'b1);
            begin
                cycles(300);
                reset_n = 1'b0;
                cycles(3);
                hold_vectors = 1'b1;
                reset_n = 1'b1;
                cycles(2);
                hold_vectors = 1'b0;
            end
        join

        cycles(10);
        if (pending.size() != 0 || pending_error.size() != 0) begin
            fail($sformatf("%0d vectors without a decision", pending.size()));
        end
        if (lock_changes == 0 || saturations == 0) begin
            fail($sformatf("%0d lock changes and %0d saturated slicer inputs", lock_changes, saturations));
        end
        $display("dfe_slicer_tb: DIRECT_TAPS=%0d, %0d vectors, %0d lock changes, %0d saturated slicer inputs, %0d word steps, %0d vectors dropped at a cleared enable",
                 DIRECT_TAPS, compared, lock_changes, saturations, steps, dropped);
        if (failures == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $error("dfe_slicer_tb: %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("dfe_slicer_tb: timeout");
        $finish;
    end

endmodule
