Revision B: trials of the ECO script and the port budgets
=========================================================

Revision B moves the 181 ``ce_`` pins from the west edge to the north edge
above the west strip and takes the final budgets (490 ps on ``ce_``, 453 ps
on ``rpt_``). ``eco/revb.tcl`` runs on revision A's finished database. These
trials ran it on the finished database of the revision A run at c444a1e
(release_a2.rst), outside make, from a clone of 9111606 with the script
changes named below. No sign-off run of revision B has been made.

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
   now go first. The next trial loaded 3,550 guides and its first pass
   ended with 920 violations.

Port budgets: the sign-off command does not bind revision B's
------------------------------------------------------------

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
B's tighter entry is not applied. This stands in signoff/pending as a
``tool:`` row, and ``tests/budget/revb_budgets.sh`` (run by ``make
signoff``) holds the SDC's ``ce_`` and ``rpt_`` maximum delays to 490 and
453 ps instead. It was seen to fail on the 460 ps copy and on sdc/func.sdc.

Not done
--------

- The revision B trial on the corrected revision A database, its sign-off
  run, the hand-off views of revision B, and the check of its flops against
  revision A (``make check-flops``; ``tests/flops/moved_flop.sh`` has shown
  it failing on a moved and a resized register of the CI placement).
