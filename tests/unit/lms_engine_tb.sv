// Unit test of the LMS engine against a word-level model of its memory
`timescale 1ns/1ps
module lms_engine_tb #(
    parameter int DIRECT_TAPS = 3
);

    localparam int WORDS = DIRECT_TAPS + 10;

    logic                clock = 1'b0;
    logic                reset_n = 1'b0;
    logic                setting_enable = 1'b0;
    logic                setting_adapt = 1'b0;
    logic [3:0]          setting_ffe_step = 4'd8;
    logic [3:0]          setting_dfe_step = 4'd8;
    logic [3:0]          setting_level_step = 4'd9;
    logic [3:0]          profile_select = 4'd0;
    logic                profile_load = 1'b0;
    logic                copy_busy;
    logic                update_valid = 1'b0;
    logic [WORDS-1:0]    update_enable = '0;
    logic [WORDS-1:0]    update_direction = '0;
    logic [WORDS*10-1:0] live_coefficient;
    logic [7*10-1:0]     held_coefficient;
    logic [6:0]          held_load;
    logic                coefficient_request = 1'b0;
    logic                host_write = 1'b0;
    logic [7:0]          host_address = '0;
    logic [31:0]         host_wdata = '0;
    logic                coefficient_ack;
    logic [31:0]         coefficient_rdata;
    logic                coefficient_error;

    logic [31:0]         memory [256];
    int                  failures = 0;
    int                  bypass_reads = 0;
    int                  live_reads = 0;
    int                  stepped_bypass_reads = 0;
    bit                  corrupt;

    lms_engine #(
        .DIRECT_TAPS(DIRECT_TAPS),
        .CHANNEL    (1)
    ) dut (
        .clock              (clock),
        .reset_n            (reset_n),
        .setting_enable     (setting_enable),
        .setting_adapt      (setting_adapt),
        .setting_ffe_step   (setting_ffe_step),
        .setting_dfe_step   (setting_dfe_step),
        .setting_level_step (setting_level_step),
        .scan_enable        (1'b0),
        .profile_select     (profile_select),
        .profile_load       (profile_load),
        .copy_busy          (copy_busy),
        .update_valid       (update_valid),
        .update_enable      (update_enable),
        .update_direction   (update_direction),
        .live_coefficient   (live_coefficient),
        .held_coefficient   (held_coefficient),
        .held_load          (held_load),
        .coefficient_request(coefficient_request),
        .host_write         (host_write),
        .host_address       (host_address),
        .host_wdata         (host_wdata),
        .coefficient_ack    (coefficient_ack),
        .coefficient_rdata  (coefficient_rdata),
        .coefficient_error  (coefficient_error)
    );

    always #3.571 clock = ~clock;

    logic previous_ack = 1'b0;

    always @(posedge clock) begin
        if (!reset_n && coefficient_ack) begin
            fail("answer during reset");
        end
        if (coefficient_ack && previous_ack) begin
            fail("acknowledge high in two cycles in a row");
        end
        previous_ack = coefficient_ack;
        if (reset_n && !coefficient_ack && coefficient_rdata != '0) begin
            fail($sformatf("read data %h outside an answer", coefficient_rdata));
        end
        if (dut.host_bypass) begin
            bypass_reads++;
        end
    end

    // The held slicer words follow the live ones by one cycle
    logic [WORDS*10-1:0] live_before = '0;
    bit                  reset_before = 1'b0;
    int                  held_changes = 0;

    always @(posedge clock) begin
        if (reset_n && reset_before && held_coefficient != live_before[(DIRECT_TAPS + 3)*10 +: 70]) begin
            fail($sformatf("held words %h, live a cycle before %h", held_coefficient, live_before[(DIRECT_TAPS + 3)*10 +: 70]));
        end
        for (int s = 0; s < 7; s++) begin
            if (live_coefficient[(DIRECT_TAPS + 3 + s)*10 +: 10] != held_coefficient[s*10 +: 10] && !held_load[s]) begin
                fail($sformatf("slicer word %0d changed without its load flag", s));
            end
        end
        if (live_coefficient[(DIRECT_TAPS + 3)*10 +: 70] != live_before[(DIRECT_TAPS + 3)*10 +: 70]) begin
            held_changes++;
        end
        live_before = live_coefficient;
        reset_before = reset_n;
    end

    // Coefficient changes of each live word while a vector is watched
    bit                  watching = 1'b0;
    int                  word_changes [WORDS];
    logic [WORDS*10-1:0] live_watched = '0;

    always @(posedge clock) begin
        if (watching) begin
            for (int w = 0; w < WORDS; w++) begin
                if (live_coefficient[w*10 +: 10] != live_watched[w*10 +: 10]) begin
                    word_changes[w]++;
                end
            end
        end
        live_watched = live_coefficient;
    end

    function automatic void fail(input string message);
        failures++;
        $display("lms_engine_tb: %s", message);
    endfunction

    function automatic int shift_of(input int word);
        if (word >= DIRECT_TAPS + 7) begin
            return int'(setting_level_step);
        end else if (word >= DIRECT_TAPS + 3) begin
            return int'(setting_dfe_step);
        end
        return int'(setting_ffe_step);
    endfunction

    function automatic logic [23:0] stepped(input logic [23:0] accumulator, input int shift, input logic direction);
        longint total;
        total = longint'($signed(accumulator));
        if (direction) begin
            total = total - (longint'(1) << shift);
        end else begin
            total = total + (longint'(1) << shift);
        end
        if (total > 8388607) begin
            total = 8388607;
        end else if (total < -8388608) begin
            total = -8388608;
        end
        return 24'(total);
    endfunction

    task automatic cycles(input int count);
        repeat (count) @(posedge clock);
        #1;
    endtask

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
        int waited;
        coefficient_request = 1'b1;
        host_write = write;
        host_address = address;
        host_wdata = data;
        waited = 0;
        do begin
            @(posedge clock);
            waited++;
        end while (!coefficient_ack && waited < 60);
        if (waited > 40) begin
            fail($sformatf("access to %0d answered after %0d cycles", address, waited));
        end
        rdata = coefficient_rdata;
        error = coefficient_error;
        #1;
        coefficient_request = 1'b0;
        if (!write && !error && rdata != memory[address] && address < 240) begin
            fail($sformatf("profile word %0d reads %h, expected %h", address, rdata, memory[address]));
        end
        if (write && error != (address >= 240 && setting_enable && setting_adapt)) begin
            fail($sformatf("write to %0d refused %b", address, error));
        end
        if (!write && error) begin
            fail($sformatf("read of %0d refused", address));
        end
        if (!write && address >= 240) begin
            live_reads++;
        end
        if (write && address < 240) begin
            memory[address] = data;
        end
    endtask

    // Edges counted for the timed reads, sampled on the falling edge
    longint edges = 0;

    always @(posedge clock) begin
        edges++;
    end

    // A read raised just after a rising edge can take port A at the next edge. The answer edge is
    // the edge after which the acknowledge is first seen high.
    task automatic timed_read(input logic [7:0] address, output logic [31:0] rdata,
                              output longint request_edge, output longint answer_edge);
        int waited;
        coefficient_request = 1'b1;
        host_write = 1'b0;
        host_address = address;
        request_edge = edges + 1;
        waited = 0;
        do begin
            @(negedge clock);
            waited++;
        end while (!coefficient_ack && waited < 60);
        answer_edge = edges;
        rdata = coefficient_rdata;
        cycles(1);
        coefficient_request = 1'b0;
        if (waited >= 60) begin
            fail($sformatf("timed read of %0d not answered", address));
        end
    endtask

    task automatic check_live(input string phase);
        logic [31:0] rdata;
        logic        error;
        for (int w = 0; w < WORDS; w++) begin
            access(1'b0, 8'(240 + w), 32'd0, rdata, error);
            if (error || rdata != memory[240 + w]) begin
                fail($sformatf("%s: live word %0d reads %h, expected %h", phase, w, rdata, memory[240 + w]));
            end
            if (live_coefficient[w*10 +: 10] != memory[240 + w][23:14]) begin
                fail($sformatf("%s: coefficient %0d is %h, expected %h", phase, w, live_coefficient[w*10 +: 10], memory[240 + w][23:14]));
            end
        end
    endtask

    task automatic copy_profile(input int profile);
        int length;
        profile_select = 4'(profile);
        profile_load = 1'b1;
        cycles(1);
        profile_load = 1'b0;
        length = 1;
        while (copy_busy) begin
            cycles(1);
            length++;
        end
        if (length < 18 || length > 19) begin
            fail($sformatf("profile copy busy for %0d cycles", length));
        end
        for (int w = 0; w < 15; w++) begin
            memory[240 + w] = {8'd0, memory[profile*15 + w][23:0]};
        end
    endtask

    // One update vector, then enough cycles for every word to take its step
    task automatic send_vector(input logic [WORDS-1:0] enable, input logic [WORDS-1:0] direction);
        update_valid = 1'b1;
        update_enable = enable;
        update_direction = direction;
        cycles(1);
        update_valid = 1'b0;
        for (int w = 1; w < WORDS; w++) begin
            if (enable[w]) begin
                memory[240 + w] = {8'd0, stepped(memory[240 + w][23:0], shift_of(w), direction[w])};
            end else begin
                memory[240 + w] = {8'd0, memory[240 + w][23:0]};
            end
        end
        memory[240] = {8'd0, memory[240][23:0]};
        if (corrupt) begin
            memory[241][14] = ~memory[241][14];
        end
        cycles(20);
    endtask

    initial begin
        logic [31:0] rdata;
        logic        error;
        logic [31:0] value;
        corrupt = $test$plusargs("corrupt");

        cycles(4);
        reset_n = 1'b1;
        cycles(2);
        if (live_coefficient != '0 || copy_busy) begin
            fail("coefficients or copy busy not clear after reset");
        end

        // Profiles
        for (int address = 0; address < 256; address++) begin
            value = $urandom;
            access(1'b1, 8'(address), value, rdata, error);
            memory[address] = value;
        end
        for (int address = 0; address < 256; address += 7) begin
            access(1'b0, 8'(address), 32'd0, rdata, error);
            if (rdata != memory[address]) begin
                fail($sformatf("word %0d reads %h, expected %h", address, rdata, memory[address]));
            end
        end
        for (int w = 0; w < WORDS; w++) begin
            if (live_coefficient[w*10 +: 10] != memory[240 + w][23:14]) begin
                fail($sformatf("host write did not load coefficient %0d", w));
            end
        end

        copy_profile(3);
        check_live("copy of profile 3");

        // Live writes with adaptation off and on
        value = $urandom;
        access(1'b1, 8'd242, value, rdata, error);
        memory[242] = value;
        check_live("live write with adaptation off");
        setting_enable = 1'b1;
        setting_adapt = 1'b1;
        access(1'b1, 8'd243, 32'h12345678, rdata, error);
        if (!error) begin
            fail("live write accepted while adapting");
        end
        access(1'b1, 8'd7, 32'hA5A5A5A5, rdata, error);
        memory[7] = 32'hA5A5A5A5;
        cycles(20);
        memory[240] = {8'd0, memory[240][23:0]};
        for (int w = 1; w < WORDS; w++) begin
            memory[240 + w] = {8'd0, memory[240 + w][23:0]};
        end
        check_live("refused live write");

        // Sparse vectors, each word steps once per vector
        for (int vector = 0; vector < 200; vector++) begin
            setting_ffe_step = 4'($urandom_range(4, 12));
            setting_dfe_step = 4'($urandom_range(4, 12));
            setting_level_step = 4'($urandom_range(4, 12));
            send_vector(WORDS'({$urandom, $urandom}), WORDS'({$urandom, $urandom}));
            if (vector % 40 == 39) begin
                check_live($sformatf("vector %0d", vector));
            end
        end

        // One vector with every enable set, then 100 rounds without a vector. Each word must step
        // once and then stay, and a second vector must step it once more. The words start well
        // inside the limits and a step of 2^14 moves the coefficient by one, so a reused vector
        // would change every coefficient in every round.
        setting_adapt = 1'b0;
        cycles(4);
        for (int w = 0; w < WORDS; w++) begin
            value = {10'd0, 22'($urandom)};
            access(1'b1, 8'(240 + w), value, rdata, error);
            memory[240 + w] = value;
        end
        setting_adapt = 1'b1;
        setting_ffe_step = 4'd14;
        setting_dfe_step = 4'd14;
        setting_level_step = 4'd14;
        for (int vector = 0; vector < 2; vector++) begin
            word_changes = '{default: 0};
            watching = 1'b1;
            send_vector('1, WORDS'({$urandom, $urandom}));
            cycles(100 * 16);
            watching = 1'b0;
            for (int w = 0; w < WORDS; w++) begin
                if (word_changes[w] != ((w == 0) ? 0 : 1)) begin
                    fail($sformatf("vector %0d and 100 rounds without one: coefficient %0d changed %0d times",
                                   vector, w, word_changes[w]));
                end
            end
            check_live($sformatf("vector %0d and 100 rounds without one", vector));
        end

        // Saturation at both limits
        setting_adapt = 1'b0;
        cycles(4);
        access(1'b1, 8'(240 + DIRECT_TAPS + 7), 32'hFF7FF000, rdata, error);
        memory[240 + DIRECT_TAPS + 7] = 32'hFF7FF000;
        access(1'b1, 8'(240 + DIRECT_TAPS + 8), 32'h00800400, rdata, error);
        memory[240 + DIRECT_TAPS + 8] = 32'h00800400;
        setting_adapt = 1'b1;
        setting_level_step = 4'd15;
        for (int vector = 0; vector < 4; vector++) begin
            send_vector(WORDS'(3) << (DIRECT_TAPS + 7), WORDS'(2) << (DIRECT_TAPS + 7));
        end
        check_live("saturation");
        if (memory[240 + DIRECT_TAPS + 7] != 32'h007FFFFF || memory[240 + DIRECT_TAPS + 8] != 32'h00800000) begin
            fail("saturation model");
        end

        // Dense vectors with host reads of every live word
        for (int round = 0; round < 4; round++) begin
            fork
                begin
                    repeat (300) begin
                        update_valid = 1'($urandom_range(0, 1));
                        update_enable = WORDS'({$urandom, $urandom});
                        update_direction = WORDS'({$urandom, $urandom});
                        cycles(1);
                    end
                    update_valid = 1'b0;
                end
                begin
                    for (int w = 0; w < 16; w++) begin
                        access(1'b0, 8'(240 + w), 32'd0, rdata, error);
                        if (rdata[31:24] != 8'd0 && w < WORDS) begin
                            fail($sformatf("live word %0d has upper bits %h", w, rdata[31:24]));
                        end
                    end
                end
            join
            cycles(40);
            for (int w = 0; w < WORDS; w++) begin
                access(1'b0, 8'(240 + w), 32'd0, rdata, error);
                memory[240 + w] = rdata;
            end
            check_live("dense vectors");
        end

        // Stable values read during adaptation
        send_vector('0, '0);
        for (int w = 0; w < 16; w++) begin
            access(1'b0, 8'(240 + w), 32'd0, rdata, error);
            if (w < WORDS && rdata != memory[240 + w]) begin
                fail($sformatf("live word %0d reads %h while adapting, expected %h", w, rdata, memory[240 + w]));
            end
        end

        // Reads that meet the write-back of a word that steps
        for (int delay = 0; delay < 24; delay++) begin
            logic [31:0] previous;
            int          met;
            previous = memory[240 + WORDS - 2];
            setting_level_step = 4'd12;
            update_valid = 1'b1;
            update_enable = WORDS'(1) << (WORDS - 2);
            update_direction = WORDS'(delay % 2) << (WORDS - 2);
            cycles(1);
            update_valid = 1'b0;
            memory[240 + WORDS - 2] = {8'd0, stepped(previous[23:0], 12, 1'(delay % 2))};
            cycles(delay);
            met = bypass_reads;
            access(1'b0, 8'(240 + WORDS - 2), 32'd0, rdata, error);
            if (rdata != previous && rdata != memory[240 + WORDS - 2]) begin
                fail($sformatf("read meeting a step returns %h, neither %h nor %h", rdata, previous, memory[240 + WORDS - 2]));
            end
            if (bypass_reads != met && rdata == memory[240 + WORDS - 2] && rdata != previous) begin
                stepped_bypass_reads++;
            end
            cycles(20);
        end
        if (stepped_bypass_reads == 0) begin
            fail("no read met the write-back of a step");
        end
        check_live("reads meeting steps");

        // Reads around the write-back of one step, timed at the ports. The coefficient register of a
        // word loads at the edge of its write-back, and a read of that word at the same edge or later
        // must return the stepped word, an earlier one the word before it. Each trial first lets the
        // word step once to find the edge of its slot, then places the next step at one phase of the
        // round and a read at one lag after it.
        begin
            logic [31:0] rdata_timed;
            logic [31:0] previous;
            logic [31:0] next;
            logic [7:0]  address;
            longint      request_edge;
            longint      answer_edge;
            longint      latency;
            longint      read_edge;
            longint      write_edge;
            int          word;
            int          met;
            int          earlier;
            int          later;
            word = WORDS - 2;
            address = 8'(240 + word);
            setting_adapt = 1'b0;
            cycles(4);
            access(1'b1, address, 32'h0010_0000, rdata, error);
            memory[address] = 32'h0010_0000;
            timed_read(address, rdata_timed, request_edge, answer_edge);
            latency = answer_edge - request_edge;
            setting_adapt = 1'b1;
            setting_level_step = 4'd14;
            met = 0;
            earlier = 0;
            later = 0;
            for (int trial = 0; trial < 80; trial++) begin
                for (int part = 0; part < 2; part++) begin
                    previous = memory[address];
                    next = {8'd0, stepped(previous[23:0], 14, 1'(trial % 2))};
                    if (part == 1) begin
                        while (edges < write_edge + 16 + trial / 5) begin
                            @(negedge clock);
                        end
                        cycles(1);
                    end
                    write_edge = 0;
                    update_valid = 1'b1;
                    update_enable = WORDS'(1) << word;
                    update_direction = WORDS'(trial % 2) << word;
                    cycles(1);
                    update_valid = 1'b0;
                    fork
                        begin
                            logic [9:0] seen;
                            seen = live_coefficient[word*10 +: 10];
                            repeat (40) begin
                                @(negedge clock);
                                if (write_edge == 0 && live_coefficient[word*10 +: 10] != seen) begin
                                    write_edge = edges;
                                end
                            end
                        end
                        begin
                            if (part == 1) begin
                                cycles((trial % 5) * 4);
                                timed_read(address, rdata_timed, request_edge, answer_edge);
                            end
                        end
                    join
                    memory[address] = next;
                    if (write_edge == 0) begin
                        fail($sformatf("timed reads: the coefficient of word %0d did not change after its step", word));
                        break;
                    end
                end
                read_edge = answer_edge - latency;
                if (read_edge >= write_edge && rdata_timed != memory[address]) begin
                    fail($sformatf("timed reads: read at edge %0d, write-back at %0d, returns %h, expected the stepped %h",
                                   read_edge, write_edge, rdata_timed, memory[address]));
                end else if (read_edge < write_edge && rdata_timed != previous) begin
                    fail($sformatf("timed reads: read at edge %0d, write-back at %0d, returns %h, expected %h",
                                   read_edge, write_edge, rdata_timed, previous));
                end
                if (read_edge == write_edge) begin
                    met++;
                end else if (read_edge < write_edge) begin
                    earlier++;
                end else begin
                    later++;
                end
            end
            if (met == 0 || earlier == 0 || later == 0) begin
                fail($sformatf("timed reads: %0d at, %0d before and %0d after a write-back", met, earlier, later));
            end
            $display("lms_engine_tb: timed reads %0d at, %0d before and %0d after the write-back of a step, latency %0d", met, earlier, later, latency);
            setting_level_step = 4'd12;
        end
        check_live("timed reads");

        // Reset in the middle of adaptation and a host read
        fork
            begin
                repeat (40) begin
                    update_valid = 1'b1;
                    update_enable = WORDS'({$urandom, $urandom});
                    update_direction = WORDS'({$urandom, $urandom});
                    cycles(1);
                end
                update_valid = 1'b0;
            end
            begin
                cycles(20);
                access(1'b0, 8'(240 + WORDS - 2), 32'd0, rdata, error);
            end
            begin
                cycles(21);
                reset_n = 1'b0;
                cycles(3);
                if (live_coefficient != '0 || copy_busy || coefficient_ack) begin
                    fail("engine not cleared by reset");
                end
                reset_n = 1'b1;
            end
        join
        copy_profile(3);
        check_live("copy after reset");

        // Every slicer word written negative with adaptation off. The live and held words must keep
        // the written value, sign bit included, through two idle rounds.
        setting_adapt = 1'b0;
        cycles(4);
        for (int s = 0; s < 7; s++) begin
            value = {8'd0, 1'b1, 23'($urandom)};
            access(1'b1, 8'(240 + DIRECT_TAPS + 3 + s), value, rdata, error);
            memory[240 + DIRECT_TAPS + 3 + s] = value;
        end
        cycles(4);
        repeat (32) begin
            for (int s = 0; s < 7; s++) begin
                logic [9:0] want;
                want = memory[240 + DIRECT_TAPS + 3 + s][23:14];
                if (live_coefficient[(DIRECT_TAPS + 3 + s)*10 +: 10] != want || held_coefficient[s*10 +: 10] != want) begin
                    fail($sformatf("negative slicer word %0d: live %h, held %h, written %h", s,
                                   live_coefficient[(DIRECT_TAPS + 3 + s)*10 +: 10], held_coefficient[s*10 +: 10], want));
                end
            end
            cycles(1);
        end
        check_live("negative slicer words");

        // Core reset of the minimum length with no word in flight. The coefficient and held registers
        // must be zero after it, with no load flag to the slicer, until the next copy.
        if (held_load != '0 || held_coefficient == '0) begin
            fail("slicer words not settled and non-zero before the reset");
        end
        reset_n = 1'b0;
        cycles(90);
        reset_n = 1'b1;
        repeat (40) begin
            cycles(1);
            if (live_coefficient != '0 || held_coefficient != '0 || held_load != '0) begin
                fail($sformatf("after a reset without a copy: live %h, held %h, load flags %b",
                               live_coefficient, held_coefficient, held_load));
                break;
            end
        end
        setting_adapt = 1'b1;

        // Profile switch while adapting returns the loaded values
        copy_profile(5);
        check_live("copy of profile 5 while adapting");
        for (int vector = 0; vector < 20; vector++) begin
            send_vector(WORDS'({$urandom, $urandom}), WORDS'({$urandom, $urandom}));
        end
        copy_profile(3);
        check_live("copy of profile 3 again");
        for (int w = 0; w < 15; w++) begin
            access(1'b0, 8'(45 + w), 32'd0, rdata, error);
        end
        copy_profile(15);
        check_live("copy of profile 15");

        // Reads that meet the write-back of a profile copy. Slot s reads live word 240 + s and writes
        // it back two edges later, so the edge at which coefficient 0 changes gives the slot of every
        // edge. During a copy the host takes port A only in slot 15, in which word 13 is written back.
        begin
            logic [31:0] rdata_timed;
            logic [31:0] previous;
            longint      request_edge;
            longint      answer_edge;
            longint      latency;
            longint      read_edge;
            longint      load_edge;
            longint      write_edge;
            longint      slot_edge;
            int          profile;
            int          met;
            int          earlier;
            int          later;
            setting_adapt = 1'b0;
            cycles(4);
            timed_read(8'd200, rdata_timed, request_edge, answer_edge);
            latency = answer_edge - request_edge;
            for (int p = 6; p < 8; p++) begin
                access(1'b1, 8'(p*15), 32'(p) << 20, rdata, error);
                memory[p*15] = 32'(p) << 20;
            end
            slot_edge = 0;
            met = 0;
            earlier = 0;
            later = 0;
            for (int trial = 0; trial < 64; trial++) begin
                int word;
                word = 13 + trial % 2;
                profile = 6 + (trial / 2) % 2;
                access(1'b1, 8'(profile*15 + word), $urandom, rdata, error);
                if (memory[240 + word][23:0] == memory[profile*15 + word][23:0]) begin
                    memory[profile*15 + word] = memory[profile*15 + word] ^ 32'h0000_0100;
                    access(1'b1, 8'(profile*15 + word), memory[profile*15 + word], rdata, error);
                end
                previous = memory[240 + word];
                profile_select = 4'(profile);
                profile_load = 1'b1;
                load_edge = edges + 1;
                fork
                    begin
                        logic [9:0] seen;
                        seen = live_coefficient[9:0];
                        repeat (30) begin
                            @(negedge clock);
                            if (live_coefficient[9:0] != seen) begin
                                slot_edge = edges;
                                seen = live_coefficient[9:0];
                            end
                        end
                    end
                    begin
                        cycles(1);
                        profile_load = 1'b0;
                        cycles(trial % 20);
                        timed_read(8'(240 + word), rdata_timed, request_edge, answer_edge);
                    end
                join
                for (int w = 0; w < 15; w++) begin
                    memory[240 + w] = {8'd0, memory[profile*15 + w][23:0]};
                end
                if (slot_edge == 0) begin
                    fail("copy reads: coefficient 0 never changed");
                    break;
                end
                write_edge = load_edge + 1;
                while (((write_edge - slot_edge + 2) % 16 + 16) % 16 != word) begin
                    write_edge++;
                end
                write_edge += 2;
                read_edge = answer_edge - latency;
                if (read_edge >= write_edge && rdata_timed != memory[240 + word]) begin
                    fail($sformatf("copy reads: word %0d read at edge %0d, write-back at %0d, returns %h, expected the copied %h",
                                   word, read_edge, write_edge, rdata_timed, memory[240 + word]));
                end else if (read_edge < write_edge && rdata_timed != previous) begin
                    fail($sformatf("copy reads: word %0d read at edge %0d, write-back at %0d, returns %h, expected %h",
                                   word, read_edge, write_edge, rdata_timed, previous));
                end
                if (read_edge == write_edge) begin
                    met++;
                end else if (read_edge < write_edge) begin
                    earlier++;
                end else begin
                    later++;
                end
                cycles(4);
            end
            if (met == 0 || earlier == 0 || later == 0) begin
                fail($sformatf("copy reads: %0d at, %0d before and %0d after a write-back", met, earlier, later));
            end
            $display("lms_engine_tb: copy reads %0d at, %0d before and %0d after the write-back of a copy", met, earlier, later);
        end
        check_live("reads meeting copies");

        cycles(10);
        if (DIRECT_TAPS == 5 && bypass_reads == 0) begin
            fail("no host read met a write-back");
        end
        if (held_changes == 0) begin
            fail("no slicer word changed");
        end
        $display("lms_engine_tb: DIRECT_TAPS=%0d, %0d live reads, %0d met a write-back, %0d of them with a step, %0d slicer word changes",
                 DIRECT_TAPS, live_reads, bypass_reads, stepped_bypass_reads, held_changes);
        if (failures == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
            $error("lms_engine_tb: %0d failures", failures);
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("lms_engine_tb: timeout");
        $finish;
    end

endmodule
