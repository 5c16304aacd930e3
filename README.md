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

Figures are from commit 823f3ea, the frozen RTL (5bb8023) built by `make finish` to GDS and
judged by the whole sign-off run `signoff run signoff/winchcombe.toml` (record in
[runs/signoff_pass.rst](runs/signoff_pass.rst), figures in runs/signoff.csv). The block is one
flat level, so the sign-off command's flat timing is the block's own timing. The run ended
SIGNOFF FAIL on two misses, setup by 6.2 ps and one net's slew, both listed in
`signoff/pending`, so the block is not signed off.

| target (statement of work) | measured | from |
|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | setup WNS -6.2 ps, TNS -20.3 ps (4 endpoints), extracted | `signoff run`, slack |
| hold at every corner, uncertainty 8 ps | met: +1.7 ps at FF, +9.5 ps at TT, +13.5 ps at SS, both modes | `signoff run`, slack |
| scan shift at 10 ns | setup and hold met at every corner | `signoff run`, slack (mode shift) |
| Liberty slew, capacitance and fanout limits | 47 pins over the slew limit at SS (53 at FF), all on one net | `signoff run`, electrical |
| at most 134 cycles per vector (same subband) | 134 | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 93,239 synthesised, 102,172 placed at 3 lanes (nearest count) | runs/synth_lanes.rst, `signoff run` |
| SLVT at most 32% of cells | 16.5% of the final core cells | `make final-checks` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die, 255.960 x 125.820 um core, 55.98% | `make final-checks` (plan check) |
| no region over 65% cell density | 56.8% highest (gap band) | `make final-checks` (plan check) |
| signal routing M1 to M7 | M2 to M7, no global-route overflow, no router or DRC violation beyond the kit's stock classes | `signoff run`, routing and drc |
| static IR drop within 3% per rail, 4 mW per SRAM | 1.63% on VDD, 1.72% on VSS, with each SRAM at 5.84 mW from its Liberty | `signoff run`, power and ir |
| channel estimates west, report east, ring and scan south (revision A) | pins placed so | `make final-checks` (plan check) |
| I/O budgets, revision A (377, 358, 1,600 ps) and B (490, 453 ps) | sign-off SDCs state revision A's and pass the port checks; the flow closes on revision B's | `signoff run`, sdc and clocks |
| full scan, 16 chains | 15 chains of 577 to 578 core flops and chain 15 of 98 ring flops; all 16 flushed on the final netlist | `make final-checks` |
| function, equivalence, crossings | bench, gatesim (24 runs), coverage (99.6% lines, 97.9% branches), mutants (27 of 30, 18 of 20), rtl, equiv, crossings, LVS pass | `signoff run` |

## What is closed and what is open

Closed: the specification, interface, review and integration documents; the bit-exact reference
model with its generated cases; the RTL of every unit at `ENGINE_LANES` = 3, frozen at commit
5bb8023 (doc/spec.rst gives the outline that the frozen netlist yields); the testbench, whose
twelve runs pass; constraints for both modes; every stage from synthesis to GDS and the hand-off
views; and every sign-off check but two.

Open:

- Setup misses by 6.2 ps at SS on four paths from `u_banks.acc_rd_data` into `u_engine.wide_acc`.
  The capturing flops sit behind the wide-accumulator clock gate, whose branch came out 89 ps
  early once routed (runs/signoff_pass.rst).
- 47 to 53 pins break the 320 ps slew limit, all loads of the fanout-86 net of
  `u_engine.w_shift[5][2]`. Timing repair at global route left the net unsplit, and no repair
  ran after it.
- No ECO on the routed database has been written or run yet, and revision B has not started.
- The design has about 93,000 cells, not the estimated 50,000 (runs/synth_lanes.rst says why).
  The locked limits plan 100,000 cells, so the size check allows 150,000.
- DRC is judged on 76 of the die's 378 windows, as the command samples them, and the SRAM is a
  black box to DRC and LVS, since the kit has no layout for it. Its power rests on a
  typical-only model.
- Mutants that survive: a bank read enable without reset and an engine read valid without
  reset (the next access overwrites both), an engine clock gate held open (power only), the
  configuration copy taken again while the request is high (the snapshot does not change then),
  and one bit of the select unit's low adder (below the reported metrics' precision in every
  case run).
- The chain-balance stop in `flow/stitch.tcl` has not been seen to fail (runs/own_checks.rst).
- `make test` takes about 45 minutes, over the 20-minute aim, mostly the timing-driven placement.
  `make -k signoff` takes about three hours on 8 to 12 threads, half of it in detailed routing.

## Building and testing

The tools are the ones on the machine's PATH: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which the project needs
for its checks; only its SIGNOFF PASS counts as signed off. The ASAP7 views are read where they lie under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the CI run: the flow through an untimed global placement and scan stitching in `build/ci/`, beside the reference model tests, testbench and sign-off function checks (lock, design, bench, coverage, mutants), then the constraint and plan checks and the early sign-off run (17 minutes, runs/ci.rst) |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan with power grid, scan insertion and placement into `build/flow/` |
| `make route` | clock tree and routing after placement (not part of `make test`) |
| `make eco` | post-route repair on extracted parasitics, rerouting only the nets it touches (`flow/eco.tcl`) |
| `make finish` | fill, final database, DEF, netlist, abstract LEF and GDS (`flow/stream.py`) |
| `make views` | SPEF and Liberty of the finished block, one corner per session |
| `make -k signoff` | the finished block and its views, `make final-checks`, then the whole `signoff run` |
| `make final-checks` | own checks on the finished block: scan flush, SLVT share, four-state run, plan check |
| `make feed-points` | regenerates `signoff/feed_points.toml`, the IR run's supply sources |
| `make route-image` | picture of the routed block |
| `make check` | holds the placed design to the floorplan and scan plan (`flow/check_plan.py`) |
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
