# Endpoints under each path exception of sdc/func.sdc and sdc/shift.sdc
# Reads a database at SS (env DB), the mode's SDC with its set_false_path
# lines left out (env SDC; each -hold false path pairs with a set_max_delay of
# the same filter), and writes one line per filter and endpoint to env OUT.
# env FILTERS is a Tcl list of tag and find_timing_paths filter pairs.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                 SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(DB)
read_sdc $::env(SDC)
set out [open $::env(OUT) w]
foreach {tag filter} $::env(FILTERS) {
  set paths [eval find_timing_paths $filter -path_delay max -group_path_count 1000000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set pins {}
  foreach path $paths { dict set pins [get_full_name [get_property $path endpoint]] 1 }
  foreach pin [lsort [dict keys $pins]] { puts $out "$tag\t$pin" }
  puts "$tag [dict size $pins]"
}
close $out
