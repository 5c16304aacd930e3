Scan flush and reset X check
============================

The placed block has 8,840 SDFHx1 scan flops in sixteen chains, stitched by
location after global placement. Chains 0 to 14 hold the core flops and shift
on ``clk``, and chain 15 holds the ring node's flops and shifts on
``ring_clk``. SDFHx1 has only QN, so every hop inverts the shifted data, and a
chain of odd length returns its input inverted. Two own checks were added,
``make scan-flush`` and ``make xprop``.

Scan flush
----------

``tests/scan/scan_flush.sh`` writes the netlist of ``build/flow/4_place.odb``
with ``write_verilog``, builds cell models from the kit's TT Liberty (LVT and
SLVT) with Yosys ``read_liberty``, and adds the models that Liberty cannot
give: the ICG as a latch that is open while the clock is low, ANDed with the
clock, and empty modules for tap cells. The macro is
``models/fakeregfile_128x64.v``. Verilator builds the netlist with
``tests/scan/scan_flush_tb.sv``, which holds ``scan_en`` and ``test_mode`` at
1 and both resets released, and runs both clocks at the 10 ns shift period.
Every chain gets its own pseudo-random sequence of its length plus 64 bits,
and ``scan_out`` is strobed before each edge, as a tester does. The bit
applied before edge n must come back before edge n + length, inverted when the
length is odd. Lengths and so the expected polarity come from
``build/flow/chains.txt`` alone, never from the netlist.

All sixteen chains passed on the placed database:

=====  ======  ========  =======
chain  length  polarity  verdict
=====  ======  ========  =======
0      582     true      pass
1-4    583     inverted  pass
5      582     true      pass
6-13   583     inverted  pass
14     582     true      pass
15     98      true      pass
=====  ======  ========  =======

::

    chain  0 length  582 true     PASS
    chain  1 length  583 inverted PASS
    ...
    chain 15 length   98 true     PASS
    SCAN FLUSH PASS after 1230 shift cycles

A cold run took 2 min 50 s, almost all of it the Verilator build. At the
default ``-Os`` the generated C++ alone took seven minutes to compile, so the
script compiles at ``-O0``, and the shift then runs in under a second. The
script rebuilds only when the netlist, the models or the testbench change, so
a second run took 4 s. The same netlist in Icarus also passed every chain, but
its run took 5 minutes.

Reset X check
-------------

``tests/xprop/xprop.sh`` compiles ``rtl/*.sv``, the macro model and
``tb/models/icg_model.v`` with ``iverilog -g2012`` and runs
``tests/xprop/xprop_tb.sv``. Every flop starts at X. Both resets are held for
six ring clock cycles (about 25 core cycles) with every input defined, and
released. From then on, at every falling edge of either clock, ``ce_ready``,
``rpt_valid``, ``rpt_first``, ``rpt_last``, ``ring_in_ready``,
``ring_out_valid``, ``ring_out_first`` and ``scan_out`` must be 0 or 1. In that
time the ring master writes the configuration (its default value) and
commits it, and the channel-estimate source sends one occasion of two vectors
(eight beats). The check continues until the report has been taken and for 400
core cycles after. It also stops if the ring packets do not come back or the
report does not come.

::

    checked 4641 clk and 1094 ring_clk cycles, ring words out 4, report words 11, unknown 0
    xprop: PASS

The run takes about 27 s, most of it in the engine.

Failures shown
--------------

Each check was run once on bad inputs kept under ``build/`` and then removed.

===========  ===============================================  ==================================================
check        bad input                                        result
===========  ===============================================  ==================================================
scan flush   ``chains.txt`` without the last flop of chain 7  chain 7 (582, true) FAIL, 312 of 646 bits wrong,
             (``SCAN_CHAINS``)                                exit 1
scan flush   netlist copy with the SI pins of chain 3         chains 3 and 9 FAIL (349 and 340 of 647 bits
             position 200 and chain 9 position 300 swapped    wrong), the other fourteen pass, exit 1
             (``SCAN_NETLIST``)
scan flush   a chain list that does not exist                ``FAIL: ... not found``, exit 1
scan flush   a time limit of 0.05 s (``SCAN_TIME_LIMIT``)     ``FAIL: simulation did not finish``, exit 1
X check      RTL copy with the reset of ``ring_out_valid_q``  ``ring_out_valid x`` from 31 ns, 15 unknown
             removed from ``ring_node`` (``XPROP_RTL``)       samples, exit 1
X check      an RTL folder that does not exist                ``FAIL: ... not found``, exit 1
===========  ===============================================  ==================================================

Not checked
-----------

The flush is a zero-delay, two-state simulation, so it shows the chain order,
polarity, scan enable and clock-gate bypass, but not shift timing, which is
left to the shift-mode constraints. It ran on the placed netlist before the
clock tree; after the tree and hold repair the netlist changes and the check
should be repeated on the later database (``SCAN_DATABASE``). Capture mode and
the instance names in ``chains.txt`` are not checked. The X check covers one
reset from power-up and one stimulus; a reset in the middle of traffic and
the data outputs are not judged.
