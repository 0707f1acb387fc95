VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpsd_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 240000 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 2688 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 228660 N DO 2688 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
- cluster0 cell_cluster + PLACED ( 10000 10000 ) N ;
- cluster1 cell_cluster + PLACED ( 610000 10000 ) N ;
- cluster2 cell_cluster + PLACED ( 10000 50000 ) N ;
- cluster3 cell_cluster + PLACED ( 610000 50000 ) N ;
- cluster4 cell_cluster + PLACED ( 10000 90000 ) N ;
- cluster5 cell_cluster + PLACED ( 610000 90000 ) N ;
- cluster6 cell_cluster + PLACED ( 10000 130000 ) N ;
- cluster7 cell_cluster + PLACED ( 610000 130000 ) N ;
- cluster8 cell_cluster + PLACED ( 10000 170000 ) N ;
- cluster9 cell_cluster + PLACED ( 610000 170000 ) N ;
- u_lane0/acc0_reg sg13g2_sdfrbpq_1 + PLACED ( 100000 200000 ) N ;
- u_lane0/acc1_reg sg13g2_sdfrbpq_1 + PLACED ( 120000 200000 ) N ;
- u_lane1/acc0_reg sg13g2_sdfrbpq_1 + PLACED ( 300000 200000 ) N ;
- u_lane1/acc1_reg sg13g2_sdfrbpq_1 + PLACED ( 320000 200000 ) N ;
- u_lane2/acc0_reg sg13g2_sdfrbpq_1 + PLACED ( 500000 200000 ) N ;
- u_lane2/acc1_reg sg13g2_sdfrbpq_1 + PLACED ( 520000 200000 ) N ;
END COMPONENTS
PINS 20 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 100000 239860 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 120000 239860 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 140000 239860 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 160000 239860 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 180000 239860 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 200000 239860 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 220000 239860 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 240000 239860 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 260000 239860 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 280000 239860 ) N ;
- st_carrier_phase[0] + NET st_carrier_phase[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 400000 239860 ) N ;
- nxt_carrier_phase[0] + NET nxt_carrier_phase[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 500000 239860 ) N ;
- slot_valid + NET slot_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 600000 239860 ) N ;
- ch_index[0] + NET ch_index[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 700000 239860 ) N ;
- rhcp_i[0] + NET rhcp_i[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -140 -140 ) ( 140 140 ) + PLACED ( 140 120000 ) N ;
- lhcp_i[0] + NET lhcp_i[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -140 -140 ) ( 140 140 ) + PLACED ( 1299860 120000 ) N ;
- sum_r_prompt_i[0] + NET sum_r_prompt_i[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 300000 140 ) N ;
- sum_l_prompt_i[0] + NET sum_l_prompt_i[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -140 -140 ) ( 140 140 ) + PLACED ( 1000000 140 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 650000 120000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 700000 120000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + ROUTED Metal4 2000 + SHAPE STRIPE ( 650000 0 ) ( * 240000 ) + USE POWER ;
END SPECIALNETS
NETS 10 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_lane0/acc0_reg SCD ) + USE SIGNAL ;
- u_lane0/acc0_reg_q ( u_lane0/acc0_reg Q ) ( u_lane0/acc1_reg SCD ) + USE SIGNAL ;
- scan_out[0] ( u_lane0/acc1_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_lane1/acc0_reg SCD ) + USE SIGNAL ;
- u_lane1/acc0_reg_q ( u_lane1/acc0_reg Q ) ( u_lane1/acc1_reg SCD ) + USE SIGNAL ;
- scan_out[1] ( u_lane1/acc1_reg Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_lane2/acc0_reg SCD ) + USE SIGNAL ;
- u_lane2/acc0_reg_q ( u_lane2/acc0_reg Q ) ( u_lane2/acc1_reg SCD ) + USE SIGNAL ;
- scan_out[2] ( u_lane2/acc1_reg Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
- sum_r_prompt_i[0] ( PIN sum_r_prompt_i[0] ) + USE SIGNAL
  + ROUTED Metal2 ( 300000 140 ) ( * 50000 ) Via2_YX ( * * ) NEW Metal3 ( 300000 50000 ) ( 400000 * ) ;
END NETS
END DESIGN
