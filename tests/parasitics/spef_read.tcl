# Hand-off SPEF against the hand-off netlist
# Env: NETLIST, SPEF, BLOCK, OUT (annotation report).
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# The kit's Liberty warns on every output timing group (STA-1212).
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
puts "spef-read: reading $::env(SPEF)"
read_spef $::env(SPEF)
puts "spef-read: read"
report_parasitic_annotation -report_unannotated > $::env(OUT)

# Unannotated drivers that drive no load
# Clock tree dummy loads and a buffer left without loads have no net to
# extract. Every other unannotated driver counts.
set report [open $::env(OUT)]
set unloaded 0
set missed {}
foreach line [split [read $report] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads == 0} {
    incr unloaded
  } else {
    lappend missed $name
  }
}
close $report
puts "spef-read: drivers without loads $unloaded"
puts "spef-read: unannotated [llength $missed] [lrange $missed 0 9]"
