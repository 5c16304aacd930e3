Placement from unit seeds
=========================

Since fences could not be used, we tried a softer way to steer the units. Before
global placement, the registers of each unit (the same name patterns as the
unit table of the baseline run) were put at random points inside their planned
regions, about 6,000 registers in all, and global placement started from there with
``-skip_initial_place``. Everything else was as in the baseline run, on the same
scan netlist, and both ran side by side on 4 threads each::

   [INFO GPL-0051] Source of initial instance position counters:
           Odb location = 7295  Core center = 97028  Region center = 0

The start did not survive the Nesterov iterations. Only the accumulation lanes
moved toward their region, and the engine lanes and the select unit moved away
from theirs:

================  ==================  ================
unit              in plan, baseline   in plan, seeded
================  ==================  ================
input             70%                 72%
accumulation      39%                 50%
row select        0%                  0%
engine lanes      23%                 19%
reduction tree    84%                 69%
select unit       58%                 44%
report            79%                 76%
ring and config   95%                 86%
================  ==================  ================

The other figures hardly changed:

====================  ==========  ==========
figure                baseline    seeded
====================  ==========  ==========
WNS at SS             -211.6 ps   -226.4 ps
TNS at SS             -60.07 ns   -60.14 ns
highest region        59.8%       59.9%
global route overflow 0           0
wire length (GRT)     785,238 um  786,023 um
runtime               29.7 min    29.1 min
====================  ==========  ==========

Fix: seeds are not used, and the flow keeps the plain start of the baseline run.
