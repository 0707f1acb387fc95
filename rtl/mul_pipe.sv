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

    // b splits into an unsigned low half and a signed high half, so each stage holds half the array
    localparam int LOW_W = B_W / 2;
    localparam int HIGH_W = B_W - LOW_W;

    logic signed [A_W+LOW_W:0]    low_product;
    logic signed [A_W+HIGH_W-1:0] high_product;
    logic signed [A_W+B_W-1:0]    sum;

    assign sum = ({{LOW_W{high_product[A_W+HIGH_W-1]}}, high_product} <<< LOW_W)
               + {{(B_W-LOW_W-1){low_product[A_W+LOW_W]}}, low_product};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_product <= '0;
            high_product <= '0;
            p <= '0;
        end else begin
            low_product <= a * $signed({1'b0, b[LOW_W-1:0]});
            high_product <= a * $signed(b[B_W-1:LOW_W]);
            p <= sum;
        end
    end

endmodule
