# Timing reports shared by the clock tree, routing and ECO stages

# Clock branches
# A register belongs to the first clock gate above it, or to the free branch
# when only buffers lie between it and the clk port.

proc branch_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return free
    }
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Late arrival at the slow corner and early arrival at the fast corner
proc clock_arrivals {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  return [list $slow $fast]
}

# In name order, so that branches, and the sums behind their means, come in
# the same order in every session.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::macro_name} {
      lappend pins [list [get_full_name $pin] $pin]
    }
  }
  return [lmap entry [lsort -index 0 $pins] {lindex $entry 1}]
}

proc collect_branches {} {
  set branches [dict create]
  foreach pin [register_clock_pins] {
    dict lappend branches [branch_of [sta::sta_to_db_pin $pin]] $pin
  }
  return $branches
}

# Mean late arrival of every branch less the free branch's, at the slow corner
proc branch_offsets {branches} {
  set free [mean [lindex [clock_arrivals [dict get $branches free]] 0]]
  set offsets [dict create]
  dict for {branch pins} $branches {
    dict set offsets $branch [expr {[mean [lindex [clock_arrivals $pins] 0]] - $free}]
  }
  return $offsets
}

proc branch_table {title branches} {
  set offsets [branch_offsets $branches]
  set lines [list $title [format "  %-44s %5s %18s %18s %7s" branch sinks \
    "slow late min/mean/max" "fast early min/mean/max" "offset"]]
  dict for {branch pins} $branches {
    lassign [clock_arrivals $pins] slow fast
    lappend lines [format "  %-44s %5d %6.1f %5.1f %5.1f %6.1f %5.1f %5.1f %+7.1f" $branch [llength $pins] \
      [tcl::mathfunc::min {*}$slow] [mean $slow] [tcl::mathfunc::max {*}$slow] \
      [tcl::mathfunc::min {*}$fast] [mean $fast] [tcl::mathfunc::max {*}$fast] \
      [dict get $offsets $branch]]
  }
  set worst 0.0
  dict for {branch offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  lappend lines [format "  widest offset of a gated branch from the free branch %+.1f ps" $worst]
  return [join $lines \n]
}

# Scan enable insertion delay and slack
proc scan_enable_loads {} {
  return [get_pins -hierarchical -filter "lib_pin_name == SE"]
}

proc scan_enable_slack {min_max corner} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $min_max -corner $corner]
  if {[llength $paths] == 0} {
    error "no timing path from scan_en at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc scan_enable_report {title} {
  set lines [list $title]
  set loads [scan_enable_loads]
  foreach {corner edge} {slow max fast min} {
    set arrivals {}
    foreach pin $loads {
      lappend arrivals [get_property $pin arrival_${edge}_rise]
    }
    lappend lines [format "  %s corner, %d loads: insertion %.1f to %.1f ps, mean %.1f" $corner \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  }
  lappend lines [format "  slack: setup %.1f ps at slow, hold %.1f ps at fast" \
    [scan_enable_slack max slow] [scan_enable_slack min fast]]
  return [join $lines \n]
}

# Slack at one corner, in ps
proc corner_slack {scene min_max} {
  set corner [sta::find_scene $scene]
  set check [expr {$min_max eq "max" ? "setup" : "hold"}]
  return [format "%s %s wns %.1f tns %.1f" $scene $check \
    [expr {1e12 * min(0.0, [sta::worst_slack_scene $corner $min_max])}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $min_max]}]]
}

# Slew and capacitance misses
# The fanout count crashes OpenSTA on this design, so fanout is only listed
# by report_check_types.
proc drv_count {} {
  return [format "slew %d cap %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
