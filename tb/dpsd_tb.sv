`timescale 1ns/1ps

module dpsd_tb;

    import dpsd_tb_pkg::*;
    import decision_model_pkg::*;
    import test_case_pkg::*;
    import chip_model_pkg::*;

    logic       clk_core;
    logic       rst_n;
    logic       pps;
    logic       host_rx_clk;
    logic       spare_e;
    logic       spare_n;
    logic       test_mode;
    logic       scan_en;
    logic [2:0] scan_in;
    wire  [2:0] scan_out;
    wire        rhcp_clk;
    wire  [3:0] rhcp_i;
    wire  [3:0] rhcp_q;
    wire        lhcp_clk;
    wire  [3:0] lhcp_i;
    wire  [3:0] lhcp_q;
    wire  [3:0] host_rx_d;
    wire        host_rx_frame;
    wire        host_tx_clk;
    wire  [3:0] host_tx_d;
    wire        host_tx_frame;
    wire        alarm;
    wire        irq;
    wire        bist_status;

    // in test mode the host sends on clk_core and host_rx_clk is held low
    bit core_timing = 0;
    wire host_rx_pin = core_timing ? 1'b0 : host_rx_clk;
    wire sender_clock = core_timing ? clk_core : host_rx_clk;

`ifdef DPSD_PART24
    dpsd_chip24 dut (
`else
    dpsd_chip dut (
`endif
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
        .spare_e      (spare_e),
        .host_rx_clk  (host_rx_pin),
        .host_rx_d    (host_rx_d),
        .host_rx_frame(host_rx_frame),
        .host_tx_clk  (host_tx_clk),
        .host_tx_d    (host_tx_d),
        .host_tx_frame(host_tx_frame),
        .alarm        (alarm),
        .irq          (irq),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .spare_n      (spare_n)
    );

    sample_source u_samples (
        .rst_n     (rst_n),
        .core_clock(clk_core),
        .rhcp_clk  (rhcp_clk),
        .rhcp_i    (rhcp_i),
        .rhcp_q    (rhcp_q),
        .lhcp_clk  (lhcp_clk),
        .lhcp_i    (lhcp_i),
        .lhcp_q    (lhcp_q)
    );

    host_sender u_host (
        .host_rx_clk  (sender_clock),
        .host_rx_d    (host_rx_d),
        .host_rx_frame(host_rx_frame)
    );

    report_monitor u_reports (
        .rst_n        (rst_n),
        .host_tx_clk  (host_tx_clk),
        .host_tx_d    (host_tx_d),
        .host_tx_frame(host_tx_frame),
        .alarm        (alarm),
        .irq          (irq),
        .bist_status  (bist_status),
        .spare_e      (spare_e)
    );

    string test_name;
    int seed = 0;
    real period_ns = 6.982;
    real watchdog_us = 20000.0;
    int errors = 0;

    // clocks

    bit clocks_started = 0;
    realtime host_phase;

    bit core_stopped = 0;
    int core_edges = 0;

    initial begin
        clk_core = 1'b0;
        void'($value$plusargs("period_ns=%f", period_ns));
        if (period_ns < 1.0) period_ns = 6.982;
        forever begin
            #(period_ns / 2.0);
            if (!clk_core && core_stopped) begin
                wait (!core_stopped);
                #(period_ns / 2.0);
            end
            clk_core = ~clk_core;
        end
    end

    always @(posedge clk_core) core_edges++;

    // spare_e

    realtime spare_e_changed = -1.0e9;
    always @(spare_e) spare_e_changed = $realtime;

    // levels that STATUS flag bit 3 may show for flags taken after the given time
    function automatic bit [1:0] spare_e_levels(realtime since);
        if (spare_e_changed >= since) return 2'b11;
        return spare_e ? 2'b10 : 2'b01;
    endfunction

    // An edge of spare_e at a random point of the core cycle. It keeps 50 ps from the rising edge
    // of clk_core, where a zero-delay synchronizer would race.
    task automatic drive_spare_e(bit level);
        int span = int'(period_ns * 1000.0) - 100;
        realtime offset = (50 + $urandom % span) / 1000.0;
        @(posedge clk_core);
        #(offset);
        spare_e = level;
    endtask

    // spare_e flips while rst_n is low or just after its release
    task automatic flip_spare_e_in_reset();
        fork
            begin
                #($urandom % 460);
                spare_e = ~spare_e;
            end
        join_none
    endtask

    realtime host_origin = 0;

    initial begin
        host_rx_clk = 1'b0;
        wait (clocks_started);
        host_origin = $realtime + host_phase;
        #(host_phase);
        forever #10.0 host_rx_clk = ~host_rx_clk;
    end

    // first rising edge of host_rx_clk after a given time
    function automatic realtime host_edge_after(realtime at);
        realtime rise = host_origin + 10.0;
        if (at >= rise) rise += 20.0 * ($floor((at - rise) / 20.0) + 1);
        return rise;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("ERROR %t: %s", $realtime, message);
    endfunction

    initial begin
        void'($value$plusargs("watchdog_us=%f", watchdog_us));
        #(watchdog_us * 1000.0);
        $display("ERROR %t: watchdog", $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
    end

    chip_model chip = new();
    test_case active;
    realtime release_time = 0;

    function automatic void report_problems();
        foreach (chip.problems[i]) fail(chip.problems[i]);
        chip.problems.delete();
    endfunction

    function automatic void forget_chip();
        chip.forget();
        u_reports.alarm_ever = 0;
    endfunction

    // A SUMS report that has left frees the capture for this packet, so it is taken first.
    task automatic send(bytes_t packet);
        bit clears_irq = packet.size() == 1 && packet[0] == PKT_STATUS_REQUEST;
        if (clears_irq) u_reports.irq_clear_until = 1.0e15;
        u_host.send(packet);
        if (clears_irq) u_reports.irq_clear_until = u_host.last_end + 3000.0;
        take_sums();
        if (!u_host.aborted) chip.note_packet(packet, u_host.last_end, current_block(), active);
    endtask

    // Calls send so that the first nibble is taken at the given rising edge of host_rx_clk
    // after rst_n rises. The receive domain leaves reset at the second edge. An edge within
    // 5 ns of the release is not counted, because a synchronizer may miss it.
    task automatic send_after_release(bytes_t packet, int edge_number);
        realtime launch = host_edge_after(release_time + 5.0);
        launch += 20.0 * (edge_number - 2);
        if (launch - 5.0 > $realtime) #(launch - 5.0 - $realtime);
        send(packet);
    endtask

    // releases rst_n like release_reset, with a packet whose first nibble is taken at the given
    // edge after the release, which may come before the receive domain leaves reset. The
    // release is moved on by a sample period while it lies within 5 ns of an edge of host_rx_clk.
    task automatic release_with_packet(realtime hold, bytes_t packet, int edge_number);
        realtime at = u_samples.next_middle(hold);
        realtime launch;
        while (host_edge_after(at - 5.0) < at + 5.0) at += u_samples.high_time + u_samples.low_time;
        launch = host_edge_after(at) + 20.0 * (edge_number - 2);
        fork
            begin
                #(launch - 5.0 - $realtime);
                send(packet);
            end
        join_none
        #(at - $realtime);
        rst_n = 1'b1;
        release_time = $realtime;
        if (u_host.verbose) $display("%t rst_n released", $realtime);
    endtask

    // reports taken by a background process

    function automatic void take_sums();
        report item = u_reports.log.take(REP_SUMS);
        while (item != null) begin
            chip.sums_report(item, active);
            item = u_reports.log.take(REP_SUMS);
        end
        chip.sums_overdue(active, current_block());
    endfunction

    always begin
        report item;
        #100;
        take_sums();
        item = u_reports.log.take(REP_CHANNEL);
        while (item != null) begin
            chip.channel_report(item, active, current_block());
            item = u_reports.log.take(REP_CHANNEL);
        end
        item = u_reports.log.take(REP_ALARM);
        while (item != null) begin
            chip.alarm_reports.push_back(item.body[0][0]);
            item = u_reports.log.take(REP_ALARM);
        end
        item = u_reports.log.take(REP_BIST);
        while (item != null) begin
            chip.bist_report(item);
            item = u_reports.log.take(REP_BIST);
        end
        report_problems();
    end

    // samples the chip has taken since rst_n, and the block that they fill
    function automatic int samples_taken();
        if (u_samples.finished()) return u_samples.lines.size() + 8;
        return u_samples.index < 0 ? 0 : u_samples.index;
    endfunction

    function automatic int current_block();
        return samples_taken() / BLOCK_SAMPLES;
    endfunction

    task automatic wait_report(byte unsigned kind, realtime timeout, output report item, input string context_text);
        realtime limit = $realtime + timeout;
        item = u_reports.log.take(kind);
        while (item == null && $realtime < limit) begin
            #50;
            item = u_reports.log.take(kind);
        end
        if (item == null) fail($sformatf("%s: no %s report within %0.1f us", context_text, report_name(kind), timeout / 1000.0));
    endtask

    task automatic wait_bist(realtime timeout, output report item, input string context_text);
        realtime limit = $realtime + timeout;
        while (chip.bist_reports.size() == 0 && $realtime < limit) #100;
        item = chip.bist_reports.size() > 0 ? chip.bist_reports.pop_front() : null;
        if (item == null) fail($sformatf("%s: no BIST report within %0.1f us", context_text, timeout / 1000.0));
    endtask

    // resets

    task automatic start_clocks();
        u_samples.running = 1;
        clocks_started = 1;
    endtask

    task automatic assert_reset();
        rst_n = 1'b0;
        u_host.abort = 1;
        forget_chip();
        fork
            begin
                #50;
                if (!rst_n && (alarm !== 1'b0 || irq !== 1'b0 || bist_status !== 1'b0 || host_tx_frame !== 1'b0))
                    fail($sformatf("rst_n asserted and alarm %b irq %b bist_status %b host_tx_frame %b",
                                   alarm, irq, bist_status, host_tx_frame));
            end
        join_none
    endtask

    // releases rst_n in the middle of a sample period, at least the given time from now
    task automatic release_reset(realtime hold);
        realtime at = u_samples.next_middle(hold);
        #(at - $realtime);
        rst_n = 1'b1;
        release_time = $realtime;
        if (u_host.verbose) $display("%t rst_n released", $realtime);
    endtask

    // rst_n low for exactly the given length, ending in the middle of a sample period
    task automatic pulse_reset(realtime length);
        realtime at = u_samples.next_middle(length);
        #(at - length - $realtime);
        assert_reset();
        #(length);
        rst_n = 1'b1;
        release_time = $realtime;
        if (u_host.verbose) $display("%t rst_n released", $realtime);
    endtask

    task automatic power_up();
        rst_n = 1'b0;
        forget_chip();
        start_clocks();
        #500;
        release_reset(0.0);
    endtask

    // STATUS

    // The READ_SUMS flag is known when no capture was armed, cancelled or reported from 1 us
    // before the request until the report is in.
    task automatic request_status(output status result, input string context_text);
        report item;
        realtime asked = $realtime;
        realtime sent;
        int samples;
        int sums_changes = chip.sums_changes;
        bit sums_known;
        send({PKT_STATUS_REQUEST});
        sent = u_host.last_end;
        samples = samples_taken();
        wait_report(REP_STATUS, 5000.0, item, context_text);
        result = null;
        if (item == null) return;
        chip.status_due--;
        result = new(item);
        take_sums();
        sums_known = chip.sums_changes == sums_changes && chip.sums_changed_at < asked - 1000.0;
        chip.check_status(result, context_text, samples, u_reports.alarm_levels(sent, item.start), bist_status,
                          spare_e_levels(sent - 10.0), spare_n, sums_known);
        if (irq && !u_reports.log.irq_report_since(sent)) fail({context_text, ": irq still high after STATUS_REQUEST"});
    endtask

    task automatic expect_quiet(realtime duration, string context_text);
        #(duration);
        u_reports.log.unclaimed(context_text, chip.problems);
        foreach (chip.bist_reports[i])
            chip.problems.push_back($sformatf("%s: unexpected BIST report %s", context_text, chip.bist_reports[i].text()));
        chip.bist_reports.delete();
        report_problems();
    endtask

    // REJECT reports in the order of the rejects, with the packet type and channel. A reject that
    // found the REJECT entry still holding the one before it may have no report, so a report that
    // does not match it is left for the rejects after it.
    task automatic take_rejects(string context_text);
        while (chip.rejects_due.size() > 0) begin
            reject_t due = chip.rejects_due.pop_front();
            report item;
            if (chip.reject_needs_report(due.at)) begin
                wait_report(REP_REJECT, 5000.0, item, context_text);
                if (item != null && item.get(0, 2) != due.code)
                    fail($sformatf("%s: %s, expected REJECT %04x", context_text, item.text(), due.code));
            end else begin
                item = u_reports.log.peek(REP_REJECT);
                while (item == null && $realtime < due.at + 5000.0) begin
                    #50;
                    item = u_reports.log.peek(REP_REJECT);
                end
                if (item != null && (item.get(0, 2) != due.code || item.start < due.at)) item = null;
                if (item != null) void'(u_reports.log.take(REP_REJECT));
            end
            if (item != null) chip.reject_report_stop = item.stop;
        end
    endtask

    // directed packets

    function automatic bytes_t test_assign(int channel, int start);
        int prn = channel + 1;
        return assign_packet(channel, start, prn, 10'h3ff, prn, 17 * channel, 0, 28'h0cccccc,
                             32'h1000_0000 * channel, 1000 * channel - 9000, 15 + 3 * channel);
    endfunction

    task automatic wait_block(int block);
        while (current_block() < block) #1000;
    endtask

    task automatic pulse_pps();
        pps = 1'b1;
        #1000;
        pps = 1'b0;
    endtask

    // case runs

    bit packets_done = 0;
    int packets_sent = 0;
    localparam int INHIBIT_EDGES = 40;

    task automatic send_case_packets(test_case item);
        packets_sent = 0;
        foreach (item.packets[i]) begin
            while (u_samples.index < item.packets[i].index) #10;
            send(item.packets[i].packet);
            packets_sent++;
        end
        packets_done = 1;
    endtask

    // A packet of the bench's own must not hold back one of the case, whose timing the model fixed.
    function automatic bit case_packets_clear(test_case item, int samples);
        return packets_sent >= item.packets.size() || item.packets[packets_sent].index > u_samples.index + samples;
    endfunction

    // A STATUS while a capture waits for a dump still blocks away, then one after a SUMS report has
    // left, both at least 2 us after the capture last changed.
    task automatic status_around_sums(test_case item);
        status result;
        int reported;
        while (!u_samples.finished()) begin
            if (chip.sums_channel >= 0 && chip.sums_changed_at < $realtime - 2000.0 && case_packets_clear(item, 40)
                && item.sums_taken < item.expected_sums.size()
                && item.expected_sums[item.sums_taken].block_count > current_block() + 4)
                break;
            #500;
        end
        if (u_samples.finished()) return;
        request_status(result, $sformatf("%s: STATUS with a READ_SUMS in progress", item.name));
        reported = item.sums_taken;
        while (!u_samples.finished()) begin
            if (item.sums_taken > reported && chip.sums_channel < 0 && chip.sums_changed_at < $realtime - 2000.0
                && case_packets_clear(item, 40))
                break;
            #500;
        end
        if (u_samples.finished()) return;
        request_status(result, $sformatf("%s: STATUS after a SUMS report", item.name));
    endtask

    // a STATUS after each BIST and INGEST report shows every channel disabled
    task automatic status_after_disables(test_case item);
        int seen = u_reports.log.count(REP_BIST) + u_reports.log.count(REP_INGEST);
        while (!u_samples.finished()) begin
            int count;
            status result;
            #500;
            count = u_reports.log.count(REP_BIST) + u_reports.log.count(REP_INGEST);
            if (count > seen) begin
                seen = count;
                request_status(result, $sformatf("%s: STATUS after a BIST or INGEST report", item.name));
            end
        end
    endtask

    // no decision can exist before the block of the first judgement is complete
    task automatic watch_first_decision(test_case item);
        int limit = (item.first_decision / BLOCK_SAMPLES + 1) * BLOCK_SAMPLES;
        if (item.first_decision < 0) return;
        u_reports.other_irq_report = 0;
        while (u_samples.index < limit && !u_samples.finished()) begin
            @(negedge host_tx_clk);
            if (!rst_n) continue;
            if (irq === 1'b1) repeat (4) @(negedge host_tx_clk);
            if (alarm !== 1'b0) begin
                fail($sformatf("%s: alarm high at sample %0d, first decision at sample %0d",
                               item.name, u_samples.index, item.first_decision));
                break;
            end
            if (irq !== 1'b0 && !u_reports.other_irq_report) begin
                fail($sformatf("%s: irq high at sample %0d, first decision at sample %0d",
                               item.name, u_samples.index, item.first_decision));
                break;
            end
        end
    endtask

    // spare_e, raised during the power-up reset, holds the pin low across the rise of the alarm. It
    // falls once a STATUS has shown the alarm, and the pin must then follow the alarm.
    task automatic inhibit_across_rise(test_case item);
        status result;
        while (u_reports.reported_alarm != 1'b1 && !u_samples.finished()) #500;
        if (u_reports.reported_alarm != 1'b1) begin
            fail($sformatf("%s: no ALARM report with spare_e high", item.name));
            return;
        end
        if (alarm !== 1'b0) fail($sformatf("%s: alarm %b with spare_e high", item.name, alarm));
        while (!case_packets_clear(item, 40) && !u_samples.finished()) #500;
        request_status(result, $sformatf("%s: STATUS with the alarm pin held low", item.name));
        if (result != null && !result.flags[STATUS_ALARM])
            fail($sformatf("%s: STATUS flags %02x with the alarm pin held low, bit 0 must show the alarm", item.name,
                           result.flags));
        drive_spare_e(1'b0);
        #300;
        if (u_reports.reported_alarm && alarm !== 1'b1)
            fail($sformatf("%s: alarm %b 300 ns after spare_e fell, with the alarm high", item.name, alarm));
    endtask

    task automatic run_case(string name, output status final_status);
        test_case item = new(name);
        report report_item;
        int pps_index;
        int first_block;
        final_status = null;
        if (!item.load()) begin
            foreach (item.problems[i]) fail({name, ": ", item.problems[i]});
            return;
        end
        $display("%t case %s: %0d samples, %0d packets", $realtime, name, item.end_count, item.packets.size());
        u_samples.lines = item.samples;
        u_samples.from_lines = 1;
        u_samples.stop_after_lines = 1;
        if (rst_n === 1'b1) assert_reset();
        if (name == "cn0_spoof") begin
            fork
                begin
                    #(100 + $urandom % 300);
                    spare_e = 1'b1;
                end
            join_none
        end
        power_up();
        active = item;
        packets_done = 0;
        pps_index = item.end_count / 2;
        fork
            send_case_packets(item);
            watch_first_decision(item);
            status_after_disables(item);
            if (name == "sums") status_around_sums(item);
            if (name == "cn0_spoof") inhibit_across_rise(item);
            if (test_name == "workload") begin
                while (u_samples.index < pps_index) #10;
                pulse_pps();
            end
            if (test_name == "workload") report_floods(item);
        join_none

        while (!(u_samples.finished() && packets_done)) #100;
        #50000;
        active = null;

        // judgements
        begin
            string lines[$];
            item.missing(lines);
            foreach (lines[i]) fail(lines[i]);
        end
        if (item.alarm_final >= 0 && u_reports.reported_alarm != item.alarm_final[0])
            fail($sformatf("%s: last ALARM report at %0d after the drain, expected %0d", name, u_reports.reported_alarm,
                           item.alarm_final));
        if (item.alarm_final >= 0 && spare_e_changed < $realtime - 1000.0 && alarm !== (item.alarm_final[0] && !spare_e))
            fail($sformatf("%s: alarm %b after the drain with spare_e %b, expected alarm %0d", name, alarm, spare_e,
                           item.alarm_final));
        if (item.alarm_ever >= 0 && u_reports.alarm_ever != item.alarm_ever[0])
            fail($sformatf("%s: ALARM reports %s, expected ALARM_EVER %0d", name,
                           u_reports.alarm_ever ? "rose" : "never rose", item.alarm_ever));
        if (u_reports.alarm_changes.size() != 0)
            fail($sformatf("%s: %0d changes of alarm without an ALARM report", name, u_reports.alarm_changes.size()));
        if (!chip.alarm_reports_match())
            fail($sformatf("%s: ALARM reports %p, the CHANNEL reports give %p", name, chip.alarm_reports,
                           chip.decisions.alarm_changes));
        first_block = item.first_decision / BLOCK_SAMPLES;
        report_item = u_reports.log.first(REP_CHANNEL, release_time);
        if (report_item != null && item.first_decision >= 0
            && (report_item.get(4, 3) < first_block || report_item.get(4, 3) > first_block + 2))
            fail($sformatf("%s: first CHANNEL report at block %0d, FIRST_DECISION gives block %0d",
                           name, report_item.get(4, 3), first_block));

        // reports the packets asked for
        take_rejects(name);
        while (chip.status_due > 0) begin
            wait_report(REP_STATUS, 1000.0, report_item, name);
            chip.status_due--;
        end
        while (chip.ingest_due + chip.ingest_optional > 0) begin
            report_item = u_reports.log.take(REP_INGEST);
            if (report_item == null) break;
            if (report_item.body[0][0]) chip.ingest_due--;
            else chip.ingest_optional--;
        end
        if (chip.ingest_due > 0)
            fail($sformatf("%s: %0d INGEST reports missing after a SOFT_RESET of RHCP", name, chip.ingest_due));
        chip.ingest_due = 0;
        chip.ingest_optional = 0;
        chip.bist_reports.delete();
        if (test_name == "workload") begin
            wait_report(REP_PPS, 1000.0, report_item, name);
            if (report_item != null) begin
                int latched = int'(report_item.get(0, 3));
                int expected = (pps_index + 1) / BLOCK_SAMPLES;
                if (latched < expected - 2 || latched > expected + 1 || report_item.body[3] > 210)
                    fail($sformatf("%s: %s, pps rose at sample %0d (block %0d)", name, report_item.text(), pps_index, expected));
            end
        end
        expect_quiet(0.0, name);

        request_status(final_status, name);
        if (final_status != null && !final_status.flags[STATUS_LHCP_PAIRED])
            fail($sformatf("%s: STATUS %s, LHCP not paired", name, final_status.text()));
        expect_quiet(0.0, name);
    endtask

    // report floods

    localparam int FLOOD_CYCLES = 10000;
    localparam int EPOCH_SAMPLES = 1023;
    localparam int FLOOD_CHANNELS = 6;

    // A flood waits until every channel has been judged for two epochs, with no capture in
    // progress and no case packet due before it ends, so that the model's timing still holds.
    task automatic wait_flood(test_case item, output bit found);
        int samples = int'(FLOOD_CYCLES * period_ns / (u_samples.high_time + u_samples.low_time)) + 40;
        found = 0;
        while (u_samples.index + samples < item.end_count) begin
            if (u_samples.index > item.first_decision + 2 * EPOCH_SAMPLES && chip.sums_channel < 0
                && case_packets_clear(item, samples)) begin
                found = 1;
                return;
            end
            #500;
        end
    endtask

    // Packets back to back at 50 MHz for longer than an epoch. CHANNEL ranks above every kind
    // that a packet makes due, so every channel, judged once an epoch, must report during the
    // flood. STATUS and REJECT reports merge while their entry is occupied, so the bench counts
    // them instead of expecting one a packet.
    task automatic flood(bit rejected, string context_text);
        realtime start = $realtime;
        realtime stop;
        byte unsigned kind = rejected ? REP_REJECT : REP_STATUS;
        int sent = 0;
        int answers = 0;
        int reported[CHANNELS];
        int heard = 0;
        string silent = "";
        report item;
        if (!rejected) u_reports.irq_clear_until = 1.0e15;
        while ($realtime < start + FLOOD_CYCLES * period_ns) begin
            bytes_t packet;
            if (rejected) packet = disable_packet(CHANNELS + sent % FLOOD_CHANNELS);
            else packet = {PKT_STATUS_REQUEST};
            u_host.send(packet);
            sent++;
        end
        stop = u_host.last_end;
        if (rejected) chip.expected_rejects += sent;
        else u_reports.irq_clear_until = stop + 3000.0;

        // The last report of the flood can wait behind CHANNEL reports, and the case runs on
        // meanwhile, so the reports are taken well after it.
        #10000;

        item = u_reports.log.take(kind);
        while (item != null) begin
            answers++;
            if (rejected && (item.body[0] != PKT_DISABLE || item.body[1] < CHANNELS
                             || item.body[1] >= CHANNELS + FLOOD_CHANNELS))
                fail($sformatf("%s: %s, only DISABLEs of channels %0d to %0d were rejected", context_text, item.text(),
                               CHANNELS, CHANNELS + FLOOD_CHANNELS - 1));
            item = u_reports.log.take(kind);
        end
        foreach (u_reports.log.items[i]) begin
            item = u_reports.log.items[i];
            if (item.kind == REP_CHANNEL && item.start >= start && item.start <= stop && item.body[0] < CHANNELS)
                reported[item.body[0]]++;
        end
        for (int ch = 0; ch < CHANNELS; ch++) begin
            if (reported[ch] > 0) heard++;
            else silent = {silent, $sformatf(" %0d", ch)};
        end
        $display("%t %s: %0d packets in %0.1f us, %0d %s reports, CHANNEL reports of %0d channels", $realtime,
                 context_text, sent, (stop - start) / 1000.0, answers, report_name(kind), heard);
        if (answers == 0) fail($sformatf("%s: no %s report", context_text, report_name(kind)));
        if (silent != "")
            fail($sformatf("%s: no CHANNEL report of channels%s in %0d core cycles, though every channel is judged each epoch and CHANNEL outranks %s",
                           context_text, silent, FLOOD_CYCLES, report_name(kind)));
    endtask

    task automatic report_floods(test_case item);
        bit found;
        for (int round = 0; round < 2; round++) begin
            string name = round == 0 ? "STATUS_REQUEST flood" : "rejected DISABLE flood";
            wait_flood(item, found);
            if (!found) begin
                fail($sformatf("%s: %s: no stretch of %0d core cycles clear of case packets and captures", item.name,
                               name, FLOOD_CYCLES));
                return;
            end
            flood(round == 1, name);
        end
    endtask

    // tests

    task automatic test_workload();
        status result;
        int lanes;
        int block_samples;
        int channels;
        run_case("workload", result);
        if (result == null) return;
        channels = chip.decisions.channels_with_judgement();
        lanes = $countones(result.enable_mask) / 6;
        block_samples = 7 * lanes;
        if (channels != CHANNELS) fail($sformatf("workload: %0d channels judged, %0d expected", channels, CHANNELS));
        if (block_samples * result.block_count > samples_taken()
            || block_samples * (result.block_count + 2) < samples_taken())
            fail($sformatf("workload: %0d blocks of %0d samples for %0d samples", result.block_count, block_samples,
                           samples_taken()));
        if (result.sweep_cycles < 6 * block_samples - 1 || result.sweep_cycles > 6 * block_samples + result.loop_wait_cycles)
            fail($sformatf("workload: sweep cycles %0d, slots of %0d channels and %0d wait cycles", result.sweep_cycles,
                           6 * lanes, result.loop_wait_cycles));
        if (result.loop_update_cycles == 0) fail("workload: no loop update measured");
        if (result.lost_blocks != 0 || result.dropped_samples > 0)
            fail($sformatf("workload: %0d lost blocks, %0d dropped samples", result.lost_blocks, result.dropped_samples));
        $display("FIGURE sweep_cycles %0d", result.sweep_cycles);
        $display("FIGURE block_samples %0d", block_samples);
        $display("FIGURE dropped_samples %0d", result.dropped_samples);
        $display("FIGURE loop_update_cycles %0d", result.loop_update_cycles);
        $display("FIGURE channels %0d", channels);
    endtask

    task automatic test_case_run(string name);
        status result;
        run_case(name, result);
        if (result == null) return;
        case (name)
            "lhcp_reset":
                if (result.dropped_samples > 2) fail($sformatf("lhcp_reset: %0d dropped samples", result.dropped_samples));
            "lost_satellite": begin
                if (!u_reports.log.any_flag(REP_CHANNEL, 3, CHANNEL_NOT_TRACKING)) fail("lost_satellite: no CHANNEL report with the not-tracking flag");
            end
            "sums":
                if (chip.sums_flag_checks[0] == 0 || chip.sums_flag_checks[1] == 0)
                    fail($sformatf("sums: READ_SUMS flag checked %0d times free and %0d in progress, both needed",
                                   chip.sums_flag_checks[0], chip.sums_flag_checks[1]));
            default: ;
        endcase
    endtask

    // With the alarm high and the samples stopped, spare_e changes at random phases of clk_div4.
    // It is then toggled during a BIST run, which freezes the alarm, and held high across the end
    // of the run, after which the disabled channels let the alarm fall.
    task automatic inhibit_after_case();
        status result;
        report item;
        int measured = u_reports.latencies;
        if (u_reports.reported_alarm != 1'b1 || alarm !== 1'b1 || spare_e !== 1'b0) begin
            fail($sformatf("cn0_spoof: alarm %b, last ALARM report %0d and spare_e %b after the case", alarm,
                           u_reports.reported_alarm, spare_e));
            return;
        end

        // edges at every phase
        repeat (INHIBIT_EDGES) begin
            drive_spare_e(!spare_e);
            #(100 + $urandom % 200);
        end
        if (u_reports.latencies - measured != INHIBIT_EDGES)
            fail($sformatf("spare_e: %0d of %0d edges moved the alarm pin", u_reports.latencies - measured,
                           INHIBIT_EDGES));
        drive_spare_e(1'b1);
        #300;
        request_status(result, "STATUS with spare_e high and the alarm high");
        drive_spare_e(1'b0);
        #300;

        // BIST with the alarm frozen high
        send({PKT_BIST_START});
        #1000;
        for (int round = 0; round < 3; round++) begin
            drive_spare_e(1'b1);
            #(200 + $urandom % 200);
            if (alarm !== 1'b0) fail("BIST: alarm pin high with spare_e high");
            bist_flags($sformatf("BIST, spare_e high %0d", round));
            drive_spare_e(1'b0);
            #(200 + $urandom % 200);
            if (alarm !== 1'b1) fail("BIST: alarm pin low with spare_e low and the alarm frozen high");
        end
        if (u_reports.reported_alarm != 1'b1) fail("BIST: ALARM report of a fall during the run");

        // the alarm falls after the run, while spare_e holds the pin low
        drive_spare_e(1'b1);
        wait_bist(100000.0, item, "BIST with the alarm frozen high");
        for (int wait_count = 0; wait_count < 100 && u_reports.reported_alarm; wait_count++) #100;
        if (u_reports.reported_alarm) fail("BIST: no ALARM report of the fall within 10 us of the BIST report");
        if (alarm !== 1'b0) fail("BIST: alarm pin high after the run");
        request_status(result, "STATUS after BIST with spare_e high");
        drive_spare_e(1'b0);
        #300;
        if (alarm !== 1'b0) fail("BIST: alarm pin high after spare_e fell, with the alarm low");
        request_status(result, "STATUS after spare_e fell");
        if (!chip.alarm_reports_match())
            fail($sformatf("cn0: ALARM reports %p, the CHANNEL reports and the BIST give %p", chip.alarm_reports,
                           chip.decisions.alarm_changes));
        if (chip.spare_e_checks[0] == 0 || chip.spare_e_checks[1] == 0)
            fail($sformatf("cn0: STATUS flag bit 3 checked %0d times low and %0d high, both needed", chip.spare_e_checks[0],
                           chip.spare_e_checks[1]));
        expect_quiet(1000.0, "after BIST with spare_e");
    endtask

    // The enable mask of a STATUS during BIST is not checked, because the channels are disabled
    // only after the run.
    task automatic bist_flags(string context_text);
        report item;
        status result;
        realtime sent;
        bit [1:0] alarm_levels;
        bit [1:0] spare_levels;
        send({PKT_STATUS_REQUEST});
        sent = u_host.last_end;
        wait_report(REP_STATUS, 5000.0, item, context_text);
        if (item == null) return;
        chip.status_due--;
        result = new(item);
        alarm_levels = u_reports.alarm_levels(sent, item.start);
        spare_levels = spare_e_levels(sent - 10.0);
        if (!alarm_levels[result.flags[STATUS_ALARM]] || !result.flags[STATUS_BIST_RUNNING]
            || !spare_levels[result.flags[STATUS_SPARE_E]])
            fail($sformatf("%s: STATUS %s, alarm %s, BIST running, spare_e %s", context_text, result.text(),
                           chip_model::levels_text(alarm_levels), chip_model::levels_text(spare_levels)));
        if (spare_levels != 2'b11) chip.spare_e_checks[spare_levels[1]]++;
        if (irq && !u_reports.log.irq_report_since(sent)) fail({context_text, ": irq still high after STATUS_REQUEST"});
    endtask

    task automatic test_bist();
        status result;
        report item;
        bit alarm_before;
        realtime bist_sent;
        run_case("bist_tracking", result);
        if (result == null) begin
            u_samples.from_lines = 0;
            power_up();
        end else begin
            if (chip.bist_cycles == 0) fail("bist_tracking: no BIST report");
            else $display("FIGURE bist_cycles %0d", chip.bist_cycles);
            if (bist_status !== 1'b1) fail("bist_tracking: bist_status low after the run");
        end

        // again with both sample clocks stopped
        u_samples.stop_after_lines = 1;
        u_samples.running = 0;
        #2000;
        alarm_before = alarm;
        send({PKT_BIST_START});
        bist_sent = u_host.last_end;
        drive_spare_e(1'b1);
        #1000;
        if (bist_status !== 1'b0) fail("BIST without sample clocks: bist_status still high during the run");
        request_status(result, "STATUS during BIST");
        send(test_assign(4, 100));
        send(disable_packet(4));
        send(soft_reset_packet(1));
        send({PKT_BIST_START});
        send(elevation_packet(4, 60));
        send(threshold_packet(2, -5));
        send(common_packet(6, 10, 3, 2));
        take_rejects("BIST without sample clocks");
        if (alarm !== alarm_before) fail("alarm changed during BIST");
        wait_bist(100000.0, item, "BIST without sample clocks");
        if (item != null && item.start - bist_sent < BIST_CYCLES * period_ns)
            fail($sformatf("BIST without sample clocks: BIST report %0.1f ns after BIST_START, the run takes %0d cycles",
                           item.start - bist_sent, BIST_CYCLES));
        if (alarm !== alarm_before) fail("alarm changed during BIST");
        drive_spare_e(1'b0);
        #1000;
        if (bist_status !== 1'b1) fail("BIST without sample clocks: bist_status low after the run");
        request_status(result, "STATUS after BIST without sample clocks");
        if (item != null) $display("%t BIST without sample clocks: %0d cycles", $realtime, chip.bist_cycles);

        // the rejected ASSIGN left channel 4 free
        send(test_assign(4, 100));
        send(test_assign(4, 100));
        take_rejects("ASSIGN after BIST");
        request_status(result, "STATUS after ASSIGN");
        expect_quiet(2000.0, "after BIST");
    endtask

    task automatic test_config();
        status result;
        report item;
        int start;
        bytes_t packet;
        u_samples.from_lines = 0;
        power_up();
        expect_quiet(3000.0, "after reset");
        request_status(result, "first STATUS");
        chip.check_fresh(result, "first STATUS");

        // ASSIGN waiting for its start block, then out-of-range channels
        start = current_block() + 20;
        send(test_assign(3, start));
        send(test_assign(3, start));
        send(test_assign(CHANNELS, start));
        send(test_assign(31, start));
        send(test_assign(255, start));
        send(disable_packet(CHANNELS));
        send(elevation_packet(CHANNELS, 10));
        take_rejects("ASSIGN waiting and channels beyond the last");
        if (irq !== 1'b1) fail("irq low after REJECT");
        request_status(result, "STATUS after REJECT");

        // DISABLE cancels a pending start at once
        send(test_assign(5, start));
        send(disable_packet(5));
        send(test_assign(5, start + 2));
        send(disable_packet(5));
        take_rejects("DISABLE of a pending start");

        // ASSIGN to an enabled channel
        wait_block(start + 3);
        request_status(result, "STATUS with channel 3 enabled");
        send(test_assign(3, start + 40));
        take_rejects("ASSIGN to an enabled channel");

        // ELEVATION while tracking does not block later packets
        send(elevation_packet(3, 80));
        request_status(result, "STATUS behind ELEVATION");
        send(elevation_packet(3, 10));
        send({PKT_BIST_START});
        wait_bist(100000.0, item, "BIST_START behind ELEVATION");
        request_status(result, "STATUS after BIST");

        // bad packets are counted and otherwise ignored
        start = current_block() + 4;
        send(test_assign(9, start));
        wait_block(start + 3);
        send({PKT_BIST_START, 8'h00});
        packet = test_assign(7, start);
        void'(packet.pop_back());
        send(packet);
        send({PKT_STATUS_REQUEST, 8'h00});
        send({PKT_DISABLE, 8'd9, 8'h00});
        send({PKT_ELEVATION, 8'd9});
        send({PKT_SOFT_RESET, 8'h01, 8'h00});
        send({PKT_COMMON, 8'd1, 8'd1, 8'd1});
        send({8'h00});
        send({PKT_READ_SUMS});
        send({PKT_READ_SUMS, 8'd1, 8'h00});
        send({8'h7f, 8'h01});
        send({8'h81});
        send({8'hff, 8'h01, 8'h02});
        begin
            logic [3:0] odd[$] = {4'h0, 4'h8, 4'h0};
            logic [3:0] single[$] = {4'h8};
            u_host.send_nibbles(odd);
            u_host.send_nibbles(single);
            chip.expected_receive_errors += 2;
        end
        expect_quiet(3000.0, "bad packets");
        request_status(result, "STATUS after bad packets");

        rejects_behind_status();

        // counters saturate at 255
        for (int i = 0; i < 260; i++) begin
            send(disable_packet(30));
            take_rejects("REJECT count");
        end
        for (int i = 0; i < 260; i++) send({8'h00});
        request_status(result, "STATUS with saturated counters");

        // THRESHOLD and COMMON give no report
        send(threshold_packet(0, -20));
        send(threshold_packet(7, 100));
        send(common_packet(4, 4, 2, 3));
        expect_quiet(2000.0, "THRESHOLD and COMMON");

        // PPS with samples running and with the sample clocks stopped
        begin
            int block = current_block();
            pulse_pps();
            wait_report(REP_PPS, 5000.0, item, "PPS");
            if (item != null && (item.get(0, 3) < block - 1 || item.get(0, 3) > block + 2 || item.body[3] > 210))
                fail($sformatf("PPS: %s at block %0d", item.text(), block));
        end
        u_samples.running = 0;
        #5000;
        begin
            pulse_pps();
            wait_report(REP_PPS, 5000.0, item, "PPS without samples");
            request_status(result, "STATUS without samples");
            if (item != null && result != null && (item.get(0, 3) + 1 < result.block_count || item.get(0, 3) > result.block_count || item.body[3] != 255))
                fail($sformatf("PPS without samples: %s, block count %0d", item.text(), result.block_count));
        end

        // spare inputs
        spare_e = ~spare_e;
        spare_n = ~spare_n;
        #1000;
        request_status(result, "STATUS after spare inputs change");
        expect_quiet(1000.0, "spare inputs");

        check_test_mode();
        check_full_fifo();
        resets_back_to_back();
        expect_quiet(1000.0, "end of config");
    endtask

    // Both DISABLEs are executed while the STATUS report holds the link. The first reject waits
    // in the REJECT entry and the second finds it occupied, so it is only counted.
    task automatic rejects_behind_status();
        string where = "two rejects behind a STATUS report";
        report item;
        report answer;
        status result;
        realtime sent;
        expect_quiet(2000.0, where);
        send({PKT_STATUS_REQUEST});
        for (int count = 0; count < 200 && host_tx_frame !== 1'b1; count++) #5;
        send(disable_packet(CHANNELS));
        send(disable_packet(CHANNELS + 3));
        sent = u_host.last_end;
        wait_report(REP_STATUS, 5000.0, answer, where);
        chip.status_due--;
        if (answer != null && answer.stop < sent + 500.0)
            fail($sformatf("%s: STATUS report ended %0.1f ns after the second DISABLE, too early for the check", where,
                           answer.stop - sent));

        wait_report(REP_REJECT, 5000.0, item, where);
        if (item != null && item.get(0, 2) != {PKT_DISABLE, 8'(CHANNELS)})
            fail($sformatf("%s: %s, expected REJECT %02x%02x", where, item.text(), PKT_DISABLE, CHANNELS));
        chip.reject_report_stop = item != null ? item.stop : $realtime;
        chip.rejects_due.delete();
        #3000;
        item = u_reports.log.take(REP_REJECT);
        while (item != null) begin
            fail($sformatf("%s: %s, but the reject found the REJECT entry occupied and must only be counted", where,
                           item.text()));
            item = u_reports.log.take(REP_REJECT);
        end
        request_status(result, where);
    endtask

    // SOFT_RESETs of RHCP back to back at 50 MHz, with clk_core running and the link idle. A
    // reset that finds the INGEST entry occupied is executed without a report of its own, so no
    // packet waits and none is lost. The STATUS_REQUEST behind them waits at most as long as an
    // ASSIGN held for a loop update, and its report at most for an INGEST report on the link and
    // one in the queue, plus a cycle of host_tx_clk either side.
    localparam int RESET_BURST = 24;
    localparam int PACKET_WAIT_CYCLES = 112;
    localparam int INGEST_REPORT_CYCLES = 48;

    task automatic resets_back_to_back();
        string where = $sformatf("%0d SOFT_RESETs of RHCP back to back", RESET_BURST);
        int bound = PACKET_WAIT_CYCLES + 2 * INGEST_REPORT_CYCLES + 8;
        status earlier;
        status result;
        report item;
        realtime first_end;
        realtime asked;
        real cycles;
        int reports = 0;
        u_samples.running = 1;
        expect_quiet(2000.0, where);
        request_status(earlier, {where, ", STATUS before"});
        for (int i = 0; i < RESET_BURST; i++) begin
            send(soft_reset_packet(1));
            if (i == 0) first_end = u_host.last_end;
        end
        send({PKT_STATUS_REQUEST});
        asked = u_host.last_end;
        wait_report(REP_STATUS, 20000.0, item, where);
        if (item != null) begin
            chip.status_due--;
            result = new(item);
            cycles = (item.start - asked) / period_ns;
            $display("%t %s: STATUS report %0.1f core cycles after the STATUS_REQUEST", $realtime, where, cycles);
            if (cycles > bound)
                fail($sformatf("%s: STATUS report %0.1f core cycles after the STATUS_REQUEST behind them, bound %0d",
                               where, cycles, bound));
        end
        if (earlier != null && result != null && result.receive_errors != earlier.receive_errors)
            fail($sformatf("%s: receive errors %0d, %0d before, with clk_core running", where, result.receive_errors,
                           earlier.receive_errors));

        #2000;
        item = u_reports.log.take(REP_INGEST);
        if (item == null || item.start > first_end + 1000.0)
            fail($sformatf("%s: no INGEST report within 1 us of the first", where));
        while (item != null) begin
            reports++;
            if (item.body[0] != 8'h01) fail($sformatf("%s: %s", where, item.text()));
            item = u_reports.log.take(REP_INGEST);
        end
        chip.ingest_due = 0;
        $display("%t %s: %0d INGEST reports", $realtime, where, reports);
        request_status(result, {where, ", STATUS after"});
    endtask

    // With clk_core stopped nothing leaves the receive FIFO. Ten DISABLEs of two bytes and an
    // end entry each leave two of its 32 entries free, and eight ELEVATIONs of three bytes fill
    // it exactly. Each time the packets behind are discarded and count as one receive error.
    task automatic check_full_fifo();
        status result;
        u_samples.running = 1;
        #1000;
        release_reset(0.0);
        #2000;
        u_samples.running = 0;
        #1000;
        request_status(result, "before a full receive FIFO");

        core_stopped = 1;
        #100;
        for (int i = 0; i < 32 / 3; i++) send(disable_packet(30));
        for (int i = 0; i < 6; i++) u_host.send(disable_packet(30));
        for (int i = 0; i < 3; i++) u_host.send(disable_packet(31));
        chip.expected_receive_errors++;
        #500;
        core_stopped = 0;
        #10000;
        take_rejects("full receive FIFO");
        request_status(result, "after a full receive FIFO");

        // exact fill
        core_stopped = 1;
        #100;
        for (int i = 0; i < 32 / 4; i++) send(elevation_packet(CHANNELS + i, 10));
        for (int i = 0; i < 3; i++) u_host.send(elevation_packet(CHANNELS, 20));
        chip.expected_receive_errors++;
        #500;
        core_stopped = 0;
        #10000;
        take_rejects("receive FIFO filled exactly");
        request_status(result, "after a receive FIFO filled exactly");
    endtask

    // With test_mode high every domain runs on clk_core and leaves reset with rst_n, so a
    // packet taken at the first edge after the release is executed, and samples are taken at
    // every edge while the sample clocks are stopped.
    task automatic check_test_mode();
        status first;
        status later;
        report item;
        int released_at;
        assert_reset();
        u_samples.running = 0;
        #1000;
        test_mode = 1'b1;
        core_timing = 1;
        u_samples.core_timed = 1;
        #1000;

        // first nibble launched 1 ns after the release, taken at the next edge
        @(posedge clk_core);
        #3.0;
        fork
            send({PKT_STATUS_REQUEST});
        join_none
        @(posedge clk_core);
        #1.0;
        rst_n = 1'b1;
        release_time = $realtime;
        released_at = core_edges;
        wait_report(REP_STATUS, 2000.0, item, "test mode, STATUS_REQUEST at the first edge after rst_n");
        if (item != null) begin
            chip.status_due--;
            first = new(item);
            check_test_status(first, "test mode, first STATUS", core_edges - released_at);
        end

        // host_tx_clk carries clk_core
        repeat (20) begin
            @(posedge clk_core);
            #(period_ns / 4.0);
            if (host_tx_clk !== 1'b1) fail("test mode: host_tx_clk low while clk_core is high");
            @(negedge clk_core);
            #(period_ns / 4.0);
            if (host_tx_clk !== 1'b0) fail("test mode: host_tx_clk high while clk_core is low");
        end

        // Blocks fill every BLOCK_SAMPLES core cycles, faster than a frame's slots, so blocks are lost.
        #5000;
        send({PKT_STATUS_REQUEST});
        wait_report(REP_STATUS, 2000.0, item, "test mode, second STATUS");
        if (item != null) begin
            chip.status_due--;
            later = new(item);
            check_test_status(later, "test mode, second STATUS", core_edges - released_at);
            if (first != null && later.block_count <= first.block_count)
                fail($sformatf("test mode: block count %0d, then %0d after 5 us of samples on clk_core",
                               first.block_count, later.block_count));
            if (later.lost_blocks == 0 || later.dropped_samples < BLOCK_SAMPLES * (later.lost_blocks - 1))
                fail($sformatf("test mode: STATUS %s, blocks must be lost and their samples counted", later.text()));
            if (!later.flags[STATUS_LHCP_PAIRED]) fail($sformatf("test mode: STATUS %s, LHCP not paired", later.text()));
        end
        expect_quiet(1000.0, "test mode");

        assert_reset();
        #1000;
        test_mode = 1'b0;
        core_timing = 0;
        u_samples.core_timed = 0;
    endtask

    function automatic void check_test_status(status result, string context_text, int samples);
        string where = {context_text, ": STATUS ", result.text()};
        if (result.block_count > samples / BLOCK_SAMPLES + 1)
            fail($sformatf("%s: block count, %0d samples on clk_core since rst_n", where, samples));
        if (result.enable_mask != 0 || result.rejects != 0 || result.receive_errors != 0 || result.bist_cycles != 0
            || result.loop_update_cycles != 0 || result.loop_wait_cycles != 0)
            fail({where, ": not as rst_n leaves it"});
        if (result.flags[4:0] != {spare_n, spare_e, 3'b000} || result.flags[7:6] != 0)
            fail($sformatf("%s: flags, spare_e %b spare_n %b", where, spare_e, spare_n));
        if (alarm !== 1'b0 || irq !== 1'b0 || bist_status !== 1'b0)
            fail($sformatf("%s: alarm %b irq %b bist_status %b", where, alarm, irq, bist_status));
    endfunction

    // resets

    task automatic status_after_release(string context_text, int edge_number);
        status result;
        send_after_release({PKT_STATUS_REQUEST}, edge_number);
        begin
            report item;
            realtime sent = u_host.last_end;
            wait_report(REP_STATUS, 5000.0, item, context_text);
            if (item != null) begin
                chip.status_due--;
                result = new(item);
                chip.check_status(result, context_text, samples_taken(), u_reports.alarm_levels(sent, item.start),
                                  bist_status, spare_e_levels(sent - 10.0), spare_n);
                chip.check_fresh(result, context_text);
            end
        end
        expect_quiet(500.0, context_text);
    endtask

    task automatic enable_channels(longint unsigned mask, string context_text);
        status result;
        int start = current_block() + 3;
        for (int ch = 0; ch < CHANNELS; ch++) if (mask[ch]) send(test_assign(ch, start));
        wait_block(start + 2);
        request_status(result, context_text);
    endtask

    // rising edge number n of rhcp_clk since rst_n, which takes sample n - 3
    function automatic realtime sample_edge(longint n);
        return u_samples.last_rise + (n - u_samples.edges) * (u_samples.high_time + u_samples.low_time);
    endfunction

    // start of the frame in which pps rises, less the fixed delay of the pps synchronizer
    task automatic frame_by_pps(output realtime start, output int block, input string context_text);
        report item;
        realtime rise = $realtime;
        start = rise;
        block = 0;
        pulse_pps();
        wait_report(REP_PPS, 5000.0, item, context_text);
        if (item == null) return;
        if (item.body[3] == 255) fail($sformatf("%s: %s with no frame running", context_text, item.text()));
        start = rise - item.body[3] * period_ns;
        block = int'(item.get(0, 3));
        @(negedge rhcp_clk);
    endtask

    // A frame starts a fixed time after the capture of its block's last sample, so the frame
    // phase gives the edge that took the first sample after an RHCP reset. That edge is the
    // third after the release, which comes 64 cycles after the SOFT_RESET is executed.
    task automatic check_rhcp_release(realtime last_capture, realtime earliest, realtime latest);
        realtime period = u_samples.high_time + u_samples.low_time;
        longint last_edge = u_samples.edges + longint'($floor((last_capture - u_samples.last_rise) / period + 0.5));
        bit found = 0;
        if (last_capture - sample_edge(last_edge) > 3.0 * period_ns || sample_edge(last_edge) - last_capture > 3.0 * period_ns) begin
            fail($sformatf("RHCP reset: frames start %0.1f ns off the sample edges", last_capture - sample_edge(last_edge)));
            return;
        end
        for (longint first = last_edge - (BLOCK_SAMPLES - 1); sample_edge(first - 2) + 5.0 >= earliest; first -= BLOCK_SAMPLES)
            if (sample_edge(first - 3) - 5.0 <= latest) found = 1;
        if (!found)
            fail($sformatf("RHCP reset: a block ends at the edge at %t, so the release was not between %t and %t",
                           sample_edge(last_edge), earliest, latest));
    endtask

    task automatic test_resets();
        status result;
        status later;
        report item;
        int dropped;
        int block;
        realtime frame_before;
        realtime frame_after;
        realtime latency;
        realtime executed_after;
        realtime executed_before;
        u_samples.from_lines = 0;
        spare_e = 1'($urandom);
        spare_n = 1'($urandom);
        host_phase = ($urandom % 20000) / 1000.0;
        u_samples.low_time = 24.438 + ($urandom % 20000) / 1000.0;
        rst_n = 1'b0;
        start_clocks();
        #600;
        u_samples.low_time = 24.438;

        // a packet that starts while the receive domain is in reset is not taken
        release_with_packet(50.0, disable_packet(8), 1);
        #1000;
        expect_quiet(3000.0, "packet started in reset");
        chip.expected_receive_errors = -1;
        request_status(result, "power-up");
        if (result != null && result.receive_errors > 1) fail("power-up: more than one receive error");
        chip.expected_receive_errors = result != null ? result.receive_errors : 0;

        // rst_n alone in mid-traffic, with a packet at the first edge after it
        enable_channels(24'h00000f, "four channels before rst_n");
        fork
            send(test_assign(10, current_block() + 2));
        join_none
        #300;
        pulse_reset(400.0);
        status_after_release("rst_n in mid-traffic", 3);
        result = null;
        #10000;
        request_status(result, "10 us after rst_n");

        // SOFT_RESET of LHCP alone
        enable_channels(24'h0000f0, "four channels before LHCP reset");
        request_status(result, "before LHCP reset");
        dropped = result != null ? result.dropped_samples : 0;
        send(soft_reset_packet(2));
        #5000;
        request_status(result, "after LHCP reset");
        if (result != null && (result.dropped_samples > dropped + 2
                               || !result.flags[STATUS_LHCP_PAIRED]))
            fail($sformatf("after LHCP reset: STATUS %s, %0d dropped before", result.text(), dropped));
        if (result != null && result.enable_mask != 24'h0000f0) fail("after LHCP reset: channels disabled");
        item = u_reports.log.take(REP_INGEST);
        if (item != null && item.body[0] != 8'h02) fail($sformatf("after LHCP reset: %s", item.text()));

        // SOFT_RESET of RHCP alone, with the frame phase before and after it
        frame_by_pps(frame_before, block, "PPS before RHCP reset");
        latency = frame_before - sample_edge(BLOCK_SAMPLES * block + BLOCK_SAMPLES - 1 + 3);
        send(soft_reset_packet(1));
        executed_after = u_host.last_end - 2.0;
        wait_report(REP_INGEST, 5000.0, item, "RHCP reset");
        if (item != null && item.body[0] != 8'h01) fail($sformatf("RHCP reset: %s", item.text()));
        executed_before = item != null ? item.start : $realtime;
        chip.ingest_due = 0;
        request_status(result, "after RHCP reset");
        #10000;
        request_status(later, "10 us after RHCP reset");
        if (result != null && later != null
            && (later.block_count - result.block_count < int'(10000.0 / (48.875 * BLOCK_SAMPLES)) - 2
                || later.block_count - result.block_count > int'(10000.0 / (48.875 * BLOCK_SAMPLES)) + 2))
            fail($sformatf("after RHCP reset: block count %0d, then %0d 10 us later", result.block_count, later.block_count));
        frame_by_pps(frame_after, block, "PPS after RHCP reset");
        check_rhcp_release(frame_after - latency, executed_after + SOFT_RESET_CYCLES * period_ns,
                           executed_before + (SOFT_RESET_CYCLES + 3) * period_ns);
        enable_channels(24'h000004, "channel 2 after RHCP reset");

        // both soft resets together
        send(soft_reset_packet(3));
        wait_report(REP_INGEST, 5000.0, item, "RHCP and LHCP reset");
        if (item != null && item.body[0][0] != 1'b1) fail($sformatf("RHCP and LHCP reset: %s", item.text()));
        chip.ingest_due = 0;
        #5000;
        request_status(result, "after RHCP and LHCP reset");

        // rst_n during a soft reset
        enable_channels(24'h000300, "two channels before a soft reset under rst_n");
        send(soft_reset_packet(3));
        #(100 + $urandom % 300);
        assert_reset();
        release_reset(400.0);
        void'(u_reports.log.take(REP_INGEST));
        status_after_release("rst_n during a soft reset", 3);

        // rst_n in each core cycle of a sample period
        for (int cycle = 0; cycle < 7; cycle++) begin
            string where;
            where = $sformatf("rst_n at core cycle %0d of a sample", cycle);
            @(posedge rhcp_clk);
            #(cycle * period_ns + ($urandom % 1000) * period_ns / 1000.0);
            assert_reset();
            flip_spare_e_in_reset();
            release_reset(400.0);
            status_after_release(where, 3 + cycle % 2);
            block = current_block();
            wait_block(block + 4);
            request_status(result, {where, ", four blocks later"});
        end

        // packets that start while the receive domain is still in reset
        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
            string where;
            where = $sformatf("STATUS_REQUEST at edge %0d after rst_n", edge_number);
            assert_reset();
            release_with_packet(400.0, {PKT_STATUS_REQUEST}, edge_number);
            #1000;
            chip.status_due = 0;
            expect_quiet(3000.0, where);
            chip.expected_receive_errors = -1;
            request_status(result, where);
            if (result != null && result.receive_errors > 1) fail({where, ": more than one receive error"});
            chip.expected_receive_errors = result != null ? result.receive_errors : 0;
        end

        // rst_n in each nibble of an ASSIGN
        for (int nibble = 0; nibble < 60; nibble++) begin
            string where;
            int first;
            where = $sformatf("rst_n in nibble %0d of ASSIGN", nibble);
            first = u_host.nibbles_sent;
            fork
                send(test_assign(nibble % CHANNELS, current_block() + 3));
            join_none
            while (u_host.nibbles_sent <= first + nibble) #1;
            #($urandom % 20);
            assert_reset();
            flip_spare_e_in_reset();
            release_reset(400.0);
            status_after_release(where, 3);
            if (nibble % 10 == 9) begin
                wait_block(8);
                request_status(result, {where, ", five blocks later"});
            end
        end
        expect_quiet(2000.0, "end of resets");
        if (chip.spare_e_checks[0] == 0 || chip.spare_e_checks[1] == 0)
            fail($sformatf("resets: STATUS flag bit 3 checked %0d times low and %0d high, both needed",
                           chip.spare_e_checks[0], chip.spare_e_checks[1]));
    endtask

    // After rst_n every control output is known; with +no_reset they are not.
    task automatic test_xprop();
        u_samples.from_lines = 0;
        if ($test$plusargs("no_reset")) begin
            rst_n = 1'b1;
            start_clocks();
            #500;
        end else begin
            power_up();
        end
        fork
            forever begin
                @(negedge clk_core);
                if ($realtime > 1500.0 && ^{host_tx_clk, host_tx_d, host_tx_frame, alarm, irq, bist_status, scan_out} === 1'bx) begin
                    fail($sformatf("unknown output: host_tx_clk %b host_tx_d %b host_tx_frame %b alarm %b irq %b bist_status %b scan_out %b",
                                   host_tx_clk, host_tx_d, host_tx_frame, alarm, irq, bist_status, scan_out));
                    break;
                end
            end
        join_none
        #1000;
        begin
            status result;
            request_status(result, "STATUS");
        end
        send(test_assign(1, 10));
        send(test_assign(30, 10));
        send(elevation_packet(1, 40));
        take_rejects("REJECT");
        #20000;
    endtask

    // LHCP front end stopped

    // one chip a sample, so that an epoch lasts 1,023 samples
    function automatic bytes_t fast_assign(int channel, int start);
        int prn = channel + 1;
        return assign_packet(channel, start, prn, 10'h3ff, prn, 900, 0, 29'h1000_0000,
                             32'h1000_0000 * channel, 1000 * channel - 9000, 15 + 3 * channel);
    endfunction

    // first SUMS report that started after the given time
    task automatic wait_sums(realtime after, realtime timeout, output sums result, input string context_text);
        realtime limit = $realtime + timeout;
        result = null;
        while (result == null && $realtime < limit) begin
            #500;
            foreach (u_reports.log.items[i])
                if (result == null && u_reports.log.items[i].kind == REP_SUMS && u_reports.log.items[i].start > after)
                    result = sums::decode(u_reports.log.items[i]);
        end
        if (result == null) fail($sformatf("%s: no SUMS report within %0.1f us", context_text, timeout / 1000.0));
    endtask

    function automatic void check_lhcp_zero(sums got, int channel, string context_text);
        bit zero = 1;
        if (got == null) return;
        $display("%t %s: %s", $realtime, context_text, got.text());
        for (int i = SUM_COUNT / 2; i < SUM_COUNT; i++) zero &= got.value[i] == 0;
        if (got.channel != channel || !zero)
            fail($sformatf("%s: %s, expected channel %0d with every LHCP sum 0", context_text, got.text(), channel));
    endfunction

    // A SOFT_RESET of LHCP sent nine samples before a block's end is executed about three samples
    // later, so that its 64 cycles span the end of the block and the frame that reads it.
    task automatic lhcp_reset_across_block_end();
        int block = current_block() + 1;
        while (samples_taken() < BLOCK_SAMPLES * block + BLOCK_SAMPLES - 9) #10;
        send(soft_reset_packet(2));
    endtask

    // The last channel has the last slot of a frame. At one chip a sample from chip 0.5 plus five
    // blocks before the wrap, its first epoch starts with the first sample of block start + 5.
    function automatic bytes_t epoch_assign(int start);
        return assign_packet(CHANNELS - 1, start, CHANNELS, 10'h3ff, CHANNELS, 1023 - 5 * BLOCK_SAMPLES, 28'h800_0000,
                             29'h1000_0000, 0, 0, 20);
    endfunction

    // With LHCP paired, lhcp_clk stops a block before the last channel's epoch starts, and a
    // SOFT_RESET of LHCP is executed early in the next block, after the epoch's first block is
    // complete and before the frame reaches that channel. The reset clears every LHCP sample of that block and
    // the port never pairs again, so the epoch's LHCP sums must be 0. The parity gives the half
    // of the block buffer that holds the epoch's first block.
    task automatic lhcp_reset_before_slot(int parity, string context_text);
        sums got;
        realtime asked;
        int start;
        int epoch_block;
        @(negedge rhcp_clk);
        release lhcp_clk;
        wait_block(current_block() + 3);
        start = current_block() + 3;
        if ((start + 5) % 2 != parity) start++;
        epoch_block = start + 5;
        send(epoch_assign(start));
        wait_block(start + 2);
        asked = $realtime;
        send({PKT_READ_SUMS, byte'(CHANNELS - 1)});
        wait_block(epoch_block);
        @(negedge rhcp_clk);
        force lhcp_clk = 1'b0;
        while (samples_taken() < BLOCK_SAMPLES * (epoch_block + 1)) #10;
        send(soft_reset_packet(2));
        wait_sums(asked, 100000.0, got, context_text);
        check_lhcp_zero(got, CHANNELS - 1, context_text);
        send(disable_packet(CHANNELS - 1));
    endtask

    function automatic void take_lhcp_ingest(string context_text);
        report item = u_reports.log.take(REP_INGEST);
        while (item != null) begin
            if (item.body[0] != 8'h02) fail($sformatf("%s: %s", context_text, item.text()));
            item = u_reports.log.take(REP_INGEST);
        end
    endfunction

    // With lhcp_clk held low from rst_n the LHCP port never pairs, so every LHCP sample is
    // zero-filled and counts as zero. A SOFT_RESET of LHCP finds no valid sample to clear, and
    // the capture across two of them, one at the end of each half of the block buffer, must
    // still show every LHCP sum at 0.
    task automatic lhcp_stopped();
        sums got;
        realtime asked;
        int start;
        if (rst_n === 1'b1) assert_reset();
        force lhcp_clk = 1'b0;
        u_samples.from_lines = 0;
        u_samples.stop_after_lines = 0;
        power_up();
        #2000;

        // first full epoch
        start = current_block() + 3;
        send(fast_assign(2, start));
        wait_block(start + 2);
        asked = $realtime;
        send({PKT_READ_SUMS, 8'd2});
        wait_sums(asked, 150000.0, got, "lhcp_clk stopped");
        check_lhcp_zero(got, 2, "lhcp_clk stopped");

        // the next epoch, across two SOFT_RESETs of LHCP
        asked = $realtime;
        send({PKT_READ_SUMS, 8'd2});
        wait_block(current_block() + 2);
        lhcp_reset_across_block_end();
        wait_block(current_block() + 2);
        lhcp_reset_across_block_end();
        wait_sums(asked, 100000.0, got, "LHCP resets with lhcp_clk stopped");
        check_lhcp_zero(got, 2, "LHCP resets with lhcp_clk stopped");

        // an epoch that starts just before an LHCP reset, once in each half
        lhcp_reset_before_slot(0, "LHCP reset before the slot, even block");
        lhcp_reset_before_slot(1, "LHCP reset before the slot, odd block");
        take_lhcp_ingest("LHCP resets");
        expect_quiet(1000.0, "lhcp_clk stopped");
        release lhcp_clk;
    endtask

    // RHCP reset with LHCP one sample ahead

    // LHCP sample k carries RHCP sample k + 1, so with that pairing both ports correlate the
    // same samples and each LHCP sum of the capture equals its RHCP sum.
    task automatic capture_paired(string context_text);
        sums got;
        realtime asked;
        bit equal = 1;
        bit moved = 0;
        int start = current_block() + 3;
        send(fast_assign(2, start));
        wait_block(start + 4);
        asked = $realtime;
        send({PKT_READ_SUMS, 8'd2});
        wait_sums(asked, 150000.0, got, context_text);
        if (got == null) return;
        $display("%t %s: %s", $realtime, context_text, got.text());
        for (int i = 0; i < SUM_COUNT / 2; i++) begin
            equal &= got.value[i] == got.value[i + SUM_COUNT / 2];
            moved |= got.value[i] != 0;
        end
        if (got.channel != 2 || !equal || !moved)
            fail($sformatf("%s: %s, expected channel 2 with each LHCP sum equal to its RHCP sum (LHCP sample k paired with RHCP sample k + 1)",
                           context_text, got.text()));
    endtask

    // After the case, rst_n with LHCP one sample ahead of RHCP and a capture, then a SOFT_RESET
    // of RHCP, channel 2 assigned again and a second capture. Pairing must restart as after
    // rst_n, with no sample dropped.
    task automatic rhcp_reset_pairing();
        string where = "RHCP reset with LHCP one sample ahead";
        status earlier;
        status after;
        report item;
        if (rst_n === 1'b1) assert_reset();
        u_samples.from_lines = 0;
        u_samples.stop_after_lines = 0;
        u_samples.lhcp_leads = 1;
        power_up();
        #2000;
        capture_paired("LHCP one sample ahead after rst_n");

        request_status(earlier, {where, ", STATUS before"});
        send(soft_reset_packet(1));
        wait_report(REP_INGEST, 5000.0, item, where);
        if (item != null && item.body[0] != 8'h01) fail($sformatf("%s: %s", where, item.text()));
        chip.ingest_due = 0;
        #5000;
        capture_paired(where);
        request_status(after, {where, ", STATUS after"});
        if (earlier != null && after != null
            && (after.dropped_samples != earlier.dropped_samples || !after.flags[STATUS_LHCP_PAIRED]))
            fail($sformatf("%s: STATUS %s, %0d dropped samples before, expected none dropped and LHCP paired", where,
                           after.text(), earlier.dropped_samples));
        u_samples.lhcp_leads = 0;
        expect_quiet(1000.0, where);
    endtask

    initial begin
        rst_n = 1'b1;
        pps = 1'b0;
        spare_e = 1'b0;
        spare_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 3'b000;
        host_phase = 3.0;
        $timeformat(-9, 1, " ns", 0);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        $display("test %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);

        // rst_n falls once at the start, so that every register with an asynchronous reset
        // sees its edge whatever its start value
        #1;
        u_reports.period_ns = period_ns;

        case (test_name)
            "workload": test_workload();
            "bist": test_bist();
            "config": test_config();
            "resets": test_resets();
            "xprop": test_xprop();
            "cn0": begin
                test_case_run("cn0_genuine");
                test_case_run("cn0_spoof");
                inhibit_after_case();
            end
            "tracking": begin
                test_case_run("handover");
                test_case_run("lost_satellite");
                test_case_run("field_code");
            end
            "lhcp_reset": begin
                test_case_run("lhcp_reset");
                lhcp_stopped();
            end
            "rhcp_reset": begin
                test_case_run("rhcp_reset");
                rhcp_reset_pairing();
            end
            default: test_case_run(test_name);
        endcase

        expect_quiet(0.0, "end of run");
        if (u_reports.alarm_changes.size() != 0)
            fail($sformatf("%0d changes of alarm without an ALARM report at the end", u_reports.alarm_changes.size()));
        if (u_reports.latencies > 0) begin
            $display("spare_e to alarm pin: %0d edges, %0.2f to %0.2f core cycles", u_reports.latencies,
                     u_reports.latency_min, u_reports.latency_max);
            $display("spare_e to alarm pin: clk_core edge %0d to %0d and clk_div4 edge %0d to %0d after the edge",
                     u_reports.latency_core_min, u_reports.latency_core_max, u_reports.latency_edges_min,
                     u_reports.latency_edges_max);
        end
        errors += u_reports.errors;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
