Trial X7: top grid, partition views and clock leaves
====================================================

X7 took the top's stages from the floorplan to sign-off on R4's partition, with three changes that R4's open items called for. Each was first judged where it acts: the grid by a static drop analysis that repeats sign-off's, the views against a timing session of the partition, and the clock tree at the tree stage and global route. X7 ran four threads a stage in a clone of the project, with R4's routed partition and views written by the new abstract stage.

Grid
----

R4's VSS drop was 2.76% against the top's 2%. Sign-off reads M7 to M9 at 0.4 ohm a square, so with three M9 straps under each bump column and M8 straps at a fifth of its area for each rail, the current ran up to 25 um in thin M8 to reach a column. The bump array had nine rows, so VDD got 35 bumps and VSS 28, and VSS had no row within 38 um of either long edge.

The trials rebuilt only the grid on R2's routed top, put R4's sign-off load on every instance (each partition at 53.3 mW) and fed it at the same bump points as sign-off. This analysis read R4's grid at 1.58% and 2.77%, against sign-off's 1.55% and 2.76%.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - R4: three M9 straps a column, M8 2 um at 10 um a rail, nine bump rows
     - 1.58%
     - 2.77%
   * - five M9 straps a column
     - 1.58%
     - 2.77%
   * - M8 2 um at 50/7 um a rail
     - 1.42%
     - 2.25%
   * - M9 2 um at 50/7 um a rail over the whole die
     - 1.45%
     - 2.29%
   * - M8 and M9 2 um at 50/7 um a rail
     - 1.39%
     - 1.91%
   * - M8 and M9 1.7 um at 50/9 um a rail
     - 1.39%
     - 1.90%
   * - the same, ten bump rows 45 um apart for each rail
     - 1.64%
     - 1.77%

With the mesh dense on both layers the worst VSS point moved from the partitions' pin centres to the die's north-west corner, 38 um from the nearest VSS row. Ten rows give each rail 35 bumps and a row beside one long edge, and the larger of the two drops fell to 1.77%. The flow now builds that grid (M8 2 um at 45/7 um, which keeps every bump row on a strap of its own rail, and M9 1.7 um at 50/9 um).

Partition views
---------------

Flat timing of R4 missed hold by 15 ps from ``u_west.shared_q`` into the partitions' input registers, where sign-off on the views found 8 fs. For ``pix_data[56]`` at FF the partition's own timing, with the derates, gives a hold requirement of 142.6 ps from the clock pin. The FF view held 128.9 ps, which is the same path at nominal delay. ``write_timing_model`` ignores the derates, and the top derates only the view's delay arcs, not its checks.

The abstract stage now measures each input's setup and hold with the derates and writes them into the view. Measured without the derates, all 432 values equal the model's within 0.001 ps. With them, hold rises by 12.9 to 16.7 ps at FF and 20.6 to 26.4 ps at SS, and setup by 7.7 to 16.3 ps at FF and 12.3 to 27.0 ps at SS. The top's hold repair then sees the misses that flat timing showed: 2,011 endpoints before the tree stage's repair, against 2,027 in R4, whose tree was wider.

Clock leaves
------------

R4's worst clock pins were on the leaves of the east output registers, which the builder's H-tree left 110 to 190 um long, and on the leaves of the ungated registers and the store's held-beat branch. Each trial below re-ran the tree stage from the same placement; figures are at SS on placement parasitics.

.. list-table::
   :header-rows: 1

   * - tree stage
     - worst clock slew
     - skew
     - insertion
     - mean register latency
   * - R4
     - 153.5 ps
     - 54.6 ps
     - 381.1 ps
     - 378.7 ps
   * - every buffered clock net over 50 um split, copies on the same input net
     - 90.5 ps
     - not read
     - not read
     - 457.4 ps
   * - leaves only
     - 90.5 ps
     - 49.9 ps
     - 380.4 ps
     - 386.9 ps
   * - leaves, and trunk nets routed twice as wide
     - 90.6 ps
     - 83.5 ps
     - 416.3 ps
     - 387.1 ps
   * - leaves, and nets that feed leaves at 80 um, also those fed by a clock gate
     - 368.5 ps
     - 165.4 ps
     - 496.9 ps
     - 387.5 ps
   * - leaves, and nets that feed leaves at 80 um where a buffer feeds them
     - 99.4 ps
     - 41.2 ps
     - 372.7 ps
     - 381.7 ps
   * - the same, and clock wires buffered at 100 um
     - 78.8 ps
     - 65.7 ps
     - 417.1 ps
     - 403.3 ps
   * - the same, and a repeater for each group of loads over 60 um from its driver
     - 78.5 ps
     - 91.9 ps
     - 422.6 ps
     - 423.7 ps

Splitting moves a part's wire to the net above. Where that net is a long trunk or a clock gate's output, the split makes it worse, and repeaters add a level to some branches only, which costs skew. The flow keeps the fifth setting: leaves split at 50 um, and nets that feed leaves at 80 um where a buffer drives the net above. Three trunk nets stay over 60 ps at SS on placement parasitics: the root of the ungated registers (7 loads over 207 um, 99 ps), the root of the store's held-beat branch (172 um, 75 ps) and the root of one east output group (188 um, 75 ps).

At global route the top's setup was -24.8 ps (R4: -47.3 ps), hold -1.1 ps, skew 41.5 ps (62.7 ps) and overflow none.

Route, ECO and sign-off
-----------------------

X7 went on through the detailed route, two ECO rounds and sign-off on the kept settings. The first ECO round stopped with DRT-1231 at ``u_broadcast.row_buffer[194]/D`` (as R5 did), and again with one free site beside each new cell; with two sites it routed clean (commit 78618da). The first sign-off then found the copies of the leaf buffers named after their nets (``r5_release.rst``), and the ECO stage's new renaming step was applied to the final database by the same lines before sign-off ran again; it renamed 62 cells and changed no shape. That sign-off read the partition from R5's run, whose database and views equal the routed partition that X7 was built on.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - X7
   * - setup slack, func SS (sign-off)
     - +4.1 ps
     - -1.6 ps at one endpoint (``west_type[1]`` to a clock gate's enable)
   * - hold slack, FF (sign-off)
     - -0.008 ps
     - +3.1 ps
   * - data pins over 90 ps at SS
     - 58, worst 134.9 ps
     - 18, worst 94.5 ps
   * - sign-off's clock check (TT)
     - 30 pins over 60 ps, worst 97.4 ps
     - passes
   * - clock tree pins over 60 ps at SS (own check)
     - 53, worst 104.1 ps
     - 19, worst 76.1 ps
   * - skew and insertion, flat at SS (own check)
     - 72.0 ps, 415.6 ps
     - 60.8 ps, 415.4 ps
   * - flat timing, SS setup and FF hold (own check)
     - -39.2 ps, -15.0 ps
     - -1.3 ps, +1.6 ps
   * - static IR drop, VDD / VSS
     - 1.55% / 2.76%
     - 1.52% / 1.77%
   * - cells (SLVT share)
     - 14,207 (5.2%)
     - 14,537 (5.6%)
   * - clock trunk segments off M6-M7 (own check)
     - 1,203 of 3,298
     - 1,446 of 4,085
   * - DRC, LVS
     - clean, clean
     - clean, clean

Sign-off gives two open checks, ``slack`` and ``electrical``, each with its row in ``signoff/pending``. Its ``clocks`` and ``ir`` checks pass and only ask for their pending rows to be removed, which this commit does. The remaining setup miss is a west port into the shared clock gate's enable, where the ICG stands early on its tree. The 18 slew pins are nets that the second ECO round did not reach; the flow's own view still counted 25 pins over the limit after it, among them the clock pins below. Sign-off's clock check judged 2,417 clock pins at TT and passed. The project's check reads all 3,131 pins of the tree at each corner and still finds the inputs of the leaf buffers fed by the roots of the ungated registers and of the store's held-beat branch over 60 ps (19 pins at SS, 9 at TT).
