`timescale 1ns/1ps

module host_sender
    import dpsd_tb_pkg::*;
(
    input  logic       host_rx_clk,
    output logic [3:0] host_rx_d,
    output logic       host_rx_frame
);

    // launch after the rising edge, inside the 1 to 9 ns window
    realtime launch_delay = 2.0;

    logic [3:0] waiting[$];
    int requested = 0;
    int completed = 0;
    bit abort = 0;
    bit aborted = 0;
    int nibbles_sent = 0;
    realtime last_end = 0;
    bit verbose = 0;

    initial begin
        host_rx_d = 4'h0;
        host_rx_frame = 1'b0;
        verbose = $test$plusargs("verbose");
    end

    // The first nibble is launched after the first rising edge that sees the request, and the
    // frame stays low for two edges behind the last. A set abort ends the frame early.
    always begin
        logic [3:0] nibbles[$];
        @(posedge host_rx_clk);
        if (requested != completed) begin
            nibbles = waiting;
            aborted = 0;
            foreach (nibbles[i]) begin
                if (i > 0) @(posedge host_rx_clk);
                if (abort) begin
                    aborted = 1;
                    break;
                end
                #(launch_delay);
                host_rx_frame = 1'b1;
                host_rx_d = nibbles[i];
                nibbles_sent++;
            end
            @(posedge host_rx_clk);
            #(launch_delay);
            host_rx_frame = 1'b0;
            host_rx_d = 4'h0;
            last_end = $realtime;
            aborted |= abort;
            @(posedge host_rx_clk);
            completed++;
        end
    end

    // returns once the packet and its gap have been sent
    task automatic send_nibbles(logic [3:0] nibbles[$]);
        int ticket;
        while (requested != completed) @(posedge host_rx_clk);
        waiting = nibbles;
        abort = 0;
        ticket = ++requested;
        while (completed < ticket) @(posedge host_rx_clk);
    endtask

    task automatic send(bytes_t packet);
        logic [3:0] nibbles[$];
        foreach (packet[i]) begin
            nibbles.push_back(packet[i][7:4]);
            nibbles.push_back(packet[i][3:0]);
        end
        if (verbose) $display("%t packet %s", $realtime, hex(packet));
        send_nibbles(nibbles);
    endtask

endmodule
