// ADC pin registers and the write side of the four channel FIFOs
module adc_capture (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [63:0] adc_data,
    output logic [3:0]  fifo_write,
    output logic [63:0] fifo_data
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

endmodule
