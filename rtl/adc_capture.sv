// ADC pin registers and the write side of the four channel FIFOs
module adc_capture (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        core_reset_seen,
    input  logic [63:0] adc_data,
    input  logic [3:0]  fifo_overflow,
    output logic [3:0]  fifo_write,
    output logic [63:0] fifo_data,
    output logic [3:0]  overflow_toggle
);

    logic capture_valid;

    // Pin registers
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            fifo_data <= '0;
            capture_valid <= 1'b0;
        end else begin
            fifo_data <= adc_data;
            capture_valid <= 1'b1;
        end
    end

    assign fifo_write = {4{capture_valid}};

    // A toggle per overflow crosses to the core, where each change sets a sticky bit. The toggles
    // return to 0 during a core reset, so the core sees no change when it leaves reset.
    always_ff @(posedge clock) begin
        if (!reset_n || core_reset_seen) begin
            overflow_toggle <= '0;
        end else begin
            overflow_toggle <= overflow_toggle ^ fifo_overflow;
        end
    end

endmodule
