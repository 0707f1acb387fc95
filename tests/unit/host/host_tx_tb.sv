`timescale 1ns/1ps

module host_tx_tb;

    import dpsd_pkg::*;

    localparam realtime CORE_PERIOD = 6.982;

    logic        clk_core = 0;
    logic        rst_n = 0;
    logic        clk;
    logic        clk_div4;
    logic        rst_core_n;
    logic [23:0] block_count = 0;
    logic        status_req = 0;
    logic [31:0] status_enable = 0;
    logic [7:0]  status_flags = 0;
    logic [15:0] status_dropped = 0;
    logic [15:0] status_lost = 0;
    logic [7:0]  status_rx_errors = 0;
    logic [7:0]  status_rejects = 0;
    logic [15:0] status_sweep = 0;
    logic [15:0] status_loop_update = 0;
    logic [15:0] status_loop_wait = 0;
    logic [15:0] status_bist_cycles = 0;
    logic        chan_valid = 0;
    logic        chan_ready;
    logic [4:0]  chan_ch = 0;
    logic [7:0]  chan_lr = 0;
    logic [7:0]  chan_ph = 0;
    logic [3:0]  chan_flags = 0;
    logic        alarm_valid = 0;
    logic        alarm_ready;
    logic        alarm_level = 0;
    logic        bist_valid = 0;
    logic        bist_ready;
    logic        bist_pass = 0;
    logic [8:0]  bist_fail = 0;
    logic [15:0] bist_cycles = 0;
    logic        reject_valid = 0;
    logic        reject_ready;
    logic [7:0]  reject_type = 0;
    logic [4:0]  reject_ch = 0;
    logic        pps_valid = 0;
    logic        pps_ready;
    logic [23:0] pps_block = 0;
    logic [7:0]  pps_cycle = 0;
    logic        ingest_valid = 0;
    logic        ingest_ready;
    logic [1:0]  ingest_ports = 0;
    logic        sums_valid = 0;
    logic        sums_sent;
    logic [4:0]  sums_ch = 0;
    logic [23:0] sums_block = 0;
    logic [7:0]  sums_epoch = 0;
    logic [239:0] sums_values = 0;
    logic        alarm_in = 0;
    logic        bist_status_in = 0;
    logic [3:0]  tx_d;
    logic        tx_frame;
    logic        alarm_pin;
    logic        irq_pin;
    logic        bist_status_pin;

    logic unused_clk_rhcp;
    logic unused_clk_lhcp;
    logic unused_clk_hrx;
    logic unused_rst_rhcp_n;
    logic unused_rst_lhcp_n;
    logic unused_rst_hrx_n;
    logic unused_ingest_reset_r;
    logic unused_ingest_reset_l;

    int errors;
    bit counting = 1;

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
        .rst_rhcp_n    (unused_rst_rhcp_n),
        .rst_lhcp_n    (unused_rst_lhcp_n),
        .rst_hrx_n     (unused_rst_hrx_n),
        .ingest_reset_r(unused_ingest_reset_r),
        .ingest_reset_l(unused_ingest_reset_l)
    );

    host_tx dut (
        .rst_n  (rst_core_n),
        .scan_en(1'b0),
        .*
    );

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    task automatic check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // expected reports of each kind, as byte strings, and the order in which the link sent them
    typedef byte unsigned bytes_t[$];
    bytes_t expected[int][$];
    byte unsigned sent_types[$];
    int sent_count;

    function automatic string hex(bytes_t data);
        string text = "";
        foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
        return text;
    endfunction

    function automatic bit irq_kind(byte unsigned kind);
        return kind == 8'h83 || kind == 8'h84 || kind == 8'h85 || kind == 8'h87;
    endfunction

    // report link monitor, sampled on the falling edge of clk_div4
    bit in_frame;
    int gap = 2;
    byte unsigned nibbles[$];
    bit irq_last;
    bit irq_rose_at_start;
    realtime last_status_req = -1;
    realtime last_irq_rise = -1;

    always @(negedge clk_div4) begin
        byte unsigned kind;
        if (rst_core_n) begin
            if (irq_pin && !irq_last) begin
                check(tx_frame && !in_frame, "irq rose outside the start of a report");
                irq_rose_at_start = 1;
                last_irq_rise = $realtime;
            end
            if (!irq_pin && irq_last) check(last_status_req > last_irq_rise, "irq fell with no STATUS_REQUEST after its rise");
            irq_last = irq_pin;
            if (tx_frame) begin
                if (!in_frame) begin
                    check(gap >= 2, $sformatf("frame low for %0d cycles between reports", gap));
                    in_frame = 1;
                    nibbles.delete();
                end
                nibbles.push_back(8'(tx_d));
                if (nibbles.size() == 2) begin
                    kind = {nibbles[0][3:0], nibbles[1][3:0]};
                    if (irq_kind(kind)) check(irq_pin, $sformatf("irq low at the start of report %02x", kind));
                    else check(!irq_rose_at_start, $sformatf("irq rose with report %02x", kind));
                    irq_rose_at_start = 0;
                end
            end else begin
                check(tx_d == 0, "tx_d not zero between reports");
                if (in_frame) finish_report();
                in_frame = 0;
                gap++;
            end
        end
    end

    task automatic finish_report();
        bytes_t data;
        byte unsigned kind;
        gap = 0;
        check(nibbles.size() % 2 == 0, $sformatf("report of %0d nibbles", nibbles.size()));
        for (int i = 0; i + 1 < nibbles.size(); i += 2) data.push_back(8'({nibbles[i][3:0], nibbles[i + 1][3:0]}));
        kind = data[0];
        sent_types.push_back(kind);
        sent_count++;
        if (!expected.exists(kind) || expected[kind].size() == 0) begin
            check(0, $sformatf("unexpected report %s", hex(data)));
        end else begin
            bytes_t want = expected[kind].pop_front();
            check(data == want, $sformatf("report %s, %s expected", hex(data), hex(want)));
        end
    endtask

    // producers: fields set after a rising edge, taken at the first edge with ready high
    task automatic offer_channel(bit [4:0] ch, bit [7:0] lr, bit [7:0] ph, bit [3:0] flags);
        #0.5;
        chan_valid = 1;
        chan_ch = ch;
        chan_lr = lr;
        chan_ph = ph;
        chan_flags = flags;
        do @(negedge clk); while (!chan_ready);
        expected[8'h82].push_back('{8'h82, 8'(ch), lr, ph, 8'(flags), block_count[23:16], block_count[15:8], block_count[7:0]});
        @(posedge clk);
        #0.5 chan_valid = 0;
    endtask

    task automatic offer_alarm(bit level);
        #0.5;
        alarm_valid = 1;
        alarm_level = level;
        do @(negedge clk); while (!alarm_ready);
        expected[8'h83].push_back('{8'h83, 8'(level), block_count[23:16], block_count[15:8], block_count[7:0]});
        @(posedge clk);
        #0.5 alarm_valid = 0;
    endtask

    task automatic offer_bist(bit pass, bit [8:0] fail, bit [15:0] cycles);
        #0.5;
        bist_valid = 1;
        bist_pass = pass;
        bist_fail = fail;
        bist_cycles = cycles;
        do @(negedge clk); while (!bist_ready);
        expected[8'h84].push_back('{8'h84, 8'(pass), 8'(fail[8]), fail[7:0], cycles[15:8], cycles[7:0]});
        @(posedge clk);
        #0.5 bist_valid = 0;
    endtask

    task automatic offer_reject(bit [7:0] kind, bit [4:0] ch);
        #0.5;
        reject_valid = 1;
        reject_type = kind;
        reject_ch = ch;
        do @(negedge clk); while (!reject_ready);
        expected[8'h85].push_back('{8'h85, kind, 8'(ch)});
        @(posedge clk);
        #0.5 reject_valid = 0;
    endtask

    task automatic offer_pps(bit [23:0] block, bit [7:0] cycle);
        #0.5;
        pps_valid = 1;
        pps_block = block;
        pps_cycle = cycle;
        do @(negedge clk); while (!pps_ready);
        expected[8'h86].push_back('{8'h86, block[23:16], block[15:8], block[7:0], cycle});
        @(posedge clk);
        #0.5 pps_valid = 0;
    endtask

    // the capture stays put until the report has left, as in sums_read
    int sums_reports;

    function automatic bytes_t sums_bytes(bit [4:0] ch, bit [23:0] block, bit [7:0] epoch, bit [239:0] values);
        bytes_t data = '{8'h88, 8'(ch), block[23:16], block[15:8], block[7:0], epoch};
        for (int k = 0; k < 12; k++) begin
            bit [23:0] wide = 24'($signed(values[20*k +: 20]));
            data.push_back(wide[23:16]);
            data.push_back(wide[15:8]);
            data.push_back(wide[7:0]);
        end
        return data;
    endfunction

    task automatic offer_sums(bit [4:0] ch, bit [23:0] block, bit [7:0] epoch, bit [239:0] values);
        #0.5;
        sums_valid = 1;
        sums_ch = ch;
        sums_block = block;
        sums_epoch = epoch;
        sums_values = values;
        expected[8'h88].push_back(sums_bytes(ch, block, epoch, values));
        do @(posedge clk); while (!sums_sent);
        check(!tx_frame, "capture released before its report ended");
        sums_reports++;
        #0.5 sums_valid = 0;
        sums_values = '1;
        sums_block = '1;
    endtask

    function automatic bit [239:0] random_sums();
        bit [239:0] values;
        for (int k = 0; k < 12; k++) values[20*k +: 20] = 20'($urandom_range(0, 1048574) - 524287);
        return values;
    endfunction

    always @(posedge clk) begin
        if (sums_sent) check(sums_valid, "sums_sent without a capture");
    end

    task automatic offer_ingest(bit [1:0] ports);
        #0.5;
        ingest_valid = 1;
        ingest_ports = ports;
        do @(negedge clk); while (!ingest_ready);
        expected[8'h87].push_back('{8'h87, 8'(ports), block_count[23:16], block_count[15:8], block_count[7:0]});
        @(posedge clk);
        #0.5 ingest_valid = 0;
    endtask

    function automatic bytes_t status_bytes();
        return '{8'h81, block_count[23:16], block_count[15:8], block_count[7:0],
                 status_enable[31:24], status_enable[23:16], status_enable[15:8], status_enable[7:0],
                 status_flags, status_dropped[15:8], status_dropped[7:0], status_lost[15:8], status_lost[7:0],
                 status_rx_errors, status_rejects, status_sweep[15:8], status_sweep[7:0],
                 status_loop_update[15:8], status_loop_update[7:0], status_loop_wait[15:8], status_loop_wait[7:0],
                 status_bist_cycles[15:8], status_bist_cycles[7:0]};
    endfunction

    task automatic randomize_status();
        status_enable = $urandom;
        status_flags = 8'($urandom);
        status_dropped = 16'($urandom);
        status_lost = 16'($urandom);
        status_rx_errors = 8'($urandom);
        status_rejects = 8'($urandom);
        status_sweep = 16'($urandom);
        status_loop_update = 16'($urandom);
        status_loop_wait = 16'($urandom);
        status_bist_cycles = 16'($urandom);
        block_count = 24'($urandom);
    endtask

    // a one-cycle STATUS_REQUEST; the caller says whether it adds a STATUS report
    task automatic request_status(bit adds_report);
        #0.5;
        status_req = 1;
        last_status_req = $realtime;
        if (adds_report) expected[8'h81].push_back(status_bytes());
        @(posedge clk);
        #0.5 status_req = 0;
    endtask

    task automatic wait_idle();
        int patience = 20000;
        bit busy;
        do begin
            @(posedge clk);
            patience--;
            busy = tx_frame || dut.pending != 0;
            foreach (expected[kind]) if (expected[kind].size() != 0) busy = 1;
        end while (busy && patience > 0);
        check(patience > 0, "reports still due");
        repeat (20) @(posedge clk);
    endtask

    task automatic wait_sending(byte unsigned kind);
        int count = sent_count;
        wait (tx_frame);
        repeat (8) @(posedge clk);
    endtask

    task automatic expect_order(byte unsigned order[$]);
        check(sent_types.size() == order.size(), $sformatf("%0d reports, %0d expected", sent_types.size(), order.size()));
        foreach (order[i]) if (i < sent_types.size())
            check(sent_types[i] == order[i], $sformatf("report %0d is %02x, %02x expected", i, sent_types[i], order[i]));
        sent_types.delete();
    endtask

    always @(posedge clk) begin
        if (counting && $urandom_range(0, 40) == 0) begin
            #0.2 block_count = block_count + 1;
        end
    end

    initial begin
        #100;
        @(posedge clk_core);
        #1 rst_n = 1;
        repeat (10) @(posedge clk);
        check(!tx_frame && !irq_pin && !alarm_pin && !bist_status_pin && tx_d == 0, "link not quiet after reset");

        $display("one report of each kind");
        @(posedge clk);
        offer_channel(5'd23, 8'h9c, 8'h41, 4'b1011);
        wait_idle();
        offer_pps(24'h123456, 8'd200);
        wait_idle();
        randomize_status();
        @(posedge clk);
        request_status(1);
        wait_idle();
        offer_alarm(1);
        wait_idle();
        offer_reject(8'h01, 5'd30);
        wait_idle();
        offer_ingest(2'b11);
        wait_idle();
        offer_bist(1, 9'h1a5, 16'd5126);
        wait_idle();
        offer_sums(5'd17, 24'hfedcba, 8'd201, random_sums());
        wait_idle();
        expect_order('{8'h82, 8'h86, 8'h81, 8'h83, 8'h85, 8'h87, 8'h84, 8'h88});

        $display("SUMS report bytes, sums sign-extended to 24 bits");
        begin
            bit [239:0] values;
            bytes_t want;
            values = {20'h7ffff, 20'h80001, 20'hfffff, 20'h00000, 20'h00001, 20'h004d2,
                      20'hffb2e, 20'h12345, 20'hedcbb, 20'h40000, 20'hbffff, 20'h00010};
            want = '{8'h88, 8'h0b, 8'h01, 8'h02, 8'h03, 8'h07,
                     8'h00, 8'h00, 8'h10, 8'hfb, 8'hff, 8'hff, 8'h04, 8'h00, 8'h00, 8'hfe, 8'hdc, 8'hbb,
                     8'h01, 8'h23, 8'h45, 8'hff, 8'hfb, 8'h2e, 8'h00, 8'h04, 8'hd2, 8'h00, 8'h00, 8'h01,
                     8'h00, 8'h00, 8'h00, 8'hff, 8'hff, 8'hff, 8'hf8, 8'h00, 8'h01, 8'h07, 8'hff, 8'hff};
            check(sums_bytes(5'd11, 24'h010203, 8'd7, values) == want, "SUMS bytes of the reference values");
            offer_sums(5'd11, 24'h010203, 8'd7, values);
            wait_idle();
            expect_order('{8'h88});
        end

        $display("irq cleared by STATUS_REQUEST");
        check(irq_pin, "irq low after ALARM, REJECT, INGEST and BIST reports");
        @(posedge clk);
        request_status(1);
        repeat (16) @(posedge clk);
        check(!irq_pin, "irq still high after STATUS_REQUEST");
        wait_idle();
        check(!irq_pin, "irq raised by a STATUS report");
        offer_pps(24'h000001, 8'd3);
        offer_channel(5'd1, 8'h01, 8'h02, 4'b0001);
        offer_sums(5'd2, 24'h000002, 8'd9, random_sums());
        wait_idle();
        check(!irq_pin, "irq raised by a PPS, CHANNEL or SUMS report");
        sent_types.delete();

        $display("all kinds due at once");
        @(posedge clk);
        randomize_status();
        fork
            offer_sums(5'd4, 24'h345678, 8'd255, random_sums());
            offer_channel(5'd7, 8'h11, 8'h22, 4'b0010);
            offer_alarm(0);
            offer_bist(0, 9'h100, 16'd5126);
            offer_reject(8'h06, 5'd0);
            offer_pps(24'habcdef, 8'd255);
            offer_ingest(2'b01);
            request_status(1);
        join
        wait_idle();
        expect_order('{8'h84, 8'h83, 8'h82, 8'h86, 8'h85, 8'h87, 8'h81, 8'h88});

        $display("SUMS behind CHANNEL reports and a REJECT that come while it waits");
        fork
            offer_sums(5'd9, 24'h000777, 8'd1, random_sums());
            begin
                for (int i = 0; i < 3; i++) offer_channel(5'(i + 10), 8'(i), 8'(i), 4'(i));
            end
            begin
                repeat (30) @(posedge clk);
                offer_reject(8'h09, 5'd18);
            end
        join
        wait_idle();
        expect_order('{8'h82, 8'h82, 8'h82, 8'h85, 8'h88});

        $display("reports queued while STATUS is on the link");
        request_status(1);
        wait_sending(8'h81);
        fork
            offer_channel(5'd2, 8'h33, 8'h44, 4'b0100);
            offer_pps(24'h000100, 8'd9);
            offer_alarm(1);
        join
        wait_idle();
        expect_order('{8'h81, 8'h83, 8'h82, 8'h86});

        $display("CHANNEL report ahead of a STATUS_REQUEST flood");
        counting = 0;
        request_status(1);
        wait_sending(8'h81);
        offer_channel(5'd6, 8'h55, 8'h66, 4'b0001);
        request_status(1);
        // requests every 12 cycles until the first STATUS has left and for 40 cycles after it
        while (sent_types.size() == 0) begin
            repeat (11) @(posedge clk);
            request_status(0);
        end
        repeat (4) begin
            repeat (9) @(posedge clk);
            request_status(0);
        end
        wait_idle();
        expect_order('{8'h81, 8'h82, 8'h81});
        counting = 1;

        $display("CHANNEL reports back to back");
        fork
            for (int i = 0; i < 6; i++) offer_channel(5'(i), 8'(i * 3), 8'(i * 5), 4'(i));
            offer_reject(8'h02, 5'd25);
        join
        wait_idle();
        check(sent_types.size() == 7, $sformatf("%0d reports, 7 expected", sent_types.size()));
        sent_types.delete();

        $display("STATUS_REQUEST while STATUS waits and while it is sent");
        block_count = 24'h00aaaa;
        offer_channel(5'd9, 8'h01, 8'h02, 4'h3);
        request_status(1);
        repeat (3) @(posedge clk);
        request_status(0);
        wait_idle();
        expect_order('{8'h82, 8'h81});
        // the repeated STATUS takes its fields when the first one ends, so they stay still here
        counting = 0;
        request_status(1);
        wait_sending(8'h81);
        request_status(1);
        repeat (4) @(posedge clk);
        request_status(0);
        wait_idle();
        expect_order('{8'h81, 8'h81});
        counting = 1;

        $display("irq raised again while a STATUS_REQUEST clears it");
        offer_alarm(0);
        wait_idle();
        check(irq_pin, "irq low after ALARM");
        fork
            request_status(1);
            offer_reject(8'h07, 5'd0);
        join
        wait_idle();
        check(irq_pin, "irq low after a REJECT that started after the STATUS_REQUEST");
        request_status(1);
        wait_idle();
        check(!irq_pin, "irq high after STATUS_REQUEST");
        sent_types.delete();

        $display("alarm and bist_status pins");
        for (int i = 0; i < 20; i++) begin
            @(posedge clk);
            #0.5;
            alarm_in = $urandom;
            bist_status_in = $urandom;
            repeat (10) @(posedge clk);
            check(alarm_pin == alarm_in && bist_status_pin == bist_status_in, "alarm or bist_status pin behind its input");
        end

        $display("reset in the middle of a report");
        request_status(1);
        wait_sending(8'h81);
        #1 rst_n = 0;
        expected.delete();
        #0.1;
        check(!tx_frame && !irq_pin && tx_d == 0, "link not cleared by reset");
        in_frame = 0;
        gap = 2;
        #50;
        @(posedge clk_core);
        #1 rst_n = 1;
        repeat (4) @(posedge clk);
        offer_ingest(2'b10);
        wait_idle();
        sent_types.delete();

        check(sums_reports == 5, $sformatf("%0d SUMS reports, 5 expected", sums_reports));
        if (errors == 0) $display("PASS host_tx (%0d reports)", sent_count);
        else $display("FAIL host_tx: %0d errors", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL host_tx: watchdog");
        $finish;
    end

endmodule
