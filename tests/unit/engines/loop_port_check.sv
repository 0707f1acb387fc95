module loop_port_check
    import dpsd_pkg::*;
#(
    parameter int SPACING = 7
) (
    input logic                clk,
    input logic                dump_request,
    input logic [CH_W-1:0]     dump_ch,
    input logic [119:0]        dump_r,
    input logic [39:0]         dump_l,
    input logic [CHANNELS-1:0] chan_enable,
    input logic [191:0]        st_rdata,
    input logic                read_request,
    input logic                sum_request,
    input logic                write_back_dropped
);

    logic       rst_n = 1'b0;
    logic       scan_en;
    logic [3:0] since_dump = '0;
    logic [3:0] since_read = '0;
    logic [3:0] since_sum = '0;

    // slot reads, corr's results and the dumps each come at most once in SPACING cycles
    logic dump_valid;
    logic read_busy;
    logic sum_valid;
    logic write_back_pending = 1'b0;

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

    logic         st_req;
    logic         st_write;
    logic         st_upper;
    logic [CH_W-1:0] st_ch;
    logic [191:0] st_wdata;
    logic [191:0] st_wmask;
    logic         st_gnt;
    logic         st_rvalid;
    logic [1:0]   read_pending = '0;
    logic         done_valid;
    logic [CH_W-1:0] done_ch;
    logic         done_judge;
    logic         idle;

    assign st_gnt = st_req && !read_busy && !write_back_pending;
    assign scan_en = 1'b0;

    always_ff @(posedge clk) begin
        read_pending <= {read_pending[0], st_gnt && !st_write};
    end

    assign st_rvalid = read_pending[1];

    loop_eng dut (.*);

    // A job's lower write never passes to the result word. The value 1 is LOWER_WAIT, which the
    // frontend cannot name through the instance.
    always_comb begin
        if (rst_n) begin
            assert (dut.result_lower != 3'd1);
        end
    end

endmodule
