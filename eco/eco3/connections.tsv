# ----------------------------------------------------------------------------
# connections.tsv : pins that ECO 3 moves on the 1.3 database
# ----------------------------------------------------------------------------
# Each row moves one pin from the net it has in release 1.3 (- for none) to
# another (- for none). Nets named eco3_* are new. The spares are those of
# cluster c02; tie0 and tie1 are both tie-low nets of that cluster.
instance	pin	from	to
eco2_spare_c02_ao330	A1	eco2_spare_c02_tie0_net	_015289_
eco2_spare_c02_ao330	A2	eco2_spare_c02_tie0_net	_015495_
eco2_spare_c02_ao330	A3	eco2_spare_c02_tie0_net	_014374_
eco2_spare_c02_ao330	B1	eco2_spare_c02_tie0_net	net33005
eco2_spare_c02_ao330	B2	eco2_spare_c02_tie0_net	_015291_
eco2_spare_c02_ao330	B3	eco2_spare_c02_tie0_net	_015293_
eco2_spare_c02_ao330	Y	-	eco3_read_only_pair
eco2_spare_c02_inv4	A	eco2_spare_c02_tie1_net	eco1__015408_
eco2_spare_c02_inv4	Y	-	eco3_read_only_latency
eco2_spare_c02_ao210	A1	eco2_spare_c02_tie1_net	eco3_read_only_pair
eco2_spare_c02_ao210	A2	eco2_spare_c02_tie1_net	eco3_read_only_pair
eco2_spare_c02_ao210	B	eco2_spare_c02_tie1_net	eco3_read_only_latency
eco2_spare_c02_ao210	Y	-	eco3_read_only_word
eco2_spare_c02_ao320	A1	eco2_spare_c02_tie1_net	_039533_
eco2_spare_c02_ao320	A2	eco2_spare_c02_tie1_net	_039380_
eco2_spare_c02_ao320	A3	eco2_spare_c02_tie1_net	eco3_read_only_word
eco2_spare_c02_ao320	B1	eco2_spare_c02_tie1_net	_039576_
eco2_spare_c02_ao320	B2	eco2_spare_c02_tie1_net	_039576_
eco2_spare_c02_ao320	Y	-	eco3_refused_busy_next
eco2_spare_c02_ao321	A1	eco2_spare_c02_tie1_net	_039533_
eco2_spare_c02_ao321	A2	eco2_spare_c02_tie1_net	_039380_
eco2_spare_c02_ao321	A3	eco2_spare_c02_tie1_net	eco3_read_only_word
eco2_spare_c02_ao321	B1	eco2_spare_c02_tie1_net	_055320_
eco2_spare_c02_ao321	B2	eco2_spare_c02_tie1_net	_055320_
eco2_spare_c02_ao321	Y	-	eco3_refused_next
u_apb_regs.refused_busy$_SDFFE_PP0P_	D	_039576_	eco3_refused_busy_next
u_apb_regs.refused$_SDFFE_PP0P_	D	_055320_	eco3_refused_next
eco2_revision_low0	L	eco2_revision_bit0	-
eco2_revision_high0	H	-	eco2_revision_bit0
