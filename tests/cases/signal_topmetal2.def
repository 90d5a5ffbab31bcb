# Signal port a on TopMetal2 at its bond pad, and net core_a with a TopVia2 and a TopMetal2 wire;
# the VDD port, stripe and via on TopMetal2 are allowed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN signal_topmetal2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
VIAS 1 ;
    - via6_7_6000_6000 + VIARULE viagen67 + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2
      + CUTSPACING 1060 1060 + ENCLOSURE 500 500 550 550 + ROWCOL 2 2 ;
END VIAS
COMPONENTS 5 ;
    - IO_BOND_pad_a bondpad_70x70 + FIXED ( 70000 200000 ) N ;
    - pad_a sg13g2_IOPadIn + FIXED ( 140000 195000 ) N ;
    - IO_BOND_pad_vdd bondpad_70x70 + FIXED ( 70000 300000 ) N ;
    - pad_vdd sg13g2_IOPadVdd + FIXED ( 140000 295000 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 300000 300000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 335000 ) N ;
    - a + NET a + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 235000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( pad_vdd vdd ) ( IO_BOND_pad_vdd pad ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 250000 100000 ) ( 250000 500000 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 100000 400000 ) ( 250000 400000 ) via6_7_6000_6000 ;
    - a ( PIN a ) ( pad_a pad ) ( IO_BOND_pad_a pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 1 ;
    - core_a ( pad_a p2c ) ( u_buf A ) + USE SIGNAL
      + ROUTED TopMetal1 ( 200000 240000 ) ( 300000 * ) TopVia2EWNS
      NEW TopMetal2 ( 300000 240000 ) ( 300000 300000 ) ;
END NETS
END DESIGN
