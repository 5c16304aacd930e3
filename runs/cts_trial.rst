Clock tree and routing, first trial
===================================

This is the first run of ``flow/cts.tcl`` and ``flow/route.tcl``, on the
placement of the 3-lane netlist (93,006 cells from synthesis, 101,937 placed
before the tree, 20 SRAMs). The clock tree ran on 4 threads and routing on 8.
The scripts were developed on an earlier placement of the same netlist, which
differs from this one in the mirroring of one cell and gave the same clock
and repair figures to the tenth of a picosecond.

Register tree
-------------

The SRAM clock pins were taken off ``clk`` before the tree, so the tree
builder saw 8,746 registers and the 27 clock gates. It split the free
registers from the gates and balanced the two with a chain of delay buffers::

   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 2583
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0036]  inserted 24 delay buffers

The gated branches still came out up to 44 ps early against the free one at
SS (``u_ingress.u_beat_gate`` 349.0 ps against 393.0 ps, mean late arrival).
The script then put BUFx2 cells in front of each gate whose registers were
more than 12 ps early, one round at a time. Sixteen buffers, about 21 ps each
at SS, brought every branch mean within 15 ps below and 10 ps above the free
branch:

===========================  ================  ==================  ============
register clock arrival (ps)  after the tree    after gate balance  after repair
===========================  ================  ==================  ============
SS late, min to max          346.2 to 426.6    378.4 to 426.6      376.6 to 424.5
FF early, min to max         181.5 to 231.0    191.3 to 231.0      190.2 to 229.7
branch means at SS           349.0 to 399.3    378.7 to 402.2      378.7 to 402.8
===========================  ================  ==================  ============

The remaining 48 ps of spread at SS lies inside the free branch itself (378.5
to 424.5 ps), where the latest registers are ``u_ingress.align_shift_q``.
``report_clock_skew`` gives larger figures, 266.2 ps for setup, because it
counts the clock gating check at ``u_engine.u_lane_gate.u_icg/CLK`` (161.1 ps)
against its enable register (399.3 ps), and -101.8 ps for hold because of the
intended SRAM lead below. Clock latency at SS is 256.1 ps (SRAM) to 424.5 ps,
at FF 148.8 ps to 260.3 ps.

SRAM branch
-----------

The first attempt left the SRAMs to the tree builder on a net of their own. It
put ten SRAMs on one BUFx12 across 72 um, and each macro clock pin loads
25 fF, so the wire alone took 288 ps at FF and the SRAM arrivals spread from
250 to 365 ps. A second ``clock_tree_synthesis`` with a leaf buffer at each
SRAM then stopped with CTS-0065. The branch is now built by hand: a root at
the core centre, a buffer for each side, one for each group of five SRAMs and
one at each SRAM's clock pins, 27 BUFx12 in all.

With ideal clocks the worst SRAM input hold at FF was -14.5 ps
(``read_enable_q`` through one inverter to ``ren_in``, 43.5 ps against the
50 ps hold and 8 ps of uncertainty), and the worst write path setup at SS had
474.3 ps to spare. We chose a lead of 50 ps at FF, which covers the hold miss
with 35 ps for the spread of the driving registers. The script measured the
branch from the clk port and hung it on the register tree's net with the
nearest arrival, ``delaynet_18_clk``::

   SRAM pins  slow late  289.3.. 298.9 mean  294.5  fast early  149.1.. 156.9 mean  153.3
   lead       slow   97.7  fast   50.1  (target 50 at fast)

At SS the lead is 97.7 ps, which the write paths' 474 ps of slack absorb.

Repair
------

After the SDC was read again with the tree built, repair ran at both corners,
setup first and then hold with a 10 ps margin:

=====================  ================  ===============
figure                 before repair     after repair
=====================  ================  ===============
setup WNS / TNS at SS  -45.9 / -2102 ps  -1.0 / -2.2 ps
hold WNS / TNS at FF   -41.1 / -14820 ps 0.0 / 0.0 ps
cells                  105,169           109,423
=====================  ================  ===============

::

   [INFO RSZ-0040] Inserted 163 buffers.
   [INFO RSZ-0051] Resized 186 instances: 26 up, 0 up match, 0 down, 160 VT
   [INFO RSZ-0046] Found 2156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4089 hold buffers.

The worst setup path is the engine's split multiply stage,
``u_engine.op_v[0][38]`` to ``u_engine.slice_re[2][69]``, 1.0 ps short. Of the
4,089 hold buffers, 1,825 chains end on scan inputs (SI) and 193 on flop D
pins, and 186 buffers start at the input port buffers, whose budgets allow
changes right at the mean clock arrival. No hold chain ends at an SRAM
input. The clock network holds 1,083 buffers (1,016 from the tree builder, 24
delay buffers, 16 gate balance buffers and the 27 of the SRAM branch) and 729
dummy loads. Legalization moved cells by 14.0 um at most. The stage took
14.3 minutes, 9.9 of them in the second SDC read and the repair, while the
earlier route ran beside it. Without the route beside it, the same script
took 9.7 minutes on the development placement.

Routing
-------

Global routing on M2 to M7 (clock nets on M4 to M7) kept more of M2 and M3
in reserve than the flat 0.25 of the placement stage, where those two layers
carried the most demand (44% and 36%) and M5 and M7 almost none (11% and 3%).
With 0.45 on M2, 0.35 on M3, 0.25 on M4 and 0.15 on M5 to M7 it still had no
overflow, and the demand moved up a little::

   M2              522513        259074           49.58%             0 /  0 /  0
   M3              806804        321329           39.83%             0 /  0 /  0
   M4              749918        216987           28.93%             0 /  0 /  0
   M5              863315        118894           13.77%             0 /  0 /  0
   M6              627889        167151           26.62%             0 /  0 /  0
   M7              636508         26039            4.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 811368 um

The technology LEF has no antenna rules, so the antenna repair was skipped.
Detailed routing on 8 threads converged in eight iterations and ended clean:

=========  ==========  ============
iteration  violations  elapsed
=========  ==========  ============
0          23,872      12 min 42 s
1          3,032       13 min 22 s
2          2,540       6 min 44 s
3          143         2 min 57 s
4 to 7     13, 2, 2, 0 under 1 min
=========  ==========  ============

::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 644390 um.
   Total number of vias = 1038529.

The stage took 50.5 minutes: 2.5 for global routing, 45.6 for pin access and
detailed routing (peak memory 17.5 GB) and the rest for extraction and
reports. Timing on the extracted parasitics, with the SPEF read into each
corner:

==============  ======================  ======================  ==================
figure          after the tree (est.)   global route (est.)     routed (extracted)
==============  ======================  ======================  ==================
setup at SS     -1.0 / -2.2 ps          -54.3 / -2726.0 ps      -29.1 / -417.3 ps
hold at FF      0.0 / 0.0 ps            -16.9 / -42.0 ps        -19.8 / -56.6 ps
==============  ======================  ======================  ==================

The figures are WNS and TNS. The worst setup paths start at
``u_banks.acc_rd_data[114]``, whose clock arrives at 391.9 ps against 335.8 ps
at the ``u_engine.wide_acc`` registers it feeds, so 56 ps of register spread
work against it. The worst hold miss is a scan hop from
``u_banks.g_row[0].g_bank[6].read_enable_q`` straight to
``u_engine.p_phase0[3][15]/SI``, with 40.7 ps between the two clock arrivals
at FF. The same hop had at least 7 ps of hold slack on the estimated
parasitics after the tree. One hold miss of 9.4 ps also shows at SS.

``report_check_types`` finds 189 pins over the 320 ps slew limit, where the
estimate after the tree found none. The worst are SDFHx1 outputs on nets
whose pins span 75 to 97 um, such as ``u_cfg_sync.snapshot_q[11]`` to the
ring node's scan input (447 ps) and ``g_lane[3].u_lane.scaled_im_q[8]`` to an
output buffer, and the scan enable branch of the ring node (379 ps).

What is missing
---------------

The route stage repairs nothing, so the block leaves it with the setup, hold
and slew misses above. A ``repair_design`` and ``repair_timing`` on global
route parasitics, with incremental rerouting of the changed nets, is the
next step. The sign-off checks were not run on either database. Most hold
buffers sit on scan hops, which a chain order that follows the clock tree's
leaves, or a smaller hold margin, might reduce. An
earlier route of the development placement was stopped after its first
detailed routing iteration (24,286 violations) to make room for this one.
