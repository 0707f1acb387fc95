`timescale 1ns/1ps

module host_rx_tb;

    localparam realtime CORE_PERIOD = 6.982;

    typedef byte unsigned bytes_t[$];

    class packet;
        bit [7:0] kind;
        bit [7:0] body[$];
    endclass

    logic         clk = 0;
    logic         rst_n = 0;
    logic         clk_hrx = 0;
    logic         rst_hrx_n = 0;
    logic [3:0]   rx_d = 0;
    logic         rx_frame = 0;
    logic         cmd_valid;
    logic         cmd_ready = 0;
    logic [7:0]   cmd_type;
    logic [231:0] cmd_payload;
    logic [7:0]   rx_errors;

    realtime host_period = 20.0;
    int errors;
    int expected_errors;
    int taken;
    int overflow_start;
    int stall_limit = 8;
    packet expected[$];

    host_rx dut (
        .clk_hrx    (clk_hrx),
        .rst_hrx_n  (rst_hrx_n),
        .rx_d       (rx_d),
        .rx_frame   (rx_frame),
        .clk        (clk),
        .rst_n      (rst_n),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .cmd_type   (cmd_type),
        .cmd_payload(cmd_payload),
        .rx_errors  (rx_errors),
        .scan_en    (1'b0)
    );

    always #(CORE_PERIOD / 2) clk = ~clk;
    initial forever #(host_period / 2) clk_hrx = ~clk_hrx;

    task automatic check(bit condition, string message);
        if (!condition) begin
            errors++;
            $display("ERROR %0.3f ns: %s", $realtime, message);
        end
    endtask

    // fifo pointers, one bit at most for every edge of their own clock
    logic [5:0] write_gray_last;
    logic [5:0] read_gray_last;

    always @(posedge clk_hrx) begin
        if (rst_n && rst_hrx_n) begin
            check($countones(dut.u_fifo.write_gray ^ write_gray_last) <= 1,
                  $sformatf("write_gray %b after %b", dut.u_fifo.write_gray, write_gray_last));
        end
        write_gray_last = dut.u_fifo.write_gray;
    end

    always @(posedge clk) begin
        if (rst_n && rst_hrx_n) begin
            check($countones(dut.u_fifo.read_gray ^ read_gray_last) <= 1,
                  $sformatf("read_gray %b after %b", dut.u_fifo.read_gray, read_gray_last));
        end
        read_gray_last = dut.u_fifo.read_gray;
    end

    function automatic int payload_bytes(bit [7:0] kind);
        case (kind)
            8'h01: return 29;
            8'h02: return 1;
            8'h03: return 2;
            8'h04: return 2;
            8'h05: return 4;
            8'h06: return 0;
            8'h07: return 1;
            8'h08: return 0;
            8'h09: return 1;
            default: return -1;
        endcase
    endfunction

    // host side: nibbles launched 2 ns after the rising edge, frame low for two edges after
    task automatic send_nibbles(bit [3:0] nibbles[$], int gap = 2);
        foreach (nibbles[i]) begin
            @(posedge clk_hrx);
            #2;
            rx_frame = 1;
            rx_d = nibbles[i];
        end
        @(posedge clk_hrx);
        #2;
        rx_frame = 0;
        rx_d = 0;
        repeat (gap - 1) @(posedge clk_hrx);
    endtask

    function automatic packet random_packet(bit [7:0] kind);
        packet item = new();
        item.kind = kind;
        for (int i = 0; i < payload_bytes(kind); i++) item.body.push_back(8'($urandom));
        return item;
    endfunction

    // sends a packet, adding or removing nibbles at its end; only an unchanged known type is expected
    task automatic send(packet item, int extra_nibbles = 0);
        bit [3:0] nibbles[$];
        nibbles.push_back(item.kind[7:4]);
        nibbles.push_back(item.kind[3:0]);
        foreach (item.body[i]) begin
            nibbles.push_back(item.body[i][7:4]);
            nibbles.push_back(item.body[i][3:0]);
        end
        if (extra_nibbles < 0) begin
            repeat (-extra_nibbles) if (nibbles.size() > 0) void'(nibbles.pop_back());
        end else begin
            repeat (extra_nibbles) nibbles.push_back(4'($urandom));
        end
        if (nibbles.size() == 0) return;
        if (extra_nibbles == 0 && payload_bytes(item.kind) >= 0) expected.push_back(item);
        else expected_errors++;
        send_nibbles(nibbles);
    endtask

    // core side: random stalls of cmd_ready, packets compared in order
    // with lossy set, packets may be missing but the rest must come in order
    bit lossy;

    function automatic bit same_packet(packet item);
        if (cmd_type != item.kind) return 0;
        foreach (item.body[i]) if (cmd_payload[8*i+:8] != item.body[i]) return 0;
        return 1;
    endfunction

    always @(posedge clk) begin
        packet item;
        if (cmd_valid && cmd_ready) begin
            taken++;
            if (lossy) begin
                while (expected.size() != 0 && !same_packet(expected[0])) void'(expected.pop_front());
                check(expected.size() != 0, "packet not sent, or out of order");
                if (expected.size() != 0) void'(expected.pop_front());
            end else if (expected.size() == 0) begin
                check(0, $sformatf("unexpected packet of type %02x", cmd_type));
            end else begin
                item = expected.pop_front();
                check(same_packet(item), $sformatf("type %02x payload %h, %02x expected", cmd_type, cmd_payload, item.kind));
            end
        end
    end

    // each packet is held for a few cycles, and an ASSIGN for up to stall_limit
    initial forever begin
        @(posedge clk);
        #1;
        cmd_ready = 0;
        if (cmd_valid) begin
            repeat (cmd_type == 8'h01 ? $urandom_range(0, stall_limit) : $urandom_range(0, 2)) @(posedge clk);
            #1;
            cmd_ready = 1;
        end
    end

    task automatic drain();
        int patience = 20000;
        while ((expected.size() != 0 || rx_errors != expected_errors) && patience > 0) begin
            @(posedge clk);
            patience--;
        end
        repeat (50) @(posedge clk);
        check(expected.size() == 0, $sformatf("%0d packets not delivered", expected.size()));
        check(rx_errors == expected_errors, $sformatf("rx_errors %0d, %0d expected", rx_errors, expected_errors));
    endtask

    task automatic traffic(int count);
        bit [7:0] kinds[9] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09};
        repeat (count) begin
            int choice = $urandom_range(0, 15);
            bit [7:0] kind = kinds[$urandom_range(0, 8)];
            if (choice < 10) send(random_packet(kind));
            else if (choice == 10) send(random_packet(kind), -2);
            else if (choice == 11) send(random_packet(kind), 2);
            else if (choice == 12) send(random_packet(kind), $urandom_range(0, 1) ? 1 : -1);
            else if (choice == 13) send(random_packet(kind), 2 * $urandom_range(2, 40));
            else if (choice == 14) send(random_packet(8'($urandom_range(10, 255))));
            else send(random_packet(8'h00));
        end
    endtask

    task automatic reset_both();
        rst_n = 0;
        rst_hrx_n = 0;
        expected.delete();
        expected_errors = 0;
        #100;
        @(posedge clk);
        #1 rst_n = 1;
        @(posedge clk_hrx);
        #1 rst_hrx_n = 1;
    endtask

    initial begin
        bit [3:0] nibbles[$];

        reset_both();

        $display("each type once at 50 MHz");
        for (int kind = 1; kind <= 9; kind++) send(random_packet(8'(kind)));
        drain();

        $display("READ_SUMS with its channel byte");
        begin
            packet item = new();
            item.kind = 8'h09;
            item.body.push_back(8'd17);
            fork
                send(item);
                begin
                    wait (cmd_valid && cmd_type == 8'h09);
                    check(cmd_payload[7:0] == 8'd17, $sformatf("READ_SUMS channel %0d, 17 expected", cmd_payload[7:0]));
                end
            join
        end
        drain();

        $display("short, long, odd and unknown packets");
        send(random_packet(8'h02), -2);
        send(random_packet(8'h01), -1);
        send(random_packet(8'h05), 2);
        send(random_packet(8'h06), 1);
        send(random_packet(8'h09), -2);
        send(random_packet(8'h09), 2);
        send(random_packet(8'h0a));
        send(random_packet(8'h81));
        send(random_packet(8'h03));
        drain();

        $display("random traffic at 50 MHz with stalls of 112 cycles");
        stall_limit = 112;
        traffic(400);
        drain();

        $display("random traffic with the host clock at 3 MHz");
        host_period = 333.0;
        stall_limit = 8;
        traffic(60);
        drain();
        host_period = 20.0;

        $display("frame already high when the receive reset ends");
        repeat (2) @(posedge clk_hrx);
        rst_n = 0;
        rst_hrx_n = 0;
        expected.delete();
        expected_errors = 0;
        fork
            begin
                nibbles = '{4'h0, 4'h2, 4'h1, 4'h7, 4'h0, 4'h2, 4'h3, 4'h4};
                send_nibbles(nibbles);
            end
            begin
                repeat (3) @(posedge clk_hrx);
                @(posedge clk);
                #1 rst_n = 1;
                @(posedge clk_hrx);
                #1 rst_hrx_n = 1;
            end
        join
        send(random_packet(8'h04));
        drain();

        $display("packet starting at the second edge after the receive reset ends");
        reset_both();
        send(random_packet(8'h07));
        drain();

        $display("overflow while the core side stalls");
        stall_limit = 0;
        lossy = 1;
        force cmd_ready = 0;
        overflow_start = taken;
        for (int i = 0; i < 20; i++) send(random_packet(8'h03));
        release cmd_ready;
        repeat (2000) @(posedge clk);
        check(taken > overflow_start && rx_errors > 0 && taken - overflow_start + rx_errors <= 20,
              $sformatf("%0d taken and %0d errors out of 20", taken - overflow_start, rx_errors));
        expected.delete();
        lossy = 0;
        expected_errors = rx_errors;
        stall_limit = 8;
        send(random_packet(8'h05));
        send(random_packet(8'h01));
        drain();

        if (errors == 0) $display("PASS host_rx (%0d packets taken)", taken);
        else $display("FAIL host_rx: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL host_rx: watchdog");
        $finish;
    end

endmodule
