# Cells that drive nothing
#
# Reads a netlist against the kit's LEFs and lists every cell that has
# outputs, none of which reaches an input pin or a port. The clock tree's
# dummy loads are the one kind allowed: the tree builder hangs inverters and
# buffers named clkload<N> on leaf clock nets, with nothing on their
# outputs, to even out the load that sibling clock buffers drive. One counts
# as a dummy load only if its name has that form, its master is an inverter
# or buffer, and its input net is one of the tree builder's clock nets
# (clknet_*) or also clocks a register or SRAM pin.
#
# env NETLIST  the Verilog netlist, NETLIST_TOP its top (default winchcombe)
# Prints "check-loads: PASS ..." or "check-loads: FAIL ..." and errors out
# on a fail.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
set top [expr {[info exists ::env(NETLIST_TOP)] ? $::env(NETLIST_TOP) : "winchcombe"}]
link_design $top

set block [ord::get_db_block]
set clock_pins {CLK rclk wclk}

proc is_signal {iterm} {
  return [expr {[lsearch {POWER GROUND} [$iterm getSigType]] < 0}]
}

# An output net drives something if it has a port or an input pin besides
# its driver.
proc drives_something {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc dummy_load {inst} {
  if {![regexp {^clkload[0-9]+$} [$inst getName]]} {
    return 0
  }
  if {![regexp {^(INV|CKINV|BUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[string match clknet_* [$net getName]]} {
    return 1
  }
  foreach other [$net getITerms] {
    if {[lsearch $::clock_pins [[$other getMTerm] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

set cells 0
set dummy 0
set unloaded {}
foreach inst [$block getInsts] {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] == 0} {
    continue
  }
  incr cells
  set driving 0
  foreach iterm $outputs {
    if {[drives_something $iterm]} {
      set driving 1
      break
    }
  }
  if {$driving} {
    continue
  }
  if {[dummy_load $inst]} {
    incr dummy
  } else {
    lappend unloaded "[$inst getName] [[$inst getMaster] getName]"
  }
}

if {$cells == 0} {
  puts "check-loads: FAIL no cells with outputs in $::env(NETLIST)"
  error "no cells"
}
foreach line [lsort $unloaded] {
  puts "drives nothing: $line"
}
set summary "$cells cells with outputs, $dummy clock-tree dummy loads, [llength $unloaded] other cells driving nothing"
if {[llength $unloaded] > 0} {
  puts "check-loads: FAIL $summary"
  error "cells drive nothing"
}
puts "check-loads: PASS $summary"
