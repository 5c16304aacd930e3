=========================
Winchcombe-CSI
=========================

Winchcombe-CSI finds the Type I single-panel precoder for 32-port NR CSI-RS. It accumulates channel
estimates into Hermitian covariance sets for up to nine subbands, scans every oversampled 2D DFT beam
against a polarization-summed wideband set, chooses the rank-2 partner beam and the co-phasing of each
subband, and sends the result as a short report. It is one flat hard block in ASAP7 with about 50,000
placed cells and twenty 128x64 two-port SRAMs, clocked at 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.
The configuration arrives on a 16-bit register ring in its own 250 MHz clock.

Revision A is the block as first placed. Revision B moves the channel-estimate pins to the north edge
and is built as an ECO on revision A's routed database. The ports, registers and stream formats are
given in the interface document, and the engine's arithmetic in this one.

.. list-table:: Main targets
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 943 ps at SS 0.63 V 100 C, hold also at FF, uncertainty 28 ps setup and 8 ps hold
   * - Ring clock ``ring_clk``
     - 4 ns, asynchronous to ``clk``
   * - Scan shift
     - both clocks at 10 ns
   * - Vector rate (``vector_cycles``)
     - at most 134 cycles per vector for sustained same-subband traffic
   * - Report time (``report_cycles``)
     - at most 20,000 cycles from the last accepted sample to the last report beat
   * - Vt mix
     - LVT unrestricted, SLVT at most 32% of cells
   * - Routing
     - signals on M1 to M7, M8 and M9 left to the chip grid
   * - Static IR drop
     - at most 3% per rail

Data flow and units
===================

An occasion runs from a beat marked ``ce_first`` to a beat marked ``ce_last``. During accumulation
each 32-port vector arrives as four beats of eight ports, is aligned to one exponent in a vector
buffer, and its 528 upper-triangle products are added into the set of its subband, four entries per
cycle, 132 cycles per vector. After the last vector's pass the engine builds the wideband set, scans
the beams, evaluates the chosen group on every subband, and the report unit sends 2 + ``num_subbands``
beats.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12

   * - Unit (module)
     - Job
     - Planned cells
   * - ``ce_ingress``
     - skid buffer, beat checks and assembly, beat alignment, two vector buffers, PRB to subband
       mapping
     - 4,000
   * - ``accum_ctrl``
     - pass schedule, word addresses, same-subband gap, per-set exponent, scale flag and written bit
     - 1,500
   * - ``accum_lane`` x4
     - 10x10 complex product, alignment shifts, add, square-type region detector
     - 12,000
   * - ``bank_array``
     - twenty ``sram_2p_128x64`` wrappers, per-bank read and write registers, row select registers
     - 6,000
   * - ``qf_engine``
     - wideband build, co-array sums, phase coefficient table, ``ENGINE_LANES`` complex multiply
       lanes, adder tree, form accumulators
     - 20,000 at four lanes
   * - ``select_unit``
     - beam argmax, rank-1 co-phasing, rank-2 determinants, partner choice
     - 3,000
   * - ``report_tx``
     - report beats and output registers
     - 1,000
   * - ``ring_node``, ``cfg_sync``
     - ring protocol and registers in ``ring_clk``, configuration snapshot and handshake, status
       synchronizers
     - 2,000
   * - ``seq_ctrl``
     - occasion sequencing, engine start, busy flags, occasion count
     - 500
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_2p_128x64``
     -

The total of 50,000 cells is an estimate. It is counted at the first synthesis, and ``ENGINE_LANES``
(default 4) is then set within 3 to 6 to come nearest to it. The bank array with the accumulation lanes
is the hardest part, because the read-modify-write loop and the scale decision must close inside the
same-subband gap. The engine's read select and first adder levels come next.

Number format
=============

Samples
-------

A sample part is a 10-bit two's complement number, and every beat carries a block exponent
``ce_exp`` (0 to 15), so a part x stands for x * 2^ce_exp. The four beats of a vector are aligned to
the largest of their exponents, e. A part of a beat with exponent eb is replaced by
``round_shift(x, e - eb)``, where ``round_shift(x, 0) = x`` and ``round_shift(x, s) = (x + 2^(s-1)) >>> s``
for s of 1 or more. For s of 10 or more the result is 0. The result always fits 10 bits.

Products
--------

Ports are numbered 8g + k for port k of group g. Ports 0 to 15 are polarization A and 16 to 31
polarization B. The set accumulates ``R_ij = conj(h_i) * h_j`` for i <= j. With h = a + jb this is
Re = ai aj + bi bj and Im = ai bj - bi aj. Both parts lie in [-2^19, 2^19], so the product P is a
21-bit signed number per part, and the imaginary part of a diagonal product is exactly 0.

We need ``conj(h_i) h_j`` and not ``h_i conj(h_j)`` because the received power of a precoder v is
``|sum_p h_p v_p|^2 = v^H R v`` only with this order. Take the (16,1) layout and a single path
``h_p = exp(-j 2 pi 8 p / 64)``. Beam 8 has ``v_p = exp(j 2 pi 8 p / 64)`` and receives the sum 16.
With the other order the quadratic form peaks at beam 56, whose received sum is 0.

Entries and the block exponent
------------------------------

An entry holds a 16-bit two's complement mantissa per part. A set has one exponent E (6 bits, 0 to
63), a scale flag f and a written bit, so an entry m stands for m * 2^E in units of the sample LSB
squared. The constant c = 5 places a full-scale product at half of the entry's full scale. Shifts of
entries and products are arithmetic right shifts without rounding, ``shr(x, s) = x >>> s``. A shift by
the operand's width or more gives 0 or -1 by sign.

Each vector makes one pass over the set of its subband, with e its vector exponent:

#. If the set is not yet written in this occasion, E' = 2e + c and the stored entries count as 0.
#. Otherwise E' = max(E + f, 2e + c), clamped to 63.
#. Every entry becomes ``shr(old, E' - E) + shr(P, E' - 2e)``, added as 16-bit two's complement.
#. The square-type detector of the thesis on multi-region conditional block scaling, section 4.2.1.2,
   checks every result part r. It lies outside the square when r[15] differs from r[14], that is when
   r >= 2^14 or r < -2^14. The next pass's f is the OR over all 1,056 result parts of this pass.
#. The set stores E = E', the new f, and written = 1.

The start of an occasion clears every written bit and flag. Both candidates for E' are known while
the vector waits in its buffer, so only f arrives late, and it merely selects between them.

**No overflow.** The shift of P is E' - 2e, which is at least c = 5, so ``shr(P, E' - 2e)`` lies in
[-2^14, 2^14]. If E' = E then f was 0, so every stored part passed the detector and lies in
[-2^14, 2^14 - 1]. If E' > E every stored part is shifted by 1 or more and lies in the same range.
The sum therefore lies in [-2^15, 2^15 - 1] and fits. The only case the proof does not cover is the
clamp, E = 63 with f = 1, where the add wraps. Reaching it takes at least about 2^28 full-scale
vectors on one set in one occasion, so we accept it.

Example (one diagonal entry of subband 2). The first vector has ``ce_exp`` 0 and samples of 16 + j0,
so e = 0, E' = 5, P = 256 and the entry is ``shr(256, 5) = 8``. The next vector has ``ce_exp`` 2 and
samples of -512 + j0, so e = 2 and E' = max(5 + 0, 9) = 9. The entry becomes
``shr(8, 4) + shr(262144, 5) = 0 + 8192``, which stands for 8192 * 2^9, and f stays 0. Without the
rule the product would have been 16 times too large for the set's exponent.

Memories and word map
=====================

Each bank is a ``fakeregfile_128x64`` behind the ``sram_2p_128x64`` wrapper. It is 8.36 x 33.6 um with
one read and one write port, both clocked by ``clk``, a synchronous read with one cycle of latency,
and every pin on the M4 west edge. Its Liberty is typical-only. The write mask is tied to all ones
because a read-modify-write always writes both entries of a word.

Sets 0 to 8 are the subband sets with 528 entries each, and set 9 is the wideband set with 136. The
entry order n within a subband set is as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 20 60

   * - Entries n
     - Block
     - Order
   * - 0 to 135
     - R11, ports 0 to 15
     - upper triangle, row-major: (0,0), (0,1) ... (0,15), (1,1) ... (15,15)
   * - 136 to 271
     - R22, ports 16 to 31
     - the same order on local indices 0 to 15
   * - 272 to 527
     - R12
     - n = 272 + 16 i + j for port i (0 to 15) and port 16 + j

The wideband set uses the R11 order on local indices. Word w of a set holds entry 2w in bits [31:0]
and entry 2w + 1 in bits [63:32], with the real part in the low 16 bits of each half. A subband set is
264 words and the wideband set 68.

Word w lies in row ``w & 1`` (0 is the north row, banks 0 to 9, and 1 the south row, banks 10 to 19)
at row index ``r = base(s) + (w >> 1)``, with ``base(s) = 132 s`` for s = 0 to 8 and ``base(9) = 1188``.
Row index r lies in bank ``r mod 10`` of its row at address ``r div 10``. Consecutive row indices
therefore sit in different banks. Each row holds 9 x 132 + 34 = 1,222 of its 1,280 words, and the
highest row index is 1221 (bank 1, address 122).

.. list-table:: Set bases as (bank, address)
   :header-rows: 1

   * - s0
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - s9
   * - (0,0)
     - (2,13)
     - (4,26)
     - (6,39)
     - (8,52)
     - (0,66)
     - (2,79)
     - (4,92)
     - (6,105)
     - (8,118)

For example entry 300 of subband 3 is the R12 term of ports 1 and 28. It is the low half of word 150,
which lies in the north row at row index 396 + 75 = 471, so in SRAM instance 1 at address 47. Bank b of
the south row is SRAM instance 10 + b.

Accumulation timing
===================

A pass on set s takes 132 cycles. In its cycle t (0 to 131) lanes 0 and 1 update entries 4t and
4t + 1 (north word 2t), and lanes 2 and 3 update entries 4t + 2 and 4t + 3 (south word 2t + 1). Both rows
use row index base(s) + t, so each row has one read stream and one write stream and no bank is read or
written twice in a cycle. The product is computed alongside the read.

.. list-table:: Read-modify-write of one word
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - address from ``accum_ctrl``'s counter flops
   * - 2
     - bank read address register, SRAM read
   * - 3
     - SRAM data to the row select register
   * - 4
     - alignment shifts, add and detect, into the bank write register
   * - 5
     - SRAM write

A vector for another subband may start its pass in the cycle after the previous pass's last cycle. A
vector for the same subband as the pass in progress, or the one just finished, starts at the earliest
after two idle cycles. Its first add then comes three cycles after the previous pass's last add, which
leaves two cycles to register the detector outputs, OR them into the flag and select E'. Sustained
same-subband traffic therefore takes 132 + 2 = 134 cycles per vector, and the workload run measures
this as ``vector_cycles``.

The schedule never reads and writes one SRAM address in the same cycle. With the two-cycle gap the
nearest case is the write of word 131 of a pass and the read of word 0 of the next one, which are
different row indices. The wrapper asserts the rule in simulation.

Engine
======

Beams and phase indices
-----------------------

The layout code selects (N1, N2) = (4,4) for code 0, (8,2) for code 1 and (16,1) for code 2. Code 3
acts as code 0. O1 = 4, and O2 = 4 if N2 > 1, else 1. A beam (l, m) has l in [0, O1 N1) and m in
[0, O2 N2), and its index is ``b = l (O2 N2) + m``, so there are 256, 256 and 64 beams. Local port p
(0 to 15) has ``n1 = p div N2`` and ``n2 = p mod N2``. Following TS 38.214, section 5.2.2.2.1, the
unnormalized beam vector is ``v_p = exp(j 2 pi k / 64)`` with the phase index

``k(l, m, p) = (l n1 (64 / (O1 N1)) + m n2 (64 / (O2 N2))) mod 64``

which is 4 (l n1 + m n2) for (4,4), 2 l n1 + 8 m n2 for (8,2) and l n1 for (16,1).

The coefficient table holds ``t(k) = (cs(k), sn(k))`` with ``cs(k) = round(16384 cos(2 pi k / 64))``
and ``sn(k) = round(16384 sin(2 pi k / 64))`` as 16-bit signed values. No value is an exact half, so
the rounding mode does not matter. Every product of an integer with t(k) is exact, and
``Re(X t) = Xr cs - Xi sn``.

Wideband set
------------

Let n_w be the number of written subband sets among 0 to ``num_subbands`` - 1. If n_w = 0 the engine
is skipped and an empty report is sent. Otherwise Emax is the largest E_s of the written sets,
``g = ceil(log2(2 n_w))`` (1, 2, 3, 3, 4, 4, 4, 4, 5 for n_w = 1 to 9) and Ew = min(63, Emax + g).
For each wideband entry n (0 to 135), per part,

``acc = sum over written s, ascending, of shr(R11_s[n], Emax - E_s) + shr(R22_s[n], Emax - E_s)``

``W[n] = shr(acc, g)``

The sum of 2 n_w terms of 16 bits is exact in 21 bits, and the shift by g brings it back to 16 bits.
W is written to set 9.

Co-array and beam scan
----------------------

The phase of ``conj(v_i) v_j`` depends only on the index differences ``d1 = n1_j - n1_i`` and
``d2 = n2_j - n2_i``, so the scan needs one sum per difference class instead of all 136 entries. The
classes of the pairs i < j are listed with d1 ascending, then d2 ascending from -(N2 - 1) to N2 - 1,
leaving out d1 = 0 with d2 <= 0. There are 24 classes for (4,4), 22 for (8,2) and 15 for (16,1). For
class c the engine forms ``C_c``, the exact complex sum of W[n] over the off-diagonal entries of the
class, and the trace T, the sum of Re W[n] over the diagonal.

For every beam b in ascending order

``Q_b = 16384 T + 2 * sum over classes c of Re(C_c t(k_c))``,
``k_c = (l d1 (64 / (O1 N1)) + m d2 (64 / (O2 N2))) mod 64``

which is exactly 16384 v^H W v. It fits 42 bits signed. The chosen beam b0 = (l0, m0) is the argmax,
the lowest b on ties, and Qmax = Q_b0.

Partners
--------

The rank-2 partner beams follow TS 38.214, section 5.2.2.2.1, for the index i1,3.

.. list-table::
   :header-rows: 1

   * - Layout
     - i1,3 = 0
     - 1
     - 2
     - 3
   * - (4,4)
     - (0,0)
     - (O1,0)
     - (0,O2)
     - (O1,O2)
   * - (8,2)
     - (0,0)
     - (O1,0)
     - (0,O2)
     - (2 O1,0)
   * - (16,1)
     - (0,0)
     - (O1,0)
     - (2 O1,0)
     - (3 O1,0)

Beam k (k = 0 to 3) is ``((l0 + k1) mod O1 N1, (m0 + k2) mod O2 N2)``, so beam 0 is b0 itself.

Per-subband forms
-----------------

For each written subband s in ascending order the engine forms exact integer sums over that set's
stored entries. Let ``k_p`` be the phase index of beam k at local port p and ``0_p`` that of beam 0.
A diagonal entry contributes ``16384 Re R``. An off-diagonal entry R_ij is an upper-triangle entry, and
the lower one is its conjugate.

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Form
     - Beams
     - Sum
     - Meaning / 16384
   * - A11(k)
     - 0 to 3
     - over R11: diagonal terms, and ``2 Re(R_ij t(k_j - k_i))`` for i < j
     - v_k^H R11 v_k
   * - A22(k)
     - 0 to 3
     - the same over R22
     - v_k^H R22 v_k
   * - C(k)
     - 0 to 3
     - over R12: ``R_ij t(k_j - k_i)``, complex
     - v_k^H R12 v_k
   * - X11(k)
     - 1 to 3
     - over R11: ``R_ij t(k_j - 0_i)``, plus ``conj(R_ij) t(k_i - 0_j)`` for i < j
     - v_0^H R11 v_k
   * - X22(k)
     - 1 to 3
     - the same over R22
     - v_0^H R22 v_k
   * - Y(k)
     - 1 to 3
     - over R12: ``R_ij t(k_j - 0_i)``
     - v_0^H R12 v_k
   * - Z(k)
     - 1 to 3
     - over R12: ``R_ij t(0_j - k_i)``
     - v_k^H R12 v_0

For k = 0 we take X11(0) = A11(0), X22(0) = A22(0) and Y(0) = Z(0) = C(0). Every form is below 2^38 and
is held in a 42-bit signed accumulator.

Rank 1
------

The rank-1 precoder is [v_0; phi v_0] with phi = j^n. Its power is

``P(n) = A11(0) + A22(0) + 2 Re(j^n C(0))``

where ``Re(j^n C)`` is Cr, -Ci, -Cr and Ci for n = 0 to 3. The subband's rank-1 i2 is the argmax of
P(n), the lowest n on ties, and P1 is its value.

Rank 2
------

The two layers are ``w1 = [v_0; phi v_0]`` and ``w2 = [v_k; -phi v_k]`` with phi = j^n and n in {0, 1}.
A rank-2 choice is only as good as the two layers are separable, so we rank partners by the
determinant of the 2x2 matrix ``G = [w1 w2]^H R [w1 w2]`` and not by the layer powers alone. For
example a partner with layer powers 2.0 and 2.0 and cross term 2.0 has determinant 0, while one with
2.0 and 1.8 and no cross term has 3.6, and only the determinant puts the second one first.

* ``g11 = P(n)``
* ``g22 = A11(k) + A22(k) - 2 Re(phi C(k))``
* ``g12 = X11(k) - X22(k) - phi Y(k) + conj(phi) conj(Z(k))``, that is for n = 0
  Re = X11r - X22r - Yr + Zr and Im = X11i - X22i - Yi - Zi, and for n = 1
  Re = X11r - X22r + Yi - Zi and Im = X11i - X22i - Yr - Zr.

Each of g11, g22, Re g12 and Im g12 is truncated to ``a' = shr(a, 16)``, which fits 26 bits signed, and

``det(k, n) = g11' g22' - g12r'^2 - g12i'^2``

is exact in 54 bits. For subband s, ``d_s(k)`` is the larger of det(k, 0) and det(k, 1), and
``best_n_s(k)`` the n that gives it, 0 on ties. The partner is one wideband choice:

``S_k = sum over written s, ascending, of shr(d_s(k), 2 (Emax - E_s))``

with the shift clamped at 63 and the sum exact in 58 bits. i1,3 is the argmax of S_k, the lowest k on
ties, Smax = S_i1,3, and the rank-2 i2 of subband s is best_n_s(i1,3). The report fields are given in
the interface document.

Report time
===========

``report_cycles`` runs from the last accepted sample to the acceptance of the report's last beat. It
is measured in the workload run with nine subbands, the (4,4) layout and 256 beams, ending on two
same-subband vectors, and must not exceed 20,000. The engine reads two words (four entries) per cycle,
one per row, and L = ``ENGINE_LANES`` products are formed per cycle. For more than four lanes the bank
array provides a second read stream per row.

.. list-table:: Report-time budget, (4,4) layout, nine subbands (cycles from the RTL schedule to be filled in)
   :header-rows: 1
   :widths: 26 40 12 22

   * - Step
     - Formula
     - L = 4
     - RTL schedule
   * - drain, last vector arriving during a same-subband pass
     - 2 x 132 + 2 + 4
     - 270
     - *to be filled*
   * - wideband set, R11 and R22 of nine sets at two words per cycle
     - 9 x 34 x 2
     - 612
     - *to be filled*
   * - co-array sums and trace
     - overlapped with the wideband build, or 34 if W is read back
     - 0 to 34
     - *to be filled*
   * - beam scan, 256 beams, 24 classes
     - 256 x ceil(24 / L)
     - 1,536
     - *to be filled*
   * - per-subband forms, 20 sweeps of 136 and 10 of 256 products
     - 9 x (20 x ceil(136 / L) + 10 x ceil(256 / L))
     - 11,880
     - *to be filled*
   * - determinants, partner sums, argmax
     - 8 determinants per subband
     - 
     - *to be filled*
   * - report, eleven beats
     - 2 + 9
     - 11
     - *to be filled*
   * - total
     -
     - about 14,300
     - *to be filled*

The forms count 4 + 4 sweeps of 136 for A11 and A22, 2 x 3 sweeps for each of X11 and X22 (each entry
and, off the diagonal, its conjugate), and 4 + 3 + 3 sweeps of 256 for C, Y and Z. The conjugate half of
X11 and X22 has only 120 off-diagonal terms, so a schedule that packs them saves 24 cycles per subband
at four lanes. The known steps take 18,950 cycles at three lanes, 14,300 at four, 11,900 at five and
9,900 at six. Three lanes therefore meet the target only if the sweeps run back to back with almost no
pipeline fill between them, while four lanes leave about 5,700 cycles for fill, determinants and
control.

Clocks and resets
=================

``clk`` clocks everything but the ring node and the ring side of ``cfg_sync``, which use ``ring_clk``.
The two clocks are asynchronous. Only three things cross between them: the configuration snapshot with
its 4-phase request and acknowledge, the core's ``loaded`` bit, and the core's busy bit. The single bits
go through ``sync_2ff``.

Each reset port goes through its own ``reset_sync`` (two flops, asynchronous assertion, release on the
second clock edge). Every other flop has a synchronous reset from the synchronizer's output, which
lets it be a scan flop. ``ce_ready`` and ``rpt_valid`` are ANDed with the core synchronizer's output,
and ``ring_in_ready`` and ``ring_out_valid`` with the ring one's. Because these outputs fall as soon as
the reset port falls, no port takes a transfer in the edge where its reset arrives.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - core alone
     - The occasion and the report in progress are dropped, the occasion count returns to 0, and the
       received and active configurations return to their defaults with ``loaded`` = 0. The ingress
       then discards beats until an occasion start. The ring keeps working, and when it sees
       ``loaded`` = 0 with a valid snapshot it sends the last committed configuration again.
   * - ring alone
     - The ring registers return to their defaults, the node discards words until a header, and the
       snapshot is marked invalid but keeps its contents. The core keeps its received and active
       configurations, and an occasion in progress is untouched.
   * - both
     - Both of the above. Because the snapshot is invalid, nothing is sent again, and the core runs
       with the default configuration until the next commit.

The configuration transfer and the exact port behaviour around each reset are given in the interface
document.

Test
====

The flow replaces the flops with ``SDFH`` scan flops and stitches 16 chains by location. The reset
synchronizers keep their asynchronous-reset flops and stay off the chains. Chain 15 holds the ring-domain flops, and chains 0 to 14 hold the core flops, balanced
within 10%. With about 8,000 flops this gives about 530 flops per core chain. The shift mode runs both
clocks at 10 ns with ``scan_en`` = 1 and ``test_mode`` = 1, and the scan ports have a budget of 3 ns in
that mode.

Clock gates sit in ``clock_gate`` wrappers (an integrated clock gate) on the vector buffers, the
accumulation lane registers, the engine lane and tree registers and the configuration copy, with the
test enable tied to ``scan_en``. The SRAM clock pins are never gated, since their enables already save
the access power. In ``test_mode`` both reset synchronizers are bypassed and pass the raw reset port
through, so the tester controls every reset.

OpenSTA propagates no clock edge through a gate whose enable is held at 1 by case analysis. If the
flow held ``scan_en`` at 1 it would repair no hold on chain hops behind gates, while sign-off times
them. The flow's own SDC therefore leaves ``scan_en`` and ``test_mode`` free, and only the sign-off mode
SDCs set them by case analysis.

Floorplan
=========

Size
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 8,000 scan flops at 0.3645 um2 (``SDFHx1`` is 1.35 x 0.27 um)
     - 2,916 um2
   * - 42,000 other cells at 0.09 um2
     - 3,780 um2
   * - 20 SRAMs at 8.36 x 33.6 um = 280.9 um2
     - 5,618 um2
   * - total
     - 12,314 um2
   * - core at 56% starting utilization
     - 22,000 um2, about 210 x 105 um

Utilization is the synthesized cells with scan flops plus the macros, over the core area. The core is
a whole number of rows (0.27 um) high and a whole number of sites (0.054 um) wide, and the die is an
exact 2:1 rectangle, wider east to west, with a margin of about 2 um. With the planned figures the core
is 3,924 sites by 385 rows, 211.896 x 103.95 um (22,027 um2, 55.9%). A margin of 2.000 um all round
would give a die of 215.896 x 107.95 um, which is not exactly 2:1. The die is therefore
215.900 x 107.950 um, and the east and west margins become 2.002 um, which is still on the 1 nm
manufacturing grid. The outline is set from the frozen netlist's
area at RTL freeze by the same steps.

Macros
------

The ten north banks sit flush with the north core edge and the ten south banks with the south edge,
in groups of five on each side of a central gap that runs the full height. The macros west of the gap
are mirrored (MY) so that their pins face the centre. Each macro has a 6 um channel on its pin side,
which holds that bank's read address and write registers, so a macro and its channel take 14.36 um.
Across the core this gives

15 (west strip) + 5 x 14.36 + gap + 5 x 14.36 + 12 (east strip) = 211.896 um,

so the gap is 41.3 um. The rows take 2 x 33.6 = 67.2 um of the height, and the central band between
them is 36.75 um tall. Pins and signals may cross the macros on M5 and above, since the SRAMs block
only M1 to M4.

Regions
-------

With all the logic in the central band and narrow strips, the band would reach about 78% density and
become the congestion point of the block. We therefore widen the gap, spread the units and cap every
region at 65% cell density at placement. The
densities below use the planned cells at the average of 0.134 um2 and are estimates until the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 16 34 14 14

   * - Region
     - Area (um2)
     - Contents
     - Planned cells
     - Density
   * - west strip, 15 um
     - 1,559
     - ``ce_ingress``, ``ce_`` port registers in the north-west corner
     - 4,000
     - 34%
   * - west band and west channels
     - 2,639 + 2,016
     - ``accum_ctrl``, ``accum_lane``, registers of banks 0 to 4 and 10 to 14
     - 16,500
     - 47%
   * - central gap, 41.3 um
     - 4,293
     - row select registers, reduction tree, ``seq_ctrl``, and ``ring_node`` with ``cfg_sync`` in the
       south part beside the ring pins
     - 
     - 
   * - east band and east channels
     - 2,639 + 2,016
     - ``qf_engine`` lanes and accumulators, registers of banks 5 to 9 and 15 to 19
     - 
     - 
   * - gap and east side together
     - 8,948
     - 
     - 25,500
     - 38%
   * - east strip, 12 um
     - 1,247
     - ``select_unit``, ``report_tx``, ``rpt_`` port registers
     - 4,000
     - 43%

The accumulation lanes stay in the west half so that their paths to the banks cross no more than half
the block, and the tree sits in the gap where the two rows' read data meet. The engine's split between
the gap and the east band is set at placement and held to the 65% cap by the floorplan check.

Pins
----

Revision A places the ``ce_`` pins on the northern part of the west edge, the ``rpt_`` pins on the east
edge beside the east strip, and the ring, scan and test pins on the south edge, with ``clk`` and
``rst_n`` at the south centre. Revision B moves every ``ce_`` pin to the western part of the north edge
in the same order. The ``ce_`` port registers sit in the north-west corner, within about 70 um of the
pins in both revisions, so that revision B needs no register to move.

Power grid
==========

The standard-cell rails are on M1 and M2. Vertical straps on M5 cross each SRAM's horizontal M4 supply
pins and connect to them, and horizontal M6 and vertical M7 straps complete the grid. The M7 straps are
the block's supply pins. M8 and M9 belong to the chip grid above the block and carry no wire of ours.

The statement of work assumes 4 mW per SRAM accessed every cycle. The kit's SRAM Liberty charges
1.345 pJ on each rising and falling edge of ``rclk`` and of ``wclk``, 5.38 pJ per cycle, which is
5.7 mW per SRAM at 1.06 GHz with its clocks running every cycle. Because the SRAM clocks are never
gated, the power run needs no added macro power to cover the 4 mW. This figure rests on the
typical-only SRAM model and is an estimate.

Static IR drop must stay within 3% per rail. The 3% is the block's own share, measured from the points
where the chip grid feeds it, so the drop in M8, M9 and the bumps above is the chip's. The IR run
places its supply sources where an assumed chip-grid M8 strap pitch crosses our M7 straps. The
integration notes state that pitch and the block's current per rail so that the chip can budget its
own grid.

Timing budgets
==============

Every stage has one clock period. From 943 ps we take 28 ps of setup uncertainty and about 47 ps of
5% OCV, which leaves 868 ps. An LVT ``SDFH`` at SS needs about 60 ps from clock to output and about
30 ps of setup, so about 780 ps remain, and we plan for 750 ps of logic and wire per stage to keep
some room for skew.

The SRAM read takes 218 ps in the typical Liberty and 240 ps with the 10% derate that we apply to a
typical-only view. Its data therefore goes through the row's bank select straight into the row select
register, with no other logic in that stage. These figures are estimates. Multipliers take two stages,
both in the accumulation lanes and in the engine lanes.

The SRAM inputs need 50 ps of hold. Rather than add delay buffers on about 1,600 inputs (address,
data and enables of twenty banks), we hang the SRAM clock pins on their own branch of the clock tree,
clocked early by an amount chosen at clock tree synthesis. The early clock also gives the read stage
back the same amount.

.. list-table:: Port budgets (external delay, within the port's clock period)
   :header-rows: 1

   * - Ports
     - Revision A
     - Revision B
   * - ``ce_`` (``clk``)
     - 377 ps
     - 490 ps
   * - ``rpt_`` (``clk``)
     - 358 ps
     - 453 ps
   * - ``ring_in_``, ``ring_out_`` (``ring_clk``)
     - 1.6 ns
     - 1.6 ns
   * - ``scan_`` (shift mode)
     - 3 ns
     - 3 ns

The flow closes revision A against revision B's tighter budgets (490 and 453 ps), so that the ECO only
has to move pins and rebuffer their nets. Each revision's sign-off SDC states that revision's own
budgets. Every port on the ``ce_`` and ``rpt_`` streams goes to or comes from a flop in the port
registers, with at most a gate on ``ce_ready`` and ``rpt_valid`` for the reset.

Revisions
=========

Revision A is built by the flow from synthesis to GDS. Revision B moves every ``ce_`` port to the west
half of the north edge, in the same order, and changes nothing else. It is the script
``eco/revb.tcl`` on revision A's routed database, within these limits:

* RTL, latencies, macros and all other pins unchanged,
* clock tree frozen, and every flop keeps its place and size,
* at most 1,500 cells added, resized or moved.

The script moves the pins, reroutes and rebuffers their nets, and repairs timing within the limit.
Revision B is proved equivalent to revision A and signed off as ``winchcombe_revb`` with the same
limits, a ``[frozen]`` table and the final port budgets.

RTL freeze
==========

The RTL is not frozen yet. At freeze the outline is set from the frozen netlist by the steps of the
floorplan section and joins the specification's targets, ``ENGINE_LANES`` is fixed, and the
report-time table above is filled in from the RTL's schedule.
