diff --git a/tb/README.rst b/tb/README.rst
index b161e20..ddcc262 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,12 +11,14 @@ launch, and a report pin that changes later than the 12 ns output delay after
 a rising edge fails the run.
 
 A case run plays ``tests/cases/NAME`` and checks each channel's CHANNEL
-reports against ``expect.txt`` in order, then ``ALARM_FINAL``,
-``ALARM_EVER``, ``alarm`` and ``irq`` low before the first decision, one
-ALARM report for every change of ``alarm``, and a STATUS at the end. Every run
-also recomputes the spoofed and common flags and the alarm level from the
-CHANNEL reports and the packets sent, and checks the report link, ``irq``
-and every STATUS field that the packets determine.
+reports against ``expect.txt`` in order, then ``ALARM_FINAL`` and
+``ALARM_EVER`` against the ALARM reports, the ``alarm`` pin against
+``ALARM_FINAL`` and ``spare_e``, ``alarm`` and ``irq`` low before the first
+decision, and a STATUS at the end. Every run also recomputes the spoofed and
+common flags and the alarm level from the CHANNEL reports and the packets
+sent, and checks the report link, ``irq`` and every STATUS field that the
+packets determine. ``spare_e`` and ``spare_n`` are low unless a run drives
+them.
 
 The STATUS rejects count must equal the number of rejects that the bench
 predicts, saturated at 255. REJECT reports must name predicted rejects in
@@ -47,6 +49,118 @@ interface does not say when the flags are sampled, so the bit is checked only
 when that state held from 1 µs before the STATUS_REQUEST until the STATUS
 report was taken. Bit 7 must always be 0.
 
+Alarm inhibit
+-------------
+
+In revision 1.1 the synchronized ``spare_e`` holds the ``alarm`` pin low.
+The test engine's alarm is unchanged, so the ALARM reports, STATUS flag bit
+0 and ``irq`` follow it whatever ``spare_e`` does. The report monitor takes
+the level of the last ALARM report as the test engine's alarm, and keeps each
+edge of ``spare_e`` with the number of ``host_tx_clk`` edges before it. It
+checks the pin with these rules:
+
+* From the third rising edge of ``host_tx_clk`` after ``spare_e`` rises
+  until it falls, the pin must be low. A concurrent assertion states the
+  same on the sampled pins. The sign-off command builds the bench without
+  assertions, and there the monitor's own check fails the run.
+* A change of the pin at the second or third edge after an edge of
+  ``spare_e``, to the level that the alarm and the new ``spare_e`` give, is
+  the inhibit's. Its delay from the edge of ``spare_e`` must lie between 5
+  and 10 core cycles, and at the third edge the pin must show that level.
+* Every other change of the pin is a change of the alarm and must be matched
+  in order by an ALARM report. An ALARM report without such a change is
+  accepted only when the pin was held low at some edge since the ALARM
+  report before it. Consecutive ALARM reports must differ.
+
+STATUS flag bit 0 must show the level of the last ALARM report that started
+before the STATUS_REQUEST ended, or of one that started between then and the
+STATUS report. Bit 3 must show ``spare_e`` when the input held still from
+10 ns before the end of the STATUS_REQUEST until the report was taken. The
+``resets`` and ``cn0`` runs fail unless bit 3 was checked at both levels.
+
+Edges of ``spare_e`` are placed at random in the core cycle, at least 50 ps
+from a rising edge of ``clk_core``, where a zero-delay synchronizer would
+race. Each run that moved the pin prints the number of such edges and their
+delay. The ``cn0`` run gives the figures below, once from ``run_bench.sh``
+and once in the sign-off bench check, which adds ``+verilator+seed+1`` and
+so draws other phases.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - Bound
+     - ``run_bench.sh``
+     - sign-off
+   * - edges of ``spare_e`` that moved the pin
+     -
+     - 50
+     - 50
+   * - delay in core cycles
+     - 5 to 10
+     - 5.06 to 8.97
+     - 5.26 to 8.94
+   * - rising edge of ``clk_core`` after the edge of ``spare_e`` at which the
+       pin changed
+     -
+     - 6th to 9th
+     - 6th to 9th
+   * - edge of ``host_tx_clk`` after the edge of ``spare_e``
+     - 2nd or 3rd
+     - 2nd or 3rd
+     - 2nd or 3rd
+
+No delay reached the tenth core cycle, which needs a late resolution of the
+synchronizer that a zero-delay bench does not have.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Run
+     - What is checked
+   * - ``spare_e`` raised while ``rst_n`` is low at power-up and held across
+       the rise of the alarm in ``cn0_spoof``
+     - ``cn0``
+     - The pin stays low while the ALARM report of the rise arrives, and a
+       STATUS then shows bits 0 and 3 set. After ``spare_e`` falls the pin
+       rises within the bound, and the case ends with the pin at
+       ``ALARM_FINAL``.
+   * - 40 edges at random phases of ``clk_div4`` with the alarm high and the
+       samples stopped
+     - ``cn0``
+     - Every edge moves the pin within the bound. A STATUS with the pin held
+       low shows bits 0 and 3 set.
+   * - three pulses of ``spare_e`` during BIST with the alarm frozen high,
+       then ``spare_e`` high across the end of the run, after which the
+       disabled channels let the alarm fall
+     - ``cn0``
+     - The pin follows ``spare_e``, a STATUS in each pulse shows bits 0, 2
+       and 3 set, and no ALARM report comes during the run. The ALARM report
+       of the fall comes with the pin already low, a STATUS then shows bit 0
+       clear and bit 3 set, and the pin stays low when ``spare_e`` falls.
+   * - ``spare_e`` high for the BIST run without sample clocks, with the
+       alarm frozen low
+     - ``bist``
+     - The STATUS during the run shows bit 3 set, the pin stays low, and
+       bit 3 is clear after the run.
+   * - ``spare_e`` flipped within 460 ns of the assertion of ``rst_n``,
+       which is held for 400 to 450 ns, at each ``rst_n`` in a core cycle of
+       a sample period and in a nibble of an ASSIGN
+     - ``resets``, both seeds
+     - The STATUS after each release shows the new level in bit 3, and the
+       pin stays low.
+   * - ``spare_e`` and ``spare_n`` inverted
+     - ``config``
+     - A STATUS, and the STATUS in test mode, show both.
+
+With release 1.0's RTL, where ``spare_e`` does not reach the pin, the
+``cn0`` run fails at the rise of the alarm in ``cn0_spoof``, at the third
+edge after every rising edge of ``spare_e`` with the alarm high, on the 40
+edges of which none moved the pin, and in each pulse during BIST
+(``tests/test_alarm_inhibit.py``). The other runs never raise the alarm, so
+they pass on either RTL.
+
 Files
 -----
 
@@ -62,7 +176,8 @@ Files
    * - ``dpsd_tb_pkg.sv``
      - packet and report formats, the report log
    * - ``sample_source.sv``, ``host_sender.sv``, ``report_monitor.sv``
-     - sample lines, receive link, report link with its ``irq`` and ``alarm`` rules
+     - sample lines, receive link, report link with its ``irq`` and ``alarm``
+       rules and the edges of ``spare_e``
    * - ``test_case.sv``, ``chip_model.sv``, ``decision_model.sv``
      - case files, the chip's expected state, the test engine's flags
    * - ``runs.txt``
@@ -98,13 +213,14 @@ Runs
        3 to 33, one of them in a frame where every channel dumps
    * - ``bist``
      - ``bist_tracking`` with BIST_START during tracking, every channel
-       disabled after it; a second BIST with both sample clocks stopped, with
-       packets that must be rejected or executed during the run; ``bist_cycles``
-       of exactly 5,126 in every BIST report and STATUS
+       disabled after it; a second BIST with both sample clocks stopped and
+       ``spare_e`` high, with packets that must be rejected or executed
+       during the run; ``bist_cycles`` of exactly 5,126 in every BIST report
+       and STATUS
    * - ``config``
      - REJECT for ASSIGN to a busy channel and for channels beyond the last,
        DISABLE of a pending start, packets behind ELEVATION, receive errors,
-       saturation of both counters, PPS, spare inputs, then test mode: with
+       saturation of both counters, PPS, spare inputs inverted, then test mode: with
        the sample clocks and ``host_rx_clk`` stopped, samples and a packet
        taken at the first ``clk_core`` edge after ``rst_n``, reports on
        ``host_tx_clk`` carrying ``clk_core``; last, with ``clk_core``
@@ -118,7 +234,8 @@ Runs
        and each nibble of an ASSIGN, packets on the edges around the end of
        the receive domain's reset, from a random start; the frame phase from
        PPS reports before and after the RHCP reset, which must place the
-       domain's release 64 cycles after the SOFT_RESET
+       domain's release 64 cycles after the SOFT_RESET; ``spare_e`` random at
+       the start and flipped around each ``rst_n`` of the two loops
    * - ``sums``
      - READ_SUMS rejected for channels 18 and 255, a channel never assigned,
        one waiting for its start block, one whose DISABLE waits for the frame
@@ -134,10 +251,12 @@ Runs
        -524,287. STATUS flag bit 6 is checked set while a capture waits and
        at the end, and clear after a SUMS report and after BIST, and the run
        fails unless it was checked both ways.
-   * - ``xpol``, ``cn0``, ``reassign``, ``lhcp_reset``, ``rhcp_reset``,
-       ``tracking``
-     - the cases of the same names (``cn0`` plays ``cn0_genuine`` and then
-       ``cn0_spoof``, ``tracking`` plays ``handover`` and then
+   * - ``cn0``
+     - ``cn0_genuine``, then ``cn0_spoof`` with ``spare_e`` high across the
+       rise of the alarm; after the case, edges of ``spare_e`` with the alarm
+       high and a BIST run with the alarm frozen (see Alarm inhibit)
+   * - ``xpol``, ``reassign``, ``lhcp_reset``, ``rhcp_reset``, ``tracking``
+     - the cases of the same names (``tracking`` plays ``handover`` and then
        ``lost_satellite``)
 
 The four-state check runs ``+test=xprop`` after ``rst_n`` and must pass, and
@@ -263,6 +382,14 @@ cycle of a dump, because the model refuses timing that could meet it. The
 REJECT report for a reject that certainly found the entry occupied is not
 flagged.
 
+The alarm rises and falls only in ``cn0``, so the delay from ``spare_e`` to
+the pin is measured there alone. The bench moves ``spare_e`` only while the
+test engine's alarm holds still. A change of the pin that an edge of
+``spare_e`` and a change of the alarm could both explain is taken as the
+inhibit's, and the ALARM report is then accepted without a change of the
+pin. Bit 3 of a STATUS whose request met an edge of ``spare_e`` is not
+checked.
+
 Mutants that no run can catch
 -----------------------------
 
diff --git a/tb/chip_model.sv b/tb/chip_model.sv
index 9d6075e..b8b7ad7 100644
--- a/tb/chip_model.sv
+++ b/tb/chip_model.sv
@@ -34,6 +34,7 @@ package chip_model_pkg;
         int sums_changes;
         realtime sums_changed_at;
         int sums_flag_checks[2];
+        int spare_e_checks[2];
         string problems[$];
 
         function void forget();
@@ -228,9 +229,10 @@ package chip_model_pkg;
         endfunction
 
         // The mask may differ only for a channel whose start block is next to the block count.
-        // The READ_SUMS flag is checked only when the caller knows it held still.
-        function void check_status(status result, string context_text, int samples, bit alarm, bit bist_status,
-                                   bit spare_e, bit spare_n, bit sums_known = 0);
+        // The READ_SUMS flag is checked only when the caller knows it held still. The caller gives
+        // each level that the test engine's alarm and spare_e may have had when the flags were taken.
+        function void check_status(status result, string context_text, int samples, bit [1:0] alarm_levels,
+                                   bit bist_status, bit [1:0] spare_e_levels, bit spare_n, bit sums_known = 0);
             int block = samples / BLOCK_SAMPLES;
             longint unsigned mask_low = 0;
             longint unsigned mask_high = 0;
@@ -243,11 +245,13 @@ package chip_model_pkg;
             end
             if ((result.enable_mask & ~mask_high) != 0 || (mask_low & ~result.enable_mask) != 0)
                 problems.push_back($sformatf("%s: enable mask, expected %06x", where, mask_low));
-            if (result.flags[STATUS_ALARM] != alarm || result.flags[STATUS_BIST_PASS] != bist_status
-                || result.flags[STATUS_BIST_RUNNING] != bist_running || result.flags[STATUS_SPARE_E] != spare_e
+            if (!alarm_levels[result.flags[STATUS_ALARM]] || result.flags[STATUS_BIST_PASS] != bist_status
+                || result.flags[STATUS_BIST_RUNNING] != bist_running || !spare_e_levels[result.flags[STATUS_SPARE_E]]
                 || result.flags[STATUS_SPARE_N] != spare_n || result.flags[7] != 0)
-                problems.push_back($sformatf("%s: flags, pins alarm %b bist_status %b spare_e %b spare_n %b, BIST running %0d",
-                                             where, alarm, bist_status, spare_e, spare_n, bist_running));
+                problems.push_back($sformatf("%s: flags, alarm %s bist_status %b spare_e %s spare_n %b, BIST running %0d",
+                                             where, levels_text(alarm_levels), bist_status, levels_text(spare_e_levels),
+                                             spare_n, bist_running));
+            if (spare_e_levels != 2'b11) spare_e_checks[spare_e_levels[1]]++;
             if (sums_known) begin
                 sums_flag_checks[sums_channel >= 0]++;
                 if (result.flags[STATUS_READ_SUMS] != (sums_channel >= 0))
@@ -275,6 +279,10 @@ package chip_model_pkg;
                 problems.push_back($sformatf("%s: STATUS %s after reset", context_text, result.text()));
         endfunction
 
+        static function string levels_text(bit [1:0] levels);
+            return levels == 2'b11 ? "0 or 1" : levels[1] ? "1" : "0";
+        endfunction
+
         function bit alarm_reports_match();
             if (alarm_reports.size() != decisions.alarm_changes.size()) return 0;
             foreach (alarm_reports[i]) if (alarm_reports[i] != decisions.alarm_changes[i]) return 0;
diff --git a/tb/dpsd_tb.sv b/tb/dpsd_tb.sv
index ecbfcad..1b2fb4a 100644
--- a/tb/dpsd_tb.sv
+++ b/tb/dpsd_tb.sv
@@ -88,7 +88,8 @@ module dpsd_tb;
         .host_tx_frame(host_tx_frame),
         .alarm        (alarm),
         .irq          (irq),
-        .bist_status  (bist_status)
+        .bist_status  (bist_status),
+        .spare_e      (spare_e)
     );
 
     string test_name;
@@ -121,6 +122,37 @@ module dpsd_tb;
 
     always @(posedge clk_core) core_edges++;
 
+    // spare_e
+
+    realtime spare_e_changed = -1.0e9;
+    always @(spare_e) spare_e_changed = $realtime;
+
+    // levels that STATUS flag bit 3 may show for flags taken after the given time
+    function automatic bit [1:0] spare_e_levels(realtime since);
+        if (spare_e_changed >= since) return 2'b11;
+        return spare_e ? 2'b10 : 2'b01;
+    endfunction
+
+    // An edge of spare_e at a random point of the core cycle. It keeps 50 ps from the rising edge
+    // of clk_core, where a zero-delay synchronizer would race.
+    task automatic drive_spare_e(bit level);
+        int span = int'(period_ns * 1000.0) - 100;
+        realtime offset = (50 + $urandom % span) / 1000.0;
+        @(posedge clk_core);
+        #(offset);
+        spare_e = level;
+    endtask
+
+    // spare_e flips while rst_n is low or just after its release
+    task automatic flip_spare_e_in_reset();
+        fork
+            begin
+                #($urandom % 460);
+                spare_e = ~spare_e;
+            end
+        join_none
+    endtask
+
     realtime host_origin = 0;
 
     initial begin
@@ -335,7 +367,8 @@ module dpsd_tb;
         result = new(item);
         take_sums();
         sums_known = chip.sums_changes == sums_changes && chip.sums_changed_at < asked - 1000.0;
-        chip.check_status(result, context_text, samples, alarm, bist_status, spare_e, spare_n, sums_known);
+        chip.check_status(result, context_text, samples, u_reports.alarm_levels(sent, item.start), bist_status,
+                          spare_e_levels(sent - 10.0), spare_n, sums_known);
         if (irq && !u_reports.log.irq_report_since(sent)) fail({context_text, ": irq still high after STATUS_REQUEST"});
     endtask
 
@@ -394,6 +427,7 @@ module dpsd_tb;
 
     bit packets_done = 0;
     int packets_sent = 0;
+    localparam int INHIBIT_EDGES = 40;
 
     task automatic send_case_packets(test_case item);
         packets_sent = 0;
@@ -472,6 +506,27 @@ module dpsd_tb;
         end
     endtask
 
+    // spare_e, raised during the power-up reset, holds the pin low across the rise of the alarm. It
+    // falls once a STATUS has shown the alarm, and the pin must then follow the alarm.
+    task automatic inhibit_across_rise(test_case item);
+        status result;
+        while (u_reports.reported_alarm != 1'b1 && !u_samples.finished()) #500;
+        if (u_reports.reported_alarm != 1'b1) begin
+            fail($sformatf("%s: no ALARM report with spare_e high", item.name));
+            return;
+        end
+        if (alarm !== 1'b0) fail($sformatf("%s: alarm %b with spare_e high", item.name, alarm));
+        while (!case_packets_clear(item, 40) && !u_samples.finished()) #500;
+        request_status(result, $sformatf("%s: STATUS with the alarm pin held low", item.name));
+        if (result != null && !result.flags[STATUS_ALARM])
+            fail($sformatf("%s: STATUS flags %02x with the alarm pin held low, bit 0 must show the alarm", item.name,
+                           result.flags));
+        drive_spare_e(1'b0);
+        #300;
+        if (u_reports.reported_alarm && alarm !== 1'b1)
+            fail($sformatf("%s: alarm %b 300 ns after spare_e fell, with the alarm high", item.name, alarm));
+    endtask
+
     task automatic run_case(string name, output status final_status);
         test_case item = new(name);
         report report_item;
@@ -487,6 +542,14 @@ module dpsd_tb;
         u_samples.from_lines = 1;
         u_samples.stop_after_lines = 1;
         if (rst_n === 1'b1) assert_reset();
+        if (name == "cn0_spoof") begin
+            fork
+                begin
+                    #(100 + $urandom % 300);
+                    spare_e = 1'b1;
+                end
+            join_none
+        end
         power_up();
         active = item;
         packets_done = 0;
@@ -496,6 +559,7 @@ module dpsd_tb;
             watch_first_decision(item);
             status_after_disables(item);
             if (name == "sums") status_around_sums(item);
+            if (name == "cn0_spoof") inhibit_across_rise(item);
             if (test_name == "workload") begin
                 while (u_samples.index < pps_index) #10;
                 pulse_pps();
@@ -512,10 +576,14 @@ module dpsd_tb;
             item.missing(lines);
             foreach (lines[i]) fail(lines[i]);
         end
-        if (item.alarm_final >= 0 && alarm !== item.alarm_final[0])
-            fail($sformatf("%s: alarm %b after the drain, expected %0d", name, alarm, item.alarm_final));
+        if (item.alarm_final >= 0 && u_reports.reported_alarm != item.alarm_final[0])
+            fail($sformatf("%s: last ALARM report at %0d after the drain, expected %0d", name, u_reports.reported_alarm,
+                           item.alarm_final));
+        if (item.alarm_final >= 0 && spare_e_changed < $realtime - 1000.0 && alarm !== (item.alarm_final[0] && !spare_e))
+            fail($sformatf("%s: alarm %b after the drain with spare_e %b, expected alarm %0d", name, alarm, spare_e,
+                           item.alarm_final));
         if (item.alarm_ever >= 0 && u_reports.alarm_ever != item.alarm_ever[0])
-            fail($sformatf("%s: alarm %s, expected ALARM_EVER %0d", name,
+            fail($sformatf("%s: ALARM reports %s, expected ALARM_EVER %0d", name,
                            u_reports.alarm_ever ? "rose" : "never rose", item.alarm_ever));
         if (u_reports.alarm_changes.size() != 0)
             fail($sformatf("%s: %0d changes of alarm without an ALARM report", name, u_reports.alarm_changes.size()));
@@ -611,6 +679,91 @@ module dpsd_tb;
         endcase
     endtask
 
+    // With the alarm high and the samples stopped, spare_e changes at random phases of clk_div4.
+    // It is then toggled during a BIST run, which freezes the alarm, and held high across the end
+    // of the run, after which the disabled channels let the alarm fall.
+    task automatic inhibit_after_case();
+        status result;
+        report item;
+        int measured = u_reports.latencies;
+        if (u_reports.reported_alarm != 1'b1 || alarm !== 1'b1 || spare_e !== 1'b0) begin
+            fail($sformatf("cn0_spoof: alarm %b, last ALARM report %0d and spare_e %b after the case", alarm,
+                           u_reports.reported_alarm, spare_e));
+            return;
+        end
+
+        // edges at every phase
+        repeat (INHIBIT_EDGES) begin
+            drive_spare_e(!spare_e);
+            #(100 + $urandom % 200);
+        end
+        if (u_reports.latencies - measured != INHIBIT_EDGES)
+            fail($sformatf("spare_e: %0d of %0d edges moved the alarm pin", u_reports.latencies - measured,
+                           INHIBIT_EDGES));
+        drive_spare_e(1'b1);
+        #300;
+        request_status(result, "STATUS with spare_e high and the alarm high");
+        drive_spare_e(1'b0);
+        #300;
+
+        // BIST with the alarm frozen high
+        send({PKT_BIST_START});
+        #1000;
+        for (int round = 0; round < 3; round++) begin
+            drive_spare_e(1'b1);
+            #(200 + $urandom % 200);
+            if (alarm !== 1'b0) fail("BIST: alarm pin high with spare_e high");
+            bist_flags($sformatf("BIST, spare_e high %0d", round));
+            drive_spare_e(1'b0);
+            #(200 + $urandom % 200);
+            if (alarm !== 1'b1) fail("BIST: alarm pin low with spare_e low and the alarm frozen high");
+        end
+        if (u_reports.reported_alarm != 1'b1) fail("BIST: ALARM report of a fall during the run");
+
+        // the alarm falls after the run, while spare_e holds the pin low
+        drive_spare_e(1'b1);
+        wait_bist(100000.0, item, "BIST with the alarm frozen high");
+        for (int wait_count = 0; wait_count < 100 && u_reports.reported_alarm; wait_count++) #100;
+        if (u_reports.reported_alarm) fail("BIST: no ALARM report of the fall within 10 us of the BIST report");
+        if (alarm !== 1'b0) fail("BIST: alarm pin high after the run");
+        request_status(result, "STATUS after BIST with spare_e high");
+        drive_spare_e(1'b0);
+        #300;
+        if (alarm !== 1'b0) fail("BIST: alarm pin high after spare_e fell, with the alarm low");
+        request_status(result, "STATUS after spare_e fell");
+        if (!chip.alarm_reports_match())
+            fail($sformatf("cn0: ALARM reports %p, the CHANNEL reports and the BIST give %p", chip.alarm_reports,
+                           chip.decisions.alarm_changes));
+        if (chip.spare_e_checks[0] == 0 || chip.spare_e_checks[1] == 0)
+            fail($sformatf("cn0: STATUS flag bit 3 checked %0d times low and %0d high, both needed", chip.spare_e_checks[0],
+                           chip.spare_e_checks[1]));
+        expect_quiet(1000.0, "after BIST with spare_e");
+    endtask
+
+    // The enable mask of a STATUS during BIST is not checked, because the channels are disabled
+    // only after the run.
+    task automatic bist_flags(string context_text);
+        report item;
+        status result;
+        realtime sent;
+        bit [1:0] alarm_levels;
+        bit [1:0] spare_levels;
+        send({PKT_STATUS_REQUEST});
+        sent = u_host.last_end;
+        wait_report(REP_STATUS, 5000.0, item, context_text);
+        if (item == null) return;
+        chip.status_due--;
+        result = new(item);
+        alarm_levels = u_reports.alarm_levels(sent, item.start);
+        spare_levels = spare_e_levels(sent - 10.0);
+        if (!alarm_levels[result.flags[STATUS_ALARM]] || !result.flags[STATUS_BIST_RUNNING]
+            || !spare_levels[result.flags[STATUS_SPARE_E]])
+            fail($sformatf("%s: STATUS %s, alarm %s, BIST running, spare_e %s", context_text, result.text(),
+                           chip_model::levels_text(alarm_levels), chip_model::levels_text(spare_levels)));
+        if (spare_levels != 2'b11) chip.spare_e_checks[spare_levels[1]]++;
+        if (irq && !u_reports.log.irq_report_since(sent)) fail({context_text, ": irq still high after STATUS_REQUEST"});
+    endtask
+
     task automatic test_bist();
         status result;
         report item;
@@ -633,6 +786,7 @@ module dpsd_tb;
         alarm_before = alarm;
         send({PKT_BIST_START});
         bist_sent = u_host.last_end;
+        drive_spare_e(1'b1);
         #1000;
         if (bist_status !== 1'b0) fail("BIST without sample clocks: bist_status still high during the run");
         request_status(result, "STATUS during BIST");
@@ -650,6 +804,7 @@ module dpsd_tb;
             fail($sformatf("BIST without sample clocks: BIST report %0.1f ns after BIST_START, the run takes %0d cycles",
                            item.start - bist_sent, BIST_CYCLES));
         if (alarm !== alarm_before) fail("alarm changed during BIST");
+        drive_spare_e(1'b0);
         #1000;
         if (bist_status !== 1'b1) fail("BIST without sample clocks: bist_status low after the run");
         request_status(result, "STATUS after BIST without sample clocks");
@@ -907,11 +1062,13 @@ module dpsd_tb;
         send_after_release({PKT_STATUS_REQUEST}, edge_number);
         begin
             report item;
+            realtime sent = u_host.last_end;
             wait_report(REP_STATUS, 5000.0, item, context_text);
             if (item != null) begin
                 chip.status_due--;
                 result = new(item);
-                chip.check_status(result, context_text, samples_taken(), alarm, bist_status, spare_e, spare_n);
+                chip.check_status(result, context_text, samples_taken(), u_reports.alarm_levels(sent, item.start),
+                                  bist_status, spare_e_levels(sent - 10.0), spare_n);
                 chip.check_fresh(result, context_text);
             end
         end
@@ -1065,6 +1222,7 @@ module dpsd_tb;
             @(posedge rhcp_clk);
             #(cycle * period_ns + ($urandom % 1000) * period_ns / 1000.0);
             assert_reset();
+            flip_spare_e_in_reset();
             release_reset(400.0);
             status_after_release(where, 3 + cycle % 2);
             block = current_block();
@@ -1099,6 +1257,7 @@ module dpsd_tb;
             while (u_host.nibbles_sent <= first + nibble) #1;
             #($urandom % 20);
             assert_reset();
+            flip_spare_e_in_reset();
             release_reset(400.0);
             status_after_release(where, 3);
             if (nibble % 10 == 9) begin
@@ -1107,6 +1266,9 @@ module dpsd_tb;
             end
         end
         expect_quiet(2000.0, "end of resets");
+        if (chip.spare_e_checks[0] == 0 || chip.spare_e_checks[1] == 0)
+            fail($sformatf("resets: STATUS flag bit 3 checked %0d times low and %0d high, both needed",
+                           chip.spare_e_checks[0], chip.spare_e_checks[1]));
     endtask
 
     // After rst_n every control output is known; with +no_reset they are not.
@@ -1144,7 +1306,7 @@ module dpsd_tb;
     initial begin
         rst_n = 1'b1;
         pps = 1'b0;
-        spare_e = 1'b1;
+        spare_e = 1'b0;
         spare_n = 1'b0;
         test_mode = 1'b0;
         scan_en = 1'b0;
@@ -1158,6 +1320,7 @@ module dpsd_tb;
         // rst_n falls once at the start, so that every register with an asynchronous reset
         // sees its edge whatever its start value
         #1;
+        u_reports.period_ns = period_ns;
 
         case (test_name)
             "workload": test_workload();
@@ -1168,6 +1331,7 @@ module dpsd_tb;
             "cn0": begin
                 test_case_run("cn0_genuine");
                 test_case_run("cn0_spoof");
+                inhibit_after_case();
             end
             "tracking": begin
                 test_case_run("handover");
@@ -1177,6 +1341,15 @@ module dpsd_tb;
         endcase
 
         expect_quiet(0.0, "end of run");
+        if (u_reports.alarm_changes.size() != 0)
+            fail($sformatf("%0d changes of alarm without an ALARM report at the end", u_reports.alarm_changes.size()));
+        if (u_reports.latencies > 0) begin
+            $display("spare_e to alarm pin: %0d edges, %0.2f to %0.2f core cycles", u_reports.latencies,
+                     u_reports.latency_min, u_reports.latency_max);
+            $display("spare_e to alarm pin: clk_core edge %0d to %0d and clk_div4 edge %0d to %0d after the edge",
+                     u_reports.latency_core_min, u_reports.latency_core_max, u_reports.latency_edges_min,
+                     u_reports.latency_edges_max);
+        end
         errors += u_reports.errors;
         if (errors == 0) begin
             $display("BENCH PASS");
diff --git a/tb/gate/bist_tb.sv b/tb/gate/bist_tb.sv
index 323ce30..cb051ed 100644
--- a/tb/gate/bist_tb.sv
+++ b/tb/gate/bist_tb.sv
@@ -58,7 +58,8 @@ module gate_bist_tb;
         .host_tx_frame(host_tx_frame),
         .alarm        (alarm),
         .irq          (irq),
-        .bist_status  (bist_status)
+        .bist_status  (bist_status),
+        .spare_e      (1'b0)
     );
 
     real period_ns = 6.982;
diff --git a/tb/report_monitor.sv b/tb/report_monitor.sv
index 23893f6..7feb644 100644
--- a/tb/report_monitor.sv
+++ b/tb/report_monitor.sv
@@ -9,7 +9,8 @@ module report_monitor
     input logic       host_tx_frame,
     input logic       alarm,
     input logic       irq,
-    input logic       bist_status
+    input logic       bist_status,
+    input logic       spare_e
 );
 
     report_log log = new();
@@ -22,6 +23,16 @@ module report_monitor
     bit alarm_ever = 0;
     bit other_irq_report = 0;
 
+    // the test engine's alarm, as the last ALARM report gave it and as the pin shows it ahead
+    // of its report while spare_e lets it through
+    bit reported_alarm = 0;
+    bit engine_alarm = 0;
+    realtime reset_at = 0;
+    int inhibit_now = 0;
+    bit inhibited_since_report = 0;
+
+    real period_ns = 6.982;
+
     // set by the testbench while a STATUS_REQUEST may clear irq
     realtime irq_clear_until = 0;
 
@@ -56,6 +67,10 @@ module report_monitor
         nibbles.delete();
         gap = 2;
         alarm_changes.delete();
+        reported_alarm = 0;
+        engine_alarm = 0;
+        inhibited_since_report = 0;
+        reset_at = $realtime;
         irq_rise_open = 0;
         previous_alarm = 0;
         previous_irq = 0;
@@ -71,10 +86,12 @@ module report_monitor
     logic tx_bist_status = 1'b0;
     bit launched = 0;
     realtime last_rise = -1.0e9;
+    realtime launch_time = -1.0e9;
 
     // The host takes at each rising edge what the previous one launched. The pins are read
     // 1 ps after the edge, when the zero-delay launch has settled.
     always @(posedge host_tx_clk) begin
+        launch_time = last_rise;
         last_rise = $realtime;
         cycle++;
         if (rst_n === 1'b1 && released && launched) begin
@@ -147,25 +164,151 @@ module report_monitor
         log.add(item);
     endtask
 
-    // each change of the alarm pin sends one ALARM report with the new level
+    // Each change of the test engine's alarm sends one ALARM report with the new level. A change
+    // that the pin showed is matched in order, and one made while spare_e held the pin low has no
+    // change of the pin.
     function automatic void match_alarm(report item);
         bit level = item.body[0][0];
         if (item.body[0][7:1] != 0) fail($sformatf("ALARM report with reserved bits set: %s", item.text()));
-        if (alarm_changes.size() == 0) begin
+        if (level == reported_alarm) fail($sformatf("ALARM report %s repeats the level of the one before", item.text()));
+        reported_alarm = level;
+        if (level) alarm_ever = 1;
+        if (alarm_changes.size() > 0) begin
+            if (alarm_changes[0] != level)
+                fail($sformatf("ALARM report %s, alarm pin changed to %0d", item.text(), alarm_changes[0]));
+            void'(alarm_changes.pop_front());
+        end else if (!inhibited_since_report) begin
             fail($sformatf("ALARM report with no change of the alarm pin: %s", item.text()));
-            return;
         end
-        if (alarm_changes[0] != level)
-            fail($sformatf("ALARM report %s, alarm pin changed to %0d", item.text(), alarm_changes[0]));
-        void'(alarm_changes.pop_front());
+        if (alarm_changes.size() == 0) engine_alarm = level;
+        inhibited_since_report = inhibit_now != 0;
     endfunction
 
-    task automatic watch_pins();
+    // levels of the test engine's alarm that a STATUS may show, when its request ended at the
+    // first time and its report started at the second
+    function automatic bit [1:0] alarm_levels(realtime request, realtime status_start);
+        bit [1:0] levels = 0;
+        bit previous_level = 0;
+        foreach (log.items[i]) begin
+            report item = log.items[i];
+            if (item.kind != REP_ALARM || item.start < reset_at) continue;
+            if (item.start <= request) previous_level = item.body[0][0];
+            else if (item.start < status_start) levels[item.body[0][0]] = 1;
+        end
+        levels[previous_level] = 1;
+        return levels;
+    endfunction
+
+    // spare_e
+
+    // Each edge of spare_e is kept with the count of clk_div4 edges before it. The pin takes the
+    // new level at the second or third clk_div4 edge after it.
+    typedef struct {
+        longint cycle;
+        realtime at;
+        bit level;
+        bit followed;
+    } spare_edge_t;
+
+    spare_edge_t spare_edges[$];
+    bit inhibit_settled = 0;
+
+    int latencies = 0;
+    real latency_min = 1.0e9;
+    real latency_max = 0.0;
+    int latency_edges_min = 1000;
+    int latency_edges_max = 0;
+    int latency_core_min = 1000;
+    int latency_core_max = 0;
+    localparam real LATENCY_LOW = 5.0;
+    localparam real LATENCY_HIGH = 10.0;
+
+    always @(spare_e) begin
+        spare_edge_t edge_seen;
+        edge_seen.cycle = cycle;
+        edge_seen.at = $realtime;
+        edge_seen.level = spare_e === 1'b1;
+        edge_seen.followed = 0;
+        spare_edges.push_back(edge_seen);
+    end
+
+    // 0 or 1 where the pin's launch at the given edge has taken spare_e's level, 2 where it may not have
+    function automatic int inhibit_at(longint launch);
+        int level = inhibit_settled;
+        foreach (spare_edges[i]) begin
+            if (launch >= spare_edges[i].cycle + 3) level = spare_edges[i].level;
+            else if (launch == spare_edges[i].cycle + 2) return 2;
+            else break;
+        end
+        return level;
+    endfunction
+
+    // the latest edge whose window holds this launch, and which would change the pin to this level
+    function automatic int explaining_edge(longint launch, bit level);
+        int found = -1;
+        if (!engine_alarm) return -1;
+        foreach (spare_edges[i])
+            if ((launch == spare_edges[i].cycle + 2 || launch == spare_edges[i].cycle + 3) && !spare_edges[i].followed
+                && spare_edges[i].level != level)
+                found = i;
+        return found;
+    endfunction
+
+    function automatic void note_latency(int index);
+        real cycles = (launch_time - spare_edges[index].at) / period_ns;
+        int edges = int'(cycle - 1 - spare_edges[index].cycle);
+        int core_edge = int'($floor(cycles)) + 1;
+        spare_edges[index].followed = 1;
+        latencies++;
+        if (cycles < latency_min) latency_min = cycles;
+        if (cycles > latency_max) latency_max = cycles;
+        if (edges < latency_edges_min) latency_edges_min = edges;
+        if (edges > latency_edges_max) latency_edges_max = edges;
+        if (core_edge < latency_core_min) latency_core_min = core_edge;
+        if (core_edge > latency_core_max) latency_core_max = core_edge;
+        if (cycles < LATENCY_LOW || cycles > LATENCY_HIGH)
+            fail($sformatf("alarm pin followed spare_e after %0.2f core cycles, outside %0.0f to %0.0f", cycles,
+                           LATENCY_LOW, LATENCY_HIGH));
+        if (verbose)
+            $display("%t report link: alarm pin %0d, %0.2f core cycles and %0d clk_div4 edges after spare_e", $realtime,
+                     tx_alarm, cycles, edges);
+    endfunction
+
+    // A change of the pin that no edge of spare_e explains is a change of the test engine's alarm.
+    // At the third clk_div4 edge after an edge of spare_e the pin must show the alarm it lets through.
+    task automatic watch_alarm();
+        longint launch = cycle - 1;
+        inhibit_now = inhibit_at(launch);
+        if (inhibit_now != 0) inhibited_since_report = 1;
         if (tx_alarm !== previous_alarm) begin
-            alarm_changes.push_back(tx_alarm);
-            if (tx_alarm) alarm_ever = 1;
+            int index = explaining_edge(launch, tx_alarm);
+            if (index >= 0) begin
+                note_latency(index);
+            end else begin
+                if (tx_alarm && inhibit_now == 1) fail("alarm pin rose while spare_e holds it low");
+                alarm_changes.push_back(tx_alarm);
+                engine_alarm = tx_alarm;
+            end
             previous_alarm = tx_alarm;
         end
+        while (spare_edges.size() > 0 && launch >= spare_edges[0].cycle + 3) begin
+            spare_edge_t edge_seen = spare_edges.pop_front();
+            if (launch == edge_seen.cycle + 3 && tx_alarm != (engine_alarm && !edge_seen.level))
+                fail($sformatf("alarm pin %0d at the third clk_div4 edge after spare_e changed to %0d, alarm %0d",
+                               tx_alarm, edge_seen.level, engine_alarm));
+            inhibit_settled = edge_seen.level;
+        end
+    endtask
+
+    // The pin stays low from the third clk_div4 edge after spare_e rises until it falls. The
+    // values sampled at an edge are those launched at the edge before it.
+    assert property (@(posedge host_tx_clk) disable iff (rst_n !== 1'b1)
+                     $past(spare_e, 1) === 1'b1 && $past(spare_e, 2) === 1'b1 && $past(spare_e, 3) === 1'b1
+                     |-> alarm === 1'b0)
+        else $error("alarm pin high while spare_e holds it low");
+
+    task automatic watch_pins();
+        watch_alarm();
 
         // irq rises with the start of an ALARM, BIST, REJECT or INGEST report
         if (tx_irq && !previous_irq) begin
