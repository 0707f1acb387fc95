`ifdef DPSD_PART24
module dpsd_corr24
`else
module dpsd_corr
`endif
    import dpsd_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                 test_mode,
    input  logic                 scan_en,
    input  logic [2:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [2:0]           scan_out,
    input  logic                 slot_start,
    input  logic [CH_W-1:0]      slot_ch,
    input  logic [31:0]          st_carr_phase,
    input  logic [31:0]          st_carr_rate,
    input  logic [9:0]           st_code_chip,
    input  logic [27:0]          st_code_frac,
    input  logic [28:0]          st_code_rate,
    input  logic [9:0]           st_g1,
    input  logic [9:0]           st_g2,
    input  logic [7:0]           st_epoch,
    input  logic [LANES*8-1:0]   rhcp_sample,
    input  logic [LANES*8-1:0]   lhcp_sample,
    input  logic [LANES-1:0]     rhcp_valid,
    input  logic [LANES-1:0]     lhcp_valid,
    output logic                 sum_valid,
    output logic [CH_W-1:0]      sum_ch,
    output logic                 sum_epoch,
    output logic [6*SUM_W-1:0]   sum_r_a,
    output logic [6*SUM_W-1:0]   sum_r_b,
    output logic [6*SUM_W-1:0]   sum_l_a,
    output logic [6*SUM_W-1:0]   sum_l_b,
    output logic [31:0]          nxt_carr_phase,
    output logic [9:0]           nxt_code_chip,
    output logic [27:0]          nxt_code_frac,
    output logic [9:0]           nxt_g1,
    output logic [9:0]           nxt_g2,
    output logic [7:0]           nxt_epoch
);

    // slot cycle of the first product sum and of the write-back
    localparam int FIRST_SUM = CORR_LATENCY - SLOT_CYCLES;
    localparam int WRITE_BACK = SLOT_CYCLES;

    logic [CORR_LATENCY:1] started;
    logic [CH_W-1:0]       channel;
    logic [LANES*3-1:0]    lane_octant;
    logic [LANES*3-1:0]    lane_chips;
    logic [LANES-1:0]      lane_after;
    logic [LANES*36-1:0]   rhcp_half;
    logic [LANES*36-1:0]   lhcp_half;

    // chains are stitched in the layout
    assign scan_out = '0;

    // slot timing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= '0;
        end else begin
            started <= {started[CORR_LATENCY-1:1], slot_start};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= '0;
        end else if (slot_start) begin
            channel <= slot_ch;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_ch <= '0;
        end else if (started[WRITE_BACK]) begin
            sum_ch <= channel;
        end
    end

    assign sum_valid = started[CORR_LATENCY];

    corr_nco u_nco (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (slot_start),
        .write_back (started[WRITE_BACK]),
        .phase_in   (st_carr_phase),
        .rate_in    (st_carr_rate),
        .lane_octant(lane_octant),
        .phase_out  (nxt_carr_phase)
    );

    corr_code u_code (
        .clk       (clk),
        .rst_n     (rst_n),
        .load      (slot_start),
        .write_back(started[WRITE_BACK]),
        .wrap_fix  (started[WRITE_BACK+1]),
        .chip_in   (st_code_chip),
        .frac_in   (st_code_frac),
        .rate_in   (st_code_rate),
        .g1_in     (st_g1),
        .g2_in     (st_g2),
        .epoch_in  (st_epoch),
        .lane_chips(lane_chips),
        .lane_after(lane_after),
        .epoch     (sum_epoch),
        .chip_out  (nxt_code_chip),
        .frac_out  (nxt_code_frac),
        .g1_out    (nxt_g1),
        .g2_out    (nxt_g2),
        .epoch_out (nxt_epoch)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        corr_lane u_lane (
            .clk        (clk),
            .rst_n      (rst_n),
            .rhcp_sample(rhcp_sample[8*lane +: 8]),
            .lhcp_sample(lhcp_sample[8*lane +: 8]),
            .octant     (lane_octant[3*lane +: 3]),
            .chips      (lane_chips[3*lane +: 3]),
            .rhcp_half  (rhcp_half[36*lane +: 36]),
            .lhcp_half  (lhcp_half[36*lane +: 36])
        );
    end

    corr_sum u_sum (
        .clk       (clk),
        .rst_n     (rst_n),
        .first     (started[FIRST_SUM]),
        .rhcp_valid(rhcp_valid),
        .lhcp_valid(lhcp_valid),
        .lane_after(lane_after),
        .rhcp_half (rhcp_half),
        .lhcp_half (lhcp_half),
        .sum_r_a   (sum_r_a),
        .sum_r_b   (sum_r_b),
        .sum_l_a   (sum_l_a),
        .sum_l_b   (sum_l_b)
    );

endmodule
