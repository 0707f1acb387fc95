`timescale 1ns/1ps

module smoke_tb;

    logic       clk_core = 1'b0;
    logic       rhcp_clk = 1'b0;
    logic       lhcp_clk = 1'b0;
    logic       host_rx_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       pps = 1'b0;
    logic [3:0] rhcp_i = '0;
    logic [3:0] rhcp_q = '0;
    logic [3:0] lhcp_i = '0;
    logic [3:0] lhcp_q = '0;
    logic [3:0] host_rx_d = '0;
    logic       host_rx_frame = 1'b0;
    logic       bist_status;
    logic       host_tx_clk;
    logic [3:0] host_tx_d;
    logic       host_tx_frame;
    logic       alarm;
    logic       irq;
    logic [2:0] scan_out;

    always #3.491 clk_core = ~clk_core;
    always #24.4375 rhcp_clk = ~rhcp_clk;
    always #24.4375 lhcp_clk = ~lhcp_clk;
    always #10 host_rx_clk = ~host_rx_clk;

    dpsd_chip dut (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .pps          (pps),
        .rhcp_clk     (rhcp_clk),
        .rhcp_i       (rhcp_i),
        .rhcp_q       (rhcp_q),
        .lhcp_clk     (lhcp_clk),
        .lhcp_i       (lhcp_i),
        .lhcp_q       (lhcp_q),
        .bist_status  (bist_status),
        .spare_e      (1'b1),
        .host_rx_clk  (host_rx_clk),
        .host_rx_d    (host_rx_d),
        .host_rx_frame(host_rx_frame),
        .host_tx_clk  (host_tx_clk),
        .host_tx_d    (host_tx_d),
        .host_tx_frame(host_tx_frame),
        .alarm        (alarm),
        .irq          (irq),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (3'b000),
        .scan_out     (scan_out),
        .spare_n      (1'b0)
    );

    int errors = 0;

    function automatic void fail(string message);
        $display("FAIL %0t: %s", $time, message);
        errors++;
    endfunction

    // sample ports: random codes, launched well inside the input window
    always @(posedge rhcp_clk) begin
        #10;
        rhcp_i <= 4'($urandom);
        rhcp_q <= 4'($urandom);
        lhcp_i <= 4'($urandom);
        lhcp_q <= 4'($urandom);
    end

    // host receive link, one nibble per rising edge, high nibble first
    task automatic send(input logic [7:0] kind, input logic [7:0] payload [], input int bytes);
        @(posedge host_rx_clk);
        #2;
        host_rx_frame = 1'b1;
        host_rx_d = kind[7:4];
        @(posedge host_rx_clk);
        #2;
        host_rx_d = kind[3:0];
        for (int i = 0; i < bytes; i++) begin
            @(posedge host_rx_clk);
            #2;
            host_rx_d = payload[i][7:4];
            @(posedge host_rx_clk);
            #2;
            host_rx_d = payload[i][3:0];
        end
        @(posedge host_rx_clk);
        #2;
        host_rx_frame = 1'b0;
        host_rx_d = '0;
        repeat (3) @(posedge host_rx_clk);
    endtask

    // report link, sampled in the middle of each host_tx_clk cycle
    logic [7:0] report [$];
    logic [7:0] reports [$][$];
    logic [3:0] high_nibble;
    bit         odd = 1'b0;
    bit         in_frame = 1'b0;

    always @(negedge host_tx_clk) begin
        if (rst_n) begin
            if ($isunknown({host_tx_d, host_tx_frame, alarm, irq, bist_status})) begin
                fail("unknown output after reset");
            end
            if (host_tx_frame) begin
                if (!odd) begin
                    high_nibble = host_tx_d;
                end else begin
                    report.push_back({high_nibble, host_tx_d});
                end
                odd = !odd;
                in_frame = 1'b1;
            end else if (in_frame) begin
                reports.push_back(report);
                report.delete();
                odd = 1'b0;
                in_frame = 1'b0;
            end
        end
    end

    // a dump leaves CORR_LATENCY + 3 cycles after its slot starts, which the sums readout counts on
    int core_cycle = 0;
    int slot_cycle [32];
    int dumps = 0;
    logic [119:0] last_dump_r [32];
    logic [119:0] last_dump_l [32];
    logic [7:0]   last_epoch [32];
    logic [23:0]  last_block [32];

    always @(negedge clk_core) begin
        core_cycle++;
        if (rst_n && dut.u_core.slot_start) begin
            slot_cycle[dut.u_core.slot_ch] = core_cycle;
        end
        if (rst_n && dut.u_core.dump_valid) begin
            dumps++;
            last_dump_r[dut.u_core.dump_ch] = dut.u_core.dump_r;
            last_dump_l[dut.u_core.dump_ch] = dut.u_core.dump_l;
            last_epoch[dut.u_core.dump_ch] = dut.u_core.dump_epoch;
            last_block[dut.u_core.dump_ch] = dut.u_core.block_count;
            if (core_cycle - slot_cycle[dut.u_core.dump_ch] != dpsd_pkg::CORR_LATENCY + 3) begin
                fail($sformatf("dump of channel %0d %0d cycles after its slot", dut.u_core.dump_ch,
                               core_cycle - slot_cycle[dut.u_core.dump_ch]));
            end
        end
    end

    task automatic expect_report(input logic [7:0] kind, output logic [7:0] body [$]);
        int waited;
        waited = 0;
        while (1) begin
            while (reports.size() == 0) begin
                @(posedge clk_core);
                waited++;
                if (waited > 100000) begin
                    fail($sformatf("no report %h", kind));
                    return;
                end
            end
            body = reports.pop_front();
            if (body[0] == kind) begin
                return;
            end
            $display("report %h passed over", body[0]);
        end
    endtask

    function automatic int take(input logic [7:0] body [$], input int offset, input int bytes);
        int value;
        value = 0;
        for (int i = 0; i < bytes; i++) begin
            value = (value << 8) | int'(body[offset + i]);
        end
        return value;
    endfunction

    typedef struct {
        int block;
        int enables;
        int flags;
        int dropped;
        int lost;
        int rx_errors;
        int rejects;
        int sweep;
        int loop_update;
        int loop_wait;
        int bist_cycles;
    } status_t;

    task automatic status(output status_t s);
        logic [7:0] none [];
        logic [7:0] body [$];
        send(8'h08, none, 0);
        expect_report(8'h81, body);
        if (body.size() != 23) begin
            fail($sformatf("STATUS of %0d bytes", body.size()));
            return;
        end
        s.block = take(body, 1, 3);
        s.enables = take(body, 4, 4);
        s.flags = take(body, 8, 1);
        s.dropped = take(body, 9, 2);
        s.lost = take(body, 11, 2);
        s.rx_errors = take(body, 13, 1);
        s.rejects = take(body, 14, 1);
        s.sweep = take(body, 15, 2);
        s.loop_update = take(body, 17, 2);
        s.loop_wait = take(body, 19, 2);
        s.bist_cycles = take(body, 21, 2);
        $display("STATUS block %0d enables %h flags %b dropped %0d lost %0d rx errors %0d rejects %0d sweep %0d loop update %0d loop wait %0d bist %0d",
                 s.block, s.enables, s.flags[5:0], s.dropped, s.lost, s.rx_errors, s.rejects, s.sweep,
                 s.loop_update, s.loop_wait, s.bist_cycles);
    endtask

    task automatic assign_channel(input int ch, input int start, input int prn);
        logic [7:0] payload [];
        payload = new[29];
        foreach (payload[i]) begin
            payload[i] = 8'h00;
        end
        payload[0] = 8'(ch);
        {payload[1], payload[2], payload[3]} = 24'(start);
        {payload[4], payload[5]} = 16'(prn);
        {payload[6], payload[7]} = 16'h03ff;
        {payload[8], payload[9]} = 16'(prn);
        {payload[10], payload[11]} = 16'd1000;
        {payload[16], payload[17], payload[18], payload[19]} = 32'h1000_0000;
        {payload[24], payload[25], payload[26], payload[27]} = 32'h0010_0000;
        payload[28] = 8'd40;
        send(8'h01, payload, 29);
    endtask

    initial begin
        status_t s;
        logic [7:0] body [$];
        logic [7:0] none [];
        logic [7:0] one [];
        int start;
        int dropped;
        one = new[1];

        #500;
        @(posedge rhcp_clk);
        #12;
        rst_n = 1'b1;
        #20us;

        status(s);
        if (s.block < 5 || s.enables != 0 || s.dropped != 1 || s.lost != 0 || s.sweep != 168 || !s.flags[5]
            || !s.flags[3] || s.flags[4]) begin
            fail("STATUS after reset");
        end

        // two channels from a named block, then a second assignment of one of them
        start = s.block + 12;
        assign_channel(2, start, 5);
        assign_channel(9, start, 17);
        assign_channel(2, start, 5);
        expect_report(8'h85, body);
        if (body[1] != 8'h01 || body[2] != 8'd2) begin
            fail("REJECT fields");
        end

        // channel 30 does not exist
        one[0] = 8'd30;
        send(8'h02, one, 1);
        expect_report(8'h85, body);

        // a few epochs at one chip per sample
        #150us;
        status(s);
        if (s.enables != 32'h0000_0204 || s.sweep != 168 || s.lost != 0 || s.rejects != 2 || s.loop_update == 0
            || s.loop_update > 112 || s.loop_wait != 0) begin
            fail("STATUS while tracking");
        end

        // sums of channel 9: the report carries the channel's last dump, which is far older than the report
        // because an epoch lasts about 49 blocks here
        one[0] = 8'd9;
        send(8'h09, one, 1);
        expect_report(8'h88, body);
        if (body.size() != 42 || body[1] != 8'd9 || take(body, 2, 3) != int'(last_block[9]) || body[5] != last_epoch[9]
            || body[5] == 0) begin
            fail($sformatf("SUMS of %0d bytes: channel %0d block %0d epoch %0d", body.size(), body[1], take(body, 2, 3),
                           body[5]));
        end else begin
            for (int k = 0; k < 6; k++) begin
                if (take(body, 6 + 3 * k, 3) != int'({8'h00, 24'($signed(last_dump_r[9][20*k +: 20]))})
                    || take(body, 24 + 3 * k, 3) != int'({8'h00, 24'($signed(last_dump_l[9][20*k +: 20]))})) begin
                    fail($sformatf("SUMS word %0d: RHCP %h, LHCP %h", k, take(body, 6 + 3 * k, 3), take(body, 24 + 3 * k, 3)));
                end
            end
            $display("SUMS channel 9 block %0d epoch %0d: LHCP early %h %h, prompt %h %h, late %h %h", take(body, 2, 3),
                     body[5], take(body, 24, 3), take(body, 27, 3), take(body, 30, 3), take(body, 33, 3),
                     take(body, 36, 3), take(body, 39, 3));
        end
        one[0] = 8'd30;
        send(8'h09, one, 1);
        expect_report(8'h85, body);
        if (body[1] != 8'h09 || body[2] != 8'd30) begin
            fail("REJECT of READ_SUMS fields");
        end

        // 1PPS
        pps = 1'b1;
        #1us;
        pps = 1'b0;
        expect_report(8'h86, body);

        // LHCP soft reset: channels keep running, the zero-filled samples are counted
        dropped = s.dropped;
        one[0] = 8'h02;
        send(8'h07, one, 1);
        #2us;
        status(s);
        if (s.enables != 32'h0000_0204 || s.dropped <= dropped || !s.flags[5]) begin
            fail("STATUS after LHCP reset");
        end

        // BIST while tracking: pass, bist_status high, every channel disabled
        send(8'h06, none, 0);
        expect_report(8'h84, body);
        if (body[1] != 8'h01 || take(body, 2, 2) != 0) begin
            fail($sformatf("BIST report %p", body));
        end
        #1us;
        if (bist_status !== 1'b1) begin
            fail("bist_status low after a passing run");
        end
        status(s);
        if (s.enables != 0 || s.bist_cycles < 5000 || s.bist_cycles > 10000 || !s.flags[1]) begin
            fail("STATUS after BIST");
        end

        // channels can be assigned again
        assign_channel(9, s.block + 12, 17);
        #25us;
        status(s);
        if (s.enables != 32'h0000_0200) begin
            fail("no channel after BIST");
        end

        // RHCP soft reset: every channel disabled and an INGEST report
        one[0] = 8'h01;
        send(8'h07, one, 1);
        expect_report(8'h87, body);
        if (body[1] != 8'h01) begin
            fail("INGEST ports");
        end
        status(s);
        if (s.enables != 0) begin
            fail("channels left after RHCP reset");
        end

        if (dumps == 0) begin
            fail("no dump");
        end
        if (errors == 0) begin
            $display("PASS smoke");
        end else begin
            $display("FAIL smoke: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL smoke: timeout");
        $finish;
    end

endmodule
