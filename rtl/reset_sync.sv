module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic hold,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic request_n;
    logic released_n;

    // hold comes from a scan register, so test mode keeps it off the synchronizer's reset
    assign request_n = rst_n & (test_mode | ~hold);

    sync2 u_sync (
        .clk  (clk),
        .rst_n(request_n),
        .d    (1'b1),
        .q    (released_n)
    );

    // scan controls every register from the rst_n pin; a cell mux, so that test_mode = 0 cuts the pin off
    test_mux u_bypass (
        .functional(released_n),
        .test      (rst_n),
        .test_mode (test_mode),
        .selected  (rst_sync_n)
    );

endmodule
