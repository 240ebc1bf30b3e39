Trial X30: raising the top's early clock leaves, judged at the tree stage
=======================================================================

X29 (runs/x29_top_root_stages.rst) left the top's balanced registers spread over 52.6 ps on the route stage, with the spread inside the large gated branches as well as between them. X30 tries the direction that A2 named: delay ahead of the early leaves, set on the tree stage's estimate, whose leaf groups read 22.0 ps above their routed arrival with a standard deviation of 3.3 ps in X28. It is judged at the tree stage only, on X28's placed top (the same start as X29), six threads. The code is in ``runs/x30_top_early_leaves.patch`` (``git apply`` on 7ed6662); it is not part of the flow.

Method
------

After the tree stage's delay-buffer trim and before the branch delays, every register is grouped by its leaf buffer. A leaf whose earliest register lies more than a set distance before a floor gets a chain of ``BUFx2`` ahead of its buffer, as many as bring it nearest the floor without its latest register passing the level's latest, and then its chain buffers are swapped to the LVT ``BUFx2`` (about 4.7 ps each) toward the floor. The chain stands at the leaf buffer. The figures are the tree stage's own line and, after the whole stage, the leaf groups' late arrivals at SS on placement parasitics from ``6_cts.odb``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - variant
     - leaves raised, delay buffers (trimmed)
     - registers right after the raise (ps)
     - registers after the stage (ps)
     - store chains against their target (ps)
   * - X29, no raise
     - none
     -
     - 352.0 to 413.5
     - 304.0 to 306.8, target 305.9
   * - a: floor 20 ps before the latest
     - 71, 84 (20)
     - 384.9 to 413.8
     - 382.0 to 413.8
     - 315.5 to 318.1, target 312.7
   * - b: floor 10 ps before the latest
     - 165, 220 (39)
     - 394.4 to 413.8
     - about 390 to 445.0
     - 322.2 to 332.1, target 324.5
   * - c: as b, legalized before the trim
     - 165, 220 (24)
     - 394.0 to 419.4
     - about 390 to 438.1
     - 326.8 to 334.1, target 326.7

Variant a narrows the estimate from 61.5 to 31.8 ps, but the leaves that need less than half a buffer get none, so the floor's 31.8 ps is about the tolerance before the 3.3 ps scatter between estimate and route. Variants b and c raise almost every leaf and open a late tail that the raise itself did not show: in c, ``clkbuf_leaf_1_u_broadcast.buffer_clk`` reads 437.9 ps after the stage, because its two chain buffers, placed at the leaf buffer at (25.3, 70.5) um, ended at (26.5, 69.4) and (25.6, 41.6) um, 29 um away, after the stage's later legalizations in the crowded west strip. The same leaf read 413.6 ps after the stage in variant a, where its chain was not traced. The store chains, which follow the new register mean, overshoot their targets by up to 7.4 ps, since their last buffer now lands farther from the target.

Outcome
-------

Not kept. Raising leaves by chains set on the estimate can narrow the top's spread, but the chains have to stand where the legalization leaves them: in the west strip it moves them by up to 29 um, and the delay then follows the move rather than the count. Each raised leaf also adds one or two short trunk nets, which the top's clock-routing report counts below the trunk layers (about 220 in b and c). A next attempt would put each chain where there is room on the line from the leaf's driver to the leaf, as the store's chains are spread, legalize, and only then count and trim; the skew stays in signoff/pending.
