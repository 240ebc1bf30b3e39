Trial X33: the top's trunk pass with the store chains spread
==========================================================

X27 left the top's trunk pass at 17 violations and its strays pass at 14 clock-routing exceptions, all on the store's delay chains, whose buffers stood within 2 um of each other beside the store macros, and its full route stalled at 238 violations in the south-west store corner. Trial X32 found why the chains close up (the chain's source was taken from its own previous buffer). X33 is the fourth attempt at the top's clock-routing class: the trunk pass of X27 on R13's placement, with the chains spread along their wire.

Run
---

The flow of commit ac30e76 with ``runs/x33_chain_stop_rule.patch`` (the chains' old stop rule, since the trial was started before that hunk was written) and ``KTEX_TRUNK_FIRST=1``, on R13's placed top and partition views, eight threads a stage, from the tree stage to the full route.

Tree stage::

   cts: clkbuf_store_0 at 307.3 ps with 10 delay buffers (1 trimmed, last step 16.4 ps), target 305.9 ps
   cts: clkbuf_store_3 at 312.9 ps with 9 delay buffers (0 trimmed, last step 16.4 ps), target 305.9 ps
   trunk landings: 99 trunk cells moved to clear places with 2 free landings, 0 left:
   cts: 339 trunk cells kept clear by 796 blockages

X27 left 11 chain buffers without two free landings. Here every trunk cell has them.

Trunk pass (143 trunk nets, 344 openings in 9,848 obstructions), violations pass by pass::

   352 130 103 76 75 75 45 45 44 44 44 42 42 41 41 41 41 79 62 62 58 58 38 38 38 71 56 56 35 35 35
   31 31 86 60 58 58 58 58 32 32 67 55 54 54 54 39 39 51 71 56 56 55 55 30 30 29 47 44 44 24 24 23 23 23

65 passes in 84 minutes. The 23 left are shorts and spacing on M3 to M6: four at the ``clk`` port, where the stack from the M4 port to M6 does not fit inside the port (as in X26), nine on the two south chains (``clknet_clkbuf_store_2_delay4`` and ``_delay5``, ``clknet_clkbuf_store_3_delay3`` to ``_delay5``, all at y = 17.5 to 18.5 um), six on the north chain of ``u_store1`` (at y = 163.8 and 212.1 um), two on a leaf of the held-beat gate, one on a leaf of the broadcast buffer and one on a repeater net (``net16481``). Seven of them are shorts between a chain or leaf net and an M5 or M6 power strap (``VDD`` or ``VSS``), where the chain buffers now stand under the grid.

Strays pass: 10 nets strayed into other trunk cells, 7 still did after 58 passes (ending at 18 violations). The own check on the strays database::

   clock_routing: ktex_top: trunk on M6-M7, 143 trunk nets, 5949 segments, 3968 of them pin access, 17 exceptions
   clock_routing: ktex_top: FAIL

Three exceptions lie on ``clk`` at its port (an M5 wire, a VIA45 and a VIA56), 13 on five chain nets (``clknet_clkbuf_store_3_delay3``, ``_3_delay4``, ``_3_delay5``, ``_2_delay4`` and ``_1_delay5``) and one on a repeater net (``net16481``).

Full route::

   route: trunk pass left 41 violations on 14 nets, 131 trunk nets held
   [INFO GRT-0018] Total wirelength: 365613 um
   violations: 8147, 1802, 1318, 654, 496, 344, 296, then 262 at the end of the seventh pass
   Error: clk 1 pin not visited #guides = 18
   [ERROR DRT-0206] checkConnectivity error.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - X27 (R10's placement, chains closed up)
     - X33 (R13's placement, chains spread)
   * - trunk cells without two free landings
     - 11
     - 0
   * - trunk pass, violations at the end
     - 17 after 60 passes
     - 23 after 65 passes
   * - strays pass, clock-routing exceptions
     - 14 in 6,015 segments
     - 17 in 5,949 segments
   * - global route wire of the full route
     - 357,600 um
     - 365,613 um (R13: 291,258 um)
   * - full route
     - stalled at 238 violations after eleven passes
     - 262 after seven passes, then stopped on ``DRT-0206`` at ``clk``

Spreading the chains gave every trunk cell its landings but did not settle the trunk pass. The chain buffers now stand along the channel between each store pair, and where they stand under the grid's M5 and M6 straps their nets short to it. The ``clk`` port on M4 still cannot reach M6 inside its own shape, and with ``clk`` left to the full route as a regular net the router lost its port pin (``DRT-0206``), as in X18 and in R11's ECO round with the port on M6. The full route converged no faster than X27's (296 violations after six passes against 244), on 25% more wire than the release flow.

Two causes remain: the ``clk`` port below the trunk layers, whose route stops the detailed router with the port on M4 and on M6, and chain buffers placed under the grid's M5 and M6 straps. The trial was not carried past the full route, so no clock-routing report of a routed top with the trunk pass exists, and the release flow keeps ``trunk_first 0`` at the top.
