Liberty views against flat timing
=================================

``tests/views/compare_views.sh`` times 17 ports of the three streams twice
at each corner, from the block's Liberty view in a one-cell top and flat from
the netlist and SPEF, with the same clocks, uncertainty, test controls and
zero port delays from the clock edge at the port. The flat run takes the
functional SDC's derates. The views were those of the revision A database of
c444a1e, written by ``flow/views.tcl`` at dcf923b, one corner a session and
without the SDC's driver and load. That database differs from the final one
only in the 76 nets that its ECO left unrouted (release_a2.rst), none of them
on these ports' paths.

The first comparison timed the view with an ideal clock and read it up to
390 ps off. The view gives the clock tree's delay as a ``clock_tree_path``
arc on the clock pin, which counts only for a propagated clock, so the
script now propagates the clock on both sides.

Slack from the view minus flat slack, in ps (a positive figure means the view
is optimistic):

===============================================  ============  ============  ============
ports, check                                     SS            TT            FF
===============================================  ============  ============  ============
ce\_ inputs (4 of them), setup                   +25.7..+31.8  +20.4..+25.1  +17.3..+21.1
ce\_ inputs, hold                                +16.4..+22.6  +10.4..+16.1  +7.0..+12.5
rpt_ready, setup and hold                        +34.2, +14.8  +25.7, +10.2  +21.1, +7.4
rpt_data and rpt_last outputs, setup             +16.1..+16.8  +10.7..+11.2  +7.8..+8.2
rpt_data and rpt_last outputs, hold              +38.1..+41.1  +28.7..+30.6  +23.3..+24.6
ring inputs (3), setup                           +19.7..+30.5  +17.2..+25.0  +15.3..+21.5
ring inputs, hold                                -4.2..-3.9    -6.0..-5.8    -6.6..-6.5
ring outputs (3), setup                          -2.0..+7.1    -4.6..+2.0    -5.7..-0.5
ce_ready, rpt_valid, ring outputs, hold          +32.1..+220   +26.0..+171   +21.9..+143
===============================================  ============  ============  ============

On most register paths the view is optimistic by about the 5% derate of
the path, which ``write_timing_model`` seems to leave out of its arcs; this
reading has not been checked further. The ring inputs read 4 to 7 ps
pessimistic for hold. The handshake outputs ``ce_ready``, ``rpt_valid``,
``ring_in_ready`` and ``ring_out_valid`` read hold 83 to 220 ps better from
the view than flat, and the cause has not been found. The run's table was
not kept; a few of its rows::

   slow/ce_data[0]/setup              1070.9   1039.6   31.3
   slow/ce_data[0]/hold               -206.3   -223.3   17.0
   fast/ce_data[0]/hold               -152.0   -159.0    7.0
   slow/rpt_data[0]/setup              501.1    485.0   16.1
   slow/ce_ready/hold                  651.3    457.5  193.8
   fast/ring_in_data[0]/hold           -32.8    -26.3   -6.5

The chip should therefore close the block's boundary in flat timing, or
apply the 5% derate to the view's arcs. Revision B's views have not been
compared.
