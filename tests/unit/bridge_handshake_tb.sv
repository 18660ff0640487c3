// Unit test of the bridge's handshakes, with late memory targets, a slow core clock and core resets
`timescale 1ns/1ps
module bridge_handshake_tb;

    localparam real CFG_PERIOD = 40.0;
    localparam real RESET_LENGTH = 640.0;

    logic        cfg_clock = 1'b0;
    logic        core_clock = 1'b0;
    real         core_half = 3.571;
    logic        cfg_reset_pin_n = 1'b0;
    logic        core_reset_pin_n = 1'b0;
    logic        cfg_reset_n;
    logic        core_reset_n;
    logic        cfg_req = 1'b0;
    logic        cfg_write = 1'b0;
    logic [11:0] cfg_addr = '0;
    logic [31:0] cfg_wdata = '0;
    logic        cfg_ack;
    logic        cfg_err;
    logic [31:0] cfg_rdata;

    // Register side
    logic        bridge_start;
    logic        bridge_write;
    logic [11:0] bridge_address;
    logic [31:0] bridge_wdata;
    logic        bridge_done;
    logic        bridge_error;
    logic [31:0] bridge_rdata;
    logic        apply_start;
    logic        apply_pending;
    logic        core_ready;
    logic        core_fresh;
    logic        set_unapplied;
    logic [3:0]  status_locked;
    logic        status_frame_sync;
    logic [3:0]  status_fifo_overflow;
    logic [3:0]  status_queue_overflow;
    logic        status_deskew_error;
    logic [3:0]  status_copy_busy;
    logic [4:0]  shadow_control;
    logic [16:0] shadow_profile;
    logic [15:0] shadow_frame_length;
    logic [8:0]  shadow_preamble_length;
    logic [7:0]  shadow_loop;
    logic [11:0] shadow_lms;
    logic [23:0] shadow_lock;

    // Applied settings, the rest unused here
    logic        setting_enable;
    logic [15:0] setting_profile;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        setting_adapt;
    logic        setting_train;
    logic        setting_capture;
    logic        setting_capture_once;
    logic [15:0] setting_frame_length;
    logic [8:0]  setting_preamble_length;
    logic [3:0]  setting_proportional_shift;
    logic [3:0]  setting_integral_shift;
    logic [3:0]  setting_ffe_step;
    logic [3:0]  setting_dfe_step;
    logic [3:0]  setting_level_step;
    logic [7:0]  setting_lock_limit;
    logic [7:0]  setting_lock_count;
    logic [7:0]  setting_lock_floor;
    logic        apply_strobe;
    logic        stream_idle;
    logic [3:0]  profile_load;
    /* verilator lint_on UNUSEDSIGNAL */

    // Host bus
    logic         host_write;
    logic [9:0]   host_address;
    logic [31:0]  host_wdata;
    logic [3:0]   coefficient_request;
    logic [3:0]   coefficient_ack;
    logic [127:0] coefficient_rdata;
    logic [3:0]   coefficient_error;
    logic         preamble_request;
    logic         preamble_ack;
    logic [31:0]  preamble_rdata;
    logic         preamble_error;
    logic         capture_request;
    logic         capture_ack;
    logic [31:0]  capture_rdata;
    logic         capture_error;

    // Core status inputs
    logic [11:0]  deskew = 12'h5A3;
    logic [95:0]  frequency = {24'h400004, 24'hC00003, 24'h123402, 24'hFEDC01};
    logic [3:0]   copy_busy = '0;
    logic [3:0]   lanes_locked = '0;

    int errors = 0;

    always #(CFG_PERIOD / 2.0) cfg_clock = ~cfg_clock;

    initial begin
        #1.3;
        forever begin
            #(core_half);
            core_clock = ~core_clock;
        end
    end

    reset_sync u_cfg_reset (
        .clock      (cfg_clock),
        .reset_pin_n(cfg_reset_pin_n),
        .reset_n    (cfg_reset_n)
    );

    reset_sync u_core_reset (
        .clock      (core_clock),
        .reset_pin_n(core_reset_pin_n),
        .reset_n    (core_reset_n)
    );

    cfg_regs #(.DIRECT_TAPS(3)) u_regs (
        .clock                 (cfg_clock),
        .reset_n               (cfg_reset_n),
        .scan_enable           (1'b0),
        .cfg_req               (cfg_req),
        .cfg_write             (cfg_write),
        .cfg_addr              (cfg_addr),
        .cfg_wdata             (cfg_wdata),
        .cfg_ack               (cfg_ack),
        .cfg_err               (cfg_err),
        .cfg_rdata             (cfg_rdata),
        .bridge_start          (bridge_start),
        .bridge_write          (bridge_write),
        .bridge_address        (bridge_address),
        .bridge_wdata          (bridge_wdata),
        .bridge_done           (bridge_done),
        .bridge_error          (bridge_error),
        .bridge_rdata          (bridge_rdata),
        .apply_start           (apply_start),
        .apply_pending         (apply_pending),
        .core_ready            (core_ready),
        .core_fresh            (core_fresh),
        .set_unapplied         (set_unapplied),
        .status_locked         (status_locked),
        .status_frame_sync     (status_frame_sync),
        .status_fifo_overflow  (status_fifo_overflow),
        .status_queue_overflow (status_queue_overflow),
        .status_deskew_error   (status_deskew_error),
        .status_copy_busy      (status_copy_busy),
        .shadow_control        (shadow_control),
        .shadow_profile        (shadow_profile),
        .shadow_frame_length   (shadow_frame_length),
        .shadow_preamble_length(shadow_preamble_length),
        .shadow_loop           (shadow_loop),
        .shadow_lms            (shadow_lms),
        .shadow_lock           (shadow_lock)
    );

    cfg_bridge u_bridge (
        .cfg_clock                 (cfg_clock),
        .cfg_reset_n               (cfg_reset_n),
        .core_clock                (core_clock),
        .core_reset_n              (core_reset_n),
        .scan_enable               (1'b0),
        .bridge_start              (bridge_start),
        .bridge_write              (bridge_write),
        .bridge_address            (bridge_address),
        .bridge_wdata              (bridge_wdata),
        .bridge_done               (bridge_done),
        .bridge_error              (bridge_error),
        .bridge_rdata              (bridge_rdata),
        .apply_start               (apply_start),
        .apply_pending             (apply_pending),
        .core_ready                (core_ready),
        .set_unapplied             (set_unapplied),
        .status_fresh              (core_fresh),
        .status_locked             (status_locked),
        .status_frame_sync         (status_frame_sync),
        .status_fifo_overflow      (status_fifo_overflow),
        .status_queue_overflow     (status_queue_overflow),
        .status_deskew_error       (status_deskew_error),
        .status_copy_busy          (status_copy_busy),
        .shadow_control            (shadow_control),
        .shadow_profile            (shadow_profile),
        .shadow_frame_length       (shadow_frame_length),
        .shadow_preamble_length    (shadow_preamble_length),
        .shadow_loop               (shadow_loop),
        .shadow_lms                (shadow_lms),
        .shadow_lock               (shadow_lock),
        .frame_boundary            (1'b0),
        .decision_valid            (1'b0),
        .setting_enable            (setting_enable),
        .setting_adapt             (setting_adapt),
        .setting_train             (setting_train),
        .setting_capture           (setting_capture),
        .setting_capture_once      (setting_capture_once),
        .setting_profile           (setting_profile),
        .setting_frame_length      (setting_frame_length),
        .setting_preamble_length   (setting_preamble_length),
        .setting_proportional_shift(setting_proportional_shift),
        .setting_integral_shift    (setting_integral_shift),
        .setting_ffe_step          (setting_ffe_step),
        .setting_dfe_step          (setting_dfe_step),
        .setting_level_step        (setting_level_step),
        .setting_lock_limit        (setting_lock_limit),
        .setting_lock_count        (setting_lock_count),
        .setting_lock_floor        (setting_lock_floor),
        .apply_strobe              (apply_strobe),
        .stream_idle               (stream_idle),
        .profile_load              (profile_load),
        .host_write                (host_write),
        .host_address              (host_address),
        .host_wdata                (host_wdata),
        .coefficient_request       (coefficient_request),
        .coefficient_ack           (coefficient_ack),
        .coefficient_rdata         (coefficient_rdata),
        .coefficient_error         (coefficient_error),
        .preamble_request          (preamble_request),
        .preamble_ack              (preamble_ack),
        .preamble_rdata            (preamble_rdata),
        .preamble_error            (preamble_error),
        .capture_request           (capture_request),
        .capture_ack               (capture_ack),
        .capture_rdata             (capture_rdata),
        .capture_error             (capture_error),
        .fifo_overflow_event       (4'd0),
        .queue_overflow            (4'd0),
        .deskew_error              (1'b0),
        .deskew                    (deskew),
        .frame_sync                (1'b1),
        .capture_next_entry        (9'd0),
        .capture_wrapped           (1'b0),
        .capture_done              (1'b0),
        .frequency                 (frequency),
        .locked                    (lanes_locked),
        .copy_busy                 (copy_busy)
    );

    // Applies taken by the core, with the lanes told to copy their profile
    int         apply_count = 0;
    logic [3:0] last_load = '0;

    always @(posedge core_clock) begin
        if (apply_strobe) begin
            apply_count++;
            last_load = profile_load;
        end
    end

    // Memory targets
    // Targets 0 to 3 are the coefficient memories, 4 the preamble memory and 5 the capture ring,
    // which refuses writes. A target takes a request, answers after answer_delay core cycles with
    // a one-cycle acknowledge, and checks that the request with its write, address and data is held
    // unchanged until then and falls in the cycle after the acknowledge.
    localparam int TARGETS = 6;

    int          answer_delay = 2;
    logic [31:0] memory [TARGETS][1024];
    logic [TARGETS-1:0] request_of;
    logic [TARGETS-1:0] ack_of;
    logic [TARGETS-1:0] error_of;
    logic [31:0]        rdata_of [TARGETS];

    assign request_of = {capture_request, preamble_request, coefficient_request};
    assign coefficient_ack = ack_of[3:0];
    assign coefficient_error = error_of[3:0];
    assign preamble_ack = ack_of[4];
    assign preamble_error = error_of[4];
    assign capture_ack = ack_of[5];
    assign capture_error = error_of[5];
    assign preamble_rdata = rdata_of[4];
    assign capture_rdata = rdata_of[5];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            coefficient_rdata[32 * lane +: 32] = rdata_of[lane];
        end
    end

    for (genvar t = 0; t < TARGETS; t++) begin : g_target
        logic        ack = 1'b0;
        logic        error = 1'b0;
        logic [31:0] rdata = '0;
        bit          busy = 1'b0;
        int          answered = 0;
        int          remaining;
        logic        taken_write;
        logic [9:0]  taken_address;
        logic [31:0] taken_wdata;

        assign ack_of[t] = ack;
        assign error_of[t] = error;
        assign rdata_of[t] = rdata;

        // The bridge drops the request at the edge after the acknowledge, so it is checked one edge later
        always @(posedge core_clock) begin
            ack <= 1'b0;
            error <= 1'b0;
            rdata <= '0;
            if (!core_reset_n) begin
                busy = 1'b0;
                answered = 0;
            end else if (answered > 0) begin
                answered--;
                if (answered == 0 && request_of[t]) begin
                    report($sformatf("target %0d: request still high after its acknowledge", t));
                end
            end else if (busy) begin
                if (!request_of[t]) begin
                    report($sformatf("target %0d: request fell before its acknowledge", t));
                    busy = 1'b0;
                end else if (host_write !== taken_write || host_address !== taken_address || host_wdata !== taken_wdata) begin
                    report($sformatf("target %0d: request changed from %s 0x%03h (0x%08h) to %s 0x%03h (0x%08h) before its acknowledge",
                                     t, taken_write ? "write" : "read", taken_address, taken_wdata,
                                     host_write ? "write" : "read", host_address, host_wdata));
                    busy = 1'b0;
                end else if (remaining > 0) begin
                    remaining--;
                end else begin
                    busy = 1'b0;
                    answered = 2;
                    ack <= 1'b1;
                    if (taken_write && t == 5) begin
                        error <= 1'b1;
                    end else if (taken_write) begin
                        memory[t][taken_address] = taken_wdata;
                    end else begin
                        rdata <= memory[t][taken_address];
                    end
                end
            end else if (request_of[t]) begin
                busy = 1'b1;
                remaining = answer_delay;
                taken_write = host_write;
                taken_address = host_address;
                taken_wdata = host_wdata;
            end
        end
    end

    function automatic void report(input string message);
        errors++;
        if (errors <= 20) begin
            $display("%0.1f ns: %s", $realtime, message);
        end
    endfunction

    function automatic int target_of(input logic [11:0] address);
        if (address[11:10] == 2'b01) begin
            return int'(address[9:8]);
        end else if (address[11:8] == 4'h8) begin
            return 4;
        end
        return 5;
    endfunction

    // The host bus carries address bits [9:0], so a coefficient word is held with its lane
    function automatic logic [9:0] word_of(input logic [11:0] address);
        return address[9:0];
    endfunction

    // Register port: driven and sampled on the falling edge of cfg_clk
    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, input int limit,
                          output logic acked, output logic refused, output logic [31:0] rdata);
        int cycles;
        @(negedge cfg_clock);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        cycles = 0;
        acked = 1'b0;
        do begin
            @(negedge cfg_clock);
            cycles++;
            acked = cfg_ack;
        end while (!acked && cycles < limit);
        refused = cfg_err;
        rdata = cfg_rdata;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
    endtask

    // Profile copies
    // A lane's window runs from its copy's start to 26 core cycles and three cfg_clk cycles after its end,
    // which covers the 24-cycle hold, the synchronizer and the read. Outside it the bit must read 0.
    localparam int COPY_LENGTHS [3] = '{1, 17, 19};
    localparam int COPIES_EACH = 50;

    logic [3:0] copy_request = '0;
    bit         copy_open [4];
    bit         copy_seen [4];
    int         copy_count [3];
    int         copy_missed [3];
    int         copy_reads;
    int         lanes_done;

    // Copy busy from a core register, as from the LMS engines
    // With model_copies set, every profile_load bit also starts a copy of 19 core cycles on its lane,
    // busy from the next edge as in the LMS engines.
    bit         model_copies = 1'b0;
    int         copy_left [4] = '{0, 0, 0, 0};

    always @(posedge core_clock) begin
        logic [3:0] copying;
        for (int lane = 0; lane < 4; lane++) begin
            if (model_copies && profile_load[lane]) begin
                copy_left[lane] = 19;
            end else if (copy_left[lane] != 0) begin
                copy_left[lane] = copy_left[lane] - 1;
            end
            copying[lane] = copy_left[lane] != 0;
        end
        copy_busy <= copy_request | copying;
    end

    task automatic copy_lane(input int lane, input real core_period);
        int order [$];
        int length;
        for (int kind = 0; kind < 3; kind++) begin
            for (int copy = 0; copy < COPIES_EACH; copy++) begin
                order.push_back(kind);
            end
        end
        order.shuffle();
        foreach (order[index]) begin
            length = COPY_LENGTHS[order[index]];
            repeat ($urandom_range(8, 120)) @(negedge core_clock);
            copy_seen[lane] = 1'b0;
            copy_open[lane] = 1'b1;
            copy_request[lane] = 1'b1;
            repeat (length) @(negedge core_clock);
            copy_request[lane] = 1'b0;
            repeat (26) @(negedge core_clock);
            #(3.0 * CFG_PERIOD);
            copy_open[lane] = 1'b0;
            copy_count[order[index]]++;
            if (!copy_seen[lane]) begin
                copy_missed[order[index]]++;
                report($sformatf("core %0.3f ns, lane %0d: copy of %0d cycles not seen in STATUS[%0d]",
                                 core_period, lane, length, 17 + lane));
            end
        end
        lanes_done++;
    endtask

    // STATUS read with cfg_req held, so a read every three cfg_clk cycles
    task automatic read_status_held(input real core_period);
        int cycles;
        @(negedge cfg_clock);
        cfg_req = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 12'h011;
        cfg_wdata = '0;
        cycles = 0;
        forever begin
            @(negedge cfg_clock);
            cycles++;
            if (cfg_ack === 1'b1) begin
                cycles = 0;
                copy_reads++;
                if (cfg_err !== 1'b0) begin
                    report($sformatf("core %0.3f ns: STATUS read refused", core_period));
                end
                for (int lane = 0; lane < 4; lane++) begin
                    if (cfg_rdata[17 + lane] && copy_open[lane]) begin
                        copy_seen[lane] = 1'b1;
                    end else if (cfg_rdata[17 + lane]) begin
                        report($sformatf("core %0.3f ns, lane %0d: STATUS[%0d] reads 1 after the hold", core_period, lane, 17 + lane));
                    end
                end
                if (lanes_done == 4) begin
                    break;
                end
            end else if (cycles > 10) begin
                report($sformatf("core %0.3f ns: no cfg_ack for a STATUS read", core_period));
                break;
            end
        end
        cfg_req = 1'b0;
    endtask

    task automatic expect_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input logic refused_expected, input logic [31:0] expected, input string where);
        logic        acked;
        logic        refused;
        logic [31:0] rdata;
        access(write, address, data, 200, acked, refused, rdata);
        if (!acked) begin
            report($sformatf("%s: no cfg_ack for the %s of 0x%03h", where, write ? "write" : "read", address));
        end else if (refused !== refused_expected || rdata !== expected) begin
            report($sformatf("%s: %s of 0x%03h gives cfg_err %b and 0x%08h, expected %b and 0x%08h",
                             where, write ? "write" : "read", address, refused, rdata, refused_expected, expected));
        end
    endtask

    task automatic wait_ready(input string where);
        logic        acked;
        logic        refused;
        logic [31:0] rdata;
        int          tries;
        tries = 0;
        do begin
            access(1'b0, 12'h011, '0, 10, acked, refused, rdata);
            tries++;
        end while (!rdata[5] && tries < 200);
        if (!rdata[5]) begin
            report($sformatf("%s: STATUS.core ready never rose", where));
        end
    endtask

    task automatic wait_applied(input string where);
        logic        acked;
        logic        refused;
        logic [31:0] rdata;
        int          tries;
        tries = 0;
        do begin
            access(1'b0, 12'h010, '0, 10, acked, refused, rdata);
            tries++;
        end while (rdata[0] && tries < 200);
        if (rdata[0]) begin
            report($sformatf("%s: apply still pending", where));
        end
    endtask

    task automatic expect_settings(input logic enable, input logic [15:0] profile, input string where);
        if (setting_enable !== enable || setting_profile !== profile) begin
            report($sformatf("%s: core runs with enable %b and profile 0x%04h, expected %b and 0x%04h",
                             where, setting_enable, setting_profile, enable, profile));
        end
    endtask

    // Access raised at once, without waiting for an edge
    task automatic access_raised(input logic [11:0] address, output logic acked, output logic refused,
                                 output logic [31:0] rdata);
        int cycles;
        cfg_req = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = address;
        cfg_wdata = '0;
        cycles = 0;
        acked = 1'b0;
        do begin
            @(negedge cfg_clock);
            cycles++;
            acked = cfg_ack;
        end while (!acked && cycles < 100);
        refused = cfg_err;
        rdata = cfg_rdata;
        cfg_req = 1'b0;
    endtask

    task automatic cfg_reset_alone();
        cfg_reset_pin_n = 1'b0;
        #(RESET_LENGTH);
        cfg_reset_pin_n = 1'b1;
    endtask

    task automatic core_reset_alone();
        core_reset_pin_n = 1'b0;
        #(RESET_LENGTH);
        core_reset_pin_n = 1'b1;
    endtask

    task automatic reset_both();
        cfg_reset_pin_n = 1'b0;
        core_reset_pin_n = 1'b0;
        #(RESET_LENGTH);
        core_reset_pin_n = 1'b1;
        cfg_reset_pin_n = 1'b1;
    endtask

    function automatic logic [11:0] random_address();
        case ($urandom_range(0, 5))
            0, 1, 2, 3: return 12'h400 | 12'($urandom_range(0, 1023));
            4: return 12'h800 | 12'($urandom_range(0, 255));
            default: return 12'hC00 | 12'($urandom_range(0, 1023));
        endcase
    endfunction

    initial begin
        logic [31:0] data;
        logic [31:0] value;
        logic [11:0] address;
        int          errors_at_start;

        for (int t = 0; t < TARGETS; t++) begin
            for (int word = 0; word < 1024; word++) begin
                memory[t][word] = $urandom;
            end
        end
        reset_both();
        wait_ready("power-up");

        // Accesses to every target at the specification's clocks, answered after 0 to 30 core cycles
        for (int trial = 0; trial < 60; trial++) begin
            answer_delay = $urandom_range(0, 30);
            address = random_address();
            data = $urandom;
            value = memory[target_of(address)][word_of(address)];
            if (target_of(address) == 5) begin
                expect_access(1'b1, address, data, 1'b1, '0, "refused write");
                expect_access(1'b0, address, '0, 1'b0, value, "capture read");
            end else begin
                expect_access(1'b0, address, '0, 1'b0, value, "read");
                expect_access(1'b1, address, data, 1'b0, '0, "write");
                expect_access(1'b0, address, '0, 1'b0, data, "read back");
            end
        end
        expect_access(1'b0, 12'h101, '0, 1'b0, 32'h15A3, "DESKEW");
        expect_access(1'b0, 12'h105, '0, 1'b0, 32'h123402, "FREQUENCY 1");

        // Core clock at 160 ns, four cfg_clk cycles: the core's acknowledge of one access is still seen
        // high when the next starts, so each access must wait for it to fall before its request.
        core_half = 80.0;
        answer_delay = 1;
        reset_both();
        wait_ready("slow core");
        begin
            logic [11:0] held_address [8];
            logic        held_write [8];
            logic [31:0] held_data [8];
            logic [31:0] expected [8];
            logic        expected_error [8];
            int          cycles;
            held_address[0] = 12'h4A7;
            held_address[1] = 12'h4A7;
            held_address[2] = 12'h833;
            held_address[3] = 12'h6F2;
            held_address[4] = 12'h833;
            held_address[5] = 12'h6F2;
            held_address[6] = 12'hC15;
            held_address[7] = 12'h104;
            held_write = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
            held_data = '{32'hC0DE_0001, 32'h0, 32'h0000_7E11, 32'h0BAD_F00D, 32'h0, 32'h0, 32'h1, 32'h0};
            expected = '{32'h0, 32'hC0DE_0001, 32'h0, 32'h0, 32'h0000_7E11, 32'h0BAD_F00D, 32'h0, 32'hFEDC01};
            expected_error = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
            @(negedge cfg_clock);
            cfg_req = 1'b1;
            cfg_write = held_write[0];
            cfg_addr = held_address[0];
            cfg_wdata = held_data[0];
            for (int index = 0; index < 8; index++) begin
                cycles = 0;
                do begin
                    @(negedge cfg_clock);
                    cycles++;
                end while (cfg_ack !== 1'b1 && cycles < 400);
                if (cfg_ack !== 1'b1) begin
                    report($sformatf("slow core, held cfg_req, access %0d (%s of 0x%03h): no cfg_ack after %0d cycles",
                                     index, held_write[index] ? "write" : "read", held_address[index], cycles));
                    break;
                end
                if (cfg_err !== expected_error[index] || cfg_rdata !== expected[index]) begin
                    report($sformatf("slow core, held cfg_req, access %0d to 0x%03h: cfg_err %b, cfg_rdata 0x%08h, expected %b and 0x%08h",
                                     index, held_address[index], cfg_err, cfg_rdata, expected_error[index], expected[index]));
                end
                if (index < 7) begin
                    cfg_write = held_write[index + 1];
                    cfg_addr = held_address[index + 1];
                    cfg_wdata = held_data[index + 1];
                end
            end
            cfg_req = 1'b0;
            cfg_write = 1'b0;
        end

        // Single accesses at the slow core
        for (int trial = 0; trial < 12; trial++) begin
            address = random_address();
            if (target_of(address) == 5) begin
                address = 12'h400 | address[9:0];
            end
            data = $urandom;
            expect_access(1'b1, address, data, 1'b0, '0, "slow core write");
            expect_access(1'b0, address, '0, 1'b0, data, "slow core read back");
        end

        // Core reset alone at both core clocks, with a shadow write as soon as STATUS.core ready reads 1.
        // The write must be accepted, so the apply that the bridge repeats after the reset, or a host
        // apply pending at the reset, has to end before core ready rises.
        for (int speed = 0; speed < 2; speed++) begin
            real         core_period;
            logic [15:0] profile;
            logic [15:0] next;
            string       where;
            int          cases;
            int          failing;
            int          errors_before;
            core_period = speed == 0 ? 7.142 : 6.25;
            core_half = core_period / 2.0;
            // Power-up with the core's reset pin released 0 to 157.5 ns after the port's. A shadow write
            // as soon as core ready reads 1 is accepted, so core ready waits for the repeated apply.
            cases = 0;
            failing = 0;
            for (int point = 0; point < 64; point++) begin
                where = $sformatf("core %0.3f ns, power-up, core reset released %0.1f ns after the port's", core_period,
                                  real'(point) * 2.5);
                errors_before = errors;
                cfg_reset_pin_n = 1'b0;
                core_reset_pin_n = 1'b0;
                #(RESET_LENGTH);
                cfg_reset_pin_n = 1'b1;
                #(real'(point) * 2.5);
                core_reset_pin_n = 1'b1;
                wait_ready(where);
                expect_access(1'b1, 12'h002, 32'h1111, 1'b0, '0, where);
                wait_applied(where);
                cases++;
                failing += int'(errors != errors_before);
            end
            $display("core %0.3f ns: %0d power-ups, %0d failed", core_period, cases, failing);

            reset_both();
            wait_ready("repeat");
            wait_applied("repeat, power-up");
            expect_access(1'b1, 12'h002, {16'h0, profile}, 1'b0, '0, "repeat, set-up");
            expect_access(1'b1, 12'h001, 32'h3, 1'b0, '0, "repeat, set-up");
            expect_access(1'b1, 12'h010, 32'h1, 1'b0, '0, "repeat, set-up");
            wait_applied("repeat, set-up");
            cases = 0;
            failing = 0;

            // Committed set, reset at eight phases of cfg_clk
            for (int phase = 0; phase < 8; phase++) begin
                where = $sformatf("core %0.3f ns, committed set, reset phase %0d", core_period, phase);
                errors_before = errors;
                next = profile + 16'h1111;
                @(negedge cfg_clock);
                #(real'(phase) * CFG_PERIOD / 8.0 + 0.37);
                core_reset_alone();
                wait_ready(where);
                expect_settings(1'b1, profile, where);
                expect_access(1'b1, 12'h002, {16'h0, next}, 1'b0, '0, where);
                expect_access(1'b1, 12'h010, 32'h1, 1'b0, '0, where);
                wait_applied(where);
                expect_settings(1'b1, next, where);
                profile = next;
                cases++;
                failing += int'(errors != errors_before);
            end

            // APPLY written just before the reset, so that it is pending at the reset or taken
            // just before it and repeated
            for (int point = 0; point < 16; point++) begin
                logic        acked;
                logic        refused;
                logic [31:0] rdata;
                where = $sformatf("core %0.3f ns, APPLY %0.2f ns before the reset", core_period, real'(point) * 2.5 * core_period + 0.61);
                next = profile ^ 16'h0F0F;
                errors_before = errors;
                expect_access(1'b1, 12'h002, {16'h0, next}, 1'b0, '0, where);
                fork
                    access(1'b1, 12'h010, 32'h1, 10, acked, refused, rdata);
                    begin
                        @(posedge cfg_req);
                        #(real'(point) * 2.5 * core_period + 0.61);
                        core_reset_alone();
                    end
                join
                if (!acked || refused) begin
                    report($sformatf("%s: APPLY gives cfg_ack %b and cfg_err %b", where, acked, refused));
                end
                wait_ready(where);
                expect_settings(1'b1, next, where);
                expect_access(1'b1, 12'h002, {16'h0, profile}, 1'b0, '0, where);
                expect_access(1'b1, 12'h010, 32'h1, 1'b0, '0, where);
                wait_applied(where);
                expect_settings(1'b1, profile, where);
                cases++;
                failing += int'(errors != errors_before);
            end

            // Unapplied shadow write: no repeat, core ready without delay, STATUS.apply needed
            where = $sformatf("core %0.3f ns, unapplied write", core_period);
            next = profile + 16'h0101;
            errors_before = errors;
            expect_access(1'b1, 12'h002, {16'h0, next}, 1'b0, '0, where);
            core_reset_alone();
            wait_ready(where);
            expect_access(1'b0, 12'h011, '0, 1'b0, 32'h0020_0030, where);
            expect_settings(1'b0, 16'h0, where);
            expect_access(1'b1, 12'h010, 32'h1, 1'b0, '0, where);
            wait_applied(where);
            expect_settings(1'b1, next, where);
            cases++;
            failing += int'(errors != errors_before);
            $display("core %0.3f ns: %0d core resets alone, %0d failed", core_period, cases, failing);
            profile = next;

            // cfg reset alone with the core running and every lane locked, at eight phases of cfg_clk.
            // A coefficient read or a STATUS read raised 0 to 3 cycles after the pin rises is served.
            lanes_locked = 4'hF;
            cases = 0;
            failing = 0;
            for (int phase = 0; phase < 8; phase++) begin
                for (int delay = 0; delay < 4; delay++) begin
                    for (int target = 0; target < 2; target++) begin
                        logic        acked;
                        logic        refused;
                        logic [31:0] rdata;
                        logic [11:0] address;
                        logic [31:0] wanted;
                        address = (target == 0) ? 12'h5F3 : 12'h011;
                        wanted = (target == 0) ? memory[1][word_of(address)] : 32'h0000_003F;
                        where = $sformatf("core %0.3f ns, cfg reset phase %0d, %s raised %0d cycles after", core_period,
                                          phase, (target == 0) ? "coefficient read" : "STATUS read", delay);
                        @(negedge cfg_clock);
                        #(real'(phase) * CFG_PERIOD / 8.0 + 0.37);
                        cfg_reset_alone();
                        if (delay > 0) begin
                            repeat (delay) @(posedge cfg_clock);
                            #1;
                        end
                        access_raised(address, acked, refused, rdata);
                        if (!acked || refused || rdata !== wanted) begin
                            report($sformatf("%s: cfg_ack %b, cfg_err %b, 0x%08h, expected 0x%08h", where, acked, refused, rdata, wanted));
                            failing++;
                        end
                        cases++;
                    end
                end
            end
            expect_settings(1'b1, profile, "cfg resets alone");
            lanes_locked = '0;
            $display("core %0.3f ns: %0d first accesses after a cfg reset, %0d failed", core_period, cases, failing);

            // cfg reset while the core waits for APPLY after an unapplied write: no apply, and a live
            // word written meanwhile stays
            begin
                logic        acked;
                logic        refused;
                logic [31:0] rdata;
                int          applies_before;
                where = $sformatf("core %0.3f ns, cfg reset while apply needed", core_period);
                errors_before = errors;
                expect_access(1'b1, 12'h002, {16'h0, profile ^ 16'h3333}, 1'b0, '0, where);
                core_reset_alone();
                wait_ready(where);
                expect_access(1'b0, 12'h011, '0, 1'b0, 32'h0020_0030, where);
                applies_before = apply_count;
                expect_access(1'b1, 12'h7F2, 32'h00C0_FFEE, 1'b0, '0, where);
                cfg_reset_alone();
                repeat (4) @(negedge cfg_clock);
                expect_access(1'b0, 12'h011, '0, 1'b0, 32'h0000_0030, where);
                #2us;
                if (apply_count != applies_before) begin
                    report($sformatf("%s: %0d applies taken, profile load %b", where, apply_count - applies_before, last_load));
                end
                expect_settings(1'b0, 16'h0, where);
                expect_access(1'b0, 12'h7F2, '0, 1'b0, 32'h00C0_FFEE, where);
                expect_access(1'b1, 12'h002, {16'h0, profile}, 1'b0, '0, where);
                expect_access(1'b1, 12'h001, 32'h3, 1'b0, '0, where);
                expect_access(1'b1, 12'h010, 32'h1, 1'b0, '0, where);
                wait_applied(where);
                expect_settings(1'b1, profile, where);
                if (apply_count != applies_before + 1 || last_load !== 4'hF) begin
                    report($sformatf("%s: APPLY gives %0d applies and profile load %b, expected 1 and 1111", where,
                                     apply_count - applies_before, last_load));
                end
                $display("core %0.3f ns: cfg reset while apply needed %s", core_period, (errors == errors_before) ? "passed" : "failed");
            end
        end

        // Core clock of 40 to 49.8 ns, near scan_clk: the copies of every profile at the repeated apply
        // outlast its handshake, and the STATUS read that first shows core ready must show no copy busy
        model_copies = 1'b1;
        errors_at_start = errors;
        for (int trial = 0; trial < 8; trial++) begin
            logic        acked;
            logic        refused;
            logic [31:0] rdata;
            int          tries;
            core_half = 20.0 + real'(trial) * 0.7;
            reset_both();
            tries = 0;
            do begin
                access(1'b0, 12'h011, '0, 10, acked, refused, rdata);
                tries++;
            end while (!rdata[5] && tries < 400);
            if (!rdata[5] || rdata[20:17] !== 4'b0000) begin
                report($sformatf("core %0.1f ns, power-up %0d: STATUS reads 0x%08h as core ready rises", 2.0 * core_half, trial, rdata));
            end
            wait_applied("slow core, power-up");
            #(real'(trial) * 13.0);
        end
        model_copies = 1'b0;
        $display("core 40 to 49.8 ns: 8 power-ups, %0d with copy busy as core ready rises", errors - errors_at_start);
        #10us;

        // Profile copies of 1, 17 and 19 core cycles on every lane at random times, while the host reads
        // STATUS back to back. Every copy must be seen in at least one read at both core clocks.
        for (int speed = 0; speed < 2; speed++) begin
            real         core_period;
            logic        acked;
            logic        refused;
            logic [31:0] rdata;
            core_period = speed == 0 ? 7.142 : 6.25;
            core_half = core_period / 2.0;
            reset_both();
            wait_ready("copy busy");
            copy_count = '{0, 0, 0};
            copy_missed = '{0, 0, 0};
            copy_reads = 0;
            lanes_done = 0;
            fork
                read_status_held(core_period);
                copy_lane(0, core_period);
                copy_lane(1, core_period);
                copy_lane(2, core_period);
                copy_lane(3, core_period);
            join
            for (int kind = 0; kind < 3; kind++) begin
                $display("core %0.3f ns: %0d copies of %0d cycles, %0d missed", core_period, copy_count[kind],
                         COPY_LENGTHS[kind], copy_missed[kind]);
            end
            $display("core %0.3f ns: %0d STATUS reads", core_period, copy_reads);

            // Hold long over
            #3us;
            access(1'b0, 12'h011, '0, 10, acked, refused, rdata);
            if (!acked || rdata[20:17] !== 4'b0000) begin
                report($sformatf("core %0.3f ns: STATUS reads 0x%08h 3 us after the last copy", core_period, rdata));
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
        #3ms;
        $display("UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
