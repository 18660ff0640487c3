// Capture ring of 512 entries of slicer inputs and errors in two memories.
// Even entries go to memory 0 and odd entries to memory 1, so each memory is written at most
// every other cycle and a host read takes the next cycle in which its memory is not written.
module capture_ring (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        capture_valid,
    input  logic [31:0] slicer_input8,
    input  logic [15:0] slicer_error4,
    input  logic        setting_capture,
    input  logic        setting_capture_once,
    input  logic        apply_strobe,
    output logic [8:0]  next_entry,
    output logic        wrapped,
    output logic        done,
    input  logic        capture_request,
    input  logic        host_write,
    input  logic [9:0]  host_address,
    output logic        capture_ack,
    output logic [31:0] capture_rdata,
    output logic        capture_error
);

    logic        capture_enable;
    logic        capture_on;
    logic        capture_once;
    logic        restart;
    logic        count_enable;
    logic        count_clock;
    logic        entry_clock;
    logic [47:0] entry_data;
    logic        entry_valid;
    logic [8:0]  entry_index;
    logic        host_busy;
    logic        host_start;
    logic        host_bank;
    logic        bank_free;
    logic        read_issue;
    logic        read_first;
    logic        read_second;
    logic        read_bank;
    logic        read_half;
    logic [1:0]  memory_enable;
    logic [1:0]  memory_write;
    logic [7:0]  memory_address [2];
    logic [47:0] memory_rdata [2];
    logic [47:0] selected_rdata;
    logic        reply_enable;
    logic        reply_clock;

    // Settings of the vector in the capture stage
    // A vector reaches the ring a cycle after its decision, so the ring takes the settings and the
    // apply a cycle late, and each vector is captured under the settings it was decided with.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            capture_on <= 1'b0;
            capture_once <= 1'b0;
            restart <= 1'b0;
        end else begin
            capture_on <= setting_capture;
            capture_once <= setting_capture_once;
            restart <= apply_strobe & setting_capture;
        end
    end

    // Entry counter, restarted at the first vector of the new settings
    assign capture_enable = capture_valid & capture_on & (~done | restart);

    assign count_enable = restart | capture_enable;

    clock_gate u_count_gate (
        .clock       (clock),
        .enable      (count_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
        if (!reset_n) begin
            next_entry <= '0;
            wrapped <= 1'b0;
            done <= 1'b0;
        end else if (restart) begin
            next_entry <= {8'd0, capture_enable};
            wrapped <= 1'b0;
            done <= 1'b0;
        end else begin
            next_entry <= next_entry + 9'd1;
            if (next_entry == 9'd511) begin
                wrapped <= 1'b1;
                done <= capture_once;
            end
        end
    end

    // Entry register bank
    clock_gate u_entry_gate (
        .clock       (clock),
        .enable      (capture_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
        if (!reset_n) begin
            entry_data <= '0;
            entry_index <= '0;
        end else begin
            entry_data <= {slicer_error4, slicer_input8};
            entry_index <= restart ? 9'd0 : next_entry;
        end
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= capture_enable;
        end
    end

    // Host reads wait for a cycle in which their memory is not written
    assign host_start = capture_request & ~host_busy & ~capture_ack;
    assign host_bank = host_address[1];
    assign bank_free = ~(entry_valid & (entry_index[0] == host_bank));
    assign read_issue = host_busy & ~read_first & ~read_second & bank_free;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            host_busy <= 1'b0;
            read_first <= 1'b0;
            read_second <= 1'b0;
            read_bank <= 1'b0;
            read_half <= 1'b0;
        end else begin
            if (host_start && !host_write) begin
                host_busy <= 1'b1;
            end else if (read_second) begin
                host_busy <= 1'b0;
            end
            read_first <= read_issue;
            read_second <= read_first;
            if (read_issue) begin
                read_bank <= host_bank;
                read_half <= host_address[0];
            end
        end
    end

    // Memories
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            if (entry_valid && entry_index[0] == bank[0]) begin
                memory_enable[bank] = 1'b1;
                memory_write[bank] = 1'b1;
                memory_address[bank] = entry_index[8:1];
            end else begin
                memory_enable[bank] = read_issue & (host_bank == bank[0]);
                memory_write[bank] = 1'b0;
                memory_address[bank] = host_address[9:2];
            end
        end
    end

    sram_1p_256x48 u_memory_even (
        .clock      (clock),
        .reset_n    (reset_n),
        .scan_enable(scan_enable),
        .enable     (memory_enable[0]),
        .write      (memory_write[0]),
        .address    (memory_address[0]),
        .wdata      (entry_data),
        .rdata      (memory_rdata[0])
    );

    sram_1p_256x48 u_memory_odd (
        .clock      (clock),
        .reset_n    (reset_n),
        .scan_enable(scan_enable),
        .enable     (memory_enable[1]),
        .write      (memory_write[1]),
        .address    (memory_address[1]),
        .wdata      (entry_data),
        .rdata      (memory_rdata[1])
    );

    // Answer
    assign selected_rdata = read_bank ? memory_rdata[1] : memory_rdata[0];

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            capture_ack <= 1'b0;
            capture_error <= 1'b0;
        end else begin
            capture_ack <= (host_start & host_write) | read_second;
            capture_error <= host_start & host_write;
        end
    end

    // Read data, nonzero only while capture_ack is 1, so the gate opens for the data and the clear
    assign reply_enable = read_second | capture_ack;

    clock_gate u_reply_gate (
        .clock       (clock),
        .enable      (reply_enable),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (reply_clock)
    );

    always_ff @(posedge reply_clock) begin
        if (!reset_n) begin
            capture_rdata <= '0;
        end else if (read_second) begin
            capture_rdata <= read_half ? {16'd0, selected_rdata[47:32]} : selected_rdata[31:0];
        end else begin
            capture_rdata <= '0;
        end
    end

endmodule
