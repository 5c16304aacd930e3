Engine lane count from the first synthesis
==========================================

The statement of work plans about 50,000 cells and lets the engine's lane count
move between 3 and 6 to come near it. We synthesised the complete RTL once for
each count with ``flow/synth.tcl`` (Booth multipliers, Kogge-Stone carries, abc
at 943 ps on LVT with SLVT offered), one thread each, on the RTL of commit
7e665ce. Cells per unit, from ``build/flow/reports/synth_units.txt``:

=========================  =======  =======  ========  ========
unit                       3 lanes  4 lanes  5 lanes   6 lanes
=========================  =======  =======  ========  ========
qf_engine                   44,182   55,095    67,607    78,740
accum_lane x4               12,548   12,612    12,612    12,612
select_unit                 10,213   10,213    10,291    10,291
ce_ingress                   8,342    8,333     8,161     8,198
bank_array                   3,062    3,062     5,667     5,667
all other units              2,980    2,980     2,980     2,980
total (20 SRAMs included)   81,327   92,295   107,318   118,488
flops                        7,649    8,016     8,707     9,040
=========================  =======  =======  ========  ========

Each lane costs about 11,000 cells, mostly its four 20 x 17 multiplies, and
the engine's shared part (wideband build, class store, accumulators, sweep
control) about 11,000. A trial placement of the four-lane netlist grew from
103,064 to 117,771 cells with taps, ties and repair buffers, about 14%.

Choice
------

Three lanes come nearest 50,000, so ``ENGINE_LANES`` is 3. No count reaches
the estimate: the engine's exact 42-bit forms and the rank-2 cross terms that the
review added cost more than the plan allowed for. The report time at three lanes
is 15,854 cycles in the workload run at commit 6b1e451 (limit 20,000), against 12,020 at four, and 15,871 after the pipelining of commit 5bb8023.

After the pipelining for placed timing (commit 5bb8023), the
three-lane netlist has 93,006 cells:

=================  ======
unit               cells
=================  ======
qf_engine          52,207
accum_lane x4      12,477
ce_ingress         11,480
select_unit        10,788
bank_array          3,064
accum_ctrl          1,288
all other units     1,702
total              93,006
=================  ======

Not checked: the lane counts other than three were not placed.
