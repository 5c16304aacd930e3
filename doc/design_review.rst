=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it: areas and pin counts
against the floorplan, budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Findings R1 to R10 come from that review, and S1 to S4 from a second reading of
the plan after the engine and the configuration crossing changed. Each row gives the case that fails,
the fix now in the specification, and the test or run that covers it. The testbench runs are named by
their case, the model unit tests are in ``model/test_model.py``, and the plan check is
``flow/check_plan.py`` on the placed design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Subband 2 takes a vector at ``ce_exp`` 0 with samples of 16 and then one at ``ce_exp`` 2 with
       samples of -512. The new products are 16 times too large for the set's exponent, a single
       halving cannot absorb them, and the lane saturates. The four beats of one vector may also carry
       different exponents.
     - high
     - The beats of a vector are aligned to their largest exponent e. Each pass uses
       E' = max(E + f, 2e + c) and shifts the stored entries by E' - E and the products by E' - 2e, so
       no add can overflow. Both candidates are ready before the flag.
     - exponents and gap runs, model unit tests ``test_mixed_beat_exponents_align_to_largest``,
       ``test_rising_exponent_rescales_set`` and ``test_sums_never_wrap``
   * - R2
     - The rank-2 partner was chosen per subband. When subband 0 prefers partner (4,0) and subband 1
       prefers (0,4), the single reported i1 cannot describe subband 1's pair.
     - medium
     - i1,3 is chosen once from the rank-2 metric summed over the subbands with their exponents
       aligned. Only the co-phasing i2 is chosen per subband.
     - partners run, model unit test ``test_partner_sum_aligns_exponents``
   * - R3
     - The report-time budget took the drain as 140 cycles and counted five beams per subband. The last
       vector can arrive during a same-subband pass, which makes the drain 2 x 132 + 2 + 4 = 270, and
       the i1,3 = 0 partner is the chosen beam, so there are four beams.
     - low
     - The budget was redone, and the specification gives it by formula for every lane count.
     - workload run, which ends on two same-subband vectors and prints ``report_cycles`` (15,871 at
       three lanes)
   * - R4
     - With 40,000 cells in 6,856 um2 of central band at 0.134 um2 each, the band is 78% full while
       the strips stay near 20%, and 1,280 read nets cross it.
     - high
     - The central gap is widened to about 40 um, the strips are 15 and 12 um, the bank registers sit in
       the macro channels, the engine lanes go east of centre, and every region is held to 65%
       density after placement.
     - placement run of the four-lane netlist, per-region density in the plan check
   * - R5
     - The IR run would have added 4 mW per SRAM on top of the Liberty's clock-pin energy, loading
       each SRAM with about 9.7 mW instead of the 4 mW assumed.
     - medium
     - No macro power is added. The SRAM clocks are never gated, so each SRAM draws the Liberty's
       5.7 mW, above the 4 mW that the statement of work assumes.
     - sign-off power and ir runs of runs/signoff_pass.rst: 5.84 mW per SRAM in the workload, drop
       1.72% at most
   * - R6
     - The block appeared to take the whole 3% IR budget, leaving nothing for the chip grid above it.
     - medium
     - None to the limit. The 3% is the block's own share, measured from the points where the chip
       grid feeds it, and the block is flat. The integration notes give the feed pitch and the current
       per rail.
     - sign-off ir run with its sources at an assumed 21.6 um M8 pitch (runs/signoff_pass.rst), and
       doc/integration.rst with that pitch and 214 mA per rail
   * - R7
     - A 210 x 105 um core with a 2 um margin gives a 214 x 109 um die, 1.963:1, and 105 um is not a
       whole number of rows.
     - low
     - The core is a whole number of rows and sites inside a margin of eight rows, and the die is
       exactly 2:1, for example 4,850 sites by 477 rows in a 266.220 x 133.110 um die for the
       four-lane netlist.
     - plan check, die ratio, rows and sites, on the placement run
   * - R8
     - After a core reset in mid-occasion the source resumes with subbands 4 to 8 and ``ce_last``.
       Without a start marker the core takes the tail as a new occasion and reports stale sets 0 to 3.
     - medium
     - ``ce_first`` marks an occasion's first beat, and after a core reset the ingress discards beats
       until one carries it. Per-set written bits keep unwritten sets out, and each report starts with
       a header holding an occasion count.
     - reset_core run in mid-occasion and mid-report, malformed and empty runs, model unit tests
       ``test_beats_before_first_are_discarded`` and ``test_resets``
   * - R9
     - ``rst_n`` falls just before an edge while the synchronously reset ``ce_ready`` flop is still 1,
       so a beat is taken by logic in reset. The ring had no ready, so a write during a ring reset was
       lost.
     - medium
     - ``ce_ready`` and ``rpt_valid`` are gated by the core reset synchronizer's asynchronously
       asserted output. ``ring_in_ready`` and ``ring_out_valid`` are gated the same way in the ring
       domain.
     - reset_core and reset_ring runs, each in mid-traffic with an access in the first cycle after the
       reset ends
   * - R10
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no edge through the clock gates, so no
       hold is repaired on chain hops behind them while sign-off times those hops.
     - medium
     - The flow's own SDC leaves ``scan_en`` and ``test_mode`` free, and only the sign-off mode SDCs set
       them by case analysis.
     - shift-mode sign-off timing of runs/signoff_pass.rst (met at every corner, after chain 15's
       ports were timed on ``ring_clk`` in the flow SDC), and the scan flush of all sixteen chains of
       the final netlist
   * - S1
     - The sets held ``h_i conj(h_j)``, the conjugate of the covariance needed. In the (16,1) layout
       with a path ``h_k = exp(-j 2 pi 8 k / 64)``, beam 8 receives the full sum 16, but the quadratic
       form peaks at beam 56, whose received sum is 0. The co-phasing was conjugated too.
     - high
     - The sets accumulate ``conj(h_i) h_j``.
     - model unit tests ``test_review_case_picks_beam_8`` and ``test_flipped_conjugate_is_caught``,
       which compute the received power directly from h and the precoder, and the layout161 run with
       this channel and a second occasion whose paths lie on odd beams
   * - S2
     - The rank-2 evaluation formed only v^H R11 v, v^H R22 v and v^H R12 v per beam, so it could not
       see interference between the layers. A partner with layer powers 2.0 and 2.0 and cross term 2.0
       (determinant 0) outranked one with 2.0 and 1.8 and no cross term (determinant 3.6). For
       i1,3 = 0 the co-phasing terms cancel.
     - high
     - Cross-beam forms X11, X22, Y and Z and a determinant metric per partner and co-phasing. Their
       12 sweeps per subband take 7,128 cycles at three lanes, and the report time stays at 15,871.
     - model unit tests ``test_rank2_gram_matches_float`` and ``test_review_rank2_case``, partners run
   * - S3
     - The core's copy of the configuration could sample ring registers while they changed: a second
       ring write at the same ``clk`` edge as the copy, a ring reset at that moment, or an occasion
       starting between two related writes.
     - medium
     - A COMMIT register, a ring-side snapshot that a ring reset does not clear, and a 4-phase
       request and acknowledge. The core activates its received copy at occasion start, and the
       transfer is repeated after a core reset.
     - reset_ring and ring runs, and the sign-off crossings check on the final netlist
       (runs/signoff_pass.rst)
   * - S4
     - After a reset in mid-packet, the start of the next packet could not be recognized on the report
       stream or on the ring.
     - medium
     - New ports ``rpt_first``, ``ring_in_first`` and ``ring_out_first``. After a reset the ring node
       discards words until a header, and every report starts with ``rpt_first``.
     - reset_core run in mid-report, reset_ring run
