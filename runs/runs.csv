run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,std_area_um2,core_um,notes
P1,abde6f4,place,-0.07,-0.15,,,,116770,1785573,4853.76x1213.38,first placement of the whole design; utilisation 48.9%; ideal clocks
