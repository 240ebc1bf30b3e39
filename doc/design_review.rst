Design review
=============

The plan was reviewed before any design work, in three independent passes that had only the requirements and the plan. Each pass worked concrete cases through the plan by reading, one looking at ordinary operation, one at limits, errors and mode changes, and one at budgets. A second reading of the plan added the C rows. Every finding was fixed in the plan before the RTL was written. The last column names the bench run (``+test=NAME`` of ``tb/ktex_tb.sv``), script or flow run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Palette 5 sent as 16 back-to-back palette-data beats while palette 2 is being loaded: the row read holds block 0's write, block 1's write arrives next cycle, and one write is lost, one more at every later read.
     - serious
     - The load reads a whole row of 16 entries every 16 cycles, the read wins and the write is held one cycle, and the cache keeps at most 15 palette-data beats in any 16 cycles. The outcome of a broken rule is specified.
     - bench ``palette_burst`` (15 in 16 during a load, every entry checked) and ``burst_overrun`` (16 in a row lose nothing, 17 lose exactly one write, 33 lose two)
   * - R2
     - The kit's models OR every write: 0x0000F800 loaded into a fresh buffer gives X in G and B, and reloading it with 0x000007E0 gives 0x0000FFE0.
     - serious
     - Plain-write models under the kit's module names, named as the macro models at both levels, used in RTL and netlist simulation.
     - bench ``reload``; gate-level runs of the sign-off check ``gatesim`` on the final netlist with the same models
   * - R3
     - Draw 2 in ARGB4444 and draw 3 in RGBA8888: switching width and format at the commit marker gives draw 2's last quads the new format, and switching from a register that follows ``pal_format`` gives draw 2 the format of draw 3.
     - serious
     - The partition samples the load's formats into a loaded configuration, copies it to the active one when the commit marker enters unpack, and carries width and format with each quad.
     - bench ``format_switch`` (consecutive draws of different widths and formats at the minimum commit spacing, quads back to back across each commit)
   * - R4
     - A clock gate enabled by the quad valid drops load entries: in the commit's slot the address register keeps the last quad index, entry 0 is written there, and in every cycle without a quad entry e overwrites entry e-1.
     - serious
     - Every clock gate is enabled by the valid that enters its stage. The idle half of the macro address register is enabled by the broadcast valid, the active half by the quad valid.
     - bench ``idle_load`` (a load with no quads, then loads with palette-data and format beats interleaved, all 256 entries read back through quads)
   * - R5
     - The spine's wire count used the 176-bit slice, but each pixel bus is 164 + 2 nets.
     - minor
     - Figures corrected in the plan's spine track count.
     - placement congestion report of the top
   * - M1
     - ``rst_n`` low at edges 10 to 13: a beat at edge 14 is cleared by a registered reset, a beat at edge 10 is taken, and ``east_valid`` can be high in the first cycles of reset.
     - serious
     - A beat is taken exactly when ``rst_n`` is high at its edge, the top's reset flops use ``rst_n`` from the port, each partition takes a copy delayed by one flop, and the interface note gives the cycle from which ``east_valid`` is low.
     - bench ``reset`` (minimum-length resets in mid-traffic, each beat type in the cycle before and the cycle after reset) and ``random_start`` (random initial state and rule-breaking traffic, then a minimum-length reset)
   * - M2
     - ``scan_en`` held constant in both modes leaves the scan enable and clock-gate test enable paths untimed, and sign-off rejects an enable that keeps one value in every mode.
     - serious
     - Case analysis on ``scan_en`` in ``func`` only. In ``shift`` it is an input timed on ``tclk``.
     - sign-off timing in mode ``shift`` at SS and FF at both levels
   * - M3
     - As R4, and a stage gated by its own output valid gives the first quad of a burst the previous quad's data.
     - serious
     - As R4.
     - bench ``idle_load``, with bursts that start after idle cycles
   * - M4
     - ``pal_format`` of the next load reaches the partition at n+3, before the commit reaches expand at n+5, so it overwrites the format that expand still needs.
     - serious
     - As R3.
     - bench ``format_switch``
   * - M5
     - Commit at n and a draw-format beat at n+1: later store reads and ``pal_format`` follow the new pending configuration.
     - minor
     - The top copies the pending configuration into a load configuration at the commit and drives the store row and ``pal_format`` from it.
     - bench ``format_edges`` (draw-format beats directly before and after each commit)
   * - B1
     - The filter stage with a sum and a multiply comes to about 984 ps before derates and -193 ps of slack after them. All-SLVT only reaches zero and breaks the 28% cap.
     - serious
     - Weights formed once per pixel in stages 3 to 7, products in stage 8, sums in stage 9. Latency 11 with two cycles spare. The first placement still missed by 99 ps on the products, so they now take stages 8 and 9 and the sums stage 10 (latency 12).
     - placed timing of ``ktex_pixel`` at SS (run record in ``runs/``)
   * - B2
     - About 730 nets cross the spine's west end, not 490. In a 30 um spine M4 and M6 give about 820 usable tracks, 89% before pin access.
     - serious
     - Spine 45 um tall (about 59%), die about 334 x 209 um, M2 used where no cells sit.
     - global route of the top, overflow and congestion map
   * - B3
     - Input fan-out registers in the spine add a cycle to the quad path, which forces one into the load path and uses a spare latency cycle.
     - minor
     - Repeaters only in the spine.
     - bench latency figure (12 cycles in every run) and the placed top's register count in the spine
   * - B4
     - The macro orientation rule was wrong: MX and R180 also keep the M4 pins horizontal, under R0 the south-west store pair's read-data pins face the die's south edge, and mirrored partitions show their macros as MX and R180 in the flat top.
     - minor
     - R0, MY, MX and R180 allowed in each level's own frame, and the south-west store pair mirrored about x so both pairs' read-data pins face the spine.
     - the floorplan check in CI (``checks/``)
   * - C1
     - The top's IR-drop run would carry only the store macros' 20 mW, while the partitions draw at least 64 mW of macro power from the same mesh, and the partition's own run starts at its M6 pins. Both levels could pass while the total exceeds 3%.
     - serious
     - Each ``ktex_pixel`` instance is loaded in the top's run with the power of the partition's own sign-off run, and the levels' drops are added against 3%.
     - the sign-off check ``ir`` at the top, which takes a hardened block's power from its own run (53.3 mW for each partition; in release run R6, on the mesh over the whole die, the top dropped 1.52% on VDD and 1.77% on VSS, 2.54% on VSS with the partition's own 0.77%); the project's IR sum script, which also fails when a partition has no load
