# Floorplan check input: tcu_order fill ports, each driven by its own bank at its own edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu_order ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162160 134460 ) ;
COMPONENTS 26 ;
    - north_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 127980 ) N ;
    - north_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 72000 127980 ) N ;
    - north_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 74000 127980 ) N ;
    - north_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 76000 127980 ) N ;
    - north_inverter_0 INVx1_ASAP7_75t_L + PLACED ( 70000 130140 ) N ;
    - north_inverter_1 INVx1_ASAP7_75t_L + PLACED ( 72000 130140 ) N ;
    - north_inverter_2 INVx1_ASAP7_75t_L + PLACED ( 74000 130140 ) N ;
    - north_inverter_3 INVx1_ASAP7_75t_L + PLACED ( 76000 130140 ) N ;
    - north_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 70000 132030 ) N ;
    - north_buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 72000 132030 ) N ;
    - north_buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 74000 132030 ) N ;
    - north_buffer_3 BUFx4_ASAP7_75t_L + PLACED ( 76000 132030 ) N ;
    - south_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 80000 6210 ) N ;
    - south_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 82000 6210 ) N ;
    - south_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 84000 6210 ) N ;
    - south_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 86000 6210 ) N ;
    - south_inverter_0 INVx1_ASAP7_75t_L + PLACED ( 80000 4050 ) N ;
    - south_inverter_1 INVx1_ASAP7_75t_L + PLACED ( 82000 4050 ) N ;
    - south_inverter_2 INVx1_ASAP7_75t_L + PLACED ( 84000 4050 ) N ;
    - south_inverter_3 INVx1_ASAP7_75t_L + PLACED ( 86000 4050 ) N ;
    - south_buffer_0 BUFx4_ASAP7_75t_L + PLACED ( 80000 1890 ) N ;
    - south_buffer_1 BUFx4_ASAP7_75t_L + PLACED ( 82000 1890 ) N ;
    - south_buffer_2 BUFx4_ASAP7_75t_L + PLACED ( 84000 1890 ) N ;
    - south_buffer_3 BUFx4_ASAP7_75t_L + PLACED ( 86000 1890 ) N ;
    - north_gate ICGx1_ASAP7_75t_L + PLACED ( 60000 125820 ) N ;
    - south_gate ICGx1_ASAP7_75t_L + PLACED ( 60000 8370 ) N ;
END COMPONENTS
PINS 8 ;
    - fill_data[0] + NET fill_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70008 134418 ) N ;
    - fill_data[1] + NET fill_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72024 134418 ) N ;
    - fill_slot[0] + NET fill_slot[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 74040 134418 ) N ;
    - fill_last + NET fill_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 76008 134418 ) N ;
    - fill_south_data[0] + NET fill_south_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80016 42 ) N ;
    - fill_south_data[1] + NET fill_south_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82032 42 ) N ;
    - fill_south_slot[0] + NET fill_south_slot[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 84000 42 ) N ;
    - fill_south_last + NET fill_south_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86016 42 ) N ;
END PINS
NETS 26 ;
    - north_q_0 ( north_flop_0 QN ) ( north_inverter_0 A ) ;
    - north_q_1 ( north_flop_1 QN ) ( north_inverter_1 A ) ;
    - north_q_2 ( north_flop_2 QN ) ( north_inverter_2 A ) ;
    - north_q_3 ( north_flop_3 QN ) ( north_inverter_3 A ) ;
    - north_bit_0 ( north_inverter_0 Y ) ( north_buffer_0 A ) ;
    - north_bit_1 ( north_inverter_1 Y ) ( north_buffer_1 A ) ;
    - north_bit_2 ( north_inverter_2 Y ) ( north_buffer_2 A ) ;
    - north_bit_3 ( north_inverter_3 Y ) ( north_buffer_3 A ) ;
    - fill_data[0] ( PIN fill_data[0] ) ( north_buffer_0 Y ) ;
    - fill_data[1] ( PIN fill_data[1] ) ( north_buffer_1 Y ) ;
    - fill_slot[0] ( PIN fill_slot[0] ) ( north_buffer_2 Y ) ;
    - fill_last ( PIN fill_last ) ( north_buffer_3 Y ) ;
    - south_q_0 ( south_flop_0 QN ) ( south_inverter_0 A ) ;
    - south_q_1 ( south_flop_1 QN ) ( south_inverter_1 A ) ;
    - south_q_2 ( south_flop_2 QN ) ( south_inverter_2 A ) ;
    - south_q_3 ( south_flop_3 QN ) ( south_inverter_3 A ) ;
    - south_bit_0 ( south_inverter_0 Y ) ( south_buffer_0 A ) ;
    - south_bit_1 ( south_inverter_1 Y ) ( south_buffer_1 A ) ;
    - south_bit_2 ( south_inverter_2 Y ) ( south_buffer_2 A ) ;
    - south_bit_3 ( south_inverter_3 Y ) ( south_buffer_3 A ) ;
    - fill_south_data[0] ( PIN fill_south_data[0] ) ( south_buffer_0 Y ) ;
    - fill_south_data[1] ( PIN fill_south_data[1] ) ( south_buffer_1 Y ) ;
    - fill_south_slot[0] ( PIN fill_south_slot[0] ) ( south_buffer_2 Y ) ;
    - fill_south_last ( PIN fill_south_last ) ( south_buffer_3 Y ) ;
    - north_clock ( north_gate GCLK ) ( north_flop_0 CLK ) ( north_flop_1 CLK ) ( north_flop_2 CLK ) ( north_flop_3 CLK ) ;
    - south_clock ( south_gate GCLK ) ( south_flop_0 CLK ) ( south_flop_1 CLK ) ( south_flop_2 CLK ) ( south_flop_3 CLK ) ;
END NETS
END DESIGN
