// Unit test of the ADC FIFO: order, overflow, and resets of either side in mid-traffic
`timescale 1ns/1ps
module cdc_fifo_tb;

    logic        write_clock = 1'b0;
    logic        read_clock = 1'b0;
    logic        write_reset_n = 1'b0;
    logic        read_reset_n = 1'b0;
    logic        write_clear;
    logic        read_clear;
    logic        write_valid = 1'b0;
    logic [15:0] write_data = '0;
    logic        write_overflow;
    logic        read_pop = 1'b0;
    logic        read_empty;
    logic [15:0] read_data;

    logic [15:0] expected [$];
    int          pop_percent = 100;
    int          errors = 0;
    int          popped = 0;
    int          overflows = 0;
    int          expected_overflows = 0;
    bit          checking = 1'b0;
    bit          corrupt = 1'b0;
    bit          overflow_due = 1'b0;

    always #4.0 write_clock = ~write_clock;
    always #3.571 read_clock = ~read_clock;

    // Reset flags as the top synchronizes them
    sync_bits #(.WIDTH(1)) u_write_flag (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .async_in(~write_reset_n),
        .sync_out(read_clear)
    );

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
        .write_overflow(write_overflow),
        .read_clock    (read_clock),
        .read_reset_n  (read_reset_n),
        .read_clear    (read_clear),
        .read_pop      (read_pop),
        .read_empty    (read_empty),
        .read_data     (read_data)
    );

    // Writer and its model of acceptance
    always @(posedge write_clock) begin
        if (checking && write_valid && write_reset_n && !write_clear) begin
            if (dut.full) begin
                expected_overflows++;
                overflow_due <= 1'b1;
            end else begin
                expected.push_back(write_data);
                overflow_due <= 1'b0;
            end
        end else begin
            overflow_due <= 1'b0;
        end
        if (checking && write_reset_n && (write_overflow !== overflow_due)) begin
            $error("overflow pulse %0b, expected %0b", write_overflow, overflow_due);
            errors++;
        end
        if (write_overflow) begin
            overflows++;
        end
        write_data <= write_data + 16'd1;
    end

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
        @(posedge write_clock);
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

        // Write side reset in mid-traffic. Words still unread when a reset starts are lost, so the
        // check stops there and restarts once both sides are clear.
        @(posedge write_clock);
        checking = 1'b0;
        write_reset_n = 1'b0;
        repeat (80) @(posedge write_clock);
        write_reset_n = 1'b1;
        restart_checked();
        run_traffic(300, 90);

        // Read side reset in mid-traffic
        @(posedge read_clock);
        checking = 1'b0;
        read_reset_n = 1'b0;
        repeat (90) @(posedge read_clock);
        read_reset_n = 1'b1;
        restart_checked();
        run_traffic(300, 70);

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
        pop_percent = 100;
        write_valid = 1'b0;
        repeat (20) @(posedge read_clock);

        if (expected.size() != 0) begin
            $error("%0d words never read", expected.size());
            errors++;
        end
        if (expected_overflows == 0) begin
            $error("no overflow was exercised");
            errors++;
        end
        $display("words %0d, overflows %0d", popped, overflows);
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
