# Timing views of the finished block, one corner a session
# With both corners loaded, the fast view took the slow corner's
# clock-to-output, so each corner runs alone (env CORNER: slow or fast).
source flow/setup.tcl

set corner $::env(CORNER)
set base [file rootname $::env(OUT)]

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $base.spef
read_spef -corner $corner $base.spef

# Constraints and model
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name winchcombe_$corner $base.lib
write_sdc $base.sdc
