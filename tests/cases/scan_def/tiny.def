VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_core.count\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - chain_inverter INVx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_core.count\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - u_core.state$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - u_axi.word\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_axi.word\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - scan_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_core.flag$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
END COMPONENTS
PINS 7 ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
