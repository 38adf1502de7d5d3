# ----------------------------------------------------------------------------
# shut_pins.tsv : pins a branch cannot reach with their net held
# ----------------------------------------------------------------------------
pin	net	fault
_095160_/B	net35256	no access point
u_desc_unit.block_start_pulse$_SDFF_PP0_/D	_050974_	M2 short and end of line against the held net
u_desc_unit.abandoned_pulse$_SDFF_PP0_/D	_047063_	M2 short against the held net
eco2_spare_c02_flop0/D	eco2_spare_c02_tie0_net	M2 short against the held net
