Placement fences for the accumulation lanes
===========================================

We tried to hold the plan's unit regions with placement fences. The 608
registers of the four accumulation lanes (``g_lane[*].u_lane``) were put in a
group on an inclusive region over the west half of the band (x 28.6 to
100.4 um, y 35.8 to 97.3 um, 4,422 um2), and global placement was started at
a target density of 0.60 on the scan netlist of the 103,064-cell synthesis.

The placer counted the fixed area of the whole block, the twenty SRAMs with
their halo blockages (6,481 um2), as lying inside the region, so the region's
utilization came out negative and its target density with it::

   [INFO GPL-0015] Region area:                  4421.731 um^2
   [INFO GPL-0017] Fixed instances area:         6480.810 um^2
   [INFO GPL-0019] Utilization:                    -9.737 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0900.
           0 |   2.9561 |  2.743785e+05 |   +0.00% |  2.66e-10 |  (accumulation)
         300 |   0.3210 |  7.528028e+05 |   +3.76% |  5.89e-08 |
         300 |   2.9562 |  7.528028e+05 |   +3.76% |  5.70e-04 |  (accumulation)

The region's overflow stayed at 2.96 for 300 iterations while the top level's
fell from 0.99 to 0.32, and the run was stopped there. A first trial, on a
trial netlist written before the RTL was complete and with a smaller region,
ended in ``[ERROR GPL-0305] RePlAce diverged during gradient descent
calculation``. The region does not overlap any macro, so the fault lies in how
the placer sums fixed area per region when the block has macros.

Fix: fences are not used. A start from unit seeds was tried next
(place_seeded) and was not kept either. The units follow the pins and the
macro rows, and each placement is judged by the report of every unit's
registers against its planned region. Fences on other units, or with other
region shapes, were not tried.
