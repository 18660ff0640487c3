// Unit test of the ADC FIFO: order, overflow events, and resets of either side in mid-traffic
`timescale 1ns/1ps
module cdc_fifo_tb;

    logic        write_clock = 1'b0;
    logic        read_clock = 1'b0;
    logic        write_reset_n = 1'b0;
    logic        read_reset_n = 1'b0;
    logic        write_clear;
    logic        read_clear;
    logic        read_clear_sync;
    logic        read_clear_late;
    logic        read_clear_later;
    logic        write_valid = 1'b0;
    logic [15:0] write_data = '0;
    logic        read_overflow;
    logic        read_pop = 1'b0;
    logic        read_empty;
    logic [15:0] read_data;

    logic [15:0] expected [$];
    int          pop_percent = 100;
    int          errors = 0;
    int          popped = 0;
    int          overflows = 0;
    int          expected_overflows = 0;
    int          total_overflows = 0;
    bit          checking = 1'b0;
    bit          corrupt = 1'b0;
    bit          late_flag = 1'b0;

    always #4.0 write_clock = ~write_clock;
    always #3.571 read_clock = ~read_clock;

    // Reset flags as the top synchronizes them
    sync_bits #(.WIDTH(1)) u_write_flag (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .async_in(~write_reset_n),
        .sync_out(read_clear_sync)
    );

    // A flag synchronizer that resolves late, two read cycles behind the pointers
    always @(posedge read_clock) begin
        read_clear_late <= read_clear_sync;
        read_clear_later <= read_clear_late;
    end

    assign read_clear = late_flag ? (read_clear_sync & read_clear_later) : read_clear_sync;

    sync_bits #(.WIDTH(1)) u_read_flag (
        .clock   (write_clock),
        .reset_n (write_reset_n),
        .async_in(~read_reset_n),
        .sync_out(write_clear)
    );

    cdc_fifo dut (
        .write_clock   (write_clock),
        .write_reset_n (write_reset_n),
        .write_clear   (write_clear),
        .write_valid   (write_valid),
        .write_data    (write_data),
        .read_clock    (read_clock),
        .read_reset_n  (read_reset_n),
        .read_clear    (read_clear),
        .read_pop      (read_pop),
        .read_empty    (read_empty),
        .read_data     (read_data),
        .read_overflow (read_overflow),
        .scan_enable   (1'b0)
    );

    // Writer and its model of acceptance
    always @(posedge write_clock) begin
        if (checking && write_valid && write_reset_n && !write_clear) begin
            if (dut.full) begin
                expected_overflows++;
            end else begin
                expected.push_back(write_data);
            end
        end
        write_data <= write_data + 16'd1;
    end

    // Storage words
    // A word changes only in its own write, and a write side reset clears all eight. Words that no
    // pointer announces are invisible at the ports, so a gate opened at the wrong time shows only
    // here. Edges where the reset changes are skipped, because the reset moves in the edge itself.
    logic [15:0] storage_before [8];
    logic [15:0] data_before;
    logic [2:0]  word_before;
    bit          write_before;
    bit          reset_before;
    int          word_checks = 0;
    int          reset_checks = 0;

    always @(negedge write_clock) begin
        storage_before = dut.storage;
        data_before = write_data;
        word_before = dut.write_pointer[2:0];
        reset_before = write_reset_n;
    end

    // The write strobe can move while the clock is low, so it is latched as the gates latch it
    always_latch begin
        if (!write_clock) begin
            write_before = write_valid && !dut.full && !write_clear;
        end
    end

    always @(posedge write_clock) begin
        #1;
        if (reset_before == write_reset_n) begin
            for (int word = 0; word < 8; word++) begin
                logic [15:0] want;
                if (write_reset_n && write_before && word_before == 3'(word)) begin
                    want = data_before;
                end else begin
                    want = storage_before[word];
                end
                if (dut.storage[word] !== want) begin
                    $error("storage word %0d holds %h, expected %h", word, dut.storage[word], want);
                    errors++;
                end
            end
            if (!write_reset_n) begin
                reset_checks++;
            end else begin
                word_checks++;
            end
        end
    end

    // Every dropped word gives one overflow event on the read side
    always @(posedge read_clock) begin
        if (read_reset_n && read_overflow) begin
            overflows++;
        end
    end

    task automatic compare_overflows(input string where);
        pop_percent = 100;
        repeat (20) @(posedge read_clock);
        if (overflows != expected_overflows) begin
            $error("%s: %0d overflow events for %0d dropped words", where, overflows, expected_overflows);
            errors++;
        end
        total_overflows = total_overflows + expected_overflows;
        overflows = 0;
        expected_overflows = 0;
    endtask

    // Reader
    always @(posedge read_clock) begin
        if (checking && read_reset_n && read_pop && !read_empty) begin
            logic [15:0] want;
            if (expected.size() == 0) begin
                $error("word %h read from an empty model", read_data);
                errors++;
            end else begin
                want = expected.pop_front();
                if (corrupt && popped == 20) begin
                    want = want ^ 16'h0001;
                end
                if (read_data !== want) begin
                    $error("read %h, expected %h", read_data, want);
                    errors++;
                end
            end
            popped++;
        end
        read_pop <= ($urandom_range(99) < pop_percent);
    end

    task automatic run_traffic(input int cycles, input int percent);
        pop_percent = percent;
        repeat (cycles) @(posedge write_clock);
    endtask

    // Both sides empty and the model flushed after a reset
    task automatic restart_checked();
        checking = 1'b0;
        wait (!read_clear && !write_clear && read_reset_n && write_reset_n);
        repeat (3) @(posedge read_clock);
        write_valid = 1'b0;
        repeat (4) @(posedge read_clock);
        if (!read_empty) begin
            $error("FIFO not empty after reset");
            errors++;
        end
        expected.delete();
        overflows = 0;
        expected_overflows = 0;
        // The write strobe rises between edges, as it does from the capture flop. Set in the edge
        // itself, it would reach the pointer flops but not the storage gate, latched before the edge.
        @(negedge write_clock);
        write_valid = 1'b1;
        checking = 1'b1;
    endtask

    initial begin
        corrupt = $test$plusargs("corrupt");
        repeat (4) @(posedge read_clock);
        read_reset_n = 1'b1;
        @(posedge write_clock);
        write_reset_n = 1'b1;
        restart_checked();

        // Fast reader, slow reader with overflow, then both
        run_traffic(400, 100);
        run_traffic(200, 40);
        run_traffic(300, 95);
        compare_overflows("traffic");

        // Write side reset in mid-traffic. Words still unread when a reset starts are lost, so the
        // check stops there and restarts once both sides are clear.
        @(posedge write_clock);
        checking = 1'b0;
        write_reset_n = 1'b0;
        repeat (80) @(posedge write_clock);
        write_reset_n = 1'b1;
        restart_checked();
        run_traffic(300, 90);
        compare_overflows("after write reset");

        // Write side reset with the overflow toggle at 1 and a flag that is seen late: the toggle's
        // return to 0 must not count as an overflow
        while (dut.overflow_toggle !== 1'b1) begin
            run_traffic(1, 30);
        end
        write_valid = 1'b0;
        compare_overflows("before late flag");
        @(posedge write_clock);
        checking = 1'b0;
        late_flag = 1'b1;
        write_reset_n = 1'b0;
        repeat (80) @(posedge write_clock);
        if (overflows != 0) begin
            $error("%0d overflow events from a write side reset", overflows);
            errors++;
        end
        write_reset_n = 1'b1;
        restart_checked();
        late_flag = 1'b0;
        run_traffic(300, 90);
        compare_overflows("after late flag");

        // Read side reset in mid-traffic
        @(posedge read_clock);
        checking = 1'b0;
        read_reset_n = 1'b0;
        repeat (90) @(posedge read_clock);
        read_reset_n = 1'b1;
        restart_checked();
        run_traffic(300, 70);
        compare_overflows("after read reset");

        // Both together
        @(posedge read_clock);
        checking = 1'b0;
        read_reset_n = 1'b0;
        @(posedge write_clock);
        write_reset_n = 1'b0;
        repeat (80) @(posedge write_clock);
        read_reset_n = 1'b1;
        repeat (3) @(posedge write_clock);
        write_reset_n = 1'b1;
        restart_checked();
        run_traffic(300, 100);
        compare_overflows("after both resets");
        write_valid = 1'b0;
        repeat (20) @(posedge read_clock);

        if (expected.size() != 0) begin
            $error("%0d words never read", expected.size());
            errors++;
        end
        if (total_overflows == 0) begin
            $error("no overflow was exercised");
            errors++;
        end
        if (reset_checks < 100) begin
            $error("storage checked in only %0d reset cycles", reset_checks);
            errors++;
        end
        $display("words %0d, overflows %0d, storage checked in %0d write and %0d reset cycles", popped,
                 total_overflows, word_checks, reset_checks);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $error("watchdog");
        $finish;
    end

endmodule
