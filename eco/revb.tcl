# Revision B: channel-estimate pins to the north edge, on revision A's finished database
source flow/setup.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set base [file rootname $::env(OUT)]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set stage_start [clock seconds]
proc elapsed {step} {
  puts [format "time %s %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

# Parasitics of revision A
# Revision A's SPEF is read rather than extracted here, because an
# extraction in this session breaks the detailed router's net connectivity.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
elapsed read_spef

# Channel-estimate ports
set ce_ports {}
foreach bterm [$block getBTerms] {
  if {[string match ce_* [$bterm getName]]} {
    lappend ce_ports $bterm
  }
}
if {[llength $ce_ports] == 0} {
  error "no ce_ port in [$block getName]"
}

# Worst ce_ path slack at one corner, in ps
proc port_slack {corner min_max} {
  set paths [find_timing_paths -through [get_ports ce_*] -path_delay $min_max -corner $corner]
  if {[llength $paths] == 0} {
    error "no timing path through the ce_ ports at $corner"
  }
  set path [lindex $paths 0]
  return [format "%.1f (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc slack_lines {when} {
  set lines [list "$when: [corner_slack slow max], [corner_slack fast min], [corner_slack slow min], [corner_slack fast max], [drv_count]"]
  foreach {corner min_max} {slow max fast min slow min fast max} {
    lappend lines "$when: ce_ $corner $min_max slack [port_slack $corner $min_max] ps"
  }
  return $lines
}
set before_lines [slack_lines before]
puts [join $before_lines \n]

# Fill comes out for the ECO and goes back at the end
remove_fillers

# Placement and connections before the ECO
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Flops and clock tree
# Every register and every cell that drives a clock net keeps its master and
# place, and the clock nets get no buffer. The resizer may size no register:
# every sequential master is dont_use for the session (it is not kept in the
# database), and registers do not
# move in legalization, which locks every cell that kept its master. The
# registers are not marked dont_touch, because OpenROAD stops with RSZ-3006
# on any buffer it tries to place before a dont_touch cell's input: the
# release run of a7dd9b1 stopped there, in the slew repair, on an SRAM's
# wdata_in pin. Buffers before a register's inputs, for hold or for the moved
# ce_ wires, are therefore allowed. The other clock-net drivers (clock
# buffers and inverters), whose inputs are all on clock nets, are dont_touch
# as before. Their marks are taken off again before the database is written,
# and the frozen cells are compared with revision A after the repair.
set frozen_cells [dict create]
set sequential_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set frozen_cells [$inst getName] $inst
    if {![$master isBlock]} {
      dict set sequential_masters [$master getName] 1
    }
  }
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential] && ![$master isBlock]} {
      dict set sequential_masters [$master getName] 1
    }
  }
}
set clock_nets {}
set clock_drivers {}
set touch_marked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![dict exists $frozen_cells [$inst getName]]} {
    dict set frozen_cells [$inst getName] $inst
    lappend clock_drivers $inst
  }
}
# A clock-net driver with a data input, such as a clock gate's enable, keeps
# its master by dont_use instead, so that its data pins take buffers.
foreach inst $clock_drivers {
  set clock_inputs_only 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      set clock_inputs_only 0
    }
  }
  if {$clock_inputs_only} {
    lappend touch_marked $inst
  } else {
    dict set sequential_masters [[$inst getMaster] getName] 1
  }
}
set frozen_lib_cells {}
foreach name [lsort [dict keys $sequential_masters]] {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} {
    error "no liberty cell for the master $name"
  }
  lappend frozen_lib_cells {*}$cells
}
set_dont_use $frozen_lib_cells
foreach inst $touch_marked {
  $inst setDoNotTouch 1
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
puts "frozen: [dict size $frozen_cells] registers, macros and clock cells, [llength $touch_marked] of them dont_touch, [dict size $sequential_masters] masters dont_use, [llength $clock_nets] clock nets"

# Every frozen cell against revision A
proc check_frozen {} {
  set misses {}
  dict for {name inst} $::frozen_cells {
    if {[$::block findInst $name] eq "NULL"} {
      lappend misses "$name removed"
      continue
    }
    lassign [dict get $::placed_before $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend misses "$name: $master $location $orient became [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
  }
  if {[llength $misses] > 0} {
    error "[llength $misses] frozen cells changed: [join [lrange $misses 0 9] {; }]"
  }
  puts "frozen cells unchanged: [dict size $::frozen_cells]"
}

# North edge slots
# The pins keep the west edge's order, south to north becoming west to east,
# on M5 at two tracks apart, with revision A's pin length. They are centred
# over the port registers and held above the west strip, which ends at the
# first SRAM of the north row.
set ports_by_y {}
foreach bterm $ce_ports {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend ports_by_y [list [$bterm getName] [$box yMin] [expr {[$box xMax] - [$box xMin]}]]
}
set ports_by_y [lsort -integer -index 1 $ports_by_y]
set pin_length [lindex $ports_by_y 0 2]

set pin_layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set track_origin [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_width [$pin_layer getWidth]
set slot_pitch [expr {2 * $track_pitch}]

set core [$block getCoreArea]
set die [$block getDieArea]
set strip_x1 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [$core yMax] - 1000} {
    set strip_x1 [expr {min($strip_x1, [[$inst getBBox] xMin])}]
  }
}
set strip_x0 [$core xMin]

# The registers on ce_ paths, keyed by name so that they are taken in name
# order, not in the order of their handles
set port_registers [dict create]
foreach path [find_timing_paths -through [get_ports ce_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      dict set port_registers [get_full_name $cell] $cell
    }
  }
}
set register_x {}
foreach name [lsort [dict keys $port_registers]] {
  set box [[sta::sta_to_db_inst [dict get $port_registers $name]] getBBox]
  lappend register_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set register_centre [expr {round([mean $register_x])}]

set group_width [expr {([llength $ports_by_y] - 1) * $slot_pitch}]
if {$group_width > $strip_x1 - $strip_x0} {
  error "[llength $ports_by_y] ce_ pins do not fit above the west strip"
}
set first_x [expr {$register_centre - $group_width / 2}]
set first_x [expr {max($strip_x0, min($first_x, $strip_x1 - $group_width))}]
set first_x [expr {$track_origin + (($first_x - $track_origin + $track_pitch - 1) / $track_pitch) * $track_pitch}]
puts [format "ce_ pins: %d at %.3f um from x %.3f to %.3f, port registers centred at x %.3f, west strip %.3f to %.3f" \
  [llength $ports_by_y] [expr {double($slot_pitch) / $dbu}] [expr {double($first_x) / $dbu}] \
  [expr {double($first_x + $group_width) / $dbu}] [expr {double($register_centre) / $dbu}] \
  [expr {double($strip_x0) / $dbu}] [expr {double($strip_x1) / $dbu}]]

# Pins to the north edge
set pin_y [expr {[$die yMax] - $pin_length / 2}]
set slot_x $first_x
foreach entry $ports_by_y {
  set name [lindex $entry 0]
  place_pin -pin_name $name -layer M5 -placed_status \
    -location [list [expr {double($slot_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -pin_size [list [expr {double($pin_width) / $dbu}] [expr {double($pin_length) / $dbu}]]
  incr slot_x $slot_pitch
}

# Port cells
# A port whose net has a single buffer takes that buffer along into the top
# row below its pin, so the port sees one cell, and the long wire to the
# registers is driven from inside the block.
set port_cells {}
set top_row_y [expr {[$core yMax] - [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach bterm $ce_ports {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    puts "[$bterm getName]: [llength $iterms] cells on the port net, none moved"
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    puts "[$bterm getName]: [[$inst getMaster] getName] on the port net, not moved"
    continue
  }
  if {[dict exists $frozen_cells [$inst getName]]} {
    error "[$bterm getName] drives or is driven by the frozen cell [$inst getName]"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [[$inst getMaster] getWidth]) / 2}] $top_row_y
  lappend port_cells $inst
}
puts "port cells moved to their pins: [llength $port_cells]"

# Legalization
# Only new, resized and port cells may move: every other cell is locked
# around detailed placement and placed again after it.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::placed_before $name]} {
      continue
    }
    lassign [dict get $::placed_before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize
elapsed port_cells

# Parasitics of the moved nets
# The nets of moved pins and cells take the estimator's placement
# parasitics in place of their old wires, merged into revision A's SPEF,
# since each corner reads one SPEF. Both corners share the estimate, as
# they share the extraction. The estimator then also serves every net that
# the repair changes.
set moved_nets [dict create]
foreach bterm $ce_ports {
  dict set moved_nets [[$bterm getNet] getName] 1
}
foreach inst $port_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set moved_nets [$net getName] 1
    }
  }
}
set nets_file [open $base.moved_nets w]
puts $nets_file [join [dict keys $moved_nets] \n]
close $nets_file
estimate_parasitics -placement -spef_file $base.estimate.spef
puts [exec python3 eco/merge_spef.py $::env(SPEF) $base.estimate_slow.spef $base.moved_nets $base.merged.spef]
read_spef -corner slow $base.merged.spef
read_spef -corner fast $base.merged.spef
file delete $base.estimate_slow.spef $base.estimate_fast.spef $base.merged.spef
set moved_lines [slack_lines moved]
puts [join $moved_lines \n]
# Worst ce_ setup paths at SS after the pin move, before the repair
report_checks -through [get_ports ce_*] -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $report_dir/revb_ce_setup_moved.rpt
elapsed moved_parasitics

# Repair
# Slew first, then setup to 10 ps and hold to 5 ps at both corners.
# Buffers are never removed, so every cell of revision A stays. Every
# resizer move calls the global router back, and with no global route in
# the session that callback stopped the ECO (signal 11 in addDirtyNet), so
# the block is routed globally first. On the routed block only the nets
# without wires get guides, and the global route below replaces them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
global_route -allow_congestion
elapsed repair_global_route
# The slew repair, with its 10% margin, works on the moved nets alone: every
# other net keeps revision A's signed-off wires and parasitics, and the
# release run of a7dd9b1 stopped (RSZ-3006) when the margin took in an
# untouched SRAM wdata_in net. Those nets are dont_touch for this step only.
set slew_fixed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $moved_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend slew_fixed_nets $net
  }
}
puts "slew repair on [dict size $moved_nets] moved nets, [llength $slew_fixed_nets] others held"
repair_design -slew_margin 10
foreach net $slew_fixed_nets {
  $net setDoNotTouch 0
}
elapsed repair_design
# Setup repair swaps threshold voltages, sizes cells and swaps pins only.
# Buffering and cloning rebuild a driver's net from its global route, and
# on the routed block the global router leaves the wired nets without one:
# on the mended RTL's finished block (ef9b4ba) the first buffering move
# stopped the ECO with RSZ-0074 (no global route to a pin of _013670_).
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_buffering -skip_gate_cloning
elapsed repair_setup
repair_timing -hold -hold_margin 5 -skip_buffer_removal
elapsed repair_hold
legalize
check_placement -verbose
check_frozen
set repaired_lines [slack_lines repaired]
puts [join $repaired_lines \n]
# The same after the repair, before the nets are routed again
report_checks -through [get_ports ce_*] -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 > $report_dir/revb_ce_setup_repaired.rpt

# Cells touched
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $placed_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set removed {}
dict for {name entry} $placed_before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# Rerouting
# Every net on a touched cell or a moved pin, and every net whose pins
# changed, loses its wires and is routed again.
set touched_nets [dict create]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach bterm $ce_ports {
  dict set touched_nets [[$bterm getNet] getName] [$bterm getNet]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched_nets $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched_nets $name $net
  }
}
# Neighbours
# Two trials on revision A's database stopped the detailed router with
# DRT-1231 (no access point) on u_ingress.align_shift_q[0][2]/SE, a pin of
# an untouched net in the area that the moved nets reach. The other nets of
# every cell on a touched net, and the nets of every cell within one row and
# one micron of a touched cell, are therefore routed again too. Clock nets
# stay as they are.
set hop_nets 0
foreach {name net} $touched_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial] || [$other_net getSigType] eq "CLOCK"} {
        continue
      }
      if {![dict exists $touched_nets [$other_net getName]]} {
        dict set touched_nets [$other_net getName] $other_net
        incr hop_nets
      }
    }
  }
}
set bins [dict create]
set bin_size [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}] $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neighbour_nets 0
foreach name [concat $added $resized $moved] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $dbu}]
  set x1 [expr {[$box xMax] + $dbu}]
  set y0 [expr {[$box yMin] - $row_height}]
  set y1 [expr {[$box yMax] + $row_height}]
  for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
    for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach inst [dict get $bins $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] <= $y0 || [$other yMin] >= $y1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
          }
          if {![dict exists $touched_nets [$net getName]]} {
            dict set touched_nets [$net getName] $net
            incr neighbour_nets
          }
        }
      }
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched_nets [$net getName] $net
    incr unwired
  }
}
puts "nets rerouted: [dict size $touched_nets], of them $hop_nets through cells on touched nets, $neighbour_nets beside touched cells and $unwired without wires before"

dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Global route
# Every edit comes before the only global route, which therefore sees the
# final netlist and needs no incremental step. An incremental route open
# beside the estimator stops the resizer (EST-0104). On revision A's routed
# block the global router left guides on only 84 nets, so the touched nets
# lose their wires before it runs: a trial that destroyed them afterwards
# stopped the detailed router with no guide at all (DRT-0626).
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion
elapsed global_route

# Detailed route of the touched nets
# In a new session the detailed router routes every net that has a guide,
# over the wires already there, which gave millions of shorts. Only the
# touched nets keep their guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net clearGuides
  }
}
detailed_route -output_drc $report_dir/revb_drc.rpt -verbose 1
elapsed detailed_route

# Fill
# Plain filler only, as in the finish stage.
set filler_cells {}
foreach vt {L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement -verbose
global_connect

# Database and views
# They are written before extraction, which drops the detailed router's
# patch wires from the database.
foreach inst $touch_marked {
  $inst setDoNotTouch 0
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
write_db $::env(OUT)
write_def $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pg.v
write_abstract_lef -bloat_occupied_layers $base.lef

# Timing after the ECO
# The kit has one set of extraction rules, read into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef
set after_lines [slack_lines after]
puts [join [concat $before_lines $moved_lines $repaired_lines $after_lines] \n]
report_checks -through [get_ports ce_*] -path_delay max -corner slow -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $report_dir/revb_ce_setup.rpt
report_checks -through [get_ports ce_*] -path_delay min -corner fast -group_path_count 10 \
  -fields {slew cap fanout} -digits 1 > $report_dir/revb_ce_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/revb_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/revb_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/revb_drv.rpt

# Cell list
set file [open $report_dir/revb_cells.rpt w]
puts $file [join [concat $before_lines $moved_lines $repaired_lines $after_lines] \n]
puts $file [format "cells added %d, resized %d, moved %d (port cells %d), removed %d, nets rerouted %d" \
  [llength $added] [llength $resized] [llength $moved] [llength $port_cells] [llength $removed] \
  [dict size $touched_nets]]
foreach {kind names} [list added $added resized $resized moved $moved removed $removed] {
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      puts $file "$kind $name [[$inst getMaster] getName]"
    } else {
      puts $file "$kind $name"
    }
  }
}
close $file
puts [exec head -n 10 $report_dir/revb_cells.rpt]
elapsed total

