Release 1.0.1: one clean run of both revisions
==============================================

Release 1.0.1 changes the hand-off, the parasitics reads, the outline
script and the flow's hold margin at the inputs, and was to sign both
revisions off again. Revision A signed off. Revision B's ECO stopped with a
crash of OpenROAD, so revision B was neither built nor signed off in this
run, and release 1.0 (c3ecd19) is still the last run that signed off both. The RTL is still that of 5bb8023. The release run is
``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
26b795e with an empty build folder, started at 02:50 on 2026-12-22.
Placement and the sign-off runs took 8 threads, the clock tree 4, and
routing and both ECOs 12. Our own checks now run beside the sign-off runs
instead of ahead of them, so a failing own check no longer keeps a sign-off
run from starting, and make still exits non-zero. Nothing was resumed or
rerun by hand. The release runs of ``signoff run --release`` ran from
another clone of 26b795e on the same build folder, beside the make run.

The run at b721f4d
------------------

A second clean run, ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of b721f4d with an empty build folder, started at 09:39 on
2026-12-22 on a new machine. b721f4d deletes the stitcher's tie cells and
nets in name order, removes buffers that stitching leaves driving nothing,
takes the clock branches of the timing reports in name order, and adds
``tests/netlist/check_loads.sh`` to ``make final-checks`` and
``make revb-checks``. Revision A reached GDS at 11:05 (1 hour 26 minutes)
and its sign-off run printed::

   SIGNOFF PASS winchcombe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +20.65 ps at SS (``u_engine.op_im[2][13]`` to
``u_engine.slice_im[2][45]``), hold +5.3 ps at FF (func and shift), +10.5
ps at TT and +13.8 ps at SS, shift setup +688.0 ps, worst slew 257.3 ps
at SS, IR drop 1.63% and 1.70%, 149.96 mW, 13,343.5 um2 of cells,
101,210 final cells with 16.9% SLVT (``make final-checks``). The load check
printed ``check-loads: PASS 102516 cells with outputs, 712 clock-tree dummy
loads, 0 other cells driving nothing``; the view comparison (384 rows, none
failed), the SPEF read (103,286 nets) and the rest of ``make final-checks``
passed. ``signoff run signoff/winchcombe.toml --release`` from another
clone of b721f4d on the same build folder printed ``record 17 of 17 items
passed`` and ``SIGNOFF PASS winchcombe: 28 passed`` at 11:35.

Revision B's ECO stopped at once: b721f4d's change to take the ``ce_`` port
registers in name order looked the cells up in odb by the timer's escaped
names, found none, and the script ended with ``invalid command name
"NULL"`` (``eco/revb.tcl``). That change had not been run before the
release run started. The make run exited with status 2 at 11:28, so revision
B's views, checks, sign-off run and ``--release`` run did not start, and
this run is not release 1.0.1 either.

a7dd9b1 keeps the timer's cell handles and sorts them by name. Its ECO,
run on b721f4d's revision A database outside any release run, got past the
lookup and read::

   before: ce_ slow max slack 27.8 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps
   moved: ce_ slow max slack 7.0 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps

and then stopped in the repair's ``repair_design -slew_margin 10``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_banks.g_row\[1\].g_bank\[4\].u_sram.u_macro/wdata_in[14]' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net12585

The trial of ffd16d5 on the 26b795e database made no such move. Why
``net12585`` is within the slew margin after the session's global route
here, and whether the buffer belongs at its driver, was not traced. No
fix is committed for it, so revision B is built by no commit after release
1.0, and the ``ce_`` setup figures after repair and at sign-off (the spread
between the flow and sign-off on this path) are not on the record: the
flow read +27.8 ps before the pin move and +7.0 ps after it, against
+21.2 and +1.7 ps on the 26b795e database. The moved figure's report,
``revb_ce_setup_moved.rpt``, was written; the repaired one was not.

Repeatability. A second build of b721f4d in another clone and build folder,
at the same thread counts and at lower priority, ran beside this one.
``tests/repeat/compare_builds.sh`` compared the two::

   compare-builds: 2_floorplan: byte-equal (50485804 bytes)
   compare-builds: 3_scan: byte-equal (51273244 bytes)
   compare-builds: 4_place: byte-equal (52242121 bytes)
   compare-builds: 4_place_grt: byte-equal (88937427 bytes)
   compare-builds: 5_cts: byte-equal (93479053 bytes)
   compare-builds: PASS

``1_synth.v`` and the route stage's ``6_route_grt.odb`` (94,457,546 bytes,
after repair at global route) were byte-equal too. The second build's route
stage was stopped during the detailed router's first iteration, when the
first build reached its finish stage; up to that point the two route logs
were equal apart from times and memory: 959,423 guides (DRT-0157) and
25,894 violations after the first pass (DRT-0199) in both. The detailed
router was not compared beyond its first pass, nor the ECO and finish
stages. ``4_place.odb`` had the same SHA-256 (b7fa4b49...) in builds of
b721f4d on the previous machine as on this one. The compare script fails on
two different databases (``4_place`` against ``4_place_grt``: guides differ
in 880,558 lines, exit 1).

Release 1.0.1 stays open: no clean run of one commit has yet built and
signed off both revisions with the repeatable flow.

What changed and why
--------------------

Liberty views. ``write_timing_model`` gives each output one
clock-to-output table, from the latest arrival, and leaves the SDC's derates
out. A Liberty table serves early and late analysis alike, so hold at the
outputs read optimistic, by 78 to 242 ps at the four handshake outputs,
whose earliest path runs from their own register and latest from the reset
synchronizer. Each corner now has a late and an early file, both with the
sign-off derate in the arcs (views.rst). ``compare_views.sh`` fails on
1 ps of optimism and runs in ``make signoff`` for both revisions.

Parasitics reads. The scan enable tree named each buffer's output net after
the buffer, and the clock tree stage did the same for its balance and delay
buffers. OpenSTA then reads a SPEF node ``scan_en_leaf_113:219`` as pin 219
of the instance ``scan_en_leaf_113`` and drops it (STA-1652, 1,001 times in
the route and ECO logs of release 1.0: 896 on leaf nets, 100 on branch nets,
4 on balance nets). The nets now take a ``_net`` suffix where they are
built. ``tests/parasitics/spef_read.sh`` reads each revision's hand-off SPEF
into its hand-off netlist and fails on any warning or on a loaded net
without parasitics, and ``make signoff`` also fails if a stage log shows
STA-1652.

Outline. ``flow/floorplan.tcl`` states the die (260.280 x 130.140 um) and
core (466 rows of 4,740 sites) and keeps the derivation from the frozen
netlist in a comment. The plan check holds the script to those figures and
the floorplan to the frozen outline, and still reports the utilization.

Hold at the inputs. Sign-off read hold at ``ce_data[3]`` as +3.7 ps (+1.4 ps
in a later rebuild), where the flow's own timing of the same database read
+14.2 ps. The data path, the capture clock and the hold time agree to
0.1 ps. The input's launch differs: both take the clock arrival at the
reference register ``u_select.partner_sum[68]/CLK``, but sign-off applies
the early derate (188.8 ps at FF) and OpenROAD's timer does not (199.3 ps).
Register-to-register hold agrees between the two. The flow SDC therefore
lowers every minimum input delay by 5% of the reference arrival at FF,
rounded up, 11 ps on ``clk`` and 4 ps on ``ring_clk``. The flow's 5 ps hold
margin then holds at sign-off for the inputs too.

Revision B's checks. ``make revb-checks`` runs the scan flush, the SLVT
share and the plan check with revision B's pin sides (own_checks.rst).

Hand-off SDCs. Revision B's hand-off SDCs take the reference registers that
revision A's name, after a check that each lies as far from revision B's
mean as from revision A's.

Why rebuilds differ
-------------------

Release 1.0 and the run at c444a1e built byte-equal scan databases, yet
their detailed routers' first passes left 25,986 and 26,176 violations, and
the later figures parted from there. The router's inputs differ, not only
the router. We dumped instances, nets, pins and guides of both builds with
the odb Python API and diffed them sorted::

   4_place, 5_cts  contents equal, 16 instances and 16 nets with other ids
   6_route_grt     instances and nets equal, guides of 349 nets differ
   6_route.log     first difference DRT-0157, 957,241 against 957,240 guides

``flow/stitch.tcl`` deletes the 16 tie-low cells that drove ``scan_out`` and
their nets in ``lsort -unique`` order of their object handles, which follows
memory addresses, and two sessions sorted the same nets differently. The
database reuses freed ids last in, first out, so ``buffer_ports`` hands them
to the buffers and port nets of ``ce_data[18:14]`` and ``ce_data[159:149]``
in that order. From one clock tree database, the route stage's global route
and repair wrote byte-equal databases at one and at three threads. From the
two builds' databases, 4 ``ce_data`` nets got other guides on the
incremental route, and repair at global route spread that to 349 nets. We
did not run the detailed router twice on equal guides. Sorting the tie nets
by name would remove this difference; that change is not in release 1.0.1,
whose hold margin at the inputs covers it instead. This run's first pass
left 25,986 violations, as release 1.0's did.

Revision A stages
-----------------

==================  ==========================================================  ========
stage               result                                                      minutes
==================  ==========================================================  ========
synthesis           93,239 cells, as in release 1.0
floorplan, scan     the stated outline, 466 rows of 4,740 sites, 55.98%
placement           WNS -16.0 ps (estimates); scan enable tree of 256 leaves    32
                    and 16 branches, 328 placement buffers removed
clock tree          4,255 hold cells (release 1.0: 4,048); then setup -85.9     20
                    ps and hold -31.2 ps on a new global route
route               repair at global route: 580 buffers, 1,615 cells resized   90
                    (1,297 of them Vt swaps), 64 clones, setup -1.5 ps; 212
                    hold cells (158); detailed route 25,986 violations after
                    the first pass and none at the end; routed and extracted:
                    setup +3.0 ps, hold +1.8 ps
ECO                 31 flavour swaps, 7 hold buffers, 101 nets rerouted;           22
                    extracted: setup +17.0 ps, hold +5.3 ps (flow), no slew
                    miss; widest gated branch +17.9 ps
==================  ==========================================================  ========

Up to the gate balance of the clock tree stage every figure equals release
1.0's. The clock tree stage's hold repair, with the lower minimum input
delays, added 207 more hold cells than in release 1.0, and the route stage
54 more. No stage log shows STA-1652 (release 1.0: 1,001 in the route and
ECO logs).

Revision A sign-off
-------------------

Make reached revision A's GDS 2 hours 59 minutes after the start, and its
sign-off run printed::

   SIGNOFF PASS winchcombe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make compare-views`` (384 rows, none failed), ``make spef-read`` (103,241
nets, every loaded net annotated, no warning) and ``make final-checks``
(sixteen chains flushed in 1,220 shift cycles, the four-state run, SLVT
17.1%, the plan check) passed beside it. Make exited with status 2 after
3 hours 41 minutes, for revision B alone (below).

The release run of revision A, ``signoff run signoff/winchcombe.toml
--release -j 4 --out build/signoff_release/winchcombe`` from another clone of
26b795e, ran beside it and compared its figures with runs/signoff.csv as
committed at 26b795e, which held release 1.0's::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS winchcombe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It ended at 06:48, 58 minutes after it started. No release run of revision
B was made, since revision B was not built.

Revision B: the ECO stopped
---------------------------

``eco/revb.tcl`` moved the 181 ``ce_`` pins and their port cells as in
release 1.0, and read the moved nets' estimates. The ``ce_`` setup slack at
SS then fell to +1.7 ps, under the script's 10 ps repair margin, on the path
from ``ce_valid`` to the enable of ``u_ingress.u_beat_gate``::

   before: ce_ slow max slack 21.2 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps
   moved: ce_ slow max slack 1.7 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps

In release 1.0 the same step left +20.4 ps, so the repair made no move. Here
its first move, a threshold-voltage swap, crashed OpenROAD::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  1.672 |  0.0 |  0.0 |  1 | u_ingress.u_beat_gate.u_icg/ENA
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

Every resizer move calls back into the global router, and the script runs
its repair before its only global route, so the session has no global route
in memory. The worst ``ce_`` setup path had 40.5 ps before the move in release 1.0
and 21.2 ps here. The beat branch's clock now arrives 8.7 ps earlier than
in release 1.0 (mean late arrival 376.8 against 385.5 ps at SS after
routing), which takes that much from this path. We did not trace the rest.

With ``make -k``, revision B's views, view comparison, SPEF read, flop
check, own checks and sign-off run did not start. ``make revb-budgets``,
which reads only the SDC, passed.

The fix routes the block globally before the repair. On the routed block
only the nets without wires get guides, and the script's own global route
after the edits replaces them. A trial of the fixed script on this run's
revision A database, outside the release run, finished in 36 minutes::

   cells added 0, resized 1, moved 181 (port cells 181), removed 0, nets rerouted 573
   after: ce_ slow max slack 10.1 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps
   after: ce_ fast min slack 38.8 (ce_valid to u_ingress.ce_ready_q$_SDFF_PN0_/D) ps
   check_flops PASS: 8819 registers, 0 changed

The repair made one threshold-voltage swap (+1.7 to +11.9 ps), and the
detailed router went from 1,681 violations after its first pass to none.
``signoff run signoff/winchcombe_revb.toml --only frozen,goals,equiv`` on
the trial passed equiv (6 of 6) and frozen (7 of 7), and gave
``eco_cells=182`` against at most 1,500. Its goals check passed 1 of 4
items, since the other three goals read figures of checks that ``--only``
left out. Revision B's views, own checks and full sign-off run were not
run on the trial. The fix needs a new clean run of both revisions.

Release 1.0 and 1.0.1
---------------------

Revision A, sign-off figures of the two release runs (the sign-off
command's own timing with 5% OCV, except where the flow is named):

==================================  =================================  =================================
figure                              release 1.0, c3ecd19               release 1.0.1, 26b795e
==================================  =================================  =================================
setup, func SS                      +18.9 ps                           +17.0 ps (``u_engine.op_re[2][0]``
                                                                       to ``slice_im[2][95]``)
hold, func FF                       +3.7 ps at ``ce_data[3]``          +5.3 ps, register to scan input
hold at input ports, func FF        +3.7 ps (``ce_data[3]``)           +14.6 ps (``ring_in_data[2]``),
                                                                       ``ce_data[3]`` +24.7 ps
hold, func TT and SS                +9.9 and +13.1 ps                  +9.7 and +13.7 ps
shift mode, hold FF                 +3.9 ps (``scan_in[14]``)          +5.3 ps; ``scan_in[14]`` +18.5 ps
shift mode, setup SS                +734.5 ps                          +674.5 ps
``ce_`` setup, func SS              +168.5 ps                          +151.0 ps
worst slew at SS (limit 320 ps)     266.3 ps                           257.9 ps
IR drop VDD, VSS                    1.63%, 1.70%                       1.63%, 1.70%
power (TT, workload)                149.95 mW                          149.95 mW
cell area                           13,327.3 um2                       13,337.6 um2
final cells, SLVT                   100,983, 16.7%                     101,167, 17.1%
clock tree hold cells               4,048                              4,255
route hold cells                    158                                212
ECO                                 23 swaps, 3 hold buffers           31 swaps, 7 hold buffers
detailed route, first pass          25,986 violations                  25,986 violations
routed block, flow's timing         setup -1.2 ps                      setup +3.0 ps, hold +1.8 ps
widest gated branch, routed         +26.3 ps                           +18.1 ps
STA-1652 in stage logs              1,001 each in route and ECO        none
==================================  =================================  =================================

The input margin cost 207 hold cells in the clock tree stage, 54 in the
route stage and 4 in the ECO, 265 in all, and moved the worst hold from
``ce_data[3]`` to register paths, which the flow repairs to 5 ps. The
ECO's report and sign-off both read +5.3 ps on the same path, from
``u_engine.p_phase0[5][3]`` to ``u_banks.g_row[1].select_bank_q[0][0]``. A later clean rebuild at
f6f7c2d, whose stages equal release 1.0's, read +1.4 ps at ``ce_data[3]``,
2.3 ps under release 1.0 itself; the 11 ps margin covers that spread at the
inputs with room to spare.

What failed or was not checked
------------------------------

- Revision B was not built or signed off (above). Its views, view
  comparison, SPEF read, flop check and own checks did not run on this
  build. The view comparison and ``make revb-checks`` passed on release
  1.0's revision B database (views.rst, own_checks.rst).
- The ``tool:`` row on revision B's port budgets was tried again only with
  ``--only sdc`` on release 1.0's revision B, which passed 21 of 21 items
  without naming the budget compared.
- The gated branches lay within the 25 ps window in this run, but the
  drift that the clock tree stage's repair brings is not closed at its
  cause.
- The sign-off run's equivalence check compares with ``scan_en`` and
  ``test_mode`` at 0 and leaves the scan outputs out.
- The stitcher's tie-cell order, which made rebuilds differ, is fixed at
  b721f4d; two builds were then equal through the clock tree stage and the
  route stage's global route (above).
- Revision B's ECO stops in ``repair_design`` with RSZ-3006 at a7dd9b1
  (above); revision B has no build after release 1.0.
