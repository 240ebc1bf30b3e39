Release run R14: release 1.0 rebuilt at 831dc7e
===============================================

R14 was ``make -j2 signoff`` in a fresh clone of commit 831dc7e with an empty build folder, eight threads a stage, started at 21:21 and not touched until it ended at 00:00. Against release 1.0 (f51235e, R13), 831dc7e changes where the build writes its layout pictures (``build/img`` instead of ``doc/img``, commit 21bbe75), so that a release build leaves its checkout clean. The store-chain change of ac30e76 is reverted in 831dc7e, so the flow builds the same databases as f51235e. Trial X33 ran beside R14 during its first hour.

An earlier release run of 21bbe75, with the spread store chains, was started at 21:04 and stopped 17 minutes in, in the partition's synthesis, when trial X32 showed that the spread chains raise the top's clock-routing exceptions. It decided nothing and has no record.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - partition, synthesis to views
     - 22:02
   * - partition sign-off
     - 22:11
   * - top, floorplan to route
     - 22:37
   * - top ECO rounds, GDS, views and pictures
     - 23:18
   * - top sign-off
     - 23:51
   * - own checks
     - 00:00

2 hours 39 minutes in all (R13: 3 hours 23 minutes, with other work on the host).

Result
------

Both levels pass every sign-off check, the record included::

   SIGNOFF PASS ktex_pixel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ktex_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

R14 gives R13's results exactly:

- Every figure in sign-off's ``report.json`` of both levels equals R13's, apart from the simulation's run time and the checksums of five inputs: the Yosys netlists, which name their source files by the clone's path, and the final databases and GDS, which were not compared further.
- The final DEF and netlist of the top are identical to R13's.
- Every line that the own checks print is identical to R13's, with the same two failures::

     clock_routing: ktex_top: trunk on M6-M7, 150 trunk nets, 4270 segments, 1847 of them pin access, 1556 exceptions
     clock_targets: FAIL insertion delay 423.2 ps from clk to u_pixel0/u_unpack.index[17]$_DFF_P_/CLK (at most 350)

- The routed pictures under ``build/img`` are byte for byte those committed in ``doc/img``.

``make signoff`` therefore exits with an error for the top's clock routing and the insertion delay, as in R13, and both stay in ``signoff/pending``.

Hand-off
--------

``make handoff`` after the run collected 14 files for the partition and 18 for the top. Both manifests name the commit 831dc7e01533c78b385773a794cc16e82980a8bd without a ``-dirty`` mark, and ``git status`` in the clone was clean after the run and after the hand-off. R13's manifests were marked ``-dirty`` because its build rewrote ``doc/img/ktex_top_routed.png``.
