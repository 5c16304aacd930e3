# Placement: global placement, scan stitching, repair, legalization, global route
source flow/setup.tcl
read_sdc sdc/flow.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Floorplan regions
# The SRAM rows, the channels on their pin sides and the central gap are
# found from the macros themselves.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set channel 6.0
set west_x0 $core_x1
set west_x1 $core_x0
set east_x0 $core_x1
set east_x1 $core_x0
set band_y0 $core_y0
set band_y1 $core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_name} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {[$inst getOrient] eq "MY"} {
    set west_x0 [expr {min($west_x0, $x0)}]
    set west_x1 [expr {max($west_x1, $x1 + $channel)}]
  } else {
    set east_x0 [expr {min($east_x0, $x0 - $channel)}]
    set east_x1 [expr {max($east_x1, $x1)}]
  }
  if {[um [$box yMin]] - $core_y0 < 1.0} {
    set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
  } else {
    set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
  }
}
set gap_x0 $west_x1
set gap_x1 $east_x0

set regions [dict create \
  west_strip        [list $core_x0 $core_y0 $west_x0 $core_y1] \
  west_channels_n   [list $west_x0 $band_y1 $west_x1 $core_y1] \
  west_channels_s   [list $west_x0 $core_y0 $west_x1 $band_y0] \
  band_west         [list $west_x0 $band_y0 $west_x1 $band_y1] \
  gap_north         [list $gap_x0 $band_y1 $gap_x1 $core_y1] \
  gap_band          [list $gap_x0 $band_y0 $gap_x1 $band_y1] \
  gap_south         [list $gap_x0 $core_y0 $gap_x1 $band_y0] \
  band_east         [list $east_x0 $band_y0 $east_x1 $band_y1] \
  east_channels_n   [list $east_x0 $band_y1 $east_x1 $core_y1] \
  east_channels_s   [list $east_x0 $core_y0 $east_x1 $band_y0] \
  east_strip        [list $east_x1 $core_y0 $core_x1 $core_y1]]

# Cell density of a rectangle
# Standard cells over the free area, which leaves out macros and their
# blockages.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc region_density {rect} {
  lassign $rect x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach blockage [$::block getBlockages] {
    set free [expr {$free - [overlap $rect [box_um [$blockage getBBox]]]}]
  }
  set cells 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cells [expr {$cells + [overlap $rect [box_um [$inst getBBox]]]}]
  }
  return [list $cells $free]
}

proc density_report {title} {
  set lines [list $title [format "  %-18s %10s %10s %8s" region "cells um2" "free um2" density]]
  set worst 0.0
  dict for {name rect} $::regions {
    lassign [region_density $rect] cells free
    set density [expr {$free > 0 ? $cells / $free : 0.0}]
    set worst [expr {max($worst, $density)}]
    lappend lines [format "  %-18s %10.1f %10.1f %7.1f%%" $name $cells $free [expr {100 * $density}]]
  }
  lappend lines [format "  highest region density %.1f%%" [expr {100 * $worst}]]
  return [join $lines \n]
}

# Units against the plan
# Region fences are not used, because the placer counts every macro of the
# block inside each region and then diverges. The units follow the pins and
# the macro rows, and this table shows where their registers went. Synthesis
# keeps the hierarchy in register names only.
set unit_plan {
  input            {u_ingress.*}                                       {west_strip}
  accumulation     {g_lane*.u_lane.*}                                  {band_west}
  row_select       {u_banks.acc_rd_data* u_banks.g_row*.read_data_q*}  {gap_band}
  engine_lanes     {u_engine.op_* u_engine.part_* u_engine.product_*}  {band_east gap_north}
  reduction_tree   {u_engine.pair_* u_engine.tree_* u_engine.acc_*}    {gap_band}
  select_unit      {u_select.*}                                        {east_strip}
  report           {u_report.*}                                        {east_strip}
  ring_and_config  {u_ring_node.* u_cfg_sync.*}                        {gap_south}
}

proc inside {rect x y} {
  lassign $rect x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc unit_report {} {
  set lines [list "Unit registers against their planned regions" \
    [format "  %-16s %6s %9s %16s  %s" unit flops "in plan" "centre x, y" "planned region"]]
  foreach {unit patterns planned} $::unit_plan {
    set count 0
    set hits 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$::block getInsts] {
      if {![string match DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
          break
        }
      }
      if {!$matched} {
        continue
      }
      set box [box_um [$inst getBBox]]
      set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      foreach region $planned {
        if {[inside [dict get $::regions $region] $x $y]} {
          incr hits
          break
        }
      }
    }
    if {$count == 0} {
      lappend lines [format "  %-16s %6d" $unit 0]
      continue
    }
    lappend lines [format "  %-16s %6d %8.0f%% %7.1f, %6.1f  %s" $unit $count \
      [expr {100.0 * $hits / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $planned]
  }
  return [join $lines \n]
}

# Tie cells
# The SRAM write masks are tied high, so every tied pin gets a tie cell of its
# own beside it, and no tie net crosses the block.
repair_tie_fanout -separation 1.0 $tie_high_cell/H
repair_tie_fanout -separation 1.0 $tie_low_cell/L

# Global placement
# The placer raises its target density by the area that its own timing
# repair adds, about 8% of the cells, so it starts at 0.60 to keep every
# region under the 65% cap.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set placement_density 0.60
set placement_modes {-timing_driven -routability_driven}
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  set placement_modes {-routability_driven}
}
global_placement {*}$placement_modes -density $placement_density

# Scan chains
source flow/stitch.tcl
source flow/scan_enable_tree.tcl

# CI stops after global placement
# PLACE_STOP=global writes the globally placed, stitched database for the
# early checks and skips repair and legalization. Its placement is not
# timing driven, which takes 35 minutes of the 20 that CI may use.
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
  write_db $::env(OUT)
  exit
}

# Repair
estimate_parasitics -placement
buffer_ports
repair_design

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/place_setup.rpt
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt

set density [density_report "Cell density by floorplan region"]
set units [unit_report]
puts $density
puts $units
set file [open $report_dir/place_density.rpt w]
puts $file $density
puts $file $units
close $file

write_db $::env(OUT)

# Global route for inspection
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
write_db [file rootname $::env(OUT)]_grt.odb
