# Late and early Liberty views from write_timing_model's file
# write_timing_model sets the SDC's derates and port delays aside while it
# times the model, and gives each output a single clock-to-output table, from
# the latest arrival. Its file is kept for the structure, and the arcs are
# rewritten from timing in the same session with the derate applied.

namespace eval view_arcs {

  # Pins, their arcs and the table loads
  proc read_structure {path} {
    set pins {}
    set loads {}
    set pin ""
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        dict set pins $pin {direction {} arcs {} tables {}}
      } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
        dict set pins $pin direction $direction
      } elseif {$pin ne "" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
        dict set pins $pin capacitance $capacitance
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        set arcs [dict get $pins $pin arcs]
        dict set pins $pin arcs [lappend arcs [list $related $type]]
      } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        set tables [dict get $pins $pin tables]
        dict set pins $pin tables [lappend tables [lindex [split $type _] 0]_$edge]
      } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
        set index [lmap value [split $index ,] {string trim $value}]
        if {$loads eq ""} {
          set loads $index
        } elseif {$index ne $loads} {
          error "$path: $pin has a table over other loads ($index)"
        }
      }
    }
    close $file
    return [list $pins $loads]
  }

  proc update {} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
  }

  proc property {pin name} {
    set value [get_property [sta::find_pin $pin] $name]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "$pin has no $name ($value)"
    }
    return $value
  }

  # Table values over the total loads that bound the curve through the
  # arrivals from above (sign 1) or below (sign -1), and the largest move.
  # Only loads from the pin's own capacitance up are ever looked up, so the
  # values below it continue the line from the no-load arrival.
  proc bound {loads capacitance values middles zero sign} {
    set values [lmap value $values {expr {$sign * $value}}]
    set middles [lmap value $middles {expr {$sign * $value}}]
    set zero [expr {$sign * $zero}]
    set below [llength [lmap load $loads {if {$load < $capacitance} {set load} else continue}]]
    if {$below == [llength $loads]} {
      error "pin capacitance $capacitance beyond the table"
    }
    if {$below > 0} {
      set load_above [lindex $loads $below]
      set value_above [lindex $values $below]
      for {set index 0} {$index < $below} {incr index} {
        lset values $index [expr {$zero + ($value_above - $zero) * ([lindex $loads $index] - $capacitance) / ($load_above - $capacitance)}]
      }
    }
    set lift [lrepeat [llength $values] 0.0]
    for {set index [expr {max($below - 1, 0)}]} {$index < [llength $middles]} {incr index} {
      set next [expr {$index + 1}]
      set low [expr {$index < $below ? $zero : [lindex $values $index]}]
      set error [expr {[lindex $middles $index] - ($low + [lindex $values $next]) / 2.0}]
      if {$error > 0} {
        lset lift $index [expr {max([lindex $lift $index], $error)}]
        lset lift $next [expr {max([lindex $lift $next], $error)}]
      }
    }
    set values [lmap value $values step $lift {expr {$value + $step}}]
    if {$below == 0} {
      lassign $loads first second
      lassign $values at_first at_second
      set at_pin [expr {$at_first - ($at_second - $at_first) * ($first - $capacitance) / ($second - $first)}]
      if {$at_pin < $zero} {
        set step [expr {($zero - $at_pin) * ($second - $first) / ($second - $capacitance)}]
        lset values 0 [expr {$at_first + $step}]
        lset lift 0 [expr {[lindex $lift 0] + $step}]
      }
    }
    return [list [lmap value $values {expr {$sign * $value}}] [tcl::mathfunc::max {*}$lift]]
  }

  # External loads that put a pin's total load at the table loads, at the
  # middle of each segment from the pin's capacitance up, and at nothing
  proc samples {loads capacitance} {
    set knots [lmap load $loads {expr {max($load - $capacitance, 0.0)}}]
    set middles [lmap low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
      expr {$high > $capacitance ? (max($low, $capacitance) + $high) / 2.0 - $capacitance : 0.0}
    }]
    return [concat $knots $middles 0.0]
  }

  # Arcs, {pin {key value}}
  # Outputs: the late and early tables {max_rise list max_fall list min_rise
  # list min_fall list} over the loads. Inputs: what the derate adds to each
  # constraint {setup_rise value setup_fall value hold_rise value hold_fall
  # value}, the same in both views.
  proc measure {pins loads derates} {
    set outputs {}
    set inputs {}
    dict for {pin record} $pins {
      set types [lmap arc [dict get $record arcs] {lindex $arc 1}]
      set direction [dict get $record direction]
      if {$direction eq "output" && $types ne ""} {
        if {$types ne "rising_edge"} {
          error "output $pin has arcs $types, where one rising_edge arc is expected"
        }
        lappend outputs $pin
      } elseif {$direction eq "input" && [lsearch -not -all -inline $types *_clock_tree_path] ne ""} {
        foreach type $types {
          if {$type ni {setup_rising hold_rising}} {
            error "input $pin has a $type arc"
          }
        }
        set related [lsort -unique [lmap arc [dict get $record arcs] {lindex $arc 0}]]
        if {[llength $related] != 1} {
          error "input $pin has arcs to $related"
        }
        dict set inputs $pin [list $related [dict get $record tables]]
      }
    }

    # Outputs
    # write_timing_model indexes each table by the total load, which counts
    # the pin's own capacitance (the port net inside the block), so the
    # arrivals are taken with the table load less that capacitance outside.
    # Linear interpolation misses the bend of the delay curve between two
    # loads, so the late table is raised, and the early one lowered, by what
    # it would lose at a midpoint. The arrivals without derate are only
    # logged against write_timing_model's own table.
    set count [llength $loads]
    foreach pin $outputs {
      dict set sample $pin [samples $loads [dict get $pins $pin capacitance]]
      dict set arrival capacitance,$pin [dict get $pins $pin capacitance]
    }
    unset_timing_derate
    for {set index 0} {$index < $count} {incr index} {
      foreach pin $outputs {
        set_load [lindex [dict get $sample $pin] $index] [get_ports $pin]
      }
      update
      foreach pin $outputs {
        foreach edge {rise fall} {
          dict lappend arrival plain,$pin,$edge [property $pin arrival_max_$edge]
        }
      }
    }
    foreach command $derates { eval $command }
    for {set index 0} {$index < 2 * $count} {incr index} {
      foreach pin $outputs {
        set_load [lindex [dict get $sample $pin] $index] [get_ports $pin]
      }
      update
      set group [expr {$index < $count ? "table" : $index < 2 * $count - 1 ? "middle" : "zero"}]
      foreach pin $outputs {
        foreach min_max {max min} {
          foreach edge {rise fall} {
            dict lappend arrival $group,$pin,${min_max}_$edge [property $pin arrival_${min_max}_$edge]
          }
        }
      }
    }
    set_load 0 [all_outputs]
    set shifts {}
    set lift 0.0
    foreach pin $outputs {
      foreach {min_max sign} {max 1 min -1} {
        foreach edge {rise fall} {
          set key $pin,${min_max}_$edge
          lassign [bound $loads [dict get $pins $pin capacitance] [dict get $arrival table,$key] \
            [dict get $arrival middle,$key] [dict get $arrival zero,$key] $sign] values moved
          dict set shifts $pin ${min_max}_$edge $values
          set lift [expr {max($lift, $moved)}]
        }
      }
    }

    # Inputs with zero delay from their clock, with derate, then without it
    set clock_of {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
      }
    }
    dict for {pin record} $inputs {
      set_input_delay 0 -clock [dict get $clock_of [lindex $record 0]] [get_ports $pin]
    }
    foreach state {derated plain} {
      if {$state eq "plain"} {
        unset_timing_derate
      }
      update
      dict for {pin record} $inputs {
        foreach {min_max check} {max setup min hold} {
          foreach edge {rise fall} {
            if {"${check}_$edge" ni [lindex $record 1]} continue
            dict set slack $state,$pin,${min_max}_$edge [property $pin slack_${min_max}_$edge]
          }
        }
      }
    }
    dict for {pin record} $inputs {
      foreach {min_max check} {max setup min hold} {
        foreach edge {rise fall} {
          if {"${check}_$edge" ni [lindex $record 1]} continue
          dict set shifts $pin ${check}_$edge \
            [expr {[dict get $slack plain,$pin,${min_max}_$edge] - [dict get $slack derated,$pin,${min_max}_$edge]}]
        }
      }
    }

    return [list $shifts $arrival [llength $outputs] [dict size $inputs] $lift]
  }

  proc shifted {values shift} {
    return [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}] ,]
  }

  proc table {values} {
    return [join [lmap value $values {format %.5f $value}] ,]
  }

  # Both views from the structure
  # Returns the number of tables rewritten and the largest difference
  # between write_timing_model's table and the latest arrival without derate.
  proc write {path late_path early_path library loads shifts arrival} {
    set in [open $path]
    set late [open $late_path w]
    set early [open $early_path w]
    set pin ""
    set type ""
    set table ""
    set moved 0
    set deviation 0.0
    foreach line [split [string trimright [read $in] \n] \n] {
      set late_line $line
      set early_line $line
      if {[regexp {^library \(} $line]} {
        set late_line "library ($library) \{"
        set early_line "library (${library}_min) \{"
      } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(} $line -> table]} {
      } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set edge [lindex [split $table _] [expr {[string match cell_* $table] ? 1 : 0}]]
        switch -glob $type,$table {
          rising_edge,cell_* {
            set late_line $head[table [dict get $shifts $pin max_$edge]]$tail
            set early_line $head[table [dict get $shifts $pin min_$edge]]$tail
            foreach value [split $values ,] plain [dict get $arrival plain,$pin,$edge] load $loads {
              if {$load >= [dict get $arrival capacitance,$pin]} {
                set deviation [expr {max($deviation, abs($value - $plain))}]
              }
            }
            incr moved
          }
          setup_rising,*_constraint - hold_rising,*_constraint {
            set check [lindex [split $type _] 0]
            set late_line $head[shifted $values [dict get $shifts $pin ${check}_$edge]]$tail
            set early_line $late_line
            incr moved
          }
        }
      }
      puts $late $late_line
      puts $early $early_line
    }
    close $in
    close $late
    close $early
    return [list $moved $deviation]
  }
}
