module host_rx (
    input  logic         clk_hrx,
    input  logic         rst_hrx_n,
    input  logic [3:0]   rx_d,
    input  logic         rx_frame,
    input  logic         clk,
    input  logic         rst_n,
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [7:0]   cmd_type,
    output logic [231:0] cmd_payload,
    output logic [7:0]   rx_errors,
    input  logic         scan_en
);

    localparam int FIFO_DEPTH = 32;
    localparam int PAYLOAD_BYTES = 29;
    localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1;

    // fifo entry {end, byte}; an end entry holds {bytes lost, odd nibble count} in bits 1:0
    logic [3:0]  nibble_in;
    logic        frame_in;
    logic        frame_was_low;
    logic        in_packet;
    logic        active;
    logic        half;
    logic [3:0]  high_nibble;
    logic        lost;
    logic        owed;
    logic        byte_done;
    logic        byte_write;
    logic        frame_end;
    logic        end_write;
    logic        room;
    logic        fifo_write;
    logic [8:0]  fifo_write_data;
    logic [LEVEL_W-1:0] fifo_level;
    logic        fifo_read;
    logic [8:0]  fifo_read_data;
    logic        fifo_empty;
    logic [8:0]  entry;
    logic        entry_valid;
    logic        consume;
    logic [4:0]  byte_count;
    logic [4:0]  expected_bytes;
    logic        known_type;
    logic        packet_good;
    logic        decode_enable;
    logic        decode_clock;

    // The pin registers keep sampling through reset, so that a frame already running at the release
    // is ignored until it ends while one that starts on the first edge after the release is taken.
    always_ff @(posedge clk_hrx) begin
        nibble_in <= rx_d;
        frame_in <= rx_frame;
    end

    always_ff @(posedge clk_hrx or negedge rst_hrx_n) begin
        if (!rst_hrx_n) begin
            frame_was_low <= 1'b0;
        end else begin
            frame_was_low <= ~frame_in;
        end
    end

    // framer
    assign in_packet = frame_in & (active | frame_was_low);
    assign byte_done = in_packet & half;
    assign frame_end = ~frame_in & active;

    // An end entry that finds the fifo full is owed. It is written, marked lost, as soon as there
    // is room, and every byte that comes before then is dropped, so no packet is ever merged.
    assign room = fifo_level != LEVEL_W'(FIFO_DEPTH);
    assign byte_write = byte_done & room & ~owed;
    assign end_write = (frame_end | owed) & room;

    always_ff @(posedge clk_hrx or negedge rst_hrx_n) begin
        if (!rst_hrx_n) begin
            active <= 1'b0;
            half <= 1'b0;
            high_nibble <= '0;
            lost <= 1'b0;
            owed <= 1'b0;
        end else begin
            if (in_packet) begin
                active <= 1'b1;
                half <= ~half;
                if (!half) begin
                    high_nibble <= nibble_in;
                end
                if (byte_done && !byte_write) begin
                    lost <= 1'b1;
                end
            end else if (frame_end) begin
                active <= 1'b0;
                half <= 1'b0;
                lost <= 1'b0;
            end
            owed <= (owed | frame_end) & ~end_write;
        end
    end

    assign fifo_write = byte_write | end_write;
    assign fifo_write_data = end_write ? {1'b1, 6'b0, lost | owed, half & frame_end}
                                       : {1'b0, high_nibble, nibble_in};

    byte_fifo_async #(
        .WIDTH(9),
        .DEPTH(FIFO_DEPTH)
    ) u_fifo (
        .clk_write    (clk_hrx),
        .rst_write_n  (rst_hrx_n),
        .write        (fifo_write),
        .write_data   (fifo_write_data),
        .write_level  (fifo_level),
        .clk_read     (clk),
        .rst_read_n   (rst_n),
        .read         (fifo_read),
        .read_data    (fifo_read_data),
        .empty        (fifo_empty),
        .scan_en      (scan_en)
    );

    // entry register; a decoded packet blocks the next entry until it is taken
    assign consume = entry_valid & ~cmd_valid;
    assign fifo_read = ~fifo_empty & (~entry_valid | consume);

    // The decode bank is clocked when an entry is read or consumed, and held open while rst_n is low, so
    // that a simulation that starts with the reset already asserted still clocks it into the bank.
    assign decode_enable = ~rst_n | fifo_read | consume;

    icg u_gate_decode (
        .clk        (clk),
        .enable     (decode_enable),
        .test_enable(scan_en),
        .gclk       (decode_clock)
    );

    always_ff @(posedge decode_clock or negedge rst_n) begin
        if (!rst_n) begin
            entry <= '0;
        end else if (fifo_read) begin
            entry <= fifo_read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= fifo_read | (entry_valid & ~consume);
        end
    end

    // packet length by type
    always_comb begin
        known_type = 1'b1;
        case (cmd_type)
            8'h01: expected_bytes = 5'd30;
            8'h02: expected_bytes = 5'd2;
            8'h03: expected_bytes = 5'd3;
            8'h04: expected_bytes = 5'd3;
            8'h05: expected_bytes = 5'd5;
            8'h06: expected_bytes = 5'd1;
            8'h07: expected_bytes = 5'd2;
            8'h08: expected_bytes = 5'd1;
            8'h09: expected_bytes = 5'd2;
            default: begin
                expected_bytes = 5'd0;
                known_type = 1'b0;
            end
        endcase
    end

    assign packet_good = known_type & (byte_count == expected_bytes) & (entry[1:0] == 2'b00);

    // decoder
    always_ff @(posedge decode_clock or negedge rst_n) begin
        if (!rst_n) begin
            byte_count <= '0;
        end else if (consume) begin
            if (entry[8]) begin
                byte_count <= '0;
            end else begin
                if (byte_count != 5'd31) begin
                    byte_count <= byte_count + 1'b1;
                end
            end
        end
    end

    // The type and payload byte 0 stay on clk, because the write strobes of other units decode them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_type <= '0;
        end else if (consume && !entry[8] && byte_count == 5'd0) begin
            cmd_type <= entry[7:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_payload[7:0] <= '0;
        end else if (consume && !entry[8] && byte_count == 5'd1) begin
            cmd_payload[7:0] <= entry[7:0];
        end
    end

    for (genvar i = 1; i < PAYLOAD_BYTES; i++) begin : gen_payload
        always_ff @(posedge decode_clock or negedge rst_n) begin
            if (!rst_n) begin
                cmd_payload[8*i+:8] <= '0;
            end else if (consume && !entry[8] && byte_count == 5'(i + 1)) begin
                cmd_payload[8*i+:8] <= entry[7:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
        end else if (consume && entry[8]) begin
            if (packet_good) begin
                cmd_valid <= 1'b1;
            end
        end else if (cmd_ready) begin
            cmd_valid <= 1'b0;
        end
    end

    always_ff @(posedge decode_clock or negedge rst_n) begin
        if (!rst_n) begin
            rx_errors <= '0;
        end else if (consume && entry[8]) begin
            if (!packet_good && rx_errors != 8'hff) begin
                rx_errors <= rx_errors + 1'b1;
            end
        end
    end

endmodule
