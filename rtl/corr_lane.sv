module corr_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  rhcp_sample,
    input  logic [7:0]  lhcp_sample,
    input  logic [2:0]  octant,
    input  logic [2:0]  chips,
    output logic [35:0] rhcp_half,
    output logic [35:0] lhcp_half
);

    localparam int SAMPLE_STAGES = 4;
    localparam int OCTANT_STAGES = 2;
    localparam int CHIP_STAGES = 3;

    // levels and products are odd, so each is carried as (value - 1) / 2 in six
    // bits and a sign change is a complement
    function automatic logic [11:0] wipe(input logic [7:0] sample, input logic [2:0] entry);
        logic       cos_double;
        logic       cos_negative;
        logic       sin_negative;
        logic [5:0] level_i;
        logic [5:0] level_q;
        logic [5:0] i_cos;
        logic [5:0] q_sin;
        logic [5:0] q_cos;
        logic [5:0] i_minus_sin;
        logic [5:0] wiped_i;
        logic [5:0] wiped_q;
        cos_double = entry[1] == entry[0];
        cos_negative = entry[2] ^ entry[1];
        sin_negative = entry[2];
        level_i = {{3{~sample[3]}}, sample[2:0]};
        level_q = {{3{~sample[7]}}, sample[6:4]};
        i_cos = cos_negative ? ~level_i : level_i;
        q_sin = sin_negative ? ~level_q : level_q;
        q_cos = cos_negative ? ~level_q : level_q;
        i_minus_sin = sin_negative ? level_i : ~level_i;
        if (cos_double) begin
            wiped_i = {i_cos[4:0], 1'b0} + q_sin + 6'd1;
            wiped_q = {q_cos[4:0], 1'b0} + i_minus_sin + 6'd1;
        end else begin
            wiped_i = i_cos + {q_sin[4:0], 1'b0} + 6'd1;
            wiped_q = q_cos + {i_minus_sin[4:0], 1'b0} + 6'd1;
        end
        return {wiped_q, wiped_i};
    endfunction

    // E, P and L products of I' and Q', a chip of 1 counting as -1
    function automatic logic [35:0] correlate(input logic [11:0] wiped, input logic [2:0] code);
        logic [35:0] products;
        for (int tap = 0; tap < 3; tap++) begin
            products[12*tap +: 6] = wiped[5:0] ^ {6{code[2-tap]}};
            products[12*tap+6 +: 6] = wiped[11:6] ^ {6{code[2-tap]}};
        end
        return products;
    endfunction

    logic [15:0] sample_stage [SAMPLE_STAGES];
    logic [2:0]  octant_stage [OCTANT_STAGES];
    logic [2:0]  chip_stage [CHIP_STAGES];
    logic [11:0] rhcp_wiped;
    logic [11:0] lhcp_wiped;

    // samples and controls wait for the carrier and code of their cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < SAMPLE_STAGES; stage++) begin
                sample_stage[stage] <= '0;
            end
            for (int stage = 0; stage < OCTANT_STAGES; stage++) begin
                octant_stage[stage] <= '0;
            end
            for (int stage = 0; stage < CHIP_STAGES; stage++) begin
                chip_stage[stage] <= '0;
            end
        end else begin
            sample_stage[0] <= {lhcp_sample, rhcp_sample};
            for (int stage = 1; stage < SAMPLE_STAGES; stage++) begin
                sample_stage[stage] <= sample_stage[stage-1];
            end
            octant_stage[0] <= octant;
            for (int stage = 1; stage < OCTANT_STAGES; stage++) begin
                octant_stage[stage] <= octant_stage[stage-1];
            end
            chip_stage[0] <= chips;
            for (int stage = 1; stage < CHIP_STAGES; stage++) begin
                chip_stage[stage] <= chip_stage[stage-1];
            end
        end
    end

    // wipeoff with the RHCP carrier on both ports
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rhcp_wiped <= '0;
            lhcp_wiped <= '0;
        end else begin
            rhcp_wiped <= wipe(sample_stage[SAMPLE_STAGES-1][7:0], octant_stage[OCTANT_STAGES-1]);
            lhcp_wiped <= wipe(sample_stage[SAMPLE_STAGES-1][15:8], octant_stage[OCTANT_STAGES-1]);
        end
    end

    assign rhcp_half = correlate(rhcp_wiped, chip_stage[CHIP_STAGES-1]);
    assign lhcp_half = correlate(lhcp_wiped, chip_stage[CHIP_STAGES-1]);

endmodule
