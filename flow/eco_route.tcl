# Detailed routing of an ECO's touched nets in a new session, shared by the
# post-route ECO (flow/eco.tcl) and revision B's ECO (eco/revb.tcl).
#
# eco_detailed_route BLOCK TOUCHED PREFIX: TOUCHED is a dict of net name to
# dbNet, the nets whose wires are gone and which are routed again. Every
# other net loses its guides, so the router leaves its wires alone. The
# router runs iterations 0 and 1 only: from iteration 2 on it rips up every
# net in its window, and it stops with DRT-1231 on a net without guides
# (cf06aa4's post-route ECO, on an untouched scan-enable net). If
# violations are left, the block is routed again whole: every net gets back
# the guides that it had before, loses its wires, and the router runs all
# its iterations. Rerouting only the nets near the violations, with the
# same cap, did not converge (1,318 nets gave 177 violations, VSS among
# them). A net with wires and no guides to get back stops the procedure, as
# do violations after the whole route. PREFIX_touched.rpt and
# PREFIX_whole.rpt hold the two routes' violations. Returns the route that
# stood: touched or whole.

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
  # guides of every net, as the session found them
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] $guides
  }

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

  # the whole block
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set guides [expr {[dict exists $saved $name] ? [dict get $saved $name] : {}}]
    if {[$net getWire] ne "NULL"} {
      if {[llength $guides] == 0 && ![dict exists $touched $name]} {
        error "eco route: net $name has wires and no guides to route it again"
      }
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $touched $name]} {
      continue
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
      set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $created setIsConnectedToTerm $term
      $created setIsJumper $jumper
    }
    if {[llength $guides] > 0} {
      incr nets
    }
  }
  puts "eco route: the whole block again, [expr {$nets + [dict size $touched]}] nets"
  set report ${prefix}_whole.rpt
  detailed_route -output_drc $report -verbose 1
  lassign [eco_drc_nets $report] count names
  puts "eco route: $count violations on the whole block"
  if {$count > 0} {
    error "eco route: $count violations left after routing the whole block ($report)"
  }
  return whole
}
