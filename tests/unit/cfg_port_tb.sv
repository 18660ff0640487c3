// Unit test of the register port and bridge with behavioural memory targets in the core
`timescale 1ns/1ps
module cfg_port_tb;

    logic        cfg_clock = 1'b0;
    logic        core_clock = 1'b0;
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

    logic        frame_boundary = 1'b0;
    logic        setting_enable;
    logic        setting_adapt;
    logic        setting_train;
    logic        setting_capture;
    logic        setting_capture_once;
    logic [15:0] setting_profile;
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

    logic         host_write;
    logic [9:0]   host_address;
    logic [31:0]  host_wdata;
    logic [3:0]   coefficient_request;
    logic [3:0]   coefficient_ack = '0;
    logic [127:0] coefficient_rdata = '0;
    logic [3:0]   coefficient_error = '0;
    logic         preamble_request;
    logic         preamble_ack = 1'b0;
    logic [31:0]  preamble_rdata = '0;
    logic         preamble_error = 1'b0;
    logic         capture_request;
    logic         capture_ack = 1'b0;
    logic [31:0]  capture_rdata = '0;
    logic         capture_error = 1'b0;

    logic [3:0]   fifo_overflow_event = '0;
    logic [3:0]   queue_overflow = '0;
    logic         deskew_error = 1'b0;
    logic [95:0]  frequency;
    logic [3:0]   locked = 4'b0101;
    logic [3:0]   copy_busy = '0;

    int          errors = 0;
    int          longest = 0;
    int          sweep_refused = 0;
    int          sweep_refused_with_effect = 0;
    bit          corrupt = 1'b0;
    int          apply_strobes = 0;
    logic [3:0]  last_profile_load = '0;
    logic [31:0] memory [6][256];

    always #20.0 cfg_clock = ~cfg_clock;
    always #3.571 core_clock = ~core_clock;

    assign frequency = {24'h400004, 24'hC00003, 24'h123402, 24'hFEDC01};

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
        .clock(cfg_clock), .reset_n(cfg_reset_n), .scan_enable(1'b0),
        .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack), .cfg_err(cfg_err), .cfg_rdata(cfg_rdata),
        .bridge_start(bridge_start), .bridge_write(bridge_write), .bridge_address(bridge_address),
        .bridge_wdata(bridge_wdata), .bridge_done(bridge_done), .bridge_error(bridge_error),
        .bridge_rdata(bridge_rdata), .apply_start(apply_start), .apply_pending(apply_pending),
        .core_ready(core_ready), .core_fresh(core_fresh), .set_unapplied(set_unapplied),
        .status_locked(status_locked), .status_frame_sync(status_frame_sync),
        .status_fifo_overflow(status_fifo_overflow), .status_queue_overflow(status_queue_overflow),
        .status_deskew_error(status_deskew_error), .status_copy_busy(status_copy_busy),
        .shadow_control(shadow_control), .shadow_profile(shadow_profile),
        .shadow_frame_length(shadow_frame_length), .shadow_preamble_length(shadow_preamble_length),
        .shadow_loop(shadow_loop), .shadow_lms(shadow_lms), .shadow_lock(shadow_lock)
    );

    cfg_bridge u_bridge (
        .cfg_clock(cfg_clock), .cfg_reset_n(cfg_reset_n), .core_clock(core_clock), .core_reset_n(core_reset_n),
        .scan_enable(1'b0),
        .bridge_start(bridge_start), .bridge_write(bridge_write), .bridge_address(bridge_address),
        .bridge_wdata(bridge_wdata), .bridge_done(bridge_done), .bridge_error(bridge_error),
        .bridge_rdata(bridge_rdata), .apply_start(apply_start), .apply_pending(apply_pending),
        .core_ready(core_ready), .set_unapplied(set_unapplied), .status_fresh(core_fresh),
        .status_locked(status_locked), .status_frame_sync(status_frame_sync),
        .status_fifo_overflow(status_fifo_overflow), .status_queue_overflow(status_queue_overflow),
        .status_deskew_error(status_deskew_error), .status_copy_busy(status_copy_busy),
        .shadow_control(shadow_control), .shadow_profile(shadow_profile),
        .shadow_frame_length(shadow_frame_length), .shadow_preamble_length(shadow_preamble_length),
        .shadow_loop(shadow_loop), .shadow_lms(shadow_lms), .shadow_lock(shadow_lock),
        .frame_boundary(frame_boundary), .decision_valid(1'b1), .setting_enable(setting_enable), .setting_adapt(setting_adapt),
        .setting_train(setting_train), .setting_capture(setting_capture), .setting_capture_once(setting_capture_once),
        .setting_profile(setting_profile), .setting_frame_length(setting_frame_length),
        .setting_preamble_length(setting_preamble_length), .setting_proportional_shift(setting_proportional_shift),
        .setting_integral_shift(setting_integral_shift), .setting_ffe_step(setting_ffe_step),
        .setting_dfe_step(setting_dfe_step), .setting_level_step(setting_level_step),
        .setting_lock_limit(setting_lock_limit), .setting_lock_count(setting_lock_count),
        .setting_lock_floor(setting_lock_floor), .apply_strobe(apply_strobe), .stream_idle(stream_idle),
        .profile_load(profile_load),
        .host_write(host_write), .host_address(host_address), .host_wdata(host_wdata),
        .coefficient_request(coefficient_request), .coefficient_ack(coefficient_ack),
        .coefficient_rdata(coefficient_rdata), .coefficient_error(coefficient_error),
        .preamble_request(preamble_request), .preamble_ack(preamble_ack), .preamble_rdata(preamble_rdata),
        .preamble_error(preamble_error), .capture_request(capture_request), .capture_ack(capture_ack),
        .capture_rdata(capture_rdata), .capture_error(capture_error),
        .fifo_overflow_event(fifo_overflow_event), .queue_overflow(queue_overflow), .deskew_error(deskew_error),
        .deskew(12'h5A3), .frame_sync(1'b1), .capture_next_entry(9'd17), .capture_wrapped(1'b1),
        .capture_done(1'b0), .frequency(frequency), .locked(locked), .copy_busy(copy_busy)
    );

    // Behavioural targets: six memories (four coefficient, preamble, capture), each answering after
    // a random delay, and refusing writes to the capture ring
    always @(posedge core_clock) begin
        logic [5:0] request;
        request = {capture_request, preamble_request, coefficient_request};
        coefficient_ack <= '0;
        preamble_ack <= 1'b0;
        capture_ack <= 1'b0;
        coefficient_error <= '0;
        preamble_error <= 1'b0;
        capture_error <= 1'b0;
        if ($countones(request) > 1) begin
            $error("several targets requested at once: %b", request);
            errors++;
        end
        for (int target = 0; target < 6; target++) begin
            if (request[target] && !(target < 4 ? coefficient_ack[target] : (target == 4 ? preamble_ack : capture_ack)) && ($urandom_range(7) == 0)) begin
                logic [31:0] data;
                logic        refuse;
                data = memory[target][host_address[7:0]];
                refuse = (target == 5) && host_write;
                if (host_write && !refuse) begin
                    memory[target][host_address[7:0]] = host_wdata;
                end
                if (target < 4) begin
                    coefficient_ack[target] <= 1'b1;
                    coefficient_error[target] <= refuse;
                    coefficient_rdata[32 * target +: 32] <= data;
                end else if (target == 4) begin
                    preamble_ack <= 1'b1;
                    preamble_rdata <= data;
                end else begin
                    capture_ack <= 1'b1;
                    capture_error <= refuse;
                    capture_rdata <= data;
                end
            end
        end
    end

    always @(posedge core_clock) begin
        if (apply_strobe) begin
            apply_strobes++;
            last_profile_load = profile_load;
        end
    end

    // Read data and error only with their done or acknowledge
    always @(posedge cfg_clock) begin
        if (cfg_reset_n && !bridge_done && (bridge_rdata !== '0 || bridge_error)) begin
            $error("bridge answer %h without done", bridge_rdata);
            errors++;
        end
        if (cfg_reset_n && !cfg_ack && (cfg_rdata !== '0 || cfg_err)) begin
            $error("cfg_rdata %h without cfg_ack", cfg_rdata);
            errors++;
        end
    end

    // Host access: returns read data, error and the cycles from the first cycle the request is seen
    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output int cycles);
        @(posedge cfg_clock);
        #1;
        access_now(write, address, wdata, rdata, error, cycles);
    endtask

    // The same, raised at once
    task automatic access_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int cycles);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = wdata;
        cycles = 0;
        do begin
            @(posedge cfg_clock);
            cycles++;
        end while (!cfg_ack && cycles < 100);
        rdata = cfg_rdata;
        error = cfg_err;
        if (!cfg_ack) begin
            $error("no acknowledge for %h", address);
            errors++;
        end
        #1;
        cfg_req = 1'b0;
        cycles = cycles - 1;
    endtask

    task automatic check(input string what, input logic [31:0] actual, input logic [31:0] wanted);
        if (corrupt && what == "ID") begin
            wanted = wanted ^ 32'h1;
        end
        if (actual !== wanted) begin
            $error("%s: %h, expected %h", what, actual, wanted);
            errors++;
        end
    endtask

    task automatic read_check(input string what, input logic [11:0] address, input logic [31:0] wanted,
                              input bit wanted_error);
        logic [31:0] rdata;
        bit          error;
        int          cycles;
        access(1'b0, address, '0, rdata, error, cycles);
        check({what, " error"}, 32'(error), 32'(wanted_error));
        check(what, rdata, wanted);
        if (what == "first access after cfg reset") begin
            if (cycles < 2 || cycles > 4) begin
                $error("%s answered after %0d cycles", what, cycles);
                errors++;
            end
        end else if (address[11:8] == 4'h0 || !(address[11:8] == 4'h1 || address[11:10] != 2'b00)) begin
            check({what, " cycles"}, cycles, 2);
        end else if (cycles > 24) begin
            $error("%s answered after %0d cycles", what, cycles);
            errors++;
        end
        if (cycles > longest) begin
            longest = cycles;
        end
    endtask

    task automatic write_check(input string what, input logic [11:0] address, input logic [31:0] wdata,
                               input bit wanted_error);
        logic [31:0] rdata;
        bit          error;
        int          cycles;
        access(1'b1, address, wdata, rdata, error, cycles);
        check({what, " error"}, 32'(error), 32'(wanted_error));
        check({what, " rdata"}, rdata, 32'd0);
        if (cycles > 24) begin
            $error("%s answered after %0d cycles", what, cycles);
            errors++;
        end
    endtask

    task automatic wait_apply_done();
        int count;
        logic [31:0] rdata;
        bit error;
        int cycles;
        count = 0;
        do begin
            access(1'b0, 12'h010, '0, rdata, error, cycles);
            count++;
        end while (rdata[0] && count < 50);
        if (rdata[0]) begin
            $error("apply still pending");
            errors++;
        end
    endtask

    // STATUS.apply needed is bit 21, core ready bit 5
    task automatic apply_needed_check(input string what, input bit wanted);
        logic [31:0] rdata;
        bit          error;
        int          cycles;
        access(1'b0, 12'h011, '0, rdata, error, cycles);
        check({what, " error"}, 32'(error), 0);
        check({what, " core ready"}, 32'(rdata[5]), 1);
        check(what, 32'(rdata[21]), 32'(wanted));
    endtask

    task automatic core_reset_pulse();
        core_reset_pin_n = 1'b0;
        repeat (16) @(posedge cfg_clock);
        core_reset_pin_n = 1'b1;
    endtask

    task automatic wait_core_ready();
        logic [31:0] rdata;
        bit          error;
        int          cycles;
        int          count;
        count = 0;
        do begin
            access(1'b0, 12'h011, '0, rdata, error, cycles);
            count++;
        end while (!rdata[5] && count < 50);
        if (!rdata[5]) begin
            $error("core not ready after its reset");
            errors++;
        end
    endtask

    // Long enough for an automatic apply to be requested, seen and taken, with frame boundaries
    task automatic wait_with_boundaries();
        for (int boundary = 0; boundary < 8; boundary++) begin
            repeat (5) @(posedge cfg_clock);
            pulse_boundary();
        end
    endtask

    task automatic pulse_boundary();
        @(posedge core_clock);
        #1;
        frame_boundary = 1'b1;
        @(posedge core_clock);
        #1;
        frame_boundary = 1'b0;
    endtask

    initial begin
        logic [31:0] rdata;
        bit          error;
        int          cycles;
        int          strobes_before;

        corrupt = $test$plusargs("corrupt");
        for (int target = 0; target < 6; target++) begin
            for (int word = 0; word < 256; word++) begin
                memory[target][word] = {target[7:0], 8'h00, word[15:0]};
            end
        end

        // Both resets, cfg released first
        repeat (20) @(posedge cfg_clock);
        cfg_reset_pin_n = 1'b1;
        repeat (3) @(posedge cfg_clock);
        core_reset_pin_n = 1'b1;

        // Automatic apply after the core reset, with every profile copied
        repeat (8) @(posedge cfg_clock);
        wait_apply_done();
        check("strobes after reset", apply_strobes, 1);
        check("profile load after reset", 32'(last_profile_load), 32'hF);
        check("lock floor after reset", 32'(setting_lock_floor), 32'd64);

        // cfg_clk registers and their reset values
        read_check("ID", 12'h000, 32'h4B520103, 1'b0);
        read_check("CONTROL", 12'h001, 32'h0, 1'b0);
        read_check("FRAME", 12'h003, {7'd0, 9'd64, 16'd4096}, 1'b0);
        read_check("LOOP", 12'h004, {24'd0, 4'd12, 4'd4}, 1'b0);
        read_check("LMS", 12'h005, {20'd0, 4'd12, 4'd12, 4'd12}, 1'b0);
        read_check("LOCK", 12'h006, {8'd0, 8'd64, 8'd16, 8'd56}, 1'b0);
        read_check("unused", 12'h007, 32'h0, 1'b1);
        read_check("gap", 12'h200, 32'h0, 1'b1);
        read_check("gap high", 12'h9FF, 32'h0, 1'b1);
        write_check("ID write", 12'h000, 32'h1, 1'b1);
        write_check("STATUS write", 12'h011, 32'h1, 1'b1);

        // Shadow writes, read back with unused bits 0
        write_check("PROFILE write", 12'h002, 32'hFFFE_4321, 1'b0);
        read_check("PROFILE", 12'h002, 32'h0000_4321, 1'b0);
        write_check("CONTROL write", 12'h001, 32'hFFFF_FFE1, 1'b0);
        read_check("CONTROL", 12'h001, 32'h1, 1'b0);
        write_check("LOCK write", 12'h006, 32'hFF48_0A33, 1'b0);
        read_check("LOCK", 12'h006, 32'h0048_0A33, 1'b0);

        // Apply while disabled takes effect at once
        write_check("APPLY", 12'h010, 32'h1, 1'b0);
        wait_apply_done();
        check("enable applied", 32'(setting_enable), 1);
        check("profile applied", 32'(setting_profile), 32'h4321);
        check("lock limit applied", 32'(setting_lock_limit), 32'h33);
        check("lock count applied", 32'(setting_lock_count), 32'h0A);
        check("lock floor applied", 32'(setting_lock_floor), 32'h48);
        check("profile load on change", 32'(last_profile_load), 32'hF);

        // With enable set, the next apply waits for a frame boundary and refuses shadow writes
        write_check("PROFILE write 2", 12'h002, 32'h0000_4521, 1'b0);
        strobes_before = apply_strobes;
        write_check("APPLY 2", 12'h010, 32'h1, 1'b0);
        read_check("APPLY pending", 12'h010, 32'h1, 1'b0);
        write_check("shadow write while pending", 12'h002, 32'h0, 1'b1);
        write_check("APPLY while pending", 12'h010, 32'h1, 1'b1);
        read_check("PROFILE unchanged", 12'h002, 32'h4521, 1'b0);
        check("no apply before boundary", apply_strobes, strobes_before);
        check("profile before boundary", 32'(setting_profile), 32'h4321);
        pulse_boundary();
        wait_apply_done();
        check("one apply at boundary", apply_strobes, strobes_before + 1);
        check("profile after boundary", 32'(setting_profile), 32'h4521);
        check("profile load of channel 2 only", 32'(last_profile_load), 32'h4);

        // PROFILE.reload copies every channel's profile, unchanged selections included
        write_check("PROFILE reload", 12'h002, 32'h0001_4521, 1'b0);
        read_check("PROFILE reload", 12'h002, 32'h0001_4521, 1'b0);
        strobes_before = apply_strobes;
        write_check("APPLY reload", 12'h010, 32'h1, 1'b0);
        read_check("APPLY pending with reload", 12'h010, 32'h1, 1'b0);
        pulse_boundary();
        wait_apply_done();
        check("apply with reload", apply_strobes, strobes_before + 1);
        check("profile load on reload", 32'(last_profile_load), 32'hF);
        check("profile with reload", 32'(setting_profile), 32'h4521);
        write_check("PROFILE no reload", 12'h002, 32'h0000_4521, 1'b0);
        write_check("APPLY unchanged", 12'h010, 32'h1, 1'b0);
        read_check("APPLY pending unchanged", 12'h010, 32'h1, 1'b0);
        pulse_boundary();
        wait_apply_done();
        check("apply unchanged", apply_strobes, strobes_before + 2);
        check("no profile load when unchanged", 32'(last_profile_load), 32'h0);

        // Core registers
        read_check("STICKY clear", 12'h100, 32'h0, 1'b0);
        @(posedge core_clock);
        #1;
        fifo_overflow_event = 4'b0100;
        queue_overflow = 4'b0001;
        deskew_error = 1'b1;
        @(posedge core_clock);
        #1;
        fifo_overflow_event = '0;
        queue_overflow = '0;
        deskew_error = 1'b0;
        read_check("STICKY set", 12'h100, 32'h114, 1'b0);
        repeat (4) @(posedge cfg_clock);
        read_check("STATUS", 12'h011, {11'd0, 4'd0, 1'b1, 4'b0001, 4'b0100, 1'b0, 1'b0, 1'b1, 1'b1, 4'b0101}, 1'b0);
        write_check("STICKY W1C", 12'h100, 32'h104, 1'b0);
        read_check("STICKY after clear", 12'h100, 32'h010, 1'b0);
        fork
            write_check("STICKY clear while set", 12'h100, 32'h010, 1'b0);
            begin
                repeat (40) @(posedge core_clock);
                #1;
                queue_overflow = 4'b0001;
                repeat (200) @(posedge core_clock);
                #1;
                queue_overflow = '0;
            end
        join
        read_check("STICKY set wins", 12'h100, 32'h010, 1'b0);
        read_check("DESKEW", 12'h101, 32'h15A3, 1'b0);
        read_check("CAPTURE_STATUS", 12'h102, 32'h211, 1'b0);
        read_check("FREQUENCY 2", 12'h106, 32'hC00003, 1'b0);
        read_check("FREQUENCY 3", 12'h107, 32'h400004, 1'b0);
        read_check("core unused", 12'h103, 32'h0, 1'b1);
        write_check("DESKEW write", 12'h101, 32'h1, 1'b1);

        // Memory windows
        write_check("coefficient 2 write", 12'h6F3, 32'hA5A5_0001, 1'b0);
        read_check("coefficient 2 read", 12'h6F3, 32'hA5A5_0001, 1'b0);
        read_check("coefficient 0 read", 12'h4F3, {8'd0, 8'd0, 16'h00F3}, 1'b0);
        read_check("coefficient 3 read", 12'h710, {8'd3, 8'd0, 16'h0010}, 1'b0);
        write_check("preamble write", 12'h805, 32'h0000_1234, 1'b0);
        read_check("preamble read", 12'h805, 32'h0000_1234, 1'b0);
        read_check("capture read", 12'hC21, {8'd5, 8'd0, 16'h0021}, 1'b0);
        write_check("capture write", 12'hC21, 32'h1, 1'b1);

        // Core reset: an access in flight and one during the reset are refused
        fork
            write_check("write in flight at core reset", 12'h512, 32'hDEAD_BEEF, 1'b1);
            begin
                @(posedge core_clock iff (coefficient_request != 0 || (cfg_req && cfg_addr == 12'h512 && u_bridge.access_request)));
                #1;
                core_reset_pin_n = 1'b0;
            end
        join
        read_check("read during core reset", 12'h412, 32'h0, 1'b1);
        read_check("STATUS during core reset", 12'h011, 32'h0, 1'b0);
        repeat (16) @(posedge cfg_clock);
        strobes_before = apply_strobes;
        core_reset_pin_n = 1'b1;
        read_check("first access after core reset", 12'h100, 32'h0, 1'b1);
        repeat (8) @(posedge cfg_clock);
        wait_apply_done();
        check("apply after core reset", apply_strobes, strobes_before + 1);
        check("profile load after core reset", 32'(last_profile_load), 32'hF);
        check("profile after core reset", 32'(setting_profile), 32'h4521);
        read_check("core ready", 12'h011, {11'd0, 4'd0, 1'b0, 4'd0, 4'd0, 1'b0, 1'b0, 1'b1, 1'b1, 4'b0101}, 1'b0);

        // Each lock and copy status bit reaches STATUS when it changes alone, both ways
        for (int step = 0; step < 16; step++) begin
            int lane;
            lane = step / 4;
            @(posedge core_clock);
            #1;
            locked = (step % 4 == 0) ? 4'b0101 ^ (4'b0001 << lane) : 4'b0101;
            copy_busy = (step % 4 == 2) ? 4'b0001 << lane : 4'b0000;
            repeat (4) @(posedge cfg_clock);
            read_check("STATUS lock and copy bits", 12'h011, {11'd0, copy_busy, 1'b0, 4'd0, 4'd0, 1'b0, 1'b0, 1'b1, 1'b1, locked}, 1'b0);
        end
        repeat (4) @(posedge cfg_clock);
        read_check("memory kept", 12'h6F3, 32'hA5A5_0001, 1'b0);
        read_check("refused write had no effect", 12'h512, {8'd1, 8'd0, 16'h0012}, 1'b0);

        // cfg reset withdraws a pending apply, and the core keeps the applied set
        write_check("LOOP write", 12'h004, 32'h0000_0033, 1'b0);
        strobes_before = apply_strobes;
        write_check("APPLY 3", 12'h010, 32'h1, 1'b0);
        #1;
        cfg_reset_pin_n = 1'b0;
        repeat (16) @(posedge cfg_clock);
        cfg_reset_pin_n = 1'b1;
        fork
            read_check("first access after cfg reset", 12'h004, {24'd0, 4'd12, 4'd4}, 1'b0);
            pulse_boundary();
        join
        repeat (10) @(posedge cfg_clock);
        check("no apply after cfg reset", apply_strobes, strobes_before);
        check("loop kept", 32'(setting_proportional_shift), 4);
        check("enable kept", 32'(setting_enable), 1);
        read_check("LOOP default", 12'h004, {24'd0, 4'd12, 4'd4}, 1'b0);
        read_check("APPLY idle", 12'h010, 32'h0, 1'b0);
        read_check("bridge after cfg reset", 12'h6F3, 32'hA5A5_0001, 1'b0);

        // Core reset at every core-cycle offset of a memory write: the access ends with its own
        // effect or with cfg_err
        for (int offset = 0; offset < 48; offset += 1) begin
            logic [31:0] old_word;
            logic [31:0] new_word;
            logic [31:0] data;
            bit          refused;
            int          spent;
            data = {8'hC0, 8'(offset), 16'h5A5A};
            read_check("sweep old_word", 12'h520 + 12'(offset), memory[1][8'h20 + offset], 1'b0);
            old_word = memory[1][8'h20 + offset];
            fork
                begin
                    access(1'b1, 12'h520 + 12'(offset), data, new_word, refused, spent);
                end
                begin
                    @(posedge cfg_clock);
                    repeat (offset) @(posedge core_clock);
                    #1;
                    core_reset_pin_n = 1'b0;
                end
            join
            repeat (16) @(posedge cfg_clock);
            core_reset_pin_n = 1'b1;
            repeat (8) @(posedge cfg_clock);
            wait_apply_done();
            new_word = memory[1][8'h20 + offset];
            if (!refused && new_word !== data) begin
                $error("sweep %0d: write acknowledged without effect", offset);
                errors++;
            end
            if (refused && new_word !== old_word) begin
                sweep_refused_with_effect++;
            end
            if (refused) begin
                sweep_refused++;
            end
        end
        $display("core reset sweep: %0d of 48 writes refused, %0d of those took effect", sweep_refused, sweep_refused_with_effect);

        // Core reset of the minimum length at every core cycle from the request of a core register
        // read and a memory read until after cfg_ack: the read ends with its word or with cfg_err.
        // Each pass starts from one of the five cfg_clk edges of the clocks' 200 ns pattern, and the
        // slow drift between the clocks moves the phase across the whole core period during a pass.
        for (int target = 0; target < 2; target++) begin
            logic [11:0] address;
            logic [31:0] wanted;
            address = (target == 0) ? 12'h101 : 12'h5A5;
            wanted = (target == 0) ? 32'h15A3 : memory[1][8'hA5];
            for (int phase = 0; phase < 5; phase++) begin
                int refused_reads;
                int reset_after_ack;
                realtime lag_low;
                realtime lag_high;
                refused_reads = 0;
                reset_after_ack = 0;
                lag_low = 10.0;
                lag_high = 0.0;
                for (int offset = 0; offset < 80; offset++) begin
                    logic [31:0] rdata;
                    bit          refused;
                    int          spent;
                    realtime     request_time;
                    realtime     reset_time;
                    realtime     ack_time;
                    while ((int'(($realtime - 20.0) / 40.0) + 1) % 5 != phase) begin
                        @(posedge cfg_clock);
                    end
                    fork
                        begin
                            access(1'b0, address, '0, rdata, refused, spent);
                            ack_time = $realtime;
                        end
                        begin
                            @(posedge cfg_clock);
                            request_time = $realtime;
                            repeat (offset) @(posedge core_clock);
                            #1;
                            core_reset_pin_n = 1'b0;
                            reset_time = $realtime;
                            #640;
                            core_reset_pin_n = 1'b1;
                        end
                        begin
                            @(posedge cfg_clock);
                            @(posedge core_clock);
                            lag_low = ($realtime - request_time < lag_low) ? $realtime - request_time : lag_low;
                            lag_high = ($realtime - request_time > lag_high) ? $realtime - request_time : lag_high;
                        end
                    join
                    if (!refused && rdata !== wanted) begin
                        $error("core reset read of %h, phase %0d, offset %0d: %h with cfg_err 0, expected %h",
                               address, phase, offset, rdata, wanted);
                        errors++;
                    end
                    if (refused) begin
                        refused_reads++;
                    end
                    if (reset_time > ack_time) begin
                        reset_after_ack++;
                    end
                    repeat (8) @(posedge cfg_clock);
                    wait_apply_done();
                end
                if (reset_after_ack == 0) begin
                    $error("core reset read of %h, phase %0d: no reset after cfg_ack", address, phase);
                    errors++;
                end
                $display("core reset read of %h, phase %0d (core edge %.2f to %.2f ns after cfg edge): %0d of 80 refused, %0d resets after cfg_ack",
                         address, phase, lag_low, lag_high, refused_reads, reset_after_ack);
            end
        end

        // No automatic apply after a core reset that follows an unapplied shadow write. The core
        // keeps its reset settings and STATUS.apply needed stays 1 until the host applies.
        write_check("CONTROL enable", 12'h001, 32'h1, 1'b0);
        write_check("APPLY enable", 12'h010, 32'h1, 1'b0);
        wait_apply_done();
        check("enable before unapplied write", 32'(setting_enable), 1);
        write_check("LOOP unapplied", 12'h004, 32'h0000_0057, 1'b0);
        apply_needed_check("apply needed before core reset", 1'b0);
        strobes_before = apply_strobes;
        core_reset_pulse();
        wait_core_ready();
        wait_with_boundaries();
        check("no automatic apply after unapplied write", apply_strobes, strobes_before);
        check("enable at reset value", 32'(setting_enable), 0);
        check("proportional shift at reset value", 32'(setting_proportional_shift), 4);
        check("integral shift at reset value", 32'(setting_integral_shift), 12);
        read_check("APPLY idle after unapplied write", 12'h010, 32'h0, 1'b0);
        apply_needed_check("apply needed after unapplied write", 1'b1);
        read_check("LOOP kept", 12'h004, 32'h0000_0057, 1'b0);

        // The host finishes its set and applies it, and every profile is copied
        write_check("LMS finishing the set", 12'h005, 32'h0000_0678, 1'b0);
        apply_needed_check("apply needed while finishing", 1'b1);
        write_check("APPLY finished set", 12'h010, 32'h1, 1'b0);
        wait_apply_done();
        check("apply of finished set", apply_strobes, strobes_before + 1);
        check("profile load of finished set", 32'(last_profile_load), 32'hF);
        check("enable of finished set", 32'(setting_enable), 1);
        check("proportional shift of finished set", 32'(setting_proportional_shift), 7);
        check("integral shift of finished set", 32'(setting_integral_shift), 5);
        check("FFE step of finished set", 32'(setting_ffe_step), 8);
        check("DFE step of finished set", 32'(setting_dfe_step), 7);
        check("level step of finished set", 32'(setting_level_step), 6);
        apply_needed_check("apply needed after APPLY", 1'b0);

        // A cfg reset makes the reset values a set with no write, so a later core reset applies them
        write_check("LOCK unapplied", 12'h006, 32'h0020_0A33, 1'b0);
        cfg_reset_pin_n = 1'b0;
        repeat (16) @(posedge cfg_clock);
        cfg_reset_pin_n = 1'b1;
        repeat (4) @(posedge cfg_clock);
        read_check("LOCK default after cfg reset", 12'h006, {8'd0, 8'd64, 8'd16, 8'd56}, 1'b0);
        strobes_before = apply_strobes;
        core_reset_pulse();
        wait_core_ready();
        wait_with_boundaries();
        check("automatic apply of reset values", apply_strobes, strobes_before + 1);
        check("profile load of reset values", 32'(last_profile_load), 32'hF);
        check("lock floor of reset values", 32'(setting_lock_floor), 64);
        apply_needed_check("apply needed after cfg reset", 1'b0);

        // An APPLY pending at a core reset is taken after it
        write_check("CONTROL enable again", 12'h001, 32'h1, 1'b0);
        write_check("APPLY enable again", 12'h010, 32'h1, 1'b0);
        wait_apply_done();
        write_check("LOOP before pending apply", 12'h004, 32'h0000_0039, 1'b0);
        strobes_before = apply_strobes;
        write_check("APPLY pending at core reset", 12'h010, 32'h1, 1'b0);
        read_check("APPLY pending before core reset", 12'h010, 32'h1, 1'b0);
        check("no apply without boundary", apply_strobes, strobes_before);
        core_reset_pulse();
        wait_core_ready();
        wait_with_boundaries();
        wait_apply_done();
        if (apply_strobes == strobes_before) begin
            $error("pending apply not taken after core reset");
            errors++;
        end
        check("proportional shift of pending apply", 32'(setting_proportional_shift), 9);
        check("integral shift of pending apply", 32'(setting_integral_shift), 3);
        check("enable of pending apply", 32'(setting_enable), 1);
        apply_needed_check("apply needed after pending apply", 1'b0);

        // cfg reset alone with the core running: a coefficient read and a STATUS read raised 0 to 3
        // cfg_clk cycles after the pin rises are served with the word and the true status
        locked = 4'b1111;
        begin
            int served;
            served = 0;
            for (int delay = 0; delay < 4; delay++) begin
                for (int target = 0; target < 2; target++) begin
                    logic [11:0] address;
                    logic [31:0] wanted;
                    string       what;
                    int          errors_before;
                    address = (target == 0) ? 12'h4F0 : 12'h011;
                    wanted = (target == 0) ? memory[0][8'hF0] : 32'h0000_003F;
                    what = $sformatf("%s raised %0d cycles after cfg reset", (target == 0) ? "coefficient read" : "STATUS read", delay);
                    errors_before = errors;
                    @(posedge cfg_clock);
                    #1;
                    cfg_reset_pin_n = 1'b0;
                    repeat (16) @(posedge cfg_clock);
                    #1;
                    cfg_reset_pin_n = 1'b1;
                    if (delay > 0) begin
                        repeat (delay) @(posedge cfg_clock);
                        #1;
                    end
                    access_now(1'b0, address, '0, rdata, error, cycles);
                    check({what, " error"}, 32'(error), 0);
                    check(what, rdata, wanted);
                    served += int'(errors == errors_before);
                end
            end
            $display("first bridge access after cfg reset: %0d of 8 served", served);
        end
        check("no apply from the cfg resets", 32'(setting_enable), 1);

        // cfg reset while the core waits for APPLY after an unapplied write: no apply, and the live
        // word that the host wrote meanwhile stays
        locked = 4'b0000;
        write_check("PROFILE unapplied", 12'h002, 32'h0000_2222, 1'b0);
        strobes_before = apply_strobes;
        core_reset_pulse();
        wait_core_ready();
        wait_with_boundaries();
        check("no automatic apply before the cfg reset", apply_strobes, strobes_before);
        read_check("STATUS apply needed", 12'h011, 32'h0020_0030, 1'b0);
        write_check("live word while apply needed", 12'h4F4, 32'h00AB_CDEF, 1'b0);
        cfg_reset_pin_n = 1'b0;
        repeat (16) @(posedge cfg_clock);
        #1;
        cfg_reset_pin_n = 1'b1;
        repeat (4) @(posedge cfg_clock);
        read_check("STATUS after cfg reset while apply needed", 12'h011, 32'h0000_0030, 1'b0);
        wait_with_boundaries();
        check("no apply after cfg reset while apply needed", apply_strobes, strobes_before);
        check("enable kept at reset value", 32'(setting_enable), 0);
        read_check("live word after cfg reset", 12'h4F4, 32'h00AB_CDEF, 1'b0);
        $display("cfg reset while apply needed: %0d applies, last profile load %b", apply_strobes - strobes_before, last_profile_load);
        write_check("APPLY after cfg reset", 12'h010, 32'h1, 1'b0);
        wait_apply_done();
        check("apply after cfg reset", apply_strobes, strobes_before + 1);
        check("profile load of first apply after core reset", 32'(last_profile_load), 32'hF);

        $display("longest read %0d cycles", longest);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #6000000;
        $error("watchdog");
        $finish;
    end

endmodule
