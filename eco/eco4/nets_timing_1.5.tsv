# written by flow/metal_eco_timing.tcl from 6_final.odb of release 1.5, flow extraction
net	pin	direction	corner	setup_ps	hold_ps	slew_ps	net_load_ff
_012609_	_091152_/A	input	slow	589.28	127.34	89.54	3.974
_012609_	_091152_/A	input	fast	737.66	41.59	89.54	4.446
_012609_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/QN	output	slow	323.68	78.95	89.53	3.974
_012609_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/QN	output	fast	598.11	26.82	89.53	4.446
_012609_	hold44565/A	input	slow	689.54	78.95	89.53	3.974
_012609_	hold44565/A	input	fast	787.29	26.82	89.53	4.446
_012609_	eco2_spare_c05_inv1/A	input	slow	640.71	148.25	89.58	3.974
_012609_	eco2_spare_c05_inv1/A	input	fast	763.28	63.77	89.58	4.446
_012609_	eco2_spare_c05_ao320/B2	input	slow	662.36	129.75	89.58	3.974
_012609_	eco2_spare_c05_ao320/B2	input	fast	773.3	55.01	89.58	4.446
_012609_	eco2_spare_c05_ao210/A1	input	slow	323.68	272.55	89.59	3.974
_012609_	eco2_spare_c05_ao210/A1	input	fast	598.11	133.5	89.59	4.446
_012609_	eco2_spare_c05_ao210/A2	input	slow	326.18	273.2	89.59	3.974
_012609_	eco2_spare_c05_ao210/A2	input	fast	599.87	132.75	89.59	4.446
_039370_	_085405_/B	input	slow	9615.68	228.82	73.58	10.646
_039370_	_085405_/B	input	fast	9801.69	98.72	73.58	11.336
_039370_	_085398_/B	input	slow	9615.34	229.22	73.56	10.646
_039370_	_085398_/B	input	fast	9801.62	98.77	73.56	11.336
_039370_	_085307_/B	input	slow	9584.85	238.21	73.40	10.646
_039370_	_085307_/B	input	fast	9789.21	109.59	73.40	11.336
_039370_	_085306_/B	input	slow	9584.62	238.42	73.40	10.646
_039370_	_085306_/B	input	fast	9789.1	109.69	73.40	11.336
_039370_	_085293_/A	input	slow	9490.96	345.98	73.55	10.646
_039370_	_085293_/A	input	fast	9743.13	162.76	73.55	11.336
_039370_	_084375_/B	input	slow	9584.88	238.79	73.37	10.646
_039370_	_084375_/B	input	fast	9788.86	110.49	73.37	11.336
_039370_	_084359_/B	input	slow	9578.81	242.25	73.38	10.646
_039370_	_084359_/B	input	fast	9785.72	112.53	73.38	11.336
_039370_	_084358_/B	input	slow	9582.97	241.76	73.40	10.646
_039370_	_084358_/B	input	fast	9787.46	113.04	73.40	11.336
_039370_	_084301_/B	input	slow	9503.64	334.0	73.22	10.646
_039370_	_084301_/B	input	fast	9750.99	154.51	73.22	11.336
_039370_	_084299_/B	input	slow	9502.95	334.34	73.22	10.646
_039370_	_084299_/B	input	fast	9750.81	154.62	73.22	11.336
_039370_	_084297_/B	input	slow	9504.08	333.49	73.20	10.646
_039370_	_084297_/B	input	fast	9751.36	154.06	73.20	11.336
_039370_	_084274_/Y	output	slow	9490.96	228.82	73.16	10.646
_039370_	_084274_/Y	output	fast	9743.13	98.72	73.16	11.336
_039374_	_084278_/Y	output	slow	9240.66	377.82	47.31	1.821
_039374_	_084278_/Y	output	fast	9615.24	174.12	47.31	2.025
_039374_	_085407_/A	input	slow	9422.71	377.82	47.31	1.821
_039374_	_085407_/A	input	fast	9708.19	174.12	47.31	2.025
_039374_	load_slew34403/A	input	slow	9240.66	444.24	47.31	1.821
_039374_	load_slew34403/A	input	fast	9615.24	206.22	47.31	2.025
_047063_	_091589_/Y	output	slow	129.69	182.4	34.01	4.229
_047063_	_091589_/Y	output	fast	480.03	82.85	34.01	4.361
_047063_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/D	input	slow	172.66	182.4	34.10	4.229
_047063_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/D	input	fast	499.77	82.85	34.10	4.361
_047063_	eco2_spare_c05_ao320/B1	input	slow	129.69	211.39	34.03	4.229
_047063_	eco2_spare_c05_ao320/B1	input	fast	480.03	95.27	34.03	4.361
_050972_	_095160_/Y	output	slow	114.27	175.06	24.62	1.868
_050972_	_095160_/Y	output	fast	468.45	77.58	24.62	1.965
_050972_	eco2_spare_c05_ao321/B1	input	slow	115.26	175.06	24.65	1.868
_050972_	eco2_spare_c05_ao321/B1	input	fast	469.14	77.58	24.65	1.965
_050972_	eco2_spare_c05_ao321/B2	input	slow	114.27	175.62	24.65	1.868
_050972_	eco2_spare_c05_ao321/B2	input	fast	468.45	78.05	24.65	1.965
_050974_	_099433_/B	input	slow	131.9	238.03	42.37	5.415
_050974_	_099433_/B	input	fast	479.15	114.89	42.37	5.785
_050974_	_095162_/Y	output	slow	95.7	223.9	42.36	5.415
_050974_	_095162_/Y	output	fast	463.29	108.66	42.36	5.785
_050974_	u_desc_unit.block_start_pulse$_SDFF_PP0_/D	input	slow	146.98	223.9	42.43	5.415
_050974_	u_desc_unit.block_start_pulse$_SDFF_PP0_/D	input	fast	486.17	108.66	42.43	5.785
_050974_	eco2_spare_c05_inv2/A	input	slow	95.7	281.64	42.55	5.415
_050974_	eco2_spare_c05_inv2/A	input	fast	463.29	129.16	42.55	5.785
_050974_	eco2_spare_c05_ao321/A3	input	slow	101.69	265.56	42.54	5.415
_050974_	eco2_spare_c05_ao321/A3	input	fast	464.45	128.06	42.54	5.785
clknet_leaf_0__014337_	u_desc_unit.remainder[16]$_DFFE_PP_/CLK	input	slow	207.99	83.84	31.93	6.375
clknet_leaf_0__014337_	u_desc_unit.remainder[16]$_DFFE_PP_/CLK	input	fast	546.11	32.62	31.93	7.384
clknet_leaf_0__014337_	u_desc_unit.remainder[15]$_DFFE_PP_/CLK	input	slow	140.08	62.48	31.94	6.375
clknet_leaf_0__014337_	u_desc_unit.remainder[15]$_DFFE_PP_/CLK	input	fast	514.65	23.82	31.94	7.384
clknet_leaf_0__014337_	u_desc_unit.remainder[17]$_DFFE_PP_/CLK	input	slow	195.91	68.94	31.92	6.375
clknet_leaf_0__014337_	u_desc_unit.remainder[17]$_DFFE_PP_/CLK	input	fast	541.3	23.53	31.92	7.384
clknet_leaf_0__014337_	u_desc_unit.remainder[12]$_DFFE_PP_/CLK	input	slow	77.53	92.9	31.95	6.375
clknet_leaf_0__014337_	u_desc_unit.remainder[12]$_DFFE_PP_/CLK	input	fast	483.36	35.57	31.95	7.384
clknet_leaf_0__014337_	u_desc_unit.remainder[14]$_DFFE_PP_/CLK	input	slow	121.33	72.36	31.90	6.375
clknet_leaf_0__014337_	u_desc_unit.remainder[14]$_DFFE_PP_/CLK	input	fast	504.93	25.44	31.90	7.384
clknet_leaf_0__014337_	u_desc_unit.remainder[18]$_DFFE_PP_/CLK	input	slow	445.11	78.44	31.89	6.375
clknet_leaf_0__014337_	u_desc_unit.remainder[18]$_DFFE_PP_/CLK	input	fast	663.02	29.03	31.89	7.384
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[16]$_DFF_P_/CLK	input	slow	215.57	90.73	31.90	6.375
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[16]$_DFF_P_/CLK	input	fast	550.89	36.17	31.90	7.384
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[15]$_DFF_P_/CLK	input	slow	172.65	71.66	31.89	6.375
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[15]$_DFF_P_/CLK	input	fast	531.31	24.95	31.89	7.384
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[14]$_DFF_P_/CLK	input	slow	147.36	86.94	31.91	6.375
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[14]$_DFF_P_/CLK	input	fast	517.09	33.65	31.91	7.384
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[17]$_DFF_P_/CLK	input	slow	205.05	89.88	31.91	6.375
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[17]$_DFF_P_/CLK	input	fast	546.3	34.76	31.91	7.384
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[18]$_DFF_P_/CLK	input	slow	427.59	60.52	31.92	6.375
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[18]$_DFF_P_/CLK	input	fast	653.92	19.56	31.92	7.384
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[13]$_DFF_P_/CLK	input	slow	164.7	94.39	31.92	6.375
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[13]$_DFF_P_/CLK	input	fast	525.89	37.44	31.92	7.384
clknet_leaf_0__014337_	clkbuf_leaf_0__014337_/Y	output	slow	-	-	31.89	6.375
clknet_leaf_0__014337_	clkbuf_leaf_0__014337_/Y	output	fast	-	-	31.89	7.384
clknet_leaf_13__014345_	clkbuf_leaf_13__014345_/Y	output	slow	-	-	22.98	4.010
clknet_leaf_13__014345_	clkbuf_leaf_13__014345_/Y	output	fast	-	-	22.98	4.515
clknet_leaf_13__014345_	u_desc_unit.accepted_pulse$_SDFF_PP0_/CLK	input	slow	38.26	86.61	22.99	4.010
clknet_leaf_13__014345_	u_desc_unit.accepted_pulse$_SDFF_PP0_/CLK	input	fast	475.06	30.53	22.99	4.515
clknet_leaf_13__014345_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/CLK	input	slow	127.0	132.76	22.99	4.010
clknet_leaf_13__014345_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/CLK	input	fast	485.1	41.28	22.99	4.515
clknet_leaf_13__014345_	u_desc_unit.no_config_pulse$_SDFF_PP0_/CLK	input	slow	122.04	82.06	22.99	4.010
clknet_leaf_13__014345_	u_desc_unit.no_config_pulse$_SDFF_PP0_/CLK	input	fast	482.63	29.89	22.99	4.515
clknet_leaf_13__014345_	u_desc_unit.no_first_pulse$_SDFF_PP0_/CLK	input	slow	118.56	78.1	23.00	4.010
clknet_leaf_13__014345_	u_desc_unit.no_first_pulse$_SDFF_PP0_/CLK	input	fast	481.29	26.37	23.00	4.515
clknet_leaf_13__014345_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/CLK	input	slow	323.68	78.95	23.02	4.010
clknet_leaf_13__014345_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/CLK	input	fast	598.11	26.82	23.02	4.515
clknet_leaf_13__014345_	eco2_spare_c05_flop0/CLK	input	slow	328.06	91.74	23.07	4.010
clknet_leaf_13__014345_	eco2_spare_c05_flop0/CLK	input	fast	600.12	20.53	23.07	4.515
eco2_revision_bit3	eco2_revision_mux3/A2	input	slow	-	-	0.17	0.640
eco2_revision_bit3	eco2_revision_mux3/A2	input	fast	-	-	0.17	0.694
eco2_revision_bit3	eco2_revision_high3/H	output	slow	-	-	0.00	0.640
eco2_revision_bit3	eco2_revision_high3/H	output	fast	-	-	0.00	0.694
eco2_spare_c02_tie0_net	eco2_spare_c02_inv0/A	input	slow	-	-	2.96	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_inv0/A	input	fast	-	-	2.96	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_inv1/A	input	slow	-	-	2.98	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_inv1/A	input	fast	-	-	2.98	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_inv3/A	input	slow	-	-	2.42	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_inv3/A	input	fast	-	-	2.42	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A1	input	slow	-	-	0.89	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A1	input	fast	-	-	0.89	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A2	input	slow	-	-	0.88	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A2	input	fast	-	-	0.88	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B1	input	slow	-	-	0.90	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B1	input	fast	-	-	0.90	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B2	input	slow	-	-	0.90	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B2	input	fast	-	-	0.90	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/C	input	slow	-	-	0.82	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/C	input	fast	-	-	0.82	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A1	input	slow	-	-	2.82	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A1	input	fast	-	-	2.82	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A2	input	slow	-	-	2.81	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A2	input	fast	-	-	2.81	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/B	input	slow	-	-	2.71	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/B	input	fast	-	-	2.71	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_flop0/D	input	slow	-	-	1.48	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_flop0/D	input	fast	-	-	1.48	10.751
eco2_spare_c02_tie0_net	eco2_spare_c02_tie0/L	output	slow	-	-	0.00	9.590
eco2_spare_c02_tie0_net	eco2_spare_c02_tie0/L	output	fast	-	-	0.00	10.751
eco2_spare_c02_tie0_net	_085411_/A	input	slow	-	-	6.76	9.590
eco2_spare_c02_tie0_net	_085411_/A	input	fast	-	-	6.76	10.751
eco2_spare_c02_tie0_net	_084432_/B	input	slow	-	-	6.83	9.590
eco2_spare_c02_tie0_net	_084432_/B	input	fast	-	-	6.83	10.751
eco2_spare_c05_flop0_shift	eco2_spare_c05_flop0/QN	output	slow	328.06	91.74	51.16	1.888
eco2_spare_c05_flop0_shift	eco2_spare_c05_flop0/QN	output	fast	600.12	20.53	51.16	2.081
eco2_spare_c05_flop0_shift	eco2_hold47855/A	input	slow	647.59	91.74	51.17	1.888
eco2_spare_c05_flop0_shift	eco2_hold47855/A	input	fast	772.23	20.53	51.17	2.081
eco2_spare_c05_flop0_shift	eco2_spare_c05_inv0/A	input	slow	328.06	129.74	51.16	1.888
eco2_spare_c05_flop0_shift	eco2_spare_c05_inv0/A	input	fast	600.12	55.91	51.16	2.081
eco2_spare_c05_tie0_net	eco2_spare_c05_inv3/A	input	slow	-	-	1.73	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_inv3/A	input	fast	-	-	1.73	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A1	input	slow	-	-	2.18	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A1	input	fast	-	-	2.18	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A2	input	slow	-	-	2.20	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A2	input	fast	-	-	2.20	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B1	input	slow	-	-	2.08	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B1	input	fast	-	-	2.08	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B2	input	slow	-	-	2.11	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B2	input	fast	-	-	2.11	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/C	input	slow	-	-	1.68	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/C	input	fast	-	-	1.68	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A1	input	slow	-	-	1.59	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A1	input	fast	-	-	1.59	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A2	input	slow	-	-	1.59	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A2	input	fast	-	-	1.59	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A3	input	slow	-	-	1.60	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A3	input	fast	-	-	1.60	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B1	input	slow	-	-	1.49	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B1	input	fast	-	-	1.49	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B2	input	slow	-	-	1.58	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B2	input	fast	-	-	1.58	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B3	input	slow	-	-	1.57	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B3	input	fast	-	-	1.57	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A1	input	slow	-	-	1.72	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A1	input	fast	-	-	1.72	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A2	input	slow	-	-	2.06	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A2	input	fast	-	-	2.06	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/B	input	slow	-	-	2.06	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/B	input	fast	-	-	2.06	12.560
eco2_spare_c05_tie0_net	eco2_spare_c05_tie0/L	output	slow	-	-	0.00	10.895
eco2_spare_c05_tie0_net	eco2_spare_c05_tie0/L	output	fast	-	-	0.00	12.560
eco2_spare_c05_tie0_net	_085409_/A	input	slow	-	-	6.07	10.895
eco2_spare_c05_tie0_net	_085409_/A	input	fast	-	-	6.07	12.560
eco2_spare_c05_tie0_net	_085400_/B	input	slow	-	-	8.15	10.895
eco2_spare_c05_tie0_net	_085400_/B	input	fast	-	-	8.15	12.560
eco2_spare_c05_tie0_net	_085410_/A	input	slow	-	-	4.84	10.895
eco2_spare_c05_tie0_net	_085410_/A	input	fast	-	-	4.84	12.560
eco2_spare_c05_tie0_net	_085401_/B	input	slow	-	-	8.18	10.895
eco2_spare_c05_tie0_net	_085401_/B	input	fast	-	-	8.18	12.560
eco2_spare_c05_tie0_net	_085408_/A	input	slow	-	-	6.93	10.895
eco2_spare_c05_tie0_net	_085408_/A	input	fast	-	-	6.93	12.560
eco2_spare_c05_tie0_net	_085399_/B	input	slow	-	-	8.10	10.895
eco2_spare_c05_tie0_net	_085399_/B	input	fast	-	-	8.10	12.560
eco2_spare_c05_tie1_net	eco2_spare_c05_inv4/A	input	slow	-	-	0.43	1.639
eco2_spare_c05_tie1_net	eco2_spare_c05_inv4/A	input	fast	-	-	0.43	1.952
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/A	input	slow	-	-	0.30	1.639
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/A	input	fast	-	-	0.30	1.952
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/B	input	slow	-	-	0.13	1.639
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/B	input	fast	-	-	0.13	1.952
eco2_spare_c05_tie1_net	eco2_spare_c05_flop1/D	input	slow	-	-	0.39	1.639
eco2_spare_c05_tie1_net	eco2_spare_c05_flop1/D	input	fast	-	-	0.39	1.952
eco2_spare_c05_tie1_net	eco2_spare_c05_tie1/L	output	slow	-	-	0.00	1.639
eco2_spare_c05_tie1_net	eco2_spare_c05_tie1/L	output	fast	-	-	0.00	1.952
eco4_keep	eco2_spare_c05_inv0/Y	output	slow	328.06	129.74	39.65	1.550
eco4_keep	eco2_spare_c05_inv0/Y	output	fast	600.12	55.91	39.65	1.765
eco4_keep	eco2_spare_c05_ao320/A1	input	slow	659.99	129.74	39.65	1.550
eco4_keep	eco2_spare_c05_ao320/A1	input	fast	773.98	55.91	39.65	1.765
eco4_keep	eco2_spare_c05_ao210/B	input	slow	328.06	274.97	39.65	1.550
eco4_keep	eco2_spare_c05_ao210/B	input	fast	600.12	132.69	39.65	1.765
eco4_keep	eco2_spare_c05_ao321/A2	input	slow	653.75	137.47	39.65	1.550
eco4_keep	eco2_spare_c05_ao321/A2	input	fast	770.51	60.0	39.65	1.765
eco4_keep_next	eco2_spare_c05_flop0/D	input	slow	95.7	129.74	23.66	0.675
eco4_keep_next	eco2_spare_c05_flop0/D	input	fast	463.29	55.01	23.66	0.766
eco4_keep_next	eco2_spare_c05_ao320/Y	output	slow	95.7	129.74	23.66	0.675
eco4_keep_next	eco2_spare_c05_ao320/Y	output	fast	463.29	55.01	23.66	0.766
eco4_start_n	eco2_spare_c05_inv2/Y	output	slow	95.7	281.64	19.42	0.557
eco4_start_n	eco2_spare_c05_inv2/Y	output	fast	463.29	129.16	19.42	0.636
eco4_start_n	eco2_spare_c05_ao320/A3	input	slow	95.7	281.64	19.42	0.557
eco4_start_n	eco2_spare_c05_ao320/A3	input	fast	463.29	129.16	19.42	0.636
eco4_take_n	eco2_spare_c05_ao210/Y	output	slow	323.68	272.55	43.13	2.024
eco4_take_n	eco2_spare_c05_ao210/Y	output	fast	598.11	132.69	43.13	2.236
eco4_take_n	_060901_/B2	input	slow	323.68	297.72	43.14	2.024
eco4_take_n	_060901_/B2	input	fast	598.11	139.92	43.14	2.236
eco4_take_n	_095150_/A	input	slow	491.84	272.55	43.15	2.024
eco4_take_n	_095150_/A	input	fast	682.99	132.69	43.15	2.236
eco4_waiting	eco2_spare_c05_inv1/Y	output	slow	640.71	148.25	31.28	0.572
eco4_waiting	eco2_spare_c05_inv1/Y	output	fast	763.28	63.77	31.28	0.627
eco4_waiting	eco2_spare_c05_ao321/A1	input	slow	640.71	148.25	31.28	0.572
eco4_waiting	eco2_spare_c05_ao321/A1	input	fast	763.28	63.77	31.28	0.627
eco4_waiting_next	eco2_spare_c05_ao321/Y	output	slow	101.69	137.47	32.82	1.425
eco4_waiting_next	eco2_spare_c05_ao321/Y	output	fast	464.45	60.0	32.82	1.516
eco4_waiting_next	u_desc_unit.waiting_flag$_SDFFE_PP0P_/D	input	slow	101.69	137.47	32.83	1.425
eco4_waiting_next	u_desc_unit.waiting_flag$_SDFFE_PP0P_/D	input	fast	464.45	60.0	32.83	1.516
net34403	load_slew34403/Y	output	slow	9240.66	444.24	72.91	12.626
net34403	load_slew34403/Y	output	fast	9615.24	206.22	72.91	14.548
net34403	_084381_/A	input	slow	9337.28	445.32	72.94	12.626
net34403	_084381_/A	input	fast	9666.04	206.49	72.94	14.548
net34403	_084279_/A	input	slow	9240.66	517.12	74.01	12.626
net34403	_084279_/A	input	fast	9615.24	244.2	74.01	14.548
net34403	_084371_/A	input	slow	9335.75	446.31	73.92	12.626
net34403	_084371_/A	input	fast	9662.0	209.68	73.92	14.548
net34403	_084372_/A	input	slow	9333.26	447.89	74.94	12.626
net34403	_084372_/A	input	fast	9659.91	210.69	74.94	14.548
net34403	_084373_/A	input	slow	9332.52	448.31	75.09	12.626
net34403	_084373_/A	input	fast	9659.48	210.87	75.09	14.548
net34403	_084382_/A	input	slow	9338.25	444.53	73.15	12.626
net34403	_084382_/A	input	fast	9665.22	206.79	73.15	14.548
net34403	_084390_/A	input	slow	9333.28	447.74	74.79	12.626
net34403	_084390_/A	input	fast	9660.07	210.55	74.79	14.548
net34403	_084391_/A	input	slow	9332.1	448.71	75.16	12.626
net34403	_084391_/A	input	fast	9659.17	211.18	75.16	14.548
net34403	_084392_/A	input	slow	9332.71	448.55	75.15	12.626
net34403	_084392_/A	input	fast	9659.5	211.21	75.15	14.548
net34403	_085302_/A	input	slow	9336.21	445.51	73.68	12.626
net34403	_085302_/A	input	fast	9662.75	208.87	73.68	14.548
net34403	_085303_/A	input	slow	9333.22	448.05	75.31	12.626
net34403	_085303_/A	input	fast	9659.65	210.85	75.31	14.548
net34403	_085304_/A	input	slow	9331.81	448.59	75.30	12.626
net34403	_085304_/A	input	fast	9658.96	211.18	75.30	14.548
net34403	_085305_/A	input	slow	9332.7	448.31	75.31	12.626
net34403	_085305_/A	input	fast	9659.4	210.96	75.31	14.548
net34403	_085308_/A	input	slow	9338.7	444.24	73.01	12.626
net34403	_085308_/A	input	fast	9666.07	206.22	73.01	14.548
net34403	_085309_/A	input	slow	9331.1	449.99	75.23	12.626
net34403	_085309_/A	input	fast	9658.54	212.44	75.23	14.548
net35256	load_slew35256/Y	output	slow	129.99	478.99	75.66	13.030
net35256	load_slew35256/Y	output	fast	471.97	254.69	75.66	13.472
net35256	load_slew35260/A	input	slow	141.48	536.72	75.71	13.030
net35256	load_slew35260/A	input	fast	481.83	281.71	75.71	13.472
net35256	_095160_/B	input	slow	130.57	521.5	76.23	13.030
net35256	_095160_/B	input	fast	472.81	275.58	76.23	13.472
net35256	_099428_/B1	input	slow	183.97	479.57	76.49	13.030
net35256	_099428_/B1	input	fast	499.73	254.96	76.49	13.472
net35256	_099428_/A1	input	slow	181.91	478.99	76.49	13.030
net35256	_099428_/A1	input	fast	498.43	254.69	76.49	13.472
net35256	_095162_/A	input	slow	129.99	497.72	76.49	13.030
net35256	_095162_/A	input	fast	471.97	267.2	76.49	13.472
net35256	eco2_spare_c05_ao320/A2	input	slow	182.66	492.98	76.82	13.030
net35256	eco2_spare_c05_ao320/A2	input	fast	500.42	261.93	76.82	13.472
