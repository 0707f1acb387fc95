module test_mux (
    input  logic functional,
    input  logic test,
    input  logic test_mode,
    output logic selected
);

    sg13g2_mux2_2 u_cell (
        .A0(functional),
        .A1(test),
        .S (test_mode),
        .X (selected)
    );

endmodule
