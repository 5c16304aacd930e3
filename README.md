# Winchcombe-CSI

Winchcombe-CSI is a Type I single-panel CSI search engine for 32-port NR CSI-RS. It accumulates
channel estimates into Hermitian covariance sets for up to nine subbands, scans every oversampled
2D DFT beam against a polarization-summed wideband set, chooses the rank-2 partner beam and the
co-phasing of each subband, and reports i1, i2 and metrics on a 64-bit stream. It is one flat hard
block in ASAP7 with twenty 128x64 two-port SRAMs, clocked at 1.06 GHz (943 ps) at SS 0.63 V 100 C,
and configured over a 16-bit register ring in its own 250 MHz clock. Revision B is the same block
with its channel-estimate pins on the north edge and tighter port budgets, made by an ECO script on
revision A's finished database.

![routed block, revision A](runs/route.png)

The picture is revision A's block from the release 1.0.1 run (commit f9186e9). Revision B's routed
block from the same run, with the `ce_` pins at the north-west corner, is in
[runs/route_revb.png](runs/route_revb.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The RTL in this tree carries one mend since release 1.0.1, at cf06aa4 (both resets overlapping, below),
and that RTL has no signed-off layout: both clean runs of it stopped in the post-route ECO. The
figures below are those of release 1.0.1, built from the RTL of 5bb8023, which has the fault.

Every figure below is from one run, `make -k -j3 signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit f9186e9, release 1.0.1, with an empty build folder (runs/release_1_0_1.rst). It built
revision A from the RTL to GDS and revision B by its ECO on that database, with both revisions'
views and own checks, ran the sign-off command on each, and exited with status 0 after 3 hours.
Revision A printed `SIGNOFF PASS winchcombe: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` and revision B `SIGNOFF PASS winchcombe_revb: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`. runs/signoff.csv holds the recorded figures of that run,
and runs/release_1_0_1.rst sets them beside release 1.0's and the earlier 1.0.1 attempts'.

| target (statement of work) | revision A | revision B | from |
|---|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | setup met, WNS +20.65 ps, extracted | met, WNS +20.65 ps; `ce_valid` to the beat gate +33.5 ps (flow: +18.4 ps) | `signoff run`, slack |
| hold at every corner, uncertainty 8 ps | met: +5.3 ps at FF (func and shift, a register to a scan input), +14.8 ps at the inputs at FF, +10.5 ps at TT, +13.8 ps at SS | met: +5.4 ps at FF (func and shift), +14.8 ps at the inputs at FF, +10.5 ps at TT, +13.8 ps at SS | `signoff run`, slack |
| scan shift at 10 ns | setup +688.0 ps, hold met at every corner | setup +688.0 ps, hold met at every corner | `signoff run`, slack (mode shift) |
| Liberty slew, capacitance and fanout limits | met; worst slew 257.3 ps at SS against 320 ps | met; worst slew 258.6 ps at SS | `signoff run`, electrical |
| at most 134 cycles per vector (same subband) | 134 | 134 (same RTL) | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | 15,871 (same RTL) | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 93,239 synthesised at 3 lanes, 101,210 in the final core | the same cells, none added | runs/synth_lanes.rst, `make final-checks` |
| SLVT at most 32% of cells | 16.9% of the final core cells | 16.9% | `make final-checks`, `make revb-checks` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die (33,873 um2), 255.960 x 125.820 um core, 55.98% | the same outline | `make final-checks` (plan check), `signoff run` frozen |
| no region over 65% cell density | 56.7% highest (gap band) | 59.8% highest (band east), fill left out, by `make revb-checks` | `make final-checks` (plan check) |
| signal routing M1 to M7 | M2 to M7, no overflow, no router fault, no DRC marker outside the kit's stock classes | the same, with 573 nets rerouted by the ECO | `signoff run`, routing and drc |
| static IR drop within 3% per rail, 4 mW per SRAM | 1.63% on VDD (11.4 mV), 1.70% on VSS (11.9 mV); 149.96 mW, SRAMs from their typical Liberty | 1.63% on VDD, 1.70% on VSS; 149.96 mW | `signoff run`, power and ir |
| pins by interface | `ce_` west, `rpt_` east, ring and scan south | `ce_` on the north edge, x 2.172 to 19.452 um, in the same order; all other pins unchanged | plan check (A), `signoff run` frozen (B) |
| I/O budgets: A 377, 358 and 1,600 ps; B 490, 453 and 1,600 ps | met; the sign-off SDC states them and the sdc and clocks checks pass | met; its SDC states them and `make revb-budgets` holds it to them, while the sign-off sdc check holds these ports to revision A's budgets (open, below) | `signoff run`, sdc; `make revb-budgets` |
| full scan, 16 chains | 15 chains of 577 to 578 core flops and chain 15 of 98 ring flops, all flushed on the final netlist | all sixteen flushed on its final netlist by `make revb-checks`; equiv proves its netlist equal to revision A's | `make final-checks`; `signoff run` equiv |
| function, equivalence, crossings | bench, gatesim (24 runs), coverage, mutants (28 of 30 and 18 of 20), rtl, equiv, crossings and LVS pass | the same checks pass, and equiv proves it equal to revision A's netlist | `signoff run` |
| revision B: at most 1,500 cells added, resized or moved | | 182: 0 added, 1 resized (a threshold-voltage swap), 181 moved | `signoff run`, goals |
| revision B: clock tree, logic, outline and other pins frozen | | no change outside the 181 excepted `ce_` pins | `signoff run`, frozen |
| revision B: every flop at revision A's place and master | | 8,819 registers, none changed | `make check-flops` |

## Release 1.0.1

Release 1.0.1 is commit f9186e9. Its release run (above) built and signed off both revisions, and
`signoff run --release` on that build folder, from another clone of f9186e9, passed on both:
`SIGNOFF PASS winchcombe: 29 passed` with `record 17 of 17 items passed`, and
`SIGNOFF PASS winchcombe_revb: 30 passed` with `record 18 of 18 items passed`. The RTL is still
that of 5bb8023. Against release 1.0 (c3ecd19, runs/release_1.rst), release 1.0.1 changes the
hand-off and the flow:

- Each corner has a late and an early Liberty view with the sign-off derate in the arcs, and
  `make compare-views` and `make revb-compare-views` hold them to flat timing within 1 ps (runs/views.rst).
- The scan enable and clock balance nets are named apart from their buffers, so no stage misreads
  the flow's SPEF, and `make spef-read` and `make revb-spef-read` read each hand-off SPEF into its
  netlist.
- `flow/floorplan.tcl` states the frozen outline, and the plan check holds it.
- The flow SDC lowers the minimum input delays by 11 ps on `clk` and 4 ps on `ring_clk`, the early
  derate of the reference register's arrival that the flow's timer leaves out.
- `make revb-checks` runs the scan flush, SLVT share, plan check and load check on revision B.
- Revision B's hand-off SDCs name revision A's reference registers.
- The flow is repeatable: the scan stitcher deletes its tie cells in name order and removes the
  buffers that stitching leaves driving nothing, and the timing reports take clock branches in name
  order. `tests/netlist/check_loads.sh`, in `make final-checks` and `make revb-checks`, fails on any
  cell but a clock-tree dummy load that drives nothing.
- Revision B's ECO routes the block globally before its repair, takes its port registers in name
  order, keeps the masters of registers and clock gates by dont_use instead of marking them and the
  macros dont_touch, so that OpenROAD may buffer their inputs, repairs slew on the moved nets alone,
  and stops if a frozen cell changed.

After the pin move the flow read +7.0 ps on `ce_valid` to the enable of `u_ingress.u_beat_gate` at SS
(release 1.0: +20.4 ps); one threshold-voltage swap took it to +17.2 ps, and +18.4 ps once rerouted
and extracted. Sign-off read +33.5 ps on the same path.

How far rebuilds move: a second build of f9186e9 beside the release run, at the same thread counts,
gave byte-equal databases at every stage from synthesis through revision A's finished block and
revision B's ECO; the SPEF and GDS files differ only in their dates (runs/release_1_0_1.rst). Two
earlier attempts at release 1.0.1 are recorded there too: 26b795e, whose revision B ECO crashed
OpenROAD, and b721f4d, whose revision B ECO stopped on a lookup error and then, at a7dd9b1, on
RSZ-3006 (a buffer before a dont_touch SRAM pin).

## Both resets overlapping (after release 1.0.1)

With both resets overlapping by less than about one `ring_clk` period, a core released just after
them loaded the configuration that the ring reset had cancelled, and COMMIT read 0x0002. cf06aa4
clears `cfg_sync`'s request `req_q` asynchronously from the ring reset synchronizer's output and
sends no snapshot while that output is low. `req_q` has no scan twin in the kit and is on no scan
chain (specification, Clocks and resets and Test). The `reset_ring` run now ends with a sweep of
both resets, overlapping by 1 ps to 2 ns at random phases, after which COMMIT must read 0 and the
next report must use the default configuration; it fails on the RTL of 5bb8023 and passes on
cf06aa4. On cf06aa4 the twelve bench runs, the sign-off function checks (lock, design, bench,
coverage, mutants, with the same four survivors), the crossings check on the scan-inserted
netlist, the formal proofs, the four-state run and the model tests passed.

Two clean runs of the flow on the mended RTL, at cf06aa4 and at 17f2bd6 (moved to 512a9ff before
its ECO stage), were byte-equal through the route stage. The routed block met setup in the flow's
timing and missed hold by 5.8 ps at FF. The post-route ECO added 41 hold buffers and swapped 27
cells' threshold voltage. Its detailed router stopped with DRT-1231 in the first run. In the
second, the touched nets' route and a route of the whole block from scratch both left the same 7
shorts, six of them at the new hold buffers, so the stage stopped and neither revision was
signed off (runs/reset_overlap.rst).

## What is closed and what is open

Closed: revisions A and B of the RTL of 5bb8023, both signed off by the release 1.0.1 run at
f9186e9 and by `signoff run --release`; the specification, interface, review and integration
documents; the bit-exact reference model with its generated cases; the RTL at `ENGINE_LANES` = 3,
frozen at commit 5bb8023 with one mend at cf06aa4; the testbench, whose twelve runs pass; constraints for both modes; every stage from
synthesis to GDS with the post-route ECO stage, and revision B's ECO; the hand-off views of both
revisions, late and early, held to flat timing within 1 ps; a flow whose stages read their own SPEF
without a warning; a flow whose clean rebuilds give byte-equal databases at every stage; no cell but a
clock-tree dummy load drives nothing; the formal proofs on the surviving mutants, of which the lane
clock gate mutant (8) is proved equivalent outright; and CI within 20 minutes (419 s at 6734bf6, runs/ci.rst).

Open:

- The mended RTL of cf06aa4 has no signed-off layout. `make signoff` on this tree stops in the
  post-route ECO (`flow/eco.tcl`, `flow/eco_route.tcl`) with 7 shorts that neither the touched nets'
  route nor a route of the whole block from scratch removes. Six follow the ECO's new hold buffers'
  nets wherever the legalizer puts the buffers, and one comes from a net rerouted for a
  threshold-voltage swap; the cause was not found (runs/reset_overlap.rst). The delivered views and figures are release 1.0.1's, of the RTL that
  has the fault.
- The sign-off command holds revision B's `ce_` and `rpt_` ports to the locked revision A budgets
  (377 and 358 ps) and does not apply revision B's entries of 490 and 453 ps. A layout run with
  480 ps on the `ce_` inputs passed its sdc check (runs/revb.rst). This stands as a `tool:` row in
  `signoff/pending`, and `tests/budget/revb_budgets.sh` (`make revb-budgets`) holds revision B's
  SDC to its budgets in its place. It fails on the 480 ps copy. Revision B's sign-off run in the release
  1.0.1 run passed its sdc check (21 of 21 items), but 490 ps meets both budgets and its items do
  not name the budget compared, so the row stays. Tried again with signoff 1.6d: an early run with
  460 ps on the `ce_` inputs, on the placed block of cf06aa4, passed its sdc check as well.
- The gated clock branches are balanced within 15 ps at the clock tree stage, but the stage's own
  repair afterwards moves the `u_ingress.u_beat_gate` branch later. After routing it lay +18.2 ps
  from the free branch in the release 1.0.1 run, inside the 25 ps that the route and ECO reports are
  held to, where release 1.0's lay +26.3 ps. A second balance after the
  repair would close it at the cause, but moving a late gate up the tree takes 30 to 40 ps off the
  `ce_` capture clock, more than revision B's `ce_` setup slack in the flow (+18.4 ps in release
  1.0.1, +23.7 ps in release 1.0), so it is not done.
- The early Liberty views keep `write_timing_model`'s output transitions, which come from the latest
  arrival.
- The design has about 93,000 cells, not the estimated 50,000 (runs/synth_lanes.rst says why).
- DRC is judged on the windows that the command samples, and the SRAM is a black box to DRC and LVS,
  since the kit has no layout for it. Its power and timing rest on a typical-only model, so those
  figures are estimates.
- Mutants 6, 8, 93 and 102 survive the testbench, since none changes a port. `tests/formal/mutant_proofs.sh`
  passed all 12 of its proofs on the RTL of cf06aa4, in about 9.5 minutes (tests/formal/README.rst). Mutant 102's proof still takes three
  facts from the RTL: the accumulation never reads the wideband set, the bank array lets an
  accumulation write win over an engine write in the same cycle, and a macro ignores its write
  address and data while its write enable is low. Mutant 6's proof takes the macro's read and write
  behaviour from its model. `core_start` is now a k-induction over 12 cycles, not a bounded run.
- Sign-off's equivalence check compares the revisions with `scan_en` and `test_mode` at 0 and leaves
  the scan outputs out. Revision B's chains are covered by the scan flush of its own netlist instead.
- The flow's and sign-off's slack on revision B's `ce_valid` path differ by 15.1 ps (+18.4 against
  +33.5 ps); each launches the input from its own reference register's clock arrival, and the
  difference was not broken down further.
- `make -k -j3 signoff` took 3 hours 0 minutes at f9186e9 for both revisions, with a second build
  sharing the 15-core machine, and 4 hours 25 minutes at c3ecd19. On this tree it stops in the
  post-route ECO, 1 hour 26 minutes after the start at cf06aa4.

## Building and testing

The tools are the ones on the machine's PATH: Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`),
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 (and one with the klayout module, `$PYTHON_EXE`,
for the GDS), GNU make, and the sign-off command `signoff`, which the project needs for its checks.
Only its SIGNOFF PASS counts as signed off. The ASAP7 views are read where they lie under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the CI run: the flow through an untimed global placement and scan stitching in `build/ci/`, beside the reference model tests, testbench and sign-off function checks (lock, design, bench, coverage, mutants), then the constraint and plan checks and the early sign-off run (419 s at 6734bf6, runs/ci.rst) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan with power grid, scan insertion and placement into `build/flow/` |
| `make route` | clock tree and routing after placement (not part of `make test`) |
| `make eco` | post-route repair on extracted parasitics; the nets it touches are routed with the router's first two iterations, and if violations are left the whole block is routed from scratch, and violations after that stop the stage (`flow/eco.tcl`, `flow/eco_route.tcl`) |
| `make finish` | fill, final database, DEF, netlist, abstract LEF and GDS (`flow/stream.py`) |
| `make views` | revision A's hand-off views: a late and an early Liberty view at each of SS, TT and FF with the sign-off derate in the arcs (one corner a session, no chip-side driver or load), SPEF, a standalone SDC per mode, pin table, GDS, LEF and netlist |
| `make compare-views` | port slacks of the views against flat timing of the netlist and SPEF at every corner, failing on 1 ps of optimism (`tests/views/compare_views.sh`); `make revb-compare-views` for revision B |
| `make spef-read` | reads the hand-off SPEF into the hand-off netlist and fails on a warning or an unannotated loaded net, and on a stage log with STA-1652 (`tests/parasitics/spef_read.sh`); `make revb-spef-read` for revision B |
| `make revb` | revision B: `eco/revb.tcl` on revision A's finished database, into `build/flow/revb/` |
| `make revb-views` | the same views of revision B |
| `make check-flops` | every register of revision B at revision A's place and master (`flow/check_flops.py`) |
| `make revb-budgets` | revision B's SDC against its port budgets of 490 and 453 ps (`tests/budget/revb_budgets.sh`) |
| `make revb-checks` | own checks on revision B's finished block: scan flush, SLVT share, plan check with its pin sides |
| `tests/flops/moved_flop.sh` | moves one register and resizes another in a copy, and expects the flop check to fail |
| `make -k -j3 signoff` | both revisions: revision A's finished block and its `signoff run`, with its views, view comparison, SPEF read and `make final-checks` beside it; then revision B's database and its `signoff run`, with its views, view comparison, SPEF read, flop, budget and own checks (`signoff-a`, `signoff-b`) |
| `make final-checks` | own checks on the finished block: scan flush, SLVT share, four-state run, plan check |
| `make feed-points` | regenerates `signoff/feed_points.toml`, the IR run's supply sources |
| `make route-image` | picture of the routed block |
| `make check` | holds the placed design to the floorplan and scan plan (`flow/check_plan.py`) |
| `tests/formal/mutant_proofs.sh` | proofs that the surviving mutants change no port (SymbiYosys) |
| `flow/hold_classes.py DB` | the clock tree stage's hold cells by what their chains feed |
| `tests/stitch/chain_balance.sh` | runs the scan stitcher on a cut database and expects its chain-balance stop |
| `make early` | `signoff run --early` on the placed database |
| `make scan-flush` | shifts a sequence through all sixteen chains of the placed netlist (Verilator) |
| `make vt-share` | SLVT share of the placed cells against 32% |
| `make xprop` | four-state RTL simulation (Icarus): no unknown control output after reset |

`ENGINE_LANES` (3 to 6) is the top's parameter and a make variable; the design is built at 3.
`build/` may be a link to a scratch folder; every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation model of the SRAM macro with the LEF's pins |
| `tb/` | self-checking testbench and the clock-gate cell model for simulation |
| `model/` | bit-exact Python reference model, its unit tests and the case generator |
| `tests/cases/` | testbench inputs and expected report beats, generated by `model/gen_cases.py` |
| `sdc/` | constraints: `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the view scripts and the own checks |
| `eco/` | revision B's ECO script and its SPEF merge |
| `tests/` | own checks and their failing cases: scan flush, four-state run, formal proofs, flop check, budget check, view comparison, SPEF read |
| `signoff/` | sign-off configuration, the specification's locked limits, the IR feed points (generated) and the open misses (`pending`) |
| `runs/` | run table, run records, recorded sign-off figures and the layout pictures |
| `doc/` | specification, interface, integration notes and review |
