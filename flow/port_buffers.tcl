# PORT BUFFERS
# Each buffer that buffer_ports put on a data port goes next to its pin, so the
# SoC drives one buffer and no block wire; repair buffers the wire behind it.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set moved {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] || [$inst isFixed]} continue
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set w [$master getWidth]
  set h [$master getHeight]
  # Nearest die edge
  set edges [list \
    [list [expr {$px - [$die xMin]}] west] [list [expr {[$die xMax] - $px}] east] \
    [list [expr {$py - [$die yMin]}] south] [list [expr {[$die yMax] - $py}] north]]
  switch [lindex [lsort -integer -index 0 $edges] 0 1] {
    west  { set x [$core xMin]; set y [expr {$py - $h / 2}] }
    east  { set x [expr {[$core xMax] - $w}]; set y [expr {$py - $h / 2}] }
    south { set x [expr {$px - $w / 2}]; set y [$core yMin] }
    north { set x [expr {$px - $w / 2}]; set y [expr {[$core yMax] - $h}] }
  }
  $inst setLocation $x $y
  lappend moved [$bterm getName]
}
puts "Port buffers moved to their pins: [llength $moved]"
if {[llength $moved] < 280} {
  utl::error FLW 921 "port_buffers: only [llength $moved] port buffers found"
}
