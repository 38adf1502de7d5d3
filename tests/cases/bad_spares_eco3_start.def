# ----------------------------------------------------------------------------
# bad_spares_eco3_start.def : small design with its spares, before the change
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_spares_eco3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207900 224370 ) ;
ROW ROW_1 asap7sc7p5t 10000 29700 FS DO 741 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 10000 29970 N DO 741 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
    - g_bank\[0\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 65860 2160 ) FN ;
    - g_bank\[1\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 123300 2160 ) FN ;
    - g_bank\[2\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 65860 138216 ) S ;
    - g_bank\[3\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 123300 138216 ) S ;
    - g_bank\[4\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 106580 2160 ) N ;
    - g_bank\[5\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 164020 2160 ) N ;
    - g_bank\[6\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 106580 138216 ) FS ;
    - g_bank\[7\].u_bank_port.u_sram_bank.u_sram fakeram_256x128 + FIXED ( 164020 138216 ) FS ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 29865 27000 ) N ;
    - input10 BUFx2_ASAP7_75t_R + PLACED ( 40000 27270 ) N ;
    - input11 BUFx2_ASAP7_75t_R + PLACED ( 30000 27270 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 41000 27540 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 42000 27540 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 43000 27540 ) N ;
    - u_apb_regs.read_data\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 41000 27810 ) N ;
    - u_apb_regs.read_data\[1\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 43000 27810 ) N ;
    - u_apb_regs.status\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 45000 27810 ) N ;
    - eco2_spare_c01_tie TIELOx1_ASAP7_75t_R + PLACED ( 19919 29865 ) N ;
    - eco2_spare_c01_inv0 INVx1_ASAP7_75t_R + PLACED ( 19919 29865 ) N ;
    - eco2_spare_c01_inv1 INVx1_ASAP7_75t_R + PLACED ( 19919 29865 ) N ;
    - eco2_spare_c01_ao210 AO21x1_ASAP7_75t_R + PLACED ( 19838 29865 ) N ;
    - eco2_spare_c01_and20 AND2x2_ASAP7_75t_R + PLACED ( 19838 29865 ) N ;
    - eco2_spare_c01_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 19325 29865 ) N ;
    - eco2_revision_high0 TIEHIx1_ASAP7_75t_R + PLACED ( 39919 29865 ) N ;
    - eco2_revision_low0 TIELOx1_ASAP7_75t_R + PLACED ( 39919 29865 ) N ;
    - eco2_revision_high1 TIEHIx1_ASAP7_75t_R + PLACED ( 39919 29865 ) N ;
    - eco2_revision_low1 TIELOx1_ASAP7_75t_R + PLACED ( 39919 29865 ) N ;
    - eco2_revision_select AND2x2_ASAP7_75t_R + PLACED ( 39838 29865 ) N ;
    - eco2_revision_select_inv INVx1_ASAP7_75t_R + PLACED ( 39919 29865 ) N ;
    - eco2_revision_mux0 AO22x1_ASAP7_75t_R + PLACED ( 39757 29865 ) N ;
    - eco2_revision_mux1 AO22x1_ASAP7_75t_R + PLACED ( 39757 29865 ) N ;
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
NETS 23 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_0 Y ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ CLK ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ CLK )
      ( u_apb_regs.status\[0\]$_SDFF_PP0_ CLK ) ( eco2_spare_c01_flop0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( input11 A ) + USE SIGNAL ;
    - net100 ( input11 Y ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ SE ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ SE )
      ( u_apb_regs.status\[0\]$_SDFF_PP0_ SE ) ( eco2_spare_c01_flop0 SE ) + USE SIGNAL ;
    - apb_paddr[2] ( PIN apb_paddr[2] ) ( input10 A ) + USE SIGNAL ;
    - net10 ( input10 Y ) ( eco2_revision_select A ) + USE SIGNAL ;
    - apb_pwdata[0] ( PIN apb_pwdata[0] ) ( _100_ A ) + USE SIGNAL ;
    - apb_pwdata[1] ( PIN apb_pwdata[1] ) ( _101_ A ) ( _102_ A ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _000001_ ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ QN ) ( eco2_spare_c01_flop0 SI ) + USE SIGNAL ;
    - eco2_spare_c01_flop0_scan ( eco2_spare_c01_flop0 QN ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _000002_ ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ QN ) ( u_apb_regs.status\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - scan_out ( u_apb_regs.status\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out ) + USE SIGNAL ;
    - eco2_revision_bit0 ( eco2_revision_low0 L ) ( eco2_revision_mux0 A2 ) + USE SIGNAL ;
    - eco2_revision_bit1 ( eco2_revision_high1 H ) ( eco2_revision_mux1 A2 ) + USE SIGNAL ;
    - eco2_revision_select_net ( eco2_revision_select Y ) ( eco2_revision_select_inv A ) ( eco2_revision_mux0 A1 )
      ( eco2_revision_mux1 A1 ) + USE SIGNAL ;
    - eco2_revision_select_inv_net ( eco2_revision_select_inv Y ) ( eco2_revision_mux0 B1 ) ( eco2_revision_mux1 B1 ) + USE SIGNAL ;
    - eco2_revision_mux0_net ( eco2_revision_mux0 Y ) ( u_apb_regs.read_data\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - eco2_revision_mux1_net ( eco2_revision_mux1 Y ) ( u_apb_regs.read_data\[1\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - _000100_ ( _100_ Y ) ( eco2_revision_mux0 B2 ) ( eco2_revision_select B ) + USE SIGNAL ;
    - _000101_ ( _101_ Y ) ( eco2_revision_mux1 B2 ) + USE SIGNAL ;
    - _000102_ ( _102_ Y ) ( u_apb_regs.status\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - eco2_spare_c01_tie_net ( eco2_spare_c01_tie L ) ( eco2_spare_c01_inv0 A ) ( eco2_spare_c01_inv1 A )
      ( eco2_spare_c01_ao210 A1 ) ( eco2_spare_c01_ao210 A2 ) ( eco2_spare_c01_ao210 B ) ( eco2_spare_c01_and20 A )
      ( eco2_spare_c01_and20 B ) ( eco2_spare_c01_flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
