Placement without timing driving
================================

The baseline place stage took 30 minutes on 4 threads, half of it in the
placer's own rebuffering, and CI runs the flow through global placement. This
run measured what timing driving buys for that time: the same scan netlist and
script, with ``-timing_driven`` taken off the global placement and everything
else unchanged.

The stage took 7.2 minutes. The placement is routable and even sparser, since
the placer no longer adds its 8% of repair area before spreading, but setup
slack at SS is twice as bad::

   [INFO GPL-1014] Final placement area: 14626.21 (+0.08%)
   tns max -114444.8
   wns max -401.5

The worst path is no longer in the engine's multiply stage. It is the scale
detector of the accumulation control, from ``u_accum_ctrl.entry_shift[1]``
through a buffer tree with 10 to 14 loads a stage to
``u_accum_ctrl.outside_q``, whose last OR4 drives 20.5 fF with a 225 ps slew.
In the timing-driven run the same endpoint has -173 ps of slack.

==========================  ===============  ===============
figure                      timing driven    untimed
==========================  ===============  ===============
stage runtime, 4 threads    29.7 min         7.2 min
WNS at SS                   -211.6 ps        -401.5 ps
TNS at SS                   -60.07 ns        -114.44 ns
highest region density      59.8%            56.3%
global route overflow       0                0
wire length (GRT)           785,238 um       839,972 um
cell area                   14,577 um2       13,642 um2
==========================  ===============  ===============

Fix: the flow keeps timing-driven global placement. A CI run through global
placement needs about 30 minutes for this stage alone at the present netlist
size.
