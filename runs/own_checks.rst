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
