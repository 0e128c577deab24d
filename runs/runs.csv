run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,std_area_um2,core_um,notes
P1,abde6f4,place,-0.07,-0.15,,,,116770,1785573,4853.76x1213.38,first placement of the whole design; utilisation 48.9%; ideal clocks
P2,bcac0c0,place,-2.34,-59.17,,,,92176,1564695,4656.96x1164.24,booth; CMAC pre-adder and Newton start path ripple chains; 49% utilisation
P2,bcac0c0,cts,-0.99,,,,,,,,repair after the tree; same CMAC endpoint
P3,50f7708,place,-1.13,-6.23,,,,,,,prefix adders; only the engine-to-CMAC operand path fails
P2,bcac0c0,groute,-1.08,-7.76,,0,,,,,0 overflow on Metal2-5 (Metal2 49%); 2735 hold buffers at CTS; 82 slew violations
P4,65d719c,place,-0.33,-5.41,,,,92354,1570018,4656.96x1164.24,CMAC operands registered; worst path u_seq/smax_q from the detectors' averages; 49% utilisation
P4,65d719c,cts,-0.03,,0.05,,,,,,repair after the tree with the sign-off SDC re-read: no setup or hold violation left at the repair; 3128 hold buffers; 6 min
P4,65d719c,groute,-0.01,-0.01,0 violations,0,,,,,"0 overflow (Metal2 50%); 82 slew, 2 fanout and 1 capacitance violations left; 9 min"
P5,891cdbc,groute,-0.02,-0.02,0 violations,0,,,,,from P4's clock-tree database; 16 split buffers and 2752 SRAM antenna diodes before global route; 0 overflow (Metal2 50%); 2 fanout and 4 SRAM-output capacitance violations left after repair
P5,891cdbc,route,,,,,0,,,,detailed route to 0 violations in 7 iterations; 23 antenna diodes and a second pass to 0; about 40 min at 8 threads
P5,891cdbc,final,0.33,0.00,,,0,110508,1908620,4656.96x1164.24,"flow's own extraction (nominal RC); GDS 6_final.gds; utilisation 53.38%; sign-off: setup -0.097 ns at slow, hold -0.022 ns at fast, 21 capacitance pins"
P5e,c68ded5,eco,0.061,0.00,0.050,,0,,,,"make eco on P5 with sign-off's SPEFs: 30 split buffers, 5 upsized, 66 hold buffers, 709 nets routed again; second round 9 diodes, 0 router and 0 antenna violations; slack on sign-off's parasitics before re-extraction"
P6,001cf0e,place,,,,,,,,,read-data registers at the SRAM pins; raw SRAM read +1.31 ns at placement (make paths); global placement 6 min
P6,001cf0e,cts,0.12,,0.08,,,,,,SRAM clock pins 0.3 ns ahead of the register mean (12 pins moved; 26 buffers removed); raw SRAM read +1.19 ns after the tree
P6,001cf0e,groute,0.11,0.00,,0,,,,,0 overflow (Metal2 49%); 103 setup and 315 hold buffers at 0.15/0.08 ns margins; 12 min
P6,001cf0e,route,,,,,0,,,,0 violations; 69 min at 8 threads
P6,001cf0e,final,-0.056,-0.056,-0.050,,0,,1914460,4656.96x1164.24,whole flow 1 h 48 min; sign-off: DRC and LVS pass; setup -0.056 ns (1 endpoint) and hold -0.050 ns at fast (8) on sign-off's extraction; 11 SRAM input slews; 1 antenna net; rtl passes
P6e,001cf0e,eco,0.259,0.00,0.076,,0,,,,"make eco on P6 with P6's sign-off SPEFs: 11 nets split (13 buffers), 2 upsized, 46 hold buffers, 470 nets rerouted; 45 min; sign-off timing group: setup +0.259, hold +0.076, slews met; 1 antenna net left"
P6e2,bbbb27a,eco,,,,,0,,,,"the same with a 30% ratio margin on repair_antennas: one diode a round again, the antenna net left"
P6f,fe58e6a,eco,,,,,0,110596,1915437,4656.96x1164.24,"make eco-antenna on P6e2: u_east/_4467_ inv_1 to inv_4, 6 nets rerouted, 0 antenna violations; 24 min"
P8,b41fa03,place,0.149,0,,,,,,,data-port buffers at their pins after global placement (pins/buffers: 0 cells over 40 um; P6 placement 201 up to 1489 um)
P8,b41fa03,groute,0.087,0.00,0.061,0,,,,,0 overflow (Metal2 49.4%); 165 hold buffers at global route
P8,b41fa03,final,0.577,0.00,0.010,,0,110570,,4656.96x1164.24,make signoff from a clean checkout; flow 1 h 32 min on a machine shared with P7; flow's own extraction
P8,b41fa03,eco,0.167,0.00,0.073,,0,,1917240,4656.96x1164.24,ECO on sign-off's extraction: 11 nets split (20 buffers) and 140 hold buffers; antennas 7 to 0; antenna round had nothing to do; sign-off figures; views check passes (0.032 ns); sign-off failed only on rebuilt (committed views were P6f's)
P7,f21e8b1,final,0.260,0.00,0.076,,0,110596,1915437,4656.96x1164.24,make signoff from a clean checkout; the same database as P6f at every step; 4 h 31 min on a machine shared with P8; SIGNOFF PASS 30 checks; own views check fails (0.066 ns) as on P6f
P9,bd6fbba,eco,0.167,0.00,0.073,,0,110733,1917244,4656.96x1164.24,"make signoff from a clean checkout of release 1.0: 3 h 14 min; every stage equal to P8 (same tree checksum, netlist, SPEF and recorded figures); SIGNOFF PASS 30 checks and every own check passes"
P10,b16490b,eco,0.110,0.00,0.075,,0,109524,1898256,4656.96x1164.24,branch next: clock port buffers after the tree and scan chains ordered by clock leaf; from P8's placement; clock pins 18 fF; 2601 hold cells; sign-off failed only on rebuilt (release 1.0 views); own checks pass
D1,8033838,eco,0.229,0.00,0.077,,0,109512,1903717,4656.96x1164.24,clock trunk and 16 taps with gates at the taps; from P8's placement; clk mean 2.319 ns spread 0.745 ns; clock power 57.70 mW; 1701 hold cells; sign-off failed only on rebuilt; strict antenna deck 10 markers at one clock gate
D2,8d15cbb,eco,0.342,0.00,0.079,,0,109074,1896803,4656.96x1164.24,D1 with feeds for deep clock gates; from P8's placement; clk mean 2.436 ns spread 0.484 ns; clock power 57.89 mW; 1256 hold cells; sign-off failed only on rebuilt; views committed as the 1.1 candidate
R1,0905db8,eco,0.342,0.00,0.079,,0,109074,1896803,4656.96x1164.24,make signoff from a clean checkout of release 1.1 with the locked files beside it: 3 h 13 min; SIGNOFF PASS 30 checks (lock included) and every own check passes; D2 rebuilt exactly (views byte for byte); --release SIGNOFF PASS 31 checks
D3,b477c7b,eco,0.208,0.00,0.059,,0,107861,1834992,4656.96x1164.24,T13 tree flags and deep gates grouped by own insertion; from P8's placement; clk mean 2.469 ns spread 0.402 ns; ring_clk 1.198/0.261 ns; clock power 33.13 mW (total 88.40); 1261 hold cells; sign-off failed only on rebuilt; strict antenna deck 8 markers at one buffer input (ratio 200.24)
D4,be10aa2,eco,0.256,0.00,0.063,,0,107841,1836891,4656.96x1164.24,D3's tree with ring_clk's tree swapped to sg13g2_buf_16 after the builder and a first ECO antenna round that always repairs; from P8's placement; clk mean 2.449 ns spread 0.402 ns; ring_clk 1.179/0.213 ns; clock power 33.22 mW (total 88.49); 1249 hold cells; strict antenna deck 0 markers; sign-off failed on rebuilt (views of release 1.1) and on mutants (the bench's script was busy at start; --only mutants then passed)
R2,bc319a5,eco,0.256,0.00,0.063,,0,107841,1836891,4656.96x1164.24,make signoff from a clean checkout of release 1.2: 2 h 27 min; every own check passes; its sign-off run SIGNOFF PASS 29 checks with lock not applicable (no locked folder beside the clone); make signoff-final again with it: SIGNOFF PASS 30 checks (lock included); D4 rebuilt exactly (databases by checksum and views byte for byte); --release SIGNOFF PASS 31 checks
T16,73d3f88,cts,0.14,,0.05,,,,,4656.96x1164.24,scout: make cts in the working tree on the gated RTL before the FFT step-field gate; 159 gates on clk; every gate enable at least 1.4 ns inside its cycle; 1309 hold buffers
R3,b4511ba,eco,0.070,0.00,-0.091,,0,,1890200,4656.96x1164.24,make signoff from a clean checkout of release 1.3's RTL and flow: 3 h 17 min; sign-off failed on hold (scan hops into u_ring.cfg_q and gated captures of u_seq.da_q; 24 endpoints at fast) and on rebuilt (release 1.2's views); 57.77 mW; strict antenna deck 10 markers at one flop
R3,dacc89f,eco2,0.068,0.00,0.031,,0,107651,1893671,4656.96x1164.24,second timing round in the same clone (make signoff-eco2 signoff-views signoff-checks) with the views of 785db05: SIGNOFF PASS 30 checks; 57.83 mW (clock 23.66); clk mean 3.520 ns spread 1.488 ns; 2689 hold cells; 11461 of 13854 flops behind 163 gates; strict antenna deck 10 markers at u_dechirp/g_lane[3].k2_q[13]
R4,6529d0b,eco2_antenna_diodes,0.068,0.00,0.031,,0,107652,1893677,4656.96x1164.24,make eco-diodes on R3's eco2_antenna database in its clone: one diode on u_dechirp/_00466_ (D of u_dechirp/g_lane[3].k2_q[13]); make signoff-checks with the views of 8d502d1: SIGNOFF PASS 30 checks; every own check passes; strict antenna deck 0 markers; 57.83 mW (clock 23.66); clock wire 540504 um
R5,6529d0b,eco2_antenna,,,,,,,,4656.96x1164.24,make signoff from a clean checkout of 6529d0b (release 1.4's recipe): synthesis netlist and every database up to eco2_antenna equal to R3's by sha1; stopped at the landing in the diode round's strict deck; its diode round ended later beside R6, database equal to R4's by sha1; views and checks not run
R6,6c3ba87,eco2_antenna_diodes,0.068,0.00,0.031,,0,107652,1893677,4656.96x1164.24,make signoff from a clean checkout of 6c3ba87 (release 1.4's recipe): 6 h 26 min on 8 threads; SIGNOFF PASS 30 checks; every own check passes; strict antenna deck 0 markers; every database and the views equal to R3's and R4's; runs/signoff.csv rewritten unchanged
