// Training unit: frame counter, frame sync, lane deskew and the data-aided reference.
// Each channel compares its last 32 decisions with the first 32 preamble vectors, which are
// loaded into registers from the preamble memory after reset and written through by the host.
// When every channel locked at the first match has matched within eight vectors of it, the
// channels that matched early are delayed by the difference, and the frame counter continues from
// the last one. While sync holds,
// each frame's positions 24 to 31 check the synced lanes and let a lane that locked later join
// with its own delay. The reference for preamble vectors beyond the registers streams from the
// memory into a 16-vector buffer.
module training (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        decision_valid,
    input  logic [7:0]  decision_level,
    input  logic [3:0]  decision_lane_valid,
    input  logic [3:0]  locked,
    input  logic        setting_train,
    input  logic [15:0] setting_frame_length,
    input  logic [8:0]  setting_preamble_length,
    input  logic        apply_strobe,
    output logic [3:0]  reference_use,
    output logic [7:0]  reference_level,
    output logic        output_valid,
    output logic [7:0]  output_data,
    output logic        frame_boundary,
    output logic        frame_sync,
    output logic [11:0] deskew,
    output logic        deskew_error,
    input  logic        preamble_request,
    input  logic        host_write,
    input  logic [7:0]  host_address,
    input  logic [15:0] host_wdata,
    output logic        preamble_ack,
    output logic [31:0] preamble_rdata,
    output logic        preamble_error
);

    localparam logic [1:0] KIND_HOST   = 2'd0;
    localparam logic [1:0] KIND_LOAD   = 2'd1;
    localparam logic [1:0] KIND_STREAM = 2'd2;

    // Memory access
    logic        host_busy;
    logic        host_start;
    logic        host_issue;
    logic        load_active;
    logic        load_busy;
    logic        host_through;
    logic [3:0]  preamble_word;
    logic [15:0] preamble_wdata;
    logic [3:0]  load_word;
    logic        load_issue;
    logic        stream_issue;
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [15:0] memory_rdata;
    logic        first_valid;
    logic [1:0]  first_kind;
    logic [7:0]  first_word;
    logic        second_valid;
    logic [1:0]  second_kind;
    logic [7:0]  second_word;
    logic        load_return;
    logic        stream_return;
    logic        host_return;
    logic        reply_enable;
    logic        reply_clock;

    // Preamble registers and stream buffer
    logic [7:0]  preamble [32];
    logic [7:0]  buffer [16];
    logic        preamble_clock;
    logic        buffer_clock;
    logic [9:0]  stream_fetch;
    logic [9:0]  stream_arrived;
    logic [9:0]  stream_low;
    logic        stream_restart;
    logic        restart_event;
    logic        stream_enable;
    logic        stream_clock;

    // Frame counter
    logic [15:0] position;
    logic [15:0] ahead_position;
    logic [15:0] last_position;
    logic        wrap;
    logic        frame_start;
    logic        last_ahead;
    logic [15:0] position_next;
    logic [15:0] ahead_next;
    logic        position_enable;
    logic        position_clock;
    logic [15:0] last_position_next;
    logic        last_position_enable;
    logic        last_position_clock;

    // Decisions, history and delay lines
    logic        history_clock;
    logic [7:0]  gray_in;
    logic [63:0] history [4];
    logic [1:0]  delay_line [4][7];
    logic [3:0]  history_first;
    logic [3:0]  history_updated;
    logic        vector_first;
    logic        vector_seen;
    logic [3:0]  match_compare;
    logic [3:0]  match_now;
    logic [3:0]  match_event;

    // Search and sync
    logic        window_enable;
    logic        window_clock;
    logic        window_active;
    logic [2:0]  window_count;
    logic [2:0]  window_offset;
    logic [3:0]  matched;
    logic [3:0]  matched_next;
    logic [3:0]  window_lanes;
    logic [3:0]  required;
    logic        window_complete;
    logic        window_timeout;
    logic [2:0]  offset [4];
    logic [2:0]  delay [4];
    logic        delay_enable;
    logic        delay_clock;
    logic [3:0]  sync_lanes;
    logic        sync_found;
    logic        window_expired;
    logic        slot_valid_first;
    logic        slot_start_first;
    logic        slot_end_first;
    logic [2:0]  slot_delay_first;
    logic        slot_valid;
    logic        slot_start;
    logic        slot_end;
    logic [2:0]  slot_delay;
    logic [3:0]  preamble_hit;
    logic [3:0]  join_lanes;
    logic        found_clock;
    logic [3:0]  found;
    logic [3:0]  frame_found;
    logic [3:0]  preamble_locked;
    logic [3:0]  present;
    logic [3:0]  missed;
    logic        sync_lost;
    logic        searching;
    logic        any_locked;

    // Reference
    logic [10:0] index_current [4];
    logic [10:0] index_next [4];
    logic [10:0] index_lookup [4];
    logic [3:0]  lane_ready;
    logic        index_stale;
    logic        index_enable;
    logic        index_clock;
    logic        position_high;
    logic [3:0]  lookup_use;
    logic [3:0]  reference_ready;
    logic [7:0]  lookup_level;

    // Host access, held while a load read is in flight so that a written word is never overwritten
    // by its old value
    assign load_busy = load_active | (first_valid & (first_kind == KIND_LOAD)) | (second_valid & (second_kind == KIND_LOAD));
    assign host_start = preamble_request & ~host_busy & ~preamble_ack & ~load_busy;
    assign host_issue = host_start;

    assign host_return = second_valid & (second_kind == KIND_HOST);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            host_busy <= 1'b0;
        end else if (host_start && !host_write) begin
            host_busy <= 1'b1;
        end else if (host_return) begin
            host_busy <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            preamble_ack <= 1'b0;
        end else begin
            preamble_ack <= (host_start & host_write) | host_return;
        end
    end

    // Read data, nonzero only while preamble_ack is 1, so the gate opens for the data and the clear
    assign reply_enable = host_return | preamble_ack;

    clock_gate u_reply_gate (
        .clock       (clock),
        .enable      (reply_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (reply_clock)
    );

    always_ff @(posedge reply_clock) begin
        if (!reset_n) begin
            preamble_rdata <= '0;
        end else if (host_return) begin
            preamble_rdata <= {16'd0, memory_rdata};
        end else begin
            preamble_rdata <= '0;
        end
    end

    assign preamble_error = 1'b0;

    // Register load after reset
    assign load_issue = load_active;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            load_active <= 1'b1;
            load_word <= '0;
        end else if (load_issue) begin
            load_word <= load_word + 4'd1;
            if (load_word == 4'd15) begin
                load_active <= 1'b0;
            end
        end
    end

    // Stream of preamble vectors from 32 upward, kept ahead of the frame position
    // The lowest vector still needed lags the frame position by a cycle, which only delays a fetch.
    // Without sync the stream holds vectors 32 to 47 and the free-running frame does not restart it,
    // so a sync, which sets the position to 32, finds the vectors that follow already in the buffer.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stream_low <= 10'd32;
        end else if (!frame_sync) begin
            stream_low <= 10'd32;
        end else if (position_high || position[9]) begin
            stream_low <= 10'd511;
        end else if (position[9:0] < 10'd32) begin
            stream_low <= 10'd32;
        end else begin
            stream_low <= position[9:0];
        end
    end

    assign stream_issue = ~host_issue & ~load_issue & ~stream_restart & (stream_fetch < {1'b0, setting_preamble_length}) & (stream_fetch <= stream_low + 10'd14);

    assign stream_enable = stream_restart | stream_issue | stream_return;

    clock_gate u_stream_gate (
        .clock       (clock),
        .enable      (stream_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (stream_clock)
    );

    always_ff @(posedge stream_clock) begin
        if (!reset_n) begin
            stream_fetch <= 10'd32;
            stream_arrived <= 10'd32;
        end else if (stream_restart) begin
            stream_fetch <= 10'd32;
            stream_arrived <= 10'd32;
        end else begin
            if (stream_issue) begin
                stream_fetch <= stream_fetch + 10'd2;
            end
            if (stream_return) begin
                stream_arrived <= {second_word, 1'b0} + 10'd2;
            end
        end
    end

    // Memory and its read pipeline
    always_comb begin
        memory_enable = host_issue | load_issue | stream_issue;
        memory_write = host_issue & host_write;
        if (host_issue) begin
            memory_address = host_address[7:0];
        end else if (load_issue) begin
            memory_address = {4'd0, load_word};
        end else begin
            memory_address = stream_fetch[8:1];
        end
    end

    sram_1p_256x16 u_memory (
        .clock      (clock),
        .reset_n    (reset_n),
        .scan_enable(scan_enable),
        .enable     (memory_enable),
        .write      (memory_write),
        .address    (memory_address),
        .wdata      (host_wdata),
        .rdata      (memory_rdata)
    );

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            first_valid <= 1'b0;
            first_kind <= KIND_HOST;
            first_word <= '0;
            second_valid <= 1'b0;
            second_kind <= KIND_HOST;
            second_word <= '0;
        end else begin
            first_valid <= memory_enable & ~memory_write;
            first_kind <= host_issue ? KIND_HOST : (load_issue ? KIND_LOAD : KIND_STREAM);
            first_word <= memory_address;
            second_valid <= first_valid & ~(stream_restart & (first_kind == KIND_STREAM));
            second_kind <= first_kind;
            second_word <= first_word;
        end
    end

    assign load_return = second_valid & (second_kind == KIND_LOAD);
    assign stream_return = second_valid & (second_kind == KIND_STREAM) & ~stream_restart;

    // Preamble registers, from the load or from a host write to words 0 to 15
    assign host_through = host_issue & host_write & (host_address[7:4] == 4'd0);
    assign preamble_word = host_through ? host_address[3:0] : second_word[3:0];
    assign preamble_wdata = host_through ? host_wdata : memory_rdata;

    clock_gate u_preamble_gate (
        .clock       (clock),
        .enable      (load_return | host_through),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (preamble_clock)
    );

    always_ff @(posedge preamble_clock) begin
        if (!reset_n) begin
            for (int vector = 0; vector < 32; vector++) begin
                preamble[vector] <= '0;
            end
        end else begin
            preamble[{preamble_word, 1'b0}] <= preamble_wdata[7:0];
            preamble[{preamble_word, 1'b1}] <= preamble_wdata[15:8];
        end
    end

    // Stream buffer
    clock_gate u_buffer_gate (
        .clock       (clock),
        .enable      (stream_return),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
        if (!reset_n) begin
            for (int vector = 0; vector < 16; vector++) begin
                buffer[vector] <= '0;
            end
        end else begin
            buffer[{second_word[2:0], 1'b0}] <= memory_rdata[7:0];
            buffer[{second_word[2:0], 1'b1}] <= memory_rdata[15:8];
        end
    end

    // Frame counter
    // The last position follows the applied frame length and is clocked only when the two differ
    assign last_position_next = setting_frame_length - 16'd1;
    assign last_position_enable = (last_position != last_position_next);

    clock_gate u_last_position_gate (
        .clock       (clock),
        .enable      (last_position_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (last_position_clock)
    );

    always_ff @(posedge last_position_clock) begin
        if (!reset_n) begin
            last_position <= 16'd4095;
        end else begin
            last_position <= last_position_next;
        end
    end

    // The frame's last position is flagged a cycle ahead, from registers only
    assign last_ahead = (ahead_position >= last_position);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            wrap <= 1'b0;
        end else if (sync_found) begin
            wrap <= 1'b0;
        end else if (decision_valid && wrap) begin
            wrap <= (last_position == 16'd0);
        end else if (decision_valid) begin
            wrap <= last_ahead;
        end else begin
            wrap <= (position >= last_position);
        end
    end

    always_comb begin
        if (sync_found) begin
            position_next = 16'd32 + {14'd0, vector_first & decision_valid, vector_first ^ decision_valid};
            ahead_next = 16'd33 + {14'd0, vector_first & decision_valid, vector_first ^ decision_valid};
        end else begin
            position_next = wrap ? 16'd0 : ahead_position;
            ahead_next = wrap ? 16'd1 : ahead_position + 16'd1;
        end
    end

    assign position_enable = sync_found | decision_valid;

    clock_gate u_position_gate (
        .clock       (clock),
        .enable      (position_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (!reset_n) begin
            position <= '0;
            ahead_position <= 16'd1;
        end else begin
            position <= position_next;
            ahead_position <= ahead_next;
        end
    end

    // The stream restarts one cycle after an apply, the start of a frame in sync, or the loss of sync
    // with the last lock, which can come at any frame position and leave the buffer ahead of the
    // vectors 32 to 47 that a new sync needs
    assign restart_event = apply_strobe | (decision_valid & wrap & frame_sync) | (frame_sync & ~any_locked);

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            stream_restart <= 1'b1;
        end else begin
            stream_restart <= restart_event;
        end
    end

    // Decisions in Gray code, 00 for a lane without a symbol
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            gray_in[2 * channel +: 2] = decision_lane_valid[channel] ? {decision_level[2 * channel + 1], decision_level[2 * channel + 1] ^ decision_level[2 * channel]} : 2'b00;
        end
    end

    // History and delay lines
    clock_gate u_history_gate (
        .clock       (clock),
        .enable      (decision_valid),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (history_clock)
    );

    always_ff @(posedge history_clock) begin
        if (!reset_n) begin
            for (int channel = 0; channel < 4; channel++) begin
                history[channel] <= '0;
                for (int stage = 0; stage < 7; stage++) begin
                    delay_line[channel][stage] <= '0;
                end
            end
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (decision_lane_valid[channel]) begin
                    history[channel] <= {history[channel][61:0], gray_in[2 * channel +: 2]};
                end
                delay_line[channel][0] <= gray_in[2 * channel +: 2];
                for (int stage = 1; stage < 7; stage++) begin
                    delay_line[channel][stage] <= delay_line[channel][stage - 1];
                end
            end
        end
    end

    // Frame boundary for the apply
    // The boundary lies between the frame's last vector and position 0 of the next, so it is flagged
    // while the last vector is decided and in the cycles without a decision after it. An apply taken
    // then reaches every unit before position 0 is decided.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            frame_start <= 1'b1;
        end else if (sync_found) begin
            frame_start <= 1'b0;
        end else if (decision_valid) begin
            frame_start <= wrap;
        end
    end

    assign frame_boundary = decision_valid ? wrap : frame_start;

    // Deskewed output
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else begin
            output_valid <= decision_valid;
        end
    end

    always_ff @(posedge history_clock) begin
        if (!reset_n) begin
            output_data <= '0;
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (delay[channel] == 3'd0) begin
                    output_data[2 * channel +: 2] <= gray_in[2 * channel +: 2];
                end else begin
                    output_data[2 * channel +: 2] <= delay_line[channel][delay[channel] - 3'd1];
                end
            end
        end
    end

    // Preamble match, newest decision in the low bits against the last of the 32 vectors. The
    // compare is registered, so the search sees each vector two cycles after its decision.
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            match_compare[channel] = 1'b1;
            for (int symbol = 0; symbol < 32; symbol++) begin
                if (history[channel][2 * symbol +: 2] != preamble[31 - symbol][2 * channel +: 2]) begin
                    match_compare[channel] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            match_now <= '0;
            history_first <= '0;
            history_updated <= '0;
            vector_first <= 1'b0;
            vector_seen <= 1'b0;
        end else begin
            match_now <= match_compare;
            history_first <= {4{decision_valid}} & decision_lane_valid;
            history_updated <= history_first;
            vector_first <= decision_valid;
            vector_seen <= vector_first;
        end
    end

    assign match_event = match_now & history_updated & locked;

    // Search for frame sync. The windows run while sync is held too, so a search that starts
    // when sync is lost already knows the matches of the last eight vectors, and a lane that
    // locked late and matched after the lane with delay 0 realigns the sync within one preamble.
    // Sync is found at the earliest in the cycle after the loss. A lane that locks while a window
    // is open has missed its preamble already, so only the lanes locked at the first match are
    // required in that window. A required lane that loses lock stays required and the window
    // expires, because a window completed without a match would take its delays from that cycle.
    assign searching = ~frame_sync;
    assign window_offset = window_active ? window_count + 3'd1 : 3'd0;
    assign matched_next = window_active ? (matched | match_event) : match_event;
    assign required = window_active ? window_lanes : locked;
    assign window_complete = vector_seen & (|matched_next) & ((matched_next & required) == required);
    assign window_timeout = vector_seen & window_active & ~window_complete & (window_count == 3'd6);
    assign sync_found = searching & window_complete;
    assign window_expired = searching & window_timeout;

    // A completed or expired window implies an open window or a match, so one enable covers both
    assign window_enable = vector_seen & (window_active | (|match_event));

    clock_gate u_window_gate (
        .clock       (clock),
        .enable      (window_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
        if (!reset_n) begin
            window_active <= 1'b0;
            window_count <= '0;
            matched <= '0;
            window_lanes <= '0;
            for (int channel = 0; channel < 4; channel++) begin
                offset[channel] <= '0;
            end
        end else if (window_complete || window_timeout) begin
            window_active <= 1'b0;
            window_count <= '0;
            matched <= '0;
        end else begin
            window_active <= 1'b1;
            window_count <= window_offset;
            matched <= matched_next;
            window_lanes <= required;
            for (int channel = 0; channel < 4; channel++) begin
                if (match_event[channel] && !(window_active && matched[channel])) begin
                    offset[channel] <= window_offset;
                end
            end
        end
    end

    // Preamble slots of a frame in sync: a match at position p gives delay 31 - p. The slot of a
    // decision is registered twice, so that it meets the match of the same vector.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            slot_valid_first <= 1'b0;
            slot_start_first <= 1'b0;
            slot_end_first <= 1'b0;
            slot_delay_first <= '0;
            slot_valid <= 1'b0;
            slot_start <= 1'b0;
            slot_end <= 1'b0;
            slot_delay <= '0;
        end else begin
            slot_valid_first <= decision_valid & frame_sync & ~sync_lost & (position[15:3] == 13'd3);
            slot_start_first <= (position[2:0] == 3'd0);
            slot_end_first <= (position[2:0] == 3'd7);
            slot_delay_first <= ~position[2:0];
            slot_valid <= slot_valid_first & frame_sync & ~sync_lost;
            slot_start <= slot_start_first;
            slot_end <= slot_end_first;
            slot_delay <= slot_delay_first;
        end
    end

    // A synced lane must match in its own slot, and a lane outside the sync joins in any slot
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            preamble_hit[channel] = slot_valid & match_event[channel] & (~sync_lanes[channel] | (delay[channel] == slot_delay));
            join_lanes[channel] = preamble_hit[channel] & ~sync_lanes[channel];
        end
    end

    // Delays at sync: the last match defines frame position 31. A lane that loses lock leaves the
    // sync and keeps its delay until it joins again.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            sync_lanes <= '0;
        end else if (sync_found) begin
            sync_lanes <= matched_next & locked;
        end else if (frame_sync) begin
            sync_lanes <= (sync_lanes & locked) | join_lanes;
        end
    end

    assign delay_enable = sync_found | (frame_sync & (|join_lanes));

    clock_gate u_delay_gate (
        .clock       (clock),
        .enable      (delay_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
        if (!reset_n) begin
            for (int channel = 0; channel < 4; channel++) begin
                delay[channel] <= '0;
            end
        end else if (sync_found) begin
            for (int channel = 0; channel < 4; channel++) begin
                if (!matched_next[channel] || !locked[channel]) begin
                    delay[channel] <= '0;
                end else if (match_event[channel] && !(window_active && matched[channel])) begin
                    delay[channel] <= '0;
                end else begin
                    delay[channel] <= window_offset - offset[channel];
                end
            end
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                if (join_lanes[channel]) begin
                    delay[channel] <= slot_delay;
                end
            end
        end
    end

    // Sync is kept while every lane locked at a frame's first slot finds its preamble in one of
    // two frames in a row. A lane that is not locked there counts as one miss.
    clock_gate u_found_gate (
        .clock       (clock),
        .enable      (slot_valid),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (found_clock)
    );

    always_ff @(posedge found_clock) begin
        if (!reset_n) begin
            found <= '0;
            preamble_locked <= '0;
        end else if (slot_start) begin
            found <= preamble_hit;
            preamble_locked <= locked;
        end else begin
            found <= found | preamble_hit;
        end
    end

    assign frame_found = found | preamble_hit;
    assign present = preamble_locked & locked;
    assign sync_lost = slot_valid & slot_end & (|(present & ~frame_found & missed));

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            missed <= '0;
        end else if (sync_found) begin
            missed <= ~(matched_next & locked);
        end else if (!frame_sync || sync_lost) begin
            missed <= '0;
        end else if (slot_valid && slot_end) begin
            missed <= ~(present & frame_found);
        end
    end

    // Sync also falls while no lane is locked, so that the search runs again as soon as one locks
    assign any_locked = |locked;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            frame_sync <= 1'b0;
            deskew_error <= 1'b0;
        end else begin
            deskew_error <= window_expired;
            if (sync_found) begin
                frame_sync <= 1'b1;
            end else if (sync_lost || !any_locked) begin
                frame_sync <= 1'b0;
            end
        end
    end

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            deskew[3 * channel +: 3] = delay[channel];
        end
    end

    // Preamble index of each lane for the vector decided now and for the one after it, kept in
    // registers and saturated above the longest preamble. After sync or a join they are rebuilt in
    // the following cycle from the new delays and the frame position, which is then 26 to 35.
    assign position_high = |position[15:10];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            index_stale <= 1'b1;
        end else begin
            index_stale <= sync_found | (|join_lanes);
        end
    end

    assign index_enable = index_stale | decision_valid;

    clock_gate u_index_gate (
        .clock       (clock),
        .enable      (index_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (index_clock)
    );

    always_ff @(posedge index_clock) begin
        if (!reset_n) begin
            for (int channel = 0; channel < 4; channel++) begin
                index_current[channel] <= '0;
                index_next[channel] <= 11'd1;
            end
        end else begin
            for (int channel = 0; channel < 4; channel++) begin
                logic [10:0] delay_index;
                logic [10:0] position_index;
                logic [10:0] ahead_index;
                delay_index = {8'd0, delay[channel]};
                position_index = {5'd0, position[5:0]} + delay_index;
                ahead_index = {5'd0, ahead_position[5:0]} + delay_index;
                if (index_stale) begin
                    if (decision_valid) begin
                        index_current[channel] <= ahead_index;
                        index_next[channel] <= ahead_index + 11'd1;
                    end else begin
                        index_current[channel] <= position_index;
                        index_next[channel] <= ahead_index;
                    end
                end else if (wrap) begin
                    index_current[channel] <= delay_index;
                    index_next[channel] <= delay_index + 11'd1;
                end else begin
                    index_current[channel] <= index_next[channel];
                    // The vector after the frame's last one is position 0, at the lane's delay
                    if (last_ahead) begin
                        index_next[channel] <= delay_index;
                    end else if (index_next[channel] != 11'd2047) begin
                        index_next[channel] <= index_next[channel] + 11'd1;
                    end
                end
            end
        end
    end

    // Lanes whose index registers hold over this cycle: those that were in the sync in the last one.
    // After sync or a join the registers are rebuilt, but only a lane that joined or every lane after
    // sync has a new delay, so the others keep their reference.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            lane_ready <= '1;
        end else begin
            lane_ready <= frame_sync ? sync_lanes : 4'd0;
        end
    end

    // Reference for the vector decided in the next cycle, only for lanes whose delay is known
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            index_lookup[channel] = decision_valid ? index_next[channel] : index_current[channel];
        end
    end

    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [1:0] gray;
            logic       available;
            if (index_lookup[channel] < 11'd32) begin
                gray = preamble[index_lookup[channel][4:0]][2 * channel +: 2];
                available = 1'b1;
            end else begin
                gray = buffer[index_lookup[channel][3:0]][2 * channel +: 2];
                available = ~stream_restart & (index_lookup[channel] < {1'b0, stream_arrived});
            end
            lookup_use[channel] = available & (index_lookup[channel] < {2'b0, setting_preamble_length});
            lookup_level[2 * channel +: 2] = {gray[1], gray[1] ^ gray[0]};
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            reference_ready <= '0;
            reference_level <= '0;
        end else begin
            if (!frame_sync || sync_found) begin
                reference_ready <= '0;
            end else begin
                reference_ready <= lookup_use & sync_lanes & locked & lane_ready;
            end
            reference_level <= lookup_level;
        end
    end

    // Training is switched after the register, so an apply taken at the boundary reaches position 0
    assign reference_use = reference_ready & {4{setting_train}};

endmodule
