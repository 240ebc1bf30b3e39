Kimball-TEX integration notes
=============================

Kimball-TEX (``ktex_top``) is the palette texture sampler of one shader core, and the GPU carries two of them. Both are the same hardened block with the same views. It is built for ASAP7 at 1.1 GHz (909 ps) and signed off at SS (0.63 V, 100 C) with the automotive derates of an AEC-Q100 Grade 2 part. The block contains the palette store (four ``fakeram_256x128`` macros) and four placed copies of the hardened partition ``ktex_pixel`` (``u_pixel0`` to ``u_pixel3``), each with eight ``fakeram7_256x32`` palette buffers. Its ports and cycle rules are given in the interface specification, "Kimball-TEX interface".

The signed-off state is release run R9 (``make -j2 signoff`` in a clean clone of commit 84545bb), which gave ``SIGNOFF PASS`` at both levels in both modes. Every figure below names the run that made it. Figures marked "measured on R9's final files" were taken with the project's checks from R9's final netlists, databases and extractions. A newer release run will renew the tables row by row.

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
     - R9
   * - core
     - 357.696 x 225.990, 1.080 inside the die on every side
     - R9
   * - partitions
     - 141.858 x 90.450 each, ``u_pixel0`` at (53.088, 136.620) and ``u_pixel1`` at (204.960, 136.620) in R0, ``u_pixel2`` at (53.088, 1.080) and ``u_pixel3`` at (204.960, 1.080) mirrored about x
     - R9
   * - spine between the partition rows
     - y = 91.530 to 136.620
     - R9
   * - palette store
     - two pairs of 16.72 x 84 macros in the west strip, one pair in each of its north and south corners
     - R9

The sign-off goal holds the die area between 80,855 and 82,360 um2, so later release runs keep the outline within that band.

Pins
~~~~

All 911 signal pins lie on the west and east edges, and the north and south edges carry none. Pins are on the horizontal layers M4 (0.084 um deep and 0.024 um wide) and M6 (0.069 um deep and 0.032 um wide), at least 0.096 um apart.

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
     - 120.656
   * - ``west_type``
     - 2
     - west
     - 0
     - 2
     - 120.144 to 120.784
   * - ``west_data[255:0]``
     - 256
     - west
     - 167
     - 89
     - 143.056 to 200.316
   * - ``west_data[511:256]``
     - 256
     - west
     - 205
     - 51
     - 15.996 to 85.020
   * - ``west_data[703:512]``
     - 192
     - west
     - 73
     - 119
     - 91.600 to 135.612
   * - ``scan_in``
     - 20
     - west
     - 19
     - 1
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
     - 36
     - 124
     - 88.912 to 136.272
   * - ``scan_out``
     - 20
     - east
     - 3
     - 17
     - 91.088 to 137.296

Pins and layers were measured on R9's final files (``8_final.def``). The regions are fixed by the floorplan: the palette slices of ``west_data`` enter beside their store pair, the other west inputs enter at the spine, and ``clk``, ``rst_n`` and ``scan_en`` lie in the middle of the spine (y = 106.53 to 121.62 um). Inside its region each pin is placed again after the first placement pass, beside the cells that it drives, so the position and layer of a single bit can change from one release run to the next. The DEF marks the pins as placed, not fixed. The chip should therefore take pin positions from each hand-off, never from this table.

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

Sign-off of R9 found no signal net above M7. The chip must treat M1 to M9 as blocked over the whole core and route no signal across the block. The only connections are the edge pins and the bumps on the M9 straps.

The block's own flow sets no halo outside its die. Its core stands 1.08 um inside the die edge, and that margin holds no cells. Note that the west edge carries 730 pins within 185 um on M4 and M6, so the chip's blockages must leave the M4 and M6 tracks in front of the pin ranges open. The texture cache is expected to abut the west edge.

The kit's SRAMs have no layout, so the 36 macros are empty cells (``fakeram_256x128``, ``fakeram7_256x32``) in the block's GDS. The chip's stream merge and its own DRC and LVS must allow for that.

Clock
-----

The block has one clock input, ``clk``, on the west edge. The chip's clock controller selects between the functional clock ``sclk`` (909 ps, mode ``func``) and the scan clock ``tclk`` (10 ns, mode ``shift``) ahead of the block, so both arrive on ``clk`` and are never active together. The block has no clock mux and no clock-domain crossing.

The port drives a single ``BUFx12_ASAP7_75t_SL`` 1.2 um inside the edge, and the whole tree hangs below it. It feeds the top's register tree, a tree of its own for the four partition clock pins (a buffer at the spine's centre and one above each partition column), and a line of delay buffers with a buffer beside each store macro's clock pin. The top's trunks run on M6 along the spine and on M7 to the partitions and register groups, and each partition's trunk runs on M5 and M6.

The SDC gives ``clk`` the driving cell of every input (``BUFx4_ASAP7_75t_L``, pin Y). It sets no clock transition and no source latency, and the clock is propagated once the tree is built. The chip must therefore feed ``clk`` with an edge no slower than a ``BUFx4`` gives into the port's load, which is 1.31 fF at SS (0.11 fF of wire and the 1.20 fF input of the ``BUFx12``, measured on R9's final files). A slower edge at the port was not timed.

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
     - 13.0 / 14.0 ps
     - 9.0 / 9.3 ps
     - 7.1 / 7.2 ps
     - measured on R9's final files
   * - insertion delay from the port to the deepest sink
     - 350 ps at SS
     - 416.1 ps
     - 326.6 ps
     - 277.6 ps
     - measured on R9's final files
   * - mean arrival at the top's 2,417 registers, late
     -
     - 346.0 ps
     - 265.0 ps
     - 220.3 ps
     - measured on R9's final files
   * - mean arrival at the top's registers, midway between early and late (sign-off)
     -
     - 318.0 ps
     - 244.2 ps
     - 203.4 ps
     - R9
   * - skew among the top's registers
     - 30 ps
     - 50.2 ps
     - 42.5 ps
     - 40.4 ps
     - measured on R9's final files
   * - skew inside each partition (1,914 registers and SRAMs)
     - 30 ps
     - 26.7 ps
     - 24.6 ps
     - 23.7 ps
     - measured on R9's final files
   * - lead of the store macros' clock pins before the top's mean
     - 60 ps within 6 ps at SS
     - 32.3 to 35.5 ps
     - 27.5 to 29.0 ps
     - 25.5 to 26.0 ps
     - measured on R9's final files
   * - worst transition at a pin of the top's tree
     - 60 ps
     - 75.8 ps, 19 pins over
     - 70.2 ps, 9 pins over
     - 69.4 ps, 6 pins over
     - R9, own check

The measured rows come from ``checks/clock_targets.tcl`` as the project's checks run it, flat with both final netlists, each level's extraction and the partition's Liberty view of that corner. They are late arrivals of the rising edge with the automotive derates in. The deepest sink is a register of ``u_pixel0`` at SS (``u_unpack.index[6]``) and a palette buffer's clock pin (``u_palette.u_buffer_a2.u_macro/clk``) at TT and FF. Of the 416.1 ps at SS, 158.0 ps lie in the top and 258.1 ps in the partition (R9).

The store macros' clock pins are a designed offset, outside the top's skew (Kimball-TEX implementation plan, "Clocks"). They are clocked 60 ps before the mean arrival of the top's registers at SS, within 6 ps, so that the palette register can drive the store's write data against the macros' 50 ps input hold without hold buffers. By design the lead shrinks to about 40 ps at FF, where hold rests on the logic ahead of ``wd_in``. In R9 the lead came out short at every corner, because the tree set it against a mean estimated on placement parasitics. Hold at the top nevertheless passes on every path, the worst at +0.25 ps at FF in sign-off and +1.3 ps in flat timing (R9).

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

Every input and output delay counts from the clock arrival at the top's register nearest the mean arrival of its registers, at every corner (``at_mean_arrival`` in the sign-off's SDC helper). In R9 that mean lay at 318.0 ps at SS (see "Clock"). The budgets are shares of the period that the chip's side of each path may spend.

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
     - +13.9 ps
     - +4,723.4 ps
     - R9
   * - sign-off hold at FF
     - +0.25 ps
     - +0.25 ps
     - R9
   * - flat setup at SS, both netlists
     - +13.8 ps
     - +4,727.2 ps
     - R9, own check
   * - flat hold at FF, both netlists
     - +1.3 ps
     - +1.3 ps
     - R9, own check

The SDC sources two files by path: the automotive set-up at ``build/automotive/ktex_top.tcl``, relative to the working directory, and the sign-off's helper ``/opt/signoff/sdc.tcl``, which defines ``at_mean_arrival``. The helper finds the reference register only when ``::clock_tree_built`` is set before the SDC is read. It then propagates the clocks. Without it the delays count from the ideal edge at the port, which is not how the block was signed off.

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
     - 53.27
     - R9
   * - ``ktex_top`` with its four partitions
     - 255.35
     - R9
   * - the top's own cells and the palette store (the total less four partitions)
     - 42.27
     - R9
   * - two blocks on the chip
     - 510.7
     - R9

Power is an estimate. The activity comes from a gate-level run of the workload without cell delays, so glitch power is left out, and each macro counts with its Liberty power plus a set figure (5 mW for each 256x128, 2 mW for each 256x32).

Static IR drop is at most 3% of the supply on each rail, shared as 2% for the top and 1% for the partition, because the drops of the levels add. The top's run loads each partition instance with the partition's own 53.27 mW. The drop ahead of the bumps (package and bumps) is not part of these figures, which assume ideal supplies.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - ``ktex_top``
     - 2%
     - 1.521% (9.58 mV)
     - 1.771% (11.16 mV)
     - R9
   * - ``ktex_pixel``
     - 1%
     - 0.514% (3.24 mV)
     - 0.773% (4.87 mV)
     - R9
   * - sum
     - 3%
     - 2.035%
     - 2.544%
     - R9, own check

The worst VDD point of the top lies at the store's clock delay buffers (24.327, 226.53) and the worst VSS point over ``u_pixel2`` (124.017, 46.737).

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
     - R9, own check
   * - 3
     - top
     - 605
     - inverted
     - R9, own check
   * - 4p+4, 4p+6
     - partition p
     - 476
     - true
     - R9, own check
   * - 4p+5, 4p+7
     - partition p
     - 477
     - inverted
     - R9, own check

The chains hold 10,041 flops in all, and the longest takes 605 edges of ``tclk`` to fill. The scan shift check of R9 passed every chain of both final netlists.

``scan_en`` is held at 0 by case analysis in ``func`` and is not timed at ``sclk``, so it must stay low and steady while ``clk`` runs as ``sclk``. In ``shift`` it is an input on ``tclk`` with a maximum input delay of 2,000 ps (a fifth of the shift period, for its buffer tree to every scan flop and clock gate) and a minimum of 0. ``scan_in`` and ``scan_out`` have the same 2,000 ps budgets in ``shift``.

Views
-----

R9 wrote a LEF abstract and one Liberty view per corner for the partition only, and the top was signed off on them. The top's own LEF and Liberty views are to be written for the first time by ``make handoff``. No run has produced them yet, so their content has not been measured. The partition's views are written by ``flow/abstract.tcl`` as follows.

- The LEF (``write_abstract_lef -bloat_occupied_layers``) is a block of 141.858 x 90.450 um with every occupied layer, M1 to M6 and the threshold-voltage layers, blocked over the whole core. Its 263 signal pins lie on M5 along the pin edge, and ``VDD`` and ``VSS`` are M6 straps across the full width.
- Each Liberty view (``ktex_pixel_slow``, ``_typ``, ``_fast``) is written in a session with its corner alone loaded, from the ``func`` SDC read without driving cells, because ``write_timing_model`` counts the clock driver into every arc. Its delay arcs are nominal, and the top derates them like any cell's.
- The setup and hold value of each of the 216 timed inputs is measured in the view's own session with the derates in, from an input delay of 0 and without uncertainty, and written over the model's value. Without this the hold values were 13 to 17 ps short at FF and 21 to 26 ps at SS.

The views leave out the following.

- Transition dependence of the checks. Setup and hold are scalar values, and output arcs depend on load only. Flat timing read paths into a partition's inputs up to 4.1 ps worse than the views (trial X15), so the top's ECO rounds repair hold to 6 ps and flat timing checks the result.
- ``scan_en``. The views are written in ``func``, where ``scan_en`` is held at 0, so it has no check in them. Its shift-mode timing inside the partitions rests on the partition's own sign-off in ``shift`` and on flat timing.
- Power. The views carry none, and the top's power and IR runs use the partition's own sign-off figure instead.
- Separate RC corners. The views are written from the flow's extraction at every corner, and sign-off extracts SS and FF with one set of RC rules (46.88 pF of wire at both corners for the top, 21.50 pF for the partition, R9).

The SRAMs' Liberty views are typical-only (``tt_1.0_25.0``) and are derated 1.144 late and 0.90 early at every corner. The following therefore rest on them and are estimates:

- setup and hold of every path into or out of the 36 macros, at every corner, including the partition's read stage and the store's write path,
- the partition's Liberty views, whose arcs pass through the palette buffers,
- the store lead's 60 ps, which is set by the store macros' 50 ps hold,
- power and IR drop at both levels.

Hand-off
--------

``make handoff`` will collect the views of each level under ``build/handoff/<level>/``:

- the routed database and GDS,
- the LEF abstract and one Liberty view per corner,
- the final netlist and one SPEF per corner,
- the SDC of each mode with the generated automotive set-up,
- the clock-routing report,
- a manifest of the files.

Until that target exists, ``make views`` collects a subset, as in R9: the GDS, the netlist, the flow's own extraction as a single SPEF, both SDCs and the automotive set-up of each level, and the partition's LEF and Liberty views.

Open items
----------

Every item still open in ``signoff/pending`` concerns the clock. None of them stops sign-off, and the next release run is expected to change the figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``clock_routing_ktex_pixel``
     - 634 of 2,484 clock trunk segments lie on M2 to M4 outside a connected cell's footprint. Since 09b60fb the trunks are routed first with the lower layers closed outside their own cells, and a release attempt there read 0 of 2,869 but failed sign-off's routing check on 8 M4 corner-spacing violations.
     - R9, X18
   * - ``clock_routing_ktex_top``
     - 1,415 of 4,010 clock trunk segments lie on M2 to M5 outside a connected cell's footprint (1,501 of 4,212 in X17). The partition's trunk pass did not converge at the top. The ``clk`` port lies on M4, below the trunk layers, so its layer may change in a later release.
     - R9, X17, X18
   * - ``clock_transition_ktex_top``
     - 19 tree pins over 60 ps at SS (9 at TT, 6 at FF), worst 75.8 ps. Since fc067a4 the three long roots are cut and driven harder, and trial X17 read 50.3 ps at SS with no pin over 60 ps at any corner. No release run of that commit has been made.
     - R9, X17
   * - ``clock_skew_insertion``
     - the top's registers spread 50.2 ps against 30 ps, the store macros lead by 32.3 to 35.5 ps against 60 ps within 6 ps, and the insertion delay is 416.1 ps against 350 ps, all at SS. Each partition's own skew is 26.7 ps.
     - R9, own check
