Runs
====

One row per run that decided something. Slack is setup at SS with the automotive set-up (derates, uncertainty), placement parasitics and ideal clocks unless the stage says otherwise. Hold is at the same corner with ideal clocks until the clock tree is built. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - record
   * - P1
     - ktex_pixel
     - f988b53
     - placement
     - -99.4
     - -3954
     - not read
     - not run
     - not run
     - 18,704 (27.6% SLVT)
     - ``p1_pixel_products.rst``
   * - P2
     - ktex_pixel
     - b41781d
     - placement, trial global route
     - -1.5
     - -2.3
     - +25.2
     - none
     - not run
     - 30,276 (2.2% SLVT)
     - ``p1_pixel_products.rst``
   * - T1
     - ktex_top
     - 6f54afc^ (before the density change)
     - placement, density 0.60
     - -29.8
     - not kept
     - not read
     - not run
     - not run
     - not kept
     - ``t1_top_density.rst``
   * - T2
     - ktex_top
     - b41781d
     - placement, trial global route
     - -13.1
     - -53.0
     - +26.0
     - none
     - not run
     - 12,110 (16.8% SLVT)
     - ``t1_top_density.rst``
   * - P3
     - ktex_pixel
     - 9e5e277
     - clock tree, detailed route, GDS
     - +26.1
     - 0
     - +5.2 (FF)
     - none
     - 0
     - 31,481 (1.5% SLVT)
     - ``p3_pixel_route.rst``
   * - S1
     - ktex_pixel
     - 9e5e277
     - full sign-off run
     - +21.3
     - 0
     - +5.2 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,481
     - ``s1_pixel_signoff.rst``
   * - T3
     - ktex_top
     - 9e5e277
     - clock tree, global route, on the placed partition's views
     - -88.1 (global route)
     - not kept
     - -11.4 (FF)
     - over the store pairs
     - not run
     - not kept
     - ``t3_top_clock.rst``
   * - T4
     - ktex_top
     - 6783c1b
     - detailed route, stopped
     - not reached
     - not reached
     - not reached
     - 2,140 on 1,018 edges
     - 10,727 after pass 2
     - not kept
     - ``t3_top_clock.rst``
   * - S2
     - ktex_pixel
     - 6783c1b
     - full sign-off run after the ECO
     - +21.3
     - 0
     - +5.2 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,481
     - ``s1_pixel_signoff.rst``
   * - T5
     - ktex_top
     - f517b82 (and a trial floorplan, not kept)
     - placement and global route on the routed partition's views
     - -37.3 (-41.0 with channel blockages)
     - -222 (-269)
     - not read
     - none in both
     - not run
     - 12,097 (13,067)
     - ``t3_top_clock.rst``
   * - T6
     - ktex_top
     - 62e1b6e (its flow change, run before the commit on the T5 placement)
     - clock tree, detailed route, extraction, on the routed partition's views
     - -92.2 (routed, extracted)
     - -632
     - -3.4 (FF)
     - none
     - 0
     - 15,141 (17.1% SLVT)
     - ``t6_top_partition_clock.rst``
   * - P4
     - ktex_pixel
     - b3a1019 (fill in the ECO stage from adf31a0)
     - floorplan to GDS
     - +23.8
     - 0
     - +5.8 (FF)
     - none
     - 0
     - 31,695 (2.0% SLVT)
     - ``p4_pixel_close.rst``
   * - S3
     - ktex_pixel
     - adf31a0
     - full sign-off run on P4
     - +22.3
     - 0
     - +5.8 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,695
     - ``p4_pixel_close.rst``
   * - T7a-f
     - ktex_top
     - 3c657c2 to 9fc1c8e
     - synthesis to clock tree or global route, on the S2 partition's views
     - -196.2 (T7e, global route)
     - -470
     - -14.9 (T7e, FF, global route)
     - 33 (T7e)
     - not run
     - 16,755 (18.2% SLVT, T7e)
     - ``t7_top_store_clock.rst``
   * - R1 (partition)
     - ktex_pixel
     - d4cf6f6
     - clean ``make -j2 signoff``: floorplan to GDS and full sign-off
     - +22.3
     - 0
     - +5.8 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,695 (2.0% SLVT)
     - ``r1_release.rst``
   * - E1
     - ktex_pixel
     - c5fd1a9
     - ECO round on R1's routed partition, full sign-off (``SIGNOFF PASS``)
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``e1_pixel_eco.rst``
   * - T8
     - ktex_top
     - d4cf6f6 and a repair at global route
     - clock tree of R1, global route with repair
     - -175.3 (global route)
     - -843
     - -49.6 (FF, global route)
     - 0
     - not run
     - 19,825 (16.6% SLVT)
     - ``t8_top_global_route_trials.rst``
   * - T9
     - ktex_top
     - ee35a97
     - placement of R1, clock tree, global route
     - -99.4 (global route)
     - -233
     - -19.7 (FF, global route)
     - 738
     - not run
     - 17,257 (18.1% SLVT)
     - ``t8_top_global_route_trials.rst``
   * - R1 (top)
     - ktex_top
     - d4cf6f6
     - clean ``make -j2 signoff``, stopped in detailed route after pass 12
     - -116.4 (global route)
     - -219
     - -33.4 (FF, global route)
     - 486
     - 2,066 router markers
     - 17,085 (18.2% SLVT)
     - ``r1_release.rst``
   * - R2 (partition)
     - ktex_pixel
     - c5fd1a9
     - clean ``make -j2 signoff``: floorplan to GDS, ECO round, ``SIGNOFF PASS``
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r2_release.rst``
   * - R2 (top)
     - ktex_top
     - 73c54ba, sign-off on 3686a7b
     - floorplan to GDS, sign-off (``SIGNOFF FAIL``) and own checks
     - -108.1
     - -140
     - -32.2 (shift), -16.0 (FF)
     - 738 (global route)
     - 3,473 router markers, 483 DRC
     - 17,257 (24.5% SLVT)
     - ``r2_release.rst``
   * - X2
     - ktex_top
     - eef0830 with the top's timing-driven placement pass given its pins
     - global route, on R2's netlist and partition views
     - -44.2 (global route)
     - -133
     - -6.5 (FF, global route)
     - none
     - not run
     - 14,002 (4.2% SLVT)
     - ``t10_top_pins_and_grid.rst``
   * - G0 to G16
     - ktex_top
     - eef0830, grid rebuilt in a scratch copy of R2's routed top
     - static IR analysis (``analyze_power_grid``) in a scratch copy: 4.74% VDD and 11.47% VSS for R2's grid, 1.95% and 2.26% for G16
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - R2's
     - ``t10_top_pins_and_grid.rst``
   * - X3
     - ktex_top
     - the top flow of da50de0 without its clock-tree scan_en delay, on R2's netlist and partition views
     - floorplan to GDS and sign-off (``SIGNOFF FAIL``: its pending rows were stale)
     - +6.9 (flow), -1.7 (sign-off)
     - -1.7
     - +3.1 (flow)
     - none
     - 0 router markers; 179 M7.W.2 in sign-off DRC
     - 13,960 (5.1% SLVT)
     - ``t10_top_pins_and_grid.rst``
   * - X6
     - ktex_top
     - d6ae817, on R2's netlist and partition views
     - floorplan to GDS, sign-off (``SIGNOFF OPEN``) and own checks; R4's top repeated it exactly
     - +4.1
     - 0
     - -0.008 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,207 (5.2% SLVT)
     - ``r4_release.rst``
   * - R4 (partition)
     - ktex_pixel
     - dff45e9 (clock tree stage on), da50de0 before
     - ``make -j2 signoff``: floorplan to GDS, ECO round, ``SIGNOFF PASS``
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r4_release.rst``
   * - R4 (top)
     - ktex_top
     - d6ae817
     - floorplan to GDS, ECO round, sign-off (``SIGNOFF OPEN``, 5 checks) and own checks
     - +4.1
     - 0
     - -0.008 (FF, one endpoint)
     - none
     - 0 (DRC and LVS pass)
     - 14,207 (5.2% SLVT)
     - ``r4_release.rst``
   * - X7 (tree trials)
     - ktex_top
     - d5d656d to 506d650, on R4's routed partition
     - tree stage and global route, seven tree settings
     - -24.8 at global route
     - -27.2
     - -1.1 (global route)
     - none
     - not run
     - 13,916 (4.7% SLVT) after the tree stage
     - ``x7_top_clock_and_grid.rst``
   * - R5 (partition)
     - ktex_pixel
     - 5731322, views at 506d650
     - ``make -j2 signoff``: floorplan to GDS, ECO round, ``SIGNOFF PASS``
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r5_release.rst``
   * - R5 (top)
     - ktex_top
     - 506d650, ECO at e260ed1 and 78618da
     - route; the ECO round stopped twice with DRT-1231, and the run was stopped
     - +17.5 after the route
     - 0
     - -9.8 (route stage)
     - none
     - 0 after the route
     - 13,916 (4.9% SLVT) after the route
     - ``r5_release.rst``
   * - X7 (top)
     - ktex_top
     - 506d650 to the route, ECO at 78618da, cell names at 3f04b49, on R4's routed partition
     - floorplan to GDS, two ECO rounds, sign-off (``slack`` and ``electrical`` open) and own checks
     - -1.6 (one endpoint)
     - -1.6
     - +3.1 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,537 (5.6% SLVT)
     - ``x7_top_clock_and_grid.rst``
   * - X8
     - ktex_top
     - e5977ea, on X7's routed top
     - ECO stage: port reference read on the extraction, repaired nets estimated from placement; two rounds in one session
     - -2.1 after the first round (ECO view)
     - -2.1
     - +1.4 (FF, first round)
     - none
     - second round stopped with DRT-1231
     - not kept
     - ``x8_top_eco.rst``
   * - X9
     - ktex_pixel
     - e5977ea with M3 frames, on R5's tree stage
     - route stage with M3 and M4 frames around the trunk cells; stopped after 13 passes
     - not read
     - not read
     - not read
     - none
     - 690 markers after 13 passes
     - not kept
     - ``x9_pixel_clock_frames.rst``
   * - R6 (partition)
     - ktex_pixel
     - b43ec08, ECO onward at e5977ea
     - ``make -j2 signoff``: synthesis to GDS, ECO round, ``SIGNOFF PASS``
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r6_release.rst``
   * - R6 (top, one round)
     - ktex_top
     - e5977ea to the route, ECO at 230f4fb, one round as in c36d9b0
     - floorplan to GDS, sign-off (``electrical`` open, stale slack row) and own checks
     - +3.1
     - 0
     - +1.4 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,233 (5.4% SLVT)
     - ``r6_release.rst``
   * - R6 (top)
     - ktex_top
     - e5977ea to the route, ECO at 96be8f2, sign-off at ba5fa2b
     - ECO round to GDS, sign-off (``SIGNOFF OPEN``, ``electrical``) and own checks
     - +12.2
     - 0
     - +1.3 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,286 (5.4% SLVT)
     - ``r6_release.rst``
   * - X11
     - ktex_top
     - 7e5fa07 on R6's route; ran to the end at 8b7c136 (rerun on DRT-1231)
     - ECO round with SLVT and stronger cells within 12 ps of the slew limit; after it, on the flow's extraction, 32 pins over 90 ps at SS, worst 108.1 ps
     - not read
     - not read
     - not read
     - none
     - 0 after the reroute
     - not read
     - ``x11_top_eco_slew.rst``
   * - X12
     - ktex_top
     - 7e5fa07 with repeaters on long trunk legs, on R6's placement
     - tree stage; skew 129.6 ps before the trim, registers at 417.7 ps on average
     - not read
     - not read
     - not read
     - not run
     - not run
     - not kept
     - ``x12_top_clock_trunks.rst``
   * - X13
     - ktex_top
     - 7e5fa07 with a wide rule and BUFx24 on three trunk nets, on R6's placement
     - tree stage; the route stage stopped with GRT-0228
     - not read
     - not read
     - not read
     - not run
     - not run
     - not kept
     - ``x12_top_clock_trunks.rst``
   * - X14
     - ktex_top
     - d9de661 on R6's route
     - ECO round with a 10% slew margin (1,282 nets rerouted), second attempt after DRT-1231; after it, on the flow's extraction, 11 nets over 90 ps at SS, worst 130.7 ps
     - not read
     - not read
     - not read
     - none
     - 0 after the reroute
     - not read
     - ``x11_top_eco_slew.rst``
   * - X15
     - ktex_top
     - 90c74cd and ab7fc76 (second and third ECO rounds) on R6's final top after the late swap
     - two more ECO rounds (3 nets, then 1), GDS, sign-off and own checks
     - +13.4
     - 0
     - +0.7 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,296 (5.5% SLVT)
     - ``x11_top_eco_slew.rst``
   * - R7 (partition)
     - ktex_pixel
     - 8b7c136
     - ``make -j2 signoff``: synthesis to GDS, ECO round, ``SIGNOFF PASS``
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r7_release.rst``
   * - R7 (top)
     - ktex_top
     - 8b7c136 to the route, ECO rounds at 80567e9 and 90c74cd
     - first ECO round as in R6; the second round's detailed route crashed
     - not read
     - not read
     - not read
     - none
     - not run
     - not read
     - ``r7_release.rst``
   * - X16
     - ktex_top
     - 103b55f with the top's ECO hold margin at 6 ps, on R7's routed top and partition (equal to R8's)
     - three ECO rounds (1,022, 27 and 8 nets rerouted), GDS, sign-off and flat timing; flat hold at FF +1.3 ps
     - +13.9
     - 0
     - +0.25 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,456 (5.4% SLVT)
     - ``x16_top_eco_hold.rst``
   * - R8 (partition)
     - ktex_pixel
     - 103b55f, clean clone, untouched
     - synthesis to ``SIGNOFF PASS`` and own checks; views equal R7's
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r8_release.rst``
   * - R8 (top)
     - ktex_top
     - 103b55f, clean clone, untouched
     - synthesis to ``SIGNOFF PASS`` (three ECO rounds) and own checks; final netlist and extraction equal X15's
     - +13.4
     - 0
     - +0.7 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,296 (5.5% SLVT)
     - ``r8_release.rst``
   * - R9 (partition)
     - ktex_pixel
     - 84545bb, clean clone, untouched, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` and own checks; views equal R8's
     - +22.0
     - 0
     - +5.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,696 (2.0% SLVT)
     - ``r9_release.rst``
   * - R9 (top)
     - ktex_top
     - 84545bb, clean clone, untouched, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` (three ECO rounds, hold repaired to 6 ps) and own checks; final netlist equals X16's; flat hold at FF +1.3 ps
     - +13.9
     - 0
     - +0.25 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,456 (5.4% SLVT)
     - ``r9_release.rst``
   * - X17
     - ktex_top
     - 9cacade with the long roots cut (flow/cts.tcl, "LONG ROOTS"), on R8's placed top and partition, six threads a stage
     - clock tree to sign-off and own checks: every check but ``record`` passes (setup slack moved beyond the record); top clock transition 50.3 ps at SS, none over 60 ps
     - +35.7
     - 0
     - +4.5 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,613 (5.5% SLVT)
     - ``x17_top_long_roots.rst``
   * - X18
     - ktex_pixel
     - 94d8ff5 to 09b60fb, on the clock tree stage of the release attempt at a303014, seven threads a stage
     - clock trunks routed first in two passes: ``clock_routing`` passes on the trunk stage's database (0 of 2,869 segments outside their cells); full route converged on the held trunks; the release attempt at 09b60fb kept 0 of 2,869 to the final database but failed sign-off's routing check (8 M4 corner-spacing violations)
     - +16.3 (tree stage)
     - 0
     - +7.7 (tree stage)
     - none
     - not run
     - 31,695 (2.0% SLVT)
     - ``x18_clock_trunks_first.rst``
   * - X18 (top)
     - ktex_top
     - 94d8ff5 to b1499b9, on X17's placed top, six to seven threads a stage
     - trunk pass: 256 violations on 56 nets after five passes; full route stopped on DRT-0206; the top keeps its trunk routing
     -
     -
     -
     - none
     - not run
     -
     - ``x18_clock_trunks_first.rst``
   * - X19
     - ktex_pixel
     - 94d8ff5 with ``clock_macro_cluster_size`` 13 (16 stopped the tree builder), one thread
     - clock tree stage: latest register 265.0 ps against 253.2 ps, skew 33.9 ps against 22.2 ps; not kept
     - +18.6
     - 0
     - +8.2
     - not run
     - not run
     - 31,682 (2.0% SLVT)
     - ``x19_pixel_macro_cluster.rst``
   * - X25
     - ktex_pixel
     - e9fe0d6 from the route, on the routed partition of the release attempt at 09b60fb, eight threads a stage
     - repair route with the trunks regular and non-default rules lifted: sign-off's routing check passes (8 corner-spacing violations cleared), 0 of 2,869 trunk segments outside their cells; one ECO round to 6 ps of hold
     - +16.5
     - 0
     - +6.8 (FF)
     - none
     - 0 (router); sign-off routing pass
     - 31,769 (2.1% SLVT)
     - ``x25_route_repair.rst``
   * - A1
     - ktex_pixel, ktex_top
     - 94f21d1
     - automotive set-up generator only, by hand outside CI, default output of both levels byte-identical to c35132f and every loosening option refused
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``a1_automotive_refusals.rst``
   * - X26
     - ktex_top
     - 9c35bfc and 9f2cb63, on X18's clock tree database with the trunk cells moved, four threads a stage
     - trunk pass and strays pass: 4 violations, all at the clk port on M4; ``clock_routing`` 5 exceptions in 5,774 segments (clk and the two partition clock nets, none on the other 139 trunk nets); full route on the held trunks stopped after seven passes at 1,247 violations, not converging
     - -1.33 (placement estimate after the moves)
     -
     - -1.58 (placement estimate after the moves)
     - not read
     - not run
     -
     - ``x26_top_trunk_pass.rst``
   * - R10 (partition)
     - ktex_pixel
     - 4de5fed, ``make -j2 signoff`` in a clean clone, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` (trunks first, repair route, one ECO round); ``clock_routing`` 0 of 2,869 segments outside their cells; own checks pass
     - +16.5
     - 0
     - +6.8 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,769 (2.1% SLVT)
     - ``r10_release.rst``
   * - R10 (top)
     - ktex_top
     - 4de5fed, same run
     - synthesis to sign-off (two ECO rounds, the first in four attempts against DRT-1231): every check passes but ``record``; clock transition 55.1 ps, none over 60 ps; flat hold at FF +1.1 ps; ``clock_routing`` 1,427 of 4,065 and the clock targets fail
     - +8.6
     - 0
     - +6.0 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,788 (5.3% SLVT)
     - ``r10_release.rst``
   * - A2
     - ktex_top
     - R10's final files (4de5fed), read only
     - skew analysis: registers under one leaf buffer spread by at most 6.1 ps, the 190 leaf groups' means by 59.7 ps (316.9 to 376.6 ps), the earliest below ``clonenet_1_u_west.quad_clk``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``a2_top_skew.rst``
   * - X27
     - ktex_top, ktex_pixel
     - ff9be43 with ``KTEX_TRUNK_FIRST=1``, R10's synthesis and partition timing views, eight threads a stage (partition six)
     - partition with its clk pin on M6 to the repair route: ``clock_routing`` 0 exceptions, 0 DRC; top trunk pass 17 violations, strays pass ``clock_routing`` 14 exceptions in 6,015 segments, all on store delay chains (clk and partition clock nets 0); full route stopped after eleven passes at 238 violations, 236 of them in the south-west store corner
     - +9.8 (top, clock tree stage)
     - 0
     - +7.8 (top, clock tree stage)
     - 0 at global route
     - 238 (stopped)
     - 14,454 (top, clock tree stage)
     - ``x27_top_clock_pins.rst``
   * - R11 (partition)
     - ktex_pixel
     - ff9be43, ``make -j2 signoff`` in a clean clone, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` with the clk pin on M6, ``record`` passing against R10's figures; own checks not run, since make stopped at the top
     - +16.1
     - 0
     - +6.3 (FF)
     - none
     - 0 (DRC and LVS pass)
     - not read
     - ``r11_release.rst``
   * - R11 (top)
     - ktex_top
     - ff9be43, same run
     - route converged (0 markers after the repair route); first ECO round stopped with ``DRT-0206`` on ``clk`` rerouted from its M6 port, so no sign-off of the top
     - +34.0 (route stage, flow's extraction)
     - 0
     - -33.6 (route stage, before ECO)
     - none
     - 0 after the repair route
     - 14,101 (clock tree stage)
     - ``r11_release.rst``
   * - X28
     - ktex_top
     - 4cdc796, ``make -j2 signoff`` in a clone whose build held R11's partition and top synthesis, eight threads a stage
     - floorplan to sign-off: every check passes but ``record`` (cell area, setup and wire all better than R10's by more than 2%); ECO round 1 in three attempts against DRT-1231; own checks: flat timing, scan, reset, layout targets and IR sum pass, top clock transition fails (65.5 ps at SS, 8 pins over), clock routing 1,564 of 4,106, store lead 62.6 to 66.5 ps (two pins 0.5 ps over), skew 68.2 ps, insertion 423.2 ps
     - +43.9
     - 0
     - +6.3 (FF)
     - none
     - 0 (DRC and LVS pass)
     - not read
     - ``x28_top_port_m4.rst``
   * - X29
     - ktex_top
     - 8853697 and 4ab0e75, X28's placed top, tree stage and route only, six threads a stage
     - route: root stages and trimmed store chains; clock transition 57.5 ps at SS, none over 60 ps at any corner or mode (flow's extraction; X28 65.5 ps); store lead 59.4 to 64.5 ps, skew 52.6 ps, insertion 423.3 ps on the route stage; the first route, at 8853697, left the six stage nets without parasitics (one name for buffer and net)
     - +9.9
     - 0
     - +2.5
     - none
     - 0
     - not read
     - ``x29_top_root_stages.rst``
   * - X30
     - ktex_top
     - 7ed6662 with ``x30_top_early_leaves.patch``, X28's placed top, tree stage only, six threads
     - tree stage: early leaves raised by delay chains; estimate 382.0 to 413.8 ps with 84 buffers (X29 352.0 to 413.5 ps), a late tail to 438-445 ps with 220, where legalization moved chain buffers up to 29 um; not kept
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - ``x30_top_early_leaves.rst``
   * - R12 (partition)
     - ktex_pixel
     - 4ab0e75, ``make -j2 signoff`` in a clean clone, eight threads a stage
     - synthesis to ``SIGNOFF PASS``, ``record`` passing against R10's figures; clock routing 0 of 2,863, clock transition 50.1 ps at SS, skew 29.9 ps
     - +16.1
     - 0
     - +6.3 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,771 (2.1% SLVT)
     - ``r12_release.rst``
   * - R12 (top)
     - ktex_top
     - 4ab0e75, same run
     - floorplan to sign-off: every check passes but ``record`` (cell area, setup and wire better than R10's by more than 2%; renewed from this build at 2090c28); no ECO stop; own checks: flat timing (+30.8 / +4.4 ps), scan, reset, layout targets, IR sum and clock transition at every corner and mode (57.4 ps at SS) pass; clock routing 1,579 of 4,283; store lead 60.1 to 64.9 ps (pass); skew 53.4 ps, insertion 423.2 ps
     - +30.5
     - 0
     - +6.9 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,261 (5.7% SLVT)
     - ``r12_release.rst``
   * - X31
     - ktex_top
     - f51235e, R12's partition and routed top, ECO rounds and final stage only, six threads a stage
     - ECO rounds: 35 early-branch clock cells swapped from SLVT to LVT (skew 52.6 to 26.5 ps on the route stage's extraction), store chains reset to leads of 58.6 to 61.3 ps; own checks on the flow's final extraction: skew 26.9 ps (pass), leads 59.3 to 61.9 ps (pass), insertion 423.2 ps (fail), clock transition 57.4 ps at SS, flat setup +15.4 ps and hold +5.4 ps
     - +14.7 (flow's extraction)
     - 0
     - +6.0 (FF, flow's extraction)
     - none
     - not run
     - 14,262 (5.4% SLVT)
     - ``x31_top_skew_swap.rst``
   * - R13 (partition), release 1.0
     - ktex_pixel
     - f51235e, ``make -j2 signoff`` in a clean clone, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` with the record passing; figures equal to R12's
     - +16.1
     - 0
     - +6.3 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,771 (2.1% SLVT)
     - ``r13_release.rst``
   * - R13 (top), release 1.0
     - ktex_top
     - f51235e, same run
     - floorplan to ``SIGNOFF PASS`` with the record passing; 35 early-branch clock cells to LVT in ECO round 1; own checks: flat timing (+15.4 / +5.4 ps), scan, reset, layout targets, IR sum, clock transition at every corner and mode (57.4 ps at SS), skew 26.9 ps and store lead 59.3 to 61.9 ps pass; clock routing 1,556 of 4,270 and insertion 423.2 ps fail
     - +14.7
     - 0
     - +6.0 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,262 (5.4% SLVT)
     - ``r13_release.rst``
   * - X32
     - ktex_top
     - ac30e76, R13's placed top and partition views, tree stage to the first ECO round's skew report, six threads a stage
     - route: store chains spread along their wire (8 to 10 buffers about 5 um apart, R13 10 to 12 within 2 um); clock routing 1,724 of 4,780 segments outside their cells at the route stage (R13 1,513 of 4,294); store lead 57.9 to 61.9 ps after the ECO round's correction; not kept (reverted in 831dc7e)
     - +11.2 (route stage, flow's extraction)
     - 0
     - +1.2 (route stage)
     - none
     - 0 after the repair route
     - 14,113 (tree stage, 5.0% SLVT)
     - ``x32_top_store_chains_spread.rst``
   * - X33
     - ktex_top
     - ac30e76 with ``x33_chain_stop_rule.patch`` and ``KTEX_TRUNK_FIRST=1``, R13's placed top and partition views, eight threads a stage
     - fourth attempt at the top's clock routing: every trunk cell with two free landings; trunk pass 23 violations after 65 passes; strays pass ``clock_routing`` 17 exceptions in 5,949 segments (``clk`` port 3, store chains 13, one repeater); full route 262 violations after seven passes, then ``DRT-0206`` on ``clk``
     - +15.2 (tree stage)
     - 0
     - +3.5 (tree stage)
     - 0 at global route
     - 262 (stopped)
     - not read
     - ``x33_top_trunk_pass_spread_chains.rst``
   * - R14 (partition)
     - ktex_pixel
     - 831dc7e (release 1.0's flow, pictures under ``build/img``), ``make -j2 signoff`` in a clean clone, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` with the record passing; every figure equal to R13's
     - +16.1
     - 0
     - +6.3 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 31,771 (2.1% SLVT)
     - ``r14_release.rst``
   * - R14 (top)
     - ktex_top
     - 831dc7e, same run
     - floorplan to ``SIGNOFF PASS`` with the record passing; final DEF, netlist, sign-off figures and own-check lines equal to R13's (clock routing 1,556 of 4,270 and insertion 423.2 ps fail); hand-off manifests name 831dc7e without ``-dirty``
     - +14.7
     - 0
     - +6.0 (FF)
     - none
     - 0 (DRC and LVS pass)
     - 14,262 (5.4% SLVT)
     - ``r14_release.rst``
   * - A3
     - ktex_pixel, ktex_top
     - d1a71ec, by hand outside CI: the partition placed with ``utilization`` 0.46 and as committed, and R15's top without its hold buffers
     - the tightened checks on bad inputs: placed utilization 48.01% fails (old check passed it), routed utilization fails on placed partitions at 48.01% and 52.62%, flat hold at SS fails at -53.9 ps with every pin annotated
     - not run
     - not run
     - -53.9 (SS, flat, bad input)
     - not run
     - not run
     - not run
     - ``a3_utilization_and_hold_checks.rst``
   * - R15 (partition)
     - ktex_pixel
     - 42db547 (tightened utilization and hold checks), ``make -j2 signoff`` in a clean clone, eight threads a stage
     - synthesis to ``SIGNOFF PASS`` with the record passing; placed utilization 52.62%, routed 53.70%; every figure equal to R13's
     - +16.1
     - 0
     - +6.3 (FF), +15.7 (SS)
     - none
     - 0 (DRC and LVS pass)
     - 31,771 (2.1% SLVT)
     - ``r15_release.rst``
   * - R15 (top)
     - ktex_top
     - 42db547, same run
     - floorplan to ``SIGNOFF PASS`` with the record passing; flat hold +21.4 ps at SS and +5.4 ps at FF; pictures, sign-off figures and own-check figures equal to R13's (clock routing 1,556 of 4,270 and insertion 423.2 ps fail); hand-off manifests name 42db547 without ``-dirty``
     - +14.7
     - 0
     - +6.0 (FF), +21.4 (SS)
     - none
     - 0 (DRC and LVS pass)
     - 14,262 (5.4% SLVT)
     - ``r15_release.rst``
