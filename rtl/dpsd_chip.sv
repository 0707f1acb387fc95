`ifdef DPSD_PART24
module dpsd_chip24 (
`else
module dpsd_chip (
`endif
    input  logic       clk_core,
    input  logic       rst_n,
    input  logic       pps,
    input  logic       rhcp_clk,
    input  logic [3:0] rhcp_i,
    input  logic [3:0] rhcp_q,
    input  logic       lhcp_clk,
    input  logic [3:0] lhcp_i,
    input  logic [3:0] lhcp_q,
    output logic       bist_status,
    input  logic       spare_e,
    input  logic       host_rx_clk,
    input  logic [3:0] host_rx_d,
    input  logic       host_rx_frame,
    output logic       host_tx_clk,
    output logic [3:0] host_tx_d,
    output logic       host_tx_frame,
    output logic       alarm,
    output logic       irq,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [2:0] scan_in,
    output logic [2:0] scan_out,
    input  logic       spare_n
);

    logic       core_clk_core;
    logic       core_rst_n;
    logic       core_pps;
    logic       core_rhcp_clk;
    logic [3:0] core_rhcp_i;
    logic [3:0] core_rhcp_q;
    logic       core_lhcp_clk;
    logic [3:0] core_lhcp_i;
    logic [3:0] core_lhcp_q;
    logic       core_bist_status;
    logic       core_spare_e;
    logic       core_host_rx_clk;
    logic [3:0] core_host_rx_d;
    logic       core_host_rx_frame;
    logic       core_host_tx_clk;
    logic [3:0] core_host_tx_d;
    logic       core_host_tx_frame;
    logic       core_alarm;
    logic       core_irq;
    logic       core_test_mode;
    logic       core_scan_en;
    logic [2:0] core_scan_in;
    logic [2:0] core_scan_out;
    logic       core_spare_n;

    // west side
    sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_pps (.pad(pps), .p2c(core_pps));
    sg13g2_IOPadIn u_pad_rhcp_clk (.pad(rhcp_clk), .p2c(core_rhcp_clk));
    sg13g2_IOPadIn u_pad_rhcp_i0 (.pad(rhcp_i[0]), .p2c(core_rhcp_i[0]));
    sg13g2_IOPadIn u_pad_rhcp_i1 (.pad(rhcp_i[1]), .p2c(core_rhcp_i[1]));
    sg13g2_IOPadIn u_pad_rhcp_i2 (.pad(rhcp_i[2]), .p2c(core_rhcp_i[2]));
    sg13g2_IOPadIn u_pad_rhcp_i3 (.pad(rhcp_i[3]), .p2c(core_rhcp_i[3]));
    sg13g2_IOPadIn u_pad_rhcp_q0 (.pad(rhcp_q[0]), .p2c(core_rhcp_q[0]));
    sg13g2_IOPadIn u_pad_rhcp_q1 (.pad(rhcp_q[1]), .p2c(core_rhcp_q[1]));
    sg13g2_IOPadIn u_pad_rhcp_q2 (.pad(rhcp_q[2]), .p2c(core_rhcp_q[2]));
    sg13g2_IOPadIn u_pad_rhcp_q3 (.pad(rhcp_q[3]), .p2c(core_rhcp_q[3]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

    // east side
    sg13g2_IOPadIn u_pad_lhcp_clk (.pad(lhcp_clk), .p2c(core_lhcp_clk));
    sg13g2_IOPadIn u_pad_lhcp_i0 (.pad(lhcp_i[0]), .p2c(core_lhcp_i[0]));
    sg13g2_IOPadIn u_pad_lhcp_i1 (.pad(lhcp_i[1]), .p2c(core_lhcp_i[1]));
    sg13g2_IOPadIn u_pad_lhcp_i2 (.pad(lhcp_i[2]), .p2c(core_lhcp_i[2]));
    sg13g2_IOPadIn u_pad_lhcp_i3 (.pad(lhcp_i[3]), .p2c(core_lhcp_i[3]));
    sg13g2_IOPadIn u_pad_lhcp_q0 (.pad(lhcp_q[0]), .p2c(core_lhcp_q[0]));
    sg13g2_IOPadIn u_pad_lhcp_q1 (.pad(lhcp_q[1]), .p2c(core_lhcp_q[1]));
    sg13g2_IOPadIn u_pad_lhcp_q2 (.pad(lhcp_q[2]), .p2c(core_lhcp_q[2]));
    sg13g2_IOPadIn u_pad_lhcp_q3 (.pad(lhcp_q[3]), .p2c(core_lhcp_q[3]));
    sg13g2_IOPadOut16mA u_pad_bist_status (.pad(bist_status), .c2p(core_bist_status));
    sg13g2_IOPadIn u_pad_spare_e (.pad(spare_e), .p2c(core_spare_e));
    (* keep *) sg13g2_IOPadAnalog u_pad_reserved_e ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

    // south side
    sg13g2_IOPadIn u_pad_host_rx_clk (.pad(host_rx_clk), .p2c(core_host_rx_clk));
    sg13g2_IOPadIn u_pad_host_rx_d0 (.pad(host_rx_d[0]), .p2c(core_host_rx_d[0]));
    sg13g2_IOPadIn u_pad_host_rx_d1 (.pad(host_rx_d[1]), .p2c(core_host_rx_d[1]));
    sg13g2_IOPadIn u_pad_host_rx_d2 (.pad(host_rx_d[2]), .p2c(core_host_rx_d[2]));
    sg13g2_IOPadIn u_pad_host_rx_d3 (.pad(host_rx_d[3]), .p2c(core_host_rx_d[3]));
    sg13g2_IOPadIn u_pad_host_rx_frame (.pad(host_rx_frame), .p2c(core_host_rx_frame));
    sg13g2_IOPadOut16mA u_pad_host_tx_clk (.pad(host_tx_clk), .c2p(core_host_tx_clk));
    sg13g2_IOPadOut16mA u_pad_host_tx_d0 (.pad(host_tx_d[0]), .c2p(core_host_tx_d[0]));
    sg13g2_IOPadOut16mA u_pad_host_tx_d1 (.pad(host_tx_d[1]), .c2p(core_host_tx_d[1]));
    sg13g2_IOPadOut16mA u_pad_host_tx_d2 (.pad(host_tx_d[2]), .c2p(core_host_tx_d[2]));
    sg13g2_IOPadOut16mA u_pad_host_tx_d3 (.pad(host_tx_d[3]), .c2p(core_host_tx_d[3]));
    sg13g2_IOPadOut16mA u_pad_host_tx_frame (.pad(host_tx_frame), .c2p(core_host_tx_frame));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

    // north side
    sg13g2_IOPadOut16mA u_pad_alarm (.pad(alarm), .c2p(core_alarm));
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
    sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
    sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
    sg13g2_IOPadIn u_pad_spare_n (.pad(spare_n), .p2c(core_spare_n));
    (* keep *) sg13g2_IOPadAnalog u_pad_reserved_n ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

    dpsd_core u_core (
        .clk_core     (core_clk_core),
        .rst_n        (core_rst_n),
        .pps          (core_pps),
        .rhcp_clk     (core_rhcp_clk),
        .rhcp_i       (core_rhcp_i),
        .rhcp_q       (core_rhcp_q),
        .lhcp_clk     (core_lhcp_clk),
        .lhcp_i       (core_lhcp_i),
        .lhcp_q       (core_lhcp_q),
        .bist_status  (core_bist_status),
        .spare_e      (core_spare_e),
        .host_rx_clk  (core_host_rx_clk),
        .host_rx_d    (core_host_rx_d),
        .host_rx_frame(core_host_rx_frame),
        .host_tx_clk  (core_host_tx_clk),
        .host_tx_d    (core_host_tx_d),
        .host_tx_frame(core_host_tx_frame),
        .alarm        (core_alarm),
        .irq          (core_irq),
        .test_mode    (core_test_mode),
        .scan_en      (core_scan_en),
        .scan_in      (core_scan_in),
        .scan_out     (core_scan_out),
        .spare_n      (core_spare_n)
    );

endmodule
