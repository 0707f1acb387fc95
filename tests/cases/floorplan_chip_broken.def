VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpsd_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2210000 2210000 ) ;
ROW ROW_0 CoreSite 355000 355000 N DO 3125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 355000 1103000 FS DO 3125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 355000 1851220 N DO 2500 BY 1 STEP 480 0 ;
COMPONENTS 115 ;
- u_pad_pps sg13g2_IOPadIn + FIXED ( 0 310000 ) W ;
- u_pad_rst_n sg13g2_IOPadIn + FIXED ( 0 416000 ) W ;
- u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 0 522000 ) W ;
- u_pad_clk_core sg13g2_IOPadIn + FIXED ( 0 628000 ) W ;
- u_pad_rhcp_clk sg13g2_IOPadIn + FIXED ( 0 734000 ) W ;
- u_pad_rhcp_i0 sg13g2_IOPadIn + FIXED ( 0 840000 ) W ;
- u_pad_rhcp_i1 sg13g2_IOPadIn + FIXED ( 0 946000 ) W ;
- u_pad_vss_w sg13g2_IOPadVss + FIXED ( 0 1052000 ) W ;
- u_pad_iovdd_w sg13g2_IOPadIOVdd + FIXED ( 0 1158000 ) W ;
- u_pad_rhcp_i2 sg13g2_IOPadIn + FIXED ( 0 1264000 ) W ;
- u_pad_rhcp_i3 sg13g2_IOPadIn + FIXED ( 0 1370000 ) W ;
- u_pad_rhcp_q0 sg13g2_IOPadIn + FIXED ( 0 1476000 ) W ;
- u_pad_rhcp_q1 sg13g2_IOPadIn + FIXED ( 0 1582000 ) W ;
- u_pad_rhcp_q2 sg13g2_IOPadIn + FIXED ( 0 1688000 ) W ;
- u_pad_iovss_w sg13g2_IOPadIOVss + FIXED ( 0 1794000 ) W ;
- u_pad_rhcp_q3 sg13g2_IOPadIn + FIXED ( 0 1900000 ) W ;
- u_pad_lhcp_clk sg13g2_IOPadIn + FIXED ( 2030000 310000 ) E ;
- u_pad_lhcp_i0 sg13g2_IOPadIn + FIXED ( 2030000 416000 ) E ;
- u_pad_vdd_e sg13g2_IOPadVdd + FIXED ( 2030000 522000 ) E ;
- u_pad_lhcp_i1 sg13g2_IOPadIn + FIXED ( 2030000 628000 ) E ;
- u_pad_lhcp_i2 sg13g2_IOPadIn + FIXED ( 2030000 734000 ) E ;
- u_pad_lhcp_i3 sg13g2_IOPadIn + FIXED ( 2030000 840000 ) E ;
- u_pad_lhcp_q0 sg13g2_IOPadIn + FIXED ( 2030000 946000 ) E ;
- u_pad_vss_e sg13g2_IOPadVss + FIXED ( 2030000 1052000 ) E ;
- u_pad_iovdd_e sg13g2_IOPadIOVdd + FIXED ( 2030000 1158000 ) E ;
- u_pad_lhcp_q1 sg13g2_IOPadIn + FIXED ( 2030000 1264000 ) E ;
- u_pad_lhcp_q2 sg13g2_IOPadIn + FIXED ( 2030000 1370000 ) E ;
- u_pad_lhcp_q3 sg13g2_IOPadIn + FIXED ( 2030000 1476000 ) E ;
- u_pad_bist_status sg13g2_IOPadOut16mA + FIXED ( 2030000 1582000 ) E ;
- u_pad_spare_e sg13g2_IOPadIn + FIXED ( 2030000 1688000 ) E ;
- u_pad_iovss_e sg13g2_IOPadIOVss + FIXED ( 2030000 1794000 ) E ;
- u_pad_reserved_e sg13g2_IOPadAnalog + FIXED ( 2030000 1900000 ) E ;
- u_pad_host_rx_clk sg13g2_IOPadIn + FIXED ( 310000 0 ) N ;
- u_pad_host_rx_d0 sg13g2_IOPadIn + FIXED ( 416000 0 ) N ;
- u_pad_vdd_s sg13g2_IOPadVdd + FIXED ( 522000 0 ) N ;
- u_pad_host_rx_d1 sg13g2_IOPadIn + FIXED ( 628000 0 ) N ;
- u_pad_host_rx_d2 sg13g2_IOPadIn + FIXED ( 734000 0 ) N ;
- u_pad_host_rx_d3 sg13g2_IOPadIn + FIXED ( 840000 0 ) N ;
- u_pad_host_rx_frame sg13g2_IOPadIn + FIXED ( 946000 0 ) N ;
- u_pad_vss_s sg13g2_IOPadVss + FIXED ( 1052000 0 ) N ;
- u_pad_iovdd_s sg13g2_IOPadIOVdd + FIXED ( 1158000 0 ) N ;
- u_pad_host_tx_clk sg13g2_IOPadOut16mA + FIXED ( 1264000 0 ) N ;
- u_pad_host_tx_d0 sg13g2_IOPadOut16mA + FIXED ( 1370000 0 ) N ;
- u_pad_host_tx_d1 sg13g2_IOPadOut16mA + FIXED ( 1476000 0 ) N ;
- u_pad_host_tx_d2 sg13g2_IOPadOut16mA + FIXED ( 1582000 0 ) N ;
- u_pad_host_tx_d3 sg13g2_IOPadOut16mA + FIXED ( 1688000 0 ) N ;
- u_pad_iovss_s sg13g2_IOPadIOVss + FIXED ( 1794000 0 ) N ;
- u_pad_host_tx_frame sg13g2_IOPadOut16mA + FIXED ( 1900000 0 ) N ;
- u_pad_alarm sg13g2_IOPadOut16mA + FIXED ( 310000 2030000 ) S ;
- u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 416000 2030000 ) S ;
- u_pad_vdd_n sg13g2_IOPadVdd + FIXED ( 522000 2030000 ) S ;
- u_pad_test_mode sg13g2_IOPadIn + FIXED ( 628000 2030000 ) S ;
- u_pad_scan_en sg13g2_IOPadIn + FIXED ( 734000 2030000 ) S ;
- u_pad_scan_in0 sg13g2_IOPadIn + FIXED ( 840000 2030000 ) S ;
- u_pad_scan_in1 sg13g2_IOPadIn + FIXED ( 946000 2030000 ) S ;
- u_pad_vss_n sg13g2_IOPadVss + FIXED ( 1052000 2030000 ) S ;
- u_pad_iovdd_n sg13g2_IOPadIOVdd + FIXED ( 1158000 2030000 ) S ;
- u_pad_scan_in2 sg13g2_IOPadIn + FIXED ( 1264000 2030000 ) S ;
- u_pad_scan_out0 sg13g2_IOPadOut16mA + FIXED ( 1370000 2030000 ) S ;
- u_pad_scan_out1 sg13g2_IOPadOut16mA + FIXED ( 1476000 2030000 ) S ;
- u_pad_scan_out2 sg13g2_IOPadOut16mA + FIXED ( 1582000 2030000 ) S ;
- u_pad_spare_n sg13g2_IOPadIn + FIXED ( 1688000 2030000 ) S ;
- u_pad_iovss_n sg13g2_IOPadIOVss + FIXED ( 1794000 2030000 ) S ;
- u_pad_reserved_n sg13g2_IOPadAnalog + FIXED ( 1900000 2030000 ) S ;
- u_core/u_history/u_hist_r/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 375000 355000 ) FS ;
- u_core/u_history/u_hist_l/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1115000 355000 ) FS ;
- u_core/u_accum_l/u_acc_l1/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1055000 552000 ) FS ;
- u_core/u_accum_r/u_acc_r1/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 365000 656000 ) FS ;
- u_core/u_accum_l/u_acc_l0/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1055000 760000 ) FS ;
- u_core/u_accum_r/u_acc_r0/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 365000 864000 ) FS ;
- u_core/u_chan_state/u_state0/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 365000 1328000 ) N ;
- u_core/u_chan_state/u_state1/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1055000 1432000 ) FS ;
- u_core/u_chan_state/u_state2/u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 365000 1536000 ) N ;
- u_core/u_corr dpsd_corr + FIXED ( 455000 1008000 ) N ;
- u_core/cluster0 cell_cluster + PLACED ( 395000 395000 ) N ;
- u_core/cluster1 cell_cluster + PLACED ( 995000 395000 ) N ;
- u_core/cluster2 cell_cluster + PLACED ( 395000 475000 ) N ;
- u_core/cluster3 cell_cluster + PLACED ( 995000 475000 ) N ;
- u_core/cluster4 cell_cluster + PLACED ( 395000 555000 ) N ;
- u_core/cluster5 cell_cluster + PLACED ( 995000 555000 ) N ;
- u_core/cluster6 cell_cluster + PLACED ( 395000 635000 ) N ;
- u_core/cluster7 cell_cluster + PLACED ( 995000 635000 ) N ;
- u_core/cluster8 cell_cluster + PLACED ( 395000 715000 ) N ;
- u_core/cluster9 cell_cluster + PLACED ( 995000 715000 ) N ;
- u_core/cluster10 cell_cluster + PLACED ( 395000 795000 ) N ;
- u_core/cluster11 cell_cluster + PLACED ( 995000 795000 ) N ;
- u_core/cluster12 cell_cluster + PLACED ( 395000 875000 ) N ;
- u_core/cluster13 cell_cluster + PLACED ( 995000 875000 ) N ;
- u_core/cluster14 cell_cluster + PLACED ( 395000 955000 ) N ;
- u_core/cluster15 cell_cluster + PLACED ( 995000 955000 ) N ;
- u_core/cluster16 cell_cluster + PLACED ( 395000 1035000 ) N ;
- u_core/cluster17 cell_cluster + PLACED ( 995000 1035000 ) N ;
- u_core/cluster18 cell_cluster + PLACED ( 395000 1115000 ) N ;
- u_core/cluster19 cell_cluster + PLACED ( 995000 1115000 ) N ;
- u_core/cluster20 cell_cluster + PLACED ( 395000 1195000 ) N ;
- u_core/cluster21 cell_cluster + PLACED ( 995000 1195000 ) N ;
- u_core/cluster22 cell_cluster + PLACED ( 395000 1275000 ) N ;
- u_core/cluster23 cell_cluster + PLACED ( 995000 1275000 ) N ;
- u_core/cluster24 cell_cluster + PLACED ( 395000 1355000 ) N ;
- u_core/cluster25 cell_cluster + PLACED ( 995000 1355000 ) N ;
- u_core/fill0 sg13g2_fill_1 + PLACED ( 360000 1845000 ) N ;
- u_core/scan_head0_reg sg13g2_sdfrbpq_1 + PLACED ( 655000 1755000 ) N ;
- u_core/lockup_in0 sg13g2_dllrq_1 + PLACED ( 655000 1275000 ) N ;
- u_core/lockup_out0 sg13g2_dllrq_1 + PLACED ( 655000 995000 ) N ;
- u_core/scan_tail0_reg sg13g2_sdfrbpq_1 + PLACED ( 955000 1755000 ) N ;
- u_core/scan_head1_reg sg13g2_sdfrbpq_1 + PLACED ( 675000 1755000 ) N ;
- u_core/lockup_in1 sg13g2_dllrq_1 + PLACED ( 675000 1275000 ) N ;
- u_core/lockup_out1 sg13g2_dllrq_1 + PLACED ( 675000 995000 ) N ;
- u_core/scan_tail1_reg sg13g2_sdfrbpq_1 + PLACED ( 975000 1755000 ) N ;
- u_core/scan_head2_reg sg13g2_sdfrbpq_1 + PLACED ( 695000 1755000 ) N ;
- u_core/lockup_in2 sg13g2_dllrq_1 + PLACED ( 695000 1275000 ) N ;
- u_core/lockup_out2 sg13g2_dllrq_1 + PLACED ( 695000 995000 ) N ;
- u_core/scan_tail2_reg sg13g2_sdfrbpq_1 + PLACED ( 995000 1755000 ) N ;
- u_core/func_buf0 sg13g2_buf_1 + PLACED ( 1255000 1755000 ) N ;
- u_core/stray_buf sg13g2_buf_1 + PLACED ( 1700000 1700000 ) N ;
END COMPONENTS
PINS 6 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
BLOCKAGES 6 ;
- LAYER Metal1 RECT ( 1555000 1555000 ) ( 1855000 1855000 ) ;
- LAYER Metal2 RECT ( 1555000 1555000 ) ( 1855000 1855000 ) ;
- LAYER Metal3 RECT ( 1555000 1555000 ) ( 1855000 1855000 ) ;
- LAYER Metal4 RECT ( 1555000 1555000 ) ( 1855000 1855000 ) ;
- LAYER Metal5 RECT ( 1555000 1555000 ) ( 1855000 1855000 ) ;
- PLACEMENT RECT ( 1555000 1555000 ) ( 1855000 1855000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 355000 358780 ) ( 1855000 * )
    NEW Metal5 2000 + SHAPE STRIPE ( 355000 1700000 ) ( 1855000 * )
    NEW TopMetal1 10000 + SHAPE STRIPE ( 1700000 355000 ) ( * 1855000 ) + USE POWER ;
END SPECIALNETS
NETS 25 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_pad_scan_in0 pad ) + USE SIGNAL ;
- chain0_pad ( u_pad_scan_in0 p2c ) ( u_core/scan_head0_reg SCD ) + USE SIGNAL ;
- chain0_head ( u_core/scan_head0_reg Q ) ( u_core/lockup_in0 D ) ( u_core/func_buf0 A ) + USE SIGNAL ;
- chain0_enter ( u_core/lockup_in0 Q ) ( u_core/u_corr scan_in[0] ) + USE SIGNAL ;
- chain0_leave ( u_core/u_corr scan_out[0] ) ( u_core/lockup_out0 D ) + USE SIGNAL ;
- chain0_back ( u_core/lockup_out0 Q ) ( u_core/scan_tail0_reg SCD ) + USE SIGNAL ;
- chain0_tail ( u_core/scan_tail0_reg Q ) ( u_pad_scan_out0 c2p ) + USE SIGNAL ;
- scan_out[0] ( u_pad_scan_out0 pad ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_pad_scan_in1 pad ) + USE SIGNAL ;
- chain1_pad ( u_pad_scan_in1 p2c ) ( u_core/scan_head1_reg SCD ) + USE SIGNAL ;
- chain1_head ( u_core/scan_head1_reg Q ) ( u_core/lockup_in1 D ) + USE SIGNAL ;
- chain1_enter ( u_core/lockup_in1 Q ) ( u_core/u_corr scan_in[1] ) + USE SIGNAL ;
- chain1_leave ( u_core/u_corr scan_out[1] ) ( u_core/lockup_out1 D ) + USE SIGNAL ;
- chain1_back ( u_core/lockup_out1 Q ) ( u_core/scan_tail1_reg SCD ) + USE SIGNAL ;
- chain1_tail ( u_core/scan_tail1_reg Q ) ( u_pad_scan_out1 c2p ) + USE SIGNAL ;
- scan_out[1] ( u_pad_scan_out1 pad ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_pad_scan_in2 pad ) + USE SIGNAL ;
- chain2_pad ( u_pad_scan_in2 p2c ) ( u_core/scan_head2_reg SCD ) + USE SIGNAL ;
- chain2_head ( u_core/scan_head2_reg Q ) ( u_core/lockup_in2 D ) + USE SIGNAL ;
- chain2_enter ( u_core/lockup_in2 Q ) ( u_core/u_corr scan_in[2] ) + USE SIGNAL ;
- chain2_leave ( u_core/u_corr scan_out[2] ) ( u_core/lockup_out2 D ) + USE SIGNAL ;
- chain2_back ( u_core/lockup_out2 Q ) ( u_core/scan_tail2_reg SCD ) + USE SIGNAL ;
- chain2_tail ( u_core/scan_tail2_reg Q ) ( u_pad_scan_out2 c2p ) + USE SIGNAL ;
- scan_out[2] ( u_pad_scan_out2 pad ) ( PIN scan_out[2] ) + USE SIGNAL ;
- func0 ( u_core/func_buf0 X ) + USE SIGNAL ;
END NETS
END DESIGN
