// Unit test of the capture ring: entry order, wrap, capture_once, restart, stop and host reads under writes
`timescale 1ns/1ps
module capture_ring_tb;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        capture_valid = 1'b0;
    logic [31:0] slicer_input8 = '0;
    logic [15:0] slicer_error4 = '0;
    logic        setting_capture = 1'b0;
    logic        setting_capture_once = 1'b0;
    logic        apply_strobe = 1'b0;
    logic [8:0]  next_entry;
    logic        wrapped;
    logic        done;
    logic        capture_request = 1'b0;
    logic        host_write = 1'b0;
    logic [9:0]  host_address = '0;
    logic        capture_ack;
    logic [31:0] capture_rdata;
    logic        capture_error;

    logic [47:0] expected [512];
    int          written = 0;
    int          errors = 0;
    int          longest = 0;
    bit          feeding = 1'b0;
    bit          corrupt = 1'b0;
    bit          every_cycle = 1'b0;
    logic        capture_before = 1'b0;
    logic        strobe_before = 1'b0;

    always #3.571 clock = ~clock;

    capture_ring dut (
        .clock               (clock),
        .reset_n             (reset_n),
        .scan_enable         (1'b0),
        .capture_valid      (capture_valid),
        .slicer_input8       (slicer_input8),
        .slicer_error4       (slicer_error4),
        .setting_capture     (setting_capture),
        .setting_capture_once(setting_capture_once),
        .apply_strobe        (apply_strobe),
        .next_entry          (next_entry),
        .wrapped             (wrapped),
        .done                (done),
        .capture_request     (capture_request),
        .host_write          (host_write),
        .host_address        (host_address),
        .capture_ack         (capture_ack),
        .capture_rdata       (capture_rdata),
        .capture_error       (capture_error)
    );

    // Vectors at 89% of cycles, and the model of the entries written. A vector reaches the ring a
    // cycle after its decision, so it was decided under the settings and apply of the cycle before.
    always @(posedge clock) begin
        bit restart_now;
        restart_now = strobe_before && capture_before;
        if (reset_n && capture_valid && capture_before && (!done || restart_now)) begin
            expected[restart_now ? 0 : next_entry] = {slicer_error4, slicer_input8};
            written++;
        end
        strobe_before = apply_strobe;
        capture_before = setting_capture;
        capture_valid <= feeding && (every_cycle || $urandom_range(99) < 89);
        slicer_input8 <= $urandom();
        slicer_error4 <= 16'($urandom());
    end

    // Read data only with the acknowledge
    always @(posedge clock) begin
        if (reset_n && !capture_ack && capture_rdata !== '0) begin
            $error("capture_rdata %h without acknowledge", capture_rdata);
            errors++;
        end
    end

    task automatic host_access(input bit write, input logic [9:0] address, output logic [31:0] rdata,
                               output bit error);
        int cycles;
        @(posedge clock);
        #1;
        capture_request = 1'b1;
        host_write = write;
        host_address = address;
        cycles = 0;
        do begin
            @(posedge clock);
            cycles++;
        end while (!capture_ack && cycles < 60);
        rdata = capture_rdata;
        error = capture_error;
        if (!capture_ack || cycles > 40) begin
            $error("capture ring answered after %0d cycles", cycles);
            errors++;
        end
        if (cycles > longest) begin
            longest = cycles;
        end
        #1;
        capture_request = 1'b0;
    endtask

    task automatic read_entry(input int entry);
        logic [31:0] low;
        logic [31:0] high;
        logic [47:0] want;
        bit          error;
        host_access(1'b0, {entry[8:0], 1'b0}, low, error);
        host_access(1'b0, {entry[8:0], 1'b1}, high, error);
        want = expected[entry];
        if (corrupt && entry == 3) begin
            want[0] = ~want[0];
        end
        if (low !== want[31:0] || high !== {16'd0, want[47:32]}) begin
            $error("entry %0d: %h %h, expected %h", entry, high, low, want);
            errors++;
        end
    endtask

    task automatic restart(input bit once);
        @(posedge clock);
        #1;
        setting_capture = 1'b1;
        setting_capture_once = once;
        apply_strobe = 1'b1;
        @(posedge clock);
        #1;
        apply_strobe = 1'b0;
    endtask

    initial begin
        logic [31:0] rdata;
        bit          error;

        corrupt = $test$plusargs("corrupt");
        repeat (4) @(posedge clock);
        #1;
        reset_n = 1'b1;
        feeding = 1'b1;

        // Nothing is written while capture is off
        repeat (50) @(posedge clock);
        if (next_entry != 0 || wrapped || done) begin
            $error("ring moved while capture was off");
            errors++;
        end

        // Single pass stops after 512 entries
        restart(1'b1);
        wait (done);
        repeat (50) @(posedge clock);
        if (next_entry != 0 || !wrapped || written != 512) begin
            $error("single pass: next %0d, wrapped %0b, written %0d", next_entry, wrapped, written);
            errors++;
        end
        for (int entry = 0; entry < 512; entry++) begin
            read_entry(entry);
        end

        // Continuous capture with reads of settled entries while the ring writes
        written = 0;
        restart(1'b0);
        repeat (40) @(posedge clock);
        for (int entry = 0; entry < 400; entry += 13) begin
            wait (next_entry > 9'(entry + 2) || wrapped);
            read_entry(entry);
        end
        wait (wrapped);
        if (done) begin
            $error("done set without capture_once");
            errors++;
        end

        // An apply that stops the capture still takes the vector in the cycle of apply_strobe, which
        // was decided before the apply, and none after it. The restart that follows puts the vector
        // of the next cycle into entry 0.
        every_cycle = 1'b1;
        for (int round = 0; round < 4; round++) begin
            logic [47:0] last_vector;
            logic [47:0] first_vector;
            int          stop_entry;
            restart(1'b0);
            repeat (20 + round) @(posedge clock);
            #1;
            setting_capture = 1'b0;
            apply_strobe = 1'b1;
            stop_entry = int'(next_entry);
            last_vector = {slicer_error4, slicer_input8};
            @(posedge clock);
            #1;
            apply_strobe = 1'b0;
            repeat (10) @(posedge clock);
            if (int'(next_entry) != (stop_entry + 1) % 512) begin
                $error("stop: next entry %0d, expected %0d", next_entry, (stop_entry + 1) % 512);
                errors++;
            end
            read_entry(stop_entry);
            if (expected[stop_entry] !== last_vector) begin
                $error("stop: entry %0d is not the vector of the apply cycle", stop_entry);
                errors++;
            end
            @(posedge clock);
            #1;
            setting_capture = 1'b1;
            setting_capture_once = 1'b1;
            apply_strobe = 1'b1;
            @(posedge clock);
            #1;
            apply_strobe = 1'b0;
            first_vector = {slicer_error4, slicer_input8};
            repeat (10) @(posedge clock);
            read_entry(0);
            if (expected[0] !== first_vector) begin
                $error("restart: entry 0 is not the vector of the cycle after apply_strobe");
                errors++;
            end
        end
        every_cycle = 1'b0;

        // Writes are refused
        host_access(1'b1, 10'h010, rdata, error);
        if (!error || rdata != 0) begin
            $error("capture write not refused");
            errors++;
        end

        // Reset in mid-traffic, then a read in the first cycle after it
        @(posedge clock);
        #1;
        reset_n = 1'b0;
        repeat (90) @(posedge clock);
        #1;
        reset_n = 1'b1;
        if (next_entry != 0 || wrapped || done || capture_ack) begin
            $error("state not reset");
            errors++;
        end
        host_access(1'b0, 10'h001, rdata, error);

        $display("longest host access %0d cycles", longest);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #3000000;
        $error("watchdog");
        $finish;
    end

endmodule
