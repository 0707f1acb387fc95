module clock_steps #(
    parameter WIDTH = 1
) (
    input             clk,
    input [WIDTH-1:0] inputs
);

    // The clock toggles at every solver step, and the free inputs change only as it rises, as the registers
    // behind them do. The checks' frontend has no global clock, so this module is read on its own and
    // replaces its port stub.
    reg             clk_before;
    reg [WIDTH-1:0] inputs_before;

    always @($global_clock) begin
        clk_before <= clk;
        inputs_before <= inputs;
    end

    always @* begin
        assume (clk != clk_before);
        assume (clk || inputs == inputs_before);
    end

endmodule
