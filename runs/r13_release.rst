Release run R13 (release 1.0)
=============================

R13 was ``make -j2 signoff`` in a fresh clone of commit f51235e with an empty build folder, eight threads a stage, started at 15:24 and not touched until it ended at 18:47. It is the first release run of the threshold swaps that raise the top's early clock branches in the first ECO round (trial X31), and the first against the record renewed from R12. A release run of the commit before it (2090c28, R12's flow with the renewed record) had been started at 14:40 and was stopped after 44 minutes, in the partition's route stage, when X31 showed the swaps working. It decided nothing and has no record.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - partition, synthesis to views
     - 16:13
     - as in R12: one ECO round (2 drivers to SLVT, 10 nets rerouted), rounds 2 and 3 not needed; sign-off figures equal to R12's
   * - partition sign-off
     - 16:26
     - ``SIGNOFF PASS ktex_pixel: 28 passed``
   * - top, floorplan to route
     - 16:58
     - as in R12: 0 markers, setup +9.9 ps and hold +2.5 ps in the flow's extraction
   * - top ECO rounds
     - 17:54
     - round 1: 35 early-branch clock cells to LVT (skew 52.6 to 26.5 ps on the route stage's extraction), store chains reset to leads of 58.6 to 61.1 ps, 86 data drivers to SLVT, 227 nets rerouted, 11 pins over after the round and 5 after its late swap of 4 drivers; round 2: 9 nets rerouted, 2 pins over, 0 after the late swap of 1 driver; round 3 not needed; no router stop
   * - top GDS, views and picture
     - 17:57
     -
   * - top sign-off
     - 18:37
     - ``SIGNOFF PASS ktex_top: 29 passed`` (DRC ended last, at 2,574 s)
   * - own checks
     - 18:47
     - every own check passes but the top's clock routing and the insertion delay, so ``make signoff`` exits 2

3 hours 23 minutes in all.

Sign-off
--------

Both levels passed every check, the record included::

   SIGNOFF PASS ktex_pixel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ktex_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed, 0 s

The top's setup slack came to +14.7 ps against R12's +30.5 ps, inside the record's 2% of the period (18.2 ps). The input budget of ``rst_n`` counts from the register nearest the top's mean arrival, which the swaps moved 7 ps later, and that path sets the worst slack in both the sign-off and the flat timing. The lock check is not applicable in a clone outside the project's own checkout, as in every earlier release run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off verdict, both modes
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup slack, func SS
     - +16.1 ps
     - +14.7 ps
   * - hold slack, FF
     - +6.3 ps
     - +6.0 ps
   * - data pins over 90 ps
     - none
     - none
   * - cells
     - 31,771 (2.1% SLVT)
     - 14,262 (5.4% SLVT)
   * - cell area without macros
     - 3,791.4 um2
     - 2,006.8 um2
   * - wire length
     - 132,566 um
     - 264,363 um
   * - IR drop, worst rail
     - 0.78%
     - 1.77%
   * - power at the workload
     - 53.3 mW
     - 255.82 mW with the partitions
   * - mutants caught, all / control
     - 96.7% / 95%
     - 100% / 100%
   * - coverage, lines and branches
     - 100% / 100%
     - 100% / 100%
   * - DRC and LVS
     - clean
     - clean
   * - die area
     - 12,831 um2 (goal 12,615 to 12,845)
     - 82,101 um2 (goal 80,855 to 82,360)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - flat timing, setup at SS
     - pass
     - +15.4 ps in func mode, +4,652.3 ps in shift mode
   * - flat timing, hold at FF
     - pass
     - +5.4 ps in both modes
   * - scan shift
     - pass
     - 4 chains of the partition (longest 477), 20 of the top (10,041 scan flops, longest 605)
   * - reset check
     - pass
     -
   * - clock transition, partition
     - pass
     - worst 50.1 ps at SS (39.6 at TT, 34.9 at FF), both modes
   * - clock transition, top
     - pass
     - worst 57.4 ps at SS (50.1 at TT, 47.0 at FF) at ``wire16475/A``, both modes, 0 of 3,149 tree pins over 60 ps
   * - clock routing, partition
     - pass
     - 0 of 2,863 trunk segments outside their cells
   * - clock routing, top
     - fail
     - 1,556 of 4,270 trunk segments outside their cells (R12: 1,579 of 4,283)
   * - clock targets, skew and lead
     - pass
     - top balanced skew 26.9 ps (R12: 53.4 ps); store lead 59.3 to 61.9 ps against a top mean of 372.3 ps; each partition's skew 29.9 ps
   * - clock targets, insertion
     - fail
     - 423.2 ps to ``u_pixel0/u_unpack.index[17]`` (at most 350)
   * - layout targets
     - pass
     - partition utilization 53.7%, SLVT 2.1% and 5.4%, widest plain channel 11.958 um
   * - IR sum
     - pass
     - VDD 1.418% + 0.484% = 1.902%, VSS 1.774% + 0.779% = 2.552% (at most 3%)

The clock-routing summary lines::

   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2863 segments, 1782 of them pin access, 0 exceptions
   clock_routing: ktex_top: trunk on M6-M7, 150 trunk nets, 4270 segments, 1847 of them pin access, 1556 exceptions

The clock-targets lines::

   clock_targets: ktex_top: PASS skew 26.9 ps over 2417 balanced sinks (at most 30), 361.6 ps at u_broadcast.row_buffer[441]$_DFF_P_/CLK to 388.5 ps at u_east.g_pixel[2].pixel_q[26]$_DFF_P_/CLK
   clock_targets: u_pixel0: PASS skew 29.9 ps over 1914 balanced sinks (at most 30), 393.3 ps at u_pixel0/u_filter.product[299]$_DFF_P_/CLK to 423.2 ps at u_pixel0/u_unpack.index[17]$_DFF_P_/CLK
   clock_targets: ktex_top: PASS lead 61.2 ps at u_store.u_store0.u_macro/clk, 311.0 ps against a mean of 372.3 ps (60 +/- 6)
   clock_targets: ktex_top: PASS lead 59.3 ps at u_store.u_store3.u_macro/clk, 312.9 ps against a mean of 372.3 ps (60 +/- 6)
   clock_targets: FAIL insertion delay 423.2 ps from clk to u_pixel0/u_unpack.index[17]$_DFF_P_/CLK (at most 350)

Hand-off
--------

``make handoff`` in R13's checkout, after the run, collected 14 files for the partition and 18 for the top, with the full clock-routing reports of both levels. Each manifest names the commit f51235e with a ``-dirty`` mark, because the release build rewrote the committed layout picture of the top (``doc/img/ktex_top_routed.png``), which was R12's. The picture committed since is R13's.

Release 1.0
-----------

Release 1.0 is commit f51235e with this run. The commits after it change documents, run records, the layout picture and the own-check rows of ``signoff/pending``, and no file of the RTL, the flow, the constraints, the checks or the sign-off configuration. The design is not signed off: both levels give ``SIGNOFF PASS``, but the top's clock routing and the insertion delay stay open in ``signoff/pending``.
