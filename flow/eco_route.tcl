# Detailed routing procedures of the post-route ECO (flow/eco.tcl and
# flow/eco_mend.tcl).

# eco_drc_nets FILE: the detailed router's violation report FILE as a list
# of the violation count, the names of the nets that they name (special
# nets too) and their boxes.
proc eco_drc_nets {file} {
  set names [dict create]
  set boxes {}
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[string match net:* $source]} {
          dict set names [string range $source 4 end] 1
        }
      }
    }
    if {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  if {[llength $boxes] != $count} {
    error "eco route: $file has $count violations and [llength $boxes] boxes"
  }
  return [list $count [dict keys $names] $boxes]
}

# eco_route_nets BLOCK NETS REPORT LAST: NETS is a dict of net name to
# dbNet, nets without wires and with guides. Every other net loses its
# guides, so the router leaves its wires alone. The router runs iterations
# 0 to LAST. From iteration 2 on it rips up every net in the windows around
# the violations left, and on the 161 touched nets of cf06aa4's post-route
# ECO it stopped there with DRT-1231 on an untouched scan-enable net, which
# had no guides; so the touched nets' route stops after iteration 1, and
# only the mending rounds, on a few nets, go further (flow/eco_mend.tcl).
# Writes the violations to REPORT and returns them as eco_drc_nets does.
proc eco_route_nets {block nets report last} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      $net clearGuides
    }
  }
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $last -verbose 1
  if {![file exists $report]} {
    error "eco route: the detailed router wrote no report $report"
  }
  return [eco_drc_nets $report]
}
