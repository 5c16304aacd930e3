# Placed design against its constraints: every SDC name matches an object,
# every endpoint is constrained, and every register has a clock
source flow/setup.tcl

# SDC names
# OpenSTA only warns about a name that matches nothing, so the messages are
# captured and any such warning stops the flow.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)} $messages]

# Endpoints and clocks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
puts -nonewline $report
set unconstrained 0
regexp {There are ([0-9]+) unconstrained endpoints} $report -> unconstrained
set unclocked 0
regexp {There are ([0-9]+) unclocked register} $report -> unclocked

puts "constraints: $unmatched unmatched names, $unconstrained unconstrained endpoints, $unclocked unclocked registers"
if {$unmatched > 0 || $unconstrained > 0 || $unclocked > 0} {
  error "the placed design is not fully constrained"
}
