// Crossing between the register port and the core: access and apply handshakes, the core
// registers, the applied settings and the host bus to the memory units.
// Both handshakes are four-phase. Each side holds its request or acknowledge until it sees the
// other side's answer through two flops, and the address, data and shadow set are held stable
// meanwhile, so they are sampled only after the synchronized handshake. Each side also watches
// the other side's synchronized reset flag: an access that meets the core's flag ends with an
// error, and a core that leaves reset asks the register side for a fresh apply, which the
// register side gives only if its set holds no write since the last apply request as the core
// leaves reset, and before it reports the core ready.
module cfg_bridge (
    input  logic         cfg_clock,
    input  logic         cfg_reset_n,
    input  logic         core_clock,
    input  logic         core_reset_n,
    input  logic         scan_enable,

    // Register side
    input  logic         bridge_start,
    input  logic         bridge_write,
    input  logic [11:0]  bridge_address,
    input  logic [31:0]  bridge_wdata,
    output logic         bridge_done,
    output logic         bridge_error,
    output logic [31:0]  bridge_rdata,
    input  logic         apply_start,
    output logic         apply_pending,
    output logic         core_ready,
    input  logic         set_unapplied,
    output logic         status_fresh,
    output logic [3:0]   status_locked,
    output logic         status_frame_sync,
    output logic [3:0]   status_fifo_overflow,
    output logic [3:0]   status_queue_overflow,
    output logic         status_deskew_error,
    output logic [3:0]   status_copy_busy,
    input  logic [4:0]   shadow_control,
    input  logic [16:0]  shadow_profile,
    input  logic [15:0]  shadow_frame_length,
    input  logic [8:0]   shadow_preamble_length,
    input  logic [7:0]   shadow_loop,
    input  logic [11:0]  shadow_lms,
    input  logic [23:0]  shadow_lock,

    // Applied settings
    input  logic         frame_boundary,
    input  logic         decision_valid,
    output logic         setting_enable,
    output logic         setting_enable_next,
    output logic         setting_adapt,
    output logic         setting_train,
    output logic         setting_capture,
    output logic         setting_capture_once,
    output logic [15:0]  setting_profile,
    output logic [15:0]  setting_frame_length,
    output logic [8:0]   setting_preamble_length,
    output logic [3:0]   setting_proportional_shift,
    output logic [3:0]   setting_integral_shift,
    output logic [3:0]   setting_ffe_step,
    output logic [3:0]   setting_dfe_step,
    output logic [3:0]   setting_level_step,
    output logic [7:0]   setting_lock_limit,
    output logic [7:0]   setting_lock_count,
    output logic [7:0]   setting_lock_floor,
    output logic         apply_strobe,
    output logic         stream_idle,
    output logic [3:0]   profile_load,

    // Host bus to the memory units
    output logic         host_write,
    output logic [9:0]   host_address,
    output logic [31:0]  host_wdata,
    output logic [3:0]   coefficient_request,
    input  logic [3:0]   coefficient_ack,
    input  logic [127:0] coefficient_rdata,
    input  logic [3:0]   coefficient_error,
    output logic         preamble_request,
    input  logic         preamble_ack,
    input  logic [31:0]  preamble_rdata,
    input  logic         preamble_error,
    output logic         capture_request,
    input  logic         capture_ack,
    input  logic [31:0]  capture_rdata,
    input  logic         capture_error,

    // Core status
    input  logic [3:0]   fifo_overflow_event,
    input  logic [3:0]   queue_overflow,
    input  logic         deskew_error,
    input  logic [11:0]  deskew,
    input  logic         frame_sync,
    input  logic [8:0]   capture_next_entry,
    input  logic         capture_wrapped,
    input  logic         capture_done,
    input  logic [95:0]  frequency,
    input  logic [3:0]   locked,
    input  logic [3:0]   copy_busy
);

    localparam logic [3:0] STATE_IDLE    = 4'd0;
    localparam logic [3:0] STATE_START   = 4'd1;
    localparam logic [3:0] STATE_REQUEST = 4'd2;
    localparam logic [3:0] STATE_DECODE  = 4'd3;
    localparam logic [3:0] STATE_TARGET  = 4'd4;
    localparam logic [3:0] STATE_ANSWER  = 4'd5;
    localparam logic [3:0] STATE_CONFIRM = 4'd6;

    // Register side state
    logic [3:0]  cfg_state;
    logic        access_request;
    logic        access_write;
    logic [11:0] access_address;
    logic [31:0] access_wdata;
    logic        apply_request;
    logic        core_flag;
    logic        access_ack_seen;
    logic        apply_ack_seen;
    logic [1:0]  ready_count;
    logic        core_settled;
    logic        repeat_owed;
    logic        apply_repeat;
    logic        first_pending;
    logic        ready_hold;
    logic [1:0]  confirm_count;
    logic        captured_valid;
    logic        captured_error;
    logic [31:0] captured_rdata;
    logic [18:0] status_seen;
    logic        fresh_seen;
    logic        confirm_done;
    logic        access_load;
    logic        access_clock;
    logic        captured_load;
    logic        captured_clock;
    logic        response_enable;
    logic        response_clock;

    // Core side state
    logic [3:0]  core_state;
    logic        cfg_flag;
    logic        access_request_seen;
    logic        apply_request_seen;
    logic        access_ack;
    logic        apply_ack;
    logic        answer_error;
    logic [31:0] answer_rdata;
    logic        fresh;
    logic [11:0] held_address;
    logic [8:0]  sticky;
    logic [8:0]  sticky_clear;
    logic [18:0] status_core;
    logic [18:0] status_next;
    logic        status_enable;
    logic [4:0]  copy_hold [4];
    logic [3:0]  copy_status;
    logic        status_clock;
    logic        target_ack;
    logic        target_error;
    logic [31:0] target_rdata;
    logic        core_register;
    logic        register_error;
    logic [31:0] register_rdata;
    logic        boundary;
    logic [6:0]  idle_count;
    logic        apply_now;
    logic [3:0]  profile_changed;
    logic        host_load;
    logic        host_clock;
    logic        answer_load;
    logic        answer_clock;
    logic        setting_clock;

    // Reset flags, handshakes and status across
    // The cfg side's copies of the core's flag, acknowledges and status are not cleared by the cfg
    // reset. cfg_clk runs through that reset, so they keep following the core, and the first access
    // after it sees the true core ready and STATUS. They are known two cfg_clk edges after the core's
    // own reset, which every power-up gives.
    sync_bits #(.WIDTH(3)) u_cfg_side_sync (
        .clock   (cfg_clock),
        .reset_n (1'b1),
        .async_in({~core_reset_n, access_ack, apply_ack}),
        .sync_out({core_flag, access_ack_seen, apply_ack_seen})
    );

    sync_bits #(.WIDTH(19)) u_status_sync (
        .clock   (cfg_clock),
        .reset_n (1'b1),
        .async_in(status_core),
        .sync_out(status_seen)
    );

    sync_bits #(.WIDTH(3)) u_core_side_sync (
        .clock   (core_clock),
        .reset_n (core_reset_n),
        .async_in({~cfg_reset_n, access_request, apply_request}),
        .sync_out({cfg_flag, access_request_seen, apply_request_seen})
    );

    // Core ready after the flag has been clear for the synchronizer depth
    // The count then waits at 2 until the first apply since the core's reset, repeated by the
    // register side or requested before the reset, has ended and its profile copies no longer show
    // busy. A host may write the shadow set as soon as it reads core ready, and that write would be
    // refused while the apply is pending. With core_clk on scan_clk the copies outlast the handshake.
    // Only the core's flag clears the count, so a cfg reset alone leaves core ready as it was.
    always_ff @(posedge cfg_clock) begin
        if (core_flag) begin
            ready_count <= '0;
        end else if (ready_count == 2'd2) begin
            if (!ready_hold) begin
                ready_count <= 2'd3;
            end
        end else if (ready_count != 2'd3) begin
            ready_count <= ready_count + 2'd1;
        end
    end

    assign core_settled = ready_count[1] & ~core_flag;
    assign core_ready = (ready_count == 2'd3) & ~core_flag;

    // Register side access handshake
    always_ff @(posedge cfg_clock) begin
        if (!cfg_reset_n) begin
            cfg_state <= STATE_IDLE;
            access_request <= 1'b0;
            bridge_done <= 1'b0;
            bridge_error <= 1'b0;
        end else begin
            bridge_done <= 1'b0;
            bridge_error <= 1'b0;
            case (cfg_state)
                STATE_IDLE: begin
                    if (bridge_start) begin
                        cfg_state <= STATE_START;
                    end
                end
                STATE_START: begin
                    if (!core_ready) begin
                        bridge_done <= 1'b1;
                        bridge_error <= 1'b1;
                        cfg_state <= STATE_IDLE;
                    end else if (!access_ack_seen) begin
                        access_request <= 1'b1;
                        cfg_state <= STATE_REQUEST;
                    end
                end
                STATE_REQUEST: begin
                    if (core_flag) begin
                        access_request <= 1'b0;
                        bridge_done <= 1'b1;
                        bridge_error <= 1'b1;
                        cfg_state <= STATE_IDLE;
                    end else if (access_ack_seen) begin
                        access_request <= 1'b0;
                        cfg_state <= STATE_CONFIRM;
                    end
                end
                STATE_CONFIRM: begin
                    if (core_flag || !captured_valid) begin
                        bridge_done <= 1'b1;
                        bridge_error <= 1'b1;
                        cfg_state <= STATE_IDLE;
                    end else if (confirm_count == 2'd2 || access_write) begin
                        bridge_done <= 1'b1;
                        bridge_error <= captured_error;
                        cfg_state <= STATE_IDLE;
                    end
                end
                default: begin
                    cfg_state <= STATE_IDLE;
                end
            endcase
        end
    end

    // A core reset can clear the answer just before the acknowledge is seen. The answer is taken
    // with the acknowledge itself, which the same reset clears, and a read is used only if the
    // core's reset flag stays clear for three more cycles, the longest it takes to arrive.
    always_ff @(posedge cfg_clock) begin
        if (!cfg_reset_n) begin
            confirm_count <= '0;
        end else if (cfg_state == STATE_REQUEST) begin
            confirm_count <= '0;
        end else if (cfg_state == STATE_CONFIRM) begin
            confirm_count <= confirm_count + 2'd1;
        end
    end

    assign captured_load = (cfg_state == STATE_REQUEST);

    clock_gate u_captured_gate (
        .clock       (cfg_clock),
        .enable      (captured_load),
        .reset_active(~cfg_reset_n),
        .test_enable (scan_enable),
        .gated_clock (captured_clock)
    );

    always_ff @(posedge captured_clock) begin
        if (!cfg_reset_n) begin
            captured_valid <= 1'b0;
            captured_error <= 1'b0;
            captured_rdata <= '0;
        end else begin
            captured_valid <= access_ack;
            captured_error <= answer_error;
            captured_rdata <= answer_rdata;
        end
    end

    // Read data to the register side
    // The word is nonzero only in the cycle after a confirmed answer, which is also the cycle of
    // bridge_done, so the gate opens for the answer and for the clear after it
    assign confirm_done = (cfg_state == STATE_CONFIRM) & ~core_flag & captured_valid & ((confirm_count == 2'd2) | access_write);
    assign response_enable = confirm_done | bridge_done;

    clock_gate u_response_gate (
        .clock       (cfg_clock),
        .enable      (response_enable),
        .reset_active(~cfg_reset_n),
        .test_enable (scan_enable),
        .gated_clock (response_clock)
    );

    always_ff @(posedge response_clock) begin
        if (!cfg_reset_n) begin
            bridge_rdata <= '0;
        end else if (confirm_done && !captured_error) begin
            bridge_rdata <= captured_rdata;
        end else begin
            bridge_rdata <= '0;
        end
    end

    // Held request
    // Written at bridge_start, at least one cfg_clk cycle before access_request rises, and held until
    // the next access, so the core samples a settled word after its synchronized request
    assign access_load = bridge_start;

    clock_gate u_access_gate (
        .clock       (cfg_clock),
        .enable      (access_load),
        .reset_active(~cfg_reset_n),
        .test_enable (scan_enable),
        .gated_clock (access_clock)
    );

    always_ff @(posedge access_clock) begin
        if (!cfg_reset_n) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_wdata <= '0;
        end else begin
            access_write <= bridge_write;
            access_address <= bridge_address;
            access_wdata <= bridge_wdata;
        end
    end

    // Apply repeat owed to a core reset
    // Set while the core's flag is seen, and given up once the core has left reset and the set holds
    // an unapplied write. Like the count, it ignores the cfg reset, which clears the set's write mark
    // while the core still waits for its first apply, so the choice made after the core reset stands.
    always_ff @(posedge cfg_clock) begin
        if (core_flag) begin
            repeat_owed <= 1'b1;
        end else if (core_settled && set_unapplied) begin
            repeat_owed <= 1'b0;
        end
    end

    // Register side apply handshake
    assign fresh_seen = status_seen[18];
    assign apply_repeat = repeat_owed & fresh_seen & core_settled & ~apply_pending & ~apply_ack_seen & ~set_unapplied;

    always_ff @(posedge cfg_clock) begin
        if (!cfg_reset_n) begin
            apply_request <= 1'b0;
            apply_pending <= 1'b0;
        end else begin
            if (!apply_pending && (apply_start || apply_repeat)) begin
                apply_request <= 1'b1;
                apply_pending <= 1'b1;
            end else if (apply_request && apply_ack_seen) begin
                apply_request <= 1'b0;
            end else if (apply_pending && !apply_request && !apply_ack_seen) begin
                apply_pending <= 1'b0;
            end
        end
    end

    // First apply since the core's reset, marked until its handshake ends
    // The core's fresh flag clears when it takes the apply, a few cycles before the acknowledge falls
    always_ff @(posedge cfg_clock) begin
        if (!cfg_reset_n || !apply_pending) begin
            first_pending <= 1'b0;
        end else if (fresh_seen) begin
            first_pending <= 1'b1;
        end
    end

    assign ready_hold = apply_repeat | (apply_pending & (fresh_seen | first_pending)) | (|status_copy_busy);

    // Status on the register side
    assign status_locked = status_seen[3:0];
    assign status_frame_sync = status_seen[4];
    assign status_fifo_overflow = status_seen[8:5];
    assign status_queue_overflow = status_seen[12:9];
    assign status_deskew_error = status_seen[13];
    assign status_copy_busy = status_seen[17:14];
    assign status_fresh = fresh_seen & core_ready;

    // Profile copy busy, held for 24 cycles after the copy
    // A copy takes at most 19 core cycles, 119 ns at 160 MHz, which a host that reads STATUS back to back can miss
    // between two reads. Each lane's busy bit is held so that it stays up for several cfg_clk cycles at either grade.
    always_ff @(posedge core_clock) begin
        for (int channel = 0; channel < 4; channel++) begin
            if (!core_reset_n) begin
                copy_hold[channel] <= '0;
            end else if (copy_busy[channel]) begin
                copy_hold[channel] <= 5'd24;
            end else if (copy_hold[channel] != 5'd0) begin
                copy_hold[channel] <= copy_hold[channel] - 5'd1;
            end
        end
    end

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            copy_status[channel] = copy_busy[channel] | (copy_hold[channel] != 5'd0);
        end
    end

    // Status source, clocked only when a bit changes
    assign status_next = {fresh, copy_status, sticky, frame_sync, locked};
    assign status_enable = (status_next != status_core);

    clock_gate u_status_gate (
        .clock       (core_clock),
        .enable      (status_enable),
        .reset_active(~core_reset_n),
        .test_enable (scan_enable),
        .gated_clock (status_clock)
    );

    always_ff @(posedge status_clock) begin
        if (!core_reset_n) begin
            status_core <= '0;
        end else begin
            status_core <= status_next;
        end
    end

    // Core side access
    assign core_register = (held_address[11:8] == 4'h1);

    always_comb begin
        register_error = 1'b0;
        register_rdata = '0;
        case (host_address[7:0])
            8'h00: begin
                register_rdata[8:0] = sticky;
            end
            8'h01: begin
                register_rdata[11:0] = deskew;
                register_rdata[12] = frame_sync;
                register_error = host_write;
            end
            8'h02: begin
                register_rdata[8:0] = capture_next_entry;
                register_rdata[9] = capture_wrapped;
                register_rdata[10] = capture_done;
                register_error = host_write;
            end
            8'h04, 8'h05, 8'h06, 8'h07: begin
                register_rdata[23:0] = frequency[24 * host_address[1:0] +: 24];
                register_error = host_write;
            end
            default: begin
                register_error = 1'b1;
            end
        endcase
        if (register_error || host_write) begin
            register_rdata = '0;
        end
    end

    always_comb begin
        target_ack = (|(coefficient_ack & coefficient_request)) | (preamble_ack & preamble_request) | (capture_ack & capture_request);
        target_error = (|(coefficient_ack & coefficient_request & coefficient_error)) | (preamble_ack & preamble_request & preamble_error) | (capture_ack & capture_request & capture_error);
        target_rdata = '0;
        for (int channel = 0; channel < 4; channel++) begin
            if (coefficient_request[channel]) begin
                target_rdata = coefficient_rdata[32 * channel +: 32];
            end
        end
        if (preamble_request) begin
            target_rdata = preamble_rdata;
        end
        if (capture_request) begin
            target_rdata = capture_rdata;
        end
    end

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            core_state <= STATE_IDLE;
            access_ack <= 1'b0;
            coefficient_request <= '0;
            preamble_request <= 1'b0;
            capture_request <= 1'b0;
        end else begin
            case (core_state)
                STATE_IDLE: begin
                    if (access_request_seen && !cfg_flag) begin
                        core_state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (core_register) begin
                        access_ack <= 1'b1;
                        core_state <= STATE_ANSWER;
                    end else begin
                        coefficient_request <= {4{held_address[11:10] == 2'b01}} & (4'b0001 << held_address[9:8]);
                        preamble_request <= (held_address[11:8] == 4'h8);
                        capture_request <= (held_address[11:10] == 2'b11);
                        core_state <= STATE_TARGET;
                    end
                end
                STATE_TARGET: begin
                    if (target_ack) begin
                        coefficient_request <= '0;
                        preamble_request <= 1'b0;
                        capture_request <= 1'b0;
                        access_ack <= 1'b1;
                        core_state <= STATE_ANSWER;
                    end
                end
                STATE_ANSWER: begin
                    if (!access_request_seen) begin
                        access_ack <= 1'b0;
                        core_state <= STATE_IDLE;
                    end
                end
                default: begin
                    core_state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Answer, written with the rise of access_ack and held until the next access
    assign answer_load = ((core_state == STATE_DECODE) & core_register) | ((core_state == STATE_TARGET) & target_ack);

    clock_gate u_answer_gate (
        .clock       (core_clock),
        .enable      (answer_load),
        .reset_active(~core_reset_n),
        .test_enable (scan_enable),
        .gated_clock (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        if (!core_reset_n) begin
            answer_error <= 1'b0;
            answer_rdata <= '0;
        end else if (core_state == STATE_DECODE) begin
            answer_error <= register_error;
            answer_rdata <= register_rdata;
        end else begin
            answer_error <= target_error;
            answer_rdata <= (target_error || host_write) ? '0 : target_rdata;
        end
    end

    // The held address and data are taken once the request is seen
    assign host_load = (core_state == STATE_IDLE) & access_request_seen & ~cfg_flag;

    clock_gate u_host_gate (
        .clock       (core_clock),
        .enable      (host_load),
        .reset_active(~core_reset_n),
        .test_enable (scan_enable),
        .gated_clock (host_clock)
    );

    always_ff @(posedge host_clock) begin
        if (!core_reset_n) begin
            host_write <= 1'b0;
            held_address <= '0;
            host_wdata <= '0;
        end else begin
            host_write <= access_write;
            held_address <= access_address;
            host_wdata <= access_wdata;
        end
    end

    assign host_address = held_address[9:0];

    // STICKY, set wins over a clearing write
    always_comb begin
        sticky_clear = '0;
        if (core_state == STATE_DECODE && core_register && host_write && host_address[7:0] == 8'h00) begin
            sticky_clear = host_wdata[8:0];
        end
    end

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            sticky <= '0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | {deskew_error, queue_overflow, fifo_overflow_event};
        end
    end

    // Stream stopped
    // With the ADC stopped or in reset no vector is decided and no frame boundary comes, so after 64
    // cycles without a decision a pending apply goes ahead as if at a boundary.
    always_ff @(posedge core_clock) begin
        if (!core_reset_n || decision_valid) begin
            idle_count <= '0;
        end else if (!stream_idle) begin
            idle_count <= idle_count + 7'd1;
        end
    end

    assign stream_idle = idle_count[6];

    // Apply at a frame boundary, or at once while the receiver is disabled or its stream has stopped
    assign boundary = frame_boundary | ~setting_enable | stream_idle;
    assign apply_now = apply_request_seen & ~cfg_flag & ~apply_ack & boundary;

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            profile_changed[channel] = (shadow_profile[4 * channel +: 4] != setting_profile[4 * channel +: 4]);
        end
    end

    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            apply_ack <= 1'b0;
            apply_strobe <= 1'b0;
            profile_load <= '0;
            fresh <= 1'b1;
        end else begin
            apply_strobe <= apply_now;
            profile_load <= apply_now ? (profile_changed | {4{fresh | shadow_profile[16]}}) : 4'd0;
            if (apply_now) begin
                apply_ack <= 1'b1;
                fresh <= 1'b0;
            end else if (!apply_request_seen) begin
                apply_ack <= 1'b0;
            end
        end
    end

    // Enable of the next cycle, so that the slicer drops the vector decided after an apply that clears it
    assign setting_enable_next = apply_now ? shadow_control[0] : setting_enable;

    // Applied settings, taken from the held shadow set
    clock_gate u_setting_gate (
        .clock       (core_clock),
        .enable      (apply_now),
        .reset_active(~core_reset_n),
        .test_enable (scan_enable),
        .gated_clock (setting_clock)
    );

    always_ff @(posedge setting_clock) begin
        if (!core_reset_n) begin
            setting_enable <= 1'b0;
            setting_adapt <= 1'b0;
            setting_train <= 1'b0;
            setting_capture <= 1'b0;
            setting_capture_once <= 1'b0;
            setting_profile <= '0;
            setting_frame_length <= 16'd4096;
            setting_preamble_length <= 9'd64;
            setting_proportional_shift <= 4'd4;
            setting_integral_shift <= 4'd12;
            setting_ffe_step <= 4'd12;
            setting_dfe_step <= 4'd12;
            setting_level_step <= 4'd12;
            setting_lock_limit <= 8'd56;
            setting_lock_count <= 8'd16;
            setting_lock_floor <= 8'd64;
        end else begin
            setting_enable <= shadow_control[0];
            setting_adapt <= shadow_control[1];
            setting_train <= shadow_control[2];
            setting_capture <= shadow_control[3];
            setting_capture_once <= shadow_control[4];
            setting_profile <= shadow_profile[15:0];
            setting_frame_length <= shadow_frame_length;
            setting_preamble_length <= shadow_preamble_length;
            setting_proportional_shift <= shadow_loop[3:0];
            setting_integral_shift <= shadow_loop[7:4];
            setting_ffe_step <= shadow_lms[3:0];
            setting_dfe_step <= shadow_lms[7:4];
            setting_level_step <= shadow_lms[11:8];
            setting_lock_limit <= shadow_lock[7:0];
            setting_lock_count <= shadow_lock[15:8];
            setting_lock_floor <= shadow_lock[23:16];
        end
    end

endmodule
