# Winchcombe-CSI

Winchcombe-CSI is a Type I single-panel CSI search engine for 32-port NR CSI-RS. It accumulates
channel estimates into Hermitian covariance sets for up to nine subbands, scans every oversampled
2D DFT beam against a polarization-summed wideband set, chooses the rank-2 partner beam and the
co-phasing of each subband, and reports i1, i2 and metrics on a 64-bit stream. It is one flat hard
block in ASAP7 with twenty 128x64 two-port SRAMs, clocked at 1.06 GHz (943 ps) at SS 0.63 V 100 C,
and configured over a 16-bit register ring in its own 250 MHz clock.

![routed block](runs/route.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from the release run of revision A (runs/release_a2.rst): `make -k signoff
SIGNOFF_FLAGS=--record` in a fresh clone of c444a1e with an empty build folder, resumed twice from
the ECO stage after fixes to that stage, so that its stages match commit ff86ee0 and its sign-off run
read the pending file of 349991f. Its sign-off run printed `SIGNOFF PASS winchcombe: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`, so revision A is signed off at its base budgets. runs/signoff.csv holds the
recorded figures. Revision B has no whole sign-off run yet (runs/revb.rst).

| target (statement of work) | measured | from |
|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | setup met, WNS +20.5 ps (19,159 endpoints), extracted | `signoff run`, slack |
| hold at every corner, uncertainty 8 ps | met: +3.7 ps at FF (shift mode, from `scan_in[14]`), +4.8 ps at FF (func), +8.7 ps at TT, +10.8 ps at SS | `signoff run`, slack |
| scan shift at 10 ns | setup (+736 ps) and hold met at every corner | `signoff run`, slack (mode shift) |
| Liberty slew, capacitance and fanout limits | met; worst slew 265.8 ps at SS against 320 ps | `signoff run`, electrical |
| at most 134 cycles per vector (same subband) | 134 | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 93,239 synthesised at 3 lanes, 100,984 in the final core | runs/synth_lanes.rst, `make final-checks` |
| SLVT at most 32% of cells | 16.7% of the final core cells | `make final-checks` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die (33,873 um2), 255.960 x 125.820 um core, 55.98% | `make final-checks` (plan check) |
| no region over 65% cell density | 56.7% highest (gap band) | `make final-checks` (plan check) |
| signal routing M1 to M7 | M2 to M7, no global-route overflow, no router fault, no DRC marker outside the kit's stock classes | `signoff run`, routing and drc |
| static IR drop within 3% per rail, 4 mW per SRAM | 1.63% on VDD (11.4 mV) and 1.70% on VSS (11.9 mV), with each SRAM's power from its typical Liberty | `signoff run`, power and ir |
| channel estimates west, report east, ring and scan south (revision A) | pins placed so | `make final-checks` (plan check) |
| I/O budgets, revision A (377, 358, 1,600 ps) and B (490, 453 ps) | revision A's sign-off SDCs state its budgets and pass the port checks; the flow closes on revision B's | `signoff run`, sdc and clocks |
| full scan, 16 chains | 15 chains of 577 to 578 core flops and chain 15 of 98 ring flops; all 16 flushed on the final netlist | `make final-checks` |
| function, equivalence, crossings | bench, gatesim (24 runs), coverage, mutants (28 of 30 and 18 of 20), rtl, equiv, crossings and LVS pass | `signoff run` |
| revision B: ce\_ pins north, budgets 490 and 453 ps, at most 1,500 cells touched | trial by hand: 181 cells moved, none added or resized, routed clean, flow's setup +20.3 ps and hold +5.8 ps; no whole sign-off run | runs/revb.rst |

## What is closed and what is open

Closed: revision A, signed off by one `signoff run` at ff86ee0 (above); the specification,
interface, review and integration documents; the bit-exact reference model with its generated
cases; the RTL at `ENGINE_LANES` = 3, frozen at commit 5bb8023; the testbench, whose twelve runs
pass; constraints for both modes; every stage from synthesis to GDS with the post-route ECO stage;
revision A's hand-off views (Liberty at three corners, SPEF, standalone SDCs, pin table); and CI in
14 minutes.

Open:

- Revision B has no sign-off run. `eco/revb.tcl` has been run by hand on the signed-off revision A
  database: it moved the 181 `ce_` pins to the north edge and their 181 port cells, added and resized
  nothing, and routed clean, with `ce_` setup at +20.3 ps and block hold at +5.8 ps on the flow's
  extraction, and the flop check passed. A partial sign-off run on it passed equiv, frozen, slack
  (setup +20.5 ps, hold +4.5 ps), electrical and parasitics (runs/revb.rst). `make signoff` has not
  yet built it, nor its views, and earlier trials of the script stopped in detailed routing
  (DRT-0626, DRT-1231).
- The sign-off command holds revision B's `ce_` and `rpt_` ports to the locked revision A budgets
  and does not apply revision B's tighter entries; `tests/budget/revb_budgets.sh` stands in
  (`signoff/pending`, runs/revb.rst).
- The release run reached its result by resuming from the ECO stage twice, after fixes to that
  stage (runs/release_a2.rst). Every earlier stage is the clean clone's, but no single uninterrupted
  `make signoff` of ff86ee0 or later has been run.
- The Liberty views read 8 to 34 ps optimistic against flat timing on register paths, about the
  5% derate, and 83 to 220 ps optimistic for hold on four handshake outputs, for a reason not found
  (runs/views.rst).
- The routed gated clock branches lay within +25.1 ps of the free branch, 0.1 ps over the 25 ps
  that the route and ECO reports are held to (runs/release_a2.rst).
- The design has about 93,000 cells, not the estimated 50,000 (runs/synth_lanes.rst says why).
- DRC is judged on the windows that the command samples, and the SRAM is a black box to DRC and
  LVS, since the kit has no layout for it. Its power rests on a typical-only model.
- Mutants 6, 8, 93 and 102 survive the testbench. tests/formal/mutant_proofs.sh proves 93
  equivalent at the ports and reduces 6 and 8 to proved lemmas with one step read from the RTL.
  For 102 it proves the wideband lemmas and checks their start condition at the top level in a
  bounded run of 18 clk cycles (tests/formal/README.rst). The whole script passes in under three
  minutes.
- `make -k signoff` takes about five hours on 8 to 12 threads, most of it in the route and ECO
  stages.

## Building and testing

The tools are the ones on the machine's PATH: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which the project needs
for its checks; only its SIGNOFF PASS counts as signed off. The ASAP7 views are read where they lie under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the CI run: the flow through an untimed global placement and scan stitching in `build/ci/`, beside the reference model tests, testbench and sign-off function checks (lock, design, bench, coverage, mutants), then the constraint and plan checks and the early sign-off run (14 minutes at c444a1e, runs/ci.rst) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan with power grid, scan insertion and placement into `build/flow/` |
| `make route` | clock tree and routing after placement (not part of `make test`) |
| `make eco` | post-route repair on extracted parasitics, rerouting only the nets it touches (`flow/eco.tcl`) |
| `make finish` | fill, final database, DEF, netlist, abstract LEF and GDS (`flow/stream.py`) |
| `make views` | revision A's hand-off views: Liberty at SS, TT and FF (one corner a session, no chip-side driver or load), SPEF, a standalone SDC per mode, pin table, GDS, LEF and netlist |
| `make revb` | revision B: `eco/revb.tcl` on revision A's finished database (run by hand so far, runs/revb.rst) |
| `make revb-views` | the same views of revision B |
| `make check-flops` | every register of revision B at revision A's place and master (`flow/check_flops.py`) |
| `make revb-budgets` | revision B's SDC against its port budgets of 490 and 453 ps (`tests/budget/revb_budgets.sh`) |
| `tests/flops/moved_flop.sh` | moves one register and resizes another in a copy, and expects the flop check to fail |
| `tests/views/compare_views.sh` | port slacks from the Liberty views against flat timing of the netlist and SPEF |
| `make -k signoff` | both revisions: revision A's finished block, views and `make final-checks`, then its `signoff run`; then revision B's database, views, flop and budget checks and its `signoff run` (`signoff-a`, `signoff-b`) |
| `make final-checks` | own checks on the finished block: scan flush, SLVT share, four-state run, plan check |
| `make feed-points` | regenerates `signoff/feed_points.toml`, the IR run's supply sources |
| `make route-image` | picture of the routed block |
| `make check` | holds the placed design to the floorplan and scan plan (`flow/check_plan.py`) |
| `tests/formal/mutant_proofs.sh` | proofs that the surviving mutants change no port (SymbiYosys) |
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
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the plan check |
| `signoff/` | sign-off configuration, the specification's locked limits, the IR feed points (generated) and the open misses (`pending`) |
| `runs/` | run table, run records and the layout picture |
| `doc/` | specification, interface, integration notes and review |
