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

# Clock branches
# A register belongs to the first clock gate above it, or to the free branch
# when its buffers lead straight to the clk port.
proc branch_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return free
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival at the slow corner and early arrival at the fast corner
proc clock_arrivals {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

set register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_name} {
    lappend register_pins $pin
  }
}
set branches [dict create]
foreach pin $register_pins {
  dict lappend branches [branch_of [sta::sta_to_db_pin $pin]] $pin
}

proc branch_table {title} {
  set lines [list $title [format "  %-44s %5s %18s %18s" branch sinks "slow late min/mean/max" "fast early min/mean/max"]]
  dict for {branch pins} $::branches {
    lassign [clock_arrivals $pins] slow fast
    lappend lines [format "  %-44s %5d %6.1f %5.1f %5.1f %6.1f %5.1f %5.1f" $branch [llength $pins] \
      [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [mean $fast] [tcl::mathfunc::max {*}$fast]]
  }
  return [join $lines \n]
}
set branch_report [branch_table "Clock branches after the register tree (ps)"]
puts $branch_report

# Clock gate balance
# The tree builder balances gated branches against the free one only
# coarsely, and left some 40 ps early at the slow corner. A gate whose
# registers are early by more than 12 ps there, a little over half the 21 ps
# of a BUFx2, gets one in front of its clock pin, one round at a time.
set free_mean [mean [lindex [clock_arrivals [dict get $branches free]] 0]]
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
  set inserted 0
  dict for {branch pins} $branches {
    if {$branch eq "free"} {
      continue
    }
    set gap [expr {$free_mean - [mean [lindex [clock_arrivals $pins] 0]]}]
    if {$gap < 12.0} {
      continue
    }
    set gate [$block findInst $branch]
    set location [$gate getLocation]
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $branch/CLK] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clk_balance_$delay_count -net_name clk_balance_$delay_count
    incr delay_count
    incr inserted
  }
  estimate_parasitics -placement
  set free_mean [mean [lindex [clock_arrivals [dict get $branches free]] 0]]
  if {$inserted == 0} {
    break
  }
}
puts "clock gate balance: $delay_count delay buffers"
set balance_report [branch_table "Clock branches after gate balance (ps)"]
puts $balance_report
elapsed gate_balance

# SRAM branch
# The SRAM inputs need 50 ps of hold, and the registers that drive them
# have about 40 ps of clock-to-pin at the fast corner. Clocking the SRAMs
# 50 ps before the registers' mean there covers that with room for the
# registers' own spread, and costs about 100 ps of the write paths' 470 ps of
# setup slack at the slow corner. The read paths gain as much.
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

# Slack at one corner, in ps
proc corner_slack {scene min_max} {
  set corner [sta::find_scene $scene]
  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  return [format "%s %s wns %.1f tns %.1f" $scene $check \
    [expr {1e12 * min(0.0, [sta::worst_slack_scene $corner $min_max])}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $min_max]}]]
}
puts "before repair: [corner_slack slow max], [corner_slack fast min]"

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
estimate_parasitics -placement

# Reports
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -clocks clk -scenes slow -digits 1 > $report_dir/cts_latency.rpt
report_clock_latency -clocks clk -scenes fast -digits 1 >> $report_dir/cts_latency.rpt
set file [open $report_dir/cts_branches.rpt w]
puts $file $branch_report
puts $file $balance_report
puts $file [branch_table "Clock branches after repair (ps)"]
puts $file $sram_report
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
