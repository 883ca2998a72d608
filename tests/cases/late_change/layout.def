VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rsd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - _1_ NAND2x1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - r1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - r2$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - _3_ INVx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 500 1350 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 3000 1350 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( r1$_DFF_P_ CLK ) ( r2$_DFF_P_ CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( _1_ B ) + USE SIGNAL ;
    - b ( PIN b ) ( _1_ A ) + USE SIGNAL ;
    - c ( PIN c ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( r1$_DFF_P_ D ) + USE SIGNAL ;
    - q1 ( r1$_DFF_P_ QN ) ( hold1 A ) ( r2$_DFF_P_ SI ) + USE SIGNAL ;
    - q1b ( hold1 Y ) ( _2_ A ) + USE SIGNAL ;
    - n2 ( _2_ Y ) ( r2$_DFF_P_ D ) + USE SIGNAL ;
    - q2 ( r2$_DFF_P_ QN ) ( _3_ A ) + USE SIGNAL ;
    - y ( _3_ Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
