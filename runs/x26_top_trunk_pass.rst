Trial X26: the top's trunk pass
===============================

Trial X18 ran the partition's trunk pass (``flow/trunks.tcl``) at the top once, and it did not converge: 634, 351, 325, 264 and 256 violations in five passes, 196 of the 256 on M5, where the M5 landing below an M6 trunk track stood out of its opening. The top therefore kept ``trunk_first 0``. We read the failing nets on X18's database to find why, changed the pass at that cause, and judged each change on a trunk-only route of the top from X18's clock tree database (``6_cts.odb``, with its clearances), with the own check ``clock_routing`` on the result. The main flow is unchanged: the top still has ``trunk_first 0``, and the runs turned the pass on with ``KTEX_TRUNK_FIRST=1``.

Cause
-----

We sorted X18's 256 violations by the nearest trunk cell and looked at the M6 tracks over each cell and at where its landing fell. Three causes show up, and they add up.

- **Straps over the landing rows.** The core grid's M6 straps (0.288 um each, VSS and VDD 0.096 um apart, every 5.4 um) together with their 0.072 um wide-metal spacing cover every M6 track over about three rows in twenty. A VIA56 has an M5 enclosure 0.054 um long, so an M6 track serves a 0.27 um row only when its centre lies at least 0.027 um inside the cell. Counted that way, 43 of the 343 trunk cells have no free M6 track, and two BUFx2 delay cells of the store lie wholly under an M5 strap pair. Those 45 cells carry 183 of the 256 violations (40 of the 45 have at least one), among them the M6 shorts with VDD, such as ``clknet_1_0__leaf_u_store.held_clk`` at (2.437, 29.120) um. A trunk cannot reach such a cell inside its box on any route.
- **Obstruction read as wide metal.** ``trunk_cover`` grows each opening by the layer's spacing (0.024 um on M5) and gives the obstruction the layer's width as its effective width. The router ignores that width: it takes each obstruction rectangle for metal of its own size and holds the wide-metal spacing of the spacing table to it, 0.072 um on M4 and M5. 24 of the 76 M5 spacing markers against the obstruction span gaps of 0.027 to 0.071 um, for example 0.071 um below ``clknet_1_1__leaf_u_store.held_clk_part2`` at (30.288, 201.643) um. With 0.024 um of growth, an M5 landing fits only in the middle 0.174 um of a row, so a VIA56 must sit within a 0.120 um band: one or two M6 tracks, which straps or another trunk often take. In the partition the same margin binds along the row, on the horizontal M4 below the M5 trunks, where a cell has room.
- **Trunk cells side by side.** 64 trunk cells have another trunk cell inside their padding or in a row beside them, many of them in the store's delay chains beside the SRAMs, and in 43 pairs the two openings overlap once they are grown by 0.072 um. There one net ran on M5 through the other cell's opening (``net16284`` through ``clkbuf_store_1_delay0``), or the overlap that ``trunk_cover`` puts back as obstruction cut into the cell. These crowded cells carry 57 violations.

A fourth effect showed only once the first three were fixed. ``trunk_cover`` cuts the die into strips, and where two openings lie close it leaves slivers narrower than 0.025 um. The router reads a sliver as narrow metal and holds only 0.024 um to it. Beside ``clkbuf_store_3_delay7`` a sliver of 0.018 um let a VIA45 stand 5 nm out of the cell.

Change
------

- ``flow/trunks.tcl``: with ``trunk_margin wide`` (top only), the openings on a layer with a spacing table grow by the wide-metal spacing that the router holds to the obstruction (0.072 um on M4 and M5). Metal clear of the obstruction is then metal inside the cell. Each such opening also gets a frame of obstruction one margin wide, so that no sliver faces it.
- ``flow/setup.tcl`` and ``flow/cts.tcl``: with ``trunk_landings 2`` (top only), the clock tree stage moves every trunk cell that has fewer than two free landings, or another trunk cell in its padding or in a row beside it, to the nearest place that has enough and is clear (proc ``move_trunk_cells``, at most 8 rows and 24 sites away). A free landing is an M6 track whose VIA56 lands inside the cell and which clears the M6 straps by their spacing, with at least one free M5 track across the cell. All trunk cells are then held while the legalizer makes room and while their clearances are legalized, because the clearances' legalization had left 15 of them short of landings again.
- ``flow/setup.tcl``: ``KTEX_TRUNK_FIRST`` sets ``trunk_first`` for one build, so that a study can run the pass without touching the level's settings.

The partition sets neither ``trunk_margin`` nor ``trunk_landings``. Its cover, its clearances and its clock tree stage are therefore unchanged: on X18's top database, the default margin builds the same 8,284 obstructions as before the change.

Runs
----

Every run used four threads under ``nice -n 15``, one routing session at a time, beside a running release build. The top's clock tree stage was not run again. Instead a script of the study read X18's ``6_cts.odb`` and removed its 691 blockages, which are all trunk clearances. It then ran the trunk step of ``flow/cts.tcl`` (padding, ``move_trunk_cells``, two rounds of clearances and legalization) and that stage's last repair and legalization.

- That step moved 80 trunk cells (77.9 um in all, at most 1.9 um), and afterwards every trunk cell had at least two free landings and no pair of openings overlapped. The clearances' legalization moved the other cells by 7,900 um in all, and the repair after it found 334 slew violations and inserted 479 buffers. X18's own clock tree stage had 390 and 451 at the same step.
- On placement parasitics, measured by the same script before and after, setup went from +1.34 to -1.33 ps and hold from +1.89 to -1.58 ps. The ECO rounds were not run on it, so timing after the moves was read only at placement and at the full route's global route (below).

Trunk pass violations (``DRT-0199``), pass by pass:

.. list-table::
   :header-rows: 1

   * - run
     - trunk pass
     - strays pass
     - clock_routing on the last database
   * - X18, as recorded (``-droute_end_iter 4``)
     - 634, 351, 325, 264, 256
     - not run
     - 191 exceptions in 6,244 segments
   * - A: wide openings only
     - 570, 283, 299, 265, 255, 254, stopped after 29 minutes
     - not run
     - not run
   * - B: wide openings and cells moved
     - 239, 21, 15, 8, 8, 4, 4 ... 2 (29 minutes)
     - 16 nets: 16, 14, 11, 7 ... 2
     - 38 exceptions after the trunk pass, 10 after the strays pass
   * - C: B with frames
     - 259, 35, 22, 14, 14, 8 ... 4 (30 minutes)
     - 2 nets: 8, 10, 8 ... 4 (7 minutes)
     - 12 exceptions after the trunk pass, 5 after the strays pass

In C all four violations that remain are on ``clk`` at its port::

   violation type: Metal Spacing
     srcs: net:clk obstruction: ...
     bbox = (0.0480, 121.5120) - (0.0720, 121.5730) on Layer M5
   violation type: Short
     srcs: net:clk obstruction: ...
     bbox = (0.0480, 121.6800) - (0.0720, 121.7070) on Layer M5

The check's summary on C's strays database::

   clock_routing: ktex_top: trunk on M6-M7, 142 trunk nets, 5774 segments, 4016 of them pin access, 5 exceptions
   clock_routing: ktex_top: FAIL

The five exceptions:

- ``clk``: three shapes (an M5 wire, a VIA45 and a VIA56). The port is an M4 rectangle 0.084 by 0.024 um, so neither a VIA45's M5 enclosure (0.046 um long) nor the M5 between it and an M6 track fits inside the port's shape. The same stack gives the four violations that the pass leaves. X18 noted this already: the port has to move to a trunk layer.
- ``clknet_partition_0`` and ``clknet_partition_1``: no routing. The check counts them as trunk nets, because their loads are the partitions' clock pins, but ``clock_trunk_nets`` in ``flow/setup.tcl`` does not, so the trunk pass does not route them. Their pins are M5 rectangles at the partitions' edges, inside the partition's own M5 and M6 obstruction. An M6 trunk therefore reaches such a pin only through M5 outside the pin's shape.

No other trunk net has an exception: the 139 nets that the pass routes apart from ``clk`` read 0, against 186 exceptions on 53 of them in X18. In B, 26 exceptions on 14 nets were VIA45s and short M4 and M5 pieces up to 6 nm beyond a cell's edge, beside slivers of the cover, and with the frames none is left. The one net that changed tracks inside another trunk cell in C (``u_east.g_pixel[2].pixel_clk`` through ``clkbuf_4_1__f_clonenet_1_u_west.quad_clk``) was rerouted by the strays pass.

Full route
----------

We ran ``flow/route.tcl`` once on C's strays database. It held the 139 clean trunk nets as special wiring and left ``clk``, with its 8 markers in the two trunk reports, as a regular net::

   route: trunk pass left 8 violations on 1 nets, 139 trunk nets held

The global route ended with no overflow after extra iterations, at setup -4.58 ps and hold -33.39 ps (X18's full route at the same point: -4.73 and -35.41 ps). The detailed route fell slowly: 9,759, 3,009, 2,055, 1,487, 1,359, 1,316 and 1,247 violations in seven passes (X18, with 89 trunks held: 7,803, 1,654, 1,278, 608, 397, 281, 148 and 138). We stopped it after 55 minutes, as it was not converging. Of the last pass's 1,247, 25 lie on M6, V6 and M7 and the rest on M5 and below, mostly end-of-line keep-out and shorts on M2 to M4 (213 ``eolKeepOut`` on M4, 169 on M3, 123 on M2). So the route did not reach the point where X18 stopped on ``DRT-0206``, and whether that error comes back is still open. ``flow/route_finish.tcl`` was not run. We did not find out why the signal nets converge more slowly than in X18. Candidates are the 50 more trunks held as special wiring, the 479 buffers of the repair after the moves, and the clearances in the full west strip.

What is open
------------

- The top's clk port on M4, and the partitions' clock pins on M5 inside their obstruction, leave 5 exceptions that the trunk pass cannot remove. Moving them changes the top's pins and the partition's abstract.
- The moves were judged on X18's clock tree database through a script of the study, not in a full clock tree stage. The timing after them was read only on placement and global-route parasitics (setup -1.33 and -4.58 ps, hold -1.58 and -33.39 ps), not after routing and ECO.
- The full route on the held trunks did not converge in seven passes (1,247 violations, stopped), and ``DRT-0206`` was neither reproduced nor ruled out. ``flow/route_finish.tcl`` and the ECO rounds were not run.
- A release of the top with ``trunk_first 1`` was not made, so sign-off's DRC of the trunks was not read.
- ``set_placement_padding`` in ``flow/cts.tcl`` finds no cell named with brackets (37 ``STA-0349`` warnings at the top, for example ``u_east.g_pixel\[2\].u_gate.u_icg``), so those trunk cells get no padding. This is unchanged here.
- The session that ran B's strays pass read ``flow/trunks.tcl`` while the file was being edited. It wrote its database and then stopped on a garbled line. The session reads its script as it runs, so every later run used a copy of the flow.
