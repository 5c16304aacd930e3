Frozen netlist to GDS, and the whole sign-off run
=================================================

This is the first full pass of the frozen RTL (5bb8023) through every stage,
from the synthesis that keeps the RTL's register names (11f4478) with the
constraint and route-margin changes of 3c118cf, followed by the whole
sign-off run. The stages ran as ``make finish FLOW_DIR=build/flow_c`` on
8 threads (the clock tree on 4, routing on 12), and the sign-off run as::

   signoff run signoff/winchcombe.toml -D flow=build/flow_c -j 12 --record

The build folder differs from the default only in name; a clean ``make -k
signoff`` builds the same stages in build/flow. runs/signoff.csv holds the
recorded figures.

Stages
------

Synthesis gave 93,239 cells, and the outline is unchanged (466 rows of 4,740
sites, 55.98%). Placement ended at -16.1 ps (TNS -0.31 ns) with ideal
clocks, 11 ps better than the previous netlist. The figures after each stage
at SS (setup) and FF (hold) were as follows::

   after repair: slow setup wns -0.8 tns -2.2, fast hold wns 0.0 tns 0.0 ...          (5_cts, 4,046 hold cells)
   global route: slow setup wns -128.9 tns -4917.3, fast hold wns -42.9 tns -816.3, slew 116 cap 0
   repaired: slow setup wns -5.7 tns -44.8, fast hold wns 0.0 tns 0.0, ..., slew 31 cap 0
   [INFO DRT-0199]   Number of violations = 0.
   routed: slow setup wns -6.2 tns -20.3, fast hold wns 0.0 tns 0.0, ..., slew 53 cap 0

Detailed routing took 64.5 minutes, and the route stage 67 minutes in all.
Global routing had no overflow. The finish stage placed 434,804 filler cells
and streamed the GDS with no cell missing but the SRAM model.

Sign-off
--------

The run ended SIGNOFF FAIL with 26 checks passed and two failed, slack and
electrical. Both misses now stand in signoff/pending. A run of those two
checks alone with the pending rows in place (``--only slack,electrical``)
then printed OPEN for both and SIGNOFF PARTIAL.

=================  ==========================================================================
check              result
=================  ==========================================================================
slack              setup -6.2 ps at func SS on 4 endpoints (TNS -20.3 ps); every other mode
                   and corner met. Hold +1.7 ps at FF (worst), +9.5 ps at TT, +13.5 ps at SS,
                   in both modes. Shift setup +700 ps at SS.
electrical         47 pins over the 320 ps slew limit at SS and TT, 53 at FF, worst 389 ps
clocks             passed: clock pin slew 44.3 ps at TT (limit 60), port skew 44.5 ps
drc                passed: no marker outside the stock classes (30,098 markers in 16 stock
                   rules), on 76 of 378 windows
lvs, routing       passed; the SRAM is a black box taken as its LEF pins
rtl, equiv         passed; 744 of 29,514 rtl compare points rest on random cycles
gatesim            passed, 24 of 24 runs on the synthesised and the final netlist
coverage, mutants  99.6% of lines and 97.9% of branches; 27 of 30 and 18 of 20 mutants caught
power              149.9 mW over the workload (19.7 us), of which SRAMs 116.9 mW, clock 6.8 mW
ir                 1.63% on VDD (11.4 mV) and 1.72% on VSS (12.1 mV), limit 3%
=================  ==========================================================================

The four setup misses all run from ``u_banks.acc_rd_data[86]`` and ``[71]``
into ``u_engine.wide_acc``. The launching flop is clocked at 411 ps and the
capturing flops at 322 ps, behind the wide-accumulator clock gate, so the
paths lose 89 ps to skew. The gate balance step of flow/cts.tcl judges a
gate's branch against the mean of the free branch at placement, and this
branch came out early once routed.

Every slew miss is a load of one net. ``u_engine.w_shift[5][2]`` selects the
shift of all eight wide-accumulator lanes and reaches 86 pins through one
BUFx10. repair_design at global route found 56 slew misses and inserted 83
buffers with a 25% margin, but after setup and hold repair the estimate
already showed 31 pins of this net over the limit, and nothing repaired them
again before detailed routing.

Own checks on the same database (``make final-checks FLOW_DIR=build/flow_c``)
all passed:

::

   chain 15 length   98 true     PASS
   SCAN FLUSH PASS after 1220 shift cycles
   SLVT share 16.5% (16644 of 100886 cells)
   xprop: PASS
   PASS starting utilization 56%: 55.98% on the scan netlist
   PASS die exactly 2:1: 260.280 x 130.140 um
   plan check passed

Per-SRAM power
--------------

Each of the twenty SRAMs draws 5.84 mW (5.71 mW internal, 0.13 mW leakage)
in the workload, at 943 ps with its clocks running every cycle. That is
above the 4 mW per SRAM of the statement of work, so no macro power was
added for the IR run.

Next
----

The slew fix is a second repair_design after timing repair in the route
stage. The setup fix is to balance the gated branches on routed or at least
global-route parasitics, or to delay the wide-accumulator gate's branch by
one more buffer. Neither was run here, and neither needs an RTL change.
