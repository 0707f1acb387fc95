`timescale 1ns/1ps

module sums_read_tb;

    import dpsd_pkg::*;

    localparam realtime CORE_PERIOD = 6.982;
    localparam int DUMP_DELAY = CORR_LATENCY + 3;

    typedef byte unsigned bytes_t[$];

    logic                     clk_core = 0;
    logic                     rst_n = 0;
    logic                     clk;
    logic                     clk_div4;
    logic                     rst_core_n;
    logic                     rst_div4_n;
    logic                     arm = 0;
    logic                     cancel = 0;
    logic                     cancel_all = 0;
    logic [CH_W-1:0]          channel = 0;
    logic                     busy;
    logic                     dump_valid = 0;
    logic [CH_W-1:0]          dump_ch = 0;
    logic [7:0]               dump_epoch = 0;
    logic [6*ACC_W-1:0]       dump_r = 0;
    logic [6*ACC_W-1:0]       dump_l = 0;
    logic [BLOCK_COUNT_W-1:0] block_count = 0;
    logic [7:0]               frame_cycle = 8'd100;
    logic                     sums_valid;
    logic                     sums_sent;
    logic [CH_W-1:0]          sums_ch;
    logic [BLOCK_COUNT_W-1:0] sums_block;
    logic [7:0]               sums_epoch;
    logic [12*ACC_W-1:0]      sums_values;
    logic [3:0]               tx_d;
    logic                     tx_frame;
    logic                     alarm_pin;
    logic                     irq_pin;
    logic                     bist_status_pin;

    logic unused_clk_rhcp;
    logic unused_clk_lhcp;
    logic unused_clk_hrx;
    logic unused_rst_rhcp_n;
    logic unused_rst_lhcp_n;
    logic unused_rst_hrx_n;
    logic unused_ingest_reset_r;
    logic unused_ingest_reset_l;
    logic unused_ready;

    int errors;

    clk_rst u_clk_rst (
        .clk_core      (clk_core),
        .rhcp_clk      (1'b0),
        .lhcp_clk      (1'b0),
        .host_rx_clk   (1'b0),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .soft_reset_r  (1'b0),
        .soft_reset_l  (1'b0),
        .clk           (clk),
        .clk_rhcp      (unused_clk_rhcp),
        .clk_lhcp      (unused_clk_lhcp),
        .clk_hrx       (unused_clk_hrx),
        .clk_div4      (clk_div4),
        .rst_core_n    (rst_core_n),
        .rst_div4_n    (rst_div4_n),
        .rst_rhcp_n    (unused_rst_rhcp_n),
        .rst_lhcp_n    (unused_rst_lhcp_n),
        .rst_hrx_n     (unused_rst_hrx_n),
        .ingest_reset_r(unused_ingest_reset_r),
        .ingest_reset_l(unused_ingest_reset_l)
    );

    sums_read u_sums (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .arm        (arm),
        .cancel     (cancel),
        .cancel_all (cancel_all),
        .channel    (channel),
        .busy       (busy),
        .dump_valid (dump_valid),
        .dump_ch    (dump_ch),
        .dump_epoch (dump_epoch),
        .dump_r     (dump_r),
        .dump_l     (dump_l),
        .block_count(block_count),
        .frame_cycle(frame_cycle),
        .rep_valid  (sums_valid),
        .rep_sent   (sums_sent),
        .rep_ch     (sums_ch),
        .rep_block  (sums_block),
        .rep_epoch  (sums_epoch),
        .rep_sums   (sums_values),
        .scan_en    (1'b0)
    );

    // the report link with every other kind idle
    host_tx u_tx (
        .clk               (clk),
        .rst_n             (rst_div4_n),
        .clk_div4          (clk_div4),
        .block_count       (block_count),
        .status_req        (1'b0),
        .status_enable     (32'd0),
        .status_flags      (8'd0),
        .status_dropped    (16'd0),
        .status_lost       (16'd0),
        .status_rx_errors  (8'd0),
        .status_rejects    (8'd0),
        .status_sweep      (16'd0),
        .status_loop_update(16'd0),
        .status_loop_wait  (16'd0),
        .status_bist_cycles(16'd0),
        .chan_valid        (1'b0),
        .chan_ready        (unused_ready),
        .chan_ch           (5'd0),
        .chan_lr           (8'd0),
        .chan_ph           (8'd0),
        .chan_flags        (4'd0),
        .alarm_valid       (1'b0),
        .alarm_ready       (),
        .alarm_level       (1'b0),
        .bist_valid        (1'b0),
        .bist_ready        (),
        .bist_pass         (1'b0),
        .bist_fail         (9'd0),
        .bist_cycles       (16'd0),
        .reject_valid      (1'b0),
        .reject_ready      (),
        .reject_type       (8'd0),
        .reject_ch         (8'd0),
        .pps_valid         (1'b0),
        .pps_ready         (),
        .pps_block         (24'd0),
        .pps_cycle         (8'd0),
        .ingest_valid      (1'b0),
        .ingest_ready      (),
        .ingest_ports      (2'd0),
        .sums_valid        (sums_valid),
        .sums_sent         (sums_sent),
        .sums_ch           (sums_ch),
        .sums_block        (sums_block),
        .sums_epoch        (sums_epoch),
        .sums_values       (sums_values),
        .alarm_in          (1'b0),
        .bist_status_in    (1'b0),
        .tx_d              (tx_d),
        .tx_frame          (tx_frame),
        .alarm_pin         (alarm_pin),
        .irq_pin           (irq_pin),
        .bist_status_pin   (bist_status_pin),
        .scan_en           (1'b0)
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    task automatic check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    function automatic string hex(bytes_t data);
        string text = "";
        foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    // reports as byte strings, checked in order
    bytes_t expected[$];
    byte unsigned nibbles[$];
    int reports;
    bit in_frame;

    task automatic finish_report();
        bytes_t data;
        for (int i = 0; i + 1 < nibbles.size(); i += 2) data.push_back(8'({nibbles[i][3:0], nibbles[i + 1][3:0]}));
        reports++;
        if (expected.size() == 0) begin
            check(0, $sformatf("unexpected report %s", hex(data)));
        end else begin
            bytes_t want = expected.pop_front();
            check(data == want, $sformatf("report %s, %s expected", hex(data), hex(want)));
        end
    endtask

    always @(negedge clk_div4) begin
        if (rst_div4_n) begin
            if (tx_frame) begin
                if (!in_frame) nibbles.delete();
                in_frame = 1;
                nibbles.push_back(8'(tx_d));
            end else if (in_frame) begin
                in_frame = 0;
                finish_report();
            end
        end
    end

    always @(negedge clk) begin
        if (rst_div4_n && irq_pin) check(0, "irq raised by a SUMS report");
    end

    function automatic bytes_t sums_bytes(int ch, int block, int epoch, bit [12*ACC_W-1:0] values);
        bytes_t data = '{8'h88, 8'(ch), 8'(block >> 16), 8'(block >> 8), 8'(block), 8'(epoch)};
        for (int k = 0; k < 12; k++) begin
            bit [23:0] wide = 24'($signed(values[ACC_W*k +: ACC_W]));
            data.push_back(wide[23:16]);
            data.push_back(wide[15:8]);
            data.push_back(wide[7:0]);
        end
        return data;
    endfunction

    function automatic bit [6*ACC_W-1:0] random_port();
        bit [6*ACC_W-1:0] words;
        for (int k = 0; k < 6; k++) words[ACC_W*k +: ACC_W] = ACC_W'($urandom_range(0, 1048574) - 524287);
        return words;
    endfunction

    // host side: one packet's effect for a cycle, set after a rising edge
    task automatic pulse_arm(int ch);
        @(posedge clk);
        #0.5;
        arm = 1;
        channel = CH_W'(ch);
        @(posedge clk);
        #0.5;
        arm = 0;
        channel = $urandom;
        check(busy, $sformatf("READ_SUMS of channel %0d not in progress", ch));
    endtask

    task automatic pulse_cancel(int ch, bit all);
        @(posedge clk);
        #0.5;
        cancel = !all;
        cancel_all = all;
        channel = CH_W'(ch);
        @(posedge clk);
        #0.5;
        cancel = 0;
        cancel_all = 0;
        channel = $urandom;
    endtask

    // scheduler side: one dump, with the block counter and frame cycle it sees
    task automatic dump(int ch, int epoch, int block, int cycle, bit [6*ACC_W-1:0] rhcp, bit [6*ACC_W-1:0] lhcp);
        @(posedge clk);
        #0.5;
        dump_valid = 1;
        dump_ch = CH_W'(ch);
        dump_epoch = 8'(epoch);
        dump_r = rhcp;
        dump_l = lhcp;
        block_count = BLOCK_COUNT_W'(block);
        frame_cycle = 8'(cycle);
        @(posedge clk);
        #0.5;
        dump_valid = 0;
        dump_r = random_port();
        dump_l = random_port();
        dump_epoch = $urandom;
        block_count = $urandom;
        frame_cycle = $urandom;
    endtask

    task automatic wait_free();
        int patience = 2000;
        while ((busy || tx_frame || expected.size() != 0) && patience > 0) begin
            @(posedge clk);
            patience--;
        end
        check(patience > 0, "capture not freed");
        repeat (10) @(posedge clk);
    endtask

    task automatic expect_quiet(string what);
        int count = reports;
        repeat (400) @(posedge clk);
        check(!sums_valid && !tx_frame && reports == count, $sformatf("report after %s", what));
    endtask

    initial begin
        bit [6*ACC_W-1:0] rhcp;
        bit [6*ACC_W-1:0] lhcp;

        #100;
        @(posedge clk_core);
        #1 rst_n = 1;
        repeat (20) @(posedge clk);
        check(!busy && !sums_valid, "capture in progress after reset");

        $display("dumps of other channels pass, the armed channel's dump is reported");
        rhcp = random_port();
        lhcp = random_port();
        pulse_arm(5);
        dump(3, 9, 1000, 100, random_port(), random_port());
        dump(6, 9, 1000, 107, random_port(), random_port());
        check(busy && !sums_valid, "capture taken from another channel");
        expected.push_back(sums_bytes(5, 1000, 200, {lhcp, rhcp}));
        dump(5, 200, 1000, 114, rhcp, lhcp);
        check(sums_valid && sums_ch == 5 && sums_block == 1000 && sums_epoch == 200 && sums_values == {lhcp, rhcp},
              "capture of channel 5");
        // a later dump of the channel while the report waits leaves the capture alone
        dump(5, 201, 1003, 114, random_port(), random_port());
        wait_free();

        $display("full-scale sums and the block counter at its wrap");
        rhcp = {20'h7ffff, 20'h80001, 20'h00000, 20'hfffff, 20'h00001, 20'h7ffff};
        lhcp = {20'h80001, 20'h7ffff, 20'hfffff, 20'h00000, 20'h80001, 20'h12345};
        pulse_arm(CHANNELS - 1);
        expected.push_back(sums_bytes(CHANNELS - 1, 24'hffffff, 0, {lhcp, rhcp}));
        dump(CHANNELS - 1, 0, 24'hffffff, 200, rhcp, lhcp);
        wait_free();

        $display("a dump after the next frame started belongs to the frame before");
        pulse_arm(CHANNELS - 1);
        rhcp = random_port();
        lhcp = random_port();
        expected.push_back(sums_bytes(CHANNELS - 1, 24'hffffff, 3, {lhcp, rhcp}));
        dump(CHANNELS - 1, 3, 0, DUMP_DELAY, rhcp, lhcp);
        wait_free();
        pulse_arm(CHANNELS - 1);
        expected.push_back(sums_bytes(CHANNELS - 1, 4095, 4, {lhcp, rhcp}));
        dump(CHANNELS - 1, 4, 4096, 1, rhcp, lhcp);
        wait_free();
        pulse_arm(16);
        expected.push_back(sums_bytes(16, 4096, 5, {lhcp, rhcp}));
        dump(16, 5, 4096, DUMP_DELAY + 1, rhcp, lhcp);
        wait_free();

        $display("a disable of another channel leaves the capture armed");
        pulse_arm(2);
        pulse_cancel(3, 0);
        check(busy, "capture of channel 2 cancelled by a disable of channel 3");
        rhcp = random_port();
        lhcp = random_port();
        expected.push_back(sums_bytes(2, 77, 12, {lhcp, rhcp}));
        dump(2, 12, 77, 50, rhcp, lhcp);
        wait_free();

        $display("a disable of the armed channel cancels the capture");
        pulse_arm(2);
        pulse_cancel(2, 0);
        check(!busy, "capture of channel 2 still in progress after its disable");
        dump(2, 13, 80, 50, random_port(), random_port());
        expect_quiet("a disable");

        $display("a reset of RHCP or BIST_START cancels the capture");
        pulse_arm(0);
        pulse_cancel(9, 1);
        check(!busy, "capture still in progress after cancel_all");
        dump(0, 1, 90, 50, random_port(), random_port());
        expect_quiet("cancel_all");

        $display("a dump in the cycle of the disable is still captured");
        pulse_arm(8);
        rhcp = random_port();
        lhcp = random_port();
        expected.push_back(sums_bytes(8, 91, 66, {lhcp, rhcp}));
        fork
            dump(8, 66, 91, 50, rhcp, lhcp);
            pulse_cancel(8, 0);
        join
        wait_free();

        $display("a cancel after the capture keeps the report");
        pulse_arm(9);
        rhcp = random_port();
        lhcp = random_port();
        expected.push_back(sums_bytes(9, 92, 67, {lhcp, rhcp}));
        dump(9, 67, 92, 50, rhcp, lhcp);
        pulse_cancel(9, 1);
        wait_free();

        $display("a dump in the cycle of the READ_SUMS is not captured");
        rhcp = random_port();
        lhcp = random_port();
        fork
            dump(11, 40, 300, 60, random_port(), random_port());
            pulse_arm(11);
        join
        repeat (5) @(posedge clk);
        check(busy && !sums_valid, "dump in the cycle of the READ_SUMS captured");
        expected.push_back(sums_bytes(11, 301, 41, {lhcp, rhcp}));
        dump(11, 41, 301, 60, rhcp, lhcp);
        wait_free();

        $display("a dump in the cycle before the READ_SUMS is not captured");
        rhcp = random_port();
        lhcp = random_port();
        fork
            dump(12, 70, 400, 67, random_port(), random_port());
            begin
                @(posedge clk);
                pulse_arm(12);
            end
        join
        repeat (5) @(posedge clk);
        check(busy && !sums_valid, "dump in the cycle before the READ_SUMS captured");
        expected.push_back(sums_bytes(12, 401, 71, {lhcp, rhcp}));
        dump(12, 71, 401, 67, rhcp, lhcp);
        wait_free();

        check(reports == 10, $sformatf("%0d reports, 10 expected", reports));
        if (errors == 0) $display("PASS sums_read (%0d reports)", reports);
        else $display("FAIL sums_read: %0d errors", errors);
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL sums_read: watchdog");
        $finish;
    end

endmodule
