// Test clock select at the root of a functional clock tree
module clock_mux (
    input  logic functional_clock,
    input  logic scan_clock,
    input  logic test_mode,
    output logic clock
);

    sg13g2_mux2_1 u_cell (
        .A0(functional_clock),
        .A1(scan_clock),
        .S (test_mode),
        .X (clock)
    );

endmodule
