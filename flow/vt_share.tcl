# SLVT share of the standard cells, against the specification's 32%
source flow/setup.tcl

set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(IN)"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share %.1f%% (%d of %d cells)" $share $slvt $cells]
if {$share > 32.0} {
  error "SLVT share is over 32%"
}
