module accum_tb;
    import dpsd_pkg::*;

    localparam int ACC_MAX = (1 << (ACC_W - 1)) - 1;

    logic                  clk = 1'b0;
    logic                  rst_n = 1'b0;
    logic                  sum_valid = 1'b0;
    logic [6*SUM_W-1:0]    sum_a = '0;
    logic [6*SUM_W-1:0]    sum_b = '0;
    logic [6*SUM_W-1:0]    sum_l_a = '0;
    logic [6*SUM_W-1:0]    sum_l_b = '0;
    logic                  acc_read = 1'b0;
    logic                  acc_write = 1'b0;
    logic [CH_W-1:0]       acc_addr = '0;
    logic                  acc_first = 1'b0;
    logic                  acc_restart = 1'b0;
    logic                  dump_load = 1'b0;
    logic [6*ACC_W-1:0]    dump;
    logic [2*PROMPT_W-1:0] prompt;
    logic [127:0]          bist_rdata;
    logic [6*ACC_W-1:0]    dump_l;
    logic [2*PROMPT_W-1:0] prompt_l;
    logic [127:0]          bist_rdata_l;

    accum_rhcp u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .sum_valid  (sum_valid),
        .sum_a      (sum_a),
        .sum_b      (sum_b),
        .acc_read   (acc_read),
        .acc_write  (acc_write),
        .acc_addr   (acc_addr),
        .acc_first  (acc_first),
        .acc_restart(acc_restart),
        .dump_load  (dump_load),
        .dump       (dump),
        .prompt     (prompt),
        .men_block  (1'b0),
        .bist_en    (1'b0),
        .bist_men   (1'b0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (6'd0),
        .bist_data  (1'b0),
        .bist_rdata (bist_rdata)
    );

    // the LHCP port gets other sums in the same slots
    accum_lhcp u_dut_l (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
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
        .men_block  (1'b0),
        .bist_en    (1'b0),
        .bist_men   (1'b0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (6'd0),
        .bist_data  (1'b0),
        .bist_rdata (bist_rdata_l)
    );

    always #3.491 clk = ~clk;

    int words [CHANNELS][6];
    int words_l [CHANNELS][6];
    int lhcp_a [6];
    int lhcp_b [6];
    int lhcp_dumps = 0;
    int errors = 0;
    int updates = 0;

    function automatic int saturate(input int value);
        if (value > ACC_MAX) begin
            return ACC_MAX;
        end else if (value < -ACC_MAX) begin
            return -ACC_MAX;
        end
        return value;
    endfunction

    function automatic int round16(input int value);
        int rounded;
        rounded = (value + 8) >>> 4;
        if (rounded > 32767) begin
            return 32767;
        end else if (rounded < -32767) begin
            return -32767;
        end
        return rounded;
    endfunction

    // one slot's update, timed as the scheduler does it: read in C, write in C+2, dump in C+3. The LHCP
    // sums are lhcp_a and lhcp_b, which the caller sets or leaves at zero.
    task automatic update(input int ch, input int set_a [6], input int set_b [6], input bit first, input bit epoch);
        int closing [6];
        int closing_l [6];
        @(negedge clk);
        for (int k = 0; k < 6; k++) begin
            sum_a[SUM_W*k +: SUM_W] = SUM_W'(set_a[k]);
            sum_b[SUM_W*k +: SUM_W] = SUM_W'(set_b[k]);
            sum_l_a[SUM_W*k +: SUM_W] = SUM_W'(lhcp_a[k]);
            sum_l_b[SUM_W*k +: SUM_W] = SUM_W'(lhcp_b[k]);
        end
        sum_valid = 1'b1;
        acc_read = !first;
        acc_addr = CH_W'(ch);
        @(negedge clk);
        sum_valid = 1'b0;
        acc_read = 1'b0;
        sum_a = '1;
        sum_b = '1;
        sum_l_a = '1;
        sum_l_b = '1;
        @(negedge clk);
        acc_write = 1'b1;
        acc_first = first;
        acc_restart = epoch;
        dump_load = epoch;
        @(negedge clk);
        acc_write = 1'b0;
        acc_first = 1'b0;
        acc_restart = 1'b0;
        dump_load = 1'b0;
        for (int k = 0; k < 6; k++) begin
            closing[k] = saturate((first ? 0 : words[ch][k]) + set_a[k]);
            words[ch][k] = epoch ? set_b[k] : closing[k];
            closing_l[k] = saturate((first ? 0 : words_l[ch][k]) + lhcp_a[k]);
            words_l[ch][k] = epoch ? lhcp_b[k] : closing_l[k];
        end
        if (epoch && !first) begin
            for (int k = 0; k < 6; k++) begin
                if ($signed(dump[ACC_W*k +: ACC_W]) != closing[k]) begin
                    $display("FAIL dump ch %0d sum %0d: %0d, expected %0d", ch, k, $signed(dump[ACC_W*k +: ACC_W]),
                             closing[k]);
                    errors++;
                end
            end
            if ($signed(prompt[15:0]) != round16(closing[2]) || $signed(prompt[31:16]) != round16(closing[3])) begin
                $display("FAIL prompt ch %0d: %0d %0d, expected %0d %0d", ch, $signed(prompt[15:0]),
                         $signed(prompt[31:16]), round16(closing[2]), round16(closing[3]));
                errors++;
            end
            for (int k = 0; k < 6; k++) begin
                if ($signed(dump_l[ACC_W*k +: ACC_W]) != closing_l[k]) begin
                    $display("FAIL lhcp dump ch %0d sum %0d: %0d, expected %0d", ch, k,
                             $signed(dump_l[ACC_W*k +: ACC_W]), closing_l[k]);
                    errors++;
                end
            end
            if ($signed(prompt_l[15:0]) != round16(closing_l[2]) || $signed(prompt_l[31:16]) != round16(closing_l[3])) begin
                $display("FAIL lhcp prompt ch %0d: %0d %0d, expected %0d %0d", ch, $signed(prompt_l[15:0]),
                         $signed(prompt_l[31:16]), round16(closing_l[2]), round16(closing_l[3]));
                errors++;
            end
            lhcp_dumps++;
        end
        updates++;
        repeat (3) @(negedge clk);
    endtask

    // drive prompt I of one channel to a value, then close an epoch and check the rounded prompt
    task automatic prompt_case(input int ch, input int target, input int expected);
        int set_a [6];
        int zero [6];
        int step;
        int remaining;
        bit first;
        zero = '{default: 0};
        remaining = target;
        first = 1'b1;
        step = target >= 0 ? 1575 : -1575;
        while (remaining != 0) begin
            set_a = '{default: 0};
            if ((step > 0 && remaining < step) || (step < 0 && remaining > step)) begin
                set_a[2] = remaining;
                set_a[3] = -remaining / 2;
            end else begin
                set_a[2] = step;
                set_a[3] = -step / 2;
            end
            remaining -= set_a[2];
            update(ch, set_a, zero, first, 1'b0);
            first = 1'b0;
        end
        // push past full scale where the target is full scale, to exercise the saturation
        if (target == ACC_MAX || target == -ACC_MAX) begin
            set_a = '{default: 0};
            set_a[2] = step;
            update(ch, set_a, zero, 1'b0, 1'b0);
        end
        set_a = '{default: 0};
        update(ch, set_a, zero, 1'b0, 1'b1);
        if ($signed(prompt[15:0]) != expected) begin
            $display("FAIL rounding of %0d: %0d, expected %0d", target, $signed(prompt[15:0]), expected);
            errors++;
        end else begin
            $display("rounding of %0d gives %0d", target, $signed(prompt[15:0]));
        end
    endtask

    initial begin
        int set_a [6];
        int set_b [6];
        int zero [6];
        int lhcp_three [6];
        int lhcp_restart [6];
        bit fresh [CHANNELS];
        zero = '{default: 0};
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        prompt_case(3, 524287, 32767);
        prompt_case(4, 524279, 32767);
        prompt_case(5, 524280, 32767);
        prompt_case(6, -524287, -32767);

        // LHCP early, prompt and late words of channel 8 over three blocks and two epochs
        lhcp_a = '{400, -300, 1575, -1575, -1200, 7};
        lhcp_b = '{-5, 6, -7, 8, -9, 10};
        lhcp_three = '{1200, -900, 4725, -4725, -3600, 21};
        lhcp_restart = '{395, -294, 1568, -1567, -1209, 17};
        update(8, zero, zero, 1'b1, 1'b0);
        update(8, zero, zero, 1'b0, 1'b0);
        update(8, zero, zero, 1'b0, 1'b1);
        for (int k = 0; k < 6; k++) begin
            if ($signed(dump_l[ACC_W*k +: ACC_W]) != lhcp_three[k] || dump[ACC_W*k +: ACC_W] != '0) begin
                $display("FAIL lhcp word %0d after three blocks: %0d, expected %0d, rhcp %0d", k,
                         $signed(dump_l[ACC_W*k +: ACC_W]), lhcp_three[k], $signed(dump[ACC_W*k +: ACC_W]));
                errors++;
            end
        end
        if (prompt_l != {16'(-295), 16'(295)}) begin
            $display("FAIL lhcp prompt after three blocks: %h", prompt_l);
            errors++;
        end
        update(8, zero, zero, 1'b0, 1'b1);
        for (int k = 0; k < 6; k++) begin
            if ($signed(dump_l[ACC_W*k +: ACC_W]) != lhcp_restart[k]) begin
                $display("FAIL lhcp word %0d after the restart: %0d, expected %0d", k,
                         $signed(dump_l[ACC_W*k +: ACC_W]), lhcp_restart[k]);
                errors++;
            end
        end
        $display("lhcp early %0d %0d, late %0d %0d", $signed(dump_l[ACC_W-1:0]), $signed(dump_l[2*ACC_W-1:ACC_W]),
                 $signed(dump_l[5*ACC_W-1:4*ACC_W]), $signed(dump_l[6*ACC_W-1:5*ACC_W]));

        // random traffic with first blocks, epochs and saturation
        for (int c = 0; c < CHANNELS; c++) begin
            fresh[c] = 1'b1;
        end
        for (int n = 0; n < 3000; n++) begin
            int ch;
            bit epoch;
            ch = $urandom_range(CHANNELS - 1);
            epoch = $urandom_range(9) == 0;
            for (int k = 0; k < 6; k++) begin
                set_a[k] = $urandom_range(3150) - 1575;
                set_b[k] = $urandom_range(3150) - 1575;
                if ($urandom_range(3) == 0) begin
                    set_a[k] = ch % 2 == 0 ? 1575 : -1575;
                end
                lhcp_a[k] = $urandom_range(3150) - 1575;
                lhcp_b[k] = $urandom_range(3150) - 1575;
                if ($urandom_range(3) == 0) begin
                    lhcp_a[k] = ch % 2 == 0 ? -1575 : 1575;
                end
            end
            update(ch, set_a, set_b, fresh[ch], epoch);
            fresh[ch] = 1'b0;
        end

        if (errors == 0) begin
            $display("PASS accum: %0d updates, %0d LHCP dumps", updates, lhcp_dumps);
        end else begin
            $display("FAIL accum: %0d errors", errors);
        end
        $finish;
    end

endmodule
