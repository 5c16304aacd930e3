=========================
Winchcombe-CSI
=========================

Winchcombe-CSI finds the Type I single-panel precoder for 32-port NR CSI-RS. It accumulates channel
estimates into Hermitian covariance sets for up to nine subbands, scans every oversampled 2D DFT beam
against a polarization-summed wideband set, chooses the rank-2 partner beam and the co-phasing of each
subband, and sends the result as a short report. It is one flat hard block in ASAP7 with 93,006
synthesised cells at three engine lanes and twenty 128x64 two-port SRAMs, clocked at 1.06 GHz
(943 ps) at SS, 0.63 V, 100 C.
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
each 32-port vector arrives as four beats of eight ports, which are checked and collected in a fill
buffer. When the vector's pass starts it is copied into a work buffer, aligned to one exponent on the
way, and its 528 upper-triangle products are added into the set of its subband, four entries per
cycle, 132 cycles per vector. After the last vector's pass the engine builds the wideband set, scans
the beams, evaluates the chosen group on every subband, and the report unit sends 2 +
``num_subbands`` beats.

.. list-table::
   :header-rows: 1
   :widths: 18 70

   * - Unit (module)
     - Job
   * - ``ce_ingress``
     - input register with a predicted ready, beat checks and assembly into the fill buffer, PRB to
       subband mapping, rounding alignment into the work buffer, lane operand select
   * - ``accum_ctrl``
     - pass schedule, word addresses, same-subband gap, per-set exponent, scale flag and written bit
   * - ``accum_lane`` x4
     - 10x10 complex product, alignment shifts, add, square-type region detector
   * - ``bank_array``
     - twenty ``sram_2p_128x64`` wrappers, per-bank enable registers, per-row address and write data
       registers, row select registers
   * - ``qf_engine``
     - wideband build, trace and class sums in a class store, coefficient table, ``ENGINE_LANES``
       matrix lanes, adder tree, accumulator
   * - ``select_unit``
     - beam argmax, rank-1 co-phasing, rank-2 determinants, partner sums and choice
   * - ``report_tx``
     - report beats and output registers
   * - ``ring_node``, ``cfg_sync``
     - ring protocol and registers in ``ring_clk``, configuration snapshot and handshake, status
       synchronizers
   * - ``seq_ctrl``
     - occasion sequencing, engine start, busy flags, occasion count
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_2p_128x64``

Size and lane count
-------------------

The statement of work plans about 50,000 cells and lets ``ENGINE_LANES`` move between 3 and 6 to come
near it. ``ENGINE_LANES`` is 3. The table gives the plan's cells per unit against the synthesis of the
frozen three-lane RTL. The synthesised figures include the flops, and the twenty SRAMs are counted with
the wrappers.

.. list-table:: Cells per unit
   :header-rows: 1
   :widths: 46 22 32

   * - Unit
     - Planned
     - Synthesised, 3 lanes
   * - ``qf_engine``
     - 20,000 (four lanes)
     - 52,143
   * - ``accum_lane`` x4
     - 12,000
     - 12,541
   * - ``ce_ingress``
     - 4,000
     - 11,783
   * - ``select_unit``
     - 3,000
     - 10,889
   * - ``bank_array``
     - 6,000
     - 3,063
   * - ``accum_ctrl``
     - 1,500
     - 1,075
   * - ``report_tx``, ``ring_node``, ``cfg_sync``, ``seq_ctrl``, wrappers
     - 3,500
     - 1,745
   * - total
     - 50,000
     - 93,239

No lane count reaches the 50,000 estimate. The first synthesis of the complete RTL gave 81,327 cells
at three lanes and 92,295, 107,318 and 118,488 at four, five and six. Each engine lane costs about
11,000 cells and the engine's shared part (wideband build, class store, accumulator, sweep control)
about as much again, because the exact 42-bit forms and the rank-2 cross terms that the review added
are far wider than the plan allowed for. The select unit and the ingress are large for the same kind
of reason: the select unit holds about 580 flops of results that the report and the partner choice
need, the ingress holds an input register, a four-group fill buffer and a 32-port work buffer, and
each held flop with its hold multiplexer costs about three cells. The pipelining for placed timing
then added about 11,700 cells, most of them in the engine and the ingress.

Three lanes are the fewest allowed and come nearest the estimate, and they meet the report-time target
(see the report-time section), so more lanes would only add cells.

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

Ingress
-------

A beat is taken into an input register on a gated clock, with no skid buffer behind it. Instead
``ce_ready`` comes from a flop whose next value predicts whether the beat being taken can leave the
input register in the next cycle, so beats are taken at full rate in the normal case. ``ce_ready`` is
low for one cycle after a group 0 beat with ``ce_first`` is taken and for one cycle after any beat
with ``ce_last`` is taken. It stays low while a group 0 beat waits for the fill buffer to be emptied
into a pass, and while a group 0 beat with ``ce_first`` waits for that and for every pass to finish.
After a ``ce_last`` beat that ends the occasion it stays low until the report is done.

Beats are collected in the fill buffer, one gated register group per port group. A complete vector in
range stays there with its four alignment shifts until its pass starts. It is then copied into the
work buffer and each sample part is rounded by ``round_shift`` on the way in, so the rounding is off
the lane paths and the lane operand select is a plain AND-OR multiplexer over the 32 ports.

Passes
------

A pass on set s takes 132 cycles. In its cycle t (0 to 131) lanes 0 and 1 update entries 4t and
4t + 1 (north word 2t), and lanes 2 and 3 update entries 4t + 2 and 4t + 3 (south word 2t + 1). Both rows
use row index base(s) + t, so each row has one read stream and one write stream and no bank is read or
written twice in a cycle.

Both exponent candidates of a pass are fixed when its vector is taken. ``accum_ctrl`` compares the
set's E with 2e + c and keeps the larger, with the matching entry shift and product shift. When the
stored entries lead, the set's flag f then decides in the cycle before the first add whether E' is
E + 1, in which case the entry shift becomes 1 and the product term is halved. The entry shift is
decoded into one-hot source selects and sign-fill bits when the pass loads, so the lane aligns a
stored entry with one level of AND-OR logic and no shifter.

.. list-table:: Read-modify-write of one word
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Accumulation side
     - Bank array
   * - 1
     - row index from ``accum_ctrl``'s counter flops, lane operands from the work buffer
     - read enable registered per bank, read address per row
   * - 2
     - four real products per lane
     - SRAM read
   * - 3
     - sum and difference shifted by the product shift, flag select on the pass's first word
     - SRAM data into the row select register
   * - 4
     - aligned entry plus product term, top two bits of each result part registered
     - write enable registered per bank, write address and data per row
   * - 5
     - detector on the registered top bits, OR into the pass's flag
     - SRAM write

Registering the addresses and write data once per row, and only the enables per bank, gives the long
wires along each SRAM row a cycle of their own. The detector works on the registered top bits, so its
compare and the OR over the four lanes sit in cycle 5 and not behind the add.

A vector for another subband may start its pass in the cycle after the previous pass's last cycle. A
vector for the same subband as the last pass taken starts at the earliest after two idle cycles. Its
first add then comes three cycles after the previous pass's last add, which leaves two cycles to
register the detector outputs, OR them into the flag and select E'. Sustained same-subband traffic
therefore takes 132 + 2 = 134 cycles per vector, and the workload run measures this as
``vector_cycles``.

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

Engine datapath
---------------

The definitions above fix every result. This section describes how ``qf_engine`` computes them. After
a short set-up the engine builds the wideband set, then runs every later step as sweeps: a sweep
walks one block of one set, L = ``ENGINE_LANES`` consecutive entries per cycle, and ends in one
result for the select unit. The engine reads two words (four entries) per cycle, one per row. A sweep
that starts on an odd word takes its north word from the next row index. With more than four lanes
the bank array gives each row a second read stream, which reads the next row index and therefore
another bank.

**Wideband build.** The wideband set is built by shift and add, four entries at a time. For each of the
34 row indices of a block the engine reads, for every written set in ascending order, the R11 row and
then the R22 row, shifts each part right by Emax - E_s (clamped at 15, which gives the same result for
a 16-bit part) and adds it into eight 21-bit accumulators. In the cycle after the last term the sums,
shifted right by g, are written to set 9. This takes 2 n_w cycles per row index, 68 n_w in all.

**Lanes.** Each lane takes one operand X (a stored entry or a class sum, doubled where the form counts
an off-diagonal entry twice) and multiplies it by a 2x2 real matrix built from two table lookups
t0 = t(p0) = (c0, s0) and t1 = t(p1) = (c1, s1):

``out_re = Xr u + Xi v``, ``out_im = Xr w + Xi x``

.. list-table:: Lane matrix modes
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - (u, v, w, x)
     - Result
   * - plain
     - (c0, -s0, s0, c0)
     - the complex product X t0
   * - dual
     - (c0, -s0, c1, -s1)
     - two real parts, Re(X t0) and Re(X t1)
   * - cross
     - (c0 + c1, s1 - s0, s0 + s1, c0 - c1)
     - X t0 + conj(X) t1, for an off-diagonal entry (a diagonal entry takes the plain matrix)

Every matrix element is a table entry at an offset phase (-sin x = cos(x + 16)), so the table holds
only constants and only the cross mode adds two of them. The phases come from the lane's port pair
and up to four beams: p0 is the phase of one beam at port j less that of another at port i, and p1
likewise with two more beams, taken at the swapped ports in the cross mode. The multiply is cut into
5-bit slices of the 21-bit operand. An adder tree sums the lanes, a form that subtracts its R22 sweep
inverts the term and adds the carry in the accumulator, and the accumulator adds in two 21-bit halves
in successive cycles.

**Trace and classes.** With all phases 0 the matrix is 16384 times the identity. The trace sweep keeps
only the diagonal entries of set 9, and sweep c + 1 keeps only the off-diagonal entries of class c,
so NC + 1 sweeps of 136 entries give T and every C_c. The sums are exact multiples of 16384 and are
stored divided by it.

**Class store.** The class sums sit in one shift chain on its own clock gate, L segments of
ceil(24 / L) entries. A class sum enters at entry NC - 1 and the entries below it move down by one,
so class c ends at entry c. During the scan every segment rotates by one entry per cycle and lane k
reads the head of its segment, which holds classes k ceil(24 / L) onwards. The store needs no read
multiplexer and no write decode.

**Beam scan.** The scan runs in the dual mode on the class store. One sweep serves two beams, 2p in
the real channel and 2p + 1 in the imaginary channel, with the operand doubled and the accumulator
started at 16384 T. A sweep takes ceil(24 / L) cycles for every layout, and the select unit keeps the
larger metric of each pair and the running maximum, the lower beam on ties.

**Forms.** Once the select unit returns b0 the engine forms the four beams and runs 22 sweeps on each
written subband, 12 over R11 or R22 (136 entries) and 10 over R12 (256 entries). A two-sweep form adds
its R11 sweep and its R22 sweep, or subtracts the R22 sweep, in one accumulator.

.. list-table:: Sweeps per subband
   :header-rows: 1
   :widths: 10 16 12 62

   * - Sweeps
     - Block
     - Mode
     - Result
   * - 0, 1
     - R11, R22
     - dual
     - A11(0) + A22(0) and A11(0) - A22(0)
   * - 2
     - R12
     - plain
     - C(0)
   * - 3, 4
     - R11, R22
     - dual
     - A11(1) + A22(1) and A11(2) + A22(2)
   * - 5
     - R12
     - plain
     - C(1)
   * - 6, 7
     - R11, R22
     - cross
     - X11(1) - X22(1)
   * - 8, 9
     - R12
     - plain
     - Y(1), then Z(1)
   * - 10
     - R12
     - plain
     - C(2)
   * - 11, 12
     - R11, R22
     - cross
     - X11(2) - X22(2)
   * - 13, 14
     - R12
     - plain
     - Y(2), then Z(2)
   * - 15, 16
     - R11, R22
     - dual
     - A11(3) + A22(3) in both channels
   * - 17
     - R12
     - plain
     - C(3)
   * - 18, 19
     - R11, R22
     - cross
     - X11(3) - X22(3)
   * - 20, 21
     - R12
     - plain
     - Y(3), then Z(3)

The select unit only ever needs the sums and differences in the table, so the polarization blocks
never need separate accumulators.

**Pipeline.** A result reaches the select unit 14 cycles after the sweep's last issue cycle.

.. list-table:: Engine pipeline, cycles after issue
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - sweep issue: row indices and the lanes' port pairs
   * - 1
     - bank (row index mod 10) and address (row index div 10), port positions and beams
   * - 2
     - read request to the bank array, lane phases
   * - 3
     - SRAM read
   * - 4
     - row select register
   * - 5
     - operand select and coefficient lookups into the operand and matrix registers
   * - 6 to 8
     - operand slice products, slice pairs, lane products
   * - 9, 10
     - adder tree
   * - 11
     - signed term
   * - 12, 13
     - accumulator low half, then high half
   * - 14
     - result to the select unit

Before the scan, which reads the class store, and before the engine reports done, the engine waits
15 cycles for the pipeline to empty.

The select unit reduces the forms as they arrive with a short program on one 42-bit adder, computes
the determinants a few bits at a time on one small multiplier, aligns and adds each subband's best
determinant into a ring of four partner sums, and chooses i1,3 once the engine is done.

Report time
===========

``report_cycles`` runs from the acceptance of the last beat to the acceptance of the report's last
beat. It is measured in the workload run with nine subbands, all written, the (4,4) layout and 256
beams, ending on two same-subband vectors, and must not exceed 20,000. The table gives the RTL's
schedule for that case, with n = 9 written subbands, NC = 24 classes, B = 256 beams and L = 3 lanes.
The phases follow the engine's sequence, and in this case each takes exactly the cycles given.

.. list-table:: Report time, (4,4) layout, nine subbands, three lanes
   :header-rows: 1
   :widths: 40 38 22

   * - Phase
     - Formula
     - Cycles
   * - drain: the rest of the pass in progress, the same-subband gap, the last vector's pass and the
       start of the engine
     - 130 + 2 + 132 + 5
     - 269
   * - engine set-up
     - 3
     - 3
   * - wideband set
     - 68 n
     - 612
   * - trace and class sums
     - (NC + 1) ceil(136 / L) = 25 x 46
     - 1,150
   * - pipeline drain before the scan
     - 15
     - 15
   * - beam scan
     - (B / 2) ceil(24 / L) = 128 x 8
     - 1,024
   * - beam choice and partners
     - 16
     - 16
   * - per-subband forms
     - n (12 ceil(136 / L) + 10 ceil(256 / L)) = 9 x (12 x 46 + 10 x 86)
     - 12,708
   * - pipeline drain
     - 15
     - 15
   * - determinants, partner sums and choice
     - 48
     - 48
   * - report beats
     - ``num_subbands`` + 2
     - 11
   * - total
     -
     - 15,871

The workload run measures 15,871 cycles at three lanes, which leaves 4,129 cycles below the limit. In
the drain, the last beat is accepted two cycles after the pass before it started, the last vector
waits for that pass and the gap, and the engine starts five cycles after the last pass's final issue
cycle, once its writes are done. The same formulas give the totals for the other lane counts.

.. list-table:: Report time by lane count
   :header-rows: 1

   * - L
     - ceil(136 / L)
     - ceil(256 / L)
     - ceil(24 / L)
     - Total
   * - 3
     - 46
     - 86
     - 8
     - 15,871
   * - 4
     - 34
     - 64
     - 6
     - 12,039
   * - 5
     - 28
     - 52
     - 5
     - 10,033
   * - 6
     - 23
     - 43
     - 4
     - 8,430

Clocks and resets
=================

``clk`` clocks everything but the ring node and the ring side of ``cfg_sync``, which use ``ring_clk``.
The two clocks are asynchronous. Either clock may run slower than its rated period, as long as ``clk``
stays faster than ``ring_clk``, and ``ring_clk`` may stop between packets. Only three things cross between them: the configuration snapshot with
its 4-phase request and acknowledge, the core's ``loaded`` bit, and the core's busy bit. The single bits
go through ``sync_2ff``.

Each reset port goes through its own ``reset_sync`` (two flops, asynchronous assertion, release on the
second clock edge). Every other flop but one has a synchronous reset from the synchronizer's output,
which lets it be a scan flop. The one is ``cfg_sync``'s request ``req_q``, which the ring
synchronizer's output clears asynchronously, so that a ring reset withdraws the request from the core
as soon as ``ring_rst_n`` falls. No snapshot is taken while that output is low. ``ce_ready`` and ``rpt_valid`` are ANDed with the core synchronizer's output,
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
synchronizers and ``cfg_sync``'s ``req_q`` keep their asynchronous-reset flops, since the kit has no
scan flop with a clear, and they and the synchronizer stages stay plain flops off the chains. Chain 15 holds the ring-domain flops, and chains 0 to 14 hold the core flops, balanced to
within one flop of each other. The shift mode runs both clocks at 10 ns with ``scan_en`` = 1 and
``test_mode`` = 1, and the scan ports have a budget of 3 ns in that mode.

Clock gates sit in ``clock_gate`` wrappers (an integrated clock gate) on the input register, the fill
buffer groups and the work buffer, the accumulation lane registers, the engine lane and tree
registers, the class store and the wideband accumulators, the select unit's held groups and the two
configuration copies, with the test enable tied to ``scan_en``. The SRAM clock pins are never gated,
since their enables already save the access power. In ``test_mode`` both reset synchronizers are
bypassed and pass the raw reset port through, so the tester controls every reset.

OpenSTA propagates no clock edge through a gate whose enable is held at 1 by case analysis. If the
flow held ``scan_en`` at 1 it would repair no hold on chain hops behind gates, while sign-off times
them. The flow's own SDC therefore leaves ``scan_en`` and ``test_mode`` free, and only the sign-off mode
SDCs set them by case analysis.

Floorplan
=========

Size
----

The outline was derived once from the frozen netlist (see RTL freeze below), and the floorplan script
states the result as fixed figures, so that a later netlist change cannot move it. The script reports
the utilization of the netlist that it is given, and the plan check holds it near 56%. The derivation
follows. The area to place is the cells, with every flop
counted at the area of the ``SDFH`` scan flop that replaces it, plus the twenty SRAMs at 8.36 x 33.6 um
(280.9 um2) each. The core is sized for 56% utilization of that area. It is a whole number of rows
(0.27 um) high and a whole number of sites (0.054 um) wide, and the die is an exact 2:1 rectangle,
wider east to west.

A margin of eight rows (2.16 um, also 40 sites) on every side meets all three rules at once. With a
core height of H, the die is H + 4.32 um tall and 2 H + 8.64 um wide, so the core is 2 H + 4.32 um
wide, which is a whole number of sites for any whole number of rows. H follows from
H (2 H + 4.32) = area / 0.56, and of the two whole row counts around it the one whose utilization
comes nearer 56% is taken. The margin also puts the core origin on the M4 track grid.

For example, the first placement of the four-lane netlist had 13,279.2 um2 of cells (8,747 flops at
scan flop area) and 5,617.9 um2 of SRAM. That called for 33,744.9 um2 of core and H = 128.818 um, and
gave 477 rows by 4,850 sites, a core of 261.900 x 128.790 um at 56.02% and a die of
266.220 x 133.110 um.

.. list-table:: Outline of the frozen netlist (three lanes, make floorplan at commit 11f4478)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 260.280 x 130.140 um (exactly 2:1), margins of 2.16 um
   * - core, rows and sites
     - 255.960 x 125.820 um, 466 rows of 4,740 sites, 55.98% starting utilization
   * - west strip, central gap and east strip
     - 25.155 um, 67.081 um and 20.124 um
   * - band between the SRAM rows
     - 58.608 um tall

Macros
------

The ten north banks sit flush with the north core edge and the ten south banks with the south edge,
in groups of five on each side of a central gap that runs the full height. Macro positions lie on the
M4 pitch (0.048 um), so the north row may stand up to one pitch below the core edge. The macros west
of the gap are mirrored (MY) so that their pins face the centre. Each macro has a 6 um channel on its
pin side, which holds that bank's read and write enable registers and the buffers of its row's address
and data wires (the row's address and write data registers are shared by its ten banks), so a macro and its channel
take 14.36 um. The width left beside the ten macros and their channels goes to the west strip, the
central gap and the east strip in the ratio 15 : 40 : 12. The band between the two rows is the core
height less 2 x 33.6 um. Pins and signals may cross the macros on M5 and above, since the SRAMs block
only M1 to M4.

Regions
-------

The regions below set where each unit is expected, and the plan check holds each of them to at most
65% cell density after placement. The units are not fenced. Placement fences on this block fail,
because the placer counts the whole block's macro area as fixed area inside any region, and a start
from seeds inside the regions did not survive global placement. The units follow their pins and the
macro rows instead, and each placement is judged by the share of every unit's registers that lie in its
region.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - west strip
     - ``ce_ingress``, ``ce_`` port registers in the north-west corner
   * - west band and west channels
     - ``accum_ctrl``, ``accum_lane``, registers of banks 0 to 4 and 10 to 14
   * - central gap
     - row select registers, reduction tree, ``seq_ctrl``, and ``ring_node`` with ``cfg_sync`` in the
       south part beside the ring pins
   * - east band and east channels
     - ``qf_engine`` lanes and accumulators, registers of banks 5 to 9 and 15 to 19
   * - east strip
     - ``select_unit``, ``report_tx``, ``rpt_`` port registers

The accumulation lanes stay in the west half so that their paths to the banks cross no more than half
the block, and the tree sits in the gap where the two rows' read data meet.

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
register, with no other logic in that stage. These figures are estimates. The accumulation lanes take
their 10x10 products in two stages. The engine lanes take their 21 x 17 products in three (operand
slices, slice pairs, sum), and the engine's accumulator and the select unit's adders work in registered
halves.

Synthesis maps the logic with abc for a 600 ps target rather than the 943 ps period. At the period
abc lets every path that has slack grow toward 943 ps, and placement, wires and the scan flops' setup
then push those paths over. Placed with ideal clocks at SS, the three-lane netlist had the same cell
count at each target:

.. list-table:: Placed worst slack by abc target, three lanes
   :header-rows: 1

   * - abc target
     - WNS at SS
   * - 943 ps
     - -164.4 ps
   * - 700 ps
     - -37.3 ps
   * - 600 ps
     - -27.4 ps (TNS -0.24 ns)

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

The RTL is frozen at commit 5bb8023. Later RTL changes need a reason from a report, a review or a
failing test. One has been made since: cf06aa4 clears ``cfg_sync``'s ``req_q`` asynchronously from
the ring reset (Clocks and resets), for a failing test of both resets overlapping. The outline below
stays as derived from the frozen netlist. ``ENGINE_LANES`` is 3. The frozen netlist is the synthesis of that
RTL by flow/synth.tcl as of commit 11f4478, which keeps the RTL's register names and state encoding:
93,239 cells with the twenty SRAMs. By the steps of the floorplan section it gives 18,029.1 um2 to
place (12,411.2 um2 of cells with its 8,768 flops at scan flop area, and 5,617.9 um2 of SRAM), which
calls for 32,194.8 um2 of core and H = 125.800 um. The nearer whole row count is 466, so the outline
that joins the specification's targets is as follows.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 260.280 x 130.140 um, exactly 2:1
   * - core
     - 255.960 x 125.820 um, 2.16 um from each die edge
   * - rows and sites
     - 466 rows of 4,740 sites
   * - starting utilization
     - 55.98%
