# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 straps
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 and M9 lie under the bumps (VDD and VSS alternating at 40 um). The M9
# straps are the block's supply pins. They run north to south, and the rows of
# bumps of one net lie 80 um apart, so the current of a cell between them
# travels up to 40 um along M9, which is thin. The straps are therefore of the
# deck's widest M9 (2 um), VDD and VSS alternating every 10 um, so that each
# net has a strap every 20 um: from the bumps, one 1.6 um strap a net every
# 40 um dropped 1.96% of the 2% limit on VDD (run i01), one 2 um strap 1.84%
# (run i01b), and 2 um straps every 20 um 1.50% (run i02). A bump lands on a
# strap of its net wherever its centre lies within 7 um of one, 14 um in
# every 20.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 9.456 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 8.4   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 8.0   -pitch 20.0 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants wider via spacing than the default arrays give on V6
# and V8, so these two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Each SRAM has horizontal M4 supply pins across its width. M5 straps over
# the macro join them and meet the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
