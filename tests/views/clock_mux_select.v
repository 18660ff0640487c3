// Clock multiplexer whose select net is slow, as test_mode is in the block
module clock_mux_select (
    input  functional_clock,
    input  scan_clock,
    input  test_mode,
    input  data_in,
    output data_out
);

    wire select;
    wire clock_muxed;
    wire clock_leaf;
    wire data_held;

    sg13g2_buf_1 u_select_buffer (
        .A(test_mode),
        .X(select)
    );

    sg13g2_mux2_2 u_clock_mux (
        .A0(functional_clock),
        .A1(scan_clock),
        .S (select),
        .X (clock_muxed)
    );

    sg13g2_buf_4 u_clock_buffer (
        .A(clock_muxed),
        .X(clock_leaf)
    );

    sg13g2_dfrbpq_1 u_register (
        .CLK  (clock_leaf),
        .D    (data_in),
        .RESET_B(1'b1),
        .Q    (data_held)
    );

    sg13g2_buf_4 u_output_buffer (
        .A(data_held),
        .X(data_out)
    );

endmodule
