# Timing views of the finished block, one corner a session
# With both corners loaded, a fast view takes the slow corner's
# clock-to-output, so this script reads only the Liberty of env CORNER
# (slow or fast) rather than the shared set-up.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set base [file rootname $::env(OUT)]
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
read_spef -corner $corner $base.spef

# Constraints and model
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name winchcombe_$corner $base.lib
write_sdc $base.sdc
