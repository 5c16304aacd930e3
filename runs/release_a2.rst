Revision A release run at c444a1e and f4dd20e
=============================================

The release run of 701da87 (release_a.rst) left two misses: setup by 4.4 ps
after the ECO had rerouted a fanout-36 net, and 18 SE pins of one 72-load
scan enable leaf at 334.8 ps against the 320 ps slew limit. Commit c444a1e
changed three things, each at its cause:

- ``flow/scan_enable_tree.tcl`` splits the 8,787 scan enable loads into
  leaves of at most 48 (256 leaves of 34 or 35 loads under 16 branches)
  instead of 72, which halves each leaf's load and wire.
- The route stage repairs setup at global route to a 10 ps margin. At
  701da87 that repair reached -8.2 ps and the routed block read -13.9 ps.
- The ECO stage repairs setup by threshold-voltage swaps alone first, to a
  20 ps margin. The three flavours of an ASAP7 cell have the same layout and
  pins, so the swapped cells' nets can keep their wires and their extracted
  parasitics. Sizing and buffering then take what remains, to 15 ps.

The run is ``make -k signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
c444a1e with an empty build folder, on
8 threads for placement and the sign-off run, 4 for the clock tree and 12
for routing and the ECO.

Stages at c444a1e
-----------------

==================  ==========================================================  ========
stage               result                                                      minutes
==================  ==========================================================  ========
synthesis           93,239 cells, SLVT 22.0%                                    4
floorplan, scan     as before                                                   3
placement           WNS -16.0 ps (estimates); scan enable tree of 256 leaves    34
                    and 16 branches, 328 placement buffers removed
clock tree          gated branches -42.2 ps from the free branch after the      20
                    register tree, -14.4 ps after the balance, +21.2 ps after
                    repair (global route); 4,048 hold cells; then setup
                    -63.4 ps and hold -27.4 ps on a new global route
route               repair at global route: 643 buffers, 1,339 cells resized    88
                    (952 of them flavour swaps), 82 clones, 158 hold cells,
                    setup +1.7 ps with no overflow; detailed route 26,176
                    violations after the first pass and none after the
                    eighth; routed and extracted: setup -2.9 ps on one
                    endpoint, hold met, no slew miss
ECO                 1 slew buffer, 24 flavour swaps (+20.6 ps on the            28
                    estimates), 3 hold buffers; extracted: setup +20.8 ps,
                    hold +5.4 ps, no slew miss; 8 nets rerouted
==================  ==========================================================  ========

The repair at global route took 33 minutes with the 10 ps margin. It left
eight endpoints inside the margin and none below zero::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -70.552 |    -3980.1 |    -3472.8 |    244 | u_engine.slice_im\[1\]\[45\]/D
    final |       2 |    1339 |      643 |     82 |   385 |    +0.4% |    1.732 |        0.0 |        0.0 |      8 | u_engine.slice_im\[1\]\[45\]/D
   routed: slow setup wns -2.9 tns -2.9, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0

The ECO's swap pass alone took the block from -2.9 ps to +20.6 ps::

      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.895 |       -2.9 |       -2.9 |     14 | g_lane\[2\].u_lane.top_re_q\[1\]/D
   final |       0 |      24 |        0 |      0 |     0 |    +0.0% |   20.588 |        0.0 |        0.0 |      0 | u_engine.slice_re\[0\]\[20\]/D
   cells added 4, resized 0, swapped 24, moved 0, removed 0, nets rerouted 8

Scan enable insertion, extracted, after routing: 509.1 to 607.0 ps at SS and
259.7 to 327.9 ps at FF, with 6,070.7 ps of shift setup slack and 23.2 ps
of hold. The routed gated branches lay within +25.1 ps of the free branch,
0.1 ps outside the 25 ps that the route stage's report is held to, and
within +24.9 ps after the ECO.

Sign-off at c444a1e: 76 open nets
---------------------------------

The sign-off run showed that both misses were gone, since nothing failed
under either pending row, but 76 nets had no parasitics and were open::

   FAIL  lvs          6 of 7 items passed, 670 s
           fail opens: 76 of 103062 nets open: _007448_ (_098439_/B on M1 at 66.069 13.653 um does not reach _097124_/A), ...
   FAIL  electrical   13 of 14 items passed, 870 s
           fail pending/slew/*: nothing fails under the pending row winchcombe:electrical:slew/*: remove the row
   FAIL  parasitics   0 of 3 items passed, 872 s
           fail SS: 76 of 103058 loaded nets have no or partial parasitics (unrouted or open?): net13007, net12881, _007039_, _007045_, _007047_ and 71 more
   FAIL  slack        42 of 43 items passed, 875 s
           fail pending/setup/func/SS: nothing fails under the pending row winchcombe:slack:setup/func/SS: remove the row

``net13007`` and ``net12881`` are the output nets of the swapped buffers
``place13007`` and ``place12881``. In 6_route.odb every multi-pin net had
wires; in 6_eco.odb 76 had none, the nets of the 24 swapped cells. The swaps
ran inside the incremental global route, which rips up the wires of every
net whose cells change, and the ECO then cleared the guides of every net
that it had not counted as touched, so the detailed router left them
unrouted. The run was stopped there, with size, structure, design, bench,
placement, coverage, crossings, equiv, grid, macros, corners and power
passed and the own checks passed (16 chains flushed, SLVT 16.7%, no unknown
output in the four-state run, plan check).

Commit f4dd20e ran the swap pass before the incremental global route
opened, and routed every multi-pin net left without wires after it. The run
was resumed there from the ECO stage, whose inputs had changed. The swaps
went as before, but the next ``repair_design`` stopped on a net that the ECO
had not touched::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_149302_/Y' and net '_061703_' at grid (130245, 125685): found route to 1 pins, expected 2

The same error had stopped a second ECO round on the database of 701da87.
Commit ff86ee0 puts the swap pass back inside the incremental global route
and keeps the check for nets without wires, which now hands the 76 ripped-up
nets of the swapped cells to the detailed router. So the swapped cells' nets
are routed again after all, on the same pins. The run was resumed once more
from the ECO stage at ff86ee0 (with the pending file of 349991f read by the
sign-off run). Every stage before the ECO is the one of c444a1e, with the
same hashes.

=====================  ===============  ===============  ===============
figure (flow's own)    routed           ECO, c444a1e     ECO, ff86ee0
=====================  ===============  ===============  ===============
setup WNS at SS, ps    -2.9             +20.8            +20.5
hold WNS at FF, ps     met              +5.4             +5.5
slew misses            0                0                0
cells                  -                4 added,         4 added,
                                        24 swapped       24 swapped
nets rerouted          -                8 (76 left       84
                                        unrouted)
=====================  ===============  ===============  ===============

::

   nets without wires after the incremental route, routed again: 76
   after: slow setup wns 0.0 tns 0.0, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0
   cells added 4, resized 0, swapped 24, moved 0, removed 0, nets rerouted 84

After the ECO the scan enable tree reached its loads in 528.0 to 625.8 ps at
SS and 273.5 to 341.7 ps at FF, with 6,051.8 ps of shift setup slack and
37.1 ps of hold, and the gated branches lay within +25.1 ps of the free
branch.

Sign-off at ff86ee0
-------------------

The own checks passed on the final database: all 16 chains flushed in 1,220
shift cycles, SLVT 16.7% (16,911 of 100,984 cells), no unknown control
output in the four-state run, and the plan check (55.98% starting
utilization, region density at most 56.7%). The hand-off views were built by
the new ``make views`` (Liberty at SS, TT and FF, SPEF, both hand-off SDCs
and the pin table). The sign-off run passed every check::

   PASS  lvs          7 of 7 items passed, 728 s
   PASS  electrical   13 of 13 items passed, 801 s
   PASS  parasitics   3 of 3 items passed, 808 s
   PASS  slack        42 of 42 items passed, 810 s
   PASS  routing      5 of 5 items passed, 1516 s
   PASS  drc          3 of 3 items passed, 2056 s
   PASS  rtl          7 of 7 items passed, 2820 s
   figures: ... setup_slack_ns=0.02054 hold_slack_ns=0.003741 ... power_mw=149.95 ...
   SIGNOFF PASS winchcombe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================  ================  ================
figure                 701da87           ff86ee0
=====================  ================  ================
setup WNS at SS        -4.4 ps           +20.5 ps
hold WNS at FF         +4.4 ps (shift)   +3.7 ps (shift)
hold, func, FF/TT/SS   +5.0/+5.6/+6.8    +4.8/+8.7/+10.8
slew pins over limit   18 (334.8 ps)     0 (worst 265.8 ps)
IR drop VDD/VSS        1.63%/1.71%       1.63%/1.70%
power (TT, workload)   149.8 mW          149.95 mW
cell area              13,296 um2        13,327 um2
verdict                FAIL              PASS
=====================  ================  ================

The worst setup path now runs from ``u_engine.p_phase1[5][7]`` to
``u_engine.op_x[1][13]``, and the worst hold path is the shift path from
``scan_in[14]`` to ``u_banks.acc_rd_data[69]/SI``.

Not done or not checked
-----------------------

- No single uninterrupted ``make signoff`` has run at ff86ee0; this run was
  resumed twice from the ECO stage, and every stage before it is c444a1e's
  with unchanged hashes.
- The routed gated branches lay within +25.1 ps of the free branch, 0.1 ps
  over the 25 ps window that the route and ECO reports are held to.
- The antenna check was not applicable (the kit gives no antenna rules), and
  DRC ran on 76 of the die's 378 windows.
- The route stage's repair at global route took 33 minutes with its 10 ps
  margin, against about 10 before.
