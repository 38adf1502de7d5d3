# written by flow/metal_eco_timing.tcl from 6_final.odb of release 1.3, flow extraction
net	pin	direction	corner	setup_ps	hold_ps	slew_ps	net_load_ff
_014374_	_060531_/B	input	slow	4588.21	245.87	42.85	1.218
_014374_	_060531_/B	input	fast	4785.69	117.01	42.85	1.404
_014374_	_060523_/D	input	slow	4361.31	212.46	42.85	1.218
_014374_	_060523_/D	input	fast	4677.72	93.69	42.85	1.404
_014374_	_060520_/A	input	slow	4440.45	165.45	42.85	1.218
_014374_	_060520_/A	input	fast	4717.87	74.42	42.85	1.404
_014374_	_059566_/Y	output	slow	4361.31	165.45	42.85	1.218
_014374_	_059566_/Y	output	fast	4677.72	74.42	42.85	1.404
_015289_	_060528_/B	input	slow	4186.87	259.98	74.62	3.117
_015289_	_060528_/B	input	fast	4595.82	109.99	74.62	3.671
_015289_	_060525_/C	input	slow	4204.3	276.39	74.61	3.117
_015289_	_060525_/C	input	fast	4603.31	120.96	74.61	3.671
_015289_	_060521_/A	input	slow	4199.92	283.89	74.61	3.117
_015289_	_060521_/A	input	fast	4599.48	120.28	74.61	3.671
_015289_	_060520_/C	input	slow	4346.91	218.62	74.62	3.117
_015289_	_060520_/C	input	fast	4675.03	97.25	74.62	3.671
_015289_	_060495_/Y	output	slow	4186.87	218.62	74.61	3.117
_015289_	_060495_/Y	output	fast	4595.82	97.25	74.61	3.671
_015289_	eco1__060588_/C	input	slow	4308.03	303.82	74.61	3.117
_015289_	eco1__060588_/C	input	fast	4658.07	132.85	74.61	3.671
_015289_	_084300_/A2	input	slow	4517.18	279.82	74.62	3.117
_015289_	_084300_/A2	input	fast	4753.06	128.01	74.62	3.671
_015291_	_084289_/A	input	slow	4338.0	188.16	58.31	2.688
_015291_	_084289_/A	input	fast	4665.95	82.83	58.31	3.045
_015291_	_060502_/B	input	slow	4225.83	223.02	58.31	2.688
_015291_	_060502_/B	input	fast	4615.62	102.94	58.31	3.045
_015291_	_060497_/Y	output	slow	4225.83	188.16	58.31	2.688
_015291_	_060497_/Y	output	fast	4615.62	82.83	58.31	3.045
_015291_	eco1__060234_/A	input	slow	4285.61	210.67	58.31	2.688
_015291_	eco1__060234_/A	input	fast	4644.0	92.85	58.31	3.045
_015291_	_084298_/A2	input	slow	4478.27	220.82	58.31	2.688
_015291_	_084298_/A2	input	fast	4735.76	104.45	58.31	3.045
_015293_	_060530_/B	input	slow	4538.11	288.19	80.41	4.019
_015293_	_060530_/B	input	fast	4763.6	132.55	80.41	4.363
_015293_	_060529_/A	input	slow	4503.06	296.26	80.41	4.019
_015293_	_060529_/A	input	fast	4746.41	136.76	80.41	4.363
_015293_	_060527_/A	input	slow	4321.39	246.54	80.41	4.019
_015293_	_060527_/A	input	fast	4659.51	104.68	80.41	4.363
_015293_	_060499_/Y	output	slow	4310.4	234.7	80.41	4.019
_015293_	_060499_/Y	output	fast	4657.57	101.48	80.41	4.363
_015293_	eco1__060283_/A	input	slow	4310.4	323.13	80.42	4.019
_015293_	eco1__060283_/A	input	fast	4657.57	142.93	80.42	4.363
_015293_	_084289_/D	input	slow	4430.21	234.7	80.41	4.019
_015293_	_084289_/D	input	fast	4712.65	101.48	80.41	4.363
_015495_	_084461_/C	input	slow	4359.89	132.58	72.34	3.301
_015495_	_084461_/C	input	fast	4685.2	61.78	72.34	3.835
_015495_	_060872_/B	input	slow	4439.47	228.95	72.34	3.301
_015495_	_060872_/B	input	fast	4721.53	101.51	72.34	3.835
_015495_	_060699_/C	input	slow	4358.23	201.63	72.34	3.301
_015495_	_060699_/C	input	fast	4682.67	90.73	72.34	3.835
_015495_	_060698_/Y	output	slow	4265.3	132.58	72.33	3.301
_015495_	_060698_/Y	output	fast	4635.83	61.78	72.33	3.835
_015495_	eco1__061120_/A	input	slow	4265.3	272.17	72.34	3.301
_015495_	eco1__061120_/A	input	fast	4635.83	123.95	72.34	3.835
_015495_	eco1__061122_/B	input	slow	4358.69	206.85	72.34	3.301
_015495_	eco1__061122_/B	input	fast	4680.92	92.82	72.34	3.835
_015495_	_084476_/A2	input	slow	4500.74	160.85	72.34	3.301
_015495_	_084476_/A2	input	fast	4751.83	68.09	72.34	3.835
_039380_	_084335_/B2	input	slow	4643.91	156.68	132.26	13.798
_039380_	_084335_/B2	input	fast	4810.78	65.8	132.26	15.755
_039380_	_084329_/B2	input	slow	4648.02	153.4	132.26	13.798
_039380_	_084329_/B2	input	fast	4812.36	64.7	132.26	15.755
_039380_	_084304_/B	input	slow	4515.67	189.39	132.28	13.798
_039380_	_084304_/B	input	fast	4746.56	82.99	132.28	15.755
_039380_	_084294_/B	input	slow	4509.75	200.84	132.25	13.798
_039380_	_084294_/B	input	fast	4742.95	85.82	132.25	15.755
_039380_	_084293_/B	input	slow	4500.96	206.25	132.23	13.798
_039380_	_084293_/B	input	fast	4742.48	88.98	132.23	15.755
_039380_	_084292_/D	input	slow	4476.21	175.75	132.23	13.798
_039380_	_084292_/D	input	fast	4729.67	74.87	132.23	15.755
_039380_	_084287_/C	input	slow	4500.7	187.05	132.22	13.798
_039380_	_084287_/C	input	fast	4743.09	80.57	132.22	15.755
_039380_	_084286_/B	input	slow	4502.33	213.03	132.24	13.798
_039380_	_084286_/B	input	fast	4740.17	91.27	132.24	15.755
_039380_	_084285_/A	input	slow	4424.89	163.69	132.24	13.798
_039380_	_084285_/A	input	fast	4712.52	72.95	132.24	15.755
_039380_	_084284_/Y	output	slow	4424.89	114.44	132.21	13.798
_039380_	_084284_/Y	output	fast	4712.52	45.32	132.21	15.755
_039380_	eco1__060603_/B2	input	slow	4582.02	229.31	132.37	13.798
_039380_	eco1__060603_/B2	input	fast	4784.25	100.17	132.37	15.755
_039380_	eco1__060606_/B2	input	slow	4598.24	207.9	132.37	13.798
_039380_	eco1__060606_/B2	input	fast	4789.27	90.37	132.37	15.755
_039380_	eco1__060609_/B2	input	slow	4601.86	204.72	132.35	13.798
_039380_	eco1__060609_/B2	input	fast	4791.66	88.61	132.35	15.755
_039380_	eco1__060612_/B2	input	slow	4603.39	203.24	132.32	13.798
_039380_	eco1__060612_/B2	input	fast	4791.96	87.97	132.32	15.755
_039380_	eco1__060615_/B2	input	slow	4592.62	213.18	132.37	13.798
_039380_	eco1__060615_/B2	input	fast	4786.7	92.79	132.37	15.755
_039380_	eco1__060619_/B1	input	slow	4630.7	173.81	132.21	13.798
_039380_	eco1__060619_/B1	input	fast	4805.01	74.27	132.21	15.755
_039380_	eco1__060619_/B2	input	slow	4634.61	173.02	132.21	13.798
_039380_	eco1__060619_/B2	input	fast	4803.76	71.34	132.21	15.755
_039380_	eco1__060624_/B1	input	slow	4635.03	170.62	132.21	13.798
_039380_	eco1__060624_/B1	input	fast	4806.73	72.69	132.21	15.755
_039380_	eco1__060624_/B2	input	slow	4638.61	169.25	132.21	13.798
_039380_	eco1__060624_/B2	input	fast	4805.48	69.75	132.21	15.755
_039380_	eco1__060635_/A	input	slow	4729.26	114.44	132.25	13.798
_039380_	eco1__060635_/A	input	fast	4853.98	45.32	132.25	15.755
_039380_	eco1__061128_/A	input	slow	4567.56	142.11	132.21	13.798
_039380_	eco1__061128_/A	input	fast	4780.56	57.83	132.21	15.755
_039380_	eco1__061133_/B2	input	slow	4593.03	210.68	132.35	13.798
_039380_	eco1__061133_/B2	input	fast	4787.44	91.24	132.35	15.755
_039380_	eco1__061136_/B2	input	slow	4597.99	206.61	132.35	13.798
_039380_	eco1__061136_/B2	input	fast	4790.21	89.14	132.35	15.755
_039380_	eco1__061142_/B2	input	slow	4591.86	212.59	132.29	13.798
_039380_	eco1__061142_/B2	input	fast	4787.25	91.8	132.29	15.755
_039380_	_084441_/C	input	slow	4498.36	247.51	132.23	13.798
_039380_	_084441_/C	input	fast	4739.18	105.2	132.23	15.755
_039533_	_099307_/B1	input	slow	4674.78	114.9	30.39	1.306
_039533_	_099307_/B1	input	fast	4830.08	45.39	30.39	1.521
_039533_	_084480_/A1	input	slow	4684.23	112.39	30.39	1.306
_039533_	_084480_/A1	input	fast	4833.54	44.49	30.39	1.521
_039533_	_084475_/B	input	slow	4590.87	166.53	30.39	1.306
_039533_	_084475_/B	input	fast	4789.39	70.71	30.39	1.521
_039533_	_084437_/Y	output	slow	4590.87	112.39	30.39	1.306
_039533_	_084437_/Y	output	fast	4789.39	44.49	30.39	1.521
_039576_	_084480_/Y	output	slow	4340.41	76.31	19.79	0.518
_039576_	_084480_/Y	output	fast	4668.76	28.05	19.79	0.609
_039576_	u_apb_regs.refused_busy$_SDFFE_PP0P_/D	input	slow	4340.41	76.31	19.79	0.518
_039576_	u_apb_regs.refused_busy$_SDFFE_PP0P_/D	input	fast	4668.76	28.05	19.79	0.609
_055320_	_099307_/Y	output	slow	4333.95	80.52	23.41	0.537
_055320_	_099307_/Y	output	fast	4665.26	30.01	23.41	0.628
_055320_	u_apb_regs.refused$_SDFFE_PP0P_/D	input	slow	4333.95	80.52	23.41	0.537
_055320_	u_apb_regs.refused$_SDFFE_PP0P_/D	input	fast	4665.26	30.01	23.41	0.628
eco1__015408_	eco1__060591_/A1	input	slow	4246.29	264.39	115.49	6.127
eco1__015408_	eco1__060591_/A1	input	fast	4620.85	116.02	115.49	6.735
eco1__015408_	eco1__060603_/B1	input	slow	4368.22	260.37	115.49	6.127
eco1__015408_	eco1__060603_/B1	input	fast	4680.91	113.07	115.49	6.735
eco1__015408_	eco1__060606_/B1	input	slow	4375.15	239.02	115.49	6.127
eco1__015408_	eco1__060606_/B1	input	fast	4684.19	103.33	115.49	6.735
eco1__015408_	eco1__060609_/B1	input	slow	4380.3	236.0	115.50	6.127
eco1__015408_	eco1__060609_/B1	input	fast	4686.36	101.73	115.50	6.735
eco1__015408_	eco1__060612_/B1	input	slow	4380.42	234.78	115.50	6.127
eco1__015408_	eco1__060612_/B1	input	fast	4686.27	101.41	115.50	6.735
eco1__015408_	eco1__060615_/B1	input	slow	4370.39	244.1	115.46	6.127
eco1__015408_	eco1__060615_/B1	input	fast	4681.94	105.52	115.46	6.735
eco1__015408_	eco1__060616_/A1	input	slow	4340.58	244.16	115.49	6.127
eco1__015408_	eco1__060616_/A1	input	fast	4666.92	105.75	115.49	6.735
eco1__015408_	eco1__060621_/A1	input	slow	4344.86	240.21	115.38	6.127
eco1__015408_	eco1__060621_/A1	input	fast	4669.53	103.53	115.38	6.735
eco1__015408_	eco1__060583_/Y	output	slow	4246.29	234.78	115.30	6.127
eco1__015408_	eco1__060583_/Y	output	fast	4620.85	101.41	115.30	6.735
eco2_revision_bit0	eco2_revision_mux0/A2	input	slow	-	-	0.20	0.731
eco2_revision_bit0	eco2_revision_mux0/A2	input	fast	-	-	0.20	0.785
eco2_revision_bit0	eco2_revision_low0/L	output	slow	-	-	0.00	0.731
eco2_revision_bit0	eco2_revision_low0/L	output	fast	-	-	0.00	0.785
eco2_spare_c02_tie0_net	eco2_spare_c02_inv0/A	input	slow	-	-	1.38	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_inv0/A	input	fast	-	-	1.38	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_inv1/A	input	slow	-	-	1.38	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_inv1/A	input	fast	-	-	1.38	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_inv3/A	input	slow	-	-	0.87	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_inv3/A	input	fast	-	-	0.87	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A1	input	slow	-	-	0.95	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A1	input	fast	-	-	0.95	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A2	input	slow	-	-	0.95	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/A2	input	fast	-	-	0.95	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B1	input	slow	-	-	0.96	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B1	input	fast	-	-	0.96	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B2	input	slow	-	-	0.94	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/B2	input	fast	-	-	0.94	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/C	input	slow	-	-	0.94	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao2210/C	input	fast	-	-	0.94	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/A1	input	slow	-	-	0.88	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/A1	input	fast	-	-	0.88	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/A2	input	slow	-	-	0.94	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/A2	input	fast	-	-	0.94	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/A3	input	slow	-	-	0.94	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/A3	input	fast	-	-	0.94	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/B1	input	slow	-	-	0.93	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/B1	input	fast	-	-	0.93	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/B2	input	slow	-	-	0.93	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/B2	input	fast	-	-	0.93	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/B3	input	slow	-	-	0.87	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_ao330/B3	input	fast	-	-	0.87	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A1	input	slow	-	-	1.38	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A1	input	fast	-	-	1.38	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A2	input	slow	-	-	1.37	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/A2	input	fast	-	-	1.37	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/B	input	slow	-	-	1.37	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_oa210/B	input	fast	-	-	1.37	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_flop0/D	input	slow	-	-	0.80	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_flop0/D	input	fast	-	-	0.80	8.850
eco2_spare_c02_tie0_net	eco2_spare_c02_tie0/L	output	slow	-	-	0.00	7.467
eco2_spare_c02_tie0_net	eco2_spare_c02_tie0/L	output	fast	-	-	0.00	8.850
eco2_spare_c02_tie1_net	eco2_spare_c02_inv2/A	input	slow	-	-	1.21	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_inv2/A	input	fast	-	-	1.21	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_inv4/A	input	slow	-	-	0.45	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_inv4/A	input	fast	-	-	0.45	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/A1	input	slow	-	-	2.11	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/A1	input	fast	-	-	2.11	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/A2	input	slow	-	-	2.12	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/A2	input	fast	-	-	2.12	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/A3	input	slow	-	-	2.14	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/A3	input	fast	-	-	2.14	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/B1	input	slow	-	-	2.08	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/B1	input	fast	-	-	2.08	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/B2	input	slow	-	-	2.06	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao320/B2	input	fast	-	-	2.06	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/A1	input	slow	-	-	2.93	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/A1	input	fast	-	-	2.93	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/A2	input	slow	-	-	2.99	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/A2	input	fast	-	-	2.99	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/A3	input	slow	-	-	2.99	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/A3	input	fast	-	-	2.99	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/B1	input	slow	-	-	2.98	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/B1	input	fast	-	-	2.98	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/B2	input	slow	-	-	2.97	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao321/B2	input	fast	-	-	2.97	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao210/A1	input	slow	-	-	0.47	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao210/A1	input	fast	-	-	0.47	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao210/A2	input	slow	-	-	0.96	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao210/A2	input	fast	-	-	0.96	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_ao210/B	input	slow	-	-	0.96	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_ao210/B	input	fast	-	-	0.96	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/A	input	slow	-	-	2.95	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/A	input	fast	-	-	2.95	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/B	input	slow	-	-	2.96	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/B	input	fast	-	-	2.96	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_flop1/D	input	slow	-	-	2.73	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_flop1/D	input	fast	-	-	2.73	8.453
eco2_spare_c02_tie1_net	eco2_spare_c02_tie1/L	output	slow	-	-	0.00	7.187
eco2_spare_c02_tie1_net	eco2_spare_c02_tie1/L	output	fast	-	-	0.00	8.453
eco3_read_only_latency	-	-	-	-	-	-	-
eco3_read_only_pair	-	-	-	-	-	-	-
eco3_read_only_word	-	-	-	-	-	-	-
eco3_refused_busy_next	-	-	-	-	-	-	-
eco3_refused_next	-	-	-	-	-	-	-
net33005	_059567_/A	input	slow	4214.38	172.3	110.26	4.382
net33005	_059567_/A	input	fast	4610.34	75.59	110.26	4.536
net33005	eco2_revision_or_low/B	input	slow	4599.46	164.05	110.27	4.382
net33005	eco2_revision_or_low/B	input	fast	4792.77	67.95	110.27	4.536
net33005	input33005/Y	output	slow	4214.38	164.05	110.22	4.382
net33005	input33005/Y	output	fast	4610.34	67.95	110.22	4.536
