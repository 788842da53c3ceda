// Clock root multiplexer

module clock_mux (
    input  logic functional_clock,
    input  logic scan_clock,
    input  logic select,
    output logic clock_out
);

    sg13g2_mux2_2 u_cell (
        .A0(functional_clock),
        .A1(scan_clock),
        .S(select),
        .X(clock_out)
    );

endmodule
