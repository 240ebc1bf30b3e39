Analysis A2: where the top's skew lies
=====================================

Release run R10 measured the top's skew at 60.0 ps among its 2,417 balanced registers (316.7 ps at ``u_west.quad_q[53]`` to 376.7 ps at ``u_west.quad_q[43]``, flat at SS), against 30 ps. This analysis reads R10's final files to find out whether the spread lies inside the leaves or between the tree's branches. It changes nothing in the flow.

Method
------

- Each register's late arrival at SS was taken in the flat session of ``checks/clock_targets.tcl`` (both final netlists, sign-off's SS extraction of each level, the partition's slow view), with the same derates.
- Each register's leaf driver and its distance from it (Manhattan, cell origins) were read from R10's ``8_final.odb`` of the top.
- Registers were grouped by leaf driver: 190 leaf buffers for the 2,417 registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers, leaf buffers
     - 2,417, 190
   * - arrivals, first and 99th percentile
     - 319.3 ps, 373.0 ps
   * - widest spread under one leaf buffer
     - 6.1 ps
   * - means of the leaf groups
     - 316.9 ps to 376.6 ps (59.7 ps)

The earliest and the latest groups:

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - registers
     - mean arrival (ps)
   * - ``clkbuf_4_4__f_clonenet_1_u_west.quad_clk``
     - 7
     - 316.9
   * - ``clkbuf_4_2__f_clonenet_1_u_west.quad_clk``
     - 5
     - 317.5
   * - ``clkbuf_4_0__f_clonenet_1_u_west.quad_clk``
     - 7
     - 317.7
   * - ``clkbuf_1_1__f_clonenet_1_u_west.shared_clk``
     - 11
     - 319.4
   * - ``clkbuf_1_0__f_u_broadcast.config_clk``
     - 4
     - 373.2
   * - ``clkbuf_1_0__f_u_west.quad_clk``
     - 8
     - 376.2
   * - ``clkbuf_1_1__f_u_west.quad_clk``
     - 5
     - 376.6

Finding
-------

The skew lies between branches, not in the leaf wires: no leaf spreads its registers by more than 6.1 ps, while the leaf groups' means span 59.7 ps. The earliest leaves hang below ``clonenet_1_u_west.quad_clk``, a net that carries part of the registers behind ``u_west``'s quad clock gate, and the latest below that gate's own net (``u_west.quad_clk``) and the config and pending gates. Which step made the copy, and why its branch arrives 59 ps before the gate's own, was not traced. The clock tree stage balances by removing delay buffers from the latest branch only (``flow/cts.tcl``, the loop ahead of "BRANCH DELAYS"), so it cannot raise an early branch, and it judges the spread on placement parasitics. A next attempt would add delay above the early branches, as ``delay_branch`` does for the partitions and the store, and judge it flat after routing. That was not run.
