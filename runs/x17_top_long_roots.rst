Trial X17: the top's long clock roots
=====================================

Release runs R8 and R9 left 19 to 20 pins of the top's clock tree over 60 ps at SS (own check ``clock_transition``), all of them loads of three nets that spread their loads over 190 to 230 um from a BUFx12 in their middle (``x12_top_clock_trunks.rst``): the root of the ungated registers (``clknet_0_clk_regs``, 21 registers at both ends of the die), the root behind the held-beat gate (``clknet_0_u_store.held_clk``, 520 registers along 173 um of the west edge) and the root behind pixel 2's output gate (``clknet_0_u_east.g_pixel[2].pixel_clk``, 40 registers from x = 164 to 353 um). The first two are long because the cuts of the nets that feed leaves had moved those nets' wires up to them; the third is driven by a gate, so it was never cut.

Trial
-----

X17 is 9cacade with the step "LONG ROOTS" in ``flow/cts.tcl`` and its settings in ``flow/ktex_top/settings.tcl``, run on R8's placed top (``5_place.odb``, whose tree stage reproduced R8's byte for byte before the change) and R8's routed partition, six threads a stage, from the tree stage to sign-off and the own checks. A clock net above the leaves whose loads span more than 150 um is cut at 80 um like the nets that feed leaves, and the cell that drives its copies becomes ``BUFx24`` (a buffer) or ``ICGx8DC`` (a clock gate). The step touched exactly the three nets above.

Choices judged on the tree stage with global-route parasitics before the trial (pins over 60 ps there read 1.0 to 1.35 times their extracted slew in R8):

.. list-table::
   :header-rows: 1

   * - variant
     - worst tree pin, global route
     - what followed
   * - R8's tree
     - 102.8 ps, 23 pins over 60 ps
     -
   * - a copy of each clock gate per half of its registers, before the tree
     - 83.9 ps
     - the gates' own tree changed shape, the top's registers moved 58 ps later on average
   * - cut them, ``BUFx24`` above the ungated root, ``ICGx4`` for the gates
     - 109.9 ps
     - the gate cannot drive the copies' wires
   * - cut them, and a new ``BUFx24`` after each gate
     - 72.1 ps
     - one level more on two gated branches; the input budgets' reference register moved and setup at global route fell 13 ps
   * - cut them, ``BUFx24`` above the ungated root, ``ICGx5`` for the gates
     - 91.4 ps
     - the gate still too weak
   * - cut them, ``BUFx24`` above the ungated root, ``ICGx8DC`` for the gates
     - 72.1 ps at the ungated root's copies, 66.2 ps behind pixel 2's gate, 48.1 ps behind the held-beat gate
     - kept: no level added, setup at global route as R8's (-37.9 ps against -37.8 ps on the same estimate)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R9 (release, R8's tree)
     - X17
   * - clock transition, top, worst pin at SS / TT / FF
     - 75.8 / 70.2 / 69.4 ps, 19 / 9 / 6 pins over 60 ps
     - 50.3 / 47.1 / 46.6 ps, none over
   * - clock transition after the route stage, flow extraction, SS
     - 75.5 ps, 19 pins over (R8)
     - 50.8 ps, none over
   * - sign-off setup slack, func SS
     - +13.9 ps
     - +35.7 ps
   * - sign-off hold slack, FF
     - +0.25 ps
     - +4.5 ps
   * - flat timing, setup at SS / hold at FF
     - +13.8 / +1.3 ps
     - +35.1 / +4.5 ps
   * - top skew, flat at SS
     - 59.0 ps
     - 61.8 ps (312.1 ps at ``u_store.u_store3.u_macro/clk`` to 373.8 ps at ``u_west.quad_q[169]``)
   * - insertion delay, flat at SS
     - 416.1 ps
     - 410.9 ps
   * - clock trunk segments outside M6-M7
     - 1,415 of 4,010
     - 1,501 of 4,212
   * - ECO rounds: nets rerouted
     - 1,022 / 27 / 8
     - 721 / 11 / 7
   * - cells
     - 14,456 (5.4% SLVT)
     - 14,613 (5.5% SLVT)
   * - IR drop, worst rail / power
     - 1.77% / 255.35 mW
     - 1.77% / 255.48 mW

Every sign-off check of X17 passed but ``record``: its setup slack, +35.7 ps, lay further from the recorded +12.2 ps than the check allows (2% of the period), so X17's verdict was ``SIGNOFF FAIL`` on that check alone. The record then took X17's slack figures (``signoff run --only slack --record``; runs/signoff.csv). DRC, LVS, the scan shift through all 20 chains, the reset check, the IR sum and the layout targets passed as in R9.

The step is kept. X17 ran on R8's partition and placed top at six threads, and a release run of the commit that keeps it (fc067a4) has not been made; R9, at the commit before, is the release run of record.
