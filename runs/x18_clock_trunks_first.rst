Trial X18: clock trunks routed first, on their layers
====================================================

R9's clock-routing reports list 634 of 2,484 trunk segments of the partition outside a connected cell's footprint on M2-M4, and 1,415 of 4,010 at the top on M2-M5 (own check ``clock_routing``). Up to R9 the partition framed each trunk cell with an M4 blockage during the detailed route, and the top had no frames.

Cause
-----

We read one failing net of R9's partition, ``delaynet_7_sclk``, from ``delaybuf_7_sclk`` to the input of ``delaybuf_8_sclk`` (cell at 35.802 to 36.666 um in x and 14.040 to 14.310 um in y, pin A on M1 at x = 35.820 to 35.880 um):

- The global router's routing cells are 0.57 um square. At the load it leaves guides on M1 to M4 over the whole routing cell around the pin, x = 35.340 to 35.910 um and y = 13.680 to 14.250 um, which reaches 0.36 um below the cell, and guides on M5 from 12.540 up to 14.250 um. The net's M6 guide lies one routing cell lower.
- The detailed router runs M6 along y = 13.06 um to x = 35.34 um, the routing cell's edge, climbs M5 to y = 13.70 um, the edge of the pin's routing cell, and drops there to M4 and M3. M3 then climbs into the row to y = 14.16 um and M2 runs 0.49 um east to the pin. Five of the net's shapes lie outside the cell. Every path inside the guides costs the same, and the router takes the first.
- The pin's preferred access point is a V1 at the pin. The stack from there to M5 fits inside one 0.27 um row: on ``clkbuf_1_1__f_clk`` R9 places V1, M2, V2, M3, V3, M4 and V4 between y = 30.901 and 30.947 um inside the cell, and 1,108 of R9's trunk segments are such pin access. Sign-off's DRC passes R9, so the kit's deck admits the stack within the row.

Measured against the nearest cell on their net, R9's exceptions are:

.. list-table::
   :header-rows: 1

   * - distance from the cell
     - partition
     - top
   * - overlapping the cell's box
     - 164
     - 644
   * - up to 0.3 um
     - 96
     - 506
   * - 0.3 to 0.6 um (the partition's M4 frames reach 0.3 um)
     - 282
     - 132
   * - farther, jogs along the trunk
     - 92
     - 133

A frame only moves the drop past its edge, and jogs far from any cell are not framed at all. The trunks therefore need the lower layers closed everywhere except inside their own cells.

Change
------

- A stage of its own, ``flow/trunks.tcl`` (``7_trunks.odb``), routes the trunk nets before any other net. Every other net is set aside, and below the trunk layers one obstruction covers the die except the cells and clock pins on trunk nets. Each opening is grown by the layer's minimum spacing, so that metal inside the cell keeps its spacing to the obstruction and metal outside it is a violation, and the openings of adjacent cells are kept apart by the obstruction.
- A second pass of the same script in a new session (``7_strays.odb``) finds trunks with a shape below their layers inside another trunk cell and routes them again with openings at their own cells only, while the other trunks are held.
- ``flow/route.tcl`` then holds the clean trunk nets as special wiring while the other nets are routed. A trunk net that a trunk pass left with a violation stays a regular net, so that the full route can repair it. ``flow/eco.tcl`` holds the trunks in the same way in every ECO round.
- ``flow/cts.tcl`` gives every cell on a trunk six free sites on either side and free rows above and below, through placement blockages built twice, so that no neighbour's pins lie under the edge of an opening. The blockages stay through routing, and the final fill fills the rows.
- The setting ``trunk_first`` turns all of this on for the partition only (see Top below).

Partition
---------

Each step ran on the clock tree database of the release attempt at a303014 (the tree stage of 94d8ff5 to b1499b9 is the same), or where marked on R9's. The figures are the router's violation counts after each pass and the own check ``clock_routing`` on the database that the step wrote.

.. list-table::
   :header-rows: 1

   * - step
     - trunk pass violations by pass
     - clock_routing
   * - R9, full route with M4 frames
     -
     - 634 exceptions in 2,484 segments
   * - openings exactly the cell boxes, R9's placement, no clearances (stopped)
     - 321, 165, 156, 127, 118, 111, 111
     - 52 exceptions after two passes. Most violations were metal spacing (150) and shorts (7) against the obstruction at the openings' edges
   * - openings grown by one spacing, R9's placement, no clearances (stopped)
     - 182, 21, 14, 4, 4
     -
   * - grown openings and the clearances
     - 152, 13, 10, 1, 1, 0
     - 15 exceptions in 2,832 segments, on 7 nets: 5 where an ICG and the buffer that it drives, or two SRAM clock buffers, stand in adjacent rows and the net runs on M3 from one cell into the other, and 2 where a trunk changes tracks on M4 inside another trunk cell
   * - adjacent openings kept apart
     - 161, 16, 12, 1, 1, 0
     - 6 exceptions in 2,869 segments, on the 2 nets that change tracks inside another cell (``clknet_port2138``, ``clknet_0_macro_clk``)
   * - second pass for those 2 nets, own openings only
     - 8, 0
     - 0 exceptions in 2,869 segments (1,784 of them pin access), PASS

The check's summary lines on that database::

   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2869 segments, 1784 of them pin access, 0 exceptions
   clock_routing: ktex_pixel: PASS

With the clearances, the partition's clock tree stage read setup +16.3 ps and hold +7.7 ps against +17.0 and +7.1 ps in R9, and left 8 data pins over the slew limit, which the stage now repairs after the clearances. The full route on the held trunks converged (4,835, 530, 363, 6, 1, 1, 0 violations). An earlier state of the flow took the partition from the trunk pass through the ECO stage with the trunks unchanged, at setup +16.4 ps and hold +0.4 ps in the flow's own extraction against R9's +22.3 and +5.9 ps, with no ECO round needed. The partition's hold margin is therefore smaller than in R9, and the next release run has to show whether the top's flat hold still holds.

Release attempt at 09b60fb
--------------------------

``make -j2 signoff`` in a clean clone of 09b60fb took the partition through its trunk stage, route and ECO rounds to sign-off. The clock-routing report on its final database::

   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2869 segments, 1784 of them pin access, 0 exceptions
   clock_routing: ktex_pixel: PASS

Sign-off failed one check, at setup +16.5 ps and hold +0.1 ps in the flow's extraction (R9: +22.3 and +5.9 ps)::

   FAIL  routing      4 of 5 items passed
           fail rules/Corner_Spacing/M4: 8 in build/signoff/ktex_pixel/routing/violations.txt
   SIGNOFF FAIL ktex_pixel (not signed off): 27 passed; failed: routing

All eight are M4 corner spacing between a trunk net and another net, such as ``_00181_`` and ``clknet_1_0__leaf_product_clk`` at (76.687, 26.004) um. The router reported no violation, because it routed the other nets against the trunks' special wiring and does not check corner spacing to special wiring. Holding the trunks that way is therefore not clean. Routed instead with the trunks as regular, already routed nets, on the same trunk database, the full route fell only slowly (5,070, 487, 331, 79, 72, 72 and 67 violations) and was stopped after seven passes, so neither way is settled yet.

Top
---

The top's trunks run on M6 and M7, so the obstruction there covers M2 to M5 and every trunk comes down through an M5 landing inside a 0.27 um row. Tried on X17's placed top with the clearances, the trunk pass did not converge: 634, 351, 325, 264 and 256 violations in five passes, 8 minutes a pass. Of the 256 left, 196 lie on M5 (metal spacing, shorts and end-of-line rules against the obstruction), where an M5 line end below an M6 trunk track stands out of the opening. The full route with the other 89 trunks held converged to 138 violations and then stopped on ``[ERROR DRT-0206] checkConnectivity error``. The top therefore routes its trunks with the other nets, as in R9 (``trunk_first 0``), and its clock-routing exceptions stay open. The top's clk port is on M4, below its trunk layers, so its net also needs the port moved to a trunk layer.

Router limits met on the way
----------------------------

Three release attempts stopped in the partition's route stage and each showed a limit of the router:

- With the trunk pass and the full route in one session (94d8ff5), the router kept its first pin access and then found none for the pins of the nets set aside (DRT-0218). It keeps its whole first design in a session, obstructions included, so each trunk pass has a session of its own.
- Holding the trunks as special nets (8da9a2c), the router crashed where it writes its access points (SIGSEGV in ``dbITerm::setAccessPoint``) on pins whose stored access points belong to a net it does not route. Those are cleared before each route.
- The router drops a special net's own wire (a303014): the partition came out of the full route with all 59 trunk nets unrouted. Each held wire is now detached and attached again after the route.
