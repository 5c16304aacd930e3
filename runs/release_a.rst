Revision A from a clean checkout
================================

This is the run that the README's figures come from. A fresh clone of
commit ec2e95d, with an empty build folder and an empty HOME, ran::

   make -k signoff SIGNOFF_FLAGS=--record

on 8 threads (the clock tree on 4, routing and the ECO on 12). Two commits
were fast-forwarded into the clone while it ran, each before any stage that
reads the files they change had started: 082a376 (the ECO stage's margins,
during placement) and 298be50 (test cases and proofs, read only by the
sign-off run). The make stopped after the finish stage, because the scan
flush could not build the final netlist (below). The finish stage's fix,
70b439c, was then pulled in, and the same command started again in the same
folder. It rebuilt the finish stage, the views, the own checks and the
sign-off run, and nothing before them, since every other stage's inputs were
unchanged. That sign-off run (the figures of a clean build of 70b439c)
failed routing, drc and lvs because the ECO stage had written its database
after extraction. With that fixed (701da87) the same command ran a third
time in the same folder and rebuilt the ECO stage and everything after it.
The README's figures come from this last run, whose stages are those of a
clean build of 701da87.

Stages
------

===============  ========  =============================================================
stage            minutes   result
===============  ========  =============================================================
synthesis        6         93,239 cells, the frozen netlist's count
floorplan, scan  7         466 rows of 4,740 sites, 55.98%; 8,760 scan flops in 16 chains
placement        34        WNS -16.0 ps, TNS -0.31 ns (ideal clocks); scan enable tree of
                           128 leaves and 8 branches, 328 placement buffers removed
clock tree       25        gated branches within -14.9 ps of the free branch after the
                           balance (from -42.7 ps), -20.1 ps after repair; 14 delay
                           buffers, the class gate moved up; 4,028 hold buffers
route            81        global route -77.8 ps, repaired -8.2 ps, slew 0; detailed
                           route 46 minutes, 0 violations; extracted -13.9 ps
                           (TNS -24.4 ps), hold met, slew 0; branches within +15.5 ps
ECO              24        7 cells added, 19 resized, 62 nets rerouted, 0 violations;
                           setup -4.4 ps (TNS -13.8 ps), hold met, slew 0
===============  ========  =============================================================

The route and ECO stages print::

   repaired: slow setup wns -8.2 tns -46.6, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0
   [INFO DRT-0199]   Number of violations = 0.
   routed: slow setup wns -13.9 tns -24.4, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0
   before: slow setup wns -13.9 tns -24.4, ...
   after: slow setup wns -4.4 tns -13.8, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0
   cells added 7, resized 19, moved 0, removed 0, nets rerouted 62

The second design repair in the route stage found 7 slew violations left by
timing repair and split their nets, so the routed block has no slew miss, and
neither has the ECO's. The routed block's worst path ran from
``u_engine.w_shift[5][0]`` through a BUFx12 with 94 loads. The ECO mended it
(``_124347_`` sized up) and, on its estimates, reached +15.2 ps. After
rerouting, the worst path was a new one, from ``u_engine.op_re[1][0]``
through a BUFx10 with 36 loads to ``u_engine.slice_im[1][93]``. None of its
cells was touched, but a net it shares was rerouted::

   36   42.8   46.5   42.0  468.9 v place11869/Y (BUFx10_ASAP7_75t_L)
    1    1.2   26.7  125.6  594.4 v _131918_/Y (OA33x2_ASAP7_75t_SL)
   ...
                              -4.4   slack (VIOLATED)

Scan enable
-----------

From ``route_branches.rpt``, after routing, on extracted parasitics::

   slow corner, 8787 loads: insertion 492.3 to 674.7 ps, mean 582.0
   fast corner, 8787 loads: insertion 258.1 to 369.9 ps, mean 304.7
   slack: setup 6026.6 ps at slow, hold 28.0 ps at fast

The spread at SS is 182 ps, against 533 to 2,050 ps through the placer's
chains. The clock tree stage needed no delay line (hold had 55.2 ps there).
The slack is the flow SDC's, in which ``scan_en`` has seven core cycles (6.6
ns), the shift mode's window after its 3 ns budget. Sign-off holds
``scan_en`` by case analysis in both modes and does not time it.

The first attempt
-----------------

The make first ended at the own checks::

   scan-flush: FAIL: Verilator build failed, see build/scan_final/verilator.log
   %Error: build/scan_final/winchcombe.v:834605:20: Unsupported in C: Instance has the same name as variable: 'clk_balance_0'

The clock tree and scan enable scripts build their buffers in odb, since
``insert_buffer`` crashed while a global route was open, and named each new
net after its buffer. Verilog gives nets and instances one namespace. The
finish stage now renames the 150 such nets before it writes the database and
netlists.

Sign-off at 70b439c
-------------------

The own checks passed on the final database: all 16 chains flushed, SLVT
16.4% (16,541 of 100,631 cells), no unknown control output in the
four-state run, and the plan check (55.98%, region density at most 56.6%,
16 chains, pins by edge). The sign-off run ended SIGNOFF FAIL::

   FAIL  lvs          6 of 7 items passed, 658 s
   OPEN  electrical   11 of 13 items passed, 961 s
   OPEN  slack        41 of 42 items passed, 969 s
   FAIL  drc          2 of 8 items passed, 1647 s
   FAIL  routing      4 of 20 items passed, 2554 s
           fail rules/Min_Area/M2: 22391 in build/signoff/winchcombe/routing/violations.txt: ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   SIGNOFF FAIL winchcombe (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, electrical; ...

=================  ==========================================================================
check              result
=================  ==========================================================================
slack              setup -4.4 ps at func SS on 4 of 19,159 endpoints (TNS -13.6 ps), from
                   ``u_engine.op_re[1][0]`` to ``u_engine.slice_im[1][93]``; every other
                   mode and corner met. Hold +4.4 ps at FF in shift mode and +5.0 ps in
                   func mode (worst), +5.6 ps at TT, +6.8 ps at SS.
electrical         18 SE pins over the 320 ps slew limit at SS in both modes, worst
                   334.8 ps on ``u_ingress.work_sample_q[14][7]/SE``, all under one scan
                   enable leaf
lvs                failed gds/wires: 10 M2 shapes of the database are missing from the GDS
drc                failed gds/wires (the same 10 shapes) and five rules that stock blocks
                   never break: V1.M2.EN.2 (23,111 markers), M3.S.6 (1,593), M2.S.6 (294),
                   V1.S.3 (13) and M4.S.2 (2), mostly around x 41 to 45 um, y 58 to 82 um
routing            failed: about 33,000 router rule faults, 22,391 of them M2 minimum
                   area, 6,314 M3 and 1,660 M4 corner spacing
ir, power          passed; 1.63% on VDD, 1.71% on VSS; 149.8 mW
clocks, sdc        passed, and exceptions and constrained
rtl, equiv         passed; 742 of 29,514 rtl compare points rest on random cycles
gatesim, bench     passed, 24 of 24 gate-level runs
coverage, mutants  passed; 28 of 30 and 18 of 20 mutants caught, survivors 6, 8, 93 and 102
grid, macros,      passed
placement, size,
structure,
crossings,
corners,
parasitics
=================  ==========================================================================

The routing check names the cause of its own faults, and most likely of
the drc markers too: the ECO stage wrote its database after
``extract_parasitics``, which drops the router's patch wires (minimum-area
and via-enclosure patches). The route stage writes its database before
extracting, and the run before the ECO stage existed passed both checks.
The ECO stage now writes its database right after detailed routing
(701da87).

At three of the missing shapes the GDS's top-level M2 wire stops at
13.113 um, where the DEF ends it (``( 13110 * ) ( 13113 * 0 )``), inside the
M2 pin of the SDFHx1 it reaches, so the metal is there but the database's
longer wire end is not. The run before the ECO stage existed (signoff_pass)
had neither these shapes nor the five rules.

The slew pins are loads of one leaf of the scan enable tree, which drives up
to 72 pins. The route and ECO stages' own extraction read no slew miss
(their ``repair_design`` keeps a 10 to 25% margin), so sign-off's
parasitics put that net about 5% higher.

Sign-off at 701da87
-------------------

The ECO stage, now writing its database right after detailed routing, gave
the same cells and the same timing (-4.4 ps, TNS -13.8 ps, hold met, slew 0),
so it repeats exactly at 12 threads. The own checks passed again. In the
sign-off run, routing passed (5 of 5 items), and lvs and drc failed only on
their pending rows, under which nothing failed any more::

   FAIL  lvs          7 of 8 items passed, 704 s
           fail pending/gds/wires: nothing fails under the pending row winchcombe:lvs:gds/wires: remove the row
   OPEN  electrical   11 of 13 items passed, 815 s
   OPEN  slack        41 of 42 items passed, 825 s
   PASS  routing      5 of 5 items passed, 1372 s
   FAIL  drc          3 of 5 items passed, 1964 s
           fail pending/gds/wires: nothing fails under the pending row winchcombe:drc:gds/wires: remove the row
           fail pending/rule/*: nothing fails under the pending row winchcombe:drc:rule/*: remove the row
           note: 30017 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL winchcombe (not signed off): 23 passed; failed: drc, lvs; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The missing M2 shapes and the five rules were therefore the lost patches
too. Those pending rows are removed. No run has been made with the corrected
file, so the verdict that it would give, SIGNOFF FAIL on the two open misses
alone, is read from this run and not printed by one.

=====================  ===============  ===============
figure                 70b439c          701da87
=====================  ===============  ===============
setup WNS (TNS), ps    -4.4 (-13.6)     -4.4 (-13.6)
hold WNS, ps           +4.4             +4.4
slew pins over         18               18
routing faults         about 33,000     none
DRC, non-stock rules   5 rules          none
GDS shapes missing     10               none
=====================  ===============  ===============
