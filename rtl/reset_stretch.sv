module reset_stretch #(
    parameter int CYCLES = 64
) (
    input  logic clk,
    input  logic rst_n,
    input  logic trigger,
    output logic hold
);

    localparam int COUNT_W = $clog2(CYCLES);

    logic [COUNT_W-1:0] remaining;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= 1'b0;
            remaining <= '0;
        end else if (trigger) begin
            hold <= 1'b1;
            remaining <= COUNT_W'(CYCLES - 1);
        end else if (hold) begin
            if (remaining == '0) begin
                hold <= 1'b0;
            end else begin
                remaining <= remaining - 1'b1;
            end
        end
    end

endmodule
