module clock_steps #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic [WIDTH-1:0] inputs
);
endmodule
