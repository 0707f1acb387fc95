module loop_eng
    import dpsd_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic                dump_valid,
    input  logic [CH_W-1:0]     dump_ch,
    input  logic [7:0]          dump_stamp,
    input  logic [119:0]        dump_r,
    input  logic [31:0]         prompt_r,
    input  logic [31:0]         prompt_l,
    input  logic [CHANNELS-1:0] chan_enable,
    output logic                st_req,
    output logic                st_write,
    output logic                st_upper,
    output logic [CH_W-1:0]     st_ch,
    output logic [191:0]        st_wdata,
    output logic [191:0]        st_wmask,
    input  logic                st_gnt,
    input  logic [191:0]        st_rdata,
    input  logic                st_rvalid,
    output logic                done_valid,
    output logic [CH_W-1:0]     done_ch,
    output logic                done_judge,
    output logic [7:0]          done_stamp,
    output logic                idle
);

    function automatic int widest(input int first, input int second, input int third);
        int width;
        width = first > second ? first : second;
        return width > third ? width : third;
    endfunction

    localparam int QUEUE_DEPTH = 2;
    localparam int SLOT_W = $clog2(QUEUE_DEPTH);
    localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
    localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(QUEUE_DEPTH - 1);
    localparam int JOB_STEPS = 11;
    localparam int CODE_W = 2 + widest(29, 21 + (CODE_KP > 0 ? CODE_KP : 0), 20 + (CODE_KI > 0 ? CODE_KI : 0));
    localparam int EX_W = 40 + (XPOL_K > 0 ? XPOL_K : 0);
    localparam logic [191:0] LOWER_MASK = {35'b0, {29{1'b1}}, 64'b0, {32{1'b1}}, 32'b0};

    // gain of 2^shift, a right shift when negative
    function automatic logic signed [63:0] gain(input logic signed [63:0] value, input int shift);
        if (shift >= 0) begin
            return value <<< shift;
        end
        return value >>> (-shift);
    endfunction

    function automatic logic signed [19:0] sat20(input logic signed [21:0] value);
        if (value > 22'sd524287) begin
            return 20'sd524287;
        end
        if (value < -22'sd524287) begin
            return -20'sd524287;
        end
        return 20'(value);
    endfunction

    function automatic logic [19:0] magnitude(input logic signed [19:0] value);
        return value[19] ? 20'(-value) : 20'(value);
    endfunction

    // round(127 cos(2 pi m / 16)), and the sine is the cosine four sectors back
    function automatic logic signed [7:0] cosine(input logic [3:0] m);
        case (m)
            4'd0: return 8'sd127;
            4'd1, 4'd15: return 8'sd117;
            4'd2, 4'd14: return 8'sd90;
            4'd3, 4'd13: return 8'sd49;
            4'd4, 4'd12: return 8'sd0;
            4'd5, 4'd11: return -8'sd49;
            4'd6, 4'd10: return -8'sd90;
            4'd7, 4'd9: return -8'sd117;
            default: return -8'sd127;
        endcase
    endfunction

    function automatic logic [3:0] noise_shift(input logic [7:0] count);
        logic [8:0] next;
        next = 9'(count) + 9'd1;
        for (int bit_index = 8; bit_index >= 0; bit_index--) begin
            if (next[bit_index]) begin
                return 4'(bit_index);
            end
        end
        return 4'd0;
    endfunction

    // Dump fields. The prompt pairs come rounded from the accumulators, which round the same dump register
    // for the history. The raw prompt sums still give the carrier arm.
    logic signed [19:0] early_i;
    logic signed [19:0] early_q;
    logic signed [19:0] prompt_i;
    logic signed [19:0] prompt_q;
    logic signed [19:0] late_i;
    logic signed [19:0] late_q;
    logic signed [20:0] carrier_arm;
    logic signed [21:0] code_error;
    logic signed [19:0] new_ec;
    logic signed [19:0] new_ed;

    assign early_i = dump_r[19:0];
    assign early_q = dump_r[39:20];
    assign prompt_i = dump_r[59:40];
    assign prompt_q = dump_r[79:60];
    assign late_i = dump_r[99:80];
    assign late_q = dump_r[119:100];

    logic unused_prompt_bits;

    assign unused_prompt_bits = ^prompt_i[18:0];
    assign carrier_arm = prompt_i[19] ? -21'(prompt_q) : 21'(prompt_q);
    assign code_error = 22'(magnitude(early_i)) + 22'(magnitude(early_q)) - 22'(magnitude(late_i)) - 22'(magnitude(late_q));
    assign new_ec = sat20(22'(carrier_arm));
    assign new_ed = sat20(code_error);

    // dump queue
    logic [CH_W-1:0]    queue_ch [QUEUE_DEPTH];
    logic [7:0]         queue_stamp [QUEUE_DEPTH];
    logic signed [19:0] queue_ec [QUEUE_DEPTH];
    logic signed [19:0] queue_ed [QUEUE_DEPTH];
    logic signed [15:0] queue_ri [QUEUE_DEPTH];
    logic signed [15:0] queue_rq [QUEUE_DEPTH];
    logic signed [15:0] queue_li [QUEUE_DEPTH];
    logic signed [15:0] queue_lq [QUEUE_DEPTH];
    logic [SLOT_W-1:0]  write_slot;
    logic [SLOT_W-1:0]  read_slot;
    logic [SLOT_W-1:0]  reading_slot;
    logic [SLOT_W-1:0]  head_slot;
    logic [COUNT_W-1:0] queued;
    logic [COUNT_W-1:0] unread;

    // one bit per step of each job in flight
    logic [JOB_STEPS-1:0] job;
    logic                 job_start;
    logic                 pop;

    assign pop = job[4];

    // upper word read, held until its job takes it at step 3
    logic                     staged_full;
    logic                     staged_reserved;
    logic [31:0]              staged_carr;
    logic signed [CODE_W-1:0] staged_code;
    logic [15:0]              staged_phi;
    logic [7:0]               staged_count;
    logic [3:0]               staged_shift;
    logic [31:0]              staged_nr;
    logic [31:0]              staged_nl;

    // A job starts seven cycles after the last at the earliest. Each multiplier and work register
    // is used within seven steps of its job, so two jobs in flight never share one.
    assign job_start = (staged_full || st_rvalid) && !(|job[5:0]);

    // job fields from step 3
    logic [CH_W-1:0]          job_ch;
    logic [7:0]               job_stamp;
    logic [31:0]              job_carr;
    logic [28:0]              job_code;
    logic signed [19:0]       job_ec;
    logic signed [19:0]       job_ed;
    logic [15:0]              job_phi;
    logic [7:0]               job_count;
    logic [3:0]               job_shift;
    logic [31:0]              job_nr;
    logic [31:0]              job_nl;
    logic signed [33:0]       noise_step;

    // request selection
    typedef enum logic [2:0] {
        LOWER_NONE,
        LOWER_WAIT,
        LOWER_RAISED,
        LOWER_DONE,
        LOWER_DROPPED
    } lower_t;

    logic   slot_free;
    logic   want_read;
    logic   pick_read;
    logic   pick_job_lower;
    logic   pick_result_lower;
    logic   pick_upper;
    logic   drop_job_lower;
    logic   drop_result;
    logic   result_idle;
    logic   upper_raised;
    logic   upper_granted;
    logic   lower_granted;
    logic   lower_from_result;
    lower_t job_lower;
    lower_t result_lower;
    lower_t handed_lower;

    // result word
    logic               result_full;
    logic [CH_W-1:0]    result_ch;
    logic [7:0]         result_stamp;
    logic [31:0]        result_carr;
    logic [28:0]        result_code;
    logic signed [19:0] result_ec;
    logic signed [19:0] result_ed;
    logic [15:0]        result_phi;
    logic [7:0]         result_count;
    logic [31:0]        result_nr;
    logic [31:0]        result_nl;

    // padded to every channel number, so that no index passes the end
    logic [2**CH_W-1:0] enabled;

    assign enabled = (2**CH_W)'(chan_enable);
    assign slot_free = !st_req || st_gnt;
    assign upper_granted = st_gnt && st_write && st_upper;
    assign lower_granted = st_gnt && st_write && !st_upper;

    // the next read may leave at step 0, because its data lands after step 3, the last use of the staged word
    assign want_read = (unread != '0 || dump_valid) && (!staged_reserved || job[0]);
    assign pick_read = slot_free && want_read;

    // The result word goes before the job's early lower write, because it must clear before the
    // next job's step 10. A lower write not sent by step 10 passes to the result word with the job.
    assign result_idle = result_full && !upper_raised && result_lower != LOWER_RAISED;
    assign drop_result = result_idle && (result_lower == LOWER_DROPPED || !enabled[result_ch]);
    assign pick_result_lower = slot_free && !want_read && result_idle && result_lower == LOWER_WAIT && enabled[result_ch];
    assign pick_upper = slot_free && !want_read && result_idle && result_lower == LOWER_DONE && enabled[result_ch];
    assign drop_job_lower = job_lower == LOWER_WAIT && !enabled[job_ch];
    assign pick_job_lower = slot_free && !want_read && !pick_result_lower && !pick_upper && job_lower == LOWER_WAIT
                            && enabled[job_ch] && !job[10];

    always_comb begin
        handed_lower = job_lower;
        if (job_lower == LOWER_RAISED && lower_granted && !lower_from_result) begin
            handed_lower = LOWER_DONE;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_req <= 1'b0;
            st_write <= 1'b0;
            st_upper <= 1'b0;
            st_ch <= '0;
        end else if (slot_free) begin
            st_req <= pick_read || pick_job_lower || pick_result_lower || pick_upper;
            st_write <= pick_job_lower || pick_result_lower || pick_upper;
            st_upper <= !(pick_job_lower || pick_result_lower);
            if (pick_result_lower || pick_upper) begin
                st_ch <= result_ch;
            end else if (pick_job_lower) begin
                st_ch <= job_ch;
            end else if (unread == '0) begin
                st_ch <= dump_ch;
            end else begin
                st_ch <= queue_ch[read_slot];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_lower <= LOWER_NONE;
            result_lower <= LOWER_NONE;
            lower_from_result <= 1'b0;
            upper_raised <= 1'b0;
        end else begin
            if (job[3]) begin
                job_lower <= LOWER_WAIT;
            end else if (job[10]) begin
                job_lower <= LOWER_NONE;
            end else if (drop_job_lower) begin
                job_lower <= LOWER_DROPPED;
            end else if (pick_job_lower) begin
                job_lower <= LOWER_RAISED;
            end else if (job_lower == LOWER_RAISED && lower_granted && !lower_from_result) begin
                job_lower <= LOWER_DONE;
            end

            if (job[10]) begin
                result_lower <= handed_lower;
            end else if (pick_result_lower) begin
                result_lower <= LOWER_RAISED;
            end else if (result_lower == LOWER_RAISED && lower_granted && lower_from_result) begin
                result_lower <= LOWER_DONE;
            end

            // the values in both places are equal, so a waiting write may change its source
            if (pick_result_lower) begin
                lower_from_result <= 1'b1;
            end else if (pick_job_lower) begin
                lower_from_result <= 1'b0;
            end else if (job[10] && job_lower == LOWER_RAISED && !lower_granted) begin
                lower_from_result <= 1'b1;
            end

            if (pick_upper) begin
                upper_raised <= 1'b1;
            end else if (upper_granted) begin
                upper_raised <= 1'b0;
            end
        end
    end

    // the lower write takes only the two rate fields
    always_comb begin
        st_wdata = {result_nl, result_nr, result_count, result_phi, result_ed, result_ec, 3'b0, result_code, result_carr};
        if (!st_upper) begin
            st_wdata[63:32] = lower_from_result ? result_carr : job_carr;
            st_wdata[156:128] = lower_from_result ? result_code : job_code;
        end
    end

    assign st_wmask = LOWER_MASK | {192{st_upper}};

    // queue
    logic queue_enable;
    logic queue_clock;

    assign queue_enable = dump_valid;

    icg u_gate_queue (
        .clk        (clk),
        .enable     (queue_enable),
        .test_enable(scan_en),
        .gclk       (queue_clock)
    );

    always_ff @(posedge queue_clock or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
                queue_ch[slot] <= '0;
                queue_stamp[slot] <= '0;
                queue_ec[slot] <= '0;
                queue_ed[slot] <= '0;
                queue_ri[slot] <= '0;
                queue_rq[slot] <= '0;
                queue_li[slot] <= '0;
                queue_lq[slot] <= '0;
            end
        end else if (dump_valid) begin
            queue_ch[write_slot] <= dump_ch;
            queue_stamp[write_slot] <= dump_stamp;
            queue_ec[write_slot] <= new_ec;
            queue_ed[write_slot] <= new_ed;
            queue_ri[write_slot] <= prompt_r[15:0];
            queue_rq[write_slot] <= prompt_r[31:16];
            queue_li[write_slot] <= prompt_l[15:0];
            queue_lq[write_slot] <= prompt_l[31:16];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= '0;
            read_slot <= '0;
            reading_slot <= '0;
            head_slot <= '0;
            queued <= '0;
            unread <= '0;
        end else begin
            if (dump_valid) begin
                write_slot <= write_slot == LAST_SLOT ? '0 : write_slot + 1'b1;
            end
            if (pick_read) begin
                reading_slot <= read_slot;
                read_slot <= read_slot == LAST_SLOT ? '0 : read_slot + 1'b1;
            end
            if (pop) begin
                head_slot <= head_slot == LAST_SLOT ? '0 : head_slot + 1'b1;
            end
            queued <= queued + COUNT_W'(dump_valid) - COUNT_W'(pop);
            unread <= unread + COUNT_W'(dump_valid) - COUNT_W'(pick_read);
        end
    end

    // staged read data, with the rate sums done
    logic [31:0]        read_carr;
    logic [28:0]        read_code;
    logic signed [19:0] read_ec_prev;
    logic signed [19:0] read_ed_prev;
    logic signed [19:0] reading_ec;
    logic signed [19:0] reading_ed;
    logic signed [20:0] carr_step;
    logic signed [20:0] code_step;

    logic unused_read_bits;

    assign unused_read_bits = ^st_rdata[63:61];
    assign read_carr = st_rdata[31:0];
    assign read_code = st_rdata[60:32];
    assign read_ec_prev = st_rdata[83:64];
    assign read_ed_prev = st_rdata[103:84];
    assign reading_ec = queue_ec[reading_slot];
    assign reading_ed = queue_ed[reading_slot];
    assign carr_step = 21'(reading_ec) - 21'(read_ec_prev);
    assign code_step = 21'(reading_ed) - 21'(read_ed_prev);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_reserved <= 1'b0;
            staged_full <= 1'b0;
        end else begin
            if (pick_read) begin
                staged_reserved <= 1'b1;
            end else if (job[0]) begin
                staged_reserved <= 1'b0;
            end
            staged_full <= (staged_full || st_rvalid) && !job_start;
        end
    end

    logic staged_enable;
    logic staged_clock;

    assign staged_enable = st_rvalid;

    icg u_gate_staged (
        .clk        (clk),
        .enable     (staged_enable),
        .test_enable(scan_en),
        .gclk       (staged_clock)
    );

    always_ff @(posedge staged_clock or negedge rst_n) begin
        if (!rst_n) begin
            staged_carr <= '0;
            staged_code <= '0;
            staged_phi <= '0;
            staged_count <= '0;
            staged_shift <= '0;
            staged_nr <= '0;
            staged_nl <= '0;
        end else begin
            staged_carr <= read_carr + 32'(gain(64'(carr_step), CARR_KP)) + 32'(gain(64'(reading_ec), CARR_KI));
            staged_code <= CODE_W'(read_code) + CODE_W'(gain(64'(code_step), CODE_KP)) + CODE_W'(gain(64'(reading_ed), CODE_KI));
            staged_phi <= st_rdata[119:104];
            staged_count <= &st_rdata[127:120] ? 8'd255 : st_rdata[127:120] + 8'd1;
            staged_shift <= noise_shift(st_rdata[127:120]);
            staged_nr <= st_rdata[159:128];
            staged_nl <= st_rdata[191:160];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job <= '0;
        end else begin
            job <= {job[JOB_STEPS-2:0], job_start};
        end
    end

    // job step 3: fields taken from the staged word and the queue head, NR updated at step 7
    logic job_enable;
    logic job_clock;

    assign job_enable = job[3] || job[7];

    icg u_gate_job (
        .clk        (clk),
        .enable     (job_enable),
        .test_enable(scan_en),
        .gclk       (job_clock)
    );

    always_ff @(posedge job_clock or negedge rst_n) begin
        if (!rst_n) begin
            job_ch <= '0;
            job_stamp <= '0;
            job_carr <= '0;
            job_code <= '0;
            job_ec <= '0;
            job_ed <= '0;
            job_phi <= '0;
            job_count <= '0;
            job_shift <= '0;
            job_nr <= '0;
            job_nl <= '0;
        end else if (job[3]) begin
            job_ch <= queue_ch[head_slot];
            job_stamp <= queue_stamp[head_slot];
            job_carr <= staged_carr;
            if (staged_code < 0) begin
                job_code <= '0;
            end else if (staged_code > CODE_W'(2 ** 28)) begin
                job_code <= 29'(2 ** 28);
            end else begin
                job_code <= 29'(staged_code);
            end
            job_ec <= queue_ec[head_slot];
            job_ed <= queue_ed[head_slot];
            job_phi <= staged_phi;
            job_count <= staged_count;
            job_shift <= staged_shift;
            job_nr <= staged_nr;
            job_nl <= staged_nl;
        end else begin
            job_nr <= 32'($signed({2'b00, job_nr}) + noise_step);
        end
    end

    // multipliers: prompt products, then the rotation by the cross-polar estimate
    logic [3:0]         estimate_sector;
    logic signed [7:0]  estimate_cos;
    logic signed [7:0]  estimate_sin;
    logic signed [15:0] ri;
    logic signed [15:0] rq;
    logic signed [15:0] li;
    logic signed [15:0] lq;
    logic signed [15:0] x_a;
    logic signed [15:0] x_b;
    logic signed [31:0] x_product;
    logic signed [16:0] y_a;
    logic signed [7:0]  y_b;
    logic signed [24:0] y_product;
    logic signed [31:0] cross_sum;
    logic signed [31:0] cross_next;
    logic signed [15:0] cross_q_high;
    logic signed [39:0] rotation;
    logic signed [15:0] lhcp_arm;
    logic signed [15:0] phi_step;

    assign ri = queue_ri[head_slot];
    assign rq = queue_rq[head_slot];
    assign li = queue_li[head_slot];
    assign lq = queue_lq[head_slot];
    assign estimate_cos = cosine(estimate_sector);
    assign estimate_sin = cosine(estimate_sector - 4'd4);

    // products land two steps after their operands
    logic signed [24:0] arm_difference;
    logic signed [17:0] arm_shifted;
    logic signed [EX_W-1:0] error_scaled;
    logic signed [39:0] rotation_error;
    logic signed [33:0] noise_difference;

    // the same subtraction serves NR at step 6 and NL at step 8
    assign noise_difference = 34'(x_product) - $signed({2'b00, job[8] ? job_nl : job_nr});
    assign cross_next = job[3] ? cross_sum - x_product : cross_sum + x_product;
    assign arm_difference = 25'(rotation) - y_product;
    assign arm_shifted = 18'(arm_difference >>> 7);
    assign rotation_error = rotation - (40'(y_product) <<< 16);
    assign error_scaled = EX_W'(gain(64'(rotation), XPOL_K));

    always_comb begin
        if (arm_shifted > 18'sd32767) begin
            lhcp_arm = 16'sd32767;
        end else if (arm_shifted < -18'sd32767) begin
            lhcp_arm = -16'sd32767;
        end else begin
            lhcp_arm = 16'(arm_shifted);
        end
        if (error_scaled > EX_W'(32767)) begin
            phi_step = 16'sd32767;
        end else if (error_scaled < -EX_W'(32767)) begin
            phi_step = -16'sd32767;
        end else begin
            phi_step = 16'(error_scaled);
        end
    end

    // Operands are registered a step ahead, so each multiplier starts from registers. Steps that
    // use no product leave the operands free, which spares the registers an enable.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_a <= '0;
            x_b <= '0;
            y_a <= '0;
            y_b <= '0;
        end else begin
            x_a <= lhcp_arm;
            x_b <= lhcp_arm;
            if (job_start) begin
                x_a <= lq;
                x_b <= ri;
            end else if (job[0]) begin
                x_a <= li;
                x_b <= rq;
            end else if (job[1]) begin
                x_a <= li;
                x_b <= ri;
            end else if (job[2]) begin
                x_a <= lq;
                x_b <= rq;
            end else if (job[3]) begin
                x_a <= rq;
                x_b <= rq;
            end

            // the 32-bit cross products enter in an unsigned low and a signed high half
            y_a <= 17'($signed(cross_sum[31:16]));
            y_b <= estimate_sin;
            if (job[1]) begin
                y_a <= 17'(lq);
                y_b <= estimate_cos;
            end else if (job[2]) begin
                y_a <= 17'(li);
            end else if (job[3]) begin
                y_a <= {1'b0, cross_next[15:0]};
                y_b <= estimate_cos;
            end else if (job[4]) begin
                y_a <= 17'(cross_q_high);
                y_b <= estimate_cos;
            end else if (job[5]) begin
                y_a <= {1'b0, cross_next[15:0]};
            end
        end
    end

    mul_pipe #(
        .A_W(16),
        .B_W(16)
    ) u_mul_prompt (
        .clk  (clk),
        .rst_n(rst_n),
        .a    (x_a),
        .b    (x_b),
        .p    (x_product)
    );

    mul_pipe #(
        .A_W(17),
        .B_W(8)
    ) u_mul_rotate (
        .clk  (clk),
        .rst_n(rst_n),
        .a    (y_a),
        .b    (y_b),
        .p    (y_product)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate_sector <= '0;
        end else begin
            if (job[0]) begin
                estimate_sector <= staged_phi[15:12];
            end
        end
    end

    // cross sum, rotation and noise gates
    logic cross_enable;
    logic cross_clock;
    logic rotation_enable;
    logic rotation_clock;
    logic noise_enable;
    logic noise_clock;

    assign cross_enable = job[2] || job[3] || job[4] || job[5];
    assign rotation_enable = job[4] || job[6] || job[7] || job[8] || job[9];
    assign noise_enable = job[6] || job[8];

    icg u_gate_cross (
        .clk        (clk),
        .enable     (cross_enable),
        .test_enable(scan_en),
        .gclk       (cross_clock)
    );

    icg u_gate_rotation (
        .clk        (clk),
        .enable     (rotation_enable),
        .test_enable(scan_en),
        .gclk       (rotation_clock)
    );

    icg u_gate_noise (
        .clk        (clk),
        .enable     (noise_enable),
        .test_enable(scan_en),
        .gclk       (noise_clock)
    );

    always_ff @(posedge cross_clock or negedge rst_n) begin
        if (!rst_n) begin
            cross_sum <= '0;
            cross_q_high <= '0;
        end else begin
            if (job[2] || job[4]) begin
                cross_sum <= x_product;
            end else if (job[5]) begin
                cross_sum <= cross_next;
            end
            if (job[3]) begin
                cross_q_high <= cross_next[31:16];
            end
        end
    end

    always_ff @(posedge rotation_clock or negedge rst_n) begin
        if (!rst_n) begin
            rotation <= '0;
        end else begin
            if (job[4] || job[6]) begin
                rotation <= 40'(y_product);
            end else if (job[7]) begin
                rotation <= rotation + (40'(y_product) <<< 16);
            end else if (job[8]) begin
                rotation <= rotation - 40'(y_product);
            end else begin
                rotation <= rotation_error;
            end
        end
    end

    always_ff @(posedge noise_clock or negedge rst_n) begin
        if (!rst_n) begin
            noise_step <= '0;
        end else begin
            noise_step <= noise_difference >>> job_shift;
        end
    end

    // The result word must clear before the next job's step 10, at least seven cycles on. The slot
    // read and the write-back take two cycles of every seven, which leaves the engine five.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_full <= 1'b0;
        end else if (job[10]) begin
            result_full <= 1'b1;
        end else if (upper_granted || drop_result) begin
            result_full <= 1'b0;
        end
    end

    logic result_enable;
    logic result_clock;

    assign result_enable = job[10];

    icg u_gate_result (
        .clk        (clk),
        .enable     (result_enable),
        .test_enable(scan_en),
        .gclk       (result_clock)
    );

    always_ff @(posedge result_clock or negedge rst_n) begin
        if (!rst_n) begin
            result_ch <= '0;
            result_stamp <= '0;
            result_carr <= '0;
            result_code <= '0;
            result_ec <= '0;
            result_ed <= '0;
            result_phi <= '0;
            result_count <= '0;
            result_nr <= '0;
            result_nl <= '0;
        end else begin
            result_ch <= job_ch;
            result_stamp <= job_stamp;
            result_carr <= job_carr;
            result_code <= job_code;
            result_ec <= job_ec;
            result_ed <= job_ed;
            result_phi <= job_phi + phi_step;
            result_count <= job_count;
            result_nr <= job_nr;
            result_nl <= 32'($signed({2'b00, job_nl}) + noise_step);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_ch <= '0;
            done_judge <= 1'b0;
            done_stamp <= '0;
        end else begin
            done_valid <= upper_granted || drop_result;
            done_ch <= result_ch;
            done_judge <= upper_granted;
            done_stamp <= result_stamp;
        end
    end

    assign idle = queued == '0 && !(|job) && !result_full && !st_req;

endmodule
