module loop_port_check
    import dpsd_pkg::*;
#(
    parameter int SPACING = 7
) (
    input logic                clk,
    input logic                dump_request,
    input logic [CH_W-1:0]     dump_ch,
    input logic [7:0]          dump_stamp,
    input logic [119:0]        dump_r,
    input logic [31:0]         prompt_r,
    input logic [31:0]         prompt_l,
    input logic [CHANNELS-1:0] chan_enable,
    input logic [191:0]        st_rdata,
    input logic                read_request,
    input logic                sum_request,
    input logic                write_back_dropped
);

    logic            rst_n;
    logic            scan_en;
    logic            dump_valid;
    logic            st_req;
    logic            st_write;
    logic            st_upper;
    logic [CH_W-1:0] st_ch;
    logic [191:0]    st_wdata;
    logic [191:0]    st_wmask;
    logic            st_gnt;
    logic            st_rvalid;
    logic            done_valid;
    logic [CH_W-1:0] done_ch;
    logic            done_judge;
    logic [7:0]      done_stamp;
    logic            idle;

    assign scan_en = 1'b0;

    loop_schedule #(.SPACING(SPACING)) schedule (.*);

    loop_eng dut (.*);

    // A job's lower write never passes to the result word. The value 1 is LOWER_WAIT, which the
    // frontend cannot name through the instance.
    always_comb begin
        if (rst_n) begin
            assert (dut.result_lower != 3'd1);
        end
    end

endmodule
