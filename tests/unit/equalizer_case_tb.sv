// FFE and slicer together, checked against decisions of the reference model read from a case file
`timescale 1ns/1ps
module equalizer_case_tb #(
    parameter int DIRECT_TAPS = 3
);

    localparam int WORDS = DIRECT_TAPS + 10;

    logic                     clock = 1'b0;
    logic                     reset_n = 1'b0;
    logic                     vector_valid = 1'b0;
    logic [31:0]              vector_sample = '0;
    logic [3:0]               vector_lane_valid = '0;
    logic [4*WORDS*10-1:0]    live_coefficient = '0;
    logic [4*7*10-1:0]        held_words = '0;
    logic [4*7-1:0]           held_load;
    logic                     equalized_valid;
    logic [47:0]              equalized;
    logic [3:0]               equalized_lane_valid;
    logic [4*DIRECT_TAPS-1:0] regressor_negative;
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

    int                       input_valid [$];
    int                       input_lanes [$];
    int                       input_sample [$][4];
    int                       expected [$][17];
    int                       decision_index = 0;
    int                       error_index = 0;
    int                       failures = 0;

    mimo_ffe #(
        .DIRECT_TAPS(DIRECT_TAPS)
    ) u_ffe (
        .clock               (clock),
        .reset_n             (reset_n),
        .scan_enable         (1'b0),
        .vector_valid        (vector_valid),
        .vector_sample       (vector_sample),
        .vector_lane_valid   (vector_lane_valid),
        .live_coefficient    (live_coefficient),
        .equalized_valid     (equalized_valid),
        .equalized           (equalized),
        .equalized_lane_valid(equalized_lane_valid),
        .regressor_negative  (regressor_negative)
    );

    dfe_slicer #(
        .DIRECT_TAPS(DIRECT_TAPS)
    ) u_slicer (
        .clock               (clock),
        .reset_n             (reset_n),
        .setting_enable      (1'b1),
        .setting_enable_next (1'b1),
        .setting_lock_limit  (8'd0),
        .setting_lock_count  (8'd0),
        .setting_lock_floor  (8'd0),
        .scan_enable         (1'b0),
        .equalized_valid     (equalized_valid),
        .equalized           (equalized),
        .equalized_lane_valid(equalized_lane_valid),
        .regressor_negative  (regressor_negative),
        .live_coefficient    (live_coefficient),
        .held_coefficient    (held_words),
        .held_load           (held_load),
        .lock_clear          (4'd0),
        .lane_placed         (4'hF),
        .reference_use       (4'd0),
        .reference_level     (8'd0),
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
            $display("equalizer_case_tb: %s", message);
        end
    endfunction

    always @(posedge clock) begin
        if (reset_n && capture_valid && error_index < expected.size()) begin
            for (int c = 0; c < 4; c++) begin
                if (expected[error_index][0] & (1 << c)) begin
                    if (update_enable[c*WORDS +: WORDS] != WORDS'(expected[error_index][1 + 4*c + 2])
                        || update_direction[c*WORDS +: WORDS] != WORDS'(expected[error_index][1 + 4*c + 3])) begin
                        fail($sformatf("decision %0d channel %0d update %b %b, model %b %b", error_index, c,
                                       update_enable[c*WORDS +: WORDS], update_direction[c*WORDS +: WORDS],
                                       WORDS'(expected[error_index][1 + 4*c + 2]), WORDS'(expected[error_index][1 + 4*c + 3])));
                    end
                end
            end
            error_index++;
        end
        if (reset_n && decision_valid) begin
            if (decision_index >= expected.size()) begin
                fail("more decisions than the model");
            end else begin
                if (int'(decision_lane_valid) != expected[decision_index][0]) begin
                    fail($sformatf("decision %0d lanes %b, model %b", decision_index, decision_lane_valid, expected[decision_index][0]));
                end
                for (int c = 0; c < 4; c++) begin
                    if (expected[decision_index][0] & (1 << c)) begin
                        if (int'(decision_level[2*c +: 2]) != expected[decision_index][1 + 4*c]
                            || int'($signed(slicer_input[12*c +: 12])) != expected[decision_index][1 + 4*c + 1]) begin
                            fail($sformatf("decision %0d channel %0d level %0d slicer %0d, model %0d %0d", decision_index, c,
                                           decision_level[2*c +: 2], $signed(slicer_input[12*c +: 12]),
                                           expected[decision_index][1 + 4*c], expected[decision_index][1 + 4*c + 1]));
                        end
                    end
                end
            end
            decision_index++;
        end
    end

    initial begin
        string case_file;
        int    file;
        int    taps;
        int    input_count;
        int    decision_count;
        int    value;
        int    row [17];
        int    sample [4];

        if (!$value$plusargs("case=%s", case_file)) begin
            case_file = $sformatf("tests/cases/equalizer_taps%0d.txt", DIRECT_TAPS);
        end
        file = $fopen(case_file, "r");
        if (file == 0) begin
            $error("equalizer_case_tb: cannot open %s", case_file);
            $finish;
        end
        void'($fscanf(file, "%d %d %d", taps, input_count, decision_count));
        if (taps != DIRECT_TAPS) begin
            $error("equalizer_case_tb: case is for %0d taps", taps);
            $finish;
        end
        for (int index = 0; index < 4*WORDS; index++) begin
            void'($fscanf(file, "%d", value));
            live_coefficient[index*10 +: 10] = 10'(value);
        end
        for (int index = 0; index < input_count; index++) begin
            void'($fscanf(file, "%d %d %d %d %d %d", row[0], row[1], sample[0], sample[1], sample[2], sample[3]));
            input_valid.push_back(row[0]);
            input_lanes.push_back(row[1]);
            input_sample.push_back(sample);
        end
        for (int index = 0; index < decision_count; index++) begin
            for (int field = 0; field < 17; field++) begin
                void'($fscanf(file, "%d", row[field]));
            end
            expected.push_back(row);
        end
        $fclose(file);

        repeat (4) @(posedge clock);
        #1;
        reset_n = 1'b1;
        repeat (2) @(posedge clock);
        #1;
        for (int index = 0; index < input_count; index++) begin
            vector_valid = 1'(input_valid[index]);
            vector_lane_valid = 4'(input_lanes[index]);
            for (int c = 0; c < 4; c++) begin
                vector_sample[8*c +: 8] = 8'(input_sample[index][c]);
            end
            @(posedge clock);
            #1;
        end
        vector_valid = 1'b0;
        repeat (10) @(posedge clock);

        if (decision_index != decision_count || error_index != decision_count) begin
            fail($sformatf("%0d decisions and %0d errors, model %0d", decision_index, error_index, decision_count));
        end
        $display("equalizer_case_tb: DIRECT_TAPS=%0d, %0d decisions against the model", DIRECT_TAPS, decision_index);
        if (failures == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $error("equalizer_case_tb: %0d failures", failures);
        end
        $finish;
    end

endmodule
