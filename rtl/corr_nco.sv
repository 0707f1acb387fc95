module corr_nco
    import dpsd_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 load,
    input  logic                 write_back,
    input  logic [31:0]          phase_in,
    input  logic [31:0]          rate_in,
    output logic [LANES*3-1:0]   lane_octant,
    output logic [31:0]          phase_out
);

    logic [31:0]        phase;
    logic [31:0]        rate;
    logic [31:0]        phase_next;
    logic [LANES*3-1:0] octant;

    // phase of the first sample of the next cycle
    assign phase_next = phase + rate * 32'(LANES);

    // carrier table entry of each lane's sample
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign octant[3*lane +: 3] = 3'((phase + rate * 32'(lane)) >> 29);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            rate <= '0;
        end else if (load) begin
            phase <= phase_in;
            rate <= rate_in;
        end else begin
            phase <= phase_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_octant <= '0;
        end else begin
            lane_octant <= octant;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_out <= '0;
        end else if (write_back) begin
            phase_out <= phase_next;
        end
    end

endmodule
