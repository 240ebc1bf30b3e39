Release run R4
==============

R4 was ``make -j2 signoff`` in a fresh clone of commit da50de0 with an empty build folder, four threads a stage, started at 00:40. The partition's ECO round stopped after 50 minutes on DRT-1231 (``u_filter.product[381]/SE`` had no access point), because the new shift-mode hold delay on ``scan_en`` had brought hold buffers beside it. Commit dff45e9 limited that delay to the top, and ``make -j2 signoff`` went on at 01:50 in the same clone and build, from the partition's clock tree stage, which that commit changed. While the partition was being routed, the clone was fast-forwarded to e6e8eaf (leaf clusters of the top's clock tree), 7240c2d (the partition M7 straps within the deck's width limit) and d6ae817 (pending rows). None of them touches a file that the partition's stages read, and every top stage ran on d6ae817. Run R3, started at eef0830 at the beginning of the session, was stopped in the top's route stage once these changes were ready, and its partition result was not kept.

Trial X6 ran the top's stages of d6ae817 on R2's netlist and partition views an hour ahead of R4. R4's partition views came out equal to R2's, and its top repeated X6 exactly (727 nets in the ECO round, the same stage figures).

Partition
---------

The partition's figures equal R2's::

   SIGNOFF PASS ktex_pixel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   figures: ... power_mw=53.27 period_ns=0.909 setup_slack_ns=0.022049 hold_slack_ns=0.00588 timed_endpoints=10331

Top
---

Against R2, the top's flow places its input registers with their pins, builds leaf clusters of at most 20 registers within 30 um, carries the new supply mesh, routes to convergence and has one ECO round.

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R4
   * - router markers after detailed route
     - 3,473 (stopped at pass 6)
     - 0
   * - DRC, LVS
     - 483 violations, 124 shorts
     - clean, clean
   * - setup slack, func SS
     - -108.1 ps
     - +4.1 ps
   * - hold slack, func FF / shift FF
     - -16.0 / -32.2 ps
     - -0.008 / -0.008 ps (one endpoint)
   * - data pins over 90 ps at SS
     - 2,676
     - 58, worst 134.9 ps
   * - clock tree pins over 60 ps at TT
     - 56, worst 218 ps
     - 30, worst 97.4 ps
   * - clock skew, port skew
     - 99.8 ps flat, 58.8 ps
     - 53.7 ps, 34.9 ps
   * - IR drop, VDD / VSS
     - 4.74% / 11.47%
     - 1.55% / 2.76%
   * - cells
     - 17,257 (24.5% SLVT)
     - 14,207 (5.2% SLVT)
   * - power at the workload
     - 257.6 mW
     - 255.0 mW

The top gives ``SIGNOFF OPEN`` with 24 checks passed: structure, equiv, rtl, routing, LVS and DRC pass for the first time. Five checks stay open, each with its row in ``signoff/pending``:

- ``ir``: VSS drops 2.76% (17.4 mV at the centres of ``u_pixel2``'s pins) against 2%.
- ``slack``: one endpoint misses hold at FF by 8 fs, ``u_west.shared_q[56]`` to ``u_pixel0/pix_data[56]``, in both modes.
- ``clocks``: 30 clock tree pins over 60 ps at TT, worst 97.4 ps at ``u_west.quad_valid``, on the leaf net of the ungated registers (13 registers over about 100 um); the leaves of the east output registers span up to 190 um.
- ``electrical``: 58 data pins over 90 ps at SS, worst 134.9 ps at ``_8378_/A``, which the ECO round's repair left over.
- ``record``: the top had no figures in ``runs/signoff.csv`` when R4 began. The recording run below wrote 16 of them into the clone's file while the top's final stages ran, so R4's own record check compared those and found only ``latency_difference_between_runs`` missing; that one came from a second recording run of ``bench,goals``. A later run is the first to be held to the recorded figures.

The figures of the top in ``runs/signoff.csv`` were recorded on R4's build by ``signoff run --record --only size,design,placement,slack,power,bench,exceptions,constrained,routing,parasitics`` (7 minutes) and ``--record --only bench,goals``.

Own checks
----------

``make checks`` ran at the end of R4, which ended at 05:02 with the target failing, as it must while a check fails::

   signoff: ktex_top not signed off: SIGNOFF OPEN ktex_top (not signed off): 24 passed; open: ir, slack, clocks, electrical, record
   scan_shift: ktex_top: PASS, every chain delivers its pattern after exactly its length
   reset_x: PASS
   flat_timing: SS func setup: WNS -39.2 ps, TNS -75.6 ps, 4 violating endpoints, 0 pins without parasitics
   flat_timing: FF func hold: WNS -15.0 ps, TNS -231.8 ps, 51 violating endpoints, 0 pins without parasitics
   clock_transition: ktex_top TT func: 3010 clock tree pins on 270 nets, worst 97.4 ps at u_west.quad_valid$_DFF_P_/CLK, 43 over 60 ps
   clock_targets: ktex_top: FAIL skew 72.0 ps over 2421 sinks (at most 30)
   clock_targets: FAIL insertion delay 415.6 ps from clk to u_pixel0/u_unpack.index[6]$_DFF_P_/CLK (at most 350)
   clock_routing: ktex_top: trunk on M6-M7, 117 trunk nets, 3298 segments, 1420 of them pin access, 1203 exceptions
   ir_budget: FAIL VSS: ktex_top 2.760% + ktex_pixel 0.773% = 3.533% (at most 3%)
   layout_targets: ktex_top: PASS SLVT 743 of 14207 cells, 5.2% (at most 28%)

All 20 scan chains now shift, against 4 in R2. Flat timing finds what the partition's views hide: its setup misses are the west bus and reset paths into the top's clock gate enables, which sign-off on the views passes at +4.1 ps, and its hold misses are paths from ``u_west.shared_q`` into the partitions' input registers, up to 15 ps, where sign-off on the views finds one endpoint at -0.008 ps. The partition's own checks are R2's: only its clock-routing report fails.

What is not done
----------------

- The clock leaves of the ungated registers, the east output registers, the store's ``macro_held`` copies and the broadcast load registers still span 60 to 190 um, and a split of long leaves tried after R1 (T8 record) raised skew. The tree misses its 30 ps skew and 350 ps insertion targets.
- VSS stays over its share of the IR budget, and the reason that VSS drops more than VDD at the partitions is not found.
- Hold into the partitions needs about 15 ps of margin that the partition's views do not carry, either a hold margin in the partition's input registers or a top hold repair on flat timing.
