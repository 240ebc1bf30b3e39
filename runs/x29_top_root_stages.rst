Trial X29: root stages and trimmed store chains on X28's placed top
===================================================================

Trial X28 (runs/x28_top_port_m4.rst) failed the top's clock transition at 65.5 ps (SS) on the roots behind pixel 2's output gate and above the ungated registers, and led the store by 62.6 to 66.5 ps, two pins 0.5 ps over the 66 ps bound. X29 reads why on X28's final files, changes the tree stage, and builds the top's tree and route again from X28's placed database (``5_place.odb`` of a clone of 4cdc796 with R11's partition), so that only the tree stage differs. It is a trial, not a release run: six threads a stage, stages run one by one with the flow's scripts, no ECO round, no sign-off.

Cause on X28's final files
--------------------------

Each pin's transition at SS on sign-off's extraction, and its cell origin:

.. list-table::
   :header-rows: 1

   * - net
     - driver, its output
     - loads
     - worst load
   * - ``u_east.g_pixel[2].pixel_clk`` (182.1 um of M6, 4.4 um below it)
     - ``ICGx8DC`` (LVT) at x 257.0 um, 54.4 ps
     - four BUFx12 copies at x 162.5, 279.7, 321.6 and 345.1 um
     - 65.5 ps, 95 um west of the gate
   * - ``clknet_0_clk_regs``
     - ``BUFx24`` at x 130.2 um, 27.3 ps
     - five BUFx12 at x 25.2 to 29.2 um, one at 76.5 um, one at 235.3 um
     - 63.7 ps, 103 um west of the buffer

Both nets are the feed nets that the long-root cut of fc067a4 creates: the cut moves its copies' wire up to the swapped feed cell, and on X28's placement that wire alone breaks the limit. The gate's own output was slow (54.4 ps), the buffer's was not (27.3 ps), so a stronger cell alone does not serve the second net. On the same parasitics the SLVT ``ICGx8DC`` read 47.2 ps at its output and 59.6 ps at the far copy, which leaves no margin either.

Change (commits 8853697 and 4ab0e75)
------------------------------------

- ``flow/cts.tcl``, "ROOT STAGES": each feed net that the long-root cut made gets one stage of ``BUFx24``. Its loads are parted at the widest gap along their longer side, and each part's buffer stands halfway between the feed cell and the part's centre. Every load of the net gains the same level.
- ``flow/ktex_top/settings.tcl``: the feed gate is the SLVT ``ICGx8DC``.
- ``flow/ktex_top/clock_branches.tcl``: a store chain stops at the arrival nearest its target, judged by the last buffer's step, and then swaps its buffers one at a time to the LVT ``BUFx2`` while the next swap lands nearer; the correlation is 21 ps instead of 28 ps, from X28's figures.
- 4ab0e75 names the stage buffers ``<net>_stagebuf<n>``. The first route of X29 (at 8853697) named each buffer like its net; the SPEF's name map then held each name twice and its reader left the six stage nets without parasitics, which the clock transition check reported (``6 tree drivers without parasitics``) and failed. The figures below are from the second route, at 4ab0e75.

Tree stage, on placement parasitics
-----------------------------------

The tree stage's log::

   cts: clknet_0_clk_regs stage 0 at (91.2, 116.8) for 6 loads
   cts: clknet_0_clk_regs stage 1 at (183.4, 121.2) for 1 loads
   cts: u_east.g_pixel\[2\].pixel_clk stage 0 at (210.7, 94.6) for 1 loads
   cts: u_east.g_pixel\[2\].pixel_clk stage 1 at (285.6, 95.5) for 3 loads
   cts: u_store.held_clk stage 0 at (19.0, 91.2) for 2 loads
   cts: u_store.held_clk stage 1 at (20.5, 148.0) for 1 loads
   cts: clkbuf_store_0 at 306.8 ps with 12 delay buffers (1 trimmed, last step 16.1 ps), target 305.9 ps
   cts: clkbuf_store_1 at 306.1 ps with 12 delay buffers (1 trimmed, last step 16.1 ps), target 305.9 ps
   cts: clkbuf_store_2 at 304.7 ps with 10 delay buffers (1 trimmed, last step 16.1 ps), target 305.9 ps
   cts: clkbuf_store_3 at 304.0 ps with 10 delay buffers (1 trimmed, last step 16.1 ps), target 305.9 ps
   cts: top registers at 386.9 ps on average

On the same estimate the clock tree pins over 50 ps at SS fell from 18 (X28's tree stage: 61.3 to 81.8 ps on the three long roots) to two, both on the port's repeaters (``wire16480/A`` 62.6 ps, ``wire16475/A`` 54.3 ps), which read 57.5 ps or less once routed. The branch of the ungated registers, the top's earliest, moved 13 ps later on the estimate (352.0 to 377.9 ps against 338.6 to 365.2 ps), pixel 2's output branch stayed where it was (mean 409.3 against 408.9 ps), the held-beat branch moved 3 ps later.

Route, on the flow's extraction
-------------------------------

Detailed route 4,404, 890, 793, 30, 2, 1, 1 and 0 violations; setup +9.9 ps, hold +2.5 ps at the end of the route stage (X28: +40.4 ps, +4.1 ps, before its ECO rounds).

``checks/clock_transition.tcl`` on ``7_route.odb`` with the route stage's SPEF, every corner and mode::

   clock_transition: ktex_top SS func: 3149 clock tree pins on 340 nets, worst 57.5 ps at wire16475/A, 0 over 60 ps
   clock_transition: ktex_top TT func: 3149 clock tree pins on 340 nets, worst 50.1 ps at wire16475/A, 0 over 60 ps
   clock_transition: ktex_top FF func: 3149 clock tree pins on 340 nets, worst 47.0 ps at wire16475/A, 0 over 60 ps

The shift mode gives the same figures. The worst pin is no longer on a long root; ``wire16475`` is a repeater that the tree stage's ``repair_clock_nets`` puts on the port's net to the store and partition branches, and it keeps 2.5 ps at SS.

``checks/clock_targets.tcl``, flat at SS, on the route stage's netlist and SPEF of the top and R11's final partition files::

   clock_targets: ktex_top: FAIL skew 52.6 ps over 2417 balanced sinks (at most 30), 335.5 ps at u_west.format_valid$_DFF_P_/CLK to 388.1 ps at u_east.g_pixel[2].pixel_q[26]$_DFF_P_/CLK
   clock_targets: ktex_top: PASS lead 59.4 ps at u_store.u_store0.u_macro/clk, 305.5 ps against a mean of 364.9 ps (60 +/- 6)
   clock_targets: ktex_top: PASS lead 59.7 ps at u_store.u_store1.u_macro/clk, 305.2 ps against a mean of 364.9 ps (60 +/- 6)
   clock_targets: ktex_top: PASS lead 64.1 ps at u_store.u_store2.u_macro/clk, 300.8 ps against a mean of 364.9 ps (60 +/- 6)
   clock_targets: ktex_top: PASS lead 64.5 ps at u_store.u_store3.u_macro/clk, 300.4 ps against a mean of 364.9 ps (60 +/- 6)
   clock_targets: FAIL insertion delay 423.3 ps from clk to u_pixel0/u_unpack.index[17]$_DFF_P_/CLK (at most 350)

These are route-stage figures, not final ones: the ECO rounds and sign-off's extraction follow in the release run.

Where the top's skew lies after X29
-----------------------------------

Registers grouped by the clock gate above them, late arrival at SS on the route stage's SPEF (the top's own registers are clocked by the top's tree alone):

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - earliest (ps)
     - latest (ps)
   * - ``clk_regs`` (ungated)
     - 9
     - 335.5
     - 339.6
   * - ``u_broadcast.buffer_clk``
     - 480
     - 344.0
     - 365.9
   * - ``u_west.shared_clk``
     - 460
     - 348.8
     - 369.9
   * - ``u_store.held_clk``
     - 520
     - 353.5
     - 387.3
   * - ``u_west.palette_clk``
     - 520
     - 356.9
     - 374.2
   * - ``clonenet_1_u_west.quad_clk``
     - 161
     - 369.8
     - 373.9
   * - ``u_east.g_pixel[2].pixel_clk``
     - 40
     - 378.1
     - 388.1

(The 10 smaller branches lie between 349.9 and 371.9 ps.) The 52.6 ps no longer lies only between branches, as in R10 (A2): inside the held-beat branch alone the registers spread 33.8 ps, and the broadcast and shared branches 21.9 and 21.1 ps. The tree stage's estimate is 22.0 ps above the routed arrival on average with a standard deviation of 3.3 ps over X28's 186 leaf groups, so the spread is visible at the tree stage already: the builder's own balance does not hold a large gated branch within 30 ps at the top. A balance that raises early leaves by delay cells would add one short trunk net per raised leaf, which the clock-routing report counts. Not run.

Outcome
-------

The top's clock transition is back under 60 ps at every corner and mode on X28's placement, with its worst pin off the long roots, and the store's lead lies inside 60 +/- 6 ps on the route stage. Both go into the release run of 4ab0e75 (R12). The skew (52.6 ps) and insertion (423.3 ps) stay misses.
