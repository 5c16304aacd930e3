First routed block and whole sign-off run
=========================================

This run takes the 3-lane netlist of place_3lanes (93,006 cells from
synthesis at 3b1e71b) through ``make cts``, ``make route`` and the new finish
stage, and then runs every check of ``signoff run signoff/winchcombe.toml``
on it, in a run of its own folder (``--out build/signoff/dry``, 6 cores). The
clock tree ran on 4 threads and routing on 12, while a second flow shared the
machine, so the times below are long.

Stages
------

The clock tree and the repair after it gave the same figures as the
cts_trial and route_repair runs. Global routing and its repair went as
before, and the detailed route then closed with no violation::

   after repair: slow setup wns -1.0 tns -2.2, fast hold wns 0.0 tns 0.0, ...   (5_cts)
   repaired: slow setup wns -7.4 tns -45.5, fast hold wns 0.0 tns 0.0, ..., slew 0 cap 0   (global route)
   [INFO DRT-0199]   Number of violations = 0.
   routed: slow setup wns -0.5 tns -0.5, fast hold wns 0.0 tns 0.0, ..., slew 36 cap 0
   time detailed_route 63.2 min

The finish stage placed 433,047 filler cells, and ``flow/stream.py`` wrote the
GDS with 17 via cells and no cell without a layout but the SRAM model.

Sign-off
--------

The run ended SIGNOFF FAIL: 24 checks passed, and rtl, slack, clocks and
electrical failed. record failed only because runs/signoff.csv did not exist
yet. DRC found no marker outside the rules that stock blocks break (30,636
markers in those), and LVS traced every pin.

=================  =====================================================================
check              result
=================  =====================================================================
slack              setup at func SS -0.45 ps (one endpoint, ``u_engine.op_im[0][48]`` to
                   ``u_engine.slice_re[2][69]``); hold in shift mode -8.6 ps at SS,
                   -10.5 ps at TT and -10.1 ps at FF, one endpoint, ``scan_in[15]`` to
                   ``u_ring_node.scratch_q[7]/SI``. Functional hold met at every corner.
electrical         slew over the 320 ps limit on 21 pins at SS, 24 at TT and 36 at FF,
                   worst 379 ps at FF, all on one fanout-87 net behind a BUFx24
clocks             clock pin slew 64.0 ps at TT against 60 ps on 11 ring-clock pins
                   (``u_cfg_sync.snapshot_q``), a leaf net with a dummy load
rtl                1,074 of 7,468 registers' next states differ, about 1,400 registers
                   without a partner on either side
ir                 1.64% on VDD and 1.94% on VSS (13.6 mV), against 3%
power              150.1 mW, of which the 20 SRAMs 116.9 mW (5.84 mW each)
=================  =====================================================================

Causes and fixes
----------------

The rtl failure came from synthesis. The memory passes merged each register
array into one wide word before mapping it, so ``work_sample_q[24][18]`` came
out as ``work_sample_q[0][498]``, and FSM extraction recoded pipeline
registers such as the engine's ``s1_weight`` as one-hot. The equiv check
passed, since it compares the layout with the same netlist. flow/synth.tcl
now maps arrays to registers before ``synth`` and runs it with ``-nofsm``.
On that netlist (93,239 cells) rtl and equiv pass in a ``--only`` run, with
744 of 29,514 compare points resting on random cycles.

The shift hold miss is a constraint fault. sdc/flow.sdc timed every scan port
against ``clk``, so the port hops of chain 15, which shifts on ``ring_clk``,
fell under the crossing's hold false path, and the flow never repaired them.
The chain 15 ports are now timed against ``ring_clk``, as in sdc/shift.sdc.

The slew misses appeared only after extraction. The route stage's
``repair_design`` kept a 10% slew margin at global route, and the worst pin
came out 18% over at FF, so the margin is now 25%.

Nothing was changed for the clock slew miss. The leaf net's driver stood
about 30 um from its flops, with a dummy load beside it. In the next pass
(signoff_pass) the ring clock tree came out differently and the clocks check
passed at 44.3 ps, but the cause was not removed.

Per-SRAM power
--------------

The workload run clocks every SRAM at 943 ps. Each SRAM draws 5.84 mW from
the kit's typical-only Liberty (5.71 mW internal, 0.13 mW leakage), which is
above the 4 mW that the statement of work assumes for the IR run, so no macro
power was added.
