# One mending round of the post-route ECO's detailed route, in a session of
# its own (flow/eco.sh).
#
# Reads env IN, a routed database, and env DRC, the detailed router's
# violations on it; env ROUND is the round's number, from 1. Every signal
# net that a violation names loses its wires and is routed again: globally,
# then in detail on its own guides, while every other net keeps its wires
# and loses its guides. Writes env OUT and the router's violations to env
# DRC_OUT, and their count to OUT.violations.
#
# The first round's router stops after iteration 1, as the touched nets'
# route does; later rounds run to iteration 3. On cf06aa4's ECO the first
# round left 2 cut-spacing faults between two V5 cuts of one SRAM output
# net, and three more rounds that stopped after iteration 1 routed that net
# the same way each time; a round to iteration 3 removed them.
#
# The touched nets' route leaves shorts where the access point that the
# router chose for a pin of a touched net lies under a wire of an untouched
# net, which the router may not move: in cf06aa4's ECO, for one, the output
# of the new hold buffer hold19959 under the M2 wire of the untouched net
# _006374_, 7 shorts in all. The untouched net is named in the violation,
# so it is routed again here with the touched one.
#
# Why a session of its own: the detailed router keeps its copy of the
# design from its first call in a session and reads the database only
# once. A later call in the same session sees neither the wires that
# odb::dbWire_destroy removed nor cells moved since: in cf06aa4's ECO a
# route of the whole block from scratch after the touched nets' route kept
# the first route's 7 shorts at the same places through 64 iterations, as
# did a later call after the new cells on those nets had moved.
source flow/setup.tcl
source flow/eco_route.tcl
set block [ord::get_db_block]

lassign [eco_drc_nets $::env(DRC)] count names
if {$count == 0} {
  error "eco mend: $::env(DRC) has no violation"
}
set nets [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco mend: net $name of a violation is not in the block"
  }
  if {[$net isSpecial]} {
    continue
  }
  dict set nets $name $net
}
if {[dict size $nets] == 0} {
  error "eco mend: the violations in $::env(DRC) name no signal net"
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco mend: $count violations, [dict size $nets] signal nets routed again: [lsort [dict keys $nets]]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion

set last [expr {$::env(ROUND) == 1 ? 1 : 3}]
lassign [eco_route_nets $block $nets $::env(DRC_OUT) $last] count names
puts "eco mend: $count violations left, [llength $names] nets named"
write_db $::env(OUT)
set handle [open $::env(OUT).violations w]
puts $handle $count
close $handle
