Release run R11 (stopped in the top's first ECO round)
=====================================================

R11 was ``make -j2 signoff`` in a fresh clone of commit ff9be43 with an empty build folder, eight threads a stage, started at 01:00 and not touched. It was the first release run of the clock pins on M6 at both levels, of the store branch aimed 28 ps past the lead (``store_lead_correlation``) and of eight ECO attempts against ``DRT-1231``. The partition signed off. The top's first ECO round stopped with ``DRT-0206`` on ``clk`` at 02:57, and make stopped with it, so the top was not signed off, no own check ran and no release figure of the top exists. The fix (commit 4cdc796) puts the top's port back on M4.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - what it did
   * - partition, synthesis to views
     - 01:49
     - the clk pin on M6 at x = 1.08 to 3.08 um of the pin edge; trunk pass, route on the held trunks, repair route (0 markers), ECO rounds, GDS, LEF and one timing view per corner
   * - partition sign-off
     - 02:01
     - ``SIGNOFF PASS ktex_pixel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, with ``record`` passing against R10's figures (18 of 18 items)
   * - top, floorplan to the clock tree
     - 02:04
     - the store branches at 299.5 to 301.8 ps with 10 to 12 delay buffers, against a target of 298.2 ps and a register mean of 386.2 ps on placement parasitics
   * - top route
     - 02:34
     - global route 293,342 um; detailed route 4,633, 925, 722, 47, 5, 5 and 0 violations; repair route 0 markers; setup +34.0 ps, hold -33.6 ps and 189 pins over the slew limit in the flow's extraction
   * - top ECO round 1
     - 02:57, stopped
     - 84 drivers to SLVT, 828 nets rerouted; the detailed route went 2,057, 241 and 210 violations, and its connectivity check then stopped the session (below)

The router's last lines::

   Error: clk 1 pin not visited #guides = 12
   Error: checkConnectivity break, net clk
   ...
   INSTTERM: (INST/CELL/TERM/NET) clkbuf_port16457 BUFx12_ASAP7_75t_SL A clk
   [INFO DRT-0180] Post processing.
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco.tcl, 261 DRT-0206

The round had rerouted ``clk`` from its new M6 port (0.384 by 0.064 um at y = 123.54 um) up to M7 and down through M6 to M1 at the port buffer, and every object of that route was reported as not reached. ``flow/eco.tcl`` retries only ``DRT-1231``, so the error ended the round. The main route and the repair route had routed the same net from the same port without a marker. A replay of the round on R11's route database, in a session of its own with a line added to print the net's pins, stopped the same way after the same passes (2,057, 241 and 210 violations), and showed that the round had not chosen ``clk`` for rerouting: its two pins (the port and ``clkbuf_port16457/A`` at (1.188, 123.660) um) had not moved, so the router tore the net up by itself, near the violations it was repairing, and could not connect it again. Why it could not was not traced. R9 and R10 passed their ECO rounds with the port on M4, and so commit 4cdc796 puts it back there. The partition's pin stays on M6: the partition signed off with it, and the top's route reached the four partition pins with 0 markers.

Partition figures
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R11
     - R10
   * - sign-off verdict, both modes
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - setup slack, func SS
     - +16.1 ps
     - +16.5 ps
   * - hold slack, FF
     - +6.3 ps
     - +6.8 ps
   * - cell area
     - 3,791.4 um2
     -
   * - wire length
     - 132,570 um
     - 132,608 um
   * - power at the workload
     - 53.3 mW
     - 53.3 mW
   * - die area
     - 12,831 um2
     - 12,831 um2

What R11 leaves open
--------------------

- No release run of the top exists at a commit after R10's. Trial X28 (runs/index.rst) runs the top of 4cdc796 on R11's partition.
- ``DRT-0206`` in an ECO round ends the round, as in X18's full route. The cause on ``clk`` at the M6 port was not found.
- The store lead with the correction was not measured on a routed top.
