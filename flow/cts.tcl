# Clock tree: register tree, clock gate balance, early SRAM branch, repair
source flow/setup.tcl
read_sdc sdc/flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set stage_start [clock seconds]
proc elapsed {step} {
  puts [format "time %s %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

# SRAM clock pins off the register tree
# Each SRAM clock pin loads 25 fF, and the tree builder hangs macros on a
# tree of their own at the register latency. They are parked on a spare net
# here and get an early branch once the register tree exists.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lappend macros $inst
  }
}
set sram_net [odb::dbNet_create $block sram_clk]
$sram_net setSigType CLOCK
foreach inst $macros {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $sram_net
  }
}

# Register tree
# -apply_ndr none avoids ODB-0445 in the later timing repair.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
elapsed register_tree

# Clock branches on global-route parasitics
# Placement estimates put every clock wire on M5. Balanced on them, the wide
# accumulator's gate read 12 ps late once routed and the ingress beat gate
# 43 ps late, against 11 ps at the tree, so the branches are judged on a
# global route of the whole block.
source flow/timing_reports.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion
estimate_parasitics -global_routing
set branches [collect_branches]
set branch_report [branch_table "Clock branches after the register tree, global route (ps)" $branches]
puts $branch_report
elapsed register_tree_route

# Clock gate balance
# Every gated branch must end within 15 ps of the free branch's mean late
# arrival at the slow corner. A branch early by more gets a BUFx2 (about 20
# ps) in front of its gate, built in odb because insert_buffer crashes in
# the legalizer (SIGFPE in pointOffMacro) while a global route is open. A branch late by more has its gate moved to the
# input net of the tree buffer that drives it, one level up (30 to 40 ps).
set balance_window 15.0
set delay_master [$db findMaster $delay_buffer]
set delay_count 0
set moved_gates {}
set dbu [$block getDefUnits]
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  global_route -start_incremental
  dict for {branch offset} [branch_offsets $branches] {
    if {$branch eq "free" || abs($offset) <= $balance_window} {
      continue
    }
    set gate [$block findInst $branch]
    set clock_pin [$gate findITerm CLK]
    if {$offset < 0} {
      set delay [odb::dbInst_create $block $delay_master clk_balance_$delay_count]
      set delay_net [odb::dbNet_create $block clk_balance_${delay_count}_net]
      $delay_net setSigType CLOCK
      $delay setLocation {*}[$gate getLocation]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $delay_net
      [$delay findITerm Y] connect $delay_net
      incr delay_count
      incr changed
      continue
    }
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upper_net [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    set old_net [[$driver findITerm Y] getNet]
    if {[llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
    lappend moved_gates $branch
    incr changed
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$changed == 0} {
    break
  }
}
puts "clock gate balance: $delay_count delay buffers, gates moved up: $moved_gates"
set balance_report [branch_table "Clock branches after gate balance, global route (ps)" $branches]
puts $balance_report
elapsed gate_balance
estimate_parasitics -placement

# SRAM branch
# The SRAM inputs need 50 ps of hold, and the registers that drive them
# have about 40 ps of clock-to-pin at the fast corner. Clocking the SRAMs
# 50 ps before the registers' mean there covers that with room for the
# registers' own spread, and costs about 100 ps of the write paths' 470 ps of
# setup slack at the slow corner. The read paths gain as much.
set register_pins [register_clock_pins]
set sram_lead 50.0

# The branch is a small H-tree built by hand: root at the core centre, a
# buffer for each side, one for each group of five SRAMs, and a leaf buffer
# at each SRAM's clock pins, so that the 50 fF of a macro never hangs on a
# long wire. A second clock_tree_synthesis in one session stops with CTS-0065.
set buffer_master [$db findMaster $clock_buffer]
proc clock_buffer {name x y input_net output_net} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set groups [dict create]
set index 0
foreach inst $macros {
  set pin_box [[$inst findITerm rclk] getBBox]
  set macro_box [$inst getBBox]
  set y [expr {[$pin_box yMin] - 1000}]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$macro_box xMax] + 300}]
  } else {
    set x [expr {[$macro_box xMin] - 300 - [$buffer_master getWidth]}]
  }
  set side [expr {$x < $root_x ? "west" : "east"}]
  set row [expr {$y < $root_y ? "south" : "north"}]
  set leaf_net [odb::dbNet_create $block sram_clk_$index]
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  dict lappend groups ${side}_$row [list $x $y $index]
  incr index
}

[odb::dbNet_create $block sram_clk_west] setSigType CLOCK
[odb::dbNet_create $block sram_clk_east] setSigType CLOCK
set side_x [dict create]
dict for {group leaves} $groups {
  lassign [split $group _] side row
  set xs {}
  foreach leaf $leaves {
    lappend xs [lindex $leaf 0]
  }
  set group_net [odb::dbNet_create $block sram_clk_$group]
  set middle [lindex [lsort -real -index 0 $leaves] [expr {[llength $leaves] / 2}]]
  set group_y [expr {[lindex $middle 1] + ($row eq "north" ? -2000 : 2000)}]
  clock_buffer sram_clkbuf_$group [lindex $middle 0] $group_y [$block findNet sram_clk_$side] $group_net
  foreach leaf $leaves {
    lassign $leaf x y index
    clock_buffer sram_clkbuf_$index $x $y $group_net [$block findNet sram_clk_$index]
  }
  dict lappend side_x $side [mean $xs]
}
foreach side {west east} {
  clock_buffer sram_clkbuf_$side [mean [dict get $side_x $side]] $root_y $sram_net [$block findNet sram_clk_$side]
}
set root [clock_buffer sram_clk_root $root_x $root_y [$block findNet clk] $sram_net]
estimate_parasitics -placement

# Tap on the register tree
# The branch is first measured from the clk port, and then hung on the net
# of the register tree's upper levels, within 30 um of the root, whose arrival
# brings the SRAMs nearest the lead at the fast corner.
set sram_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $macro_name"] -filter "name == rclk || name == wclk"]
set register_fast [mean [lindex [clock_arrivals $register_pins] 1]]
set branch_delay [expr {[mean [lindex [clock_arrivals $sram_pins] 1]] - [get_property [get_pins sram_clk_root/A] arrival_min_rise]}]
set target [expr {$register_fast - $sram_lead - $branch_delay}]
set best_net [$block findNet clk]
set best_error [expr {abs([get_property [get_pins sram_clk_root/A] arrival_min_rise] - $target)}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set location [$inst getLocation]
  if {abs([lindex $location 0] - $root_x) + abs([lindex $location 1] - $root_y) > 30000} {
    continue
  }
  set upper 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set upper 0
      break
    }
  }
  if {!$upper} {
    continue
  }
  set error [expr {abs([get_property [get_pins [$inst getName]/Y] arrival_min_rise] - $target)}]
  if {$error < $best_error} {
    set best_error $error
    set best_net $net
  }
}
set root_input [$root findITerm A]
$root_input disconnect
$root_input connect $best_net
estimate_parasitics -placement

lassign [clock_arrivals $register_pins] register_slow register_fast
lassign [clock_arrivals $sram_pins] sram_slow sram_fast
set sram_report [join [list \
  "SRAM branch on net [$best_net getName] (ps)" \
  [format "  registers  slow late mean %6.1f  fast early mean %6.1f" [mean $register_slow] [mean $register_fast]] \
  [format "  SRAM pins  slow late %6.1f..%6.1f mean %6.1f  fast early %6.1f..%6.1f mean %6.1f" \
    [tcl::mathfunc::min {*}$sram_slow] [tcl::mathfunc::max {*}$sram_slow] [mean $sram_slow] \
    [tcl::mathfunc::min {*}$sram_fast] [tcl::mathfunc::max {*}$sram_fast] [mean $sram_fast]] \
  [format "  lead       slow %6.1f  fast %6.1f  (target %.0f at fast)" \
    [expr {[mean $register_slow] - [mean $sram_slow]}] [expr {[mean $register_fast] - [mean $sram_fast]}] $sram_lead]] \n]
puts $sram_report
elapsed sram_branch

# Constraints against the built tree
# The port budgets take a reference register once the tree exists.
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair: [corner_slack slow max], [corner_slack fast min]"

# Scan enable delay line
# scan_en's hold check falls on its launch edge, so the path through the
# tree needs about the registers' insertion delay at the fast corner. BUFx2s
# go between the port and its input buffer until that slack is 15 ps, since
# hold repair would put them at the 8,700 loads.
set scan_enable_delays 0
set port_net [[$block findBTerm scan_en] getNet]
while {[scan_enable_slack min fast] < 15.0 && $scan_enable_delays < 40} {
  set delay [odb::dbInst_create $block $delay_master scan_en_delay_$scan_enable_delays]
  set delay_net [odb::dbNet_create $block scan_en_delay_${scan_enable_delays}_net]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $delay setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $delay setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delay_net
  }
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $delay_net
  incr scan_enable_delays
  estimate_parasitics -placement
}
puts "scan enable delay line: $scan_enable_delays buffers"

# Repair at both corners
set cells_before [llength [$block getInsts]]
repair_design
elapsed repair_design
repair_timing -setup
elapsed repair_setup
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
set hold_buffers [expr {[llength [$block getInsts]] - $before_hold}]
puts "hold repair added $hold_buffers cells"
elapsed repair_hold

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports on a global route
global_route -allow_congestion
estimate_parasitics -global_routing

# Reports
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -clocks clk -scenes slow -digits 1 > $report_dir/cts_latency.rpt
report_clock_latency -clocks clk -scenes fast -digits 1 >> $report_dir/cts_latency.rpt
set file [open $report_dir/cts_branches.rpt w]
puts $file $branch_report
puts $file $balance_report
puts $file [branch_table "Clock branches after repair, global route (ps)" $branches]
puts $file $sram_report
close $file
set scan_enable_summary [scan_enable_report "Scan enable after the clock tree, global route"]
puts $scan_enable_summary
set file [open $report_dir/cts_scan_enable.rpt w]
puts $file $scan_enable_summary
close $file
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt
puts [exec cat $report_dir/cts_skew.rpt]
puts [exec cat $report_dir/cts_latency.rpt]
puts "after repair: [corner_slack slow max], [corner_slack fast min], [corner_slack slow min], [corner_slack fast max]"
puts "cells $cells_before before repair, [llength [$block getInsts]] after"
elapsed total

write_db $::env(OUT)
