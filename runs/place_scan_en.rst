Scan enable timed in one core cycle
===================================

``flow/check_constraints.tcl`` found 8,883 unconstrained endpoints on the 600 ps
placement: every scan enable, because ``sdc/flow.sdc`` left ``scan_en`` free
with no input delay, and the first flop of each chain behind ``scan_in``. We gave
``scan_en``, ``test_mode`` and the scan ports input and output delays in the core
clock and placed again. The check then passed, but timing fell apart::

   tns max -1933523.5
   wns max -826.3

The worst path ran from ``scan_en`` through 35 buffers in a row to a scan enable
on the far side of the block::

     1    0.99   13.44    1.69    1.69 v scan_en (in)
    14   26.79  130.53   66.77   68.46 v input16099/Y (BUFx2_ASAP7_75t_L)
    15   18.86   26.49   52.87  121.33 v load_slew2362/Y (BUFx12f_ASAP7_75t_L)
   ...
    26   32.66   30.44   43.63 1683.02 v load_slew2031/Y (BUFx16f_ASAP7_75t_L)
                 33.22    5.11 1688.13 v u_ingress.fill_data[544]/SE (SDFHx1_ASAP7_75t_L)

``repair_design`` buffers a net of 8,700 loads as a chain that follows the
placement, which is acceptable for a signal that has many cycles but not for one
cycle. ``test_mode`` reached ``ring_in_ready`` and ``ring_out_valid`` through the
reset bypass at -807 ps the same way.

Neither signal changes while the functional clock runs. ``scan_en`` changes only
between shift and capture on the 10 ns shift clock, which the sign-off shift mode
times with its 3 ns budget, and ``test_mode`` is constant in each mode. In
``sdc/flow.sdc`` ``scan_en`` now has seven core cycles for setup (6.6 ns, inside
the shift mode's 7 ns) with hold at the launch edge, and ``test_mode`` has a false
path. Timed again on the same placement::

   tns max -759.00
   wns max -27.36

==================================  ========  =========  ===================
sdc/flow.sdc                        WNS (ps)  TNS (ns)   unconstrained ends
==================================  ========  =========  ===================
scan_en free                         -27.4     -0.24      8,883
scan_en in one core cycle           -826.3  -1933.52      0
scan_en over seven cycles            -27.4     -0.76      0
==================================  ========  =========  ===================

The chain of buffers on ``scan_en`` is still there and costs area and power. A
proper fan-out tree for it is left for the clock tree stage.
