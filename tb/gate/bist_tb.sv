`timescale 1ns/1ps

`ifndef DPSD_CHIP
`define DPSD_CHIP dpsd_chip
`endif

module gate_bist_tb;

    import dpsd_tb_pkg::*;

    logic       clk_core = 1'b0;
    logic       host_rx_clk = 1'b0;
    logic       rst_n = 1'b0;
    wire  [3:0] host_rx_d;
    wire        host_rx_frame;
    wire  [2:0] scan_out;
    wire        bist_status;
    wire        host_tx_clk;
    wire  [3:0] host_tx_d;
    wire        host_tx_frame;
    wire        alarm;
    wire        irq;

    // both sample clocks stay low, so that every core cycle is a frame boundary
    `DPSD_CHIP dut (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .pps          (1'b0),
        .rhcp_clk     (1'b0),
        .rhcp_i       (4'h0),
        .rhcp_q       (4'h0),
        .lhcp_clk     (1'b0),
        .lhcp_i       (4'h0),
        .lhcp_q       (4'h0),
        .bist_status  (bist_status),
        .spare_e      (1'b0),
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

    host_sender u_host (
        .host_rx_clk  (host_rx_clk),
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
        .spare_e      (1'b0)
    );

    real period_ns = 6.982;
    int errors = 0;

    // failing macro bits of the BIST report, from bit 0
    string macros[9] = '{"u_state0", "u_state1", "u_state2", "u_acc_r0", "u_acc_r1", "u_acc_l0", "u_acc_l1", "u_hist_r",
                         "u_hist_l"};
    string stuck_macro = "";
    int stuck_word = 0;
    int stuck_bit = 0;
    int stuck_value = 0;
    bit stuck;
    string expect_macro = "";
    int expected_failing = 0;

    function automatic string macro_names(int mask);
        string names = "";
        foreach (macros[i]) if (mask[i]) names = {names, names == "" ? "" : " ", macros[i]};
        return names == "" ? "none" : names;
    endfunction

    function automatic int macro_index(string name);
        foreach (macros[i]) if (macros[i] == name) return i;
        $fatal(1, "FAIL no macro %s", name);
    endfunction

    // The planted cell is set again after every clock edge, so that a write cannot change it and every later
    // read sees the stuck value. The kit's models are used unchanged.
    task automatic hold_stuck_cell();
        case (stuck_macro)
            "u_state0":
                dut.\u_core/u_chan_state/u_state0/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_state1":
                dut.\u_core/u_chan_state/u_state1/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_state2":
                dut.\u_core/u_chan_state/u_state2/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_acc_r0":
                dut.\u_core/u_accum_r/u_acc_r0/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_acc_r1":
                dut.\u_core/u_accum_r/u_acc_r1/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_acc_l0":
                dut.\u_core/u_accum_l/u_acc_l0/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_acc_l1":
                dut.\u_core/u_accum_l/u_acc_l1/u_macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck;
            "u_hist_r":
                dut.\u_core/u_history/u_hist_r/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word][stuck_bit] = stuck;
            "u_hist_l":
                dut.\u_core/u_history/u_hist_l/u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word][stuck_bit] = stuck;
            default: ;
        endcase
    endtask

    initial begin
        if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
            void'(macro_index(stuck_macro));
            void'($value$plusargs("stuck_word=%d", stuck_word));
            void'($value$plusargs("stuck_bit=%d", stuck_bit));
            void'($value$plusargs("stuck_value=%d", stuck_value));
            stuck = stuck_value[0];
            expect_macro = stuck_macro;
            void'($value$plusargs("expect_macro=%s", expect_macro));
            expected_failing = 1 << macro_index(expect_macro);
            $display("planted: %s word %0d bit %0d stuck at %0d", stuck_macro, stuck_word, stuck_bit, stuck);
            hold_stuck_cell();
            forever @(negedge clk_core) hold_stuck_cell();
        end
    end

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_core = ~clk_core;
    end

    // host_rx_clk at 50 MHz, out of phase with clk_core
    initial begin
        #3.3;
        forever #10.0 host_rx_clk = ~host_rx_clk;
    end

    function automatic void fail(string message);
        errors++;
        $display("FAIL at %0.3f us: %s", $realtime / 1000.0, message);
    endfunction

    task automatic wait_report(byte unsigned kind, realtime timeout, output report item);
        realtime limit = $realtime + timeout;
        item = u_reports.log.take(kind);
        while (item == null && $realtime < limit) begin
            #50;
            item = u_reports.log.take(kind);
        end
        if (item == null) fail($sformatf("no %s report within %0.1f us", report_name(kind), timeout / 1000.0));
    endtask

    // irq may fall only while a STATUS_REQUEST is executed
    task automatic request_status(output status result);
        report item;
        u_reports.irq_clear_until = 1.0e15;
        u_host.send({PKT_STATUS_REQUEST});
        u_reports.irq_clear_until = $realtime + 3000.0;
        wait_report(REP_STATUS, 5000.0, item);
        result = null;
        if (item != null) begin
            result = new(item);
            $display("STATUS at %0.3f us: %s", $realtime / 1000.0, result.text());
        end
    endtask

    initial begin
        report item;
        status result;
        realtime sent;
        longint elapsed;
        int cycles;
        int failing;
        bit passed;
        string problems[$];

        // rst_n held for 500 ns with the clocks running
        #500.0;
        rst_n = 1'b1;
        #2000.0;
        if (bist_status !== 1'b0 || alarm !== 1'b0 || irq !== 1'b0 || host_tx_frame !== 1'b0)
            fail($sformatf("after rst_n: bist_status %b alarm %b irq %b host_tx_frame %b", bist_status, alarm, irq,
                           host_tx_frame));

        u_host.send({PKT_BIST_START});
        sent = u_host.last_end;
        $display("BIST_START sent at %0.3f us", sent / 1000.0);

        request_status(result);
        if (result != null && !result.flags[STATUS_BIST_RUNNING]) fail("STATUS during the run: BIST not running");
        if (bist_status !== 1'b0) fail("bist_status high during the run");

        wait_report(REP_BIST, 2 * BIST_CYCLES * period_ns, item);
        if (item == null) begin
            $error("FAIL BIST: no report");
            $finish;
        end
        elapsed = longint'((item.start - sent) / period_ns);
        cycles = int'(item.get(3, 2));
        $display("BIST report at %0.3f us: %s, %0d core cycles after BIST_START", item.start / 1000.0, item.text(),
                 elapsed);
        $display("FIGURE bist_cycles %0d", cycles);

        failing = int'(item.get(1, 2));
        passed = expected_failing == 0;
        if (item.body[0][0] != passed)
            fail($sformatf("BIST result 0x%02x, a %s expected", item.body[0], passed ? "pass" : "fail"));
        if (failing != expected_failing)
            fail($sformatf("failing macros 0x%03x (%s), expected 0x%03x (%s)", failing, macro_names(failing),
                           expected_failing, macro_names(expected_failing)));
        if (cycles != BIST_CYCLES) fail($sformatf("BIST cycles %0d, a run takes %0d", cycles, BIST_CYCLES));
        // The run itself must last the cycles that it reports. The receive path and the report's launch add
        // about 24 cycles, and 64 are allowed.
        if (elapsed < cycles || elapsed > cycles + 64)
            fail($sformatf("BIST report %0d core cycles after BIST_START, for a run of %0d", elapsed, cycles));

        #1000.0;
        if (bist_status !== passed) fail($sformatf("bist_status %b after the run", bist_status));
        request_status(result);
        if (result == null) begin
            fail("no STATUS after the run");
        end else begin
            if (result.flags[STATUS_BIST_PASS] != passed || result.flags[STATUS_BIST_RUNNING])
                fail($sformatf("STATUS flags 0x%02x after the run", result.flags));
            if (result.bist_cycles != cycles)
                fail($sformatf("STATUS gives %0d BIST cycles, the report %0d", result.bist_cycles, cycles));
        end

        // no other report, and the link's own checks
        u_reports.log.unclaimed("BIST", problems);
        foreach (problems[i]) fail(problems[i]);
        errors += u_reports.errors;

        if (errors > 0) $error("FAIL BIST: %0d errors", errors);
        else if (passed) $display("PASS BIST: pass, no failing macro, %0d cycles", cycles);
        else $display("PASS BIST: fail reported for %s alone (failing macros 0x%03x), bist_status low, %0d cycles",
                      macro_names(failing), failing, cycles);
        $finish;
    end

endmodule
