Placement of the three-lane netlist at three abc delay targets
==============================================================

The first three-lane placements came from the RTL of commit 5bb8023 (deeper
pipelines) with ``flow/synth.tcl`` mapping at abc's default target, the 943 ps
period. The RTL changes had cut every rough stage delay, yet the placed design
still missed by 164 ps. The mapping was the cause: abc lets every path with slack
grow toward the delay target, so a 16-bit add mapped to a slow ripple chain at
943 ps and the wires, the scan flop's setup and the 5% derate then pushed it past
the period. We ran synthesis, floorplan, scan and placement three times from the
same RTL, changing only the abc target, on 4 threads each.

Lines from ``4_place.log``::

   943 ps: [INFO GPL-0107] Timing-driven: repair_design delta area: 845.500 um^2 (+6.22%)
           tns max -20894.9
           wns max -164.4
   700 ps: [INFO GPL-0107] Timing-driven: repair_design delta area: 214.346 um^2 (+1.57%)
           tns max -673.7
           wns max -37.3
   600 ps: [INFO GPL-0107] Timing-driven: repair_design delta area: 208.412 um^2 (+1.53%)
           tns max -240.1
           wns max -27.4

=========  ======  ========  ========  ======  ============  ==============
abc (ps)   cells   WNS (ps)  TNS (ns)  SLVT    max density   GRT overflow
=========  ======  ========  ========  ======  ============  ==============
943        93,006  -164.4    -20.89     9.4%   59.7%         0
700        93,006   -37.3     -0.67    19.2%   57.0%         0
600        93,006   -27.4     -0.24    19.8%   57.0%         0
=========  ======  ========  ========  ======  ============  ==============

The cell count did not move: at the tighter targets abc chose faster cells and
more SLVT, still well under the 32% limit. The global route of the 600 ps run
used 43.7% of M2 and 35.8% of M3 with no overflow on any layer. ``flow/synth.tcl``
now maps at 600 ps (make variable ``ABC_DELAY_PS``).

These runs timed ``scan_en`` as unconstrained (see place_scan_en.rst). Not
checked here: hold, which waits for the clock tree.
