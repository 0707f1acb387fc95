module loop_unit
    import dpsd_pkg::*;
    import stamp_check_pkg::*;
(
    input logic                clk,
    input logic                rst_n,
    input logic                pair_strobe,
    input logic                ingest_reset_r,
    input logic [1:0]          slip,
    input logic                test_st_req,
    input logic [CH_W-1:0]     test_st_ch,
    input logic                test_idle,
    input logic                cmd_valid,
    input logic [7:0]          cmd_type,
    input logic [231:0]        cmd_payload,
    input logic                reject_ready,
    input logic                ingest_ready,
    input logic                sums_busy,
    input logic                bist_done,
    input logic                bist_pass,
    input logic                bist_report_ready,
    input logic [191:0]        state_rdata,
    input logic [2:0]          scan_in,
    input logic [LANES*8-1:0]  rhcp_sample,
    input logic [LANES*8-1:0]  lhcp_sample,
    input logic [LANES-1:0]    rhcp_valid,
    input logic [LANES-1:0]    lhcp_valid,
    input logic [63:0]         acc_dout_r_i,
    input logic [63:0]         acc_dout_r_q,
    input logic [63:0]         acc_dout_l_i,
    input logic [63:0]         acc_dout_l_q,
    output outputs_t           out
);

    // corr's slot timing, with its lanes, code and carrier left free
    logic                 sum_valid;
    logic [CH_W-1:0]      sum_ch;
    logic                 sum_epoch;
    logic [6*SUM_W-1:0]   sum_r_a;
    logic [6*SUM_W-1:0]   sum_r_b;
    logic [6*SUM_W-1:0]   sum_l_a;
    logic [6*SUM_W-1:0]   sum_l_b;
    logic [31:0]          nxt_carr_phase;
    logic [9:0]           nxt_code_chip;
    logic [27:0]          nxt_code_frac;
    logic [9:0]           nxt_g1;
    logic [9:0]           nxt_g2;
    logic [7:0]           nxt_epoch;
    logic [2:0]           corr_scan_out;

    dpsd_corr u_corr (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (scan_in),
        .scan_out      (corr_scan_out),
        .slot_start    (out.slot_start),
        .slot_ch       (out.slot_ch),
        .st_carr_phase (state_rdata[31:0]),
        .st_carr_rate  (state_rdata[63:32]),
        .st_code_chip  (state_rdata[101:92]),
        .st_code_frac  (state_rdata[91:64]),
        .st_code_rate  (state_rdata[156:128]),
        .st_g1         (state_rdata[111:102]),
        .st_g2         (state_rdata[121:112]),
        .st_epoch      (state_rdata[174:167]),
        .rhcp_sample   (rhcp_sample),
        .lhcp_sample   (lhcp_sample),
        .rhcp_valid    (rhcp_valid),
        .lhcp_valid    (lhcp_valid),
        .sum_valid     (sum_valid),
        .sum_ch        (sum_ch),
        .sum_epoch     (sum_epoch),
        .sum_r_a       (sum_r_a),
        .sum_r_b       (sum_r_b),
        .sum_l_a       (sum_l_a),
        .sum_l_b       (sum_l_b),
        .nxt_carr_phase(nxt_carr_phase),
        .nxt_code_chip (nxt_code_chip),
        .nxt_code_frac (nxt_code_frac),
        .nxt_g1        (nxt_g1),
        .nxt_g2        (nxt_g2),
        .nxt_epoch     (nxt_epoch)
    );

    // both accumulators, whose dumps and rounded prompt pairs feed both loop engines
    logic [6*ACC_W-1:0]    dump_r;
    logic [6*ACC_W-1:0]    dump_l;
    logic [2*PROMPT_W-1:0] prompt_r;
    logic [2*PROMPT_W-1:0] prompt_l;

    accum u_accum_r (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .sum_valid      (sum_valid),
        .sum_a          (sum_r_a),
        .sum_b          (sum_r_b),
        .acc_read       (out.acc_read),
        .acc_write      (out.acc_write),
        .acc_addr       (out.acc_addr),
        .acc_first      (out.acc_first),
        .acc_restart    (out.acc_restart),
        .dump_load      (out.dump_load),
        .dump           (dump_r),
        .prompt         (prompt_r),
        .men_block      (1'b0),
        .bist_en        (1'b0),
        .bist_men       (1'b0),
        .bist_wen       (1'b0),
        .bist_ren       (1'b0),
        .bist_addr      (6'd0),
        .bist_data      (1'b0),
        .bist_rdata     (),
        .macro_men      (),
        .macro_wen      (),
        .macro_ren      (),
        .macro_addr     (),
        .macro_din_i    (),
        .macro_din_q    (),
        .macro_dout_i   (acc_dout_r_i),
        .macro_dout_q   (acc_dout_r_q),
        .macro_bist_en  (),
        .macro_bist_men (),
        .macro_bist_wen (),
        .macro_bist_ren (),
        .macro_bist_addr(),
        .macro_bist_din ()
    );

    accum u_accum_l (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .sum_valid      (sum_valid),
        .sum_a          (sum_l_a),
        .sum_b          (sum_l_b),
        .acc_read       (out.acc_read),
        .acc_write      (out.acc_write),
        .acc_addr       (out.acc_addr),
        .acc_first      (out.acc_first),
        .acc_restart    (out.acc_restart),
        .dump_load      (out.dump_load),
        .dump           (dump_l),
        .prompt         (prompt_l),
        .men_block      (1'b0),
        .bist_en        (1'b0),
        .bist_men       (1'b0),
        .bist_wen       (1'b0),
        .bist_ren       (1'b0),
        .bist_addr      (6'd0),
        .bist_data      (1'b0),
        .bist_rdata     (),
        .macro_men      (),
        .macro_wen      (),
        .macro_ren      (),
        .macro_addr     (),
        .macro_din_i    (),
        .macro_din_q    (),
        .macro_dout_i   (acc_dout_l_i),
        .macro_dout_q   (acc_dout_l_q),
        .macro_bist_en  (),
        .macro_bist_men (),
        .macro_bist_wen (),
        .macro_bist_ren (),
        .macro_bist_addr(),
        .macro_bist_din ()
    );

    candidate_pair u_pair (
        .clk              (clk),
        .rst_n            (rst_n),
        .pair_strobe      (pair_strobe),
        .ingest_reset_r   (ingest_reset_r),
        .slip             (slip),
        .sum_valid        (sum_valid),
        .sum_ch           (sum_ch),
        .sum_epoch        (sum_epoch),
        .nxt_carr_phase   (nxt_carr_phase),
        .nxt_code_chip    (nxt_code_chip),
        .nxt_code_frac    (nxt_code_frac),
        .nxt_g1           (nxt_g1),
        .nxt_g2           (nxt_g2),
        .nxt_epoch        (nxt_epoch),
        .test_st_req      (test_st_req),
        .test_st_ch       (test_st_ch),
        .test_idle        (test_idle),
        .cmd_valid        (cmd_valid),
        .cmd_type         (cmd_type),
        .cmd_payload      (cmd_payload),
        .reject_ready     (reject_ready),
        .ingest_ready     (ingest_ready),
        .sums_busy        (sums_busy),
        .bist_done        (bist_done),
        .bist_pass        (bist_pass),
        .bist_report_ready(bist_report_ready),
        .dump_r           (dump_r),
        .dump_l           (dump_l),
        .prompt_r         (prompt_r),
        .prompt_l         (prompt_l),
        .state_rdata      (state_rdata),
        .out              (out)
    );

endmodule
