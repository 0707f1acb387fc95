module bist_march #(
    parameter int ADDR_W = 6
) (
    input  logic              clk,
    input  logic              step_clock,
    input  logic              rst_n,
    input  logic              start,
    output logic              active,
    output logic              write,
    output logic [ADDR_W-1:0] address,
    output logic              data,
    output logic              last
);

    // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    logic [2:0] element;
    logic       second;
    logic       pair;
    logic       down;
    logic       next_down;
    logic       end_address;

    assign pair = element != 3'd0 && element != 3'd5;
    assign down = element == 3'd3 || element == 3'd4;
    assign next_down = element == 3'd2 || element == 3'd3;
    assign end_address = down ? address == '0 : address == '1;

    // writes carry element[0], and a read expects its complement
    assign write = element == 3'd0 || second;
    assign data = element[0];
    assign last = active && element == 3'd5 && end_address;

    // The active bit stays on clk, because it opens the gate of step_clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (last) begin
            active <= 1'b0;
        end
    end

    always_ff @(posedge step_clock or negedge rst_n) begin
        if (!rst_n) begin
            element <= '0;
            second <= 1'b0;
            address <= '0;
        end else if (start) begin
            element <= '0;
            second <= 1'b0;
            address <= '0;
        end else if (active) begin
            if (pair && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                if (!end_address) begin
                    address <= down ? address - 1'b1 : address + 1'b1;
                end else if (element != 3'd5) begin
                    element <= element + 1'b1;
                    address <= next_down ? '1 : '0;
                end
            end
        end
    end

endmodule
