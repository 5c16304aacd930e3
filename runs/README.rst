Runs
====

Each run that decided something has a record beside this table. Timing is at
SS with the placement's estimated parasitics and ideal clocks, so hold is not
reported before the clock tree. The cts_trial row is after detailed routing,
with extracted parasitics and the built tree, and its hold at FF is -19.8 ps.
The route_repair row is after repair at global route, where hold at FF is
0.0 ps; its detailed route had not finished.
Areas are standard cells without taps, and utilization counts them with the
macros over the core (33,730 um2 for the four-lane netlist, 32,205 um2 for the
three-lane one). ``place.png`` is the placed block of place_3lanes, from
``make image`` reduced with ``convert -resize 900x -colors 128``.

==============  ======================  =======  ========  ========  ============  =======  ========  ===========
run             netlist                 reached  WNS (ps)  TNS (ns)  GRT overflow  DRC      cell um2  utilization
==============  ======================  =======  ========  ========  ============  =======  ========  ===========
place_fences    103,064 cells, 4 lanes  gpl      stopped   stopped   not run       not run  13,279    56.0%
place_baseline  103,064 cells, 4 lanes  place    -211.6    -60.07    0             not run  14,577    59.9%
place_seeded    103,064 cells, 4 lanes  place    -226.4    -60.14    0             not run  14,541    59.8%
place_untimed   103,064 cells, 4 lanes  place    -401.5    -114.44   0             not run  13,642    57.1%
place_abc       93,006 cells, abc 943   place    -164.4    -20.89    0             not run  not read  not read
place_abc       93,006 cells, abc 700   place    -37.3     -0.67     0             not run  not read  not read
place_abc       93,006 cells, abc 600   place    -27.4     -0.24     0             not run  12,738    57.0%
place_scan_en   93,006 cells, abc 600   place    -826.3    -1933.52  0             not run  not read  not read
place_3lanes    93,006 cells, abc 600   place    -27.4     -0.24     0             not run  12,738    57.0%
cts_trial       93,006 cells, abc 600   route    -29.1     -0.42     0             0        not read  not read
route_repair    93,006 cells, abc 600   grt      -8.4      -0.06     0             not run  not read  not read
==============  ======================  =======  ========  ========  ============  =======  ========  ===========
