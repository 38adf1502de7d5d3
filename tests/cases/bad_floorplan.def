# bad_floorplan.def : a floorplan that breaks the floorplan and scan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harq_combiner ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184032 224370 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_814_1 asap7sc7p5t 2160 221940 N DO 3320 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - g_bank\[0\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 41992 2160 ) N ;
    - g_bank\[4\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 82712 2160 ) FN ;
    - g_bank\[1\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 99432 2160 ) FN ;
    - g_bank\[5\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 140152 2160 ) N ;
    - g_bank\[2\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 41992 138216 ) S ;
    - g_bank\[6\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 82712 138216 ) FS ;
    - g_bank\[3\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 99432 138216 ) S ;
    - g_bank\[7\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 140152 138216 ) FS ;
    - halo_flop SDFHx1_ASAP7_75t_R + PLACED ( 117000 40000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - llr_tdata[0] + NET llr_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 184020 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 12 ) N ;
END PINS
NETS 3 ;
    - llr_tdata[0] ( PIN llr_tdata[0] ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( halo_flop QN ) ;
END NETS
END DESIGN
