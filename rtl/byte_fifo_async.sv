module byte_fifo_async #(
    parameter int WIDTH = 9,
    parameter int DEPTH = 32
) (
    input  logic                     clk_write,
    input  logic                     rst_write_n,
    input  logic                     write,
    input  logic [WIDTH-1:0]         write_data,
    output logic [$clog2(DEPTH):0]   write_level,
    input  logic                     clk_read,
    input  logic                     rst_read_n,
    input  logic                     read,
    output logic [WIDTH-1:0]         read_data,
    output logic                     empty,
    input  logic                     scan_en
);

    localparam int ADDR_W = $clog2(DEPTH);

    logic [WIDTH-1:0]  words [DEPTH];
    logic [ADDR_W:0]   write_pointer;
    logic [ADDR_W:0]   write_next;
    logic [ADDR_W:0]   write_gray;
    logic [ADDR_W:0]   write_gray_sync;
    logic [ADDR_W:0]   read_pointer;
    logic [ADDR_W:0]   read_next;
    logic [ADDR_W:0]   read_gray;
    logic [ADDR_W:0]   read_gray_sync;
    logic [ADDR_W:0]   read_seen;
    logic [DEPTH-1:0]  word_enable;
    logic [DEPTH-1:0]  word_clock;

    // write side
    assign write_next = write_pointer + 1'b1;

    always_ff @(posedge clk_write or negedge rst_write_n) begin
        if (!rst_write_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
        end
    end

    // A word's gate opens on the write itself, which waits for room, so that a full fifo never loads the
    // word at its write pointer, the oldest one unread. The enable is timed from the synchronized read
    // pointer through the fill level within one clk_write period.
    for (genvar i = 0; i < DEPTH; i++) begin : gen_word
        assign word_enable[i] = write && write_pointer[ADDR_W-1:0] == ADDR_W'(i);

        icg u_gate_word (
            .clk        (clk_write),
            .enable     (word_enable[i]),
            .test_enable(scan_en),
            .gclk       (word_clock[i])
        );

        always_ff @(posedge word_clock[i] or negedge rst_write_n) begin
            if (!rst_write_n) begin
                words[i] <= '0;
            end else begin
                words[i] <= write_data;
            end
        end
    end

    // read pointer as seen by the writer
    for (genvar i = 0; i <= ADDR_W; i++) begin : gen_read_sync
        sync2 u_sync (
            .clk  (clk_write),
            .rst_n(rst_write_n),
            .d    (read_gray[i]),
            .q    (read_gray_sync[i])
        );
    end

    always_comb begin
        read_seen[ADDR_W] = read_gray_sync[ADDR_W];
        for (int i = ADDR_W - 1; i >= 0; i--) begin
            read_seen[i] = read_seen[i+1] ^ read_gray_sync[i];
        end
    end

    assign write_level = write_pointer - read_seen;

    // write pointer as seen by the reader
    for (genvar i = 0; i <= ADDR_W; i++) begin : gen_write_sync
        sync2 u_sync (
            .clk  (clk_read),
            .rst_n(rst_read_n),
            .d    (write_gray[i]),
            .q    (write_gray_sync[i])
        );
    end

    // read side
    assign empty = read_gray == write_gray_sync;
    assign read_next = read_pointer + 1'b1;
    assign read_data = words[read_pointer[ADDR_W-1:0]];

    always_ff @(posedge clk_read or negedge rst_read_n) begin
        if (!rst_read_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read) begin
            read_pointer <= read_next;
            read_gray <= read_next ^ (read_next >> 1);
        end
    end

endmodule
