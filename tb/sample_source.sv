`timescale 1ns/1ps

module sample_source (
    input  logic       rst_n,
    input  logic       core_clock,
    output logic       rhcp_clk,
    output logic [3:0] rhcp_i,
    output logic [3:0] rhcp_q,
    output logic       lhcp_clk,
    output logic [3:0] lhcp_i,
    output logic [3:0] lhcp_q
);

    localparam logic [15:0] FILLER = 16'h8888;
    localparam int FILLER_EDGES = 8;

    // 48.875 ns, split to the picosecond
    realtime high_time = 24.437;
    realtime low_time = 24.438;
    realtime launch_delay = 5.0;

    // line k of the case is presented for the third rising edge after rst_n rises, plus k
    logic [15:0] lines[$];
    bit from_lines = 0;
    bit running = 0;
    bit stop_after_lines = 0;
    bit lhcp_leads = 0;
    logic [7:0] ahead = FILLER[7:0];
    int index = -1;
    int edges = 0;
    realtime last_rise = 0;
    logic clock;
    logic [15:0] word;

    assign rhcp_clk = clock;
    assign lhcp_clk = clock;
    assign {rhcp_q, rhcp_i, lhcp_q, lhcp_i} = word;

    initial begin
        clock = 1'b0;
        word = FILLER;
    end

    always begin
        if (!running) begin
            clock = 1'b0;
            wait (running);
        end
        #(low_time);
        clock = 1'b1;
        last_rise = $realtime;
        #(high_time);
        clock = 1'b0;
    end

    always @(posedge clock or negedge rst_n) begin
        if (!rst_n) begin
            edges = 0;
            index = -1;
        end else begin
            edges++;
            index = edges - 2;
            if (stop_after_lines && from_lines && index >= lines.size() + FILLER_EDGES) begin
                running = 0;
            end else begin
                #(launch_delay);
                if (from_lines && index >= 0 && index < lines.size()) word = lines[index];
                else if (from_lines) word = FILLER;
                else if (!lhcp_leads) word = 16'($urandom);
                else begin
                    // LHCP shows now the random sample that RHCP shows at the next edge
                    word[15:8] = ahead;
                    ahead = 8'($urandom);
                    word[7:0] = ahead;
                end
            end
        end
    end

    // test mode takes a sample at every rising edge of clk_core
    bit core_timed = 0;

    always @(posedge core_clock) begin
        if (core_timed) begin
            #(1.0);
            word = 16'($urandom);
        end
    end

    // clocks stop once every line and its filler has been taken
    function automatic bit finished();
        return from_lines && stop_after_lines && !running;
    endfunction

    // time of the mid-period point that lies at least the given time ahead
    function automatic realtime next_middle(realtime ahead);
        realtime point = last_rise + high_time;
        while (point < $realtime + ahead) point += high_time + low_time;
        return point;
    endfunction

endmodule
