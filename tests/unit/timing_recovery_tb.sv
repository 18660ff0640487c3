// Replays the reference model's cycle trace of one timing recovery unit and compares every output
module timing_recovery_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        setting_enable = 1'b0;
    logic [3:0]  setting_proportional_shift = '0;
    logic [3:0]  setting_integral_shift = '0;
    logic [15:0] fifo_data = '0;
    logic        fifo_empty = 1'b1;
    logic        fifo_clear = 1'b0;
    logic        fifo_pop;
    logic        symbol_valid;
    logic [7:0]  symbol_sample;
    logic [6:0]  symbol_instant;
    logic        feedback_valid = 1'b0;
    logic [11:0] feedback_slicer = '0;
    logic [1:0]  feedback_level = '0;
    logic        locked = 1'b0;
    logic [23:0] peer_frequency = '0;
    logic        peer_valid = 1'b0;
    logic [23:0] frequency;

    timing_recovery dut (
        .clock                     (clock),
        .reset_n                   (reset_n),
        .scan_enable               (1'b0),
        .setting_enable            (setting_enable),
        .setting_proportional_shift(setting_proportional_shift),
        .setting_integral_shift    (setting_integral_shift),
        .fifo_data                 (fifo_data),
        .fifo_empty                (fifo_empty),
        .fifo_clear                (fifo_clear),
        .fifo_pop                  (fifo_pop),
        .symbol_valid              (symbol_valid),
        .symbol_sample             (symbol_sample),
        .symbol_instant            (symbol_instant),
        .feedback_valid            (feedback_valid),
        .feedback_slicer           (feedback_slicer),
        .feedback_level            (feedback_level),
        .locked                    (locked),
        .peer_frequency            (peer_frequency),
        .peer_valid                (peer_valid),
        .lock_near                 (1'b0),
        .frequency                 (frequency)
    );

    always #3.571 clock = ~clock;

    // Replay and compare
    initial begin
        string       path;
        int          handle;
        int          fields;
        int          line;
        int          mismatches;
        int          symbols;
        int          kept_disabled;
        int          disabled_words;
        logic [0:0]  enable_in;
        logic [3:0]  proportional_in;
        logic [3:0]  integral_in;
        logic [15:0] data_in;
        logic [0:0]  empty_in;
        logic [0:0]  clear_in;
        logic [0:0]  feedback_valid_in;
        logic [11:0] slicer_in;
        logic [1:0]  level_in;
        logic [0:0]  locked_in;
        logic [23:0] peer_frequency_in;
        logic [0:0]  peer_valid_in;
        logic [0:0]  pop_expected;
        logic [0:0]  valid_expected;
        logic [7:0]  sample_expected;
        logic [6:0]  instant_expected;
        logic [23:0] frequency_expected;

        if (!$value$plusargs("case=%s", path)) begin
            path = "tests/cases/timing_recovery_closed_loop.txt";
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        line = 0;
        mismatches = 0;
        symbols = 0;
        kept_disabled = 0;
        disabled_words = 0;

        while (!$feof(handle)) begin
            fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                             enable_in, proportional_in, integral_in, data_in, empty_in, clear_in,
                             feedback_valid_in, slicer_in, level_in, locked_in, peer_frequency_in,
                             peer_valid_in, pop_expected, valid_expected, sample_expected,
                             instant_expected, frequency_expected);
            if (fields != 17) begin
                $fatal(1, "%s line %0d: %0d fields", path, line + 1, fields);
            end

            @(negedge clock);
            setting_enable = enable_in[0];
            setting_proportional_shift = proportional_in;
            setting_integral_shift = integral_in;
            fifo_data = data_in;
            fifo_empty = empty_in[0];
            fifo_clear = clear_in[0];
            feedback_valid = feedback_valid_in[0];
            feedback_slicer = slicer_in;
            feedback_level = level_in;
            locked = locked_in[0];
            peer_frequency = peer_frequency_in;
            peer_valid = peer_valid_in[0];
            #1;

            if (fifo_pop !== pop_expected[0] || symbol_valid !== valid_expected[0]
                || frequency !== frequency_expected
                || (valid_expected[0] && symbol_sample !== sample_expected)
                || (valid_expected[0] && symbol_instant !== instant_expected)) begin
                mismatches++;
                if (mismatches <= 10) begin
                    $display("line %0d: pop %b/%b valid %b/%b sample %h/%h instant %h/%h frequency %h/%h",
                             line + 1, fifo_pop, pop_expected, symbol_valid, valid_expected, symbol_sample,
                             sample_expected, symbol_instant, instant_expected, frequency,
                             frequency_expected);
                end
            end
            // Every word is popped while the unit is disabled, whatever the model's trace says
            if (!setting_enable && !fifo_empty && fifo_pop !== 1'b1) begin
                kept_disabled++;
                if (kept_disabled <= 10) begin
                    $display("line %0d: word kept while disabled", line + 1);
                end
            end
            if (!setting_enable && !fifo_empty) begin
                disabled_words++;
            end
            if (valid_expected[0]) begin
                symbols++;
            end
            line++;
        end
        $fclose(handle);

        if (line == 0 || symbols == 0) begin
            $fatal(1, "%s: no cycles or no symbols compared", path);
        end
        if (kept_disabled != 0) begin
            $fatal(1, "FAIL %s: %0d of %0d words kept while disabled", path, kept_disabled, disabled_words);
        end
        if (mismatches != 0) begin
            $fatal(1, "FAIL %s: %0d of %0d cycles differ", path, mismatches, line);
        end
        $display("PASS %s: %0d cycles, %0d symbols, %0d words popped while disabled", path, line, symbols, disabled_words);
        $finish;
    end

endmodule
