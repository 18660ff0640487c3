// Two-port 256x32 coefficient memory with registered read data
module sram_2p_256x32 (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        a_enable,
    input  logic        a_write,
    input  logic [7:0]  a_address,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [7:0]  b_address,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        a_read_pending;
    logic        b_read_pending;
    logic        a_read_clock;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clock),
        .A_MEN      (a_enable),
        .A_WEN      (a_enable & a_write),
        .A_REN      (a_enable & ~a_write),
        .A_ADDR     (a_address),
        .A_DIN      (a_wdata),
        .A_DLY      (1'b1),
        .A_DOUT     (a_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  (32'd0),
        .B_CLK      (clock),
        .B_MEN      (b_enable),
        .B_WEN      (b_enable & b_write),
        .B_REN      (b_enable & ~b_write),
        .B_ADDR     (b_address),
        .B_DIN      (b_wdata),
        .B_DLY      (1'b1),
        .B_DOUT     (b_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (1'b0),
        .B_BIST_EN  (1'b0),
        .B_BIST_MEN (1'b0),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(8'd0),
        .B_BIST_DIN (32'd0),
        .B_BIST_BM  (32'd0)
    );

    // Read data capture next to the macro pins
    // Port A's capture flops take an edge only in the cycle after a read. Port B only writes, so its
    // capture flops hold their reset value and synthesis leaves them out.
    always_ff @(posedge clock) begin
        if (!reset_n) begin
            a_read_pending <= 1'b0;
            b_read_pending <= 1'b0;
        end else begin
            a_read_pending <= a_enable & ~a_write;
            b_read_pending <= b_enable & ~b_write;
        end
    end

    // Port A's read data is used only in the cycle after its read, so it has no reset and its gate
    // stays shut in reset.
    clock_gate u_read_gate (
        .clock       (clock),
        .enable      (a_read_pending),
        .reset_active(1'b0),
        .test_enable (scan_enable),
        .gated_clock (a_read_clock)
    );

    always_ff @(posedge a_read_clock) begin
        a_rdata <= a_dout;
    end

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            b_rdata <= '0;
        end else if (b_read_pending) begin
            b_rdata <= b_dout;
        end
    end

    // The macro does not define two ports on one word in one cycle
    // The check starts at the first reset, because from a random start the synchronized reset can
    // read high before the pin's reset reaches it, and the ports then carry the random state.
    // Synthesis leaves the flag out, since only the assertion reads it.
    bit reset_seen;

    initial begin
        wait (reset_n == 1'b0);
        reset_seen = 1'b1;
    end

    ports_apart: assert property (@(posedge clock) !(reset_seen && reset_n && a_enable && b_enable) || (a_address != b_address));

endmodule
