VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcf_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 12 ;
    - u_bank0 fakeram7_256x32 + FIXED ( 2160 50000 ) FN ;
    - u_bank1 fakeram7_256x32 + FIXED ( 16520 50000 ) N ;
    - u_bank2 fakeram7_256x32 + FIXED ( 30240 50000 ) N ;
    - u_bank3 fakeram7_256x32 + FIXED ( 44600 50000 ) N ;
    - u_cmd.q0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
    - u_cmd.q1 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 10000 ) N ;
    - u_setup.add0 BUFx2_ASAP7_75t_SL + PLACED ( 7000 10000 ) N ;
    - u_setup.add1 BUFx2_ASAP7_75t_SL + PLACED ( 8000 10000 ) N ;
    - u_setup.add2 BUFx2_ASAP7_75t_SL + PLACED ( 9000 10000 ) N ;
    - u_setup.inv0 INVx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_bank_near INVx1_ASAP7_75t_R + PLACED ( 11000 50270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 10008 0 ) N ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 0 )
        + PLACED ( 20016 100000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 5004 0 ) N ;
END PINS
END DESIGN
