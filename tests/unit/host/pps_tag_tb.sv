`timescale 1ns/1ps

module pps_tag_tb;

    localparam realtime CORE_PERIOD = 6.982;

    logic        clk = 0;
    logic        rst_n = 0;
    logic        pps = 0;
    logic [23:0] block_count = 0;
    logic [7:0]  frame_cycle = 0;
    logic        rep_valid;
    logic        rep_ready = 1;
    logic [23:0] rep_block;
    logic [7:0]  rep_cycle;
    logic        scan_en = 0;

    int errors;
    int reports;
    int edges;
    bit holding;

    pps_tag dut (.*);

    always #(CORE_PERIOD / 2) clk = ~clk;

    task automatic check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // counters move every cycle, so the tag shows the cycle in which the edge was taken
    always @(posedge clk) begin
        #0.5;
        block_count = block_count + 1;
        frame_cycle = frame_cycle + 3;
    end

    realtime last_rise;
    always @(posedge pps) last_rise = $realtime;

    always @(posedge clk) begin
        if (rst_n && rep_valid && rep_ready) begin
            reports++;
            if (!holding) check($realtime - last_rise < 4 * CORE_PERIOD, $sformatf("tag taken %0.3f ns after the edge", $realtime - last_rise));
        end
    end

    // the report carries the counters of the cycle two or three cycles after the edge
    logic [23:0] block_at_rise;
    always @(posedge rep_valid) begin
        check(rep_block - block_at_rise >= 2 && rep_block - block_at_rise <= 3,
              $sformatf("tag %0d, counter was %0d at the edge", rep_block, block_at_rise));
        check(rep_cycle == 8'((rep_block - block_at_rise) * 3 + 8'(block_at_rise * 3)), "cycle field not taken with the block count");
    end
    always @(posedge pps) block_at_rise = block_count;

    initial begin
        // pps high at reset release gives no report
        pps = 1;
        #100 rst_n = 1;
        repeat (20) @(posedge clk);
        check(!rep_valid, "report for a pps already high at reset release");
        pps = 0;
        repeat (10) @(posedge clk);

        // one report per edge, at random phases and widths
        for (int i = 0; i < 50; i++) begin
            #($urandom_range(25000, 300000) / 1000.0);
            pps = 1;
            edges++;
            #($urandom_range(20000, 200000) / 1000.0);
            pps = 0;
        end
        repeat (10) @(posedge clk);
        check(reports == edges, $sformatf("%0d reports for %0d edges", reports, edges));

        // a report held by the queue keeps its tag until taken
        rep_ready = 0;
        holding = 1;
        #3.3 pps = 1;
        #100 pps = 0;
        repeat (20) @(posedge clk);
        check(rep_valid, "report dropped while not ready");
        #1 rep_ready = 1;
        @(posedge clk);
        #1;
        check(!rep_valid, "report not cleared when taken");

        if (errors == 0) $display("PASS pps_tag (%0d reports)", reports);
        else $display("FAIL pps_tag: %0d errors", errors);
        $finish;
    end

endmodule
