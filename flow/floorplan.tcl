# Floorplan: outline, SRAM rows, pins, taps and power grid
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
# The outline is fixed at RTL freeze. It was derived once from the frozen
# netlist: 12,411.2 um2 of cells (8,768 flops counted at the scan flop's
# area) and 20 SRAMs of 280.9 um2 at 56% utilization give 32,194.8 um2 of
# core. A die twice as wide as it is tall, with an eight-row margin (2.16 um,
# also 40 sites) on every side, has a core of H x (2 H + 4.32 um), so
# H = 125.800 um, and 466 rows (125.820 um) come nearest. The margin also
# puts the core origin on the M4 track grid.
set row_height 0.27
set site_width 0.054
set margin 2.16
set core_rows 466
set core_sites 4740
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]
if {abs($die_width - 260.280) > 1e-6 || abs($die_height - 130.140) > 1e-6} {
  error "outline: die [format %.3f $die_width] x [format %.3f $die_height] um is not the frozen 260.280 x 130.140 um"
}

# Utilization of this netlist
# Flops are counted at the area of the scan flop that replaces them.
set cell_area 0.0
set flop_count 0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $macro_name} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFF([HL])QN?x(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
    if {$scan_master ne "NULL"} {
      set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {$core_width * $core_height}]
puts "Outline"
puts [format "  cells %.1f um2 (%d flops at scan flop area), macros %d x %.1f = %.1f um2" \
  $cell_area $flop_count [llength $macros] [expr {$macro_area / [llength $macros]}] $macro_area]
puts [format "  core %d rows x %d sites = %.3f x %.3f um = %.1f um2, utilization %.2f%%" \
  $core_rows $core_sites $core_width $core_height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "  die %.3f x %.3f um (ratio %.6f) with a %.2f um margin" \
  $die_width $die_height [expr {$die_width / $die_height}] $margin]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM rows
# Bank b sits at position b mod 10 from the west in the north row for
# instances 0 to 9 and in the south row for 10 to 19. The western five are
# mirrored so that every pin edge faces the central gap, and each macro
# keeps a 6 um channel for its bank registers on that side. The width left
# beside the macros and channels goes to the west strip, the central gap and
# the east strip as 15 : 40 : 12 um, the plan's widths for its 22,000 um2
# core, and grows with them when the netlist is larger. Macro y positions lie
# on the M4 pitch (0.048 um), so the north row may stand up to one pitch
# below the core edge.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set channel 6.0
set pitch [expr {$macro_width + $channel}]
set spare_width [expr {$core_width - 10 * $pitch}]
set west_strip [expr {$spare_width * 15.0 / 67.0}]
set east_strip [expr {$spare_width * 12.0 / 67.0}]
set m4_pitch 0.048
set west_start [expr {$core_x0 + $west_strip}]
set east_start [expr {$core_x1 - $east_strip - 5 * $pitch}]
set gap_x0 [expr {$west_start + 5 * $pitch}]
set gap_x1 $east_start
set south_y $core_y0
set north_y [expr {floor(($core_y1 - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
puts [format "SRAM rows: west strip %.3f um, east strip %.3f um, channels %.1f um, central gap %.3f um (x %.3f to %.3f)" \
  $west_strip $east_strip $channel [expr {$gap_x1 - $gap_x0}] $gap_x0 $gap_x1]
puts [format "  band between the rows %.3f um tall" [expr {$north_y - $south_y - $macro_height}]]

proc snap_to_site {x} {
  return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}

proc bank_index {name} {
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] == 1} {
    return [lindex $numbers 0]
  }
  return [expr {10 * [lindex $numbers end-1] + [lindex $numbers end]}]
}

set placed_banks {}
foreach inst $macros {
  set name [$inst getName]
  set bank [bank_index $name]
  if {$bank < 0 || $bank > 19 || [lsearch $placed_banks $bank] >= 0} {
    error "cannot derive a bank number from $name"
  }
  lappend placed_banks $bank
  set slot [expr {$bank % 10}]
  set y [expr {$bank < 10 ? $north_y : $south_y}]
  if {$slot < 5} {
    set x [snap_to_site [expr {$west_start + $slot * $pitch}]]
    set orientation MY
  } else {
    set x [snap_to_site [expr {$east_start + ($slot - 5) * $pitch + $channel}]]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "  bank %2d %-44s %s at (%.3f, %.3f)" $bank $name $orientation $x $y]
}

# Keep-outs
# Rows are cut 0.54 um around each macro, and a hard blockage over macro and
# halo keeps the placer off them.
set halo 0.54
foreach inst $macros {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}

# Pins by interface
# Channel-estimate pins take the northern half of the west edge in bus order,
# report pins the middle of the east edge. The south edge holds clock and
# reset at its centre, test pins west of them and ring pins east, all inside
# the central gap.
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set die_centre_x [expr {$die_width / 2.0}]
set west_edge_y0 [expr {$core_y0 + $core_height / 2.0}]
set east_edge_y0 [expr {$core_y0 + $core_height / 2.0 - 25.0}]
set east_edge_y1 [expr {$core_y0 + $core_height / 2.0 + 25.0}]
set centre_x0 [expr {$die_centre_x - 3.0}]
set centre_x1 [expr {$die_centre_x + 3.0}]

set_io_pin_constraint -pin_names [port_names ce_*] -region left:$west_edge_y0-$core_y1 -group -order
set_io_pin_constraint -pin_names [port_names rpt_*] -region right:$east_edge_y0-$east_edge_y1
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:$centre_x0-$centre_x1
set_io_pin_constraint -pin_names [concat [port_names scan_*] test_mode] -region bottom:[expr {$gap_x0 + 1.0}]-$centre_x0
set_io_pin_constraint -pin_names [port_names ring_*] -region bottom:$centre_x1-[expr {$gap_x1 - 1.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Taps
# Rows beside and between the macros get end caps and taps too, so the short
# channel rows stay within the tap distance.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

source flow/pdn.tcl

write_db $::env(OUT)
