module engine_check
    import dpsd_pkg::*;
(
    input logic                clk,
    input logic                reset_request,
    input logic                dump_valid,
    input logic [CH_W-1:0]     dump_ch,
    input logic [6*ACC_W-1:0]  dump_r,
    input logic [6*ACC_W-1:0]  dump_l,
    input logic [CHANNELS-1:0] chan_enable,
    input logic [191:0]        state_rdata,
    input logic                st_gnt,
    input logic                st_rvalid,
    input logic                slot_grant,
    input logic                sum_valid,
    input logic                write_back_set,
    input logic                write_back_drop,
    input logic                port_open
);

    // the clock and every free input, which changes only as the clock rises
    localparam int FREE_WIDTH = $bits({reset_request, dump_valid, dump_ch, dump_r, dump_l, chan_enable, state_rdata,
                                       st_gnt, st_rvalid, slot_grant, sum_valid, write_back_set, write_back_drop,
                                       port_open});

    logic [FREE_WIDTH-1:0] free_inputs;

    assign free_inputs = {reset_request, dump_valid, dump_ch, dump_r, dump_l, chan_enable, state_rdata, st_gnt,
                          st_rvalid, slot_grant, sum_valid, write_back_set, write_back_drop, port_open};

    clock_steps #(
        .WIDTH(FREE_WIDTH)
    ) u_steps (
        .clk   (clk),
        .inputs(free_inputs)
    );

    logic started = 1'b0;
    logic rst_n;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign rst_n = started && !reset_request;

    logic            st_req;
    logic            st_write;
    logic            st_upper;
    logic [CH_W-1:0] st_ch;
    logic [191:0]    st_wdata;
    logic [191:0]    st_wmask;
    logic            done_valid;
    logic [CH_W-1:0] done_ch;
    logic            done_judge;
    logic            idle;
    logic            write_back_pending;
    logic [1:0]      read_stage;

    // release 2.0's loop engine on a port that keeps the scheduler's rules
    loop_eng u_loop (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .dump_valid (dump_valid),
        .dump_ch    (dump_ch),
        .dump_r     (dump_r),
        .dump_l     (dump_l[4*ACC_W-1:2*ACC_W]),
        .chan_enable(chan_enable),
        .st_req     (st_req),
        .st_write   (st_write),
        .st_upper   (st_upper),
        .st_ch      (st_ch),
        .st_wdata   (st_wdata),
        .st_wmask   (st_wmask),
        .st_gnt     (st_gnt),
        .st_rdata   (state_rdata),
        .st_rvalid  (st_rvalid),
        .done_valid (done_valid),
        .done_ch    (done_ch),
        .done_judge (done_judge),
        .idle       (idle)
    );

    port_rules #(
        .ASSUME(1)
    ) u_rules (
        .clk               (clk),
        .rst_n             (rst_n),
        .started           (started),
        .dump_valid        (dump_valid),
        .slot_grant        (slot_grant),
        .sum_valid         (sum_valid),
        .write_back_set    (write_back_set),
        .write_back_drop   (write_back_drop),
        .port_open         (port_open),
        .engine_idle       (idle),
        .st_req            (st_req),
        .st_write          (st_write),
        .st_gnt            (st_gnt),
        .st_rvalid         (st_rvalid),
        .write_back_pending(write_back_pending),
        .read_stage        (read_stage)
    );

    engine_facts #(
        .ASSUME(0)
    ) u_facts (
        .started        (started),
        .job            (u_loop.job),
        .queued         (u_loop.queued),
        .unread         (u_loop.unread),
        .head_slot      (u_loop.head_slot),
        .write_slot     (u_loop.write_slot),
        .staged_full    (u_loop.staged_full),
        .staged_reserved(u_loop.staged_reserved),
        .st_req         (st_req),
        .st_write       (st_write),
        .st_upper       (st_upper),
        .upper_raised   (u_loop.upper_raised),
        .result_full    (u_loop.result_full),
        .upper_granted  (u_loop.upper_granted),
        .read_stage     (read_stage),
        .dump_valid     (dump_valid)
    );

endmodule
