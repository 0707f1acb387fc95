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
    input logic       bist_status
);

    report_log log = new();
    int errors = 0;
    bit verbose = 0;
    longint cycle = 0;

    // alarm pin changes not yet matched by an ALARM report
    bit alarm_changes[$];
    bit alarm_ever = 0;
    bit other_irq_report = 0;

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

    // The host takes at each rising edge what the previous one launched. The pins are read
    // 1 ps after the edge, when the zero-delay launch has settled.
    always @(posedge host_tx_clk) begin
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

    // each change of the alarm pin sends one ALARM report with the new level
    function automatic void match_alarm(report item);
        bit level = item.body[0][0];
        if (item.body[0][7:1] != 0) fail($sformatf("ALARM report with reserved bits set: %s", item.text()));
        if (alarm_changes.size() == 0) begin
            fail($sformatf("ALARM report with no change of the alarm pin: %s", item.text()));
            return;
        end
        if (alarm_changes[0] != level)
            fail($sformatf("ALARM report %s, alarm pin changed to %0d", item.text(), alarm_changes[0]));
        void'(alarm_changes.pop_front());
    endfunction

    task automatic watch_pins();
        if (tx_alarm !== previous_alarm) begin
            alarm_changes.push_back(tx_alarm);
            if (tx_alarm) alarm_ever = 1;
            previous_alarm = tx_alarm;
        end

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
