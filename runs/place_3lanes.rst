Placement of the three-lane design
==================================

This is the placement that the README's figures come from: ``make place`` at
commit 9394c0d, from the RTL through synthesis (abc at 600 ps), floorplan with
the power grid, scan insertion and timing-driven placement on 8 threads. The
stage took 17 minutes and its global route 2 more. It gives the same WNS, TNS
and region densities as the 600 ps run of place_abc, which had ``scan_en``
unconstrained, so the placer saw no critical path through ``scan_en`` in
either.

Outline from ``2_floorplan.log``::

   core at 56% utilization: 32165.4 um2, from H (2 H + 4.32) = area, H = 125.742 um
   core 466 rows x 4740 sites = 255.960 x 125.820 um = 32204.9 um2, utilization 55.93%
   die 260.280 x 130.140 um (ratio 2.000000) with a 2.16 um margin
   SRAM rows: west strip 25.155 um, east strip 20.124 um, channels 6.0 um, central gap 67.081 um (x 99.115 to 166.196)
   band between the rows 58.608 um tall

Placement, from ``4_place.log``::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 208.412 um^2 (+1.53%)
   scan chains: 8742 core flops in 15 chains of 582 to 583, 98 ring flops in chain 15
   tns max -240.1
   wns max -27.4
     highest region density 57.0%
   Total          4322281       1077165           24.92%             0 /  0 /  0

=====================  =========================================
figure                 value
=====================  =========================================
standard cells         95,871 (taps aside), 12,738 um2
SLVT share             14.4% of the 94,585 core cells (make vt-share)
utilization            55.93% at the start, 57.0% placed
WNS / TNS at SS        -27.4 ps / -0.24 ns (ideal clocks)
highest region         57.0% (band east), cap 65%
global route           no overflow on any layer, M2 at 43.7%
chains                 15 of 582 to 583 flops, chain 15 of 98
=====================  =========================================

Density by region (``place_density.rpt``):

===================  ========  =========  =======
region               cells um2  free um2  density
===================  ========  =========  =======
west strip             1396.8     3129.3    44.6%
west channels north     432.9      845.5    51.2%
west channels south     401.1      845.2    47.5%
band west              2205.9     4158.6    53.0%
gap north              1248.0     2254.2    55.4%
gap band               2235.0     3930.6    56.9%
gap south              1244.8     2253.4    55.2%
band east              2369.4     4158.6    57.0%
east channels north     257.6      845.5    30.5%
east channels south     345.4      845.2    40.9%
east strip              818.7     2491.9    32.9%
===================  ========  =========  =======

The remaining misses are all in the engine's slice multiply, op_* to
slice_re and slice_im (35 endpoints from op_v at -27.4 ps, 12 from op_u at
-26.2 ps, 26 more at -14 to -17 ps). ``make check`` passes every plan check and
finds no unconstrained endpoint, and ``make early`` gives SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing.

Not run: hold (no clock tree yet), detailed routing, power and IR.
