module test_eng
    import dpsd_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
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

    localparam int POWER_W = 36;
    localparam int SIGNAL_W = 38;
    localparam int CORDIC_W = 18;
    localparam int CORDIC_STEPS = 12;

    localparam logic [3:0] FLAG_JUDGED = 4'b0001;
    localparam logic [3:0] FLAG_SPOOFED = 4'b0010;
    localparam logic [3:0] FLAG_COMMON = 4'b0100;
    localparam logic [3:0] FLAG_NOT_TRACKING = 4'b1000;

    function automatic logic [15:0] cordic_angle(input int step);
        case (step)
            0: return 16'd8192;
            1: return 16'd4836;
            2: return 16'd2555;
            3: return 16'd1297;
            4: return 16'd651;
            5: return 16'd326;
            6: return 16'd163;
            7: return 16'd81;
            8: return 16'd41;
            9: return 16'd20;
            10: return 16'd10;
            default: return 16'd5;
        endcase
    endfunction

    // leading one and the four bits below it, in 1/16 octave
    function automatic logic [9:0] log2_code(input logic [SIGNAL_W-1:0] value);
        logic [5:0] lead;
        logic [SIGNAL_W+3:0] widened;
        logic [3:0] fraction;
        lead = '0;
        for (int bit_index = 0; bit_index < SIGNAL_W; bit_index++) begin
            if (value[bit_index]) begin
                lead = 6'(bit_index);
            end
        end
        widened = {value, 4'b0} >> lead;
        fraction = widened[3:0];
        return {lead, fraction};
    endfunction

    function automatic logic [5:0] bit_length(input logic [POWER_W-1:0] value);
        logic [5:0] length;
        length = '0;
        for (int bit_index = 0; bit_index < POWER_W; bit_index++) begin
            if (value[bit_index]) begin
                length = 6'(bit_index + 1);
            end
        end
        return length;
    endfunction

    function automatic logic [POWER_W-1:0] magnitude(input logic signed [POWER_W-1:0] value);
        return value[POWER_W-1] ? POWER_W'(-value) : POWER_W'(value);
    endfunction

    // configuration
    logic [6:0] elevation [CHANNELS];
    logic [7:0] threshold [8];
    logic [7:0] ratio_window;
    logic [7:0] phase_window;
    logic [7:0] minimum_channels;
    logic [3:0] snr_multiple;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                elevation[ch] <= '0;
            end
            for (int bin = 0; bin < 8; bin++) begin
                threshold[bin] <= '0;
            end
            ratio_window <= 8'd8;
            phase_window <= 8'd8;
            minimum_channels <= 8'd4;
            snr_multiple <= 4'd2;
        end else begin
            if (cfg_elev_we) begin
                elevation[cfg_elev_ch] <= cfg_elev;
            end
            if (cfg_thr_we) begin
                threshold[cfg_thr_bin] <= cfg_thr;
            end
            if (cfg_common_we) begin
                ratio_window <= cfg_wr;
                phase_window <= cfg_wp;
                minimum_channels <= cfg_mc;
                snr_multiple <= cfg_m;
            end
        end
    end

    // judgement sequence
    typedef enum logic [3:0] {
        IDLE,
        STATE_REQUEST,
        STATE_WAIT,
        HISTORY,
        SIGNAL,
        TRACKING,
        RATIO,
        CORDIC,
        DECIDE,
        COMMON_SCAN,
        REPORT
    } phase_t;

    phase_t state;
    logic [CH_W-1:0] channel;
    logic cancelled;
    logic [CHANNELS-1:0] pending;

    // lowest pending channel
    logic pick_valid;
    logic [CH_W-1:0] pick_ch;

    always_comb begin
        pick_valid = 1'b0;
        pick_ch = '0;
        for (int ch = CHANNELS - 1; ch >= 0; ch--) begin
            if (pending[ch]) begin
                pick_valid = 1'b1;
                pick_ch = CH_W'(ch);
            end
        end
    end

    logic start;
    assign start = (state == IDLE) && pick_valid && !freeze;

    logic clear_this;
    assign clear_this = chan_clear_all || (chan_clear_valid && chan_clear_ch == channel);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (chan_clear_all || (chan_clear_valid && chan_clear_ch == CH_W'(ch))) begin
                    pending[ch] <= 1'b0;
                end else if (judge_valid && judge_ch == CH_W'(ch)) begin
                    pending[ch] <= 1'b1;
                end else if (start && pick_ch == CH_W'(ch)) begin
                    pending[ch] <= 1'b0;
                end
            end
        end
    end

    // noise powers of the channel
    logic [31:0] noise_r;
    logic [31:0] noise_l;

    // history reads, one entry every four cycles
    logic [3:0] read_count;
    logic [1:0] read_spacing;

    assign hist_ren = (state == HISTORY) && (read_count < 4'd8) && (read_spacing == 2'd0);
    assign hist_addr = {channel, read_count[2:0]};

    logic signed [15:0] entry_ri;
    logic signed [15:0] entry_rq;
    logic signed [15:0] entry_li;
    logic signed [15:0] entry_lq;
    logic [2:0] sequence_step;

    // operands of the two multipliers: step 0 ri*ri, li*ri; 1 rq*rq, lq*rq; 2 li*li, lq*ri; 3 lq*lq, li*rq
    logic signed [15:0] power_a;
    logic signed [15:0] power_b;
    logic signed [15:0] cross_a;
    logic signed [15:0] cross_b;
    logic [1:0] operand_kind;
    logic operand_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_ri <= '0;
            entry_rq <= '0;
            entry_li <= '0;
            entry_lq <= '0;
            sequence_step <= 3'd4;
            power_a <= '0;
            power_b <= '0;
            cross_a <= '0;
            cross_b <= '0;
            operand_kind <= '0;
            operand_valid <= 1'b0;
        end else begin
            if (hist_rvalid) begin
                entry_ri <= hist_rdata_r[15:0];
                entry_rq <= hist_rdata_r[31:16];
                entry_li <= hist_rdata_l[15:0];
                entry_lq <= hist_rdata_l[31:16];
                sequence_step <= 3'd0;
            end else if (sequence_step != 3'd4) begin
                sequence_step <= sequence_step + 3'd1;
            end
            operand_valid <= (sequence_step != 3'd4);
            operand_kind <= sequence_step[1:0];
            case (sequence_step[1:0])
                2'd0: begin
                    power_a <= entry_ri;
                    power_b <= entry_ri;
                    cross_a <= entry_li;
                    cross_b <= entry_ri;
                end
                2'd1: begin
                    power_a <= entry_rq;
                    power_b <= entry_rq;
                    cross_a <= entry_lq;
                    cross_b <= entry_rq;
                end
                2'd2: begin
                    power_a <= entry_li;
                    power_b <= entry_li;
                    cross_a <= entry_lq;
                    cross_b <= entry_ri;
                end
                default: begin
                    power_a <= entry_lq;
                    power_b <= entry_lq;
                    cross_a <= entry_li;
                    cross_b <= entry_rq;
                end
            endcase
        end
    end

    // two-stage multipliers: partial products by byte, then their sum
    logic signed [24:0] power_low;
    logic signed [23:0] power_high;
    logic signed [24:0] cross_low;
    logic signed [23:0] cross_high;
    logic [1:0] partial_kind;
    logic partial_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_low <= '0;
            power_high <= '0;
            cross_low <= '0;
            cross_high <= '0;
            partial_kind <= '0;
            partial_valid <= 1'b0;
        end else begin
            power_low <= power_a * $signed({1'b0, power_b[7:0]});
            power_high <= power_a * $signed(power_b[15:8]);
            cross_low <= cross_a * $signed({1'b0, cross_b[7:0]});
            cross_high <= cross_a * $signed(cross_b[15:8]);
            partial_kind <= operand_kind;
            partial_valid <= operand_valid;
        end
    end

    logic signed [31:0] power_product;
    logic signed [31:0] cross_product;
    logic [1:0] product_kind;
    logic product_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_product <= '0;
            cross_product <= '0;
            product_kind <= '0;
            product_valid <= 1'b0;
        end else begin
            power_product <= 32'($signed({power_high, 8'b0})) + 32'(power_low);
            cross_product <= 32'($signed({cross_high, 8'b0})) + 32'(cross_low);
            product_kind <= partial_kind;
            product_valid <= partial_valid;
        end
    end

    // eight-epoch sums
    logic [POWER_W-1:0] power_r;
    logic [POWER_W-1:0] power_l;
    logic signed [POWER_W-1:0] cross_i;
    logic signed [POWER_W-1:0] cross_q;
    logic [5:0] product_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_r <= '0;
            power_l <= '0;
            cross_i <= '0;
            cross_q <= '0;
            product_count <= '0;
        end else if (state == STATE_WAIT) begin
            power_r <= '0;
            power_l <= '0;
            cross_i <= '0;
            cross_q <= '0;
            product_count <= '0;
        end else if (product_valid && state == HISTORY) begin
            product_count <= product_count + 6'd1;
            case (product_kind)
                2'd0, 2'd1: begin
                    power_r <= power_r + POWER_W'($unsigned(power_product));
                    cross_i <= cross_i + POWER_W'(cross_product);
                end
                2'd2: begin
                    power_l <= power_l + POWER_W'($unsigned(power_product));
                    cross_q <= cross_q + POWER_W'(cross_product);
                end
                default: begin
                    power_l <= power_l + POWER_W'($unsigned(power_product));
                    cross_q <= cross_q - POWER_W'(cross_product);
                end
            endcase
        end
    end

    // signal powers and the tracking check
    logic signed [SIGNAL_W-1:0] signal_r;
    logic signed [SIGNAL_W-1:0] signal_l;
    logic [SIGNAL_W+3:0] noise_floor;
    logic tracking;

    // ratio, phase and decision
    logic [9:0] log_r;
    logic [9:0] log_l;
    logic signed [7:0] ratio;
    logic signed [CORDIC_W-1:0] cordic_x;
    logic signed [CORDIC_W-1:0] cordic_y;
    logic [15:0] cordic_z;
    logic [3:0] cordic_step;
    logic [7:0] phase;
    logic spoofed;
    logic [4:0] scan_ch;
    logic [5:0] match_count;
    logic [3:0] result_flags;

    // decisions kept for the common-mode test and the alarm
    logic [CHANNELS-1:0] decided;
    logic [CHANNELS-1:0] decided_alarm;
    logic [7:0] decided_ratio [CHANNELS];
    logic [7:0] decided_phase [CHANNELS];

    logic signed [8:0] ratio_difference;
    logic [7:0] phase_difference;
    logic [7:0] phase_distance;
    logic [8:0] ratio_distance;
    logic scan_match;

    always_comb begin
        ratio_difference = $signed({decided_ratio[scan_ch][7], decided_ratio[scan_ch]}) - $signed({ratio[7], ratio});
        ratio_distance = ratio_difference[8] ? 9'(-ratio_difference) : 9'(ratio_difference);
        phase_difference = decided_phase[scan_ch] - phase;
        phase_distance = phase_difference[7] ? 8'(-phase_difference) : phase_difference;
        scan_match = decided[scan_ch]
            && (ratio_distance <= {1'b0, ratio_window})
            && (phase_distance <= phase_window);
    end

    logic [2:0] elevation_bin;

    always_comb begin
        elevation_bin = 3'd7;
        for (int bin = 6; bin >= 0; bin--) begin
            if (elevation[channel] < 7'((bin + 1) * 12)) begin
                elevation_bin = 3'(bin);
            end
        end
    end

    logic [POWER_W-1:0] largest;
    logic [5:0] cordic_shift;

    always_comb begin
        largest = (magnitude(cross_i) > magnitude(cross_q)) ? magnitude(cross_i) : magnitude(cross_q);
        cordic_shift = (bit_length(largest) > 6'd15) ? bit_length(largest) - 6'd15 : 6'd0;
    end

    logic signed [POWER_W-1:0] shifted_i;
    logic signed [POWER_W-1:0] shifted_q;

    assign shifted_i = cross_i >>> cordic_shift;
    assign shifted_q = cross_q >>> cordic_shift;

    logic signed [10:0] log_difference;

    assign log_difference = $signed({1'b0, log_l}) - $signed({1'b0, log_r});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            channel <= '0;
            cancelled <= 1'b0;
            noise_r <= '0;
            noise_l <= '0;
            read_count <= '0;
            read_spacing <= '0;
            signal_r <= '0;
            signal_l <= '0;
            noise_floor <= '0;
            tracking <= 1'b0;
            log_r <= '0;
            log_l <= '0;
            ratio <= '0;
            cordic_x <= '0;
            cordic_y <= '0;
            cordic_z <= '0;
            cordic_step <= '0;
            phase <= '0;
            spoofed <= 1'b0;
            scan_ch <= '0;
            match_count <= '0;
            result_flags <= '0;
        end else begin
            if (state != IDLE && clear_this) begin
                cancelled <= 1'b1;
            end

            case (state)
                IDLE: begin
                    cancelled <= 1'b0;
                    if (start) begin
                        channel <= pick_ch;
                        if (chan_enable[pick_ch] && chan_fresh8[pick_ch]) begin
                            state <= STATE_REQUEST;
                        end
                    end
                end

                STATE_REQUEST: begin
                    if (st_gnt) begin
                        state <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (st_rvalid) begin
                        noise_r <= st_rdata[159:128];
                        noise_l <= st_rdata[191:160];
                        read_count <= '0;
                        read_spacing <= '0;
                        if (st_rdata[127:120] < 8'(NOISE_SETTLE) || cancelled) begin
                            state <= IDLE;
                        end else begin
                            state <= HISTORY;
                        end
                    end
                end

                HISTORY: begin
                    read_spacing <= read_spacing + 2'd1;
                    if (hist_ren) begin
                        read_count <= read_count + 4'd1;
                    end
                    if (product_count == 6'd32) begin
                        state <= SIGNAL;
                    end
                end

                SIGNAL: begin
                    signal_r <= $signed({2'b0, power_r}) - $signed({2'b0, noise_r, 4'b0});
                    signal_l <= $signed({2'b0, power_l}) - $signed({2'b0, noise_l, 4'b0});
                    noise_floor <= (SIGNAL_W + 4)'({noise_r, 4'b0}) * snr_multiple;
                    state <= TRACKING;
                end

                TRACKING: begin
                    tracking <= !signal_r[SIGNAL_W-1]
                        && ((SIGNAL_W + 4)'($unsigned(signal_r)) > noise_floor);
                    log_r <= log2_code(signal_r);
                    log_l <= log2_code((signal_l > 0) ? signal_l : SIGNAL_W'(1));
                    cordic_x <= shifted_i[POWER_W-1] ? CORDIC_W'(-shifted_i) : CORDIC_W'(shifted_i);
                    cordic_y <= shifted_i[POWER_W-1] ? CORDIC_W'(-shifted_q) : CORDIC_W'(shifted_q);
                    cordic_z <= shifted_i[POWER_W-1] ? 16'd32768 : 16'd0;
                    cordic_step <= '0;
                    state <= RATIO;
                end

                RATIO: begin
                    if (log_difference > 11'sd127) begin
                        ratio <= 8'sd127;
                    end else if (log_difference < -11'sd128) begin
                        ratio <= -8'sd128;
                    end else begin
                        ratio <= log_difference[7:0];
                    end
                    state <= tracking ? CORDIC : DECIDE;
                end

                CORDIC: begin
                    if (cordic_y > 0) begin
                        cordic_x <= cordic_x + (cordic_y >>> cordic_step);
                        cordic_y <= cordic_y - (cordic_x >>> cordic_step);
                        cordic_z <= cordic_z + cordic_angle(int'(cordic_step));
                    end else begin
                        cordic_x <= cordic_x - (cordic_y >>> cordic_step);
                        cordic_y <= cordic_y + (cordic_x >>> cordic_step);
                        cordic_z <= cordic_z - cordic_angle(int'(cordic_step));
                    end
                    cordic_step <= cordic_step + 4'd1;
                    if (cordic_step == 4'(CORDIC_STEPS - 1)) begin
                        state <= DECIDE;
                    end
                end

                DECIDE: begin
                    phase <= 8'((cordic_z + 16'd128) >> 8);
                    spoofed <= $signed(ratio) > $signed(threshold[elevation_bin]);
                    scan_ch <= '0;
                    match_count <= '0;
                    if (cancelled) begin
                        state <= IDLE;
                    end else if (tracking) begin
                        state <= COMMON_SCAN;
                    end else begin
                        result_flags <= FLAG_NOT_TRACKING;
                        state <= REPORT;
                    end
                end

                COMMON_SCAN: begin
                    if (scan_match) begin
                        match_count <= match_count + 6'd1;
                    end
                    scan_ch <= scan_ch + 5'd1;
                    if (scan_ch == 5'(CHANNELS - 1)) begin
                        state <= REPORT;
                        result_flags <= FLAG_JUDGED
                            | (spoofed ? FLAG_SPOOFED : 4'b0)
                            | ((({2'b0, match_count} + (scan_match ? 8'd1 : 8'd0)) >= minimum_channels) ? FLAG_COMMON : 4'b0);
                    end
                end

                REPORT: begin
                    if (rep_ready || cancelled) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign st_req = (state == STATE_REQUEST);
    assign st_ch = channel;
    assign idle = (state == IDLE);

    assign rep_valid = (state == REPORT) && !cancelled;
    assign rep_ch = channel;
    assign rep_lr = tracking ? ratio : 8'd0;
    assign rep_ph = tracking ? phase : 8'd0;
    assign rep_flags = result_flags;

    // decision records: written when a judgement enters the common-mode scan, so the scan counts the channel itself
    logic record_now;
    logic drop_now;

    assign record_now = (state == DECIDE) && tracking && !cancelled && !clear_this;
    assign drop_now = (state == DECIDE) && !tracking && !cancelled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided <= '0;
            decided_alarm <= '0;
            for (int ch = 0; ch < CHANNELS; ch++) begin
                decided_ratio[ch] <= '0;
                decided_phase[ch] <= '0;
            end
        end else begin
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (chan_clear_all || (chan_clear_valid && chan_clear_ch == CH_W'(ch))) begin
                    decided[ch] <= 1'b0;
                    decided_alarm[ch] <= 1'b0;
                end else if (channel == CH_W'(ch)) begin
                    if (record_now) begin
                        decided[ch] <= 1'b1;
                        decided_alarm[ch] <= $signed(ratio) > $signed(threshold[elevation_bin]);
                        decided_ratio[ch] <= ratio;
                        decided_phase[ch] <= 8'((cordic_z + 16'd128) >> 8);
                    end else if (drop_now) begin
                        decided[ch] <= 1'b0;
                        decided_alarm[ch] <= 1'b0;
                    end else if (state == COMMON_SCAN && scan_ch == 5'(CHANNELS - 1) && !cancelled && !clear_this) begin
                        decided_alarm[ch] <= spoofed
                            || (({2'b0, match_count} + (scan_match ? 8'd1 : 8'd0)) >= minimum_channels);
                    end
                end
            end
        end
    end

    // alarm and its report
    logic alarm_next;

    assign alarm_next = |(decided & decided_alarm);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm <= 1'b0;
            alarm_report_valid <= 1'b0;
        end else begin
            if (!freeze && state != COMMON_SCAN && alarm_next != alarm) begin
                alarm <= alarm_next;
                alarm_report_valid <= 1'b1;
            end else if (alarm_report_ready) begin
                alarm_report_valid <= 1'b0;
            end
        end
    end

endmodule
