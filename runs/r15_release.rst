Release run R15: the tightened utilization and hold checks at 42db547
=====================================================================

R15 was ``make -j2 signoff`` in a fresh clone of commit 42db547 with an empty build folder, eight threads a stage, started at 06:21 and not touched until it ended at 08:25. The run's logs were written outside the clone. Against R14 (831dc7e), 42db547 changes the project's own checks and one comment of the partition's floorplan script:

- the floorplan check holds the placed partition to 52.4% to 53.4% instead of the flow's own setting within 6 points,
- the layout targets hold the routed partition to 53.5% to 54.5% instead of 48% to 60%,
- flat timing checks hold at SS as well as at FF, in both modes,
- ``make checks`` runs the partition's floorplan check, which only CI ran before,
- the floorplan comment states what the script sizes the core for.

The comment changes the content of a flow input, so the partition's stages were rebuilt, and the top's stages after them. No RTL, constraint, setting or sign-off configuration changed. Run A3 shows each tightened check failing on a bad input. Two release runs of d1a71ec were started before this one and stopped within a minute. The first wrote its logs inside the clone, which would have marked the hand-off manifests ``-dirty``, and the second was stopped when 42db547 added the floorplan check to ``make checks``. They decided nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - partition, synthesis to views
     - 06:50
   * - partition sign-off
     - 06:58
   * - top, floorplan to route
     - 07:19
   * - top ECO rounds, GDS and views
     - 07:57
   * - top sign-off
     - 08:19
   * - own checks
     - 08:25

2 hours 4 minutes in all, with no other work on the host beyond one CI run in the first minutes (R14: 2 hours 39 minutes).

Result
------

Both levels pass every sign-off check, the record included::

   SIGNOFF PASS ktex_pixel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ktex_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

R15 builds release 1.0's layout. The routed pictures of both levels under ``build/img`` are byte for byte those committed in ``doc/img`` from R13, and every sign-off figure and own-check figure that R13's record lists comes out the same: setup +16.1 and +14.7 ps at SS, hold +6.3 and +6.0 ps at FF, 31,771 and 14,262 cells, wire length 132,566 and 264,363 um, IR drop 0.78% and 1.77%, power 53.3 and 255.82 mW, the same clock routing, skew, lead and insertion figures. The lock check is not applicable in a clone outside the project's own checkout.

The changed checks read::

   PASS utilization 52.62%, placed band 52.4% to 53.4%
   floorplan_check: ktex_pixel: 0 failed
   layout_targets: ktex_pixel: PASS utilization 53.70% (53.5% to 54.5%)
   flat_timing: SS func setup: WNS 15.4 ps, TNS 0.0 ps, 0 violating endpoints, 0 pins without parasitics
   flat_timing: SS func hold: WNS 21.4 ps, TNS 0.0 ps, 0 violating endpoints, 0 pins without parasitics
   flat_timing: FF func hold: WNS 5.4 ps, TNS 0.0 ps, 0 violating endpoints, 0 pins without parasitics
   flat_timing: SS shift setup: WNS 4652.3 ps, TNS 0.0 ps, 0 violating endpoints, 0 pins without parasitics
   flat_timing: SS shift hold: WNS 21.4 ps, TNS 0.0 ps, 0 violating endpoints, 0 pins without parasitics
   flat_timing: FF shift hold: WNS 5.4 ps, TNS 0.0 ps, 0 violating endpoints, 0 pins without parasitics

Flat hold at SS reads +21.4 ps, as sign-off's hold at SS on the partition's slow view does (``u_store.held_beat[407]`` to ``u_west.shared_q[349]``, a scan path in the top). The partition's own sign-off reads +15.7 ps at SS. Hold at SS therefore needs no entry in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - floorplan check, partition placed
     - pass
     - utilization 52.62% (52.4% to 53.4%), macros, halo, pin sides, 4 chains of 1,906 scan flops
   * - flat timing, setup at SS
     - pass
     - +15.4 ps in func mode, +4,652.3 ps in shift mode
   * - flat timing, hold at SS
     - pass
     - +21.4 ps in both modes
   * - flat timing, hold at FF
     - pass
     - +5.4 ps in both modes
   * - scan shift
     - pass
     - 4 chains of the partition (longest 477), 20 of the top (10,041 scan flops, longest 605)
   * - reset check
     - pass
     - 4,092 cycles after a 4-cycle reset, no cycle with an unknown control output
   * - clock transition
     - pass
     - partition worst 50.1 ps at SS, top worst 57.4 ps at SS, none over 60 ps at any corner or mode
   * - clock routing, partition
     - pass
     - 0 of 2,863 trunk segments outside their cells
   * - clock routing, top
     - fail
     - 1,556 of 4,270 trunk segments outside their cells
   * - clock targets, skew and lead
     - pass
     - top 26.9 ps, each partition 29.9 ps, store lead 59.3 to 61.9 ps
   * - clock targets, insertion
     - fail
     - 423.2 ps to ``u_pixel0/u_unpack.index[17]`` (at most 350)
   * - layout targets
     - pass
     - partition utilization 53.70% (53.5% to 54.5%), SLVT 2.1% and 5.4%, widest plain channel 11.958 um
   * - IR sum
     - pass
     - VDD 1.418% + 0.484% = 1.902%, VSS 1.774% + 0.779% = 2.552% (at most 3%)

``make signoff`` exits 2 for the top's clock routing and the insertion delay, as in R13, and both stay in ``signoff/pending``.

Hand-off
--------

``make handoff`` after the run collected 14 files for the partition and 18 for the top. Both manifests name the commit 42db5474bcf4ac472609ef267268c6b0c4542892 without a ``-dirty`` mark, and ``git status`` in the clone was clean after the run and after the hand-off.
