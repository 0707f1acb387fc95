VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - u_core\/alarm$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 1440 3780 ) N ;
    - u_core\/hold$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 12000 3780 ) N ;
    - _100_ sg13g2_a22oi_1 + PLACED ( 9600 3780 ) N ;
    - spare_core_0_tielo sg13g2_tielo + FIRM ( 20160 7560 ) FS ;
    - spare_core_0_inv_2 sg13g2_inv_2 + FIRM ( 21600 7560 ) FS ;
    - spare_core_0_nor2_2 sg13g2_nor2_2 + FIRM ( 23040 7560 ) FS ;
    - clkbuf_0 sg13g2_buf_4 + PLACED ( 4800 11340 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 0 11340 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 40000 7560 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED Metal3 ( 0 11340 ) ( 4900 * ) Via2_YX
      NEW Metal2 ( 4900 11340 ) Via1_XY ;
    - clknet ( clkbuf_0 X ) ( u_core\/alarm$_DFF_PN0_ CLK ) ( u_core\/hold$_DFF_PN0_ CLK ) + USE CLOCK
      + ROUTED Metal2 ( 5760 11340 ) ( * 4200 ) Via1_XY
      NEW Metal3 ( 1920 5040 ) ( 12480 * ) ;
    - u_core\/alarm ( u_core\/alarm$_DFF_PN0_ Q ) ( _100_ B1 ) + USE SIGNAL
      + ROUTED Metal2 ( 7200 4620 ) ( 9900 * ) Via1_XY ;
    - _31773_ ( _100_ Y ) ( u_core\/hold$_DFF_PN0_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 10560 4620 ) ( 12300 * ) ;
    - spare_core_0_tie ( spare_core_0_tielo L_LO ) ( spare_core_0_inv_2 A ) ( spare_core_0_nor2_2 A ) ( spare_core_0_nor2_2 B ) + USE SIGNAL
      + ROUTED Metal2 ( 20640 8400 ) ( 23520 * ) Via1_XY ;
END NETS
END DESIGN
