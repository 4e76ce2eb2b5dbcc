VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mla_head ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 173880 180000 ) ;
COMPONENTS 17 ;
    - u_lat0.u_ram fakeram_256x128 + FIXED ( 540 89340 ) FN ;
    - u_lat1.u_ram fakeram_256x128 + FIXED ( 540 5340 ) FN ;
    - u_wgt0.u_ram fakeram_256x128 + FIXED ( 37260 89340 ) FN ;
    - u_wgt1.u_ram fakeram_256x128 + FIXED ( 37260 5340 ) FN ;
    - u_wgt2.u_ram fakeram_256x128 + FIXED ( 119880 89340 ) FN ;
    - u_wgt3.u_ram fakeram_256x128 + FIXED ( 119880 5340 ) N ;
    - u_kv0.u_ram fakeram_256x64 + FIXED ( 156600 131340 ) N ;
    - u_kv1.u_ram fakeram_256x64 + FIXED ( 156600 89340 ) N ;
    - u_acc0.u_ram fakeram_256x64 + FIXED ( 156600 47340 ) N ;
    - u_acc1.u_ram fakeram_256x64 + FIXED ( 156600 5340 ) N ;
    - u_wscale.u_ram fakeram7_128x64 + FIXED ( 78570 151740 ) N ;
    - u_qry.u_ram fakeram7_128x64 + FIXED ( 78570 130140 ) N ;
    - chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 62000 20000 ) N ;
    - chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 64000 20000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 66000 20000 ) N ;
    - too_close BUFx2_ASAP7_75t_R + PLACED ( 54500 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 40000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 80000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 80200 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 90000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 90200 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 100000 180000 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) + USE SIGNAL ;
    - n0 ( chain0_a QN ) ( chain0_b SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) + USE SIGNAL ;
    - scan_out[1] ( chain1_a QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain1_a CLK ) ( plain_flop CLK ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) ( too_close Y ) + USE SIGNAL ;
END NETS
END DESIGN
