# Post-route ECO, last session (flow/eco.sh): reads env IN, the routed block
# without violations, writes it to env OUT, extracts it and reports its
# timing. The cell report of flow/eco.tcl gets the timing after the ECO as
# its second line.
source flow/setup.tcl
source flow/timing_reports.tcl
set ::clock_tree_built 1
read_sdc sdc/flow.sdc
set_propagated_clock [all_clocks]

set base [file rootname $::env(OUT)]
set report_dir [file dirname $::env(OUT)]/reports

# The database is written before extraction, which drops the router's patch
# wires: written after it, the release run's block had 22,391 M2 minimum
# area faults and 23,111 V1 enclosure markers.
write_db $::env(OUT)

# Timing after the ECO
# The kit has one set of extraction rules, read into both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${base}.spef
read_spef -corner slow ${base}.spef
read_spef -corner fast ${base}.spef
set after_line "after: [corner_slack slow max], [corner_slack fast min], [corner_slack slow min], [corner_slack fast max], [drv_count]"
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_drv.rpt
report_clock_skew -setup -scenes slow -digits 1 > $report_dir/eco_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/eco_skew.rpt

set handle [open $report_dir/eco_cells.rpt]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {![string match "before: *" [lindex $lines 0]]} {
  error "eco report: $report_dir/eco_cells.rpt does not start with the timing before the ECO"
}
set handle [open $report_dir/eco_cells.rpt w]
puts $handle [join [linsert $lines 1 $after_line] \n]
close $handle
set file [open $report_dir/eco_branches.rpt w]
puts $file [branch_table "Clock branches after the ECO, extracted (ps)" [collect_branches]]
puts $file [scan_enable_report "Scan enable after the ECO, extracted"]
close $file
puts [exec head -n 3 $report_dir/eco_cells.rpt]
