Release run R5
==============

R5 was ``make -j2 signoff`` in a fresh clone of commit 5731322 with an empty build folder, four threads a stage, started at 05:17. It did not reach the top's sign-off: the top's ECO stage stopped twice in the detailed route, and the top's figures of this session come from trial X7, which ran the same top stages on an identical routed partition (``x7_top_clock_and_grid.rst``).

Partition
---------

The partition was built from synthesis to GDS at 5731322. Its views were written at 506d650, the first commit with the measured setup and hold values, since the clone was fast-forwarded before the abstract stage began. The partition's stages read no file that changed between the two commits except ``flow/cts.tcl``, whose new steps run only where a level's settings name ``clock_net_span``, which the partition's do not. The partition's database and LEF equal R4's, and its views equal those that X7 wrote from R4's partition, byte for byte::

   SIGNOFF PASS ktex_pixel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top
---

The top's stages from the floorplan to the detailed route ran at 506d650 and repeated X7's figures at the tree stage exactly (setup -10.8 ps, hold +7.3 ps, skew 41.2 ps). The ECO round then stopped in the detailed route's second pass::

   [ERROR DRT-1231] Pin u_broadcast.row_buffer\[194\]$_DFF_P_/D does not have access point

A hold buffer had been legalized against the register. Commit e260ed1 gave the round's new and resized cells one free site on each side during legalization, and the round stopped again at the same pin, 45 minutes in. With two sites (78618da) X7's copy of the same round routed clean. Make was restarted at each commit with ``-o`` on the stage files whose inputs had changed only in lines that the level does not run (the partition's tree and ECO stages, the top's stages up to the route), and was stopped once X7 had shown the next fault below, which needed a rebuild from the ECO stage that would not have ended within the session.

X7's first sign-off of the top found that the tree stage named each copy of a leaf buffer after the net that it drives. Sign-off's Verilog reader stopped on the clash (``Cannot add cell `\clknet_1_0__leaf_clk_regs_part1' because a signal with the same name was already created``), so the power and gate simulation checks could not run, and its extraction left 59 nets without parasitics. Commit 3f04b49 has the ECO stage rename such cells before it writes the final database (62 at the top).

What is not done
----------------

- ``make signoff`` has not run to the end at the current commit. The next release run starts from a clean clone of it.
- The tree stage still names the copies after their nets, and the ECO stage renames them. Naming them apart where they are made changes the tree stage's database, so it waits for the next release run.
