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
        .bist_status  (bist_status)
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
        chip.check_status(result, context_text, samples, alarm, bist_status, spare_e, spare_n, sums_known);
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
            if (item != null) chip.reject_report_start = item.start;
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
        power_up();
        active = item;
        packets_done = 0;
        pps_index = item.end_count / 2;
        fork
            send_case_packets(item);
            watch_first_decision(item);
            status_after_disables(item);
            if (name == "sums") status_around_sums(item);
            if (test_name == "workload") begin
                while (u_samples.index < pps_index) #10;
                pulse_pps();
            end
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
        if (item.alarm_final >= 0 && alarm !== item.alarm_final[0])
            fail($sformatf("%s: alarm %b after the drain, expected %0d", name, alarm, item.alarm_final));
        if (item.alarm_ever >= 0 && u_reports.alarm_ever != item.alarm_ever[0])
            fail($sformatf("%s: alarm %s, expected ALARM_EVER %0d", name,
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
        expect_quiet(1000.0, "end of config");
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

        // Blocks fill every 21 core cycles, faster than a frame's slots, so blocks are lost.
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
            wait_report(REP_STATUS, 5000.0, item, context_text);
            if (item != null) begin
                chip.status_due--;
                result = new(item);
                chip.check_status(result, context_text, samples_taken(), alarm, bist_status, spare_e, spare_n);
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
            release_reset(400.0);
            status_after_release(where, 3);
            if (nibble % 10 == 9) begin
                wait_block(8);
                request_status(result, {where, ", five blocks later"});
            end
        end
        expect_quiet(2000.0, "end of resets");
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

    initial begin
        rst_n = 1'b1;
        pps = 1'b0;
        spare_e = 1'b1;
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

        case (test_name)
            "workload": test_workload();
            "bist": test_bist();
            "config": test_config();
            "resets": test_resets();
            "xprop": test_xprop();
            "cn0": begin
                test_case_run("cn0_genuine");
                test_case_run("cn0_spoof");
            end
            "tracking": begin
                test_case_run("handover");
                test_case_run("lost_satellite");
            end
            default: test_case_run(test_name);
        endcase

        expect_quiet(0.0, "end of run");
        errors += u_reports.errors;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
