# Late change check input: ECO revision, clock wires as the base's in another encoding and one signal net rerouted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 227070 341820 ) ;
NETS 4 ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( clkbuf_leaf_0_clk_core A ) + USE CLOCK
      + ROUTED M5 ( 18000 150000 ) ( * 154000 )
      NEW M5 ( 18000 154000 ) ( * 158000 ) ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core Y ) ( u_top_reg_0 CLK ) ( u_top_reg_1 CLK ) + USE CLOCK
      + ROUTED M4 ( 24000 158000 ) ( 20000 * )
      NEW M4 ( 24000 162000 ) ( 26000 * )
      NEW M5 ( 24000 158000 ) ( * 162000 ) VIA45_1_2_58_58 ;
    - net12 ( u_top_cell_0 Y ) ( u_top_cell_1 A ) + USE SIGNAL
      + ROUTED M2 ( 20100 158100 ) ( 20200 * )
      NEW M3 ( 20200 158100 ) ( * 158500 ) ;
    - eco_pin_net_0 ( eco_pin_repeater_0 Y ) ( u_top_cell_1 B ) + USE SIGNAL
      + ROUTED M2 ( 20300 158300 ) ( 20500 * ) ;
END NETS
END DESIGN
