module tb_test_eng;
    import dpsd_pkg::*;

    localparam int MAX_REPORTS = 2048;

    logic                clk = 1'b0;
    logic                rst_n = 1'b1;
    logic                scan_en = 1'b0;
    logic                judge_valid = 1'b0;
    logic [CH_W-1:0]     judge_ch = '0;
    logic [CHANNELS-1:0] chan_enable = '1;
    logic [CHANNELS-1:0] chan_fresh8 = '1;
    logic                chan_clear_valid = 1'b0;
    logic [CH_W-1:0]     chan_clear_ch = '0;
    logic                chan_clear_all = 1'b0;
    logic                st_req;
    logic [CH_W-1:0]     st_ch;
    logic                st_gnt;
    logic [191:0]        st_rdata;
    logic                st_rvalid;
    logic                hist_ren;
    logic [7:0]          hist_addr;
    logic [31:0]         hist_rdata_r;
    logic [31:0]         hist_rdata_l;
    logic                hist_rvalid;
    logic                cfg_elev_we = 1'b0;
    logic [CH_W-1:0]     cfg_elev_ch = '0;
    logic [6:0]          cfg_elev = '0;
    logic                cfg_thr_we = 1'b0;
    logic [2:0]          cfg_thr_bin = '0;
    logic [7:0]          cfg_thr = '0;
    logic                cfg_common_we = 1'b0;
    logic [7:0]          cfg_wr = '0;
    logic [7:0]          cfg_wp = '0;
    logic [7:0]          cfg_mc = '0;
    logic [3:0]          cfg_m = '0;
    logic                freeze = 1'b0;
    logic                idle;
    logic                rep_valid;
    logic                rep_ready;
    logic [CH_W-1:0]     rep_ch;
    logic [7:0]          rep_lr;
    logic [7:0]          rep_ph;
    logic [3:0]          rep_flags;
    logic                alarm;
    logic                alarm_report_valid;
    logic                alarm_report_ready;

    test_eng dut (.*);

    always #5 clk = !clk;

    int cycle = 0;
    int errors = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // state port and history port models
    logic [191:0] upper [CHANNELS];
    logic [31:0]  history_r [256];
    logic [31:0]  history_l [256];
    int unsigned  grant_percent = 60;
    int unsigned  ready_percent = 70;
    logic         grant_roll = 1'b0;
    logic         ready_roll = 1'b0;
    logic         alarm_roll = 1'b0;
    logic [1:0]   read_pending = '0;
    logic [191:0] read_pipe [2];
    logic [HIST_READ_LATENCY-1:0] hist_pending = '0;
    logic [63:0]  hist_pipe [HIST_READ_LATENCY];

    always_ff @(posedge clk) begin
        grant_roll <= $urandom_range(99) < grant_percent;
        ready_roll <= $urandom_range(99) < ready_percent;
        alarm_roll <= $urandom_range(99) < ready_percent;
    end

    assign st_gnt = st_req && grant_roll;
    assign rep_ready = ready_roll;
    assign alarm_report_ready = alarm_roll;

    always_ff @(posedge clk) begin
        read_pending <= {read_pending[0], st_gnt};
        read_pipe[0] <= upper[st_ch];
        read_pipe[1] <= read_pipe[0];
        hist_pending <= {hist_pending[HIST_READ_LATENCY-2:0], hist_ren};
        hist_pipe[0] <= {history_l[hist_addr], history_r[hist_addr]};
        for (int stage = 1; stage < HIST_READ_LATENCY; stage++) begin
            hist_pipe[stage] <= hist_pipe[stage - 1];
        end
    end

    assign st_rvalid = read_pending[1];
    assign st_rdata = read_pipe[1];
    assign hist_rvalid = hist_pending[HIST_READ_LATENCY-1];
    assign {hist_rdata_l, hist_rdata_r} = hist_pipe[HIST_READ_LATENCY-1];

    // request fields stay put until granted
    logic            held = 1'b0;
    logic [CH_W-1:0] held_ch;

    always_ff @(posedge clk) begin
        held <= st_req && !st_gnt;
        held_ch <= st_ch;
        if (held && (!st_req || st_ch != held_ch)) begin
            $display("ERROR cycle %0d: state request changed before its grant", cycle);
            errors++;
        end
    end

    // expected reports
    int unsigned expected_ch [MAX_REPORTS];
    int unsigned expected_lr [MAX_REPORTS];
    int unsigned expected_ph [MAX_REPORTS];
    int unsigned expected_flags [MAX_REPORTS];
    int unsigned expected_alarm [MAX_REPORTS];
    int reports_expected = 0;
    int alarms_expected = 0;
    int reports_seen = 0;
    int alarms_seen = 0;

    always @(posedge clk) begin
        if (rep_valid && rep_ready) begin
            if (reports_seen >= reports_expected) begin
                $display("ERROR cycle %0d: extra report channel %0d flags %0d", cycle, rep_ch, rep_flags);
                errors++;
            end else if (rep_ch != expected_ch[reports_seen] || rep_lr != expected_lr[reports_seen]
                         || rep_ph != expected_ph[reports_seen] || rep_flags != expected_flags[reports_seen]) begin
                $display("ERROR cycle %0d: report %0d channel %0d lr %0d ph %0d flags %0d, expected %0d %0d %0d %0d", cycle,
                         reports_seen, rep_ch, rep_lr, rep_ph, rep_flags, expected_ch[reports_seen],
                         expected_lr[reports_seen], expected_ph[reports_seen], expected_flags[reports_seen]);
                errors++;
            end
            reports_seen++;
        end
        if (alarm_report_valid && alarm_report_ready) begin
            if (alarms_seen >= alarms_expected) begin
                $display("ERROR cycle %0d: extra alarm report %0d", cycle, alarm);
                errors++;
            end else if (alarm != expected_alarm[alarms_seen][0]) begin
                $display("ERROR cycle %0d: alarm report %0d level %0d, expected %0d", cycle, alarms_seen, alarm,
                         expected_alarm[alarms_seen]);
                errors++;
            end
            alarms_seen++;
        end
    end

    // judgement length, from leaving idle to returning
    int busy_start = 0;
    int longest = 0;
    logic was_idle = 1'b1;

    always @(posedge clk) begin
        was_idle <= idle;
        if (was_idle && !idle) begin
            busy_start = cycle;
        end
        if (!was_idle && idle && cycle - busy_start > longest) begin
            longest = cycle - busy_start;
        end
    end

    task automatic settle();
        int quiet;
        quiet = 0;
        while (quiet < 60) begin
            @(negedge clk);
            if (idle && !rep_valid && !alarm_report_valid) begin
                quiet++;
            end else begin
                quiet = 0;
            end
            if (cycle > 2000000) begin
                $fatal(1, "watchdog");
            end
        end
    endtask

    task automatic request(input int ch);
        judge_valid <= 1'b1;
        judge_ch <= CH_W'(ch);
        @(negedge clk);
        judge_valid <= 1'b0;
    endtask

    task automatic clear(input int ch);
        chan_clear_valid <= 1'b1;
        chan_clear_ch <= CH_W'(ch);
        @(negedge clk);
        chan_clear_valid <= 1'b0;
    endtask

    initial begin
        string path;
        string kind;
        string line;
        int file;
        int code;
        int a;
        int b;
        int c;
        int d;
        logic [191:0] word;
        logic [31:0] word_r;
        logic [31:0] word_l;
        int list [$];
        if (!$value$plusargs("stim=%s", path)) begin
            path = "test.txt";
        end
        void'($value$plusargs("grant=%d", grant_percent));
        void'($value$plusargs("ready=%d", ready_percent));
        for (int index = 0; index < 256; index++) begin
            history_r[index] = '0;
            history_l[index] = '0;
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
            upper[ch] = '0;
        end

        // expected reports first, then the script
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fgets(line, file) > 0) begin
            if (line.substr(0, 1) == "R ") begin
                code = $sscanf(line, "R %d %d %d %d", expected_ch[reports_expected], expected_lr[reports_expected],
                               expected_ph[reports_expected], expected_flags[reports_expected]);
                reports_expected++;
            end else if (line.substr(0, 1) == "L ") begin
                code = $sscanf(line, "L %d", expected_alarm[alarms_expected]);
                alarms_expected++;
            end
        end
        $fclose(file);

        // a falling edge at time 0 resets the registers behind closed clock gates
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n <= 1'b1;
        repeat (5) @(negedge clk);
        file = $fopen(path, "r");
        while ($fgets(line, file) > 0) begin
            code = $sscanf(line, "%s", kind);
            if (kind == "U") begin
                code = $sscanf(line, "U %d %h", a, word);
                upper[a] = word;
            end else if (kind == "H") begin
                code = $sscanf(line, "H %d %h %h", a, word_r, word_l);
                history_r[a] = word_r;
                history_l[a] = word_l;
            end else if (kind == "J") begin
                list.delete();
                line = line.substr(2, line.len() - 1);
                while (line.len() > 0) begin
                    code = $sscanf(line, "%d", a);
                    if (code != 1) begin
                        break;
                    end
                    list.push_back(a);
                    while (line.len() > 0 && line.substr(0, 0) != " ") begin
                        line = line.substr(1, line.len() - 1);
                    end
                    while (line.len() > 0 && line.substr(0, 0) == " ") begin
                        line = line.substr(1, line.len() - 1);
                    end
                end
                foreach (list[index]) begin
                    request(list[index]);
                    repeat (6) @(negedge clk);
                end
                settle();
            end else if (kind == "C") begin
                code = $sscanf(line, "C %d", a);
                clear(a);
                settle();
            end else if (kind == "X") begin
                code = $sscanf(line, "X %d %d", a, b);
                request(a);
                repeat (b) @(negedge clk);
                clear(a);
                settle();
            end else if (kind == "A") begin
                chan_clear_all <= 1'b1;
                @(negedge clk);
                chan_clear_all <= 1'b0;
                settle();
            end else if (kind == "ELEV") begin
                code = $sscanf(line, "ELEV %d %d", a, b);
                cfg_elev_we <= 1'b1;
                cfg_elev_ch <= CH_W'(a);
                cfg_elev <= 7'(b);
                @(negedge clk);
                cfg_elev_we <= 1'b0;
            end else if (kind == "THR") begin
                code = $sscanf(line, "THR %d %d", a, b);
                cfg_thr_we <= 1'b1;
                cfg_thr_bin <= 3'(a);
                cfg_thr <= 8'(b);
                @(negedge clk);
                cfg_thr_we <= 1'b0;
            end else if (kind == "COM") begin
                code = $sscanf(line, "COM %d %d %d %d", a, b, c, d);
                cfg_common_we <= 1'b1;
                cfg_wr <= 8'(a);
                cfg_wp <= 8'(b);
                cfg_mc <= 8'(c);
                cfg_m <= 4'(d);
                @(negedge clk);
                cfg_common_we <= 1'b0;
            end else if (kind == "E") begin
                code = $sscanf(line, "E %h %h", word_r, word_l);
                chan_enable <= CHANNELS'(word_r);
                chan_fresh8 <= CHANNELS'(word_l);
                @(negedge clk);
            end
        end
        $fclose(file);
        settle();

        // frozen: a request waits, and the alarm holds through a clear of every decision
        freeze <= 1'b1;
        request(0);
        chan_clear_all <= 1'b1;
        @(negedge clk);
        chan_clear_all <= 1'b0;
        repeat (300) @(negedge clk);
        if (!idle || rep_valid || alarm_report_valid) begin
            $display("ERROR: activity while frozen");
            errors++;
        end
        if (alarm != (alarms_expected > 0 ? expected_alarm[alarms_expected - 1][0] : 1'b0)) begin
            $display("ERROR: alarm %0d while frozen, expected %0d", alarm, alarms_expected > 0 ? expected_alarm[alarms_expected - 1] : 0);
            errors++;
        end

        // released: the cleared decisions take the alarm down, and the dropped request stays dropped
        if (alarm) begin
            expected_alarm[alarms_expected] = 0;
            alarms_expected++;
        end
        freeze <= 1'b0;
        settle();
        if (alarm) begin
            $display("ERROR: alarm still high after the freeze");
            errors++;
        end
        // a freeze in the middle of a judgement drops it without a report
        chan_enable <= '1;
        chan_fresh8 <= '1;
        begin
            int frozen_ch;
            frozen_ch = -1;
            for (int ch = 0; ch < CHANNELS; ch++) begin
                if (frozen_ch < 0 && upper[ch][127:120] >= 8'(NOISE_SETTLE)) begin
                    frozen_ch = ch;
                end
            end
            if (frozen_ch >= 0) begin
                request(frozen_ch);
                while (idle) begin
                    @(negedge clk);
                end
                repeat (20) @(negedge clk);
                freeze <= 1'b1;
                repeat (200) @(negedge clk);
                if (!idle) begin
                    $display("ERROR: judgement still running under freeze");
                    errors++;
                end
                freeze <= 1'b0;
                settle();
            end
        end

        if (reports_seen != reports_expected || alarms_seen != alarms_expected) begin
            $display("ERROR: %0d of %0d reports, %0d of %0d alarm reports", reports_seen, reports_expected, alarms_seen,
                     alarms_expected);
            errors++;
        end
        $display("test_eng: %0d reports, %0d alarm reports, longest judgement %0d cycles, %0d errors", reports_seen,
                 alarms_seen, longest, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
