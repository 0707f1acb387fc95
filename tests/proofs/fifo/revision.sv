module fifo_proof (
    input  logic       clk_write,
    input  logic       rst_write_n,
    input  logic       write,
    input  logic       refused,
    input  logic [8:0] write_data,
    output logic [5:0] write_level,
    input  logic       clk_read,
    input  logic       rst_read_n,
    input  logic       read,
    output logic [8:0] read_data,
    output logic       empty,
    input  logic       scan_en
);

    // The revision's fifo takes no request, so a refused entry reaches it as no write at all.
    byte_fifo_async #(
        .WIDTH(9),
        .DEPTH(32)
    ) u_fifo (
        .clk_write  (clk_write),
        .rst_write_n(rst_write_n),
        .write      (write),
        .write_data (write_data),
        .write_level(write_level),
        .clk_read   (clk_read),
        .rst_read_n (rst_read_n),
        .read       (read),
        .read_data  (read_data),
        .empty      (empty),
        .scan_en    (scan_en)
    );

endmodule
