Placement of the first full netlist
===================================

This is the first run of the floorplan, scan and place stages on a synthesis
of the complete RTL with ``ENGINE_LANES`` = 4. The netlist has 103,064 cells
and 8,747 flops, about twice the plan's 50,000 cells: the engine alone has
57,241 cells against the planned 20,000, the select unit 17,037 against 3,000
and the ingress 10,556 against 4,000.

Outline
-------

The outline follows the utilization rule, so it grew with the netlist::

   cells 13279.2 um2 (8747 flops at scan flop area), macros 20 x 280.9 = 5617.9 um2
   core at 56% utilization: 33744.9 um2, from H (2 H + 4.32) = area, H = 128.818 um
   core 477 rows x 4850 sites = 261.900 x 128.790 um = 33730.1 um2, utilization 56.02%
   die 266.220 x 133.110 um (ratio 2.000000) with a 2.16 um margin
   SRAM rows: west strip 26.485 um, east strip 21.188 um, channels 6.0 um, central gap 70.627 um

The band between the SRAM rows is 61.6 um tall instead of 36 um, and the width
beside the macros is shared 15 : 40 : 12 between the strips and the gap, as in
the plan. ``check_power_grid`` reports every shape of VDD and VSS connected,
the SRAM supply pins included.

Placement
---------

Global placement is timing and routability driven at a target density of
0.60, on 4 threads. Its own timing repair added 8% to the cell area and raised
the target to 0.645::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 1165.443 um^2 (+7.97%)
   [INFO GPL-0110] Timing-driven: new target density: 0.6431237
   [INFO GPL-1005] Routability final weighted congestion: 1.0119
   scan chains: 8641 core flops in 15 chains of 576 to 577, 98 ring flops in chain 15

The stage took 30 minutes, of which about 15 went to the placer's rebuffering
inside its first timing iteration. The same scripts run again from the netlist
on 8 threads gave identical figures in 26.6 minutes. After legalization (maximum displacement
5.1 um) the cells and macros fill 59.9% of the core.

Every floorplan region stays under the 65% cap. The cells spread almost evenly,
because they fill 55% of the free area even before repair:

===================  ========  =========  =======
region               cells um2  free um2  density
===================  ========  =========  =======
west strip             1512.6     3370.9    44.9%
west channels north     453.2      845.4    53.6%
west channels south     417.2      845.2    49.4%
band west              2531.2     4372.3    57.9%
gap north              1343.0     2373.6    56.6%
gap band               2598.5     4349.7    59.7%
gap south              1381.4     2373.2    58.2%
band east              2615.8     4372.3    59.8%
east channels north     377.3      845.4    44.6%
east channels south     372.5      845.2    44.1%
east strip             1197.5     2690.6    44.5%
===================  ========  =========  =======

With no fences, the units still fall in the plan's order from the pins and the
macro rows. The ingress sits by the channel-estimate pins, the accumulation
lanes in the west, the tree in the gap, the select unit and report registers
in the east and the ring node at the south pins:

================  =====  =======  ===============  ======================
unit              flops  in plan  centre x, y (um) planned region
================  =====  =======  ===============  ======================
input              1521      70%  21.0, 74.7       west strip
accumulation        608      39%  41.4, 67.6       band west
row select          128       0%  85.5, 54.9       gap band
engine lanes       1184      23%  131.4, 67.2      band east, gap north
reduction tree      224      84%  152.8, 56.0      gap band
select unit        2109      58%  241.1, 63.8      east strip
report               72      79%  254.4, 66.0      east strip
ring and config     135      95%  137.7, 10.1      gap south
================  =====  =======  ===============  ======================

The engine lanes went to the centre of the gap beside the tree they feed,
rather than to the east half of the band, which holds the engine's class store
and the select unit's overflow from its strip. The row select registers sit
15 um west of the gap, between the accumulation lanes and the engine.

Timing and routing
------------------

At SS with ideal clocks and placement parasitics::

   tns max -60070.7
   wns max -211.6

The worst paths are inside the engine's split multiply stage, from the operand
registers to ``part_re_high``, ``part_im_low`` and their neighbours. The worst
has 35 cells of logic with loads of 1 to 7 fF, and the three placement buffers
on its high-fanout operand net add 85 ps of it. The select unit's
``mul_b`` to ``part_high`` stage follows at -197 ps. Placement cannot recover
these; the stages are too deep for 943 ps at SS.

Global routing on M2 to M7 with a 0.25 adjustment on every layer has no
overflow anywhere, the macro channels and the band included::

   M2              775813        322822           41.61%             0 /  0 /  0
   M3             1022699        376392           36.80%             0 /  0 /  0
   M4              793217        171291           21.59%             0 /  0 /  0
   M5              810287         62469            7.71%             0 /  0 /  0
   M6              579516        113530           19.59%             0 /  0 /  0
   M7              578376          8723            1.51%             0 /  0 /  0
   Total          4559908       1055227           23.14%             0 /  0 /  0

The plan check passes on this run. The same check on a copy with bank 3 turned
from MY to R0 fails on the orientation, the row split, cells under the macro
and the blockage, and exits 1.

Not checked here: hold, the clock tree, detailed routing and IR drop, which
belong to later stages.
