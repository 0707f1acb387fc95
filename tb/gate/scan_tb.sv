`timescale 1ns/1ps

`ifndef DPSD_CHIP
`define DPSD_CHIP dpsd_chip
`endif

module gate_scan_tb;

    localparam int CHAINS = 3;
    localparam realtime PERIOD = 50.0;

    logic       clk_core = 1'b0;
    logic       rst_n = 1'b1;
    logic [2:0] scan_in = 'x;
    wire  [2:0] scan_out;
    wire        bist_status;
    wire        host_tx_clk;
    wire  [3:0] host_tx_d;
    wire        host_tx_frame;
    wire        alarm;
    wire        irq;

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
        .host_rx_clk  (1'b0),
        .host_rx_d    (4'h0),
        .host_rx_frame(1'b0),
        .host_tx_clk  (host_tx_clk),
        .host_tx_d    (host_tx_d),
        .host_tx_frame(host_tx_frame),
        .alarm        (alarm),
        .irq          (irq),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .spare_n      (1'b0)
    );

    always #(PERIOD / 2.0) clk_core = ~clk_core;

    // traced chains and the stitching report
    int traced[CHAINS];
    bit inverted[CHAINS];
    string after_reset[CHAINS];
    int reported[CHAINS];

    task automatic read_expected(string path);
        int file;
        string line;
        int chain;
        int length;
        int inversion;
        string values;
        int found = 0;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "FAIL cannot open %s", path);
        while ($fgets(line, file)) begin
            if ($sscanf(line, "%d %d %d %s", chain, length, inversion, values) != 4 || chain < 0 || chain >= CHAINS
                    || values.len() != length)
                $fatal(1, "FAIL %s: line not understood: %s", path, line);
            traced[chain] = length;
            inverted[chain] = inversion[0];
            after_reset[chain] = values;
            found++;
        end
        $fclose(file);
        if (found != CHAINS) $fatal(1, "FAIL %s gives %0d chains, %0d expected", path, found, CHAINS);
    endtask

    task automatic read_report(string path);
        int file;
        string line;
        int chain;
        int length;
        int found = 0;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "FAIL cannot open %s", path);
        void'($fgets(line, file));
        while ($fgets(line, file)) begin
            if ($sscanf(line, "%d %d", chain, length) == 2 && chain >= 0 && chain < CHAINS) begin
                reported[chain] = length;
                found++;
            end
        end
        $fclose(file);
        if (found != CHAINS) $fatal(1, "FAIL %s gives %0d chains, %0d expected", path, found, CHAINS);
    endtask

    // every bit driven and seen, one entry a shift cycle
    bit sent[CHAINS][$];
    logic seen[CHAINS][$];
    int reset_cycle = -1;

    // Inputs change 20 ns ahead of each rising edge and outputs are read 5 ns ahead of it. A pulse of rst_n
    // comes first where asked, while clk_core is low.
    task automatic shift(bit bits[CHAINS][$], bit reset);
        int cycles = bits[0].size();
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (reset && cycle == 0) begin
                reset_cycle = sent[0].size();
                rst_n = 1'b0;
                #2.0 rst_n = 1'b1;
                #(PERIOD / 2.0 - 22.0);
            end else begin
                #(PERIOD / 2.0 - 20.0);
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = bits[chain][cycle];
                sent[chain].push_back(bits[chain][cycle]);
            end
            #15.0;
            for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
            @(negedge clk_core);
        end
    endtask

    // patterns
    function automatic void flush_pattern(int run, ref bit bits[CHAINS][$]);
        for (int chain = 0; chain < CHAINS; chain++) begin
            bits[chain].delete();
            for (int i = 0; i < run + 16; i++) bits[chain].push_back(i % 4 >= 2);
            repeat (run) bits[chain].push_back(1'b1);
            repeat (run) bits[chain].push_back(1'b0);
        end
    endfunction

    // one 32-bit xorshift a chain and pass, so that no two chains carry the same bits
    function automatic void random_pattern(int pass, int cycles, ref bit bits[CHAINS][$]);
        for (int chain = 0; chain < CHAINS; chain++) begin
            bit [31:0] state = 32'h9e3779b9 ^ (32'h01000193 * (CHAINS * pass + chain + 1));
            bits[chain].delete();
            repeat (cycles) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                bits[chain].push_back(state[31]);
            end
        end
    endfunction

    // What scan_out must show in a cycle: unknown until the first bit has passed the chain, the reset value
    // of each flop once after rst_n, and else the bit sent the chain's length earlier.
    function automatic logic expected(int chain, int cycle);
        int length = traced[chain];
        if (cycle < length) return 1'bx;
        if (reset_cycle >= 0 && cycle >= reset_cycle && cycle < reset_cycle + length) begin
            byte value = after_reset[chain][length - 1 - (cycle - reset_cycle)];
            if (value != "h") return logic'(value == "1");
        end
        return logic'(sent[chain][cycle - length] ^ inverted[chain]);
    endfunction

    // the chain whose bits the output repeats over a window, and at which delay and polarity
    function automatic string source_found(int chain, int first, int last);
        for (int source = 0; source < CHAINS; source++) begin
            for (int flip = 0; flip < 2; flip++) begin
                for (int delay = 0; delay < first; delay++) begin
                    bit same = 1;
                    for (int cycle = first; cycle < last && same; cycle++)
                        same = seen[chain][cycle] === logic'(sent[source][cycle - delay] ^ flip[0]);
                    if (same)
                        return $sformatf("chain %0d's bits come back %safter %0d cycles", source,
                                         flip ? "inverted " : "", delay);
                end
            end
        end
        return "no pattern comes back";
    endfunction

    // cycles before the first known bit, which is the chain's length when it starts unknown
    function automatic int first_known(int chain);
        for (int cycle = 0; cycle < seen[chain].size(); cycle++)
            if (seen[chain][cycle] !== 1'bx && seen[chain][cycle] !== 1'bz) return cycle;
        return seen[chain].size();
    endfunction

    function automatic int check(string name, int first, int last, int random_first, int random_last);
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong = 0;
            int first_wrong = -1;
            for (int cycle = first; cycle < last; cycle++) begin
                if (seen[chain][cycle] !== expected(chain, cycle)) begin
                    if (first_wrong < 0) first_wrong = cycle - first;
                    wrong++;
                end
            end
            if (wrong == 0) begin
                $display("PASS chain %0d %s: %0d cycles as expected", chain, name, last - first);
                continue;
            end
            failed++;
            $display("FAIL chain %0d %s: %0d of %0d cycles wrong, the first at cycle %0d; %s", chain, name, wrong,
                     last - first, first_wrong, source_found(chain, random_first, random_last));
        end
        return failed;
    endfunction

    initial begin : run
        automatic string path;
        automatic bit bits[CHAINS][$];
        automatic int longest = 0;
        automatic int failed = 0;
        automatic int flush_end;
        automatic int random_end;

        if (!$value$plusargs("expected=%s", path)) $fatal(1, "FAIL no +expected=FILE");
        read_expected(path);
        if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no +chains=FILE");
        read_report(path);
        foreach (traced[chain]) if (traced[chain] > longest) longest = traced[chain];

        // Each run is as long as the longest chain, so every flop holds 0011, then ones, then zeros. rst_n
        // stays high until the last pass, because in test mode it resets the registers directly.
        @(negedge clk_core);
        flush_pattern(longest, bits);
        shift(bits, 0);
        flush_end = sent[0].size();

        random_pattern(0, longest + 16, bits);
        shift(bits, 0);
        random_end = sent[0].size();

        random_pattern(1, longest + 16, bits);
        shift(bits, 1);

        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic int length = first_known(chain);
            $display("FIGURE scan_chain_%0d %0d", chain, length);
            if (length == traced[chain] && length == reported[chain]) begin
                $display("PASS chain %0d length: first bit out after %0d cycles, as traced and reported, %s", chain,
                         length, inverted[chain] ? "inverted" : "not inverted");
            end else begin
                failed++;
                $display("FAIL chain %0d length: first bit out after %0d cycles, traced %0d, reported %0d", chain,
                         length, traced[chain], reported[chain]);
            end
        end
        failed += check("flush", 0, flush_end, flush_end, random_end);
        failed += check("random", flush_end, random_end, flush_end, random_end);
        failed += check("after rst_n", random_end, sent[0].size(), flush_end, random_end);

        if (failed > 0) $error("FAIL scan shift: %0d of %0d chain checks wrong", failed, 4 * CHAINS);
        else $display("PASS scan shift: %0d chains at %0.0f ns, flush, random and after rst_n", CHAINS, PERIOD);
        $finish;
    end

endmodule
