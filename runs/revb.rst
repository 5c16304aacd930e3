Revision B: trials of the ECO script and the port budgets
=========================================================

Revision B moves the 181 ``ce_`` pins from the west edge to the north edge
above the west strip and takes the final budgets (490 ps on ``ce_``, 453 ps
on ``rpt_``). ``eco/revb.tcl`` runs on revision A's finished database. The
trials ran it outside make, from clones of the repository with the script
changes named below: first on the finished database of the revision A run at
c444a1e, then on the signed-off one of ff86ee0 (release_a2.rst). The last
trial, with the script of dcf923b, routed clean. No whole sign-off run of
revision B has been made.

Pins and port cells
-------------------

The script finds the ``ce_`` ports by name and places them on M5 along the
north edge in their west-edge order, two tracks (0.096 um) apart, centred
over the port registers and held above the west strip::

   frozen: 9870 registers and clock cells, 1080 clock nets
   ce_ pins: 181 at 0.096 um from x 2.172 to 19.452, port registers centred at x 6.928, west strip 2.160 to 27.324
   port cells moved to their pins: 181

Each pin's input buffer moves into the top row below it. With revision B's
budgets in the flow SDC, the worst ``ce_`` setup slack at SS went from
+40.7 ps on revision A's routed parasitics to +16.6 ps with the moved nets
on placement estimates, and hold at FF from +16.0 to +36.7 ps. Repair found
nothing to do, so the ECO touched only the 181 port cells.

Routing: three faults of the script
-----------------------------------

#. The first trial (before this pass) stopped the detailed router in its
   fourth pass with DRT-1231, no access point for
   ``u_ingress.align_shift_q[0][2]/SE``, a pin of an untouched net, with 768
   violations open. The script now also reroutes the nets of every cell
   within one row and one micron of a touched cell. On the c444a1e database
   this found no such cell, since the port cells land in an empty top row.
#. The trial on the c444a1e database read revision A's SPEF from the ECO
   stage, whose names predate the finish stage's renaming of 150 nets
   (``STA-1650 ... net scan_en_leaf_143 not found``). The finish stage now
   writes the final block's SPEF, and revision B reads that.
#. Its detailed router then stopped at once::

      [INFO DRT-0157] Number of guides:     0
      [ERROR DRT-0626] Guide loading failed.

   The script destroyed the touched nets' wires after its global route, and
   on a routed block the global router writes guides only for nets without
   wires (84 of about 103,000 nets got one in a separate test). The wires
   now go first. The next trial loaded 3,550 guides, and after 14
   violations were left its router stopped again with DRT-1231 on the same
   SE pin.
#. Commit dcf923b also reroutes the other nets of every cell on a touched
   net (182 more nets, clock nets excepted). On the signed-off revision A
   database the router then loaded 5,220 guides, went from 1,346 violations
   after the first pass to none after the seventh, and finished in 51
   minutes on 4 threads.

Result of the trial on the signed-off database
----------------------------------------------

The flow's own figures, with revision B's budgets in the flow SDC, on the
route stage's extraction before and a new extraction after::

   before: ce_ slow max slack 40.5 (rst_n to ce_ready) ps
   before: ce_ fast min slack 15.8 (ce_data[3] to u_ingress.beat_data_q[3]/D) ps
   after: slow setup wns 0.0 tns 0.0, fast hold wns 0.0 tns 0.0, slow hold wns 0.0 tns 0.0, fast setup wns 0.0 tns 0.0, slew 0 cap 0
   after: ce_ slow max slack 20.3 (ce_valid to u_ingress.u_beat_gate.u_icg/ENA) ps
   after: ce_ fast min slack 33.8 (ce_ant[1] to u_ingress.beat_ant_q[1]/D) ps
   cells added 0, resized 0, moved 181 (port cells 181), removed 0, nets rerouted 544

=========================  ==================  ==================
figure                     revision A layout   revision B trial
=========================  ==================  ==================
ce\_ setup at SS, ps       +40.5               +20.3
ce\_ hold at FF, ps        +15.8               +33.8
block setup at SS, ps      +20.5 (sign-off)    +20.3
block hold at FF, ps       +3.7 (sign-off)     +5.8
cells touched              -                   181 moved
=========================  ==================  ==================

``flow/check_flops.py`` passed on it: ``check_flops PASS: 8819 registers,
0 changed``. Its GDS streamed with no error.

A partial sign-off run on this database, ``signoff run
signoff/winchcombe_revb.toml --only frozen,goals,equiv,slack,electrical,parasitics,sdc``
(revision B's SDC, against revision A's netlist and finished database),
gave::

   PASS  equiv        6 of 6 items passed, 213 s
   PASS  frozen       7 of 7 items passed, 354 s
           note: pins: frozen.except allows 181 changes
           note: pin_order: frozen.except allows 181 changes
   PASS  electrical   13 of 13 items passed, 666 s
   PASS  parasitics   3 of 3 items passed, 672 s
   PASS  slack        42 of 42 items passed, 674 s

Its timing reports read setup +20.5 ps at SS and hold +5.8 ps at FF in
functional mode, and +4.5 ps of hold at FF in shift mode. The sdc and goals
checks had not finished when this record was written, and the other checks
(drc, lvs, routing, power, ir, bench, gatesim, mutants and the rest) were
not run.

Port budgets: the sign-off command does not bind revision B's
-------------------------------------------------------------

``signoff/winchcombe_revb.toml`` includes the locked limits, which hold
revision A's budgets (377 and 358 ps), and adds revision B's entries. Early
runs (``signoff run --early``) on the placed database of the CI flow at
c444a1e, with the functional SDC swapped by ``-D func_sdc``, gave:

=================================================  =================================
SDC                                                sdc check
=================================================  =================================
sdc/func_revb.sdc (490 ps)                         21 of 21 items passed
490 cut to 460 ps on the ce\_ inputs               21 of 21 items passed
the same, revision B's entries in an include       21 of 21 items passed
listed before the locked limits
the same, with a narrower ``ce_data*`` entry       21 of 21 items passed
490 cut to 370 ps on the ce\_ inputs               failed, see below
=================================================  =================================

::

   FAIL  sdc          20 of 21 items passed, 268 s
           fail input_delay/func: ce_ant[0], ce_ant[1], ce_data[0] and 177 more: [0, 0.37] ns as written at SS (min at most 0, max at least 0.377)

So the check holds these ports to the locked revision A entry and revision
B's tighter entry is not applied.

The looser-SDC run was made again with sign-off 1.6d as a layout run on the
routed trial database of revision B, with a copy of sdc/func_revb.sdc that
has 480 ps on the ``ce_`` inputs::

   signoff run signoff/winchcombe_revb.toml -j 2 -D flow=FLOW -D func_sdc=func_revb_480.sdc --only sdc --out OUT
   PASS  sdc          21 of 21 items passed, 2138 s
   SIGNOFF PARTIAL winchcombe_revb (not signed off): 1 passed; not run: ...

Its audit shows the 480 ps as written (``set_input_delay 480.000000 -clock
clocks:clk -max ... ports:ce_ant[0]``), so the command read the copy and
still passed it. Revision B's entry of 490 ps is not the one that binds. The
project's own check fails on the same copy::

   set_input_delay -max on $ce_inputs: 480 ps, below the budget of 490 ps
   revb_budgets FAIL: func_revb_480.sdc, 4 budgets, 1 misses This stands in signoff/pending as a
``tool:`` row, and ``tests/budget/revb_budgets.sh`` (run by ``make
signoff``) holds the SDC's ``ce_`` and ``rpt_`` maximum delays to 490 and
453 ps instead. It was seen to fail on the 460 ps copy and on sdc/func.sdc.

Not done
--------

- Revision B has not been built by make, and no whole sign-off run of it has
  been made, so the looser-SDC run that the budget table above stands for was
  an early run, not a whole one. Its hand-off views and the comparison of its Liberty view with
  flat timing have not run.
- ``tests/flops/moved_flop.sh`` has shown the flop check failing on a moved
  and a resized register of the CI placement.
