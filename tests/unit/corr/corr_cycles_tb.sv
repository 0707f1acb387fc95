module corr_cycles_tb;
    import dpsd_pkg::*;

    localparam int MAX_CYCLES = 65536;

    typedef struct packed {
        logic               reset;
        logic               slot_start;
        logic [CH_W-1:0]    slot_ch;
        logic [31:0]        carr_phase;
        logic [31:0]        carr_rate;
        logic [9:0]         code_chip;
        logic [27:0]        code_frac;
        logic [28:0]        code_rate;
        logic [9:0]         g1;
        logic [9:0]         g2;
        logic [7:0]         epoch;
        logic [LANES*8-1:0] rhcp;
        logic [LANES*8-1:0] lhcp;
        logic [LANES-1:0]   rhcp_valid;
        logic [LANES-1:0]   lhcp_valid;
    } stimulus_t;

    typedef struct packed {
        logic               sum_valid;
        logic [CH_W-1:0]    sum_ch;
        logic               sum_epoch;
        logic [6*SUM_W-1:0] sum_r_a;
        logic [6*SUM_W-1:0] sum_r_b;
        logic [6*SUM_W-1:0] sum_l_a;
        logic [6*SUM_W-1:0] sum_l_b;
        logic [31:0]        nxt_carr_phase;
        logic [9:0]         nxt_code_chip;
        logic [27:0]        nxt_code_frac;
        logic [9:0]         nxt_g1;
        logic [9:0]         nxt_g2;
        logic [7:0]         nxt_epoch;
        logic [2:0]         scan_out;
    } outputs_t;

    logic      clk = 1'b0;
    stimulus_t stimulus [MAX_CYCLES];
    outputs_t  expected [MAX_CYCLES];
    stimulus_t drive;
    outputs_t  seen;

    dpsd_corr dut (
        .clk           (clk),
        .rst_n         (!drive.reset),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (3'b000),
        .scan_out      (seen.scan_out),
        .slot_start    (drive.slot_start),
        .slot_ch       (drive.slot_ch),
        .st_carr_phase (drive.carr_phase),
        .st_carr_rate  (drive.carr_rate),
        .st_code_chip  (drive.code_chip),
        .st_code_frac  (drive.code_frac),
        .st_code_rate  (drive.code_rate),
        .st_g1         (drive.g1),
        .st_g2         (drive.g2),
        .st_epoch      (drive.epoch),
        .rhcp_sample   (drive.rhcp),
        .lhcp_sample   (drive.lhcp),
        .rhcp_valid    (drive.rhcp_valid),
        .lhcp_valid    (drive.lhcp_valid),
        .sum_valid     (seen.sum_valid),
        .sum_ch        (seen.sum_ch),
        .sum_epoch     (seen.sum_epoch),
        .sum_r_a       (seen.sum_r_a),
        .sum_r_b       (seen.sum_r_b),
        .sum_l_a       (seen.sum_l_a),
        .sum_l_b       (seen.sum_l_b),
        .nxt_carr_phase(seen.nxt_carr_phase),
        .nxt_code_chip (seen.nxt_code_chip),
        .nxt_code_frac (seen.nxt_code_frac),
        .nxt_g1        (seen.nxt_g1),
        .nxt_g2        (seen.nxt_g2),
        .nxt_epoch     (seen.nxt_epoch)
    );

    always #5 clk = ~clk;

    function automatic string outputs_text(input outputs_t value);
        return $sformatf("valid %0d ch %0d epoch %0d next %h %0d %h %h %h %0d sums %h %h %h %h", value.sum_valid,
                         value.sum_ch, value.sum_epoch, value.nxt_carr_phase, value.nxt_code_chip,
                         value.nxt_code_frac, value.nxt_g1, value.nxt_g2, value.nxt_epoch, value.sum_r_a,
                         value.sum_r_b, value.sum_l_a, value.sum_l_b);
    endfunction

    int cycles;
    int errors;
    int first_error = -1;

    // outputs after each edge are compared before the next cycle's inputs are applied
    initial begin
        string stimulus_file;
        string expected_file;
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=N");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "%0d cycles, 1 to %0d allowed", cycles, MAX_CYCLES);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        $readmemh(expected_file, expected, 0, cycles - 1);

        drive = stimulus[0];
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge clk);
            @(negedge clk);
            if (seen !== expected[cycle]) begin
                errors++;
                if (first_error < 0) first_error = cycle;
                if (errors <= 5) begin
                    $display("ERROR cycle %0d", cycle);
                    $display("  got  %s", outputs_text(seen));
                    $display("  want %s", outputs_text(expected[cycle]));
                end
            end
            if (cycle + 1 < cycles) drive = stimulus[cycle + 1];
        end
        if (errors == 0) $display("PASS corr cycles: %0d cycles", cycles);
        else $fatal(1, "FAIL corr cycles: %0d of %0d cycles differ, first at %0d", errors, cycles, first_error);
        $finish;
    end

endmodule
