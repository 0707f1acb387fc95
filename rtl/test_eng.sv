module test_eng
    import dpsd_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                judge_valid,
    input  logic [CH_W-1:0]     judge_ch,
    input  logic [CHANNELS-1:0] chan_enable,
    input  logic [CHANNELS-1:0] chan_fresh8,
    input  logic                chan_clear_valid,
    input  logic [CH_W-1:0]     chan_clear_ch,
    input  logic                chan_clear_all,
    output logic                st_req,
    output logic [CH_W-1:0]     st_ch,
    input  logic                st_gnt,
    input  logic [191:0]        st_rdata,
    input  logic                st_rvalid,
    output logic                hist_ren,
    output logic [7:0]          hist_addr,
    input  logic [31:0]         hist_rdata_r,
    input  logic [31:0]         hist_rdata_l,
    input  logic                hist_rvalid,
    input  logic                cfg_elev_we,
    input  logic [CH_W-1:0]     cfg_elev_ch,
    input  logic [6:0]          cfg_elev,
    input  logic                cfg_thr_we,
    input  logic [2:0]          cfg_thr_bin,
    input  logic [7:0]          cfg_thr,
    input  logic                cfg_common_we,
    input  logic [7:0]          cfg_wr,
    input  logic [7:0]          cfg_wp,
    input  logic [7:0]          cfg_mc,
    input  logic [3:0]          cfg_m,
    input  logic                freeze,
    output logic                idle,
    output logic                rep_valid,
    input  logic                rep_ready,
    output logic [CH_W-1:0]     rep_ch,
    output logic [7:0]          rep_lr,
    output logic [7:0]          rep_ph,
    output logic [3:0]          rep_flags,
    output logic                alarm,
    output logic                alarm_report_valid,
    input  logic                alarm_report_ready
);

    localparam int LEAD = HIST_READ_LATENCY + 1;
    localparam int TICK_W = 7;
    localparam int SUM_END = LEAD + 65;
    localparam int POWER_W = 42;
    localparam int SIGNAL_W = 38;
    localparam int CROSS_W = 36;
    localparam logic [CH_W-1:0] LAST_CH = CH_W'(CHANNELS - 1);

    typedef enum logic [3:0] {
        IDLE,
        READ,
        SUM,
        TRACK,
        ABS_I,
        ABS_Q,
        NORM,
        SCALE,
        ROTATE,
        COMMON,
        COMMIT
    } state_t;

    state_t state;

    // configuration, with the reset values of the COMMON and THRESHOLD packets
    logic [2:0]        elevation_bin [CHANNELS];
    logic signed [7:0] threshold [8];
    logic [7:0]        ratio_window;
    logic [7:0]        phase_window;
    logic [7:0]        minimum_count;
    logic [3:0]        snr_multiple;

    // Each elevation is kept as its bin, because nothing else reads it. Bin 7 takes 84 degrees and above.
    function automatic logic [2:0] bin_of(input logic [6:0] degrees);
        logic [2:0] bin;
        bin = 3'd0;
        for (int index = 1; index < 8; index++) begin
            if (degrees >= 7'(12 * index)) begin
                bin = 3'(index);
            end
        end
        return bin;
    endfunction

    // Each bank has a gate of its own on its write strobe, because the packets arrive while the
    // engine is idle.
    logic elevation_enable;
    logic elevation_clock;
    logic threshold_enable;
    logic threshold_clock;
    logic common_test_enable;
    logic common_test_clock;

    assign elevation_enable = cfg_elev_we;
    assign threshold_enable = cfg_thr_we;
    assign common_test_enable = cfg_common_we;

    icg u_gate_elevation (
        .clk        (clk),
        .enable     (elevation_enable),
        .test_enable(scan_en),
        .gclk       (elevation_clock)
    );

    icg u_gate_threshold (
        .clk        (clk),
        .enable     (threshold_enable),
        .test_enable(scan_en),
        .gclk       (threshold_clock)
    );

    icg u_gate_common_test (
        .clk        (clk),
        .enable     (common_test_enable),
        .test_enable(scan_en),
        .gclk       (common_test_clock)
    );

    always_ff @(posedge elevation_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                elevation_bin[ch] <= '0;
            end
        end else begin
            if (cfg_elev_we) begin
                elevation_bin[cfg_elev_ch] <= bin_of(cfg_elev);
            end
        end
    end

    always_ff @(posedge threshold_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int bin = 0; bin < 8; bin++) begin
                threshold[bin] <= '0;
            end
        end else begin
            if (cfg_thr_we) begin
                threshold[cfg_thr_bin] <= cfg_thr;
            end
        end
    end

    always_ff @(posedge common_test_clock or negedge rst_n) begin
        if (!rst_n) begin
            ratio_window <= 8'd8;
            phase_window <= 8'd8;
            minimum_count <= 8'd4;
        end else begin
            ratio_window <= cfg_wr;
            phase_window <= cfg_wp;
            minimum_count <= cfg_mc;
        end
    end

    // The SNR multiple stays on the free clock, because the gate of power_r opens on its bits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snr_multiple <= 4'd2;
        end else if (cfg_common_we) begin
            snr_multiple <= cfg_m;
        end
    end

    // requests and decisions
    logic [CHANNELS-1:0] pending;
    logic [CHANNELS-1:0] judged;
    logic [CHANNELS-1:0] spoofed;
    logic [CHANNELS-1:0] common;
    logic [CH_W-1:0]     next_ch;
    logic [CH_W-1:0]     ch;
    logic                take;
    logic                start;
    logic                aborted;
    logic                clear_hit;
    logic                commit;
    logic                tracking;
    logic                spoof_flag;
    logic [4:0]          match_count;
    logic signed [7:0]   ratio;
    logic [7:0]          phase;

    // lowest pending channel first
    always_comb begin
        next_ch = '0;
        for (int index = CHANNELS - 1; index >= 0; index--) begin
            if (pending[index]) begin
                next_ch = CH_W'(index);
            end
        end
    end

    assign take = state == IDLE && !freeze && |pending;
    assign start = take && chan_enable[next_ch] && chan_fresh8[next_ch] && !chan_clear_all
                   && !(chan_clear_valid && chan_clear_ch == next_ch);
    assign clear_hit = chan_clear_all || (chan_clear_valid && chan_clear_ch == ch);
    assign commit = state == COMMIT && !aborted && !clear_hit && !freeze && !rep_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            if (judge_valid) begin
                pending[judge_ch] <= 1'b1;
            end
            if (take) begin
                pending[next_ch] <= 1'b0;
            end
            if (chan_clear_valid) begin
                pending[chan_clear_ch] <= 1'b0;
            end
            if (chan_clear_all) begin
                pending <= '0;
            end
        end
    end

    logic decision_enable;
    logic decision_clock;

    assign decision_enable = commit || chan_clear_valid || chan_clear_all;

    icg u_gate_decision (
        .clk        (clk),
        .enable     (decision_enable),
        .test_enable(scan_en),
        .gclk       (decision_clock)
    );

    always_ff @(posedge decision_clock or negedge rst_n) begin
        if (!rst_n) begin
            judged <= '0;
            spoofed <= '0;
            common <= '0;
        end else begin
            if (commit) begin
                judged[ch] <= tracking;
                spoofed[ch] <= tracking && spoof_flag;
                common[ch] <= tracking && 8'(match_count) >= minimum_count;
            end
            if (chan_clear_valid) begin
                judged[chan_clear_ch] <= 1'b0;
                spoofed[chan_clear_ch] <= 1'b0;
                common[chan_clear_ch] <= 1'b0;
            end
            if (chan_clear_all) begin
                judged <= '0;
                spoofed <= '0;
                common <= '0;
            end
        end
    end

    // noise count and noise powers of the upper word
    logic [7:0]  read_count;
    logic [31:0] read_nr;
    logic [31:0] read_nl;
    logic        unused_read_bits;

    assign read_count = st_rdata[127:120];
    assign read_nr = st_rdata[159:128];
    assign read_nl = st_rdata[191:160];
    assign unused_read_bits = ^st_rdata[119:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_req <= 1'b0;
            st_ch <= '0;
        end else if (start) begin
            st_req <= 1'b1;
            st_ch <= next_ch;
        end else if (st_gnt) begin
            st_req <= 1'b0;
        end
    end

    // sums over the eight history words, one product a cycle
    logic [TICK_W-1:0]      tick;
    logic [5:0]             product_tick;
    logic [2:0]             product_index;
    logic                   product_live;
    logic [2:0]             sum_index [2];
    logic                   sum_live [2];
    logic                   sum_first [2];
    logic signed [15:0]     word_ri;
    logic signed [15:0]     word_rq;
    logic signed [15:0]     word_li;
    logic signed [15:0]     word_lq;
    logic signed [15:0]     mul_a;
    logic signed [15:0]     mul_b;
    logic signed [31:0]     product;
    logic signed [POWER_W-1:0] power_r;
    logic signed [SIGNAL_W-1:0] power_l;
    logic signed [CROSS_W-1:0] cross_i;
    logic signed [CROSS_W-1:0] cross_q;
    logic [31:0]            noise_r;

    // The window gate keeps release 2.0's enable, although its registers now load only in a window and
    // in the idle cycle after an abort, so that they keep the release's next values in every state and
    // the proof pairs them one to one.
    logic cordic_busy;
    logic window_enable;
    logic window_clock;

    assign window_enable = state != IDLE || aborted || sum_live[1] || cordic_busy || hist_rvalid;

    icg u_gate_window (
        .clk        (clk),
        .enable     (window_enable),
        .test_enable(scan_en),
        .gclk       (window_clock)
    );

    assign product_tick = 6'(tick - TICK_W'(LEAD));
    assign product_index = product_tick[2:0];
    assign product_live = state == SUM && tick >= TICK_W'(LEAD) && tick < TICK_W'(LEAD + 64);

    always_comb begin
        case (product_index)
            3'd0: begin
                mul_a = word_ri;
                mul_b = word_ri;
            end
            3'd1: begin
                mul_a = word_rq;
                mul_b = word_rq;
            end
            3'd2: begin
                mul_a = word_li;
                mul_b = word_li;
            end
            3'd3: begin
                mul_a = word_lq;
                mul_b = word_lq;
            end
            3'd4: begin
                mul_a = word_li;
                mul_b = word_ri;
            end
            3'd5: begin
                mul_a = word_lq;
                mul_b = word_rq;
            end
            3'd6: begin
                mul_a = word_lq;
                mul_b = word_ri;
            end
            default: begin
                mul_a = word_li;
                mul_b = word_rq;
            end
        endcase
    end

    // two-stage multiplier, products of the low and the high byte and then their sum
    logic signed [24:0] product_low;
    logic signed [23:0] product_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= '0;
            product_high <= '0;
            product <= '0;
        end else begin
            product_low <= mul_a * $signed({1'b0, mul_b[7:0]});
            product_high <= mul_a * $signed(mul_b[15:8]);
            product <= ({{8{product_high[23]}}, product_high} <<< 8) + {{7{product_low[24]}}, product_low};
        end
    end

    logic word_enable;
    logic word_clock;

    assign word_enable = hist_rvalid;

    icg u_gate_word (
        .clk        (clk),
        .enable     (word_enable),
        .test_enable(scan_en),
        .gclk       (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
        if (!rst_n) begin
            word_ri <= '0;
            word_rq <= '0;
            word_li <= '0;
            word_lq <= '0;
        end else begin
            word_ri <= hist_rdata_r[15:0];
            word_rq <= hist_rdata_r[31:16];
            word_li <= hist_rdata_l[15:0];
            word_lq <= hist_rdata_l[31:16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 2; stage++) begin
                sum_index[stage] <= '0;
                sum_live[stage] <= 1'b0;
                sum_first[stage] <= 1'b0;
            end
        end else begin
            sum_index[0] <= product_index;
            sum_live[0] <= product_live;
            sum_first[0] <= product_tick[5:3] == 3'd0;
            sum_index[1] <= sum_index[0];
            sum_live[1] <= sum_live[0];
            sum_first[1] <= sum_first[0];
        end
    end

    // one adder serves the sums, the tracking check and the magnitudes
    logic [1:0]              tick_track;
    logic signed [POWER_W-1:0] adder_a;
    logic signed [POWER_W-1:0] adder_b;
    logic                    adder_carry;
    logic signed [POWER_W-1:0] adder_sum;
    logic signed [POWER_W-1:0] noise_scaled;
    logic                    sum_subtract;
    logic [3:0]              landing;

    assign sum_subtract = sum_index[1] == 3'd7;

    // the sum that lands: power_r, power_l, cross_i or cross_q
    always_comb begin
        for (int target = 0; target < 4; target++) begin
            landing[target] = sum_live[1] && sum_index[1][2:1] == 2'(target);
        end
    end

    assign noise_scaled = POWER_W'({noise_r, 4'b0}) <<< tick_track;
    assign adder_sum = adder_a + adder_b + POWER_W'(adder_carry);

    always_comb begin
        adder_a = '0;
        adder_b = '0;
        adder_carry = 1'b0;
        case (state)
            TRACK: begin
                adder_a = power_r;
                adder_b = ~noise_scaled;
                adder_carry = 1'b1;
            end
            ABS_I: begin
                adder_b = cross_i[CROSS_W-1] ? ~POWER_W'(cross_i) : POWER_W'(cross_i);
                adder_carry = cross_i[CROSS_W-1];
            end
            ABS_Q: begin
                adder_b = cross_q[CROSS_W-1] ? ~POWER_W'(cross_q) : POWER_W'(cross_q);
                adder_carry = cross_q[CROSS_W-1];
            end
            default: begin
                case (sum_index[1][2:1])
                    2'd0: adder_a = power_r;
                    2'd1: adder_a = POWER_W'(power_l);
                    2'd2: adder_a = POWER_W'(cross_i);
                    default: adder_a = POWER_W'(cross_q);
                endcase
                adder_b = sum_subtract ? ~POWER_W'(product) : POWER_W'(product);
                adder_carry = sum_subtract || (sum_first[1] && !sum_index[1][0] && !sum_index[1][2]);
            end
        endcase
    end

    // ratio, scale and phase
    logic [34:0]             log_in;
    logic [5:0]              log_msb;
    logic [3:0]              log_frac;
    logic [9:0]              log_sr;
    logic [9:0]              log_sl;
    logic signed [10:0]      log_difference;
    logic [4:0]              scale;
    logic                    cordic_start;
    logic [7:0]              cordic_phase;

    always_comb begin
        log_in = power_r[34:0];
        if (state == TRACK && tick_track == 2'd1) begin
            log_in = power_l[SIGNAL_W-1] || power_l == '0 ? 35'd1 : power_l[34:0];
        end else if (state == NORM) begin
            log_in = power_r[34:0] | power_l[34:0];
        end
    end

    // L2 from the leading one and the four bits below it, zeros below bit 0
    always_comb begin
        log_msb = '0;
        for (int bit_index = 0; bit_index < 35; bit_index++) begin
            if (log_in[bit_index]) begin
                log_msb = 6'(bit_index);
            end
        end
        log_frac = 4'({log_in, 4'b0} >> log_msb);
    end

    assign log_difference = $signed({1'b0, log_sl}) - $signed({1'b0, log_sr});

    // twelve CORDIC steps on the scaled sums, with atan(2^-i) in units of 2^-16 cycle
    function automatic logic [13:0] angle(input logic [3:0] step);
        case (step)
            4'd0: return 14'd8192;
            4'd1: return 14'd4836;
            4'd2: return 14'd2555;
            4'd3: return 14'd1297;
            4'd4: return 14'd651;
            4'd5: return 14'd326;
            4'd6: return 14'd163;
            4'd7: return 14'd81;
            4'd8: return 14'd41;
            4'd9: return 14'd20;
            4'd10: return 14'd10;
            default: return 14'd5;
        endcase
    endfunction

    logic signed [17:0] cordic_x;
    logic signed [17:0] cordic_y;
    logic signed [16:0] cordic_z;
    logic [3:0]         cordic_step;
    logic signed [17:0] cordic_x_shifted;
    logic signed [17:0] cordic_y_shifted;
    logic signed [15:0] start_x;
    logic signed [15:0] start_y;

    assign cordic_start = state == SCALE && scale == '0;
    assign start_x = cross_i[15:0];
    assign start_y = cross_q[15:0];
    assign cordic_x_shifted = cordic_x >>> cordic_step;
    assign cordic_y_shifted = cordic_y >>> cordic_step;
    assign cordic_phase = 8'((cordic_z + 17'sd128) >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cordic_busy <= 1'b0;
        end else if (cordic_start) begin
            cordic_busy <= 1'b1;
        end else if (cordic_busy) begin
            cordic_busy <= cordic_step != 4'd11;
        end
    end

    logic cordic_enable;
    logic cordic_clock;

    assign cordic_enable = cordic_start || cordic_busy;

    icg u_gate_cordic (
        .clk        (clk),
        .enable     (cordic_enable),
        .test_enable(scan_en),
        .gclk       (cordic_clock)
    );

    always_ff @(posedge cordic_clock or negedge rst_n) begin
        if (!rst_n) begin
            cordic_x <= '0;
            cordic_y <= '0;
            cordic_z <= '0;
            cordic_step <= '0;
        end else if (cordic_start) begin
            // the left half plane turns by half a cycle first
            cordic_x <= start_x[15] ? -18'(start_x) : 18'(start_x);
            cordic_y <= start_x[15] ? -18'(start_y) : 18'(start_y);
            cordic_z <= start_x[15] ? 17'sd32768 : 17'sd0;
            cordic_step <= '0;
        end else begin
            if (cordic_y > 18'sd0) begin
                cordic_x <= cordic_x + cordic_y_shifted;
                cordic_y <= cordic_y - cordic_x_shifted;
                cordic_z <= cordic_z + 17'(angle(cordic_step));
            end else begin
                cordic_x <= cordic_x - cordic_y_shifted;
                cordic_y <= cordic_y + cordic_x_shifted;
                cordic_z <= cordic_z - 17'(angle(cordic_step));
            end
            cordic_step <= cordic_step + 4'd1;
        end
    end

    // The stored ratios and phases rotate every cycle, one channel a cycle past the head, which spares
    // the store a hold path. The common-mode count takes one full turn from any start.
    logic signed [7:0] ring_ratio [CHANNELS];
    logic [7:0]        ring_phase [CHANNELS];
    logic [CH_W-1:0]   ring_ch;
    logic [CH_W-1:0]   scan_step;
    logic signed [7:0] other_ratio;
    logic [7:0]        other_phase;
    logic              other_judged;
    logic signed [8:0] ratio_gap;
    logic [7:0]        ratio_distance;
    logic signed [7:0] phase_gap;
    logic [7:0]        phase_distance;
    logic              match;
    logic [2**CH_W-1:0] judged_padded;
    logic [2:0]        channel_bin;

    // padded to every channel number, so that no index passes the end
    assign judged_padded = (2**CH_W)'(judged);

    always_comb begin
        channel_bin = '0;
        for (int index = 0; index < CHANNELS; index++) begin
            if (ch == CH_W'(index)) begin
                channel_bin = elevation_bin[index];
            end
        end
    end

    assign other_ratio = ring_ch == ch ? ratio : ring_ratio[0];
    assign other_phase = ring_ch == ch ? phase : ring_phase[0];
    assign other_judged = ring_ch == ch || judged_padded[ring_ch];
    assign ratio_gap = 9'(other_ratio) - 9'(ratio);
    assign ratio_distance = ratio_gap[8] ? 8'(-ratio_gap) : 8'(ratio_gap);
    assign phase_gap = $signed(other_phase - phase);
    assign phase_distance = phase_gap[7] ? 8'(-phase_gap) : 8'(phase_gap);
    assign match = other_judged && ratio_distance <= ratio_window && phase_distance <= phase_window;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < CHANNELS; index++) begin
                ring_ratio[index] <= '0;
                ring_phase[index] <= '0;
            end
            ring_ch <= '0;
        end else begin
            for (int index = 0; index < CHANNELS - 1; index++) begin
                ring_ratio[index] <= ring_ratio[index + 1];
                ring_phase[index] <= ring_phase[index + 1];
            end
            ring_ratio[CHANNELS-1] <= state == COMMON ? other_ratio : ring_ratio[0];
            ring_phase[CHANNELS-1] <= state == COMMON ? other_phase : ring_phase[0];
            ring_ch <= ring_ch == LAST_CH ? '0 : ring_ch + 1'b1;
        end
    end

    // A clear of the channel or a freeze drops the judgement without a report. A state read in
    // flight is still taken, so the port sees every granted read through to its data.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            ch <= '0;
            aborted <= 1'b0;
        end else begin
            if (state != IDLE && (clear_hit || freeze)) begin
                aborted <= 1'b1;
            end
            case (state)
                IDLE: begin
                    aborted <= 1'b0;
                    if (start) begin
                        ch <= next_ch;
                        state <= READ;
                    end
                end
                READ: begin
                    if (st_rvalid) begin
                        if (aborted || read_count < 8'(NOISE_SETTLE)) begin
                            state <= IDLE;
                        end else begin
                            state <= SUM;
                        end
                    end
                end
                SUM: begin
                    if (aborted) begin
                        state <= IDLE;
                    end else if (tick == TICK_W'(SUM_END)) begin
                        state <= TRACK;
                    end
                end
                TRACK: begin
                    if (aborted) begin
                        state <= IDLE;
                    end else if (tick_track == 2'd3) begin
                        state <= ABS_I;
                    end
                end
                ABS_I: begin
                    if (aborted) begin
                        state <= IDLE;
                    end else if (power_r[POWER_W-1] || power_r == '0) begin
                        state <= COMMIT;
                    end else begin
                        state <= ABS_Q;
                    end
                end
                ABS_Q: begin
                    state <= aborted ? IDLE : NORM;
                end
                NORM: begin
                    state <= aborted ? IDLE : SCALE;
                end
                SCALE: begin
                    if (scale == '0) begin
                        state <= ROTATE;
                    end
                    if (aborted) begin
                        state <= IDLE;
                    end
                end
                ROTATE: begin
                    if (aborted) begin
                        state <= IDLE;
                    end else if (!cordic_busy) begin
                        state <= COMMON;
                    end
                end
                COMMON: begin
                    if (scan_step == LAST_CH) begin
                        state <= COMMIT;
                    end
                end
                default: begin
                    if (aborted || clear_hit || commit) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Each bank of the window has a gate of its own, opened on the cycles where it loads, and needs no
    // hold path. The window gate keeps the read request, the spoof flag and the common-mode count.
    logic sums_start;
    logic word_step;
    logic address_enable;
    logic address_clock;
    logic noise_enable;
    logic noise_clock;
    logic power_r_enable;
    logic power_r_clock;
    logic power_l_enable;
    logic power_l_clock;
    logic scale_step;
    logic cross_i_enable;
    logic cross_i_clock;
    logic cross_q_enable;
    logic cross_q_clock;
    logic log_r_enable;
    logic log_r_clock;
    logic log_l_enable;
    logic log_l_clock;
    logic ratio_enable;
    logic ratio_clock;
    logic phase_enable;
    logic phase_clock;

    assign sums_start = state == READ && st_rvalid && !aborted && read_count >= 8'(NOISE_SETTLE);
    assign scale_step = state == SCALE && scale != '0;
    assign word_step = state == SUM && tick[2:0] == 3'd7 && tick < TICK_W'(56);
    assign address_enable = sums_start || word_step;
    assign noise_enable = sums_start;
    assign power_r_enable = sums_start || landing[0] || (state == TRACK && snr_multiple[tick_track])
                            || state == ABS_Q;
    assign power_l_enable = sums_start || landing[1] || state == ABS_I;
    assign cross_i_enable = sums_start || landing[2] || scale_step;
    assign cross_q_enable = sums_start || landing[3] || scale_step;
    assign log_r_enable = state == TRACK && tick_track == 2'd0;
    assign log_l_enable = state == TRACK && tick_track == 2'd1;
    assign ratio_enable = state == ABS_I;
    assign phase_enable = state == ROTATE;

    icg u_gate_address (
        .clk        (clk),
        .enable     (address_enable),
        .test_enable(scan_en),
        .gclk       (address_clock)
    );

    icg u_gate_noise (
        .clk        (clk),
        .enable     (noise_enable),
        .test_enable(scan_en),
        .gclk       (noise_clock)
    );

    icg u_gate_power_r (
        .clk        (clk),
        .enable     (power_r_enable),
        .test_enable(scan_en),
        .gclk       (power_r_clock)
    );

    icg u_gate_power_l (
        .clk        (clk),
        .enable     (power_l_enable),
        .test_enable(scan_en),
        .gclk       (power_l_clock)
    );

    icg u_gate_cross_i (
        .clk        (clk),
        .enable     (cross_i_enable),
        .test_enable(scan_en),
        .gclk       (cross_i_clock)
    );

    icg u_gate_cross_q (
        .clk        (clk),
        .enable     (cross_q_enable),
        .test_enable(scan_en),
        .gclk       (cross_q_clock)
    );

    icg u_gate_log_r (
        .clk        (clk),
        .enable     (log_r_enable),
        .test_enable(scan_en),
        .gclk       (log_r_clock)
    );

    icg u_gate_log_l (
        .clk        (clk),
        .enable     (log_l_enable),
        .test_enable(scan_en),
        .gclk       (log_l_clock)
    );

    icg u_gate_ratio (
        .clk        (clk),
        .enable     (ratio_enable),
        .test_enable(scan_en),
        .gclk       (ratio_clock)
    );

    icg u_gate_phase (
        .clk        (clk),
        .enable     (phase_enable),
        .test_enable(scan_en),
        .gclk       (phase_clock)
    );

    always_ff @(posedge address_clock or negedge rst_n) begin
        if (!rst_n) begin
            hist_addr <= '0;
        end else if (sums_start) begin
            hist_addr <= {ch, 3'd0};
        end else begin
            hist_addr <= {ch, 3'(tick[5:3] + 3'd1)};
        end
    end

    always_ff @(posedge noise_clock or negedge rst_n) begin
        if (!rst_n) begin
            noise_r <= '0;
        end else begin
            noise_r <= read_nr;
        end
    end

    // the sums start from minus sixteen times the noise, completed by the first carry
    always_ff @(posedge power_r_clock or negedge rst_n) begin
        if (!rst_n) begin
            power_r <= '0;
        end else if (sums_start) begin
            power_r <= ~POWER_W'({read_nr, 4'b0});
        end else begin
            power_r <= adder_sum;
        end
    end

    always_ff @(posedge power_l_clock or negedge rst_n) begin
        if (!rst_n) begin
            power_l <= '0;
        end else if (sums_start) begin
            power_l <= ~SIGNAL_W'({read_nl, 4'b0});
        end else begin
            power_l <= SIGNAL_W'(adder_sum);
        end
    end

    always_ff @(posedge cross_i_clock or negedge rst_n) begin
        if (!rst_n) begin
            cross_i <= '0;
        end else if (sums_start) begin
            cross_i <= '0;
        end else if (scale_step) begin
            cross_i <= scale >= 5'd4 ? cross_i >>> 4 : cross_i >>> 1;
        end else begin
            cross_i <= CROSS_W'(adder_sum);
        end
    end

    always_ff @(posedge cross_q_clock or negedge rst_n) begin
        if (!rst_n) begin
            cross_q <= '0;
        end else if (sums_start) begin
            cross_q <= '0;
        end else if (scale_step) begin
            cross_q <= scale >= 5'd4 ? cross_q >>> 4 : cross_q >>> 1;
        end else begin
            cross_q <= CROSS_W'(adder_sum);
        end
    end

    always_ff @(posedge log_r_clock or negedge rst_n) begin
        if (!rst_n) begin
            log_sr <= '0;
        end else begin
            log_sr <= {log_msb, log_frac};
        end
    end

    always_ff @(posedge log_l_clock or negedge rst_n) begin
        if (!rst_n) begin
            log_sl <= '0;
        end else begin
            log_sl <= {log_msb, log_frac};
        end
    end

    always_ff @(posedge ratio_clock or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
            ratio <= '0;
        end else begin
            tracking <= !power_r[POWER_W-1] && power_r != '0;
            if (log_difference > 11'sd127) begin
                ratio <= 8'sd127;
            end else if (log_difference < -11'sd128) begin
                ratio <= -8'sd128;
            end else begin
                ratio <= 8'(log_difference);
            end
        end
    end

    always_ff @(posedge phase_clock or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else begin
            phase <= cordic_phase;
        end
    end

    // The window's counters stay on the free clock, because the gates of the addresses, the logarithms
    // and the cross sums open on them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick <= '0;
            tick_track <= '0;
            scale <= '0;
        end else begin
            case (state)
                READ: begin
                    if (sums_start) begin
                        tick <= '0;
                    end
                end
                SUM: begin
                    tick <= tick + 1'b1;
                    if (!aborted && tick == TICK_W'(SUM_END)) begin
                        tick_track <= '0;
                    end
                end
                TRACK: begin
                    tick_track <= tick_track + 1'b1;
                end
                NORM: begin
                    if (log_msb > 6'd14) begin
                        scale <= 5'(log_msb - 6'd14);
                    end else begin
                        scale <= '0;
                    end
                end
                SCALE: begin
                    if (scale >= 5'd4) begin
                        scale <= scale - 5'd4;
                    end else if (scale != '0) begin
                        scale <= scale - 5'd1;
                    end
                end
                default: ;
            endcase
        end
    end

    always_ff @(posedge window_clock or negedge rst_n) begin
        if (!rst_n) begin
            hist_ren <= 1'b0;
            spoof_flag <= 1'b0;
            scan_step <= '0;
            match_count <= '0;
        end else begin
            hist_ren <= address_enable;
            case (state)
                ABS_Q: begin
                    spoof_flag <= ratio > threshold[channel_bin];
                end
                ROTATE: begin
                    scan_step <= '0;
                    match_count <= '0;
                end
                COMMON: begin
                    if (match) begin
                        match_count <= match_count + 1'b1;
                    end
                    scan_step <= scan_step + 1'b1;
                end
                default: ;
            endcase
        end
    end

    // reports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_valid <= 1'b0;
        end else if (commit) begin
            rep_valid <= 1'b1;
        end else if (rep_ready) begin
            rep_valid <= 1'b0;
        end
    end

    logic report_enable;
    logic report_clock;

    assign report_enable = commit;

    icg u_gate_report (
        .clk        (clk),
        .enable     (report_enable),
        .test_enable(scan_en),
        .gclk       (report_clock)
    );

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            rep_ch <= '0;
            rep_lr <= '0;
            rep_ph <= '0;
            rep_flags <= '0;
        end else begin
            rep_ch <= ch;
            rep_lr <= tracking ? ratio : 8'd0;
            rep_ph <= tracking ? phase : 8'd0;
            rep_flags <= tracking ? {1'b0, 8'(match_count) >= minimum_count, spoof_flag, 1'b1} : 4'b1000;
        end
    end

    // The alarm changes only while the ALARM entry of the report queue is free, and its report goes
    // straight into that entry, so every change is reported and no second ALARM report waits here.
    logic alarm_level;

    assign alarm_level = |(judged & (spoofed | common));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm <= 1'b0;
            alarm_report_valid <= 1'b0;
        end else if (!alarm_report_valid) begin
            if (alarm_report_ready && !freeze && alarm != alarm_level) begin
                alarm <= alarm_level;
                alarm_report_valid <= 1'b1;
            end
        end else if (alarm_report_ready) begin
            alarm_report_valid <= 1'b0;
        end
    end

    assign idle = state == IDLE;

endmodule
