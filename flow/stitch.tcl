# Scan chain stitching after global placement
# Sourced by the place stage on the placed design.

set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

# Clock domains
# Each domain is traced from its clock port through buffers and clock gates
# down to the flop clock pins.
proc clock_sinks {block port} {
  set sinks [dict create]
  set seen [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(DFF|SDF|DHL|DLL|fakeregfile)} [[$inst getMaster] getName]]} {
        dict set sinks [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set ring_sinks [clock_sinks $block ring_clk]
set core_sinks [clock_sinks $block clk]

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {[dict exists $ring_sinks $name] && ![dict exists $core_sinks $name]} {
    lappend ring_flops $entry
  } elseif {[dict exists $core_sinks $name] && ![dict exists $ring_sinks $name]} {
    lappend core_flops $entry
  } else {
    error "scan flop $name is clocked by neither or both of clk and ring_clk"
  }
}

# Chain order
# Flops are sorted by x and cut into one strip a chain, equal in count. A
# chain runs north along the west half of its strip and back south along
# the east half, so it starts and ends near the scan pins on the south edge.
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

# Strips go to chains in the order of their scan_in pins from west to east.
set pin_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set x $chain
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set x [[$pin getBBox] xMin]
    }
  }
  lappend pin_x [list $chain $x]
}
set chain_by_strip [lmap item [lsort -integer -index 1 $pin_x] {lindex $item 0}]

set sorted [lsort -integer -index 1 $core_flops]
set total [llength $sorted]
set chains [dict create]
set start 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set end [expr {($strip + 1) * $total / $core_chains}]
  dict set chains [lindex $chain_by_strip $strip] \
    [strip_order [lrange $sorted $start [expr {$end - 1}]]]
  set start $end
}
dict set chains $ring_chain [strip_order $ring_flops]

# Balance
set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend sizes [llength [dict get $chains $chain]]
}
set smallest [tcl::mathfunc::min {*}$sizes]
set largest [tcl::mathfunc::max {*}$sizes]
if {$largest > 1.1 * $smallest} {
  error "core chains are unbalanced: $smallest to $largest flops"
}

# Connections
# SDFH has only QN, so each hop inverts the shifted data.
set tie_nets {}
set old_scan_nets {}
dict for {chain flops} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend old_scan_nets [[$scan_input getNet] getName]
    }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_output getNet] ne "NULL"} {
    lappend tie_nets [[$scan_output getNet] getName]
    $scan_output disconnect
  }
  $scan_output connect $previous
}

# Tie cells that drove only the scan outputs
# Objects are taken in name order. Deleted ids are handed out again last in,
# first out, so an order that follows object handles (memory addresses) gave
# the port buffers that the placement stage adds other ids from one build to
# the next, and the global router then other guides.
foreach name [lsort -unique $tie_nets] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Buffers left driving nothing
# Timing-driven global placement buffers the flops' own QN nets, which still
# hold each SI pin before stitching. A buffer whose only loads were SI pins
# drives nothing once the chains are connected, and is removed here with its
# net, and then any buffer or inverter behind it that is left driving
# nothing, in name order.
proc drives_nothing {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}
set unloaded_removed 0
set pending [lsort -unique $old_scan_nets]
while {[llength $pending] > 0} {
  set next {}
  foreach name $pending {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || ![drives_nothing $net]} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr unloaded_removed
    if {$input_net ne "NULL"} {
      lappend next [$input_net getName]
    }
  }
  set pending [lsort -unique $next]
}
puts "buffers left driving nothing by stitching, removed: $unloaded_removed"

# Chain list
set chain_file [file dirname $::env(OUT)]/chains.txt
set file [open $chain_file w]
puts $file "# chain position instance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach flop [dict get $chains $chain] {
    puts $file "$chain $position [string map {\\ {}} [[lindex $flop 0] getName]]"
    incr position
  }
}
close $file
puts "scan chains: [llength $core_flops] core flops in $core_chains chains of\
  $smallest to $largest, [llength $ring_flops] ring flops in chain $ring_chain"
