Partition clock tree, outline and transition closure
====================================================

Run P4 took ``ktex_pixel`` from the floorplan to GDS at commit b3a1019, and run S3 is the full ``signoff run signoff/ktex_pixel.toml`` on it. The run changes the outline, the SRAMs' clock, the repair of long nets, the delay buffer trim and the detailed route of the clock trunks against run P3.

- The core is sized at 50.5% of the floorplan's count (139.7 x 88.3 um, 6,229 um2 counted), so the routed partition sits at 53.6%.
- Four short rows with taps at the top of each pin channel, kept free of logic by a placement blockage, hold the SRAMs' clock buffers beside their pins. The eight buffers hang in two groups of four below one branch buffer, fixed in those rows.
- A port buffer drives the wire from the clk pin to the root, and leaf clusters hold 20 sinks within 35 um.
- Repair splits every net longer than 45 um and keeps its 10% slew margin.
- The delay buffer trim passes clock gates and took the delay buffer above the sum and result gates.
- Each trunk cell keeps six free sites on either side, and an M4 blockage frames it during the detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - skew (ps)
     - insertion (ps)
     - worst clock slew (ps)
     - data slew misses
     - overflow
     - DRC
   * - placement
     - +78.1
     - +32.4
     - ideal
     - ideal
     - ideal
     - 0
     - none
     - not run
   * - clock tree
     - +17.0
     - +7.1
     - 21.2
     - 250.5
     - 53.8
     - 0
     - not run
     - not run
   * - global route
     - +9.0
     - +6.8
     - 20.8
     - 252.5
     - 53.3
     - 4
     - none
     - not run
   * - detailed route
     - +23.8
     - +5.8
     - 25.5
     - 239.2
     - 55.0
     - 15
     - none
     - 0

Setup is at SS and hold at FF, on the flow's own parasitics. Detailed routing took 27 minutes on 4 threads. The ECO stage swapped 6 drivers to SLVT and left one pin over the limit (``hold2282/Y``, 92.2 ps). The routed partition has 31,695 cells, 2.0% of them SLVT.

An earlier try of this run repaired with a 25% slew margin in place of the 45 um wire limit. It strung BUFx2 chains along long nets, and setup at global route fell to -26.3 ps, so it was replaced before routing.

The clock routing check was first run on the trunk nets alone, routed in an otherwise empty partition. It found 500 exceptions in 2,004 segments, so the drops beside the cells come from where the router leaves M5, not from congestion. On the clock tree of P4, the routed partition has 616 exceptions without the M4 frames and 588 with them: the router drops below the frame and enters the cell on M3.

Run S3 is the full sign-off run on P4, after the ECO stage had filled the clock pin rows (commit adf31a0). The first try of it failed LVS on 11 n-wells in those rows that reached no tap, since the route stage's fill had left the blocked rows empty. It ended in 9 min 45 s on 4 threads:

::

   OPEN  electrical   11 of 13 items passed, 157 s
           fail slew/func/SS: 1 pins over; worst hold2282/Y 0.09217 ns (at most 0.09)
   SIGNOFF OPEN ktex_pixel (not signed off): 26 passed; open: electrical

Every other check passed, DRC and LVS among them. The one pin over the limit is the output of a BUFx2 SLVT hold buffer at the mouth of a pin channel, which drives addr_in[7] of ``u_palette.u_buffer_a1`` about 40 um up the channel.

.. list-table::
   :header-rows: 1

   * - figure
     - S2
     - S3
   * - setup slack, SS
     - +21.3 ps
     - +22.3 ps
   * - hold slack, FF
     - +5.2 ps
     - +5.8 ps
   * - clock latency (mean, SS) and skew
     - 216 ps, 27.1 ps
     - 225.0 ps, 25.5 ps
   * - largest clock tree path in the slow view
     - about 207 ps
     - 234.5 ps
   * - data slew misses
     - 1 (96.4 ps)
     - 1 (92.2 ps)
   * - utilization
     - 57.1%
     - 53.6%
   * - static IR drop
     - 0.63%
     - 0.78%
   * - power at the workload
     - 53.0 mW
     - 53.3 mW

The project's own checks on P4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock transition, SS, TT and FF in both modes
     - pass, worst 55.0 ps at SS (45.6 TT, 41.6 FF) at a register clock pin
   * - clock routing
     - fail, 588 exceptions in 2,487 trunk segments
   * - layout targets
     - pass, 53.6% utilization, 2.0% SLVT

The clock port buffer adds a stage ahead of the root, so the view's largest clock tree path grew by 27 ps. It was needed because the root stands about 90 um of wire from the clk pin, where the port's driver gave 82.7 ps at the root's input at the clock tree stage.
