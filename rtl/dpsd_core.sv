module dpsd_core
    import dpsd_pkg::*;
(
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       pps,
    input  logic       rhcp_clk,
    input  logic [3:0] rhcp_i,
    input  logic [3:0] rhcp_q,
    input  logic       lhcp_clk,
    input  logic [3:0] lhcp_i,
    input  logic [3:0] lhcp_q,
    output logic       bist_status,
    input  logic       spare_e,
    input  logic       host_rx_clk,
    input  logic [3:0] host_rx_d,
    input  logic       host_rx_frame,
    output logic       host_tx_clk,
    output logic [3:0] host_tx_d,
    output logic       host_tx_frame,
    output logic       alarm,
    output logic       irq,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [2:0] scan_in,
    output logic [2:0] scan_out,
    input  logic       spare_n
);

    // read data of a bist operation reaches bist_ctrl three cycles after it is issued: the bus stage in each
    // stack, the macro and the read register
    localparam int BIST_READ_DELAY = 3;
    localparam int BIST_BUS_STAGES = BIST_READ_DELAY - 2;

    localparam logic [7:0] CMD_ASSIGN = 8'h01;

    // clocks and resets
    logic clk;
    logic clk_rhcp;
    logic clk_lhcp;
    logic clk_hrx;
    logic clk_div4;
    logic rst_core_n;
    logic rst_div4_n;
    logic rst_rhcp_n;
    logic rst_lhcp_n;
    logic rst_hrx_n;
    logic ingest_reset_r;
    logic ingest_reset_l;
    logic soft_reset_r;
    logic soft_reset_l;

    clk_rst u_clk_rst (
        .clk_core      (clk_core),
        .rhcp_clk      (rhcp_clk),
        .lhcp_clk      (lhcp_clk),
        .host_rx_clk   (host_rx_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .soft_reset_r  (soft_reset_r),
        .soft_reset_l  (soft_reset_l),
        .clk           (clk),
        .clk_rhcp      (clk_rhcp),
        .clk_lhcp      (clk_lhcp),
        .clk_hrx       (clk_hrx),
        .clk_div4      (clk_div4),
        .rst_core_n    (rst_core_n),
        .rst_div4_n    (rst_div4_n),
        .rst_rhcp_n    (rst_rhcp_n),
        .rst_lhcp_n    (rst_lhcp_n),
        .rst_hrx_n     (rst_hrx_n),
        .ingest_reset_r(ingest_reset_r),
        .ingest_reset_l(ingest_reset_l)
    );

    assign host_tx_clk = clk_div4;

    // Each chain enters corr from its scan input. The flow stitches the top's registers behind corr's scan
    // output and ends each chain on scan_out.
    assign scan_out = '0;

    // sample ingest
    logic                             pair_strobe;
    logic                             sample_strobe_l;
    logic [$clog2(BLOCK_SAMPLES)-1:0] pair_index;
    logic                             pair_half;
    logic                             slip_r;
    logic                             slip_l;
    logic                             paired_r;
    logic                             paired_l;
    logic                             feed_load;
    logic                             feed_valid;
    logic [2:0]                       feed_group;
    logic                             feed_half;
    logic [LANES*8-1:0]               rhcp_sample;
    logic [LANES*8-1:0]               lhcp_sample;
    logic [LANES-1:0]                 rhcp_valid;
    logic [LANES-1:0]                 lhcp_valid;
    logic                             pair_reset;
    logic                             rhcp_ready;
    logic                             lhcp_ready;

    assign pair_reset = ingest_reset_r || ingest_reset_l;

    ingest #(
        .REFERENCE(1'b1)
    ) u_ingest_r (
        .clk_sample   (clk_rhcp),
        .rst_sample_n (rst_rhcp_n),
        .sample_i     (rhcp_i),
        .sample_q     (rhcp_q),
        .clk          (clk),
        .rst_n        (rst_core_n),
        .port_reset   (ingest_reset_r),
        .pair_reset   (pair_reset),
        .sample_ready (rhcp_ready),
        .pair_ready   (1'b1),
        .sample_strobe(pair_strobe),
        .pair_strobe  (pair_strobe),
        .pair_index   (pair_index),
        .pair_half    (pair_half),
        .slip         (slip_r),
        .paired       (paired_r),
        .feed_load    (feed_load),
        .feed_valid   (feed_valid),
        .feed_group   (feed_group),
        .feed_half    (feed_half),
        .lane_sample  (rhcp_sample),
        .lane_valid   (rhcp_valid),
        .scan_en      (scan_en)
    );

    ingest #(
        .REFERENCE(1'b0)
    ) u_ingest_l (
        .clk_sample   (clk_lhcp),
        .rst_sample_n (rst_lhcp_n),
        .sample_i     (lhcp_i),
        .sample_q     (lhcp_q),
        .clk          (clk),
        .rst_n        (rst_core_n),
        .port_reset   (ingest_reset_l),
        .pair_reset   (pair_reset),
        .sample_ready (lhcp_ready),
        .pair_ready   (rhcp_ready),
        .sample_strobe(sample_strobe_l),
        .pair_strobe  (pair_strobe),
        .pair_index   (pair_index),
        .pair_half    (pair_half),
        .slip         (slip_l),
        .paired       (paired_l),
        .feed_load    (feed_load),
        .feed_valid   (feed_valid),
        .feed_group   (feed_group),
        .feed_half    (feed_half),
        .lane_sample  (lhcp_sample),
        .lane_valid   (lhcp_valid),
        .scan_en      (scan_en)
    );

    // correlator
    logic                  slot_start;
    logic [CH_W-1:0]       slot_ch;
    logic [191:0]          state_rdata;
    logic                  sum_valid;
    logic [CH_W-1:0]       sum_ch;
    logic                  sum_epoch;
    logic [6*SUM_W-1:0]    sum_r_a;
    logic [6*SUM_W-1:0]    sum_r_b;
    logic [6*SUM_W-1:0]    sum_l_a;
    logic [6*SUM_W-1:0]    sum_l_b;
    logic [31:0]           nxt_carr_phase;
    logic [9:0]            nxt_code_chip;
    logic [27:0]           nxt_code_frac;
    logic [9:0]            nxt_g1;
    logic [9:0]            nxt_g2;
    logic [7:0]            nxt_epoch;
    logic [2:0]            corr_scan_out;

`ifdef DPSD_PART24
    dpsd_corr24 u_corr (
`else
    dpsd_corr u_corr (
`endif
        .clk           (clk),
        .rst_n         (rst_core_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (corr_scan_out),
        .slot_start    (slot_start),
        .slot_ch       (slot_ch),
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

    // scheduler
    logic                      port_men;
    logic                      port_wen;
    logic                      port_upper;
    logic [CH_W-1:0]           port_ch;
    logic [191:0]              port_wdata;
    logic [191:0]              port_wmask;
    logic                      acc_read;
    logic                      acc_write;
    logic [CH_W-1:0]           acc_addr;
    logic                      acc_first;
    logic                      acc_restart;
    logic                      dump_load;
    logic                      hist_write;
    logic [7:0]                hist_addr;
    logic                      dump_valid;
    logic [CH_W-1:0]           dump_ch;
    logic [7:0]                dump_epoch;
    logic [7:0]                dump_stamp;
    logic                      loop_st_req;
    logic                      loop_st_write;
    logic                      loop_st_upper;
    logic [CH_W-1:0]           loop_st_ch;
    logic [191:0]              loop_st_wdata;
    logic [191:0]              loop_st_wmask;
    logic                      loop_st_gnt;
    logic                      loop_st_rvalid;
    logic                      loop_done_valid;
    logic [CH_W-1:0]           loop_done_ch;
    logic                      loop_done_judge;
    logic [7:0]                loop_done_stamp;
    logic                      loop_idle;
    logic                      test_st_req;
    logic [CH_W-1:0]           test_st_ch;
    logic                      test_st_gnt;
    logic                      test_st_rvalid;
    logic                      test_idle;
    logic                      test_freeze;
    logic [CHANNELS-1:0]       chan_enable;
    logic [CHANNELS-1:0]       chan_fresh8;
    logic                      chan_clear_valid;
    logic [CH_W-1:0]           chan_clear_ch;
    logic                      chan_clear_all;
    logic                      cmd_valid;
    logic [7:0]                cmd_type;
    logic [231:0]              cmd_payload;
    logic                      cmd_ready;
    logic                      cfg_elev_we;
    logic                      cfg_thr_we;
    logic                      cfg_common_we;
    logic                      status_req;
    logic                      reject_valid;
    logic                      reject_ready;
    logic [7:0]                reject_type;
    logic [7:0]                reject_ch;
    logic                      ingest_valid;
    logic                      ingest_ready;
    logic [1:0]                ingest_ports;
    logic                      sums_arm;
    logic                      sums_cancel;
    logic                      sums_cancel_all;
    logic                      sums_busy;
    logic                      bist_start;
    logic                      bist_done;
    logic                      bist_pass;
    logic                      bist_busy;
    logic                      bist_passed;
    logic                      bist_report_valid;
    logic                      bist_report_ready;
    logic [BLOCK_COUNT_W-1:0]  block_count;
    logic [7:0]                frame_cycle;
    logic [15:0]               dropped_samples;
    logic [15:0]               lost_blocks;
    logic [7:0]                rejects;
    logic [15:0]               sweep_cycles;
    logic [15:0]               loop_update_cycles;
    logic [15:0]               loop_wait_cycles;

    sched u_sched (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .pair_strobe       (pair_strobe),
        .ingest_reset_r    (ingest_reset_r),
        .slip              ({slip_l, slip_r}),
        .pair_index        (pair_index),
        .pair_half         (pair_half),
        .feed_load         (feed_load),
        .feed_valid        (feed_valid),
        .feed_group        (feed_group),
        .feed_half         (feed_half),
        .slot_start        (slot_start),
        .slot_ch           (slot_ch),
        .sum_valid         (sum_valid),
        .sum_ch            (sum_ch),
        .sum_epoch         (sum_epoch),
        .nxt_carr_phase    (nxt_carr_phase),
        .nxt_code_chip     (nxt_code_chip),
        .nxt_code_frac     (nxt_code_frac),
        .nxt_g1            (nxt_g1),
        .nxt_g2            (nxt_g2),
        .nxt_epoch         (nxt_epoch),
        .port_men          (port_men),
        .port_wen          (port_wen),
        .port_upper        (port_upper),
        .port_ch           (port_ch),
        .port_wdata        (port_wdata),
        .port_wmask        (port_wmask),
        .acc_read          (acc_read),
        .acc_write         (acc_write),
        .acc_addr          (acc_addr),
        .acc_first         (acc_first),
        .acc_restart       (acc_restart),
        .dump_load         (dump_load),
        .hist_write        (hist_write),
        .hist_addr         (hist_addr),
        .dump_valid        (dump_valid),
        .dump_ch           (dump_ch),
        .dump_epoch        (dump_epoch),
        .dump_stamp        (dump_stamp),
        .loop_st_req       (loop_st_req),
        .loop_st_write     (loop_st_write),
        .loop_st_upper     (loop_st_upper),
        .loop_st_ch        (loop_st_ch),
        .loop_st_wdata     (loop_st_wdata),
        .loop_st_wmask     (loop_st_wmask),
        .loop_st_gnt       (loop_st_gnt),
        .loop_st_rvalid    (loop_st_rvalid),
        .loop_done_valid   (loop_done_valid),
        .loop_done_ch      (loop_done_ch),
        .loop_done_judge   (loop_done_judge),
        .loop_done_stamp   (loop_done_stamp),
        .loop_idle         (loop_idle),
        .test_st_req       (test_st_req),
        .test_st_ch        (test_st_ch),
        .test_st_gnt       (test_st_gnt),
        .test_st_rvalid    (test_st_rvalid),
        .test_idle         (test_idle),
        .test_freeze       (test_freeze),
        .chan_enable       (chan_enable),
        .chan_fresh8       (chan_fresh8),
        .chan_clear_valid  (chan_clear_valid),
        .chan_clear_ch     (chan_clear_ch),
        .chan_clear_all    (chan_clear_all),
        .cmd_valid         (cmd_valid),
        .cmd_type          (cmd_type),
        .cmd_payload       (cmd_payload),
        .cmd_ready         (cmd_ready),
        .cfg_elev_we       (cfg_elev_we),
        .cfg_thr_we        (cfg_thr_we),
        .cfg_common_we     (cfg_common_we),
        .status_req        (status_req),
        .soft_reset_r      (soft_reset_r),
        .soft_reset_l      (soft_reset_l),
        .reject_valid      (reject_valid),
        .reject_ready      (reject_ready),
        .reject_type       (reject_type),
        .reject_ch         (reject_ch),
        .ingest_valid      (ingest_valid),
        .ingest_ready      (ingest_ready),
        .ingest_ports      (ingest_ports),
        .sums_arm          (sums_arm),
        .sums_cancel       (sums_cancel),
        .sums_cancel_all   (sums_cancel_all),
        .sums_busy         (sums_busy),
        .bist_start        (bist_start),
        .bist_done         (bist_done),
        .bist_pass         (bist_pass),
        .bist_busy         (bist_busy),
        .bist_passed       (bist_passed),
        .bist_report_valid (bist_report_valid),
        .bist_report_ready (bist_report_ready),
        .block_count       (block_count),
        .frame_cycle       (frame_cycle),
        .dropped_samples   (dropped_samples),
        .lost_blocks       (lost_blocks),
        .rejects           (rejects),
        .sweep_cycles      (sweep_cycles),
        .loop_update_cycles(loop_update_cycles),
        .loop_wait_cycles  (loop_wait_cycles)
    );

    // bist bus
    logic         men_block;
    logic         bist_en;
    logic         sp_men;
    logic         sp_wen;
    logic         sp_ren;
    logic [5:0]   sp_addr;
    logic         sp_data;
    logic         hr_a_men;
    logic         hr_a_wen;
    logic         hr_a_ren;
    logic         hr_b_men;
    logic         hr_b_wen;
    logic         hr_b_ren;
    logic [7:0]   hr_addr;
    logic         hr_data;
    logic [127:0] acc_rdata_r;
    logic [127:0] acc_rdata_l;
    logic [31:0]  hist_r_a;
    logic [31:0]  hist_r_b;
    logic [31:0]  hist_l_a;
    logic [31:0]  hist_l_b;
    logic         bist_running;
    logic [8:0]   bist_fail;
    logic [15:0]  bist_cycles;

    bist_ctrl u_bist (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .start      (bist_start),
        .running    (bist_running),
        .done       (bist_done),
        .pass       (bist_pass),
        .fail       (bist_fail),
        .cycles     (bist_cycles),
        .men_block  (men_block),
        .bist_en    (bist_en),
        .sp_men     (sp_men),
        .sp_wen     (sp_wen),
        .sp_ren     (sp_ren),
        .sp_addr    (sp_addr),
        .sp_data    (sp_data),
        .hr_a_men   (hr_a_men),
        .hr_a_wen   (hr_a_wen),
        .hr_a_ren   (hr_a_ren),
        .hr_b_men   (hr_b_men),
        .hr_b_wen   (hr_b_wen),
        .hr_b_ren   (hr_b_ren),
        .hr_addr    (hr_addr),
        .hr_data    (hr_data),
        .state_rdata(state_rdata),
        .acc_rdata  ({acc_rdata_l, acc_rdata_r}),
        .hist_r_a   (hist_r_a),
        .hist_r_b   (hist_r_b),
        .hist_l_a   (hist_l_a),
        .hist_l_b   (hist_l_b),
        .scan_en    (scan_en)
    );

    // memories
    chan_state #(
        .BUS_STAGES(BIST_BUS_STAGES)
    ) u_chan_state (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .port_men  (port_men),
        .port_wen  (port_wen),
        .port_upper(port_upper),
        .port_ch   (port_ch),
        .port_wdata(port_wdata),
        .port_wmask(port_wmask),
        .rdata     (state_rdata),
        .men_block (men_block),
        .bist_en   (bist_en),
        .bist_men  (sp_men),
        .bist_wen  (sp_wen),
        .bist_ren  (sp_ren),
        .bist_addr (sp_addr),
        .bist_data (sp_data)
    );

    logic [6*ACC_W-1:0]    dump_r;
    logic [6*ACC_W-1:0]    dump_l;
    logic [2*PROMPT_W-1:0] prompt_r;
    logic [2*PROMPT_W-1:0] prompt_l;

    accum_rhcp #(
        .BUS_STAGES(BIST_BUS_STAGES)
    ) u_accum_r (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .sum_valid  (sum_valid),
        .sum_a      (sum_r_a),
        .sum_b      (sum_r_b),
        .acc_read   (acc_read),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_first  (acc_first),
        .acc_restart(acc_restart),
        .dump_load  (dump_load),
        .dump       (dump_r),
        .prompt     (prompt_r),
        .men_block  (men_block),
        .bist_en    (bist_en),
        .bist_men   (sp_men),
        .bist_wen   (sp_wen),
        .bist_ren   (sp_ren),
        .bist_addr  (sp_addr),
        .bist_data  (sp_data),
        .bist_rdata (acc_rdata_r)
    );

    accum_lhcp #(
        .BUS_STAGES(BIST_BUS_STAGES)
    ) u_accum_l (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .sum_valid  (sum_valid),
        .sum_a      (sum_l_a),
        .sum_b      (sum_l_b),
        .acc_read   (acc_read),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_first  (acc_first),
        .acc_restart(acc_restart),
        .dump_load  (dump_load),
        .dump       (dump_l),
        .prompt     (prompt_l),
        .men_block  (men_block),
        .bist_en    (bist_en),
        .bist_men   (sp_men),
        .bist_wen   (sp_wen),
        .bist_ren   (sp_ren),
        .bist_addr  (sp_addr),
        .bist_data  (sp_data),
        .bist_rdata (acc_rdata_l)
    );

    logic       hist_ren;
    logic [7:0] hist_raddr;
    logic       hist_rvalid;

    history #(
        .BUS_STAGES(BIST_BUS_STAGES)
    ) u_history (
        .clk       (clk),
        .rst_n     (rst_core_n),
        .write_en  (hist_write),
        .write_addr(hist_addr),
        .write_r   (prompt_r),
        .write_l   (prompt_l),
        .read_en   (hist_ren),
        .read_addr (hist_raddr),
        .read_r    (hist_r_a),
        .read_l    (hist_l_a),
        .read_valid(hist_rvalid),
        .port_b_r  (hist_r_b),
        .port_b_l  (hist_l_b),
        .men_block (men_block),
        .bist_en   (bist_en),
        .bist_a_men(hr_a_men),
        .bist_a_wen(hr_a_wen),
        .bist_a_ren(hr_a_ren),
        .bist_b_men(hr_b_men),
        .bist_b_wen(hr_b_wen),
        .bist_b_ren(hr_b_ren),
        .bist_addr (hr_addr),
        .bist_data (hr_data)
    );

    // loop engine
    loop_eng u_loop (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .scan_en    (scan_en),
        .dump_valid (dump_valid),
        .dump_ch    (dump_ch),
        .dump_stamp (dump_stamp),
        .dump_r     (dump_r),
        .prompt_r   (prompt_r),
        .prompt_l   (prompt_l),
        .chan_enable(chan_enable),
        .st_req     (loop_st_req),
        .st_write   (loop_st_write),
        .st_upper   (loop_st_upper),
        .st_ch      (loop_st_ch),
        .st_wdata   (loop_st_wdata),
        .st_wmask   (loop_st_wmask),
        .st_gnt     (loop_st_gnt),
        .st_rdata   (state_rdata),
        .st_rvalid  (loop_st_rvalid),
        .done_valid (loop_done_valid),
        .done_ch    (loop_done_ch),
        .done_judge (loop_done_judge),
        .done_stamp (loop_done_stamp),
        .idle       (loop_idle)
    );

    // test engine, configured straight from the held packet
    logic            chan_rep_valid;
    logic            chan_rep_ready;
    logic [CH_W-1:0] chan_rep_ch;
    logic [7:0]      chan_rep_lr;
    logic [7:0]      chan_rep_ph;
    logic [3:0]      chan_rep_flags;
    logic            alarm_level;
    logic            alarm_rep_valid;
    logic            alarm_rep_ready;
    logic [7:0]      cfg_elev;

    assign cfg_elev = cmd_type == CMD_ASSIGN ? cmd_payload[231:224] : cmd_payload[15:8];

    test_eng u_test (
        .clk               (clk),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .judge_valid       (loop_done_valid && loop_done_judge),
        .judge_ch          (loop_done_ch),
        .chan_enable       (chan_enable),
        .chan_fresh8       (chan_fresh8),
        .chan_clear_valid  (chan_clear_valid),
        .chan_clear_ch     (chan_clear_ch),
        .chan_clear_all    (chan_clear_all),
        .st_req            (test_st_req),
        .st_ch             (test_st_ch),
        .st_gnt            (test_st_gnt),
        .st_rdata          (state_rdata),
        .st_rvalid         (test_st_rvalid),
        .hist_ren          (hist_ren),
        .hist_addr         (hist_raddr),
        .hist_rdata_r      (hist_r_a),
        .hist_rdata_l      (hist_l_a),
        .hist_rvalid       (hist_rvalid),
        .cfg_elev_we       (cfg_elev_we),
        .cfg_elev_ch       (cmd_payload[CH_W-1:0]),
        .cfg_elev          (cfg_elev[6:0]),
        .cfg_thr_we        (cfg_thr_we),
        .cfg_thr_bin       (cmd_payload[2:0]),
        .cfg_thr           (cmd_payload[15:8]),
        .cfg_common_we     (cfg_common_we),
        .cfg_wr            (cmd_payload[7:0]),
        .cfg_wp            (cmd_payload[15:8]),
        .cfg_mc            (cmd_payload[23:16]),
        .cfg_m             (cmd_payload[27:24]),
        .freeze            (test_freeze),
        .idle              (test_idle),
        .rep_valid         (chan_rep_valid),
        .rep_ready         (chan_rep_ready),
        .rep_ch            (chan_rep_ch),
        .rep_lr            (chan_rep_lr),
        .rep_ph            (chan_rep_ph),
        .rep_flags         (chan_rep_flags),
        .alarm             (alarm_level),
        .alarm_report_valid(alarm_rep_valid),
        .alarm_report_ready(alarm_rep_ready)
    );

    // host link
    logic [7:0] rx_errors;

    host_rx u_host_rx (
        .clk_hrx    (clk_hrx),
        .rst_hrx_n  (rst_hrx_n),
        .rx_d       (host_rx_d),
        .rx_frame   (host_rx_frame),
        .clk        (clk),
        .rst_n      (rst_core_n),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .cmd_type   (cmd_type),
        .cmd_payload(cmd_payload),
        .rx_errors  (rx_errors),
        .scan_en    (scan_en)
    );

    logic                     pps_valid;
    logic                     pps_ready;
    logic [BLOCK_COUNT_W-1:0] pps_block;
    logic [7:0]               pps_cycle;

    pps_tag u_pps (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .pps        (pps),
        .block_count(block_count),
        .frame_cycle(frame_cycle),
        .rep_valid  (pps_valid),
        .rep_ready  (pps_ready),
        .rep_block  (pps_block),
        .rep_cycle  (pps_cycle),
        .scan_en    (scan_en)
    );

    // sums readout
    logic                     sums_valid;
    logic                     sums_sent;
    logic [CH_W-1:0]          sums_ch;
    logic [BLOCK_COUNT_W-1:0] sums_block;
    logic [7:0]               sums_epoch;
    logic [12*ACC_W-1:0]      sums_values;

    sums_read u_sums (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .arm        (sums_arm),
        .cancel     (sums_cancel),
        .cancel_all (sums_cancel_all),
        .channel    (cmd_payload[CH_W-1:0]),
        .busy       (sums_busy),
        .dump_valid (dump_valid),
        .dump_ch    (dump_ch),
        .dump_epoch (dump_epoch),
        .dump_r     (dump_r),
        .dump_l     (dump_l),
        .block_count(block_count),
        .frame_cycle(frame_cycle),
        .rep_valid  (sums_valid),
        .rep_sent   (sums_sent),
        .rep_ch     (sums_ch),
        .rep_block  (sums_block),
        .rep_epoch  (sums_epoch),
        .rep_sums   (sums_values),
        .scan_en    (scan_en)
    );

    logic spare_e_sync;
    logic spare_n_sync;

    sync2 u_spare_e_sync (
        .clk  (clk),
        .rst_n(rst_core_n),
        .d    (spare_e),
        .q    (spare_e_sync)
    );

    sync2 u_spare_n_sync (
        .clk  (clk),
        .rst_n(rst_core_n),
        .d    (spare_n),
        .q    (spare_n_sync)
    );

    logic [7:0] status_flags;

    assign status_flags = {1'b0, sums_busy, paired_l, spare_n_sync, spare_e_sync, bist_busy, bist_passed, alarm_level};

    host_tx u_host_tx (
        .clk               (clk),
        .rst_n             (rst_div4_n),
        .clk_div4          (clk_div4),
        .block_count       (block_count),
        .status_req        (status_req),
        .status_enable     (32'(chan_enable)),
        .status_flags      (status_flags),
        .status_dropped    (dropped_samples),
        .status_lost       (lost_blocks),
        .status_rx_errors  (rx_errors),
        .status_rejects    (rejects),
        .status_sweep      (sweep_cycles),
        .status_loop_update(loop_update_cycles),
        .status_loop_wait  (loop_wait_cycles),
        .status_bist_cycles(bist_cycles),
        .chan_valid        (chan_rep_valid),
        .chan_ready        (chan_rep_ready),
        .chan_ch           (chan_rep_ch),
        .chan_lr           (chan_rep_lr),
        .chan_ph           (chan_rep_ph),
        .chan_flags        (chan_rep_flags),
        .alarm_valid       (alarm_rep_valid),
        .alarm_ready       (alarm_rep_ready),
        .alarm_level       (alarm_level),
        .bist_valid        (bist_report_valid),
        .bist_ready        (bist_report_ready),
        .bist_pass         (bist_pass),
        .bist_fail         (bist_fail),
        .bist_cycles       (bist_cycles),
        .reject_valid      (reject_valid),
        .reject_ready      (reject_ready),
        .reject_type       (reject_type),
        .reject_ch         (reject_ch),
        .pps_valid         (pps_valid),
        .pps_ready         (pps_ready),
        .pps_block         (pps_block),
        .pps_cycle         (pps_cycle),
        .ingest_valid      (ingest_valid),
        .ingest_ready      (ingest_ready),
        .ingest_ports      (ingest_ports),
        .sums_valid        (sums_valid),
        .sums_sent         (sums_sent),
        .sums_ch           (sums_ch),
        .sums_block        (sums_block),
        .sums_epoch        (sums_epoch),
        .sums_values       (sums_values),
        // while spare_e is high the pin is held low, and reports keep the engine's alarm
        .alarm_in          (alarm_level & ~spare_e_sync),
        .bist_status_in    (bist_passed),
        .tx_d              (host_tx_d),
        .tx_frame          (host_tx_frame),
        .alarm_pin         (alarm),
        .irq_pin           (irq),
        .bist_status_pin   (bist_status),
        .scan_en           (scan_en)
    );

    // Left open on purpose: corr's scan output until stitching, the follower's strobe, the reference's pairing flag and the
    // controller's run level (the scheduler's own bist state covers it).
    logic unused_signals;

    assign unused_signals = ^{corr_scan_out, sample_strobe_l, lhcp_ready, paired_r, bist_running, cfg_elev[7]};

endmodule
