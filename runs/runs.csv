run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,std_area_um2,core_um,notes
P1,abde6f4,place,-0.07,-0.15,,,,116770,1785573,4853.76x1213.38,first placement of the whole design; utilisation 48.9%; ideal clocks
P2,bcac0c0,place,-2.34,-59.17,,,,92176,1564695,4656.96x1164.24,booth; CMAC pre-adder and Newton start path ripple chains; 49% utilisation
P2,bcac0c0,cts,-0.99,,,,,,,,repair after the tree; same CMAC endpoint
P3,50f7708,place,-1.13,-6.23,,,,,,,prefix adders; only the engine-to-CMAC operand path fails
P2,bcac0c0,groute,-1.08,-7.76,,0,,,,,0 overflow on Metal2-5 (Metal2 49%); 2735 hold buffers at CTS; 82 slew violations
P4,65d719c,place,-0.33,-5.41,,,,92354,1570018,4656.96x1164.24,CMAC operands registered; worst path u_seq/smax_q from the detectors' averages; 49% utilisation
P4,65d719c,cts,-0.03,,0.05,,,,,,repair after the tree with the sign-off SDC re-read: no setup or hold violation left at the repair; 3128 hold buffers; 6 min
P4,65d719c,groute,-0.01,-0.01,0 violations,0,,,,,0 overflow (Metal2 50%); 82 slew, 2 fanout and 1 capacitance violations left; 9 min
