module sched
    import dpsd_pkg::*;
(
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             scan_en,

    input  logic                             pair_strobe,
    input  logic                             ingest_reset_r,
    input  logic [1:0]                       slip,
    output logic [$clog2(BLOCK_SAMPLES)-1:0] pair_index,
    output logic                             pair_half,
    output logic                             feed_load,
    output logic                             feed_valid,
    output logic [2:0]                       feed_group,
    output logic                             feed_half,

    output logic                             slot_start,
    output logic [CH_W-1:0]                  slot_ch,
    input  logic                             sum_valid,
    input  logic [CH_W-1:0]                  sum_ch,
    input  logic                             sum_epoch,
    input  logic [31:0]                      nxt_carr_phase,
    input  logic [9:0]                       nxt_code_chip,
    input  logic [27:0]                      nxt_code_frac,
    input  logic [9:0]                       nxt_g1,
    input  logic [9:0]                       nxt_g2,
    input  logic [7:0]                       nxt_epoch,

    output logic                             port_men,
    output logic                             port_wen,
    output logic                             port_upper,
    output logic [CH_W-1:0]                  port_ch,
    output logic [191:0]                     port_wdata,
    output logic [191:0]                     port_wmask,

    output logic                             acc_read,
    output logic                             acc_write,
    output logic [CH_W-1:0]                  acc_addr,
    output logic                             acc_first,
    output logic                             acc_restart,
    output logic                             dump_load,
    output logic                             hist_write,
    output logic [7:0]                       hist_addr,

    output logic                             dump_valid,
    output logic [CH_W-1:0]                  dump_ch,
    output logic [7:0]                       dump_epoch,
    output logic [7:0]                       dump_stamp,
    input  logic                             loop_st_req,
    input  logic                             loop_st_write,
    input  logic                             loop_st_upper,
    input  logic [CH_W-1:0]                  loop_st_ch,
    input  logic [191:0]                     loop_st_wdata,
    input  logic [191:0]                     loop_st_wmask,
    output logic                             loop_st_gnt,
    output logic                             loop_st_rvalid,
    input  logic                             loop_done_valid,
    input  logic [CH_W-1:0]                  loop_done_ch,
    input  logic                             loop_done_judge,
    input  logic [7:0]                       loop_done_stamp,
    input  logic                             loop_idle,

    input  logic                             test_st_req,
    input  logic [CH_W-1:0]                  test_st_ch,
    output logic                             test_st_gnt,
    output logic                             test_st_rvalid,
    input  logic                             test_idle,
    output logic                             test_freeze,
    output logic [CHANNELS-1:0]              chan_enable,
    output logic [CHANNELS-1:0]              chan_fresh8,
    output logic                             chan_clear_valid,
    output logic [CH_W-1:0]                  chan_clear_ch,
    output logic                             chan_clear_all,

    input  logic                             cmd_valid,
    input  logic [7:0]                       cmd_type,
    input  logic [231:0]                     cmd_payload,
    output logic                             cmd_ready,
    output logic                             cfg_elev_we,
    output logic                             cfg_thr_we,
    output logic                             cfg_common_we,
    output logic                             status_req,
    output logic                             soft_reset_r,
    output logic                             soft_reset_l,
    output logic                             reject_valid,
    input  logic                             reject_ready,
    output logic [7:0]                       reject_type,
    output logic [7:0]                       reject_ch,
    output logic                             ingest_valid,
    input  logic                             ingest_ready,
    output logic [1:0]                       ingest_ports,
    output logic                             sums_arm,
    output logic                             sums_cancel,
    output logic                             sums_cancel_all,
    input  logic                             sums_busy,

    output logic                             bist_start,
    input  logic                             bist_done,
    input  logic                             bist_pass,
    output logic                             bist_busy,
    output logic                             bist_passed,
    output logic                             bist_report_valid,
    input  logic                             bist_report_ready,

    output logic [BLOCK_COUNT_W-1:0]         block_count,
    output logic [7:0]                       frame_cycle,
    output logic [15:0]                      dropped_samples,
    output logic [15:0]                      lost_blocks,
    output logic [7:0]                       rejects,
    output logic [15:0]                      sweep_cycles,
    output logic [15:0]                      loop_update_cycles,
    output logic [15:0]                      loop_wait_cycles
);

    localparam int INDEX_W = $clog2(BLOCK_SAMPLES);
    localparam int LOOKUP = 2 ** CH_W;
    localparam int PIPE_DEPTH = CORR_LATENCY + 6;

    localparam logic [7:0] CMD_ASSIGN = 8'h01;
    localparam logic [7:0] CMD_DISABLE = 8'h02;
    localparam logic [7:0] CMD_ELEVATION = 8'h03;
    localparam logic [7:0] CMD_THRESHOLD = 8'h04;
    localparam logic [7:0] CMD_COMMON = 8'h05;
    localparam logic [7:0] CMD_BIST_START = 8'h06;
    localparam logic [7:0] CMD_SOFT_RESET = 8'h07;
    localparam logic [7:0] CMD_STATUS = 8'h08;
    localparam logic [7:0] CMD_READ_SUMS = 8'h09;

    // corr's fields of a lower state word
    localparam logic [191:0] WRITE_BACK_MASK = {{17{1'b0}}, {8{1'b1}}, {39{1'b0}},
                                                {6{1'b0}}, {58{1'b1}},
                                                {32{1'b0}}, {32{1'b1}}};

    typedef enum logic [1:0] {
        FRAME_IDLE,
        FRAME_START,
        FRAME_SLOTS
    } frame_state_t;

    typedef enum logic [1:0] {
        BIST_IDLE,
        BIST_BOUNDARY,
        BIST_DRAIN,
        BIST_RUN
    } bist_state_t;

    typedef enum logic [1:0] {
        ASSIGN_IDLE,
        ASSIGN_LOWER,
        ASSIGN_UPPER
    } assign_state_t;

    function automatic logic pick(input logic [CHANNELS-1:0] flags, input logic [CH_W-1:0] index);
        logic [LOOKUP-1:0] padded;
        padded = LOOKUP'(flags);
        return padded[index];
    endfunction

    function automatic logic [CHANNELS-1:0] one_hot(input logic [CH_W-1:0] index);
        return CHANNELS'(1) << index;
    endfunction

    function automatic logic [31:0] field(input logic [231:0] payload, input int offset, input int bytes);
        logic [31:0] value;
        value = '0;
        for (int i = 0; i < bytes; i++) begin
            value = {value[23:0], payload[8*(offset + i) +: 8]};
        end
        return value;
    endfunction

    function automatic logic [15:0] add_saturated(input logic [15:0] count, input logic [15:0] step);
        logic [16:0] total;
        total = {1'b0, count} + {1'b0, step};
        return total[16] ? 16'hffff : total[15:0];
    endfunction

    // channel lifecycle flops
    logic [CHANNELS-1:0]      enable;
    logic [CHANNELS-1:0]      start_pending;
    logic [CHANNELS-1:0]      disable_pending;
    logic [CHANNELS-1:0]      slot_live;
    logic [CHANNELS-1:0]      acc_fresh;
    logic [CHANNELS-1:0]      epoch_seen;
    logic [CHANNELS-1:0]      loop_pending;
    logic [CHANNELS-1:0]      clear_pending;
    logic [3:0]               fresh_count [CHANNELS];
    logic [BLOCK_COUNT_W-1:0] start_block [CHANNELS];
    logic [CHANNELS-1:0]      start_late;
    logic [CHANNELS-1:0]      start_match;
    logic [CHANNELS-1:0]      start_fire;
    logic [CHANNELS-1:0]      cancel;
    logic [CHANNELS-1:0]      disable_request;
    logic [CHANNELS-1:0]      disable_now;
    logic [CHANNELS-1:0]      arm;
    logic [CHANNELS-1:0]      clear_take;

    // block buffer hand-over
    logic [1:0] half_owned;
    logic       block_ready;
    logic       ready_half;
    logic [3:0] lost_pending;
    logic       block_full;
    logic       block_lost;
    logic       block_handed;
    logic       take_ready;
    logic       take_lost;
    logic       release_half;

    assign block_full = pair_strobe && pair_index == INDEX_W'(BLOCK_SAMPLES - 1);
    assign block_lost = block_full && (half_owned[!pair_half] || lost_pending != 4'd0);
    assign block_handed = block_full && !block_lost;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_index <= '0;
            pair_half <= 1'b0;
            block_ready <= 1'b0;
            ready_half <= 1'b0;
            lost_pending <= '0;
        end else if (ingest_reset_r) begin
            pair_index <= '0;
            block_ready <= 1'b0;
            lost_pending <= '0;
        end else begin
            if (block_full) begin
                pair_index <= '0;
            end else if (pair_strobe) begin
                pair_index <= pair_index + INDEX_W'(1);
            end
            if (block_handed) begin
                pair_half <= !pair_half;
                block_ready <= 1'b1;
                ready_half <= pair_half;
            end else if (take_ready) begin
                block_ready <= 1'b0;
            end
            if (block_lost && !take_lost && lost_pending != 4'hf) begin
                lost_pending <= lost_pending + 4'd1;
            end else if (take_lost && !block_lost) begin
                lost_pending <= lost_pending - 4'd1;
            end
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                half_owned[h] <= 1'b0;
            end else if (block_handed && pair_half == h) begin
                half_owned[h] <= 1'b1;
            end else if (release_half && feed_half == h) begin
                half_owned[h] <= 1'b0;
            end else if (ingest_reset_r && block_ready && ready_half == h) begin
                half_owned[h] <= 1'b0;
            end
        end
    end

    // frame sequencer
    frame_state_t     frame_state;
    logic             frame_go;
    logic             frame_lost;
    logic             frames_started;
    logic [CH_W-1:0]  seq_ch;
    logic [2:0]       seq_phase;
    logic             seq_last;
    logic             slot_hold;
    logic             slot_wait;
    logic             gnt_slot;
    logic             release_due;
    logic [15:0]      sweep_count;

    assign frame_go = frame_state == FRAME_IDLE && (block_ready || lost_pending != 4'd0);
    assign take_ready = frame_go && block_ready;
    assign take_lost = frame_go && !block_ready;
    assign seq_last = frame_state == FRAME_SLOTS && seq_phase == 3'd6 && seq_ch == CH_W'(CHANNELS - 1);
    assign release_half = release_due && !frame_lost;

    // a slot read waits while the channel's loop update is in flight
    assign slot_wait = frame_state == FRAME_SLOTS && seq_phase == 3'd0 && pick(enable, seq_ch)
                       && pick(loop_pending, seq_ch);
    assign gnt_slot = frame_state == FRAME_SLOTS && seq_phase == 3'd0 && pick(enable, seq_ch)
                      && !pick(loop_pending, seq_ch);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_state <= FRAME_IDLE;
            frame_cycle <= '0;
            seq_ch <= '0;
            seq_phase <= '0;
            release_due <= 1'b0;
            sweep_count <= '0;
        end else begin
            release_due <= seq_last;
            if (frame_go) begin
                frame_cycle <= 8'd1;
            end else if (frame_cycle != 8'hff) begin
                frame_cycle <= frame_cycle + 8'd1;
            end
            case (frame_state)
                FRAME_IDLE: begin
                    if (frame_go) begin
                        frame_state <= FRAME_START;
                    end
                end
                FRAME_START: begin
                    frame_state <= FRAME_SLOTS;
                    seq_ch <= '0;
                    seq_phase <= '0;
                    sweep_count <= '0;
                end
                default: begin
                    if (sweep_count != 16'hffff) begin
                        sweep_count <= sweep_count + 16'd1;
                    end
                    if (!slot_wait) begin
                        seq_phase <= seq_phase == 3'd6 ? 3'd0 : seq_phase + 3'd1;
                        if (seq_phase == 3'd6) begin
                            seq_ch <= seq_ch + CH_W'(1);
                        end
                    end
                    if (seq_last) begin
                        frame_state <= FRAME_IDLE;
                    end
                end
            endcase
        end
    end

    // Every gate is held open while rst_n is low, so that a simulation that starts with the reset already
    // asserted still clocks it into the gated registers.
    logic in_reset;

    assign in_reset = !rst_n;

    // frame counters, loaded as a frame starts
    logic frame_enable;
    logic frame_clock;

    assign frame_enable = in_reset || frame_go;

    icg u_gate_frame (
        .clk        (clk),
        .enable     (frame_enable),
        .test_enable(scan_en),
        .gclk       (frame_clock)
    );

    always_ff @(posedge frame_clock or negedge rst_n) begin
        if (!rst_n) begin
            frame_lost <= 1'b0;
            feed_half <= 1'b0;
            frames_started <= 1'b0;
            block_count <= '0;
        end else if (frame_go) begin
            frame_lost <= !block_ready;
            feed_half <= ready_half;
            frames_started <= 1'b1;
            block_count <= frames_started ? block_count + BLOCK_COUNT_W'(1) : '0;
        end
    end

    // slot start for corr and the lane feed
    logic            slot_read_q;
    logic [CH_W-1:0] slot_ch_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read_q <= 1'b0;
            slot_ch_q <= '0;
            slot_start <= 1'b0;
            slot_ch <= '0;
            feed_load <= 1'b0;
            feed_group <= '0;
        end else begin
            slot_read_q <= gnt_slot;
            slot_ch_q <= seq_ch;
            slot_start <= slot_read_q;
            slot_ch <= slot_ch_q;
            if (gnt_slot) begin
                feed_load <= 1'b1;
                feed_group <= '0;
            end else if (feed_group == 3'(SLOT_CYCLES - 1)) begin
                feed_load <= 1'b0;
            end else if (feed_load) begin
                feed_group <= feed_group + 3'd1;
            end
        end
    end

    assign feed_valid = !frame_lost;

    // commands
    assign_state_t   assign_state;
    bist_state_t     bist_state;
    logic            is_assign;
    logic            is_disable;
    logic            is_elevation;
    logic            is_threshold;
    logic            is_common;
    logic            is_bist;
    logic            is_soft;
    logic            is_status;
    logic            is_read_sums;
    logic            has_channel;
    logic [7:0]      cmd_channel;
    logic [CH_W-1:0] cmd_ch;
    logic            channel_known;
    logic            channel_busy;
    logic            reject_needed;
    logic            reject_issue;
    logic            reject_dropped;
    logic            ingest_issue;
    logic            simple_done;
    logic            assign_check;
    logic            assign_done;
    logic            disable_all;
    logic            bist_take;
    logic            gnt_host;
    logic            bist_finish;

    assign is_assign = cmd_type == CMD_ASSIGN;
    assign is_disable = cmd_type == CMD_DISABLE;
    assign is_elevation = cmd_type == CMD_ELEVATION;
    assign is_threshold = cmd_type == CMD_THRESHOLD;
    assign is_common = cmd_type == CMD_COMMON;
    assign is_bist = cmd_type == CMD_BIST_START;
    assign is_soft = cmd_type == CMD_SOFT_RESET;
    assign is_status = cmd_type == CMD_STATUS;
    assign is_read_sums = cmd_type == CMD_READ_SUMS;
    assign has_channel = is_assign || is_disable || is_elevation || is_read_sums;

    assign cmd_channel = cmd_payload[7:0];
    assign cmd_ch = cmd_channel[CH_W-1:0];
    assign channel_known = cmd_channel < 8'(CHANNELS);
    assign channel_busy = pick(enable, cmd_ch) || pick(start_pending, cmd_ch) || pick(disable_pending, cmd_ch);

    assign reject_needed = cmd_valid && (
        ((is_assign || is_disable || is_soft || is_bist || is_read_sums) && bist_busy)
        || (has_channel && !channel_known)
        || (is_assign && channel_busy)
        || (is_read_sums && (sums_busy || !pick(enable, cmd_ch) || pick(disable_pending, cmd_ch))));
    // A REJECT or INGEST report goes straight into the report queue's entry, and only while that entry
    // is free. The entry takes it one cycle after the issue, so a report issued in the cycle before also
    // counts as occupying it. A reject that finds it occupied is only counted, and a soft reset sends no
    // report of its own, so no packet waits for the report link.
    assign reject_issue = reject_needed && reject_ready && !reject_valid;
    assign reject_dropped = reject_needed && !reject_issue;
    assign simple_done = cmd_valid && !reject_needed && !is_assign;
    assign assign_check = cmd_valid && is_assign && !reject_needed && assign_state == ASSIGN_IDLE
                          && !pick(loop_pending, cmd_ch);
    assign assign_done = gnt_host && assign_state == ASSIGN_UPPER;
    assign cmd_ready = reject_issue || reject_dropped || simple_done || assign_done;

    assign cfg_elev_we = assign_done || (simple_done && is_elevation);
    assign cfg_thr_we = simple_done && is_threshold;
    assign cfg_common_we = simple_done && is_common;
    assign status_req = simple_done && is_status;
    assign soft_reset_r = simple_done && is_soft && cmd_payload[0];
    assign soft_reset_l = simple_done && is_soft && cmd_payload[1];
    assign ingest_issue = soft_reset_r && ingest_ready && !ingest_valid;
    assign disable_all = soft_reset_r || bist_take;
    assign sums_arm = simple_done && is_read_sums;
    assign sums_cancel = simple_done && is_disable;
    assign sums_cancel_all = soft_reset_r || (simple_done && is_bist);
    assign chan_clear_all = soft_reset_r || bist_finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assign_state <= ASSIGN_IDLE;
        end else begin
            case (assign_state)
                ASSIGN_IDLE: begin
                    if (assign_check) begin
                        assign_state <= ASSIGN_LOWER;
                    end
                end
                ASSIGN_LOWER: begin
                    if (gnt_host) begin
                        assign_state <= ASSIGN_UPPER;
                    end
                end
                default: begin
                    if (gnt_host) begin
                        assign_state <= ASSIGN_IDLE;
                    end
                end
            endcase
        end
    end

    // reports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reject_valid <= 1'b0;
            ingest_valid <= 1'b0;
            bist_report_valid <= 1'b0;
            bist_passed <= 1'b0;
        end else begin
            reject_valid <= reject_issue;
            ingest_valid <= ingest_issue;
            if (bist_finish) begin
                bist_report_valid <= 1'b1;
            end else if (bist_report_ready) begin
                bist_report_valid <= 1'b0;
            end
            if (bist_start) begin
                bist_passed <= 1'b0;
            end else if (bist_finish) begin
                bist_passed <= bist_pass;
            end
        end
    end

    // report contents, which change only while a packet waits
    logic report_enable;
    logic report_clock;

    assign report_enable = in_reset || cmd_valid;

    icg u_gate_report (
        .clk        (clk),
        .enable     (report_enable),
        .test_enable(scan_en),
        .gclk       (report_clock)
    );

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            reject_type <= '0;
            reject_ch <= '0;
            ingest_ports <= '0;
            rejects <= '0;
        end else begin
            if (reject_issue) begin
                reject_type <= cmd_type;
                reject_ch <= has_channel ? cmd_channel : '0;
            end
            if ((reject_issue || reject_dropped) && rejects != 8'hff) begin
                rejects <= rejects + 8'd1;
            end
            if (ingest_issue) begin
                ingest_ports <= cmd_payload[1:0];
            end
        end
    end

    // BIST: at a frame boundary every channel is disabled, so slots stop and the engines drain, then the
    // controller runs. The test engine's decisions are frozen meanwhile and cleared only afterwards.
    logic [4:0] pipe_timer;
    logic       write_back_pending;
    logic       drained;

    assign drained = pipe_timer == '0 && !write_back_pending && loop_idle && test_idle && loop_pending == '0;
    assign bist_busy = bist_state != BIST_IDLE;
    assign bist_start = bist_state == BIST_DRAIN && drained;
    assign bist_take = bist_state == BIST_BOUNDARY && frame_state != FRAME_SLOTS;
    assign bist_finish = bist_state == BIST_RUN && bist_done;
    assign test_freeze = slot_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_state <= BIST_IDLE;
            slot_hold <= 1'b0;
            pipe_timer <= '0;
        end else begin
            if (gnt_slot) begin
                pipe_timer <= 5'(PIPE_DEPTH);
            end else if (pipe_timer != '0) begin
                pipe_timer <= pipe_timer - 5'd1;
            end
            case (bist_state)
                BIST_IDLE: begin
                    if (simple_done && is_bist) begin
                        bist_state <= BIST_BOUNDARY;
                    end
                end
                BIST_BOUNDARY: begin
                    if (bist_take) begin
                        bist_state <= BIST_DRAIN;
                        slot_hold <= 1'b1;
                    end
                end
                BIST_DRAIN: begin
                    if (drained) begin
                        bist_state <= BIST_RUN;
                    end
                end
                default: begin
                    if (bist_done) begin
                        bist_state <= BIST_IDLE;
                        slot_hold <= 1'b0;
                    end
                end
            endcase
        end
    end

    // slot results: C is the cycle of sum_valid, the accumulator is read in C and written in C+2, the
    // dump leaves in C+3
    logic                   sum_live;
    logic                   sum_first;
    logic                   sum_full;
    logic                   stage1_valid;
    logic                   stage1_first;
    logic                   stage1_epoch;
    logic                   stage1_full;
    logic [CH_W-1:0]        stage1_ch;
    logic                   stage2_valid;
    logic                   stage2_full;
    logic [CH_W-1:0]        stage2_ch;
    logic                   stage3_full;
    logic [CH_W-1:0]        stage3_ch;
    logic [31:0]            back_carr_phase;
    logic [9:0]             back_code_chip;
    logic [27:0]            back_code_frac;
    logic [9:0]             back_g1;
    logic [9:0]             back_g2;
    logic [7:0]             back_epoch;
    logic [CH_W-1:0]        back_ch;
    logic                   dump_fire;

    assign sum_live = sum_valid && pick(slot_live, sum_ch);
    assign sum_first = pick(acc_fresh, sum_ch);
    assign sum_full = sum_live && sum_epoch && pick(epoch_seen, sum_ch);

    assign acc_read = sum_live && !sum_first;
    assign acc_write = stage2_valid;
    assign acc_addr = stage2_valid ? stage2_ch : sum_ch;
    assign dump_fire = stage3_full && pick(slot_live, stage3_ch);
    assign dump_valid = dump_fire;
    assign dump_ch = stage3_ch;
    assign dump_epoch = back_epoch;
    assign hist_write = dump_fire;
    assign hist_addr = {stage3_ch, back_epoch[2:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
            stage1_epoch <= 1'b0;
            stage1_full <= 1'b0;
            stage1_ch <= '0;
            stage2_valid <= 1'b0;
            acc_first <= 1'b0;
            acc_restart <= 1'b0;
            dump_load <= 1'b0;
            stage2_full <= 1'b0;
            stage2_ch <= '0;
            stage3_full <= 1'b0;
            stage3_ch <= '0;
        end else begin
            stage1_valid <= sum_live;
            stage1_first <= sum_first;
            stage1_epoch <= sum_epoch;
            stage1_full <= sum_full;
            stage1_ch <= sum_ch;
            stage2_valid <= stage1_valid;
            acc_first <= stage1_first;
            acc_restart <= stage1_epoch;
            dump_load <= stage1_valid && stage1_epoch;
            stage2_full <= stage1_full;
            stage2_ch <= stage1_ch;
            stage3_full <= stage2_full;
            stage3_ch <= stage2_ch;
        end
    end

    // write-back of corr's state, granted unless a slot read takes the port. The pending bit drops with a
    // disable of its channel, so that it can select the write data straight from a register.
    logic req_write_back;
    logic gnt_write_back;
    logic back_disabled;
    logic sum_disabled;

    assign req_write_back = write_back_pending;
    assign back_disabled = disable_all || pick(disable_now, back_ch);
    assign sum_disabled = disable_all || pick(disable_now, sum_ch);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_back_pending <= 1'b0;
        end else if (sum_valid) begin
            write_back_pending <= sum_live && !sum_disabled;
        end else if (gnt_write_back || back_disabled) begin
            write_back_pending <= 1'b0;
        end
    end

    logic write_back_enable;
    logic write_back_clock;

    assign write_back_enable = in_reset || sum_valid;

    icg u_gate_write_back (
        .clk        (clk),
        .enable     (write_back_enable),
        .test_enable(scan_en),
        .gclk       (write_back_clock)
    );

    always_ff @(posedge write_back_clock or negedge rst_n) begin
        if (!rst_n) begin
            back_carr_phase <= '0;
            back_code_chip <= '0;
            back_code_frac <= '0;
            back_g1 <= '0;
            back_g2 <= '0;
            back_epoch <= '0;
            back_ch <= '0;
        end else if (sum_valid) begin
            back_carr_phase <= nxt_carr_phase;
            back_code_chip <= nxt_code_chip;
            back_code_frac <= nxt_code_frac;
            back_g1 <= nxt_g1;
            back_g2 <= nxt_g2;
            back_epoch <= nxt_epoch;
            back_ch <= sum_ch;
        end
    end

    // state port: slot read, write-back, loop engine, host assignment, test engine
    logic         req_loop;
    logic         req_host;
    logic         req_test;
    logic         gnt_loop;
    logic         gnt_test;
    logic         port_open;
    logic [191:0] write_back_word;
    logic [191:0] assign_lower;
    logic [191:0] assign_upper;

    assign port_open = bist_state != BIST_RUN;
    assign req_loop = loop_st_req && port_open;
    assign req_host = assign_state != ASSIGN_IDLE;
    assign req_test = test_st_req && port_open;

    assign gnt_write_back = req_write_back && !gnt_slot;
    assign gnt_loop = req_loop && !gnt_slot && !req_write_back;
    assign gnt_host = req_host && !gnt_slot && !req_write_back && !req_loop;
    assign gnt_test = req_test && !gnt_slot && !req_write_back && !req_loop && !req_host;
    assign loop_st_gnt = gnt_loop;
    assign test_st_gnt = gnt_test;

    assign write_back_word = {17'b0, back_epoch, 39'b0,
                              6'b0, back_g2, back_g1, back_code_chip, back_code_frac,
                              32'b0, back_carr_phase};

    // assignment fields, most significant byte first
    logic [BLOCK_COUNT_W-1:0] assign_start;
    logic [9:0]               assign_prn;
    logic [9:0]               assign_g1;
    logic [9:0]               assign_g2;
    logic [9:0]               assign_chip;
    logic [27:0]              assign_frac;
    logic [28:0]              assign_code_rate;
    logic [31:0]              assign_carr_phase;
    logic [31:0]              assign_carr_rate;

    assign assign_start = BLOCK_COUNT_W'(field(cmd_payload, 1, 3));
    assign assign_prn = 10'(field(cmd_payload, 4, 2));
    assign assign_g1 = 10'(field(cmd_payload, 6, 2));
    assign assign_g2 = 10'(field(cmd_payload, 8, 2));
    assign assign_chip = 10'(field(cmd_payload, 10, 2));
    assign assign_frac = 28'(field(cmd_payload, 12, 4));
    assign assign_code_rate = 29'(field(cmd_payload, 16, 4));
    assign assign_carr_phase = field(cmd_payload, 20, 4);
    assign assign_carr_rate = field(cmd_payload, 24, 4);

    // A start block that the frames have already reached arms the channel for the next frame boundary
    // instead of the block counter's next pass.
    logic [BLOCK_COUNT_W-1:0] start_distance;

    assign start_distance = assign_start - (frames_started ? block_count + BLOCK_COUNT_W'(1) : '0);

    assign assign_lower = {17'b0, 8'b0, assign_prn, assign_code_rate,
                           6'b0, assign_g2, assign_g1, assign_chip, assign_frac,
                           assign_carr_rate, assign_carr_phase};
    assign assign_upper = {128'b0, 3'b0, assign_code_rate, assign_carr_rate};

    always_comb begin
        port_men = gnt_slot || gnt_write_back || gnt_loop || gnt_host || gnt_test;
        port_wen = gnt_write_back || (gnt_loop && loop_st_write) || gnt_host;
        if (gnt_slot) begin
            port_upper = 1'b0;
            port_ch = seq_ch;
        end else if (gnt_write_back) begin
            port_upper = 1'b0;
            port_ch = back_ch;
        end else if (gnt_loop) begin
            port_upper = loop_st_upper;
            port_ch = loop_st_ch;
        end else if (gnt_host) begin
            port_upper = assign_state == ASSIGN_UPPER;
            port_ch = cmd_ch;
        end else begin
            port_upper = 1'b1;
            port_ch = test_st_ch;
        end
        if (req_write_back) begin
            port_wdata = write_back_word;
            port_wmask = WRITE_BACK_MASK;
        end else if (req_loop) begin
            port_wdata = loop_st_wdata;
            port_wmask = loop_st_wmask;
        end else begin
            port_wdata = assign_state == ASSIGN_UPPER ? assign_upper : assign_lower;
            port_wmask = '1;
        end
    end

    // read data returns STATE_READ_LATENCY cycles after the grant
    delay_line #(
        .WIDTH (2),
        .STAGES(STATE_READ_LATENCY)
    ) u_read_valid (
        .clk  (clk),
        .rst_n(rst_n),
        .d    ({gnt_loop && !loop_st_write, gnt_test}),
        .q    ({loop_st_rvalid, test_st_rvalid})
    );

    // channel lifecycle
    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            start_match[c] = start_pending[c] && ((frame_state == FRAME_START && start_block[c] == block_count)
                                                 || (frame_state != FRAME_SLOTS && start_late[c]));
        end
    end

    assign cancel = (simple_done && is_disable) ? one_hot(cmd_ch) & start_pending : '0;
    assign disable_request = (simple_done && is_disable) ? one_hot(cmd_ch) & enable & ~disable_now : '0;
    assign start_fire = start_match & ~cancel;
    assign disable_now = frame_state != FRAME_SLOTS ? disable_pending : '0;
    assign arm = assign_done ? one_hot(cmd_ch) : '0;

    always_comb begin
        clear_take = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (clear_pending[c]) begin
                clear_take = '0;
                clear_take[c] = 1'b1;
            end
        end
    end

    always_comb begin
        chan_clear_valid = clear_pending != '0;
        chan_clear_ch = '0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (clear_pending[c]) begin
                chan_clear_ch = CH_W'(c);
            end
        end
    end

    // The pending flags stay on the free clock because they hold the lifecycle gate open.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= '0;
            disable_pending <= '0;
            clear_pending <= '0;
        end else if (disable_all) begin
            start_pending <= '0;
            disable_pending <= '0;
            clear_pending <= '0;
        end else begin
            start_pending <= (start_pending & ~start_match & ~cancel) | arm;
            disable_pending <= (disable_pending & ~disable_now) | disable_request;
            clear_pending <= (clear_pending & ~clear_take) | start_fire | cancel | disable_now;
        end
    end

    // enables and live slots
    logic slot_read_cycle;
    logic lifecycle_enable;
    logic lifecycle_clock;

    assign slot_read_cycle = frame_state == FRAME_SLOTS && seq_phase == 3'd0;
    assign lifecycle_enable = in_reset || cmd_valid || bist_state == BIST_BOUNDARY || start_pending != '0
                              || disable_pending != '0 || slot_read_cycle;

    icg u_gate_lifecycle (
        .clk        (clk),
        .enable     (lifecycle_enable),
        .test_enable(scan_en),
        .gclk       (lifecycle_clock)
    );

    always_ff @(posedge lifecycle_clock or negedge rst_n) begin
        if (!rst_n) begin
            enable <= '0;
            slot_live <= '0;
        end else if (disable_all) begin
            enable <= '0;
            slot_live <= '0;
        end else begin
            enable <= (enable | start_fire) & ~disable_now;
            slot_live <= (slot_live | (gnt_slot ? one_hot(seq_ch) : '0)) & ~disable_now;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_pending <= '0;
        end else begin
            loop_pending <= (loop_pending | (dump_fire ? one_hot(stage3_ch) : '0))
                            & ~(loop_done_valid ? one_hot(loop_done_ch) : '0);
        end
    end

    // first-block and epoch flags
    logic sum_flags_enable;
    logic sum_flags_clock;

    assign sum_flags_enable = in_reset || sum_valid || start_pending != '0;

    icg u_gate_sum_flags (
        .clk        (clk),
        .enable     (sum_flags_enable),
        .test_enable(scan_en),
        .gclk       (sum_flags_clock)
    );

    always_ff @(posedge sum_flags_clock or negedge rst_n) begin
        if (!rst_n) begin
            acc_fresh <= '0;
            epoch_seen <= '0;
        end else begin
            acc_fresh <= (acc_fresh & ~(sum_live ? one_hot(sum_ch) : '0)) | start_fire;
            epoch_seen <= (epoch_seen & ~start_fire) | ((sum_live && sum_epoch) ? one_hot(sum_ch) : '0);
        end
    end

    // loop timestamps, fresh-epoch counts and start blocks
    logic [7:0] cycle_count;
    logic       fresh_count_enable;
    logic       fresh_count_clock;
    logic       start_block_enable;
    logic       start_block_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 8'd1;
        end
    end

    assign dump_stamp = cycle_count;

    assign fresh_count_enable = in_reset || stage3_full || assign_state == ASSIGN_UPPER || cmd_valid
                                || bist_state == BIST_RUN;

    icg u_gate_fresh_count (
        .clk        (clk),
        .enable     (fresh_count_enable),
        .test_enable(scan_en),
        .gclk       (fresh_count_clock)
    );

    always_ff @(posedge fresh_count_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                fresh_count[c] <= '0;
            end
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_clear_all || arm[c]) begin
                    fresh_count[c] <= '0;
                end else if (dump_fire && stage3_ch == CH_W'(c) && fresh_count[c] != 4'd8) begin
                    fresh_count[c] <= fresh_count[c] + 4'd1;
                end
            end
        end
    end

    // an assignment is written in its upper-word cycle
    assign start_block_enable = in_reset || assign_state == ASSIGN_UPPER;

    icg u_gate_start_block (
        .clk        (clk),
        .enable     (start_block_enable),
        .test_enable(scan_en),
        .gclk       (start_block_clock)
    );

    always_ff @(posedge start_block_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < CHANNELS; c++) begin
                start_block[c] <= '0;
                start_late[c] <= 1'b0;
            end
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (arm[c]) begin
                    start_block[c] <= assign_start;
                    start_late[c] <= start_distance[BLOCK_COUNT_W-1];
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            chan_fresh8[c] = fresh_count[c] == 4'd8;
        end
    end

    assign chan_enable = enable;

    // throughput figures
    logic [15:0] wait_run;
    logic [7:0]  update_elapsed;

    // The stamp leaves with the dump, one cycle after the accumulator write, and the loop engine hands it
    // back with the job's done. A channel has one job in flight at most, because its slot waits on
    // loop_pending.
    assign update_elapsed = cycle_count - loop_done_stamp + 8'd1;

    // The wait run clears on every cycle without a wait, so it stays on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_run <= '0;
        end else if (slot_wait) begin
            wait_run <= add_saturated(wait_run, 16'd1);
        end else begin
            wait_run <= '0;
        end
    end

    // statistics counters
    logic statistics_enable;
    logic statistics_clock;

    assign statistics_enable = in_reset || seq_last || loop_done_valid || (slot_read_cycle && loop_pending != '0)
                               || slip != 2'b00 || block_lost;

    icg u_gate_statistics (
        .clk        (clk),
        .enable     (statistics_enable),
        .test_enable(scan_en),
        .gclk       (statistics_clock)
    );

    always_ff @(posedge statistics_clock or negedge rst_n) begin
        if (!rst_n) begin
            sweep_cycles <= '0;
            loop_wait_cycles <= '0;
            loop_update_cycles <= '0;
            dropped_samples <= '0;
            lost_blocks <= '0;
        end else begin
            if (seq_last && sweep_count + 16'd1 > sweep_cycles) begin
                sweep_cycles <= sweep_count + 16'd1;
            end
            if (slot_wait) begin
                if (add_saturated(wait_run, 16'd1) > loop_wait_cycles) begin
                    loop_wait_cycles <= add_saturated(wait_run, 16'd1);
                end
            end
            if (loop_done_valid && loop_done_judge && 16'(update_elapsed) > loop_update_cycles) begin
                loop_update_cycles <= 16'(update_elapsed);
            end
            dropped_samples <= add_saturated(dropped_samples,
                                             16'(slip[0]) + 16'(slip[1]) + (block_lost ? 16'(BLOCK_SAMPLES) : 16'd0));
            if (block_lost) begin
                lost_blocks <= add_saturated(lost_blocks, 16'd1);
            end
        end
    end

    // no slot read of a channel whose loop update is in flight
    always_ff @(posedge clk) begin
        if (gnt_slot) begin
            assert (!pick(loop_pending, seq_ch));
        end
    end

endmodule
