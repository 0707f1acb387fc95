`timescale 1ns/1ps

module clk_rst_tb;

    import dpsd_pkg::*;

    localparam realtime CORE_PERIOD = 6.982;
    localparam realtime SAMPLE_PERIOD = 48.875;
    localparam realtime HOST_PERIOD = 20.0;

    logic clk_core = 0;
    logic rhcp_clk = 0;
    logic lhcp_clk = 0;
    logic host_rx_clk = 0;
    logic rst_n = 0;
    logic test_mode = 0;
    logic scan_en = 0;
    logic soft_reset_r = 0;
    logic soft_reset_l = 0;
    logic clk;
    logic clk_rhcp;
    logic clk_lhcp;
    logic clk_hrx;
    logic clk_div4;
    logic rst_core_n;
    logic rst_div4_n;
    logic rst_rhcp_n;
    logic rst_lhcp_n;
    logic rst_hrx_n;
    logic ingest_reset_r;
    logic ingest_reset_l;

    int errors;

    clk_rst dut (.*);

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(HOST_PERIOD / 2) host_rx_clk = ~host_rx_clk;
    initial begin
        #3.1;
        forever #(SAMPLE_PERIOD / 2) rhcp_clk = ~rhcp_clk;
    end
    initial begin
        #17.4;
        forever #(SAMPLE_PERIOD / 2) lhcp_clk = ~lhcp_clk;
    end

    task automatic check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // rising edges of each domain clock since the last release of its reset request
    int core_edges;
    int rhcp_edges;
    int lhcp_edges;
    int hrx_edges;
    int div4_core_edges;
    bit core_released;
    bit rhcp_released;
    bit lhcp_released;
    bit hrx_released;

    always @(posedge clk) begin
        core_edges++;
        #0.5;
        if (core_released) check(rst_core_n == (core_edges >= 2), $sformatf("core reset %b after %0d edges", rst_core_n, core_edges));
    end
    always @(posedge clk_rhcp) begin
        rhcp_edges++;
        #0.5;
        if (rhcp_released) check(rst_rhcp_n == (rhcp_edges >= 2), $sformatf("rhcp reset %b after %0d edges", rst_rhcp_n, rhcp_edges));
    end
    always @(posedge clk_lhcp) begin
        lhcp_edges++;
        #0.5;
        if (lhcp_released) check(rst_lhcp_n == (lhcp_edges >= 2), $sformatf("lhcp reset %b after %0d edges", rst_lhcp_n, lhcp_edges));
    end
    always @(posedge clk_hrx) begin
        hrx_edges++;
        #0.5;
        if (hrx_released) check(rst_hrx_n == (hrx_edges >= 2), $sformatf("hrx reset %b after %0d edges", rst_hrx_n, hrx_edges));
    end

    // clk_div4 rises every fourth clk edge, the first at the second edge after the core reset ends
    realtime last_div4_rise;
    bit div4_seen;
    always @(posedge clk_div4) begin
        if (!test_mode) begin
            if (!div4_seen && core_released) check(core_edges == 4, $sformatf("first clk_div4 rise at clk edge %0d after release", core_edges));
            if (div4_seen) check($realtime - last_div4_rise > 4 * CORE_PERIOD - 0.01 && $realtime - last_div4_rise < 4 * CORE_PERIOD + 0.01,
                                 $sformatf("clk_div4 period %0.3f ns", $realtime - last_div4_rise));
            div4_seen = 1;
            last_div4_rise = $realtime;
        end
    end

    task automatic release_at(realtime offset);
        rst_n = 0;
        core_released = 0;
        rhcp_released = 0;
        lhcp_released = 0;
        hrx_released = 0;
        div4_seen = 0;
        #400;
        #(offset);
        // keep the release 1 ns away from any clock edge
        while (near_edge()) #0.7;
        rst_n = 1;
        core_edges = 0;
        rhcp_edges = 0;
        lhcp_edges = 0;
        hrx_edges = 0;
        core_released = 1;
        rhcp_released = 1;
        lhcp_released = 1;
        hrx_released = 1;
        #0.1;
        check(!rst_core_n && !rst_rhcp_n && !rst_lhcp_n && !rst_hrx_n, "a domain left reset at the release itself");
        #200;
        check(rst_core_n && rst_rhcp_n && rst_lhcp_n && rst_hrx_n, "a domain still in reset 200 ns after release");
        check(rst_div4_n, "the clk_div4 registers still in reset 200 ns after release");
    endtask

    realtime last_core;
    realtime last_rhcp;
    realtime last_lhcp;
    realtime last_hrx;
    always @(posedge clk_core) last_core = $realtime;
    always @(posedge rhcp_clk) last_rhcp = $realtime;
    always @(posedge lhcp_clk) last_lhcp = $realtime;
    always @(posedge host_rx_clk) last_hrx = $realtime;

    function automatic bit near_edge();
        realtime now = $realtime;
        return now - last_core < 1.0 || now - last_core > CORE_PERIOD - 1.0
            || now - last_rhcp < 1.0 || now - last_rhcp > SAMPLE_PERIOD - 1.0
            || now - last_lhcp < 1.0 || now - last_lhcp > SAMPLE_PERIOD - 1.0
            || now - last_hrx < 1.0 || now - last_hrx > HOST_PERIOD - 1.0;
    endfunction

    // soft reset of one ingest: stretched to SOFT_RESET_CYCLES, domain released at its second edge after
    int hold_r_cycles;
    int hold_l_cycles;
    always @(posedge clk) begin
        if (ingest_reset_r) hold_r_cycles++;
        if (ingest_reset_l) hold_l_cycles++;
    end

    task automatic soft_reset(bit right, bit left);
        @(posedge clk);
        #1;
        soft_reset_r = right;
        soft_reset_l = left;
        hold_r_cycles = 0;
        hold_l_cycles = 0;
        @(posedge clk);
        #1;
        soft_reset_r = 0;
        soft_reset_l = 0;
        check(ingest_reset_r == right && ingest_reset_l == left, "soft reset hold did not start");
        check(rst_rhcp_n == !right && rst_lhcp_n == !left, "ingest domain reset did not assert with the hold");
        check(rst_core_n && rst_hrx_n, "soft reset reached the core or host domain");
        if (right) rhcp_released = 0;
        if (left) lhcp_released = 0;
        wait (!ingest_reset_r && !ingest_reset_l);
        if (right) begin
            rhcp_edges = 0;
            rhcp_released = 1;
            check(hold_r_cycles == SOFT_RESET_CYCLES, $sformatf("rhcp hold of %0d cycles", hold_r_cycles));
            check(!rst_rhcp_n, "rhcp left reset with the hold");
        end
        if (left) begin
            lhcp_edges = 0;
            lhcp_released = 1;
            check(hold_l_cycles == SOFT_RESET_CYCLES, $sformatf("lhcp hold of %0d cycles", hold_l_cycles));
            check(!rst_lhcp_n, "lhcp left reset with the hold");
        end
        #200;
        check(rst_rhcp_n && rst_lhcp_n, "ingest domain still in reset 200 ns after the hold");
    endtask

    initial begin
        $display("release of rst_n at 24 phases");
        for (int i = 0; i < 24; i++) release_at(i * 2.9);

        $display("soft resets");
        soft_reset(1, 0);
        soft_reset(0, 1);
        soft_reset(1, 1);

        // a second request during the hold restarts it
        rhcp_released = 0;
        @(posedge clk);
        #1 soft_reset_r = 1;
        @(posedge clk);
        #1 soft_reset_r = 0;
        repeat (30) @(posedge clk);
        #1 soft_reset_r = 1;
        @(posedge clk);
        #1 soft_reset_r = 0;
        hold_r_cycles = 0;
        wait (!ingest_reset_r);
        check(hold_r_cycles == SOFT_RESET_CYCLES, $sformatf("restarted hold of %0d cycles", hold_r_cycles));
        rhcp_edges = 0;
        rhcp_released = 1;
        #200;

        $display("rst_n during a soft reset");
        lhcp_released = 0;
        @(posedge clk);
        #1 soft_reset_l = 1;
        @(posedge clk);
        #1 soft_reset_l = 0;
        repeat (10) @(posedge clk);
        release_at(1.3);
        check(!ingest_reset_l, "rst_n left a soft reset hold");

        $display("test mode");
        core_released = 0;
        rhcp_released = 0;
        lhcp_released = 0;
        hrx_released = 0;
        test_mode = 1;
        #1;
        check(clk_rhcp === clk_core && clk_lhcp === clk_core && clk_hrx === clk_core && clk_div4 === clk_core,
              "test mode did not take every clock to clk_core");
        #20 rst_n = 0;
        #0.1;
        check(!rst_core_n && !rst_rhcp_n && !rst_lhcp_n && !rst_hrx_n, "test mode reset not asserted");
        #20 rst_n = 1;
        #0.1;
        check(rst_core_n && rst_rhcp_n && rst_lhcp_n && rst_hrx_n, "test mode reset did not follow rst_n");
        @(posedge clk);
        #1 soft_reset_r = 1;
        @(posedge clk);
        #1 soft_reset_r = 0;
        check(rst_rhcp_n, "a soft reset hold reached the rhcp reset in test mode");
        #600;

        if (errors == 0) $display("PASS clk_rst");
        else $display("FAIL clk_rst: %0d errors", errors);
        $finish;
    end

endmodule
