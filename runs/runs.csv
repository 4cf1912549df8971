run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
00,pxi_channel,global route,-0.016,,,0,,185485,13511,480c1b8
01,pxi_channel,global route,0.078,0.0,0.040,0,,183200,13324,480c1b8+
02,pxi_channel,final,0.311,0.0,-0.020,0,,183249,13399,480c1b8+
03,pxi_channel,final,0.338,0.0,-0.008,0,0,182255,13349,480c1b8+
04,pxi_channel,final,0.351,0.0,0.025,0,,183098,13422,3c335e2+
05,pxi_channel,placement,,,,,,169011,12934,3c335e2+
06,pxi_channel,final,0.318,0.0,0.047,0,0,184570,13517,3c335e2+
07,pxi_channel,signoff,0.318,0.0,0.047,0,0,184570,13517,80c4795
10,pxi_top,floorplan,,,,,,235406,8692,3c335e2+
11,pxi_top,placement,-0.00,-0.00,,,,258942,11110,3c335e2+
13,pxi_top,clock tree (scratch),-6.37,-602.41,,,,,,3c335e2+
14,pxi_top,clock tree,0.069,0.000,0.027,,,328726,13946,c419484+
15,pxi_top,global route,-0.243,-0.379,-0.150,0,,332405,14622,c419484+
16,pxi_top,detailed route,,,,0,86,,,c419484+
17,pxi_top,final,-1.045,-9.801,-0.352,0,,334463,15000,c419484+
07b,pxi_channel,signoff,0.318,0.0,0.047,0,0,184570,13517,e5ee80c
18,pxi_top,global route,-0.21,-0.90,-0.03,0,,,,e5ee80c+
18,pxi_top,final,-0.828,-5.667,-0.135,0,0,342070,,e5ee80c+
19,pxi_top,global route,-0.40,-2.49,-0.30,0,,,,e5ee80c+
19,pxi_top,final,-0.618,-2.550,-0.221,0,0,344000,15358,e5ee80c+
20,pxi_top,eco,0.106,0.0,0.039,0,0,346149,15520,cd866bb
21,pxi_top,signoff,0.106,0.0,0.039,0,0,346149,15520,cd866bb
22,pxi_top,eco (clean checkout),0.106,0.0,0.039,0,0,346149,15520,52eb52c
24,pxi_channel,signoff (clean checkout),0.303,0.0,0.058,0,0,185397,13599,ac7625c
24,pxi_top,signoff timing (clean checkout; stopped in DRC),0.104,0.0,0.018,0,,,,ac7625c
25,pxi_channel,signoff (clean checkout),0.303,0.0,0.058,0,0,185397,13599,53dc174
25,pxi_top,eco (clean checkout),0.06,,0.02,0,0,,,53dc174
25,pxi_top,signoff (clean checkout),0.134,0.0,0.021,0,0,347187,15605,53dc174
27,both,negative tests (benches and read latency),,,,,,,,78f44f6
28,both,negative tests (own checks),,,,,,,,7a02431
26,pxi_channel,release candidate (signoff --release),0.303,0.0,0.058,0,0,185397,13599,7a02431
26,pxi_top,release candidate (signoff --release),0.134,0.0,0.021,0,0,347187,15605,7a02431
29,pxi_channel,trial 1 signoff (input diodes before global route),0.236,0.0,0.058,,,186067,13720,cb7364d
29,pxi_top,trial 2 signoff without drc (ECO setup repair),0.171,,0.031,,,343760,,d4c3d19
30,pxi_channel,release run (signoff --release),0.215,0.0,0.040,0,0,186079,13723,63cd752
30,pxi_top,release run (signoff --release; slack and electrical fail),-0.761,-1.113,0.048,0,0,343074,15014,63cd752
31,pxi_top,ECO repair rounds on run 30's build (signoff timing and electrical only),0.216,,0.048,,,343090,,21fc13c
32,pxi_top,ECO limit buffers on run 30's build (trial 3; then whole signoff PASS with extra drc rules),0.235,,0.047,,0,343101,15016,cfd56fa
33,pxi_channel,release 1.0 (make release; signoff --release PASS),0.215,0.0,0.040,0,0,186079,13723,cfd56fa
33,pxi_top,release 1.0 (make release; signoff --release PASS),0.235,0.0,0.047,0,0,343101,15016,cfd56fa
34,pxi_top,release 1.1 ECO on the release 1.0 build (attempt 8; signoff without drc: goals missed at 84 rerouted nets),0.226,0.0,0.048,,,343468,15049,dc34303
35,pxi_channel,release 1.1 (make release; signoff --release PASS; layout equal to run 33's),0.215,0.0,0.040,0,0,186079,13723,55f8e82
35,pxi_top,release 1.1 (make release; release 1.0 top rebuilt; signoff --release PASS),0.235,0.0,0.047,0,0,343101,15016,55f8e82
35,pxi_top_eco,release 1.1 (make release; changed top; signoff --release PASS),0.226,0.0,0.048,0,0,343468,15049,55f8e82
36,pxi_top,power of release 1.1 in both measures (signoff --only power; acquisition 49.06 mW),,,,,,,,55f8e82
37,pxi_top,clock tree trials on release 1.0's placement (clock 5.68 mW against 13.6),,,,,,,,40950eb
38,pxi_channel,folded sources (make signoff; SIGNOFF PASS),0.215,0.0,0.040,0,0,186079,13723,7ccdd29
38,pxi_top,folded sources (make signoff; clocks failed: port skew 0.616 ns; stopped in drc),,,,,,,,7ccdd29
39,pxi_channel,small clock trees alone (make signoff; SIGNOFF PASS; 6.84 mW),0.178,0.0,0.071,0,0,178350,,6194458
39,pxi_top,small clock trees alone (slack failed: hold -0.044 slow; clocks failed: port skew 1.08 ns),,,-0.044,,,,,6194458
40,pxi_channel,release 1.2 candidate (make signoff; SIGNOFF PASS; 3.97 mW),0.179,0.0,0.045,0,0,177583,13524,ae50639
40,pxi_top,release 1.2 candidate (signoff without drc: 30 passed; 24.42 mW),0.007,0.0,0.060,0,,320151,14547,0a19a01
41,pxi_channel,release 1.2 (make release; SIGNOFF PASS with --release; 3.97 mW),0.179,0.0,0.045,0,0,177583,13524,cbb75dc
41,pxi_top,release 1.2 (make release; SIGNOFF PASS with --release; 24.42 mW),0.007,0.0,0.060,0,0,320151,14547,cbb75dc
42,pxi_top,RSZ-0074 reproduced on the candidate's ECO input (0.15 ns hold margin; stopped in round 3 on an unchanged net),,,,,,,,0a19a01
43,pxi_top,release ECO again with timing probes (hold +0.119 after round 2 and +0.062 after the antenna rounds; a clock trunk net routed again),,,,,,,,cbb75dc
44,pxi_top,port-edge checks on the RTL (11 runs of tb/own/pxi_interface_tb.sv pass; 12 changed copies of the RTL each caught),,,,,,,,61d6ae6
