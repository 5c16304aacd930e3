# Detailed routing of the post-route ECO's touched nets (flow/eco.tcl) in a
# new session.
#
# eco_detailed_route BLOCK TOUCHED PREFIX: TOUCHED is a dict of net name to
# dbNet, the nets whose wires are gone and which are routed again. Every
# other net loses its guides, so the router leaves its wires alone. The
# router runs iterations 0 and 1 only: from iteration 2 on it rips up every
# net in its window, and it stops with DRT-1231 on a net without guides
# (cf06aa4's post-route ECO, on an untouched scan-enable net). If
# violations are left, the block is routed again from scratch, as the route
# stage routes it: every net loses its wires and guides, the global router
# runs on the whole block and the detailed router runs up to 64 iterations.
# Violations after that stop the procedure. PREFIX_touched.rpt and
# PREFIX_whole.rpt hold the two routes' violations. Returns the route that
# stood: touched or whole.
#
# On the ECO of cf06aa4's routed block both routes left the same 7 shorts at
# the same places (runs/reset_overlap.rst), so the stage stops there.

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

proc eco_detailed_route {block touched prefix} {
  # the touched nets alone
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
  puts "eco route: [dict size $touched] touched nets"
  set report ${prefix}_touched.rpt
  detailed_route -output_drc $report -droute_end_iter 1 -verbose 1
  lassign [eco_drc_nets $report] count names
  puts "eco route: $count violations on the touched nets, [llength $names] nets named"
  if {$count == 0} {
    return touched
  }

  # the whole block from scratch
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
    $net clearGuides
  }
  puts "eco route: the whole block from scratch, $nets nets lost their wires"
  global_route -allow_congestion
  # The first call's iteration cap stays set in the session (a whole route
  # on cf06aa4's block stopped after iteration 1 with 4,025 violations), so
  # this call sets a cap of 64; the route stage's router converged after 5.
  set report ${prefix}_whole.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  lassign [eco_drc_nets $report] count names
  puts "eco route: $count violations on the whole block"
  if {$count > 0} {
    error "eco route: $count violations left after routing the whole block ($report)"
  }
  return whole
}
