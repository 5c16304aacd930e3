# Scan flop insertion on the floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# Synchronizer stages stay plain flops
# Synthesis lists them as module/instance, with the flattened name after the slash.
set synchronizers [dict create]
set file [open $::env(SYNCHRONIZERS)]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set synchronizers [string range $line [expr {[string first / $line] + 1}] end] 1
  }
}
close $file

# Flops with an asynchronous clear stay plain too: the kit has no scan flop
# with a clear. The configuration request is cleared at once by the ring
# reset (the specification's Clocks and resets section).
set async_clear_flops [dict create u_cfg_sync.req_q 1]

set scan_enable [[$block findBTerm scan_en] getNet]

# Swap to SDFH
# SDFH has two pins more than DFFHQN, so odb will not swap the master in
# place. Each flop is rebuilt under its own name with its nets. SI is tied to
# the flop's own QN until the chains are stitched after global placement,
# because a shared tie net would pull every flop together in the placer.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $synchronizers [string map {\\ {}} $name]]} {
    continue
  }

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  if {$placed} {
    set location [$inst getLocation]
    set orient [$inst getOrient]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$placed} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus PLACED
  }
  incr swapped
}

# Plain flops left
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] [[$inst getMaster] getName]"
  }
}
set file [open $report_dir/scan_swap.txt w]
puts $file "scan flops $swapped"
puts $file "plain flops [llength $plain]"
puts $file [join $plain \n]
close $file
puts "scan: $swapped flops swapped, [llength $plain] plain flops left"

foreach line $plain {
  set name [string map {\\ {}} [lindex $line 0]]
  if {[dict exists $async_clear_flops $name]} {
    if {![string match DFFASRHQN* [lindex $line 1]]} {
      error "flop $name should have an asynchronous clear, found [lindex $line 1]"
    }
    dict unset async_clear_flops $name
  } elseif {![dict exists $synchronizers $name]} {
    error "flop $name is neither a scan flop, a synchronizer stage nor a listed flop with an asynchronous clear"
  }
}
if {[dict size $async_clear_flops] > 0} {
  error "listed flops with an asynchronous clear not found: [dict keys $async_clear_flops]"
}

global_connect
write_db $::env(OUT)
