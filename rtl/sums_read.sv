module sums_read
    import dpsd_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     arm,
    input  logic                     cancel,
    input  logic                     cancel_all,
    input  logic [CH_W-1:0]          channel,
    output logic                     busy,
    input  logic                     dump_valid,
    input  logic [CH_W-1:0]          dump_ch,
    input  logic [7:0]               dump_epoch,
    input  logic [6*ACC_W-1:0]       dump_r,
    input  logic [6*ACC_W-1:0]       dump_l,
    input  logic [BLOCK_COUNT_W-1:0] block_count,
    input  logic [7:0]               frame_cycle,
    output logic                     rep_valid,
    input  logic                     rep_sent,
    output logic [CH_W-1:0]          rep_ch,
    output logic [BLOCK_COUNT_W-1:0] rep_block,
    output logic [7:0]               rep_epoch,
    output logic [12*ACC_W-1:0]      rep_sums,
    input  logic                     scan_en
);

    // cycles from a slot start to its dump
    localparam int DUMP_DELAY = CORR_LATENCY + 3;

    logic                     armed;
    logic                     capture;
    logic                     drop;
    logic [BLOCK_COUNT_W-1:0] slot_block;
    logic                     report_enable;
    logic                     report_clock;

    assign capture = armed & dump_valid & (dump_ch == rep_ch);
    assign drop = armed & (cancel_all | (cancel & (channel == rep_ch)));
    assign busy = armed | rep_valid;

    // The last slots of a frame can dump after the next frame has started. A frame that started
    // DUMP_DELAY cycles ago or less has no slot that can dump yet, so the dump belongs to the one
    // before it.
    assign slot_block = frame_cycle <= 8'(DUMP_DELAY) ? block_count - 1'b1 : block_count;

    // report bank, clocked at an arm and at every dump while armed
    assign report_enable = arm | (armed & dump_valid);

    icg u_gate_report (
        .clk        (clk),
        .enable     (report_enable),
        .test_enable(scan_en),
        .gclk       (report_clock)
    );

    // arming and hand-over to the report queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            rep_valid <= 1'b0;
        end else begin
            armed <= (armed & ~capture & ~drop) | arm;
            rep_valid <= (rep_valid & ~rep_sent) | capture;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            rep_ch <= '0;
        end else if (arm) begin
            rep_ch <= channel;
        end
    end

    // capture, held until the report has left
    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            rep_block <= '0;
            rep_epoch <= '0;
            rep_sums <= '0;
        end else if (capture) begin
            rep_block <= slot_block;
            rep_epoch <= dump_epoch;
            rep_sums <= {dump_l, dump_r};
        end
    end

endmodule
