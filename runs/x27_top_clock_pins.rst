Trial X27: clock pins on M6 and the top's trunk pass on R10's placement
=====================================================================

Trial X26 left the top's trunk pass at 5 exceptions, all at pins below the trunk layers (the ``clk`` port on M4 and the partitions' clock pins on M5), and its full route on the held trunks did not converge (1,247 violations after seven passes, 369,290 um of wire against R10's 267,977 um). X27 is the third attempt at the top's clock-routing class. It looked for the cause of the slow route first, moved both clock pins to M6, and then ran the top's trunk pass and full route on R10's own synthesis with the new pins. The trial used the flow of commit ff9be43 with ``KTEX_TRUNK_FIRST=1``, eight threads, scratch folders outside the checkout, and R10's final Liberty views of the partition with the new partition LEF. The main flow keeps ``trunk_first 0`` at the top.

Why X26's full route was slow
-----------------------------

X26's route log gives the global route 404,323 um of wire and 29 extra iterations against overflow, where R10's top took 295,164 um. We ran that global route again on X26's strays database, once as in the flow (A, the trunks routed and not held yet) and once with the trunks' wires removed first (B):

.. list-table::
   :header-rows: 1

   * - probe
     - trunk nets with wires
     - global route wire (um)
     - overflow at the end
   * - A, as in the flow
     - 140
     - 404,323 (X26's own figure again)
     - 0
   * - B, trunk wires removed
     - 0
     - 424,419
     - 90 (M4 9, M6 32, M7 49)

The routed trunks therefore do not cause the extra wire: without them the router needs more and ends with overflow. The excess belongs to X26's database itself, which came from X18's clock tree stage with 80 cells moved, 7,900 um of legalization around the new clearances and 479 repair buffers (X18's own full route read 352,034 um). X27 therefore ran the top again from R10's placement instead of X18's tree.

Change: both clock pins on M6
-----------------------------

- ``flow/ktex_pixel/floorplan.tcl``: the partition's ``clk`` is placed first, on M6, 2.0 x 0.128 um at the west end of the pin edge (x = 1.08 to 3.08 um), and ``place_pins`` places the other 262 pins clear of it. M6 is a trunk layer of both levels. At the top the trunk reaches the pin from M7 by a ``VIA67`` inside the pin's shape; on M5 it could reach it only on M5 outside the pin's shape, since the partition's view obstructs M5 and M6 over its whole outline.
- ``flow/ktex_top/pins.tcl``: the top's ``clk`` moves to M6, 0.384 x 0.064 um on the west edge, between two pairs of the core's M6 straps. On M4 (0.084 x 0.024 um) no stack to an M6 track fit inside the port. Release run R11 then stopped in the top's first ECO round with ``DRT-0206`` on ``clk`` rerouted from that port (runs/r11_release.rst), and commit 4cdc796 puts the port back on M4; the partition's pin stays on M6.
- ``flow/setup.tcl``: a partition's clock pin ends a trunk net, so the trunk pass routes the two partition clock nets.
- ``flow/global_place.tcl`` and ``flow/place.tcl``: at the top the clock may use M2 to M7 in placement's trial routes, since the global router stops on a pin above the clock's top layer (``GRT-0029`` on ``u_pixel3/clk`` with M2-M5).

Results
-------

The partition with the new pin, from floorplan to its repair route, at six threads:

::

   clock_routing: ktex_pixel: trunk on M5-M6, 59 trunk nets, 2863 segments, 1782 of them pin access, 0 exceptions
   clock_routing: ktex_pixel: PASS

with 0 DRC markers after the repair route, setup +19.3 ps and hold -0.1 ps before the ECO rounds (R10 at the same stage: 0 exceptions in 2,869 segments).

At the top, ``clk``, ``clknet_partition_centre`` and both partition clock nets routed alone on X27's clock tree database gave 0 violations (``DRT-0199``); each partition clock net reaches its two partition pins by ``VIA67``.

The top's clock tree stage moved 125 trunk cells to places with two free landings and left 11 (store delay-chain buffers beside the SRAMs) short of them; 353 trunk cells were kept clear by 794 blockages. Setup +9.8 ps, hold +7.8 ps on placement parasitics.

The trunk pass routed 152 trunk nets alone (358 openings in 10,850 obstructions): 441, 111, 90, 44, 41, 41, 20, 18 and 17 violations in its first nine passes, between 17 and 40 for the next fifty, and 17 after the sixtieth and last, 53 minutes in all. Sixteen of the 17 lie on seven nets of the store's delay chains (``clknet_clkbuf_store_*_delay*``), whose buffers are among the 11 that could not be moved to free landings, and one is a short between ``VSS`` and ``clknet_1_0__leaf_u_store.held_clk_part1``. ``clk`` and the partition clock nets have none.

The strays pass routed 6 of those nets again and left 5 straying, with 11 violations. The own check on the strays database::

   clock_routing: ktex_top: trunk on M6-M7, 152 trunk nets, 6015 segments, 4155 of them pin access, 14 exceptions
   clock_routing: ktex_top: FAIL

All 14 exceptions lie on five store delay-chain nets (``clknet_clkbuf_store_1_delay2``, ``_2_delay6``, ``_2_delay7``, ``_2_delay8`` and ``_3_delay1``), at cells in the first and last rows of the core beside the store macros (y = 1.3 to 2.5 um and 226.2 um). ``clk`` and the partition clock nets read 0, against 5 exceptions on them in X26.

The full route held 144 clean trunk nets and left the 8 with markers regular::

   route: trunk pass left 28 violations on 9 nets, 144 trunk nets held

.. list-table::
   :header-rows: 1

   * - run
     - global route wire (um)
     - detailed route violations, pass by pass
   * - R10, trunks routed with the other nets
     - 295,164
     - 4,758, 904, 915, 60, 5, 1, 1, 0
   * - X26, on X18's tree with cells moved
     - 404,323
     - 9,759, 3,009, 2,055, 1,487, 1,359, 1,316, 1,247 (stopped)
   * - X27
     - 357,600
     - 6,816, 1,503, 963, 414, 305, 296, 244, 239, 238, 238, 238 (stopped)
   * - R11 (release, trunks routed with the other nets), same pins
     - 293,342
     - see runs/r11_release.rst

The route converged faster than X26's but stalled at 238 violations, and we stopped it after eleven passes (35 minutes), so ``flow/route_finish.tcl``, the ECO rounds and a clock-routing report on a routed database were not run. The router's report after the tenth pass places 236 of the 238 in one box, x = 20 to 40 um and y = 0 to 40 um: the south-west store corner, between ``u_store.u_store2.u_macro`` (x = 5.08 to 21.80 um) and ``u_store.u_store3.u_macro`` (x = 33.80 to 50.52 um), mostly end-of-line keep-out and shorts on M2 to M4 at the store's held-beat registers, such as::

   violation type: Lef58SpacingEndOfLine
     srcs: net:_0706_ inst:u_store.held_beat\[494\]$_DFF_P_
     bbox = (28.8770, 16.5420) - (28.9030, 16.5600) on Layer M2

That box holds 1,487 cells (182 um2 of its 800 um2) and 88 trunk clearances.

Cause
-----

The store's delay chains are not spread along the wire from the port buffer, as the plan intends. ``repair_clock_nets`` buffers that wire before the chains are built, so each chain's source is the last repeater beside the store, and ``spread_chain`` lines the buffers up between that repeater and the store's buffer. On X27's database all 11 to 13 cells of each chain (``clkbuf_store_N`` and its ``_delay`` buffers) lie within 2 um of each other in the core's first or last three rows, at x = 24.2 to 31.1 um, in the channel between the store macros of each corner. Forty-nine trunk cells in four such clusters leave two free landings to too few of them: the 11 cells that ``move_trunk_cells`` could not place are all chain cells (for example ``clkbuf_store_2_delay7`` and ``clkbuf_store_3``). Their six-site padding and free rows crowd the store's registers beside them, the nets between the clustered cells carry all 14 exceptions of the strays database, and the full route stalled in the same corner. R10's route, with no padding or clearances, met no such corner. The partition clock pins, the other cause that X26 left, are settled by the partition's pin on M6. The ``clk`` port is not: on M6 it stopped R11's ECO round, and on M4 it leaves its three exceptions.

What is open
------------

- The store's delay chains need to stand where trunk cells have room: spread along the port buffer's wire ahead of its repeaters, or moved to the spine. That is a change of the clock tree stage, to be judged again at the trunk pass and the full route.
- The full route, the repair route and the ECO rounds with ``trunk_first 1`` at the top were not run to the end, so no clock-routing report of a routed top with the trunk pass exists.
- The top's global route with the trunk pass took 357,600 um against 293,342 um in release run R11 from the same pins. The share of the clearances and of the moved cells in that was not separated.
