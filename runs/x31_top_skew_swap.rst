Trial X31: the top's early branches raised by threshold swaps
=============================================================

Question
--------

Release run R12 left the top's 2,417 balanced registers 53.4 ps apart against the 30 ps target (335.2 ps at ``u_west.format_valid`` to 388.6 ps at ``u_east.g_pixel[2].pixel_q[26]``). The tree stage can only take delay out of the latest branch, on placement parasitics, and X30's delay chains on the early leaves were moved up to 29 um by legalization. Can the early branches be raised on the routed top, with its extraction, without moving a cell or a wire?

Cause read first
----------------

A probe walked the clock path of the earliest and latest registers on R12's final database and sign-off extraction at SS:

- The earliest registers hang below the ungated registers' root (``clk_regs``), whose branch is already lengthened by eight ``BUFx12`` delay buffers (``delaybuf_12_sclk`` to ``delaybuf_19_sclk``, 22 ps each) and then split by the root stage into copies at 335.2 to 361.2 ps. Below them come the broadcast buffer's branch (``u_broadcast.buffer_clk``, 480 registers from 344 ps) and the shared and palette registers' branches.
- The latest registers hang below pixel 2's output gate and its root stage (378 to 388.6 ps) and the held-beat gate's leaves (up to 387 ps). Every cell on both paths is SLVT, the threshold of the top's clock buffers, so the late side has no faster twin.
- The LVT twin of each SLVT buffer has the same footprint and pins, so a swap changes no wire and the extraction stands. On these loads a swap adds 3.3 to 7.3 ps below the cell.

So the early side can be raised, cell by cell, where a cell's whole subtree is early, and the window can be set by the latest register, which stays where it is.

Change (commit f51235e)
-----------------------

``flow/skew_swap.tcl``, sourced by the first ECO round of a level whose settings name ``skew_swap_window`` (the top: 26 ps, 4 ps inside the target for the change from the route stage's extraction to sign-off's; ``skew_swap_slew`` 55 ps, 5 ps inside the clock transition limit):

- The balanced sinks are the top's register clock pins, as in the clock targets check. While they spread more than the window, the earliest register's path is searched from the root down for the highest SLVT clock cell whose subtree holds only registers, all at least 6 ps before the latest; it is swapped to its LVT twin and kept unless its subtree's latest register comes within 0.5 ps of the level's latest, the level's latest moves, or a pin below it passes the slew bound. Each cell is tried once.
- Raising the early branches raises the mean, and the store's lead counts from it. Each store macro's own chain then takes LVT cells one at a time, from the macro up, as long as each brings the lead nearer 60 ps.
- The round then repairs as before, on the swapped tree.

Run
---

Clone of f51235e's flow with R12's build: the partition's views and final files and the top's route stage (``7_route.odb`` and its extraction) from R12, then the three ECO rounds and the final stage at six threads. The own checks ran on the flow's final extraction of the top and R12's sign-off extraction of the partition; no sign-off run.

The round's report (``8_eco_skew.rpt``)::

   before: 2417 balanced sinks, 335.5 to 388.1 ps, skew 52.6 ps
   after: 35 cells swapped, 361.6 to 388.1 ps, skew 26.5 ps, mean 372.0 ps
   store u_store.u_store0.u_macro/clk: lead 67.0 ps, 1 chain cells swapped, lead now 61.3 ps (designed 60.0)
   store u_store.u_store1.u_macro/clk: lead 66.9 ps, 1 chain cells swapped, lead now 61.1 ps (designed 60.0)
   store u_store.u_store2.u_macro/clk: lead 71.3 ps, 3 chain cells swapped, lead now 58.6 ps (designed 60.0)
   store u_store.u_store3.u_macro/clk: lead 71.6 ps, 3 chain cells swapped, lead now 59.0 ps (designed 60.0)

The 35 swapped cells are 23 ``BUFx12``, 11 ``BUFx8`` and one ``BUFx24`` (the held-beat gate's root stage, 268 registers); six of the eight delay buffers of the ``clk_regs`` branch took LVT (``delaybuf_12_sclk`` to ``delaybuf_17_sclk``), each raising its 21 registers by 3.4 to 4.3 ps. The worst transition at a pin below a swapped cell read 49.1 ps at SS on the route stage's extraction. The ECO rounds then went as in R12: round 1 swapped 86 data drivers to SLVT and rerouted 229 nets (R12 227), its late swap took 4 drivers, round 2 rerouted 7 nets and swapped 1, round 3 was not needed.

Result
------

.. list-table::
   :header-rows: 1

   * - own check, flow's final extraction of the top
     - R12 (sign-off extraction)
     - X31
   * - top balanced skew
     - 53.4 ps, FAIL
     - 26.9 ps, PASS (361.6 ps at ``u_broadcast.row_buffer[441]`` to 388.5 ps at ``u_east.g_pixel[2].pixel_q[26]``)
   * - store lead (60 +/- 6 ps)
     - 60.1 to 64.9 ps against a mean of 365.2 ps
     - 59.3 to 61.9 ps against a mean of 372.3 ps
   * - insertion delay (at most 350 ps)
     - 423.2 ps, FAIL
     - 423.2 ps, FAIL (the partitions' branches are not touched)
   * - each partition's skew
     - 29.9 ps
     - 29.9 ps
   * - clock transition, top, func
     - 57.4 / 50.1 / 47.0 ps at SS / TT / FF
     - 57.4 / 50.1 / 47.0 ps, the same pin ``wire16475/A``
   * - flat timing, setup SS func
     - +30.8 ps
     - +15.4 ps
   * - flat timing, hold FF func and shift
     - +4.4 ps
     - +5.4 ps

The check's lines::

   clock_targets: ktex_top: PASS skew 26.9 ps over 2417 balanced sinks (at most 30), 361.6 ps at u_broadcast.row_buffer[441]$_DFF_P_/CLK to 388.5 ps at u_east.g_pixel[2].pixel_q[26]$_DFF_P_/CLK
   clock_targets: ktex_top: PASS lead 59.3 ps at u_store.u_store3.u_macro/clk, 313.0 ps against a mean of 372.3 ps (60 +/- 6)
   clock_targets: FAIL insertion delay 423.2 ps from clk to u_pixel0/u_unpack.index[17]$_DFF_P_/CLK (at most 350)

Setup lost 15.4 ps on the path from ``rst_n`` to pixel 0's output gate. Its input budget counts from the top register nearest the mean arrival, and that mean moved 7 ps later while the gate's clock stayed, so the port's budget took the difference; no register-to-register path came near it.

Decision
--------

Kept in the flow (f51235e). The skew class is closed on the flow's extraction; release run R13 of f51235e measures it on sign-off's extraction. The insertion delay is not changed by the swap and stays open. The LVT cells count against no threshold share, and the top's SLVT share fell from 5.7% to 5.4%.
