Revision B: the ECO, its sign-off and the port budgets
======================================================

Revision B moves the 181 ``ce_`` pins from the west edge to the north edge
above the west strip and takes the final budgets (490 ps on ``ce_``, 453 ps
on ``rpt_``). ``eco/revb.tcl`` runs on revision A's finished database. In
the release run (release_1.rst) make built it from that run's revision A
database, then its views, the flop check and the budget check, and ran the
sign-off command on it. The trials that shaped the script follow.

Release run
-----------

The script placed the pins and moved each pin's port cell into the top row
below it::

   frozen: 9870 registers and clock cells, 1080 clock nets
   ce_ pins: 181 at 0.096 um from x 2.172 to 19.452, port registers centred at x 6.928, west strip 2.160 to 27.324
   port cells moved to their pins: 181
   nets rerouted: 544, of them 182 through cells on touched nets, 0 beside touched cells and 0 without wires before
   cells added 0, resized 0, moved 181 (port cells 181), removed 0, nets rerouted 544

Repair at both corners found nothing to mend, so the ECO added and resized
no cell. The detailed router loaded 5,259 guides and went from 1,309
violations after its first pass to none after the seventh, in 25 minutes on
12 threads. The whole script took 29 minutes.

``ce_`` paths, by the flow's own timing with revision B's budgets in the
flow SDC (revision A's routed parasitics before, the moved nets' estimates
after the move, and a new extraction at the end):

===========================  ============  ===========  ===========
``ce_`` worst slack, ps      revision A    pins moved   rerouted
===========================  ============  ===========  ===========
setup at SS                  +40.5         +20.4        +23.7
hold at FF                   +14.2         +34.8        +32.4
hold at SS                   +49.6         +84.4        +73.3
===========================  ============  ===========  ===========

The worst setup path moved from ``rst_n`` to ``ce_ready`` onto ``ce_valid``
to the ingress clock gate's enable (``u_ingress.u_beat_gate.u_icg/ENA``),
whose wire now runs from the north edge.

Sign-off of revision B
~~~~~~~~~~~~~~~~~~~~~~

The make run's ``signoff run signoff/winchcombe_revb.toml -j 8 --record``
read revision B's database and GDS, its sign-off SDCs, and revision A's
finished netlist for equivalence::

   PASS  equiv        6 of 6 items passed, 301 s
   PASS  electrical   13 of 13 items passed, 736 s
   PASS  frozen       7 of 7 items passed, 743 s
           note: pins: frozen.except allows 181 changes
           note: pin_order: frozen.except allows 181 changes
   PASS  slack        42 of 42 items passed, 744 s
   PASS  lvs          7 of 7 items passed, 942 s
   PASS  sdc          21 of 21 items passed, 1378 s
   PASS  routing      5 of 5 items passed, 1553 s
   PASS  ir           2 of 2 items passed, 1718 s
   PASS  drc          3 of 3 items passed, 1941 s
   PASS  rtl          7 of 7 items passed, 2462 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS winchcombe_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=================================  =========================  =========================
figure                             revision A (sign-off)      revision B (sign-off)
=================================  =========================  =========================
setup, func SS                     +18.9 ps                   +18.9 ps (the same path)
``ce_ready`` output setup, SS      +163.0 ps (377 ps budget)  +72.5 ps (490 ps budget)
hold, func FF                      +3.7 ps (``ce_data[3]``)   +5.4 ps (``u_select.det_best[11]/SI``)
hold, shift FF                     +3.9 ps                    +4.3 ps
worst slew, SS                     266.3 ps                   258.3 ps
IR drop VDD, VSS                   1.63%, 1.70%               1.63%, 1.70%
power                              149.95 mW                  149.95 mW
wire length                        641,531 um                 645,869 um
=================================  =========================  =========================

The frozen check compared revision B with revision A's finished database
and found no change in the ports, the clock tree, the logic, the outline,
or the pins and pin order outside the 181 excepted ``ce_`` pins. The goal
counts 181 cells touched (``eco_cells``: 0 added, 0 resized, 181 moved,
0 removed) against at most 1,500. Equivalence proved all 103 outputs, all
8,772 registers' next states, clocks and resets, and all 2,920 SRAM inputs
equal to revision A's finished netlist. ``make check-flops`` passed before
it (``check_flops PASS: 8819 registers, 0 changed``), and so did ``make
revb-budgets``.

Views
-----

``make revb-views`` wrote revision B's views the same way as revision A's.
``tests/views/compare_views.sh`` on them gave the same picture as on
revision A (views.rst): the view minus flat slack, in ps, was

===============================================  ============  ============  ============
ports, check                                     SS            TT            FF
===============================================  ============  ============  ============
ce\_ inputs (4), setup                           +21.0..+29.7  +15.3..+21.9  +12.2..+17.5
ce\_ inputs (4), hold                            +24.5..+28.0  +18.0..+20.6  +14.3..+16.5
rpt_ready, setup                                 +30.7         +22.3         +17.7
rpt_ready, hold                                  +19.1         +14.4         +11.6
rpt_data, rpt_last, setup                        +20.6..+21.7  +15.3..+15.9  +12.1..+12.7
rpt_data, rpt_last, hold                         +34.3..+37.0  +24.9..+26.5  +19.6..+20.8
ring inputs (3), setup                           +9.1..+19.9   +6.6..+14.5   +5.3..+11.6
ring inputs (3), hold                            +7.8..+8.3    +5.9..+6.2    +4.8..+5.0
ring_out_data[15], setup                         +11.4         +8.3          +6.5
ring_out_data[15], hold                          +20.6         +14.9         +11.4
handshake outputs, setup                         +19.5..+33.3  +14.4..+25.3  +11.5..+20.7
handshake outputs, hold                          +138..+215    +99..+166     +78..+138
===============================================  ============  ============  ============

Trials: pins and port cells
---------------------------

The script finds the ``ce_`` ports by name and places them on M5 along the
north edge in their west-edge order, two tracks (0.096 um) apart, centred
over the port registers and held above the west strip::

   frozen: 9870 registers and clock cells, 1080 clock nets
   ce_ pins: 181 at 0.096 um from x 2.172 to 19.452, port registers centred at x 6.928, west strip 2.160 to 27.324
   port cells moved to their pins: 181

Each pin's input buffer moves into the top row below it. With revision B's
budgets in the flow SDC, the worst ``ce_`` setup slack at SS went from
+40.7 ps on revision A's routed parasitics to +16.6 ps with the moved nets
on placement estimates, and hold at FF from +16.0 to +36.7 ps. Repair found
nothing to do, so the ECO touched only the 181 port cells.

Trials: faults of the script in routing
---------------------------------------

#. The first trial (before this pass) stopped the detailed router in its
   fourth pass with DRT-1231, no access point for
   ``u_ingress.align_shift_q[0][2]/SE``, a pin of an untouched net, with 768
   violations open. The script now also reroutes the nets of every cell
   within one row and one micron of a touched cell. On the c444a1e database
   this found no such cell, since the port cells land in an empty top row.
#. The trial on the c444a1e database read revision A's SPEF from the ECO
   stage, whose names predate the finish stage's renaming of 150 nets
   (``STA-1650 ... net scan_en_leaf_143 not found``). The finish stage now
   writes the final block's SPEF, and revision B reads that.
#. Its detailed router then stopped at once::

      [INFO DRT-0157] Number of guides:     0
      [ERROR DRT-0626] Guide loading failed.

   The script destroyed the touched nets' wires after its global route, and
   on a routed block the global router writes guides only for nets without
   wires (84 of about 103,000 nets got one in a separate test). The wires
   now go first. The next trial loaded 3,550 guides, and after 14
   violations were left its router stopped again with DRT-1231 on the same
   SE pin.
#. Commit dcf923b also reroutes the other nets of every cell on a touched
   net (182 more nets, clock nets excepted). On the signed-off revision A
   database the router then loaded 5,220 guides, went from 1,346 violations
   after the first pass to none after the seventh, and finished in 51
   minutes on 4 threads.

Trial on the signed-off database of ff86ee0
-------------------------------------------

The flow's own figures, with revision B's budgets in the flow SDC, on the
route stage's extraction before and a new extraction after::

   before: ce_ slow max slack 40.5 (rst_n to ce_ready) ps
   before: ce_ fast min slack 15.8 (ce_data[3] to u_ingress.beat_data_q[3]/D) ps
   after: slow setup wns 0.0 tns 0.0, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0
   after: ce_ slow max slack 20.3 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps
   after: ce_ fast min slack 33.8 (ce_ant[1] to u_ingress.beat_ant_q[1]/D) ps
   cells added 0, resized 0, moved 181 (port cells 181), removed 0, nets rerouted 544

=========================  ==================  ==================
figure                     revision A layout   revision B trial
=========================  ==================  ==================
ce\_ setup at SS, ps       +40.5               +20.3
ce\_ hold at FF, ps        +15.8               +33.8
block setup at SS, ps      +20.5 (sign-off)    +20.3
block hold at FF, ps       +3.7 (sign-off)     +5.8
cells touched              -                   181 moved
=========================  ==================  ==================

``flow/check_flops.py`` passed on it: ``check_flops PASS: 8819 registers,
0 changed``. Its GDS streamed with no error.

A partial sign-off run on this database, ``signoff run
signoff/winchcombe_revb.toml --only frozen,goals,equiv,slack,electrical,parasitics,sdc``
(revision B's SDC, against revision A's netlist and finished database),
gave::

   PASS  equiv        6 of 6 items passed, 213 s
   PASS  frozen       7 of 7 items passed, 354 s
           note: pins: frozen.except allows 181 changes
           note: pin_order: frozen.except allows 181 changes
   PASS  electrical   13 of 13 items passed, 666 s
   PASS  parasitics   3 of 3 items passed, 672 s
   PASS  slack        42 of 42 items passed, 674 s

Its timing reports read setup +20.5 ps at SS and hold +5.8 ps at FF in
functional mode, and +4.5 ps of hold at FF in shift mode. The sdc and goals
checks had not finished when this record was written, and the other checks
(drc, lvs, routing, power, ir, bench, gatesim, mutants and the rest) were
not run.

Port budgets: the sign-off command does not bind revision B's
-------------------------------------------------------------

``signoff/winchcombe_revb.toml`` includes the locked limits, which hold
revision A's budgets (377 and 358 ps), and adds revision B's entries. Early
runs (``signoff run --early``) on the placed database of the CI flow at
c444a1e, with the functional SDC swapped by ``-D func_sdc``, gave:

=================================================  =================================
SDC                                                sdc check
=================================================  =================================
sdc/func_revb.sdc (490 ps)                         21 of 21 items passed
490 cut to 460 ps on the ce\_ inputs               21 of 21 items passed
the same, revision B's entries in an include       21 of 21 items passed
listed before the locked limits
the same, with a narrower ``ce_data*`` entry       21 of 21 items passed
490 cut to 370 ps on the ce\_ inputs               failed, see below
=================================================  =================================

::

   FAIL  sdc          20 of 21 items passed, 268 s
           fail input_delay/func: ce_ant[0], ce_ant[1], ce_data[0] and 177 more: [0, 0.37] ns as written at SS (min at most 0, max at least 0.377)

So the check holds these ports to the locked revision A entry and revision
B's tighter entry is not applied.

The looser-SDC run was made again with sign-off 1.6d as a layout run on the
routed trial database of revision B, with a copy of sdc/func_revb.sdc that
has 480 ps on the ``ce_`` inputs::

   signoff run signoff/winchcombe_revb.toml -j 2 -D flow=FLOW -D func_sdc=func_revb_480.sdc --only sdc --out OUT
   PASS  sdc          21 of 21 items passed, 2138 s
   SIGNOFF PARTIAL winchcombe_revb (not signed off): 1 passed; not run: ...

Its audit shows the 480 ps as written (``set_input_delay 480.000000 -clock
clocks:clk -max ... ports:ce_ant[0]``), so the command read the copy and
still passed it. Revision B's entry of 490 ps is not the one that binds. The
project's own check fails on the same copy::

   set_input_delay -max on $ce_inputs: 480 ps, below the budget of 490 ps
   revb_budgets FAIL: func_revb_480.sdc, 4 budgets, 1 misses This stands in signoff/pending as a
``tool:`` row, and ``tests/budget/revb_budgets.sh`` (run by ``make
signoff``) holds the SDC's ``ce_`` and ``rpt_`` maximum delays to 490 and
453 ps instead. It was seen to fail on the 460 ps copy and on sdc/func.sdc.


Not done
--------

- In the release run the plan check, scan flush, SLVT share and four-state
  run were not repeated on revision B. ``make revb-checks``, added later,
  ran the first three on this database and passed (own_checks.rst). The
  four-state run, which simulates the RTL, was not repeated.
