module loop_schedule #(
    parameter int SPACING = 7
) (
    input  logic clk,
    input  logic dump_request,
    input  logic read_request,
    input  logic sum_request,
    input  logic write_back_dropped,
    input  logic st_req,
    input  logic st_write,
    output logic rst_n = 1'b0,
    output logic dump_valid,
    output logic st_gnt,
    output logic st_rvalid
);

    logic [3:0] since_dump = '0;
    logic [3:0] since_read = '0;
    logic [3:0] since_sum = '0;
    logic       read_busy;
    logic       sum_valid;
    logic       write_back_pending = 1'b0;
    logic [1:0] read_pending = '0;

    // slot reads, corr's results and the dumps each come at most once in SPACING cycles
    assign dump_valid = rst_n && dump_request && since_dump >= 4'(SPACING);
    assign read_busy = read_request && since_read >= 4'(SPACING);
    assign sum_valid = sum_request && since_sum >= 4'(SPACING);

    always_ff @(posedge clk) begin
        rst_n <= 1'b1;
        since_dump <= dump_valid ? 4'd1 : since_dump == 4'd15 ? since_dump : since_dump + 4'd1;
        since_read <= read_busy ? 4'd1 : since_read == 4'd15 ? since_read : since_read + 4'd1;
        since_sum <= sum_valid ? 4'd1 : since_sum == 4'd15 ? since_sum : since_sum + 4'd1;
    end

    // The write-back waits while a slot read takes the port, and holds the engine off until it is
    // granted, so the engine can lose two cycles in a row and two write-backs can be six apart.
    always_ff @(posedge clk) begin
        if (sum_valid) begin
            write_back_pending <= 1'b1;
        end else if (!read_busy || write_back_dropped) begin
            write_back_pending <= 1'b0;
        end
    end

    assign st_gnt = st_req && !read_busy && !write_back_pending;

    // read data two cycles after the grant
    always_ff @(posedge clk) begin
        read_pending <= {read_pending[0], st_gnt && !st_write};
    end

    assign st_rvalid = read_pending[1];

endmodule
