# Winchcombe-CSI

Winchcombe-CSI is a Type I single-panel CSI search engine for 32-port NR CSI-RS. It accumulates
channel estimates into Hermitian covariance sets for up to nine subbands, scans every oversampled
2D DFT beam against a polarization-summed wideband set, chooses the rank-2 partner beam and the
co-phasing of each subband, and reports i1, i2 and metrics on a 64-bit stream. It is one flat hard
block in ASAP7 with twenty 128x64 two-port SRAMs, clocked at 1.06 GHz (943 ps) at SS 0.63 V 100 C,
and configured over a 16-bit register ring in its own 250 MHz clock.

![placed block](runs/place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures are from commit 9394c0d: the testbench and sign-off function checks on its RTL, and
`make place` for the layout (record in [runs/place_3lanes.rst](runs/place_3lanes.rst)).
Timing is at the placement stage with ideal clocks and estimated parasitics, so nothing
below is signed off.

| target (statement of work) | measured | from |
|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | placed WNS -27.4 ps, TNS -0.24 ns (goal for this stage: no worse than -47 ps) | `make place`, runs/place_3lanes.rst |
| hold at FF, uncertainty 8 ps | first routed trial: WNS -19.8 ps at FF (setup -29.1 ps at SS), extracted parasitics | `make route`, runs/cts_trial.rst |
| at most 134 cycles per vector (same subband) | 134 | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 93,006 synthesised, 95,871 placed at 3 lanes (nearest count) | runs/synth_lanes.rst |
| SLVT at most 32% of cells | 14.4% of the placed core cells (19.8% synthesised) | `make vt-share` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die, 255.960 x 125.820 um core, 55.93% | `make check` |
| no region over 65% cell density | 57.0% highest (band east) | `make check` |
| signal routing M1 to M7 | global route on M2 to M7, no overflow on any layer | runs/place_3lanes.rst |
| static IR drop within 3% per rail | not run | |
| channel estimates west, report east, ring and scan south (revision A) | pins placed so, checked by `make check` | flow/check_plan.py |
| I/O budgets, revision A (377, 358, 1,600 ps) and B (490, 453 ps) | the flow closes on revision B's; sign-off SDCs state revision A's | sdc/ |
| full scan, 16 chains | 15 chains of 582 to 583 core flops, chain 15 of 98 ring flops | `make check` |
| sign-off (`signoff run`) | lock, design, bench, coverage (99.6% of lines, 97.9% of branches) and mutants pass; early run on the placed database passes (SIGNOFF PARTIAL); no whole run yet | `make function`, `make early` |

## What is closed and what is open

Closed so far: the specification, interface and review documents; the bit-exact reference
model with its generated cases; the RTL of every unit at `ENGINE_LANES` = 3; the testbench,
whose twelve runs pass; mutants (27 of 30 and 18 of 20 caught); constraints for both modes;
synthesis, floorplan with power grid, scan insertion and placement, with placed setup timing
within the stage's goal and every plan check passing.

Open:

- The block is not signed off. A first clock tree and detailed route (runs/cts_trial.rst) ended
  with no router violations but missed setup by 29.1 ps at SS and hold by 19.8 ps at FF, with 189
  slew misses, because the route stage did no repair. The route stage now repairs on global-route
  parasitics (runs/route_repair.rst: setup -8.4 ps, hold met, no slew misses at global route), but
  its detailed route has not finished in a recorded run. There is no GDS, power, IR or whole
  `signoff run`, so DRC, LVS, IR drop and the signed-off slack are unknown.
- Placed setup still misses by 27.4 ps in the engine's slice multiply (73 endpoints).
- The design has about 93,000 cells, not the estimated 50,000 (runs/synth_lanes.rst says why).
  The locked limits plan 100,000 cells, so the size check allows 150,000.
- Mutants that survive: a bank read enable without reset and an engine read valid without
  reset (the next access overwrites both), an engine clock gate held open (power only), the
  configuration copy taken again while the request is high (the snapshot does not change then),
  and one bit of the select unit's low adder (below the reported metrics' precision in every
  case run).
- The chain-balance stop in `flow/stitch.tcl` has not been seen to fail (runs/own_checks.rst).
- `make test` takes about 45 minutes, over the 20-minute aim, mostly the timing-driven placement.
- The RTL is not frozen, and revision B has not started.

## Building and testing

The tools are the ones on the machine's PATH: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, Python 3, GNU make, and the sign-off command `signoff`, which the project needs
for its checks; only its SIGNOFF PASS counts as signed off. The ASAP7 views are read where they lie under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make test` | the CI run: reference model tests, testbench, sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement with the constraint and plan checks, and the early sign-off run |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan with power grid, scan insertion and placement into `build/flow/` |
| `make route` | clock tree and routing after placement (not part of `make test`) |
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
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records and the layout picture |
| `doc/` | specification, interface and review |
