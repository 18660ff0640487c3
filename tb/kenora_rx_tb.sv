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
    localparam logic [31:0] LOOP_DEFAULT = 32'h0000_00C4;
    localparam logic [31:0] LMS_DEFAULT = 32'h0000_0CCC;
    localparam logic [31:0] LOCK_DEFAULT = 32'h0040_1038;
    localparam int LOCK_FLOOR = 64;
    localparam logic [31:0] RELOAD = 32'h0001_0000;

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
    localparam int COPY_TRIALS = 400;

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

    // core_clk can be held low, which keeps the phase of its later edges
    bit core_stopped = 0;

    initial begin
        #(0.01);
        #(random_fraction() * core_period);
        forever begin
            #(core_period / 2.0);
            if (core_clk || !core_stopped)
                core_clk = ~core_clk;
        end
    end

    // The ADC can be stopped with its clock held low
    bit adc_stopped = 0;

    initial begin
        #(0.01);
        #(random_fraction() * 8.0 + 0.3);
        forever begin
            wait (!adc_stopped);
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
    longint     last_lock_vector;
    real        last_drop_time [4];
    longint     stretch_start [4];
    longint     allowed_errors [4];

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
        last_lock_vector = 0;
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
            stretch_start[lane] = 0;
            allowed_errors[lane] = 0;
        end
    end

    // A domain's outputs are judged only once its reset has acted, three edges of its clock after
    // the pin falls (two through the synchronizer and one into the registers). Before that, a
    // netlist that starts from a random or all-ones state may drive anything.
    bit core_reset_acted = 0;
    bit cfg_reset_acted = 0;

    // Outputs are read at the clock edge, before the edge updates them
    always @(posedge core_clk) begin
        core_cycles++;
        if (!core_rst_n)
            core_low_edges++;
        else
            core_low_edges = 0;
        if (core_low_edges >= 4)
            core_reset_acted = 1;
        if (core_reset_acted)
            judge_decisions();
    end

    task automatic judge_decisions();
        logic [1:0] level;
        longint next;
        int found;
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
            if (previous_lock[lane] === 1'b1 && dec_lock[lane] === 1'b0) begin
                lock_drops[lane]++;
                last_drop_time[lane] = $realtime;
            end
            if (previous_lock[lane] !== 1'b1 && dec_lock[lane] === 1'b1)
                last_lock_vector = vectors;
        end
        previous_lock = dec_lock;
    endtask

    // At 0 ppm one symbol error per lane is allowed in every 30,000 symbols checked after a lock
    function void close_stretch(int lane);
        longint length;
        length = checked[lane] - stretch_start[lane];
        if (length > 0)
            allowed_errors[lane] += (length + 29999) / 30000;
        stretch_start[lane] = checked[lane];
    endfunction

    task automatic arm(logic [3:0] mask);
        for (int lane = 0; lane < 4; lane++) begin
            if (mask[lane]) begin
                close_stretch(lane);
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
                close_stretch(lane);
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
    real cfg_fall_time = -1.0;
    int  spurious_grace;

    initial begin
        outstanding = 0;
        previous_ack = 0;
        cfg_low_edges = 0;
        spurious_grace = 0;
    end

    always @(negedge cfg_rst_n)
        cfg_fall_time = $realtime;

    // Rising cfg_clk edges since cfg_rst_n last rose
    int cfg_edges_since_reset = 1000;

    always @(posedge cfg_rst_n)
        cfg_edges_since_reset = 0;

    always @(posedge cfg_clk)
        if (cfg_rst_n === 1'b1 && cfg_edges_since_reset < 1000)
            cfg_edges_since_reset++;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n)
            cfg_low_edges++;
        else
            cfg_low_edges = 0;
        if (cfg_low_edges >= 4)
            cfg_reset_acted = 1;
        if (cfg_reset_acted)
            judge_answer();
    end

    task automatic judge_answer();
        if (cfg_ack === 1'b1) begin
            if (previous_ack)
                fail("cfg_ack high for more than one cycle");
            if (cfg_low_edges >= 4)
                fail("cfg_ack during cfg reset");
            else if (!outstanding && spurious_grace == 0 && cfg_rst_n === 1'b1)
                fail("cfg_ack without a request");
            outstanding = 0;
        end
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1 && cfg_low_edges == 0)
            fail("cfg_ack unknown");
        if (spurious_grace > 0)
            spurious_grace--;
        previous_ack = cfg_ack === 1'b1;
    endtask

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
    int  bridge_accesses;
    int  longest_bridge;

    initial begin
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
    int          host_start_edges;
    int          local_slowest;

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
            host_start_edges = cfg_edges_since_reset;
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
                end else if (!(cfg_fall_time > host_start)) begin
                    // The port leaves reset two edges after cfg_rst_n rises, so a request raised in the
                    // first cycle after the rise is answered two to four cycles later
                    local_slowest = host_start_edges <= 1 ? 4 : (host_start_edges == 2 ? 3 : 2);
                    if (cycles < 2 || cycles > local_slowest)
                        fail($sformatf("cfg_ack for 0x%03h after %0d cycles, %0d edges after cfg_rst_n rose, expected 2 to %0d",
                                       host_address, cycles, host_start_edges, local_slowest));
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

    // The automatic apply after power-up copies profile 0 before the host has loaded it, so the
    // set-up writes PROFILE with reload set, which copies every lane's profile at the apply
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
        write_register(PROFILE_ADDRESS, profile | RELOAD);
        write_register(CONTROL_ADDRESS, control);
        write_register(APPLY_ADDRESS, 32'h1);
    endtask

    // Later applies copy a profile only where the selection changes
    task automatic clear_reload(logic [31:0] profile);
        wait_apply_done(100.0);
        write_register(PROFILE_ADDRESS, profile);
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
        read_register(ID_ADDRESS, id);
        taps = int'(id[7:0]);
        if (id[31:8] !== 24'h4B5201 || taps < 2 || taps > 5) begin
            fail($sformatf("ID reads 0x%08h", id));
            taps = 3;
        end
        wait_core_ready(20.0);
    endtask

    // One profile on every lane, the preamble, then enable and wait for lock
    task automatic bring_up(logic [31:0] control, int frame_length, int preamble_length, string where,
                            output real enable_time, input logic [3:0] lock_mask = 4'hF, input int profile = 1);
        channel.frame_length = frame_length;
        channel.preamble_length = preamble_length;
        active_profile = profile;
        wait_apply_done(100.0);
        load_profile(profile);
        load_preamble(preamble_length);
        apply_settings(control, 32'h1111 * profile, {7'h0, 9'(preamble_length), 16'(frame_length)});
        enable_time = $realtime;
        clear_reload(32'h1111 * profile);
        wait_lock(lock_mask, enable_time, where);
    endtask

    // A lane that locks after frame sync joins at the next frame in which its preamble is found.
    // If it misses that preamble, frame sync falls and is found again at a later preamble with
    // every locked lane, so the lanes are deskewed only once sync has held across the first
    // preamble after the last lock.
    task automatic wait_joined(int frame_length, int preamble_length);
        longint target;
        logic [31:0] status;
        for (int round = 0; round < 4; round++) begin
            target = last_lock_vector + frame_length + preamble_length + 64;
            if (vectors < target)
                wait_vectors(target - vectors);
            read_register(STATUS_ADDRESS, status);
            if (!status[4])
                wait_frame_sync(20.0 + 0.016 * real'(frame_length), "rejoin");
            else if (vectors >= last_lock_vector + frame_length + preamble_length + 64)
                break;
        end
    endtask

    task automatic report_lanes(logic [3:0] mask, string where);
        for (int lane = 0; lane < 4; lane++)
            if (mask[lane])
                remember($sformatf("%s: lane %0d checked %0d symbols, %0d errors, lock drops %0d",
                                   where, lane, checked[lane], lane_errors[lane], lock_drops[lane]));
    endtask

    // The specification allows one symbol error per lane in 30,000 symbols after lock at 0 ppm.
    // Elsewhere it promises lock, so the bench allows rare decision errors there. A lost or
    // gained symbol fails everywhere, through the alignment check.
    task automatic judge_symbol_errors();
        real allowed;
        for (int lane = 0; lane < 4; lane++) begin
            close_stretch(lane);
            allowed = (ppm == 0.0) ? real'(allowed_errors[lane]) : 1.0e-3 * real'(checked[lane]);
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

                    // Bound of the pre-cursor case on the adapted FFE and DFE words
                    if (channel.precursor != 0.0 && word_index >= 1 && word_index <= taps + 6 && (value > 127 || value < -128))
                        fail($sformatf("%s: lane %0d live word %0d at %0d, outside -128 to +127", where, lane, word_index, value));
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
        int workload_profile;
        longint drops [4];
        set_channel(0.0, 0.0);
        power_on();
        if (!$value$plusargs("profile=%d", workload_profile))
            workload_profile = 0;
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, "workload", enable_time, 4'hF, workload_profile);
        drops = lock_drops;
        wait_frame_sync(60.0, "workload");
        wait_joined(1024, 64);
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

    // With CONTROL.train the slicer error in the preamble uses the preamble symbol as reference,
    // which is the decision wherever the decision is right. A capture that starts at a frame
    // boundary covers the preamble, where the reference moves from the training registers to the
    // preamble memory at vector 32. Every entry's error must match its slicer input and the level
    // that the input decides, within the truncation of the captured input.
    function automatic int expected_capture_error(int slicer_input, int offset, int inner, int outer);
        int half;
        int reference;
        int error_value;
        half = (inner + outer) / 2;
        if (slicer_input < offset - half)
            reference = offset - outer;
        else if (slicer_input < offset)
            reference = offset - inner;
        else if (slicer_input < offset + half)
            reference = offset + inner;
        else
            reference = offset + outer;
        error_value = (slicer_input - reference) >>> 3;
        if (error_value > 7)
            error_value = 7;
        if (error_value < -8)
            error_value = -8;
        return error_value;
    endfunction

    task automatic check_training_capture(logic [31:0] control, string where);
        int levels [4][3];
        logic [31:0] value;
        logic [31:0] entry_low;
        logic [31:0] entry_high;
        int sample;
        int captured;
        int mismatches;
        bit matched;
        for (int lane = 0; lane < 4; lane++)
            for (int index = 0; index < 3; index++) begin
                read_register(coefficient_address(lane, 240 + taps + 7 + index), value);
                levels[lane][index] = coefficient(value);
            end

        // Three frames, each captured from the boundary at which its apply takes effect
        mismatches = 0;
        for (int frame = 0; frame < 3; frame++) begin
            write_register(CONTROL_ADDRESS, control | CAPTURE | CAPTURE_ONCE);
            write_register(APPLY_ADDRESS, 32'h1);
            wait_apply_done(30.0);
            wait_vectors(600);
            for (int entry = 16; entry < 48; entry++) begin
                read_register(CAPTURE_BASE + 12'(2 * entry), entry_low);
                read_register(CAPTURE_BASE + 12'(2 * entry + 1), entry_high);
                for (int lane = 0; lane < 4; lane++) begin
                    sample = int'($signed(entry_low[8*lane +: 8]));
                    captured = int'($signed(entry_high[4*lane +: 4]));
                    matched = 0;
                    for (int quarter = -2; quarter <= 5; quarter++) begin
                        int expected;
                        expected = expected_capture_error(4 * sample + quarter, levels[lane][0], levels[lane][1], levels[lane][2]);
                        if (captured - expected <= 1 && captured - expected >= -1)
                            matched = 1;
                    end
                    if (!matched) begin
                        mismatches++;
                        if (mismatches <= 4)
                            note($sformatf("%s: capture entry %0d lane %0d: slicer input %0d, error %0d", where, entry, lane, sample, captured));
                    end
                end
            end
        end
        remember($sformatf("%s: %0d of 384 captured errors around preamble vector 32 do not match their slicer input", where, mismatches));
        if (mismatches > 1)
            fail($sformatf("%s: %0d of 384 captured errors around preamble vector 32 do not match their slicer input and decision",
                           where, mismatches));
        write_register(CONTROL_ADDRESS, control);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
    endtask

    task automatic run_offset();
        real enable_time;
        longint drops [4];
        int late_lane;
        set_channel(ppm, 0.0);

        // The two runs hold different lanes late, so that every lane is locked in one of them
        late_lane = ppm > 0.0 ? 1 : 2;
        place_late_lane(late_lane);
        power_on();
        bring_up(ENABLE | ADAPT | TRAIN, 1024, 64, $sformatf("offset %0.0f ppm", ppm), enable_time);
        drops = lock_drops;
        wait_frame_sync(60.0, "offset");
        wait_joined(1024, 64);
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        measure_rate(3000, ppm, $sformatf("offset %0.0f ppm", ppm));
        watch_loops(4'hF, 3, $sformatf("offset %0.0f ppm", ppm));
        check_aligned(4'hF, "offset");
        check_clean_status(4'hF, 32'h1FF, "offset");
        if (lock_drops != drops)
            fail("offset: a lane lost lock while tracking");
        report_lanes(4'hF, $sformatf("offset %0.0f ppm", ppm));
        check_training_capture(ENABLE | ADAPT | TRAIN, "offset training");
        check_unlocked_lane(late_lane, $sformatf("offset %0.0f ppm", ppm));
    endtask

    // Every lane samples within 0.3 symbol of the others, so each symbol has exactly one nearest
    // symbol in every other lane, and the late lane samples 0.15 symbol after the latest of the
    // others. A phase that passes 1.0 is taken one symbol back, which moves that lane's symbols
    // across a vector boundary.
    task automatic place_late_lane(int lane);
        real base;
        real latest;
        base = random_fraction();
        latest = base;
        for (int other = 0; other < 4; other++) begin
            if (other == lane)
                continue;
            channel.phase[other] = base + 0.15 * random_fraction();
            if (channel.phase[other] > latest)
                latest = channel.phase[other];
        end
        channel.phase[lane] = latest + 0.15;
        for (int other = 0; other < 4; other++)
            if (channel.phase[other] >= 1.0)
                channel.phase[other] -= 1.0;
        remember($sformatf("offset %0.0f ppm: sampling phases %0.3f %0.3f %0.3f %0.3f symbol, lane %0d late", ppm,
                           channel.phase[0], channel.phase[1], channel.phase[2], channel.phase[3], lane));
    endtask

    // The late lane is held unlocked while the others are locked. At 1,000 ppm each lane's instants
    // cross an ADC word boundary once in 1,000 symbols, and in the 150 symbols or so between the
    // others' crossing and the late lane's own, it delivers the symbol of a vector a cycle after
    // them. The release must wait for it then, so the lane keeps joining the vectors of its own
    // sampling time and its decisions keep matching its symbols. The window of 1.2 crossing
    // periods holds one crossing of every lane.
    //
    // Lanes that lock within the first vectors after the first lock keep the grouping of arrival
    // order, which may be a symbol off. So every lane but an anchor is first held unlocked and
    // placed against the anchor, and the others then lock again in their places. A lane is held
    // unlocked by setting its inner level word to LOCK.floor with adaptation off, and its outer
    // level word is raised by as much, which keeps its thresholds and so its decisions. A frame of
    // 65,535 vectors keeps preamble misses and a new sync search out of the window, and without
    // CONTROL.train the slicer errors use the decisions.
    task automatic check_unlocked_lane(int lane, string where);
        localparam logic [31:0] LONG_FRAME = {7'h0, 9'd64, 16'd65535};
        logic [31:0] inner [4];
        logic [31:0] outer [4];
        logic [3:0] others;
        int anchor;
        longint drops [4];
        longint errors;
        longint start;
        longint window;
        if (ppm < 500.0 && ppm > -500.0) begin
            fail($sformatf("%s: the late lane needs an offset of at least 500 ppm to cross the word boundaries", where));
            return;
        end
        window = longint'(1.2e6 / (ppm > 0.0 ? ppm : -ppm));
        anchor = lane == 0 ? 1 : 0;
        others = 4'hF & ~(4'h1 << anchor);
        write_register(FRAME_ADDRESS, LONG_FRAME);
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        if (dec_lock !== 4'hF || !armed[anchor])
            fail($sformatf("%s: dec_lock %b before the lanes are held unlocked, lane %0d checked %0d", where, dec_lock, anchor, armed[anchor]));

        // Every lane but the anchor placed by its instant
        disarm(others);
        for (int other = 0; other < 4; other++) begin
            if (!others[other])
                continue;
            read_register(coefficient_address(other, 240 + taps + 8), inner[other]);
            read_register(coefficient_address(other, 240 + taps + 9), outer[other]);
            write_register(coefficient_address(other, 240 + taps + 9),
                           32'(coefficient(outer[other]) + coefficient(inner[other]) - LOCK_FLOOR) << 14);
            write_register(coefficient_address(other, 240 + taps + 8), 32'(LOCK_FLOOR) << 14);
        end
        repeat (5) @(posedge core_clk);
        if (dec_lock !== (4'h1 << anchor))
            fail($sformatf("%s: dec_lock %b with the inner level of lanes %b at LOCK.floor", where, dec_lock, others));
        wait_vectors(32);

        // The others lock again in their places
        for (int other = 0; other < 4; other++)
            if (others[other] && other != lane) begin
                write_register(coefficient_address(other, 240 + taps + 8), inner[other]);
                write_register(coefficient_address(other, 240 + taps + 9), outer[other]);
            end
        start = vectors;
        while (dec_lock !== (4'hF & ~(4'h1 << lane)) && vectors - start < 2000)
            @(posedge core_clk);
        if (dec_lock !== (4'hF & ~(4'h1 << lane)))
            fail($sformatf("%s: dec_lock %b 2000 vectors after the level words of lanes %b were restored", where, dec_lock,
                           others & ~(4'h1 << lane)));
        arm(others);
        wait_armed(others, 20.0);

        // The late lane alone unlocked
        drops = lock_drops;
        errors = lane_errors[lane];
        wait_vectors(window);
        for (int other = 0; other < 4; other++)
            if (other != lane && (lock_drops[other] != drops[other] || dec_lock[other] !== 1'b1))
                fail($sformatf("%s: lane %0d lost lock while lane %0d was held unlocked", where, other, lane));
        if (dec_lock[lane] !== 1'b0)
            fail($sformatf("%s: lane %0d locked with its inner level at LOCK.floor", where, lane));
        remember($sformatf("%s: lane %0d held unlocked for %0d vectors, %0d symbol errors", where, lane, window, lane_errors[lane] - errors));

        // A lane that was placed again keeps cross taps adapted for its old place, so single errors
        // are left to the alignment check, which fails on a lane that leaves its vectors
        disarm(4'h1 << lane);
        lane_errors[lane] = errors;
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
        wait_joined(1024, 64);
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, "pre-cursor 0.15");
        watch_loops(4'hF, 2, "pre-cursor 0.15");
        measure_rate(3000, ppm, "pre-cursor 0.15");
        watch_loops(4'hF, 1, "pre-cursor 0.15 later");
        if (lock_drops != drops)
            fail("pre-cursor: a lane lost lock");
        check_clean_status(4'hF, 32'h1FF, "pre-cursor");
        report_lanes(4'hF, "pre-cursor 0.15");
        check_integrator_rails("pre-cursor 0.15");
        check_lock_after_loop_setting(2000.0, "pre-cursor 0.15, LOOP restored");
    endtask

    // With LOOP.integral at 0 every step of the frequency integrator is e times 2^16, and the loop
    // swings it from rail to rail. FREQUENCY must stay within -2^18 and 2^18 - 1. Once the
    // integrator has stood at 2^18 - 1, such steps keep its low 16 bits at ones, and only the
    // saturation at -2^18 can clear them. A value that wrapped past -2^18 would keep them.
    task automatic check_integrator_rails(string where);
        localparam int FREQUENCY_HIGH = 262143;
        localparam int FREQUENCY_LOW = -262144;
        logic [31:0] word;
        bit high [4];
        bit cleared [4];
        int done;
        int rounds;
        int value;
        disarm(4'hF);
        write_register(LOOP_ADDRESS, 32'h04);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        for (int lane = 0; lane < 4; lane++) begin
            high[lane] = 0;
            cleared[lane] = 0;
        end
        done = 0;
        for (rounds = 0; rounds < 48 && done < 4; rounds++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (cleared[lane])
                    continue;
                read_register(FREQUENCY_ADDRESS + 12'(lane), word);
                value = int'($signed(word[23:0]));
                if (word[31:24] !== 8'h0)
                    fail($sformatf("%s: FREQUENCY %0d reads 0x%08h, bits 31 to 24 set", where, lane, word));
                if (value > FREQUENCY_HIGH || value < FREQUENCY_LOW)
                    fail($sformatf("%s: FREQUENCY %0d reads %0d, beyond %0d to %0d", where, lane, value,
                                   FREQUENCY_LOW, FREQUENCY_HIGH));
                if (high[lane] && word[15:0] !== 16'hFFFF && word[15:0] !== 16'h0000)
                    fail($sformatf("%s: FREQUENCY %0d reads 0x%06h after a step of e times 2^16 from a rail", where, lane, word[23:0]));
                if (high[lane] && value == FREQUENCY_LOW) begin
                    cleared[lane] = 1;
                    done++;
                end
                if (value == FREQUENCY_HIGH)
                    high[lane] = 1;
            end
        end
        for (int lane = 0; lane < 4; lane++)
            if (!cleared[lane])
                fail($sformatf("%s: FREQUENCY %0d %s in %0d rounds of reads with LOOP.integral 0", where, lane,
                               high[lane] ? "never reached -2^18 after 2^18 - 1" : "never read 2^18 - 1", rounds));
        remember($sformatf("%s: every frequency integrator reached -2^18 after 2^18 - 1 within %0d rounds of reads", where, rounds));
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
        wait_joined(1024, 64);
        arm(4'h7);
        wait_armed(4'h7, 20.0);
        check_aligned(4'h7, "dark lane 3");

        // The inner level of a dark lane shrinks toward its noise and crosstalk, and a lane whose
        // inner level is not above LOCK.floor is never locked
        begin
            longint dark_locked;
            bit measuring;
            bit dark_low_seen;
            logic [31:0] outer_word;
            dark_locked = 0;
            measuring = 1;
            fork
                begin
                    measure_rate(6000, ppm, "dark lane 3");
                    measuring = 0;
                end
                while (measuring) begin
                    @(posedge core_clk);
                    if (dec_lock[3] !== 1'b0)
                        dark_locked++;
                    if (dec_lock[3] !== 1'b1)
                        dark_low_seen = 1;
                end
                begin
                    for (int round = 0; round < 16 && measuring; round++) begin
                        repeat (50) @(negedge cfg_clk);

                        // The level may cross the floor during the read, so only a lock that held
                        // from the request to the answer is judged
                        dark_low_seen = 0;
                        read_register(coefficient_address(3, 240 + taps + 9), outer_word);
                        read_register(coefficient_address(3, 240 + taps + 8), value);
                        if ((coefficient(value) <= LOCK_FLOOR || 4 * coefficient(value) < coefficient(outer_word)) && !dark_low_seen)
                            fail($sformatf("dark lane 3 locked throughout reads of its levels at %0d and %0d",
                                           coefficient(value), coefficient(outer_word)));
                        if (round == 0)
                            remember($sformatf("dark lane 3: inner level at %0d", coefficient(value)));
                    end
                end
            join
            remember($sformatf("dark lane 3: dec_lock high on %0d core cycles while the others ran", dark_locked));
        end
        check_aligned(4'h7, "dark lane 3 end");
        remember($sformatf("dark lane 3: dec_lock[3] %b, lock drops %0d", dec_lock[3], lock_drops[3]));
        begin
            string words;
            words = "";
            for (int word = 0; word < taps + 10; word++) begin
                read_register(coefficient_address(3, 240 + word), value);
                words = {words, $sformatf(" %0d", coefficient(value))};
            end
            remember($sformatf("dark lane 3: live words%s", words));
        end
        if (lock_drops[0] != drops[0] || lock_drops[1] != drops[1] || lock_drops[2] != drops[2])
            fail("dark lane 3: lanes 0 to 2 lost lock");
        read_register(STICKY_ADDRESS, value);
        if ((value & 32'h07F) != 0)
            fail($sformatf("dark lane 3: STICKY reads 0x%03h", value));
        report_lanes(4'h7, "dark lane 3");
        check_dark_receiver(40000.0);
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
        wait_joined(1024, 64);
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
        remember($sformatf("skew: sampling phases %0.3f %0.3f %0.3f %0.3f symbol", channel.phase[0], channel.phase[1],
                           channel.phase[2], channel.phase[3]));
        power_on();
        check_clean_acquisition();
        bring_up(ENABLE | ADAPT, 512, 64, "skew", enable_time);
        wait_frame_sync(60.0, "skew");
        wait_joined(512, 64);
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
        check_missed_preambles();
        check_apply_boundary(512, 64);
        check_search_lock_fall(2);
        check_disable_boundary(163);
    endtask

    // Lane 2 sends an inverted preamble in some frames. Sync holds through one missed preamble, is
    // dropped after two, and a search in which locked lane 2 does not match sets the range error.
    // Sync is read every 20 cfg_clk cycles, well inside a frame of 512 vectors.
    task automatic corrupt_preambles(int frames, int frame_length, output bit sync_dropped);
        longint first;
        longint last;
        logic [31:0] status;
        first = (channel.generated[2] / frame_length + 2) * frame_length;
        last = first + frames * frame_length;
        channel.corrupt_from[2] = first;
        channel.corrupt_to[2] = last;
        sync_dropped = 0;
        while (channel.generated[2] < last + 2 * frame_length) begin
            repeat (20) @(negedge cfg_clk);
            read_register(STATUS_ADDRESS, status);
            if (!status[4])
                sync_dropped = 1;
        end
    endtask

    task automatic check_missed_preambles();
        logic [31:0] value;
        logic [31:0] status;
        bit dropped;
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        disarm(4'hF);

        corrupt_preambles(1, 512, dropped);
        if (dropped)
            fail("frame sync dropped after one missed preamble of lane 2");
        read_register(STICKY_ADDRESS, value);
        if (value[8])
            fail($sformatf("STICKY 0x%03h after one missed preamble of lane 2", value));

        corrupt_preambles(2, 512, dropped);
        if (!dropped)
            fail("frame sync kept through two missed preambles of lane 2");
        wait_frame_sync(60.0, "two missed preambles");
        write_register(STICKY_ADDRESS, 32'h100);

        corrupt_preambles(3, 512, dropped);
        if (!dropped)
            fail("frame sync kept through three missed preambles of lane 2");
        read_register(STICKY_ADDRESS, value);
        read_register(STATUS_ADDRESS, status);
        if (!value[8])
            fail($sformatf("STICKY 0x%03h after lane 2 missed its preamble in a search", value));
        if (status[16] !== value[8])
            fail($sformatf("STATUS 0x%08h with STICKY 0x%03h", status, value));
        write_register(STICKY_ADDRESS, 32'h100);
        wait_frame_sync(60.0, "missed preambles");
        wait_joined(512, 64);
        read_register(DESKEW_ADDRESS, value);
        if (value[12:0] !== 13'h1482)
            fail($sformatf("DESKEW reads 0x%04h after the search, expected delays 2, 0, 2, 2 with frame sync", value));
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, "after the missed preambles");
        remember("skew: sync held through one missed preamble, dropped after two, range error in the search, found again");

        // A new preamble written between two preambles is used from the next frame on
        disarm(4'hF);
        while (channel.generated[0] % 512 < 128 || channel.generated[0] % 512 > 256)
            @(posedge core_clk);
        load_preamble(64);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        wait_frame_sync(60.0, "new preamble");
        begin
            longint final_symbol;
            bit dropped;
            dropped = 0;
            final_symbol = channel.generated[0] + 4 * 512;
            while (channel.generated[0] < final_symbol) begin
                repeat (20) @(negedge cfg_clk);
                read_register(STATUS_ADDRESS, status);
                if (!status[4])
                    dropped = 1;
            end
            if (dropped)
                fail("frame sync dropped again after a new preamble and an apply");
        end
        wait_joined(512, 64);
        read_register(DESKEW_ADDRESS, value);
        if (value[12:0] !== 13'h1482)
            fail($sformatf("DESKEW reads 0x%04h with the new preamble, expected delays 2, 0, 2, 2 with frame sync", value));
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, "with the new preamble");
        remember("skew: a new preamble found after its apply");
    endtask

    // With test_mode = 1 every functional clock is replaced by scan_clk. core_clk and adc_clk are
    // held low here, so the bridge and the memories can answer only on scan_clk.
    task automatic check_test_mode();
        test_mode = 1;
        core_stopped = 1;
        adc_stopped = 1;
        power_on();
        expect_register(STATUS_ADDRESS, 32'h20, 32'hFFFF_FFBF);
        expect_register(DESKEW_ADDRESS, 32'h0);
        write_register(PREAMBLE_BASE + 12'h02A, 32'h0000_9C63);
        write_register(coefficient_address(2, 77), 32'h00AB_CDEF);
        write_register(STICKY_ADDRESS, 32'h1FF);
        expect_register(PREAMBLE_BASE + 12'h02A, 32'h0000_9C63);
        expect_register(coefficient_address(2, 77), 32'h00AB_CDEF);
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
        if (dec_valid !== 1'b0 || dec_lock !== 4'h0)
            fail($sformatf("test mode: dec_valid %b dec_lock %b with the receiver disabled", dec_valid, dec_lock));

        // Back to functional mode inside a reset of every domain
        core_rst_n = 0;
        adc_rst_n = 0;
        cfg_rst_n = 0;
        #(4.0 * cfg_period);
        test_mode = 0;
        core_stopped = 0;
        adc_stopped = 0;
        remember("registers: register port, bridge, core registers and memories answered in test mode on scan_clk alone");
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
        check_test_mode();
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
        for (int index = 0; index < 17; index++) begin
            logic [11:0] address;
            case (index)
                11: address = 12'h10C;
                12: address = 12'h10F;
                13: address = 12'h114;
                14: address = 12'h124;
                15: address = 12'h144;
                16: address = 12'h184;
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
        expect_register(PROFILE_ADDRESS, 32'h0001_FFFF);
        write_register(FRAME_ADDRESS, 32'hFFFF_FFFF);
        expect_register(FRAME_ADDRESS, 32'h01FF_FFFF);
        write_register(LOOP_ADDRESS, 32'hFFFF_FFFF);
        expect_register(LOOP_ADDRESS, 32'h0000_00FF);
        write_register(LMS_ADDRESS, 32'hFFFF_FFFF);
        expect_register(LMS_ADDRESS, 32'h0000_0FFF);
        write_register(LOCK_ADDRESS, 32'hFFFF_FFFF);
        expect_register(LOCK_ADDRESS, 32'h00FF_FFFF);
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

        // Bridge accesses back to back with cfg_req held: a write, a read of the same word, a read of
        // another memory and a refused write. The next request is set up in the cycle of cfg_ack.
        begin
            logic [11:0] held_address [4];
            bit          held_write [4];
            logic [31:0] held_data [4];
            logic [31:0] expected [4];
            bit          expected_error [4];
            held_address[0] = coefficient_address(1, 239);
            held_address[1] = coefficient_address(1, 239);
            held_address[2] = PREAMBLE_BASE + 12'h011;
            held_address[3] = CAPTURE_BASE + 12'h004;
            held_write[0] = 1;
            held_write[1] = 0;
            held_write[2] = 0;
            held_write[3] = 1;
            held_data[0] = 32'h3C3C_5A5A;
            held_data[1] = 32'h0;
            held_data[2] = 32'h0;
            held_data[3] = 32'h1;
            expected[0] = 32'h0;
            expected[1] = 32'h3C3C_5A5A;
            expected[2] = 32'h0000_C3A5;
            expected[3] = 32'h0;
            expected_error[0] = 0;
            expected_error[1] = 0;
            expected_error[2] = 0;
            expected_error[3] = 1;
            write_register(PREAMBLE_BASE + 12'h011, 32'h0000_C3A5);
            @(negedge cfg_clk);
            cfg_req = 1;
            cfg_write = held_write[0];
            cfg_addr = held_address[0];
            cfg_wdata = held_data[0];
            outstanding = 1;
            for (int index = 0; index < 4; index++) begin
                cycles = 0;
                do begin
                    @(negedge cfg_clk);
                    cycles++;
                end while (cfg_ack !== 1'b1 && cycles < 30);
                if (cfg_ack !== 1'b1 || cycles > 24 || cfg_err !== expected_error[index] || cfg_rdata !== expected[index])
                    fail($sformatf("held cfg_req, access %0d to 0x%03h: cfg_ack %b after %0d cycles, cfg_err %b, cfg_rdata 0x%08h, expected 0x%08h",
                                   index, held_address[index], cfg_ack, cycles, cfg_err, cfg_rdata, expected[index]));
                if (index < 3) begin
                    cfg_write = held_write[index + 1];
                    cfg_addr = held_address[index + 1];
                    cfg_wdata = held_data[index + 1];
                end else begin
                    cfg_req = 0;
                end
                @(posedge cfg_clk);
                #1;
                if (cfg_req)
                    outstanding = 1;
            end
            cfg_req = 0;
            cfg_write = 0;
        end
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

        // With the receiver disabled there are no frame boundaries, so an apply takes effect as soon
        // as the core sees it. The bound is far below the 33 us of a frame of 4096 vectors.
        write_register(FRAME_ADDRESS, FRAME_DEFAULT);
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        begin
            real start;
            start = $realtime;
            do begin
                read_register(APPLY_ADDRESS, value);
            end while (value[0] && $realtime - start < 4000.0);
            if (value[0])
                fail("apply with CONTROL.enable applied as 0 still pending after 4 us");
            remember($sformatf("registers: apply while disabled done within %0.0f ns", $realtime - start));
        end
        expect_register(STATUS_ADDRESS, 32'h0, 32'h40);

        // Refusals while an apply waits for a frame boundary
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
        check_copy_hold();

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

        // An adc reset after overflows leaves the cleared bits clear, for bursts of several lengths
        for (int burst = 0; burst < 4; burst++) begin
            adc_period = 5.0;
            repeat (40 + 7 * burst) @(posedge adc_clk);
            adc_period = 8.0;
            repeat (100) @(posedge adc_clk);
            expect_register(STICKY_ADDRESS, 32'h00F, 32'h00F);
            write_register(STICKY_ADDRESS, 32'hF);
            expect_register(STICKY_ADDRESS, 32'h000, 32'h1FF);
            #(random_fraction() * 8.0);
            pulse_reset(2, RESET_LENGTH);
            repeat (200) @(posedge adc_clk);
            expect_register(STICKY_ADDRESS, 32'h000, 32'h1FF);
        end
        remember("registers: FIFO overflow bits set by a fast ADC clock, cleared by W1C and clear after adc resets");
        check_constant_input();
    endtask

    // Live writes that meet a profile copy. Every apply copies profile 0 (PROFILE.reload) at the
    // next boundary of a short frame, and a live write follows it. A write whose answer is slower
    // than any live write outside a copy was held by the copy, so the host's word must land last.
    // Any other write reads back whole, as written or as copied. The words rotate, so some writes
    // meet the last write-back of a copy too.
    function automatic logic [31:0] copy_word(int lane, int word);
        return 32'h0000_0100 | 32'(lane << 4) | 32'(word);
    endfunction

    task automatic check_copy_hold();
        logic [31:0] data;
        logic [31:0] rdata;
        bit error;
        bit acked;
        int word;
        int lane;
        int quickest;
        int slowest;
        int position;
        longint target;
        int held;

        // Profile 0 with every coefficient at 0 and a tag in the low bits
        for (int index = 0; index < 60; index++)
            write_register(coefficient_address(index / 15, index % 15), copy_word(index / 15, index % 15));
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(FRAME_ADDRESS, {7'h0, 9'd32, 16'd64});
        write_register(PROFILE_ADDRESS, RELOAD);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(100.0);

        // Live writes outside a copy
        quickest = 1000;
        slowest = 0;
        for (int trial = 0; trial < 32; trial++) begin
            write_register(coefficient_address(trial % 4, 240 + trial % 15), random_word());
            if (last_cycles > slowest)
                slowest = last_cycles;
            if (last_cycles < quickest)
                quickest = last_cycles;
        end

        // The frame counter counts vectors, whose rate depends on timing recovery. Unlocked lanes
        // can give nearly one vector per core cycle, so trials are paced by the vector count and
        // not by time. Each trial starts at one position of the count within a frame of 64, and a
        // trial whose write was not held moves that position on by five vectors (one cfg_clk cycle).
        held = 0;
        position = 0;
        for (int trial = 0; trial < COPY_TRIALS; trial++) begin
            lane = trial % 4;
            word = (trial / 4) % 15;
            data = random_word();
            wait_apply_done(10.0);
            target = vectors + (64 + position - vectors % 64) % 64;
            wait_vectors(target - vectors);
            if (vectors < target)
                break;
            @(negedge cfg_clk);
            write_register(APPLY_ADDRESS, 32'h1);
            raw_access(1, coefficient_address(lane, 240 + word), data, rdata, error, acked);
            if (!acked || error) begin
                fail($sformatf("live write to lane %0d word %0d during a copy: cfg_ack %b, cfg_err %b", lane, word, acked, error));
                continue;
            end
            if (last_cycles > slowest) begin
                held++;
                expect_register(coefficient_address(lane, 240 + word), data);
            end else begin
                position = (position + 5) % 64;
                read_register(coefficient_address(lane, 240 + word), rdata);
                if (rdata !== data && rdata !== copy_word(lane, word))
                    fail($sformatf("live word %0d of lane %0d reads 0x%08h after a write of 0x%08h and a copy of 0x%08h",
                                   word, lane, rdata, data, copy_word(lane, word)));
            end
        end
        if (held < COPY_TRIALS / 2)
            fail($sformatf("only %0d of %0d live writes met a profile copy", held, COPY_TRIALS));

        // Disabled with ADC words flowing, the FIFOs are read and never overflow
        write_register(STICKY_ADDRESS, 32'h1FF);
        write_register(PROFILE_ADDRESS, 32'h0);
        write_register(FRAME_ADDRESS, FRAME_DEFAULT);
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(10.0);
        #5000.0;
        expect_register(STICKY_ADDRESS, 32'h000, 32'h1FF);
        expect_register(STATUS_ADDRESS, 32'h0000, 32'h0F00);
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(10.0);
        remember($sformatf("registers: live writes answered in %0d to %0d cycles outside a copy, %0d of %0d held by a copy and landed last",
                           quickest, slowest, held, COPY_TRIALS));
    endtask

    // Constant ADC input

    // With a constant sample x on every lane, a live area with the main cursor at 1.0 and every
    // other tap at 0 gives a slicer input of exactly 4x quarter LSB, so thresholds and LMS steps
    // can be checked to the bit.
    function automatic logic [31:0] level_word(int level);
        return (32'(level) << 14) & 32'h00FF_FFFF;
    endfunction

    function automatic logic [1:0] level_code(int level);
        case (level)
            -3: return 2'b00;
            -1: return 2'b01;
            1: return 2'b11;
            default: return 2'b10;
        endcase
    endfunction

    task automatic set_constant_words(int earlier, int later);
        for (int lane = 0; lane < 4; lane++)
            channel.constant_word[lane] = {8'(later), 8'(earlier)};
        channel.constant = 1;
    endtask

    task automatic set_constant_sample(int sample);
        set_constant_words(sample, sample);
    endtask

    // Accumulator low bits that no step of 2^2 or more may change
    localparam logic [31:0] LOW_PATTERN = 32'h0000_0003;

    task automatic set_live_area(int offset, int inner, int outer);
        for (int lane = 0; lane < 4; lane++) begin
            for (int word = 0; word < taps + 7; word++)
                write_register(coefficient_address(lane, 240 + word), word == 0 ? level_word(256) : LOW_PATTERN);
            write_register(coefficient_address(lane, 240 + taps + 7), level_word(offset) | LOW_PATTERN);
            write_register(coefficient_address(lane, 240 + taps + 8), level_word(inner) | LOW_PATTERN);
            write_register(coefficient_address(lane, 240 + taps + 9), level_word(outer) | LOW_PATTERN);
        end
    endtask

    task automatic set_levels(int offset, int inner, int outer);
        for (int lane = 0; lane < 4; lane++) begin
            write_register(coefficient_address(lane, 240 + taps + 7), level_word(offset));
            write_register(coefficient_address(lane, 240 + taps + 8), level_word(inner));
            write_register(coefficient_address(lane, 240 + taps + 9), level_word(outer));
        end
    endtask

    // Every lane decides the expected level. A lane without a symbol in a vector shows 00.
    task automatic expect_constant_decisions(int sample, int offset, int inner, int outer, int level);
        set_constant_sample(sample);
        expect_decisions(offset, inner, outer, level, $sformatf("constant slicer input %0d", 4 * sample));
    endtask

    task automatic expect_decisions(int offset, int inner, int outer, int level, string where);
        int matched [4];
        int other [4];
        logic [1:0] seen_code [4];
        int count;
        int cycles;
        set_levels(offset, inner, outer);
        wait_vectors(48);
        for (int lane = 0; lane < 4; lane++) begin
            matched[lane] = 0;
            other[lane] = 0;
        end
        count = 0;
        cycles = 0;
        while (count < 64 && cycles < 1000) begin
            @(posedge core_clk);
            cycles++;
            if (dec_valid === 1'b1) begin
                count++;
                for (int lane = 0; lane < 4; lane++) begin
                    if (dec_data[2*lane +: 2] === level_code(level)) begin
                        matched[lane]++;
                    end else if (dec_data[2*lane +: 2] !== 2'b00) begin
                        other[lane]++;
                        seen_code[lane] = dec_data[2*lane +: 2];
                    end
                end
            end
        end
        for (int lane = 0; lane < 4; lane++)
            if (matched[lane] < 32 || other[lane] != 0)
                fail($sformatf("%s with offset %0d, levels %0d and %0d: lane %0d decided level %0d on %0d of %0d vectors, code %b on %0d",
                               where, offset, inner, outer, lane, level, matched[lane], count, seen_code[lane], other[lane]));
    endtask

    // One read of every live word of every lane, with the window in which each was sampled
    task automatic read_live_area(output logic [31:0] value [4][16], output real start [4][16], output real finish [4][16]);
        for (int lane = 0; lane < 4; lane++) begin
            for (int word = 0; word < taps + 10; word++) begin
                read_register(coefficient_address(lane, 240 + word), value[lane][word]);
                start[lane][word] = host_start;
                finish[lane][word] = $realtime;
            end
        end
    endtask

    // With the same update vector in every round, each stepping word moves by exactly one step of
    // 2^shift per round of 16 slots in the given direction. A word that may hold is one whose
    // update the specification leaves open (the DFE taps from lanes that are not locked).
    task automatic check_live_steps(int direction, logic [31:0] lms, string where);
        logic [31:0] first [4][16];
        logic [31:0] second [4][16];
        real first_start [4][16];
        real first_end [4][16];
        real second_start [4][16];
        real second_end [4][16];
        real round;
        int shift;
        int sign;
        bit may_hold;
        longint change;
        longint step;
        longint steps;
        longint fewest;
        longint most;
        round = 16.0 * core_period;
        read_live_area(first, first_start, first_end);
        read_live_area(second, second_start, second_end);
        for (int lane = 0; lane < 4; lane++) begin
            for (int word = 0; word < taps + 10; word++) begin
                may_hold = 0;
                if (word == 0 || word == taps + 9) begin
                    sign = 0;
                    shift = 0;
                end else if (word < taps + 3) begin
                    sign = -direction;
                    shift = lms[3:0];
                end else if (word < taps + 7) begin
                    sign = direction;
                    shift = lms[7:4];
                    may_hold = word != taps + 3 + lane;
                end else begin
                    sign = direction;
                    shift = lms[11:8];
                end
                change = longint'($signed(second[lane][word][23:0])) - longint'($signed(first[lane][word][23:0]));
                step = longint'(1) << shift;
                fewest = longint'($floor((second_start[lane][word] - first_end[lane][word]) / round)) - 1;
                most = longint'($ceil((second_end[lane][word] - first_start[lane][word]) / round)) + 1;
                if (second[lane][word][31:24] !== 8'h0 || (sign == 0 && second[lane][word] !== first[lane][word])) begin
                    fail($sformatf("%s: lane %0d live word %0d went from 0x%08h to 0x%08h, expected no step",
                                   where, lane, word, first[lane][word], second[lane][word]));
                    continue;
                end
                if (sign == 0)
                    continue;
                steps = change / step * sign;
                if (change % step != 0 || steps < 0 || (steps > 0 || !may_hold) && (steps < fewest || steps > most))
                    fail($sformatf("%s: lane %0d live word %0d went from 0x%06h to 0x%06h, expected %0d to %0d steps of %s%0d",
                                   where, lane, word, first[lane][word][23:0], second[lane][word][23:0], fewest, most,
                                   sign > 0 ? "+" : "-", step));
            end
        end
    endtask

    task automatic check_constant_input();
        // Receiver off, so the applies below take effect at once, and no lane may lock
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(FRAME_ADDRESS, {7'h0, 9'd32, 16'd256});
        write_register(LOCK_ADDRESS, 32'h00FF_1038);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(100.0);
        set_constant_sample(24);
        set_live_area(96, 96, 288);
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);

        // A slicer input equal to a threshold takes the upper level, and (A1 + A3) / 2 rounds down
        expect_constant_decisions(24, 96, 96, 288, 1);
        expect_constant_decisions(24, 97, 96, 288, -1);
        expect_constant_decisions(24, 95, 96, 288, 1);
        expect_constant_decisions(24, 0, 96, 97, 3);
        expect_constant_decisions(24, 0, 96, 98, 1);
        expect_constant_decisions(24, 192, 96, 96, -1);
        expect_constant_decisions(-24, -96, 96, 288, 1);
        expect_constant_decisions(-24, -95, 96, 288, -1);
        remember("registers: constant slicer inputs on the thresholds decided as specified on every lane");

        // After the receiver is enabled the NCO starts on the earlier sample of a word, and a quiet
        // loop keeps it there: with earlier samples 0 the phase detector sees no error, so every
        // interpolant is exactly 0 however large the later samples are
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);
        set_constant_words(0, 120);
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);
        expect_decisions(0, 96, 288, 1, "interpolants on the earlier samples");
        expect_decisions(1, 96, 288, -1, "interpolants on the earlier samples");
        expect_decisions(-1, 96, 288, 1, "interpolants on the earlier samples");
        remember("registers: interpolants on the sample instants equal the samples on every lane");

        // Slicer input 96 decided +1 against a reference of 32, so the error is positive: FFE taps
        // step down, DFE taps, offset and inner level up, the outer level and main cursor hold
        set_constant_sample(24);
        set_live_area(0, 32, 400);
        write_register(LMS_ADDRESS, 32'h642);
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);
        check_live_steps(1, 32'h642, "steps with a positive error");

        // Reference 160, so the error is negative and every direction turns
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);
        set_live_area(0, 160, 400);
        write_register(LMS_ADDRESS, 32'h375);
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);
        check_live_steps(-1, 32'h375, "steps with a negative error");
        remember("registers: LMS steps of 2^2 to 2^7 exact in both directions on every live word of every lane");

        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(LMS_ADDRESS, LMS_DEFAULT);
        write_register(LOCK_ADDRESS, LOCK_DEFAULT);
        write_register(FRAME_ADDRESS, FRAME_DEFAULT);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(20.0);
        channel.constant = 0;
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
        clear_reload(32'h3333);
        wait_lock(4'hF, enable_time, "host, profile 3");

        // Review finding R2: every live word read while the engine writes them back. Small steps
        // make the bound on each word's change between two reads tight.
        write_register(LMS_ADDRESS, 32'h444);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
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
        write_register(LMS_ADDRESS, LMS_DEFAULT);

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
        read_vectors = vectors;
        if (value[8:0] > 9'd128 || value[10])
            fail($sformatf("CAPTURE_STATUS 0x%03h right after an apply with capture, expected a restart at entry 0", value));
        wait_vectors(600);
        read_register(CAPTURE_STATUS_ADDRESS, entry_low);
        if (!entry_low[9] || entry_low[10])
            fail($sformatf("CAPTURE_STATUS 0x%03h after 600 vectors of running capture", entry_low));

        // One entry per valid vector, within the few cycles that each read takes to sample
        begin
            int advance;
            advance = int'(entry_low[8:0] - value[8:0]) - int'((vectors - read_vectors) % 512);
            if (advance > 256)
                advance -= 512;
            if (advance < -256)
                advance += 512;
            if (advance > 16 || advance < -16)
                fail($sformatf("capture ring moved from entry %0d to %0d in %0d vectors", value[8:0], entry_low[8:0], vectors - read_vectors));
        end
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

        // While reload stays set every apply copies all four profiles, and once cleared none
        begin
            longint drops [4];
            logic [31:0] ones;
            logic [31:0] zeros;
            drops = lock_drops;
            write_register(PROFILE_ADDRESS, RELOAD | 32'h5555);
            write_register(APPLY_ADDRESS, 32'h1);
            burst_status(100, ones, zeros);
            if (ones[20:17] != 4'hF || ones[6] !== 1'b1 || zeros[6] !== 1'b1)
                fail($sformatf("STATUS bits seen set 0x%08h, seen clear 0x%08h, through an apply with PROFILE.reload", ones, zeros));
            wait_apply_done(30.0);
            repeat (4) @(negedge cfg_clk);
            for (int lane = 0; lane < 4; lane++)
                if (lock_drops[lane] == drops[lane])
                    fail($sformatf("lane %0d kept dec_lock through an apply with PROFILE.reload set", lane));
            wait_lock(4'hF, $realtime, "host, reload of profile 5");
            drops = lock_drops;
            write_register(APPLY_ADDRESS, 32'h1);
            wait_apply_done(30.0);
            repeat (4) @(negedge cfg_clk);
            for (int lane = 0; lane < 4; lane++)
                if (lock_drops[lane] == drops[lane])
                    fail($sformatf("lane %0d kept dec_lock through a second apply with PROFILE.reload set", lane));
            expect_register(PROFILE_ADDRESS, RELOAD | 32'h5555);
            clear_reload(32'h5555);
            wait_lock(4'hF, $realtime, "host, after the reloads");
        end
        check_lock_rule();
    endtask

    // STATUS read back to back with cfg_req held, so a bit that is set for a few cycles is seen.
    // Gives the bits seen set and the bits seen clear in any read.
    task automatic burst_status(int reads, output logic [31:0] ones, output logic [31:0] zeros);
        ones = '0;
        zeros = '0;
        @(negedge cfg_clk);
        cfg_req = 1;
        cfg_write = 0;
        cfg_addr = STATUS_ADDRESS;
        outstanding = 1;
        for (int read = 0; read < reads; read++) begin
            int cycles;
            cycles = 0;
            do begin
                @(negedge cfg_clk);
                cycles++;
            end while (cfg_ack !== 1'b1 && cycles < 10);
            if (cfg_ack !== 1'b1) begin
                fail("held STATUS reads: no cfg_ack");
                break;
            end
            ones |= cfg_rdata;
            zeros |= ~cfg_rdata;
            if (read == reads - 1)
                cfg_req = 0;
            @(posedge cfg_clk);
            #1;
            if (cfg_req)
                outstanding = 1;
        end
        cfg_req = 0;
    endtask

    task automatic apply_lock(logic [31:0] setting);
        write_register(LOCK_ADDRESS, setting);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
    endtask

    // Vectors until every lane in the mask shows the wanted lock state, or the limit
    task automatic vectors_to_lock(logic [3:0] mask, bit locked, longint limit, output longint count);
        longint start;
        start = vectors;
        while (((dec_lock & mask) != (locked ? mask : 4'h0)) && vectors - start <= limit)
            @(posedge core_clk);
        count = vectors - start;
    endtask

    // A count between LOCK.count and twice LOCK.count keeps lock but does not gain it. With a limit
    // of 7 about half of the errors count, so lowering LOCK.count until a lane drops lock finds
    // twice the count near that lane's errors per window. Slightly above that count, a lane that
    // dropped must stay unlocked.
    task automatic check_lock_hysteresis();
        longint drops [4];
        logic [3:0] dropped;
        int count;
        bit locked_seen;

        dropped = 4'h0;
        for (count = 104; count >= 4 && dropped == 4'h0; count -= 4) begin
            drops = lock_drops;
            apply_lock({8'h0, 8'd64, 8'(count), 8'd7});
            wait_vectors(2000);
            for (int lane = 0; lane < 4; lane++)
                if (lock_drops[lane] != drops[lane] || dec_lock[lane] !== 1'b1)
                    dropped[lane] = 1'b1;
        end
        count += 4;
        if (dropped == 4'h0) begin
            fail("no lane dropped lock with LOCK.limit 7 and LOCK.count 4");
            return;
        end
        remember($sformatf("lock hysteresis: lanes %b dropped lock at LOCK.limit 7 and LOCK.count %0d", dropped, count));
        if (count < 24) begin
            remember("lock hysteresis: too few errors over the limit, not judged");
        end else begin
            apply_lock({8'h0, 8'd64, 8'(count + 12), 8'd7});
            locked_seen = 0;
            repeat (3000) begin
                @(posedge core_clk);
                if ((dec_lock & dropped) != 4'h0)
                    locked_seen = 1;
            end
            if (locked_seen)
                fail($sformatf("lanes of %b dropped lock at LOCK.count %0d and gained it again at LOCK.count %0d",
                               dropped, count, count + 12));
        end
        apply_lock(LOCK_DEFAULT);
        wait_lock(4'hF, $realtime, "lock hysteresis, after");
    endtask

    // With adaptation off the host sets lane 0's level words. Lock falls at once when the inner
    // level is not above LOCK.floor or is below a quarter of the outer level, and comes back after
    // the levels are restored.
    task automatic set_level_word(int word, int level, string where);
        write_register(coefficient_address(0, 240 + taps + word), 32'(level) << 14);
        repeat (5) @(posedge core_clk);
        if (dec_lock[0] !== 1'b0)
            fail($sformatf("lane 0 kept dec_lock with its %s", where));
    endtask

    task automatic check_level_rule();
        logic [31:0] value;
        int inner;
        int outer;
        wait_lock(4'hF, $realtime, "level rule, before");
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        read_register(coefficient_address(0, 240 + taps + 8), value);
        inner = coefficient(value);
        read_register(coefficient_address(0, 240 + taps + 9), value);
        outer = coefficient(value);
        set_level_word(9, 4 * inner + 8, $sformatf("inner level %0d below a quarter of the outer level %0d", inner, 4 * inner + 8));
        write_register(coefficient_address(0, 240 + taps + 9), 32'(outer) << 14);
        wait_lock(4'h1, $realtime, "level rule, outer level restored");
        set_level_word(8, LOCK_FLOOR, $sformatf("inner level at LOCK.floor %0d", LOCK_FLOOR));
        write_register(coefficient_address(0, 240 + taps + 8), 32'(inner) << 14);
        wait_lock(4'h1, $realtime, "level rule, inner level restored");
        write_register(CONTROL_ADDRESS, ENABLE | ADAPT);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        remember($sformatf("lock rule: lane 0 dropped lock at once with its outer level set to %0d and its inner level set to %0d",
                           4 * inner + 8, LOCK_FLOOR));
    endtask

    // Lock detection over windows of 256 symbols, with the hysteresis and the inner-level rule
    task automatic check_lock_rule();
        longint drops [4];
        longint count;
        logic [31:0] value;
        int inner [4];
        bit  locked_seen;

        // An error limit of 80 lies 6 LSB above the uncancelled crosstalk of the reference channel, so
        // a count of 2 keeps lock. The count changes one apply after the limit, because the window
        // that ends at the apply may count with either.
        apply_lock(32'h0040_1050);
        wait_vectors(600);
        drops = lock_drops;
        apply_lock(32'h0040_0250);
        wait_vectors(1500);
        for (int lane = 0; lane < 4; lane++) begin
            if (lock_drops[lane] != drops[lane]) begin
                logic [31:0] inner_word;
                logic [31:0] outer_word;
                read_register(coefficient_address(lane, 240 + taps + 8), inner_word);
                read_register(coefficient_address(lane, 240 + taps + 9), outer_word);
                read_register(STICKY_ADDRESS, value);
                fail($sformatf("lane %0d lost lock at %0.1f ns with LOCK.limit 80 and LOCK.count 2 (levels now %0d and %0d, STICKY 0x%03h)",
                               lane, last_drop_time[lane], coefficient(inner_word), coefficient(outer_word), value));
            end
        end

        check_lock_hysteresis();

        // Every error over a limit of 0 drops lock at the end of the next full window
        apply_lock(32'h0040_0000);
        vectors_to_lock(4'hF, 0, 700, count);
        if (dec_lock !== 4'h0)
            fail($sformatf("dec_lock %b %0d vectors after LOCK.limit 0 and LOCK.count 0 took effect", dec_lock, count));
        remember($sformatf("lock rule: lock lost %0d vectors after LOCK.limit 0 took effect", count));
        locked_seen = 0;
        repeat (2000) begin
            @(posedge core_clk);
            if (dec_lock !== 4'h0)
                locked_seen = 1;
        end
        if (locked_seen)
            fail("a lane locked again with LOCK.limit 0 and LOCK.count 0");

        // Lock comes after two windows in a row within the count, so not within one window
        apply_lock(LOCK_DEFAULT);
        begin
            longint start;
            longint first;
            start = vectors;
            while (dec_lock === 4'h0 && vectors - start <= 3000)
                @(posedge core_clk);
            first = vectors - start;
            vectors_to_lock(4'hF, 1, 3000, count);
            count += first;

            // The apply's completion is seen a few cycles after the window counter switched
            if (first < 220)
                fail($sformatf("a lane locked %0d vectors after the recommended LOCK took effect, within one window", first));
            if (dec_lock !== 4'hF)
                fail($sformatf("dec_lock %b %0d vectors after the recommended LOCK took effect", dec_lock, count));
            remember($sformatf("lock rule: first lane locked %0d and every lane %0d vectors after the recommended LOCK took effect", first, count));
        end

        // Every window within the count, but no lane may lock while its inner level is not above
        // LOCK.floor. The floor, not the limit, decides: a limit above the inner level still locks.
        for (int lane = 0; lane < 4; lane++) begin
            read_register(coefficient_address(lane, 240 + taps + 8), value);
            inner[lane] = coefficient(value);
        end
        apply_lock(32'h007F_FF38);
        vectors_to_lock(4'hF, 0, 700, count);

        // Lock falls in the cycle after the level rule fails, so before the apply is seen done
        if (count > 0)
            fail($sformatf("lock fell %0d vectors after LOCK.floor 127 was seen applied", count));
        locked_seen = 0;
        repeat (3000) begin
            @(posedge core_clk);
            for (int lane = 0; lane < 4; lane++)
                if (dec_lock[lane] !== 1'b0 && inner[lane] <= 127)
                    locked_seen = 1;
        end
        for (int lane = 0; lane < 4; lane++) begin
            read_register(coefficient_address(lane, 240 + taps + 8), value);
            if (coefficient(value) > 127 || inner[lane] > 127 || inner[lane] <= LOCK_FLOOR)
                fail($sformatf("lane %0d inner level %0d then %0d, expected between 64 and 127 on this channel",
                               lane, inner[lane], coefficient(value)));
        end
        if (dec_lock !== 4'h0 || locked_seen)
            fail($sformatf("dec_lock %b with LOCK.floor 127 above every inner level", dec_lock));
        remember($sformatf("lock rule: inner levels %0d %0d %0d %0d, no lock with LOCK.floor 127", inner[0], inner[1], inner[2], inner[3]));

        apply_lock(32'h0040_FF7F);
        vectors_to_lock(4'hF, 1, 3000, count);
        if (dec_lock !== 4'hF)
            fail($sformatf("dec_lock %b %0d vectors after LOCK.floor 64 with LOCK.limit 127 took effect", dec_lock, count));
        apply_lock(LOCK_DEFAULT);
        check_level_rule();

        apply_lock(LOCK_DEFAULT);
        vectors_to_lock(4'hF, 1, 3000, count);
        if (dec_lock !== 4'hF)
            fail($sformatf("dec_lock %b %0d vectors after LOCK returned to the recommended setting", dec_lock, count));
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
        raw_access(write, address, data, rdata, error, acked, 1);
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
        wait_joined(frame[15:0], frame[24:16]);
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, where);
        wait_vectors(1000);
        check_aligned(4'hF, where);
    endtask

    // The flag reaches the core through two synchronizers, so the first 200 ns are not judged
    task automatic expect_lock_lost(real length, string where);
        real start;
        logic [3:0] held;
        start = $realtime;
        held = 4'h0;
        while ($realtime - start < length) begin
            @(posedge core_clk);
            if ($realtime - start > 200.0 && $realtime - start < length)
                held = held | dec_lock;
        end
        if (held !== 4'h0)
            fail($sformatf("%s: lanes %b kept dec_lock while the core saw the adc reset", where, held));
        else
            remember($sformatf("%s: every lane lost lock during the reset", where));
    endtask

    // With no vector for 64 core cycles an apply must not wait for a frame boundary
    task automatic apply_without_vectors(bit stop_clock, logic [31:0] control, logic [31:0] frame, string where);
        real restart_time;
        longint stopped_vectors;
        int errors_before;
        errors_before = error_count;
        disarm(4'hF);
        if (stop_clock)
            adc_stopped = 1;
        else
            adc_rst_n = 0;
        #(1000.0);
        stopped_vectors = vectors;

        // Lock falls with the ADC reset flag, or 64 core cycles after the last decision
        if (dec_lock !== 4'h0)
            fail($sformatf("%s: dec_lock %b 1 us after the last word", where, dec_lock));
        #(2000.0);

        write_register(FRAME_ADDRESS, frame);
        write_register(PROFILE_ADDRESS, 32'h1111);
        write_register(CONTROL_ADDRESS, control);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(5.0);
        expect_register(STATUS_ADDRESS, 32'h0, 32'h40);
        expect_register(CONTROL_ADDRESS, control);
        expect_register(FRAME_ADDRESS, frame);
        expect_register(PROFILE_ADDRESS, 32'h1111);
        write_register(LOOP_ADDRESS, LOOP_DEFAULT);
        expect_register(LOOP_ADDRESS, LOOP_DEFAULT);
        if (vectors != stopped_vectors)
            fail($sformatf("%s: %0d vectors came while the ADC gave no words", where, vectors - stopped_vectors));
        if (error_count == errors_before)
            remember($sformatf("%s: apply done and next shadow write taken", where));

        if (stop_clock)
            adc_stopped = 0;
        else
            adc_rst_n = 1;
        restart_time = $realtime;
        relock(restart_time, frame, where);
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
    endtask

    // The main cursor is never adapted, so its tag tells which profile the last copy took
    task automatic expect_main_cursors(int profile, string where);
        logic [31:0] word;
        for (int lane = 0; lane < 4; lane++) begin
            read_register(coefficient_address(lane, 240), word);
            if (word !== profile_word(0, profile))
                fail($sformatf("%s: main cursor of lane %0d reads 0x%08h, expected profile %0d", where, lane, word, profile));
        end
    endtask

    // With no apply the core keeps CONTROL.enable at 0, so no vector and no lock may come
    task automatic expect_no_apply(real length, string where);
        real start;
        longint first_count;
        logic [3:0] seen;
        start = $realtime;
        first_count = vectors;
        seen = 4'h0;
        while ($realtime - start < length) begin
            @(posedge core_clk);
            seen = seen | dec_lock;
        end
        if (vectors != first_count || seen !== 4'h0)
            fail($sformatf("%s: %0d vectors and dec_lock %b without an apply", where, vectors - first_count, seen));
        else
            remember($sformatf("%s: no vector and no lock in %0.0f us without an apply", where, length / 1000.0));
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
        int attempts;
        set_channel(0.0, 0.0);
        power_on();
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
        bring_up(RUNNING, 256, 64, "resets, first lock", enable_time);
        relock(enable_time, FRAME_SET, "resets, first lock");
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);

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
        // Decision errors of this stretch count against the run's error allowance
        if (lock_drops != drops)
            fail("the core did not keep running through a cfg reset alone");
        check_aligned(4'hF, "cfg reset alone");
        remember($sformatf("cfg reset alone: decisions continued without a lock drop or a lost symbol, %0d decision errors",
                           total_lane_errors(4'hF) - errors_before));

        // adc reset alone
        disarm(4'hF);
        if (dec_lock !== 4'hF)
            fail($sformatf("dec_lock %b before the adc reset alone", dec_lock));
        drops = lock_drops;
        #(random_fraction() * 8.0);
        fork
            pulse_reset(2, RESET_LENGTH);
            expect_lock_lost(RESET_LENGTH, "adc reset alone");
        join
        release_time = $realtime;
        first_access(0, STATUS_ADDRESS, 32'h0, rdata, error, acked);
        if (error || rdata[5] !== 1'b1)
            fail($sformatf("first access after adc reset: cfg_err %0d, STATUS 0x%08h", error, rdata));
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
        relock(release_time, FRAME_SET, "after adc reset");
        expect_register(STICKY_ADDRESS, 32'h0, 32'h1FF);
        for (int lane = 0; lane < 4; lane++)
            if (lock_drops[lane] == drops[lane])
                fail($sformatf("adc reset alone: lane %0d never lost lock", lane));

        // Apply with no vectors, first with the ADC clock stopped and then with the ADC in reset
        apply_without_vectors(1, RUNNING, FRAME_SET, "apply with the ADC stopped");
        apply_without_vectors(0, RUNNING, FRAME_SET, "apply with the ADC in reset");

        // core reset alone, with bridge accesses during it. The set is committed by an APPLY, so
        // the bridge repeats that apply after the reset. The memory write that follows is not a
        // shadow write and must not stop the repeat.
        write_register(FRAME_ADDRESS, FRAME_SET);
        write_register(PROFILE_ADDRESS, 32'h1111);
        write_register(CONTROL_ADDRESS, RUNNING);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(100.0);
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
        expect_register(STATUS_ADDRESS, 32'h0, 32'h0020_0040);
        expect_main_cursors(1, "after core reset, with the automatic apply");

        // core reset after a shadow write without APPLY. The core keeps its reset settings until
        // the host finishes the set and writes APPLY, and then takes the whole set.
        load_profile(2);
        write_register(PROFILE_ADDRESS, 32'h2222);
        expect_register(STATUS_ADDRESS, 32'h0, 32'h0020_0040);
        disarm(4'hF);
        #(random_fraction() * core_period);
        pulse_reset(0, RESET_LENGTH);
        wait_core_ready(5.0);
        expect_no_apply(10000.0, "core reset after an unapplied write");
        expect_register(STATUS_ADDRESS, 32'h0020_0020, 32'h0020_007F);
        expect_register(APPLY_ADDRESS, 32'h0);
        expect_register(PROFILE_ADDRESS, 32'h2222);
        write_register(CONTROL_ADDRESS, RUNNING);
        expect_register(STATUS_ADDRESS, 32'h0020_0000, 32'h0020_0040);
        write_register(APPLY_ADDRESS, 32'h1);
        enable_time = $realtime;
        expect_register(STATUS_ADDRESS, 32'h0, 32'h0020_0000);
        wait_apply_done(10.0);
        expect_register(STATUS_ADDRESS, 32'h0, 32'h0020_0040);
        active_profile = 2;
        relock(enable_time, FRAME_SET, "after core reset, with the host's apply");
        expect_main_cursors(2, "after core reset, with the host's apply");

        // core reset while a host APPLY waits for its frame boundary, which the core takes after the
        // reset. A frame lasts about 51 cfg_clk cycles, so most attempts find the apply pending.
        write_register(PROFILE_ADDRESS, 32'h1111);
        value = 0;
        attempts = 0;
        while (attempts < 8 && !value[0]) begin
            attempts++;
            write_register(APPLY_ADDRESS, 32'h1);
            read_register(APPLY_ADDRESS, value);
            if (!value[0])
                wait_vectors(100);
        end
        if (!value[0])
            fail("no APPLY stayed pending until the core reset");
        else
            remember($sformatf("core reset with an apply pending: pending at the reset after %0d APPLY writes", attempts));
        disarm(4'hF);
        pulse_reset(0, RESET_LENGTH);
        release_time = $realtime;
        wait_core_ready(5.0);
        wait_apply_done(10.0);
        expect_register(STATUS_ADDRESS, 32'h0, 32'h0020_0040);
        active_profile = 1;
        relock(release_time, FRAME_SET, "after core reset, with an apply pending");
        expect_main_cursors(1, "after core reset, with an apply pending");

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
        clear_reload(32'h1111);
        relock(enable_time, FRAME_SET, "after all resets");
        report_lanes(4'hF, "resets, last stretch");
        check_first_access_after_cfg_reset();
        check_sync_follows_lock(RUNNING, FRAME_SET);
        check_cfg_reset_apply_needed();
        check_own_tap_sign();
        check_reset_slicer_words();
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
        bit core_register;
        int lane;
        int points;
        int span;
        int completed;
        int refused;
        int dropped;
        int landed;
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
        landed = 0;
        for (int point = 0; point < points; point++) begin
            write = point % 2 == 0;
            lane = point % 4;
            address = coefficient_address(lane, 239);

            // Every sixth point reads a core register, which is refused or answered
            core_register = point % 6 == 5;
            if (core_register)
                address = FREQUENCY_ADDRESS + 12'(lane);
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
                else if (rdata !== stored[lane] && !core_register)
                    fail($sformatf("%s at %0.1f ns into a read: data 0x%08h, stored 0x%08h", name, offset, rdata, stored[lane]));
            end else if (acked) begin
                refused++;
                if (kind == 1)
                    fail($sformatf("%s at %0.1f ns into a %s: cfg_err without a core reset", name, offset, write ? "write" : "read"));
            end else begin
                dropped++;
                if (kind == 0)
                    fail($sformatf("%s at %0.1f ns into a %s: no cfg_ack", name, offset, write ? "write" : "read"));
            end
            if (kind == 0)
                wait_core_ready(10.0);
            else
                repeat (3) @(negedge cfg_clk);
            if (core_register)
                continue;
            read_register(address, value);

            // A memory write caught by a reset may land or not, but lands whole
            if ((!acked || error) && write && value === data) begin
                stored[lane] = data;
                if (acked)
                    landed++;
            end
            if (value !== stored[lane])
                fail($sformatf("%s at %0.1f ns into a %s (cfg_ack %0d, cfg_err %0d): word reads 0x%08h, expected 0x%08h",
                               name, offset, write ? "write" : "read", acked, error, value, stored[lane]));
        end
        remember($sformatf("%s swept over %0d core-cycle offsets of a %0d-cycle transfer: %0d completed, %0d refused (%0d writes landed), %0d without cfg_ack",
                           name, points, span - 3, completed, refused, landed, dropped));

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

    // Lock after a disturbance

    // The data and noise of the channel for one of the cases below, from a plusarg or the default
    task automatic reseed_channel(string name, int fallback);
        int value;
        if (!$value$plusargs({name, "=%d"}, value))
            value = fallback;
        channel.random_state = 64'(value) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
        channel.spare_ready = 0;
        remember($sformatf("%s %0d", name, value));
    endtask

    // As wait_lock, with the first lock of each lane in the report
    task automatic wait_lock_lanes(logic [3:0] mask, real start, string where);
        real first [4];
        string times;
        for (int lane = 0; lane < 4; lane++)
            first[lane] = -1.0;
        while ((dec_lock & mask) != mask && $realtime - start < LOCK_SYMBOLS * 8.0 * 1.5) begin
            @(posedge core_clk);
            for (int lane = 0; lane < 4; lane++)
                if (dec_lock[lane] === 1'b1 && first[lane] < 0.0)
                    first[lane] = $realtime;
        end
        times = "";
        for (int lane = 0; lane < 4; lane++)
            if (mask[lane])
                times = {times, first[lane] < 0.0 ? " never" : $sformatf(" %0.0f", (first[lane] - start) / 8.0)};
        remember($sformatf("%s: first lock of each lane after%s symbols", where, times));
        wait_lock(mask, start, where);
    endtask

    // With enable at 0 the loops return to their reset state, and the next apply takes effect at once
    task automatic disable_receiver();
        disarm(4'hF);
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
    endtask

    // Every lane must lock and give the sent symbols, also on a channel without ISI and with little
    // noise, where a lane can sit near half a symbol off its peak with a Mueller-Muller error that
    // averages to zero. A lane that is not locked keeps its proportional path while it takes the
    // integrator of a locked lane, so it must still pull in to phase. The case runs from power-on,
    // and the run's own channel settings return afterwards with the receiver disabled.
    task automatic check_clean_acquisition();
        localparam logic [31:0] SHORT_FRAME = {7'h0, 9'd40, 16'd115};
        real enable_time;
        logic [31:0] value;
        real phase [4];
        int skew [4];
        real postcursor [2];
        real noise;
        phase = channel.phase;
        skew = channel.skew;
        postcursor = channel.postcursor;
        noise = channel.noise_rms;
        channel.coupling = 0.0;
        channel.postcursor[0] = 0.0;
        channel.postcursor[1] = 0.0;
        channel.noise_rms = 0.3;
        channel.phase = '{0.40, 0.40, 0.30, 0.30};
        channel.skew = '{2, 1, 3, 3};
        channel.frame_length = 115;
        channel.preamble_length = 40;
        reseed_channel("acquisition_seed", 7);
        wait_apply_done(100.0);
        load_profile(1);
        load_preamble(40);
        apply_settings(ENABLE, 32'h1111, SHORT_FRAME);
        enable_time = $realtime;
        clear_reload(32'h1111);
        wait_lock_lanes(4'hF, enable_time, "clean channel");
        if (dec_lock === 4'hF) begin
            wait_frame_sync(40.0, "clean channel");
            wait_joined(115, 40);
            read_register(DESKEW_ADDRESS, value);
            if (value[12:0] !== 13'h1011)
                fail($sformatf("clean channel: DESKEW reads 0x%04h, expected delays 1, 2, 0, 0 with frame sync", value));
            arm(4'hF);
            wait_armed(4'hF, 20.0);
            check_aligned(4'hF, "clean channel");
        end

        disable_receiver();
        channel.coupling = 1.0;
        channel.postcursor = postcursor;
        channel.noise_rms = noise;
        channel.phase = phase;
        channel.skew = skew;
    endtask

    // A lane without signal is never locked, also under adaptation, where its inner level and its
    // errors shrink toward the noise together
    task automatic check_dark_receiver(real symbols);
        real start;
        real first_lock;
        longint locked_cycles;
        logic [3:0] seen;
        logic [31:0] value;
        string words;
        disable_receiver();
        for (int lane = 0; lane < 4; lane++)
            channel.dark[lane] = 1;
        channel.noise_rms = 1.0;
        reseed_channel("dark_seed", 9);
        apply_settings(ENABLE | ADAPT, 32'h1111, {7'h0, 9'd64, 16'd1024});
        start = $realtime;
        clear_reload(32'h1111);
        locked_cycles = 0;
        seen = 4'h0;
        while ($realtime - start < symbols * 8.0) begin
            @(posedge core_clk);
            if (dec_lock !== 4'h0) begin
                if (seen == 4'h0)
                    first_lock = $realtime;
                seen = seen | dec_lock;
                locked_cycles++;
            end
        end
        if (seen != 4'h0)
            fail($sformatf("every lane dark: lanes %b locked on %0d core cycles, first %0.0f symbols after the apply",
                           seen, locked_cycles, (first_lock - start) / 8.0));
        else
            remember($sformatf("every lane dark: no lock in %0.0f symbols", symbols));
        for (int lane = 0; lane < 4; lane++) begin
            words = "";
            for (int word = taps + 3; word < taps + 10; word++) begin
                read_register(coefficient_address(lane, 240 + word), value);
                words = {words, $sformatf(" %0d", coefficient(value))};
            end
            remember($sformatf("every lane dark: lane %0d DFE and level words%s", lane, words));
        end
    endtask

    // A wrong LOOP setting can drive the frequency integrators to their limits, and the lanes must
    // lock again within the specification's time once the recommended setting returns. The apply
    // also reloads the profiles, because the words adapt while the lanes are unlocked.
    task automatic check_lock_after_loop_setting(real hold_symbols, string where);
        real start;
        int frequency [4];

        // Both shifts at 0
        write_register(LOOP_ADDRESS, 32'h0);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        #(hold_symbols * 8.0);

        // Recommended setting and fresh profiles
        read_frequencies(frequency);
        remember($sformatf("%s: FREQUENCY %0d %0d %0d %0d before LOOP returns to 0x%02h", where,
                           frequency[0], frequency[1], frequency[2], frequency[3], LOOP_DEFAULT));
        write_register(LOOP_ADDRESS, LOOP_DEFAULT);
        write_register(PROFILE_ADDRESS, 32'h1111 | RELOAD);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        start = $realtime;
        clear_reload(32'h1111);
        wait_lock_lanes(4'hF, start, where);
        read_frequencies(frequency);
        remember($sformatf("%s: FREQUENCY %0d %0d %0d %0d at the end", where,
                           frequency[0], frequency[1], frequency[2], frequency[3]));
        if (dec_lock == 4'hF) begin
            wait_frame_sync(60.0, where);
            wait_joined(1024, 64);
            arm(4'hF);
            wait_armed(4'hF, 20.0);
            check_aligned(4'hF, where);
        end
    endtask

    // Apply boundaries, training references, frame sync and cfg resets

    function automatic int slicer_level(int slicer_input, int offset, int inner, int outer);
        int half;
        half = (inner + outer) / 2;
        if (slicer_input < offset - half)
            return 0;
        if (slicer_input < offset)
            return 1;
        if (slicer_input < offset + half)
            return 2;
        return 3;
    endfunction

    function automatic int level_reference(int level, int offset, int inner, int outer);
        case (level)
            0: return offset - outer;
            1: return offset - inner;
            2: return offset + inner;
            default: return offset + outer;
        endcase
    endfunction

    int slicer_setting [4][3];
    int entry_sample [4][64];
    int entry_error [4][64];

    task automatic read_slicer_settings();
        logic [31:0] value;
        for (int lane = 0; lane < 4; lane++)
            for (int index = 0; index < 3; index++) begin
                read_register(coefficient_address(lane, 240 + taps + 7 + index), value);
                slicer_setting[lane][index] = coefficient(value);
            end
    endtask

    task automatic read_capture_entries(int count);
        logic [31:0] low;
        logic [31:0] high;
        for (int entry = 0; entry < count; entry++) begin
            read_register(CAPTURE_BASE + 12'(2 * entry), low);
            read_register(CAPTURE_BASE + 12'(2 * entry + 1), high);
            for (int lane = 0; lane < 4; lane++) begin
                entry_sample[lane][entry] = int'($signed(low[8*lane +: 8]));
                entry_error[lane][entry] = int'($signed(high[4*lane +: 4]));
            end
        end
    endtask

    // The captured error matches a reference when some slicer input within the truncation of the
    // captured sample gives it, within one step
    function automatic bit error_matches(int sample, int captured, int reference);
        int expected;
        for (int quarter = -2; quarter <= 5; quarter++) begin
            expected = (4 * sample + quarter - reference) >>> 3;
            if (expected > 7)
                expected = 7;
            if (expected < -8)
                expected = -8;
            if (captured - expected <= 1 && captured - expected >= -1)
                return 1;
        end
        return 0;
    endfunction

    // APPLY is written while the transmitter is in the middle of a frame, so the apply takes effect
    // at the start of the next one, whose number is given back. With flip set, the preamble
    // indices marked in the channel are sent inverted on flip_lane in that frame alone.
    task automatic apply_at_next_frame(int lane, int frame_length, bit flip, output longint frame);
        wait_apply_done(30.0);
        while (channel.generated[lane] % frame_length < frame_length / 4
               || channel.generated[lane] % frame_length > frame_length / 2)
            @(posedge core_clk);
        frame = channel.generated[lane] / frame_length + 1;
        if (flip) begin
            channel.flip_from = frame * frame_length;
            channel.flip_to = (frame + 1) * frame_length;
        end
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
    endtask

    function automatic void set_flips(int lane, int first, int last, int step);
        for (int index = 0; index < 512; index++)
            channel.flip_index[index] = 0;
        for (int index = first; index <= last; index += step)
            channel.flip_index[index] = 1;
        channel.flip_lane = lane;
    endfunction

    // Lane decisions in capture entries 0 to count - 1 that differ from the transmitted symbols at
    // frame positions entry + shift
    function automatic int wrong_decisions(longint frame, int frame_length, int delay [4], int count, int shift, string where);
        int wrong;
        int level;
        longint index;
        wrong = 0;
        for (int entry = 0; entry < count; entry++)
            for (int lane = 0; lane < 4; lane++) begin
                level = slicer_level(4 * entry_sample[lane][entry] + 2, slicer_setting[lane][0], slicer_setting[lane][1],
                                     slicer_setting[lane][2]);
                index = frame * frame_length + entry + shift + delay[lane];
                if (level != int'(channel.symbol[lane][index % 65536])) begin
                    wrong++;
                    if (wrong <= 3 && where != "")
                        note($sformatf("%s: capture entry %0d lane %0d decides level %0d, frame position %0d carries %0d",
                                       where, entry, lane, level_value(2'(level)),
                                       entry, level_value(channel.symbol[lane][index % 65536])));
                end
            end
        return wrong;
    endfunction

    // Frame position of capture entry 0 as the decisions show it, up to four positions away
    function automatic int captured_shift(longint frame, int frame_length, int delay [4], int count, int widest);
        int best;
        int fewest;
        int wrong;
        best = 0;
        fewest = 4 * count + 1;
        for (int shift = -widest; shift <= widest; shift++) begin
            wrong = wrong_decisions(frame, frame_length, delay, count, shift, "");
            if (wrong < fewest) begin
                fewest = wrong;
                best = shift;
            end
        end
        return best;
    endfunction

    // The capture restarts at position 0 of the frame in which its apply takes effect, and the
    // units switch there together. On a transmitter that inverts some preamble symbols of one lane
    // in that frame: a new set with CONTROL.train gives every preamble index its reference, a new
    // set without it decides position 0 on without one, and an apply that stops the capture stops
    // it after position FRAME.length - 1.
    task automatic check_apply_boundary(int frame_length, int preamble_length);
        logic [31:0] value;
        int delay [4];
        int lane;
        int misplaced;
        int unmatched;
        int flipped_wrong;
        int flipped;
        int reference;
        int shift;
        int position;
        int entries;
        longint frame;
        longint first_frame;
        read_register(DESKEW_ADDRESS, value);
        if (!value[12]) begin
            fail($sformatf("apply boundary: DESKEW 0x%04h without frame sync before the checks", value));
            return;
        end
        lane = 0;
        for (int other = 0; other < 4; other++) begin
            delay[other] = int'(value[3*other +: 3]);
            if (delay[other] == 0)
                lane = other;
        end
        write_register(CONTROL_ADDRESS, ENABLE | TRAIN);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        read_slicer_settings();

        // Training on in both sets, the capture restarted
        set_flips(lane, 0, 30, 2);
        channel.flip_index[33] = 1;
        channel.flip_index[37] = 1;
        write_register(CONTROL_ADDRESS, ENABLE | TRAIN | CAPTURE | CAPTURE_ONCE);
        apply_at_next_frame(lane, frame_length, 1, frame);
        while (channel.generated[lane] < frame * frame_length + preamble_length + 64)
            @(posedge core_clk);
        entries = preamble_length - 16;
        read_capture_entries(entries);
        misplaced = wrong_decisions(frame, frame_length, delay, entries, 0, "apply with training");
        shift = captured_shift(frame, frame_length, delay, entries, 4);

        // Errors are judged at the frame positions that the entries hold, so that a misplaced
        // capture does not hide a missing reference
        unmatched = 0;
        flipped = 0;
        flipped_wrong = 0;
        for (int entry = 0; entry < entries; entry++)
            for (int other = 0; other < 4; other++) begin
                position = entry + shift;
                if (position < 0 || position + delay[other] >= preamble_length)
                    continue;
                reference = level_reference(int'(gray_to_level(channel.preamble[position + delay[other]][2*other +: 2])),
                                            slicer_setting[other][0], slicer_setting[other][1], slicer_setting[other][2]);
                if (other == lane && channel.flip_index[position + delay[other]])
                    flipped++;
                if (!error_matches(entry_sample[other][entry], entry_error[other][entry], reference)) begin
                    unmatched++;
                    if (other == lane && channel.flip_index[position + delay[other]])
                        flipped_wrong++;
                    if (unmatched <= 3)
                        note($sformatf("apply with training: frame position %0d lane %0d, slicer input %0d, error %0d against preamble index %0d",
                                       position, other, entry_sample[other][entry], entry_error[other][entry], position + delay[other]));
                end
            end
        remember($sformatf("apply boundary, training: capture entry 0 holds frame position %0d (%0d of 192 lane decisions off position 0, %0d off position %0d), and %0d errors lack the reference of preamble vector p + delay, %0d of %0d on inverted symbols of lane %0d",
                           shift, misplaced, wrong_decisions(frame, frame_length, delay, entries, shift, ""), shift,
                           unmatched, flipped_wrong, flipped, lane));
        if (misplaced > 1)
            fail($sformatf("apply with training: capture entry 0 holds frame position %0d, %0d of 192 lane decisions in entries 0 to 47 are not those of frame positions 0 to 47",
                           shift, misplaced));
        if (unmatched > 1)
            fail($sformatf("apply with training: %0d captured errors do not use preamble vector p + delay as reference, %0d of them on the %0d inverted symbols of lane %0d",
                           unmatched, flipped_wrong, flipped, lane));

        // A running capture stopped by an apply one frame after the apply that started it
        write_register(CONTROL_ADDRESS, ENABLE | TRAIN | CAPTURE);
        apply_at_next_frame(lane, frame_length, 0, first_frame);
        write_register(CONTROL_ADDRESS, ENABLE | TRAIN);
        apply_at_next_frame(lane, frame_length, 0, frame);
        wait_vectors(64);
        read_register(CAPTURE_STATUS_ADDRESS, value);
        begin
            longint written;
            written = (frame - first_frame) * frame_length;
            remember($sformatf("apply boundary, stop: a capture started and stopped by applies %0d frame(s) apart must end at next entry %0d, CAPTURE_STATUS reads 0x%03h",
                               frame - first_frame, written % 512, value));
            if (value[8:0] != 9'(written % 512) || value[10])
                fail($sformatf("capture stopped by an apply %0d vectors after the apply that started it: CAPTURE_STATUS 0x%03h, expected next entry %0d",
                               written, value, written % 512));
        end

        // Training off in the new set: position 0 is decided without a reference
        set_flips(lane, 0, 3, 1);
        write_register(CONTROL_ADDRESS, ENABLE | CAPTURE | CAPTURE_ONCE);
        apply_at_next_frame(lane, frame_length, 1, frame);
        while (channel.generated[lane] < frame * frame_length + 64)
            @(posedge core_clk);
        entries = 16;
        read_capture_entries(entries);
        misplaced = wrong_decisions(frame, frame_length, delay, entries, 0, "apply without training");
        shift = captured_shift(frame, frame_length, delay, entries, 4);
        unmatched = 0;
        flipped = 0;
        flipped_wrong = 0;
        for (int entry = 0; entry < entries; entry++)
            for (int other = 0; other < 4; other++) begin
                bit matched;
                bit inverted;
                position = entry + shift;
                inverted = other == lane && position >= 0 && channel.flip_index[position + delay[other]];
                if (inverted)
                    flipped++;
                matched = 0;
                for (int quarter = -2; quarter <= 5; quarter++) begin
                    int expected;
                    expected = expected_capture_error(4 * entry_sample[other][entry] + quarter, slicer_setting[other][0],
                                                      slicer_setting[other][1], slicer_setting[other][2]);
                    if (entry_error[other][entry] - expected <= 1 && entry_error[other][entry] - expected >= -1)
                        matched = 1;
                end
                if (!matched) begin
                    if (inverted)
                        flipped_wrong++;
                    else
                        unmatched++;
                    note($sformatf("apply without training: frame position %0d lane %0d, slicer input %0d, error %0d",
                                   position, other, entry_sample[other][entry], entry_error[other][entry]));
                end
            end
        remember($sformatf("apply boundary, training off: capture entry 0 holds frame position %0d (%0d of 64 lane decisions off position 0, %0d off position %0d), and of the errors in entries 0 to 15, %0d of %0d on inverted symbols of lane %0d and %0d of the others are not decision-directed",
                           shift, misplaced, wrong_decisions(frame, frame_length, delay, entries, shift, ""), shift,
                           flipped_wrong, flipped, lane, unmatched));
        if (misplaced > 1)
            fail($sformatf("apply without training: capture entry 0 holds frame position %0d, %0d of 64 lane decisions in entries 0 to 15 are not those of frame positions 0 to 15",
                           shift, misplaced));
        if (flipped_wrong > 0 || unmatched > 1)
            fail($sformatf("apply that clears CONTROL.train: %0d of %0d inverted symbols of lane %0d and %0d other entries were not decided against their decision (entry 0 lane %0d: error %0d)",
                           flipped_wrong, flipped, lane, unmatched, lane, entry_error[lane][0]));
        channel.flip_to = 0;
    endtask

    // With CONTROL.enable cleared the last vector out is the last position of a frame
    task automatic check_disable_boundary(int frame_length);
        logic [3:0] mask;
        longint stopped;
        mask = 4'h0;
        for (int lane = 0; lane < 4; lane++)
            if (armed[lane])
                mask[lane] = 1;
        if (mask == 4'h0) begin
            fail("disable boundary: no lane checked before CONTROL.enable is cleared");
            return;
        end
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        #(2000.0);
        stopped = vectors;
        #(1000.0);
        if (vectors != stopped)
            fail($sformatf("disable boundary: %0d vectors after the apply of CONTROL = 0", vectors - stopped));
        for (int lane = 0; lane < 4; lane++)
            if (mask[lane] && next_index[lane] % frame_length != 0)
                fail($sformatf("apply of CONTROL = 0: the last vector out carries frame position %0d of lane %0d, expected %0d",
                               (next_index[lane] - 1) % frame_length, lane, frame_length - 1));
        for (int lane = 0; lane < 4; lane++)
            if (mask[lane]) begin
                remember($sformatf("disable boundary: with CONTROL.enable cleared the last vector out is frame position %0d of %0d (lane %0d)",
                                   (next_index[lane] - 1) % frame_length, frame_length, lane));
                break;
            end
        disarm(mask);
    endtask

    // Lane x is locked but never matches, so every search fails, and its lock is taken away at
    // positions that step through the search window. Only the lanes locked at the first match take
    // part, so the sync that follows has the delays from the other lanes' matches, with the last
    // match at delay 0, and their output keeps its alignment.
    task automatic check_search_lock_fall(int lane);
        localparam int FRAME_LENGTH = 163;
        localparam int PREAMBLE_LENGTH = 40;
        logic [31:0] inner;
        logic [31:0] outer;
        logic [31:0] value;
        logic [31:0] expected;
        logic [3:0] others;
        longint latency;
        longint latency_sum;
        longint launch;
        longint index_offset;
        int repeated;
        int clean;
        int errors_before;
        longint fall_index;
        longint fall_frame;
        longint count;
        int reference;
        int target;
        int position;
        int wrong;
        int landed [$];
        string positions;
        bit ready;
        int trials;
        if (!$value$plusargs("lock_fall_trials=%d", trials))
            trials = 14;
        others = 4'hF & ~(4'h1 << lane);
        reference = lane == 0 ? 1 : 0;
        read_register(DESKEW_ADDRESS, expected);

        // Shorter frames on both sides, switched between preambles
        while (1) begin
            ready = 1;
            for (int other = 0; other < 4; other++)
                if (channel.generated[other] % FRAME_LENGTH < PREAMBLE_LENGTH + 8
                    || channel.generated[other] % channel.frame_length < channel.preamble_length + 8)
                    ready = 0;
            if (ready)
                break;
            @(posedge core_clk);
        end
        channel.frame_length = FRAME_LENGTH;
        channel.preamble_length = PREAMBLE_LENGTH;
        write_register(FRAME_ADDRESS, {7'h0, 9'(PREAMBLE_LENGTH), 16'(FRAME_LENGTH)});
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);

        // The old sync misses two preambles of the new frame before it drops
        wait_vectors(4 * FRAME_LENGTH);
        wait_frame_sync(20.0, "search with a lock fall");
        wait_vectors(2 * FRAME_LENGTH);
        read_register(DESKEW_ADDRESS, value);
        if (value[12:0] !== expected[12:0])
            fail($sformatf("search with a lock fall: DESKEW 0x%04h with frames of %0d, 0x%04h before", value, FRAME_LENGTH, expected));

        // Lane x inverts preamble symbol 5 in every frame
        disarm(4'h1 << lane);
        set_flips(lane, 5, 5, 1);
        channel.flip_from = (channel.generated[lane] / FRAME_LENGTH + 1) * FRAME_LENGTH;
        channel.flip_to = 64'h7FFF_FFFF_FFFF;
        read_register(coefficient_address(lane, 240 + taps + 8), inner);
        read_register(coefficient_address(lane, 240 + taps + 9), outer);
        latency = -5;
        latency_sum = 0;
        wrong = 0;
        repeated = 0;
        clean = 0;
        for (int trial = 0; trial < trials; trial++) begin
            target = 27 + trial;

            // Searches fail while lane x is locked
            vectors_to_lock(4'hF, 1, 4000, count);
            count = vectors;
            do begin
                repeat (10) @(negedge cfg_clk);
                read_register(STATUS_ADDRESS, value);
            end while (value[4] && vectors - count < 8 * FRAME_LENGTH);
            if (dec_lock !== 4'hF || value[4]) begin
                fail($sformatf("search with a lock fall: dec_lock %b, STATUS 0x%08h before trial %0d, expected failing searches",
                               dec_lock, value, trial));
                break;
            end
            write_register(coefficient_address(lane, 240 + taps + 9),
                           32'(coefficient(outer) + coefficient(inner) - LOCK_FLOOR) << 14);

            // The write that drops the lock starts on the falling cfg_clk edge at which the
            // transmitter index plus the mean latency seen so far reaches the target position. A
            // frame is 32.6 cfg_clk cycles, so the edges reach every position within a few frames.
            do
                @(negedge cfg_clk);
            while ((channel.generated[reference] + latency) % FRAME_LENGTH < target
                   || (channel.generated[reference] + latency) % FRAME_LENGTH >= target + 2);
            // The other lanes are not checked symbol by symbol from here until they are aligned
            // again. Their output index is counted in vectors meanwhile, and a vector given twice
            // or lost shows when they are aligned again.
            launch = channel.generated[reference];
            index_offset = next_index[reference] - vectors;
            errors_before = error_count;
            disarm(others);
            fall_index = -1;
            fork
                write_register(coefficient_address(lane, 240 + taps + 8), 32'(LOCK_FLOOR) << 14, 0);
                begin
                    while (dec_lock[lane] === 1'b1)
                        @(posedge core_clk);
                    fall_index = vectors + index_offset;
                end
            join
            if (fall_index < 0)
                continue;
            landed.push_back(int'(fall_index % FRAME_LENGTH));
            position = int'(fall_index % FRAME_LENGTH);
            fall_frame = fall_index / FRAME_LENGTH;

            // Two preambles later the other lanes hold sync with the delays of their matches
            while (vectors + index_offset < (fall_frame + 2) * FRAME_LENGTH + PREAMBLE_LENGTH + 16)
                @(posedge core_clk);
            read_register(DESKEW_ADDRESS, value);
            if (value[12] !== 1'b1 || (value & ~(32'h7 << (3 * lane))) !== (expected & ~(32'h7 << (3 * lane)) & 32'h1FFF)) begin
                wrong++;
                fail($sformatf("lock of lane %0d fell at frame position %0d in a failing search: DESKEW 0x%04h two preambles later, expected 0x%04h for lanes %b",
                               lane, position, value, expected & ~(32'h7 << (3 * lane)) & 32'h1FFF, others));
            end
            arm(others);
            wait_armed(others, 20.0);
            check_aligned(others, $sformatf("lock fall at frame position %0d", position));
            if (next_index[reference] - vectors != index_offset) begin
                repeated++;
                fail($sformatf("lock of lane %0d fell at frame position %0d in a failing search: the output of lanes %b moved by %0d vectors",
                               lane, position, others, index_offset - (next_index[reference] - vectors)));
            end

            // A sync with other delays moves the output, so only clean trials update the latency
            else if (errors_before == error_count) begin
                latency_sum += fall_index - launch;
                clean++;
                latency = latency_sum / clean;
            end

            // Lane x back
            write_register(coefficient_address(lane, 240 + taps + 8), inner);
            write_register(coefficient_address(lane, 240 + taps + 9), outer);
        end
        positions = "";
        foreach (landed[index])
            positions = {positions, $sformatf(" %0d", landed[index])};
        remember($sformatf("search with a lock fall: lane %0d lost lock in failing searches at frame positions%s; every sync after it has the other lanes' delays from their matches (%0d not) and their output keeps its place (%0d moved)",
                           lane, positions, wrong, repeated));

        // Every lane in sync again
        channel.flip_to = 0;
        vectors_to_lock(4'hF, 1, 4000, count);
        wait_frame_sync(20.0, "search with a lock fall, end");
        wait_joined(FRAME_LENGTH, PREAMBLE_LENGTH);
        read_register(DESKEW_ADDRESS, value);
        if (value[12:0] !== expected[12:0])
            fail($sformatf("search with a lock fall: DESKEW 0x%04h once every lane is in sync again, expected 0x%04h", value, expected));
        arm(4'hF);
        wait_armed(4'hF, 20.0);
        check_aligned(4'hF, "search with a lock fall, end");
    endtask

    // The first access after cfg_rst_n rises, raised 0 to 3 cfg_clk cycles after the rise, is served
    // with the stored word or the true STATUS while the core runs
    task automatic check_first_access_after_cfg_reset();
        localparam logic [31:0] TAG = 32'h00C3_5A96;
        logic [31:0] status;
        logic [31:0] rdata;
        logic [11:0] address;
        bit error;
        bit acked;
        int wrong;
        int trials;
        trials = 8;
        write_register(coefficient_address(2, 230), TAG);
        read_register(STATUS_ADDRESS, status);
        if (status[6:0] !== 7'h3F) begin
            fail($sformatf("first access after cfg reset: STATUS 0x%08h before the resets, expected every lane locked with frame sync", status));
            return;
        end
        wrong = 0;
        for (int trial = 0; trial < trials; trial++) begin
            address = trial % 2 == 0 ? coefficient_address(2, 230) : STATUS_ADDRESS;
            #(random_fraction() * cfg_period);
            pulse_reset(1, RESET_LENGTH);
            repeat (trial / 2 + 1) @(negedge cfg_clk);
            raw_access(0, address, 32'h0, rdata, error, acked, 1);
            if (!acked || error || (trial % 2 == 0 && rdata !== TAG) || (trial % 2 == 1 && rdata[6:0] !== status[6:0])) begin
                wrong++;
                fail($sformatf("read of 0x%03h raised %0d cfg_clk cycles after cfg_rst_n rose: cfg_ack %0d, cfg_err %0d, data 0x%08h, expected 0x%08h",
                               address, host_start_edges, acked, error, rdata, trial % 2 == 0 ? TAG : status));
            end
        end
        remember($sformatf("first access after cfg reset: a coefficient read and a STATUS read raised 0 to 3 cycles after cfg_rst_n rises give the stored word and the true STATUS (%0d of %0d not)",
                           wrong, trials));
    endtask

    // Frame sync falls with the locks, for no vectors, an adc reset and CONTROL.enable cleared
    task automatic expect_no_sync(string where);
        logic [31:0] status;
        logic [31:0] deskew;
        read_register(STATUS_ADDRESS, status);
        read_register(DESKEW_ADDRESS, deskew);
        if (status[4:0] !== 5'h0 || deskew[12] !== 1'b0)
            fail($sformatf("%s: STATUS 0x%08h, DESKEW 0x%04h, expected frame sync to fall with every lock", where, status, deskew));
    endtask

    task automatic check_sync_follows_lock(logic [31:0] control, logic [31:0] frame);
        logic [31:0] status;
        real start;
        int errors_before;
        errors_before = error_count;
        disarm(4'hF);

        // ADC clock stopped
        read_register(STATUS_ADDRESS, status);
        if (status[4:0] !== 5'h1F)
            fail($sformatf("sync and lock: STATUS 0x%08h before the ADC clock stops", status));
        adc_stopped = 1;
        #(2000.0);
        expect_no_sync("ADC clock stopped for 2 us");
        adc_stopped = 0;
        start = $realtime;
        wait_lock(4'hF, start, "sync and lock, ADC clock back");
        wait_frame_sync(40.0, "sync and lock, ADC clock back");

        // adc reset, read inside it and right after it
        fork
            pulse_reset(2, RESET_LENGTH);
            begin
                #(300.0);
                expect_no_sync("inside an adc reset");
            end
        join
        expect_no_sync("right after an adc reset");
        start = $realtime;
        wait_lock(4'hF, start, "sync and lock, after the adc reset");
        wait_frame_sync(40.0, "sync and lock, after the adc reset");

        // CONTROL.enable cleared
        write_register(CONTROL_ADDRESS, 32'h0);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        #(2000.0);
        expect_no_sync("CONTROL = 0 applied");
        write_register(CONTROL_ADDRESS, control);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        remember($sformatf("sync and lock: STATUS frame sync and DESKEW[12] read 0 once every lock fell, for the ADC stopped, an adc reset and CONTROL = 0 (%0d errors)",
                           error_count - errors_before));
    endtask

    // A cfg reset while an apply is needed takes no apply: no profile copy, the host's live word
    // stays, and the core stays disabled
    task automatic check_cfg_reset_apply_needed();
        localparam logic [31:0] TAG = 32'h0012_3A5C;
        logic [31:0] ones;
        logic [31:0] zeros;
        logic [31:0] value;
        int errors_before;
        errors_before = error_count;
        disarm(4'hF);
        write_register(LOOP_ADDRESS, LOOP_DEFAULT);
        pulse_reset(0, RESET_LENGTH);
        wait_core_ready(5.0);
        expect_register(STATUS_ADDRESS, 32'h0020_0020, 32'h003E_007F);
        write_register(coefficient_address(1, 240 + taps + 2), TAG);
        expect_register(coefficient_address(1, 240 + taps + 2), TAG);
        #(random_fraction() * cfg_period);
        pulse_reset(1, RESET_LENGTH);
        burst_status(40, ones, zeros);
        if (ones[20:17] != 4'h0 || ones[6] !== 1'b0)
            fail($sformatf("cfg reset with an apply needed: STATUS bits seen set 0x%08h, an apply or a profile copy without APPLY", ones));
        read_register(coefficient_address(1, 240 + taps + 2), value);
        if (value !== TAG)
            fail($sformatf("cfg reset with an apply needed: live word %0d of lane 1 reads 0x%08h after the host wrote 0x%08h",
                           taps + 2, value, TAG));
        expect_no_apply(3000.0, "cfg reset with an apply needed");
        remember($sformatf("cfg reset with an apply needed: no apply, no profile copy, and the host's live word kept (%0d errors)",
                           error_count - errors_before));
    endtask

    // Own DFE tap and slicer words after a core reset

    // Every vector of 64 shows the code on every lane. With a constant sample every lane delivers
    // a symbol in every vector, so no lane may show 00 in place of the code.
    task automatic expect_every_decision(logic [1:0] code, string where);
        int count;
        int cycles;
        int missed [4];
        logic [1:0] seen [4];
        wait_vectors(48);
        for (int lane = 0; lane < 4; lane++)
            missed[lane] = 0;
        count = 0;
        cycles = 0;
        while (count < 64 && cycles < 1000) begin
            @(posedge core_clk);
            cycles++;
            if (dec_valid === 1'b1) begin
                count++;
                for (int lane = 0; lane < 4; lane++) begin
                    if (dec_data[2*lane +: 2] !== code) begin
                        missed[lane]++;
                        seen[lane] = dec_data[2*lane +: 2];
                    end
                end
            end
        end
        if (count < 64)
            fail($sformatf("%s: %0d vectors in %0d core cycles", where, count, cycles));
        for (int lane = 0; lane < 4; lane++)
            if (missed[lane] != 0)
                fail($sformatf("%s: lane %0d decided code %b on %0d of %0d vectors, expected %b on every vector",
                               where, lane, seen[lane], missed[lane], count, code));
    endtask

    // A constant sample of 45 gives an FFE output of 180, below the outer threshold of 192, so
    // with no DFE term every lane decides +1. The own DFE term uses the lane's last decision
    // whether the lane is locked or not. An own tap of -16 adds 48 after a +3 and 16 after a +1,
    // which holds the lane at +3, and a tap of +16 holds it at +1. Each lane's own tap is written
    // first and its other DFE words after it, and every one of those writes must leave the own
    // tap as written.
    task automatic check_own_tap_sign();
        int errors_before;
        errors_before = error_count;
        disarm(4'hF);
        set_constant_sample(45);

        // Profile 1 copied again, no lane may lock, adaptation off
        write_register(CONTROL_ADDRESS, ENABLE);
        write_register(PROFILE_ADDRESS, RELOAD | 32'h1111);
        write_register(LOCK_ADDRESS, 32'h00FF_1038);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        expect_every_decision(level_code(1), "own DFE taps at 0");

        for (int lane = 0; lane < 4; lane++) begin
            write_register(coefficient_address(lane, 240 + taps + 3 + lane), level_word(-16));
            for (int source = 0; source < 4; source++)
                if (source != lane)
                    write_register(coefficient_address(lane, 240 + taps + 3 + source), 32'h0);
        end
        expect_every_decision(level_code(3), "own DFE taps at -16");

        for (int lane = 0; lane < 4; lane++)
            write_register(coefficient_address(lane, 240 + taps + 3 + lane), level_word(16));
        expect_every_decision(level_code(1), "own DFE taps at +16");
        if (error_count == errors_before)
            remember("own tap: own DFE taps of 0, -16 and +16 decide +1, +3 and +1 on every lane");
    endtask

    // Whether a captured error fits its captured slicer input under reference levels built from
    // the given offset and level words or from zero words
    function automatic bit reset_error_fits(int sample, int error_value, int offset, int inner, int outer);
        int levels [3];
        int reference;
        int expected;
        levels = '{0, inner, outer};
        for (int quarter = 0; quarter < 4; quarter++)
            for (int with_offset = 0; with_offset < 2; with_offset++)
                for (int level = 0; level < 3; level++)
                    for (int sign = -1; sign <= 1; sign += 2) begin
                        reference = (with_offset ? offset : 0) + sign * levels[level];
                        expected = (4 * sample + quarter - reference) >>> 3;
                        if (expected > 7)
                            expected = 7;
                        if (expected < -8)
                            expected = -8;
                        if (expected == error_value)
                            return 1;
                    end
        return 0;
    endfunction

    // After a core reset the coefficient and held words are zero until the first copy, which the
    // bridge's own apply starts. Before each reset the host writes each lane's own DFE tap and level
    // words with values that no profile or zero word gives, so a word that kept its old value
    // shows in the entries that the apply's capture takes while the copy runs. With a constant
    // sample of 24 and profile 1 the slicer input is 0 or 96, and each error must fit it under
    // zero words or the profile's.
    localparam int RESET_TRIALS = 3;
    localparam int RESET_ENTRIES = 6;

    task automatic check_reset_slicer_words();
        logic [31:0] entry_low;
        logic [31:0] entry_high;
        int sample;
        int error_value;
        int misfits;
        int shown;
        disarm(4'hF);
        set_constant_sample(24);
        write_register(PROFILE_ADDRESS, 32'h1111);
        write_register(CONTROL_ADDRESS, ENABLE | CAPTURE | CAPTURE_ONCE);
        write_register(APPLY_ADDRESS, 32'h1);
        wait_apply_done(30.0);
        misfits = 0;
        shown = 0;
        for (int trial = 0; trial < RESET_TRIALS; trial++) begin
            for (int lane = 0; lane < 4; lane++) begin
                write_register(coefficient_address(lane, 240 + taps + 3 + lane), level_word(20));
                write_register(coefficient_address(lane, 240 + taps + 7), level_word(8));
                write_register(coefficient_address(lane, 240 + taps + 8), level_word(40));
                write_register(coefficient_address(lane, 240 + taps + 9), level_word(48));
            end
            #(random_fraction() * cfg_period);
            pulse_reset(0, RESET_LENGTH);
            wait_core_ready(5.0);
            for (int entry = 0; entry < RESET_ENTRIES; entry++) begin
                read_register(CAPTURE_BASE + 12'(2 * entry), entry_low);
                read_register(CAPTURE_BASE + 12'(2 * entry + 1), entry_high);
                for (int lane = 0; lane < 4; lane++) begin
                    sample = int'($signed(entry_low[8*lane +: 8]));
                    error_value = int'($signed(entry_high[4*lane +: 4]));
                    if ((sample != 0 && sample != 24) || !reset_error_fits(sample, error_value, 0, 96, 288)) begin
                        misfits++;
                        if (shown < 8) begin
                            shown++;
                            fail($sformatf("core reset %0d: capture entry %0d lane %0d has slicer input %0d and error %0d, which zero or profile words do not give",
                                           trial, entry, lane, sample, error_value));
                        end
                    end
                end
            end
        end
        remember($sformatf("reset slicer words: %0d of %0d captured entries after %0d core resets fit zero or profile words",
                           RESET_TRIALS * RESET_ENTRIES * 4 - misfits, RESET_TRIALS * RESET_ENTRIES * 4, RESET_TRIALS));
        channel.constant = 0;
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
