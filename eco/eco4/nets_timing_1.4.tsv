# written by flow/metal_eco_timing.tcl from 6_final.odb of release 1.4, flow extraction
net	pin	direction	corner	setup_ps	hold_ps	slew_ps	net_load_ff
_012609_	_095150_/A	input	slow	566.48	218.57	64.80	2.573
_012609_	_095150_/A	input	fast	719.99	108.84	64.80	2.966
_012609_	_091152_/A	input	slow	624.72	108.99	64.80	2.573
_012609_	_091152_/A	input	fast	758.84	33.8	64.80	2.966
_012609_	_060901_/B2	input	slow	393.47	242.16	64.80	2.573
_012609_	_060901_/B2	input	fast	632.41	115.35	64.80	2.966
_012609_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/QN	output	slow	393.47	62.2	64.80	2.573
_012609_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/QN	output	fast	632.41	19.15	64.80	2.966
_012609_	hold44565/A	input	slow	711.96	62.2	64.80	2.573
_012609_	hold44565/A	input	fast	796.86	19.15	64.80	2.966
_039370_	_085405_/B	input	slow	9605.92	232.42	88.75	11.944
_039370_	_085405_/B	input	fast	9797.13	100.55	88.75	12.879
_039370_	_085401_/B	input	slow	9605.12	248.48	88.76	11.944
_039370_	_085401_/B	input	fast	9796.51	108.47	88.76	12.879
_039370_	_085400_/B	input	slow	9605.73	232.9	88.76	11.944
_039370_	_085400_/B	input	fast	9796.99	100.72	88.76	12.879
_039370_	_085399_/B	input	slow	9604.98	233.17	88.73	11.944
_039370_	_085399_/B	input	fast	9796.5	100.62	88.73	12.879
_039370_	_085398_/B	input	slow	9605.66	232.78	88.69	11.944
_039370_	_085398_/B	input	fast	9797.18	100.54	88.69	12.879
_039370_	_085307_/B	input	slow	9575.87	240.46	88.29	11.944
_039370_	_085307_/B	input	fast	9785.65	110.65	88.29	12.879
_039370_	_085306_/B	input	slow	9575.63	240.67	88.29	11.944
_039370_	_085306_/B	input	fast	9785.54	110.75	88.29	12.879
_039370_	_085293_/A	input	slow	9481.18	347.78	88.68	11.944
_039370_	_085293_/A	input	fast	9738.13	164.36	88.68	12.879
_039370_	_084432_/B	input	slow	9611.54	244.13	88.30	11.944
_039370_	_084432_/B	input	fast	9801.09	105.4	88.30	12.879
_039370_	_084375_/B	input	slow	9575.59	241.05	88.28	11.944
_039370_	_084375_/B	input	fast	9785.15	111.61	88.28	12.879
_039370_	_084359_/B	input	slow	9569.54	244.49	88.29	11.944
_039370_	_084359_/B	input	fast	9782.04	113.62	88.29	12.879
_039370_	_084358_/B	input	slow	9573.77	244.04	88.30	11.944
_039370_	_084358_/B	input	fast	9783.78	114.15	88.30	12.879
_039370_	_084301_/B	input	slow	9494.78	336.52	88.23	11.944
_039370_	_084301_/B	input	fast	9747.34	156.02	88.23	12.879
_039370_	_084299_/B	input	slow	9494.1	336.85	88.23	11.944
_039370_	_084299_/B	input	fast	9747.15	156.12	88.23	12.879
_039370_	_084297_/B	input	slow	9495.17	336.05	88.22	11.944
_039370_	_084297_/B	input	fast	9747.65	155.6	88.22	12.879
_039370_	_084274_/Y	output	slow	9481.18	232.42	88.19	11.944
_039370_	_084274_/Y	output	fast	9738.13	100.54	88.19	12.879
_039374_	_085410_/A	input	slow	9391.26	399.13	94.13	4.616
_039374_	_085410_/A	input	fast	9694.8	184.15	94.13	5.216
_039374_	_085409_/A	input	slow	9390.75	401.76	94.13	4.616
_039374_	_085409_/A	input	fast	9694.13	185.21	94.13	5.216
_039374_	_085408_/A	input	slow	9389.42	402.3	94.12	4.616
_039374_	_085408_/A	input	fast	9694.01	185.29	94.12	5.216
_039374_	_084278_/Y	output	slow	9197.22	399.13	94.12	4.616
_039374_	_084278_/Y	output	fast	9595.12	184.15	94.12	5.216
_039374_	_085407_/A	input	slow	9388.24	403.32	94.12	4.616
_039374_	_085407_/A	input	fast	9693.62	185.71	94.12	5.216
_039374_	load_slew34403/A	input	slow	9197.22	475.23	94.12	4.616
_039374_	load_slew34403/A	input	fast	9595.12	220.3	94.12	5.216
_047063_	_091589_/Y	output	slow	175.9	181.22	22.95	2.452
_047063_	_091589_/Y	output	fast	502.13	82.15	22.95	2.543
_047063_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/D	input	slow	175.9	181.22	23.10	2.452
_047063_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/D	input	fast	502.13	82.15	23.10	2.543
_050972_	_095160_/Y	output	slow	175.37	133.99	18.55	0.469
_050972_	_095160_/Y	output	fast	499.13	60.43	18.55	0.560
_050972_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/D	input	slow	175.37	133.99	18.55	0.469
_050972_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/D	input	fast	499.13	60.43	18.55	0.560
_050974_	_099433_/B	input	slow	143.78	229.69	24.22	2.552
_050974_	_099433_/B	input	fast	484.69	110.47	24.22	2.749
_050974_	_095162_/Y	output	slow	143.78	216.6	24.22	2.552
_050974_	_095162_/Y	output	fast	484.69	104.14	24.22	2.749
_050974_	u_desc_unit.block_start_pulse$_SDFF_PP0_/D	input	slow	158.1	216.6	24.31	2.552
_050974_	u_desc_unit.block_start_pulse$_SDFF_PP0_/D	input	fast	492.03	104.14	24.31	2.749
clknet_leaf_0__014337_	u_desc_unit.remainder[16]$_DFFE_PP_/CLK	input	slow	206.09	85.4	33.83	6.856
clknet_leaf_0__014337_	u_desc_unit.remainder[16]$_DFFE_PP_/CLK	input	fast	545.24	33.37	33.83	7.949
clknet_leaf_0__014337_	u_desc_unit.remainder[15]$_DFFE_PP_/CLK	input	slow	139.06	63.6	33.84	6.856
clknet_leaf_0__014337_	u_desc_unit.remainder[15]$_DFFE_PP_/CLK	input	fast	514.15	24.38	33.84	7.949
clknet_leaf_0__014337_	u_desc_unit.remainder[17]$_DFFE_PP_/CLK	input	slow	194.49	70.12	33.83	6.856
clknet_leaf_0__014337_	u_desc_unit.remainder[17]$_DFFE_PP_/CLK	input	fast	540.57	24.15	33.83	7.949
clknet_leaf_0__014337_	u_desc_unit.remainder[12]$_DFFE_PP_/CLK	input	slow	76.28	92.72	33.84	6.856
clknet_leaf_0__014337_	u_desc_unit.remainder[12]$_DFFE_PP_/CLK	input	fast	482.82	35.42	33.84	7.949
clknet_leaf_0__014337_	u_desc_unit.remainder[14]$_DFFE_PP_/CLK	input	slow	119.81	73.6	33.82	6.856
clknet_leaf_0__014337_	u_desc_unit.remainder[14]$_DFFE_PP_/CLK	input	fast	504.08	26.16	33.82	7.949
clknet_leaf_0__014337_	u_desc_unit.remainder[18]$_DFFE_PP_/CLK	input	slow	444.97	79.8	33.82	6.856
clknet_leaf_0__014337_	u_desc_unit.remainder[18]$_DFFE_PP_/CLK	input	fast	662.02	29.86	33.82	7.949
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[16]$_DFF_P_/CLK	input	slow	214.05	90.51	33.82	6.856
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[16]$_DFF_P_/CLK	input	fast	550.05	35.99	33.82	7.949
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[15]$_DFF_P_/CLK	input	slow	171.07	72.95	33.81	6.856
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[15]$_DFF_P_/CLK	input	fast	530.41	25.71	33.81	7.949
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[14]$_DFF_P_/CLK	input	slow	145.84	88.19	33.83	6.856
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[14]$_DFF_P_/CLK	input	fast	516.25	34.36	33.83	7.949
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[17]$_DFF_P_/CLK	input	slow	203.55	91.12	33.83	6.856
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[17]$_DFF_P_/CLK	input	fast	545.48	35.46	33.83	7.949
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[18]$_DFF_P_/CLK	input	slow	426.13	61.73	33.83	6.856
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[18]$_DFF_P_/CLK	input	fast	653.14	20.22	33.83	7.949
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[13]$_DFF_P_/CLK	input	slow	163.25	94.26	33.83	6.856
clknet_leaf_0__014337_	u_desc_unit.modulo_divisor[13]$_DFF_P_/CLK	input	fast	525.14	37.32	33.83	7.949
clknet_leaf_0__014337_	eco2_spare_c05_flop0/CLK	input	slow	625.41	108.1	33.83	6.856
clknet_leaf_0__014337_	eco2_spare_c05_flop0/CLK	input	fast	762.66	27.96	33.83	7.949
clknet_leaf_0__014337_	clkbuf_leaf_0__014337_/Y	output	slow	-	-	33.79	6.856
clknet_leaf_0__014337_	clkbuf_leaf_0__014337_/Y	output	fast	-	-	33.79	7.949
clknet_leaf_13__014345_	clkbuf_leaf_13__014345_/Y	output	slow	-	-	18.33	2.629
clknet_leaf_13__014345_	clkbuf_leaf_13__014345_/Y	output	fast	-	-	18.33	3.050
clknet_leaf_13__014345_	u_desc_unit.accepted_pulse$_SDFF_PP0_/CLK	input	slow	42.56	83.04	18.34	2.629
clknet_leaf_13__014345_	u_desc_unit.accepted_pulse$_SDFF_PP0_/CLK	input	fast	476.94	28.89	18.34	3.050
clknet_leaf_13__014345_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/CLK	input	slow	131.23	128.93	18.33	2.629
clknet_leaf_13__014345_	u_desc_unit.abandoned_pulse$_SDFF_PP0_/CLK	input	fast	486.95	39.51	18.33	3.050
clknet_leaf_13__014345_	u_desc_unit.no_config_pulse$_SDFF_PP0_/CLK	input	slow	126.29	82.3	18.33	2.629
clknet_leaf_13__014345_	u_desc_unit.no_config_pulse$_SDFF_PP0_/CLK	input	fast	484.53	30.04	18.33	3.050
clknet_leaf_13__014345_	u_desc_unit.no_first_pulse$_SDFF_PP0_/CLK	input	slow	122.88	74.53	18.34	2.629
clknet_leaf_13__014345_	u_desc_unit.no_first_pulse$_SDFF_PP0_/CLK	input	fast	483.26	24.67	18.34	3.050
clknet_leaf_13__014345_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/CLK	input	slow	393.47	62.2	18.34	2.629
clknet_leaf_13__014345_	u_desc_unit.waiting_flag$_SDFFE_PP0P_/CLK	input	fast	632.41	19.15	18.34	3.050
eco2_revision_bit3	eco2_revision_mux3/A2	input	slow	-	-	0.17	0.675
eco2_revision_bit3	eco2_revision_mux3/A2	input	fast	-	-	0.17	0.729
eco2_revision_bit3	eco2_revision_low3/L	output	slow	-	-	0.00	0.675
eco2_revision_bit3	eco2_revision_low3/L	output	fast	-	-	0.00	0.729
eco2_spare_c02_tie0_net	eco2_spare_c02_inv0/A	input	slow	-	-	1.93	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_inv0/A	input	fast	-	-	1.93	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_inv1/A	input	slow	-	-	1.95	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_inv1/A	input	fast	-	-	1.95	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_inv3/A	input	slow	-	-	1.18	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_inv3/A	input	fast	-	-	1.18	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A1	input	slow	-	-	0.69	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A1	input	fast	-	-	0.69	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A2	input	slow	-	-	0.68	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A2	input	fast	-	-	0.68	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B1	input	slow	-	-	0.70	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B1	input	fast	-	-	0.70	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B2	input	slow	-	-	0.69	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B2	input	fast	-	-	0.69	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/C	input	slow	-	-	0.62	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/C	input	fast	-	-	0.62	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A1	input	slow	-	-	1.80	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A1	input	fast	-	-	1.80	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A2	input	slow	-	-	1.79	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A2	input	fast	-	-	1.79	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/B	input	slow	-	-	1.69	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/B	input	fast	-	-	1.69	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_flop0/D	input	slow	-	-	0.83	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_flop0/D	input	fast	-	-	0.83	6.578
eco2_spare_c02_tie0_net	eco2_spare_c02_tie0/L	output	slow	-	-	0.00	5.609
eco2_spare_c02_tie0_net	eco2_spare_c02_tie0/L	output	fast	-	-	0.00	6.578
eco2_spare_c05_flop0_shift	eco2_spare_c05_flop0/QN	output	slow	625.41	108.1	40.41	1.245
eco2_spare_c05_flop0_shift	eco2_spare_c05_flop0/QN	output	fast	762.66	27.96	40.41	1.346
eco2_spare_c05_flop0_shift	eco2_hold47855/A	input	slow	625.41	108.1	40.42	1.245
eco2_spare_c05_flop0_shift	eco2_hold47855/A	input	fast	762.66	27.96	40.42	1.346
eco2_spare_c05_tie0_net	eco2_spare_c05_inv0/A	input	slow	-	-	0.58	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_inv0/A	input	fast	-	-	0.58	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_inv1/A	input	slow	-	-	0.86	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_inv1/A	input	fast	-	-	0.86	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_inv3/A	input	slow	-	-	1.18	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_inv3/A	input	fast	-	-	1.18	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A1	input	slow	-	-	1.14	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A1	input	fast	-	-	1.14	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A2	input	slow	-	-	1.14	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/A2	input	fast	-	-	1.14	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B1	input	slow	-	-	1.13	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B1	input	fast	-	-	1.13	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B2	input	slow	-	-	1.13	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/B2	input	fast	-	-	1.13	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/C	input	slow	-	-	1.14	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao2210/C	input	fast	-	-	1.14	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A1	input	slow	-	-	0.85	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A1	input	fast	-	-	0.85	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A2	input	slow	-	-	0.85	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A2	input	fast	-	-	0.85	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A3	input	slow	-	-	0.86	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/A3	input	fast	-	-	0.86	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B1	input	slow	-	-	0.84	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B1	input	fast	-	-	0.84	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B2	input	slow	-	-	0.84	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B2	input	fast	-	-	0.84	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B3	input	slow	-	-	0.82	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_ao330/B3	input	fast	-	-	0.82	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A1	input	slow	-	-	1.16	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A1	input	fast	-	-	1.16	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A2	input	slow	-	-	1.15	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/A2	input	fast	-	-	1.15	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/B	input	slow	-	-	1.14	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_oa210/B	input	fast	-	-	1.14	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_flop0/D	input	slow	-	-	1.27	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_flop0/D	input	fast	-	-	1.27	8.465
eco2_spare_c05_tie0_net	eco2_spare_c05_tie0/L	output	slow	-	-	0.00	7.082
eco2_spare_c05_tie0_net	eco2_spare_c05_tie0/L	output	fast	-	-	0.00	8.465
eco2_spare_c05_tie1_net	eco2_spare_c05_inv2/A	input	slow	-	-	1.07	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_inv2/A	input	fast	-	-	1.07	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_inv4/A	input	slow	-	-	1.18	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_inv4/A	input	fast	-	-	1.18	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/A1	input	slow	-	-	1.16	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/A1	input	fast	-	-	1.16	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/A2	input	slow	-	-	1.15	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/A2	input	fast	-	-	1.15	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/A3	input	slow	-	-	1.16	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/A3	input	fast	-	-	1.16	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/B1	input	slow	-	-	1.11	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/B1	input	fast	-	-	1.11	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/B2	input	slow	-	-	1.11	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao320/B2	input	fast	-	-	1.11	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/A1	input	slow	-	-	1.21	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/A1	input	fast	-	-	1.21	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/A2	input	slow	-	-	1.21	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/A2	input	fast	-	-	1.21	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/A3	input	slow	-	-	1.22	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/A3	input	fast	-	-	1.22	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/B1	input	slow	-	-	1.21	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/B1	input	fast	-	-	1.21	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/B2	input	slow	-	-	1.20	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao321/B2	input	fast	-	-	1.20	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao210/A1	input	slow	-	-	1.09	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao210/A1	input	fast	-	-	1.09	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao210/A2	input	slow	-	-	1.10	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao210/A2	input	fast	-	-	1.10	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_ao210/B	input	slow	-	-	1.10	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_ao210/B	input	fast	-	-	1.10	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/A	input	slow	-	-	0.90	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/A	input	fast	-	-	0.90	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/B	input	slow	-	-	0.45	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_and20/B	input	fast	-	-	0.45	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_flop1/D	input	slow	-	-	0.45	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_flop1/D	input	fast	-	-	0.45	7.885
eco2_spare_c05_tie1_net	eco2_spare_c05_tie1/L	output	slow	-	-	0.00	6.620
eco2_spare_c05_tie1_net	eco2_spare_c05_tie1/L	output	fast	-	-	0.00	7.885
eco4_keep	-	-	-	-	-	-	-
eco4_keep_next	-	-	-	-	-	-	-
eco4_start_n	-	-	-	-	-	-	-
eco4_take_n	-	-	-	-	-	-	-
eco4_waiting	-	-	-	-	-	-	-
eco4_waiting_next	-	-	-	-	-	-	-
net34403	load_slew34403/Y	output	slow	9197.22	475.23	76.87	13.156
net34403	load_slew34403/Y	output	fast	9595.12	220.3	76.87	15.210
net34403	_084381_/A	input	slow	9294.73	476.08	76.89	13.156
net34403	_084381_/A	input	fast	9647.01	220.3	76.89	15.210
net34403	_084279_/A	input	slow	9197.22	548.55	78.04	13.156
net34403	_084279_/A	input	fast	9595.12	258.66	78.04	15.210
net34403	_084371_/A	input	slow	9292.66	477.43	77.94	13.156
net34403	_084371_/A	input	fast	9642.29	223.95	77.94	15.210
net34403	_084372_/A	input	slow	9290.07	479.07	79.00	13.156
net34403	_084372_/A	input	fast	9640.19	225.03	79.00	15.210
net34403	_084373_/A	input	slow	9289.32	479.49	79.15	13.156
net34403	_084373_/A	input	fast	9639.77	225.2	79.15	15.210
net34403	_084382_/A	input	slow	9295.31	475.56	77.12	13.156
net34403	_084382_/A	input	fast	9645.74	220.95	77.12	15.210
net34403	_084390_/A	input	slow	9290.08	478.92	78.85	13.156
net34403	_084390_/A	input	fast	9640.32	224.89	78.85	15.210
net34403	_084391_/A	input	slow	9288.89	479.9	79.22	13.156
net34403	_084391_/A	input	fast	9639.47	225.52	79.22	15.210
net34403	_084392_/A	input	slow	9289.52	479.72	79.20	13.156
net34403	_084392_/A	input	fast	9639.81	225.54	79.20	15.210
net34403	_085302_/A	input	slow	9293.15	476.6	77.69	13.156
net34403	_085302_/A	input	fast	9643.08	223.11	77.69	15.210
net34403	_085303_/A	input	slow	9290.03	479.22	79.37	13.156
net34403	_085303_/A	input	fast	9639.95	225.19	79.37	15.210
net34403	_085304_/A	input	slow	9288.59	479.79	79.36	13.156
net34403	_085304_/A	input	fast	9639.25	225.53	79.36	15.210
net34403	_085305_/A	input	slow	9289.44	479.53	79.40	13.156
net34403	_085305_/A	input	fast	9639.64	225.35	79.40	15.210
net34403	_085308_/A	input	slow	9295.8	475.23	76.98	13.156
net34403	_085308_/A	input	fast	9646.66	220.33	76.98	15.210
net34403	_085309_/A	input	slow	9287.93	481.15	79.25	13.156
net34403	_085309_/A	input	fast	9638.92	226.75	79.25	15.210
net34403	_085411_/A	input	slow	9307.9	489.39	78.39	13.156
net34403	_085411_/A	input	fast	9652.0	228.86	78.39	15.210
net35256	load_slew35256/Y	output	slow	148.73	473.98	64.52	10.981
net35256	load_slew35256/Y	output	fast	484.38	251.9	64.52	11.358
net35256	load_slew35260/A	input	slow	148.73	531.79	64.58	10.981
net35256	load_slew35260/A	input	fast	484.38	279.53	64.58	11.358
net35256	_095160_/B	input	slow	198.1	493.94	64.96	10.981
net35256	_095160_/B	input	fast	506.77	263.51	64.96	11.358
net35256	_099428_/B1	input	slow	191.5	474.27	65.06	10.981
net35256	_099428_/B1	input	fast	503.35	251.97	65.06	11.358
net35256	_099428_/A1	input	slow	189.73	473.98	65.06	10.981
net35256	_099428_/A1	input	fast	502.16	251.9	65.06	11.358
net35256	_095162_/A	input	slow	186.84	484.67	65.03	10.981
net35256	_095162_/A	input	fast	500.63	259.4	65.03	11.358
