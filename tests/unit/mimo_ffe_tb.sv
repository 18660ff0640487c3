// Unit test of the MIMO FFE against a behavioural model of the specification's sum
`timescale 1ns/1ps
module mimo_ffe_tb #(
    parameter int DIRECT_TAPS = 3
);

    localparam int WORDS = DIRECT_TAPS + 10;

    typedef struct {
        bit [3:0]                 lane_valid;
        int                       output_sample [4];
        bit [4*DIRECT_TAPS-1:0]   negative;
    } expected_t;

    logic                     clock = 1'b0;
    logic                     reset_n = 1'b0;
    logic                     vector_valid = 1'b0;
    logic [31:0]              vector_sample = '0;
    logic [3:0]               vector_lane_valid = '0;
    logic [4*WORDS*10-1:0]    live_coefficient = '0;
    logic                     equalized_valid;
    logic [47:0]              equalized;
    logic [3:0]               equalized_lane_valid;
    logic [4*DIRECT_TAPS-1:0] regressor_negative;

    expected_t                pending [$];
    int                       line [4][DIRECT_TAPS];
    int                       failures = 0;
    int                       compared = 0;
    int                       saturations = 0;
    bit                       corrupt;

    mimo_ffe #(
        .DIRECT_TAPS(DIRECT_TAPS)
    ) dut (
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

    always #3.571 clock = ~clock;

    function automatic void fail(input string message);
        failures++;
        if (failures < 20) begin
            $display("mimo_ffe_tb: %s", message);
        end
    endfunction

    function automatic int word(input int channel, input int index);
        return int'($signed(live_coefficient[(channel*WORDS + index)*10 +: 10]));
    endfunction

    function automatic expected_t equalize();
        expected_t expected;
        int        regressor [4][DIRECT_TAPS];
        for (int c = 0; c < 4; c++) begin
            if (vector_lane_valid[c]) begin
                for (int t = DIRECT_TAPS - 1; t > 0; t--) begin
                    line[c][t] = line[c][t-1];
                end
                line[c][0] = int'($signed(vector_sample[8*c +: 8]));
            end
            for (int t = 0; t < DIRECT_TAPS; t++) begin
                regressor[c][t] = vector_lane_valid[c] ? line[c][t] : 0;
                expected.negative[c*DIRECT_TAPS + t] = regressor[c][t] < 0;
            end
        end
        for (int i = 0; i < 4; i++) begin
            int total;
            int cross_index;
            total = 0;
            for (int t = 0; t < DIRECT_TAPS; t++) begin
                total += word(i, t) * regressor[i][t];
            end
            cross_index = 0;
            for (int j = 0; j < 4; j++) begin
                if (j != i) begin
                    total += word(i, DIRECT_TAPS + cross_index) * regressor[j][0];
                    cross_index++;
                end
            end
            total = total >>> 6;
            if (total > 2047 || total < -2048) begin
                saturations++;
                total = (total > 0) ? 2047 : -2048;
            end
            expected.output_sample[i] = total;
        end
        expected.lane_valid = vector_lane_valid;
        return expected;
    endfunction

    always @(posedge clock) begin
        if (reset_n) begin
            if (equalized_valid) begin
                expected_t expected;
                compared++;
                if (pending.size() == 0) begin
                    fail("output without a vector");
                end else begin
                    expected = pending.pop_front();
                    if (equalized_lane_valid != expected.lane_valid || regressor_negative != expected.negative) begin
                        fail($sformatf("vector %0d lanes %b signs %b, expected %b %b", compared,
                                       equalized_lane_valid, regressor_negative, expected.lane_valid, expected.negative));
                    end
                    for (int i = 0; i < 4; i++) begin
                        if (int'($signed(equalized[12*i +: 12])) != expected.output_sample[i]) begin
                            fail($sformatf("vector %0d channel %0d gives %0d, expected %0d", compared, i,
                                           $signed(equalized[12*i +: 12]), expected.output_sample[i]));
                        end
                    end
                end
            end
            if (vector_valid) begin
                expected_t expected;
                expected = equalize();
                if (corrupt && compared == 100) begin
                    expected.output_sample[1] = expected.output_sample[1] ^ 1;
                end
                pending.push_back(expected);
            end
        end
    end

    // Between vectors every stage holds
    // The outputs hold at the ports. The products hold inside, where a gate left open would take
    // new coefficients without a vector and no output would show it.
    logic [4*DIRECT_TAPS+51:0] output_last;
    logic [$bits(dut.product)-1:0] product_last;
    bit                        line_last;
    bit                        running_last = 1'b0;
    int                        held = 0;

    always @(negedge clock) begin
        if (reset_n && running_last) begin
            if (!line_last && dut.product !== product_last) begin
                fail("products changed without a vector in the line");
            end
            if (!equalized_valid && {equalized, equalized_lane_valid, regressor_negative} !== output_last) begin
                fail("outputs changed without a valid vector");
            end
            held += int'(!line_last);
        end
        output_last = {equalized, equalized_lane_valid, regressor_negative};
        product_last = dut.product;
        line_last = dut.line_valid;
        running_last = reset_n;
    end

    task automatic cycles(input int count);
        repeat (count) @(posedge clock);
        #1;
    endtask

    // Coefficients change only between vectors, as after a profile copy
    task automatic coefficients(input bit wide);
        vector_valid = 1'b0;
        cycles(4);
        for (int i = 0; i < 4; i++) begin
            for (int w = 0; w < WORDS; w++) begin
                int value;
                if (wide) begin
                    value = $urandom_range(0, 1023);
                end else if (w == 0) begin
                    value = $urandom_range(200, 300);
                end else begin
                    value = $urandom_range(0, 160) - 80;
                end
                live_coefficient[(i*WORDS + w)*10 +: 10] = 10'(value);
            end
        end
    endtask

    task automatic traffic(input int count, input int lane_percent);
        repeat (count) begin
            vector_valid = ($urandom_range(0, 99) < 89);
            vector_sample = $urandom;
            for (int c = 0; c < 4; c++) begin
                vector_lane_valid[c] = ($urandom_range(0, 99) < lane_percent);
            end
            cycles(1);
        end
        vector_valid = 1'b0;
        cycles(4);
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        for (int c = 0; c < 4; c++) begin
            for (int t = 0; t < DIRECT_TAPS; t++) begin
                line[c][t] = 0;
            end
        end
        cycles(4);

        // The delay line cleared by the reset, from random contents when the simulator starts them so.
        // The products and outputs have no reset value and are compared only with their valid.
        if (dut.sample !== '0) begin
            fail("reset left the delay line uncleared");
        end
        reset_n = 1'b1;
        cycles(2);

        for (int phase = 0; phase < 8; phase++) begin
            coefficients(phase % 2 == 1);
            traffic(1000, (phase < 4) ? 100 : 70);
        end

        cycles(10);
        if (pending.size() != 0) begin
            fail($sformatf("%0d vectors without an output", pending.size()));
        end
        if (saturations == 0) begin
            fail("no output saturated");
        end
        if (held < 500) begin
            fail($sformatf("products checked in only %0d cycles without a vector", held));
        end
        $display("mimo_ffe_tb: DIRECT_TAPS=%0d, %0d vectors, %0d saturated outputs", DIRECT_TAPS, compared, saturations);
        if (failures == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $error("mimo_ffe_tb: %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #1ms;
        $error("mimo_ffe_tb: timeout");
        $finish;
    end

endmodule
