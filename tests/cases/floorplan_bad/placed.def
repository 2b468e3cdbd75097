VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibaneta_lq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2538 2700 N DO 648 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2538 2970 FS DO 648 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2538 36990 N DO 648 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_datapath.g_thread\[0\].g_bank\[0\].u_bank.u_line.u_macro fakeregfile_32x46 + FIXED ( 12000 10000 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2538 2700 ) N ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 11000 12000 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_rst_sync.stage1 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 21000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 22000 ) N ;
    - wb0_valid + NET wb0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39988 23000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first_q CLK ) ( second_q CLK ) ( u_rst_sync.stage1 CLK ) ( plain_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) + USE SIGNAL ;
    - first_out ( first_q QN ) ( u_rst_sync.stage1 D ) + USE SIGNAL ;
    - second_in ( u_rst_sync.stage1 QN ) ( second_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
