module tb_loop_eng;
    import dpsd_pkg::*;

    localparam int MAX_DUMPS = 4096;
    localparam logic [191:0] LOWER_MASK = {35'b0, {29{1'b1}}, 64'b0, {32{1'b1}}, 32'b0};

    logic                clk = 1'b0;
    logic                rst_n = 1'b1;
    logic                scan_en = 1'b0;
    logic                dump_valid = 1'b0;
    logic [CH_W-1:0]     dump_ch = '0;
    logic [7:0]          dump_stamp = '0;
    logic [119:0]        dump_r = '0;
    logic [31:0]         prompt_r = '0;
    logic [31:0]         prompt_l = '0;
    logic [CHANNELS-1:0] chan_enable = '1;
    logic                st_req;
    logic                st_write;
    logic                st_upper;
    logic [CH_W-1:0]     st_ch;
    logic [191:0]        st_wdata;
    logic [191:0]        st_wmask;
    logic                st_gnt;
    logic [191:0]        st_rdata;
    logic                st_rvalid;
    logic                done_valid;
    logic [CH_W-1:0]     done_ch;
    logic                done_judge;
    logic [7:0]          done_stamp;
    logic                idle;

    loop_eng dut (.*);

    always #5 clk = !clk;

    // stimulus
    int unsigned dump_gap [MAX_DUMPS];
    int unsigned dump_channel [MAX_DUMPS];
    int unsigned dump_flag [MAX_DUMPS];
    logic [119:0] dump_r_word [MAX_DUMPS];
    logic [31:0]  prompt_r_word [MAX_DUMPS];
    logic [31:0]  prompt_l_word [MAX_DUMPS];
    logic [191:0] expected_upper [MAX_DUMPS];
    logic [191:0] memory [64];
    int dumps = 0;

    // port model: two cycles of every seven go to the slot read and the write-back
    int unsigned busy_first = 1;
    int unsigned busy_second = 2;
    int unsigned stress_percent = 0;
    int unsigned wheel = 0;
    logic        higher_priority;
    logic [191:0] read_pipe [2];
    logic [1:0]   read_pending = '0;

    always_comb begin
        higher_priority = wheel == busy_first || wheel == busy_second;
    end

    logic random_block = 1'b0;

    always_ff @(posedge clk) begin
        wheel <= wheel == 6 ? 0 : wheel + 1;
        random_block <= ($urandom_range(99) < stress_percent);
    end

    assign st_gnt = st_req && !higher_priority && !random_block;

    // per-dump bookkeeping, with a stamp for each dump that its done must hand back
    function automatic logic [7:0] stamp_of(input int index);
        return 8'(index * 29 + 7);
    endfunction

    int pending_dump [CHANNELS];
    logic [CHANNELS-1:0] channel_busy = '0;
    int errors = 0;
    int done_count = 0;
    int issue_cycle [MAX_DUMPS];
    int worst_latency = 0;
    int cycle = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always_ff @(posedge clk) begin
        read_pending <= {read_pending[0], st_gnt && !st_write};
        read_pipe[0] <= memory[{st_upper, st_ch}];
        read_pipe[1] <= read_pipe[0];
    end

    assign st_rvalid = read_pending[1];
    assign st_rdata = read_pipe[1];

    // fields stay put while a request waits
    logic        held_req = 1'b0;
    logic        held_write;
    logic        held_upper;
    logic [CH_W-1:0] held_ch;
    logic [191:0] held_wdata;
    logic [191:0] held_wmask;

    always_ff @(posedge clk) begin
        held_req <= st_req && !st_gnt;
        held_write <= st_write;
        held_upper <= st_upper;
        held_ch <= st_ch;
        held_wdata <= st_wdata & st_wmask;
        held_wmask <= st_wmask;
        if (rst_n && held_req) begin
            if (!st_req || st_write != held_write || st_upper != held_upper || st_ch != held_ch
                || (st_write && (st_wmask != held_wmask || (st_wdata & st_wmask) != held_wdata))) begin
                $display("ERROR cycle %0d: request changed before its grant", cycle);
                errors++;
            end
        end
    end

    // writes against the golden words
    always @(posedge clk) begin
        if (st_gnt && st_write) begin
            automatic int index = pending_dump[st_ch];
            if (!st_upper) begin
                if (st_wmask != LOWER_MASK) begin
                    $display("ERROR cycle %0d: lower write mask %h", cycle, st_wmask);
                    errors++;
                end
                if (st_wdata[63:32] != expected_upper[index][31:0] || st_wdata[156:128] != expected_upper[index][60:32]) begin
                    $display("ERROR cycle %0d: channel %0d dump %0d lower rates %h %h, expected %h %h", cycle, st_ch, index,
                             st_wdata[63:32], st_wdata[156:128], expected_upper[index][31:0], expected_upper[index][60:32]);
                    errors++;
                end
                if (dump_flag[index] == 1) begin
                    $display("ERROR cycle %0d: lower write for disabled channel %0d", cycle, st_ch);
                    errors++;
                end
                memory[{1'b0, st_ch}] <= (memory[{1'b0, st_ch}] & ~st_wmask) | (st_wdata & st_wmask);
                if (dump_flag[index] == 2) begin
                    chan_enable[st_ch] <= 1'b0;
                end
            end else begin
                if (st_wmask != '1) begin
                    $display("ERROR cycle %0d: upper write mask %h", cycle, st_wmask);
                    errors++;
                end
                if (st_wdata != expected_upper[index]) begin
                    $display("ERROR cycle %0d: channel %0d dump %0d upper %h, expected %h", cycle, st_ch, index,
                             st_wdata, expected_upper[index]);
                    errors++;
                end
                if (dump_flag[index] != 0) begin
                    $display("ERROR cycle %0d: upper write for disabled channel %0d", cycle, st_ch);
                    errors++;
                end
                memory[{1'b1, st_ch}] <= st_wdata;
            end
        end
        if (dump_valid && dump_flag[pending_dump[dump_ch]] == 1) begin
            chan_enable[dump_ch] <= 1'b0;
        end
        if (done_valid) begin
            chan_enable[done_ch] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (done_valid) begin
            automatic int index = pending_dump[done_ch];
            automatic int latency = cycle - issue_cycle[index];
            if (!channel_busy[done_ch]) begin
                $display("ERROR cycle %0d: done for idle channel %0d", cycle, done_ch);
                errors++;
            end
            if (done_judge != (dump_flag[index] == 0)) begin
                $display("ERROR cycle %0d: channel %0d done_judge %0d, flag %0d", cycle, done_ch, done_judge, dump_flag[index]);
                errors++;
            end
            if (done_stamp != stamp_of(index)) begin
                $display("ERROR cycle %0d: channel %0d dump %0d done_stamp %0d, expected %0d", cycle, done_ch, index,
                         done_stamp, stamp_of(index));
                errors++;
            end
            if (latency > worst_latency) begin
                worst_latency = latency;
            end
            done_count = done_count + 1;
            channel_busy[done_ch] = 1'b0;
        end
    end

    // overflow checks inside the engine
    int worst_queue = 0;

    int late_lower = 0;

    always_ff @(posedge clk) begin
        if (dut.pick_result_lower) begin
            late_lower <= late_lower + 1;
        end
        if (dump_valid && int'(dut.queued) + 1 > worst_queue) begin
            worst_queue <= int'(dut.queued) + 1;
        end
        if (rst_n && dump_valid && dut.queued == 2'(2)) begin
            $display("ERROR cycle %0d: dump queue overflow", cycle);
            errors++;
        end
        if (rst_n && dut.job[10] && dut.result_full && !(dut.upper_granted || dut.drop_result)) begin
            $display("ERROR cycle %0d: result word overwritten", cycle);
            errors++;
        end
    end

    int file;
    int code;
    string kind;

    initial begin
        string path;
        int channel;
        logic [191:0] upper;
        logic [191:0] lower;
        if (!$value$plusargs("stim=%s", path)) begin
            path = "stim.txt";
        end
        void'($value$plusargs("busy_first=%d", busy_first));
        void'($value$plusargs("busy_second=%d", busy_second));
        void'($value$plusargs("stress=%d", stress_percent));
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while (!$feof(file)) begin
            code = $fscanf(file, "%s", kind);
            if (code != 1) begin
                break;
            end
            if (kind == "C") begin
                code = $fscanf(file, "%d %h %h", channel, upper, lower);
                memory[32 + channel] = upper;
                memory[channel] = lower;
            end else begin
                code = $fscanf(file, "%d %d %d %h %h %h %h", dump_gap[dumps], dump_channel[dumps], dump_flag[dumps],
                               dump_r_word[dumps], prompt_r_word[dumps], prompt_l_word[dumps], expected_upper[dumps]);
                dumps++;
            end
        end
        $fclose(file);
        for (int ch = 0; ch < CHANNELS; ch++) begin
            pending_dump[ch] = 0;
        end
    end

    initial begin
        // a falling edge at time 0 resets the registers behind closed clock gates
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        repeat (3) @(negedge clk);
        for (int index = 0; index < dumps; index++) begin
            automatic int ch = dump_channel[index];
            repeat (dump_gap[index] - 1) @(negedge clk);
            while (channel_busy[ch] && cycle < 200 * dumps + 1000) begin
                @(negedge clk);
            end
            pending_dump[ch] = index;
            issue_cycle[index] = cycle;
            channel_busy[ch] = 1'b1;
            dump_valid <= 1'b1;
            dump_ch <= CH_W'(ch);
            dump_stamp <= stamp_of(index);
            dump_r <= dump_r_word[index];
            prompt_r <= prompt_r_word[index];
            prompt_l <= prompt_l_word[index];
            @(negedge clk);
            dump_valid <= 1'b0;
        end
        while (done_count < dumps) begin
            @(negedge clk);
            if (cycle > 200 * dumps + 1000) begin
                $display("ERROR: %0d of %0d dumps done", done_count, dumps);
                errors++;
                break;
            end
        end
        repeat (4) @(negedge clk);
        if (!idle) begin
            $display("ERROR: engine not idle at the end");
            errors++;
        end
        $display("loop_eng: %0d dumps, worst dump to done %0d cycles, queue up to %0d, %0d late lower writes, %0d errors", dumps,
                 worst_latency, worst_queue, late_lower, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
