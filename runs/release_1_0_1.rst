Release 1.0.1: one clean run of both revisions
==============================================

Release 1.0.1 is commit f9186e9. Its release run built both revisions
from the RTL to GDS in one clean run, and both printed SIGNOFF PASS; the
release runs of the sign-off command passed on both. The RTL is still that
of 5bb8023. Two earlier attempts, at 26b795e and at b721f4d, signed off
revision A only, and are recorded further down with what they found.

The release run at f9186e9
--------------------------

``make -k -j3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
f9186e9 with an empty build folder, started at 16:15 on 2026-12-22 on a
new machine. Placement and the sign-off runs took 8 threads, the clock
tree 4, and routing and both ECOs 12. A second build of the same commit ran
beside it at lower priority (Repeatability, below). Nothing was resumed or
rerun by hand. Make exited with status 0 at 19:15, 3 hours 0 minutes after the start.

f9186e9 differs from b721f4d only in ``eco/revb.tcl``: a7dd9b1 takes the
``ce_`` port registers through the timer's handles, and f9186e9 changes how
the ECO freezes cells. Up to then every register, macro and clock-net
driver was dont_touch during the repair, and OpenROAD stops with RSZ-3006
when it tries to put a buffer before an input of a dont_touch cell. At
b721f4d the slew repair's 10% margin took in ``net12585``, which drives
``wdata_in[14]`` of an SRAM whose Liberty limit is 227 ps, a net that the
ECO had not touched. Now registers, clock gates and macros keep their
masters because every sequential and clock-gate master is dont_use for the
session, and their places because legalization locks every cell that kept
its master; only the clock buffers and inverters, whose inputs are all on
clock nets, stay dont_touch. The slew repair works on the 362 moved nets
alone, with every other net dont_touch for that step. After the repair the
script compares each of the 9,870 frozen cells with revision A and stops
if one changed; a copy of that comparison was seen to fail on a resized
flop before the run.

Revision A
~~~~~~~~~~

Make reached revision A's GDS at 17:59, 1 hour 44 minutes after the start
(the second build shared the machine). Its sign-off run printed::

   SIGNOFF PASS winchcombe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +20.65 ps at SS (``u_engine.op_im[2][13]`` to
``u_engine.slice_im[2][45]``), hold +5.3 ps at FF in both modes
(``u_banks.acc_rd_data[81]`` to the scan input of
``u_banks.g_row[1].data_bank_q[0][2]``), +10.5 ps at TT and +13.8 ps at SS,
+14.8 ps at the input ports at FF (``ring_in_data[7]``), shift setup
+688.0 ps, worst slew 257.3 ps at SS against 320 ps, IR drop 1.63% on VDD
and 1.70% on VSS, 149.96 mW, 13,343.5 um2 of cells. The lock check, not
applicable at b721f4d, ran and passed on this machine. ``make
final-checks`` (sixteen chains flushed in 1,220 shift cycles, the four-state
run, SLVT 16.9% of 101,210 cells, the plan check), the load check
(``check-loads: PASS 102516 cells with outputs, 712 clock-tree dummy loads,
0 other cells driving nothing``), ``make compare-views`` (384 rows, none
failed) and ``make spef-read`` (103,286 nets, every loaded net annotated,
no warning) passed. No stage log shows STA-1652. The ECO stage added 9
cells (8 hold buffers and one slew buffer), swapped 18 cells' threshold
voltage and rerouted 68 nets.

Revision B
~~~~~~~~~~

``eco/revb.tcl`` ran on revision A's finished database in 16 minutes::

   frozen: 9870 registers, macros and clock cells, 1051 of them dont_touch, 66 masters dont_use, 1080 clock nets
   ce_ pins: 181 at 0.096 um from x 2.172 to 19.452, port registers centred at x 7.189, west strip 2.160 to 27.324
   slew repair on 362 moved nets, 101844 others held
   frozen cells unchanged: 9870
   cells added 0, resized 1, moved 181 (port cells 181), removed 0, nets rerouted 573

The slew repair found nothing to mend on the moved nets and the hold
repair found no violation. The setup repair made one move, a
threshold-voltage swap of ``_163781_`` (INVx1, LVT to SLVT), the last cell
before the beat gate's enable. The worst ``ce_`` setup paths at SS by the
flow's own timing (flow SDC, 490 ps on the ``ce_`` inputs;
``revb_ce_setup_moved.rpt``, ``revb_ce_setup_repaired.rpt`` and
``revb_ce_setup.rpt`` in the revision B reports)::

   ce_ setup at SS, ps                      before  moved  repaired  rerouted
   ce_valid to u_ingress.u_beat_gate ENA     +27.8   +7.0     +17.2     +18.4
   ce_group[0] to u_ingress.ce_ready_q        -      +47.3     +47.3     +47.0
   ce_data[105] to u_ingress.beat_data_q      -      +56.7     +56.7     +50.6
   u_core_reset.sync_q to ce_ready            -      +32.6     +32.6     +64.1

"Before" is revision A's routed parasitics with the pins still on the west
edge, "moved" the moved nets' placement estimates, "repaired" the same
after the swap, and "rerouted" a new extraction after the detailed route.
Only the worst path is reported before the move. The ``ce_`` hold worst
went from +26.5 ps (``ce_data[3]``) to +38.4 ps at FF (``ce_valid`` to
``u_ingress.ce_ready_q``). On the same path, ``ce_valid`` to
``u_ingress.u_beat_gate.u_icg/ENA``, revision B's sign-off run read
+33.5 ps at SS (``timing/func/SS/sta.tsv`` of the sign-off run),
against the flow's +18.4 ps: sign-off reads 15.1 ps more slack. Both apply
490 ps, but each launches the input from the clock arrival at its own
reference register (the sign-off SDC's
``u_banks.g_row[1].g_bank[2].write_enable_q/CLK``, the flow SDC's chosen
when the ECO loads it), and sign-off derates both clocks. The 15.1 ps was
not broken down further. On revision A, with 377 ps in the sign-off SDC,
sign-off read +152.8 ps on the same path, and the flow +27.8 ps with 490
ps, which is 12.0 ps apart once the 113 ps of budget is taken out.

Revision B's sign-off run printed::

   SIGNOFF PASS winchcombe_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +20.65 ps at SS (the same path as revision A's), hold +5.4 ps at
FF in both modes (the same register path as revision A's), +10.5 ps at TT
and +13.8 ps at SS, +14.8 ps at the input ports at FF, shift setup +688.0
ps, worst slew 258.6 ps at SS, IR drop 1.63% and 1.70%, 149.96 mW, and
``eco_cells=182`` (0 added, 1 resized, 181 moved) against at most 1,500.
Its frozen check found no change to ports, clock tree, logic, outline or
the other pins (181 ``ce_`` changes allowed by its exception), and its
equiv check proved revision B's netlist equal to revision A's.

The flop check (``check_flops PASS: 8819 registers, 0 changed``), ``make
revb-checks`` (sixteen chains flushed, SLVT 16.9%, 17,085 of 101,210 cells,
the plan check with the ``ce_`` pins north, the load check with 0 cells
driving nothing), ``make revb-compare-views`` (384 rows, none failed),
``make revb-spef-read`` (103,286 nets, no warning) and ``make
revb-budgets`` passed.

Release runs
~~~~~~~~~~~~

``signoff run signoff/<name>.toml --release -j 4 --out
build/signoff_release/<name>`` ran on the same build folder from another
clone of f9186e9, serialized with the make run's sign-off runs by the same
lock. Their record checks compared the figures with runs/signoff.csv as
committed at f9186e9, which held revision A's from the 26b795e run and
revision B's from release 1.0::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS winchcombe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS winchcombe_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision A's ended at 18:54 and revision B's at 19:43, 49 minutes after
it started (it waited for the lock behind the make run's sign-off of
revision B).

Repeatability
~~~~~~~~~~~~~

A second build of f9186e9, in another clone and build folder at the same
thread counts and at lower priority, ran beside the release run through
revision A's finished block and revision B's ECO.
``tests/repeat/compare_builds.sh`` printed::

   compare-builds: 2_floorplan: byte-equal (50485804 bytes)
   compare-builds: 3_scan: byte-equal (51273244 bytes)
   compare-builds: 4_place: byte-equal (52242121 bytes)
   compare-builds: 4_place_grt: byte-equal (88937427 bytes)
   compare-builds: 5_cts: byte-equal (93479053 bytes)
   compare-builds: PASS

and ``cmp`` found every later database byte-equal as well: ``1_synth.v``,
``6_route_grt.odb``, ``6_route.odb`` (156,194,770 bytes), ``6_eco.odb``,
``7_finish.odb``, revision A's DEF and netlist, and revision B's
``revb.odb`` (227,024,738 bytes), DEF, netlists and LEF. The SPEF files of
the route, ECO and finish stages and of revision B differ only in their
``*DATE`` line. The two GDS files of each revision differ only in the
creation dates of their library and structure records: a record-by-record
comparison that skips those two record types found the other 17,059,180
(revision A) and 17,072,234 (revision B) records equal. Both detailed
routes of the route stage went through the same violation counts (25,894,
3,887, 2,696, 148, 0). The second build's ECO stage was stopped once for
memory when the release run's sign-off and revision B's ECO started, and
was run again from its route database. ``4_place.odb`` and ``5_cts.odb``
had the same SHA-256 (b7fa4b49... and 30ff07dd...) as in the two builds of
b721f4d on the previous machine. Two clean builds of one commit at these
thread counts have now been seen equal from synthesis to GDS.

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

The trial of ffd16d5 on the 26b795e database made no such move. At the
time no fix was committed, so the ``ce_`` setup figures after repair and
at sign-off were not written in that run: the
flow read +27.8 ps before the pin move and +7.0 ps after it, against
+21.2 and +1.7 ps on the 26b795e database. The moved figure's report,
``revb_ce_setup_moved.rpt``, was written; the repaired one was not. The cause, and
f9186e9's fix, are given under the release run above.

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

At that point no clean run of one commit had built and signed off both
revisions with the repeatable flow; the run at f9186e9 above is that run.

The attempt at 26b795e
----------------------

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

Why rebuilds differed before b721f4d
------------------------------------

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

Revision A stages at 26b795e
----------------------------

==================  ==========================================================  ========
stage               result                                                      minutes
==================  ==========================================================  ========
synthesis           93,239 cells, as in release 1.0
floorplan, scan     the stated outline, 466 rows of 4,740 sites, 55.98%
placement           WNS -16.0 ps (estimates); scan enable tree of 256 leaves    32
                    and 16 branches, 328 placement buffers removed
clock tree          4,255 hold cells (release 1.0: 4,048); then setup -85.9     20
                    ps and hold -31.2 ps on a new global route
route               repair at global route: 580 buffers, 1,615 cells resized    90
                    (1,297 of them Vt swaps), 64 clones, setup -1.5 ps; 212
                    hold cells (158); detailed route 25,986 violations after
                    the first pass and none at the end; routed and extracted:
                    setup +3.0 ps, hold +1.8 ps
ECO                 31 flavour swaps, 7 hold buffers, 101 nets rerouted;        22
                    extracted: setup +17.0 ps, hold +5.3 ps (flow), no slew
                    miss; widest gated branch +17.9 ps
==================  ==========================================================  ========

Up to the gate balance of the clock tree stage every figure equals release
1.0's. The clock tree stage's hold repair, with the lower minimum input
delays, added 207 more hold cells than in release 1.0, and the route stage
54 more. No stage log shows STA-1652 (release 1.0: 1,001 in the route and
ECO logs).

Revision A sign-off at 26b795e
------------------------------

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

Revision B at 26b795e: the ECO stopped
--------------------------------------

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

Release 1.0, the 26b795e attempt and release 1.0.1
--------------------------------------------------

Revision A, sign-off figures of the three runs (the sign-off command's own
timing with 5% OCV, except where the flow is named). The run at b721f4d
read the same revision A figures as release 1.0.1, from clock tree
databases with the same SHA-256 (Repeatability):

==================================  ===========================  =================================  ==================================
figure                              release 1.0, c3ecd19         attempt at 26b795e                 release 1.0.1, f9186e9
==================================  ===========================  =================================  ==================================
setup, func SS                      +18.9 ps                     +17.0 ps                           +20.65 ps
hold, func FF                       +3.7 ps (``ce_data[3]``)     +5.3 ps, register to scan input    +5.3 ps, register to scan input
hold at input ports, func FF        +3.7 ps (``ce_data[3]``)     +14.6 ps; ``ce_data[3]`` +24.7 ps  +14.8 ps; ``ce_data[3]`` +26.2 ps
hold, func TT and SS                +9.9 and +13.1 ps            +9.7 and +13.7 ps                  +10.5 and +13.8 ps
shift mode, hold FF                 +3.9 ps (``scan_in[14]``)    +5.3 ps; ``scan_in[14]`` +18.5 ps  +5.3 ps; ``scan_in[14]`` +20.6 ps
shift mode, setup SS                +734.5 ps                    +674.5 ps                          +688.0 ps
``ce_valid`` to beat gate, func SS  +168.5 ps (worst ``ce_``)    +151.0 ps (worst ``ce_``)          +152.8 ps
worst slew at SS (limit 320 ps)     266.3 ps                     257.9 ps                           257.3 ps
IR drop VDD, VSS                    1.63%, 1.70%                 1.63%, 1.70%                       1.63%, 1.70%
power (TT, workload)                149.95 mW                    149.95 mW                          149.96 mW
cell area                           13,327.3 um2                 13,337.6 um2                       13,343.5 um2
final cells, SLVT                   100,983, 16.7%               101,167, 17.1%                     101,210, 16.9%
clock tree hold cells               4,048                        4,255                              4,255
route hold cells                    158                          212                                220
ECO                                 23 swaps, 3 hold buffers     31 swaps, 7 hold buffers           18 swaps, 8 hold buffers, 1 buffer
detailed route, first pass          25,986 violations            25,986 violations                  25,894 violations
routed block, flow's timing         setup -1.2 ps                setup +3.0, hold +1.8 ps           setup +3.6, hold +1.0 ps
widest gated branch, routed         +26.3 ps                     +18.1 ps                           +18.2 ps
STA-1652 in stage logs              1,001 each in route and ECO  none                               none
``--release``                       PASS, 28 checks              PASS, 28 checks                    PASS, 29 checks
==================================  ===========================  =================================  ==================================

Revision B:

===================================  =========================  =====================  ========================================
figure                               release 1.0, c3ecd19       attempt at 26b795e     release 1.0.1, f9186e9
===================================  =========================  =====================  ========================================
built by                             c3ecd19                    not built (ECO crash)  f9186e9
setup, func SS                       +18.9 ps                                          +20.65 ps
hold, func FF and shift FF           +5.4 and +4.3 ps                                  +5.4 and +5.4 ps
hold, func TT and SS                 +10.2 and +13.1 ps                                +10.5 and +13.8 ps
shift mode, setup SS                 +736.0 ps                                         +688.0 ps
``ce_valid`` to beat gate, flow      +20.4 moved, +23.7 routed  +1.7 moved             +7.0 moved, +17.2 repaired, +18.4 routed
``ce_valid`` to beat gate, sign-off  not read                                          +33.5 ps
worst slew at SS                     258.3 ps                                          258.6 ps
IR drop VDD, VSS                     1.63%, 1.70%                                      1.63%, 1.70%
power                                149.95 mW                                         149.96 mW
ECO cells (goal at most 1,500)       181: 181 moved                                    182: 1 swap, 181 moved
nets rerouted                        544                                               573
``--release``                        PASS, 29 checks                                   PASS, 30 checks
===================================  =========================  =====================  ========================================

The sign-off rows of release 1.0 and of the 26b795e attempt give the worst
``ce_`` setup path, whichever it was; the flow rows are the ``ce_valid``
path. Revision B's shift setup and the worst
hold move with revision A's database, since the ECO leaves every register
and the clock tree as they were.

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

- The ``tool:`` row on revision B's port budgets stays open. The release
  run's sign-off of revision B passed its sdc check with 490 ps in the SDC,
  and its items do not name the budget compared; ``make revb-budgets``
  holds the SDC to revision B's budgets in its place.
- The gated branches lay within the 25 ps window in this run (+18.2 ps),
  but the drift that the clock tree stage's repair brings is not closed at
  its cause.
- The sign-off run's equivalence check compares with ``scan_en`` and
  ``test_mode`` at 0 and leaves the scan outputs out; revision B's chains
  are covered by the scan flush of its own netlist instead.
- The 15.1 ps between the flow's and sign-off's slack on ``ce_valid`` to
  the beat gate's enable in revision B was not broken down into its
  reference arrivals and derates.
- The repeat comparison covers two builds on one machine at the pinned
  thread counts; other thread counts were not tried for the whole flow.
- The new freezing in ``eco/revb.tcl`` was tried on a small netlist (it
  marks clock buffers dont_touch and clock gates and flops dont_use, and
  its comparison fails on a resized flop) and then in the release run
  itself; it was not run on any other revision A database.
