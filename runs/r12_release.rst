Release run R12
===============

R12 was ``make -j2 signoff`` in a fresh clone of commit 4ab0e75 with an empty build folder, eight threads a stage, started at 08:22 and not touched until it ended at 11:58. It is the first release run of the top's root stages and trimmed store chains (8853697, 4ab0e75; trial X29) and of the partition clock pin on M6 with the top's port on M4 (4cdc796; trial X28).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - partition, synthesis to views
     - 09:17
     - trunk pass, strays pass, route on the held trunks, repair route, one ECO round (2 drivers to SLVT, 10 nets rerouted; rounds 2 and 3 not needed), GDS, LEF and one timing view per corner, each in a session of its own
   * - partition sign-off
     - 09:31
     - ``SIGNOFF PASS ktex_pixel: 28 passed``, against the record of R10 (DRC ended last, at 810 s)
   * - top, floorplan to the clock tree
     - 09:30
     - tree stage equal to trial X29's (store chains aimed at 305.9 ps, arrivals 304.0 to 306.8 ps, top mean 386.9 ps on placement parasitics)
   * - top route
     - 10:02
     - 0 markers; setup +9.9 ps, hold +2.5 ps, clock transition 57.5 ps at ``wire16475/A`` and 207 data pins over the limit in the flow's extraction
   * - top ECO rounds
     - 10:58
     - round 1: 86 drivers to SLVT, 227 nets rerouted, no router stop, 11 pins over after the round and 5 after its late swap of 4 drivers; round 2: 7 nets rerouted, 2 pins over, 0 after the late swap of 1 driver; round 3 not needed
   * - top GDS, views and picture
     - 11:02
     -
   * - top sign-off
     - 11:44
     - ``SIGNOFF FAIL ktex_top (not signed off): 28 passed; failed: record`` (DRC ended last, at 2,664 s)
   * - own checks
     - 11:58
     - every own check passes but the top's clock routing and the clock targets, so ``make signoff`` exits 2

3 hours 36 minutes in all (R10: 3 hours 47 minutes). No ECO round of either level stopped on ``DRT-1231``.

Top sign-off
------------

Every check of the top passed but ``record``::

   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 2006.7, recorded as 2051.5 (within 41)
           fail setup_slack_ns: 0.030509, recorded as 0.008616 (within 0.0182)
           fail wire_length_um: 2.6436e+05, recorded as 2.7008e+05 (within 5.4e+03)

The record held R10's figures, and the root stages and the new placement moved the top's cell area, setup slack and wire length past 2% of them, each for the better. The top's record was renewed from R12's own build in the release clone (``signoff run signoff/ktex_top.toml --record``, ``--out`` apart from R12's reports), which passed every check with the record written and not compared::

   SIGNOFF PASS ktex_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

runs/signoff.csv holds those figures from commit 2090c28 on. The partition's figures equal R10's record within its bounds and were not renewed. R12 itself stands at ``SIGNOFF FAIL`` for the top; release run R13 repeats R12's flow against the renewed record.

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
     - +16.1 ps
     - +30.5 ps
   * - hold slack, FF
     - +6.3 ps
     - +6.9 ps
   * - data pins over 90 ps
     - none
     - none
   * - cells
     - 31,771 (2.1% SLVT)
     - 14,261 (5.7% SLVT)
   * - cell area without macros
     - 3,791.4 um2
     - 2,006.7 um2
   * - wire length
     - 132,566 um
     - 264,359 um
   * - IR drop, worst rail
     - 0.78%
     - 1.77%
   * - power at the workload
     - 53.3 mW
     - 255.89 mW with the partitions
   * - mutants caught, all / control
     - 96.7% / 95%
     - 100% / 100%
   * - DRC and LVS
     - clean
     - clean
   * - die area
     - 12,831 um2 (goal 12,615 to 12,845)
     - 82,101 um2 (goal 80,855 to 82,360)

The partition's two surviving mutants are the ones doc/plan.rst explains (``u_palette.rst_n`` stuck at 1 in the logic of ``sum_valid`` and ``partial_valid``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - flat timing, setup at SS
     - pass
     - +30.8 ps in func mode, +4,652.3 ps in shift mode
   * - flat timing, hold at FF
     - pass
     - +4.4 ps in both modes
   * - scan shift
     - pass
     - 4 chains of the partition, 20 of the top (10,041 scan flops, longest 605)
   * - reset check
     - pass
     -
   * - clock transition, partition
     - pass
     - worst 50.1 ps at SS (39.6 at TT, 34.9 at FF) at ``u_expand.color[116]/CLK``, both modes
   * - clock transition, top
     - pass
     - worst 57.4 ps at SS (50.1 at TT, 47.0 at FF) at ``wire16475/A``, both modes, 0 of 3,149 tree pins over 60 ps (trial X28: 65.5 ps, 8 pins over)
   * - clock routing, partition
     - pass
     - 0 of 2,863 trunk segments outside their cells
   * - clock routing, top
     - fail
     - 1,579 of 4,283 trunk segments outside their cells (R10: 1,427 of 4,065)
   * - clock targets
     - fail
     - top balanced skew 53.4 ps (335.2 ps at ``u_west.format_valid`` to 388.6 ps at ``u_east.g_pixel[2].pixel_q[26]``, R10: 60.0 ps); store lead 60.1, 60.5, 64.8 and 64.9 ps against a top mean of 365.2 ps (60 +/- 6: pass, R10: 27.5 to 32.2 ps); insertion 423.2 ps to ``u_pixel0/u_unpack.index[17]`` (at most 350); each partition's skew 29.9 ps (pass)
   * - layout targets
     - pass
     - partition utilization 53.7%, SLVT 2.1% and 5.7%, widest plain channel 11.958 um
   * - IR sum
     - pass
     - VDD 1.506% + 0.484% = 1.990%, VSS 1.774% + 0.779% = 2.552% (at most 3%)

The clock-routing summary lines::

   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2863 segments, 1782 of them pin access, 0 exceptions
   clock_routing: ktex_top: trunk on M6-M7, 150 trunk nets, 4283 segments, 1837 of them pin access, 1579 exceptions

The clock-targets lines::

   clock_targets: ktex_top: FAIL skew 53.4 ps over 2417 balanced sinks (at most 30), 335.2 ps at u_west.format_valid$_DFF_P_/CLK to 388.6 ps at u_east.g_pixel[2].pixel_q[26]$_DFF_P_/CLK
   clock_targets: u_pixel0: PASS skew 29.9 ps over 1914 balanced sinks (at most 30), 393.4 ps at u_pixel0/u_filter.product[299]$_DFF_P_/CLK to 423.2 ps at u_pixel0/u_unpack.index[17]$_DFF_P_/CLK
   clock_targets: ktex_top: PASS lead 60.1 ps at u_store.u_store0.u_macro/clk, 305.1 ps against a mean of 365.2 ps (60 +/- 6)
   clock_targets: ktex_top: PASS lead 64.9 ps at u_store.u_store3.u_macro/clk, 300.3 ps against a mean of 365.2 ps (60 +/- 6)
   clock_targets: FAIL insertion delay 423.2 ps from clk to u_pixel0/u_unpack.index[17]$_DFF_P_/CLK (at most 350)

The layout pictures in doc/img are R12's.
