Trial X16: the top's hold margin for paths into the partitions
==============================================================

In X15 flat timing across the hierarchy missed hold at FF by 0.1 ps at one endpoint, ``u_west.shared_q[15]`` into ``u_pixel0/input_data[15]``, in both modes, where sign-off on the partition's views read +0.7 ps at its worst pin and +4.0 ps at ``u_pixel0/pix_data[15]``. X16 ran the top's three ECO rounds with a hold margin of 6 ps in place of 3 (``eco_hold_margin`` in ``flow/ktex_top/settings.tcl``), at four threads, on the flow of 103b55f, from R7's routed top and R7's partition. R8 reproduced both byte for byte: R8's top route extraction and partition extraction equal R7's but for their date lines, and the partition's LEF and three timing views are the same files. X16's rounds are therefore the rounds that the current flow runs on R8's route.

Why the views read these paths better than flat timing
------------------------------------------------------

The partition's views hold scalar setup and hold values for each input (``flow/abstract.tcl`` measures them in the partition with its derates, from an input delay of zero and an ideal clock edge at ``clk``). At the top the edge reaches ``u_pixel0/clk`` with 11.8 ps of transition at FF (11.6 to 12.6 ps at the four partitions). Measured in the partition at FF, the hold value of ``pix_data[15]`` (rise, fall) grows with that transition:

.. list-table::
   :header-rows: 1

   * - transition at ``clk``
     - ``pix_data[15]``
     - ``pix_data[99]``
   * - 0 ps (the view)
     - 119.7, 128.5 ps
     - 111.6, 119.8 ps
   * - 20 ps
     - 123.8, 132.5 ps
     - 115.6, 123.8 ps
   * - 60 ps
     - 128.8, 137.5 ps
     - 120.6, 128.8 ps

At 12 ps that is about 2.4 ps of the 4.1 ps between the view and flat timing at ``pix_data[15]``; the rest was not split. In the views at FF, 8 of the partitions' input pins stood within 5 ps and 23 within 8 ps.

Rounds
------

.. list-table::
   :header-rows: 1

   * - round
     - slew repair
     - hold repair (below 6 ps)
     - nets rerouted
     - after the round
   * - 1 (R6's round: 722 nets)
     - 91 drivers to SLVT, 60 nets, 106 buffers
     - 353 endpoints, 12 buffers (R6's round: 256 endpoints below 3 ps, 22 buffers)
     - 1,022
     - 9 pins over 90 ps, 3 after the late swap of 4 drivers
   * - 2
     - 3 nets, 6 buffers
     - 10 endpoints, 8 buffers
     - 27, clean after 7 passes
     - 3 pins over, none swapped
   * - 3
     - 2 nets, 4 buffers
     - 3 endpoints, no buffer added (5.4 ps to 6.1 ps on the estimate)
     - 8, clean after 6 passes
     - no pin over; setup +14.3 ps, hold +0.3 ps on the flow's extraction

After the first round the worst input pin of a partition read +1.5 ps on the flow's extraction (``u_pixel0/pix_data[40]``), and after the third +0.3 ps (``u_pixel1/pix_data[99]``, +0.7 ps in X15): each reroute moves these paths by several ps, and the clock's arrival at ``u_pixel1/clk`` rose from 111.1 to 114.7 ps over the rounds.

Figures
-------

Flat timing across both netlists (``checks/flat_timing.tcl``) at FF: hold +1.3 ps in both modes, no endpoint violating (X15: -0.1 ps at one endpoint).

``signoff run signoff/ktex_top.toml -j 4`` on X16's top, with R7's partition run and, for the size, equivalence and gate-level checks, R7's synthesis of the top (the same RTL and configuration; the netlists differ only in the source paths of their attributes): ``SIGNOFF PASS ktex_top: 29 passed``, setup +13.9 ps at SS (X15: +13.4 ps), hold +0.25 ps at FF (X15: +0.7 ps), no data pin over 90 ps, IR drop 1.77%, 255.35 mW, 14,456 cells (5.4% SLVT). A first sign-off run without the synthesis results stopped those three checks on the missing netlist and is not counted.

Flat timing at SS: setup +13.8 ps in func mode, +4,727 ps in shift mode, as in X15. The clock transition check at SS found 19 tree pins over 60 ps, worst 75.8 ps at ``clknet_1_0__leaf_clk_regs_copy3/A`` (X15: 20 pins, 76.1 ps).

Decision
--------

The top's ECO rounds repair hold to 6 ps from the commit of this record on. The views' scalar hold values stay a weakness: a view measured at the clock transition that the top presents, with data transitions at their bounds, would carry the margin where it arises, and is not built.
