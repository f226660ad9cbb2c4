# Late change check input: base revision, two routed clock nets and one signal net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 227070 341820 ) ;
NETS 3 ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( clkbuf_leaf_0_clk_core A ) + USE CLOCK
      + ROUTED M5 ( 18000 150000 ) ( * 158000 ) ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core Y ) ( u_top_reg_0 CLK ) ( u_top_reg_1 CLK ) + USE CLOCK
      + ROUTED M4 ( 20000 158000 ) ( 24000 * )
      NEW M5 ( 24000 158000 ) ( * 162000 ) VIA45_1_2_58_58
      NEW M4 ( 24000 162000 ) ( 26000 * ) ;
    - net12 ( u_top_cell_0 Y ) ( u_top_cell_1 A ) + USE SIGNAL
      + ROUTED M2 ( 20100 158100 ) ( 20300 * ) ;
END NETS
END DESIGN
