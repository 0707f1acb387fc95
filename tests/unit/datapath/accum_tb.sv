module accum_tb;
    import dpsd_pkg::*;

    localparam int ACC_MAX = (1 << (ACC_W - 1)) - 1;

    logic                  clk = 1'b0;
    logic                  rst_n = 1'b0;
    logic                  sum_valid = 1'b0;
    logic [6*SUM_W-1:0]    sum_a = '0;
    logic [6*SUM_W-1:0]    sum_b = '0;
    logic                  acc_read = 1'b0;
    logic                  acc_write = 1'b0;
    logic [CH_W-1:0]       acc_addr = '0;
    logic                  acc_first = 1'b0;
    logic                  acc_restart = 1'b0;
    logic                  dump_load = 1'b0;
    logic [6*ACC_W-1:0]    dump;
    logic [2*PROMPT_W-1:0] prompt;
    logic [127:0]          bist_rdata;

    accum_rhcp u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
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

    always #3.491 clk = ~clk;

    int words [CHANNELS][6];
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

    // one slot's update, timed as the scheduler does it: read in C, write in C+2, dump in C+3
    task automatic update(input int ch, input int set_a [6], input int set_b [6], input bit first, input bit epoch);
        int closing [6];
        @(negedge clk);
        for (int k = 0; k < 6; k++) begin
            sum_a[SUM_W*k +: SUM_W] = SUM_W'(set_a[k]);
            sum_b[SUM_W*k +: SUM_W] = SUM_W'(set_b[k]);
        end
        sum_valid = 1'b1;
        acc_read = !first;
        acc_addr = CH_W'(ch);
        @(negedge clk);
        sum_valid = 1'b0;
        acc_read = 1'b0;
        sum_a = '1;
        sum_b = '1;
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
        bit fresh [CHANNELS];
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        prompt_case(3, 524287, 32767);
        prompt_case(4, 524279, 32767);
        prompt_case(5, 524280, 32767);
        prompt_case(6, -524287, -32767);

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
            end
            update(ch, set_a, set_b, fresh[ch], epoch);
            fresh[ch] = 1'b0;
        end

        if (errors == 0) begin
            $display("PASS accum: %0d updates", updates);
        end else begin
            $display("FAIL accum: %0d errors", errors);
        end
        $finish;
    end

endmodule
