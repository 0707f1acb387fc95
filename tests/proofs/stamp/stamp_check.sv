module stamp_check
    import dpsd_pkg::*;
    import stamp_check_pkg::*;
#(
    parameter int MODE = 2
) (
    input logic                clk,
    input logic                reset_request,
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
    input logic [63:0]         acc_dout_l_q
);

    // the clock and every free input, which changes only as the clock rises
    localparam int FREE_WIDTH = $bits({reset_request, pair_strobe, ingest_reset_r, slip, test_st_req, test_st_ch,
                                       test_idle, cmd_valid, cmd_type, cmd_payload, reject_ready, ingest_ready,
                                       sums_busy, bist_done, bist_pass, bist_report_ready, state_rdata, scan_in,
                                       rhcp_sample, lhcp_sample, rhcp_valid, lhcp_valid, acc_dout_r_i, acc_dout_r_q,
                                       acc_dout_l_i, acc_dout_l_q});

    logic [FREE_WIDTH-1:0] free_inputs;

    assign free_inputs = {reset_request, pair_strobe, ingest_reset_r, slip, test_st_req, test_st_ch, test_idle,
                          cmd_valid, cmd_type, cmd_payload, reject_ready, ingest_ready, sums_busy, bist_done,
                          bist_pass, bist_report_ready, state_rdata, scan_in, rhcp_sample, lhcp_sample, rhcp_valid,
                          lhcp_valid, acc_dout_r_i, acc_dout_r_q, acc_dout_l_i, acc_dout_l_q};

    clock_steps #(
        .WIDTH(FREE_WIDTH)
    ) u_steps (
        .clk   (clk),
        .inputs(free_inputs)
    );

    // Reset holds until the first clock edge, and comes again whenever asked. The clock gates' latches
    // have no reset and agree only once the clock has been low, so every check waits for that edge.
    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign rst_n = started && !reset_request;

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
    outputs_t             release_out;
    outputs_t             candidate_out;

    dpsd_corr u_corr (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (scan_in),
        .scan_out      (corr_scan_out),
        .slot_start    (release_out.slot_start),
        .slot_ch       (release_out.slot_ch),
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
        .acc_read       (release_out.acc_read),
        .acc_write      (release_out.acc_write),
        .acc_addr       (release_out.acc_addr),
        .acc_first      (release_out.acc_first),
        .acc_restart    (release_out.acc_restart),
        .dump_load      (release_out.dump_load),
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
        .acc_read       (release_out.acc_read),
        .acc_write      (release_out.acc_write),
        .acc_addr       (release_out.acc_addr),
        .acc_first      (release_out.acc_first),
        .acc_restart    (release_out.acc_restart),
        .dump_load      (release_out.dump_load),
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

    release_pair u_release (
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
        .out              (release_out)
    );

    // Release 2.0's scheduler and loop engine with corr's timing. The schedule task proves the scheduler's
    // facts and its rules for the loop engine's port, the engine task proves the engine's facts on any
    // port that keeps those rules, the live task proves that every job's channel is pending and unique,
    // and the miter assumes all of them.
    localparam int SCHEDULE = 0;
    localparam int LIVE = 1;
    localparam int MITER = 2;

    // The host link holds a packet until the scheduler takes it, as host_rx does.
    logic         held;
    logic [7:0]   held_type;
    logic [231:0] held_payload;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            held_type <= '0;
            held_payload <= '0;
        end else begin
            held <= cmd_valid && !release_out.cmd_ready;
            held_type <= cmd_type;
            held_payload <= cmd_payload;
        end
    end

    always_comb begin
        if (started && held) begin
            assume (cmd_valid && cmd_type == held_type && cmd_payload == held_payload);
        end
    end

    logic [CHANNELS-1:0] loop_pending;
    logic                dump_fire;
    logic [CH_W-1:0]     stage3_ch;
    logic [10:0]         job;
    logic [1:0]          queued;
    logic                head_slot;
    logic [1:0]          queue_live;
    logic [4:0]          live;
    logic [CH_W-1:0]     live_ch [5];
    logic [2**CH_W-1:0]  pending_padded;

    assign loop_pending = u_release.u_sched.loop_pending;
    assign dump_fire = u_release.u_sched.dump_fire;
    assign stage3_ch = u_release.u_sched.stage3_ch;
    assign job = u_release.u_loop.job;
    assign queued = u_release.u_loop.queued;
    assign head_slot = u_release.u_loop.head_slot;
    assign pending_padded = (2**CH_W)'(loop_pending);

    // Slots in flight from the grant to the dump, by age in cycles: the slot read, corr's start and its
    // twelve steps (the channel moves to sum_ch at step 7), then the three accumulator stages.
    localparam int AGES = 17;
    localparam int LAP = 7 * CHANNELS + 2;

    logic [AGES:1]   slot_valid;
    logic [CH_W-1:0] slot_channel [AGES+1];
    logic [1:0]      frame_state;
    logic [CH_W-1:0] seq_ch;
    logic [2:0]      seq_phase;
    logic [7:0]      position;
    logic [7:0]      distance [AGES+1];
    logic [4:0]      pipe_timer;
    logic [1:0]      bist_state;
    logic [1:0]      assign_state;
    logic            rules_write_back;
    logic [1:0]      rules_read_stage;

    assign frame_state = u_release.u_sched.frame_state;
    assign seq_ch = u_release.u_sched.seq_ch;
    assign seq_phase = u_release.u_sched.seq_phase;
    assign pipe_timer = u_release.u_sched.pipe_timer;
    assign bist_state = u_release.u_sched.bist_state;
    assign assign_state = u_release.u_sched.assign_state;
    assign slot_valid[1] = u_release.u_sched.slot_read_q;
    assign slot_channel[1] = u_release.u_sched.slot_ch_q;
    assign slot_valid[2] = release_out.slot_start;
    assign slot_channel[2] = release_out.slot_ch;
    assign slot_channel[0] = '0;
    assign distance[0] = '0;

    for (genvar step = 1; step <= CORR_LATENCY; step++) begin : g_corr
        assign slot_valid[step + 2] = u_corr.started[step];
        assign slot_channel[step + 2] = step <= SLOT_CYCLES ? u_corr.channel : u_corr.sum_ch;
    end

    assign slot_valid[15] = u_release.u_sched.stage1_full;
    assign slot_channel[15] = u_release.u_sched.stage1_ch;
    assign slot_valid[16] = u_release.u_sched.stage2_full;
    assign slot_channel[16] = u_release.u_sched.stage2_ch;
    assign slot_valid[17] = u_release.u_sched.stage3_full;
    assign slot_channel[17] = stage3_ch;

    // The sequencer's place in the frame, one step a cycle at most: 7 a slot, then the idle and start
    // states. A slot granted a cycles ago has the sequencer exactly a steps on while a is under 7, and
    // between 7 and a steps on after that, because only a slot's first cycle or the idle state waits.
    assign position = frame_state == 2'd2 ? 8'(7 * seq_ch + seq_phase) : frame_state == 2'd0 ? 8'(7 * CHANNELS)
                      : 8'(7 * CHANNELS + 1);

    for (genvar age = 1; age <= AGES; age++) begin : g_distance
        assign distance[age] = position >= 8'(7 * slot_channel[age]) ? position - 8'(7 * slot_channel[age])
                               : position + 8'(LAP) - 8'(7 * slot_channel[age]);
    end

    logic slot_facts;
    logic command_facts;
    logic monitor_facts;
    logic schedule_facts;

    always_comb begin
        slot_facts = 1'b1;
        command_facts = 1'b1;
        monitor_facts = 1'b1;
        // sequencer and slots in flight, none of them for a channel with a loop job
        slot_facts &= frame_state != 2'd3;
        slot_facts &= !(frame_state == 2'd2 && (seq_ch >= CH_W'(CHANNELS) || seq_phase > 3'd6));
        for (int a = 1; a <= AGES; a++) begin
            if (slot_valid[a]) begin
                slot_facts &= slot_channel[a] < CH_W'(CHANNELS);
                slot_facts &= a < 7 ? distance[a] == 8'(a) : distance[a] >= 8'd7 && distance[a] <= 8'(a);
                slot_facts &= !pending_padded[slot_channel[a]];
                slot_facts &= pipe_timer >= 5'(AGES + 1 - a);
                for (int b = a + 1; b <= AGES; b++) begin
                    slot_facts &= !(slot_valid[b] && (b - a < 7 || distance[b] < distance[a] + 8'd7));
                end
            end
        end
        // an assignment holds its packet, and the BIST drains with every channel off and no assignment
        command_facts &= !(assign_state != 2'd0
                           && !(cmd_valid && cmd_type == 8'h01 && !u_release.u_sched.reject_needed));
        command_facts &= !(bist_state != 2'd0 && assign_state != 2'd0);
        command_facts &= !(bist_state >= 2'd2
                           && (release_out.chan_enable != '0 || u_release.u_sched.start_pending != '0));
        command_facts &= !(bist_state == 2'd3 && pipe_timer != '0);
        // The port monitor follows the scheduler's write-back and read return. A slot read k cycles ago,
        // k under 7, is still in flight at age k, and after a slot result or a dump k cycles ago no slot
        // is within seven cycles behind it.
        monitor_facts &= u_rules.since_grant != '0 && u_rules.since_sum != '0 && u_rules.since_dump != '0;
        for (int a = 1; a <= AGES; a++) begin
            monitor_facts &= !(u_rules.since_grant < 3'd7 && a == int'(u_rules.since_grant) && !slot_valid[a]);
            monitor_facts &= !(u_rules.since_sum < 3'd7 && a > 7 + int'(u_rules.since_sum) && a <= 14 && slot_valid[a]);
            monitor_facts &= !(u_rules.since_dump < 3'd7 && a > 10 + int'(u_rules.since_dump) && slot_valid[a]);
        end
        monitor_facts &= rules_write_back == u_release.u_sched.write_back_pending;
        monitor_facts &= rules_read_stage == {u_release.u_sched.u_read_valid.stage[1][1],
                                               u_release.u_sched.u_read_valid.stage[0][1]};
    end

    assign schedule_facts = slot_facts && command_facts && monitor_facts;

    // the scheduler's side of the loop engine's port
    port_rules #(
        .ASSUME(MODE != SCHEDULE)
    ) u_rules (
        .clk               (clk),
        .rst_n             (rst_n),
        .started           (started),
        .dump_valid        (release_out.dump_valid),
        .slot_grant        (u_release.u_sched.gnt_slot),
        .sum_valid         (sum_valid),
        .write_back_set    (u_release.u_sched.sum_live && !u_release.u_sched.sum_disabled),
        .write_back_drop   (u_release.u_sched.back_disabled),
        .port_open         (u_release.u_sched.port_open),
        .engine_idle       (release_out.loop_idle),
        .st_req            (release_out.loop_st_req),
        .st_write          (release_out.loop_st_write),
        .st_gnt            (release_out.loop_st_gnt),
        .st_rvalid         (release_out.loop_st_rvalid),
        .write_back_pending(rules_write_back),
        .read_stage        (rules_read_stage)
    );

    // A queue entry is live from its dump until its job takes it at step 3. The job word is live from
    // step 4 to step 10, the result word while it is full and the done for one cycle.
    for (genvar slot = 0; slot < 2; slot++) begin : g_queue
        assign queue_live[slot] = ((queued != 2'd0 && head_slot == 1'(slot)) || queued == 2'd2)
                                  && !(job[4] && head_slot == 1'(slot));
    end

    assign live = {u_release.u_loop.done_valid, u_release.u_loop.result_full, |job[10:4], queue_live};
    assign live_ch[0] = u_release.u_loop.queue_ch[0];
    assign live_ch[1] = u_release.u_loop.queue_ch[1];
    assign live_ch[2] = u_release.u_loop.job_ch;
    assign live_ch[3] = u_release.u_loop.result_ch;
    assign live_ch[4] = u_release.u_loop.done_ch;

    logic live_facts;

    always_comb begin
        live_facts = 1'b1;
        for (int i = 0; i < 5; i++) begin
            live_facts &= !(live[i] && !pending_padded[live_ch[i]]);
            for (int j = i + 1; j < 5; j++) begin
                live_facts &= !(live[i] && live[j] && live_ch[i] == live_ch[j]);
            end
        end
    end

    if (MODE == SCHEDULE) begin : schedule
        always_comb begin
            if (started) begin
                assert (slot_facts);
                assert (command_facts);
                assert (monitor_facts);
            end
        end
    end else begin : engine
        always_comb begin
            if (started) begin
                assume (schedule_facts);
            end
        end

        engine_facts #(
            .ASSUME(1)
        ) u_facts (
            .started        (started),
            .job            (job),
            .queued         (queued),
            .unread         (u_release.u_loop.unread),
            .head_slot      (head_slot),
            .write_slot     (u_release.u_loop.write_slot),
            .staged_full    (u_release.u_loop.staged_full),
            .staged_reserved(u_release.u_loop.staged_reserved),
            .st_req         (release_out.loop_st_req),
            .st_write       (release_out.loop_st_write),
            .st_upper       (release_out.loop_st_upper),
            .upper_raised   (u_release.u_loop.upper_raised),
            .result_full    (u_release.u_loop.result_full),
            .upper_granted  (u_release.u_loop.upper_granted),
            .read_stage     (rules_read_stage),
            .dump_valid     (release_out.dump_valid)
        );
    end

    if (MODE == LIVE) begin : live_jobs
        always_comb begin
            if (started) begin
                assert (live_facts);
            end
        end
    end

    if (MODE == MITER) begin : miter
        always_comb begin
            if (started) begin
                assume (live_facts);
            end
        end

        candidate_pair u_candidate (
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
            .out              (candidate_out)
        );

        always_comb begin
            if (started) begin
                assert (release_out == candidate_out);
            end
        end

        // each multiplier's product agrees between the engines wherever its operands do
        always_comb begin
            if (u_release.u_loop.u_mul_prompt.a_second == u_candidate.u_loop.u_mul_prompt.a_second
                && u_release.u_loop.u_mul_prompt.b_second == u_candidate.u_loop.u_mul_prompt.b_second) begin
                assume (u_release.u_loop.x_product == u_candidate.u_loop.x_product);
            end
            if (u_release.u_loop.u_mul_rotate.a_second == u_candidate.u_loop.u_mul_rotate.a_second
                && u_release.u_loop.u_mul_rotate.b_second == u_candidate.u_loop.u_mul_rotate.b_second) begin
                assume (u_release.u_loop.y_product == u_candidate.u_loop.y_product);
            end
        end

        // The two encodings of the stamp. Release 2.0 keeps the last dump's stamp of every channel, and
        // the candidate carries it with the job. Every live place of a job holds its channel's stamp.
        logic [7:0] candidate_stamp [5];
        logic [7:0] release_stamp [5];

        assign candidate_stamp[0] = u_candidate.u_loop.queue_stamp[0];
        assign candidate_stamp[1] = u_candidate.u_loop.queue_stamp[1];
        assign candidate_stamp[2] = u_candidate.u_loop.job_stamp;
        assign candidate_stamp[3] = u_candidate.u_loop.result_stamp;
        assign candidate_stamp[4] = u_candidate.u_loop.done_stamp;

        for (genvar i = 0; i < 5; i++) begin : g_stamp
            assign release_stamp[i] = u_release.u_sched.dump_stamp[live_ch[i]];
        end

        always_comb begin
            if (started) begin
                for (int i = 0; i < 5; i++) begin
                    if (live[i]) begin
                        assert (candidate_stamp[i] == release_stamp[i]);
                    end
                end
            end
        end

        // every other register of the two pairs is equal
        always_comb begin
            if (started) begin
                assert (u_release.u_sched.pair_index == u_candidate.u_sched.pair_index);
                assert (u_release.u_sched.pair_half == u_candidate.u_sched.pair_half);
                assert (u_release.u_sched.block_ready == u_candidate.u_sched.block_ready);
                assert (u_release.u_sched.ready_half == u_candidate.u_sched.ready_half);
                assert (u_release.u_sched.lost_pending == u_candidate.u_sched.lost_pending);
                assert (u_release.u_sched.half_owned == u_candidate.u_sched.half_owned);
                assert (u_release.u_sched.frame_state == u_candidate.u_sched.frame_state);
                assert (u_release.u_sched.frame_cycle == u_candidate.u_sched.frame_cycle);
                assert (u_release.u_sched.seq_ch == u_candidate.u_sched.seq_ch);
                assert (u_release.u_sched.seq_phase == u_candidate.u_sched.seq_phase);
                assert (u_release.u_sched.release_due == u_candidate.u_sched.release_due);
                assert (u_release.u_sched.sweep_count == u_candidate.u_sched.sweep_count);
                assert (u_release.u_sched.frame_lost == u_candidate.u_sched.frame_lost);
                assert (u_release.u_sched.feed_half == u_candidate.u_sched.feed_half);
                assert (u_release.u_sched.frames_started == u_candidate.u_sched.frames_started);
                assert (u_release.u_sched.block_count == u_candidate.u_sched.block_count);
                assert (u_release.u_sched.slot_read_q == u_candidate.u_sched.slot_read_q);
                assert (u_release.u_sched.slot_ch_q == u_candidate.u_sched.slot_ch_q);
                assert (u_release.u_sched.slot_start == u_candidate.u_sched.slot_start);
                assert (u_release.u_sched.slot_ch == u_candidate.u_sched.slot_ch);
                assert (u_release.u_sched.feed_load == u_candidate.u_sched.feed_load);
                assert (u_release.u_sched.feed_group == u_candidate.u_sched.feed_group);
                assert (u_release.u_sched.assign_state == u_candidate.u_sched.assign_state);
                assert (u_release.u_sched.reject_valid == u_candidate.u_sched.reject_valid);
                assert (u_release.u_sched.ingest_valid == u_candidate.u_sched.ingest_valid);
                assert (u_release.u_sched.bist_report_valid == u_candidate.u_sched.bist_report_valid);
                assert (u_release.u_sched.bist_passed == u_candidate.u_sched.bist_passed);
                assert (u_release.u_sched.reject_type == u_candidate.u_sched.reject_type);
                assert (u_release.u_sched.reject_ch == u_candidate.u_sched.reject_ch);
                assert (u_release.u_sched.ingest_ports == u_candidate.u_sched.ingest_ports);
                assert (u_release.u_sched.rejects == u_candidate.u_sched.rejects);
                assert (u_release.u_sched.bist_state == u_candidate.u_sched.bist_state);
                assert (u_release.u_sched.slot_hold == u_candidate.u_sched.slot_hold);
                assert (u_release.u_sched.pipe_timer == u_candidate.u_sched.pipe_timer);
                assert (u_release.u_sched.stage1_valid == u_candidate.u_sched.stage1_valid);
                assert (u_release.u_sched.stage1_first == u_candidate.u_sched.stage1_first);
                assert (u_release.u_sched.stage1_epoch == u_candidate.u_sched.stage1_epoch);
                assert (u_release.u_sched.stage1_full == u_candidate.u_sched.stage1_full);
                assert (u_release.u_sched.stage1_ch == u_candidate.u_sched.stage1_ch);
                assert (u_release.u_sched.stage2_valid == u_candidate.u_sched.stage2_valid);
                assert (u_release.u_sched.acc_first == u_candidate.u_sched.acc_first);
                assert (u_release.u_sched.acc_restart == u_candidate.u_sched.acc_restart);
                assert (u_release.u_sched.dump_load == u_candidate.u_sched.dump_load);
                assert (u_release.u_sched.stage2_full == u_candidate.u_sched.stage2_full);
                assert (u_release.u_sched.stage2_ch == u_candidate.u_sched.stage2_ch);
                assert (u_release.u_sched.stage3_full == u_candidate.u_sched.stage3_full);
                assert (u_release.u_sched.stage3_ch == u_candidate.u_sched.stage3_ch);
                assert (u_release.u_sched.write_back_pending == u_candidate.u_sched.write_back_pending);
                assert (u_release.u_sched.back_carr_phase == u_candidate.u_sched.back_carr_phase);
                assert (u_release.u_sched.back_code_chip == u_candidate.u_sched.back_code_chip);
                assert (u_release.u_sched.back_code_frac == u_candidate.u_sched.back_code_frac);
                assert (u_release.u_sched.back_g1 == u_candidate.u_sched.back_g1);
                assert (u_release.u_sched.back_g2 == u_candidate.u_sched.back_g2);
                assert (u_release.u_sched.back_epoch == u_candidate.u_sched.back_epoch);
                assert (u_release.u_sched.back_ch == u_candidate.u_sched.back_ch);
                assert (u_release.u_sched.start_pending == u_candidate.u_sched.start_pending);
                assert (u_release.u_sched.disable_pending == u_candidate.u_sched.disable_pending);
                assert (u_release.u_sched.clear_pending == u_candidate.u_sched.clear_pending);
                assert (u_release.u_sched.enable == u_candidate.u_sched.enable);
                assert (u_release.u_sched.slot_live == u_candidate.u_sched.slot_live);
                assert (u_release.u_sched.loop_pending == u_candidate.u_sched.loop_pending);
                assert (u_release.u_sched.acc_fresh == u_candidate.u_sched.acc_fresh);
                assert (u_release.u_sched.epoch_seen == u_candidate.u_sched.epoch_seen);
                assert (u_release.u_sched.cycle_count == u_candidate.u_sched.cycle_count);
                assert (u_release.u_sched.start_late == u_candidate.u_sched.start_late);
                assert (u_release.u_sched.wait_run == u_candidate.u_sched.wait_run);
                assert (u_release.u_sched.sweep_cycles == u_candidate.u_sched.sweep_cycles);
                assert (u_release.u_sched.loop_wait_cycles == u_candidate.u_sched.loop_wait_cycles);
                assert (u_release.u_sched.loop_update_cycles == u_candidate.u_sched.loop_update_cycles);
                assert (u_release.u_sched.dropped_samples == u_candidate.u_sched.dropped_samples);
                assert (u_release.u_sched.lost_blocks == u_candidate.u_sched.lost_blocks);
                for (int c = 0; c < CHANNELS; c++) begin
                    assert (u_release.u_sched.fresh_count[c] == u_candidate.u_sched.fresh_count[c]);
                    assert (u_release.u_sched.start_block[c] == u_candidate.u_sched.start_block[c]);
                end
                for (int i = 0; i < STATE_READ_LATENCY; i++) begin
                    assert (u_release.u_sched.u_read_valid.stage[i] == u_candidate.u_sched.u_read_valid.stage[i]);
                end
                assert (u_release.u_sched.u_gate_frame.u_cell.enabled == u_candidate.u_sched.u_gate_frame.u_cell.enabled);
                assert (u_release.u_sched.u_gate_report.u_cell.enabled == u_candidate.u_sched.u_gate_report.u_cell.enabled);
                assert (u_release.u_sched.u_gate_write_back.u_cell.enabled == u_candidate.u_sched.u_gate_write_back.u_cell.enabled);
                assert (u_release.u_sched.u_gate_lifecycle.u_cell.enabled == u_candidate.u_sched.u_gate_lifecycle.u_cell.enabled);
                assert (u_release.u_sched.u_gate_sum_flags.u_cell.enabled == u_candidate.u_sched.u_gate_sum_flags.u_cell.enabled);
                assert (u_release.u_sched.u_gate_fresh_count.u_cell.enabled == u_candidate.u_sched.u_gate_fresh_count.u_cell.enabled);
                assert (u_release.u_sched.u_gate_start_block.u_cell.enabled == u_candidate.u_sched.u_gate_start_block.u_cell.enabled);
                assert (u_release.u_sched.u_gate_statistics.u_cell.enabled == u_candidate.u_sched.u_gate_statistics.u_cell.enabled);
                assert (u_release.u_loop.st_req == u_candidate.u_loop.st_req);
                assert (u_release.u_loop.st_write == u_candidate.u_loop.st_write);
                assert (u_release.u_loop.st_upper == u_candidate.u_loop.st_upper);
                assert (u_release.u_loop.st_ch == u_candidate.u_loop.st_ch);
                assert (u_release.u_loop.job_lower == u_candidate.u_loop.job_lower);
                assert (u_release.u_loop.result_lower == u_candidate.u_loop.result_lower);
                assert (u_release.u_loop.lower_from_result == u_candidate.u_loop.lower_from_result);
                assert (u_release.u_loop.upper_raised == u_candidate.u_loop.upper_raised);
                assert (u_release.u_loop.write_slot == u_candidate.u_loop.write_slot);
                assert (u_release.u_loop.read_slot == u_candidate.u_loop.read_slot);
                assert (u_release.u_loop.reading_slot == u_candidate.u_loop.reading_slot);
                assert (u_release.u_loop.head_slot == u_candidate.u_loop.head_slot);
                assert (u_release.u_loop.queued == u_candidate.u_loop.queued);
                assert (u_release.u_loop.unread == u_candidate.u_loop.unread);
                assert (u_release.u_loop.staged_reserved == u_candidate.u_loop.staged_reserved);
                assert (u_release.u_loop.staged_full == u_candidate.u_loop.staged_full);
                assert (u_release.u_loop.staged_carr == u_candidate.u_loop.staged_carr);
                assert (u_release.u_loop.staged_code == u_candidate.u_loop.staged_code);
                assert (u_release.u_loop.staged_phi == u_candidate.u_loop.staged_phi);
                assert (u_release.u_loop.staged_count == u_candidate.u_loop.staged_count);
                assert (u_release.u_loop.staged_shift == u_candidate.u_loop.staged_shift);
                assert (u_release.u_loop.staged_nr == u_candidate.u_loop.staged_nr);
                assert (u_release.u_loop.staged_nl == u_candidate.u_loop.staged_nl);
                assert (u_release.u_loop.job == u_candidate.u_loop.job);
                assert (u_release.u_loop.job_ch == u_candidate.u_loop.job_ch);
                assert (u_release.u_loop.job_carr == u_candidate.u_loop.job_carr);
                assert (u_release.u_loop.job_code == u_candidate.u_loop.job_code);
                assert (u_release.u_loop.job_ec == u_candidate.u_loop.job_ec);
                assert (u_release.u_loop.job_ed == u_candidate.u_loop.job_ed);
                assert (u_release.u_loop.job_phi == u_candidate.u_loop.job_phi);
                assert (u_release.u_loop.job_count == u_candidate.u_loop.job_count);
                assert (u_release.u_loop.job_shift == u_candidate.u_loop.job_shift);
                assert (u_release.u_loop.job_nr == u_candidate.u_loop.job_nr);
                assert (u_release.u_loop.job_nl == u_candidate.u_loop.job_nl);
                assert (u_release.u_loop.x_a == u_candidate.u_loop.x_a);
                assert (u_release.u_loop.x_b == u_candidate.u_loop.x_b);
                assert (u_release.u_loop.y_a == u_candidate.u_loop.y_a);
                assert (u_release.u_loop.y_b == u_candidate.u_loop.y_b);
                assert (u_release.u_loop.estimate_sector == u_candidate.u_loop.estimate_sector);
                assert (u_release.u_loop.cross_sum == u_candidate.u_loop.cross_sum);
                assert (u_release.u_loop.cross_q_high == u_candidate.u_loop.cross_q_high);
                assert (u_release.u_loop.rotation == u_candidate.u_loop.rotation);
                assert (u_release.u_loop.noise_step == u_candidate.u_loop.noise_step);
                assert (u_release.u_loop.result_full == u_candidate.u_loop.result_full);
                assert (u_release.u_loop.result_ch == u_candidate.u_loop.result_ch);
                assert (u_release.u_loop.result_carr == u_candidate.u_loop.result_carr);
                assert (u_release.u_loop.result_code == u_candidate.u_loop.result_code);
                assert (u_release.u_loop.result_ec == u_candidate.u_loop.result_ec);
                assert (u_release.u_loop.result_ed == u_candidate.u_loop.result_ed);
                assert (u_release.u_loop.result_phi == u_candidate.u_loop.result_phi);
                assert (u_release.u_loop.result_count == u_candidate.u_loop.result_count);
                assert (u_release.u_loop.result_nr == u_candidate.u_loop.result_nr);
                assert (u_release.u_loop.result_nl == u_candidate.u_loop.result_nl);
                assert (u_release.u_loop.done_valid == u_candidate.u_loop.done_valid);
                assert (u_release.u_loop.done_ch == u_candidate.u_loop.done_ch);
                assert (u_release.u_loop.done_judge == u_candidate.u_loop.done_judge);
                for (int slot = 0; slot < 2; slot++) begin
                    assert (u_release.u_loop.queue_ch[slot] == u_candidate.u_loop.queue_ch[slot]);
                    assert (u_release.u_loop.queue_ec[slot] == u_candidate.u_loop.queue_ec[slot]);
                    assert (u_release.u_loop.queue_ed[slot] == u_candidate.u_loop.queue_ed[slot]);
                    assert (u_release.u_loop.queue_ri[slot] == u_candidate.u_loop.queue_ri[slot]);
                    assert (u_release.u_loop.queue_rq[slot] == u_candidate.u_loop.queue_rq[slot]);
                    assert (u_release.u_loop.queue_li[slot] == u_candidate.u_loop.queue_li[slot]);
                    assert (u_release.u_loop.queue_lq[slot] == u_candidate.u_loop.queue_lq[slot]);
                end
                assert (u_release.u_loop.u_gate_queue.u_cell.enabled == u_candidate.u_loop.u_gate_queue.u_cell.enabled);
                assert (u_release.u_loop.u_gate_staged.u_cell.enabled == u_candidate.u_loop.u_gate_staged.u_cell.enabled);
                assert (u_release.u_loop.u_gate_job.u_cell.enabled == u_candidate.u_loop.u_gate_job.u_cell.enabled);
                assert (u_release.u_loop.u_gate_cross.u_cell.enabled == u_candidate.u_loop.u_gate_cross.u_cell.enabled);
                assert (u_release.u_loop.u_gate_rotation.u_cell.enabled == u_candidate.u_loop.u_gate_rotation.u_cell.enabled);
                assert (u_release.u_loop.u_gate_noise.u_cell.enabled == u_candidate.u_loop.u_gate_noise.u_cell.enabled);
                assert (u_release.u_loop.u_gate_result.u_cell.enabled == u_candidate.u_loop.u_gate_result.u_cell.enabled);
                assert (u_release.u_loop.u_mul_prompt.a_first == u_candidate.u_loop.u_mul_prompt.a_first);
                assert (u_release.u_loop.u_mul_prompt.a_second == u_candidate.u_loop.u_mul_prompt.a_second);
                assert (u_release.u_loop.u_mul_prompt.b_first == u_candidate.u_loop.u_mul_prompt.b_first);
                assert (u_release.u_loop.u_mul_prompt.b_second == u_candidate.u_loop.u_mul_prompt.b_second);
                assert (u_release.u_loop.u_mul_prompt.p == u_candidate.u_loop.u_mul_prompt.p);
                assert (u_release.u_loop.u_mul_rotate.a_first == u_candidate.u_loop.u_mul_rotate.a_first);
                assert (u_release.u_loop.u_mul_rotate.a_second == u_candidate.u_loop.u_mul_rotate.a_second);
                assert (u_release.u_loop.u_mul_rotate.b_first == u_candidate.u_loop.u_mul_rotate.b_first);
                assert (u_release.u_loop.u_mul_rotate.b_second == u_candidate.u_loop.u_mul_rotate.b_second);
                assert (u_release.u_loop.u_mul_rotate.p == u_candidate.u_loop.u_mul_rotate.p);
            end
        end
    end

endmodule
