Release 1.0: one clean run of both revisions
============================================

The release run is ``make -k -j3 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit c3ecd19 with an empty build folder, started at 17:44
on 2026-12-21. Placement and the sign-off runs took 8 threads, the clock tree
4, and routing and both ECOs 12. With ``-j3``, revision B's ECO, revision
A's views and own checks ran side by side once revision A's GDS was written,
and the two sign-off runs took turns under a lock. Nothing was resumed or
rerun by hand. The release runs (``signoff run --release``) ran afterwards
on the same build folder from clones of the same commit.

Revision A stages
-----------------

==================  ==========================================================  ========
stage               result                                                      minutes
==================  ==========================================================  ========
synthesis           93,239 cells, SLVT 22.0%                                    5
floorplan, scan     as before                                                   2
placement           WNS -16.0 ps (estimates); scan enable tree of 256 leaves    29
                    and 16 branches, 328 placement buffers removed
clock tree          4,048 hold cells; then setup -63.4 ps and hold -27.4 ps     19
                    on a new global route
route               repair at global route: 643 buffers, 1,339 cells resized,   86
                    82 clones, setup +1.7 ps; 158 hold cells; detailed route
                    25,986 violations after the first pass and none at the
                    end; routed and extracted: setup -1.2 ps, hold met
ECO                 23 flavour swaps (+17.3 ps on estimates), 3 hold buffers,   20
                    73 nets rerouted; extracted: no setup, hold or slew miss
finish, GDS         100,983 cells, SLVT 16.7%                                   4
==================  ==========================================================  ========

Revision A's GDS was written 2 hours 48 minutes after the start. Up to the
clock tree, every figure equals that of the run of release_a2.rst at
c444a1e. The detailed router's first pass differed (25,986 violations
against 26,176), and the routed block read -1.2 ps against -2.9 ps.

Revision A sign-off
-------------------

::

   SIGNOFF PASS winchcombe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

============================  ============================================================
item                          result
============================  ============================================================
setup, func SS                +18.9 ps, ``u_engine.op_re[0][5]/QN`` to ``u_engine.slice_re[0][71]/D``
hold, func FF                 +3.7 ps, ``ce_data[3]`` to ``u_ingress.beat_data_q[3]/D``
hold, func TT and SS          +9.9 ps and +13.1 ps
shift mode                    setup +734.5 ps at SS, hold +3.9 ps at FF (``scan_in[14]`` to ``u_banks.acc_rd_data[69]/SI``)
slew                          no pin over; worst 266.3 ps at SS against 320 ps
clock slew at TT              38.2 ps against 60 ps
IR drop                       1.63% on VDD (11.4 mV), 1.70% on VSS (11.9 mV)
power (TT, workload)          149.95 mW, 116.9 mW of it in the SRAMs (typical-only model)
cell area, utilization        13,327.3 um2, 59.5%
routing, DRC, LVS             pass; no router violation; DRC on 76 of 378 windows
============================  ============================================================

The own checks of ``make final-checks`` passed on the same database: all
sixteen chains flushed in 1,220 shift cycles, SLVT 16.7% (16,910 of 100,983
cells), the four-state run, and the plan check.

Clock tree hold cells
---------------------

``flow/hold_classes.py`` follows each of the clock tree stage's hold cells
forward through the other hold cells to what the chain feeds. On this run's
clock tree database::

   hold cells 4048 in 2363 chains
   scan inputs only: 2611 (register 2597, port scan_in, through its buffer 7, logic 7)
   port nets, ahead of the input buffer: 555 (port ce_data 480, port ce_prb 27, port scan_in 18)
   register D only: 543 (port ce_data, through its buffer 477, logic 25, port ce_prb, through its buffer 22)
   scan inputs and logic: 178 (register 178)
   logic into registers: 161 (register 146, logic 14, port ce_last, through its buffer 1)

So 69% serve shift paths and about 26% the ``ce_`` inputs, whose minimum
input delay of 0 at the mean clock arrival leaves each bit the clock tree's
spread below that mean plus the hold time. This matches the breakdown of
the earlier runs in closure_a.rst.

Revision B
----------

Once revision A's GDS was written, make ran ``eco/revb.tcl`` on it (29
minutes), wrote revision B's views, and ran the flop check and the budget
check, which passed::

   cells added 0, resized 0, moved 181 (port cells 181), removed 0, nets rerouted 544
   check_flops PASS: 8819 registers, 0 changed
   revb_budgets PASS: sdc/func_revb.sdc, 4 budgets, 0 misses

Its sign-off run followed revision A's and printed ``SIGNOFF PASS
winchcombe_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels,
faults, record``. revb.rst has its figures. The whole make run ended with
exit status 0 after 4 hours 25 minutes (590% CPU, largest process 19.5 GB).

Release runs
------------

``signoff run --release`` ran on the same build folder from clones of
c3ecd19. Revision A's ran on 4 jobs beside the make run's own sign-off runs::

   SIGNOFF PASS winchcombe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its record check compared the 17 figures with runs/signoff.csv as committed
at c3ecd19, which held the figures of ff86ee0, since the make run had not yet
written its own. All lay within the bounds (setup 18.94 ps against 20.54 ps
recorded, within 18.9 ps). A first attempt to run revision B's with
``--record`` stopped at once (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so it ran after
the make run had written revision B's figures, on 8 jobs::

   PASS  equiv        6 of 6 items passed, 285 s
   PASS  frozen       7 of 7 items passed, 618 s
   PASS  sdc          21 of 21 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 2127 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS winchcombe_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its record check compared with the make run's own figures of revision B.
The pending file's ``tool:`` row on revision B's port budgets did not stop
either release run. That item stays open all the same (revb.rst).

What failed or was not checked
------------------------------

- The routed gated clock branches lie within +26.3 ps of the free branch,
  1.3 ps outside the 25 ps that the route and ECO reports are held to. The
  clocks check of the sign-off run passed.
- The route and ECO logs carry 1,001 STA-1652 warnings on reading the flow's
  own SPEF (``pin scan_en_branch_7:443 not found``): nodes of the scan
  enable branch nets are taken for pins of the branch buffers of the same
  name. The sign-off run extracts its own parasitics, and its parasitics
  check found every loaded net annotated.
