CI within 20 minutes
====================

``make test`` took 40 to 57 minutes, most of it in timing-driven global
placement, which alone took 2,131 s on 4 threads. CI now stops the flow after
an untimed global placement and scan stitching (``PLACE_STOP=global``, in
build/ci/flow so that its database is never taken for the full flow's), and
runs the function checks beside it. The placement and the function checks
take 4 threads each, then the plan check and the early run run together on
at most 7.

The measured run is ``sh .ci/run`` on a clean clone of commit 298be50 with an
empty HOME, while the release run's clock tree stage (4 threads) shared the
machine::

   start 2026-12-21 06:47:57
   PASS  design       14 of 14 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  bench        16 of 16 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  placement    2 of 2 items passed, 26 s
   constraints: 0 unmatched names, 0 unconstrained endpoints, 0 unclocked registers
   plan check passed
   PASS  exceptions   3 of 3 items passed, 293 s
   PASS  constrained  19 of 19 items passed, 294 s
   PASS  sdc          21 of 21 items passed, 295 s
   ci exit 0 after 1018 s

The run was repeated at commit c444a1e (scan enable leaves of at most 48
loads), again with ``env -i`` and an empty HOME on a clean clone, beside the
release run's synthesis, floorplan and placement on 8 threads. It passed
every check in 851 s::

   start 2026-12-21 11:46:18
   PASS  design       14 of 14 items passed, 11 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  bench        16 of 16 items passed, 71 s
   PASS  mutants      2 of 2 items passed, 471 s
   PASS  placement    2 of 2 items passed, 22 s
   constraints: 0 unmatched names, 0 unconstrained endpoints, 0 unclocked registers
   plan check passed
   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 255 s
   PASS  sdc          21 of 21 items passed, 255 s
   ci exit 0 after 851 s

It was run once more at commit 47e3404, the same way, beside the release
run's route stage, then repairing at global route, and passed every
check in 813 s::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 452 s
   PASS  placement    2 of 2 items passed, 21 s
   PASS  exceptions   3 of 3 items passed, 247 s
   PASS  constrained  19 of 19 items passed, 248 s
   PASS  sdc          21 of 21 items passed, 248 s
   ci exit 0 after 813 s

At b230064, with the release run's records, it passed again in 718 s on an
otherwise idle machine (``PASS  mutants      2 of 2 items passed, 388 s``,
``ci exit 0 after 718 s``).

At 26b795e, the release 1.0.1 commit, it passed in 890 s with an empty
``HOME``, beside the release run's synthesis and placement
(``ci exit 0 after 890 s``). Its plan check read the stated outline::

   PASS floorplan states the frozen core of 466 rows and 4740 sites: set to 466 rows and 4740 sites
   PASS outline as frozen: die 260.280 x 130.140 um, core 255.960 x 125.820 um: die 260.280 x 130.140 um, core 255.960 x 125.820 um

At 65b15e7 (release 1.0.1's commit f9186e9 with its recorded figures),
``.ci/run`` ran on a clean clone with an empty build folder and
``HOME=/nonexistent``, which the script replaces with an empty folder,
beside the release run of revision B (4 jobs). It passed in 427 s; the
load check's own cases ran too (``clean.v passes, dangling.v fails on
clkload1 and place1``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 274 s
   PASS  placement    2 of 2 items passed, 12 s
   constraints: 0 unmatched names, 0 unconstrained endpoints, 0 unclocked registers
   plan check passed
   PASS  sdc          21 of 21 items passed, 115 s
   PASS  exceptions   3 of 3 items passed, 115 s
   PASS  constrained  19 of 19 items passed, 115 s

The script exited with status 0; the 427 s were timed around it.

An earlier run of the same split, before the function checks and the flow
ran side by side, gave these parts (seconds, on a machine under a load of 13
to 16):

=========================================  =======
part                                       seconds
=========================================  =======
synthesis                                  338
floorplan                                  135
scan insertion                             22
global placement and stitching, untimed    239
function checks (mutants about 443)        539
constraint and plan checks                 55
early sign-off run, 6 jobs                 264
=========================================  =======

The lock check is not applicable in a clone, which has no locked copy beside
it. The plan check accepts up to 1% of the cell area under the macros when
``PLACE_STOP=global``, since the placement is not legalized there (0.03% was
measured); it was seen to fail with 2,000 cells moved onto the macros
(1.83%). The routing-layer check reads the grid and pins there, since no
global route exists yet. CI's placement is not timing driven, so it differs
from the full flow's, whose timing-driven placement also keeps the placer's
own buffering.

Runs with the mend of cf06aa4
-----------------------------

``.ci/run`` under ``env -i`` with an empty HOME on a clean clone of bc705b5
(the mended RTL, its test and the document corrections) passed in 467 s,
beside a layout run's clock tree stage, and on a clean clone of 6734bf6
(the ECO routing changes) in 419 s, on an otherwise idle machine::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 276 s
   PASS  placement    2 of 2 items passed, 11 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 106 s
   check-loads cases: PASS (clean.v passes, dangling.v fails on clkload1 and place1)
   real 6m58.505s
   ci exit 0

``.ci/run`` on a clean clone of ef9b4ba (the post-route ECO in sessions of
its own), with an empty HOME and at low priority beside a layout run's
route stage and an ECO trial, passed in 397 s. The later commits change
``eco/revb.tcl``, ``flow/eco.tcl``, documents and ``signoff/pending``, which
CI does not run, except that the sign-off function checks read
``signoff/pending``; CI was not run again on them.

``.ci/run`` under ``env -i`` with an empty HOME on a clean clone of 27ad343
(the release 1.0.2 record) passed in 471 s, beside a ``signoff run --release`` of revision A: the
twelve bench runs, lock, design, bench, coverage and mutants, placement,
constrained, exceptions and sdc passed, and the load check's cases failed
and passed as they should.
