// Unit test of the training unit: frame sync, deskew, frame boundaries, applies, reference, sync loss and range error
`timescale 1ns/1ps
module training_tb;

    localparam int FRAME = 128;
    localparam int PREAMBLE = 64;
    localparam int LENGTH = 40 * FRAME;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        decision_valid = 1'b0;
    logic [7:0]  decision_level = '0;
    logic [3:0]  decision_lane_valid = 4'hF;
    logic [3:0]  locked = 4'hF;
    logic        setting_train = 1'b1;
    logic        apply_strobe = 1'b0;
    logic [3:0]  reference_use;
    logic [7:0]  reference_level;
    logic        output_valid;
    logic [7:0]  output_data;
    logic        frame_boundary;
    logic        frame_sync;
    logic [11:0] deskew;
    logic        deskew_error;
    logic        preamble_request = 1'b0;
    logic        host_write = 1'b0;
    logic [7:0]  host_address = '0;
    logic [15:0] host_wdata = '0;
    logic        preamble_ack;
    logic [31:0] preamble_rdata;
    logic        preamble_error;

    logic [1:0]  preamble [PREAMBLE][4];
    logic [1:0]  sent [LENGTH][4];
    int          skew [4];
    int          vector = 0;
    bit          feeding = 1'b0;
    int          errors = 0;
    int          deskew_errors = 0;
    int          boundaries = 0;
    int          aligned = 0;
    int          references = 0;
    int          streamed_references = 0;
    int          sync_losses = 0;
    int          shortest_loss = 1 << 30;
    int          loss_start = 0;
    int          cycle = 0;
    int          base_percent = 89;
    int          valid_percent = 89;
    int          gap_offset = -1;
    int          last_fetch = -1;
    bit          check_output = 1'b0;
    bit          check_reference = 1'b1;
    bit          corrupt = 1'b0;
    int          sent_index [$];

    // References in the two cycles after a sync or a join
    int          syncs = 0;
    int          joins = 0;
    int          sync_vectors [2] = '{0, 0};
    int          sync_references [2] = '{0, 0};
    int          join_vectors [2] = '{0, 0};
    int          join_vectors_after_gap = 0;
    int          joining_references [2] = '{0, 0};
    int          kept_references [2] = '{0, 0};
    int          missing_references [2] = '{0, 0};
    int          wrong_references = 0;
    int          reported_faults = 0;

    // References at new preamble vectors in the first cycles after an apply
    int          reload_references = 0;
    int          reload_early_references = 0;

    // Applies, as the bridge takes them
    bit          apply_wanted = 1'b0;
    logic        train_wanted = 1'b1;
    int          applies = 0;
    int          train_switches = 0;
    int          train_faults = 0;
    int          lockless_syncs = 0;

    always #3.571 clock = ~clock;

    training dut (
        .clock                  (clock),
        .reset_n                (reset_n),
        .scan_enable            (1'b0),
        .decision_valid         (decision_valid),
        .decision_level         (decision_level),
        .decision_lane_valid    (decision_lane_valid),
        .locked                 (locked),
        .setting_train          (setting_train),
        .setting_frame_length   (16'(FRAME)),
        .setting_preamble_length(9'(PREAMBLE)),
        .apply_strobe           (apply_strobe),
        .reference_use          (reference_use),
        .reference_level        (reference_level),
        .output_valid           (output_valid),
        .output_data            (output_data),
        .frame_boundary         (frame_boundary),
        .frame_sync             (frame_sync),
        .deskew                 (deskew),
        .deskew_error           (deskew_error),
        .preamble_request       (preamble_request),
        .host_write             (host_write),
        .host_address           (host_address),
        .host_wdata             (host_wdata),
        .preamble_ack           (preamble_ack),
        .preamble_rdata         (preamble_rdata),
        .preamble_error         (preamble_error)
    );

    function automatic logic [1:0] gray(input logic [1:0] level);
        return {level[1], level[1] ^ level[0]};
    endfunction

    // Transmitted vectors: the preamble at the start of each frame, random symbols elsewhere
    task automatic make_stream();
        for (int index = 0; index < LENGTH; index++) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (index % FRAME < PREAMBLE) begin
                    sent[index][lane] = preamble[index % FRAME][lane];
                end else begin
                    sent[index][lane] = 2'($urandom());
                end
            end
        end
    endtask

    // Decisions: lane c decides transmitted vector n + skew[c]
    always @(posedge clock) begin
        logic next_valid;
        next_valid = feeding && ($urandom_range(99) < valid_percent);
        if (decision_valid && gap_offset >= 0 && vector % FRAME == gap_offset) begin
            next_valid = 1'b0;
        end
        if (decision_valid) begin
            vector <= vector + 1;
        end
        decision_valid <= next_valid;
        for (int lane = 0; lane < 4; lane++) begin
            decision_level[2 * lane +: 2] <= sent[(vector + (decision_valid ? 1 : 0) + skew[lane]) % LENGTH][lane];
        end
    end

    // Reference: with frame sync it must equal the transmitted symbol, and while the output is
    // checked every preamble vector of a synced lane has one, the frame's first vector included
    // The reference is registered from the lock of the edge before, so a lane may keep it in the
    // cycle in which its lock falls. It has left the sync by the next one.
    always @(posedge clock) begin
        logic [3:0] locked_before;
        if (reset_n && decision_valid && frame_sync && check_reference) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (reference_use[lane] && !locked[lane] && !locked_before[lane]) begin
                    $error("reference for unlocked lane %0d", lane);
                    errors++;
                end
                if (check_output && setting_train && !reference_use[lane] && locked[lane] && dut.sync_lanes[lane] && dut.index_current[lane] < PREAMBLE) begin
                    $error("no reference for lane %0d at preamble vector %0d", lane, dut.index_current[lane]);
                    errors++;
                end
                if (reference_use[lane]) begin
                    references++;
                    if (dut.index_current[lane] >= 32) begin
                        streamed_references++;
                    end
                    if (reference_level[2 * lane +: 2] !== decision_level[2 * lane +: 2]) begin
                        $error("reference of lane %0d is %0d, decision %0d", lane, reference_level[2 * lane +: 2], decision_level[2 * lane +: 2]);
                        errors++;
                    end
                end
            end
        end
        locked_before = locked;
    end

    // A vector of lane c at frame position p has preamble index p + delay(c). Position 0 is where
    // the lane with delay 0 decides the first preamble vector, so the index follows from the lane's
    // own skew and delay.
    function automatic int preamble_index(input int lane);
        int delay;
        delay = int'(deskew[3 * lane +: 3]);
        return (vector + skew[lane] - delay + LENGTH) % FRAME + delay;
    endfunction

    task automatic reference_fault(input string what, input int lane);
        if (reported_faults < 10) begin
            if (lane < 0) begin
                $display("cycle %0d: %s (reference_use %b)", cycle, what, reference_use);
            end else begin
                $display("cycle %0d: %s, lane %0d (reference_use %b)", cycle, what, lane, reference_use);
            end
        end
        reported_faults++;
    endtask

    // References after sync and join
    // Frame sync is found in the cycle before frame_sync rises, and a lane joins in the cycle
    // before it enters the sync, so age 1 is the first cycle after either. A lane that joined in
    // the last two cycles has no reference. Every other lane of the sync keeps its reference
    // through a join, but only where its lock has held for two cycles, since the reference is
    // registered from the lock of the edge before.
    always @(posedge clock) begin
        logic       sync_before;
        logic [3:0] lanes_before;
        logic [3:0] locked_before;
        int         sync_age;
        int         join_age [4];
        int         latest_join;
        bit         gap_before;
        if (!reset_n) begin
            sync_before = 1'b0;
            lanes_before = '0;
            sync_age = 0;
            join_age = '{0, 0, 0, 0};
        end else begin
            sync_age = (frame_sync && !sync_before) ? 1 : ((frame_sync && sync_age == 1) ? 2 : 0);
            if (sync_age == 1) begin
                syncs++;
            end
            latest_join = 0;
            for (int lane = 0; lane < 4; lane++) begin
                if (frame_sync && sync_before && dut.sync_lanes[lane] && !lanes_before[lane]) begin
                    join_age[lane] = 1;
                    joins++;
                end else begin
                    join_age[lane] = (frame_sync && join_age[lane] == 1) ? 2 : 0;
                end
                if (join_age[lane] != 0 && (latest_join == 0 || join_age[lane] < latest_join)) begin
                    latest_join = join_age[lane];
                end
            end

            // Sync: no reference on any lane
            if (sync_age != 0 && decision_valid) begin
                sync_vectors[sync_age - 1]++;
                if (reference_use != '0) begin
                    sync_references[sync_age - 1]++;
                    reference_fault($sformatf("reference in cycle %0d after sync", sync_age), -1);
                end
            end

            // Join: none for the joining lane, kept by the others
            if (latest_join != 0 && sync_age == 0 && decision_valid) begin
                join_vectors[latest_join - 1]++;
                if (latest_join == 2 && gap_before) begin
                    join_vectors_after_gap++;
                end
                for (int lane = 0; lane < 4; lane++) begin
                    if (join_age[lane] != 0) begin
                        if (reference_use[lane]) begin
                            joining_references[join_age[lane] - 1]++;
                            reference_fault($sformatf("reference in cycle %0d after its join", join_age[lane]), lane);
                        end
                    end else if (dut.sync_lanes[lane] && locked[lane] && locked_before[lane] && preamble_index(lane) < PREAMBLE) begin
                        if (reference_use[lane]) begin
                            kept_references[latest_join - 1]++;
                        end else begin
                            missing_references[latest_join - 1]++;
                            reference_fault($sformatf("no reference at index %0d in cycle %0d after a join", preamble_index(lane), latest_join), lane);
                        end
                    end
                end
            end

            // A reference given here must be the transmitted symbol
            if ((sync_age != 0 || latest_join != 0) && decision_valid) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (reference_use[lane] && reference_level[2 * lane +: 2] !== sent[(vector + skew[lane]) % LENGTH][lane]) begin
                        wrong_references++;
                        reference_fault("reference is not the transmitted symbol", lane);
                    end
                end
            end

            gap_before = !decision_valid;
            sync_before = frame_sync;
            lanes_before = dut.sync_lanes;
        end
        locked_before = locked;
    end

    // Count the references at rewritten vectors 12 to 31 in the first 24 cycles after an apply,
    // where a register load after the apply would still hold old vectors
    always @(posedge clock) begin
        int since_apply;
        since_apply = apply_strobe ? 0 : since_apply + 1;
        if (reset_n && decision_valid && frame_sync && since_apply < 24) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (reference_use[lane] && dut.index_current[lane] >= 12 && dut.index_current[lane] < 32) begin
                    reload_references++;
                    if (dut.index_current[lane] < 16) begin
                        reload_early_references++;
                    end
                end
            end
        end
    end

    // Read data only with the acknowledge, and each stream word read once between restarts
    always @(posedge clock) begin
        if (reset_n && !preamble_ack && preamble_rdata !== '0) begin
            $error("preamble_rdata %h without acknowledge", preamble_rdata);
            errors++;
        end
        if (!reset_n || dut.stream_restart) begin
            last_fetch <= -1;
        end else if (dut.stream_issue) begin
            if (int'(dut.stream_fetch) <= last_fetch) begin
                $error("stream word %0d read again", dut.stream_fetch / 2);
                errors++;
            end
            last_fetch <= int'(dut.stream_fetch);
        end
    end

    // Bridge model: an apply is taken at the edge that ends a cycle with frame_boundary, or at once
    // while no decisions come. That edge loads the settings and raises apply_strobe for one cycle.
    always @(posedge clock) begin
        apply_strobe <= 1'b0;
        if (apply_wanted && (frame_boundary || !feeding)) begin
            apply_strobe <= 1'b1;
            setting_train <= train_wanted;
            apply_wanted = 1'b0;
            applies++;
        end
    end

    task automatic apply(input logic train);
        train_wanted = train;
        apply_wanted = 1'b1;
        wait (!apply_wanted);
        @(posedge clock);
        #1;
    endtask

    // Frame position 0 on the preamble's first vector. The boundary is flagged in the cycle before
    // position 0 is decided, and the vector leaves in the cycle after its decision. The first vector
    // of a frame is decided under the settings of the apply at its boundary: with training, every
    // lane of the sync has its reference, and without, none.
    always @(posedge clock) begin
        bit boundary_before;
        bit first_out;
        if (deskew_error) begin
            deskew_errors++;
        end
        if (output_valid && check_output) begin
            aligned++;
        end
        if (reset_n && decision_valid && boundary_before && check_output && frame_sync) begin
            if (reference_use !== (setting_train ? dut.sync_lanes & locked : 4'd0)) begin
                train_faults++;
                $error("frame position 0 with training %0b: reference_use %b", setting_train, reference_use);
                errors++;
            end
        end
        if (first_out && check_output) begin
            boundaries++;
            for (int lane = 0; lane < 4; lane++) begin
                logic [1:0] want;
                want = gray(preamble[0][lane]);
                if (corrupt && lane == 2) begin
                    want = ~want;
                end
                if (locked[lane] && output_data[2 * lane +: 2] !== want) begin
                    $error("frame boundary lane %0d: %b, expected %b", lane, output_data[2 * lane +: 2], want);
                    errors++;
                end
            end
        end
        first_out = reset_n && decision_valid && boundary_before;
        boundary_before = frame_boundary;
    end

    // No frame sync without a locked lane: sync may outlast the last lock by one cycle
    always @(posedge clock) begin
        logic [3:0] locked_before;
        if (reset_n && frame_sync && locked == '0 && locked_before == '0) begin
            lockless_syncs++;
            if (lockless_syncs <= 5) begin
                $error("frame sync with no lane locked");
            end
            errors++;
        end
        locked_before = locked;
    end

    // Every output vector is one transmitted vector after sync
    always @(posedge clock) begin
        if (output_valid && check_output) begin
            bit found;
            found = 1'b0;
            for (int back = 0; back < 20 && !found; back++) begin
                int index;
                bit same;
                index = (vector + 8 - back + LENGTH) % LENGTH;
                same = 1'b1;
                for (int lane = 0; lane < 4; lane++) begin
                    if (locked[lane] && gray(sent[index][lane]) !== output_data[2 * lane +: 2]) begin
                        same = 1'b0;
                    end
                end
                found = same;
            end
            if (!found) begin
                $error("output vector %h is not one transmitted vector", output_data);
                errors++;
            end
        end
    end

    always @(negedge frame_sync) begin
        if (reset_n) begin
            sync_losses++;
            loss_start = cycle;
        end
    end

    always @(posedge frame_sync) begin
        if (reset_n && sync_losses > 0 && cycle - loss_start < shortest_loss) begin
            shortest_loss = cycle - loss_start;
        end
    end

    // The delay of a synced lane never changes while sync holds
    always @(posedge clock) begin
        logic [11:0] last_deskew;
        logic [3:0]  last_lanes;
        bit          last_sync;
        cycle++;
        if (reset_n && last_sync && frame_sync) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (last_lanes[lane] && deskew[3 * lane +: 3] != last_deskew[3 * lane +: 3]) begin
                    $error("delay of synced lane %0d changed from %0d to %0d while sync held", lane, last_deskew[3 * lane +: 3], deskew[3 * lane +: 3]);
                    errors++;
                end
            end
        end
        last_sync = reset_n && frame_sync;
        last_lanes = dut.sync_lanes;
        last_deskew = deskew;
    end

    task automatic host_access(input bit write, input logic [7:0] address, input logic [15:0] wdata,
                               output logic [31:0] rdata);
        int cycles;
        @(posedge clock);
        #1;
        preamble_request = 1'b1;
        host_write = write;
        host_address = address;
        host_wdata = wdata;
        cycles = 0;
        do begin
            @(posedge clock);
            cycles++;
        end while (!preamble_ack && cycles < 60);
        rdata = preamble_rdata;
        if (!preamble_ack || cycles > 40 || preamble_error) begin
            $error("preamble access answered after %0d cycles", cycles);
            errors++;
        end
        #1;
        preamble_request = 1'b0;
    endtask

    task automatic load_preamble();
        logic [31:0] rdata;
        for (int word = 0; word < PREAMBLE / 2; word++) begin
            logic [15:0] data;
            for (int lane = 0; lane < 4; lane++) begin
                data[2 * lane +: 2] = gray(preamble[2 * word][lane]);
                data[8 + 2 * lane +: 2] = gray(preamble[2 * word + 1][lane]);
            end
            host_access(1'b1, 8'(word), data, rdata);
        end
        for (int word = 0; word < PREAMBLE / 2; word += 5) begin
            logic [15:0] data;
            for (int lane = 0; lane < 4; lane++) begin
                data[2 * lane +: 2] = gray(preamble[2 * word][lane]);
                data[8 + 2 * lane +: 2] = gray(preamble[2 * word + 1][lane]);
            end
            host_access(1'b0, 8'(word), '0, rdata);
            if (rdata !== {16'd0, data}) begin
                $error("preamble word %0d read %h, expected %h", word, rdata, data);
                errors++;
            end
        end
        apply(1'b1);
        repeat (40) @(posedge clock);
    endtask

    task automatic restart(input int skew0, input int skew1, input int skew2, input int skew3,
                           input bit scramble_lane2, input logic [3:0] locked_lanes);
        @(posedge clock);
        #1;
        feeding = 1'b0;
        check_output = 1'b0;
        reset_n = 1'b0;
        locked = locked_lanes;
        make_stream();
        if (scramble_lane2) begin
            for (int index = 0; index < LENGTH; index++) begin
                sent[index][2] = 2'($urandom());
            end
        end
        skew[0] = skew0;
        skew[1] = skew1;
        skew[2] = skew2;
        skew[3] = skew3;
        repeat (10) @(posedge clock);
        #1;
        reset_n = 1'b1;
        vector = 0;
        load_preamble();
        feeding = 1'b1;
    endtask

    function automatic int expected_delay(input int lane);
        int smallest;
        smallest = 99;
        for (int other = 0; other < 4; other++) begin
            if (locked[other] && skew[other] < smallest) begin
                smallest = skew[other];
            end
        end
        return locked[lane] ? skew[lane] - smallest : 0;
    endfunction

    task automatic expect_sync(input string what);
        int waited;
        waited = 0;
        while (!frame_sync && waited < 4 * FRAME * 89 / valid_percent) begin
            @(posedge clock);
            waited++;
        end
        if (!frame_sync) begin
            $error("%s: no frame sync", what);
            errors++;
            return;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (deskew[3 * lane +: 3] != 3'(expected_delay(lane))) begin
                $error("%s: delay of lane %0d is %0d, expected %0d", what, lane, deskew[3 * lane +: 3], expected_delay(lane));
                errors++;
            end
        end
        repeat (12) @(posedge clock);
        check_output = 1'b1;
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");

        // Share of cycles with a decision, 89 at 140 MHz and 78 at 160 MHz
        void'($value$plusargs("valid_percent=%d", base_percent));
        valid_percent = base_percent;
        $display("decisions on %0d%% of cycles", base_percent);
        for (int index = 0; index < PREAMBLE; index++) begin
            for (int lane = 0; lane < 4; lane++) begin
                preamble[index][lane] = 2'($urandom());
            end
        end
        // Skewed lanes: sync, deskew, aligned output, boundaries and references from registers and stream
        restart(3, 0, 7, 5, 1'b0, 4'b1111);
        expect_sync("skewed lanes");
        repeat (6 * FRAME) @(posedge clock);
        if (boundaries < 4 || streamed_references == 0 || references == 0) begin
            $error("boundaries %0d, references %0d, streamed %0d", boundaries, references, streamed_references);
            errors++;
        end

        // A lane that misses its preamble in two frames in a row drops sync, which is found again
        for (int index = 0; index < LENGTH; index++) begin
            if (index >= 12 * FRAME && index < 14 * FRAME && index % FRAME == 10) begin
                sent[index][1] = sent[index][1] + 2'd1;
            end
        end
        check_output = 1'b0;
        check_reference = 1'b0;
        wait (vector > 15 * FRAME);
        check_reference = 1'b1;
        if (sync_losses != 1) begin
            $error("sync lost %0d times, expected once", sync_losses);
            errors++;
        end
        expect_sync("after loss");
        repeat (2 * FRAME) @(posedge clock);

        // An unlocked lane without a preamble is left out
        restart(2, 6, 0, 4, 1'b1, 4'b1011);
        expect_sync("lane 2 unlocked");
        repeat (3 * FRAME) @(posedge clock);

        // A lane that locks after sync, two symbols late: sync is lost at the next frame and found
        // again in the same preamble with its delay, and no range error is raised on the way
        restart(2, 0, 2, 2, 1'b0, 4'b1101);
        expect_sync("lane 1 not yet locked");
        repeat (2 * FRAME) @(posedge clock);
        deskew_errors = 0;
        sync_losses = 0;
        shortest_loss = 1 << 30;
        check_output = 1'b0;
        locked = 4'b1111;
        repeat (3 * FRAME) @(posedge clock);
        if (sync_losses != 1 || deskew_errors != 0 || shortest_loss > 16) begin
            $error("late lock: sync lost %0d times for %0d cycles, %0d range errors", sync_losses, shortest_loss, deskew_errors);
            errors++;
        end
        expect_sync("lane 1 locked late");
        repeat (2 * FRAME) @(posedge clock);

        // A lane that locks after sync within the others' window joins with its own delay, and
        // sync holds with the other delays unchanged
        restart(2, 0, 2, 2, 1'b0, 4'b1011);
        expect_sync("lane 2 not yet locked");
        repeat (2 * FRAME) @(posedge clock);
        deskew_errors = 0;
        sync_losses = 0;
        check_output = 1'b0;
        locked = 4'b1111;
        repeat (2 * FRAME) @(posedge clock);
        if (sync_losses != 0 || deskew_errors != 0) begin
            $error("join: sync lost %0d times, %0d range errors", sync_losses, deskew_errors);
            errors++;
        end
        expect_sync("lane 2 joined");
        repeat (2 * FRAME) @(posedge clock);

        // A synced lane that loses lock leaves the sync and joins again when it locks
        sync_losses = 0;
        check_output = 1'b0;
        locked = 4'b1110;
        repeat (3 * FRAME) @(posedge clock);
        locked = 4'b1111;
        repeat (2 * FRAME) @(posedge clock);
        if (sync_losses != 0 || deskew_errors != 0) begin
            $error("lock loss: sync lost %0d times, %0d range errors", sync_losses, deskew_errors);
            errors++;
        end
        expect_sync("lane 0 locked again");
        repeat (2 * FRAME) @(posedge clock);

        // A synced lane that slips by one symbol while it has no lock gets no reference until it
        // joins again with its new delay, and sync holds
        sync_losses = 0;
        check_output = 1'b0;
        locked = 4'b1110;
        repeat (FRAME / 2) @(posedge clock);
        skew[0] = 3;
        repeat (FRAME) @(posedge clock);
        locked = 4'b1111;
        repeat (2 * FRAME) @(posedge clock);
        if (sync_losses != 0 || deskew_errors != 0) begin
            $error("slip: sync lost %0d times, %0d range errors", sync_losses, deskew_errors);
            errors++;
        end
        expect_sync("lane 0 slipped");
        repeat (2 * FRAME) @(posedge clock);

        // A lane that locks while a window is open, after its own preamble has passed, is not
        // required in that window: no range error, and it joins at the next frame. The first
        // frame gives a range error, since lane 0 starts inside its preamble.
        restart(2, 4, 0, 0, 1'b0, 4'b1101);
        wait (dut.window_active);
        wait (!dut.window_active);
        repeat (3) @(posedge clock);
        deskew_errors = 0;
        wait (dut.window_active);
        locked = 4'b1111;
        repeat (4 * FRAME) @(posedge clock);
        if (deskew_errors != 0) begin
            $error("lock during window: %0d range errors", deskew_errors);
            errors++;
        end
        expect_sync("lock during window");
        repeat (2 * FRAME) @(posedge clock);

        // A lane that locks after sync and misses its first preamble by one decision error drops
        // sync, since the frame before counted as a miss. The window expires with a range error,
        // and sync is found at the next preamble with the lane's delay (seed 667 of the
        // pre-cursor bench run).
        restart(1, 1, 2, 1, 1'b0, 4'b1011);
        expect_sync("lane 2 not yet locked");
        repeat (2 * FRAME) @(posedge clock);
        wait (vector % FRAME == PREAMBLE);
        deskew_errors = 0;
        sync_losses = 0;
        check_output = 1'b0;
        sent[(vector / FRAME + 1) * FRAME + 10][2] = sent[(vector / FRAME + 1) * FRAME + 10][2] + 2'd1;
        locked = 4'b1111;
        repeat (3 * FRAME) @(posedge clock);
        if (sync_losses != 1 || deskew_errors != 1) begin
            $error("missed first preamble: sync lost %0d times, %0d range errors", sync_losses, deskew_errors);
            errors++;
        end
        expect_sync("lane 2 after its missed preamble");
        repeat (2 * FRAME) @(posedge clock);

        // Sparse decisions, so that sync is often found in a cycle without one: the frame position is
        // still set by the match, which here differs from the free-running count
        valid_percent = 30;
        for (int round = 0; round < 4; round++) begin
            restart(2, 3 + round, 2, 4, 1'b0, 4'b1111);
            expect_sync("sparse decisions");
            repeat (3 * FRAME * 3) @(posedge clock);
        end
        valid_percent = base_percent;

        // One decision gap a frame, at an offset swept across the last match of the sync (lane 1,
        // offset 31) and the join of lane 2 (offset 29). With no other gaps, the cycle between a
        // join and the second cycle after it has a decision in some rounds and none in others.
        valid_percent = 100;
        for (int offset = 25; offset <= 37; offset++) begin
            gap_offset = offset;
            restart(2, 0, 2, 2, 1'b0, 4'b1011);
            expect_sync("decision gap");
            repeat (FRAME) @(posedge clock);
            check_output = 1'b0;

            // Lock rises after the edge, as from a register. Changed at the edge itself, it can
            // reach the lane's entry into the sync but not the clock gate of its delay.
            #1;
            locked = 4'b1111;
            repeat (2 * FRAME) @(posedge clock);
            expect_sync("decision gap, lane 2 joined");
            repeat (FRAME) @(posedge clock);
        end
        gap_offset = -1;
        valid_percent = base_percent;

        // A new preamble applied while training is on and sync holds. The host writes vectors 12 to 31
        // into the memory during a frame's data, the transmitter sends them from the next frame on,
        // and the apply comes a cycle after that frame's boundary, as from the bridge. Every reference
        // from then on must be the new preamble's vector. Sparse decisions bring the lookup of
        // vectors 12 to 15 into the first cycles after the load, where a load in another word order
        // would still hold old vectors.
        restart(3, 0, 7, 5, 1'b0, 4'b1111);
        expect_sync("before a new preamble");
        check_output = 1'b0;
        sync_losses = 0;
        for (int round = 0; round < 24; round++) begin
            logic [31:0] rdata;
            valid_percent = 35 + 5 * (round % 8);
            wait (vector % FRAME == PREAMBLE);
            for (int index = 12; index < 32; index++) begin
                for (int lane = 0; lane < 4; lane++) begin
                    preamble[index][lane] = preamble[index][lane] + 2'($urandom_range(1, 3));
                end
            end
            for (int word = 6; word < 16; word++) begin
                logic [15:0] data;
                for (int lane = 0; lane < 4; lane++) begin
                    data[2 * lane +: 2] = gray(preamble[2 * word][lane]);
                    data[8 + 2 * lane +: 2] = gray(preamble[2 * word + 1][lane]);
                end
                host_access(1'b1, 8'(word), data, rdata);
            end
            for (int index = 0; index < LENGTH; index++) begin
                if (index % FRAME >= 12 && index % FRAME < 32) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        sent[index][lane] = preamble[index % FRAME][lane];
                    end
                end
            end
            if (vector % FRAME >= FRAME - 8) begin
                $error("new preamble %0d: memory written too late in the frame", round);
                errors++;
            end
            apply(1'b1);
        end
        repeat (FRAME) @(posedge clock);
        valid_percent = base_percent;
        if (sync_losses != 0 || !frame_sync) begin
            $error("new preamble: sync lost %0d times", sync_losses);
            errors++;
        end
        $display("new preamble: %0d references at vectors 12 to 31 in the 24 cycles after the apply, %0d of them at 12 to 15",
                 reload_references, reload_early_references);
        if (reload_early_references == 0) begin
            $error("new preamble: no reference at vectors 12 to 15 right after the apply");
            errors++;
        end

        // Applies that switch training, at random places in the frame while sync holds. Each takes
        // effect at the next boundary, the frame's first vector is decided under the new setting, and
        // with training on every preamble vector has its reference, in the frame of the apply too.
        restart(3, 0, 7, 5, 1'b0, 4'b1111);
        expect_sync("training switched by applies");
        sync_losses = 0;
        for (int round = 0; round < 24; round++) begin
            logic train;
            valid_percent = 60 + 5 * (round % 8);
            repeat ($urandom_range(3 * FRAME / 2)) @(posedge clock);
            train = (round % 4 == 1 || round % 4 == 2) ? 1'b0 : 1'b1;
            if (train != setting_train) begin
                train_switches++;
            end
            apply(train);
        end
        apply(1'b1);
        repeat (2 * FRAME) @(posedge clock);
        valid_percent = base_percent;
        $display("training applies %0d, switches %0d, wrong first vectors %0d", applies, train_switches, train_faults);
        if (sync_losses != 0 || train_switches < 10) begin
            $error("training applies: sync lost %0d times, %0d switches", sync_losses, train_switches);
            errors++;
        end

        // Every lock falls: sync falls with them, and is found by a new search once they return
        restart(3, 0, 7, 5, 1'b0, 4'b1111);
        expect_sync("before every lock falls");
        repeat ($urandom_range(FRAME)) @(posedge clock);
        #1;
        check_output = 1'b0;
        locked = 4'b0000;
        repeat (2) @(posedge clock);
        if (frame_sync) begin
            $error("every lock fell: frame sync held");
            errors++;
        end
        repeat (3 * FRAME) @(posedge clock);
        sync_losses = 0;
        #1;
        locked = 4'b1111;
        expect_sync("locks back");
        repeat (3 * FRAME) @(posedge clock);
        if (sync_losses != 0) begin
            $error("locks back: sync lost %0d times", sync_losses);
            errors++;
        end

        // A required lane that loses lock inside a search window. Lane 2 is locked but never
        // matches, so every window expires, until its lock falls after the other lanes have matched:
        // that window must expire too, and sync is found at a later preamble with the delays of the
        // matches. With every lock gone inside the window no sync may be found.
        for (int round = 0; round < 8; round++) begin
            restart(5, 0, 2, 3, 1'b1, 4'b1111);
            wait (dut.window_active && (dut.matched & 4'b1011) == 4'b1011);
            repeat (round % 4) @(posedge clock);
            #1;
            locked = (round < 4) ? 4'b1011 : 4'b0000;
            if (round < 4) begin
                expect_sync("lock of lane 2 lost in a window");
                repeat (FRAME) @(posedge clock);
            end else begin
                repeat (2 * FRAME) @(posedge clock);
            end
        end

        // The same after a sync that two missed preambles of lane 1 dropped: lane 3, the last to
        // match, loses lock in the next window once the other lanes have matched. Its own match
        // would come a vector later, and the lock falls before the edge that could see it.
        for (int round = 0; round < 4; round++) begin
            valid_percent = 70 + 10 * round;
            restart(1, 2, 1, 0, 1'b0, 4'b1111);
            expect_sync("before two missed preambles");
            check_output = 1'b0;
            check_reference = 1'b0;
            wait (vector % FRAME == PREAMBLE);
            for (int frame = 1; frame <= 2; frame++) begin
                sent[(vector / FRAME + frame) * FRAME + 10][1] = sent[(vector / FRAME + frame) * FRAME + 10][1] + 2'd1;
            end
            wait (!frame_sync);
            wait (dut.window_active && (dut.matched & 4'b0111) == 4'b0111);
            #1;
            locked = 4'b0111;
            expect_sync("lock of lane 3 lost in the window after a sync loss");
            repeat (FRAME) @(posedge clock);
            check_reference = 1'b1;
        end
        valid_percent = base_percent;

        // Skew beyond seven symbols is a range error and gives no sync
        restart(0, 9, 0, 0, 1'b0, 4'b1111);
        repeat (5 * FRAME) @(posedge clock);
        if (frame_sync || deskew_errors == 0) begin
            $error("range error: sync %0b, errors %0d", frame_sync, deskew_errors);
            errors++;
        end

        $display("boundaries %0d, aligned vectors %0d, references %0d (streamed %0d), range errors %0d", boundaries, aligned, references, streamed_references, deskew_errors);

        // References after sync and join
        $display("syncs %0d: vectors in the first and second cycle after %0d and %0d, with a reference %0d and %0d",
                 syncs, sync_vectors[0], sync_vectors[1], sync_references[0], sync_references[1]);
        $display("joins %0d: vectors in the first and second cycle after %0d and %0d (%0d of the second after a gap)",
                 joins, join_vectors[0], join_vectors[1], join_vectors_after_gap);
        $display("joining lanes with a reference: %0d and %0d", joining_references[0], joining_references[1]);
        $display("other lanes with a reference: %0d and %0d, missing %0d and %0d, wrong symbols %0d",
                 kept_references[0], kept_references[1], missing_references[0], missing_references[1], wrong_references);
        if (reported_faults != 0) begin
            $error("%0d reference faults after sync or a join", reported_faults);
            errors++;
        end
        if (syncs == 0 || joins == 0 || sync_vectors[1] == 0 || kept_references[0] + missing_references[0] == 0 ||
            join_vectors_after_gap == 0 || join_vectors_after_gap == join_vectors[1]) begin
            $error("sync and join cases not all seen: the first cycle after a join, and the second with and without a gap before it");
            errors++;
        end
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #20000000;
        $error("watchdog");
        $finish;
    end

endmodule
