================================
Winchcombe-CSI integration notes
================================

Winchcombe-CSI is delivered as one flat hard block, ``winchcombe``, in two revisions that differ
only in where the channel-estimate pins sit and in the port budgets they are signed against. This note
gives what the chip needs to place, feed, clock and time the block. Ports and protocols are in the
interface document.

The views and figures in this note are those of release 1.0.2, the run of ede5b0e that signed off
both revisions (runs/release_1_0_2.rst).

Outline and views
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 260.280 x 130.140 um, origin at its lower-left corner
   * - Core
     - 255.960 x 125.820 um, 2.16 um from each die edge
   * - Layers used
     - M1 to M7; M8 and M9 are left free for the chip grid
   * - Revision A views (``make views``)
     - ``build/flow/views/``
   * - Revision B views (``make revb-views``)
     - ``build/flow/revb/views/``

Each view folder holds the GDS, the abstract LEF with the pins, the netlist, the SPEF, a late and an
early Liberty view at each of SS, TT and FF, a hand-off SDC for each mode and the pin table
(``*_pins.csv``, from the DEF by ``flow/pin_table.py``). The kit has one set of extraction rules, so one SPEF serves every corner.

The Liberty views of each corner are written in a session that loads only that corner's cell
libraries, so the fast views carry fast clock-to-output and hold arcs. The functional SDC is read
without its driving cell and load, so no chip-side driver or load is counted into the port arcs. The
chip applies its own.

The arcs carry the block's sign-off derate, 5% on cells and nets and 10% on the SRAM, so the chip
applies no derate to the block's cell. A Liberty table serves early and late analysis alike, so each
corner has two files. The late view, ``winchcombe_<corner>.lib``, gives the latest derated arrival at
each output, and the early view, ``winchcombe_<corner>_min.lib``, the earliest. Each of the four
handshake outputs ``ce_ready``, ``rpt_valid``, ``ring_in_ready`` and ``ring_out_valid`` is the AND of
its own register and a reset-synchronizer term, and its earliest arrival follows the register. Both
files carry the same derated setup and hold arcs at the inputs. The chip reads both files of a
corner, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner slow -max winchcombe_slow.lib
   read_liberty -corner slow -min winchcombe_slow_min.lib

Revision B's files are named ``winchcombe_revb_<corner>.lib`` and ``winchcombe_revb_<corner>_min.lib``.
A tool that reads only the late file times hold at the outputs optimistically. The clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) give the insertion delay without derate.

The views also carry hold at ``scan_in``, which the functional SDC leaves out, so that the chip can
time scan shift from them. The SRAM has a typical view only, which is read at every corner, so arcs
through the SRAM are estimates at SS and FF.

The hand-off SDCs (``*_func.sdc``, ``*_shift.sdc``) are the sign-off SDCs as OpenSTA reads them on the
finished block, written out by ``flow/handoff_sdc.tcl`` with every value stated. They source nothing.
Their header names the register pin that each clock's port delays are counted from, which is the
same in both revisions, with the clock's mean arrival at SS and FF and the register's offset from it.

What the views leave out:

- Any figure of the SRAM beyond its typical model, which is read at every corner.
- The scan chains' order, which is in ``build/flow/chains.txt``.

``make compare-views`` and ``make revb-compare-views`` time 36 ports, of every class and both ends
of each bus, from the late and early views and flat from the netlist and SPEF with the sign-off
derate, with the same clocks and zero port delays, at each corner, and the outputs with no load and
with 5 and 40 fF. They fail when the views read any slack more than 1 ps better than flat timing, or
when a check is missing on either side, and both sign-off targets depend on them. On revision A of
release 1.0.2 no view read a slack better than flat timing, and none more than 1.9 ps worse
(384 rows; runs/views.rst describes the comparison).

Power
=====

The block has one supply pair, VDD and VSS, at the kit's nominal 0.7 V. The standard-cell rails are on
M1 and M2, and straps on M5, M6 and M7 complete the grid. The M7 straps are the block's supply pins.
They run the full height of the die, 0.544 um wide, as a VDD and VSS pair every 10.8 um.

.. list-table:: M7 supply straps
   :header-rows: 1

   * - Net
     - First strap centre (x)
     - Pitch
     - Count
   * - VDD
     - 4.832 um
     - 10.8 um
     - 24
   * - VSS
     - 4.160 um
     - 10.8 um
     - 24

The chip grid is expected to cross the block with horizontal M8 straps and to drop a via stack onto
every M7 strap of the same net that it crosses. Our IR-drop analysis assumes M8 straps of each net
every 21.6 um, with VDD straps at 5.4 um above the core's lower edge plus multiples of 21.6 um, and VSS
10.8 um higher. That gives 144 feed points on each net (``signoff/feed_points.toml``, generated by
``flow/feed_points.py``). The block's own static drop, from those points to the cell rails, must stay
within 3% of the supply. The drop in M8, M9 and the bumps is the chip's own budget.

.. list-table:: Supply current (workload run at 943 ps, typical corner, 0.7 V)
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Block power
     - 150.10 mW, of which the twenty SRAMs 116.9 mW (5.84 mW each) and the clock tree 6.9 mW
     - 150.10 mW, the same to 0.01 mW
   * - Current per rail
     - 214 mA on VDD and on VSS
     - 214 mA on VDD and on VSS
   * - Static drop, block share
     - 11.9 mV (1.70%) on VDD and 11.2 mV (1.61%) on VSS from the assumed feed points
     - 11.9 mV (1.70%) on VDD and 11.2 mV (1.61%) on VSS

These figures come from the sign-off power and IR runs of release 1.0.2
(runs/release_1_0_2.rst). The SRAM figure rests on the kit's typical-only SRAM model, so power and drop
are estimates. At a coarser M8 pitch the drop inside the block grows, since each feed point then
serves a longer piece of M7 strap.

Clocks
======

.. list-table:: Clocks (release 1.0.2, revision A, propagated, extracted)
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mean insertion delay at the registers (SS, TT, FF)
     - Reference register of the port budgets
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz); 10 ns in scan shift
     - 350.9, 261.0 and 210.1 ps
     - ``u_seq.settle[1]/CLK``, in scan shift ``u_select.det_max[19]/CLK``
   * - ``ring_clk``
     - ``ring_clk``
     - 4 ns (250 MHz); 10 ns in scan shift
     - 110.2, 83.7 and 68.8 ps
     - ``u_cfg_sync.snapshot_q[1]/CLK``

The SS and FF means are those in revision A's hand-off SDC header of the functional mode (the
shift mode's header gives 355.0 and 214.8 ps for ``clk``), and the TT mean is the sign-off run's own
mean clock arrival at TT. Revision B keeps the clock tree of revision A; its means were not taken in
that run.

The port budgets count from these mean arrivals, as the sign-off SDCs state with ``at_mean_arrival``
and the hand-off SDCs with ``-reference_pin`` on the register named above. The sign-off SDC takes
the register nearest the mean in each revision, and for ``clk`` in functional mode revision B's pick
is ``u_engine.p_double[3][2]/CLK``. The hand-off SDCs of both revisions name the registers in the
table instead, so that the chip sees one reference. ``flow/handoff_sdc.tcl`` stops if one of revision
B's lies more than 0.5 ps further from its mean than in revision A at SS or FF. In release 1.0.2
the functional mode's registers of revision A lie -0.09 and +0.12 ps (``clk``) and +0.45 and +1.58 ps (``ring_clk``) from
the mean at SS and FF, and the shift mode's ``clk`` register -0.09 and +0.08 ps.

The netlist holds 729 inverters and buffers named ``clkload<N>`` whose outputs are left open. They
are the clock tree builder's dummy loads: each hangs on a clock net of the tree (``clknet_*``) and
adds input capacitance where a buffer drives less load than its siblings, so that sibling branches
see similar loads and delays. They carry no signal, and the chip's tools should not remove them:
taking one out changes the block's clock arrivals from those its views and SDCs give. No other cell
of the block has outputs that drive nothing, which ``tests/netlist/check_loads.sh`` holds on each
revision's netlist in ``make signoff`` (the count is from revision A of release 1.0.2).

Both clocks enter on the south edge and are buffered inside the block. The SRAM clock pins are on an
early branch of ``clk``, so the insertion delay to the SRAMs is shorter than to the flops. The core
and ring clocks are asynchronous to each other, and every crossing between them is synchronized
inside the block. In scan shift both clocks run at 10 ns.

Pins by edge
============

Revision A has the pins below, all on the die edge at the kit's M4 and M5 track pitch. Revision B moves
every ``ce_`` pin to the north edge, on M5 at 0.096 um pitch and in the same order (the south end of
the west edge becomes the west end), above the west strip and centred over the ingress port
registers. All other pins are the same in both revisions. Each revision's view folder holds the full
pin table with every pin's centre, layer and size (``winchcombe_pins.csv``,
``winchcombe_revb_pins.csv``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge
   * - west (revision A)
     - M4
     - ``ce_ant``, ``ce_data``, ``ce_exp``, ``ce_first``, ``ce_group``, ``ce_last``, ``ce_prb``,
       ``ce_ready``, ``ce_valid`` (181 pins)
     - y = 72.25 to 89.53 um
   * - north (revision B)
     - M5
     - the same 181 pins: ``ce_ant`` at x = 2.172 and 2.268, ``ce_data`` 2.364 to 17.628,
       ``ce_exp`` 17.724 to 18.012, ``ce_first`` 18.108, ``ce_group`` 18.204 and 18.300,
       ``ce_last`` 18.396, ``ce_prb`` 18.492 to 19.260, ``ce_ready`` 19.356, ``ce_valid`` 19.452
     - x = 2.172 to 19.452 um, pin centres 130.098 um
   * - east
     - M4
     - ``rpt_first``, ``rpt_data``, ``rpt_last``, ``rpt_ready``, ``rpt_valid`` (68 pins)
     - y = 61.88 to 68.32 um
   * - south
     - M5
     - ``scan_in`` (16), ``scan_en``, ``test_mode``, ``scan_out`` (16), ``clk``
     - x = 100.19 to 127.16 um
   * - south
     - M5
     - ``rst_n``
     - x = 130.14 um
   * - south
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` (19), ``ring_out_*`` (19)
     - x = 133.21 to 136.96 um
   * - north and south
     - M7
     - VDD and VSS strap ends
     - every 10.8 um across the die

Every signal port is driven or received by a buffer next to the pin.

Port budgets
============

A budget is the external delay that the chip may use at the port, counted from the mean clock arrival
at the block's registers (the reference pins above). The block meets its side of every path with the
rest of the period. The chip side is given a BUFx4 driver at each input and a 5 fF load at each
output, as in the sign-off SDCs (``sdc/func.sdc``, ``sdc/func_revb.sdc``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Revision A
     - Revision B
   * - ``ce_`` inputs and ``ce_ready``
     - ``clk``
     - 377 ps
     - 490 ps
   * - ``rpt_`` outputs and ``rpt_ready``
     - ``clk``
     - 358 ps
     - 453 ps
   * - ``ring_in_`` and ``ring_out_``
     - ``ring_clk``
     - 1.6 ns
     - 1.6 ns
   * - scan ports in shift mode
     - both, 10 ns
     - 3.0 ns
     - 3.0 ns

Every minimum delay is 0. The block meets hold with an input that changes at the reference arrival,
and the chip must meet hold on an output that changes there too.

Reset and test
==============

``rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is released inside the block
through its own two-flop synchronizer. ``test_mode`` must be held at 0 in functional operation, since it
bypasses both synchronizers. The sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]`` while
``scan_en`` is 1. Chains 0 to 14 hold the core flops and chain 15 the ring flops. The synchronizer
flops are on no chain, and neither is ``u_cfg_sync.req_q``, which the ring reset clears
asynchronously and which has no scan twin in the kit, so chain 15 holds 97 flops. Each chain inverts
its data once per flop, because the kit's scan flop has only an inverted output.
