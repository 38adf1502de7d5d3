# ----------------------------------------------------------------------------
# bad_spares_start.def : small design before the spare cells
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207900 224370 ) ;
COMPONENTS 9 ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 29865 27000 ) N ;
    - input10 BUFx2_ASAP7_75t_R + PLACED ( 40000 27270 ) N ;
    - input11 BUFx2_ASAP7_75t_R + PLACED ( 30000 27270 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 41000 27540 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 42000 27540 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 43000 27540 ) N ;
    - u_apb_regs.read_data\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 41000 27810 ) N ;
    - u_apb_regs.read_data\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 43000 27810 ) N ;
    - u_apb_regs.status\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 45000 27810 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_0 Y ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ CLK ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ CLK )
      ( u_apb_regs.status\[0\]$_SDFF_PP0_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input11 A ) + USE SIGNAL ;
    - net100 ( input11 Y ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ SE ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ SE )
      ( u_apb_regs.status\[0\]$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - apb_paddr[2] ( PIN apb_paddr[2] ) ( input10 A ) + USE SIGNAL ;
    - net10 ( input10 Y ) + USE SIGNAL ;
    - apb_pwdata[0] ( PIN apb_pwdata[0] ) ( _100_ A ) + USE SIGNAL ;
    - apb_pwdata[1] ( PIN apb_pwdata[1] ) ( _101_ A ) ( _102_ A ) + USE SIGNAL ;
    - _000100_ ( _100_ Y ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - _000101_ ( _101_ Y ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - _000102_ ( _102_ Y ) ( u_apb_regs.status\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _000001_ ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ QN ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _000002_ ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ QN ) ( u_apb_regs.status\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out ( u_apb_regs.status\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS
END DESIGN
