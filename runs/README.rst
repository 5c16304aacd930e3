Runs
====

Each run that decided something has a record beside this table. Timing is at
SS with ideal clocks and the placement's estimated parasitics, so hold is not
reported before the clock tree. Areas are standard cells without taps, and
utilization counts them with the macros over the 33,730 um2 core.

==============  ======================  =======  ========  ========  ============  =======  ========  ===========
run             netlist                 reached  WNS (ps)  TNS (ns)  GRT overflow  DRC      cell um2  utilization
==============  ======================  =======  ========  ========  ============  =======  ========  ===========
place_fences    103,064 cells, 4 lanes  gpl      stopped   stopped   not run       not run  13,279    56.0%
place_baseline  103,064 cells, 4 lanes  place    -211.6    -60.07    0             not run  14,577    59.9%
place_seeded    103,064 cells, 4 lanes  place    -226.4    -60.14    0             not run  14,541    59.8%
place_untimed   103,064 cells, 4 lanes  place    -401.5    -114.44   0             not run  13,642    57.1%
==============  ======================  =======  ========  ========  ============  =======  ========  ===========
