# Timing views of the finished block, one corner a session
# With several corners loaded, a fast view takes the slow corner's
# clock-to-output, so this script reads only the Liberty of env CORNER
# (slow, typical or fast) rather than the shared set-up.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set base [file rootname $::env(OUT)]
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]

# Kit views of the corner
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
read_db $::env(IN)

# Parasitics
# The kit has one set of extraction rules, so the corners can share one
# SPEF: env SPEF names it, and the session that finds it missing writes it.
# Without SPEF each session extracts its own.
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef $base.spef
  file delete $spef
}
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $corner $spef

# Constraints without the board
# write_timing_model counts the SDC's driving cell and output load into
# every port arc, so the model is written from a copy of the functional SDC
# without those two commands. The port delays go too, since the arcs are
# measured below from zero delay at the clock edge. The scan ports keep
# their hold checks, so that the views carry hold at scan_in for the chip's
# shift timing.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "sdc/func.sdc"}]
set sdc_file [open $sdc]
set lines {}
set derates {}
foreach line [split [read $sdc_file] \n] {
  if {[regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s} $line]} {
    continue
  }
  if {[regexp {^\s*set_false_path -hold -(from|to) \[get_ports scan_(in|out)\[\*\]\]\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derates $line
  }
  lappend lines $line
}
close $sdc_file
if {[llength $derates] == 0} {
  error "$sdc sets no derate"
}
set model_sdc ${base}_model.sdc
set model_file [open $model_sdc w]
puts $model_file "# [file tail $sdc] without driving cell, load, port delays and the scan ports' hold exceptions, written by flow/views.tcl"
puts $model_file [join $lines \n]
close $model_file

# Model
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set structure ${base}_structure.lib
write_timing_model -scene $corner -library_name [file tail $base] $structure

# Late and early views
source flow/view_arcs.tcl
lassign [view_arcs::read_structure $structure] pins loads
lassign [view_arcs::measure $pins $loads $derates] values arrival outputs inputs lift
lassign [view_arcs::write $structure $base.lib ${base}_min.lib [file tail $base] $loads $values $arrival] moved deviation
file delete $structure
puts [format "views %s.lib and %s_min.lib: %d outputs, %d inputs, %d tables rewritten" $base $base $outputs $inputs $moved]
puts [format "write_timing_model's tables within %.2f ps of the latest arrival without derate at the same total load; bend margin up to %.2f ps" \
  $deviation $lift]
