module accum
    import dpsd_pkg::*;
#(
    parameter int BUS_STAGES = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  sum_valid,
    input  logic [6*SUM_W-1:0]    sum_a,
    input  logic [6*SUM_W-1:0]    sum_b,
    input  logic                  acc_read,
    input  logic                  acc_write,
    input  logic [CH_W-1:0]       acc_addr,
    input  logic                  acc_first,
    input  logic                  acc_restart,
    input  logic                  dump_load,
    output logic [6*ACC_W-1:0]    dump,
    output logic [2*PROMPT_W-1:0] prompt,
    input  logic                  men_block,
    input  logic                  bist_en,
    input  logic                  bist_men,
    input  logic                  bist_wen,
    input  logic                  bist_ren,
    input  logic [5:0]            bist_addr,
    input  logic                  bist_data,
    output logic [127:0]          bist_rdata,
    output logic                  macro_men,
    output logic                  macro_wen,
    output logic                  macro_ren,
    output logic [5:0]            macro_addr,
    output logic [63:0]           macro_din_i,
    output logic [63:0]           macro_din_q,
    input  logic [63:0]           macro_dout_i,
    input  logic [63:0]           macro_dout_q,
    output logic                  macro_bist_en,
    output logic                  macro_bist_men,
    output logic                  macro_bist_wen,
    output logic                  macro_bist_ren,
    output logic [5:0]            macro_bist_addr,
    output logic [63:0]           macro_bist_din
);

    localparam logic signed [ACC_W:0] ACC_MAX = (ACC_W + 1)'((1 << (ACC_W - 1)) - 1);
    localparam logic signed [ACC_W:0] ACC_MIN = -ACC_MAX;
    localparam logic signed [PROMPT_W:0] PROMPT_MAX = (PROMPT_W + 1)'((1 << (PROMPT_W - 1)) - 1);
    localparam logic signed [PROMPT_W:0] PROMPT_MIN = -PROMPT_MAX;

    function automatic logic [ACC_W-1:0] extend(input logic [SUM_W-1:0] sum);
        return {{(ACC_W - SUM_W){sum[SUM_W-1]}}, sum};
    endfunction

    function automatic logic [ACC_W-1:0] add_saturated(input logic [ACC_W-1:0] word, input logic [SUM_W-1:0] sum);
        logic signed [ACC_W:0] total;
        total = $signed({word[ACC_W-1], word}) + $signed({{(ACC_W + 1 - SUM_W){sum[SUM_W-1]}}, sum});
        if (total > ACC_MAX) begin
            return ACC_MAX[ACC_W-1:0];
        end else if (total < ACC_MIN) begin
            return ACC_MIN[ACC_W-1:0];
        end
        return total[ACC_W-1:0];
    endfunction

    // (x + 8) >> 4, with +32,768 and -32,768 clamped so that a full-scale sum keeps its sign
    function automatic logic [PROMPT_W-1:0] round_prompt(input logic [ACC_W-1:0] sum);
        logic signed [PROMPT_W:0] rounded;
        rounded = $signed({sum[ACC_W-1], sum[ACC_W-1:ACC_W-PROMPT_W]}) + $signed({{PROMPT_W{1'b0}}, sum[ACC_W-PROMPT_W-1]});
        if (rounded > PROMPT_MAX) begin
            return PROMPT_MAX[PROMPT_W-1:0];
        end else if (rounded < PROMPT_MIN) begin
            return PROMPT_MIN[PROMPT_W-1:0];
        end
        return rounded[PROMPT_W-1:0];
    endfunction

    // bist bus stage
    logic stage_block;
    logic stage_data;

    delay_line #(
        .WIDTH (12),
        .STAGES(BUS_STAGES)
    ) u_bist_stage (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({men_block, bist_en, bist_men, bist_wen, bist_ren, bist_addr, bist_data}),
        .q    ({stage_block, macro_bist_en, macro_bist_men, macro_bist_wen, macro_bist_ren, macro_bist_addr,
                stage_data})
    );

    assign macro_bist_din = {64{stage_data}};

    // Both gates are held open while rst_n is low, so that a simulation that starts with the reset already
    // asserted still clocks it into the gated registers.
    logic in_reset;

    assign in_reset = !rst_n;

    // block sums, held until the next slot
    logic [6*SUM_W-1:0] set_a;
    logic [6*SUM_W-1:0] set_b;
    logic               block_sums_enable;
    logic               block_sums_clock;

    assign block_sums_enable = in_reset || sum_valid;

    icg u_gate_block_sums (
        .clk        (clk),
        .enable     (block_sums_enable),
        .test_enable(scan_en),
        .gclk       (block_sums_clock)
    );

    always_ff @(posedge block_sums_clock or negedge rst_n) begin
        if (!rst_n) begin
            set_a <= '0;
            set_b <= '0;
        end else if (sum_valid) begin
            set_a <= sum_a;
            set_b <= sum_b;
        end
    end

    // Read registers, loaded every cycle straight from the pins. They stay on the free clock because the
    // macro's output can change after any access.
    logic [63:0] word_i;
    logic [63:0] word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_i <= '0;
            word_q <= '0;
        end else begin
            word_i <= macro_dout_i;
            word_q <= macro_dout_q;
        end
    end

    assign bist_rdata = {word_q, word_i};

    // one-cycle update: sums from corr in the order EI, EQ, PI, PQ, LI, LQ
    logic [ACC_W-1:0] closing [6];
    logic [ACC_W-1:0] restart [6];

    always_comb begin
        for (int k = 0; k < 6; k++) begin
            if (k % 2 == 0) begin
                closing[k] = add_saturated(word_i[ACC_W*(k/2) +: ACC_W], set_a[SUM_W*k +: SUM_W]);
            end else begin
                closing[k] = add_saturated(word_q[ACC_W*(k/2) +: ACC_W], set_a[SUM_W*k +: SUM_W]);
            end
            if (acc_restart) begin
                restart[k] = extend(set_b[SUM_W*k +: SUM_W]);
            end else if (acc_first) begin
                restart[k] = extend(set_a[SUM_W*k +: SUM_W]);
            end else begin
                restart[k] = closing[k];
            end
        end
    end

    assign macro_men = (acc_read | acc_write) & ~stage_block;
    assign macro_wen = acc_write;
    assign macro_ren = acc_read;
    assign macro_addr = {1'b0, acc_addr};
    assign macro_din_i = {4'b0, restart[4], restart[2], restart[0]};
    assign macro_din_q = {4'b0, restart[5], restart[3], restart[1]};

    // dump and rounded prompts
    logic dump_enable;
    logic dump_clock;

    assign dump_enable = in_reset || dump_load;

    icg u_gate_dump (
        .clk        (clk),
        .enable     (dump_enable),
        .test_enable(scan_en),
        .gclk       (dump_clock)
    );

    always_ff @(posedge dump_clock or negedge rst_n) begin
        if (!rst_n) begin
            dump <= '0;
        end else if (dump_load) begin
            dump <= {closing[5], closing[4], closing[3], closing[2], closing[1], closing[0]};
        end
    end

    assign prompt = {round_prompt(dump[4*ACC_W-1:3*ACC_W]), round_prompt(dump[3*ACC_W-1:2*ACC_W])};

endmodule
