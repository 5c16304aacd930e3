=========================
Winchcombe-CSI interface
=========================

The block has two valid/ready streams in the core clock, channel estimates in (``ce_``) and reports out
(``rpt_``), and one register ring in its own clock (``ring_in_`` and ``ring_out_``). A transfer takes
place on a rising edge of the port's clock where its valid and ready are both 1. A source may withdraw
valid, or change the data, before a transfer takes place. The block's outputs
hold valid and data until the transfer, except when the reset behind them arrives. Every ready and
valid that the block drives comes from a flop, gated only by its domain's reset synchronizer, so none
of them depends on an input in the same cycle.

Ports
=====

The budgets are the external delay allowed at the port, within the period of its clock. West A means
the northern part of the west edge, and north B the western half of the north edge. Only the ``ce_``
ports move in revision B, in the same order.

.. list-table::
   :header-rows: 1
   :widths: 15 6 6 10 10 13 40

   * - Port
     - Dir
     - Width
     - Edge A
     - Edge B
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - south
     - 943 ps period
     - core clock, at the centre of the south edge
   * - ``rst_n``
     - in
     - 1
     - south
     - south
     - asynchronous
     - core reset, active low, asserted asynchronously and released through a synchronizer
   * - ``ce_valid``
     - in
     - 1
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - beat valid
   * - ``ce_ready``
     - out
     - 1
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - beat accepted when high with ``ce_valid``
   * - ``ce_data``
     - in
     - 160
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - eight complex samples, format below
   * - ``ce_prb``
     - in
     - 9
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - PRB index relative to the bandwidth part
   * - ``ce_ant``
     - in
     - 2
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - receive antenna
   * - ``ce_group``
     - in
     - 2
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - port group g, the beat carries ports 8g to 8g + 7
   * - ``ce_exp``
     - in
     - 4
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - block exponent of the beat, a sample x stands for x * 2^ce_exp
   * - ``ce_first``
     - in
     - 1
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - first beat of an occasion
   * - ``ce_last``
     - in
     - 1
     - west A
     - north B
     - 377 ps (A), 490 ps (B)
     - last beat of an occasion
   * - ``rpt_valid``
     - out
     - 1
     - east
     - east
     - 358 ps (A), 453 ps (B)
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - east
     - east
     - 358 ps (A), 453 ps (B)
     - report beat accepted when high with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 64
     - east
     - east
     - 358 ps (A), 453 ps (B)
     - report beat, format below
   * - ``rpt_first``
     - out
     - 1
     - east
     - east
     - 358 ps (A), 453 ps (B)
     - header beat of a report
   * - ``rpt_last``
     - out
     - 1
     - east
     - east
     - 358 ps (A), 453 ps (B)
     - last beat of a report
   * - ``ring_clk``
     - in
     - 1
     - south
     - south
     - 4 ns period
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - south
     - asynchronous
     - ring reset, active low, asserted asynchronously and released through a synchronizer
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - south
     - 1.6 ns
     - ring word valid
   * - ``ring_in_ready``
     - out
     - 1
     - south
     - south
     - 1.6 ns
     - ring word accepted, low while the ring node is in reset
   * - ``ring_in_data``
     - in
     - 16
     - south
     - south
     - 1.6 ns
     - ring word
   * - ``ring_in_first``
     - in
     - 1
     - south
     - south
     - 1.6 ns
     - 1 on the header word of a packet
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - south
     - 1.6 ns
     - ring word valid, low while the ring node is in reset
   * - ``ring_out_ready``
     - in
     - 1
     - south
     - south
     - 1.6 ns
     - ring word accepted downstream
   * - ``ring_out_data``
     - out
     - 16
     - south
     - south
     - 1.6 ns
     - ring word
   * - ``ring_out_first``
     - out
     - 1
     - south
     - south
     - 1.6 ns
     - 1 on the header word of a packet
   * - ``scan_en``
     - in
     - 1
     - south
     - south
     - 3 ns in shift
     - scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - south
     - static
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - south
     - south
     - 3 ns in shift
     - scan chain inputs, chain 15 is the ring domain
   * - ``scan_out``
     - out
     - 16
     - south
     - south
     - 3 ns in shift
     - scan chain outputs, tied low in the RTL and driven once the flow stitches the chains

Channel estimates
=================

Beat format
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``ce_data``
     - Field
   * - [20k + 9 : 20k]
     - real part of port 8g + k (k = 0 to 7), 10-bit two's complement
   * - [20k + 19 : 20k + 10]
     - imaginary part of port 8g + k

Ports 0 to 15 are polarization A and 16 to 31 polarization B. A vector is four beats with ``ce_group``
0, 1, 2 and 3 in that order and equal ``ce_prb`` and ``ce_ant``. The beats of one vector may carry
different exponents, and the block aligns them to the largest, as the specification's number format
describes. Vectors of every antenna add into the set of their subband.

The subband of a vector is ``(ce_prb + sb_offset) >> (2 + sb_shift)``, with the fields of the active
configuration. A vector whose subband is ``num_subbands`` or more is dropped. For example with
``sb_shift`` = 0, ``sb_offset`` = 0 and nine subbands, PRBs 0 to 3 go to subband 0 and PRB 37 gives
subband 9 and is dropped.

Occasions
---------

The ingress is idle after a core reset and after each report's last beat is accepted. While idle it
accepts and discards every beat until one arrives with ``ce_first`` = 1 and ``ce_group`` = 0. That beat
starts an occasion, which means that

* the received configuration becomes the active one,
* every set's written bit and scale flag are cleared,
* the occasion count in the next report header is the number of occasion starts since the core reset
  before this one, abandoned occasions included, so the first occasion after reset reports 0, and
* the beat is the first beat of the occasion's first vector.

While the occasion is open, beats assemble into vectors and each complete vector makes its pass. The
beat with ``ce_last`` = 1 ends the occasion, whether or not it completes a vector. From that beat on
``ce_ready`` stays low until the report's last beat is accepted. ``ce_ready`` is 1 again at the third
rising edge of ``clk`` after the edge that accepts the report's last beat. The engine starts once the last pass has finished, and the report follows.

``ce_ready`` may also be low in any other cycle. For example it is low for one cycle after each beat
with ``ce_first`` on group 0 or with ``ce_last``, and while a group 0 beat waits for the fill buffer,
which holds a complete vector until its pass starts. A source must not assume a fixed rate. Sustained
vectors for one subband are accepted at one vector per 134 cycles or better.

Malformed input
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - any beat without ``ce_first`` while idle
     - accepted and discarded
   * - ``ce_first`` on a beat with ``ce_group`` other than 0, idle or open
     - accepted and discarded, nothing else changes, and a ``ce_last`` on that beat is ignored too
   * - ``ce_first`` on a group 0 beat while an occasion is open
     - the open occasion is abandoned without a report, and the beat starts a new occasion. The
       vector being assembled is dropped. A complete vector waiting for its pass still makes it, into
       a set that the new occasion's start then clears. ``ce_ready`` is low until every pass has
       finished, and the new occasion starts only after them.
   * - a group 0 beat while a vector is incomplete
     - the incomplete vector is dropped and the beat starts a new vector
   * - a beat of groups 1 to 3 out of order, or with another ``ce_prb`` or ``ce_ant`` than the group 0
       beat
     - the incomplete vector is dropped and the beat is discarded
   * - ``ce_last`` on a beat that does not complete a vector, including a discarded beat
     - the occasion ends and the incomplete vector is dropped
   * - ``ce_first`` and ``ce_last`` on one group 0 beat
     - an occasion starts and ends with no vector, and an empty report is sent
   * - a vector whose subband is out of range
     - dropped
   * - a subband that gets no vector
     - left out of the wideband set and reported as unwritten
   * - no subband written in an occasion
     - the engine is skipped and an empty report is sent

Reports
=======

A report has 2 + ``num_subbands`` beats. The first has ``rpt_first`` = 1 and the last ``rpt_last`` = 1.
All figures are those of the specification's engine section, and every shift is arithmetic (floor).
A field shorter than its value takes the low bits.

.. list-table:: Beat 0, header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:48]
     - occasion count, 16 bits, wraps
   * - [47:46]
     - layout code as configured (0 to 3, where 3 acts as 0)
   * - [45:42]
     - ``num_subbands`` in effect (1 to 9)
   * - [41:33]
     - written mask, bit s set when subband set s was written
   * - [32:27]
     - Ew, exponent of the wideband set
   * - [26:21]
     - Emax, largest exponent of the written sets
   * - [20:15]
     - l0 (i1,1) of the chosen beam
   * - [14:11]
     - m0 (i1,2) of the chosen beam
   * - [10:9]
     - i1,3, the rank-2 partner
   * - [8:0]
     - 0

.. list-table:: Beat 1, metrics
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:32]
     - Qmax >>> 10, low 32 bits
   * - [31:0]
     - sat32(Smax >>> 8), Smax shifted right by 8 and clamped to [-2^31, 2^31 - 1]

.. list-table:: Beat 2 + s, subband s = 0 to num_subbands - 1
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [63:60]
     - s
   * - [59]
     - written
   * - [58:57]
     - rank-1 i2
   * - [56]
     - rank-2 i2
   * - [55:50]
     - E_s
   * - [49:32]
     - 0
   * - [31:0]
     - P1 >>> 10, low 32 bits

An unwritten subband's beat has written = 0 and every field but s zero. An empty report has a header
with the count, the layout code and ``num_subbands``, and a mask, Ew, Emax, l0, m0 and i1,3 of 0. Its
beat 1 is zero and its subband beats are all unwritten.

Register ring
=============

Packets
-------

A packet is two 16-bit words, a header with ``first`` = 1 and then a data word with ``first`` = 0.

.. list-table:: Header word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15]
     - write (1) or read (0)
   * - [14]
     - done, set by the node that served the packet
   * - [13:8]
     - hop, the number of nodes still to pass
   * - [7:0]
     - register address

.. list-table:: Node rules
   :header-rows: 1
   :widths: 45 55

   * - Word received
     - Action
   * - header with done = 0 and hop = 0
     - the node claims the packet and forwards the header with done = 1. A write stores the data word
       in the register (an unknown or read-only address is ignored). A read replaces the data word
       with the register's value (0 for an unknown address).
   * - header with done = 0 and hop other than 0
     - forwarded with hop - 1
   * - header with done = 1
     - forwarded unchanged
   * - data word with a header held
     - forwarded after its header, changed only by a claimed read
   * - data word with no header held
     - discarded
   * - header while another header is held
     - replaces it, and the older packet is dropped

The node holds a header until its data word arrives and then forwards the two in order. Each direction
has its own valid/ready flow control. ``ring_in_ready`` is low while the node sends a packet, so the
node never holds more than one packet. A packet's effect on a register takes place when its data word
is accepted, so a read that follows a write in the ring sees the write.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 10 48 14 20

   * - Address
     - Name
     - Fields
     - Reset value
     - Access
   * - 0x00
     - ID
     - [15:0] 0x5743
     - 0x5743
     - read-only
   * - 0x01
     - CFG
     - [1:0] layout, [5:2] ``num_subbands``, [7:6] ``sb_shift``, [12:8] ``sb_offset``, [15:13] read as 0
     - 0x0024
     - read/write
   * - 0x02
     - COMMIT
     - a write requests a transfer (data ignored), a read gives [0] transfer pending and [1] core
       loaded, others 0
     - 0 in [0]
     - write, read
   * - 0x03
     - STATUS
     - [0] core busy, [1] core loaded, others 0
     - from the core
     - read-only
   * - 0x04
     - SCRATCH
     - [15:0]
     - 0x0000
     - read/write

A read of CFG returns the bits as written. In use, a ``num_subbands`` of 0 acts as 1 and one above 9
acts as 9, the layout code 3 acts as 0, and the subband size is ``4 << sb_shift`` PRBs. The default is
layout (4,4), nine subbands of four PRBs and offset 0. Core busy is 1 from an occasion start until the
last beat of its report is accepted, including the passes that finish after ``ce_last`` and the wait of
an abandoned occasion. Core loaded is 1 once the core holds a transferred
configuration, and 0 after a core reset until the next transfer. The ring sees both bits through
synchronizers, up to three ``ring_clk`` cycles late.

Configuration transfer
----------------------

A write to COMMIT with no transfer pending copies CFG into a snapshot register and starts a 4-phase
handshake. The core copies the snapshot into its received configuration and acknowledges, the ring
side drops its request, and the core drops its acknowledge. At the rated clocks a transfer completes
within 10 ``ring_clk`` cycles of its start. The snapshot has no reset and is written
only while no request is up, so it never changes while the core may sample it. A COMMIT during a
transfer is remembered, and one more transfer starts after the current one, with CFG as it is when that
transfer starts. Several COMMITs during one transfer give one more transfer.

COMMIT bit 0 is 1 from the COMMIT write until the handshake of the last transfer asked for is
complete, that is until the ring side sees the core's acknowledge fall. It is also 1 while a transfer
is repeated after a core reset.
When the ring reads bit 0 = 0 and bit 1 = 1, the core holds the committed configuration in its
received copy, unless a ring reset has cut the transfer since. The configuration takes effect at the first occasion start after its transfer
completes. A transfer that completes during an occasion changes nothing in that occasion or its report.
A source that wants a configuration for an occasion must see the transfer completed before it sends
the ``ce_first`` beat. If the two meet within a few cycles, the occasion uses either the old or the
new configuration, and the order is free.

Resets
======

Each reset port acts on its own domain, and while it is low the domain's ports take no transfer.
Each reset port must stay low for at least one cycle of its clock.
``ce_ready`` and ``rpt_valid`` are low during a core reset, and ``ring_in_ready`` and
``ring_out_valid`` during a ring reset. They fall as soon as the reset port falls, so no transfer is
taken in the edge where a reset arrives. The synchronizer releases its domain on the second rising
edge after the port rises, so the ready and valid outputs stay low for at least two cycles of that clock
after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - core alone
     - The occasion in progress and the report in progress are dropped. A report cut short ends without
       its ``rpt_last`` beat, and no further beat of it is sent. The occasion count returns to 0, the
       received and active configurations return to the defaults and core loaded to 0. The ingress is
       idle. The ring keeps working throughout, and if a configuration was committed since the last
       ring reset, the ring side sends it again. An occasion that starts after COMMIT reads bit 0 = 0
       and bit 1 = 1 uses it, and one that starts earlier may use the default.
   * - ring alone
     - The ring registers return to their reset values and a remembered COMMIT is forgotten. A transfer
       whose request was up may or may not reach the core's received copy, and the order is free. The
       node discards words until a header arrives. A packet being received or sent is lost.
       The core keeps its received and active configurations, and an occasion, engine run or report
       in progress continues unchanged. A source that needs the configuration commits again after a
       ring reset.
   * - both, overlapping in any order
     - Both of the above, except that nothing is sent again. The core uses the default configuration
       until the next COMMIT.

After a core reset the ring's view of core loaded falls up to three ``ring_clk`` cycles late. A source
that polls COMMIT after a core reset must therefore hold ``rst_n`` low for at least four ``ring_clk``
cycles, or wait that long before its first poll, so that it cannot read the loaded bit from before the
reset.

In the first cycle after a reset ends, an access is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - ``ce_valid`` high in the first ``clk`` cycle after ``rst_n`` rises
     - the beat waits until ``ce_ready`` rises, then is taken as the first beat after reset, so it
       starts an occasion only if it has ``ce_first`` = 1 and group 0
   * - ``rpt_ready`` high in the first cycle after ``rst_n`` rises
     - no beat is taken, ``rpt_valid`` stays low until a new report
   * - ``ring_in_valid`` high in the first ``ring_clk`` cycle after ``ring_rst_n`` rises
     - the word waits until ``ring_in_ready`` rises. A header is taken normally, and a data word is
       discarded.
   * - ``ring_out_ready`` high in the first cycle after ``ring_rst_n`` rises
     - no word is sent until a packet has been received

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome or order
   * - read and write of one SRAM address in one cycle
     - never happens. The pass schedule and the same-subband gap keep them apart, and the SRAM wrapper
       asserts it in simulation.
   * - two requests to one bank in one cycle
     - never happens. The accumulation and the engine never access the banks at once, each row has one
       read and one write stream, and a second engine stream reads another bank.
   * - a vector for the subband of the pass in progress
     - its pass starts at the earliest two idle cycles after that pass ends
   * - a ring write of CFG or COMMIT during an occasion
     - takes effect at the next occasion start after the transfer completes
   * - a COMMIT during a transfer
     - remembered, one more transfer follows with the CFG of its start
   * - a ring write and the core's copy at the same ``clk`` edge
     - the core copies the snapshot, which does not change during a transfer
   * - a transfer completing near the acceptance of ``ce_first``
     - free order, the occasion uses the old or the new configuration
   * - ``rpt_ready`` low
     - the report waits, beat by beat, and ``ce_ready`` stays low until the last beat is accepted
   * - ``ce_first`` with group 0 on an open occasion
     - the open occasion is abandoned without a report and the new one starts after every pass,
       including that of a complete vector still waiting, has finished
   * - a header on the ring while another is held
     - the newer header replaces the older packet
   * - a core reset in mid-occasion or mid-report
     - as in the resets table, the ring and its registers are unaffected
   * - a ring reset in mid-occasion or mid-transfer
     - as in the resets table, the core and its configuration are unaffected
