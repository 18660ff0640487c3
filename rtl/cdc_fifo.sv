// Asynchronous FIFO of eight 16-bit words from adc_clk to core_clk.
// The words stay in write-domain registers and cross as qualified data, taken by the read side
// only once the synchronized Gray write pointer shows them written. Each word is clocked through a
// gate of its own that opens only for its write. The read side holds the next word in an output
// register, so read_data and read_empty come from flops. Either domain's reset empties the FIFO, on
// the other side through the synchronized flag on write_clear or read_clear. A word dropped on a
// full FIFO flips a toggle, and each change of it gives one read_overflow pulse.
module cdc_fifo (
    input  logic        write_clock,
    input  logic        write_reset_n,
    input  logic        write_clear,
    input  logic        write_valid,
    input  logic [15:0] write_data,
    input  logic        read_clock,
    input  logic        read_reset_n,
    input  logic        read_clear,
    input  logic        read_pop,
    output logic        read_empty,
    output logic [15:0] read_data,
    output logic        read_overflow,
    input  logic        scan_enable
);

    logic [15:0] storage [8];
    logic [3:0]  write_pointer;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_sync;
    logic        full;
    logic [3:0]  read_pointer;
    logic [3:0]  read_gray;
    logic [3:0]  write_gray_sync;
    logic        stored_empty;
    logic        output_valid;
    logic        take;
    logic [3:0]  write_pointer_next;
    logic [3:0]  read_pointer_next;
    logic        overflow_toggle;
    logic        overflow_seen;
    logic        overflow_last;
    logic        overflow_change;
    logic        overflow_change_late;

    // Pointer synchronizers
    sync_bits #(.WIDTH(4)) u_read_gray_sync (
        .clock   (write_clock),
        .reset_n (write_reset_n),
        .async_in(read_gray),
        .sync_out(read_gray_sync)
    );

    sync_bits #(.WIDTH(4)) u_write_gray_sync (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .async_in(write_gray),
        .sync_out(write_gray_sync)
    );

    // Write side
    assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    assign write_pointer_next = write_pointer + 4'd1;

    always_ff @(posedge write_clock) begin
        if (!write_reset_n || write_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_valid && !full) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always_ff @(posedge write_clock) begin
        if (!write_reset_n || write_clear) begin
            overflow_toggle <= 1'b0;
        end else if (write_valid && full) begin
            overflow_toggle <= ~overflow_toggle;
        end
    end

    // Storage words
    // A word takes its edge together with the Gray pointer step that announces it, and its gate
    // opens again only when the pointer comes round to it.
    // The words have no reset and their gates stay shut through a write side reset, because the read
    // side can take an announced word until it sees the reset flag. A word is read only after the
    // pointer shows it written, so it needs no reset value.
    logic [7:0] storage_load;
    logic [7:0] storage_clock;

    for (genvar word = 0; word < 8; word++) begin : g_storage
        assign storage_load[word] = write_reset_n & write_valid & ~full & ~write_clear & (write_pointer[2:0] == 3'(word));

        clock_gate u_storage_gate (
            .clock       (write_clock),
            .enable      (storage_load[word]),
            .reset_active(1'b0),
            .test_enable (scan_enable),
            .gated_clock (storage_clock[word])
        );

        // Each word is a register of its own, so that a word's clock drives nothing else
        logic [15:0] value;

        always_ff @(posedge storage_clock[word]) begin
            value <= write_data;
        end

        assign storage[word] = value;
    end

    // Read side
    assign stored_empty = (read_gray == write_gray_sync);
    assign take = ~stored_empty & (~output_valid | read_pop);
    assign read_pointer_next = read_pointer + 4'd1;

    always_ff @(posedge read_clock) begin
        if (!read_reset_n || read_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (take) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    always_ff @(posedge read_clock) begin
        if (!read_reset_n || read_clear) begin
            output_valid <= 1'b0;
        end else if (take) begin
            output_valid <= 1'b1;
        end else if (read_pop) begin
            output_valid <= 1'b0;
        end
    end

    always_ff @(posedge read_clock) begin
        if (!read_reset_n) begin
            read_data <= '0;
        end else if (take) begin
            read_data <= storage[read_pointer[2:0]];
        end
    end

    assign read_empty = ~output_valid;

    // Overflow events on the read side
    sync_bits #(.WIDTH(1)) u_overflow_sync (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .async_in(overflow_toggle),
        .sync_out(overflow_seen)
    );

    // A write side reset returns the toggle to 0, which looks like an overflow. The toggle and the
    // reset flag cross in separate synchronizers, so the change can be seen up to two cycles ahead
    // of read_clear. A change is therefore held two cycles and dropped if the flag rises meanwhile.
    always_ff @(posedge read_clock) begin
        if (!read_reset_n) begin
            overflow_last <= 1'b0;
            overflow_change <= 1'b0;
            overflow_change_late <= 1'b0;
        end else begin
            overflow_last <= overflow_seen;
            overflow_change <= (overflow_seen ^ overflow_last) & ~read_clear;
            overflow_change_late <= overflow_change & ~read_clear;
        end
    end

    assign read_overflow = overflow_change_late & ~read_clear;

endmodule
