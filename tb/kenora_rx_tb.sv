`timescale 1ns/1ps
// Self-checking bench of the receiver, written from its interface specification
module kenora_rx_tb;

    // Register map
    localparam logic [11:0] ID_ADDRESS = 12'h000;
    localparam logic [11:0] CONTROL_ADDRESS = 12'h001;
    localparam logic [11:0] PROFILE_ADDRESS = 12'h002;
    localparam logic [11:0] FRAME_ADDRESS = 12'h003;
    localparam logic [11:0] LOOP_ADDRESS = 12'h004;
    localparam logic [11:0] LMS_ADDRESS = 12'h005;
    localparam logic [11:0] LOCK_ADDRESS = 12'h006;
    localparam logic [11:0] APPLY_ADDRESS = 12'h010;
    localparam logic [11:0] STATUS_ADDRESS = 12'h011;
    localparam logic [11:0] STICKY_ADDRESS = 12'h100;
    localparam logic [11:0] DESKEW_ADDRESS = 12'h101;
    localparam logic [11:0] CAPTURE_STATUS_ADDRESS = 12'h102;
    localparam logic [11:0] FREQUENCY_ADDRESS = 12'h104;
    localparam logic [11:0] COEFFICIENT_BASE = 12'h400;
    localparam logic [11:0] PREAMBLE_BASE = 12'h800;
    localparam logic [11:0] CAPTURE_BASE = 12'hC00;

    localparam logic [31:0] FRAME_DEFAULT = 32'h0040_1000;
    localparam logic [31:0] LOOP_DEFAULT = 32'h0000_00C6;
    localparam logic [31:0] LMS_DEFAULT = 32'h0000_0988;
    localparam logic [31:0] LOCK_DEFAULT = 32'h0000_0828;

    localparam logic [31:0] ENABLE = 32'h1;
    localparam logic [31:0] ADAPT = 32'h2;
    localparam logic [31:0] TRAIN = 32'h4;
    localparam logic [31:0] CAPTURE = 32'h8;
    localparam logic [31:0] CAPTURE_ONCE = 32'h10;

    localparam int LOCAL_KIND = 0;
    localparam int BRIDGE_KIND = 1;
    localparam int UNMAPPED_KIND = 2;

    localparam real RESET_LENGTH = 640.0;
    localparam real LOCK_SYMBOLS = 20000.0;
    localparam int WINDOW = 40;
    localparam int SEARCH = 400;

    // Pins
    logic        core_clk;
    logic        adc_clk;
    logic        cfg_clk;
    logic        scan_clk;
    logic        core_rst_n;
    logic        adc_rst_n;
    logic        cfg_rst_n;
    logic [63:0] adc_data;
    logic [7:0]  dec_data;
    logic        dec_valid;
    logic [3:0]  dec_lock;
    logic        cfg_req;
    logic        cfg_write;
    logic [11:0] cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ack;
    logic        cfg_err;
    logic [31:0] cfg_rdata;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    kenora_rx dut (
        .adc_clk   (adc_clk),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .dec_data  (dec_data),
        .dec_valid (dec_valid),
        .dec_lock  (dec_lock),
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .cfg_req   (cfg_req),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_err   (cfg_err),
        .cfg_rdata (cfg_rdata),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    reference_channel channel (
        .adc_clk (adc_clk),
        .adc_data(adc_data)
    );

    // Run settings
    string test;
    int    seed;
    real   core_period;
    real   adc_period;
    real   cfg_period;
    real   ppm;
    real   watchdog_us;
    int    taps;
    longint unsigned bench_random;

    // Results
    int    error_count;
    int    printed_errors;
    string summary [$];

    function void fail(string message);
        error_count++;
        if (printed_errors < 60) begin
            $display("ERROR at %0.1f ns: %s", $realtime, message);
            printed_errors++;
        end
    endfunction

    function void note(string message);
        $display("%0.1f ns: %s", $realtime, message);
    endfunction

    function void remember(string line);
        summary.push_back(line);
    endfunction

    function int unsigned random_word();
        bench_random = bench_random ^ (bench_random << 13);
        bench_random = bench_random ^ (bench_random >> 7);
        bench_random = bench_random ^ (bench_random << 17);
        return bench_random[47:16];
    endfunction

    function real random_fraction();
        return real'(random_word()) / 4294967296.0;
    endfunction

    // Clocks with unrelated phases
    initial begin
        core_clk = 0;
        adc_clk = 0;
        cfg_clk = 0;
        scan_clk = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = '0;
        core_rst_n = 0;
        adc_rst_n = 0;
        cfg_rst_n = 0;
        cfg_req = 0;
        cfg_write = 0;
        cfg_addr = '0;
        cfg_wdata = '0;
        error_count = 0;
        printed_errors = 0;
        if (!$value$plusargs("test=%s", test))
            test = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 7.142;
        if (!$value$plusargs("ppm=%f", ppm))
            ppm = 0.0;
        if (!$value$plusargs("watchdog_us=%f", watchdog_us))
            watchdog_us = 1500.0;
        adc_period = 8.0;
        cfg_period = 40.0;
        bench_random = 64'h0123_4567_89AB_CDEF ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
        for (int lane = 0; lane < 8; lane++)
            void'(random_word());
    end

    initial begin
        #(0.01);
        #(random_fraction() * core_period);
        forever begin
            #(core_period / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(0.01);
        #(random_fraction() * 8.0 + 0.3);
        forever begin
            adc_clk = 1;
            #(adc_period / 2.0);
            adc_clk = 0;
            #(adc_period / 2.0);
        end
    end

    initial begin
        #(0.01);
        #(random_fraction() * 40.0 + 0.7);
        forever begin
            cfg_clk = 1;
            #(cfg_period / 2.0);
            cfg_clk = 0;
            #(cfg_period / 2.0);
        end
    end

    initial begin
        #(0.02);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s did not finish within %0.0f us", test, watchdog_us));
        finish_run();
    end

    // Decision stream

    longint     vectors;
    longint     core_cycles;
    logic [1:0] decision_history [4][64];
    bit         armed [4];
    bit         arm_request [4];
    int         arm_attempts [4];
    longint     arm_next_try [4];
    longint     next_index [4];
    longint     checked [4];
    longint     lane_errors [4];
    logic [63:0] recent_errors [4];
    bit         slip_reported [4];
    longint     lock_drops [4];
    logic [3:0] previous_lock;
    int         core_low_edges;

    function automatic logic [1:0] gray_to_level(logic [1:0] code);
        return {code[1], code[1] ^ code[0]};
    endfunction

    function automatic int level_value(logic [1:0] level);
        case (level)
            2'd0: return -3;
            2'd1: return -1;
            2'd2: return 1;
            default: return 3;
        endcase
    endfunction

    int best_score [4];

    function automatic int find_alignment(int lane, output longint next);
        int found;
        longint newest;
        bit same;
        int score;
        found = 0;
        next = 0;
        best_score[lane] = 0;
        newest = channel.generated[lane] - 1;
        for (longint end_index = newest; end_index > newest - SEARCH && end_index >= WINDOW; end_index--) begin
            same = 1;
            score = 0;
            for (int n = 0; n < WINDOW; n++) begin
                if (channel.symbol[lane][(end_index - n) % 65536] != decision_history[lane][(vectors - 1 - n) % 64])
                    same = 0;
                else
                    score++;
            end
            if (score > best_score[lane])
                best_score[lane] = score;
            if (same) begin
                found++;
                if (found == 1)
                    next = end_index + 1;
            end
        end
        return found;
    endfunction

    initial begin
        vectors = 0;
        core_cycles = 0;
        previous_lock = 0;
        core_low_edges = 0;
        for (int lane = 0; lane < 4; lane++) begin
            armed[lane] = 0;
            arm_request[lane] = 0;
            arm_attempts[lane] = 0;
            arm_next_try[lane] = 0;
            next_index[lane] = 0;
            checked[lane] = 0;
            lane_errors[lane] = 0;
            recent_errors[lane] = '0;
            slip_reported[lane] = 0;
            lock_drops[lane] = 0;
        end
    end

    // Outputs are read at the clock edge, before the edge updates them
    always @(posedge core_clk) begin
        logic [1:0] level;
        longint next;
        int found;
        core_cycles++;
        if (!core_rst_n)
            core_low_edges++;
        else
            core_low_edges = 0;
        if (core_low_edges >= 4 && (dec_valid !== 1'b0 || dec_lock !== 4'b0))
            fail($sformatf("dec_valid %b dec_lock %b during core reset", dec_valid, dec_lock));
        if (dec_valid === 1'b1 && core_low_edges < 4) begin
            for (int lane = 0; lane < 4; lane++) begin
                level = gray_to_level(dec_data[2*lane +: 2]);
                decision_history[lane][vectors % 64] = level;
                if (armed[lane]) begin
                    recent_errors[lane] = recent_errors[lane] << 1;
                    if (level != channel.symbol[lane][next_index[lane] % 65536]) begin
                        lane_errors[lane]++;
                        recent_errors[lane][0] = 1'b1;
                        if (lane_errors[lane] <= 3)
                            note($sformatf("lane %0d symbol %0d: decided level %0d, transmitted %0d",
                                           lane, next_index[lane], level_value(level),
                                           level_value(channel.symbol[lane][next_index[lane] % 65536])));
                        if ($countones(recent_errors[lane]) > 16 && !slip_reported[lane]) begin
                            slip_reported[lane] = 1;
                            fail($sformatf("lane %0d lost its symbol alignment near symbol %0d (%0d of the last 64 wrong)",
                                           lane, next_index[lane], $countones(recent_errors[lane])));
                        end
                    end
                    next_index[lane]++;
                    checked[lane]++;
                end
            end
            vectors++;
            for (int lane = 0; lane < 4; lane++) begin
                if (arm_request[lane] && vectors >= arm_next_try[lane]) begin
                    found = find_alignment(lane, next);
                    if (found == 1) begin
                        armed[lane] = 1;
                        arm_request[lane] = 0;
                        next_index[lane] = next;
                    end else begin
                        arm_attempts[lane]++;
                        arm_next_try[lane] = vectors + 97;
                        if (arm_attempts[lane] >= 12) begin
                            arm_request[lane] = 0;
                            fail($sformatf("lane %0d: the last %0d decisions match %0d windows of the transmitted symbols, at best %0d symbols of one",
                                           lane, WINDOW, found, best_score[lane]));
                        end
                    end
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (previous_lock[lane] === 1'b1 && dec_lock[lane] === 1'b0)
                lock_drops[lane]++;
        end
        previous_lock = dec_lock;
    end

    task automatic arm(logic [3:0] mask);
        for (int lane = 0; lane < 4; lane++) begin
            if (mask[lane]) begin
                armed[lane] = 0;
                recent_errors[lane] = '0;
                slip_reported[lane] = 0;
                arm_attempts[lane] = 0;
                arm_next_try[lane] = vectors + WINDOW + 8;
                arm_request[lane] = 1;
            end
        end
    endtask

    task automatic disarm(logic [3:0] mask);
        for (int lane = 0; lane < 4; lane++) begin
            if (mask[lane]) begin
                armed[lane] = 0;
                arm_request[lane] = 0;
            end
        end
    endtask

    task automatic wait_armed(logic [3:0] mask, real limit_us);
        real start;
        bit  done;
        start = $realtime;
        do begin
            @(posedge core_clk);
            done = 1;
            for (int lane = 0; lane < 4; lane++)
                if (mask[lane] && !armed[lane])
                    done = 0;
        end while (!done && $realtime - start < limit_us * 1000.0);
        if (!done)
            fail($sformatf("decisions of lanes %b never matched the transmitted symbols", mask));

        // A lane that locks while the others search may set the deskew range error before sync
        write_register(STICKY_ADDRESS, 32'h100);
    endtask

    function void check_aligned(logic [3:0] mask, string where);
        longint first;
        bit     have;
        have = 0;
        for (int lane = 0; lane < 4; lane++) begin
            if (mask[lane] && armed[lane]) begin
                if (!have) begin
                    first = next_index[lane];
                    have = 1;
                end else if (next_index[lane] != first) begin
                    fail($sformatf("%s: lane %0d is %0d symbols off lane alignment after frame sync",
                                   where, lane, next_index[lane] - first));
                end
            end
        end
    endfunction

    function longint total_lane_errors(logic [3:0] mask);
        longint total;
        total = 0;
        for (int lane = 0; lane < 4; lane++)
            if (mask[lane])
                total += lane_errors[lane];
        return total;
    endfunction

    // Register port

    bit  outstanding;
    bit  previous_ack;
    int  cfg_low_edges;
    int  cfg_cycles;
    real cfg_fall_time = -1.0;
    int  spurious_grace;

    initial begin
        outstanding = 0;
        previous_ack = 0;
        cfg_low_edges = 0;
        cfg_cycles = 0;
        spurious_grace = 0;
    end

    always @(negedge cfg_rst_n)
        cfg_fall_time = $realtime;

    always @(posedge cfg_clk) begin
        cfg_cycles++;
        if (!cfg_rst_n)
            cfg_low_edges++;
        else
            cfg_low_edges = 0;
        if (cfg_ack === 1'b1) begin
            if (previous_ack)
                fail("cfg_ack high for more than one cycle");
            if (cfg_low_edges >= 4)
                fail("cfg_ack during cfg reset");
            else if (!outstanding && spurious_grace == 0 && cfg_rst_n === 1'b1)
                fail("cfg_ack without a request");
            outstanding = 0;
        end
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1 && cfg_low_edges == 0 && cfg_cycles > 8)
            fail("cfg_ack unknown");
        if (spurious_grace > 0)
            spurious_grace--;
        previous_ack = cfg_ack === 1'b1;
    end

    function automatic int address_kind(logic [11:0] address);
        if (address < 12'h100)
            return LOCAL_KIND;
        if (address < 12'h200)
            return BRIDGE_KIND;
        if (address >= 12'h400 && address < 12'h900)
            return BRIDGE_KIND;
        if (address >= 12'hC00)
            return BRIDGE_KIND;
        return UNMAPPED_KIND;
    endfunction

    // Access statistics
    int  last_cycles;
    bit  relaxed_timing;
    int  bridge_accesses;
    int  longest_bridge;

    initial begin
        relaxed_timing = 0;
        bridge_accesses = 0;
        longest_bridge = 0;
    end

    // One process runs every access, so the protocol and its checks exist once. It drives the
    // request on the falling edge of cfg_clk and reads the answer on the falling edge.
    bit          host_go;
    bit          host_write;
    logic [11:0] host_address;
    logic [31:0] host_data;
    bit          host_aligned;
    int          host_expect_error;
    bit          host_compare;
    logic [31:0] host_expected;
    logic [31:0] host_mask;
    logic [31:0] host_rdata;
    bit          host_error;
    bit          host_acked;
    real         host_start;

    initial begin
        int cycles;
        host_go = 0;
        forever begin
            wait (host_go);
            if (!host_aligned)
                @(negedge cfg_clk);
            cfg_req = 1;
            cfg_write = host_write;
            cfg_addr = host_address;
            cfg_wdata = host_data;
            outstanding = 1;
            cycles = 0;
            host_start = $realtime;
            host_acked = 0;
            host_rdata = '0;
            host_error = 0;
            forever begin
                @(negedge cfg_clk);
                cycles++;
                if (cfg_ack === 1'b1) begin
                    host_acked = 1;
                    host_rdata = cfg_rdata;
                    host_error = cfg_err;
                    break;
                end
                if (!cfg_rst_n) begin
                    spurious_grace = 3;
                    outstanding = 0;
                    break;
                end
                if (cycles >= 120) begin
                    fail($sformatf("no cfg_ack for %s of 0x%03h after %0d cycles", host_write ? "write" : "read", host_address, cycles));
                    outstanding = 0;
                    break;
                end
            end
            cfg_req = 0;
            cfg_write = 0;
            last_cycles = cycles;
            if (host_acked) begin
                if ((host_write || host_error) && host_rdata !== 32'h0)
                    fail($sformatf("cfg_rdata 0x%08h with %s of 0x%03h", host_rdata, host_error ? "cfg_err" : "a write", host_address));
                if (address_kind(host_address) == BRIDGE_KIND) begin
                    bridge_accesses++;
                    if (cycles > longest_bridge)
                        longest_bridge = cycles;
                    if (cycles > 24)
                        fail($sformatf("bridge answer for 0x%03h after %0d cycles", host_address, cycles));
                end else if (!relaxed_timing && cycles != 2 && !(cfg_fall_time > host_start)) begin
                    fail($sformatf("cfg_ack for 0x%03h after %0d cycles, not two", host_address, cycles));
                end
                if (address_kind(host_address) == UNMAPPED_KIND && !host_error)
                    fail($sformatf("access to unmapped 0x%03h not refused", host_address));
                if (host_expect_error >= 0 && host_error != host_expect_error[0])
                    fail($sformatf("%s 0x%03h: cfg_err %0d, expected %0d", host_write ? "write to" : "read of",
                                   host_address, host_error, host_expect_error));
                if (host_compare && !host_error && (host_rdata & host_mask) !== (host_expected & host_mask))
                    fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                   host_address, host_rdata, host_expected, host_mask));
            end
            host_go = 0;
        end
    end

    task automatic host_access(bit write, logic [11:0] address, logic [31:0] data, bit aligned,
                               int expect_error, bit compare, logic [31:0] expected, logic [31:0] mask);
        host_write = write;
        host_address = address;
        host_data = data;
        host_aligned = aligned;
        host_expect_error = expect_error;
        host_compare = compare;
        host_expected = expected;
        host_mask = mask;
        host_go = 1;
        wait (!host_go);
    endtask

    task automatic raw_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit acked,
                              input bit aligned = 0);
        host_access(write, address, data, aligned, -1, 0, 32'h0, 32'h0);
        rdata = host_rdata;
        error = host_error;
        acked = host_acked;
    endtask

    task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
        host_access(1, address, data, 0, int'(expect_error), 0, 32'h0, 32'h0);
    endtask

    task automatic read_register(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
        host_access(0, address, 32'h0, 0, int'(expect_error), 0, 32'h0, 32'h0);
        data = host_rdata;
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        host_access(0, address, 32'h0, 0, 0, 1, expected, mask);
    endtask

    function automatic logic [11:0] coefficient_address(int lane, int word);
        return COEFFICIENT_BASE + 12'(lane * 256 + word);
    endfunction

    // The automatic apply after power-up copies profile 0 before the host has loaded it, and an
    // unchanged selection is not copied again, so the bench runs on profile 1 and up.
    int active_profile = 1;

    // Reference profile with a tag in the accumulator's low bits, which the coefficient ignores
    function automatic logic [31:0] profile_word(int word, int profile);
        if (word == 0)
            return 32'h0040_0000 + 32'(profile);
        if (word == taps + 8)
            return 32'(96) << 14;
        if (word == taps + 9)
            return 32'(288) << 14;
        return 32'h0;
    endfunction

    task automatic load_profile(int profile);
        for (int lane = 0; lane < 4; lane++)
            for (int word = 0; word < taps + 10; word++)
                write_register(coefficient_address(lane, profile * 15 + word), profile_word(word, profile));
    endtask

    task automatic load_preamble(int length);
        logic [15:0] pair;
        for (int index = 0; index < 512; index++)
            channel.preamble[index] = 8'(random_word());
        for (int word = 0; word < (length + 1) / 2; word++) begin
            pair = {channel.preamble[2*word + 1], channel.preamble[2*word]};
            write_register(PREAMBLE_BASE + 12'(word), {16'h0, pair});
        end
    endtask

    task automatic wait_core_ready(real limit_us);
        logic [31:0] status;
        real start;
        start = $realtime;
        do begin
            read_register(STATUS_ADDRESS, status);
        end while (!status[5] && $realtime - start < limit_us * 1000.0);
        if (!status[5])
            fail("STATUS.core ready never rose");
    endtask

    task automatic wait_apply_done(real limit_us);
        logic [31:0] apply;
        real start;
        start = $realtime;
        do begin
            read_register(APPLY_ADDRESS, apply);
        end while (apply[0] && $realtime - start < limit_us * 1000.0);
        if (apply[0])
            fail($sformatf("apply still pending after %0.0f us", limit_us));
    endtask

    task automatic apply_settings(logic [31:0] control, logic [31:0] profile, logic [31:0] frame);
        write_register(FRAME_ADDRESS, frame);
        write_register(PROFILE_ADDRESS, profile);
        write_register(CONTROL_ADDRESS, control);
        write_register(APPLY_ADDRESS, 32'h1);
    endtask

    task automatic wait_lock(logic [3:0] mask, real start, string where);
        real symbols;
        while ((dec_lock & mask) != mask && $realtime - start < LOCK_SYMBOLS * 8.0 * 1.5)
            @(posedge core_clk);
        symbols = ($realtime - start) / 8.0;
        if ((dec_lock & mask) != mask)
            fail($sformatf("%s: lanes %b not locked %0.0f symbols after enable (dec_lock %b)", where, mask, symbols, dec_lock));
        else if (symbols > LOCK_SYMBOLS)
            fail($sformatf("%s: lock after %0.0f symbols, beyond %0.0f", where, symbols, LOCK_SYMBOLS));
        if ((dec_lock & mask) == mask)
            remember($sformatf("%s: lanes %b locked %0.0f symbols after enable", where, mask, symbols));
    endtask

    task automatic wait_frame_sync(real limit_us, string where);
        logic [31:0] status;
        real start;
        start = $realtime;
        do begin
            repeat (25) @(negedge cfg_clk);
            read_register(STATUS_ADDRESS, status);
        end while (!status[4] && $realtime - start < limit_us * 1000.0);
        if (!status[4])
            fail($sformatf("%s: no frame sync within %0.0f us", where, limit_us));
    endtask

    task automatic wait_vectors(longint count);
        longint target;
        real    limit;
        target = vectors + count;
        limit = $realtime + 16.0 * real'(count) + 10000.0;
        while (vectors < target && $realtime < limit)
            @(posedge core_clk);
        if (vectors < target)
            fail($sformatf("%0d of %0d vectors came in %0.0f ns", count - (target - vectors), count, 16.0 * real'(count) + 10000.0));
    endtask

    function automatic int coefficient(logic [31:0] word);
        return int'($signed(word[23:14]));
    endfunction

    // Start-up

    task automatic set_channel(real offset, real precursor);
        real fixed;
        for (int lane = 0; lane < 4; lane++) begin
            channel.offset_ppm[lane] = offset;
            channel.phase[lane] = random_fraction();
            channel.skew[lane] = 0;
            channel.dark[lane] = 0;
        end
        channel.precursor = precursor;
        channel.noise_rms = 1.0;
        if ($value$plusargs("noise=%f", fixed))
            channel.noise_rms = fixed;
        if ($value$plusargs("phase=%f", fixed))
            for (int lane = 0; lane < 4; lane++)
                channel.phase[lane] = fixed;
        channel.frame_length = 4096;
        channel.preamble_length = 64;
        for (int index = 0; index < 512; index++)
            channel.preamble[index] = 8'(random_word());
        channel.start(64'(seed) * 977 + 13);
    endtask

    task automatic power_on();
        logic [31:0] id;
        #(RESET_LENGTH + random_fraction() * 50.0);
        adc_rst_n = 1;
        #(random_fraction() * 30.0);
        core_rst_n = 1;
        #(random_fraction() * 30.0);
        cfg_rst_n = 1;
        relaxed_timing = 1;
        read_register(ID_ADDRESS, id);
        relaxed_timing = 0;
        taps = int'(id[7:0]);
        if (id[31:8] !== 24'h4B5201 || taps < 2 || taps > 5) begin
            fail($sformatf("ID reads 0x%08h", id));
            taps = 3;
        end
        wait_core_ready(20.0);
    endtask

    // Profile 1 on every lane, the preamble, then enable and wait for lock
    task automatic bring_up(logic [31:0] control, int frame_length, int preamble_length, string where,
                            output real enable_time, input logic [3:0] lock_mask = 4'hF);
        channel.frame_length = frame_length;
        channel.preamble_length = preamble_length;
        wait_apply_done(100.0);
        load_profile(1);
        load_preamble(preamble_length);
        apply_settings(control, 32'h1111, {7'h0, 9'(preamble_length), 16'(frame_length)});
        enable_time = $realtime;
        wait_lock(lock_mask, enable_time, where);
    endtask

    task automatic report_lanes(logic [3:0] mask, string where);
        for (int lane = 0; lane < 4; lane++)
            if (mask[lane])
                remember($sformatf("%s: lane %0d checked %0d symbols, %0d errors, lock drops %0d",
                                   where, lane, checked[lane], lane_errors[lane], lock_drops[lane]));
    endtask

    // The specification promises no symbol error after lock at 0 ppm. Elsewhere it promises lock,
    // so the bench allows rare decision errors there and fails on any lost symbol.
    task automatic judge_symbol_errors();
        real allowed;
        for (int lane = 0; lane < 4; lane++) begin
            allowed = (ppm == 0.0) ? 0.0 : 1.0e-3 * real'(checked[lane]);
            if (real'(lane_errors[lane]) > allowed)
                fail($sformatf("lane %0d: %0d symbol errors in %0d checked symbols at %0.0f ppm, %0.0f allowed",
                               lane, lane_errors[lane], checked[lane], ppm, allowed));
        end
    endtask

    task automatic finish_run();
        judge_symbol_errors();
        $display("---- summary of run %s (seed %0d, core period %0.3f ns, FFE_DIRECT_TAPS %0d)", test, seed, core_period, taps);
        foreach (summary[index])
            $display("  %s", summary[index]);
        $display("  %0d bridge accesses, longest %0d cycles; %0d vectors; %0d errors", bridge_accesses, longest_bridge, vectors, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Runs

    task automatic measure_rate(int words, real offset, string where);
        longint start_vectors;
        longint start_cycles;
        longint count;
        real    expected;
        real    rate;
        @(posedge adc_clk);
        start_vectors = vectors;
        start_cycles = core_cycles;
        repeat (words) @(posedge adc_clk);
        count = vectors - start_vectors;
        rate = real'(count) / (real'(words) * adc_period / 1000.0);
        expected = real'(words) * (1.0 + offset * 1.0e-6);
        if (real'(count) < expected - 3.0 || real'(count) > expected + 3.0)
            fail($sformatf("%s: %0d vectors over %0d ADC words, expected %0.1f", where, count, words, expected));
        remember($sformatf("%s: %0d vectors over %0d ADC words, %0.3f MBd, dec_valid on %0.2f%% of core cycles",
                           where, count, words, rate, 100.0 * real'(count) / real'(core_cycles - start_cycles)));
        if (where == "workload")
            $display("FIGURE symbol_rate_mbaud %0.3f", rate);
    endtask

    task automatic check_clean_status(logic [3:0] lock_mask, logic [31:0] sticky_mask, string where);
        logic [31:0] value;
        read_register(STICKY_ADDRESS, value);
        if ((value & sticky_mask) != 0)
            fail($sformatf("%s: STICKY reads 0x%03h", where, value));
        read_register(STATUS_ADDRESS, value);
        if ((value[3:0] & lock_mask) != lock_mask || value[4] !== 1'b1 || value[5] !== 1'b1
            || value[15:8] != 0 || value[20:17] != 0 || value[31:21] != 0)
            fail($sformatf("%s: STATUS reads 0x%08h", where, value));
        if (value[3:0] != dec_lock)
            fail($sformatf("%s: STATUS lock bits %b, dec_lock %b", where, value[3:0], dec_lock));
    endtask

    task automatic read_frequencies(output int value [4]);
        logic [31:0] word;
        for (int lane = 0; lane < 4; lane++) begin
            read_register(FREQUENCY_ADDRESS + 12'(lane), word);
            if (word[31:24] !== 8'h0 && word[31:24] !== 8'hFF)
                fail($sformatf("FREQUENCY %0d reads 0x%08h, bits [31:24] not a sign extension or 0", lane, word));
            value[lane] = int'({{8{word[23]}}, word[23:0]});
        end
    endtask

    // Tap range and frequency spread while tracking
    task automatic watch_loops(logic [3:0] mask, int rounds, string where);
        int frequency [4];
        int lowest [4];
        int highest [4];
        logic [31:0] word;
        int value;
        for (int lane = 0; lane < 4; lane++) begin
            lowest[lane] = 32'h7FFF_FFFF;
            highest[lane] = -32'h7FFF_FFFF;
        end
        for (int round = 0; round < rounds; round++) begin
            read_frequencies(frequency);
            for (int lane = 0; lane < 4; lane++) begin
                if (frequency[lane] < lowest[lane])
                    lowest[lane] = frequency[lane];
                if (frequency[lane] > highest[lane])
                    highest[lane] = frequency[lane];
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (!mask[lane])
                    continue;
                for (int word_index = 0; word_index < taps + 10; word_index++) begin
                    read_register(coefficient_address(lane, 240 + word_index), word);
                    value = coefficient(word);
                    if (word_index == 0 && word !== profile_word(0, active_profile))
                        fail($sformatf("%s: main cursor of lane %0d reads 0x%08h", where, lane, word));
                    if (value >= 500 || value <= -500)
                        fail($sformatf("%s: lane %0d live word %0d at %0d, at its range limit", where, lane, word_index, value));
                    if (word[31:24] !== 8'h0)
                        fail($sformatf("%s: lane %0d live word %0d reads 0x%08h", where, lane, word_index, word));
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (!mask[lane])
                continue;
            remember($sformatf("%s: FREQUENCY %0d from %0d to %0d", where, lane, lowest[lane], highest[lane]));
            // The integrator's unit is the design's own, so only its sign and relative spread are judged
            if ((ppm >= 500.0 && lowest[lane] <= 0) || (ppm <= -500.0 && highest[lane] >= 0))
                fail($sformatf("%s: FREQUENCY %0d from %0d to %0d while tracking %0.0f ppm", where, lane, lowest[lane], highest[lane], ppm));
            if ((ppm >= 500.0 || ppm <= -500.0) && 2 * (highest[lane] - lowest[lane]) > (ppm > 0.0 ? lowest[lane] : -highest[lane]))
                fail($sformatf("%s: FREQUENCY %0d spreads from %0d to %0d", where, lane, lowest[lane], highest[lane]));
        end
    endtask

    task automatic run_workload();
        real enable_time;
        longint drops [4];
        set_channel(0.0, 0.0);
        power_on();
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, "workload", enable_time);
        drops = lock_drops;
        wait_frame_sync(60.0, "workload");
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, "workload");
        measure_rate(10000, 0.0, "workload");
        check_aligned(4'hF, "workload end");
        check_clean_status(4'hF, 32'h1FF, "workload");
        if (lock_drops != drops)
            fail("workload: a lane lost lock");
        report_lanes(4'hF, "workload");
    endtask

    task automatic run_offset();
        real enable_time;
        longint drops [4];
        set_channel(ppm, 0.0);
        power_on();
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, $sformatf("offset %0.0f ppm", ppm), enable_time);
        drops = lock_drops;
        wait_frame_sync(60.0, "offset");
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        measure_rate(3000, ppm, $sformatf("offset %0.0f ppm", ppm));
        watch_loops(4'hF, 3, $sformatf("offset %0.0f ppm", ppm));
        check_aligned(4'hF, "offset");
        check_clean_status(4'hF, 32'h1FF, "offset");
        if (lock_drops != drops)
            fail("offset: a lane lost lock while tracking");
        report_lanes(4'hF, $sformatf("offset %0.0f ppm", ppm));
    endtask

    // Review finding R1: a 0.15 pre-cursor must leave the loop a lock point
    task automatic run_precursor();
        real enable_time;
        longint drops [4];
        set_channel(ppm, 0.15);
        power_on();
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, "pre-cursor 0.15", enable_time);
        drops = lock_drops;
        wait_frame_sync(60.0, "pre-cursor");
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        watch_loops(4'hF, 2, "pre-cursor 0.15");
        measure_rate(3000, ppm, "pre-cursor 0.15");
        watch_loops(4'hF, 1, "pre-cursor 0.15 later");
        if (lock_drops != drops)
            fail("pre-cursor: a lane lost lock");
        check_clean_status(4'hF, 32'h1FF, "pre-cursor");
        report_lanes(4'hF, "pre-cursor 0.15");
    endtask

    // Review finding R11: a dark lane must not hold up the others
    task automatic run_dark();
        real enable_time;
        longint drops [4];
        logic [31:0] value;
        real start;
        int frequency [4];
        set_channel(ppm, 0.0);
        channel.dark[3] = 1;
        power_on();
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, "dark lane 3", enable_time, 4'h7);
        drops = lock_drops;
        wait_frame_sync(60.0, "dark lane 3");
        arm(4'h7);
        wait_armed(4'h7, 20.0);
        check_aligned(4'h7, "dark lane 3");
        measure_rate(6000, ppm, "dark lane 3");
        check_aligned(4'h7, "dark lane 3 end");
        remember($sformatf("dark lane 3: dec_lock[3] %b, lock drops %0d", dec_lock[3], lock_drops[3]));
        if (lock_drops[0] != drops[0] || lock_drops[1] != drops[1] || lock_drops[2] != drops[2])
            fail("dark lane 3: lanes 0 to 2 lost lock");
        read_register(STICKY_ADDRESS, value);
        if ((value & 32'h07F) != 0)
            fail($sformatf("dark lane 3: STICKY reads 0x%03h", value));
        report_lanes(4'h7, "dark lane 3");
    endtask

    // A forced queue overflow sets its sticky bit and clears that lane's lock, and no other lane's
    task automatic run_overflow();
        real enable_time;
        longint drops [4];
        logic [31:0] value;
        real start;
        int frequency [4];
        set_channel(ppm, 0.0);
        power_on();
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, "overflow", enable_time);
        wait_frame_sync(60.0, "overflow");
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        wait_vectors(2000);
        check_aligned(4'hF, "overflow");
        check_clean_status(4'hF, 32'h1FF, "overflow");

        // Lane 2 drifts to 400 ppm faster than the others, so its queue overflows while it is locked.
        // The crosstalk is faded out first, because a drifting lane's crosstalk no longer lines up
        // with the vectors and would take the lock by errors before the queue fills.
        disarm(4'hF);
        for (int step = 1; step <= 25; step++) begin
            channel.coupling = 1.0 - 0.04 * step;
            #(2000.0);
        end
        wait_vectors(2000);
        arm(4'hB);
        wait_armed(4'hB, 20.0);
        drops = lock_drops;
        for (int step = 1; step <= 20; step++) begin
            channel.offset_ppm[2] = ppm + 20.0 * step;
            #(1000.0);
        end
        start = $realtime;
        do begin
            repeat (50) @(negedge cfg_clk);
            read_register(STICKY_ADDRESS, value);
        end while (!value[6] && $realtime - start < 300000.0);
        read_frequencies(frequency);
        remember($sformatf("lane 2 at %0.0f ppm, the others at %0.0f: FREQUENCY %0d %0d %0d %0d, dec_lock %b",
                           channel.offset_ppm[2], ppm, frequency[0], frequency[1], frequency[2], frequency[3], dec_lock));
        if (!value[6])
            fail($sformatf("queue overflow of lane 2 not seen in STICKY (0x%03h)", value));
        if (value[3:0] != 0 || value[5:4] != 0 || value[7])
            fail($sformatf("forced overflow of lane 2: STICKY reads 0x%03h", value));
        remember($sformatf("forced queue overflow of lane 2: STICKY 0x%03h %0.0f us after the drift", value, ($realtime - start) / 1000.0));
        if (lock_drops[2] == drops[2])
            fail("queue overflow of lane 2 did not clear its lock");
        read_register(STATUS_ADDRESS, value);
        if (!value[14])
            fail($sformatf("STATUS 0x%08h after the queue overflow of lane 2", value));
        if (lock_drops[0] != drops[0] || lock_drops[1] != drops[1] || lock_drops[3] != drops[3])
            fail("another lane lost lock during the overflow of lane 2");
        wait_vectors(500);
        remember($sformatf("forced queue overflow of lane 2: lane 2 lock drops %0d", lock_drops[2] - drops[2]));
        check_aligned(4'hB, "overflow of lane 2");
        report_lanes(4'hB, "other lanes through the overflow of lane 2");
    endtask

    // Review finding R3: lane 1 two symbols late, deskewed after the slicer
    task automatic run_skew();
        real enable_time;
        logic [31:0] value;
        longint untrained;
        longint trained;
        real base;
        set_channel(0.0, 0.0);
        base = random_fraction() * 0.8;
        for (int lane = 0; lane < 4; lane++)
            channel.phase[lane] = base + 0.05 * lane;
        channel.skew[1] = 2;
        power_on();
        bring_up(ENABLE | ADAPT, 512, 64, "skew", enable_time);
        wait_frame_sync(60.0, "skew");
        read_register(DESKEW_ADDRESS, value);
        if (value[12] !== 1'b1 || value[2:0] != 3'd2 || value[5:3] != 3'd0 || value[8:6] != 3'd2 || value[11:9] != 3'd2)
            fail($sformatf("DESKEW reads 0x%04h, expected delays 2, 0, 2, 2 with frame sync", value));
        remember($sformatf("skew: DESKEW 0x%04h", value));
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, "skew");
        wait_vectors(3000);
        untrained = total_lane_errors(4'hF);
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT | TRAIN);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        wait_vectors(1500);
        trained = total_lane_errors(4'hF);
        wait_vectors(3000);
        trained = total_lane_errors(4'hF) - trained;
        if (trained > untrained)
            fail($sformatf("skew: %0d symbol errors with training, %0d before it", trained, untrained));
        check_aligned(4'hF, "skew after training");
        read_register(coefficient_address(0, 240 + taps), value);
        remember($sformatf("skew: cross tap from lane 1 into lane 0 at %0d", coefficient(value)));
        if (coefficient(value) > -12 || coefficient(value) < -45)
            fail($sformatf("skew: cross tap from lane 1 into lane 0 at %0d, expected near -26", coefficient(value)));
        read_register(coefficient_address(1, 240 + taps), value);
        remember($sformatf("skew: cross tap from lane 0 into lane 1 at %0d", coefficient(value)));
        if (coefficient(value) > -12 || coefficient(value) < -45)
            fail($sformatf("skew: cross tap from lane 0 into lane 1 at %0d, expected near -26", coefficient(value)));
        check_clean_status(4'hF, 32'h1FF, "skew");
        report_lanes(4'hF, "skew");
    endtask

    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] first;
        logic [31:0] rdata;
        bit error;
        bit acked;
        bit refused_checked;
        int cycles;
        set_channel(0.0, 0.0);

        // scan_clk runs at its own period here, with test_mode 0 it must change nothing
        fork
            forever begin
                #20.0;
                scan_clk = ~scan_clk;
            end
        join_none
        power_on();

        // Reset values
        expect_register(ID_ADDRESS, 32'h4B52_0100 | 32'(taps));
        expect_register(CONTROL_ADDRESS, 32'h0);
        expect_register(PROFILE_ADDRESS, 32'h0);
        expect_register(FRAME_ADDRESS, FRAME_DEFAULT);
        expect_register(LOOP_ADDRESS, LOOP_DEFAULT);
        expect_register(LMS_ADDRESS, LMS_DEFAULT);
        expect_register(LOCK_ADDRESS, LOCK_DEFAULT);
        expect_register(STATUS_ADDRESS, 32'h20, 32'hFFFF_FFBF);
        expect_register(STICKY_ADDRESS, 32'h0);
        expect_register(DESKEW_ADDRESS, 32'h0);
        expect_register(CAPTURE_STATUS_ADDRESS, 32'h0);
        for (int lane = 0; lane < 4; lane++)
            expect_register(FREQUENCY_ADDRESS + 12'(lane), 32'h0);
        wait_apply_done(100.0);
        expect_register(APPLY_ADDRESS, 32'h0);

        // Unmapped addresses and read-only registers
        for (int index = 0; index < 11; index++) begin
            logic [11:0] address;
            case (index)
                0: address = 12'h007;
                1: address = 12'h00F;
                2: address = 12'h012;
                3: address = 12'h0FF;
                4: address = 12'h103;
                5: address = 12'h108;
                6: address = 12'h1FF;
                7: address = 12'h200;
                8: address = 12'h3FF;
                9: address = 12'h900;
                default: address = 12'hBFF;
            endcase
            raw_access(0, address, 32'h0, rdata, error, acked);
            if (acked && !error)
                fail($sformatf("read of unused 0x%03h not refused", address));
            raw_access(1, address, 32'h5A5A_5A5A, rdata, error, acked);
            if (acked && !error)
                fail($sformatf("write to unused 0x%03h not refused", address));
        end
        write_register(ID_ADDRESS, 32'h0, 1);
        write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 1);
        write_register(DESKEW_ADDRESS, 32'hFFFF_FFFF, 1);
        write_register(CAPTURE_STATUS_ADDRESS, 32'hFFFF_FFFF, 1);
        write_register(FREQUENCY_ADDRESS + 12'd2, 32'hFFFF_FFFF, 1);
        expect_register(ID_ADDRESS, 32'h4B52_0100 | 32'(taps));
        expect_register(FREQUENCY_ADDRESS + 12'd2, 32'h0);

        // Shadow registers keep their fields only
        write_register(CONTROL_ADDRESS, 32'hFFFF_FFE0);
        expect_register(CONTROL_ADDRESS, 32'h0);
        write_register(CONTROL_ADDRESS, 32'hFFFF_FFFF);
        expect_register(CONTROL_ADDRESS, 32'h1F);
        write_register(PROFILE_ADDRESS, 32'hFFFF_FFFF);
        expect_register(PROFILE_ADDRESS, 32'h0000_FFFF);
        write_register(FRAME_ADDRESS, 32'hFFFF_FFFF);
        expect_register(FRAME_ADDRESS, 32'h01FF_FFFF);
        write_register(LOOP_ADDRESS, 32'hFFFF_FFFF);
        expect_register(LOOP_ADDRESS, 32'h0000_00FF);
        write_register(LMS_ADDRESS, 32'hFFFF_FFFF);
        expect_register(LMS_ADDRESS, 32'h0000_0FFF);
        write_register(LOCK_ADDRESS, 32'hFFFF_FFFF);
        expect_register(LOCK_ADDRESS, 32'h0000_FFFF);
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(PROFILE_ADDRESS, 32'h0);
        write_register(FRAME_ADDRESS, FRAME_DEFAULT);
        write_register(LOOP_ADDRESS, LOOP_DEFAULT);
        write_register(LMS_ADDRESS, LMS_DEFAULT);
        write_register(LOCK_ADDRESS, LOCK_DEFAULT);

        // A host that keeps cfg_req high starts the next access in the cycle after cfg_ack
        @(negedge cfg_clk);
        cfg_req = 1;
        cfg_write = 0;
        cfg_addr = ID_ADDRESS;
        outstanding = 1;
        cycles = 0;
        do begin
            @(negedge cfg_clk);
            cycles++;
        end while (cfg_ack !== 1'b1 && cycles < 10);
        first = cfg_rdata;
        cfg_addr = LOOP_ADDRESS;
        @(posedge cfg_clk);
        #1;
        outstanding = 1;
        @(negedge cfg_clk);
        cycles = 1;
        if (cfg_ack === 1'b1)
            fail("held cfg_req: cfg_ack in the cycle after cfg_ack");
        do begin
            @(negedge cfg_clk);
            cycles++;
        end while (cfg_ack !== 1'b1 && cycles < 10);
        value = cfg_rdata;
        cfg_req = 0;
        @(posedge cfg_clk);
        if (first !== (32'h4B52_0100 | 32'(taps)) || value !== LOOP_DEFAULT || cycles != 3)
            fail($sformatf("held cfg_req: ID 0x%08h, LOOP 0x%08h, second cfg_ack after %0d cycles, expected 3",
                           first, value, cycles));

        // Memory windows
        for (int lane = 0; lane < 4; lane++) begin
            write_register(coefficient_address(lane, 7 * 15 + lane), 32'hA500_0000 | 32'(lane * 4099));
            write_register(coefficient_address(lane, 239), 32'h5AFF_FFFF - 32'(lane));
        end
        for (int lane = 0; lane < 4; lane++) begin
            expect_register(coefficient_address(lane, 7 * 15 + lane), 32'hA500_0000 | 32'(lane * 4099));
            expect_register(coefficient_address(lane, 239), 32'h5AFF_FFFF - 32'(lane));
        end
        write_register(coefficient_address(2, 250), 32'h0012_3456);
        expect_register(coefficient_address(2, 250), 32'h0012_3456);
        write_register(PREAMBLE_BASE + 12'h0FF, 32'hFFFF_FFFF);
        write_register(PREAMBLE_BASE + 12'h011, 32'h1234_C3A5);
        expect_register(PREAMBLE_BASE + 12'h0FF, 32'h0000_FFFF);
        expect_register(PREAMBLE_BASE + 12'h011, 32'h0000_C3A5);
        write_register(CAPTURE_BASE + 12'h005, 32'h1, 1);
        write_register(CAPTURE_BASE + 12'h3FF, 32'h1, 1);
        read_register(CAPTURE_BASE + 12'h3FE, value);
        read_register(CAPTURE_BASE + 12'h3FF, value);
        if (value[31:16] !== 16'h0)
            fail($sformatf("upper half of a capture entry reads 0x%08h", value));

        // Refusals while an apply is pending
        write_register(FRAME_ADDRESS, FRAME_DEFAULT);
        write_register(CONTROL_ADDRESS, ENABLE);
        refused_checked = 0;
        for (int attempt = 0; attempt < 4 && !refused_checked; attempt++) begin
            write_register(APPLY_ADDRESS, 32'h1, attempt > 0);
            read_register(APPLY_ADDRESS, first);
            raw_access(1, LOOP_ADDRESS, 32'h55, rdata, error, acked);
            raw_access(1, APPLY_ADDRESS, 32'h1, rdata, refused_checked, acked);
            read_register(STATUS_ADDRESS, value);
            read_register(APPLY_ADDRESS, rdata);
            if (first[0] && rdata[0]) begin
                refused_checked = 1;
                if (!error)
                    fail("shadow write accepted while an apply is pending");
                if (!value[6])
                    fail($sformatf("STATUS 0x%08h without apply pending while APPLY reads pending", value));
            end
        end
        if (!refused_checked)
            fail("apply never stayed pending long enough to test refusals");
        expect_register(LOOP_ADDRESS, LOOP_DEFAULT);
        wait_apply_done(100.0);
        expect_register(STATUS_ADDRESS, 32'h0, 32'h40);
        write_register(LOOP_ADDRESS, LOOP_DEFAULT);
        remember("registers: reset values, fields, refusals, windows and held requests checked");

        // FIFO overflow from an ADC clock that the core cannot follow
        adc_period = 5.0;
        repeat (300) @(posedge adc_clk);
        adc_period = 8.0;
        repeat (200) @(posedge adc_clk);
        expect_register(STICKY_ADDRESS, 32'h00F, 32'h1FF);
        expect_register(STATUS_ADDRESS, 32'h0F00, 32'hFF00);
        write_register(STICKY_ADDRESS, 32'h0);
        expect_register(STICKY_ADDRESS, 32'h00F, 32'h1FF);
        write_register(STICKY_ADDRESS, 32'h1);
        expect_register(STICKY_ADDRESS, 32'h00E, 32'h1FF);
        write_register(STICKY_ADDRESS, 32'hFFFF_FFFE);
        expect_register(STICKY_ADDRESS, 32'h000, 32'h1FF);
        repeat (10) @(negedge cfg_clk);
        expect_register(STATUS_ADDRESS, 32'h0000, 32'hFF00);

        // A bit that is set again while it is cleared stays set
        fork
            begin
                adc_period = 5.0;
                repeat (400) @(posedge adc_clk);
                adc_period = 8.0;
            end
            begin
                repeat (100) @(posedge adc_clk);
                write_register(STICKY_ADDRESS, 32'hF);
                expect_register(STICKY_ADDRESS, 32'h00F, 32'h00F);
            end
        join
        write_register(STICKY_ADDRESS, 32'hF);
        expect_register(STICKY_ADDRESS, 32'h000, 32'h1FF);
        remember("registers: FIFO overflow bits set by a fast ADC clock and cleared by W1C");
    endtask

    // Host access to live words, capture ring and profiles while adapting
    task automatic run_host();
        real enable_time;
        logic [31:0] value;
        logic [31:0] previous [4][16];
        logic [31:0] entry_low;
        logic [31:0] entry_high;
        int plausible;
        int level_error;
        int sample;
        int error_value;
        int reference;
        int levels [4][3];
        int largest_step;
        longint read_vectors;
        set_channel(0.0, 0.0);
        power_on();
        channel.frame_length = 1024;
        channel.preamble_length = 64;
        wait_apply_done(100.0);
        load_profile(3);
        load_profile(5);
        load_preamble(64);
        apply_settings(ENABLE | ADAPT, 32'h3333, {7'h0, 9'd64, 16'd1024});
        enable_time = $realtime;
        wait_lock(4'hF, enable_time, "host, profile 3");

        // Review finding R2: every live word read while the engine writes them back
        read_register(LMS_ADDRESS, value);
        largest_step = value[3:0];
        if (value[7:4] > largest_step)
            largest_step = value[7:4];
        if (value[11:8] > largest_step)
            largest_step = value[11:8];
        for (int round = 0; round < 2; round++) begin
            for (int lane = 0; lane < 4; lane++) begin
                for (int word = round * 8; word < round * 8 + 8; word++) begin
                    read_register(coefficient_address(lane, 240 + word), previous[lane][word]);
                    read_vectors = vectors;
                    read_register(coefficient_address(lane, 240 + word), value);
                    if (word == 0 && value !== profile_word(0, 3))
                        fail($sformatf("live main cursor of lane %0d reads 0x%08h while adapting", lane, value));
                    if (word < taps + 10 && value[31:24] !== 8'h0)
                        fail($sformatf("live word %0d of lane %0d reads 0x%08h", word, lane, value));
                    if (word < taps + 10) begin
                        longint change;
                        longint limit;
                        change = longint'($signed(value[23:0])) - longint'($signed(previous[lane][word][23:0]));
                        limit = (vectors - read_vectors + 64) << largest_step;
                        if (change > limit || change < -limit)
                            fail($sformatf("live word %0d of lane %0d moved from 0x%06h to 0x%06h in %0d vectors",
                                           word, lane, previous[lane][word][23:0], value[23:0], vectors - read_vectors));
                    end
                    previous[lane][word] = value;
                end
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            levels[lane][0] = coefficient(previous[lane][taps + 7]);
            levels[lane][1] = coefficient(previous[lane][taps + 8]);
            levels[lane][2] = coefficient(previous[lane][taps + 9]);
            if (levels[lane][1] < 70 || levels[lane][1] > 120 || levels[lane][2] < 230 || levels[lane][2] > 340)
                fail($sformatf("lane %0d levels adapted to %0d and %0d", lane, levels[lane][1], levels[lane][2]));
        end
        write_register(coefficient_address(1, 240), 32'h0041_0000, 1);
        write_register(coefficient_address(3, 240 + taps + 2), 32'h0, 1);
        expect_register(coefficient_address(1, 240), profile_word(0, 3));
        remember("host: every live word read twice on every lane while adapting, live writes refused");

        // Capture ring, once
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT | CAPTURE | CAPTURE_ONCE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        wait_vectors(700);
        read_register(CAPTURE_STATUS_ADDRESS, value);
        if (!value[10])
            fail($sformatf("CAPTURE_STATUS 0x%03h after 700 vectors with capture_once", value));
        remember($sformatf("host: CAPTURE_STATUS 0x%03h after capture_once", value));
        plausible = 0;
        for (int entry = 0; entry < 512; entry += 16) begin
            read_register(CAPTURE_BASE + 12'(2 * entry), entry_low);
            read_register(CAPTURE_BASE + 12'(2 * entry + 1), entry_high);
            if (entry_high[31:16] !== 16'h0)
                fail($sformatf("capture entry %0d upper half reads 0x%08h", entry, entry_high));
            for (int lane = 0; lane < 4; lane++) begin
                sample = int'($signed(entry_low[8*lane +: 8]));
                error_value = int'($signed(entry_high[4*lane +: 4]));
                if (sample * 4 < levels[lane][0])
                    reference = (sample * 4 < levels[lane][0] - (levels[lane][1] + levels[lane][2]) / 2)
                                ? levels[lane][0] - levels[lane][2] : levels[lane][0] - levels[lane][1];
                else
                    reference = (sample * 4 >= levels[lane][0] + (levels[lane][1] + levels[lane][2]) / 2)
                                ? levels[lane][0] + levels[lane][2] : levels[lane][0] + levels[lane][1];
                level_error = sample * 4 - reference;
                if ((sample > 8 || sample < -8) && error_value - level_error / 8 <= 2 && error_value - level_error / 8 >= -2
                    && level_error < 48 && level_error > -48)
                    plausible++;
            end
        end
        if (plausible < 120)
            fail($sformatf("only %0d of 128 captured samples lie near a level with a matching error", plausible));
        remember($sformatf("host: %0d of 128 captured samples near a level with a matching error", plausible));

        // Capture ring, running
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT | CAPTURE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        read_register(CAPTURE_STATUS_ADDRESS, value);
        wait_vectors(600);
        read_register(CAPTURE_STATUS_ADDRESS, entry_low);
        if (!entry_low[9] || entry_low[10])
            fail($sformatf("CAPTURE_STATUS 0x%03h after 600 vectors of running capture", entry_low));
        if (value[8:0] == entry_low[8:0])
            fail("capture ring does not advance");
        write_register(CAPTURE_BASE + 12'h010, 32'h0, 1);

        // Review finding R5: switching away from an adapted profile leaves it as loaded
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT);
        write_register(PROFILE_ADDRESS, 32'h5555);
        begin
            longint drops [4];
            drops = lock_drops;
            write_register(APPLY_ADDRESS, 32'h1);
            enable_time = $realtime;
            wait_apply_done(30.0);
            repeat (4) @(negedge cfg_clk);
            for (int lane = 0; lane < 4; lane++)
                if (lock_drops[lane] == drops[lane])
                    fail($sformatf("lane %0d kept dec_lock through its profile copy", lane));
        end
        for (int lane = 0; lane < 4; lane++) begin
            expect_register(coefficient_address(lane, 240), profile_word(0, 5));
            for (int word = 0; word < taps + 10; word++)
                expect_register(coefficient_address(lane, 3 * 15 + word), profile_word(word, 3));
        end
        wait_lock(4'hF, enable_time, "host, profile 5");
        remember("host: profile 3 reads back as loaded after adapting on it and switching to profile 5");
    endtask

    task automatic pulse_reset(int which, real length);
        case (which)
            0: core_rst_n = 0;
            1: cfg_rst_n = 0;
            2: adc_rst_n = 0;
            default: begin
                core_rst_n = 0;
                cfg_rst_n = 0;
                adc_rst_n = 0;
            end
        endcase
        #(length);
        case (which)
            0: core_rst_n = 1;
            1: cfg_rst_n = 1;
            2: adc_rst_n = 1;
            default: begin
                core_rst_n = 1;
                cfg_rst_n = 1;
                adc_rst_n = 1;
            end
        endcase
    endtask

    // Access raised in the first cfg_clk cycle after a reset pin rises
    task automatic first_access(bit write, logic [11:0] address, logic [31:0] data,
                                output logic [31:0] rdata, output bit error, output bit acked);
        @(negedge cfg_clk);
        relaxed_timing = 1;
        raw_access(write, address, data, rdata, error, acked, 1);
        relaxed_timing = 0;
        if (!acked)
            fail($sformatf("no answer to the access in the first cycle after a reset (0x%03h)", address));
    endtask

    task automatic expect_defaults(string where);
        expect_register(CONTROL_ADDRESS, 32'h0);
        expect_register(PROFILE_ADDRESS, 32'h0);
        expect_register(FRAME_ADDRESS, FRAME_DEFAULT);
        expect_register(LOOP_ADDRESS, LOOP_DEFAULT);
        expect_register(LMS_ADDRESS, LMS_DEFAULT);
        expect_register(LOCK_ADDRESS, LOCK_DEFAULT);
        expect_register(APPLY_ADDRESS, 32'h0);
        remember($sformatf("%s: shadow registers read their reset values", where));
    endtask

    task automatic relock(real start, logic [31:0] frame, string where);
        wait_lock(4'hF, start, where);
        wait_frame_sync(40.0, where);

        // Sync may hold through two missed preambles before it is found again
        wait_vectors(5 * frame[15:0]);
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, where);
        wait_vectors(1000);
        check_aligned(4'hF, where);
    endtask

    task automatic run_resets();
        localparam logic [31:0] FRAME_SET = {7'h0, 9'd64, 16'd256};
        localparam logic [31:0] RUNNING = ENABLE | ADAPT | TRAIN;
        real enable_time;
        real release_time;
        logic [31:0] value;
        logic [31:0] rdata;
        bit error;
        bit acked;
        longint drops [4];
        longint errors_before;
        set_channel(0.0, 0.0);
        power_on();
        bring_up(RUNNING, 256, 64, "resets, first lock", enable_time);
        relock(enable_time, FRAME_SET, "resets, first lock");

        // cfg reset alone, with every shadow register written and a bridge read in flight
        write_register(CONTROL_ADDRESS, 32'h1E);
        write_register(PROFILE_ADDRESS, 32'hA5C3);
        write_register(FRAME_ADDRESS, 32'h0123_0456);
        write_register(LOOP_ADDRESS, 32'h39);
        write_register(LMS_ADDRESS, 32'h456);
        write_register(LOCK_ADDRESS, 32'h1234);
        drops = lock_drops;
        errors_before = total_lane_errors(4'hF);
        fork
            raw_access(0, FREQUENCY_ADDRESS, 32'h0, rdata, error, acked);
            begin
                repeat (3) @(negedge cfg_clk);
                #(random_fraction() * 40.0);
                pulse_reset(1, RESET_LENGTH);
            end
        join
        first_access(0, CONTROL_ADDRESS, 32'h0, rdata, error, acked);
        if (error || rdata !== 32'h0)
            fail($sformatf("first access after cfg reset: cfg_err %0d, CONTROL 0x%08h", error, rdata));
        expect_defaults("cfg reset alone");
        wait_vectors(2000);
        if (lock_drops != drops || total_lane_errors(4'hF) != errors_before)
            fail("the core did not keep running through a cfg reset alone");
        check_aligned(4'hF, "cfg reset alone");
        remember("cfg reset alone: decisions continued without loss or error");

        // adc reset alone
        disarm(4'hF);
        #(random_fraction() * 8.0);
        pulse_reset(2, RESET_LENGTH);
        release_time = $realtime;
        first_access(0, STATUS_ADDRESS, 32'h0, rdata, error, acked);
        if (error || rdata[5] !== 1'b1)
            fail($sformatf("first access after adc reset: cfg_err %0d, STATUS 0x%08h", error, rdata));
        relock(release_time, FRAME_SET, "after adc reset");
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);

        // core reset alone, with bridge accesses during it
        write_register(FRAME_ADDRESS, FRAME_SET);
        write_register(PROFILE_ADDRESS, 32'h1111);
        write_register(CONTROL_ADDRESS, RUNNING);
        write_register(coefficient_address(1, 200), 32'h0BAD_F00D);
        disarm(4'hF);
        fork
            begin
                #(random_fraction() * core_period);
                pulse_reset(0, RESET_LENGTH);
            end
            begin
                #(150.0);
                raw_access(0, FREQUENCY_ADDRESS, 32'h0, rdata, error, acked);
                if (!acked || !error)
                    fail("bridge read during core reset not refused");
                raw_access(1, coefficient_address(1, 200), 32'h1234_5678, rdata, error, acked);
                if (!acked || !error)
                    fail("bridge write during core reset not refused");
            end
        join
        release_time = $realtime;
        first_access(0, FREQUENCY_ADDRESS, 32'h0, rdata, error, acked);
        if (!error)
            fail("bridge access in the first cycle after core reset not refused");
        expect_register(CONTROL_ADDRESS, RUNNING);
        wait_core_ready(5.0);
        expect_register(coefficient_address(1, 200), 32'h0BAD_F00D);
        expect_register(CAPTURE_STATUS_ADDRESS, 32'h0);
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
        relock(release_time, FRAME_SET, "after core reset, with the automatic apply");
        expect_register(APPLY_ADDRESS, 32'h0);

        // All three together, with a bridge write in flight
        disarm(4'hF);
        fork
            raw_access(1, coefficient_address(2, 201), 32'h7777_7777, rdata, error, acked);
            begin
                repeat (4) @(negedge cfg_clk);
                #(random_fraction() * 40.0);
                pulse_reset(3, RESET_LENGTH);
            end
        join
        release_time = $realtime;
        first_access(0, ID_ADDRESS, 32'h0, rdata, error, acked);
        if (error || rdata !== (32'h4B52_0100 | 32'(taps)))
            fail($sformatf("first access after all resets: cfg_err %0d, ID 0x%08h", error, rdata));
        if (dec_valid !== 1'b0 || dec_lock !== 4'h0)
            fail("decision outputs active right after all resets");
        expect_defaults("all resets together");
        wait_core_ready(5.0);
        wait_apply_done(100.0);
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
        apply_settings(RUNNING, 32'h1111, FRAME_SET);
        enable_time = $realtime;
        relock(enable_time, FRAME_SET, "after all resets");
        report_lanes(4'hF, "resets, last stretch");
    endtask

    // Review finding R12: a reset of minimum length at every core-cycle offset of a transfer
    task automatic run_sweep(int kind);
        localparam logic [31:0] FRAME_SET = {7'h0, 9'd32, 16'd64};
        string name;
        logic [31:0] stored [4];
        logic [31:0] rdata;
        logic [31:0] value;
        logic [31:0] data;
        logic [31:0] tag;
        logic [11:0] address;
        bit error;
        bit acked;
        bit write;
        int lane;
        int points;
        int span;
        int completed;
        int refused;
        int dropped;
        int old_sets;
        int new_sets;
        bit advancing;
        bit all_old;
        bit all_new;
        real offset;
        int apply_points;
        name = kind == 0 ? "core reset" : "cfg reset";
        if (!$value$plusargs("apply_points=%d", apply_points))
            apply_points = 48;
        set_channel(0.0, 0.0);
        channel.frame_length = 64;
        channel.preamble_length = 32;
        power_on();
        wait_apply_done(100.0);
        load_profile(1);
        load_profile(2);
        load_preamble(32);
        for (int index = 0; index < 4; index++) begin
            stored[index] = random_word();
            write_register(coefficient_address(index, 239), stored[index]);
        end
        apply_settings(ENABLE | ADAPT, 32'h1111, FRAME_SET);
        wait_apply_done(20.0);
        read_register(FREQUENCY_ADDRESS, value);
        span = last_cycles + 3;
        points = int'(real'(span) * cfg_period / core_period) + 1;

        // Memory-window writes and reads
        completed = 0;
        refused = 0;
        dropped = 0;
        for (int point = 0; point < points; point++) begin
            write = point % 2 == 0;
            lane = point % 4;
            address = coefficient_address(lane, 239);
            data = random_word();
            offset = real'(point) * core_period + 0.37;
            fork
                raw_access(write, address, data, rdata, error, acked);
                begin
                    @(posedge cfg_req);
                    #(offset);
                    pulse_reset(kind, RESET_LENGTH);
                end
            join
            if (acked && !error) begin
                completed++;
                if (write)
                    stored[lane] = data;
                else if (rdata !== stored[lane])
                    fail($sformatf("%s at %0.1f ns into a read: data 0x%08h, stored 0x%08h", name, offset, rdata, stored[lane]));
            end else if (acked) begin
                refused++;
            end else begin
                dropped++;
                if (kind == 0)
                    fail($sformatf("%s at %0.1f ns into a %s: no cfg_ack", name, offset, write ? "write" : "read"));
            end
            if (kind == 0)
                wait_core_ready(10.0);
            else
                repeat (3) @(negedge cfg_clk);
            read_register(address, value);
            if (!acked && write && value === data)
                stored[lane] = data;
            if (value !== stored[lane])
                fail($sformatf("%s at %0.1f ns into a %s (cfg_ack %0d, cfg_err %0d): word reads 0x%08h, expected 0x%08h",
                               name, offset, write ? "write" : "read", acked, error, value, stored[lane]));
        end
        remember($sformatf("%s swept over %0d core-cycle offsets of a %0d-cycle transfer: %0d completed, %0d refused, %0d without cfg_ack",
                           name, points, span - 3, completed, refused, dropped));

        // Apply of a new set near frame boundaries: the core takes the old or the new set whole
        old_sets = 0;
        new_sets = 0;
        for (int point = 0; point < apply_points; point++) begin
            offset = real'(point) * 2.5 * core_period + 0.61;
            write_register(PROFILE_ADDRESS, 32'h2222);
            write_register(CONTROL_ADDRESS, ENABLE | ADAPT | CAPTURE);
            fork
                raw_access(1, APPLY_ADDRESS, 32'h1, rdata, error, acked);
                begin
                    @(posedge cfg_req);
                    #(offset);
                    pulse_reset(kind, RESET_LENGTH);
                end
            join
            if (kind == 0)
                wait_core_ready(10.0);
            wait_apply_done(20.0);
            wait_vectors(200);
            all_old = 1;
            all_new = 1;
            for (int index = 0; index < 4; index++) begin
                read_register(coefficient_address(index, 240), tag);
                if (tag !== profile_word(0, 1))
                    all_old = 0;
                if (tag !== profile_word(0, 2))
                    all_new = 0;
            end
            read_register(CAPTURE_STATUS_ADDRESS, value);
            wait_vectors(40);
            read_register(CAPTURE_STATUS_ADDRESS, rdata);
            advancing = value[8:0] != rdata[8:0];
            if (all_old && !advancing)
                old_sets++;
            else if (all_new && advancing)
                new_sets++;
            else
                fail($sformatf("%s %0.1f ns after an apply: live profiles old %0d new %0d, capture advancing %0d",
                               name, offset, all_old, all_new, advancing));
            if (kind == 0 && !(all_new && advancing))
                fail($sformatf("%s %0.1f ns after an apply: the automatic apply did not take the shadow set", name, offset));
            write_register(FRAME_ADDRESS, FRAME_SET);
            write_register(PROFILE_ADDRESS, 32'h1111);
            write_register(CONTROL_ADDRESS, ENABLE | ADAPT);
            write_register(APPLY_ADDRESS, 32'h1);
            wait_apply_done(20.0);
        end
        remember($sformatf("%s swept over %0d offsets of an apply: %0d kept the old set, %0d took the new one",
                           name, apply_points, old_sets, new_sets));

        // adc reset at several phases of the FIFO transfer: the FIFOs restart empty and the words flow again
        if (kind == 0) begin
            longint before_reset;
            for (int point = 0; point < 8; point++) begin
                @(posedge adc_clk);
                #(real'(point) * 1.0 + 0.3);
                pulse_reset(2, RESET_LENGTH);
                before_reset = vectors;
                repeat (100) @(posedge core_clk);
                if (vectors - before_reset < 50)
                    fail($sformatf("only %0d vectors in 100 core cycles after an adc reset", vectors - before_reset));
            end
            expect_register(STICKY_ADDRESS, 32'h0, 32'h00F);
            remember("adc reset at eight phases of an ADC cycle: words flow again, no FIFO overflow");
        end
    endtask

    initial begin
        #(0.05);
        note($sformatf("run %s, seed %0d, core period %0.3f ns", test, seed, core_period));
        case (test)
            "workload": run_workload();
            "offset": run_offset();
            "precursor": run_precursor();
            "dark": run_dark();
            "overflow": run_overflow();
            "skew": run_skew();
            "registers": run_registers();
            "host": run_host();
            "resets": run_resets();
            "sweep_core": run_sweep(0);
            "sweep_cfg": run_sweep(1);
            default: fail($sformatf("unknown test %s", test));
        endcase
        finish_run();
    end

endmodule
