`timescale 1ns/1ps
module tb_test_eng;
    import dpsd_pkg::*;

    logic clk = 0;
    logic rst_n = 1;
    always #3.5 clk = ~clk;

    logic judge_valid = 0;
    logic [CH_W-1:0] judge_ch = 0;
    logic st_req;
    logic [CH_W-1:0] st_ch;
    logic st_gnt;
    logic [191:0] st_rdata = 0;
    logic st_rvalid = 0;
    logic hist_ren;
    logic [7:0] hist_addr;
    logic [31:0] hist_rdata_r = 0;
    logic [31:0] hist_rdata_l = 0;
    logic hist_rvalid = 0;
    logic cfg_elev_we = 0;
    logic [CH_W-1:0] cfg_elev_ch = 0;
    logic [6:0] cfg_elev = 0;
    logic cfg_thr_we = 0;
    logic [2:0] cfg_thr_bin = 0;
    logic [7:0] cfg_thr = 0;
    logic cfg_common_we = 0;
    logic [7:0] cfg_wr = 0, cfg_wp = 0, cfg_mc = 0;
    logic [3:0] cfg_m = 0;
    logic idle, rep_valid, alarm, alarm_report_valid;
    logic [CH_W-1:0] rep_ch;
    logic [7:0] rep_lr, rep_ph;
    logic [3:0] rep_flags;

    test_eng dut (
        .clk, .rst_n, .scan_en(1'b0), .judge_valid, .judge_ch,
        .chan_enable({CHANNELS{1'b1}}), .chan_fresh8({CHANNELS{1'b1}}),
        .chan_clear_valid(1'b0), .chan_clear_ch('0), .chan_clear_all(1'b0),
        .st_req, .st_ch, .st_gnt, .st_rdata, .st_rvalid,
        .hist_ren, .hist_addr, .hist_rdata_r, .hist_rdata_l, .hist_rvalid,
        .cfg_elev_we, .cfg_elev_ch, .cfg_elev, .cfg_thr_we, .cfg_thr_bin, .cfg_thr,
        .cfg_common_we, .cfg_wr, .cfg_wp, .cfg_mc, .cfg_m,
        .freeze(1'b0), .idle, .rep_valid, .rep_ready(1'b1), .rep_ch, .rep_lr, .rep_ph, .rep_flags,
        .alarm, .alarm_report_valid, .alarm_report_ready(1'b1)
    );

    logic [31:0] words_r [8];
    logic [31:0] words_l [8];
    logic [31:0] noise_r, noise_l;
    logic [2:0] gnt_delay;

    assign st_gnt = st_req;

    logic [1:0] st_pipe;
    logic [7:0] hist_pipe_addr [2];
    logic [1:0] hist_pipe;

    always_ff @(posedge clk) begin
        st_pipe <= {st_pipe[0], st_req & st_gnt};
        st_rvalid <= st_pipe[0];
        st_rdata <= {noise_l, noise_r, 8'd16, 120'd0};
        hist_pipe <= {hist_pipe[0], hist_ren};
        hist_pipe_addr[0] <= hist_addr;
        hist_pipe_addr[1] <= hist_pipe_addr[0];
        hist_rvalid <= hist_pipe[0];
        hist_rdata_r <= words_r[hist_pipe_addr[0][2:0]];
        hist_rdata_l <= words_l[hist_pipe_addr[0][2:0]];
    end

    integer file, count, errors, items;
    integer ch, lr, ph, flags, alarm_expected;
    integer values [24];

    initial begin
        // a falling edge at time 0 resets the registers behind closed clock gates
        rst_n = 0;
        errors = 0;
        count = 0;
        file = $fopen("vectors.txt", "r");
        repeat (5) @(negedge clk);
        rst_n = 1;
        @(negedge clk);
        for (int bin = 0; bin < 8; bin++) begin
            items = $fscanf(file, "%h", values[bin]);
            cfg_thr_we <= 1;
            cfg_thr_bin <= 3'(bin);
            cfg_thr <= 8'(values[bin]);
            @(negedge clk);
        end
        cfg_thr_we <= 0;
        items = $fscanf(file, "%h %h %h %h", values[0], values[1], values[2], values[3]);
        cfg_common_we <= 1;
        cfg_wr <= 8'(values[0]);
        cfg_wp <= 8'(values[1]);
        cfg_mc <= 8'(values[2]);
        cfg_m <= 4'(values[3]);
        @(negedge clk);
        cfg_common_we <= 0;
        for (int c = 0; c < CHANNELS; c++) begin
            items = $fscanf(file, "%h", values[c]);
            cfg_elev_we <= 1;
            cfg_elev_ch <= 5'(c);
            cfg_elev <= 7'(values[c]);
            @(negedge clk);
        end
        cfg_elev_we <= 0;
        while (!$feof(file)) begin
            items = $fscanf(file, "%h %h %h", ch, noise_r, noise_l);
            if (items != 3) break;
            for (int e = 0; e < 8; e++) begin
                items = $fscanf(file, "%h %h", words_r[e], words_l[e]);
            end
            items = $fscanf(file, "%h %h %h %h", lr, ph, flags, alarm_expected);
            judge_valid <= 1;
            judge_ch <= 5'(ch);
            @(negedge clk);
            judge_valid <= 0;
            while (!rep_valid) @(negedge clk);
            if (rep_ch != 5'(ch) || rep_lr != 8'(lr) || rep_ph != 8'(ph) || rep_flags != 4'(flags)) begin
                $display("MISMATCH %0d: ch %0d got lr %0d ph %0d flags %0h, expected lr %0d ph %0d flags %0h",
                         count, ch, $signed(rep_lr), rep_ph, rep_flags, $signed(8'(lr)), ph, flags);
                errors++;
            end
            @(negedge clk);
            repeat (3) @(negedge clk);
            if (alarm != alarm_expected[0]) begin
                $display("ALARM MISMATCH %0d: got %0d expected %0d", count, alarm, alarm_expected);
                errors++;
            end
            if (count < 3 || count % 100 == 0) $display("t=%0t judgement %0d ch %0d lr %0d ph %0d flags %0h alarm %0d", $time, count, ch, $signed(rep_lr), rep_ph, rep_flags, alarm);
            count++;
        end
        $display("%0d judgements, %0d errors", count, errors);
        if (errors == 0) $display("PASS"); else $display("FAIL");
        $finish;
    end
endmodule
