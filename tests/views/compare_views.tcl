# Port timing of a block's Liberty views against flat timing of its netlist
# Env: CORNER (slow, typical or fast), KIND (model or flat), LIB and MIN_LIB
# (the late and early views), NETLIST, BLOCK and SPEF (the block), WRAPPER (a
# top with one instance u of the block), PORTS (names to time), LOADS
# (output loads), OUT (slack table).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM

# The kit's Liberty warns on every output timing group (STA-1212).
suppress_msg 1212
define_corners $corner
if {$::env(KIND) eq "model"} {
  read_liberty -corner $corner -max $::env(LIB)
  read_liberty -corner $corner -min $::env(MIN_LIB)
} else {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# The flat run times the block as the top, since a SPEF read under an
# instance path leaves the nets of the block's ports unannotated.
if {$::env(KIND) eq "model"} {
  read_verilog $::env(WRAPPER)
  link_design top
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(BLOCK)
  read_spef -corner $corner $::env(SPEF)
}

# Constraints
# The same clocks, uncertainty and test controls on both. Port delays are 0
# from the edge at the clock port, so each slack is what the block itself
# leaves of the period. The flat run takes the functional SDC's derates,
# which the view has inside its arcs.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# The view gives the clock tree's delay as a clock_tree_path arc on the
# clock pin, which counts only for a propagated clock.
set_propagated_clock [all_clocks]
if {$::env(KIND) eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}
set core_ports [get_ports {ce_* rpt_*}]
set ring_ports [get_ports {ring_in_valid ring_in_ready ring_in_data* ring_in_first ring_out_*}]
# Chains 0 to 14 shift on clk and chain 15 on ring_clk.
set core_scan_ports {}
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend core_scan_ports {*}[get_ports [list scan_in[$index] scan_out[$index]]]
}
set ring_scan_ports [get_ports {scan_in[15] scan_out[15]}]
foreach {clock ports} [list clk $core_ports ring_clk $ring_ports clk $core_scan_ports ring_clk $ring_scan_ports] {
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Slack table
# Inputs are timed once, outputs at each load of env LOADS (fF), the first
# of which is 0.
set file [open $::env(OUT) w]
foreach load $::env(LOADS) {
  set_load $load [all_outputs]
  foreach name $::env(PORTS) {
    set port [get_ports $name]
    set direction [get_property $port direction]
    if {$direction eq "input" && $load != 0} continue
    set label [expr {$load == 0 ? $name : "$name@${load}fF"}]
    foreach min_max {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $min_max]
      } else {
        set paths [find_timing_paths -to $port -path_delay $min_max]
      }
      set check [dict get {max setup min hold} $min_max]
      if {[llength $paths] == 0} {
        puts $file "$corner $label $check none"
      } else {
        puts $file [format "%s %s %s %.1f" $corner $label $check [get_property [lindex $paths 0] slack]]
      }
    }
  }
}
close $file
