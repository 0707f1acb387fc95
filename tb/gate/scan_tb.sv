`timescale 1ns/1ps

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

    dpsd_chip dut (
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

    int lengths[CHAINS];
    bit held[CHAINS][int];

    // lines that begin with a chain and a number: its length in the stitching report, or a position
    // (from scan_in) in the list of flops that rst_n does not reset
    task automatic read_pairs(string path, bit positions);
        int file;
        string line;
        int chain;
        int value;
        int found = 0;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "FAIL cannot open %s", path);
        while ($fgets(line, file)) begin
            if ($sscanf(line, "%d %d", chain, value) == 2 && chain >= 0 && chain < CHAINS) begin
                if (positions) held[chain][value] = 1;
                else lengths[chain] = value;
                found++;
            end
        end
        $fclose(file);
        if (!positions && found != CHAINS) $fatal(1, "FAIL %s gives %0d chains, %0d expected", path, found, CHAINS);
    endtask

    // one 32-bit xorshift a chain and pass, so that no two chains carry the same bits
    bit pattern[2][CHAINS][$];
    logic seen[CHAINS][$];

    function automatic void make_pattern(int pass, int chain, int count);
        bit [31:0] state = 32'h9e3779b9 ^ (32'h01000193 * (CHAINS * pass + chain + 1));
        pattern[pass][chain].delete();
        for (int i = 0; i < count; i++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            pattern[pass][chain].push_back(state[31]);
        end
    endfunction

    // Inputs change 20 ns ahead of each rising edge, outputs are read 5 ns ahead of it. A pulse of rst_n
    // can come first, while clk_core is low.
    task automatic shift(int pass, int cycles, bit reset);
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(pass, chain, cycles);
            seen[chain].delete();
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (reset && cycle == 0) begin
                rst_n = 1'b0;
                #2.0 rst_n = 1'b1;
                #(PERIOD / 2.0 - 22.0);
            end else begin
                #(PERIOD / 2.0 - 20.0);
            end
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[pass][chain][cycle];
            #15.0;
            for (int chain = 0; chain < CHAINS; chain++) seen[chain].push_back(scan_out[chain]);
            @(negedge clk_core);
        end
    endtask

    // What a chain held comes out ahead of the pattern: unknown bits at the start, and after rst_n
    // zeros, but for the flops without reset, which keep the first pass's bits.
    function automatic logic held_bit(int pass, int chain, int cycle);
        int position = lengths[chain] - 1 - cycle;
        int first_cycles = pattern[0][chain].size();
        if (pass == 0) return 1'bx;
        if (held[chain].exists(position)) return pattern[0][chain][first_cycles - 1 - position];
        return 1'b0;
    endfunction

    // the chain whose pattern the output repeats to the end, and the shortest delay at which it does
    function automatic string source_found(int pass, int chain);
        int cycles = seen[chain].size();
        for (int source = 0; source < CHAINS; source++) begin
            for (int delay = 0; delay < cycles - 16; delay++) begin
                bit same = 1;
                for (int cycle = delay; cycle < cycles && same; cycle++)
                    same = seen[chain][cycle] === logic'(pattern[pass][source][cycle - delay]);
                if (same) return $sformatf("chain %0d's pattern comes back after %0d cycles", source, delay);
            end
        end
        return "no pattern comes back";
    endfunction

    function automatic int check(int pass, string ahead);
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int cycles = seen[chain].size();
            int early = 0;
            int wrong = 0;
            int first_early = -1;
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (cycle >= lengths[chain]) begin
                    wrong += seen[chain][cycle] !== logic'(pattern[pass][chain][cycle - lengths[chain]]);
                end else if (seen[chain][cycle] !== held_bit(pass, chain, cycle)) begin
                    if (first_early < 0) first_early = cycle;
                    early++;
                end
            end
            if (early == 0 && wrong == 0) begin
                $display("PASS pass %0d chain %0d: %0d cycles of %s, then %0d bits back after exactly %0d cycles",
                         pass, chain, lengths[chain], ahead, cycles - lengths[chain], lengths[chain]);
                continue;
            end
            failed++;
            $display("FAIL pass %0d chain %0d: %0d of %0d bits wrong after %0d cycles; %s", pass, chain, wrong,
                     cycles - lengths[chain], lengths[chain], source_found(pass, chain));
            if (early > 0)
                $display("FAIL pass %0d chain %0d: %0d of the %0d cycles ahead not %s, the first at cycle %0d", pass,
                         chain, early, lengths[chain], ahead, first_early);
        end
        return failed;
    endfunction

    always #(PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        string path;
        int longest = 0;
        int failed = 0;

        if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL no +chains=FILE");
        read_pairs(path, 0);
        if ($value$plusargs("held=%s", path)) read_pairs(path, 1);
        foreach (lengths[chain]) if (lengths[chain] > longest) longest = lengths[chain];

        // Twice the longest chain, so that every bit of each chain is filled from the pattern and then read
        // out. rst_n stays high, because in test mode it resets the registers directly.
        @(negedge clk_core);
        shift(0, 2 * longest + 16, 0);
        failed += check(0, "unknown bits");

        scan_in = 'x;
        shift(1, longest + 16, 1);
        failed += check(1, "zeros and held bits");

        if (failed > 0) $error("FAIL scan shift: %0d of %0d chain passes wrong", failed, 2 * CHAINS);
        else $display("PASS scan shift: %0d chains at %0.0f ns, from the start and after rst_n", CHAINS, PERIOD);
        $finish;
    end

endmodule
