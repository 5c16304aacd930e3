Revision A closure: clock gate balance, slew, post-route ECO, scan enable
========================================================================

The whole sign-off run of the frozen netlist (signoff_pass.rst, commit
823f3ea) missed setup by 6.2 ps on four paths and the slew limit on the 86
loads of one net. This record gives the cause of each, the flow changes that
followed, and the trial runs that decided them. The clean run that judges the
result has its own record (release_a.rst).

Setup: a late launch, not an early gate
---------------------------------------

The record of that run blamed the wide-accumulator gate's branch for being
89 ps early. Reading the worst path again with the routed parasitics
(build/flow_c, ``report_checks -format full_clock_expanded``) shows that the
launching flop is the late one::

   37.2  312.0 ^ clkbuf_4_0__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   98.6  410.6 ^ clkbuf_leaf_213_clk_regs/Y (BUFx12_ASAP7_75t_L)
    0.4  411.0 ^ u_banks.acc_rd_data[86]/CLK (SDFHx1_ASAP7_75t_L)
   ...
   18.3 1189.8 ^ u_engine.u_wide_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    2.9 1265.2 ^ u_engine.wide_acc[5][20]/CLK (SDFHx1_ASAP7_75t_L)
  -6.2   slack (VIOLATED)

``clkbuf_4_0__f_clk_regs`` drives ten leaf buffers spread over 46 x 25 um,
and the farthest of them sees a 143 ps input slew and takes 98.6 ps. Its
seven flops are the latest of the free branch (414.9 ps against a mean of
357.6 ps at SS). The capture time is the early arrival, so the 5% derate
between the late launch and the early capture adds about 37 ps more. In late
arrivals the wide gate's branch was 12.4 ps later than the free branch, not
earlier. Across all 27 gated branches the routed offsets from the free
branch's mean ran from -8.6 to +42.5 ps (the ingress beat gate), against
-9.6 to +28.2 ps on the placement estimate that the balance had used.

The clock tree stage now judges every gated branch on a global route of the
whole block, with the route stage's layer adjustments, and holds its mean
late arrival at SS within 15 ps of the free branch's mean. An early branch
gets a BUFx2 in front of its gate, a late one has its gate moved up one level
of the tree, and the global route is updated after each round. The window of
15 ps is a little under one BUFx2 at SS, the finest step the balance has.
After timing repair and legalization the stage reports the branches again on
a new global route, and the route and ECO stages report them on extracted
parasitics (``cts_branches.rpt``, ``route_branches.rpt``,
``eco_branches.rpt``, with the skew in ``cts_skew.rpt``, ``route_skew.rpt``
and ``eco_skew.rpt``). Those later reports are held to 25 ps, since repair
and routing move the branches after the balance.

The free branch's slow leaf is a topology the tree builder chose, and no
change here removes it. The remaining setup is left to the ECO stage.

Slew: timing repair undid design repair
---------------------------------------

At global route, ``repair_design -slew_margin 25`` found 56 slew violations
and left none. ``repair_timing`` then removed 5 buffers, sized up 169 cells
and cloned 30, after which 31 pins were over the limit, all on the fanout-86
net of ``u_engine.w_shift[5][2]``, and no repair ran again::

   [INFO RSZ-0034] Found 56 slew violations.
   [INFO RSZ-0038] Inserted 83 buffers in 48 nets.
   [INFO RSZ-0059] Removed 5 buffers.
   [INFO RSZ-0051] Resized 817 instances: 169 up, 0 up match, 0 down, 648 VT
   repaired: slow setup wns -5.7 tns -44.8, ..., slew 31 cap 0

The route stage now runs ``repair_design`` again after timing repair, on the
same global-route parasitics, and the ECO stage runs it once more on the
extracted ones.

Post-route ECO stage
--------------------

``flow/eco.tcl`` (``make eco``, between route and finish) reads the routed
database with the route stage's SPEF at both corners, runs ``repair_design``,
``repair_timing -setup`` and ``-hold`` with 3 ps margins, legalizes only new
and resized cells, reroutes only the nets it touched, extracts again and
lists every cell it added, resized, moved or removed (``eco_cells.rpt``).
The finish stage fills the rows afterwards. Three trials on the routed
database of build/flow_c decided its form.

#. With a plain ``detailed_route`` after the incremental global route, the
   router routed every net that had a guide on top of the existing wires:
   2.7 million violations at 80% of the first pass. The run was stopped.
#. With the guides of untouched nets cleared, but with ``extract_parasitics``
   run in the same session before routing, the first pass ended at 3.1
   million violations and the router stopped on a net the ECO had not
   touched (``Error: checkConnectivity break, net ce_data[118]``, exit 139).
   A separate trial without extraction, with 34 nets rerouted and the other
   guides cleared, had 48 violations after its first pass.
#. Reading the route stage's SPEF instead of extracting, the ECO ran as
   planned in 42.7 minutes on 6 threads, 39 of them in detailed routing
   (162 violations after the first pass, none after the third). With 3 ps
   margins it cleared every slew miss, but setup came out at -5.6 ps once
   rerouted, where its estimates had read +4.3 ps::

      [INFO RSZ-0034] Found 1 slew violations.
      [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
      final |  0 |  4 |  0 |  0 |  1 | +0.0% |  4.346 |  0.0 |  0.0 |  0 | g_lane\[2\].u_lane.top_im_q\[0\]/D
      [INFO RSZ-0032] Inserted 4 hold buffers.
      after: slow setup wns -5.6 tns -5.6, fast hold wns 0.0 tns 0.0, ..., slew 0 cap 0
      cells added 5, resized 4, moved 0, removed 0, nets rerouted 20

   The new worst path starts at ``u_engine.w_shift[5][0]``, whose BUFx12
   drives 94 loads and reaches the farthest in 106 ps. The margins became
   15 ps for setup and 5 ps for hold.

=====================  ==============  ==============
build/flow_c, SS/FF    routed          after the ECO
=====================  ==============  ==============
setup WNS (TNS), ps    -6.2 (-20.3)    -5.6 (-5.6)
hold WNS at FF, ps     0.0             0.0
slew violations        53              0
cells touched          none            5 added, 4 resized
=====================  ==============  ==============

Scan enable tree
----------------

``scan_en`` has 8,787 loads. Timing-driven global placement keeps its own
repair, which had already hung them on 330 buffers in chains up to 35 deep,
with insertion delays from 533 to 2,050 ps at SS. ``flow/scan_enable_tree.tcl``
now removes those buffers after stitching and splits the loads by bisection
into 128 leaf groups of at most 72, each under a BUFx6f at its centroid, and
the leaves into 8 groups under a BUFx12. ``repair_design`` then buffers the
net from the port to the eight branches. Its hold check falls at its launch
edge, so the clock tree stage puts BUFx2s between the port and its input
buffer until hold at FF has 15 ps, instead of leaving hold repair to put
them at the loads.

The flow SDC's crossing bound of 943 ps from clk to ring_clk also caught
``scan_en`` at the SE pins of chain 15's ring flops, where the trial clock
tree read -135.1 ps. Those pins now get the 6.6 ns of every other scan flop
(``set_max_delay 6600 -from [get_ports scan_en] -to [get_clocks ring_clk]``).
Sign-off holds ``scan_en`` by case analysis in both modes, so it never times
this net. Its insertion delay and flow slack are in the clean run's record.

Hold buffers
------------

The clock tree stage added 4,046 hold buffers in build/flow_c and 4,028 in
the release run (release_a.rst). Following each one forward through buffers
to its first other load, and giving a chain of hold buffers the class of its
head, they went as follows:

===================================  ===========  ===========  ==========================
endpoints of the chain               build/flow_c release run  source, release run
===================================  ===========  ===========  ==========================
scan inputs (SI) only                2,641        2,605        registers (2,580), ports
register D only                      1,028        1,065        ce\_ input ports (1,043)
scan inputs and logic                202          190          registers
logic into registers                 175          168          registers (153)
===================================  ===========  ===========  ==========================

Two thirds are on shift paths, where a flop's output goes straight to the
next flop's scan input across a clock skew: 809 in u_engine, 653 in
u_select, 590 in u_ingress and 283 in u_banks in the release run. A quarter
are on the ``ce_`` input ports into the ingress registers (1,050 in
u_ingress), whose hold budget in the flow SDC is a minimum input delay of 0
at the mean clock arrival, so each bit needs the spread of the clock tree
below that mean plus the hold time.

The thinnest hold paths of build/flow_c's routed block at FF are the bank
write data registers fed by the wide accumulator
(``u_banks.g_row[1].write_data_q[25]/D`` from ``u_engine.wide_acc[5][16]``,
+1.7 ps), and the thinnest shift path has +4.4 ps
(``u_ingress.work_sample_q[10][9]/SI``). Of the 400 thinnest endpoints, 168
are register inputs and 222 scan inputs.

Not done or not checked
-----------------------

- The free branch's slowest leaf, whose drive point sees a 143 ps slew, is
  still the tree builder's choice.
- The trial clock tree (build/flow_d) ran on a placement made before the
  scan enable tree collected the placer's buffers, so it saw 20 loads there.
  It is kept for the balance figures only.
- The ECO reroutes every net on a touched cell. A rerouted net with many
  loads can come out slower than before, and its new delay is only seen
  after the router, so one ECO round can leave new misses.
