# Scan enable tree
#
# scan_en has a load on every scan flop. Left to the placer's repair it took
# 330 buffers in chains up to 35 deep, so the loads are split by bisection
# into leaf groups of at most 48 pins, each driven by a BUFx6f at its
# centroid, and the leaves into groups of at most 16 under a BUFx12.
# With groups of up to 72 (128 leaves of 68 or 69 loads), one leaf reached
# 334.8 ps of slew at SS in sign-off against the 320 ps limit, where the
# flow's extraction read it under the limit; at most 48 gives 256 leaves of
# 34 or 35 loads, about half the load and wire of each leaf.
# Sourced after global placement and scan stitching.

set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_db [ord::get_db]

proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect [lrange $sorted $half end] $limit]]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Each buffer drives a net named after it with a _net suffix. A net named
# exactly as its driver makes the SPEF's internal nodes (name:index) read as
# pins of that buffer, and the parasitics of the net are then dropped.
proc tree_buffer {master name location input_net} {
  set inst [odb::dbInst_create $::block [$::scan_enable_db findMaster $master] $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return [list $inst $output_net]
}

# Loads and the placer's buffers
# Timing-driven global placement keeps its own repair, which has already
# buffered scan_en. Its buffers are collected with the loads behind them and
# removed once the loads hang on the new tree.
set loads {}
set old_buffers {}
set nets [list $scan_enable_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend old_buffers $inst
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend nets $output_net
      }
    } elseif {[string match INV* $master]} {
      error "scan enable tree: inverter [$inst getName] on scan_en"
    } else {
      set box [$inst getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

foreach item $loads {
  [lindex $item 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

# Leaf groups
set leaves {}
set index 0
foreach group [bisect $loads 48] {
  lassign [tree_buffer BUFx6f_ASAP7_75t_L scan_en_leaf_$index [centroid $group] $scan_enable_net] inst net
  foreach item $group {
    [lindex $item 0] connect $net
  }
  lassign [centroid $group] x y
  lappend leaves [list [$inst findITerm A] $x $y]
  incr index
}

# Branches
set index 0
foreach group [bisect $leaves 16] {
  lassign [tree_buffer BUFx12_ASAP7_75t_L scan_en_branch_$index [centroid $group] $scan_enable_net] inst net
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}
puts "scan enable tree: [llength $loads] loads, [llength $leaves] leaves, $index branches, [llength $old_buffers] placement buffers removed"
