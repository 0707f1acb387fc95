module accum_lhcp
    import dpsd_pkg::*;
#(
    parameter int BUS_STAGES = 1
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   sum_valid,
    input  logic [6*SUM_W-1:0]     sum_a,
    input  logic [6*SUM_W-1:0]     sum_b,
    input  logic                   acc_read,
    input  logic                   acc_write,
    input  logic [CH_W-1:0]        acc_addr,
    input  logic                   acc_first,
    input  logic                   acc_restart,
    input  logic                   dump_load,
    output logic [6*ACC_W-1:0]     dump,
    output logic [2*PROMPT_W-1:0]  prompt,
    input  logic                   men_block,
    input  logic                   bist_en,
    input  logic                   bist_men,
    input  logic                   bist_wen,
    input  logic                   bist_ren,
    input  logic [5:0]             bist_addr,
    input  logic                   bist_data,
    output logic [127:0]           bist_rdata
);

    logic        men;
    logic        wen;
    logic        ren;
    logic [5:0]  addr;
    logic [63:0] din_i;
    logic [63:0] din_q;
    logic [63:0] dout_i;
    logic [63:0] dout_q;
    logic        stage_en;
    logic        stage_men;
    logic        stage_wen;
    logic        stage_ren;
    logic [5:0]  stage_addr;
    logic [63:0] stage_din;

    accum #(
        .BUS_STAGES(BUS_STAGES)
    ) u_update (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .sum_valid      (sum_valid),
        .sum_a          (sum_a),
        .sum_b          (sum_b),
        .acc_read       (acc_read),
        .acc_write      (acc_write),
        .acc_addr       (acc_addr),
        .acc_first      (acc_first),
        .acc_restart    (acc_restart),
        .dump_load      (dump_load),
        .dump           (dump),
        .prompt         (prompt),
        .men_block      (men_block),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_data      (bist_data),
        .bist_rdata     (bist_rdata),
        .macro_men      (men),
        .macro_wen      (wen),
        .macro_ren      (ren),
        .macro_addr     (addr),
        .macro_din_i    (din_i),
        .macro_din_q    (din_q),
        .macro_dout_i   (dout_i),
        .macro_dout_q   (dout_q),
        .macro_bist_en  (stage_en),
        .macro_bist_men (stage_men),
        .macro_bist_wen (stage_wen),
        .macro_bist_ren (stage_ren),
        .macro_bist_addr(stage_addr),
        .macro_bist_din (stage_din)
    );

    // in-phase sums
    sram_sp64x64 u_acc_l0 (
        .clk      (clk),
        .men      (men),
        .wen      (wen),
        .ren      (ren),
        .addr     (addr),
        .din      (din_i),
        .mask     ({64{1'b1}}),
        .dout     (dout_i),
        .bist_en  (stage_en),
        .bist_men (stage_men),
        .bist_wen (stage_wen),
        .bist_ren (stage_ren),
        .bist_addr(stage_addr),
        .bist_din (stage_din),
        .bist_mask({64{1'b1}})
    );

    // quadrature sums
    sram_sp64x64 u_acc_l1 (
        .clk      (clk),
        .men      (men),
        .wen      (wen),
        .ren      (ren),
        .addr     (addr),
        .din      (din_q),
        .mask     ({64{1'b1}}),
        .dout     (dout_q),
        .bist_en  (stage_en),
        .bist_men (stage_men),
        .bist_wen (stage_wen),
        .bist_ren (stage_ren),
        .bist_addr(stage_addr),
        .bist_din (stage_din),
        .bist_mask({64{1'b1}})
    );

endmodule
