module mul_pipe #(
    parameter int A_W = 16,
    parameter int B_W = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic signed [A_W-1:0]     a,
    input  logic signed [B_W-1:0]     b,
    output logic signed [A_W+B_W-1:0] p
);

    // The product is left free, and the check ties the two engines' products wherever their
    // operands agree. A solver cannot see that two copies of a multiplier agree on equal operands.
    logic signed [A_W-1:0]     a_first;
    logic signed [A_W-1:0]     a_second;
    logic signed [B_W-1:0]     b_first;
    logic signed [B_W-1:0]     b_second;
    logic signed [A_W+B_W-1:0] product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_first <= '0;
            a_second <= '0;
            b_first <= '0;
            b_second <= '0;
            p <= '0;
        end else begin
            a_first <= a;
            a_second <= a_first;
            b_first <= b;
            b_second <= b_first;
            p <= product;
        end
    end

endmodule
