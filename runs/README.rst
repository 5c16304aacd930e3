Runs
====

Each run that decided something has a record beside this table. Setup is the
worst slack at SS and hold the worst at FF. Up to the clock tree, timing is
taken with the placement's estimated parasitics and ideal clocks, so hold is
not reported there. The route_repair row is after repair at global route
(estimated parasitics), since its detailed route had not finished. The
cts_trial row is extracted after detailed routing, and the first_signoff and
signoff_pass rows are the sign-off command's own timing over every mode and
corner. DRC is the detailed router's count, and for the last two rows also
the sign-off deck, which found nothing outside the kit's stock classes.
Areas are standard cells without taps, and utilization counts them with the
macros over the core (33,730 um2 for the four-lane netlist, 32,205 um2 for the
three-lane one). ``route.png`` is the routed block of the newest run with a picture, from
``make route-image`` reduced with ``convert -resize 900x -colors 128``, and
``place.png`` the placed block of place_3lanes, from ``make image``.

================  ======================  =======  =========  ========  ========  ============  =======  ========  ===========
run               netlist                 reached  setup ps   TNS (ns)  hold ps   GRT overflow  DRC      cell um2  utilization
================  ======================  =======  =========  ========  ========  ============  =======  ========  ===========
place_fences      103,064 cells, 4 lanes  gpl      stopped    stopped   not run   not run       not run  13,279    56.0%
place_baseline    103,064 cells, 4 lanes  place    -211.6     -60.07    not run   0             not run  14,577    59.9%
place_seeded      103,064 cells, 4 lanes  place    -226.4     -60.14    not run   0             not run  14,541    59.8%
place_untimed     103,064 cells, 4 lanes  place    -401.5     -114.44   not run   0             not run  13,642    57.1%
place_abc         93,006 cells, abc 943   place    -164.4     -20.89    not run   0             not run  not read  not read
place_abc         93,006 cells, abc 700   place    -37.3      -0.67     not run   0             not run  not read  not read
place_abc         93,006 cells, abc 600   place    -27.4      -0.24     not run   0             not run  12,738    57.0%
place_scan_en     93,006 cells, abc 600   place    -826.3     -1933.52  not run   0             not run  not read  not read
place_3lanes      93,006 cells, abc 600   place    -27.4      -0.24     not run   0             not run  12,738    57.0%
cts_trial         93,006 cells, abc 600   route    -29.1      -0.42     -19.8     0             0        not read  not read
route_repair      93,006 cells, abc 600   grt      -8.4       -0.06     0.0       0             not run  not read  not read
first_signoff     93,006 cells, abc 600   GDS      -0.45      -0.0005   -10.5     0             0        13,450    59.9%
signoff_pass      93,239 cells, frozen    GDS      -6.2       -0.020    +1.7      0             0        13,399    59.7%
closure_a         93,239 cells, frozen    ECO      -5.6       -0.006    0.0       0             0        not read  not read
release_a         93,239 cells, frozen    route    -13.9      -0.024    0.0       0             0        not read  not read
release_a         93,239 cells, frozen    GDS      -4.4       -0.014    +4.4      0             0        13,296    59.4%
release_a2        93,239 cells, frozen    route    -2.9       -0.003    0.0       0             0        not read  not read
release_a2        93,239 cells, frozen    ECO      +20.8      0.0       +5.4      0             0        not read  not read
release_a2        93,239 cells, frozen    GDS      +20.5      0.0       +3.7      0             0        13,327    59.5%
release_1         93,239 cells, frozen    route    -1.2       -0.001    0.0       0             0        not read  not read
release_1         93,239 cells, frozen    GDS      +18.9      0.0       +3.7      0             0        13,327    59.5%
release_1 B       revision B ECO          GDS      +18.9      0.0       +4.3      0             0        13,327    59.5%
release_1_0_1     93,239 cells, frozen    route    +3.0       0.0       +1.8      0             0        not read  not read
release_1_0_1     93,239 cells, frozen    GDS      +17.0      0.0       +5.3      0             0        13,338    59.5%
release_1_0_1     93,239 cells, frozen    route    +3.6       0.0       +1.0      0             0        not read  not read
release_1_0_1     93,239 cells, frozen    GDS      +20.65     0.0       +5.3      0             0        13,343    59.6%
release_1_0_1 B   revision B ECO          GDS      +20.65     0.0       +5.4      0             0        13,343    59.6%
reset_overlap     92,896 cells, cf06aa4   route    met        0.0       -5.8      0             0        not read  not read
reset_overlap     92,896 cells, cf06aa4   ECO      stopped    stopped   not run   not read      7        not read  not read
release_1_0_2     92,896 cells, b6233d8   GDS      +9.7       0.0       +3.3      0             0        13,367    59.6%
release_1_0_2     92,896 cells, 989074e   GDS      +10.2      0.0       +5.0      0             0        13,367    59.6%
release_1_0_2     92,896 cells, ede5b0e   GDS      +10.2      0.0       +5.0      0             0        13,367    59.6%
release_1_0_2 B   revision B ECO          GDS      +10.3      0.0       +5.2      0             0        13,367    59.6%
================  ======================  =======  =========  ========  ========  ============  =======  ========  ===========

The closure_a row is the ECO trial on signoff_pass's routed database, and
its hold is the flow's own at FF. The release_a rows are the clean run's
routed block (the route stage's extraction) and its sign-off run after the
ECO stage, at 701da87; the run at 70b439c had the same timing, and about
33,000 routing faults from the lost patches. The release_a2 rows are the
run of release_a2.rst: its routed block at c444a1e, the ECO at c444a1e
(flow's extraction, with 76 nets left unrouted) and the sign-off run after
the ECO at ff86ee0, which passed. ``route.png`` now shows release_a2's block
after the ECO at ff86ee0.

The release_1 rows are the clean run of release_1.rst at c3ecd19, which
built and signed off both revisions: revision A's routed block (the route
stage's extraction) and the sign-off runs of revision A and of revision B
(release_1 B, whose hold is the shift mode's). ``route.png`` shows revision
A's block and ``route_revb.png`` revision B's.

The first two release_1_0_1 rows are the attempt at 26b795e in
release_1_0_1.rst: revision A's routed block (the route stage's extraction)
and its sign-off run; revision B's ECO stopped in that run. The last three
are the release run at f9186e9: revision A's routed block, and the sign-off
runs of revision A and of revision B (release_1_0_1 B). ``route.png`` and
``route_revb.png`` now show that run's two blocks.

The reset_overlap rows are the two clean runs of the mended RTL in
reset_overlap.rst, at cf06aa4 and at 17f2bd6/512a9ff, whose databases were
byte-equal through the route stage: the routed block (the route stage's
extraction; the flow prints setup as met, with no figure) and the ECO, which
left 7 shorts that no route removed and stopped both runs there. No sign-off
run followed, and the pictures still show release 1.0.1's blocks.

The release_1_0_2 rows are the sign-off runs in release_1_0_2.rst: the
clean run of b6233d8, which failed only the clock slew limit at TT; the
build of 989074e resumed from that run's routed block, which passed every
check but the record comparison; and the release 1.0.2 run of ede5b0e,
which signed off revision A and revision B (release_1_0_2 B).
``route.png`` and ``route_revb.png`` now show the release 1.0.2 run's two
blocks. The netlist column gives Yosys's cell count, the 20 SRAMs among
them.
