module sched_tb;
    import dpsd_pkg::*;

    localparam int INDEX_W = $clog2(BLOCK_SAMPLES);
    localparam int BLOCK_PERIOD = SLOT_CYCLES * BLOCK_SAMPLES;

    logic clk = 1'b0;
    logic clk_sample = 1'b0;
    logic rst_n = 1'b0;

    always #3.491 clk = ~clk;
    always #24.4375 clk_sample = ~clk_sample;

    logic [1:0] sync_sample;
    logic [7:0] value = '0;

    always_ff @(posedge clk_sample or negedge rst_n) sync_sample <= !rst_n ? 2'b00 : {sync_sample[0], 1'b1};
    always @(negedge clk_sample) value <= rst_n ? value + 8'd1 : 8'd0;

    // datapath under test
    logic                     pair_strobe;
    logic                     strobe_l;
    logic [INDEX_W-1:0]       pair_index;
    logic                     pair_half;
    logic                     slip_r;
    logic                     slip_l;
    logic                     paired_r;
    logic                     paired_l;
    logic                     feed_load;
    logic                     feed_valid;
    logic [2:0]               feed_group;
    logic                     feed_half;
    logic [LANES*8-1:0]       rhcp_sample;
    logic [LANES*8-1:0]       lhcp_sample;
    logic [LANES-1:0]         rhcp_valid;
    logic [LANES-1:0]         lhcp_valid;
    logic                     ready_r;

    ingest #(.REFERENCE(1'b1)) u_ingest_r (
        .clk_sample(clk_sample), .rst_sample_n(sync_sample[1]), .sample_i(value[3:0]), .sample_q(value[7:4]),
        .clk(clk), .rst_n(rst_n), .port_reset(1'b0), .pair_reset(1'b0), .sample_ready(ready_r),
        .pair_ready(1'b1), .sample_strobe(pair_strobe),
        .pair_strobe(pair_strobe), .pair_index(pair_index), .pair_half(pair_half), .slip(slip_r), .paired(paired_r),
        .feed_load(feed_load), .feed_valid(feed_valid), .feed_group(feed_group), .feed_half(feed_half),
        .lane_sample(rhcp_sample), .lane_valid(rhcp_valid), .scan_en(1'b0)
    );

    ingest #(.REFERENCE(1'b0)) u_ingest_l (
        .clk_sample(clk_sample), .rst_sample_n(sync_sample[1]), .sample_i(value[3:0]), .sample_q(value[7:4]),
        .clk(clk), .rst_n(rst_n), .port_reset(1'b0), .pair_reset(1'b0), .sample_ready(),
        .pair_ready(ready_r), .sample_strobe(strobe_l),
        .pair_strobe(pair_strobe), .pair_index(pair_index), .pair_half(pair_half), .slip(slip_l), .paired(paired_l),
        .feed_load(feed_load), .feed_valid(feed_valid), .feed_group(feed_group), .feed_half(feed_half),
        .lane_sample(lhcp_sample), .lane_valid(lhcp_valid), .scan_en(1'b0)
    );

    logic                     slot_start;
    logic [CH_W-1:0]          slot_ch;
    logic                     sum_valid = 1'b0;
    logic [CH_W-1:0]          sum_ch = '0;
    logic                     sum_epoch = 1'b0;
    logic [6*SUM_W-1:0]       sum_a = '0;
    logic [6*SUM_W-1:0]       sum_b = '0;
    logic [6*SUM_W-1:0]       sum_l_a = '0;
    logic [6*SUM_W-1:0]       sum_l_b = '0;
    logic [31:0]              nxt_carr_phase = '0;
    logic [9:0]               nxt_code_chip = '0;
    logic [27:0]              nxt_code_frac = '0;
    logic [9:0]               nxt_g1 = '0;
    logic [9:0]               nxt_g2 = '0;
    logic [7:0]               nxt_epoch = '0;
    logic                     port_men;
    logic                     port_wen;
    logic                     port_upper;
    logic [CH_W-1:0]          port_ch;
    logic [191:0]             port_wdata;
    logic [191:0]             port_wmask;
    logic [191:0]             state_rdata;
    logic                     acc_read;
    logic                     acc_write;
    logic [CH_W-1:0]          acc_addr;
    logic                     acc_first;
    logic                     acc_restart;
    logic                     dump_load;
    logic                     hist_write;
    logic [7:0]               hist_addr;
    logic                     dump_valid;
    logic [CH_W-1:0]          dump_ch;
    logic [7:0]               dump_epoch;
    logic                     loop_st_req = 1'b0;
    logic                     loop_st_write = 1'b0;
    logic                     loop_st_upper = 1'b0;
    logic [CH_W-1:0]          loop_st_ch = '0;
    logic [191:0]             loop_st_wdata = '0;
    logic [191:0]             loop_st_wmask = '0;
    logic                     loop_st_gnt;
    logic                     loop_st_rvalid;
    logic                     loop_done_valid = 1'b0;
    logic [CH_W-1:0]          loop_done_ch = '0;
    logic                     loop_idle = 1'b1;
    logic                     test_st_req = 1'b0;
    logic [CH_W-1:0]          test_st_ch = '0;
    logic                     test_st_gnt;
    logic                     test_st_rvalid;
    logic                     test_freeze;
    logic [CHANNELS-1:0]      chan_enable;
    logic [CHANNELS-1:0]      chan_fresh8;
    logic                     chan_clear_valid;
    logic [CH_W-1:0]          chan_clear_ch;
    logic                     chan_clear_all;
    logic                     cmd_valid = 1'b0;
    logic [7:0]               cmd_type = '0;
    logic [231:0]             cmd_payload = '0;
    logic                     cmd_ready;
    logic                     cfg_elev_we;
    logic                     cfg_thr_we;
    logic                     cfg_common_we;
    logic                     status_req;
    logic                     soft_reset_r;
    logic                     soft_reset_l;
    logic                     reject_valid;
    logic                     reject_hold = 1'b0;
    logic                     ingest_hold = 1'b0;
    logic [7:0]               reject_type;
    logic [7:0]               reject_ch;
    logic                     ingest_valid;
    logic [1:0]               ingest_ports;
    logic                     sums_arm;
    logic                     sums_cancel;
    logic                     sums_cancel_all;
    logic                     sums_busy;
    logic                     bist_start;
    logic                     bist_done = 1'b0;
    logic                     bist_busy;
    logic                     bist_passed;
    logic                     bist_report_valid;
    logic [BLOCK_COUNT_W-1:0] block_count;
    logic [7:0]               frame_cycle;
    logic [15:0]              dropped_samples;
    logic [15:0]              lost_blocks;
    logic [7:0]               rejects;
    logic [15:0]              sweep_cycles;
    logic [15:0]              loop_update_cycles;
    logic [15:0]              loop_wait_cycles;

    sched u_sched (
        .clk(clk), .rst_n(rst_n), .pair_strobe(pair_strobe), .ingest_reset_r(1'b0), .slip({slip_l, slip_r}),
        .scan_en(1'b0),
        .pair_index(pair_index), .pair_half(pair_half), .feed_load(feed_load), .feed_valid(feed_valid),
        .feed_group(feed_group), .feed_half(feed_half), .slot_start(slot_start), .slot_ch(slot_ch),
        .sum_valid(sum_valid), .sum_ch(sum_ch), .sum_epoch(sum_epoch), .nxt_carr_phase(nxt_carr_phase),
        .nxt_code_chip(nxt_code_chip), .nxt_code_frac(nxt_code_frac), .nxt_g1(nxt_g1), .nxt_g2(nxt_g2),
        .nxt_epoch(nxt_epoch), .port_men(port_men), .port_wen(port_wen), .port_upper(port_upper), .port_ch(port_ch),
        .port_wdata(port_wdata), .port_wmask(port_wmask), .acc_read(acc_read), .acc_write(acc_write),
        .acc_addr(acc_addr), .acc_first(acc_first), .acc_restart(acc_restart), .dump_load(dump_load),
        .hist_write(hist_write), .hist_addr(hist_addr), .dump_valid(dump_valid), .dump_ch(dump_ch),
        .dump_epoch(dump_epoch),
        .loop_st_req(loop_st_req), .loop_st_write(loop_st_write), .loop_st_upper(loop_st_upper),
        .loop_st_ch(loop_st_ch), .loop_st_wdata(loop_st_wdata), .loop_st_wmask(loop_st_wmask),
        .loop_st_gnt(loop_st_gnt), .loop_st_rvalid(loop_st_rvalid), .loop_done_valid(loop_done_valid),
        .loop_done_ch(loop_done_ch), .loop_done_judge(1'b1), .loop_idle(loop_idle), .test_st_req(test_st_req),
        .test_st_ch(test_st_ch), .test_st_gnt(test_st_gnt), .test_st_rvalid(test_st_rvalid), .test_idle(1'b1),
        .test_freeze(test_freeze), .chan_enable(chan_enable), .chan_fresh8(chan_fresh8),
        .chan_clear_valid(chan_clear_valid), .chan_clear_ch(chan_clear_ch), .chan_clear_all(chan_clear_all),
        .cmd_valid(cmd_valid), .cmd_type(cmd_type), .cmd_payload(cmd_payload), .cmd_ready(cmd_ready),
        .cfg_elev_we(cfg_elev_we), .cfg_thr_we(cfg_thr_we), .cfg_common_we(cfg_common_we), .status_req(status_req),
        .soft_reset_r(soft_reset_r), .soft_reset_l(soft_reset_l), .reject_valid(reject_valid), .reject_ready(!reject_hold),
        .reject_type(reject_type), .reject_ch(reject_ch), .ingest_valid(ingest_valid), .ingest_ready(!ingest_hold),
        .ingest_ports(ingest_ports), .sums_arm(sums_arm), .sums_cancel(sums_cancel),
        .sums_cancel_all(sums_cancel_all), .sums_busy(sums_busy), .bist_start(bist_start), .bist_done(bist_done), .bist_pass(1'b1),
        .bist_busy(bist_busy), .bist_passed(bist_passed), .bist_report_valid(bist_report_valid),
        .bist_report_ready(1'b1), .block_count(block_count), .frame_cycle(frame_cycle),
        .dropped_samples(dropped_samples), .lost_blocks(lost_blocks), .rejects(rejects), .sweep_cycles(sweep_cycles),
        .loop_update_cycles(loop_update_cycles), .loop_wait_cycles(loop_wait_cycles)
    );

    chan_state u_chan_state (
        .clk(clk), .rst_n(rst_n), .port_men(port_men), .port_wen(port_wen), .port_upper(port_upper),
        .port_ch(port_ch), .port_wdata(port_wdata), .port_wmask(port_wmask), .rdata(state_rdata), .men_block(1'b0),
        .bist_en(1'b0), .bist_men(1'b0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(6'd0), .bist_data(1'b0)
    );

    logic [6*ACC_W-1:0]    dump_r;
    logic [6*ACC_W-1:0]    dump_l;
    logic [2*PROMPT_W-1:0] prompt_r;
    logic [2*PROMPT_W-1:0] prompt_l;
    logic [127:0]          acc_rdata_r;
    logic [127:0]          acc_rdata_l;

    accum_rhcp u_accum_r (
        .clk(clk), .rst_n(rst_n), .sum_valid(sum_valid), .sum_a(sum_a), .sum_b(sum_b), .acc_read(acc_read),
        .acc_write(acc_write), .acc_addr(acc_addr), .acc_first(acc_first), .acc_restart(acc_restart),
        .dump_load(dump_load), .dump(dump_r), .prompt(prompt_r), .men_block(1'b0), .bist_en(1'b0), .bist_men(1'b0),
        .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(6'd0), .bist_data(1'b0), .bist_rdata(acc_rdata_r),
        .scan_en(1'b0)
    );

    accum_lhcp u_accum_l (
        .clk(clk), .rst_n(rst_n), .sum_valid(sum_valid), .sum_a(sum_l_a), .sum_b(sum_l_b), .acc_read(acc_read),
        .acc_write(acc_write), .acc_addr(acc_addr), .acc_first(acc_first), .acc_restart(acc_restart),
        .dump_load(dump_load), .dump(dump_l), .prompt(prompt_l), .men_block(1'b0), .bist_en(1'b0), .bist_men(1'b0),
        .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(6'd0), .bist_data(1'b0), .bist_rdata(acc_rdata_l),
        .scan_en(1'b0)
    );

    logic [31:0] hist_r_a;
    logic [31:0] hist_l_a;
    logic [31:0] hist_r_b;
    logic [31:0] hist_l_b;
    logic        hist_rvalid;
    logic        hist_ren = 1'b0;
    logic [7:0]  hist_raddr = '0;

    history u_history (
        .clk(clk), .rst_n(rst_n), .write_en(hist_write), .write_addr(hist_addr), .write_r(prompt_r),
        .write_l(prompt_l), .read_en(hist_ren), .read_addr(hist_raddr), .read_r(hist_r_a), .read_l(hist_l_a),
        .read_valid(hist_rvalid), .port_b_r(hist_r_b), .port_b_l(hist_l_b), .men_block(1'b0), .bist_en(1'b0),
        .bist_a_men(1'b0), .bist_a_wen(1'b0), .bist_a_ren(1'b0), .bist_b_men(1'b0), .bist_b_wen(1'b0),
        .bist_b_ren(1'b0), .bist_addr(8'd0), .bist_data(1'b0)
    );

    logic                     sums_valid;
    logic                     sums_sent = 1'b0;
    logic [CH_W-1:0]          sums_ch;
    logic [BLOCK_COUNT_W-1:0] sums_block;
    logic [7:0]               sums_epoch;
    logic [12*ACC_W-1:0]      sums_values;

    sums_read u_sums (
        .clk(clk), .rst_n(rst_n), .arm(sums_arm), .cancel(sums_cancel), .cancel_all(sums_cancel_all),
        .channel(cmd_payload[CH_W-1:0]), .busy(sums_busy), .dump_valid(dump_valid), .dump_ch(dump_ch),
        .dump_epoch(dump_epoch), .dump_r(dump_r), .dump_l(dump_l), .block_count(block_count),
        .frame_cycle(frame_cycle), .rep_valid(sums_valid), .rep_sent(sums_sent), .rep_ch(sums_ch),
        .rep_block(sums_block), .rep_epoch(sums_epoch), .rep_sums(sums_values), .scan_en(1'b0)
    );

    // expected state words
    logic [63:0] lower [CHANNELS][3];
    logic [63:0] upper [CHANNELS][3];
    int          errors = 0;
    longint      cycle = 0;
    int          loop_delay [CHANNELS];
    int          dumps [CHANNELS];
    int          slot_count [CHANNELS];
    int          last_slot_cycle = -100;
    int          epoch_block [CHANNELS];
    int          epoch_count [CHANNELS];
    int          first_epoch_block [CHANNELS];
    bit          epoch_since_enable [CHANNELS];
    int          frame_first_slot = 0;
    logic [BLOCK_COUNT_W-1:0] slot_block;

    always_ff @(posedge clk) cycle <= cycle + 1;

    function automatic logic [191:0] word(input logic [63:0] parts [3]);
        return {parts[2], parts[1], parts[0]};
    endfunction

    // corr model: checks the state and the lane feed in the middle of each cycle, returns sums CORR_LATENCY cycles
    // after the slot start
    logic [191:0] slot_state;
    logic         epoch_here;

    always @(negedge clk) begin
        if (rst_n && slot_start) begin
            int ch;
            ch = int'(slot_ch);
            if (cycle - last_slot_cycle < SLOT_CYCLES) begin
                $display("FAIL slot starts %0d cycles apart", cycle - last_slot_cycle);
                errors++;
            end
            if (!chan_enable[ch]) begin
                $display("FAIL slot of disabled channel %0d", ch);
                errors++;
            end
            if (state_rdata !== word(lower[ch])) begin
                $display("FAIL slot state of channel %0d: %h, expected %h", ch, state_rdata, word(lower[ch]));
                errors++;
            end
            last_slot_cycle = cycle;
            slot_count[ch]++;
            slot_state = state_rdata;
            slot_block = block_count;
            epoch_here = (slot_block + BLOCK_COUNT_W'(ch)) % 3 == 0;
            // the fork's own variables take their values when the fork starts
            fork
                automatic int c = ch;
                automatic logic [191:0] state = slot_state;
                automatic logic [BLOCK_COUNT_W-1:0] blk = slot_block;
                automatic bit epoch = epoch_here;
                automatic bit lost = 1'b0;
                begin
                    lost = !rhcp_valid;
                    for (int j = 0; j < SLOT_CYCLES; j++) begin
                        // a lost block comes with both ports counted as zero
                        if (lost) begin
                            if (rhcp_valid || lhcp_valid) begin
                                $display("FAIL lost block %0d with valid samples", blk);
                                errors++;
                            end
                        end else begin
                            for (int l = 0; l < LANES; l++) begin
                                int index;
                                index = int'(blk) * BLOCK_SAMPLES + LANES * j + l;
                                if (rhcp_sample[8*l +: 8] !== 8'(index + 3)) begin
                                    $display("FAIL block %0d slot cycle %0d lane %0d: rhcp %0d, expected %0d", blk, j,
                                             l, rhcp_sample[8*l +: 8], 8'(index + 3));
                                    errors++;
                                end
                                if (lhcp_valid[l] && lhcp_sample[8*l +: 8] !== 8'(index + 2)) begin
                                    $display("FAIL block %0d lane %0d: lhcp %0d", blk, l, lhcp_sample[8*l +: 8]);
                                    errors++;
                                end
                            end
                            if (rhcp_valid != {LANES{1'b1}}) begin
                                $display("FAIL rhcp invalid in block %0d", blk);
                                errors++;
                            end
                        end
                        @(negedge clk);
                    end
                    repeat (CORR_LATENCY - SLOT_CYCLES - 1) @(negedge clk);
                    @(posedge clk);
                    #0.1;
                    sum_valid = 1'b1;
                    sum_ch = CH_W'(c);
                    sum_epoch = epoch;
                    for (int k = 0; k < 6; k++) begin
                        sum_a[SUM_W*k +: SUM_W] = SUM_W'(k + 1);
                        sum_b[SUM_W*k +: SUM_W] = SUM_W'(-k - 1);
                        sum_l_a[SUM_W*k +: SUM_W] = SUM_W'(k + 7);
                        sum_l_b[SUM_W*k +: SUM_W] = SUM_W'(-k - 7);
                    end
                    nxt_carr_phase = state[31:0] + state[63:32];
                    nxt_code_frac = state[91:64] + 28'd1;
                    nxt_code_chip = state[101:92] + 10'd1;
                    nxt_g1 = state[111:102] + 10'd1;
                    nxt_g2 = state[121:112] + 10'd1;
                    nxt_epoch = state[174:167] + 8'(epoch);
                    if (epoch) begin
                        epoch_block[c] = int'(blk);
                        epoch_count[c] = int'(nxt_epoch);
                        if (!epoch_since_enable[c]) begin
                            first_epoch_block[c] = int'(blk);
                        end
                        epoch_since_enable[c] = 1'b1;
                    end
                    if (chan_enable[c]) begin
                        lower[c][0][31:0] = nxt_carr_phase;
                        lower[c][1][57:0] = {nxt_g2, nxt_g1, nxt_code_chip, nxt_code_frac};
                        lower[c][2][46:39] = nxt_epoch;
                    end
                    @(posedge clk);
                    #0.1;
                    sum_valid = 1'b0;
                end
            join_none
        end
    end

    // loop model: one dump at a time, read upper, write lower rate and upper word
    int          queue_ch [$];
    int          wait_until [$];

    // every full epoch here spans three blocks: set B, then set A twice, then set A of the closing block
    always @(negedge clk) begin
        if (rst_n && dump_valid) begin
            for (int k = 0; k < 6; k++) begin
                if ($signed(dump_r[ACC_W*k +: ACC_W]) != 2 * (k + 1)) begin
                    $display("FAIL dump of channel %0d sum %0d: %0d", dump_ch, k, $signed(dump_r[ACC_W*k +: ACC_W]));
                    errors++;
                end
            end
            for (int k = 0; k < 6; k++) begin
                if ($signed(dump_l[ACC_W*k +: ACC_W]) != 2 * (k + 7)) begin
                    $display("FAIL lhcp dump of channel %0d sum %0d: %0d", dump_ch, k, $signed(dump_l[ACC_W*k +: ACC_W]));
                    errors++;
                end
            end
            if (!hist_write || hist_addr[7:3] != dump_ch || prompt_r != {16'd1, 16'd0}) begin
                $display("FAIL history write of channel %0d at %0d, prompt %h", dump_ch, hist_addr, prompt_r);
                errors++;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && dump_valid) begin
            queue_ch.push_back(int'(dump_ch));
            wait_until.push_back(int'(cycle) + loop_delay[dump_ch]);
            dumps[dump_ch]++;
        end
    end

    initial begin
        forever begin
            int ch;
            logic [191:0] fields;
            @(posedge clk);
            if (queue_ch.size() != 0 && int'(cycle) >= wait_until[0]) begin
                ch = queue_ch.pop_front();
                void'(wait_until.pop_front());
                loop_idle = 1'b0;
                #0.1;
                loop_st_req = 1'b1;
                loop_st_write = 1'b0;
                loop_st_upper = 1'b1;
                loop_st_ch = CH_W'(ch);
                do @(posedge clk); while (!loop_st_gnt);
                #0.1;
                loop_st_req = 1'b0;
                do @(posedge clk); while (!loop_st_rvalid);
                if (state_rdata !== word(upper[ch])) begin
                    $display("FAIL loop read of channel %0d upper word: %h", ch, state_rdata);
                    errors++;
                end
                #0.1;
                loop_st_req = 1'b1;
                loop_st_write = 1'b1;
                loop_st_upper = 1'b0;
                loop_st_wdata = '0;
                loop_st_wdata[63:32] = lower[ch][0][63:32] + 32'd1000;
                loop_st_wmask = '0;
                loop_st_wmask[63:32] = '1;
                do @(posedge clk); while (!loop_st_gnt);
                if (chan_enable[ch]) begin
                    lower[ch][0][63:32] = loop_st_wdata[63:32];
                end
                #0.1;
                loop_st_upper = 1'b1;
                fields = {64'(ch), 64'(dumps[ch]), 64'(cycle)};
                loop_st_wdata = fields;
                loop_st_wmask = '1;
                do @(posedge clk); while (!loop_st_gnt);
                upper[ch][0] = fields[63:0];
                upper[ch][1] = fields[127:64];
                upper[ch][2] = fields[191:128];
                loop_done_valid = 1'b1;
                loop_done_ch = CH_W'(ch);
                #0.1;
                loop_st_req = 1'b0;
                @(posedge clk);
                #0.1;
                loop_done_valid = 1'b0;
                loop_idle = queue_ch.size() == 0;
            end
        end
    end

    // test engine model: upper word reads now and then
    initial begin
        forever begin
            int ch;
            logic [191:0] expected;
            repeat ($urandom_range(60, 20)) @(posedge clk);
            ch = $urandom_range(CHANNELS - 1);
            #0.1;
            test_st_req = 1'b1;
            test_st_ch = CH_W'(ch);
            do @(posedge clk); while (!test_st_gnt);
            expected = word(upper[ch]);
            #0.1;
            test_st_req = 1'b0;
            @(posedge clk);
            @(posedge clk);
            if (!test_st_rvalid) begin
                $display("FAIL test read returned late");
                errors++;
            end else if (state_rdata !== expected) begin
                $display("FAIL test read of channel %0d: %h, expected %h", ch, state_rdata, expected);
                errors++;
            end
        end
    end

    // bist controller model
    always @(posedge clk) begin
        if (bist_start) begin
            if (!loop_idle || queue_ch.size() != 0) begin
                $display("FAIL bist started with the loop engine busy");
                errors++;
            end
            fork
                begin
                    repeat (100) begin
                        @(posedge clk);
                        if (port_men || slot_start || dump_valid) begin
                            $display("FAIL functional access during bist");
                            errors++;
                        end
                    end
                    #0.1;
                    bist_done = 1'b1;
                    @(posedge clk);
                    #0.1;
                    bist_done = 1'b0;
                end
            join_none
        end
    end

    // host packets
    task automatic send(input logic [7:0] kind, input logic [231:0] payload);
        @(posedge clk);
        #0.1;
        cmd_valid = 1'b1;
        cmd_type = kind;
        cmd_payload = payload;
        do @(posedge clk); while (!cmd_ready);
        #0.1;
        cmd_valid = 1'b0;
    endtask

    function automatic logic [231:0] assign_packet(input int ch, input int start, input int rate);
        logic [7:0] bytes [29];
        logic [231:0] payload;
        bytes = '{default: 8'h00};
        bytes[0] = 8'(ch);
        {bytes[1], bytes[2], bytes[3]} = 24'(start);
        {bytes[4], bytes[5]} = 16'(ch + 1);
        {bytes[6], bytes[7]} = 16'h3ff;
        {bytes[8], bytes[9]} = 16'(ch * 37);
        {bytes[10], bytes[11]} = 16'(ch * 40);
        {bytes[12], bytes[13], bytes[14], bytes[15]} = 32'(ch * 1234567);
        {bytes[16], bytes[17], bytes[18], bytes[19]} = 32'h0800_0000 + 32'(ch);
        {bytes[20], bytes[21], bytes[22], bytes[23]} = 32'(ch * 7654321);
        {bytes[24], bytes[25], bytes[26], bytes[27]} = 32'(rate);
        bytes[28] = 8'd45;
        for (int i = 0; i < 29; i++) begin
            payload[8*i +: 8] = bytes[i];
        end
        return payload;
    endfunction

    task automatic assign_channel(input int ch, input int start, input int rate);
        logic [231:0] payload;
        payload = assign_packet(ch, start, rate);
        send(8'h01, payload);
        lower[ch][0] = {32'(rate), 32'(ch * 7654321)};
        lower[ch][1] = {6'b0, 10'(ch * 37), 10'h3ff, 10'(ch * 40), 28'(ch * 1234567)};
        lower[ch][2] = {17'b0, 8'b0, 10'(ch + 1), 29'h0800_0000 + 29'(ch)};
        upper[ch][0] = {3'b0, 29'h0800_0000 + 29'(ch), 32'(rate)};
        upper[ch][1] = '0;
        upper[ch][2] = '0;
        epoch_since_enable[ch] = 1'b0;
    endtask

    // sums readout: the report queue takes the capture after a while, unless told to hold it
    int          dump_seen [CHANNELS];
    int          captures = 0;
    int          late_captures = 0;
    bit          hold_report = 1'b0;
    bit          report_seen = 1'b0;
    int          report_ch;
    logic [7:0]  held_epoch;
    logic [BLOCK_COUNT_W-1:0] held_block;
    logic [12*ACC_W-1:0]      held_values;

    always @(negedge clk) begin
        if (rst_n && dump_valid) begin
            dump_seen[dump_ch]++;
        end
        if (rst_n && u_sums.capture && frame_cycle <= 8'(CORR_LATENCY + 3)) begin
            late_captures++;
        end
    end

    // each capture holds the closing sums, block and epoch count of the dump, until the report has left
    always @(negedge clk) begin
        if (rst_n && sums_valid && !report_seen) begin
            report_seen = 1'b1;
            report_ch = int'(sums_ch);
            held_epoch = sums_epoch;
            held_block = sums_block;
            held_values = sums_values;
            captures++;
            if (sums_block != BLOCK_COUNT_W'(epoch_block[report_ch]) || sums_epoch != 8'(epoch_count[report_ch])) begin
                $display("FAIL sums of channel %0d: block %0d epoch %0d, expected block %0d epoch %0d", report_ch,
                         sums_block, sums_epoch, epoch_block[report_ch], epoch_count[report_ch]);
                errors++;
            end
            for (int k = 0; k < 12; k++) begin
                // RHCP early I to late Q, then LHCP, from 2 to 24
                if ($signed(sums_values[ACC_W*k +: ACC_W]) != 2 * (k + 1)) begin
                    $display("FAIL sums of channel %0d word %0d: %0d", report_ch, k,
                             $signed(sums_values[ACC_W*k +: ACC_W]));
                    errors++;
                end
            end
        end else if (sums_valid && (sums_ch != CH_W'(report_ch) || sums_epoch != held_epoch
                                    || sums_block != held_block || sums_values != held_values)) begin
            $display("FAIL sums capture of channel %0d changed before its report left", report_ch);
            errors++;
        end else if (!sums_valid) begin
            report_seen = 1'b0;
        end
    end

    initial forever begin
        @(posedge clk);
        if (sums_valid && !hold_report) begin
            repeat ($urandom_range(300, 20)) @(posedge clk);
            #0.1;
            sums_sent = 1'b1;
            @(posedge clk);
            #0.1;
            sums_sent = 1'b0;
        end
    end

    task automatic expect_reject(input logic [7:0] kind, input int ch, input string what);
        logic [7:0] previous;
        previous = rejects;
        send(kind, 232'(ch));
        if (rejects != previous + 8'd1 || reject_type != kind || reject_ch != 8'(ch)) begin
            $display("FAIL %s: rejects %0d to %0d, report %02x channel %0d", what, previous, rejects, reject_type,
                     reject_ch);
            errors++;
        end
    endtask

    task automatic expect_accept(input logic [7:0] kind, input int ch, input string what);
        logic [7:0] previous;
        previous = rejects;
        send(kind, 232'(ch));
        if (rejects != previous) begin
            $display("FAIL %s rejected", what);
            errors++;
        end
    endtask

    // a READ_SUMS is taken by the channel's first dump after the packet, and its report follows
    task automatic read_sums(input int ch);
        int previous;
        int patience;
        expect_accept(8'h09, ch, $sformatf("READ_SUMS of channel %0d", ch));
        previous = dump_seen[ch];
        if (!sums_busy) begin
            $display("FAIL READ_SUMS of channel %0d not in progress", ch);
            errors++;
        end
        patience = 12 * BLOCK_PERIOD;
        while (!sums_valid && patience > 0) begin
            @(negedge clk);
            patience--;
        end
        if (!sums_valid || sums_ch != CH_W'(ch) || dump_seen[ch] != previous + 1) begin
            $display("FAIL READ_SUMS of channel %0d: report %0d of channel %0d after %0d dumps", ch, sums_valid,
                     sums_ch, dump_seen[ch] - previous);
            errors++;
        end
        wait (!sums_busy);
    endtask

    task automatic wait_dump(input int ch);
        do @(negedge clk); while (!(dump_valid && dump_ch == CH_W'(ch)));
    endtask

    // reports issued into the queue's entries, each a one-cycle strobe
    int reject_reports = 0;
    int ingest_reports = 0;

    always @(posedge clk) begin
        if (rst_n && reject_valid) reject_reports++;
        if (rst_n && ingest_valid) ingest_reports++;
    end

    int frames = 0;
    int slot_gap_errors = 0;
    int prev_ch = -1;
    longint frame_start_cycle = 0;

    // slots of one frame follow in channel order, 7 cycles apart unless a slot waits
    always @(negedge clk) begin
        if (rst_n && slot_start) begin
            if (prev_ch >= int'(slot_ch)) begin
                frames++;
            end
            prev_ch = int'(slot_ch);
        end
    end

    initial begin
        logic [BLOCK_COUNT_W-1:0] start;
        logic [BLOCK_COUNT_W-1:0] mark;
        logic [7:0]               rejects_before;
        int                       previous;
        int                       reports_before;
        for (int c = 0; c < CHANNELS; c++) begin
            loop_delay[c] = 30;
            upper[c][0] = '0;
            upper[c][1] = '0;
            upper[c][2] = '0;
        end
        // release between two rising edges of the sample clock, so sample 0 is the value at its third edge
        repeat (10) @(posedge clk);
        @(posedge clk_sample);
        #12;
        rst_n = 1'b1;
        wait (block_count == 2);
        start = block_count + 4;
        assign_channel(0, int'(start), 1000);
        assign_channel(1, int'(start), 2000);
        assign_channel(5, int'(start), 3000);
        assign_channel(CHANNELS - 1, int'(start), 4000);
        assign_channel(7, int'(start) + 2, 5000);

        // a second assignment of an armed channel is rejected
        send(8'h01, assign_packet(1, int'(start), 0));
        if (rejects != 8'd1) begin
            $display("FAIL no reject for a second assignment");
            errors++;
        end
        wait (block_count == start + 30);
        if (sweep_cycles != 16'(SLOT_CYCLES * CHANNELS) || loop_wait_cycles != 0) begin
            $display("FAIL sweep %0d cycles, loop wait %0d", sweep_cycles, loop_wait_cycles);
            errors++;
        end
        $display("sweep %0d cycles, loop update %0d cycles", sweep_cycles, loop_update_cycles);

        // sums readout while tracking
        read_sums(7);
        read_sums(0);
        read_sums(CHANNELS - 1);
        // A reject that finds the REJECT entry occupied is only counted, and the packet does not wait.
        expect_reject(8'h02, CHANNELS + 1, "DISABLE of channel 19");
        repeat (2) @(posedge clk);
        reject_hold = 1'b1;
        previous = rejects;
        reports_before = reject_reports;
        fork
            send(8'h02, 232'(CHANNELS + 2));
            begin
                repeat (20) @(posedge clk);
                $display("FAIL a reject waited behind the REJECT report");
                errors++;
            end
        join_any
        disable fork;
        repeat (2) @(posedge clk);
        if (rejects != previous + 8'd1 || reject_reports != reports_before || reject_ch != 8'(CHANNELS + 1)) begin
            $display("FAIL reject behind an occupied entry: rejects %0d to %0d, %0d reports, report channel %0d",
                     previous, rejects, reject_reports - reports_before, reject_ch);
            errors++;
        end
        reject_hold = 1'b0;

        // of two rejects in consecutive cycles only the first is issued, as the entry takes it a cycle later
        previous = rejects;
        reports_before = reject_reports;
        @(posedge clk);
        #0.1;
        cmd_valid = 1'b1;
        cmd_type = 8'h02;
        cmd_payload = 232'(CHANNELS + 3);
        @(posedge clk);
        #0.1;
        cmd_payload = 232'(CHANNELS + 4);
        @(posedge clk);
        #0.1;
        cmd_valid = 1'b0;
        repeat (2) @(posedge clk);
        if (rejects != previous + 8'd2 || reject_reports != reports_before + 1 || reject_ch != 8'(CHANNELS + 3)) begin
            $display("FAIL rejects in consecutive cycles: rejects %0d to %0d, %0d reports, report channel %0d",
                     previous, rejects, reject_reports - reports_before, reject_ch);
            errors++;
        end

        expect_reject(8'h09, CHANNELS, "READ_SUMS of channel 18");
        expect_reject(8'h09, 8'h25, "READ_SUMS of channel 37");
        expect_reject(8'h09, 2, "READ_SUMS of a disabled channel");

        assign_channel(2, int'(block_count) + 1000, 0);
        expect_reject(8'h09, 2, "READ_SUMS of a channel waiting for its start block");
        expect_accept(8'h02, 2, "DISABLE of a channel waiting for its start block");

        // one READ_SUMS at a time, from the packet until its report has left
        wait_dump(7);
        expect_accept(8'h09, 7, "READ_SUMS of channel 7");
        expect_reject(8'h09, 0, "READ_SUMS while one is armed");
        expect_accept(8'h02, 2, "DISABLE of another channel");
        hold_report = 1'b1;
        wait (sums_valid);
        repeat (3 * BLOCK_PERIOD) @(posedge clk);
        expect_reject(8'h09, 1, "READ_SUMS while a report waits");
        if (!sums_valid || sums_ch != CH_W'(7) || captures != 4) begin
            $display("FAIL capture of channel 7 after two rejected READ_SUMS: %0d channel %0d, %0d captures",
                     sums_valid, sums_ch, captures);
            errors++;
        end
        hold_report = 1'b0;
        wait (!sums_busy);
        read_sums(1);
        $display("sums readout: %0d captures", captures);

        // a slow loop update makes the slot read of its channel wait, within the block period
        mark = block_count;
        loop_delay[1] = BLOCK_PERIOD - 6;
        wait (block_count == mark + 10);
        if (loop_wait_cycles == 0 || lost_blocks != 0) begin
            $display("FAIL slow loop: wait %0d, lost %0d", loop_wait_cycles, lost_blocks);
            errors++;
        end
        $display("slow loop: worst wait %0d cycles, sweep %0d", loop_wait_cycles, sweep_cycles);

        // slower still: frames overrun, blocks are lost and still run as frames, in step with the samples
        // the last channel's dumps then come after the next frame has started
        loop_delay[1] = BLOCK_PERIOD + 64;
        while (block_count < mark + 16) begin
            read_sums(CHANNELS - 1);
        end
        loop_delay[1] = 30;
        if (lost_blocks == 0 || dropped_samples != 16'(BLOCK_SAMPLES) * lost_blocks) begin
            $display("FAIL overrun: lost %0d, dropped %0d", lost_blocks, dropped_samples);
            errors++;
        end
        $display("overrun: %0d blocks lost, worst wait %0d, %0d captures after the next frame started", lost_blocks,
                 loop_wait_cycles, late_captures);
        if (late_captures == 0) begin
            $display("FAIL no capture after the next frame started");
            errors++;
        end
        mark = block_count;
        wait (block_count == mark + 4);

        // disable at the next frame boundary; it cancels the armed capture of the channel at once
        wait_dump(5);
        expect_accept(8'h09, 5, "READ_SUMS of channel 5");
        previous = captures;
        expect_accept(8'h02, 5, "DISABLE of channel 5");
        if (sums_busy) begin
            $display("FAIL READ_SUMS of channel 5 still in progress after its DISABLE");
            errors++;
        end
        expect_reject(8'h09, 5, "READ_SUMS of a channel being disabled");
        read_sums(0);
        if (captures != previous + 1) begin
            $display("FAIL %0d captures after the DISABLE, 1 expected", captures - previous);
            errors++;
        end
        mark = block_count;
        wait (block_count == mark + 3);
        if (chan_enable[5]) begin
            $display("FAIL channel 5 still enabled");
            errors++;
        end
        slot_count[5] = 0;
        wait (block_count == mark + 7);
        if (slot_count[5] != 0) begin
            $display("FAIL slots after disable");
            errors++;
        end

        // a disable keeps the count, only a new assignment clears it
        if (chan_fresh8 != (CHANNELS'(1) << 0 | CHANNELS'(1) << 1 | CHANNELS'(1) << 5 | CHANNELS'(1) << 7
                            | CHANNELS'(1) << (CHANNELS - 1))) begin
            $display("FAIL fresh-epoch counts: %h", chan_fresh8);
            errors++;
        end

        // bist while tracking: every channel disabled when it is taken, an assignment meanwhile rejected. The
        // BIST_START cancels an armed capture.
        wait_dump(0);
        expect_accept(8'h09, 0, "READ_SUMS of channel 0");
        previous = captures;
        send(8'h06, '0);
        if (sums_busy) begin
            $display("FAIL READ_SUMS still in progress after BIST_START");
            errors++;
        end
        rejects_before = rejects;
        send(8'h01, assign_packet(2, 0, 0));
        if (rejects != rejects_before + 8'd1) begin
            $display("FAIL no reject for an assignment during bist");
            errors++;
        end
        expect_reject(8'h09, 1, "READ_SUMS during bist");
        wait (bist_report_valid);
        @(posedge clk);
        if (chan_enable != '0 || !bist_passed || captures != previous) begin
            $display("FAIL after bist: enables %h, passed %0d, %0d captures", chan_enable, bist_passed,
                     captures - previous);
            errors++;
        end

        // rhcp soft reset: every channel disabled, ingest report
        assign_channel(3, int'(block_count) + 3, 0);
        wait (chan_enable[3]);
        expect_accept(8'h09, 3, "READ_SUMS of channel 3");
        previous = captures;
        fork
            send(8'h07, 232'(1));
            begin
                @(posedge soft_reset_r);
                @(negedge clk);
                if (!chan_clear_all) begin
                    $display("FAIL no clear with the rhcp reset");
                    errors++;
                end
            end
        join
        @(negedge clk);
        if (chan_enable != '0 || !ingest_valid || ingest_ports != 2'b01) begin
            $display("FAIL rhcp reset: enables %h, ingest report %0d ports %0d", chan_enable, ingest_valid,
                     ingest_ports);
            errors++;
        end
        repeat (4 * BLOCK_PERIOD) @(posedge clk);
        if (sums_busy || captures != previous) begin
            $display("FAIL READ_SUMS of channel 3 after the rhcp reset: busy %0d, %0d captures", sums_busy,
                     captures - previous);
            errors++;
        end

        // a reset that finds the INGEST entry occupied is executed at once and sends no report
        ingest_hold = 1'b1;
        reports_before = ingest_reports;
        fork
            send(8'h07, 232'(1));
            begin
                repeat (20) @(posedge clk);
                $display("FAIL a reset waited behind the INGEST report");
                errors++;
            end
        join_any
        disable fork;
        repeat (2) @(posedge clk);
        if (ingest_reports != reports_before) begin
            $display("FAIL reset behind an occupied INGEST entry sent %0d reports", ingest_reports - reports_before);
            errors++;
        end
        ingest_hold = 1'b0;

        // a start block already passed starts the channel at the next frame boundary
        assign_channel(4, int'(block_count) - 5, 0);
        repeat (2 * SLOT_CYCLES * CHANNELS) @(posedge clk);
        if (!chan_enable[4]) begin
            $display("FAIL channel with a past start block not enabled");
            errors++;
        end

        // the partial first epoch after the enable is not captured; the second one is, with epoch count 2
        previous = dump_seen[4];
        read_sums(4);
        if (held_block != BLOCK_COUNT_W'(first_epoch_block[4] + 3) || held_epoch != 8'd2 || previous != 0) begin
            $display("FAIL first capture of channel 4: block %0d epoch %0d, first epoch in block %0d, %0d dumps before",
                     held_block, held_epoch, first_epoch_block[4], previous);
            errors++;
        end

        for (int c = 0; c < CHANNELS; c++) begin
            if (c == 0 || c == 1 || c == 7 || c == CHANNELS - 1) begin
                if (slot_count[c] < 40 || dumps[c] < 10) begin
                    $display("FAIL channel %0d: %0d slots, %0d dumps", c, slot_count[c], dumps[c]);
                    errors++;
                end
            end
        end
        $display("frames %0d, loop update %0d, dropped %0d, lost %0d", frames, loop_update_cycles, dropped_samples,
                 lost_blocks);
        if (errors == 0) begin
            $display("PASS sched: %0d frames", frames);
        end else begin
            $display("FAIL sched: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL sched: timeout");
        $finish;
    end

endmodule
