// Unit test of an ADC reset alone at every phase of a FIFO read
`timescale 1ns/1ps
module cdc_fifo_reset_tb;

    localparam realtime ADC_PERIOD = 8.0;
    localparam realtime CORE_PERIOD = 7.142;
    localparam realtime RESET_LENGTH = 640.0;
    localparam realtime PHASE_STEP = 0.05;
    localparam int      PHASES = 143;
    localparam int      DELAYS = 8;
    localparam int      SAMPLE_SPAN = 16383;
    localparam int      HISTORY = 1024;

    // Pins and the top's reset wiring
    logic        adc_clock = 1'b0;
    logic        core_clock = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [63:0] adc_data = '0;
    logic        adc_reset_n;
    logic        core_reset_n;
    logic        adc_flag;
    logic        adc_ready_seen;
    logic        core_ready_seen;
    logic        adc_reset_seen;
    logic        core_reset_seen;
    logic [3:0]  fifo_write;
    logic [63:0] fifo_write_data;
    logic [3:0]  fifo_pop;
    logic [3:0]  fifo_empty;
    logic [63:0] fifo_data;
    logic [3:0]  fifo_overflow_event;

    always #4.0 adc_clock = ~adc_clock;

    // The core clock takes one longer low phase when core_stretch is set, which moves its edges
    // against adc_clk to the phase that the next reset needs. A longer cycle is harmless here.
    realtime core_stretch = 0.0;
    realtime core_edge_time = 0.0;

    initial begin
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clock = 1'b1;
            #(CORE_PERIOD / 2.0);
            core_clock = 1'b0;
            if (core_stretch > 0.0) begin
                #(core_stretch);
                core_stretch = 0.0;
            end
        end
    end

    always @(posedge core_clock) begin
        core_edge_time = $realtime;
    end

    reset_sync u_core_reset (
        .clock      (core_clock),
        .reset_pin_n(core_rst_n),
        .reset_n    (core_reset_n)
    );

    reset_sync u_adc_reset (
        .clock      (adc_clock),
        .reset_pin_n(adc_rst_n),
        .reset_n    (adc_reset_n)
    );

    // The flag's crossing may take up to the 7.0 ns bound of every crossing, while the storage
    // words can change at once. The delay is swept from 0 to that bound.
    realtime flag_delay = 0.0;

    always @(adc_reset_n) begin
        if (flag_delay > 0.0) begin
            adc_flag <= #(flag_delay) adc_reset_n;
        end else begin
            adc_flag <= adc_reset_n;
        end
    end

    sync_bits #(.WIDTH(1)) u_adc_flag_sync (
        .clock   (core_clock),
        .reset_n (core_reset_n),
        .async_in(adc_flag),
        .sync_out(adc_ready_seen)
    );

    sync_bits #(.WIDTH(1)) u_core_flag_sync (
        .clock   (adc_clock),
        .reset_n (adc_reset_n),
        .async_in(core_reset_n),
        .sync_out(core_ready_seen)
    );

    assign adc_reset_seen = ~adc_ready_seen;
    assign core_reset_seen = ~core_ready_seen;

    adc_capture u_adc_capture (
        .clock     (adc_clock),
        .reset_n   (adc_reset_n),
        .adc_data  (adc_data),
        .fifo_write(fifo_write),
        .fifo_data (fifo_write_data)
    );

    for (genvar channel = 0; channel < 4; channel++) begin : g_fifo
        cdc_fifo u_fifo (
            .write_clock   (adc_clock),
            .write_reset_n (adc_reset_n),
            .write_clear   (core_reset_seen),
            .write_valid   (fifo_write[channel]),
            .write_data    (fifo_write_data[16 * channel +: 16]),
            .read_clock    (core_clock),
            .read_reset_n  (core_reset_n),
            .read_clear    (adc_reset_seen),
            .read_pop      (fifo_pop[channel]),
            .read_empty    (fifo_empty[channel]),
            .read_data     (fifo_data[16 * channel +: 16]),
            .read_overflow (fifo_overflow_event[channel]),
            .scan_enable   (1'b0)
        );
    end

    // A steady reader takes every word as timing recovery does with no hold
    assign fifo_pop = ~fifo_empty;

    // Sample stream
    // Each word carries its channel and a running index, so a word that was never written (a
    // cleared word reads 0) or one out of order is recognized. The index wraps after 16,383 words,
    // far beyond the few words that the FIFO and its synchronizers hold.
    longint  pin_index = 1;
    longint  latest_index = 0;
    realtime sample_time [HISTORY];

    function automatic logic [15:0] encode(input int channel, input longint index);
        return {2'(channel), 14'(index % SAMPLE_SPAN + 1)};
    endfunction

    initial begin
        for (int channel = 0; channel < 4; channel++) begin
            adc_data[16 * channel +: 16] = encode(channel, pin_index);
        end
    end

    always @(posedge adc_clock) begin
        sample_time[pin_index % HISTORY] = $realtime;
        latest_index = pin_index;
        #2.0;
        pin_index++;
        for (int channel = 0; channel < 4; channel++) begin
            adc_data[16 * channel +: 16] = encode(channel, pin_index);
        end
    end

    // Read side checks
    realtime reset_start = 0.0;
    realtime reset_end = 0.0;
    longint  last_index [4];
    bit      restart_open [4];
    bit      checking = 1'b0;
    int      errors = 0;
    int      point_errors = 0;
    int      lane_errors = 0;
    int      delay_index = 0;
    int      phase_index = 0;
    realtime adc_offset = 0.0;
    realtime core_phase = 0.0;

    // The first two errors of each kind are printed for every delay: words taken while read_clear
    // was low, words taken while it was high, and the rest
    int message_kind = 2;
    int messages [3];

    task automatic fail(input string message);
        errors++;
        point_errors++;
        messages[message_kind]++;
        if (messages[message_kind] <= 2) begin
            $error("%s (flag delay %.1f ns, core phase %.3f ns, reset %.2f ns after an adc_clk edge, pin low at %.3f ns)",
                   message, flag_delay, core_phase, adc_offset, reset_start);
        end
    endtask

    task automatic check_word(input int channel, input logic [15:0] word, input logic clearing);
        int      errors_before;
        string   context_text;
        context_text = $sformatf("channel %0d, word %h presented with read_clear %b", channel, word, clearing);
        errors_before = errors;
        message_kind = int'(clearing);
        check_sample(channel, word, context_text);
        message_kind = 2;
        if (errors != errors_before && !clearing) begin
            lane_errors++;
        end
    endtask

    // A sample that the pins carried more than three adc_clk cycles after the pin fell is inside the
    // reset, past the two synchronizer stages and the capture flop. The first sample after the reset
    // must be one taken within six cycles of the pin rising, which adds the core flag's way back.
    task automatic check_sample(input int channel, input logic [15:0] word, input string context_text);
        longint  index;
        longint  back;
        realtime taken_at;
        if (word[15:14] != 2'(channel) || word[13:0] == 14'd0) begin
            fail({context_text, ": never written"});
            return;
        end
        back = ((latest_index % SAMPLE_SPAN) - longint'(word[13:0] - 14'd1) + SAMPLE_SPAN) % SAMPLE_SPAN;
        index = latest_index - back;
        if (back > 64 || index < 1) begin
            fail({context_text, ": not a recent sample"});
            return;
        end
        taken_at = sample_time[index % HISTORY];
        if (taken_at > reset_start + 3.0 * ADC_PERIOD && taken_at <= reset_end) begin
            fail($sformatf("%s: sample of %.3f ns, inside the ADC reset", context_text, taken_at));
        end
        if (index <= last_index[channel]) begin
            fail($sformatf("%s: sample %0d after sample %0d", context_text, index, last_index[channel]));
        end else if (index != last_index[channel] + 1) begin
            if (!restart_open[channel] || taken_at <= reset_end) begin
                fail($sformatf("%s: samples %0d to %0d lost", context_text, last_index[channel] + 1, index - 1));
            end else if (taken_at > reset_end + 6.0 * ADC_PERIOD) begin
                fail($sformatf("%s: first sample after the reset is from %.3f ns", context_text, taken_at));
            end
            restart_open[channel] = 1'b0;
        end else if (restart_open[channel] && taken_at > reset_end) begin
            restart_open[channel] = 1'b0;
        end
        last_index[channel] = index;
    endtask

    always @(posedge core_clock) begin
        if (checking && core_reset_n) begin
            for (int channel = 0; channel < 4; channel++) begin
                if (!fifo_empty[channel]) begin
                    check_word(channel, fifo_data[16 * channel +: 16], adc_reset_seen);
                end
            end
        end
    end

    // Edge order around each reset
    // The storage words clear at the first adc_clk edge that sees the synchronized reset. Against
    // it stand the core edge at which the flag's first stage samples it and the next one, and
    // whether the read side took a word at each of them.
    realtime clear_edge = 0.0;
    realtime flag_edge = 0.0;
    realtime reset_fall = 0.0;
    realtime first_core_after_fall = 0.0;
    int      core_edges_after_flag = 0;
    bit      take_first = 1'b0;
    bit      take_second = 1'b0;
    bit      measuring = 1'b0;
    bit      flag_before = 1'b1;

    always @(negedge adc_reset_n) begin
        if (measuring) begin
            reset_fall = $realtime;
        end
    end

    always @(posedge adc_clock) begin
        if (measuring && !adc_reset_n && clear_edge == 0.0) begin
            clear_edge = $realtime;
        end
    end

    always @(posedge core_clock) begin
        if (measuring) begin
            if (reset_fall > 0.0 && first_core_after_fall == 0.0) begin
                first_core_after_fall = $realtime;
            end
            if (core_edges_after_flag == 1) begin
                take_first = ~fifo_empty[0];
            end
            if (core_edges_after_flag == 2) begin
                take_second = ~fifo_empty[0];
            end
            if (core_edges_after_flag > 0) begin
                core_edges_after_flag++;
            end
            if (flag_before && !adc_flag) begin
                flag_edge = $realtime;
                core_edges_after_flag = 1;
            end
        end
        flag_before = adc_flag;
    end

    // Counts by delay: resets, then takes with the words cleared before the flag's first sample,
    // between its two samples, and after both
    int points [DELAYS];
    int order_points [DELAYS][3];
    int order_takes [DELAYS][3];
    int failed_points [DELAYS];
    int lane_points [DELAYS];
    realtime failed_low [DELAYS];
    realtime failed_high [DELAYS];

    function automatic realtime wrap(input realtime value);
        return value - CORE_PERIOD * $floor(value / CORE_PERIOD);
    endfunction

    task automatic reset_point();
        realtime edge_time;
        realtime fall;
        realtime stretch;
        int      order;
        bit      took;
        int      lane_errors_before;

        point_errors = 0;
        lane_errors_before = lane_errors;
        clear_edge = 0.0;
        flag_edge = 0.0;
        reset_fall = 0.0;
        first_core_after_fall = 0.0;
        core_edges_after_flag = 0;
        take_first = 1'b0;
        take_second = 1'b0;

        // Place the pin fall after an adc_clk edge ten cycles ahead, and move the core clock so that
        // its first edge after the synchronized reset falls core_phase later
        @(posedge adc_clock);
        edge_time = $realtime + 10.0 * ADC_PERIOD;
        fall = edge_time + 2.0 * ADC_PERIOD;
        stretch = wrap(core_phase - wrap(core_edge_time - fall));
        core_stretch = (stretch < 0.001) ? 0.0 : stretch;
        measuring = 1'b1;
        #(edge_time + adc_offset - $realtime);

        // ADC reset of the minimum length
        reset_start = $realtime;
        reset_end = reset_start + RESET_LENGTH;
        for (int channel = 0; channel < 4; channel++) begin
            restart_open[channel] = 1'b1;
        end
        adc_rst_n = 1'b0;
        #(RESET_LENGTH);
        adc_rst_n = 1'b1;
        measuring = 1'b0;

        // The stream must be back and current
        repeat (40) @(posedge adc_clock);
        for (int channel = 0; channel < 4; channel++) begin
            if (restart_open[channel]) begin
                fail($sformatf("channel %0d: no sample after the reset", channel));
            end else if (latest_index - last_index[channel] > 12) begin
                fail($sformatf("channel %0d: last sample %0d while the pins are at %0d", channel,
                               last_index[channel], latest_index));
            end
        end

        if (reset_fall == 0.0 || first_core_after_fall == 0.0 || flag_edge == 0.0) begin
            fail("reset edges not seen");
        end else if ((first_core_after_fall - reset_fall) - core_phase > 0.002 ||
                     (first_core_after_fall - reset_fall) - core_phase < -0.002) begin
            fail($sformatf("core phase %.3f ns reached instead", first_core_after_fall - reset_fall));
        end
        if (clear_edge < flag_edge) begin
            order = 0;
            took = take_first;
        end else if (clear_edge < flag_edge + CORE_PERIOD) begin
            order = 1;
            took = take_second;
        end else begin
            order = 2;
            took = take_second;
        end
        points[delay_index]++;
        order_points[delay_index][order]++;
        if (took) begin
            order_takes[delay_index][order]++;
        end
        if (point_errors > 0) begin
            if (failed_points[delay_index] == 0 || core_phase < failed_low[delay_index]) begin
                failed_low[delay_index] = core_phase;
            end
            if (failed_points[delay_index] == 0 || core_phase > failed_high[delay_index]) begin
                failed_high[delay_index] = core_phase;
            end
            failed_points[delay_index]++;
        end
        if (lane_errors != lane_errors_before) begin
            lane_points[delay_index]++;
        end
    endtask

    initial begin
        int total_takes [3];

        for (int channel = 0; channel < 4; channel++) begin
            last_index[channel] = 0;
            restart_open[channel] = 1'b1;
        end

        // Both resets, core released first
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        #100.0;
        adc_rst_n = 1'b1;
        reset_end = $realtime;
        checking = 1'b1;
        repeat (40) @(posedge adc_clock);

        // Every core phase against the reset, at each flag delay, with the pin falling at varied
        // points of the adc_clk cycle
        for (delay_index = 0; delay_index < DELAYS; delay_index++) begin
            flag_delay = 1.0 * delay_index;
            messages = '{0, 0, 0};
            for (phase_index = 0; phase_index < PHASES; phase_index++) begin
                core_phase = (phase_index + 0.5) * PHASE_STEP;
                adc_offset = 0.25 + 0.5 * (phase_index % 15);
                reset_point();
            end
            $display("flag delay %.1f ns: %0d resets; takes with the words cleared before the flag's first sample %0d of %0d, between its samples %0d of %0d, after both %0d of %0d",
                     flag_delay, points[delay_index],
                     order_takes[delay_index][0], order_points[delay_index][0],
                     order_takes[delay_index][1], order_points[delay_index][1],
                     order_takes[delay_index][2], order_points[delay_index][2]);
            if (failed_points[delay_index] > 0) begin
                $display("flag delay %.1f ns: %0d resets failed, core phases %.3f to %.3f ns, %0d with a bad word while read_clear was low",
                         flag_delay, failed_points[delay_index], failed_low[delay_index], failed_high[delay_index],
                         lane_points[delay_index]);
            end
            for (int order = 0; order < 3; order++) begin
                total_takes[order] += order_takes[delay_index][order];
            end
        end

        // Every order of the clear against the flag must have met a take
        for (int order = 0; order < 3; order++) begin
            if (total_takes[order] == 0) begin
                errors++;
                $error("no take with order %0d of the clear against the flag", order);
            end
        end

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #5000000;
        $error("watchdog");
        $finish;
    end

endmodule
