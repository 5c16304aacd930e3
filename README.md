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

Revision B's routed block, with the `ce_` pins at the north-west corner, is in
[runs/route_revb.png](runs/route_revb.png).

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip integration notes are in
[doc/integration.rst](doc/integration.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Every figure below is from one run, `make -k -j3 signoff SIGNOFF_FLAGS=--record` in a fresh clone
of commit c3ecd19 with an empty build folder (runs/release_1.rst). It built revision A from the RTL to
GDS, its views and own checks, then revision B from revision A's database, its views and checks, and
ran the sign-off command on each. Revision A's sign-off run printed `SIGNOFF PASS winchcombe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` and revision B's `SIGNOFF PASS winchcombe_revb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record`, so both revisions are signed off. The run took 4 hours 25 minutes. runs/signoff.csv holds both revisions' recorded
figures.

| target (statement of work) | revision A | revision B | from |
|---|---|---|---|
| core clock 943 ps at SS 0.63 V 100 C, setup uncertainty 28 ps, 5% OCV | setup met, WNS +18.9 ps, extracted | met, WNS +18.9 ps on the same path; `ce_` paths +23.7 ps in the flow | `signoff run`, slack |
| hold at every corner, uncertainty 8 ps | met: +3.7 ps at FF (func, from `ce_data[3]`), +3.9 ps at FF (shift), +9.9 ps at TT, +13.1 ps at SS | met: +5.4 ps at FF (func), +4.3 ps at FF (shift), +10.2 ps at TT, +13.1 ps at SS | `signoff run`, slack |
| scan shift at 10 ns | setup +734.5 ps, hold met at every corner | setup +736.0 ps, hold met at every corner | `signoff run`, slack (mode shift) |
| Liberty slew, capacitance and fanout limits | met; worst slew 266.3 ps at SS against 320 ps | met; worst slew 258.3 ps at SS | `signoff run`, electrical |
| at most 134 cycles per vector (same subband) | 134 | 134 (same RTL) | testbench workload run, `FIGURE vector_cycles` |
| report within 20,000 cycles of the last sample | 15,871 | 15,871 (same RTL) | testbench workload run, `FIGURE report_cycles` |
| about 50,000 cells, `ENGINE_LANES` 3 to 6 | 93,239 synthesised at 3 lanes, 100,983 in the final core | the same cells, none added | runs/synth_lanes.rst, `make final-checks` |
| SLVT at most 32% of cells | 16.7% of the final core cells | the same (no cell resized) | `make final-checks` |
| 2:1 outline, 56% starting utilization | 260.280 x 130.140 um die (33,873 um2), 255.960 x 125.820 um core, 55.98% | the same outline | `make final-checks` (plan check), `signoff run` frozen |
| no region over 65% cell density | 56.7% highest (gap band) | not run (181 cells moved into the top row) | `make final-checks` (plan check) |
| signal routing M1 to M7 | M2 to M7, no overflow, no router fault, no DRC marker outside the kit's stock classes | the same, with 544 nets rerouted by the ECO | `signoff run`, routing and drc |
| static IR drop within 3% per rail, 4 mW per SRAM | 1.63% on VDD (11.4 mV), 1.70% on VSS (11.9 mV); 149.95 mW, SRAMs from their typical Liberty | 1.63% on VDD, 1.70% on VSS; 149.95 mW | `signoff run`, power and ir |
| pins by interface | `ce_` west, `rpt_` east, ring and scan south | `ce_` on the north edge, x 2.172 to 19.452 um, in the same order; all other pins unchanged | plan check (A), `signoff run` frozen (B) |
| I/O budgets: A 377, 358 and 1,600 ps; B 490, 453 and 1,600 ps | met; the sign-off SDC states them and the sdc and clocks checks pass | met; its SDC states them and `make revb-budgets` holds it to them, while the sign-off sdc check holds these ports to revision A's budgets (open, below) | `signoff run`, sdc; `make revb-budgets` |
| full scan, 16 chains | 15 chains of 577 to 578 core flops and chain 15 of 98 ring flops, all flushed on the final netlist | not flushed; equiv proves its netlist equal to revision A's, and frozen finds no logic change | `make final-checks`; `signoff run` equiv |
| function, equivalence, crossings | bench, gatesim (24 runs), coverage, mutants (28 of 30 and 18 of 20), rtl, equiv, crossings and LVS pass | the same checks pass, and equiv proves it equal to revision A's netlist | `signoff run` |
| revision B: at most 1,500 cells added, resized or moved | | 181: 0 added, 0 resized, 181 moved | `signoff run`, goals |
| revision B: clock tree, logic, outline and other pins frozen | | no change outside the 181 excepted `ce_` pins | `signoff run`, frozen |
| revision B: every flop at revision A's place and master | | 8,819 registers, none changed | `make check-flops` |

## Release 1.0

Release 1.0 is commit c3ecd19, the commit that the release run above built from a clean clone. The
commits after it change only documents, run records, the recorded figures and own scripts that
`make signoff` does not run (the formal proofs, the view comparison and `flow/hold_classes.py`), so
`make -k -j3 signoff` from a clean clone of any later commit rebuilds the same stages.

`signoff run --release` was run on both configurations, on the release run's build folder, from
clones of c3ecd19:

| configuration | release run |
|---|---|
| `signoff/winchcombe.toml` | `SIGNOFF PASS winchcombe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`; its record check compared the figures with runs/signoff.csv of c3ecd19, which held those of ff86ee0, and all 17 lay within the bounds |
| `signoff/winchcombe_revb.toml` | `SIGNOFF PASS winchcombe_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults`, run after the make run had recorded revision B's figures, so its record check compared with them (18 of 18 within the bounds) |

The hand-off views of both revisions are built by `make views` and `make revb-views` into
`build/flow/views/` and `build/flow/revb/views/`: GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT
and FF (one corner a session, without chip-side driver or load), a standalone SDC per mode and the
pin table. doc/integration.rst says how to use them and what they leave out.

## What is closed and what is open

Closed: both revisions, signed off by the release run above; the specification, interface, review
and integration documents; the bit-exact reference model with its generated cases; the RTL at
`ENGINE_LANES` = 3, frozen at commit 5bb8023; the testbench, whose twelve runs pass; constraints for
both modes; every stage from synthesis to GDS with the post-route ECO stage; revision B's ECO script;
the hand-off views of both revisions; the formal script on the four surviving mutants, whose seven proofs pass; and CI in 12 minutes
(718 s at b230064, runs/ci.rst).

Open:

- The sign-off command holds revision B's `ce_` and `rpt_` ports to the locked revision A budgets
  (377 and 358 ps) and does not apply revision B's entries of 490 and 453 ps. A layout run with
  480 ps on the `ce_` inputs passed its sdc check (runs/revb.rst). This stands as a `tool:` row in
  `signoff/pending`, and `tests/budget/revb_budgets.sh` (`make revb-budgets`) holds revision B's
  SDC to its budgets in its place. It fails on the 480 ps copy.
- The Liberty views read optimistic against flat timing: by the 5% derate on register paths (5 to
  37 ps), and by 78 to 215 ps for hold at the four handshake outputs, whose minimum clock-to-output
  arc follows the late reset path (runs/views.rst). The integration notes tell the chip to derate
  the arcs and check those outputs flat.
- The routed gated clock branches lie within +26.3 ps of the free branch, 1.3 ps outside the 25 ps
  that the route and ECO reports are held to (runs/release_1.rst). The sign-off clocks check passes.
- The plan check, scan flush, SLVT count and four-state run were not repeated on revision B. Its
  netlist is proved equivalent to revision A's and no cell changed master.
- The design has about 93,000 cells, not the estimated 50,000 (runs/synth_lanes.rst says why).
- DRC is judged on the windows that the command samples (76 of 378), and the SRAM is a black box to
  DRC and LVS, since the kit has no layout for it. Its power and timing rest on a typical-only model,
  so those figures are estimates.
- Mutants 6, 8, 93 and 102 survive the testbench. `tests/formal/mutant_proofs.sh` proves 93 and 102's
  wideband steps and reduces 6 and 8 to proved lemmas with one step read from the RTL. Its
  `core_start` step is a bounded run of 18 clock cycles (tests/formal/README.rst).
- The route and ECO stages print 1,001 STA-1652 warnings on reading their own SPEF, where nodes of
  the scan enable branch nets are taken for pins of the buffers of the same name. Sign-off extracts
  its own parasitics and found every net annotated.
- `make -k -j3 signoff` takes about 4.5 hours on this 15-core machine.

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
| `make views` | revision A's hand-off views: Liberty at SS, TT and FF (one corner a session, no chip-side driver or load), SPEF, a standalone SDC per mode, pin table, GDS, LEF and netlist |
| `make revb` | revision B: `eco/revb.tcl` on revision A's finished database, into `build/flow/revb/` |
| `make revb-views` | the same views of revision B |
| `make check-flops` | every register of revision B at revision A's place and master (`flow/check_flops.py`) |
| `make revb-budgets` | revision B's SDC against its port budgets of 490 and 453 ps (`tests/budget/revb_budgets.sh`) |
| `tests/flops/moved_flop.sh` | moves one register and resizes another in a copy, and expects the flop check to fail |
| `tests/views/compare_views.sh` | port slacks from the Liberty views against flat timing of the netlist and SPEF |
| `make -k -j3 signoff` | both revisions: revision A's finished block, views and `make final-checks`, then its `signoff run`; then revision B's database, views, flop and budget checks and its `signoff run` (`signoff-a`, `signoff-b`) |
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
| `tests/` | own checks and their failing cases: scan flush, four-state run, formal proofs, flop check, budget check, view comparison |
| `signoff/` | sign-off configuration, the specification's locked limits, the IR feed points (generated) and the open misses (`pending`) |
| `runs/` | run table, run records, recorded sign-off figures and the layout pictures |
| `doc/` | specification, interface, integration notes and review |
