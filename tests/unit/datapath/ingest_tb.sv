module ingest_tb;
    import dpsd_pkg::*;

    localparam int INDEX_W = $clog2(BLOCK_SAMPLES);
    localparam int LONG_RUN = 1680 / BLOCK_SAMPLES;

    logic clk = 1'b0;
    logic clk_r = 1'b0;
    logic clk_l;
    logic clk_l_free = 1'b0;
    logic rst_n = 1'b0;
    real  period_r = 48.875;
    real  period_l = 48.875;

    always #3.491 clk = ~clk;
    always #(period_r / 2.0) clk_r = ~clk_r;
    always #(period_l / 2.0) clk_l_free = ~clk_l_free;

    // lhcp runs on the rhcp clock itself at the nominal rate, so that the two stay in phase
    assign clk_l = period_l == 48.875 ? clk_r : clk_l_free;

    // reset release through a two-stage synchronizer in each domain, as clk_rst does it
    logic [1:0] sync_core;
    logic [1:0] sync_r;
    logic [1:0] sync_l;
    logic       port_reset_r = 1'b0;
    logic       port_reset_l = 1'b0;

    always_ff @(posedge clk or negedge rst_n) sync_core <= !rst_n ? 2'b00 : {sync_core[0], 1'b1};
    always_ff @(posedge clk_r or negedge rst_n) begin
        if (!rst_n) begin
            sync_r <= 2'b00;
        end else begin
            sync_r <= port_reset_r ? 2'b00 : {sync_r[0], 1'b1};
        end
    end
    always_ff @(posedge clk_l or negedge rst_n) begin
        if (!rst_n) begin
            sync_l <= 2'b00;
        end else begin
            sync_l <= port_reset_l ? 2'b00 : {sync_l[0], 1'b1};
        end
    end

    // sample values count the rising edges after the reset release
    logic [7:0] value_r = '0;
    logic [7:0] value_l = '0;

    always @(negedge clk_r) value_r <= rst_n ? value_r + 8'd1 : 8'd0;
    always @(negedge clk_l) value_l <= rst_n ? value_l + 8'd1 : 8'd0;

    logic                     pair_strobe;
    logic                     strobe_l;
    logic [INDEX_W-1:0]       pair_index = '0;
    logic                     pair_half = 1'b0;
    logic                     slip_r;
    logic                     slip_l;
    logic                     paired_r;
    logic                     paired_l;
    logic                     feed_load = 1'b0;
    logic [2:0]               feed_group = '0;
    logic                     feed_half = 1'b0;
    logic [LANES*8-1:0]       sample_r;
    logic [LANES*8-1:0]       sample_l;
    logic [LANES-1:0]         valid_r;
    logic [LANES-1:0]         valid_l;
    logic                     port_reset_core = 1'b0;
    logic                     port_reset_r_core = 1'b0;
    logic                     pair_reset;
    logic                     ready_r;
    logic                     ready_l;

    assign pair_reset = port_reset_core || port_reset_r_core;

    ingest #(.REFERENCE(1'b1)) u_ingest_r (
        .clk_sample   (clk_r),
        .rst_sample_n (sync_r[1]),
        .sample_i     (value_r[3:0]),
        .sample_q     (value_r[7:4]),
        .clk          (clk),
        .rst_n        (sync_core[1]),
        .port_reset   (port_reset_r_core),
        .pair_reset   (pair_reset),
        .sample_ready (ready_r),
        .pair_ready   (1'b1),
        .sample_strobe(pair_strobe),
        .pair_strobe  (pair_strobe),
        .pair_index   (pair_index),
        .pair_half    (pair_half),
        .slip         (slip_r),
        .paired       (paired_r),
        .feed_load    (feed_load),
        .feed_valid   (1'b1),
        .feed_group   (feed_group),
        .feed_half    (feed_half),
        .lane_sample  (sample_r),
        .lane_valid   (valid_r),
        .scan_en      (1'b0)
    );

    ingest #(.REFERENCE(1'b0)) u_ingest_l (
        .clk_sample   (clk_l),
        .rst_sample_n (sync_l[1]),
        .sample_i     (value_l[3:0]),
        .sample_q     (value_l[7:4]),
        .clk          (clk),
        .rst_n        (sync_core[1]),
        .port_reset   (port_reset_core),
        .pair_reset   (pair_reset),
        .sample_ready (ready_l),
        .pair_ready   (ready_r),
        .sample_strobe(strobe_l),
        .pair_strobe  (pair_strobe),
        .pair_index   (pair_index),
        .pair_half    (pair_half),
        .slip         (slip_l),
        .paired       (paired_l),
        .feed_load    (feed_load),
        .feed_valid   (1'b1),
        .feed_group   (feed_group),
        .feed_half    (feed_half),
        .lane_sample  (sample_l),
        .lane_valid   (valid_l),
        .scan_en      (1'b0)
    );

    // block position as the scheduler keeps it
    logic block_done = 1'b0;

    always_ff @(posedge clk) begin
        block_done <= 1'b0;
        if (port_reset_r_core) begin
            pair_index <= '0;
        end else if (pair_strobe) begin
            if (pair_index == INDEX_W'(BLOCK_SAMPLES - 1)) begin
                pair_index <= '0;
                pair_half <= !pair_half;
                block_done <= 1'b1;
            end else begin
                pair_index <= pair_index + INDEX_W'(1);
            end
        end
    end

    // entries of the follower written since its last reset
    logic [BLOCK_SAMPLES-1:0] written [2];

    always_ff @(posedge clk) begin
        if (!sync_core[1] || port_reset_core) begin
            written[0] <= '0;
            written[1] <= '0;
        end else if (pair_strobe) begin
            written[pair_half][pair_index] <= 1'b1;
        end
    end

    int errors = 0;
    int slips = 0;
    int drops = 0;
    int repeats = 0;
    int zeros = 0;
    int blocks = 0;
    int last_l = -1;
    int last_r = -1;

    // crossing pointers, one bit a core cycle at most
    logic [3:0] read_gray_last [2];
    logic [3:0] write_gray_last [2];
    logic [3:0] read_gray_now [2];
    logic [3:0] write_gray_now [2];
    logic [1:0] writer_reset;

    assign read_gray_now[0] = u_ingest_r.read_gray;
    assign read_gray_now[1] = u_ingest_l.read_gray;
    assign write_gray_now[0] = u_ingest_r.write_gray;
    assign write_gray_now[1] = u_ingest_l.write_gray;
    assign writer_reset = {port_reset_core, port_reset_r_core};

    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            read_gray_last[p] <= read_gray_now[p];
            write_gray_last[p] <= write_gray_now[p];
            if (rst_n && sync_core[1]) begin
                if ($countones(read_gray_now[p] ^ read_gray_last[p]) > 1) begin
                    $display("FAIL %s read_gray %b after %b at %0t", p == 0 ? "rhcp" : "lhcp", read_gray_now[p],
                             read_gray_last[p], $time);
                    errors <= errors + 1;
                end
                // a port reset clears the write pointer at once, and the core ignores it until release
                if (!writer_reset[p] && $countones(write_gray_now[p] ^ write_gray_last[p]) > 1) begin
                    $display("FAIL %s write_gray %b after %b at %0t", p == 0 ? "rhcp" : "lhcp", write_gray_now[p],
                             write_gray_last[p], $time);
                    errors <= errors + 1;
                end
            end
        end
    end

    // lhcp writer: samples refused for want of room, and the fullest fifo it sees
    function automatic logic [3:0] count_of(input logic [3:0] gray);
        for (int b = 2; b >= 0; b--) begin
            gray[b] = gray[b + 1] ^ gray[b];
        end
        return gray;
    endfunction

    int writer_drops = 0;
    int writer_fill = 0;

    always @(posedge clk_l) begin
        if (sync_l[1]) begin
            if (u_ingest_l.capture_valid && u_ingest_l.fifo_full) begin
                writer_drops++;
            end
            if (int'(4'(u_ingest_l.write_count - count_of(u_ingest_l.read_gray_sample))) > writer_fill) begin
                writer_fill = int'(4'(u_ingest_l.write_count - count_of(u_ingest_l.read_gray_sample)));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slip_l) begin
            slips <= slips + 1;
        end
        if (slip_r) begin
            $display("FAIL reference port slipped");
            errors <= errors + 1;
        end
    end

    // read a finished half back through the lane feed and check the pairs
    task automatic check_block(input bit half, input bit in_phase);
        logic [7:0] r;
        logic [7:0] l;
        for (int g = 0; g < SLOT_CYCLES; g++) begin
            @(negedge clk);
            feed_load = 1'b1;
            feed_half = half;
            feed_group = 3'(g);
            @(negedge clk);
            feed_load = 1'b0;
            for (int s = 0; s < LANES; s++) begin
                r = sample_r[8*s +: 8];
                l = sample_l[8*s +: 8];
                if (last_r >= 0 && int'(r) != (last_r + 1) % 256) begin
                    $display("FAIL rhcp sample %0d after %0d", r, last_r);
                    errors++;
                end
                last_r = r;
                if (!valid_l[s]) begin
                    zeros++;
                end else begin
                    if (in_phase && l != r - 8'd1) begin
                        $display("FAIL lhcp %0d paired with rhcp %0d", l, r);
                        errors++;
                    end
                    if (last_l >= 0) begin
                        if (int'(l) == (last_l + 2) % 256) begin
                            drops++;
                        end else if (int'(l) == last_l) begin
                            repeats++;
                        end else if (int'(l) != (last_l + 1) % 256) begin
                            $display("FAIL lhcp sample %0d after %0d", l, last_l);
                            errors++;
                        end
                    end
                    last_l = l;
                end
            end
        end
        blocks++;
    endtask

    // read a half through the lane feed and look for a valid lane whose entry was never written
    task automatic check_unwritten(input bit half);
        for (int g = 0; g < SLOT_CYCLES; g++) begin
            @(negedge clk);
            feed_load = 1'b1;
            feed_half = half;
            feed_group = 3'(g);
            @(negedge clk);
            feed_load = 1'b0;
            for (int s = 0; s < LANES; s++) begin
                if (valid_l[s] && !written[half][LANES*g + s]) begin
                    $display("FAIL lhcp lane valid without a write: half %0d entry %0d", half, LANES*g + s);
                    errors++;
                end
            end
        end
    endtask

    task automatic run_blocks(input int count, input bit in_phase);
        for (int b = 0; b < count; b++) begin
            @(posedge block_done);
            check_block(!pair_half, in_phase);
        end
    endtask

    // delay both sample clocks against clk by one step, keeping them in phase
    task automatic shift_sample_clocks(input real step);
        @(posedge clk_r);
        #0.001;
        period_r = 48.875 + 2.0 * step;
        @(negedge clk_r);
        #0.001;
        period_r = 48.875;
    endtask

    // soft reset of one port or both, held 64 core cycles, after a full block
    task automatic reset_ports(input bit rhcp, input bit lhcp);
        @(posedge block_done);
        @(negedge clk);
        port_reset_r = rhcp;
        port_reset_r_core = rhcp;
        port_reset_l = lhcp;
        port_reset_core = lhcp;
        repeat (64) @(negedge clk);
        port_reset_r = 1'b0;
        port_reset_r_core = 1'b0;
        port_reset_l = 1'b0;
        port_reset_core = 1'b0;
        slips = 0;
        zeros = 0;
        last_l = -1;
        last_r = -1;
    endtask

    task automatic restart(input real lhcp_period);
        rst_n = 1'b0;
        period_l = lhcp_period;
        last_l = -1;
        last_r = -1;
        pair_index = '0;
        pair_half = 1'b0;
        #200;
        slips = 0;
        zeros = 0;
        drops = 0;
        repeats = 0;
        // release between two rising edges of the sample clocks
        @(posedge clk_r);
        #12;
        rst_n = 1'b1;
    endtask

    initial begin
        // in-phase clocks: rhcp sample 0 (edge 3) pairs with a zero, lhcp k with rhcp k + 1
        restart(48.875);
        // both halves read back early, while most entries still wait for their first write
        repeat (4) @(negedge clk);
        check_unwritten(1'b0);
        check_unwritten(1'b1);
        @(posedge block_done);
        check_block(1'b0, 1'b1);
        if (sample_r[7:0] != 8'(3 + LANES * (SLOT_CYCLES - 1))) begin
            $display("FAIL block 0 ends with rhcp value %0d", sample_r[7:0]);
            errors++;
        end
        run_blocks(20, 1'b1);
        if (slips != 0 || zeros != 1) begin
            $display("FAIL in phase: %0d slips, %0d zero lanes", slips, zeros);
            errors++;
        end
        $display("in phase: %0d blocks, %0d slip", blocks, slips);

        // lhcp 0.4% fast: one sample dropped about every 250, besides the zero fill at the start
        restart(48.68);
        run_blocks(LONG_RUN, 1'b0);
        if (drops < 4 || repeats != 0 || slips != drops) begin
            $display("FAIL fast lhcp: %0d drops, %0d repeats, %0d slips", drops, repeats, slips);
            errors++;
        end
        $display("fast lhcp: %0d drops, %0d slips", drops, slips);

        // lhcp 0.4% slow: samples repeated
        restart(49.07);
        run_blocks(LONG_RUN, 1'b0);
        if (repeats < 4 || drops != 0 || slips != repeats) begin
            $display("FAIL slow lhcp: %0d repeats, %0d drops, %0d slips", repeats, drops, slips);
            errors++;
        end
        $display("slow lhcp: %0d repeats, %0d slips", repeats, slips);

        // lhcp soft reset in mid-traffic: zero-filled until pairing resumes on lhcp k and rhcp k + 1
        restart(48.875);
        run_blocks(4, 1'b1);
        @(negedge clk);
        port_reset_core = 1'b1;
        port_reset_l = 1'b1;
        repeat (64) @(negedge clk);
        port_reset_core = 1'b0;
        port_reset_l = 1'b0;
        slips = 0;
        zeros = 0;
        last_l = -1;
        run_blocks(6, 1'b1);
        if (!paired_l || slips != 0 || zeros < 2 || zeros > 16) begin
            $display("FAIL lhcp reset: paired %0d, %0d slips, %0d zero-filled", paired_l, slips, zeros);
            errors++;
        end
        $display("lhcp reset: %0d zero-filled samples", zeros);

        // rhcp and then both ports reset at six phases of the sample clocks against clk: the restart pairs
        // as after rst_n, one zero and then lhcp k with rhcp k + 1
        for (int both = 0; both < 2; both++) begin
            for (int phase = 0; phase < 6; phase++) begin
                shift_sample_clocks(1.163);
                reset_ports(1'b1, both == 1);
                run_blocks(3, 1'b1);
                if (!paired_l || slips != 0 || zeros != 1) begin
                    $display("FAIL %s reset at phase %0d: paired %0d, %0d slips, %0d zero-filled",
                             both == 1 ? "rhcp and lhcp" : "rhcp", phase, paired_l, slips, zeros);
                    errors++;
                end
            end
        end
        $display("rhcp reset and both reset: paired again at six phases");

        if (writer_drops != 0) begin
            $display("FAIL lhcp writer found its fifo full %0d times", writer_drops);
            errors++;
        end
        $display("lhcp fifo seen by its writer: %0d of 8 entries at most", writer_fill);

        if (errors == 0) begin
            $display("PASS ingest: %0d blocks", blocks);
        end else begin
            $display("FAIL ingest: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("FAIL ingest: timeout");
        $finish;
    end

endmodule
