Release run R10
===============

R10 was ``make -j2 signoff`` in a fresh clone of commit 4de5fed with an empty build folder, eight threads a stage, started at 19:08 and not touched until it ended at 22:55. It is the first release run of the partition's clock trunks routed first with the repair route after them (X18, X25), of the top's cut long roots (fc067a4, X17), and of ``make handoff``'s view rules.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - partition, synthesis to views
     - 19:43
     - trunk pass and strays pass, route on the held trunks (converged to 0), repair route (0 markers), one ECO round (5 cells, 10 nets rerouted, hold +0.1 to +6.8 ps in the flow's extraction), GDS, LEF and one timing view per corner; the flow's figures at every stage equal X25's (the final databases differ in 8 bytes of 63 MB)
   * - partition sign-off
     - 19:51
     - ``SIGNOFF PASS ktex_pixel: 28 passed``
   * - top, floorplan to the clock tree
     - 19:51
     -
   * - top route
     - 20:18
     - 0 markers; setup +9.9 ps, hold -6.8 ps and 219 pins over the slew limit in the flow's extraction
   * - top ECO round 1 and its late swap
     - 21:37
     - 88 drivers to SLVT, 724 nets rerouted; the router stopped three times on ``DRT-1231`` (pins of nets the round had not touched: ``u_west.palette_q[445]/SE``, ``u_west.shared_q[8]/SI``, ``u_east.g_pixel[2].pixel_q[20]/D``), and the fourth attempt, with those three nets rerouted too, converged; 18 pins over 90 ps after the round, 3 after the late swap of 7 drivers
   * - top ECO round 2
     - 22:06
     - 10 nets rerouted; no pin over; round 3 not needed
   * - top sign-off
     - 22:43
     - ``SIGNOFF FAIL ktex_top (not signed off): 28 passed; failed: record`` (34 minutes; DRC ended last, at 2,192 s)
   * - own checks
     - 22:55
     - scan shift, the reset check, flat timing, both levels' clock transition at every corner and mode, the partition's clock routing, the layout targets and the IR sum pass; the top's clock routing and the clock targets fail, so ``make signoff`` exits 2

3 hours 47 minutes in all, against 4 hours for R9. The four attempts of the top's first ECO round took 79 minutes.

Top sign-off
------------

Every check of the top passed but ``record``::

   FAIL  record       17 of 19 items passed, 0 s
           fail cell_area_um2: 2051.5, recorded as 2006.3 (within 40.1)
           fail setup_slack_ns: 0.008616, recorded as 0.035678 (within 0.0182)

The top's figures in runs/signoff.csv came from trial X17, which built the cut long roots on R8's placed top and partition. R10 rebuilt the top on the new partition's views, with a new placement and tree, and its setup slack and cell area moved beyond the record's 2% (of the period for a slack). The record of both levels was then renewed from R10's own build (``signoff run --record``, each level in a session and a checkout of its own at 4de5fed, ``--out`` apart from R10's reports), and runs/signoff.csv now holds R10's figures. Those runs passed every check, with the record written and not compared::

   SIGNOFF PASS ktex_pixel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ktex_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The release run itself therefore stands at ``SIGNOFF FAIL`` for the top, and a later release run of the same flow compares against R10's record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off verdict, both modes
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL``, ``record`` only
   * - setup slack, func SS
     - +16.5 ps
     - +8.6 ps
   * - hold slack, FF
     - +6.8 ps
     - +6.0 ps
   * - data pins over 90 ps
     - none
     - none
   * - cells
     - 31,769 (2.1% SLVT)
     - 14,788 (5.3% SLVT)
   * - wire length
     - 132,608 um
     - 270,076 um
   * - IR drop, worst rail
     - 0.78%
     - 1.77%
   * - power at the workload
     - 53.3 mW
     - 255.75 mW with the partitions
   * - mutants caught, all / control
     - 96.7% / 95%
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
     - +8.9 ps in func mode, +4,671.3 ps in shift mode
   * - flat timing, hold at FF
     - pass
     - +1.1 ps in both modes
   * - scan shift
     - pass
     - 4 chains of the partition, 20 of the top (10,041 scan flops, longest 605)
   * - reset check
     - pass
     -
   * - clock transition, partition
     - pass
     - worst 50.2 ps at SS (39.7 at TT, 35.0 at FF), both modes
   * - clock transition, top
     - pass
     - worst 55.1 ps at SS at ``clkbuf_1_0__f_clk_regs/A`` (52.3 at TT, 52.1 at FF), both modes, no pin over 60 ps (R9: 75.8 ps, 19 pins over)
   * - clock routing, partition
     - pass
     - 0 of 2,869 trunk segments outside their cells (R9: 634 of 2,484)
   * - clock routing, top
     - fail
     - 1,427 of 4,065 trunk segments outside their cells (R9: 1,415 of 4,010)
   * - clock targets
     - fail
     - top balanced skew 60.0 ps (316.7 ps at ``u_west.quad_q[53]`` to 376.7 ps at ``u_west.quad_q[43]``); store lead 27.5 to 32.2 ps against a top mean of 344.0 ps (60 +/- 6); insertion 415.8 ps to ``u_pixel0/u_unpack.index[6]``; each partition's skew 28.8 ps (pass)
   * - layout targets
     - pass
     - partition utilization 53.7%, SLVT 2.1% and 5.3%, widest plain channel 11.958 um
   * - IR sum
     - pass
     - VDD 1.522% + 0.484% = 2.006%, VSS 1.773% + 0.778% = 2.551% (at most 3%)

The clock-routing summary lines::

   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2869 segments, 1784 of them pin access, 0 exceptions
   clock_routing: ktex_top: trunk on M6-M7, 136 trunk nets, 4065 segments, 1792 of them pin access, 1427 exceptions

The layout pictures in doc/img are R10's.

Clock-routing reports
---------------------

Both reports were written by ``make checks`` from the final databases of R10 and are handed over with them. Their headers and shape counts:

.. code-block:: text

   Clock routing of ktex_pixel from build/flow/ktex_pixel/8_final.odb
   Trunk net: a clock net whose loads are all clock buffers, inverters, clock gates or partition clock pins.
   Trunk layers: M5-M6. Below them only pin access: a wire, or a via's cut and lower metal, wholly inside
   the bounding box of a cell or macro on the net, or inside a shape of the clk port or of a partition clock pin.
   Above them nothing.
   trunk shapes wire M6: 235, M5: 375, M4: 264, M3: 260, M2: 235
   trunk shapes via M5-M6: 475, M4-M5: 266, M3-M4: 255, M2-M3: 263, M1-M2: 241
   59 trunk nets, 2869 segments, 1784 of them pin access, 0 exceptions

   Clock routing of ktex_top from build/flow/ktex_top/8_final.odb
   Trunk layers: M6-M7 (the same rule)
   trunk shapes wire M7: 165, M6: 346, M5: 345, M4: 328, M3: 413, M2: 193
   trunk shapes via M6-M7: 335, M5-M6: 350, M4-M5: 318, M3-M4: 325, M2-M3: 492, M1-M2: 455
   136 trunk nets, 4065 segments, 1792 of them pin access, 1427 exceptions

The per-layer lines are joined here, one line a layer in the reports.

Hand-off
--------

``make handoff`` in R10's checkout, after the run, collected 14 files for the partition and 18 for the top under build/handoff, each with a manifest that names the commit 4de5fed, and the top's manifest names the partition's LEF and Liberty files with the same checksums as in the partition's folder::

   handoff: ktex_pixel: 14 files in build/handoff/ktex_pixel, commit 4de5fedc98898887d67d2f11fb921efb1475be6c
   handoff: ktex_top: 18 files in build/handoff/ktex_top, commit 4de5fedc98898887d67d2f11fb921efb1475be6c

The top's views of its own (LEF and Liberty at three corners, one session a corner) were first written in this run.

What R10 leaves open
--------------------

- The top's clock trunks still leave their layers outside their cells, since the top routes its trunks with the other nets. Trial X26 found why the partition's trunk pass failed at the top and brought the pass to 4 violations, but its full route did not converge.
- The top's balanced skew rose from 50.2 ps (R9) to 60.0 ps, the store lead is 27.5 to 32.2 ps, and insertion stays at 415.8 ps.
- The top's first ECO round needed four attempts against ``DRT-1231``, the most that flow/flow.mk allows, so a later run of the same flow can stop there.
