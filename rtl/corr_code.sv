module corr_code
    import dpsd_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               load,
    input  logic               write_back,
    input  logic               wrap_fix,
    input  logic [9:0]         chip_in,
    input  logic [27:0]        frac_in,
    input  logic [28:0]        rate_in,
    input  logic [9:0]         g1_in,
    input  logic [9:0]         g2_in,
    input  logic [7:0]         epoch_in,
    output logic [LANES*3-1:0] lane_chips,
    output logic [LANES-1:0]   lane_after,
    output logic               epoch,
    output logic [9:0]         chip_out,
    output logic [27:0]        frac_out,
    output logic [9:0]         g1_out,
    output logic [9:0]         g2_out,
    output logic [7:0]         epoch_out
);

    localparam int AHEAD = 10 + LANES;
    localparam int WINDOW = LANES + 2;
    localparam logic [10:0] CODE_LENGTH = 11'd1023;

    // generators are held in output order (bit i is the output i steps ahead),
    // so the chip window and each step are plain slices
    function automatic logic [AHEAD-1:0] extend_g1(input logic [9:0] now);
        logic [AHEAD-1:0] sequence_bits;
        sequence_bits[9:0] = now;
        for (int i = 10; i < AHEAD; i++) begin
            sequence_bits[i] = sequence_bits[i-3] ^ sequence_bits[i-10];
        end
        return sequence_bits;
    endfunction

    function automatic logic [AHEAD-1:0] extend_g2(input logic [9:0] now);
        logic [AHEAD-1:0] sequence_bits;
        sequence_bits[9:0] = now;
        for (int i = 10; i < AHEAD; i++) begin
            sequence_bits[i] = sequence_bits[i-2] ^ sequence_bits[i-3] ^ sequence_bits[i-6]
                ^ sequence_bits[i-8] ^ sequence_bits[i-9] ^ sequence_bits[i-10];
        end
        return sequence_bits;
    endfunction

    function automatic logic [9:0] reverse(input logic [9:0] value);
        logic [9:0] result;
        for (int i = 0; i < 10; i++) begin
            result[i] = value[9-i];
        end
        return result;
    endfunction

    // unwrapped chip index and fraction of the cycle's first sample
    logic [38:0]        position;
    logic [28:0]        rate;
    logic [9:0]         g1;
    logic [9:0]         g2;
    logic [7:0]         epoch_count;

    logic [30:0]        advance;
    logic [2:0]         step;
    logic [38:0]        position_next;
    logic [AHEAD-1:0]   g1_ahead;
    logic [AHEAD-1:0]   g2_ahead;
    logic [9:0]         g1_next;
    logic [9:0]         g2_next;
    logic [WINDOW-1:0]  window;
    logic [LANES-1:0]   near_wrap;
    logic [LANES*3-1:0] chips;
    logic [LANES-1:0]   after;

    // code NCO, whole chips advanced in this cycle
    assign advance = {3'b000, position[27:0]} + rate * 31'(LANES);
    assign step = advance[30:28];
    assign position_next = {position[38:28] + 11'(step), advance[27:0]};

    // generator steps
    assign g1_ahead = extend_g1(g1);
    assign g2_ahead = extend_g2(g2);
    assign g1_next = 10'(g1_ahead >> step);
    assign g2_next = 10'(g2_ahead >> step);

    // chips from one before the first sample's prompt chip on
    assign window = WINDOW'(g1 ^ g2);

    // lanes whose prompt chip index would reach 1023
    for (genvar offset = 0; offset < LANES; offset++) begin : g_wrap
        assign near_wrap[offset] = position[38:28] >= CODE_LENGTH - 11'(offset);
    end

    // early, prompt and late chips of each lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0] whole;
        logic       half;
        logic [2:0] nearby;

        assign {whole, half} = 4'(({3'b000, position[27:0]} + rate * 31'(lane)) >> 27);
        assign nearby = 3'(window >> whole);
        assign chips[3*lane+2] = half ? nearby[2] : nearby[1];
        assign chips[3*lane+1] = nearby[1];
        assign chips[3*lane] = half ? nearby[1] : nearby[0];
        assign after[lane] = 1'(near_wrap >> whole);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            rate <= '0;
            g1 <= '0;
            g2 <= '0;
            epoch_count <= '0;
        end else if (load) begin
            position <= {1'b0, chip_in, frac_in};
            rate <= rate_in;
            g1 <= reverse(g1_in);
            g2 <= reverse(g2_in);
            epoch_count <= epoch_in;
        end else begin
            position <= position_next;
            g1 <= g1_next;
            g2 <= g2_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_chips <= '0;
            lane_after <= '0;
        end else begin
            lane_chips <= chips;
            lane_after <= after;
        end
    end

    // write-back, with the wrap to chip 0 and the epoch count a cycle later to
    // keep them off the adder path
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch <= 1'b0;
            chip_out <= '0;
            frac_out <= '0;
            g1_out <= '0;
            g2_out <= '0;
            epoch_out <= '0;
        end else if (write_back) begin
            // a wrap at the first sample of the next block is closed by this block,
            // with an empty set B, so no epoch waits on the next block's rate
            epoch <= position_next[38:28] >= CODE_LENGTH;
            chip_out <= position_next[37:28];
            frac_out <= position_next[27:0];
            g1_out <= reverse(g1_next);
            g2_out <= reverse(g2_next);
            epoch_out <= epoch_count;
        end else if (wrap_fix && epoch) begin
            chip_out <= chip_out + 10'd1;
            epoch_out <= epoch_out + 8'd1;
        end
    end

endmodule
