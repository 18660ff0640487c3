// Single-port 256x48 memory with registered read data
module sram_1p_256x48 (
    input  logic          clock,
    input  logic          reset_n,
    input  logic          scan_enable,
    input  logic          enable,
    input  logic          write,
    input  logic [7:0]    address,
    input  logic [47:0] wdata,
    output logic [47:0] rdata
);

    logic [47:0] dout;
    logic          read_pending;
    logic          read_clock;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK      (clock),
        .A_MEN      (enable),
        .A_WEN      (enable & write),
        .A_REN      (enable & ~write),
        .A_ADDR     (address),
        .A_DIN      (wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       ({48{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN ({48{1'b0}}),
        .A_BIST_BM  ({48{1'b0}})
    );

    // Read data capture next to the macro pins
    // The capture flops take an edge only in the cycle after a read.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= enable & ~write;
        end
    end

    clock_gate u_read_gate (
        .clock       (clock),
        .enable      (read_pending),
        .reset_active(~reset_n),
        .test_enable (scan_enable),
        .gated_clock (read_clock)
    );

    always_ff @(posedge read_clock) begin
        if (!reset_n) begin
            rdata <= '0;
        end else begin
            rdata <= dout;
        end
    end

endmodule
