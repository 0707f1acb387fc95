module pps_tag
    import dpsd_pkg::*;
(
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     pps,
    input  logic [BLOCK_COUNT_W-1:0] block_count,
    input  logic [7:0]               frame_cycle,
    output logic                     rep_valid,
    input  logic                     rep_ready,
    output logic [BLOCK_COUNT_W-1:0] rep_block,
    output logic [7:0]               rep_cycle,
    input  logic                     scan_en
);

    logic pps_sync;
    logic pps_last;
    logic pps_rise;
    logic report_enable;
    logic report_clock;

    // a pps already high at reset release is not taken as an edge
    sync2 #(
        .RESET_VALUE(1'b1)
    ) u_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (pps),
        .q    (pps_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_last <= 1'b1;
        end else begin
            pps_last <= pps_sync;
        end
    end

    assign pps_rise = pps_sync & ~pps_last;

    // report bank, clocked at the edge alone
    assign report_enable = pps_rise;

    icg u_gate_report (
        .clk        (clk),
        .enable     (report_enable),
        .test_enable(scan_en),
        .gclk       (report_clock)
    );

    // time tag, held until the report queue takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_valid <= 1'b0;
        end else if (pps_rise) begin
            rep_valid <= 1'b1;
        end else if (rep_ready) begin
            rep_valid <= 1'b0;
        end
    end

    always_ff @(posedge report_clock or negedge rst_n) begin
        if (!rst_n) begin
            rep_block <= '0;
            rep_cycle <= '0;
        end else begin
            rep_block <= block_count;
            rep_cycle <= frame_cycle;
        end
    end

endmodule
