Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input, to show that it
can fail. The bad inputs were scratch copies under ``build/`` and are not kept.

================================  ===========================================  ==========================================
check                             bad input                                    what it printed
================================  ===========================================  ==========================================
``flow/check_plan.py``            placed database with bank 3 turned from MY   4 failures and exit 1: orientation, the
                                  to R0                                        five-a-side split, 933 cells under the
                                                                               macro, the missing blockage
``flow/check_plan.py``            placed database with bank 0 moved onto       5 failures and exit 1, first: bank 0
                                  bank 1                                       overlaps bank 1
``flow/check_constraints.tcl``    ``sdc/flow.sdc`` with a false path from a    ``2 unmatched names`` and an error
                                  port that does not exist
``flow/check_constraints.tcl``    the earlier ``sdc/flow.sdc`` with no delays  ``8883 unconstrained endpoints`` and an
                                  on ``scan_en``                               error
``flow/synth.tcl`` SLVT share     a 150 ps delay target                        SLVT share 33.2% and a stop
``flow/scan.tcl``                 an empty synchronizer list                   a stop on the first synchronizer flop
``model/test_model.py``           the product flipped to h_i conj(h_j)         four failing tests; one test keeps this
                                                                               flip in place and expects the failure
testbench                         one bit flipped in an expected beat of the   ``BENCH FAIL: report 0 beat 1`` and a
                                  workload case                                failing ``make bench``
testbench watchdog                ``+max_cycles=1000``                         ``BENCH FAIL`` and ``$fatal``
``tests/scan/scan_flush.sh``      ``chains.txt`` with the last flop of chain   chain 7 FAIL, 312 of 646 bits wrong
                                  7 removed
``tests/scan/scan_flush.sh``      netlist copy with the SI pins of two chains  chains 3 and 9 FAIL, the other 14 pass
                                  swapped
``tests/xprop/xprop.sh``          RTL copy with the reset of                   ``ring_out_valid x`` from 31 ns, 15
                                  ``ring_out_valid_q`` removed                 unknown samples
``flow/vt_share.tcl``             placed database with 30,000 LVT cells        ``SLVT share 46.1%`` and an error
                                  swapped for their SLVT twins
``sram_2p_128x64`` assertion      a read and a write of one address in one     the assertion fired in Verilator and in
                                  cycle                                        Icarus
================================  ===========================================  ==========================================

Not yet seen failing: the chain-balance stop in ``flow/stitch.tcl``, which the
stitching itself never trips because it deals flops out evenly.


Revision B
----------

``make revb-checks`` runs the scan flush, the SLVT share and the plan check on
revision B's finished database, and ``signoff-b`` waits for it. The plan
check takes the finished database as a second argument and judges the
placement, pins, chains and routing layers on it. ``PLAN_REVISION=b`` puts the
``ce_`` pins on the west half of the north edge and leaves every other pin
rule as in revision A. Fill is left out of the region density, since with it
every region of a finished database reads between 99.7% and 100%. The netlist
that the flush writes from revision B's database is identical to ``revb.v``.

On the release-1.0 build of c3ecd19 the target passed in 4 min 32 s:

===============  ================================================================
check            revision B
===============  ================================================================
scan flush       16 chains pass after 1,220 shift cycles (577 or 578 flops in
                 chains 0 to 14, 98 in chain 15)
SLVT share       16.7% (16,910 of 100,983 cells)
plan check       passed, 325 signal pins on revision B's sides, highest region
                 density 59.8% (band east), layers M1 to M7
===============  ================================================================

The new rules and the flush of revision B's netlist were each seen to fail on
a bad input, with these commands::

   PLAN_REVISION=b openroad -python -exit flow/check_plan.py build/flow DATABASE
   make revb-checks REVB_DIR=BAD_DIR -o BAD_DIR/revb.odb
   SCAN_NETLIST=NETLIST SCAN_CHAINS=build/flow/chains.txt tests/scan/scan_flush.sh

================================  ===========================================  ==========================================
check                             bad input                                    what it printed
================================  ===========================================  ==========================================
plan check, ``PLAN_REVISION=b``   revision A's finished database               ``FAIL pin sides by interface, revision
                                                                               B: 325 signal pins, wrong: ['ce_ant[0]
                                                                               west M4', ...`` and exit 1
plan check, ``PLAN_REVISION=b``   revision B's database with ``ce_data[0]``    ``wrong: ['ce_data[0] north M5']``, and
                                  moved 200 um east along the north edge       ``make revb-checks`` stopped with
                                                                               ``Error 1`` after the flush and the SLVT
                                                                               share had passed
plan check, finished database     revision B's database with 8,000 cells       ``FAIL density of east strip at most
                                  moved into the east strip                    65%: 69.9%`` and exit 1
plan check                        ``PLAN_REVISION=c``                          ``FAIL pin sides of the revision: no
                                                                               rule for PLAN_REVISION=c``
``tests/scan/scan_flush.sh``      revision B's netlist with the SI pin of      chain 3 FAIL, 321 of 642 bits wrong, the
                                  chain 3's flop 100 on chain 9's scan net     other 15 pass
================================  ===========================================  ==========================================

Release 1.0.1
-------------

The checks added for release 1.0.1 were each run once on a bad input, from
release 1.0's build of c3ecd19:

==================================  ===========================================  ==========================================
check                               bad input                                    what it printed
==================================  ===========================================  ==========================================
``tests/parasitics/spef_read.sh``   ``6_eco.spef``, whose nets predate the       ``FAIL: 51366 warnings reading
                                    final renaming, against ``7_finish.v``       .../6_eco.spef, first: Warning 1652:
                                                                                 ... pin scan_en_leaf_113:219 not
                                                                                 found`` and exit 1
plan check, outline                 ``flow/floorplan.tcl`` with 467 rows         ``FAIL floorplan states the frozen core
                                                                                 of 466 rows and 4740 sites: set to 467
                                                                                 rows and 4740 sites``
``flow/handoff_sdc.tcl``            revision A's functional hand-off SDC with    ``u_ingress.ce_ready_q$_SDFF_PN0_/CLK is
                                    its ``clk`` register changed to              33.17 ps off the mean arrival of clk at
                                    ``u_ingress.ce_ready_q``, as revision B's    slow, and -0.05 ps in ...`` and exit 1
                                    reference
``tests/views/compare_views.sh``    release 1.0's views of both revisions        384 of 384 rows failed (views.rst)
==================================  ===========================================  ==========================================

The same spef_read.sh passed on the final SPEF of each revision of that
build (103,057 nets, no warning, 714 drivers without a load: 712 clock tree
dummy loads and the placement buffers ``place11960`` and ``place12082``,
whose outputs drive nothing).

Cells that drive nothing
------------------------

``tests/netlist/check_loads.sh`` reads a netlist against the kit's LEFs and
fails on any cell whose outputs reach no input pin and no port, other than
the clock tree's dummy loads (``clkload<N>``, an inverter or buffer on one of
the tree builder's ``clknet_*`` nets or on a net that clocks a register).
``make final-checks`` runs it on revision A's ``7_finish.v`` and
``make revb-checks`` on revision B's ``revb.v``; ``make test`` runs it on the
two cases in ``tests/cases/netlist`` through ``tests/netlist/cases.sh``.
It was run on these inputs:

==========================================  =============================================================
input                                       what it printed
==========================================  =============================================================
release 1.0.1's ``7_finish.v`` (26b795e)    ``drives nothing: place11960 BUFx2_ASAP7_75t_L``,
                                            ``drives nothing: place12082 BUFx2_ASAP7_75t_L``,
                                            ``check-loads: FAIL 102473 cells with outputs, 712 clock-tree
                                            dummy loads, 2 other cells driving nothing`` and exit 1
revision B's ``revb.v``, fixed-ECO trial    the same two cells and exit 1
``7_finish.v``, clean run at b721f4d        ``check-loads: PASS 102516 cells with outputs, 712 clock-tree
                                            dummy loads, 0 other cells driving nothing``
``7_finish.v``, ``revb.v`` at f9186e9       both: ``check-loads: PASS 102516 cells with outputs, 712
                                            clock-tree dummy loads, 0 other cells driving nothing``
``tests/cases/netlist/dangling.v``          fails on ``clkload1`` (a dummy load's name on a data net) and
                                            ``place1``, as ``cases.sh`` requires
``tests/cases/netlist/clean.v``             ``check-loads: PASS 5 cells with outputs, 1 clock-tree dummy
                                            loads, 0 other cells driving nothing``
==========================================  =============================================================

The two buffers came from the placement stage. Timing-driven global
placement buffered the flops' own QN nets, which still held each flop's SI
pin before stitching; a buffer whose loads were only SI pins drove nothing
once ``flow/stitch.tcl`` connected the chains. They were already unloaded in
release 1.0.1's ``4_place.odb`` and stayed so to the end. The stitcher now
removes such buffers, and any buffer or inverter behind them left driving
nothing, in name order.
