Trial X19: one macro cluster for the partition's clock gates
==========================================================

Insertion delay from the top's clock port to the deepest register reads 416.1 ps in R9 (own check ``clock_targets``, flat at SS with the automotive derates), against 350 ps. We traced the deepest path and the partition's mean path on R9's flat design before choosing an attempt:

.. list-table::
   :header-rows: 1

   * - path
     - total
     - top part
     - partition part
     - cells
     - wire
   * - deepest, ``u_pixel0/u_unpack.index[6]``
     - 416.1 ps
     - 158.0 ps, 5 cells
     - 258.1 ps, 10 cells (3 of them delay buffers)
     - 373.2 ps
     - 40.5 ps
   * - partition mean, ``u_pixel0/u_filter.partial_low[56]``
     - 401.5 ps
     - 158.0 ps, 5 cells
     - 243.5 ps, 8 cells
     - 350.2 ps
     - 49.0 ps
   * - top mean, ``u_west.palette_q[104]``
     - 346.0 ps
     - 346.0 ps, 11 cells
     -
     - 302.5 ps
     - 41.1 ps

Cells make up 87 to 92% of every path, at 20 to 35 ps a level, so the number of levels sets the insertion, not wire length. The top's own latest register (369.4 ps) is over the target too, so 350 ps needs cuts at both levels. The partition's 13 clock gates form the tree builder's macro tree. With ``clock_macro_cluster_size`` at 8 the builder makes two clusters, and each gate then sits below the root, an H-tree buffer with a single load, and a leaf buffer, all within 10 um of one another (72 to 80 ps before any gate). The setting's comment intends one wide cluster.

Trial
-----

X19 set ``clock_macro_cluster_size`` to 16 and then to 13 (the number of gates) on the flow of 94d8ff5, from R9's placed partition, clock tree stage only, one thread. The figures are the tree stage's own (placement parasitics, partition alone).

.. list-table::
   :header-rows: 1

   * - figure
     - size 8 (X18, same flow)
     - size 13
   * - macro clusters
     - 2
     - 1
   * - buffers from the port to the expand, partial and product gates
     - 4
     - 4
   * - delay buffers ahead of the deepest gate
     - 3
     - 2
   * - insertion, latest register
     - 253.2 ps
     - 265.0 ps
   * - insertion, earliest register
     - 231.0 ps
     - 231.1 ps
   * - skew
     - 22.2 ps
     - 33.9 ps
   * - setup / hold slack
     - +16.3 / +7.7 ps
     - +18.6 / +8.2 ps

With size 16 the tree builder stopped on an assertion in its sink clustering (``cts::SinkClustering::findBestMatching``), so 13 is the largest size that it accepts here.

One cluster does not take a level out. The builder still places a root, one H-tree buffer and one leaf buffer above the gates, and the single ``BUFx8`` leaf now drives all 13 gates, so the large branches got later and the latest register moved 11.8 ps later. The setting stays at 8. Taking levels out needs a hand-built macro tree, for example one strong buffer from the port buffer straight to the gates, and the top's own registers need a cut of about 20 ps as well. Insertion delay stays in signoff/pending.
