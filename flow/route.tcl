# Routing: global route, repair, antenna repair, detailed route, parasitics and timing
source flow/setup.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir
set stage_start [clock seconds]
proc elapsed {step} {
  puts [format "time %s %.1f min" $step [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

source flow/timing_reports.tcl

# Global route
# M8 and M9 belong to the chip grid. The placement's global route at a flat
# 0.25 used M2 44%, M3 36%, M4 24%, M5 11%, M6 23% and M7 3% with no
# overflow, so the lower layers, where the detailed router also needs room
# for pin access, keep more in reserve and the idle upper layers less.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -verbose -congestion_report_file $report_dir/route_congestion.rpt
elapsed global_route

estimate_parasitics -global_routing
puts "global route: [corner_slack slow max], [corner_slack fast min], [drv_count]"
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/grt_setup.rpt

# Repair on global route parasitics
# The resizer reroutes the nets it changes itself. Legalization then moves
# neighbours, whose nets are rerouted incrementally after each round.
# Long nets broke the slew limit only once extracted, by up to 18% at FF on
# a fanout-87 net with a 10% margin, so repair_design keeps a 25% margin.
repair_design -slew_margin 25
elapsed repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt
estimate_parasitics -global_routing

# In the release run of 701da87 this repair reached -8.2 ps on the global
# route and the routed block read -13.9 ps, so detailed routing cost about
# 6 ps; setup is repaired here to a 10 ps margin.
repair_timing -setup -setup_margin 10
elapsed repair_setup
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 10
puts "hold repair added [expr {[llength [$block getInsts]] - $before_hold}] cells"
elapsed repair_hold

# Second design repair
# Timing repair sizes up loads and removes buffers without looking at slew.
# In one run it left a fanout-86 net on one BUFx10 after design repair had
# split it, and nothing repaired it again, so design repair runs once more
# on the same parasitics.
puts "after timing repair: [drv_count]"
repair_design -slew_margin 25
elapsed repair_design_again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
check_placement -verbose
elapsed incremental_route

estimate_parasitics -global_routing
puts "repaired: [corner_slack slow max], [corner_slack fast min], [corner_slack slow min], [corner_slack fast max], [drv_count]"
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/grt_repaired_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/grt_repaired_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_repaired_drv.rpt
write_db [file rootname $::env(OUT)]_grt.odb

# Antennas
# The kit's technology LEF has no antenna rules, so repair runs only if a
# layer carries one.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
} else {
  puts "no antenna rules in the technology LEF, antenna repair skipped"
}

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
elapsed detailed_route
write_db $::env(OUT)

# Timing on extracted parasitics
# The kit has one set of extraction rules, read into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
puts "routed: [corner_slack slow max], [corner_slack fast min], [corner_slack slow min], [corner_slack fast max], [drv_count]"
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/route_hold.rpt
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/route_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/route_skew.rpt
puts [exec cat $report_dir/route_skew.rpt]
set file [open $report_dir/route_branches.rpt w]
puts $file [branch_table "Clock branches after routing, extracted (ps)" [collect_branches]]
puts $file [scan_enable_report "Scan enable after routing, extracted"]
close $file
puts [exec cat $report_dir/route_branches.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_drv.rpt
elapsed total
