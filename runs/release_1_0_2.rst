Layouts of the mended RTL: a clean run and a resumed build
===========================================================

These are the finished layouts of the RTL of cf06aa4, which mends the
fault of both resets overlapping (reset_overlap.rst), and the release
1.0.2 run that signed them off. The two clean runs of that RTL before
them stopped in the post-route ECO with 7 shorts; ebee5ac and ef9b4ba
change how the ECO routes, and b6233d8 how revision B's ECO repairs
setup. The clean run of b6233d8 built both revisions, and their sign-off
failed only the clock slew limit at TT. 989074e adds clock buffers for
that in the post-route ECO, and a build of 989074e resumed from the clean
run's routed block passed every sign-off check but the record
comparison. The clean run of ede5b0e, which holds 989074e's flow, printed
SIGNOFF PASS for both revisions (the last section).

Why the post-route ECO left 7 shorts
------------------------------------

Three findings on the routed block of the 17f2bd6/512a9ff run, each from a
probe outside the flow:

- The touched nets' route (iterations 0 and 1) left shorts where the
  access point that the router chose for a pin of a touched net lies under
  an M2 wire of an untouched net, which keeps its wires and may not move.
  At one of the 7, the access via of the new hold buffer ``hold19959``'s
  output, at (68.301, 16.425) um, lies on the M2 wire of the untouched net
  ``_006374_`` that runs along y = 16.425 um from x = 68.013 to 68.409 um
  (the DEF of the routed probe).
- The detailed router reads the database once a session. Its second call
  in a session prints no "Reading design" and works on the first call's
  copy of the design: a probe that moved the four new hold buffers on the
  shorts' nets to other sites and routed their nets again kept the shorts
  at the same boxes, at the buffers' old places. So the route of the whole
  block "from scratch" at 512a9ff, a second call in the ECO's session, never
  saw the wires that had been destroyed, and kept the same 7 shorts through
  64 iterations.
- In a new session on the probe's database, routing again the 12 signal
  nets that the 7 violations name, the untouched ones too, left 2
  violations: cut-spacing faults between two V5 cuts of one SRAM output
  net, ``u_banks.g_row[1].g_bank[2].u_sram.read_data[14]``. Three more such
  rounds that stopped after iteration 1 routed that net the same way and
  left the same 2; one that ran to iteration 3 left none.

The ECO at ebee5ac and ef9b4ba
------------------------------

``flow/eco.sh`` runs the stage in sessions of its own:

- ``flow/eco.tcl``: the repair, as before, legalization and the touched
  nets' route (iterations 0 and 1 only, since iteration 2 stopped with
  DRT-1231 at cf06aa4); it writes the routed database with its violation
  count.
- ``flow/eco_mend.tcl``, while violations are left, up to four rounds:
  every signal net that a violation names loses its wires and is routed
  again, globally and then in detail, in a new session; the first round
  stops after iteration 1, later ones after iteration 3. Violations after
  the fourth round stop the stage.
- ``flow/eco_report.tcl``: writes the database, extracts it and reports
  the timing.

The repair itself is unchanged. The code that routed the whole block
again in the same session is gone.

Revision B's ECO at b6233d8
---------------------------

On the ECO'd block of the mended RTL, revision B's setup repair stopped
with RSZ-0074 (no global route to a pin of ``_013670_``) at its first
buffering move (RSZ-0075, ``makeBufferedNet failed for driver
_096346_/Y``). The global router leaves the routed nets without a route in
that session, and buffering rebuilds a driver's net from one. The setup
repair now swaps threshold voltages, sizes cells and swaps pins, without
buffering or cloning. In a trial on the probe's finished block it took
``ce_valid`` to the beat gate's enable from +3.3 to +16.6 ps (1 cell sized
up, 1 threshold-voltage swap, pins swapped on 2 cells), added 3 hold
buffers and routed its 714 nets to 0 violations.

The clean run at ebee5ac, ef9b4ba and b6233d8
---------------------------------------------

``make -k -j3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of
ebee5ac with an empty build folder, started at 11:50 on 2026-12-23.
The clone was moved forward twice with ``git pull``: to ef9b4ba at 12:13,
during the clock tree stage, and to b6233d8 at 12:50, during the route
stage. ef9b4ba changes only the ECO stage's scripts and b6233d8 only
``eco/revb.tcl``, and neither changes the Makefile, so every stage ran with
the inputs that it has at b6233d8 and none ran twice. Make itself was held
(SIGSTOP) from 13:25 to 13:45, after revision A's finished block, so that no
third large OpenROAD session ran beside two others on the 47 GB machine; the
sessions already running went on. Placement and the sign-off runs took 8
threads, the clock tree 4, and routing and both ECOs 12.

Every database up to the route stage's was byte-equal to those of the
two earlier clean runs of the mended RTL (``cmp``: ``1_synth.v``,
``2_floorplan``, ``3_scan``, ``5_cts``, ``6_route``); ``4_place.odb`` had
the same size as the 512a9ff run's copy but differed from it; the
difference was not looked into, and the clock tree stage made byte-equal
databases from both. The ECO stage (13:00 to 13:19) added the same 41 hold buffers
and 27 threshold-voltage swaps, rerouted 161 nets and went through 7, 2
and 0 violations: the touched nets' route, then the first and the second
mending round. After it the flow read every setup and hold slack at SS and
FF as met. Its database and revision A's finished block were byte-equal to
those of the trial that had been built from the 512a9ff run's routed block
with the same scripts.

Revision A's sign-off run (13:21 to 13:43) printed::

   SIGNOFF FAIL winchcombe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/TT: 71.911 ps (at most 60), u_ring_node.commit$_SDFF_PN0_/CLK; 21 of 8772 pins over
   fail slew/shift/TT: 71.911 ps (at most 60), u_ring_node.commit$_SDFF_PN0_/CLK; 21 of 8772 pins over

with setup +9.7 ps at SS, hold +3.3 ps at FF, +9.7 ps at TT and +14.3 ps
at SS, shift setup +765.5 ps, worst slew 257.7 ps at SS against 320 ps,
IR drop 1.70% on VDD and 1.61% on VSS, 150.10 mW, 13,366.8 um2 of cells,
no router violation and no DRC marker outside the kit's stock classes.
``make final-checks`` (sixteen chains flushed, chain 15 of 97 flops, SLVT
17.0% of 101,551 cells, the plan check), the load check (729 clock-tree
dummy loads, 0 other cells driving nothing), ``make compare-views`` (384
rows, none failed) and ``make spef-read`` passed.

The 21 pins lie on two ``ring_clk`` leaf nets, each driven by a BUFx12
of the clock tree stage: ``clknet_3_1_0_ring_clk``, whose driver stands at
(82.0, 19.2) um and its 12 flops at x = 100.5 to 108.7 um, up to 71.9 ps,
and ``clknet_3_3_0_ring_clk`` with 9 flops of the ring reset synchronizer
and ``cfg_sync``, up to 65.9 ps (a TT session on the finished block with
the kit's TT Liberty, outside the flow). The flow loads SS and FF only.
At SS the same pins read 76.5 and 70.2 ps, every other clock pin at most
51.0 ps. A threshold-voltage swap of the first driver to SLVT took its
worst pin from 71.9 to 70.8 ps only, since the slew comes from the wire
(15.2 fF of it).

Revision B's ECO ran at 13:45 to 13:57 with the same repair as its trial
(``ce_valid`` to the beat gate from +3.3 to +16.6 ps, 3 hold buffers, 714
nets routed to 0 violations). The flop check (8,819 registers, none
changed), ``make revb-checks``, ``make revb-compare-views`` (384 rows,
none failed), ``make revb-spef-read`` and ``make revb-budgets`` passed.
Revision B's sign-off run was stopped at 14:03, before it finished, so that
the resumed build below could run revision B's ECO beside it within the
machine's memory; it was started again from the same build folder by
``make signoff-b SIGNOFF_FLAGS=--record`` at 14:10, and printed::

   SIGNOFF FAIL winchcombe_revb (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record
   fail slew/func/TT: 71.442 ps (at most 60), u_ring_node.commit$_SDFF_PN0_/CLK; 21 of 8772 pins over

The run wrote its figures to the clone's ``runs/signoff.csv``; they are
not committed, since neither revision passed.

The clock leaf buffers at 989074e
---------------------------------

The post-route ECO now looks at every register clock pin at SS before its
timing repair: a clock net whose worst register clock pin reads over 55 ps
gets a BUFx12 at the centre of its register sinks, which then drives them,
and its other loads stay on the net. The repair and the routing that
follow treat the new buffer as any new cell. Wire-bound clock slews read
about 6% more at SS than at TT on this block, so 55 ps at SS leaves about
8 ps below the limit.

The build of 989074e resumed from the clean run's routed block
---------------------------------------------------------------

In a fresh clone of b6233d8 with 989074e's ``flow/eco.tcl`` (the same file
as committed at 989074e) and a build folder holding copies of the 512a9ff
run's databases up to the route stage (byte-equal to the clean run's),
``make -k -j3 signoff`` ran from the ECO stage on, without ``--record``,
from 13:17. The ECO split both leaves::

   clock leaf clknet_3_1_0_ring_clk: 12 register clock pins up to 76.5 ps at SS, now driven by clkbuf_eco_0 at (105.06, 13.86) um
   clock leaf clknet_3_3_0_ring_clk: 9 register clock pins up to 72.5 ps at SS, now driven by clkbuf_eco_1 at (61.15, 6.19) um

added 45 cells (the 2 clock buffers, 43 hold buffers), swapped 27 cells'
threshold voltage, rerouted 168 nets, and went through 10, 5 and 0
violations. Revision A's sign-off run printed::

   SIGNOFF FAIL winchcombe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  clocks       16 of 16 items passed, 824 s
   fail excepted_endpoints: 2424, recorded as 2396 (within 0.02)

The record check compares with ``runs/signoff.csv`` as committed, which
holds release 1.0.1's figures; a release run passes ``--record`` and writes
the new ones, and this build did not. Setup +10.2 ps at SS, hold +5.0 ps
at FF, +9.7 ps at TT and +14.3 ps at SS, shift setup +776.4 ps, worst
clock pin slew 45.3 ps at TT, worst slew 257.7 ps at SS, IR drop 1.70% and
1.61%, 150.10 mW, 13,367.4 um2 of cells; ``make final-checks`` (SLVT 17.0%
of 101,555 cells), the load check, ``make compare-views`` (384 rows, none
failed; no view slack better than flat timing, at most 1.9 ps worse) and
``make spef-read`` passed. Revision B's ECO (1 cell added, 1 resized, 181 moved, 613 nets
rerouted, ``ce_valid`` +16.6 ps in the flow) and its sign-off run::

   SIGNOFF FAIL winchcombe_revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   fail excepted_endpoints: 2424, recorded as 2396 (within 0.02)

with setup +10.3 ps, hold +5.2 ps at FF, clock pin slew 45.3 ps at TT,
``eco_cells`` 183 against at most 1,500, and no change in its frozen
check outside the ``ce_`` pins. The flop check (8,819 registers, none
changed), ``make revb-checks``, ``make revb-compare-views``, ``make
revb-spef-read`` and ``make revb-budgets`` passed.

The release 1.0.2 run of ede5b0e
--------------------------------

ede5b0e is c21c588 with the two clock slew rows taken out of
``signoff/pending``; its flow is 989074e's. ``make -k -j3 signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone of ede5b0e with an empty
build folder, from 15:34 to 17:50 on 2026-12-23, 2 hours 16 minutes. The
clone was not moved and nothing was resumed. Beside it ran only short
probes: a synthesis and scan stage of f9186e9 in a build folder of its
own, ``flow/exception_ends.sh``, one early sign-off run and the testbench.

Every database up to the route stage's was byte-equal to those of the
clean run of b6233d8 (``cmp``: ``1_synth.v``, ``2_floorplan``,
``3_scan``, ``5_cts``, ``6_route``), and ``4_place.odb`` again differed
from it at the same size. The ECO stage (16:40 to 17:04) split the same
two ``ring_clk`` leaves as the resumed build, added 45 cells (2 clock
buffers, 43 hold buffers), swapped 27 cells' threshold voltage, rerouted
168 nets and went through 10, 5 and 0 violations. Its database
(``6_eco.odb``), revision A's finished block (``7_finish.odb``) and
revision B's (``revb.odb``) were byte-equal to the resumed build's, and so
were the hand-off SDCs and the view comparison's table.

Revision A's sign-off run (17:07 to 17:28) printed::

   SIGNOFF PASS winchcombe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

with setup +10.2 ps at SS, hold +5.0 ps at FF, +9.7 ps at TT and +14.3 ps
at SS, shift setup +776.4 ps, clock pin slew 45.3 ps at TT
(``u_cfg_sync.snapshot_q[11]/CLK``), port skew 46.6 ps at SS against
47.15 ps, worst slew 257.7 ps at SS, IR drop 1.70% on VDD and 1.61% on VSS,
150.10 mW, 13,367.4 um2 of cells, no router violation and no DRC marker
outside the kit's stock classes, mutants 28 of 30 and 18 of 20. ``make
final-checks`` (sixteen chains flushed, SLVT 17.0% of 101,555 cells, the
plan check, highest density 56.2%), the load check (729 clock-tree dummy
loads, 0 other cells driving nothing), ``make compare-views`` (384 rows,
none failed) and ``make spef-read`` passed.

Revision B's ECO (17:07 to 17:24) took ``ce_valid`` to the beat gate
from +3.3 ps after the pin move to +16.6 ps in its repair and +25.2 ps
after routing, with 1 cell added, 1 resized and 181 moved, and 613 nets
rerouted. Its sign-off run (17:28 to 17:50) printed::

   SIGNOFF PASS winchcombe_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

with setup +10.3 ps, hold +5.2 ps at FF, clock pin slew 45.3 ps at TT,
``eco_cells`` 183 against at most 1,500, and no change in its frozen
check outside the ``ce_`` pins. The flop check (8,819 registers, none
changed), ``make revb-checks`` (highest density 59.8%), ``make
revb-compare-views`` (384 rows, none failed), ``make revb-spef-read`` and
``make revb-budgets`` passed. The run's ``runs/signoff.csv`` is committed
as it wrote it.

After the run, ``signoff run --release`` of each revision on the run's
build folder, from the clone at ede5b0e with the ``runs/signoff.csv`` that
the run wrote (the file committed here), with ``--out`` folders of their
own, printed::

   SIGNOFF PASS winchcombe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS winchcombe_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check passing 17 and 18 items. CI ran beside the first.

``ce_valid`` in sign-off's timing: an OpenSTA probe after the run, on the
sign-off run's SS parasitics of revision B with ``sdc/func_revb.sdc``,
read +34.2 ps on that path, against the flow's +25.2 ps.

The 28 more excepted endpoints
------------------------------

Sign-off's ``excepted_endpoints`` is the sum of the endpoints that each
path exception covers over both modes: 110 in the functional mode and
2,314 in shift, 2,424 in all, against 2,396 in release 1.0.1. The
difference is the shift mode's ``ring_rst_n`` pair, ``set_max_delay 10000
-from [get_ports ring_rst_n]`` and ``set_false_path -hold -from [get_ports
ring_rst_n]`` (shift.sdc, Resets), which covers 77 endpoints each here.
``flow/exception_ends.sh`` on the scan databases of f9186e9 (built for
this in a folder of its own) and of this run lists 63 such endpoints on
f9186e9 and 77 here, and the other filters alike on both; the 14 new ones
are ``u_cfg_sync.req_q/RESETN`` and the D pins of ``u_cfg_sync.snapshot_q[0]``
to ``[12]``. With ``test_mode`` at 1 the ring reset synchronizer is
bypassed, so the mend's asynchronous clear of ``req_q`` and its gating of
``send_new``, which loads the snapshot, put those pins behind the port.
The reason of that exception holds for them as for the rest: the tester
changes the resets only between shifts. These 14 endpoints, counted once
for each of the pair, make the whole difference of 28.

The revision B ``tool:`` row, tried again
-----------------------------------------

With signoff 1.6d, an early run of ``winchcombe_revb`` on this run's
``3_scan.odb``, with a copy of ``sdc/func_revb.sdc`` that puts 480 ps on
the ``ce_`` inputs where revision B's entry asks for at least 490 ps,
passed its sdc check (21 of 21 items; its exceptions check failed on the
unstitched chains' scan ports, as expected of that stage). The check
still does not apply revision B's entry, and the row stays.

