`timescale 1ns/1ps

module report_monitor
    import dpsd_tb_pkg::*;
(
    input logic       rst_n,
    input logic       host_tx_clk,
    input logic [3:0] host_tx_d,
    input logic       host_tx_frame,
    input logic       alarm,
    input logic       irq,
    input logic       bist_status,
    input logic       spare_e
);

    report_log log = new();
    int errors = 0;
    bit verbose = 0;
    longint cycle = 0;

    // alarm pin changes not yet matched by an ALARM report
    bit alarm_changes[$];
    bit alarm_ever = 0;
    bit other_irq_report = 0;

    // the test engine's alarm, as the last ALARM report gave it and as the pin shows it ahead
    // of its report while spare_e lets it through
    bit reported_alarm = 0;
    bit engine_alarm = 0;
    realtime reset_at = 0;
    int inhibit_now = 0;
    bit inhibited_since_report = 0;

    real period_ns = 6.982;

    // set by the testbench while a STATUS_REQUEST may clear irq
    realtime irq_clear_until = 0;

    // nothing is judged before the first release of rst_n
    bit released = 0;
    always @(posedge rst_n) released = 1;

    initial verbose = $test$plusargs("verbose");

    function automatic void fail(string message);
        errors++;
        $display("ERROR %t report link: %s", $realtime, message);
    endfunction

    // decoder

    logic [3:0] nibbles[$];
    bit in_frame = 0;
    int gap = 2;
    realtime frame_start = 0;
    longint frame_cycle = 0;
    bit previous_alarm = 0;
    bit previous_irq = 0;
    longint irq_rise_cycle = 0;
    bit irq_rise_open = 0;
    longint irq_report_cycle = -100;

    always @(negedge rst_n) begin
        if (in_frame && verbose)
            $display("%t report link: report cut by rst_n after %0d nibbles", $realtime, nibbles.size());
        in_frame = 0;
        nibbles.delete();
        gap = 2;
        alarm_changes.delete();
        reported_alarm = 0;
        engine_alarm = 0;
        inhibited_since_report = 0;
        reset_at = $realtime;
        irq_rise_open = 0;
        previous_alarm = 0;
        previous_irq = 0;
        launched = 0;
    end

    // pins as launched at the last rising edge of host_tx_clk
    localparam realtime OUTPUT_DELAY = 12.0;
    logic [3:0] tx_d = 4'h0;
    logic tx_frame = 1'b0;
    logic tx_alarm = 1'b0;
    logic tx_irq = 1'b0;
    logic tx_bist_status = 1'b0;
    bit launched = 0;
    realtime last_rise = -1.0e9;
    realtime launch_time = -1.0e9;

    // The host takes at each rising edge what the previous one launched. The pins are read
    // 1 ps after the edge, when the zero-delay launch has settled.
    always @(posedge host_tx_clk) begin
        launch_time = last_rise;
        last_rise = $realtime;
        cycle++;
        if (rst_n === 1'b1 && released && launched) begin
            if (^{tx_d, tx_frame, tx_alarm, tx_irq, tx_bist_status} === 1'bx)
                fail($sformatf("unknown output: host_tx_d %b host_tx_frame %b alarm %b irq %b bist_status %b",
                               tx_d, tx_frame, tx_alarm, tx_irq, tx_bist_status));
            decode();
            watch_pins();
        end
        #0.001;
        {tx_d, tx_frame, tx_alarm, tx_irq, tx_bist_status} = {host_tx_d, host_tx_frame, alarm, irq, bist_status};
        launched = rst_n === 1'b1;
    end

    // every report pin changes within the output delay after a rising edge
    always @(host_tx_d or host_tx_frame or alarm or irq or bist_status) begin
        #0.001;
        if (rst_n === 1'b1 && released && !(host_tx_clk === 1'b1 && $realtime - last_rise <= OUTPUT_DELAY + 0.001))
            fail($sformatf("pins changed %0.3f ns after a rising edge, host_tx_clk %b", $realtime - last_rise,
                           host_tx_clk));
    end

    task automatic decode();
        if (tx_frame === 1'b1) begin
            if (!in_frame) begin
                if (gap < 2) fail($sformatf("frame low for %0d cycles between reports", gap));
                in_frame = 1;
                frame_start = $realtime;
                if (verbose) $display("%t report link: frame rises", $realtime);
                frame_cycle = cycle;
                nibbles.delete();
            end
            nibbles.push_back(tx_d);
            if (nibbles.size() == 2 && raises_irq({nibbles[0], nibbles[1]})) begin
                irq_report_cycle = frame_cycle;
                if ({nibbles[0], nibbles[1]} != REP_ALARM) other_irq_report = 1;
            end
        end else begin
            if (in_frame) finish_report();
            in_frame = 0;
            if (gap < 1000) gap++;
        end
    endtask

    task automatic finish_report();
        report item = new();
        bytes_t data;
        gap = 0;
        if (nibbles.size() % 2 != 0) begin
            fail($sformatf("report of %0d nibbles", nibbles.size()));
            return;
        end
        for (int i = 0; i < nibbles.size(); i += 2) data.push_back({nibbles[i], nibbles[i + 1]});
        item.kind = data.pop_front();
        item.body = data;
        item.start = frame_start;
        item.stop = $realtime;
        item.start_cycle = frame_cycle;
        if (report_length(item.kind) < 0) begin
            fail($sformatf("unknown report type: %s", hex({item.kind, item.body})));
            return;
        end
        if (item.body.size() != report_length(item.kind)) begin
            fail($sformatf("%s report with %0d bytes after the type, %0d expected: %s", report_name(item.kind),
                           item.body.size(), report_length(item.kind), hex(item.body)));
            return;
        end
        if (verbose) $display("%t report %s", frame_start, item.text());
        if (item.kind == REP_ALARM) match_alarm(item);
        log.add(item);
    endtask

    // Each change of the test engine's alarm sends one ALARM report with the new level. A change
    // that the pin showed is matched in order, and one made while spare_e held the pin low has no
    // change of the pin.
    function automatic void match_alarm(report item);
        bit level = item.body[0][0];
        if (item.body[0][7:1] != 0) fail($sformatf("ALARM report with reserved bits set: %s", item.text()));
        if (level == reported_alarm) fail($sformatf("ALARM report %s repeats the level of the one before", item.text()));
        reported_alarm = level;
        if (level) alarm_ever = 1;
        if (alarm_changes.size() > 0) begin
            if (alarm_changes[0] != level)
                fail($sformatf("ALARM report %s, alarm pin changed to %0d", item.text(), alarm_changes[0]));
            void'(alarm_changes.pop_front());
        end else if (!inhibited_since_report) begin
            fail($sformatf("ALARM report with no change of the alarm pin: %s", item.text()));
        end
        if (alarm_changes.size() == 0) engine_alarm = level;
        inhibited_since_report = inhibit_now != 0;
    endfunction

    // levels of the test engine's alarm that a STATUS may show, when its request ended at the
    // first time and its report started at the second
    function automatic bit [1:0] alarm_levels(realtime request, realtime status_start);
        bit [1:0] levels = 0;
        bit previous_level = 0;
        foreach (log.items[i]) begin
            report item = log.items[i];
            if (item.kind != REP_ALARM || item.start < reset_at) continue;
            if (item.start <= request) previous_level = item.body[0][0];
            else if (item.start < status_start) levels[item.body[0][0]] = 1;
        end
        levels[previous_level] = 1;
        return levels;
    endfunction

    // spare_e

    // Each edge of spare_e is kept with the count of clk_div4 edges before it. The pin takes the
    // new level at the second or third clk_div4 edge after it.
    typedef struct {
        longint cycle;
        realtime at;
        bit level;
        bit followed;
    } spare_edge_t;

    spare_edge_t spare_edges[$];
    bit inhibit_settled = 0;

    int latencies = 0;
    real latency_min = 1.0e9;
    real latency_max = 0.0;
    int latency_edges_min = 1000;
    int latency_edges_max = 0;
    int latency_core_min = 1000;
    int latency_core_max = 0;
    localparam real LATENCY_LOW = 5.0;
    localparam real LATENCY_HIGH = 10.0;

    always @(spare_e) begin
        spare_edge_t edge_seen;
        edge_seen.cycle = cycle;
        edge_seen.at = $realtime;
        edge_seen.level = spare_e === 1'b1;
        edge_seen.followed = 0;
        spare_edges.push_back(edge_seen);
    end

    // 0 or 1 where the pin's launch at the given edge has taken spare_e's level, 2 where it may not have
    function automatic int inhibit_at(longint launch);
        int level = inhibit_settled;
        foreach (spare_edges[i]) begin
            if (launch >= spare_edges[i].cycle + 3) level = spare_edges[i].level;
            else if (launch == spare_edges[i].cycle + 2) return 2;
            else break;
        end
        return level;
    endfunction

    // the latest edge whose window holds this launch, and which would change the pin to this level
    function automatic int explaining_edge(longint launch, bit level);
        int found = -1;
        if (!engine_alarm) return -1;
        foreach (spare_edges[i])
            if ((launch == spare_edges[i].cycle + 2 || launch == spare_edges[i].cycle + 3) && !spare_edges[i].followed
                && spare_edges[i].level != level)
                found = i;
        return found;
    endfunction

    function automatic void note_latency(int index);
        real cycles = (launch_time - spare_edges[index].at) / period_ns;
        int edges = int'(cycle - 1 - spare_edges[index].cycle);
        int core_edge = int'($floor(cycles)) + 1;
        spare_edges[index].followed = 1;
        latencies++;
        if (cycles < latency_min) latency_min = cycles;
        if (cycles > latency_max) latency_max = cycles;
        if (edges < latency_edges_min) latency_edges_min = edges;
        if (edges > latency_edges_max) latency_edges_max = edges;
        if (core_edge < latency_core_min) latency_core_min = core_edge;
        if (core_edge > latency_core_max) latency_core_max = core_edge;
        if (cycles < LATENCY_LOW || cycles > LATENCY_HIGH)
            fail($sformatf("alarm pin followed spare_e after %0.2f core cycles, outside %0.0f to %0.0f", cycles,
                           LATENCY_LOW, LATENCY_HIGH));
        if (verbose)
            $display("%t report link: alarm pin %0d, %0.2f core cycles and %0d clk_div4 edges after spare_e", $realtime,
                     tx_alarm, cycles, edges);
    endfunction

    // A change of the pin that no edge of spare_e explains is a change of the test engine's alarm.
    // At the third clk_div4 edge after an edge of spare_e the pin must show the alarm it lets through.
    task automatic watch_alarm();
        longint launch = cycle - 1;
        inhibit_now = inhibit_at(launch);
        if (inhibit_now != 0) inhibited_since_report = 1;
        if (tx_alarm !== previous_alarm) begin
            int index = explaining_edge(launch, tx_alarm);
            if (index >= 0) begin
                note_latency(index);
            end else begin
                if (tx_alarm && inhibit_now == 1) fail("alarm pin rose while spare_e holds it low");
                alarm_changes.push_back(tx_alarm);
                engine_alarm = tx_alarm;
            end
            previous_alarm = tx_alarm;
        end
        while (spare_edges.size() > 0 && launch >= spare_edges[0].cycle + 3) begin
            spare_edge_t edge_seen = spare_edges.pop_front();
            if (launch == edge_seen.cycle + 3 && tx_alarm != (engine_alarm && !edge_seen.level))
                fail($sformatf("alarm pin %0d at the third clk_div4 edge after spare_e changed to %0d, alarm %0d",
                               tx_alarm, edge_seen.level, engine_alarm));
            inhibit_settled = edge_seen.level;
        end
    endtask

    // The pin stays low from the third clk_div4 edge after spare_e rises until it falls. The
    // values sampled at an edge are those launched at the edge before it.
    assert property (@(posedge host_tx_clk) disable iff (rst_n !== 1'b1)
                     $past(spare_e, 1) === 1'b1 && $past(spare_e, 2) === 1'b1 && $past(spare_e, 3) === 1'b1
                     |-> alarm === 1'b0)
        else $error("alarm pin high while spare_e holds it low");

    task automatic watch_pins();
        watch_alarm();

        // irq rises with the start of an ALARM, BIST, REJECT or INGEST report
        if (tx_irq && !previous_irq) begin
            irq_rise_cycle = cycle;
            irq_rise_open = 1;
        end
        if (irq_rise_open && irq_report_cycle >= irq_rise_cycle - 2 && irq_report_cycle <= irq_rise_cycle + 2)
            irq_rise_open = 0;
        if (irq_rise_open && cycle > irq_rise_cycle + 3) begin
            fail("irq rose with no ALARM, BIST, REJECT or INGEST report starting");
            irq_rise_open = 0;
        end
        if (irq_report_cycle == cycle - 3 && !tx_irq && $realtime > irq_clear_until)
            fail("ALARM, BIST, REJECT or INGEST report started and irq stayed low");

        // only a STATUS_REQUEST clears irq
        if (!tx_irq && previous_irq && $realtime > irq_clear_until) fail("irq fell with no STATUS_REQUEST");
        previous_irq = tx_irq;
    endtask

endmodule
