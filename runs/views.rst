Liberty views against flat timing
=================================

``tests/views/compare_views.sh`` times 17 ports of the three streams twice
at each corner, from the block's Liberty view in a one-cell top and flat from
the block's netlist and SPEF, with the same clocks, uncertainty, test
controls and zero port delays from the clock edge at the port. The flat run
takes the functional SDC's derates. The views are revision A's from the
release run (release_1.rst), written by ``make views`` with
``flow/views.tcl`` one corner a session and without the SDC's driver and
load. The faults below were found on the views of ff86ee0's database
(release_a2.rst).

Two faults of the comparison
----------------------------

The first comparison timed the view with an ideal clock and read it up to
390 ps off. The view gives the clock tree's delay as a ``clock_tree_path``
arc on the clock pin, which counts only for a propagated clock, so the
script propagates the clock on both sides.

The flat side first put the block netlist under a one-cell top and read the
SPEF with ``-path u``. That leaves the nets of the block's ports without
parasitics: the ``clk`` port net showed 2.2 fF of pin load in place of the
SPEF's 7.2 fF, and the mean clock arrival at SS came out 317.4 ps, against
339.3 ps in an OpenROAD session on the block. The flat run now times the
block itself as the top. The ring inputs, which had read 4 to 7 ps
pessimistic for hold, then read 5 to 8 ps optimistic like the rest.

Result
------

Slack from the view minus flat slack, in ps (a positive figure means the view
is optimistic), from the script at 4a43284 on the release run's views:

===============================================  ============  ============  ============
ports, check                                     SS            TT            FF
===============================================  ============  ============  ============
ce\_ inputs (4), setup                           +19.8..+28.9  +14.5..+21.4  +11.5..+17.2
ce\_ inputs (4), hold                            +23.5..+27.1  +17.4..+20.1  +13.9..+16.0
rpt_ready, setup                                 +30.7         +22.3         +17.7
rpt_ready, hold                                  +19.1         +14.4         +11.6
rpt_data, rpt_last, setup                        +20.6..+21.7  +15.3..+15.9  +12.1..+12.7
rpt_data, rpt_last, hold                         +34.3..+37.0  +24.9..+26.5  +19.6..+20.8
ring inputs (3), setup                           +9.1..+19.9   +6.6..+14.5   +5.3..+11.6
ring inputs (3), hold                            +7.8..+8.3    +5.9..+6.2    +4.8..+5.0
ring_out_data[15], setup                         +11.4         +8.3          +6.5
ring_out_data[15], hold                          +20.6         +14.9         +11.4
handshake outputs, setup                         +19.5..+33.4  +14.4..+25.3  +11.5..+20.6
handshake outputs, hold                          +138..+214    +99..+166     +78..+138
===============================================  ============  ============  ============

A few rows of the table::

   slow/ce_data[0]/setup              1070.5   1045.8   24.7
   slow/ce_data[0]/hold               -206.0   -231.3   25.3
   fast/ce_data[0]/hold               -152.3   -167.3   15.0
   slow/rpt_data[0]/setup              501.3    480.7   20.6
   slow/ce_ready/hold                  649.0    462.2  186.8
   fast/ring_in_data[0]/hold           -32.9    -37.8    4.9

The derate accounts for most of it, since ``write_timing_model`` leaves it
out of the arcs. On ff86ee0's views, a flat run at SS without the derates matched the view to
0.1 ps on every setup row and on the hold of every input. Hold at the
outputs still read optimistic: 14.3 to 16.3 ps at ``rpt_data`` and
``rpt_last``, 9.8 ps at ``ring_out_data[15]``, and 120 to 194 ps at the four
handshake outputs, where the view's minimum clock-to-output arc is longer
than the shortest path.

The handshake outputs ``ce_ready``, ``rpt_valid``, ``ring_in_ready`` and
``ring_out_valid`` are each the AND of their own register and a term from
their domain's reset synchronizer, which reaches the gate through a
high-fanout net. The view has one clock-to-output arc for each, and its
minimum seems to follow the later reset path. At FF, in a flat run under the
one-cell top (derated, without the port nets' parasitics), timing found
the shortest path to ``ce_ready`` from ``u_ingress.ce_ready_q`` at 279.2 ps,
while the view's arc gives 383.1 ps, close to the 412.3 ps of the path from
``u_core_reset.sync_q``. For ``ring_in_ready`` the figures are 128.4 ps flat
and 211.8 ps from the view.

The chip should therefore apply the 5% derate to the view's arcs, and check
hold at the four handshake outputs flat or against the hand-off SDC.
Revision B's views are compared in revb.rst.
