# written by flow/metal_eco_timing.tcl from 6_final.odb of release 1.4, flow extraction
net	pin	direction	corner	setup_ps	hold_ps	slew_ps	net_load_ff
_014374_	_060531_/B	input	slow	4576.27	257.02	54.71	2.138
_014374_	_060531_/B	input	fast	4779.89	122.04	54.71	2.404
_014374_	_060523_/D	input	slow	4346.78	224.9	54.71	2.138
_014374_	_060523_/D	input	fast	4671.38	99.15	54.71	2.404
_014374_	_060520_/A	input	slow	4426.48	176.52	54.71	2.138
_014374_	_060520_/A	input	fast	4711.5	79.62	54.71	2.404
_014374_	_059566_/Y	output	slow	4346.78	176.52	54.71	2.138
_014374_	_059566_/Y	output	fast	4671.38	79.62	54.71	2.404
_014374_	eco2_spare_c02_ao330/A3	input	slow	4566.53	227.89	54.71	2.138
_014374_	eco2_spare_c02_ao330/A3	input	fast	4778.71	99.32	54.71	2.404
_015289_	_060528_/B	input	slow	4172.54	269.74	91.57	4.296
_015289_	_060528_/B	input	fast	4589.63	114.85	91.57	4.882
_015289_	_060525_/C	input	slow	4188.47	287.19	91.57	4.296
_015289_	_060525_/C	input	fast	4596.64	126.25	91.57	4.882
_015289_	_060521_/A	input	slow	4184.94	303.34	91.56	4.296
_015289_	_060521_/A	input	fast	4593.02	131.26	91.56	4.882
_015289_	_060520_/C	input	slow	4333.41	229.2	91.57	4.296
_015289_	_060520_/C	input	fast	4669.35	102.46	91.57	4.882
_015289_	_060495_/Y	output	slow	4172.54	229.2	91.56	4.296
_015289_	_060495_/Y	output	fast	4589.63	102.46	91.56	4.882
_015289_	eco1__060588_/C	input	slow	4294.29	314.05	91.57	4.296
_015289_	eco1__060588_/C	input	fast	4652.38	137.76	91.57	4.882
_015289_	_084300_/A2	input	slow	4504.12	289.98	91.57	4.296
_015289_	_084300_/A2	input	fast	4747.39	133.08	91.57	4.882
_015289_	eco2_spare_c02_ao330/A1	input	slow	4472.36	276.46	91.58	4.296
_015289_	eco2_spare_c02_ao330/A1	input	fast	4732.35	119.28	91.58	4.882
_015291_	_084289_/A	input	slow	4320.96	199.12	79.26	4.020
_015291_	_084289_/A	input	fast	4658.91	87.85	79.26	4.450
_015291_	_060502_/B	input	slow	4210.44	233.69	79.25	4.020
_015291_	_060502_/B	input	fast	4609.42	107.94	79.25	4.450
_015291_	_060497_/Y	output	slow	4210.44	199.12	79.25	4.020
_015291_	_060497_/Y	output	fast	4609.42	87.85	79.25	4.450
_015291_	eco1__060234_/A	input	slow	4269.65	223.02	79.25	4.020
_015291_	eco1__060234_/A	input	fast	4636.65	98.71	79.25	4.450
_015291_	_084298_/A2	input	slow	4463.52	230.92	79.26	4.020
_015291_	_084298_/A2	input	fast	4729.77	109.3	79.26	4.450
_015291_	eco2_spare_c02_ao330/B2	input	slow	4430.1	220.12	79.27	4.020
_015291_	eco2_spare_c02_ao330/B2	input	fast	4714.05	97.59	79.27	4.450
_015293_	_060530_/B	input	slow	4528.51	294.6	93.98	4.881
_015293_	_060530_/B	input	fast	4759.4	135.78	93.98	5.308
_015293_	_060529_/A	input	slow	4491.53	303.54	93.98	4.881
_015293_	_060529_/A	input	fast	4741.45	140.36	93.98	5.308
_015293_	_060527_/A	input	slow	4310.78	274.49	93.98	4.881
_015293_	_060527_/A	input	fast	4654.17	119.49	93.98	5.308
_015293_	_060499_/Y	output	slow	4300.95	242.15	93.97	4.881
_015293_	_060499_/Y	output	fast	4652.93	105.12	93.97	5.308
_015293_	eco1__060283_/A	input	slow	4300.95	329.86	93.99	4.881
_015293_	eco1__060283_/A	input	fast	4652.93	146.11	93.99	5.308
_015293_	_084289_/D	input	slow	4420.52	242.15	93.98	4.881
_015293_	_084289_/D	input	fast	4707.89	105.12	93.98	5.308
_015293_	eco2_spare_c02_ao330/B3	input	slow	4522.26	261.92	93.98	4.881
_015293_	eco2_spare_c02_ao330/B3	input	fast	4757.34	113.81	93.98	5.308
_015495_	_084461_/C	input	slow	4348.63	141.1	89.96	4.454
_015495_	_084461_/C	input	fast	4680.66	65.89	89.96	5.046
_015495_	_060872_/B	input	slow	4340.73	285.05	89.96	4.454
_015495_	_060872_/B	input	fast	4672.47	127.79	89.96	5.046
_015495_	_060699_/C	input	slow	4257.17	213.47	89.96	4.454
_015495_	_060699_/C	input	fast	4633.61	96.06	89.96	5.046
_015495_	_060698_/Y	output	slow	4253.08	141.1	89.95	4.454
_015495_	_060698_/Y	output	fast	4630.06	65.89	89.95	5.046
_015495_	eco1__061120_/A	input	slow	4253.08	288.73	89.96	4.454
_015495_	eco1__061120_/A	input	fast	4630.06	131.9	89.96	5.046
_015495_	eco1__061122_/B	input	slow	4347.43	222.21	89.95	4.454
_015495_	eco1__061122_/B	input	fast	4675.73	100.16	89.95	5.046
_015495_	_084476_/A2	input	slow	4489.24	169.33	89.96	4.454
_015495_	_084476_/A2	input	fast	4747.06	72.23	89.96	5.046
_015495_	eco2_spare_c02_ao330/A2	input	slow	4429.44	222.05	89.97	4.454
_015495_	eco2_spare_c02_ao330/A2	input	fast	4716.43	99.84	89.97	5.046
_039380_	_084335_/B2	input	slow	4633.36	165.27	147.60	15.739
_039380_	_084335_/B2	input	fast	4806.41	69.52	147.60	17.811
_039380_	_084329_/B2	input	slow	4637.23	162.11	147.60	15.739
_039380_	_084329_/B2	input	fast	4807.92	68.47	147.60	17.811
_039380_	_084304_/B	input	slow	4504.69	199.04	147.59	15.739
_039380_	_084304_/B	input	fast	4742.2	86.87	147.59	17.811
_039380_	_084294_/B	input	slow	4502.42	208.93	147.56	15.739
_039380_	_084294_/B	input	fast	4739.18	89.05	147.56	17.811
_039380_	_084293_/B	input	slow	4493.31	215.08	147.54	15.739
_039380_	_084293_/B	input	fast	4738.54	92.51	147.54	17.811
_039380_	_084292_/D	input	slow	4468.42	185.5	147.55	15.739
_039380_	_084292_/D	input	fast	4725.59	78.89	147.55	17.811
_039380_	_084287_/C	input	slow	4492.5	196.39	147.53	15.739
_039380_	_084287_/C	input	fast	4739.0	84.34	147.53	17.811
_039380_	_084286_/B	input	slow	4493.9	222.63	147.55	15.739
_039380_	_084286_/B	input	fast	4735.87	95.09	147.55	17.811
_039380_	_084285_/A	input	slow	4410.78	172.81	147.57	15.739
_039380_	_084285_/A	input	fast	4706.64	76.77	147.57	17.811
_039380_	_084284_/Y	output	slow	4410.78	124.5	147.52	15.739
_039380_	_084284_/Y	output	fast	4706.64	49.63	147.52	17.811
_039380_	eco1__060603_/B2	input	slow	4571.85	237.55	147.67	15.739
_039380_	eco1__060603_/B2	input	fast	4780.0	103.51	147.67	17.811
_039380_	eco1__060606_/B2	input	slow	4587.99	216.19	147.67	15.739
_039380_	eco1__060606_/B2	input	fast	4785.34	93.72	147.67	17.811
_039380_	eco1__060609_/B2	input	slow	4591.63	212.99	147.66	15.739
_039380_	eco1__060609_/B2	input	fast	4787.75	91.95	147.66	17.811
_039380_	eco1__060612_/B2	input	slow	4593.06	211.61	147.62	15.739
_039380_	eco1__060612_/B2	input	fast	4788.0	91.35	147.62	17.811
_039380_	eco1__060615_/B2	input	slow	4581.94	221.87	147.67	15.739
_039380_	eco1__060615_/B2	input	fast	4782.55	96.33	147.67	17.811
_039380_	eco1__060619_/B1	input	slow	4618.92	179.67	147.53	15.739
_039380_	eco1__060619_/B1	input	fast	4800.91	77.75	147.53	17.811
_039380_	eco1__060619_/B2	input	slow	4625.77	181.19	147.53	15.739
_039380_	eco1__060619_/B2	input	fast	4799.54	74.63	147.53	17.811
_039380_	eco1__060624_/B1	input	slow	4623.1	176.75	147.53	15.739
_039380_	eco1__060624_/B1	input	fast	4802.52	76.27	147.53	17.811
_039380_	eco1__060624_/B2	input	slow	4629.94	177.61	147.53	15.739
_039380_	eco1__060624_/B2	input	fast	4801.16	73.14	147.53	17.811
_039380_	eco1__060635_/A	input	slow	4717.01	124.5	147.59	15.739
_039380_	eco1__060635_/A	input	fast	4849.54	49.63	147.59	17.811
_039380_	eco1__061128_/A	input	slow	4555.5	158.15	147.53	15.739
_039380_	eco1__061128_/A	input	fast	4775.81	64.8	147.53	17.811
_039380_	eco1__061133_/B2	input	slow	4582.74	219.01	147.66	15.739
_039380_	eco1__061133_/B2	input	fast	4783.51	94.6	147.66	17.811
_039380_	eco1__061136_/B2	input	slow	4587.73	214.9	147.66	15.739
_039380_	eco1__061136_/B2	input	fast	4786.29	92.49	147.66	17.811
_039380_	eco1__061142_/B2	input	slow	4581.16	221.29	147.60	15.739
_039380_	eco1__061142_/B2	input	fast	4783.1	95.35	147.60	17.811
_039380_	_084441_/C	input	slow	4490.9	256.03	147.54	15.739
_039380_	_084441_/C	input	fast	4735.29	108.66	147.54	17.811
_039380_	eco2_spare_c02_ao320/A2	input	slow	4679.66	151.26	147.61	15.739
_039380_	eco2_spare_c02_ao320/A2	input	fast	4833.66	67.09	147.61	17.811
_039380_	eco2_spare_c02_ao321/A2	input	slow	4679.14	151.63	147.62	15.739
_039380_	eco2_spare_c02_ao321/A2	input	fast	4833.37	67.37	147.62	17.811
_039533_	_099307_/B1	input	slow	4553.87	175.43	71.14	3.822
_039533_	_099307_/B1	input	fast	4773.79	74.48	71.14	4.147
_039533_	_084480_/A1	input	slow	4567.17	171.58	71.14	3.822
_039533_	_084480_/A1	input	fast	4780.2	72.98	71.14	4.147
_039533_	_084475_/B	input	slow	4471.92	186.65	71.15	3.822
_039533_	_084475_/B	input	fast	4735.43	81.34	71.15	4.147
_039533_	_084437_/Y	output	slow	4471.92	145.29	71.14	3.822
_039533_	_084437_/Y	output	fast	4735.43	61.64	71.14	4.147
_039533_	eco2_spare_c02_ao320/A1	input	slow	4636.01	145.29	71.20	3.822
_039533_	eco2_spare_c02_ao320/A1	input	fast	4812.22	61.64	71.20	4.147
_039533_	eco2_spare_c02_ao321/A1	input	slow	4635.55	145.59	71.21	3.822
_039533_	eco2_spare_c02_ao321/A1	input	fast	4811.99	61.86	71.21	4.147
_039576_	_084480_/Y	output	slow	4238.31	117.08	47.18	2.296
_039576_	_084480_/Y	output	fast	4621.39	47.57	47.18	2.394
_039576_	eco2_spare_c02_ao320/B1	input	slow	4238.31	117.08	47.22	2.296
_039576_	eco2_spare_c02_ao320/B1	input	fast	4621.39	47.57	47.22	2.394
_039576_	eco2_spare_c02_ao320/B2	input	slow	4241.17	117.83	47.22	2.296
_039576_	eco2_spare_c02_ao320/B2	input	fast	4623.07	48.15	47.22	2.394
_055320_	_099307_/Y	output	slow	4225.92	124.14	54.15	2.587
_055320_	_099307_/Y	output	fast	4615.27	50.78	54.15	2.684
_055320_	eco2_spare_c02_ao321/B1	input	slow	4225.92	124.14	54.20	2.587
_055320_	eco2_spare_c02_ao321/B1	input	fast	4615.27	50.78	54.20	2.684
_055320_	eco2_spare_c02_ao321/B2	input	slow	4229.18	124.94	54.19	2.587
_055320_	eco2_spare_c02_ao321/B2	input	fast	4617.18	51.39	54.19	2.684
eco1__015408_	eco1__060591_/A1	input	slow	4203.31	291.71	153.53	8.554
eco1__015408_	eco1__060591_/A1	input	fast	4599.56	127.41	153.53	9.255
eco1__015408_	eco1__060603_/B1	input	slow	4327.01	280.23	153.52	8.554
eco1__015408_	eco1__060603_/B1	input	fast	4660.64	120.98	153.52	9.255
eco1__015408_	eco1__060606_/B1	input	slow	4333.97	258.9	153.52	8.554
eco1__015408_	eco1__060606_/B1	input	fast	4663.92	111.23	153.52	9.255
eco1__015408_	eco1__060609_/B1	input	slow	4339.16	255.84	153.53	8.554
eco1__015408_	eco1__060609_/B1	input	fast	4666.11	109.62	153.53	9.255
eco1__015408_	eco1__060612_/B1	input	slow	4339.13	254.76	153.53	8.554
eco1__015408_	eco1__060612_/B1	input	fast	4665.96	109.36	153.53	9.255
eco1__015408_	eco1__060615_/B1	input	slow	4328.71	264.37	153.50	8.554
eco1__015408_	eco1__060615_/B1	input	fast	4661.44	113.61	153.50	9.255
eco1__015408_	eco1__060616_/A1	input	slow	4298.54	264.14	153.52	8.554
eco1__015408_	eco1__060616_/A1	input	fast	4646.05	113.66	153.52	9.255
eco1__015408_	eco1__060621_/A1	input	slow	4302.52	260.38	153.44	8.554
eco1__015408_	eco1__060621_/A1	input	fast	4648.53	111.55	153.44	9.255
eco1__015408_	eco1__060583_/Y	output	slow	4203.31	247.75	153.38	8.554
eco1__015408_	eco1__060583_/Y	output	fast	4599.56	104.45	153.38	9.255
eco1__015408_	eco2_spare_c02_inv4/A	input	slow	4375.8	247.75	153.40	8.554
eco1__015408_	eco2_spare_c02_inv4/A	input	fast	4689.12	104.45	153.40	9.255
eco2_revision_bit0	eco2_revision_mux0/A2	input	slow	-	-	0.18	0.690
eco2_revision_bit0	eco2_revision_mux0/A2	input	fast	-	-	0.18	0.744
eco2_revision_bit0	eco2_revision_high0/H	output	slow	-	-	0.00	0.690
eco2_revision_bit0	eco2_revision_high0/H	output	fast	-	-	0.00	0.744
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
eco2_spare_c02_tie1_net	eco2_spare_c02_inv2/A	input	slow	-	-	0.30	2.633
eco2_spare_c02_tie1_net	eco2_spare_c02_inv2/A	input	fast	-	-	0.30	2.946
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/A	input	slow	-	-	0.61	2.633
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/A	input	fast	-	-	0.61	2.946
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/B	input	slow	-	-	0.62	2.633
eco2_spare_c02_tie1_net	eco2_spare_c02_and20/B	input	fast	-	-	0.62	2.946
eco2_spare_c02_tie1_net	eco2_spare_c02_flop1/D	input	slow	-	-	0.47	2.633
eco2_spare_c02_tie1_net	eco2_spare_c02_flop1/D	input	fast	-	-	0.47	2.946
eco2_spare_c02_tie1_net	eco2_spare_c02_tie1/L	output	slow	-	-	0.00	2.633
eco2_spare_c02_tie1_net	eco2_spare_c02_tie1/L	output	fast	-	-	0.00	2.946
eco3_read_only_latency	eco2_spare_c02_inv4/Y	output	slow	4375.8	247.75	40.04	0.678
eco3_read_only_latency	eco2_spare_c02_inv4/Y	output	fast	4689.12	104.45	40.04	0.773
eco3_read_only_latency	eco2_spare_c02_ao210/B	input	slow	4375.8	247.75	40.04	0.678
eco3_read_only_latency	eco2_spare_c02_ao210/B	input	fast	4689.12	104.45	40.04	0.773
eco3_read_only_pair	eco2_spare_c02_ao330/Y	output	slow	4429.44	171.68	28.00	1.030
eco3_read_only_pair	eco2_spare_c02_ao330/Y	output	fast	4714.05	73.01	28.00	1.180
eco3_read_only_pair	eco2_spare_c02_ao210/A1	input	slow	4430.91	172.9	28.00	1.030
eco3_read_only_pair	eco2_spare_c02_ao210/A1	input	fast	4714.84	73.78	28.00	1.180
eco3_read_only_pair	eco2_spare_c02_ao210/A2	input	slow	4429.44	171.68	28.00	1.030
eco3_read_only_pair	eco2_spare_c02_ao210/A2	input	fast	4714.05	73.01	28.00	1.180
eco3_read_only_word	eco2_spare_c02_ao210/Y	output	slow	4375.8	171.68	34.18	1.738
eco3_read_only_word	eco2_spare_c02_ao210/Y	output	fast	4689.12	73.01	34.18	1.897
eco3_read_only_word	eco2_spare_c02_ao320/A3	input	slow	4376.21	171.68	34.19	1.738
eco3_read_only_word	eco2_spare_c02_ao320/A3	input	fast	4689.31	73.01	34.19	1.897
eco3_read_only_word	eco2_spare_c02_ao321/A3	input	slow	4375.8	171.95	34.19	1.738
eco3_read_only_word	eco2_spare_c02_ao321/A3	input	fast	4689.12	73.2	34.19	1.897
eco3_refused_busy_next	eco2_spare_c02_ao320/Y	output	slow	4238.31	117.08	45.52	2.244
eco3_refused_busy_next	eco2_spare_c02_ao320/Y	output	fast	4621.39	47.57	45.52	2.335
eco3_refused_busy_next	u_apb_regs.refused_busy$_SDFFE_PP0P_/D	input	slow	4238.31	117.08	45.56	2.244
eco3_refused_busy_next	u_apb_regs.refused_busy$_SDFFE_PP0P_/D	input	fast	4621.39	47.57	45.56	2.335
eco3_refused_next	eco2_spare_c02_ao321/Y	output	slow	4225.92	124.14	46.05	2.280
eco3_refused_next	eco2_spare_c02_ao321/Y	output	fast	4615.27	50.78	46.05	2.371
eco3_refused_next	u_apb_regs.refused$_SDFFE_PP0P_/D	input	slow	4225.92	124.14	46.08	2.280
eco3_refused_next	u_apb_regs.refused$_SDFFE_PP0P_/D	input	fast	4615.27	50.78	46.08	2.371
net33005	_059567_/A	input	slow	4187.01	193.1	142.57	5.638
net33005	_059567_/A	input	fast	4599.39	83.77	142.57	5.851
net33005	eco2_revision_or_low/B	input	slow	4584.22	177.9	142.59	5.638
net33005	eco2_revision_or_low/B	input	fast	4784.63	73.58	142.59	5.851
net33005	input33005/Y	output	slow	4187.01	171.68	142.51	5.638
net33005	input33005/Y	output	fast	4599.39	73.01	142.51	5.851
net33005	eco2_spare_c02_ao330/B1	input	slow	4638.97	171.68	142.62	5.638
net33005	eco2_spare_c02_ao330/B1	input	fast	4812.59	73.01	142.62	5.851
