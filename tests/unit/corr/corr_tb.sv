module corr_tb;
    import dpsd_pkg::*;

    localparam int MAX_CYCLES = 65536;
    localparam int MAX_SLOTS = 8192;

    typedef struct packed {
        logic                 slot_start;
        logic [CH_W-1:0]      slot_ch;
        logic [31:0]          carr_phase;
        logic [31:0]          carr_rate;
        logic [9:0]           code_chip;
        logic [27:0]          code_frac;
        logic [28:0]          code_rate;
        logic [9:0]           g1;
        logic [9:0]           g2;
        logic [7:0]           epoch;
        logic [LANES*8-1:0]   rhcp;
        logic [LANES*8-1:0]   lhcp;
        logic                 rhcp_valid;
        logic                 lhcp_valid;
    } stimulus_t;

    typedef struct packed {
        logic [CH_W-1:0]      ch;
        logic                 epoch_flag;
        logic [6*SUM_W-1:0]   sum_r_a;
        logic [6*SUM_W-1:0]   sum_r_b;
        logic [6*SUM_W-1:0]   sum_l_a;
        logic [6*SUM_W-1:0]   sum_l_b;
        logic [31:0]          carr_phase;
        logic [9:0]           code_chip;
        logic [27:0]          code_frac;
        logic [9:0]           g1;
        logic [9:0]           g2;
        logic [7:0]           epoch;
    } expected_t;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    stimulus_t stimulus [MAX_CYCLES];
    expected_t expected [MAX_SLOTS];
    stimulus_t drive;
    expected_t seen;

    logic [2:0]         scan_out;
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

    dpsd_corr dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (3'b000),
        .scan_out      (scan_out),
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
        .rhcp_valid    ({LANES{drive.rhcp_valid}}),
        .lhcp_valid    ({LANES{drive.lhcp_valid}}),
        .sum_valid     (sum_valid),
        .sum_ch        (sum_ch),
        .sum_epoch     (sum_epoch),
        .sum_r_a       (sum_r_a),
        .sum_r_b       (sum_r_b),
        .sum_l_a       (sum_l_a),
        .sum_l_b       (sum_l_b),
        .nxt_carr_phase(nxt_carr_phase),
        .nxt_code_chip (nxt_code_chip),
        .nxt_code_frac (nxt_code_frac),
        .nxt_g1        (nxt_g1),
        .nxt_g2        (nxt_g2),
        .nxt_epoch     (nxt_epoch)
    );

    always #5 clk = ~clk;

    assign seen = '{sum_ch, sum_epoch, sum_r_a, sum_r_b, sum_l_a, sum_l_b, nxt_carr_phase,
                    nxt_code_chip, nxt_code_frac, nxt_g1, nxt_g2, nxt_epoch};

    function automatic string sums_text(input logic [6*SUM_W-1:0] sums);
        string text = "";
        for (int index = 0; index < 6; index++) begin
            text = {text, $sformatf(" %0d", $signed(sums[SUM_W*index +: SUM_W]))};
        end
        return text;
    endfunction

    int cycles;
    int slots;
    int checked;
    int errors;
    int started_at [$];

    initial begin
        string stimulus_file;
        string expected_file;
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=N");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "more than %0d cycles", MAX_CYCLES);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        $readmemh(expected_file, expected);

        drive = '0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            drive = stimulus[cycle];
        end
        @(negedge clk);
        if (checked != slots || started_at.size() != 0) begin
            $display("FAIL: %0d slots started, %0d results", slots, checked);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: %0d slots, %0d cycles", checked, cycles);
        end else begin
            $display("FAIL: %0d errors in %0d slots", errors, checked);
        end
        $finish;
    end

    // every result exactly CORR_LATENCY cycles after its slot start
    int cycle_count = 0;
    always @(posedge clk) begin
        if (rst_n) begin
            cycle_count <= cycle_count + 1;
            if (drive.slot_start) begin
                started_at.push_back(cycle_count);
                slots <= slots + 1;
            end
            if (sum_valid) begin
                if (started_at.size() == 0 || cycle_count - started_at[0] != CORR_LATENCY) begin
                    $display("FAIL: sum_valid at cycle %0d without a slot start %0d cycles before", cycle_count,
                             CORR_LATENCY);
                    errors++;
                end else begin
                    void'(started_at.pop_front());
                end
                if (seen !== expected[checked]) begin
                    errors++;
                    if (errors < 10) begin
                        $display("FAIL: slot %0d ch %0d", checked, expected[checked].ch);
                        $display("  got  ch %0d epoch %0d next %h %0d %h %h %h %0d", sum_ch, sum_epoch,
                                 nxt_carr_phase, nxt_code_chip, nxt_code_frac, nxt_g1, nxt_g2, nxt_epoch);
                        $display("  want ch %0d epoch %0d next %h %0d %h %h %h %0d", expected[checked].ch,
                                 expected[checked].epoch_flag, expected[checked].carr_phase,
                                 expected[checked].code_chip, expected[checked].code_frac, expected[checked].g1,
                                 expected[checked].g2, expected[checked].epoch);
                        $display("  got  r a%s b%s l a%s b%s", sums_text(sum_r_a), sums_text(sum_r_b),
                                 sums_text(sum_l_a), sums_text(sum_l_b));
                        $display("  want r a%s b%s l a%s b%s", sums_text(expected[checked].sum_r_a),
                                 sums_text(expected[checked].sum_r_b), sums_text(expected[checked].sum_l_a),
                                 sums_text(expected[checked].sum_l_b));
                    end
                end
                checked <= checked + 1;
            end
            if (scan_out !== 3'b000) begin
                $display("FAIL: scan_out not tied low");
                errors++;
            end
        end
    end

endmodule
