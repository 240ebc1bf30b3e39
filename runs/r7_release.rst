Release run R7
==============

R7 was ``make -j2 signoff`` in a fresh clone of commit 8b7c136 with an empty build folder, four threads a stage, started at 17:58. A first start at 7e5fa07, at 17:04, was stopped in the partition's ECO stage once the top's ECO had to change, and its results were not kept.

How the run was carried
-----------------------

- The partition ran from synthesis to ``SIGNOFF PASS`` at 8b7c136, and the top from synthesis through the route stage. The logs of the top's placement and tree stages equal R6's line for line but for run times, and the partition's views equal R6's byte for byte.
- The clone was fast-forwarded to d9de661 at 20:05, while the top was in its route stage. The top's ECO stage started at 20:24 with X14's margins and was stopped at 20:43, once X14 had shown the margin's result (``x11_top_eco_slew.rst``); it had reached the same counts as X14 (91 drivers swapped, 42 within the margin, 1,282 nets rerouted).
- The clone was fast-forwarded to 80567e9, and ``make -j2 signoff`` went on in the same clone and build at 20:43, with ``-o`` on the partition's final database and extraction and on the top's stages from the floorplan to the route. Those stages' inputs differ between 8b7c136 and 80567e9 only in the top's ECO settings.
- Each ECO round reads the settings when it starts. The clone was fast-forwarded to 90c74cd (two rounds) at 20:47, during the first round, and to ab7fc76 (three rounds) at 21:41, during the second. The first round at 80567e9 and at ab7fc76 is the same round, since the number of rounds only decides whether a later round runs.
- The top's route extraction equals R6's but for its date line, and so does the first round's extraction equal that of R6's top at 96be8f2: R7's first round is R6's round, followed by the late swap, which changes no wire.

Figures
-------

The partition gave ``SIGNOFF PASS`` at 20:05, with R6's figures: setup +22.0 ps at SS, hold +5.9 ps at FF, 31,696 cells (2.0% SLVT), 53.27 mW at the workload, 0.77% of IR drop. Its views equal R6's byte for byte.

The top's first ECO round rerouted 722 nets and routed clean, as R6's did, and its late swap moved 3 drivers to SLVT. The second round repaired the 3 nets left over the slew limit (6 buffers) and rerouted 13 nets, and its detailed route then crashed after its first pass::

   Error: checkConnectivity break, net west_data[82]
   Segmentation fault
   make: *** [flow/flow.mk:138: .../build/flow/ktex_top/8_final.odb] Error 139

The first pass had reported pins not visited by their guides in 2,731 messages on 2,592 nets (``Error: net16133 11 pin not visited #guides = 112``), and 570 connectivity breaks followed. Trial X15 ran the same round on R6's final database with the late swap applied by a script of the same lines in a session of its own, and its route converged in 7 passes. The session ended before the round could be run again, so R7 has no top sign-off, and the top's figures in the README come from X15 (``x11_top_eco_slew.rst``).

Cause
-----

Both second rounds began alike: the same slew and hold repair (3 nets, 6 buffers), the same 13 nets rerouted, the same 141,836 guides and track assignment. They parted in the router's first pass, at 20% of which R7 counted 234,372 violations and X15 36. The first round of R7 writes the final database before its extraction and, after the late swap, a second time. That second database is 183.1 MB against 174.4 MB for R6's, and it carries the extraction's RC network: 15,651 of its 15,665 nets have RC segments, against none in R6's final database or in one that the late swap wrote in a session of its own. The late swap now runs in a session of its own, on the round's database and extraction (``flow/eco_swap.tcl``, commit 103b55f); on R6's round it swapped 3 drivers and left 3 pins over the limit of 8, as R7's in-session swap did, and wrote a database without RC segments. Release run R8 runs the flow with that change from a clean clone.

What is open
------------

- The top's second ECO round in a release run: the router crash above, whose cause is found and removed at 103b55f (R8).
- The own checks' misses at the top (clock transition, skew and insertion delay, clock routing, and flat hold at FF by 0.1 ps at one endpoint in X15) and the partition's clock routing, each in signoff/pending with its figure.
