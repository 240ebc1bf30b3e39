Top trials after R2: pins in placement, and the supply mesh
===========================================================

These trials started from R2's top netlist and R2's routed partition views (commit eef0830 for the
netlist, the partition from c5fd1a9), so that only the top's stages changed.

Placement with the pins (X1, X2)
--------------------------------

R2's routing markers, DRC faults and LVS shorts all lay in the pin channel at the far end of the
north store pair, where the macros' ``wd_in`` pins face each other. The stage reports showed why
that end was full: 905 repair buffers stood in the channel's top 32 um against 448 in the same part
of the south channel, most of them on nets from ``u_west.palette_q``, whose registers sat 31 to
45 um from their macro pins. Both passes of global placement ran with ``-skip_io``, so the placer
never saw the west bus pins that ``pins.tcl`` had placed between the passes, and the input
registers were placed by their loads alone.

X1 first placed each palette pin level with its ``wd_in`` pin. With ``-skip_io`` still in place the
placement came out identical to R2's, which located the cause. X2 kept R2's pin regions and dropped
``-skip_io`` from the timing-driven pass at the top:

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R2
     - X2
   * - overflow (edges)
     - 738
     - 0
   * - routing demand (track segments)
     - 767,180
     - 461,590
   * - setup WNS at SS (ps)
     - -99.3
     - -44.2
   * - hold WNS at FF (ps)
     - -19.7
     - -6.5
   * - clock skew (ps)
     - 104.5
     - 64.1
   * - clock tree transition, worst pin (ps)
     - 222.4
     - 132.8
   * - data pins over the slew limit
     - 2,530
     - 99
   * - cells
     - 17,257
     - 14,002

The change was kept (commit ec93c42). The partition keeps ``-skip_io``, so its signed-off
placement does not move. The remaining setup misses at X2's global route are paths from
``west_valid`` and ``rst_n`` to clock gate enables, which the ECO round repairs.

The route stage's summary read 1,817 edges of overflow for X1's second run, though the router
found none: the router writes no congestion report without congestion, and the old report was
still there. ``route.tcl`` now deletes it first.

Supply mesh (G0 to G16)
-----------------------

R2's top IR drop was 4.74% on VDD and 11.47% on VSS against 2%. The trials ran OpenROAD's static
analysis (``analyze_power_grid``) on a scratch copy of R2's routed top with the grid rebuilt, the
instance powers of R2's sign-off run and source points on the M9 straps under each bump. G0, the R2
grid, gave 4.74% and 11.47%, the same as sign-off. With the partitions as
the only load VSS still read 11.15%, so the excess VSS drop lay between the partitions and the
bumps, not in the top's own cells.

Two causes were found:

- The M8 straps ran 25 um apart for each rail, and their offset put VDD straps next to the VDD bump
  rows while every VSS source point lay 3 to 8 um from the nearest VSS strap. Shifting the M8 offset
  alone (G6) made the two rails equal at 7.1% (partition load only).
- Sign-off loads each partition at the centres of its 17 M6 pins of each rail, so a partition's
  85 mA enters the grid in a line down the partition's middle, and the 0.544 um M7 straps 10.8 um
  apart carried it to the mesh.

.. list-table::
   :header-rows: 1

   * - trial
     - change against G0
     - VDD
     - VSS
   * - G0
     - R2 grid
     - 4.74%
     - 11.47%
   * - G1
     - M7 straps at 5.4 um
     - 3.88%
     - 10.36%
   * - G3
     - M9 straps 4 um wide
     - 4.41%
     - 9.56%
   * - G7
     - M8 2 um wide at 10 um for each rail, on the bump rows; M9 2 um wide
     - 2.95%
     - 4.77%
   * - G8
     - G7, M7 at 5.4 um
     - 2.51%
     - 3.99%
   * - G14
     - G7, and 2 um M7 straps at 5.4 um over each partition only
     - 1.97%
     - 2.30%
   * - G16
     - G14, five source points along each strap under a pad, 3 um apart
     - 1.95%
     - 2.26%

G16 was taken into the flow: the M8 straps run at a fifth of the bump pitch for each rail, VSS
5 um above VDD, so that every bump row of either rail lies on a strap of its own rail; the
partitions get M7 straps of their own, since no top signal crosses them; three M9 straps 2 um wide
stand under each pad, 6 um apart (G7 asked for five, and pdngen left out the two that stood 1 um
from their neighbours). The core's 0.544 um M7 straps stay as they were in the spine and the
strips, where the top routes. X3, R2's netlist with these changes, read 1.95% on VDD and 2.24% on
VSS after placement, with R2's instance powers, and 2.23% on VSS in sign-off after routing.

X3's sign-off DRC then found 179 markers of M7.W.2: the deck allows M7 at most 0.64 um wide, and
the partitions' straps were 2 um. Legal patterns of 0.6 um straps were tried on R2's routed top:

.. list-table::
   :header-rows: 1

   * - trial
     - partition M7 straps
     - VDD
     - VSS
   * - G20
     - 0.6 um at 1.8 um
     - 1.58%
     - 2.77%
   * - G22
     - 0.6 um at 1.8 um, rails swapped
     - 1.48%
     - 2.97%
   * - G24
     - 0.6 um at 2.4 um
     - 1.76%
     - 3.03%
   * - G23
     - 0.6 um at 3.6 um
     - 1.48%
     - 3.58%

G20 was kept (commit 7240c2d). VSS stays over the 2% limit, worst at the partitions' pin centres
(17.4 mV at ``u_pixel2``), and the cause of the gap between the rails at the partitions is not
found: the straps, vias and source points of the two rails were counted and are alike, and
swapping the rails' strap positions (G22) did not move the gap to VDD. VDD has five bump rows and
VSS four.
