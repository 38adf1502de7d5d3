# ----------------------------------------------------------------------------
# connections.tsv : pins that ECO 4 moves on the 1.4 database
# ----------------------------------------------------------------------------
# Each row moves one pin from the net it has in release 1.4 (- for none) to
# another (- for none). Nets named eco4_* are new. The spares are those of
# cluster c05; tie0 and tie1 are both tie-low nets of their cluster.
instance	pin	from	to
_085409_	A	_039374_	eco2_spare_c05_tie0_net
_085400_	B	_039370_	eco2_spare_c05_tie0_net
_085410_	A	_039374_	eco2_spare_c05_tie0_net
_085401_	B	_039370_	eco2_spare_c05_tie0_net
_085408_	A	_039374_	eco2_spare_c05_tie0_net
_085399_	B	_039370_	eco2_spare_c05_tie0_net
_085411_	A	net34403	eco2_spare_c02_tie0_net
_084432_	B	_039370_	eco2_spare_c02_tie0_net
eco2_spare_c05_flop0	CLK	clknet_leaf_0__014337_	clknet_leaf_13__014345_
eco2_spare_c05_flop0	D	eco2_spare_c05_tie0_net	eco4_keep_next
eco2_spare_c05_inv0	A	eco2_spare_c05_tie0_net	eco2_spare_c05_flop0_shift
eco2_spare_c05_inv0	Y	-	eco4_keep
eco2_spare_c05_inv1	A	eco2_spare_c05_tie0_net	_012609_
eco2_spare_c05_inv1	Y	-	eco4_waiting
eco2_spare_c05_inv2	A	eco2_spare_c05_tie1_net	_050974_
eco2_spare_c05_inv2	Y	-	eco4_start_n
eco2_spare_c05_ao320	A1	eco2_spare_c05_tie1_net	eco4_keep
eco2_spare_c05_ao320	A2	eco2_spare_c05_tie1_net	net35256
eco2_spare_c05_ao320	A3	eco2_spare_c05_tie1_net	eco4_start_n
eco2_spare_c05_ao320	B1	eco2_spare_c05_tie1_net	_047063_
eco2_spare_c05_ao320	B2	eco2_spare_c05_tie1_net	_012609_
eco2_spare_c05_ao320	Y	-	eco4_keep_next
eco2_spare_c05_ao210	A1	eco2_spare_c05_tie1_net	_012609_
eco2_spare_c05_ao210	A2	eco2_spare_c05_tie1_net	_012609_
eco2_spare_c05_ao210	B	eco2_spare_c05_tie1_net	eco4_keep
eco2_spare_c05_ao210	Y	-	eco4_take_n
_060901_	B2	_012609_	eco4_take_n
_095150_	A	_012609_	eco4_take_n
eco2_spare_c05_ao321	A1	eco2_spare_c05_tie1_net	eco4_waiting
eco2_spare_c05_ao321	A2	eco2_spare_c05_tie1_net	eco4_keep
eco2_spare_c05_ao321	A3	eco2_spare_c05_tie1_net	_050974_
eco2_spare_c05_ao321	B1	eco2_spare_c05_tie1_net	_050972_
eco2_spare_c05_ao321	B2	eco2_spare_c05_tie1_net	_050972_
eco2_spare_c05_ao321	Y	-	eco4_waiting_next
u_desc_unit.waiting_flag$_SDFFE_PP0P_	D	_050972_	eco4_waiting_next
eco2_revision_low3	L	eco2_revision_bit3	-
eco2_revision_high3	H	-	eco2_revision_bit3
