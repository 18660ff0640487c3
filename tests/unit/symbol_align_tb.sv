// Replays the reference model's cycle trace of symbol alignment and compares every output
module symbol_align_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        setting_enable = 1'b0;
    logic [3:0]  symbol_valid = '0;
    logic [31:0] symbol_sample = '0;
    logic [27:0] symbol_instant = '0;
    logic [3:0]  locked = '0;
    logic        vector_valid;
    logic [31:0] vector_sample;
    logic [3:0]  vector_lane_valid;
    logic [3:0]  queue_overflow;

    symbol_align dut (
        .clock            (clock),
        .reset_n          (reset_n),
        .setting_enable   (setting_enable),
        .symbol_valid     (symbol_valid),
        .symbol_sample    (symbol_sample),
        .symbol_instant   (symbol_instant),
        .locked           (locked),
        .scan_enable      (1'b0),
        .vector_valid     (vector_valid),
        .vector_sample    (vector_sample),
        .vector_lane_valid(vector_lane_valid),
        .queue_overflow   (queue_overflow)
    );

    always #3.571 clock = ~clock;

    // Replay and compare
    initial begin
        string       path;
        int          handle;
        int          fields;
        int          line;
        int          mismatches;
        int          vectors;
        int          overflows;
        logic [0:0]  enable_in;
        logic [3:0]  valid_in;
        logic [31:0] sample_in;
        logic [27:0] instant_in;
        logic [3:0]  locked_in;
        logic [0:0]  vector_valid_expected;
        logic [31:0] vector_sample_expected;
        logic [3:0]  lane_valid_expected;
        logic [3:0]  overflow_expected;

        if (!$value$plusargs("case=%s", path)) begin
            path = "tests/cases/symbol_align_random.txt";
        end
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end

        repeat (4) @(negedge clock);
        reset_n = 1'b1;
        line = 0;
        mismatches = 0;
        vectors = 0;
        overflows = 0;

        while (!$feof(handle)) begin
            fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n", enable_in, valid_in, sample_in,
                             instant_in, locked_in, vector_valid_expected, vector_sample_expected,
                             lane_valid_expected, overflow_expected);
            if (fields != 9) begin
                $fatal(1, "%s line %0d: %0d fields", path, line + 1, fields);
            end

            @(negedge clock);
            setting_enable = enable_in[0];
            symbol_valid = valid_in;
            symbol_sample = sample_in;
            symbol_instant = instant_in;
            locked = locked_in;
            #1;

            if (vector_valid !== vector_valid_expected[0] || vector_sample !== vector_sample_expected
                || vector_lane_valid !== lane_valid_expected || queue_overflow !== overflow_expected) begin
                mismatches++;
                if (mismatches <= 10) begin
                    $display("line %0d: valid %b/%b sample %h/%h lanes %b/%b overflow %b/%b", line + 1,
                             vector_valid, vector_valid_expected, vector_sample,
                             vector_sample_expected, vector_lane_valid, lane_valid_expected,
                             queue_overflow, overflow_expected);
                end
            end
            vectors += int'(vector_valid_expected[0]);
            overflows += int'(overflow_expected != 4'd0);
            line++;
        end
        $fclose(handle);

        if (line == 0 || vectors == 0) begin
            $fatal(1, "%s: no cycles or no vectors compared", path);
        end
        if (mismatches != 0) begin
            $fatal(1, "FAIL %s: %0d of %0d cycles differ", path, mismatches, line);
        end
        $display("PASS %s: %0d cycles, %0d vectors, %0d overflow cycles", path, line, vectors, overflows);
        $finish;
    end

endmodule
