Routing with repair at global route
===================================

This run repeats the routing of the clock tree trial, from the same
``5_cts.odb`` of the 3-lane placement, with a repair step between global and
detailed routing. The trial's routed block missed setup by 29.1 ps at SS and
hold by 19.8 ps at FF, and had 189 pins over the slew limit, because nothing
was repaired once the wires were known. Routing ran on 8 threads.

Repair step
-----------

After global routing, the parasitics are estimated from the global route and
the block is repaired in two rounds. ``repair_design`` runs first with a 10%
slew margin, since the trial's slew misses showed up only once extracted.
``repair_timing`` then repairs setup and after it hold, at both corners, with
a hold margin of 10 ps as after the tree. Each round is legalized with
``detailed_placement`` between ``global_route -start_incremental`` and
``-end_incremental``, so that the nets of moved cells are routed again. The
nets that the resizer changes are rerouted by the resizer itself while it
works on global route parasitics. Antenna repair is still skipped, and the
detailed route, extraction and reports are as before.

Global routing gave the trial's figures to the tenth, and the step then
went as follows::

   global route: slow setup wns -54.3 tns -2726.0, fast hold wns -16.9 tns -42.0, slew 161 cap 0
   [INFO RSZ-0038] Inserted 32 buffers in 17 nets.
   [INFO RSZ-0045] Inserted 480 buffers, 7 to split loads.
   [INFO RSZ-0051] Resized 1225 instances: 275 up, 0 up match, 0 down, 950 VT
   [INFO RSZ-0049] Cloned 46 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 221 hold buffers.
   repaired: slow setup wns -8.4 tns -58.4, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0

The 161 slew misses at global route lay on 17 nets, which 32 buffers
mended. Setup repair found 192 failing endpoints and left four of them
(-5.4 ps in its own table). After the second legalization, which moved cells
by 2.2 um at most, the estimate reads -8.4 ps. ``report_check_types`` lists no
slew, capacitance or fanout violator after the step.

The worst setup paths are again in the engine's split multiply stage,
``u_engine.op_im[0][1]`` to ``u_engine.slice_re[0][93]`` (-8.4 ps) and
``u_engine.op_v[0][35]`` to ``u_engine.slice_re[2][93]`` (-7.4 ps). The
launch clock arrives at 406.2 ps and the capture clock at 350.0 ps, so
register spread costs the path 56 ps, which is more than its miss. The worst
hold path after repair has 3.8 ps of slack (``scan_in[7]`` to
``u_select.alu_a[5]``), and every other path meets the 10 ps margin.

Results
-------

=======================  ==================  ==================  ==================  ==================
figure                   trial, global       trial, routed       this run, global    this run, after
                         route (est.)        (extracted)         route (est.)        repair (est.)
=======================  ==================  ==================  ==================  ==================
setup WNS / TNS at SS    -54.3 / -2726.0 ps  -29.1 / -417.3 ps   -54.3 / -2726.0 ps  -8.4 / -58.4 ps
hold WNS / TNS at FF     -16.9 / -42.0 ps    -19.8 / -56.6 ps    -16.9 / -42.0 ps    0.0 / 0.0 ps
hold WNS at SS           not reported        -9.4 ps             not reported        0.0 ps
slew / cap misses        not counted         189 / 0             161 / 0             0 / 0
DRC after routing        not routed          0                   not routed          not finished
=======================  ==================  ==================  ==================  ==================

The step took 26.3 minutes of the run: 1.6 for ``repair_design``, 22.7 for
setup repair with its legalization and incremental route, and 1.9 for hold
repair. Setup repair after the tree took 4.9 minutes on 4 threads. The extra
time is probably spent rerouting nets for the global route parasitics after
each move, which was not measured.

Detailed route
--------------

The detailed route did not finish in the time of this record. Pin access
took 5.1 minutes and the first iteration 15.1 minutes, with a little more to
correct than in the trial::

   [INFO DRT-0199]   Number of violations = 25019.
   [INFO DRT-0267] cpu time = 01:53:35, elapsed time = 00:15:03, memory = 16143.50 (MB), peak = 16738.41 (MB)

The trial's first iteration ended at 23,872 violations in 12.7 minutes, and
its later iterations took another 24 minutes. The second iteration of this
run had started, so the DRC count, the extracted timing and the slew check
after routing are not known yet. The run writes them to its log, with the
routed database and SPEF, when it ends.

What is missing
---------------

The setup miss of 8.4 ps at global route is in the same multiply stage as
after the tree, and comes mostly from the 56 ps of register spread between
the ``op`` and ``slice`` registers. The trial's setup became 25 ps better
from global route to extraction, but that gain is not certain here. The
incremental global routes write no congestion report when they find no
overflow, and the log does not show how many nets they rerouted. A first
start of the run stopped with a segmentation fault in OpenSTA's fanout check
(``sta::max_fanout_violation_count``), so the log line counts only slew and
capacitance misses, and fanout is listed by ``report_check_types`` alone. The
sign-off checks were not run.
