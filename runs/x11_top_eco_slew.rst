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

X15 took R6's final top with the late swap applied (``8_final.odb``, R6's extraction) and ran the ECO stage's second round on it. The round found only the 3 nets over the limit, put 6 buffers on them, found 3 hold endpoints within its 3 ps margin (worst +1.3 ps) and added no cell for them, and rerouted 13 nets.
Its route took 7 passes (113, 83, 83, 13, 13, 1 and 0 violations). On the new extraction setup and hold passed, and one new pin stood over the limit, ``_7750_/A`` at 90.9 ps, the load of a BUFx3 in SLVT whose output read 68.4 ps. A third round (commit ab7fc76) put 2 buffers on that net, found no hold miss, rerouted 3 nets in 6 passes (72, 52, 52, 6, 6, 0) and left no pin over the limit and no setup or hold miss on the flow's extraction. Each round took 45 to 50 minutes with two other runs on the machine, nearly all of it in the detailed route.

X15 went on to the GDS and sign-off in the trial's folder, with R6's partition (its database, views, GDS and sign-off run, which equal R7's) and with the ``ktex_top:electrical`` row taken out of signoff/pending. Its first sign-off ran before the partition's own sign-off run was linked into the trial's folder, so it failed ``levels`` (no run of the partition's own had judged its GDS) and ``record`` (power 42.3 mW without the partitions, against 255.3 mW recorded); every other check passed, electrical and slack included (setup +13.4 ps at SS, hold +0.7 ps at FF, 14,296 cells, DRC and LVS clean). It was run again with the partition's run in place:

   SIGNOFF PASS ktex_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=255.35 period_ns=0.909 setup_slack_ns=0.013397 hold_slack_ns=0.000684 ...

IR drop is 1.52% on VDD and 1.77% on VSS, as in R6, and the record check passed against R6's figures.

The own checks on X15 (``make -k checks`` in the trial's folder):

- pass: scan shift through all 20 chains, the reset check, flat setup at SS (+13.8 ps) in both modes, the layout targets (SLVT 5.5%, widest plain channel 11.958 um) and the IR sum (2.04% on VDD, 2.54% on VSS, each partition loading the top with 53.27 mW; run after the second sign-off)
- fail: flat hold at FF, -0.1 ps at one endpoint in both modes (``u_west.shared_q[15]`` to ``u_pixel0/input_data[15]``; R6 read +0.1 ps there), clock transition (20 pins over 60 ps at SS, worst 76.1 ps, 9 at TT, 6 at FF), clock targets (skew 59.7 ps flat, insertion 416.2 ps) and clock routing (1,403 of 4,003 trunk segments at the top).
