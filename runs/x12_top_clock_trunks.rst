Trials X12 and X13: the top's long trunk nets
=============================================

R6 left 19 clock tree pins of the top over 60 ps at SS (own check ``clock_transition``). All of them are loads of three trunk nets that the tree builder centres between loads at both ends of the die, read on R6's final database with its extraction:

.. list-table::
   :header-rows: 1

   * - net
     - driver, place
     - loads, span
     - slew at the driver / worst load
   * - ``clknet_0_clk_regs`` (ungated registers)
     - BUFx12, (130.6, 113.7)
     - 7, x 27 to 235 um
     - 42.4 / 76.1 ps
   * - ``clknet_0_u_store.held_clk`` (store's held-beat branch)
     - BUFx12, (16.0, 115.0)
     - 9, y 31 to 204 um
     - 52.6 / 74.0 ps
   * - ``clknet_0_u_east.g_pixel[2].pixel_clk``
     - BUFx12, (258.2, 95.0)
     - 8, x 164 to 352 um
     - 42.7 / 64.7 ps

On the same database a stronger driver alone brings the worst pins of the three nets from 76.1, 74.0 and 64.7 ps to 70.5, 66.9 and 59.1 ps with BUFx16f, and to 68.4, 63.7 and 56.9 ps with BUFx24: most of the transition comes from about 100 um of minimum-width M6 on each side. Both trials re-ran the top's tree stage on R6's placed top (``5_place.odb``) at four threads, with the partition of R6.

X12: repeaters on long legs
---------------------------

Loads farther than 60 um from their driver were grouped by side, and each group got repeaters (copies of the driver) spaced along the line to its centre. The step put 13 repeaters on 8 nets. The latency balance did not follow: skew before the delay-buffer trim rose from 77.6 to 129.6 ps, the top's registers from 381.7 to 417.7 ps on average, and the partitions' registers from 395.4 to 429.7 ps, on placement parasitics. This repeats X7's last tree trial (``x7_top_clock_and_grid.rst``), and the step was not kept.

X13: stronger driver and wide wires
-----------------------------------

Nets with at least three loads over 60 um from their driver (exactly the three above) took a BUFx24 driver and a non-default rule of 0.160 um width and 0.064 um spacing on M6 and M7, the next width that the layers' width table allows. On placement parasitics the tree stage gave the same latencies as R6 (the estimate ignores the rule). The route stage then stopped in global routing::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (30, 202) usage=65439 limit=3300

The usage is a wrapped negative count at the north end of the store's held-beat net, so the global router does not serve a rule that wide on these layers, and the trial ended there. The step was not kept, and the three nets stay in signoff/pending (``clock_transition_ktex_top``).
