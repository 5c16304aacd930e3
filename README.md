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

The picture is revision A's routed block from the release 1.0.2 run of ede5b0e (runs/release_1_0_2.rst).
Revision B's routed block from the same run, with the `ce_` pins at the north-west corner, is in
[runs/route_revb.png](runs/route_revb.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status: signed off

Both revisions are signed off by one clean run of ede5b0e, release 1.0.2: `make -k -j3 signoff
SIGNOFF_FLAGS=--record` in a fresh clone with an empty build folder (runs/release_1_0_2.rst). Its
sign-off runs printed

    SIGNOFF PASS winchcombe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS winchcombe_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and `runs/signoff.csv` holds their figures. `signoff run --release` of each revision on that
run's build then passed as well, record comparison included. The targets table gives that run's
figures.

The RTL was frozen at 5bb8023 and carries one mend, at cf06aa4: `cfg_sync`'s request `req_q` is
cleared asynchronously by the ring reset synchronizer's output, so that with both resets overlapping a core released
after them keeps the default configuration until the next COMMIT (specification, Clocks and resets).
The `reset_ring` bench run ends with a sweep of both resets overlapping by 1 ps to 2 ns, which
fails on the RTL of 5bb8023.

## Targets and results

| target (statement of work) | revision A | revision B | from |
|---|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | met, WNS +10.2 ps, extracted | met, WNS +10.3 ps; `ce_valid` to the beat gate +25.2 ps in the flow after the ECO | `signoff run`, slack |
| hold at every corner, uncertainty 8 ps | met: +5.0 ps at FF (func and shift), +9.7 ps at TT, +14.3 ps at SS | met: +5.2 ps at FF (func and shift), +9.9 ps at TT, +14.6 ps at SS | `signoff run`, slack |
| scan shift at 10 ns | setup +776.4 ps, hold met at every corner | setup +776.4 ps, hold met at every corner | `signoff run`, slack (mode shift) |
| clock slew at register clock pins, at most 60 ps at TT | 45.3 ps | 45.3 ps | `signoff run`, clocks |
| Liberty slew, capacitance and fanout limits | met; worst slew 257.7 ps at SS against 320 ps | met; worst slew 259.0 ps at SS | `signoff run`, electrical |
| at most 134 cycles per vector (same subband) | 134 | 134 (same RTL) | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | 15,871 (same RTL) | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 92,896 synthesised at 3 lanes (Yosys's count, the 20 SRAMs among them), 101,555 in the final core | the same cells and the one cell that revision B's ECO adds | synthesis log, `make final-checks` |
| SLVT at most 32% of cells | 17.0% of the final core cells | 17.0% | `make final-checks`, `make revb-checks` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die (33,873 um2), 255.960 x 125.820 um core, 55.98% | the same outline | `make final-checks` (plan check), `signoff run` frozen |
| no region over 65% cell density | 56.2% highest (band east) | 59.8% highest (band east), by `make revb-checks` | `make final-checks` (plan check) |
| signal routing M1 to M7 | M2 to M7, no open, short or router fault, no DRC marker outside the kit's stock classes | the same, with 613 nets rerouted by the ECO | `signoff run`, routing and drc |
| static IR drop within 3% per rail, 4 mW per SRAM | 1.70% on VDD (11.9 mV), 1.61% on VSS (11.2 mV); 150.10 mW, SRAMs from their typical Liberty | 1.70% on VDD, 1.61% on VSS; 150.10 mW | `signoff run`, power and ir |
| pins by interface | `ce_` west, `rpt_` east, ring and scan south | `ce_` on the north edge, x 2.172 to 19.452 um, in the same order; all other pins unchanged | plan check (A), `signoff run` frozen (B) |
| I/O budgets: A 377, 358 and 1,600 ps; B 490, 453 and 1,600 ps | met; the sign-off SDC states them and the sdc and clocks checks pass | met; its SDC states them and `make revb-budgets` holds it to them, while the sign-off sdc check holds these ports to revision A's budgets (open, below) | `signoff run`, sdc; `make revb-budgets` |
| full scan, 16 chains | 15 chains of 577 to 578 core flops and chain 15 of 97 ring flops, all flushed on the final netlist | all sixteen flushed on its final netlist by `make revb-checks` | `make final-checks`; `signoff run` equiv |
| function, equivalence, crossings | bench, gatesim (24 runs), coverage, mutants (28 of 30 and 18 of 20), rtl, equiv, crossings and LVS pass | the same checks pass, and equiv proves it equal to revision A's netlist | `signoff run` |
| revision B: at most 1,500 cells added, resized or moved | | 183 in the ECO's count: 1 added, 1 resized, 181 moved | `eco/revb.tcl`; `signoff run`, goals |
| revision B: every flop at revision A's place and master | | 8,819 registers, none changed | `make check-flops` |

## What is closed and what is open

Closed: revisions A and B, signed off by the release 1.0.2 run of ede5b0e; the specification,
interface, review and integration documents; the bit-exact reference model with its generated
cases; the RTL at `ENGINE_LANES` = 3, frozen at 5bb8023 with one mend at cf06aa4; the testbench,
whose twelve runs pass, with the sweep of both resets; constraints for both modes; every stage
from synthesis to GDS with the post-route ECO stage, and revision B's ECO; the hand-off views of
both revisions, late and early, held to flat timing within 1 ps; a flow whose stages read their
own SPEF without a warning; a flow whose clean rebuilds gave byte-equal databases at every stage
compared, from synthesis to both finished blocks, except the placement database; no cell but a clock-tree dummy load drives nothing; the formal
proofs on the surviving mutants, of which the lane clock gate mutant (8) is proved equivalent
outright; and CI within 20 minutes (471 s at 27ad343, runs/ci.rst).

Open:

- The sign-off command holds revision B's `ce_` and `rpt_` ports to the locked revision A budgets
  (377 and 358 ps) and does not apply revision B's entries of 490 and 453 ps: runs with 460 and
  480 ps on the `ce_` inputs passed its sdc check (runs/revb.rst, runs/release_1_0_2.rst). This
  stands as a `tool:` row in `signoff/pending`, and `tests/budget/revb_budgets.sh` (`make
  revb-budgets`) holds revision B's SDC to its budgets in its place; it fails on a 480 ps copy.
- The gated clock branches are balanced within 15 ps at the clock tree stage, and the stage's own
  repair afterwards moves them again; no second balance follows. After routing in the release
  1.0.2 run the widest offset of a gated branch from the free branch is -12.6 ps
  (`u_engine.u_lane_gate`), within the 25 ps that the route and ECO reports are held to.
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
- The flow's and sign-off's slack on revision B's `ce_valid` path differ, since each launches the
  input from its own reference register's clock arrival: in the release 1.0.2 run the flow read +25.2 ps after revision B's
  ECO, and an OpenSTA probe on the sign-off run's SS parasitics with revision B's SDC +34.2 ps. The difference was not broken down
  further.
- `make -k -j3 signoff` took 2 hours 16 minutes at ede5b0e for both revisions, with only short
  probes beside it on the 15-core machine (runs/release_1_0_2.rst).

## Building and testing

The tools are the ones on the machine's PATH: Yosys (with `read_slang`), OpenROAD, OpenSTA (`sta`),
Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 (and one with the klayout module, `$PYTHON_EXE`,
for the GDS), GNU make, and the sign-off command `signoff`, which the project needs for its checks.
Only its SIGNOFF PASS counts as signed off. The ASAP7 views are read where they lie under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the CI run: the flow through an untimed global placement and scan stitching in `build/ci/`, beside the reference model tests, testbench and sign-off function checks (lock, design, bench, coverage, mutants), then the constraint and plan checks and the early sign-off run (471 s at 27ad343, runs/ci.rst) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan with power grid, scan insertion and placement into `build/flow/` |
| `make route` | clock tree and routing after placement (not part of `make test`) |
| `make eco` | post-route repair on extracted parasitics, with a clock buffer for each clock leaf whose register clock pins read over 55 ps at SS; the touched nets are routed with the router's first two iterations, then every net that a violation names is routed again in a session of its own, up to four rounds, and violations after that stop the stage (`flow/eco.sh`) |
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
| `flow/exception_ends.sh DB PREFIX` | the endpoints under each path exception of the sign-off SDCs, for comparing two layouts |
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
