Kimball-TEX integration notes
=============================

Kimball-TEX (``ktex_top``) is the palette texture sampler of one shader core, and the GPU carries two of them. Both are the same hardened block with the same views. It is built for ASAP7 at 1.1 GHz (909 ps) and signed off at SS (0.63 V, 100 C) with the automotive derates of an AEC-Q100 Grade 2 part. The block contains the palette store (four ``fakeram_256x128`` macros) and four placed copies of the hardened partition ``ktex_pixel`` (``u_pixel0`` to ``u_pixel3``), each with eight ``fakeram7_256x32`` palette buffers. Its ports and cycle rules are given in the interface specification, "Kimball-TEX interface".

The block is built and checked by release run R15 (``make -j2 signoff`` in a clean clone of commit 42db547). Both levels gave ``SIGNOFF PASS`` in both modes. Every own check passed but two. The top's clock routing leaves 1,556 of 4,270 trunk segments outside their cells, and the insertion delay is 423.2 ps against 350 ps. The top's skew (26.9 ps), each partition's skew (29.9 ps) and the store lead (59.3 to 61.9 ps) meet their targets. The design is therefore not signed off. R15 builds the layout of release 1.0 (commit f51235e, release run R13): the routed pictures of both levels are identical, and every sign-off figure and own-check figure that both runs report is R13's. Figures below that name R13 describe the R15 databases.

R13 differs from R12 only in the top's first ECO round, which swaps 35 clock cells of the top's early branches from SLVT to their LVT twins and resets the store chains' lead (trial X31). No cell moved and no wire changed for it. The ECO rounds that follow then rerouted their nets as in R12 (227 and 9 nets, against 227 and 7). Figures below that name R12 describe the same partition and the same placed top, and the same routed top apart from those cell masters and rerouted nets.

Every figure below names the run that made it. Figures marked "own check" were taken with the project's checks from that run's final netlists, databases and extractions.

Outline
-------

Coordinates are in um from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
     - run
   * - die
     - 359.856 x 228.150 (82,101 um2)
     - R12
   * - core
     - 357.696 x 225.990, 1.080 inside the die on every side
     - R12
   * - partitions
     - 141.858 x 90.450 each, ``u_pixel0`` at (53.088, 136.620) and ``u_pixel1`` at (204.960, 136.620) in R0, ``u_pixel2`` at (53.088, 1.080) and ``u_pixel3`` at (204.960, 1.080) mirrored about x
     - R12
   * - spine between the partition rows
     - y = 91.530 to 136.620
     - R12
   * - palette store
     - two pairs of 16.72 x 84 macros in the west strip, one pair in each of its north and south corners
     - R12

The sign-off goal holds the die area between 80,855 and 82,360 um2, so later release runs keep the outline within that band.

Pins
~~~~

All 911 signal pins lie on the west and east edges, and the north and south edges carry none. Pins are on the horizontal layers M4 (0.084 um deep and 0.024 um wide) and M6 (0.069 um deep and 0.032 um wide), 512 on M4 and 399 on M6 in R12 (506 and 405 in R10). Pins on the same layer are at least 0.096 um apart on M4 and 0.128 um on M6.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - edge
     - pins on M4
     - pins on M6
     - y (um)
   * - ``clk``
     - 1
     - west
     - 1
     - 0
     - 121.596
   * - ``rst_n``
     - 1
     - west
     - 0
     - 1
     - 119.120
   * - ``scan_en``
     - 1
     - west
     - 1
     - 0
     - 121.500
   * - ``west_valid``
     - 1
     - west
     - 0
     - 1
     - 120.400
   * - ``west_type``
     - 2
     - west
     - 0
     - 2
     - 120.016 to 120.528
   * - ``west_data[255:0]``
     - 256
     - west
     - 167
     - 89
     - 143.056 to 198.780
   * - ``west_data[511:256]``
     - 256
     - west
     - 207
     - 49
     - 16.380 to 85.020
   * - ``west_data[703:512]``
     - 192
     - west
     - 73
     - 119
     - 91.600 to 135.612
   * - ``scan_in``
     - 20
     - west
     - 20
     - 0
     - 91.548 to 136.572
   * - ``east_valid``
     - 1
     - east
     - 1
     - 0
     - 132.348
   * - ``east_data``
     - 160
     - east
     - 39
     - 121
     - 89.040 to 136.272
   * - ``scan_out``
     - 20
     - east
     - 3
     - 17
     - 91.088 to 137.296

Pins and layers were measured on R12's final files (``8_final.def``). The regions are fixed by the floorplan: the palette slices of ``west_data`` enter beside their store pair, the other west inputs enter at the spine, and ``clk``, ``rst_n`` and ``scan_en`` lie in the middle of the spine (y = 106.53 to 121.62 um). Inside its region each pin is placed again after the first placement pass, beside the cells that it drives, so the position and layer of a single bit can change from one release run to the next. The DEF marks the pins as placed, not fixed. The chip should therefore take pin positions from each hand-off, never from this table.

Routing layers and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
   * - M1 to M6
     - signals of the partitions and of the top, supply rails (M1, M2) and straps (M5, M6)
   * - M7
     - signals of the top in the spine and the strips, supply straps over the whole core (0.6 um at 1.8 um over each partition, 0.544 um at 10.8 um elsewhere)
   * - M8 and M9
     - the supply mesh over the whole core, with the M9 straps as the block's supply pins

Sign-off of R12 found no signal wire above M7. The chip must treat M1 to M9 as blocked over the whole core and route no signal across the block. The only connections are the edge pins and the bumps on the M9 straps.

The block's own flow sets no halo outside its die. Its core stands 1.08 um inside the die edge, and that margin holds no cells. Note that the west edge carries 730 pins within 185 um on M4 and M6, so the chip's blockages must leave the M4 and M6 tracks in front of the pin ranges open. The texture cache is expected to abut the west edge.

The kit's SRAMs have no layout, so the 36 macros are empty cells (``fakeram_256x128``, ``fakeram7_256x32``) in the block's GDS. The chip's stream merge and its own DRC and LVS must allow for that.

Clock
-----

The block has one clock input, ``clk``, on the west edge. The chip's clock controller selects between the functional clock ``sclk`` (909 ps, mode ``func``) and the scan clock ``tclk`` (10 ns, mode ``shift``) ahead of the block, so both arrive on ``clk`` and are never active together. The block has no clock mux and no clock-domain crossing.

The port drives a single ``BUFx12_ASAP7_75t_SL`` 1.2 um inside the edge (R12), and the whole tree hangs below it. It feeds the top's register tree, a tree of its own for the four partition clock pins (a buffer at the spine's centre and one above each partition column), and a line of delay buffers with a buffer beside each store macro's clock pin. The top's trunks run on M6 along the spine and on M7 to the partitions and register groups, and each partition's trunk runs on M5 and M6.

The SDC gives ``clk`` the driving cell of every input (``BUFx4_ASAP7_75t_L``, pin Y). It sets no clock transition and no source latency, and the clock is propagated once the tree is built. The chip must therefore feed ``clk`` with an edge no slower than a ``BUFx4`` gives into the port's load, which is 1.35 fF at SS in R12 (0.15 fF of wire in sign-off's extraction and the 1.20 fF input of the ``BUFx12``). R12's Liberty view of the top gives ``clk`` the same input capacitance at SS. A slower edge at the port was not timed.

To the chip's clock tree the block is one sink. Its port budgets count from the block's own mean register arrival (see "Port budgets"), so the chip balances the registers that talk to the block against the mean arrival below.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - SS
     - TT
     - FF
     - run
   * - transition at the ``clk`` port, rise / fall
     -
     - 13.1 / 14.1 ps
     - 9.1 / 9.3 ps
     - 7.1 / 7.2 ps
     - R13, probe
   * - insertion delay from the port to the deepest sink
     - 350 ps at SS
     - 423.2 ps
     - 329.1 ps
     - 278.7 ps
     - R13, own check
   * - mean arrival at the top's 2,417 registers, late
     -
     - 372.3 ps
     - 286.1 ps
     - 239.6 ps
     - R13, own check
   * - skew among the top's registers
     - 30 ps
     - 26.9 ps
     - 27.2 ps
     - 28.3 ps
     - R13, own check
   * - skew inside each partition (1,914 registers and SRAMs)
     - 30 ps
     - 29.9 ps
     - 25.3 ps
     - 24.1 ps
     - R13, own check
   * - lead of the store macros' clock pins before the top's mean
     - 60 ps within 6 ps at SS
     - 59.3 to 61.9 ps
     - 50.8 to 52.0 ps
     - 48.0 to 48.5 ps
     - R13, own check
   * - worst transition at a pin of the top's tree
     - 60 ps
     - 57.4 ps, no pin over
     - 50.1 ps, no pin over
     - 47.0 ps, no pin over
     - R13, own check
   * - worst transition at a pin of each partition's tree
     - 60 ps
     - 50.1 ps, no pin over
     - 39.6 ps, no pin over
     - 34.9 ps, no pin over
     - R13, own check

The own-check rows come from ``checks/clock_targets.tcl`` and ``checks/clock_transition.tcl``, flat with both final netlists, each level's extraction and the partition's Liberty view of that corner. ``make checks`` runs the clock targets at SS only, where the targets are set, so the TT and FF columns of those rows come from the same script run by hand on R13's files with ``KTEX_CORNER`` set to TT or FF. The arrivals are late arrivals of the rising edge with the automotive derates in. The port's transition was read with the clock transition check's set-up. The transition figures are the same in both modes.

In R13 the deepest sink is a register of ``u_pixel0`` (``u_unpack.index[17]``) at SS and TT, and a palette buffer's clock pin (``u_palette.u_buffer_b2.u_macro/clk``) at FF. The top's registers spread at SS from ``u_broadcast.row_buffer[441]`` (361.6 ps) to ``u_east.g_pixel[2].pixel_q[26]`` (388.5 ps). The flat session gives no arrival at the partitions' hierarchical clock pins, so the share of the insertion delay in the top and in the partition is an estimate, about 165 ps in the top and about 258 ps in the partition at SS.

Sign-off counts the port budgets from the top's register whose arrival lies nearest the mean, halfway between early and late arrival: ``u_store.held_beat[261]`` at SS, ``u_west.quad_q[43]`` at TT and ``u_west.quad_q[168]`` at FF in R13's mode ``func``.

The store macros' clock pins are a designed offset, outside the top's skew (Kimball-TEX implementation plan, "Clocks"). They are clocked 60 ps before the mean arrival of the top's registers at SS, within 6 ps, so that the palette register can drive the store's write data against the macros' 50 ps input hold without hold buffers. The lead shrinks at the faster corners, to 48.0 to 48.5 ps at FF in R13, where hold rests on the logic ahead of ``wd_in``. Hold at the top passes on every path in R13, the worst at +6.0 ps at FF in sign-off and +5.4 ps in flat timing.

Reset
-----

``rst_n`` is synchronous and active low. The SDC times it as an ordinary input of ``clk`` (see "Port budgets"), so the chip's reset controller must release it synchronously to the block's clock. The rules below are those of the interface specification, "Kimball-TEX interface", for a reset sampled low at edges a to b.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - section
   * - minimum length
     - 4 consecutive edges at which ``rst_n`` is sampled low
     - "Reset"
   * - first beat taken
     - at edge b+1, the first edge with ``rst_n`` high, and any beat type is accepted there
     - "Reset"
   * - beats in flight
     - a quad taken at edge a-12 or earlier gives its result, quads taken at edges a-11 to a-1 give none, and commits and draw-format beats taken before edge a have no effect
     - "Reset"
   * - ``east_valid``
     - low from cycle a until the first result of a quad taken at or after edge b+1
     - "Reset"
   * - ``east_data``
     - holds its last value
     - "Reset", "East bus"
   * - configuration
     - pending configuration back to palette 0, 1-bit indices, RGB565, and any load stops
     - "Reset", "Draws, commits and palette loads"
   * - palette store
     - keeps its contents, and a write that would be held at edge a is lost
     - "Reset", "Palette store"
   * - first valid draw
     - the first commit after reset loads a palette, and quads taken before the second commit give undefined data with an exact ``east_valid``
     - "Draws, commits and palette loads"

After reset the sender keeps the rules of section "Rules for the sender": commits at least 256 cycles apart, at most 15 palette-data beats in any 16 consecutive cycles, and every block of a palette written before the commit that loads it.

Port budgets
------------

Every input and output delay counts from the clock arrival at the top's register nearest the mean arrival of its registers, at every corner (``at_mean_arrival`` in the sign-off's SDC procedures). In R13 sign-off took ``u_store.held_beat[261]`` as the reference at SS (see "Clock"). The project's flat timing, with its own arrivals, counted from ``u_east.g_pixel[3].pixel_q[39]`` at SS and ``u_west.palette_q[99]`` at FF in R13. The budgets are shares of the period that the chip's side of each path may spend.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (``sclk``, 909 ps)
     - ``shift`` (``tclk``, 10 ns)
   * - ``west_valid``, ``west_type``, ``west_data``
     - input, max 364 ps, min 0
     - input, max 364 ps, min 0
   * - ``rst_n``
     - input, max 364 ps, min 0
     - input, max 364 ps, min 0
   * - ``scan_in``
     - input, max 364 ps, min 0
     - input, max 2,000 ps, min 0
   * - ``scan_en``
     - held at 0 by case analysis, not timed
     - input, max 2,000 ps, min 0
   * - ``east_valid``, ``east_data``
     - output, max 455 ps, min 0
     - output, max 455 ps, min 0
   * - ``scan_out``
     - output, max 100 ps, min 0
     - output, max 2,000 ps, min 0

Both modes assume the same outside:

- clock uncertainty of 27 ps for setup and 8 ps for hold,
- ``BUFx4_ASAP7_75t_L`` (pin Y) driving every input, the clock included,
- 10 fF on every output,
- the automotive set-up, generated from the installed kit at build time (cells derated 1.092 late and 0.95 early, nets 1.05 and 0.95, the typical-only SRAMs 1.144 and 0.90, and transitions limited to 90 ps on data and 60 ps on clocks).

A min delay of 0 means that the chip may change an input at the reference arrival and that the chip's receivers need no hold time after it. Shift mode also times capture through the functional ports, at ``tclk``, so the constraints hold no at-speed capture mode.

.. list-table::
   :header-rows: 1

   * - slack
     - ``func``
     - ``shift``
     - run
   * - sign-off setup at SS
     - +14.7 ps
     - +4,650.1 ps
     - R15
   * - sign-off hold at SS
     - +21.4 ps
     - +21.4 ps
     - R15
   * - sign-off hold at FF
     - +6.0 ps
     - +6.0 ps
     - R15
   * - flat setup at SS, both netlists
     - +15.4 ps
     - +4,652.3 ps
     - R15, own check
   * - flat hold at SS, both netlists
     - +21.4 ps
     - +21.4 ps
     - R15, own check
   * - flat hold at FF, both netlists
     - +5.4 ps
     - +5.4 ps
     - R15, own check

The SDC sources two files by path: the automotive set-up at ``build/automotive/ktex_top.tcl``, relative to the working directory, and the sign-off's SDC procedures in ``/opt/signoff/sdc.tcl``, which define ``at_mean_arrival``. That procedure finds the reference register only when ``::clock_tree_built`` is set before the SDC is read. It then propagates the clocks. Without it the delays count from the ideal edge at the port, which is not how the block was signed off. The chip leaves ``::ktex_port_reference`` and ``::ktex_abstract`` unset. The first names the reference register for the project's flat timing, and the second leaves out the driving cells when the views are written (see "Views").

Power
-----

The block has one supply domain with the rails ``VDD`` and ``VSS``, at 0.63 V at SS. Its supply pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M9
     - 1.7 um, both rails alternating over the whole core at 50/9 um for each rail, a strap of its own rail through the centre of every bump
   * - M8
     - 2 um, both rails alternating at 45/7 um for each rail, every bump row on a strap of its own rail
   * - M7
     - 0.6 um at 1.8 um over each partition, joined to the partition's M6 supply pins, and 0.544 um at 10.8 um elsewhere
   * - M5, M6
     - straps at 5.4 um for the top's own cells, and each partition's own straps with its supply pins on M6
   * - M1, M2
     - rails of the standard-cell rows

The bumps are 16 um pads in an array of ten rows, 35 for each rail. Each rail's bumps stand 50 um apart in x and 45 um in y, and the VSS array is offset from the VDD array by half of each pitch. VDD bump centres lie at x = 17.428 + 50i and y = 12.825 + 45j (i = 0 to 6, j = 0 to 4), and VSS centres at x = 42.428 + 50i and y = 35.325 + 45j. Sign-off feeds each bump as five points 3 um apart on each of the three M9 straps under it, 525 ideal sources for each rail.

.. list-table::
   :header-rows: 1

   * - power at the workload, SS (estimate)
     - mW
     - run
   * - ``ktex_pixel``, each
     - 53.33
     - R12
   * - ``ktex_top`` with its four partitions
     - 255.89
     - R12
   * - the top's own cells and the palette store (the total less four partitions)
     - 42.59
     - R12
   * - two blocks on the chip
     - 511.78
     - R12

Power is an estimate. The activity comes from a gate-level run of the workload without cell delays, so glitch power is left out, and each macro counts with its Liberty power plus a set figure (5 mW for each 256x128, 2 mW for each 256x32).

Static IR drop is at most 3% of the supply on each rail, shared as 2% for the top and 1% for the partition, because the drops of the levels add. The top's run loads each partition instance with the partition's own figure (53.326 mW in R12). The drop ahead of the bumps (package and bumps) is not part of these figures, which assume ideal supplies.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``ktex_top``
     - 2%
     - 1.506% (9.49 mV)
     - 1.774% (11.17 mV)
     - R12
   * - ``ktex_pixel``
     - 1%
     - 0.484% (3.05 mV)
     - 0.779% (4.90 mV)
     - R12
   * - sum
     - 3%
     - 1.990%
     - 2.552%
     - R12, own check

In R12 the worst VDD point of the top lies at the store's clock buffers in the north-west corner (``clkbuf_store_0`` and ``clkbuf_store_0_delay8``, at 24.35 and 24.33, 226.53) and the worst VSS point over ``u_pixel2`` (124.017, 46.737), both where R10 had them.

Scan
----

Every register is a scan flop on one of 20 chains, and every clock gate takes ``scan_en`` on its test enable. The chains are stitched after placement, so their order is given by each hand-off's netlist and can change between release runs. The kit's scan flop has only an inverted output, so a chain can invert the data that it shifts. Each ``scan_out`` bit passes an AND with ``scan_en`` beside its pin, so it stays low while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - level
     - flops
     - data at the output
     - run
   * - 0, 1, 2
     - top
     - 604
     - true
     - R12, own check
   * - 3
     - top
     - 605
     - inverted
     - R12, own check
   * - 4p+4, 4p+6
     - partition p
     - 476
     - true
     - R12, own check
   * - 4p+5, 4p+7
     - partition p
     - 477
     - inverted
     - R12, own check

The chains hold 10,041 flops in all, and the longest takes 605 edges of ``tclk`` to fill. The scan shift check of R12 passed every chain of both final netlists, and each chain has the length and polarity that it had in R10.

``scan_en`` is held at 0 by case analysis in ``func`` and is not timed at ``sclk``, so it must stay low and steady while ``clk`` runs as ``sclk``. In ``shift`` it is an input on ``tclk`` with a maximum input delay of 2,000 ps (a fifth of the shift period, for its buffer tree to every scan flop and clock gate) and a minimum of 0. ``scan_in`` and ``scan_out`` have the same 2,000 ps budgets in ``shift``.

Views
-----

R12 wrote a LEF abstract and one Liberty view per corner for each level, with ``flow/abstract.tcl`` in one session per corner. The top was placed, routed and signed off on the partition's views of the same run. Both levels' views are written in the same way.

- The LEF (``write_abstract_lef -bloat_occupied_layers``) is written in the SS session. It gives the level's outline, blocks every occupied layer over the whole core and carries the signal pins and the supply pins.
- Each Liberty view (``<level>_slow``, ``_typ``, ``_fast``) is written in a session with its corner alone loaded, from the ``func`` SDC read without driving cells, because ``write_timing_model`` counts the clock driver into every arc. Its delay arcs are nominal, and the level above derates them like any cell's.
- The setup and hold value of each timed input is measured in the view's own session with the derates in, from an input delay of 0 and without uncertainty, and written over the model's value. Without this the partition's hold values were 13 to 17 ps short at FF and 21 to 26 ps at SS.

.. list-table::
   :header-rows: 1

   * - content (R12)
     - ``ktex_pixel``
     - ``ktex_top``
   * - LEF outline
     - 141.858 x 90.450 um
     - 359.856 x 228.150 um
   * - layers blocked
     - M1 to M6 and the threshold-voltage layers
     - M1 to M9 and the threshold-voltage layers, over the full width and y = 1.057 to 227.093 um
   * - signal pins
     - 263 along the pin edge, 262 on M5 and ``clk`` on M6 (2.0 x 0.128 um at x = 1.08 to 3.08 um)
     - 911, 512 on M4 and 399 on M6, as in "Pins"
   * - supply pins
     - ``VDD`` and ``VSS`` as M6 straps across the full width
     - ``VDD`` (64) and ``VSS`` (63) as M9 straps over the core
   * - inputs with setup and hold
     - 216
     - 716
   * - outputs with clock-to-output arcs
     - 45
     - 161 (``east_valid`` and ``east_data``)

The views leave out the following.

- Transition dependence of the checks. Setup and hold are scalar values, and output arcs depend on load only. Flat timing read paths into a partition's inputs up to 4.1 ps worse than the views (trial X15), so the top's ECO rounds repair hold to 6 ps and flat timing checks the result.
- ``scan_en`` and the scan outputs. The views are written in ``func``, where ``scan_en`` is held at 0, so ``scan_en`` has no check in either level's view and the top's 20 ``scan_out`` bits have no arc. Shift-mode timing rests on each level's sign-off in ``shift`` and on flat timing.
- Twelve bits of ``west_data`` (661 to 663, 669 to 671, 677 to 679 and 685 to 687). No cell of R12's top netlist reads them, so the top's view gives them no load and no check.
- The port drivers. The chip's own drivers and loads time the arcs instead of the SDC's ``BUFx4`` and 10 fF.
- The clock insertion delay. The top's clock-tree-path values do not describe its tree. At SS R12's view gives 263.4 ps (rise) as the minimum and 143.1 ps as the maximum, so the chip takes the insertion delay and mean arrival from "Clock", never from the view.
- Power. The views carry none, and the top's power and IR runs use the partition's own sign-off figure instead.
- Separate RC corners. The views are written from the flow's extraction at every corner, and sign-off extracts SS and FF with one set of RC rules. In R12 its SS and FF extractions are the same file, with 47.35 pF of wire for the top and 22.13 pF for the partition.

The SRAMs' Liberty views are typical-only (``tt_1.0_25.0``) and are derated 1.144 late and 0.90 early at every corner. The following therefore rest on them and are estimates:

- setup and hold of every path into or out of the 36 macros, at every corner, including the partition's read stage and the store's write path,
- both levels' Liberty views, whose arcs pass through the palette buffers and the store,
- the store lead's 60 ps, which is set by the store macros' 50 ps hold,
- power and IR drop at both levels.

Hand-off
--------

``make handoff`` (also ``make views``) runs after ``make signoff`` and collects the views of each level under ``build/handoff/<level>/``. It builds nothing. Each folder holds 14 files:

- the routed database, the GDS and the final netlist,
- the LEF abstract and the Liberty views at SS, TT and FF,
- one SPEF per corner, from sign-off's extraction at SS and FF and from the flow's own at TT,
- the SDC of both modes, with the automotive set-up that they source kept at ``build/automotive/<level>.tcl`` inside the folder,
- the level's clock-routing report.

Each folder's ``manifest.csv`` gives every file's name, view, size, SHA-256, the stage that made it and the checkout's commit, which is marked ``-dirty`` when the checkout has changes. The top's manifest also names the four partition views that the top was built on, with their checksums. The target first removes both old folders and checks every input. It fails with the file named, and hands nothing over, when a view is missing or empty, when a view, report or extraction is older than its level's final database, or when the top's database, LEF or Liberty view is older than a partition view. The hand-off SDC sources ``/opt/signoff/sdc.tcl``, so a reader of it needs the installed ``signoff`` command.

``make handoff`` after release run R15 collected 14 files for the partition and 18 for the top (four of them rows that point to the partition's views), and both manifests name the commit 42db547 without a ``-dirty`` mark.

Open items
----------

Two items are open in ``signoff/pending``, and both concern the top's clock. Neither is a check of sign-off itself, but both fail among the project's own checks and made ``make signoff`` end R15 with exit status 2.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``clock_routing_ktex_top``
     - 1,556 of 4,270 clock trunk segments lie on M2 to M5 outside a connected cell's footprint (R12 1,579 of 4,283, R10 1,427 of 4,065), because the top routes its trunks with the other nets. Four attempts at routing them first have missed (X18, X26, X27, X33). In X33, with the store's delay chains spread so that every trunk cell had free landings, the strays pass left 17 exceptions, 3 at the ``clk`` port and 13 on chain nets under the grid's straps, and the full route stopped on ``DRT-0206`` at ``clk``. The ``clk`` port lies on M4, below the trunk layers. On M6 it stopped release run R11's first ECO round.
     - R15 own check, X33, R11
   * - ``clock_insertion_ktex_top``
     - 423.2 ps from ``clk`` to ``u_pixel0/u_unpack.index[17]`` at SS against 350 ps (R10 415.8 ps). About 165 ps lie in the top, five cells from the port to each partition's clock pin, and about 258 ps inside the partition, whose tree takes 8 to 10 levels to its 1,914 registers and SRAMs. The top's registers are balanced to the partitions' registers, so neither share can shrink alone. One attempt at the partition's levels has missed (X19), and the threshold swaps of R13 leave the insertion delay at 423.2 ps.
     - R15 own check, X19

In R15 no pin of the top's tree is over 60 ps at any corner or in either mode, the top's skew is 26.9 ps, and the partition's clock routing passes (0 of 2,863 trunk segments outside their cells).
