module clk_rst
    import dpsd_pkg::*;
(
    input  logic clk_core,
    input  logic rhcp_clk,
    input  logic lhcp_clk,
    input  logic host_rx_clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic scan_en,
    input  logic soft_reset_r,
    input  logic soft_reset_l,
    output logic clk,
    output logic clk_rhcp,
    output logic clk_lhcp,
    output logic clk_hrx,
    output logic clk_div4,
    output logic rst_core_n,
    output logic rst_div4_n,
    output logic rst_rhcp_n,
    output logic rst_lhcp_n,
    output logic rst_hrx_n,
    output logic ingest_reset_r,
    output logic ingest_reset_l
);

    logic [1:0] div_count;
    logic unused_scan_en;

    // this unit has no clock gate to open
    assign unused_scan_en = scan_en;

    // domain clocks, all taken to clk_core in test mode
    assign clk = clk_core;

    clk_mux u_rhcp_mux (
        .clk0  (rhcp_clk),
        .clk1  (clk_core),
        .select(test_mode),
        .clk   (clk_rhcp)
    );

    clk_mux u_lhcp_mux (
        .clk0  (lhcp_clk),
        .clk1  (clk_core),
        .select(test_mode),
        .clk   (clk_lhcp)
    );

    clk_mux u_hrx_mux (
        .clk0  (host_rx_clk),
        .clk1  (clk_core),
        .select(test_mode),
        .clk   (clk_hrx)
    );

    // divide by four
    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            div_count <= '0;
        end else begin
            div_count <= div_count + 1'b1;
        end
    end

    // The clk_div4 registers leave reset eight core cycles after the divider starts, so that
    // they see clock edges while still in reset and never wake from an unreset state.
    logic [7:0] div4_release;

    always_ff @(posedge clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            div4_release <= '0;
        end else begin
            div4_release <= {div4_release[6:0], 1'b1};
        end
    end

    test_mux u_div4_bypass (
        .functional(div4_release[7]),
        .test      (rst_n),
        .test_mode (test_mode),
        .selected  (rst_div4_n)
    );

    clk_mux u_div4_mux (
        .clk0  (div_count[1]),
        .clk1  (clk_core),
        .select(test_mode),
        .clk   (clk_div4)
    );

    // soft reset stretchers
    reset_stretch #(
        .CYCLES(SOFT_RESET_CYCLES)
    ) u_rhcp_stretch (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .trigger(soft_reset_r),
        .hold   (ingest_reset_r)
    );

    reset_stretch #(
        .CYCLES(SOFT_RESET_CYCLES)
    ) u_lhcp_stretch (
        .clk    (clk),
        .rst_n  (rst_core_n),
        .trigger(soft_reset_l),
        .hold   (ingest_reset_l)
    );

    // reset synchronizers
    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (1'b0),
        .test_mode (test_mode),
        .rst_sync_n(rst_core_n)
    );

    reset_sync u_rhcp_reset (
        .clk       (clk_rhcp),
        .rst_n     (rst_n),
        .hold      (ingest_reset_r),
        .test_mode (test_mode),
        .rst_sync_n(rst_rhcp_n)
    );

    reset_sync u_lhcp_reset (
        .clk       (clk_lhcp),
        .rst_n     (rst_n),
        .hold      (ingest_reset_l),
        .test_mode (test_mode),
        .rst_sync_n(rst_lhcp_n)
    );

    reset_sync u_hrx_reset (
        .clk       (clk_hrx),
        .rst_n     (rst_n),
        .hold      (1'b0),
        .test_mode (test_mode),
        .rst_sync_n(rst_hrx_n)
    );

endmodule
