Trial X28: the top of commit 4cdc796 on R11's partition
======================================================

R11 stopped in the top's first ECO round with ``DRT-0206`` on ``clk`` at its M6 port (runs/r11_release.rst). Commit 4cdc796 puts the top's port back on M4 and changes nothing else. X28 ran ``make -j2 signoff`` in a fresh clone of 4cdc796 whose build folder held R11's partition build (synthesis to views, and its sign-off) and R11's synthesis of the top, with every copied file dated after the checkout, so that make rebuilt the top from its floorplan and reran only the partition's routed picture and sign-off. It is a trial, not a release run: the partition was not rebuilt at that commit. Eight threads a stage, started at 03:24.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - floorplan to the clock tree
     - 03:35
     - store branches at 299.4 to 302.0 ps with 10 to 12 delay buffers, against a target of 298.2 ps and a register mean of 386.2 ps on placement parasitics (the same as R11)
   * - route
     - 04:14
     - detailed route 4,543, 937, 747, 67, 1, 1 and 0 violations; repair route 0 markers; setup +40.4 ps, hold +4.1 ps and 192 pins over the slew limit in the flow's extraction
   * - ECO round 1 and its late swap
     - 05:29
     - 76 drivers to SLVT, 178 nets rerouted; the router stopped twice on ``DRT-1231`` (``u_west.palette_q[323]/D``, then ``u_east.g_pixel[2].pixel_q[29]/SI``), and the third attempt, with those two nets rerouted too, converged; 4 pins over the slew limit, 3 after the late swap of 2 drivers
   * - ECO round 2
     - 06:01
     - 11 nets rerouted; no violation left; round 3 not needed
   * - sign-off
     - 06:45
     - ``SIGNOFF FAIL ktex_top (not signed off): 28 passed; failed: record`` (DRC ended last, at 2,442 s)

Sign-off
--------

Every check passed but ``record``, whose figures come from R10::

   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 1998.7, recorded as 2051.5 (within 41)
           fail setup_slack_ns: 0.043926, recorded as 0.008616 (within 0.0182)
           fail wire_length_um: 2.634e+05, recorded as 2.7008e+05 (within 5.4e+03)

All three moved the good way: 2.6% less cell area, 35.3 ps more setup slack and 2.5% less wire than R10. Hold slack at FF is +6.3 ps (R10 +6.0), power 255.79 mW, die 82,101 um2. The record was not renewed, since X28 is no release run.

Clock targets
-------------

``checks/clock_targets.tcl`` on X28's final files (flat at SS, sign-off's extraction of both levels)::

   clock_targets: ktex_top: FAIL skew 68.2 ps over 2417 balanced sinks (at most 30), 320.0 ps at u_west.format_valid$_DFF_P_/CLK to 388.3 ps at u_east.g_pixel[2].pixel_q[26]$_DFF_P_/CLK
   clock_targets: u_pixel0: PASS skew 29.9 ps over 1914 balanced sinks (at most 30), 393.4 ps at u_pixel0/u_filter.product[299]$_DFF_P_/CLK to 423.2 ps at u_pixel0/u_unpack.index[17]$_DFF_P_/CLK
   clock_targets: ktex_top: PASS lead 62.6 ps at u_store.u_store0.u_macro/clk, 300.4 ps against a mean of 363.1 ps (60 +/- 6)
   clock_targets: ktex_top: PASS lead 63.2 ps at u_store.u_store1.u_macro/clk, 299.9 ps against a mean of 363.1 ps (60 +/- 6)
   clock_targets: ktex_top: FAIL lead 66.5 ps at u_store.u_store2.u_macro/clk, 296.6 ps against a mean of 363.1 ps (60 +/- 6)
   clock_targets: ktex_top: FAIL lead 66.5 ps at u_store.u_store3.u_macro/clk, 296.5 ps against a mean of 363.1 ps (60 +/- 6)
   clock_targets: FAIL insertion delay 423.2 ps from clk to u_pixel0/u_unpack.index[17]$_DFF_P_/CLK (at most 350)

The correction of ff9be43 brought the store's lead from 27.5 to 32.2 ps (R10) to 62.6 to 66.5 ps, two pins inside the 60 +/- 6 ps and two 0.5 ps over it. The tree's register mean read 386.2 ps and the flat mean 363.1 ps, 23.1 ps apart against the 35.7 ps of R9 and R10, so the correlation that the correction rests on moved with the new placement, as the plan warned. The store pins read 1.6 to 3.4 ps below their tree-stage estimates. The top's skew rose to 68.2 ps and the deepest register to 423.2 ps.

Own checks
----------

``make checks`` ran at the end of X28 on its final files (the partition's are R11's). ``make signoff`` exited 2.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - flat timing
     - pass
     - setup +43.7 ps at SS, hold +6.2 ps at FF (func)
   * - scan shift, reset check, layout targets
     - pass
     - every chain of both levels delivers its pattern after exactly its length
   * - IR sum
     - pass
     - VDD 1.510% + 0.484% = 1.994%, VSS 1.774% + 0.779% = 2.552%
   * - clock transition, partition
     - pass
     - worst 50.1 ps at SS, both modes
   * - clock transition, top
     - fail
     - worst 65.5 ps at SS at ``clkbuf_0_u_east.g_pixel[2].pixel_clk/A``, 8 pins over 60 ps; 3 over at TT (61.3 ps) and at FF (62.1 ps), at ``clkbuf_1_1__f_clk_regs/A`` and the copies of the ``clk_regs`` leaf (R10: 55.1 ps, none over)
   * - clock routing, partition
     - pass
     - 0 of 2,863 segments outside their cells, with the clk pin on M6
   * - clock routing, top
     - fail
     - 1,564 of 4,106 segments (R10: 1,427 of 4,065)
   * - clock targets
     - fail
     - as above

What X28 shows
--------------

- With the port back on M4 the top's ECO rounds end, as in R9 and R10, and the top passes every sign-off check but the record, with better figures than R10's.
- The top's clock transition, which R10 closed, fails again on the new placement: the roots of ``clk_regs`` and of pixel 2's output gate, which the long-root cut of fc067a4 had brought to 55.1 ps, now read up to 65.5 ps at SS. The cut works on a fixed 150 um span and stronger drivers, and this placement put those legs further out. It was not studied further.
- The store's lead is within 0.5 ps of its tolerance. A correction set from one more run, or a chain that stops at the arrival nearest its target rather than at the first within 8 ps, would settle it; neither was run.
