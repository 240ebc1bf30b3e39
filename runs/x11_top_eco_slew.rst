Trials X11, X14 and X15: the top's slew in the ECO rounds
========================================================

R6's top failed sign-off only on slew: 8 data pins over 90 ps at SS, worst 100.3 ps at ``place11445/A``. X11 and X14 ran the top's ECO stage on R6's routed top (``7_route.odb`` and its extraction) at four threads, with R6's partition, so that they compare with R6's own round. X15 ran a second round on R6's final top.

Why R6's round left them
------------------------

On R6's databases with the flow's extraction, which read the 8 pins within 1.1 ps of sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - pin
     - route stage
     - after the round
     - what changed
   * - ``place11445/A`` (``_8340_``, AO21x1)
     - 89.6 ps
     - 100.3 ps
     - wire capacitance 6.38 to 7.22 fF, driver input slew 47.6 to 53.3 ps
   * - ``place11442/A`` (``_8430_``, AO21x1)
     - 77.7 ps
     - 93.4 ps
     - wire capacitance 5.44 to 6.68 fF, driver input slew 47.9 to 53.3 ps
   * - ``place11433/A`` (``_8686_``)
     - 103.0 ps
     - 90.6 ps
     - driver swapped to SLVT in the round
   * - ``u_pixel2/pix_data[98]`` (``_7395_``, INVx2)
     - 90.1 ps at the driver
     - 91.7 ps
     - 56 um two-pin net, driver swapped to SLVT in the round

The round rerouted neither of the first two nets: its new neighbours and the repaired net that feeds their drivers raised them by 10 to 16 ps. The round must therefore leave margin on nets that it does not touch. On the route stage's extraction 108 nets are over 90 ps, 153 over 85 ps, 214 over 81 ps and 264 over 78 ps.

X11: stronger cells within 12 ps of the limit (commit 7e5fa07)
----------------------------------------------------------------

Before the repair, drivers of every net over 78 ps moved to SLVT (227), and those already in SLVT took the next stronger cell (109). The repair then found 20 nets over the limit on its estimate, where R6's had found 60, and the round rerouted 833 nets.

The first attempt's detailed route stopped in its third pass::

   [ERROR DRT-1231] Pin u_broadcast.row_buffer\[194\]$_DFF_P_/D does not have access point

No cell within 1.5 um of that register had moved or changed (the legalized database was compared with the route stage's). With that pin's net (``u_store.u_store1.read_data[66]``) rerouted as well, the round ran to the end (violations 2,875, 325, 259, 7, 4, 4, 0). The ECO stage now does this by itself (commit 8b7c136): a round stopped by DRT-1231 names the pin's net and exits with 3, and ``flow/flow.mk`` runs it again with that net rerouted, up to four times.

After the round setup and hold passed, and 4 more drivers moved to SLVT in place, but 32 pins stayed over the limit, worst 108.1 ps at ``_8142_/A``. Most were the loads of two nets of 42 and 36 pins whose drivers had been upsized (BUFx10 to BUFx12 in SLVT): an upsized cell's nets are rerouted, these came out longer, and the repair had left them alone because the stronger driver read under the limit on the old wires. In R6 the repair had split the 42-pin net instead. Stronger cells were dropped.

X14: repair margin, then SLVT within 12 ps (commit d9de661)
------------------------------------------------------------

The round swaps the drivers of nets over the limit, as R6 did (91), repairs to 10% under the limit, on the route extraction for nets that keep their wires and on the placement estimate at 1.5 times the platform's resistance and capacitance for the nets that it makes (206 nets, 381 buffers, 24 cells resized), and then moves drivers within 12 ps of the limit to SLVT (42). With the hold repair (22 buffers) it rerouted 1,282 nets. The first attempt stopped on DRT-1231 at the same pin in its third pass, and the stage ran the round again by itself with that net rerouted.

After the round setup and hold passed and 8 more drivers moved to SLVT in place, but 11 nets stayed over the limit, worst 130.7 ps at ``_8412_/B``: the outputs of six registers in SLVT (``u_broadcast.row_buffer[269]`` at 129.5 ps, ``[278]`` and ``[272]``, ``u_west.shared_q[344]``, ``u_west.palette_q[166]`` and ``[305]``), each to one logic load and the next register's scan input, an AO21x1 in SLVT at 116.4 ps, and four single-load buffers. Every net that a round reroutes can come out slower than before, and the margin had made the round reroute 1,282 nets. The margin was dropped (commit 80567e9): the first round again swaps and repairs only what is over the limit, as in R6, and keeps the late swap and the rerun on DRT-1231.

On R6's own round the late swap moves 3 drivers (``_8340_``, ``_8430_``, ``place12761``) and clears 5 of the 8 pins, leaving ``u_pixel2/pix_data[98]`` at 91.7 ps, ``u_pixel2/pix_data[5]`` at 91.3 ps and ``place11433/A`` at 90.6 ps, whose drivers are already in SLVT.

X15: a second round on the nets left (commit 90c74cd)
-----------------------------------------------------

X15 took R6's final top with the late swap applied (``8_final.odb``, R6's extraction) and ran the ECO stage's second round on it. The round found only the 3 nets over the limit, put 6 buffers on them, repaired 3 hold endpoints within its 3 ps margin and rerouted 13 nets.
