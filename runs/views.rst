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

Late and early views
--------------------

``flow/views.tcl`` now writes two Liberty files for each corner, the late
view ``<name>_<corner>.lib`` and the early view ``<name>_<corner>_min.lib``,
and both carry the sign-off derate. ``write_timing_model`` sets the SDC's
derates and port delays aside while it times the model. Written from the
functional SDC without its port delays, its SS file for revision A was the
release one line for line, apart from hold arcs at ``scan_in``, which the
views now keep so that the chip can time scan shift from them. It also gives
each output one clock-to-output table, built from the latest arrival, over
the total load on the pin, which counts the pin's own capacitance (the port
net inside the block).

We keep that file for its structure and rewrite every arc in the same
session. An output's late table takes the derated latest arrival, and its
early table the derated earliest one, with the table load less the pin's
capacitance set on the port. Linear interpolation between two table loads
misses the bend of the delay curve, so at the middle of each segment the
curve is timed too, and the late table is raised, or the early one lowered,
by what it would miss there, at most 1.6 ps at SS. Setup and hold at the
inputs move by what the derate takes from the flat slack with zero input
delay. At SS and without derate, ``write_timing_model``'s own tables lay up to
9.2 ps (revision A) and 3.0 ps (revision B) from the flat arrival at the same
total load.

``tests/views/compare_views.sh`` now times 36 ports at each corner: the four
handshake outputs, every single-bit port of the three streams, both ends of
every bus and three bits of each scan bus. Outputs are timed with no load
and with 5 and 40 fF. The late view gives setup and the early view hold, read
with ``read_liberty -max`` and ``-min``. A row fails when the view's slack is
more than 1 ps above the flat slack, and so does a check that either side
lacks. ``make compare-views`` and ``make revb-compare-views`` run it on the
new views, and the sign-off targets depend on them.

The release 1.0 views were copied, each file read as both the late and the
early view, and failed in both revisions: 375 of 384 rows optimistic and the
9 rows of hold at ``scan_in`` missing. The new views, written from the
release run's databases (``7_finish.odb`` and ``revb.odb`` with their SPEF),
passed in both revisions with all 384 rows. View minus flat slack for
revision A, in ps, over the rows of each class at every load:

========================================  ==============  ==============  ==============  ============  ============  ============
ports, check                              release SS      release TT      release FF      new SS        new TT        new FF
========================================  ==============  ==============  ==============  ============  ============  ============
``ce_`` inputs (11), setup                +19.8..+29.0    +14.5..+21.5    +11.5..+17.3    0.0           0.0           0.0
``ce_`` inputs (11), hold                 +22.4..+27.1    +16.5..+20.1    +13.2..+16.0    0.0           0.0           0.0
rpt_ready, setup                          +30.7           +22.3           +17.7           0.0           0.0           0.0
rpt_ready, hold                           +19.1           +14.4           +11.6           0.0           0.0           0.0
ring inputs (5), setup                    +8.8..+19.9     +6.5..+14.5     +5.2..+11.6     0.0           0.0           0.0
ring inputs (5), hold                     +7.3..+8.3      +5.5..+6.2      +4.5..+5.0      0.0           0.0           0.0
scan_in (3), setup                        +6.4..+21.4     +5.0..+15.9     +4.0..+12.8     0.0           0.0           0.0
scan_in (3), hold                         missing         missing         missing         0.0           0.0           0.0
handshake outputs (4), setup              +18.5..+36.5    +13.7..+27.6    +10.9..+22.4    -1.4..0.0     -1.1..0.0     -0.9..0.0
handshake outputs (4), hold               +137.5..+242.0  +98.5..+179.3   +78.1..+144.9   -1.9..+0.1    -1.2..+0.1    -0.9..+0.1
``rpt_`` outputs (4), setup               +20.3..+25.3    +15.1..+18.3    +12.1..+14.3    -0.1..0.0     0.0           -0.1..0.0
``rpt_`` outputs (4), hold                +34.3..+42.2    +24.9..+30.2    +19.6..+23.4    -1.5..0.0     -1.0..0.0     -0.8..0.0
ring_out_data, ring_out_first, setup      +9.4..+15.3     +6.9..+10.8     +5.6..+8.1      -0.1..0.0     -0.1..0.0     -0.1..0.0
ring_out_data, ring_out_first, hold       +20.6..+26.7    +14.9..+19.1    +11.2..+14.5    -1.7..0.0     -1.2..0.0     -0.9..0.0
scan_out (3), setup                       +8.5..+30.4     +6.2..+22.1     +5.1..+17.5     -0.1..0.0     -0.1..0.0     -0.1..0.0
scan_out (3), hold                        +17.4..+52.7    +12.7..+37.5    +9.5..+28.9     -1.4..0.0     -0.9..0.0     -0.7..0.0
========================================  ==============  ==============  ==============  ============  ============  ============

Revision B's release views read within 1.3 ps of these figures. Its new
views read within 0.1 ps of revision A's, except the handshake outputs'
setup at -0.2 to 0.0 ps. The largest optimism left is 0.1 ps, at the hold of
revision A's ``ce_ready`` with 5 fF at each corner. The margin for the bend
of the delay curve leaves the views up to 1.9 ps pessimistic.
