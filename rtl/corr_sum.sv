module corr_sum
    import dpsd_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  first,
    input  logic [LANES-1:0]      rhcp_valid,
    input  logic [LANES-1:0]      lhcp_valid,
    input  logic [LANES-1:0]      lane_after,
    input  logic [LANES*36-1:0]   rhcp_half,
    input  logic [LANES*36-1:0]   lhcp_half,
    output logic [6*SUM_W-1:0]    sum_r_a,
    output logic [6*SUM_W-1:0]    sum_r_b,
    output logic [6*SUM_W-1:0]    sum_l_a,
    output logic [6*SUM_W-1:0]    sum_l_b
);

    localparam int PRODUCT_MAX = 45;
    localparam int TOTAL_W = $clog2(BLOCK_SAMPLES * PRODUCT_MAX + 1) + 1;
    localparam int VALID_STAGES = 5;
    localparam int AFTER_STAGES = 3;

    logic [2*LANES-1:0] valid_stage [VALID_STAGES];
    logic [LANES-1:0]   after_stage [AFTER_STAGES];
    logic [LANES-1:0]   counted [2][2];
    logic [35:0]        half [2][LANES];
    logic [TOTAL_W-1:0] total [2][2][6];
    logic [TOTAL_W-1:0] total_next [2][2][6];

    // port valid and epoch side, aligned with the products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < VALID_STAGES; stage++) begin
                valid_stage[stage] <= '0;
            end
            for (int stage = 0; stage < AFTER_STAGES; stage++) begin
                after_stage[stage] <= '0;
            end
        end else begin
            valid_stage[0] <= {lhcp_valid, rhcp_valid};
            for (int stage = 1; stage < VALID_STAGES; stage++) begin
                valid_stage[stage] <= valid_stage[stage-1];
            end
            after_stage[0] <= lane_after;
            for (int stage = 1; stage < AFTER_STAGES; stage++) begin
                after_stage[stage] <= after_stage[stage-1];
            end
        end
    end

    // set A before the epoch, set B from it on
    always_comb begin
        for (int port = 0; port < 2; port++) begin
            counted[port][0] = valid_stage[VALID_STAGES-1][LANES*port +: LANES] & ~after_stage[AFTER_STAGES-1];
            counted[port][1] = valid_stage[VALID_STAGES-1][LANES*port +: LANES] & after_stage[AFTER_STAGES-1];
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign half[0][lane] = rhcp_half[36*lane +: 36];
        assign half[1][lane] = lhcp_half[36*lane +: 36];
    end

    // lanes and slot cycles, each product p arriving as (p - 1) / 2
    always_comb begin
        for (int port = 0; port < 2; port++) begin
            for (int set = 0; set < 2; set++) begin
                for (int quantity = 0; quantity < 6; quantity++) begin
                    total_next[port][set][quantity] = first ? '0 : total[port][set][quantity];
                    for (int lane = 0; lane < LANES; lane++) begin
                        if (counted[port][set][lane]) begin
                            total_next[port][set][quantity] = total_next[port][set][quantity]
                                + TOTAL_W'(signed'({half[port][lane][6*quantity +: 6], 1'b1}));
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int port = 0; port < 2; port++) begin
                for (int set = 0; set < 2; set++) begin
                    for (int quantity = 0; quantity < 6; quantity++) begin
                        total[port][set][quantity] <= '0;
                    end
                end
            end
        end else begin
            total <= total_next;
        end
    end

    for (genvar quantity = 0; quantity < 6; quantity++) begin : g_out
        assign sum_r_a[SUM_W*quantity +: SUM_W] = SUM_W'(signed'(total[0][0][quantity]));
        assign sum_r_b[SUM_W*quantity +: SUM_W] = SUM_W'(signed'(total[0][1][quantity]));
        assign sum_l_a[SUM_W*quantity +: SUM_W] = SUM_W'(signed'(total[1][0][quantity]));
        assign sum_l_b[SUM_W*quantity +: SUM_W] = SUM_W'(signed'(total[1][1][quantity]));
    end

endmodule
