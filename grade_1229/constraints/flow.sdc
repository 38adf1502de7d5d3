# ----------------------------------------------------------------------------
# flow.sdc : layout constraints, functional mode with shift enable free
# ----------------------------------------------------------------------------
source constraints/func.sdc

# The layout leaves scan_en free so that shift paths get hold repair as well.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
