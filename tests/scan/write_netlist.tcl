# Gate netlist of a flow database for the scan flush bench (tests/scan/run.sh).
# SCAN_ODB_IN: database to read; SCAN_NETLIST_OUT: Verilog netlist to write.
# write_verilog leaves out physical-only cells (fill, tap) and power nets.
proc scan_write_netlist {db netlist} {
  read_db $db
  write_verilog $netlist
}

scan_write_netlist $::env(SCAN_ODB_IN) $::env(SCAN_NETLIST_OUT)
exit
