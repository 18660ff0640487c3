// Symbol alignment of the four channels
//
// Each channel writes its interpolants and their instants into a queue of eight. A vector is
// released when every locked channel's queue holds one, and each locked channel gives its oldest
// entry. An unlocked channel is placed by its instant within 0.625 symbol of the centre of the
// locked heads, taken from the last vector one symbol on, so that it joins the vector of the
// symbols sampled together with its own when it locks. Before the first lock a vector is released
// whenever any queue holds an entry, and a channel that holds more than two gives its newest.
module symbol_align (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        setting_enable,
    input  logic [3:0]  symbol_valid,
    input  logic [31:0] symbol_sample,
    input  logic [27:0] symbol_instant,
    input  logic [3:0]  locked,
    input  logic        scan_enable,
    output logic        vector_valid,
    output logic [31:0] vector_sample,
    output logic [3:0]  vector_lane_valid,
    output logic [3:0]  queue_overflow,
    output logic [3:0]  lane_placed
);

    logic       clear;
    // Each entry has a clock of its own, which the simulator's lint reports as several drivers
    logic [7:0] entry_sample [4][8];
    logic [6:0] entry_instant [4][8];
    logic [2:0] write_pointer [4];
    logic [2:0] read_pointer [4];
    logic [3:0] count [4];
    logic [3:0] nonempty;
    logic [3:0] full;
    logic [3:0] several;
    logic [3:0] behind;
    logic [3:0] newest_rule;
    logic       grouped;
    logic [3:0] member;
    logic       release_vector;
    logic [7:0] oldest_sample [4];
    logic [7:0] second_sample [4];
    logic [7:0] newest_sample [4];
    logic [6:0] head_instant [4];

    assign clear = ~reset_n | ~setting_enable;

    // Queue heads
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            nonempty[c] = count[c] != 4'd0;
            full[c] = count[c][3];
            several[c] = count[c] > 4'd1;
            behind[c] = count[c] > 4'd2;
            oldest_sample[c] = entry_sample[c][read_pointer[c]];
            second_sample[c] = entry_sample[c][read_pointer[c] + 3'd1];
            newest_sample[c] = entry_sample[c][write_pointer[c] - 3'd1];
        end
    end

    // Two entries of slack let a channel whose instants sit on a word boundary move between words
    // without dropping a symbol. Once some channel is locked the instants take over this job.
    assign newest_rule = {4{~grouped}} & behind;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            head_instant[c] = entry_instant[c][read_pointer[c]];
        end
    end

    assign grouped = |locked;
    assign member = locked & nonempty;

    // Heads of the last vector
    // The locked heads of a released vector are kept for one cycle, and their earliest and latest
    // are found from these copies, which keeps the search out of the release decision
    logic       captured_valid;
    logic [6:0] captured_instant [4];
    logic [3:0] captured_member;

    always_ff @(posedge clock) begin
        if (clear) begin
            captured_valid <= 1'b0;
            captured_member <= '0;
            for (int c = 0; c < 4; c++) begin
                captured_instant[c] <= '0;
            end
        end else begin
            captured_valid <= release_vector & grouped;
            if (release_vector && grouped) begin
                captured_member <= member;
                for (int c = 0; c < 4; c++) begin
                    captured_instant[c] <= head_instant[c];
                end
            end
        end
    end

    // Instant differences
    // Instants wrap every 16 words, so a difference is read as signed and the heads must lie within
    // eight symbols of each other
    logic signed [6:0] difference [4][4];
    logic [3:0]        precedes [4];
    logic [3:0]        earliest;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int r = 0; r < 4; r++) begin
                difference[c][r] = captured_instant[c] - captured_instant[r];
            end
        end
    end

    // Channel j precedes channel r when its instant is earlier, or equal with a lower number
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            for (int j = 0; j < 4; j++) begin
                if (j < r) begin
                    precedes[r][j] = difference[j][r] <= 7'sd0;
                end else if (j > r) begin
                    precedes[r][j] = difference[r][j] > 7'sd0;
                end else begin
                    precedes[r][j] = 1'b0;
                end
            end
            earliest[r] = captured_member[r] & ~|(captured_member & precedes[r]);
        end
    end

    // Earliest and latest locked head, ties to the lower channel
    // Instants that wrap around the whole range leave no earliest or latest channel, and the
    // lowest locked channel with an entry then stands in
    logic [3:0] latest;
    logic [3:0] first_member;
    logic [3:0] earliest_pick;
    logic [3:0] latest_pick;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            latest[r] = captured_member[r];
            for (int j = 0; j < 4; j++) begin
                if (j != r && captured_member[j] && precedes[j][r]) begin
                    latest[r] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        first_member = '0;
        earliest_pick = '0;
        latest_pick = '0;
        for (int r = 3; r >= 0; r--) begin
            if (captured_member[r]) begin
                first_member = 4'(1 << r);
            end
            if (earliest[r]) begin
                earliest_pick = 4'(1 << r);
            end
            if (latest[r]) begin
                latest_pick = 4'(1 << r);
            end
        end
        if (earliest_pick == '0) begin
            earliest_pick = first_member;
        end
        if (latest_pick == '0) begin
            latest_pick = first_member;
        end
    end

    // Expected earliest head and span
    // Locked channels keep their spacing and give one entry per vector, so the last measured
    // earliest head moves on by one symbol for every vector released since
    localparam logic [6:0] SYMBOL = 7'd8;

    logic [6:0]        earliest_instant;
    logic signed [6:0] span;
    logic              centre_valid;
    logic [6:0]        expected;
    logic signed [6:0] expected_span;

    always_comb begin
        earliest_instant = '0;
        span = '0;
        for (int e = 0; e < 4; e++) begin
            if (earliest_pick[e]) begin
                earliest_instant = earliest_instant | captured_instant[e];
                for (int l = 0; l < 4; l++) begin
                    if (latest_pick[l]) begin
                        span = span | difference[l][e];
                    end
                end
            end
        end
    end

    always_ff @(posedge clock) begin
        if (clear) begin
            centre_valid <= 1'b0;
        end else if (release_vector && !grouped) begin
            centre_valid <= 1'b0;
        end else if (captured_valid) begin
            centre_valid <= 1'b1;
        end
    end

    always_ff @(posedge clock) begin
        if (clear) begin
            expected <= '0;
            expected_span <= '0;
        end else if (captured_valid) begin
            expected <= earliest_instant + (release_vector ? SYMBOL << 1 : SYMBOL);
            expected_span <= span;
        end else if (release_vector) begin
            expected <= expected + SYMBOL;
        end
    end

    // Lane decisions
    // A locked channel keeps its place and gives its head. An unlocked channel is placed within
    // 0.625 symbol of the centre of the locked heads, so its offset is twice its distance from the
    // centre in quarter samples.
    localparam logic signed [8:0] LATE_LIMIT = 9'sd10;

    logic signed [6:0] distance [4];
    logic signed [8:0] offset [4];
    logic [3:0]        placed;
    logic [3:0]        late;
    logic [3:0]        early;
    logic [3:0]        take;
    logic [3:0]        take_second;
    logic [3:0]        take_newest;
    logic [3:0]        overflow;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            distance[c] = head_instant[c] - expected;
            offset[c] = 9'(distance[c]) * 9'sd2 - 9'(expected_span);
            placed[c] = grouped & centre_valid & ~locked[c];
            late[c] = placed[c] & (offset[c] > LATE_LIMIT);
            early[c] = placed[c] & (offset[c] < -LATE_LIMIT);
        end
    end

    // Release
    // The release waits for every locked channel. An unlocked channel whose only entry is
    // early has the entry for this vector on the way, so the release waits for it too, unless a
    // locked queue backs up.
    logic [3:0] ready;
    logic [3:0] backlog;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            ready[c] = nonempty[c] & ~(early[c] & ~several[c]);
            backlog[c] = locked[c] & (count[c] >= 4'd4);
        end
    end

    assign release_vector = grouped ? (&(nonempty | ~locked) & (&(ready | locked) | |backlog)) : |nonempty;

    // An early head belongs to a vector already released, so its successor takes its place
    assign take = {4{release_vector}} & nonempty & ~late;
    assign take_second = take & early & several;
    assign take_newest = take & newest_rule;
    assign overflow = symbol_valid & full & ~take;

    // Lanes placed since the first lock
    // A lane counts as placed once a release has lined its head up against the centre. The lock
    // of any lane but the first waits for this, because a lane that locked on its arrival-order
    // grouping would keep it.
    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++) begin
            if (clear || !grouped) begin
                lane_placed[c] <= 1'b0;
            end else if (release_vector && placed[c] && ready[c]) begin
                lane_placed[c] <= 1'b1;
            end
        end
    end

    // Queues
    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++) begin
            if (clear) begin
                write_pointer[c] <= '0;
                read_pointer[c] <= '0;
                count[c] <= '0;
            end else begin
                if (symbol_valid[c]) begin
                    write_pointer[c] <= write_pointer[c] + 3'd1;
                end

                if (take_newest[c]) begin
                    read_pointer[c] <= write_pointer[c];
                    count[c] <= {3'd0, symbol_valid[c]};
                end else if (take_second[c]) begin
                    read_pointer[c] <= read_pointer[c] + 3'd2;
                    count[c] <= count[c] - 4'd2 + {3'd0, symbol_valid[c]};
                end else if (take[c] | overflow[c]) begin
                    read_pointer[c] <= read_pointer[c] + 3'd1;
                    count[c] <= count[c] - {3'd0, take[c]} + {3'd0, symbol_valid[c] & take[c]};
                end else begin
                    count[c] <= count[c] + {3'd0, symbol_valid[c]};
                end
            end
        end
    end

    // Queue entries
    // An entry needs no reset, because count guards every read. Its gate opens for its own write,
    // and in reset, where the entry takes whatever the inputs hold.
    logic [7:0] entry_load [4];
    logic [7:0] entry_clock [4];

    for (genvar c = 0; c < 4; c++) begin : g_channel
        for (genvar e = 0; e < 8; e++) begin : g_entry
            assign entry_load[c][e] = symbol_valid[c] & (write_pointer[c] == 3'(e));

            clock_gate u_entry_gate (
                .clock       (clock),
                .enable      (entry_load[c][e]),
                .reset_active(~reset_n),
                .test_enable (scan_enable),
                .gated_clock (entry_clock[c][e])
            );

            // Each entry is a register of its own, so that an entry's clock drives nothing else
            logic [7:0] sample;
            logic [6:0] instant;

            always_ff @(posedge entry_clock[c][e]) begin
                sample <= symbol_sample[8*c +: 8];
                instant <= symbol_instant[7*c +: 7];
            end

            assign entry_sample[c][e] = sample;
            assign entry_instant[c][e] = instant;
        end
    end

    // Vector register
    always_ff @(posedge clock) begin
        if (clear) begin
            vector_valid <= 1'b0;
            vector_sample <= '0;
            vector_lane_valid <= '0;
            queue_overflow <= '0;
        end else begin
            vector_valid <= release_vector;
            vector_lane_valid <= take;
            queue_overflow <= overflow;
            for (int c = 0; c < 4; c++) begin
                if (take_newest[c]) begin
                    vector_sample[8*c +: 8] <= newest_sample[c];
                end else if (take_second[c]) begin
                    vector_sample[8*c +: 8] <= second_sample[c];
                end else if (take[c]) begin
                    vector_sample[8*c +: 8] <= oldest_sample[c];
                end else if (release_vector) begin
                    vector_sample[8*c +: 8] <= '0;
                end
            end
        end
    end

endmodule
