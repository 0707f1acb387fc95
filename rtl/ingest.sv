module ingest
    import dpsd_pkg::*;
#(
    parameter bit REFERENCE = 1'b0
) (
    input  logic                             clk_sample,
    input  logic                             rst_sample_n,
    input  logic [3:0]                       sample_i,
    input  logic [3:0]                       sample_q,
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             port_reset,
    input  logic                             pair_reset,
    output logic                             sample_ready,
    input  logic                             pair_ready,
    output logic                             sample_strobe,
    input  logic                             pair_strobe,
    input  logic [$clog2(BLOCK_SAMPLES)-1:0] pair_index,
    input  logic                             pair_half,
    output logic                             slip,
    output logic                             paired,
    input  logic                             feed_load,
    input  logic                             feed_valid,
    input  logic [2:0]                       feed_group,
    input  logic                             feed_half,
    output logic [LANES*8-1:0]               lane_sample,
    output logic [LANES-1:0]                 lane_valid,
    input  logic                             scan_en
);

    localparam int DEPTH = 8;
    localparam int INDEX_W = $clog2(BLOCK_SAMPLES);

    function automatic logic [3:0] to_gray(input logic [3:0] count);
        return count ^ (count >> 1);
    endfunction

    function automatic logic [3:0] from_gray(input logic [3:0] gray);
        logic [3:0] count;
        count[3] = gray[3];
        for (int b = 2; b >= 0; b--) begin
            count[b] = count[b + 1] ^ gray[b];
        end
        return count;
    endfunction

    // capture
    logic [7:0] capture;
    logic       capture_valid;

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            capture <= '0;
            capture_valid <= 1'b0;
        end else begin
            capture <= {sample_q, sample_i};
            capture_valid <= 1'b1;
        end
    end

    // fifo write side
    logic [7:0] fifo_data [DEPTH];
    logic [3:0] write_count;
    logic [3:0] write_gray;
    logic [3:0] read_gray_sample;
    logic       fifo_full;
    logic       fifo_write;
    logic [DEPTH-1:0] fifo_enable;
    logic [DEPTH-1:0] fifo_clock;

    assign fifo_full = (write_count ^ from_gray(read_gray_sample)) == 4'b1000;
    assign fifo_write = capture_valid && !fifo_full;

    always_ff @(posedge clk_sample or negedge rst_sample_n) begin
        if (!rst_sample_n) begin
            write_count <= '0;
            write_gray <= '0;
        end else if (fifo_write) begin
            write_count <= write_count + 4'd1;
            write_gray <= to_gray(write_count + 4'd1);
        end
    end

    // fifo entries, each clocked at the write pointer
    for (genvar i = 0; i < DEPTH; i++) begin : g_fifo_entry
        assign fifo_enable[i] = capture_valid && write_count[2:0] == 3'(i);

        icg u_gate_fifo (
            .clk        (clk_sample),
            .enable     (fifo_enable[i]),
            .test_enable(scan_en),
            .gclk       (fifo_clock[i])
        );

        always_ff @(posedge fifo_clock[i] or negedge rst_sample_n) begin
            if (!rst_sample_n) begin
                fifo_data[i] <= '0;
            end else if (fifo_write && write_count[2:0] == 3'(i)) begin
                fifo_data[i] <= capture;
            end
        end
    end

    // pointer synchronizers
    logic [3:0] write_gray_core;
    logic [3:0] read_gray;

    for (genvar b = 0; b < 4; b++) begin : g_write_sync
        sync2 u_sync (
            .clk  (clk),
            .rst_n(rst_n),
            .d    (write_gray[b]),
            .q    (write_gray_core[b])
        );
    end

    for (genvar b = 0; b < 4; b++) begin : g_read_sync
        sync2 u_sync (
            .clk  (clk_sample),
            .rst_n(rst_sample_n),
            .d    (read_gray[b]),
            .q    (read_gray_sample[b])
        );
    end

    // occupancy as seen by the core, nothing while the port is in reset
    logic [3:0] write_count_core;
    logic [3:0] read_count;
    logic [3:0] read_next;
    logic [3:0] read_pointer;
    logic [3:0] occupancy;
    logic       empty;
    logic       at_least_two;
    logic       over_four;

    assign write_count_core = from_gray(write_gray_core);
    assign occupancy = port_reset ? 4'd0 : write_count_core - read_count;
    assign empty = occupancy == 4'd0;
    assign at_least_two = occupancy >= 4'd2;
    assign over_four = occupancy >= 4'd5;
    assign sample_ready = !empty;

    // the reference port reads one sample whenever one is there
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_strobe <= 1'b0;
        end else begin
            sample_strobe <= REFERENCE && !port_reset && !empty && !sample_strobe;
        end
    end

    // pairing with the reference
    logic       paired_flag;
    logic       restart_wait;
    logic       drain;
    logic       pairing;
    logic       pairing_start;
    logic       take_first;
    logic       take_second;
    logic       repeat_last;
    logic       zero_fill;
    logic [2:0] take_slot;
    logic [7:0] last_sample;
    logic [7:0] pair_data;
    logic       last_clock;

    // From a pair reset until the reference shows its first sample, the follower's read side follows its
    // write side. Its fifo would otherwise fill, lose samples at the writer and restart the pairing late.
    assign drain = !REFERENCE && (pair_reset || (restart_wait && !pair_ready));
    assign pairing = REFERENCE || (paired_flag && !pair_reset);
    assign pairing_start = !REFERENCE && !paired_flag && !pair_reset && at_least_two;
    assign take_first = pair_strobe && (REFERENCE || pairing_start || (pairing && !empty && !over_four));
    assign take_second = pair_strobe && !REFERENCE && pairing && over_four;
    assign repeat_last = pair_strobe && !REFERENCE && pairing && empty;
    assign zero_fill = pair_strobe && !pairing && !pairing_start;
    assign take_slot = read_count[2:0] + {2'b0, take_second};
    // The reference port reads its fifo on every pair strobe, so its pair data is the fifo word alone.
    // Synthesis cannot see that through the block data's gates, and would keep its last sample.
    assign pair_data = (REFERENCE || take_first || take_second) ? fifo_data[take_slot] : last_sample;
    assign paired = pairing;

    always_comb begin
        if (port_reset) begin
            read_next = '0;
        end else if (drain) begin
            read_next = write_count_core;
        end else begin
            read_next = read_count + {2'b0, take_second, take_first};
        end
    end

    // The crossing pointer steps one count a cycle after the read count, so that read_gray changes in one
    // bit at a time. It lags after a double read, a drain or a port reset, which only makes the writer's
    // full test more cautious.
    assign read_pointer = from_gray(read_gray);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            paired_flag <= 1'b0;
            restart_wait <= 1'b0;
            read_count <= '0;
            read_gray <= '0;
            slip <= 1'b0;
        end else begin
            if (pair_reset) begin
                paired_flag <= 1'b0;
            end else if (pairing_start && pair_strobe) begin
                paired_flag <= 1'b1;
            end
            if (pair_reset) begin
                restart_wait <= 1'b1;
            end else if (pair_ready) begin
                restart_wait <= 1'b0;
            end
            read_count <= read_next;
            if (read_pointer != read_next) begin
                read_gray <= to_gray(read_pointer + 4'd1);
            end
            slip <= take_second || repeat_last;
        end
    end

    // The follower's last sample is clocked through a gate, opened by every pair strobe. The reference
    // never reads its own, which synthesis removes, so it keeps clk and no gate.
    if (REFERENCE) begin : g_last_reference
        assign last_clock = clk;
    end else begin : g_last_follower
        logic last_enable;

        assign last_enable = pair_strobe;

        icg u_gate_last (
            .clk        (clk),
            .enable     (last_enable),
            .test_enable(scan_en),
            .gclk       (last_clock)
        );
    end

    always_ff @(posedge last_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_sample <= '0;
        end else if (take_first || take_second) begin
            last_sample <= pair_data;
        end
    end

    // double block buffer
    logic [7:0]               block_data [2][BLOCK_SAMPLES];
    logic [BLOCK_SAMPLES-1:0] block_valid [2];
    logic [BLOCK_SAMPLES-1:0] block_enable [2];
    logic [BLOCK_SAMPLES-1:0] block_clock [2];

    // An entry's data is clocked on its write alone. Its valid bit has a gate of its own, which a port
    // reset also opens, because the reset clears the bit and must leave the data as it was.
    for (genvar h = 0; h < 2; h++) begin : g_block_half
        for (genvar s = 0; s < BLOCK_SAMPLES; s++) begin : g_block_entry
            logic entry_write;
            logic data_clock;

            assign entry_write = pair_strobe && pair_half == 1'(h) && pair_index == INDEX_W'(s);

            icg u_gate_data (
                .clk        (clk),
                .enable     (entry_write),
                .test_enable(scan_en),
                .gclk       (data_clock)
            );

            always_ff @(posedge data_clock or negedge rst_n) begin
                if (!rst_n) begin
                    block_data[h][s] <= '0;
                end else begin
                    block_data[h][s] <= pair_data;
                end
            end

            assign block_enable[h][s] = port_reset || entry_write;

            icg u_gate_block (
                .clk        (clk),
                .enable     (block_enable[h][s]),
                .test_enable(scan_en),
                .gclk       (block_clock[h][s])
            );

            always_ff @(posedge block_clock[h][s] or negedge rst_n) begin
                if (!rst_n) begin
                    block_valid[h][s] <= 1'b0;
                end else if (port_reset) begin
                    block_valid[h][s] <= 1'b0;
                end else begin
                    block_valid[h][s] <= !zero_fill;
                end
            end
        end
    end

    // lane feed, one group of LANES samples per slot cycle
    logic [LANES*8-1:0] group_data [SLOT_CYCLES];
    logic [LANES-1:0]   group_valid [SLOT_CYCLES];

    always_comb begin
        for (int g = 0; g < SLOT_CYCLES; g++) begin
            for (int l = 0; l < LANES; l++) begin
                group_data[g][8*l +: 8] = block_data[feed_half][LANES*g + l];
                group_valid[g][l] = block_valid[feed_half][LANES*g + l];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_sample <= '0;
            lane_valid <= '0;
        end else if (feed_load) begin
            lane_sample <= group_data[feed_group];
            lane_valid <= {LANES{feed_valid}} & (REFERENCE ? {LANES{1'b1}} : group_valid[feed_group]);
        end
    end

endmodule
