Kimball-TEX implementation plan
===============================

Kimball-TEX is the palette texture sampler of the instrument-cluster GPU. The GPU carries two, one per shader core, and this is the one design that serves both. Each cycle it takes one 2x2 quad of palettized texels from the texture cache on a 704-bit west bus, looks every texel up in a palette of 256 32-bit entries, expands the entry to 8 bits per channel, filters each pixel's four taps bilinearly and returns four pixels of 10 bits per channel on a 160-bit east bus. Palettes and draw formats arrive in-band on the same bus. The ports, beat fields and cycle rules are in the interface note (``doc/interface.rst``). This note covers how the design is built and why its sizes are what they are.

The target is ASAP7 at 1.1 GHz (909 ps), signed off at SS, 0.63 V, 100 C with 5% OCV and a 4% aging derate, for an AEC-Q100 Grade 2 part with a fifteen-year mission profile.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - instances
   * - top
     - ``ktex_top``
     - west input register and decode, palette store (four 256x128 macros), load reader and broadcast register, east output register, reset copy, four partitions
     - 1
   * - partition
     - ``ktex_pixel``
     - one pixel of the quad: unpack, eight 256x32 palette buffers, expand, filter
     - 4 (``u_pixel0`` to ``u_pixel3``)

``ktex_pixel`` is hardened once and placed four times. Each level has its own sign-off configuration (``signoff/ktex_top.toml``, ``signoff/ktex_pixel.toml``) and design description (``designs/``). The partition is verified where it stands, by the top-level testbench.

The top is built and signed off on the routed partition's LEF abstract and one Liberty view per corner, each written in a session with that corner alone loaded, from an SDC without driving cells. ``write_timing_model`` gives every arc at nominal delay. The top derates the view's delay arcs like any cell's, but not its setup and hold values, which contain the partition's own clock tree, so the model's hold values were 13 to 17 ps short at FF and 21 to 26 ps at SS. The abstract stage therefore measures every input's setup and hold with the derates, in the view's own session, and writes them over the model's values. Without the derates the same measurement gives the model's values within 0.001 ps.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - clock port
     - ``clk``
     - the only clock input at both levels
   * - functional clock
     - ``sclk``
     - 909 ps, mode ``func``
   * - scan clock
     - ``tclk``
     - 10 ns, mode ``shift``, scan shift only
   * - modes
     - ``func``, ``shift``
     - ``func`` holds ``scan_en`` at 0 by case analysis, ``shift`` times ``scan_en`` as an input on ``tclk``
   * - reset
     - ``rst_n``
     - synchronous, active low, at least 4 cycles

The chip's clock controller selects between the functional and the scan clock ahead of the block, so both arrive on ``clk`` and are never active together. The block has no clock mux and no clock-domain crossing.

The top's reset flops use ``rst_n`` from the port, and the west valid is qualified with it, so no beat is taken in a reset cycle. Each partition takes a copy delayed by one register in the top, so the reset follows the data path across the spine. Only valid bits, configurations, the buffer select, the load counter and the held-write valid are reset. Two reset cycles clear the pipeline. We specify four so that the reset controller's own timing has room.

Pipeline
--------

Edges count from the west input register. A quad taken at edge k reaches the east receiver at edge k+12, for every quad.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - stage
   * - 1
     - top
     - west input register, beat type decode
   * - 2
     - partition
     - pixel input register, after the spine
   * - 3
     - partition
     - unpack: four indices shifted out of the texel words and masked to the index width
   * - 4
     - partition
     - macro address register, behind the A/B address mux
   * - 5
     - partition
     - address and enables latched by the eight macros
   * - 6
     - partition
     - read data of the active buffer registered in the cycle it appears
   * - 7
     - partition
     - expand to ARGB8888 by bit replication
   * - 8
     - partition
     - the 16 products of four channels and four weights, first half: each 8 x 17 multiply split in two at bit 9 of the weight
   * - 9
     - partition
     - the 16 products, second half: the two partial products of each added
   * - 10
     - partition
     - the four sums with the rounding constant
   * - 11
     - partition
     - result register at the partition's pins
   * - 12
     - top
     - east output register

The latency is 12 cycles against a limit of 13. The plan started at 11 with two spare cycles, kept for the filter or the read path should placed timing call for them, and never for the spine, because every spine cycle would also have to be added to the load path. The first placement of the partition spent one of them on the products (see below), so one cycle is left.

The weights ``w0 = (256-u)(256-v)`` and so on are formed once per pixel from U and V in stages 3 to 7, while the indices go through the palette. Stages 8 and 9 only multiply and stage 10 only adds. A 16-bit sum followed by a 16 x 9 multiply in one stage comes to about 984 ps before derates, which no Vt mix closes at SS.

The load path has the same register count from the west input register to the macros as the quad path (broadcast register at the top, macro address register in the partition), so a commit and the first entry of its load reach the macros in the same slot. That is why the partition has a separate macro address register.

Stage budget
~~~~~~~~~~~~

The usable logic delay of a stage follows from the period and the margins at SS:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 909
   * - setup uncertainty
     - 27
   * - flop clock-to-output and setup, derated
     - about 110
   * - logic and wire, derated
     - about 770
   * - logic and wire at library delays (divided by 1.092)
     - about 705

The tightest stages are the macro read (about 249 ps of macro clock-to-output after its 1.144 derate, then the A/B read mux and the wire to the read-data register), the products (an 8 x 17 multiply) and the spine crossings below.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
     - organisation
   * - palette store
     - ``fakeram_256x128``
     - 16.72 x 84
     - 4, top
     - row = {palette, entry[7:4]}, macro = entry[3:2], lane = entry[1:0]
   * - palette buffers
     - ``fakeram7_256x32``
     - 8.36 x 42
     - 8 per partition, 32 in all
     - one A and one B buffer for each of the four taps

Every macro sits behind a wrapper (``ktex_sram_256x128``, ``ktex_sram_256x32``). The kit's simulation models OR write data into the old word. We simulate with plain-write models under the kit's module names (``sim/``), named as the macro models at both levels, because the design assumes a plain write as a real SRAM has. The macros' Liberty views are typical-only, so their timing carries 1.144 late and 0.90 early derates, and figures that rest on them are estimates.

The store's single port makes one access an edge. The load reads one 512-bit row (16 entries) every 16 cycles into a broadcast buffer, and a palette-data write that meets a row read is held for one cycle. The cache sends at most 15 palette-data beats in any 16 cycles, so that a held write always drains before the next row read.

A palette-data beat is captured in a 520-bit register of its own (``palette_q`` in ``ktex_west_decode``), behind a clock gate enabled by palette-data beats. Its fields keep their ``west_data`` positions. In the first top layouts the store's write data came from the pixel registers, which the placer pulls toward the partitions' inputs on the spine, and the write path from the held-write select to the store's ``wd_in`` missed by 92 ps after routing (run T6). The store's own register sits in the west strip beside the pins and the macros.

PALETTE_COPIES
~~~~~~~~~~~~~~

Copies of the palette per partition move area the most. With four (one per tap) a quad takes one cycle and the design has 36 macros. With two, each copy would serve two taps in two cycles and the quad rate would halve. We keep four copies (``PALETTE_COPIES`` = 4), because the requirements ask for one quad a cycle and only four copies give it. The first full synthesis and placement (runs P2 and T2 in ``runs/``) counted:

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - placed cells
     - estimate
   * - ``ktex_pixel``
     - 27,901
     - 30,276
     - about 20,000
   * - ``ktex_top``
     - 5,608
     - 12,110
     - about 12,000
   * - whole design (four partitions)
     -
     - about 133,000
     - about 92,000

The partition came out half again above its estimate, because synthesis maps the multipliers for delay and the filter's products take two stages (see ``runs/p1_pixel_products.rst``). Two copies would save four macros and roughly the unpack and read-data logic of two taps per partition, about a tenth of its cells, and halve the quad rate. No value of ``PALETTE_COPIES`` brings the design to 92,000 instances while keeping one quad a cycle, so the count is above the estimate and inside each level's ``cells`` limit (40,000 and 24,000). The RTL is written for four copies only.

Floorplan
---------

The top is a rectangle about 1.6 times as wide as it is tall. A west-east spine runs through the middle, with ``u_pixel0`` (north-west) and ``u_pixel1`` (north-east) above it and ``u_pixel2`` (south-west) and ``u_pixel3`` (south-east) below it. The south partitions are mirrored about the x axis, so every partition's pin edge faces the spine. The quad bus enters on the west edge and the results leave on the east edge.

.. list-table::
   :header-rows: 1

   * - region
     - first estimate (um)
     - contents
   * - partition
     - 130 x 82
     - eight macros along the edge away from the spine, logic between them and the pins
   * - spine
     - 270 x 45
     - repeaters, the broadcast bus, result wiring
   * - west strip
     - 52 x 209
     - pins, west input register, broadcast register and buffer, palette store in the north-west and south-west corners
   * - east strip
     - 12 x 209
     - east output register and pins
   * - die
     - about 334 x 209
     - 1.6 : 1

Partition
~~~~~~~~~

The eight macros stand along the far edge in four facing pairs, so each tap's A and B buffers share one pin channel. A macro's pins are all on one side (M4), so the left macro of a pair is mirrored (MY) and the right one stays R0. The unpack logic of each tap sits below its pair and the read-data registers at the mouth of the channel. Pixel pins are at the west end of the pin edge, palette pins in the middle and result pins at the east end. Orientations are R0, MY, MX or R180 only, so the M4 pins keep their preferred direction.

The outline is sized so that the routed partition sits at 54% utilization (standard cells, taps and macros over the core). Eight macros take 8 x 8.36 x 42 = 2,809 um2.

The floorplan counts 3,420 um2 of standard cells, with every flop as its scan twin, and 6,229 um2 with the macros. Taps, port and repair buffers, the clock tree and the hold buffers come later. Sign-off run S2 held 6,581 um2 on a core sized at 54%, 1.057 times the count, and sat at 57.1%. The flow of run P4 adds the SRAM clock rows and buffers long nets, and its routed content is 1.06 times the count. The core is therefore sized at 50.5% of the counted area, half a point under 54 / 1.06 = 51%, which leaves room for ECO buffers:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die area (um2)
   * - ``ktex_pixel`` as routed in run S2 (57.1%)
     - 135.2 x 85.3
     - 137.3 x 87.5
     - 12,013
   * - ``ktex_pixel`` as routed in run P4 (53.6%)
     - 139.7 x 88.3
     - 141.9 x 90.5
     - 12,831
   * - ``ktex_pixel`` at exactly 54%, from the content of release run R1
     - 139.2 x 88.0
     - 141.3 x 90.1
     - 12,730
   * - ``ktex_top`` on the S2 partition
     - 348.6 x 220.0
     - 350.8 x 222.1
     - 77,900
   * - ``ktex_top`` on the P4 partition (release run R1)
     - 357.7 x 226.0
     - 359.9 x 228.2
     - 82,100
   * - ``ktex_top`` on the 54% partition
     - 356.6 x 225.2
     - 358.8 x 227.4
     - 81,600

The partition's die-area goal (12,615 to 12,845 um2) holds the outline to the 54% row within 0.5 points either side, so the routed partition is held to 53.5% to 54.5%. The placed partition already holds the taps and the port and repair buffers, and the clock tree, hold and ECO buffers add 1.1 points after it (52.62% placed and 53.70% routed in release run R15). The placed partition is therefore held to 54% less 1.1 points within the same 0.5 points, 52.4% to 53.4%. A change of the ``utilization`` setting by more than about 1% of its value takes the placed figure out of that band.

The top's width is the 52 um west strip, two partitions, one 10 um plain channel and the 12 um east strip, and its height is two partitions and the 45 um spine, with a 1.08 um margin on every side. The ratio stays at 1.58.

Top
~~~

The west inputs are placed by group. The palette slices of ``west_data`` (bits 0 to 255 for the north store pair, 256 to 511 for the south pair) enter along their store pair, so that the palette register and the store's write multiplexers stay in the west strip's corners. The remaining inputs enter at the spine, the clock, reset and scan enable in its middle. Inside its region each pin is placed again after the first placement pass, beside the cells that it drives, and the timing-driven pass then places the input registers beside their pins. Results and scan outputs leave on the east edge. After global placement, any palette or held-write register that the timing-driven pass left outside its store pair's corner is moved into it (213 of 1,024 in run T7e), since a few hundred of them otherwise sat on the spine and their write data crossed the die. Each scan output passes an AND with ``scan_en`` beside its pin, so the chain ends, some of them across the die from their pin, are timed in shift mode only. The store macros obstruct M1 to M4 only, so nets from the west input register cross them on M5 to M7. Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the grid, so the top has no horizontal signal layer above a partition, and every net from the west strip to a partition leaves through the west end of the spine.

Spine tracks. About 730 nets cross the spine's west end: four pixel buses of 166 nets, the 45-net broadcast, scan and reset. The horizontal layers in the spine are M4 (48 nm pitch) and M6 (64 nm pitch):

.. list-table::
   :header-rows: 1

   * - layer
     - tracks in 45 um
     - usable after grid and pin access (about half)
   * - M4
     - 937
     - about 470
   * - M6
     - 703
     - about 350
   * - total
     - 1,640
     - about 820

730 nets on about 820 usable tracks would be 89% in a 30 um spine. In 45 um the same usable share gives about 1,230 tracks, or 59%, and M2 adds tracks where no cells sit.

Spine timing. The longest spine paths are the west input register to the far partitions' pixel input registers and the west partitions' result registers to the east register, up to 280 um each. With repeaters only they take about 320 ps, inside the 770 ps stage budget.

Plain channels between the partitions and the strips are at most 12 um wide.

Clocks
------

The top's clock enters on the west edge at the spine, on an M4 port. Its trunk runs on M6 along the spine and on M7 to the partitions and the top's register groups. Each partition's ``clk`` pin lies on M6, 2.0 by 0.128 um at the west end of its pin edge, so that the top's trunk lands on it from M7 inside the pin's shape; on M5, as before commit ff9be43, the partition's view, which obstructs M5 and M6 over the whole outline, left the top only M5 outside the pin (trial X26). A partition's trunk runs on M5 and M6 from its pin to the leaf buffers. The top's port stays on M4, where no stack from the trunk layer fits inside its shape: moved to M6 in ff9be43, it stopped release run R11's first ECO round with ``DRT-0206`` on ``clk``. Leaf nets, from the last buffer or clock gate to the registers and macros, use the lower layers. The macros hang on the register tree. A partition's SRAM clock pins lie at the top of the pin channels, 40 um above the last full row, so four short rows there hold each SRAM's clock buffer beside its pin, and the eight buffers hang in two groups below one branch buffer. Targets at SS:

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - clock transition at every pin of the tree
     - 60 ps
   * - skew among the balanced sinks of a level
     - 30 ps
   * - insertion delay from the top's port to any register
     - 350 ps
   * - lead of the store macros' clock pins before the mean of the top's registers (designed offset)
     - 60 ps, within 6 ps

A level's balanced sinks are the top's registers, or a partition's registers and its SRAMs. The store macros' clock pins are a designed offset and stay out of the top's skew. A sink that is neither balanced nor a designed offset fails the check. Skew, insertion and lead are late arrivals of the rising edge, with the automotive derates (1.092 on cells, 1.05 on nets) in at both levels, because both are timed in one flat session with both set-ups sourced. Skew is therefore a spread of late arrivals and carries no early/late split. In R9 the deepest register read 416.1 ps, and 382.6 ps without the derates.

Clock trunks are routed before every other net, in a stage of their own. The other nets are set aside, and below the trunk layers an obstruction covers the die except the cells and clock pins on trunk nets, each opening grown by one spacing of its layer and kept apart from the openings of adjacent cells. A trunk can then leave its layers only inside a trunk cell, where the stacked via from the trunk layer down to the cell's pin lies within the cell's 0.27 um row, as R9 shows at 1,108 pin accesses. A trunk that still changes tracks below its layers inside another net's cell is routed again with openings at its own cells only, while the other trunks are held. With the lower layers open the router took the trunk down beside the cell and finished on M2 to M4 outside it (634 of 2,484 segments in R9): the global guides below the trunk layer cover the whole 0.57 um routing cell around the pin, which reaches more than a row past the cell, and M4 frames around the cells only moved the drop below the frame (run P4). The routed trunks are held as special wiring while the other nets are routed, because the router rips up any net near a violation. A trunk net that the trunk pass leaves with a violation is not held, so that the full route can repair it. The router checks no corner spacing against special wiring, so a second detailed route in a session of its own takes the trunks back as regular, already routed nets and clears what the first left (8 M4 corner-spacing violations in the release attempt at 09b60fb, none after the repair in trial X25). The clock nets' non-default rules are lifted for that route and for the ECO rounds' routes, which take the trunks the same way, because the other nets were routed to the kit's spacing beside them. Each cell on a trunk keeps six free sites on either side and free rows above and below, so that no neighbour's pins lie under the edge of an opening. With M3 frames and full rows beside the cells, the neighbours lost their pin access and the route did not converge (trial X9).

The partitions' clock pins are not left to the tree builder. On its macro tree they sat with the top's clock gates, and the builder delayed the gates by the partitions' internal insertion (about 190 ps at SS), which put the top's registers about 90 ps after the partitions' registers and called for 3,141 hold buffers (run T5). The pins are taken off before the tree is built and get a tree of their own afterwards: a buffer at the spine's centre, fed from the clock port's buffer, drives one buffer above each partition column, and each of those drives the two clock pins of its column. The four pins are then clocked within 1 ps of each other, and a partition's registers land near the mean arrival of the top's registers (run T6).

The store macros hold every input for 50 ps. Their clock pins get the same treatment as the partitions': a buffer beside each pin, fed from the clock port's buffer, and delay buffers ahead of it until the pin is clocked 60 ps (at SS) before the mean arrival of the top's registers. The palette register beside the store then drives the write data without hold buffers, and the write path gives up the 60 ps. Delay buffers ahead of the partitions' centre buffer likewise bring the partitions' registers to the top's mean. Before the branches' buffers are connected, ``repair_clock_nets`` repeats the long wire from the port buffer, so that its delay, which does not shrink at FF, stays small (with the wire unbuffered the store was clocked 66 ps after its palette register at FF in trial T9). The delay buffers then stand beside the branch's own buffer (see below for why they stay there).

The lead is a designed offset, set by hold at SS for a register whose output is wired straight to ``wd_in``:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - macro hold
     - 50
   * - hold uncertainty
     - 8
   * - early/late split of a register's clock below the port buffer (R9: 346.0 late and 290.0 early at the top's mean, less 4.5 shared)
     - 51.5
   * - register clock-to-output, early (R9)
     - -55.3
   * - least lead
     - 54.2

The register's clock-to-output about covers the split, so the lead itself carries the hold and its uncertainty, 58 ps, rounded up to 60 ps. Below 54.2 ps such a register misses hold, which sets the tolerance at 6 ps. We hold the lead within 6 ps above the value too, although setup leaves far more room, because a larger lead only spends write-path slack and moves the macros' read data earlier. At a lead of 66 ps the write path keeps 661 ps of derated logic and wire after the 909 ps period, the 27 ps setup uncertainty, the macro's 50 ps setup, the register's clock-to-output (61.1 ps late) and the macro clock's early/late split (48.2 ps, less 4.5 shared), and R9's longest write path took 445 ps. At FF the lead shrinks with the tree (48.0 to 48.5 ps in release run R13), and hold there rests on the logic ahead of ``wd_in``, which the flat hold check times. In R9 the store's pins led by 32.3 to 35.5 ps after routing, against 63.5 to 66.7 ps when the tree was built on placement estimates, so the lead missed its target. R10 repeated it (27.5 to 32.2 ps). The tree stage sets the lead on placement parasitics, and its mean of the top's registers read 35.7 ps above the flat sign-off mean in both R9 and R10, while its estimate of each store pin read only 1.1 to 4.6 ps above the pin's sign-off arrival and each delay chain stopped 1.5 to 6.7 ps short of its target. From ff9be43 the store branch aimed 28 ps further ahead than the lead on R10's figures, and trial X28, whose partition clock pins on M6 and placement clock layers changed the top's tree, measured leads of 62.6 to 66.5 ps: its estimate read 19.7 to 21.6 ps above the flat lead instead of 28 to 32 ps, and each chain of ``BUFx2`` delay buffers moves its pin by about 16 ps, so a chain that stops on the first arrival past a threshold lands anywhere within that step. The chain now stops at the arrival nearest its target, judged by the last buffer's step, and then swaps its buffers one at a time to the LVT ``BUFx2``, about 4.7 ps each, while the next swap lands nearer; the correlation is 21 ps (``store_lead_correlation`` and ``clock_trim_buffer`` in ``flow/ktex_top/settings.tcl``). On X28's placed top the four chains then stopped 1.9 ps short to 0.9 ps past their targets, which on X28's correlation gives leads of about 58.5 to 62.6 ps (trial X29). The correction is a correlation on one run of the current flow, not a measurement of the final tree, so the flat check still decides, and a change to the top's tree or its routing can move it. Release run R12 measured leads of 60.1 to 64.9 ps. Since f51235e the first ECO round sets the lead again on the routed top's extraction, after the early branches have been raised (below): each store macro's own chain takes LVT cells one at a time, from the macro up, while each brings the lead nearer 60 ps (58.6 to 61.3 ps on the route stage's extraction of trial X31, 59.3 to 61.9 ps flat in release run R13). Each chain's buffers stand within 2 um of the store buffer, in the core's outer rows, because the procedure meant to spread them along the wire from the last repeater takes the chain's own previous buffer as its source. Spread as intended (trial X32), the chain nets ran about 5 um apiece below the trunk layers and raised the top's clock-routing exceptions by 211 at the route stage with timing and lead unchanged, so the release flow keeps the chains as they stand.

At the top the builder's clusters follow an H-tree, which splits a line of registers along one axis only. The east output registers stand in rows along the east edge, and their leaves reached 190 um and 104 ps at SS (run R4). After the tree is built, a leaf whose pins span more than 50 um (half perimeter) is therefore cut in halves along its longer side until each part fits, and each part gets a copy of the leaf buffer on the same input net. A net that feeds leaf buffers and is itself driven by a buffer is cut the same way at 80 um. No level is added, so the tree stays balanced. Nets higher up are not cut, because a part's wire moves to the net above: cut everywhere, the mean latency rose by 79 ps, and the copies on a clock gate's output took it to 368 ps (run X7).

Three nets above those still spread their loads over 190 to 230 um from a BUFx12 in their middle: the root of the ungated registers and the root behind the held-beat gate, whose wires the cuts below had moved up, and the root behind pixel 2's output gate, which a gate drives and which was therefore not cut. Their far loads read up to 75.8 ps at SS (release run R9), and repeaters on those legs added a level to some branches only, which the latency balance did not follow (trial X12). A clock net above the leaves whose loads span more than 150 um is therefore cut too, at 80 um, and the cell that drives its copies is swapped for a stronger one of the same kind: ``BUFx24`` for the buffer above the ungated registers' root, ``ICGx8DC`` (the kit's largest gate with the pins and function of ``ICGx1``) for the two clock gates. No level is added, and the swap leaves the gate's logic as it was. The palette gate's root, 139 um across, read 52 ps and stays whole. In trial X17 on R8's placed top the worst tree pin of the top read 50.3 ps at SS, and no pin exceeded 60 ps at any corner.

The cut moves the copies' wire up to the net of the cell that now drives them, and on the placement of trial X28 that wire alone broke the limit again: pixel 2's output gate stood in the middle of its four copies, 183 um of M6 apart, and its far copy read 65.5 ps at SS, and the BUFx24 above the ungated registers' root stood 103 um from five copies at the west edge, which read 63.7 ps although the buffer's own output read 27.3 ps. Each such feed net therefore gets one stage of ``BUFx24``: its loads are parted at the widest gap along their longer side, and each part's buffer stands halfway between the feed cell and the part's centre, so that no wire runs the whole way. Unlike X12's repeaters, the stage gives every load of the net the same one level, so the branch below the gate stays balanced within itself. The swapped gate is the SLVT ``ICGx8DC``, the threshold of the clock buffers, whose output read 47.2 ps on X28's parasitics against the LVT gate's 54.4 ps. On X28's placed top the tree stage's estimate then put no tree pin of these nets over 50 ps, against 61.3 to 81.8 ps before (trial X29); the ungated registers' branch, the top's earliest, moved 13 ps later on that estimate and pixel 2's output branch stayed where it was.

The tree stage balances the top's branches on placement parasitics and can only take delay out of the latest branch, so on the routed top the registers still spread over 53.4 ps (R12): the earliest hang below the ungated registers' root stage (from 335.2 ps) and the broadcast buffer's branch, the latest below pixel 2's output gate (to 388.6 ps), and within any one leaf they spread by a few picoseconds only. Delay chains on the early leaves, built in the tree stage, were moved up to 29 um by legalization in the crowded west strip (trial X30). Every clock cell of the top is SLVT, and its LVT twin has the same footprint and pins and adds 3 to 7 ps below it, with no wire changed. The first ECO round therefore raises the early branches on the route stage's extraction (``flow/skew_swap.tcl``): the earliest register's path is searched from the root down for the highest SLVT clock cell whose whole subtree holds only registers at least 6 ps before the latest, and that cell is swapped, until the registers lie within 26 ps, 4 ps inside the target for the change to sign-off's extraction. A swap is undone if it would move the latest register, bring its own latest within 0.5 ps of it, or put a pin below it over 55 ps. The latest register stays where it is, since the late side has no faster threshold. The round then repairs hold and slew on the swapped tree. In trial X31, on R12's routed top, 35 cells were swapped, and the flat check read 26.9 ps (361.6 to 388.5 ps), as it did again in release run R13 on sign-off's extraction; the port budgets, which count from the register nearest the mean, moved with the mean by 7 ps and took 15 ps of setup slack at ``rst_n``.

Hold repair at the top uses the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which the flow otherwise keeps out with the other fractional-drive cells. The west inputs, with a minimum input delay of 0, and the scan paths between gated branches need most of the hold delay, and these cells give it in about half the cells that ``BUFx2`` would take. The number of hold buffers follows the skew among the top's gated branches closely: trial trees that differed only in clustering needed between 269 and 2,800.

Each stage's data registers sit behind a clock gate (``ktex_clock_gate``, the kit's integrated clock gate with ``scan_en`` on its test enable), enabled by the valid that enters the stage. The idle half of the macro address register is enabled by the broadcast valid and its active half by the quad valid, because it carries broadcast addresses in cycles without quads.

Automotive set-up
-----------------

The automotive set-up is written by ``flow/automotive.tcl`` at build time, one file for each level (``build/automotive/ktex_pixel.tcl`` and ``build/automotive/ktex_top.tcl``), and is sourced at every level and mode. From the installed kit the script reads the flow defaults in the platform's ``config.mk``, the routing layers and their directions in the technology LEF (``asap7_tech_1x_201209.lef``), the Liberty files of the LVT and SLVT cells at all three corners and of the level's macro, and any ``set_timing_derate`` in the platform's own scripts, of which there are none today. It only tightens. It stops with an error where a value it would write is looser than the kit's, where a derate is wider or narrower than the OCV-plus-aging set, and where it cannot read one of the kit values it needs. The refusals were shown by hand in ``runs/a1_automotive_refusals.rst``.

The set is 5% OCV on cells and nets and 4% aging on cells. Aging only slows a cell, so it widens the late side and no early side. The macros' Liberty views hold a single typical operating condition (``tt_1.0_25.0``), so the macros carry twice the OCV, and their derate may not be narrower than the cells'.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
     - held against
     - kit or set value
   * - cell delay derate, late
     - 1.092
     - 1.092
     - 5% OCV and 4% aging, and the kit's derate
     - 1.05 x 1.04, kit 1.0
   * - cell delay derate, early
     - 0.95
     - 0.95
     - 5% OCV, and the kit's derate
     - 1 - 0.05, kit 1.0
   * - net delay derate, late
     - 1.05
     - 1.05
     - 5% OCV, and the kit's derate
     - 1 + 0.05, kit 1.0
   * - net delay derate, early
     - 0.95
     - 0.95
     - 5% OCV, and the kit's derate
     - 1 - 0.05, kit 1.0
   * - macro delay derate, late
     - 1.144 on ``fakeram7_256x32``
     - 1.144 on ``fakeram_256x128``
     - 10% OCV and 4% aging, and the cell derate
     - 1.10 x 1.04, cells 1.092
   * - macro delay derate, early
     - 0.90 on ``fakeram7_256x32``
     - 0.90 on ``fakeram_256x128``
     - 10% OCV, and the cell derate
     - 1 - 0.10, cells 0.95
   * - max transition, design
     - 90 ps
     - 90 ps
     - the smallest ``max_transition`` in the Liberty files read
     - 227 ps (0.227 ns in the macro's Liberty, 320 ps in the cells')
   * - max transition, clock paths
     - 60 ps
     - 60 ps
     - the same kit limit, and the design's limit
     - 227 ps, 90 ps
   * - clock trunk layers
     - M5 and M6
     - M6 and M7
     - ``MIN_CLK_ROUTING_LAYER`` to ``MAX_ROUTING_LAYER`` with the lower trunk layer above ``MIN_CLK_ROUTING_LAYER``, and two adjacent layers of opposite direction in the LEF
     - M4 to M7
   * - clock leaf layers
     - M2 to M4
     - M2 to M5
     - ``MIN_ROUTING_LAYER`` up to the layer below the trunk
     - M2
   * - threshold flavours read
     - LVT and SLVT
     - LVT and SLVT
     - Liberty files present for each flavour
     - 15 files for each

The flavours are not written into the set-up. They choose the Liberty files that give the kit's slew limit. The file's first lines also record the kit values it was held against, so a kit update that moves one of them shows in the file. The leaves route from M2, below the kit's clock floor of M4, and only the trunk is held to the kit's clock range.

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` on its test enable. Chains are stitched by placement after global placement: four in each partition and four in the top, 20 in all, each at most 1,000 flops. The kit's scan flop has only an inverted output, so chains invert.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps in the partitions with the partitions' supply pins on M6, and an M8-M9 mesh over the whole top joined down to the partitions' straps. The top is fed from a bump array, 50 um pitch for each rail with VDD and VSS offset by half a pitch, given to sign-off as points on the M9 straps under each 16 um bump.

The mesh is sized for the partitions' current, about 85 mA a partition at SS, which sign-off injects at the centres of each partition's M6 supply pins. Sign-off reads M7 to M9 at 0.4 ohm a square, so the drop is set by how far the current runs in M8 and M9 to a bump:

- Bumps: 50 um apart in x and 45 um in y for each rail, VSS offset from VDD by half of each, and an even number of rows (ten), so that both rails get 35 bumps and each long edge of the die has a row of one rail beside it.
- M9: 1.7 um straps of both rails alternating over the whole die at 50/9 um for each rail (31% of the layer for each rail). A strap of its own rail runs through every bump, and three straps under each pad take five source points each, 3 um apart.
- M8: 2 um straps alternating at 45/7 um for each rail (31%), so that every bump row lies on a strap of its own rail. The deck allows M8 and M9 at most 2 um wide, with 1 um beside a wide strap.
- M7: 0.6 um straps at 1.8 um over each partition (the deck allows M7 at most 0.64 um wide), joined to its M6 pins and to M8, since no top signal crosses a partition. Elsewhere the core's M7 straps are 0.544 um at 10.8 um, which leaves M7 to the top's routing in the spine and the strips.

With three M9 straps under each bump column and M8 at a fifth of its area for each rail, R4 read 1.55% on VDD and 2.76% on VSS, worst at the partitions' pin centres. On R2's routed top with R4's partition load, the grid above read 1.64% and 1.77% (``runs/x7_top_clock_and_grid.rst``).

Static IR drop is at most 3% per rail, shared as 2% for the top and 1% for a partition, because the drops of the levels add. The top's run must carry the partitions' current as well as its own: each ``ktex_pixel`` instance is loaded with the power of the partition's own sign-off run (its macros and its logic at the workload's activity), and a top run in which a partition has no load does not count. Power estimates at full rate are 2 mW for each 256x32 and 5 mW for each 256x128 macro (84 mW of macro power in all, 64 mW of it in the partitions), plus the logic at the workload's activity.

Verification
------------

The interface note is the specification that the testbench and the reference model are written from. Neither reads the RTL.

- ``model/ktex_model.py`` is a cycle-level, bit-exact model of the whole block. ``make model`` runs its own checks, worked examples typed in from the interface note, and replays the committed vectors. ``model/make_vectors.py`` writes 4,096 cycles of mixed traffic with the expected east bus (``tests/cases/model_vectors.*.hex``).
- ``tb/ktex_tb.sv`` is the self-checking top-level testbench. It carries its own model of the interface note, compares ``east_valid`` in every cycle, ``east_data`` for every defined result and its hold value in between, and asserts the sender's rules except in the runs that break one on purpose. It has twelve runs, listed in the review table with the findings they cover, and runs in about 3 s on the RTL. The partition is tested where it stands, through the top.
- The workload run prints ``quads_per_kcycle``, and every run prints ``latency_cycles`` and ``latency_spread_cycles``. The sign-off goals hold them to at least 1,000, at most 13 and exactly 0.

Mutants that no legal stimulus reaches are listed here rather than hidden. Two partition mutants survive the testbench: a lost reset on ``sum_valid`` and one on ``partial_valid``. Without its reset, such a bit can keep a stale valid for one edge at the partition's first reset edge, and the result reaches the top's east register at edge a+2 at the latest, while the top is still in reset (its reset lasts at least 4 edges). Only a reset shorter than the specified minimum would show them.

Checks that ``signoff`` does not make are scripts in ``checks/``, run by ``make signoff``: the floorplan and scan check of the placed partition, a scan shift simulation through every chain of the final netlists, a four-state Icarus simulation in which no control output is unknown after reset, flat timing of both netlists in OpenSTA (setup at SS, hold at SS and FF, in both modes), the clock-routing report of each level, clock transition at every pin of the tree, and the layout targets (partition utilization, plain channel width, SLVT share, skew, insertion delay and the sum of the levels' IR drops).

RTL freeze
----------

The RTL is frozen at 3c657c2, whose last change gave the palette-data beat its own input register. Line and branch coverage is 100% at both levels, and every mutant outside the two listed above is caught. From here on an RTL change needs a reason from a report, a review finding or a failing test, and is recorded with it. The outline at that point is the 54% row of the table in the partition's floorplan section: a 141.3 x 90.1 um partition (12,730 um2) and a 358.8 x 227.4 um top (81,600 um2), from the cell area of release run R1.
