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

The picture is revision A's block from the release 1.0.1 run. Revision B's routed block from release
1.0, with the `ce_` pins at the north-west corner, is in [runs/route_revb.png](runs/route_revb.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Revision A's figures below are from one run, `make -k -j3 signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit 26b795e with an empty build folder (runs/release_1_0_1.rst). It built revision A from
the RTL to GDS, with its views and own checks, and ran the sign-off command on it. Revision A's sign-off run printed `SIGNOFF PASS
winchcombe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`.
Revision B's ECO stopped in that run with a crash of OpenROAD, so revision B was not built and the
make run exited with status 2 after 3 hours 41 minutes. The revision B column therefore gives the
figures of release 1.0, from the same command at c3ecd19 (runs/release_1.rst), where revision B
printed `SIGNOFF PASS winchcombe_revb: 28 passed` on a revision A database of that run. Its scan
flush and region density come from `make revb-checks` on that database. runs/signoff.csv holds the
recorded figures, revision A's from release 1.0.1, and runs/release_1_0_1.rst sets them beside
release 1.0's.

| target (statement of work) | revision A | revision B | from |
|---|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | setup met, WNS +17.0 ps, extracted | met, WNS +18.9 ps; `ce_` paths +23.7 ps in the flow | `signoff run`, slack |
| hold at every corner, uncertainty 8 ps | met: +5.3 ps at FF (func and shift, a register to a scan input), +14.6 ps at the inputs at FF, +9.7 ps at TT, +13.7 ps at SS | met: +5.4 ps at FF (func), +4.3 ps at FF (shift), +10.2 ps at TT, +13.1 ps at SS | `signoff run`, slack |
| scan shift at 10 ns | setup +674.5 ps, hold met at every corner | setup +736.0 ps, hold met at every corner | `signoff run`, slack (mode shift) |
| Liberty slew, capacitance and fanout limits | met; worst slew 257.9 ps at SS against 320 ps | met; worst slew 258.3 ps at SS | `signoff run`, electrical |
| at most 134 cycles per vector (same subband) | 134 | 134 (same RTL) | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | 15,871 (same RTL) | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 93,239 synthesised at 3 lanes, 101,167 in the final core | the same cells, none added | runs/synth_lanes.rst, `make final-checks` |
| SLVT at most 32% of cells | 17.1% of the final core cells | 16.7% | `make final-checks` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die (33,873 um2), 255.960 x 125.820 um core, 55.98% | the same outline | `make final-checks` (plan check), `signoff run` frozen |
| no region over 65% cell density | 56.7% highest (gap band) | 59.8% highest (band east), fill left out, by `make revb-checks` | `make final-checks` (plan check) |
| signal routing M1 to M7 | M2 to M7, no overflow, no router fault, no DRC marker outside the kit's stock classes | the same, with 544 nets rerouted by the ECO | `signoff run`, routing and drc |
| static IR drop within 3% per rail, 4 mW per SRAM | 1.63% on VDD (11.4 mV), 1.70% on VSS (11.9 mV); 149.95 mW, SRAMs from their typical Liberty | 1.63% on VDD, 1.70% on VSS; 149.95 mW | `signoff run`, power and ir |
| pins by interface | `ce_` west, `rpt_` east, ring and scan south | `ce_` on the north edge, x 2.172 to 19.452 um, in the same order; all other pins unchanged | plan check (A), `signoff run` frozen (B) |
| I/O budgets: A 377, 358 and 1,600 ps; B 490, 453 and 1,600 ps | met; the sign-off SDC states them and the sdc and clocks checks pass | met; its SDC states them and `make revb-budgets` holds it to them, while the sign-off sdc check holds these ports to revision A's budgets (open, below) | `signoff run`, sdc; `make revb-budgets` |
| full scan, 16 chains | 15 chains of 577 to 578 core flops and chain 15 of 98 ring flops, all flushed on the final netlist | all sixteen flushed on its final netlist by `make revb-checks`; equiv proves its netlist equal to revision A's | `make final-checks`; `signoff run` equiv |
| function, equivalence, crossings | bench, gatesim (24 runs), coverage, mutants (28 of 30 and 18 of 20), rtl, equiv, crossings and LVS pass | the same checks pass, and equiv proves it equal to revision A's netlist | `signoff run` |
| revision B: at most 1,500 cells added, resized or moved | | 181: 0 added, 0 resized, 181 moved | `signoff run`, goals |
| revision B: clock tree, logic, outline and other pins frozen | | no change outside the 181 excepted `ce_` pins | `signoff run`, frozen |
| revision B: every flop at revision A's place and master | | 8,819 registers, none changed | `make check-flops` |

## Release 1.0.1

Release 1.0.1 was to be commit 26b795e, and it is complete for revision A only. The release run
built revision A from a clean clone and signed it off, but revision B's ECO stopped with a crash of
OpenROAD (runs/release_1_0_1.rst), so revision B was not built and its sign-off run did not start.
Release 1.0 (c3ecd19, runs/release_1.rst) is still the last release in which both revisions are
signed off. Commit 26b795e keeps the RTL of 5bb8023 and changes the hand-off and the flow:

- Each corner has a late and an early Liberty view with the sign-off derate in the arcs, and
  `make compare-views` and `make revb-compare-views` hold them to flat timing within 1 ps (runs/views.rst).
- The scan enable and clock balance nets are named apart from their buffers, so no stage misreads
  the flow's SPEF, and `make spef-read` and `make revb-spef-read` read each hand-off SPEF into its
  netlist.
- `flow/floorplan.tcl` states the frozen outline, and the plan check holds it.
- The flow SDC lowers the minimum input delays by 11 ps on `clk` and 4 ps on `ring_clk`, the early
  derate of the reference register's arrival that the flow's timer leaves out.
- `make revb-checks` runs the scan flush, SLVT share and plan check on revision B.
- Revision B's hand-off SDCs name revision A's reference registers.

`signoff run --release` on revision A, on the release run's build folder from another clone of
26b795e, printed `SIGNOFF PASS winchcombe: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
levels, faults`. Its record check compared the figures with release 1.0's, as committed at 26b795e,
and all 17 lay within the bounds. No release run of revision B was made.

The crash came from the resizer's first move in `eco/revb.tcl`, which calls back into a global
router that the session had not yet run. The script now routes the block globally before its repair.
That fix is in a commit after 26b795e, so it is not part of this release. A trial of the fixed script
on the release run's revision A database finished, with one cell swapped and 181 moved. The flop
check and the sign-off command's equiv and frozen checks passed on it, but revision B's views, own
checks and full sign-off run were not run on it.

A second clean run, at b721f4d (runs/release_1_0_1.rst), built revision A again with a repeatable
stitcher and the load check: `SIGNOFF PASS winchcombe: 27 passed`, setup +20.65 ps at SS, hold
+5.3 ps at FF, and `--release` PASS with 28. Revision B's ECO stopped at once on a lookup error in
that commit; its fix (a7dd9b1) then stopped in the ECO's `repair_design` with RSZ-3006, which is not
fixed. Release 1.0.1 is therefore still open, and the table above keeps its figures from the runs it
names.

## What is closed and what is open

Closed: revision A, signed off by the release 1.0.1 run, and revision B, signed off by the release
1.0 run; the specification, interface, review and integration documents; the bit-exact reference
model with its generated cases; the RTL at `ENGINE_LANES` = 3, frozen at commit 5bb8023; the
testbench, whose twelve runs pass; constraints for both modes; every stage from synthesis to GDS with
the post-route ECO stage; the hand-off views, late and early, held to flat timing within 1 ps
(revision A's in the release 1.0.1 run, and revision B's built from release 1.0's database); a
flow whose stages read their own SPEF without a warning; the formal proofs on the surviving mutants,
of which the lane clock gate mutant (8) is now proved equivalent outright; and CI in 15 minutes (890
s at 26b795e, runs/ci.rst).

Open:

- Revision B is not built by the release 1.0.1 flow: its ECO stops with an OpenROAD crash whenever
  its repair has a move to make (runs/release_1_0_1.rst). The fix is committed after the release commit and has been tried through
  the ECO stage only. Revision B's own checks (`make revb-checks`) and view comparison were run on release 1.0's revision B database only, where
  they passed (runs/own_checks.rst, runs/views.rst).
- The sign-off command holds revision B's `ce_` and `rpt_` ports to the locked revision A budgets
  (377 and 358 ps) and does not apply revision B's entries of 490 and 453 ps. A layout run with
  480 ps on the `ce_` inputs passed its sdc check (runs/revb.rst). This stands as a `tool:` row in
  `signoff/pending`, and `tests/budget/revb_budgets.sh` (`make revb-budgets`) holds revision B's
  SDC to its budgets in its place. It fails on the 480 ps copy. Revision B's sign-off run did not
  start in the release 1.0.1 run. `signoff run signoff/winchcombe_revb.toml --only sdc` with signoff
  1.6d on release 1.0's revision B passed 21 of 21 items, but 490 ps meets both budgets and its items
  do not name the budget compared, so the row stays.
- The gated clock branches are balanced within 15 ps at the clock tree stage, but the stage's own
  repair afterwards moves the `u_ingress.u_beat_gate` branch later (+3.4 to +14.7 ps in this run,
  +21.2 ps in release 1.0). After routing it lay +18.1 ps from the free branch, inside the 25 ps that
  the route and ECO reports are held to, where release 1.0's lay +26.3 ps. A second balance after the
  repair would close it at the cause, but moving a late gate up the tree takes 30 to 40 ps off the
  `ce_` capture clock, more than revision B's `ce_` setup slack in the flow (+23.7 ps in release 1.0,
  +10.1 ps in the trial of the fixed ECO), so it is not done.
- Clean rebuilds at b721f4d were byte-equal through the clock tree stage and the route stage's global
  route and repair, and the detailed router's first pass matched (25,894 violations); later stages
  were not compared (runs/release_1_0_1.rst). The stitcher's tie cells are now taken in name order.
- Revision B's ECO on a b721f4d database stops in `repair_design` (RSZ-3006, a buffer before a
  dont_touch SRAM pin on a net outside the moved ones); not traced or fixed.
- The early Liberty views keep `write_timing_model`'s output transitions, which come from the latest
  arrival.
- The design has about 93,000 cells, not the estimated 50,000 (runs/synth_lanes.rst says why).
- DRC is judged on the windows that the command samples, and the SRAM is a black box to DRC and LVS,
  since the kit has no layout for it. Its power and timing rest on a typical-only model, so those
  figures are estimates.
- Mutants 6, 8, 93 and 102 survive the testbench, since none changes a port. `tests/formal/mutant_proofs.sh`
  passes all 13 of its checks (1,024 s, tests/formal/README.rst). Mutant 102's proof still takes three
  facts from the RTL: the accumulation never reads the wideband set, the bank array lets an
  accumulation write win over an engine write in the same cycle, and a macro ignores its write
  address and data while its write enable is low. Mutant 6's proof takes the macro's read and write
  behaviour from its model. `core_start` is now a k-induction over 12 cycles, not a bounded run.
- Sign-off's equivalence check compares the revisions with `scan_en` and `test_mode` at 0 and leaves
  the scan outputs out. Revision B's chains are covered by the scan flush of its own netlist instead.
- `make -k -j3 signoff` took 3 hours 41 minutes at 26b795e without revision B, and 4 hours 25 minutes at c3ecd19 with it, on this 15-core machine.

## Building and testing

The tools are the ones on the machine's PATH: Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`),
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 (and one with the klayout module, `$PYTHON_EXE`,
for the GDS), GNU make, and the sign-off command `signoff`, which the project needs for its checks.
Only its SIGNOFF PASS counts as signed off. The ASAP7 views are read where they lie under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the CI run: the flow through an untimed global placement and scan stitching in `build/ci/`, beside the reference model tests, testbench and sign-off function checks (lock, design, bench, coverage, mutants), then the constraint and plan checks and the early sign-off run (12 minutes at b230064, runs/ci.rst) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan with power grid, scan insertion and placement into `build/flow/` |
| `make route` | clock tree and routing after placement (not part of `make test`) |
| `make eco` | post-route repair on extracted parasitics, rerouting only the nets it touches (`flow/eco.tcl`) |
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
