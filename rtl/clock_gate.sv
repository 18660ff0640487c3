// Clock gate with test enable, held open while the domain is in reset
module clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic reset_active,
    input  logic test_enable,
    output logic gated_clock
);

    logic open_request;

    assign open_request = enable | reset_active;

    sg13g2_slgcp_1 u_cell (
        .CLK (clock),
        .GATE(open_request),
        .SCE (test_enable),
        .GCLK(gated_clock)
    );

    // A bank behind a closed gate would miss its synchronous reset
    open_in_reset: assert property (@(posedge clock) !reset_active || open_request);

endmodule
