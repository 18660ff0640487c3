// Sign-sign LMS engine of one channel. A round robin of 16 slots reads live word 240 + s on port A
// in slot s, adds or subtracts the step that the latest update vector asks for, and two cycles
// later writes the word back on port B and loads its coefficient register. A profile copy uses the
// same pipeline for one round with adaptation paused, and host accesses take port A in idle slots.
// The slicer's words (DFE taps and levels) are given both live and as held a cycle before.
module lms_engine #(
    parameter  int DIRECT_TAPS = 3,
    parameter  int CHANNEL = 0,
    localparam int WORDS = DIRECT_TAPS + 10,
    localparam int SLICER_WORDS = 7
) (
    input  logic                clock,
    input  logic                reset_n,
    input  logic                setting_enable,
    input  logic                setting_adapt,
    input  logic [3:0]          setting_ffe_step,
    input  logic [3:0]          setting_dfe_step,
    input  logic [3:0]          setting_level_step,
    input  logic                scan_enable,
    input  logic [3:0]          profile_select,
    input  logic                profile_load,
    output logic                copy_busy,
    input  logic                update_valid,
    input  logic [WORDS-1:0]    update_enable,
    input  logic [WORDS-1:0]    update_direction,
    output logic [WORDS*10-1:0] live_coefficient,
    output logic [SLICER_WORDS*10-1:0] held_coefficient,
    output logic [SLICER_WORDS-1:0] held_load,
    input  logic                coefficient_request,
    input  logic                host_write,
    input  logic [7:0]          host_address,
    input  logic [31:0]         host_wdata,
    output logic                coefficient_ack,
    output logic [31:0]         coefficient_rdata,
    output logic                coefficient_error
);

    localparam int DFE_WORD = DIRECT_TAPS + 3;
    localparam int LEVEL_WORD = DIRECT_TAPS + 7;

    logic               adapt_run;
    logic [3:0]         slot;

    logic               copy_load;
    logic               copy_clock;
    logic               copy_active;
    logic [3:0]         copy_count;
    logic [7:0]         copy_address;
    logic               copy_read;
    logic               adapt_read;

    logic [WORDS-1:0]   step_pending;
    logic [WORDS-1:0]   step_enable;
    logic [WORDS-1:0]   step_direction;
    logic               slot_step;
    logic               slot_direction;

    logic               host_outstanding;
    logic               host_wanted;
    logic               host_live;
    logic               host_refuse;
    logic               host_meets_write;
    logic               host_held;
    logic               host_go;
    logic               host_bypass;

    logic               fetch_adapt;
    logic               fetch_copy;
    logic               fetch_host_read;
    logic               fetch_host_write;
    logic               fetch_host_live;
    logic               fetch_bypass;
    logic [3:0]         fetch_word;
    logic               fetch_step;
    logic               fetch_direction;
    logic [3:0]         fetch_shift;
    logic [23:0]        fetch_delta;

    logic               commit_adapt;
    logic               commit_copy;
    logic               commit_host_read;
    logic               commit_host_write;
    logic               commit_host_live;
    logic               commit_bypass;
    logic [3:0]         commit_word;
    logic [23:0]        commit_delta;
    logic [24:0]        commit_total;
    logic [23:0]        commit_value;

    logic               a_enable;
    logic               a_write;
    logic [7:0]         a_address;
    logic [31:0]        a_rdata;
    logic               b_enable;
    logic [7:0]         b_address;
    logic [31:0]        b_wdata;
    // Port B only writes
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        b_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    logic               coefficient_load;
    logic [3:0]         load_word;
    logic [9:0]         load_value;
    logic               coefficient_clock;
    logic [DFE_WORD-1:0][9:0] coefficient;

    logic [SLICER_WORDS-1:0] written;
    logic [9:0]         written_value;
    logic               held_clock;
    logic [SLICER_WORDS-1:0][9:0] held;

    logic               answer_load;
    logic               answer_clock;
    logic [31:0]        answer_data;

    initial begin
        channel_in_range: assert (CHANNEL >= 0 && CHANNEL <= 3);
    end

    assign adapt_run = setting_enable & setting_adapt;

    // Round robin
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            slot <= '0;
        end else begin
            slot <= slot + 4'd1;
        end
    end

    // Profile copy
    // Port A reads the copy address only during a copy, so the address loads only while a copy
    // starts or runs and holds a stale value in between.
    assign copy_load = profile_load | copy_active;

    clock_gate u_copy_gate (
        .clock       (clock),
        .enable      (copy_load),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
        if (!reset_n) begin
            copy_active <= 1'b0;
            copy_count <= '0;
            copy_address <= '0;
        end else begin
            copy_active <= profile_load | (copy_count != 4'd15);
            copy_count <= profile_load ? 4'd0 : copy_count + 4'd1;
            copy_address <= {4'd0, profile_select} * 8'd15 + {4'd0, slot + 4'd1};
        end
    end

    assign copy_busy = copy_active | fetch_copy | commit_copy;
    assign copy_read = copy_active & (slot != 4'd15);
    assign adapt_read = adapt_run & ~copy_active & (32'(slot) < WORDS);

    // Latest update vector
    always_ff @(posedge clock) begin
        if (!reset_n || !adapt_run || copy_active) begin
            step_pending <= '0;
            step_enable <= '0;
            step_direction <= '0;
        end else if (update_valid) begin
            step_pending <= '1;
            step_enable <= update_enable;
            step_direction <= update_direction;
        end else if (adapt_read) begin
            for (int w = 0; w < WORDS; w++) begin
                if (slot == 4'(w)) begin
                    step_pending[w] <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        slot_step = 1'b0;
        slot_direction = 1'b0;
        for (int w = 1; w < WORDS; w++) begin
            if (slot == 4'(w)) begin
                slot_step = step_pending[w] & step_enable[w];
                slot_direction = step_direction[w];
            end
        end
    end

    // Host access
    // A host read of the word that port B writes in the same cycle takes the write data, because
    // the macro does not define two ports on one word. A live write waits until no engine write
    // is in flight, so that a write-back never overwrites it.
    assign host_wanted = coefficient_request & ~host_outstanding;
    assign host_live = (host_address[7:4] == 4'hF);
    assign host_refuse = host_wanted & host_write & host_live & adapt_run;
    assign host_meets_write = b_enable & (host_address == b_address);
    assign host_held = host_write & host_live & (copy_busy | fetch_adapt | commit_adapt);
    assign host_go = host_wanted & ~host_refuse & ~host_held & ~copy_read & ~adapt_read;
    assign host_bypass = host_go & ~host_write & host_meets_write;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            host_outstanding <= 1'b0;
        end else if (coefficient_ack) begin
            host_outstanding <= 1'b0;
        end else if (host_go || host_refuse) begin
            host_outstanding <= 1'b1;
        end
    end

    // Port A
    always_comb begin
        a_enable = copy_read | adapt_read | (host_go & ~host_bypass);
        a_write = host_go & host_write;
        if (copy_read) begin
            a_address = copy_address;
        end else if (adapt_read) begin
            a_address = {4'hF, slot};
        end else begin
            a_address = host_address;
        end
    end

    // Read stage
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fetch_adapt <= 1'b0;
            fetch_copy <= 1'b0;
            fetch_host_read <= 1'b0;
            fetch_host_write <= 1'b0;
            fetch_host_live <= 1'b0;
            fetch_bypass <= 1'b0;
            fetch_word <= '0;
            fetch_step <= 1'b0;
            fetch_direction <= 1'b0;
        end else begin
            fetch_adapt <= adapt_read;
            fetch_copy <= copy_read;
            fetch_host_read <= host_go & ~host_write;
            fetch_host_write <= host_go & host_write;
            fetch_host_live <= host_live;
            fetch_bypass <= host_bypass;
            fetch_word <= (copy_read || adapt_read) ? slot : host_address[3:0];
            fetch_step <= adapt_read & slot_step;
            fetch_direction <= slot_direction;
        end
    end

    always_comb begin
        if (32'(fetch_word) >= LEVEL_WORD) begin
            fetch_shift = setting_level_step;
        end else if (32'(fetch_word) >= DFE_WORD) begin
            fetch_shift = setting_dfe_step;
        end else begin
            fetch_shift = setting_ffe_step;
        end
        for (int b = 0; b < 24; b++) begin
            if (fetch_direction) begin
                fetch_delta[b] = fetch_step & (5'(b) >= {1'b0, fetch_shift});
            end else begin
                fetch_delta[b] = fetch_step & (5'(b) == {1'b0, fetch_shift});
            end
        end
    end

    // Write-back stage
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            commit_adapt <= 1'b0;
            commit_copy <= 1'b0;
            commit_host_read <= 1'b0;
            commit_host_write <= 1'b0;
            commit_host_live <= 1'b0;
            commit_bypass <= 1'b0;
            commit_word <= '0;
            commit_delta <= '0;
        end else begin
            commit_adapt <= fetch_adapt;
            commit_copy <= fetch_copy;
            commit_host_read <= fetch_host_read;
            commit_host_write <= fetch_host_write;
            commit_host_live <= fetch_host_live;
            commit_bypass <= fetch_bypass;
            commit_word <= fetch_word;
            commit_delta <= fetch_delta;
        end
    end

    // The accumulator saturates at the 24-bit limits
    always_comb begin
        commit_total = {a_rdata[23], a_rdata[23:0]} + {commit_delta[23], commit_delta};
        if (commit_copy) begin
            commit_value = a_rdata[23:0];
        end else if (commit_total[24] != commit_total[23]) begin
            commit_value = {commit_total[24], {23{~commit_total[24]}}};
        end else begin
            commit_value = commit_total[23:0];
        end
    end

    assign b_enable = commit_adapt | commit_copy;
    assign b_address = {4'hF, commit_word};
    assign b_wdata = {8'd0, commit_value};

    sram_2p_256x32 u_memory (
        .clock      (clock),
        .reset_n    (reset_n),
        .scan_enable(scan_enable),
        .a_enable   (a_enable),
        .a_write    (a_write),
        .a_address  (a_address),
        .a_wdata    (host_wdata),
        .a_rdata    (a_rdata),
        .b_enable   (b_enable),
        .b_write    (b_enable),
        .b_address  (b_address),
        .b_wdata    (b_wdata),
        .b_rdata    (b_rdata)
    );

    // Coefficient registers
    // A host write to a live word lands on port A two cycles before its register load, and no
    // engine write to that word can come between, because such writes hold the host off.
    assign coefficient_load = commit_adapt | commit_copy | (commit_host_write & commit_host_live & (32'(commit_word) < WORDS));
    assign load_word = commit_word;
    assign load_value = commit_host_write ? host_wdata[23:14] : commit_value[23:14];

    clock_gate u_coefficient_gate (
        .clock       (clock),
        .enable      (coefficient_load),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (coefficient_clock)
    );

    always_ff @(posedge coefficient_clock) begin
        if (!reset_n) begin
            coefficient <= '0;
            written_value <= '0;
        end else begin
            for (int w = 0; w < DFE_WORD; w++) begin
                if (coefficient_load && load_word == 4'(w)) begin
                    coefficient[w] <= load_value;
                end
            end
            written_value <= load_value;
        end
    end

    // Slicer words
    // The slicer needs each DFE tap and level word both as it is now and as it was a cycle before,
    // because its terms and thresholds are registered from the current words. A word written back
    // here goes into the written stage first and into its held register a cycle later, and its live
    // value is the stage while the stage carries it. This gives exactly the values of a coefficient
    // register and of a copy one cycle behind it, with one register for each word. The stage marks
    // its word one-hot, so that the live select and the slicer's loads start at a flop.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            written <= '0;
        end else begin
            for (int s = 0; s < SLICER_WORDS; s++) begin
                written[s] <= coefficient_load & (load_word == 4'(DFE_WORD + s));
            end
        end
    end

    assign held_load = written;

    clock_gate u_held_gate (
        .clock       (clock),
        .enable      (|written),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (held_clock)
    );

    always_ff @(posedge held_clock) begin
        if (!reset_n) begin
            held <= '0;
        end else begin
            for (int s = 0; s < SLICER_WORDS; s++) begin
                if (written[s]) begin
                    held[s] <= written_value;
                end
            end
        end
    end

    always_comb begin
        live_coefficient[DFE_WORD*10-1:0] = coefficient;
        for (int s = 0; s < SLICER_WORDS; s++) begin
            if (written[s]) begin
                live_coefficient[(DFE_WORD + s)*10 +: 10] = written_value;
            end else begin
                live_coefficient[(DFE_WORD + s)*10 +: 10] = held[s];
            end
        end
    end

    assign held_coefficient = held;

    // Host answer
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            coefficient_ack <= 1'b0;
            coefficient_error <= 1'b0;
        end else begin
            coefficient_ack <= host_refuse | commit_host_read | commit_host_write;
            coefficient_error <= host_refuse;
        end
    end

    // Answer data
    // One register serves both sources. A bypassed read takes the port B write data in the cycle
    // after its request and holds it to its answer, and any other read takes port A's read data
    // in its write-back stage. Only one host access is in flight, so the two loads never meet.
    // The register has no reset and is read only under the acknowledge, so the read data is zero
    // outside an answer.
    assign answer_load = host_bypass | (commit_host_read & ~commit_bypass);

    clock_gate u_answer_gate (
        .clock       (clock),
        .enable      (answer_load),
        .reset_active(1'b0),
        .test_enable (scan_enable),
        .gated_clock (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
        answer_data <= commit_host_read ? a_rdata : b_wdata;
    end

    assign coefficient_rdata = coefficient_ack ? answer_data : '0;

endmodule
