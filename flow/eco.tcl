# Post-route ECO: repair on extracted parasitics, legalization and the
# touched nets' detailed route (flow/eco.sh runs it; env DRC_OUT names the
# router's violation report)
source flow/setup.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set base [file rootname $::env(OUT)]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set stage_start [clock seconds]
proc elapsed {step} {
  puts [format "time %s %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

# Parasitics of the routed block
# The route stage's extraction is read here. Extracting in this session
# before the detailed router runs left it with broken net connectivity
# (checkConnectivity break on an untouched net, then a crash).
read_spef -corner slow [file rootname $::env(IN)].spef
read_spef -corner fast [file rootname $::env(IN)].spef
set before_line "before: [corner_slack slow max], [corner_slack fast min], [corner_slack slow min], [corner_slack fast max], [drv_count]"
puts $before_line
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_before_setup.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_before_drv.rpt
elapsed read_spef

# Placement and connections before the ECO
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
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

# Global route
# A new session has no global route in memory, and incremental global
# routing needs one, so the whole block is routed globally first. Its guides
# are cleared again on every net that the ECO leaves alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion
elapsed global_route

# Repair
# Slew first, then setup and hold, on the extracted parasitics. Nets that the
# resizer changes fall back to estimates until they are routed again. With a
# 3 ps setup margin a trial reached +4.3 ps on the estimates and -5.6 ps once
# routed, and the release run of 701da87 reached +15.2 ps with a 15 ps margin
# and -4.4 ps once routed: its new worst path ran through a fanout-36 net that
# the ECO had rerouted. The three threshold-voltage flavours of an ASAP7 cell
# share one layout and the same pins, so a swap between them keeps every pin
# where it was. Setup is therefore repaired first by
# threshold-voltage swaps alone, to 20 ps, and only what remains by sizing and
# buffering, to 15 ps. The swap pass skips the last-gasp phase, which sizes
# cells up. The incremental global route rips up the wires of every net whose
# cells change, swaps included (76 nets at c444a1e), so those nets are routed
# again below. Run before the incremental route opened, the swap pass stopped
# the next repair_design with RSZ-0074 (no global route to one pin of an
# untouched net).
global_route -start_incremental
repair_design -slew_margin 10
elapsed repair_design

# Clock leaf slew
# Sign-off holds the slew at register clock pins to 60 ps at TT, a corner
# that the flow does not load. On the mended RTL's routed block two ring_clk
# leaf nets, each driven by a BUFx12 18 to 26 um from its flops, read up to
# 71.9 ps at TT and 76.5 ps at SS; every other clock pin read at most
# 51.0 ps at SS. Wire-bound slews of that kind read about 6% more at SS than
# at TT. So each clock net whose worst register clock pin reads over 55 ps at
# SS gets a clock buffer at the centre of its register sinks, which then
# drives them; its other loads (dummy loads, clock gates) stay on the net.
# The repairs below see the added insertion delay.
set clock_leaf_limit 55.0
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set leaf_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  dict lappend leaf_pins [get_full_name $net] [list $pin [get_property $pin slew_max]]
}
set clock_leaf_count 0
foreach name [lsort [dict keys $leaf_pins]] {
  set pins [dict get $leaf_pins $name]
  set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
  if {$worst <= $clock_leaf_limit} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach entry $pins {
    set pin [lindex $entry 0]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend loads $pin
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {$sum_x / [llength $loads] / $dbu}]
  set y [expr {$sum_y / [llength $loads] / $dbu}]
  insert_buffer -buffer_cell $clock_leaf_buffer -net [get_nets $name] -load_pins $loads \
    -location [list $x $y] -buffer_name clkbuf_eco_$clock_leaf_count -net_name clknet_eco_$clock_leaf_count
  puts [format "clock leaf %s: %d register clock pins up to %.1f ps at SS, now driven by clkbuf_eco_%d at (%.2f, %.2f) um" \
    $name [llength $loads] $worst $clock_leaf_count $x $y]
  incr clock_leaf_count
}
puts "clock leaves split: $clock_leaf_count"
repair_timing -setup -setup_margin 20 -sequence "vt_swap" -skip_last_gasp
elapsed repair_setup_vt_swap
repair_timing -setup -setup_margin 15
elapsed repair_setup
repair_timing -hold -hold_margin 5
elapsed repair_hold

# Legalization
# Only new and resized cells may move: every other cell, and every cell that
# only changed its flavour (_L, _R, _SL: the same layout and pins), is locked
# around detailed placement and placed again after it.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
    continue
  }
  if {[footprint [lindex [dict get $placed_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Cells touched
# A cell counted as swapped keeps its layout, place and pins.
set added {}
set resized {}
set swapped {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $placed_before $name] master location orient
  set new_master [[$inst getMaster] getName]
  if {$master ne $new_master && [footprint $master] eq [footprint $new_master] && \
      $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    lappend swapped $name
  } elseif {$master ne $new_master} {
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
# Every net on a touched cell, and every net whose pins changed (a removed
# buffer merges two nets), loses its wires and is routed again.
set touched_nets [dict create]
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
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
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
elapsed incremental_global_route

# Nets that the incremental route ripped up, those of swapped cells among
# them, are routed again too.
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
puts "nets without wires after the incremental route, routed again: $unwired"

# Detailed route of the touched nets
# In a new session the detailed router routes every net that has a guide,
# over the wires already there, which gave millions of shorts. Only the
# touched nets keep their guides, and the router may not run past its first
# optimization iteration on them: at cf06aa4 its second stopped with
# DRT-1231 (a scan flop's SE pin without an access point) on an untouched
# scan-enable net in its window. Violations left here are mended in
# sessions of their own (flow/eco_mend.tcl), since the router keeps its
# first call's copy of the design for the rest of a session, and the
# routed block is extracted and reported in another (flow/eco_report.tcl);
# flow/eco.sh runs them.
source flow/eco_route.tcl
lassign [eco_route_nets $block $touched_nets $::env(DRC_OUT) 1] count names
puts "eco route: [dict size $touched_nets] touched nets, $count violations, [llength $names] nets named"
elapsed detailed_route
write_db $::env(OUT)
set handle [open $::env(OUT).violations w]
puts $handle $count
close $handle

# Cells touched, for the report session
set file [open $report_dir/eco_cells.rpt w]
puts $file $before_line
puts $file [format "cells added %d, resized %d, swapped %d, moved %d, removed %d, nets rerouted %d" \
  [llength $added] [llength $resized] [llength $swapped] [llength $moved] [llength $removed] [dict size $touched_nets]]
foreach {kind names} [list added $added resized $resized swapped $swapped moved $moved removed $removed] {
  foreach name [lsort $names] {
    if {[$block findInst $name] ne "NULL"} {
      puts $file "$kind $name [[[$block findInst $name] getMaster] getName]"
    } else {
      puts $file "$kind $name"
    }
  }
}
close $file
elapsed total
