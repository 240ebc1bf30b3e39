Release run R6
==============

R6 was ``make -j2 signoff`` in a fresh clone of commit b43ec08 with an empty build folder, four threads a stage, started at 11:23. It ran to the end at both levels in both modes, with the top's ECO stage taken at two later commits as described below. The partition gives ``SIGNOFF PASS``. The top's setup and hold pass, and sign-off's only open check there is slew on 8 data pins.

How the run was carried
-----------------------

- The clone was fast-forwarded to e5977ea at 11:39, while the partition was in its route stage and the top in synthesis. The commit changed only the ECO stage and the top's settings, which no stage that had started reads.
- The partition's ECO stage and everything after it ran at e5977ea. Its netlist, LEF and views equal R5's byte for byte, and so do its sign-off figures.
- The top's stages from the floorplan to the route ran at e5977ea, and its ECO stage started at 13:21. It was stopped at 13:31 and restarted at 230f4fb, which runs each ECO round in a session of its own, with ``-o`` on the partition's final database. The partition's ECO stage of 230f4fb was then run on R6's routed partition in a clone and wrote the same database, byte for byte.
- The top's first round routed clean. The second round's route kept 16 violations after five passes, so it was stopped at 14:50 and the top went to one round (c36d9b0). That run of the top, from the first round's database, is R6's first top below.
- The placement estimate of the nets that the ECO repair makes was then scaled (96be8f2), and the top's ECO stage and everything after it ran again from R6's routed top, at 96be8f2 with ``-o`` on the stages before it. Its sign-off read signoff/pending of ba5fa2b. This is R6's second top and the one that the README reports. No stage that ran before a step forward uses a line that the step changed (the top's settings changed only in their ECO lines), so a clean ``make signoff`` at 96be8f2 would run the same stages on the same inputs; that run has not been made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top, one round at c36d9b0
     - top at 96be8f2
   * - sign-off verdict
     - ``SIGNOFF PASS``
     - slack row stale, electrical open
     - ``SIGNOFF OPEN``, electrical only
   * - setup slack, func SS
     - +22.0 ps
     - +3.1 ps
     - +12.2 ps
   * - hold slack, FF
     - +5.9 ps
     - +1.4 ps
     - +1.3 ps
   * - data pins over 90 ps at SS
     - none
     - 26, worst 108.8 ps
     - 8 at SS, worst 100.3 ps; none at TT and FF
   * - cells
     - 31,696 (2.0% SLVT)
     - 14,233 (5.4% SLVT)
     - 14,286 (5.4% SLVT)
   * - IR drop VDD / VSS
     - 0.51% / 0.77%
     - 1.52% / 1.77%
     - 1.52% / 1.77%
   * - power at the workload
     - 53.3 mW
     - 255.3 mW
     - 255.3 mW
   * - flat timing, SS setup / FF hold
     -
     - +3.4 ps / +0.2 ps
     - +12.9 ps / +0.1 ps
   * - clock pins over 60 ps at SS (own check)
     - none
     - 19, worst 76.1 ps
     - 19, worst 76.1 ps

The first top's sign-off failed its slack check only because signoff/pending still held the setup row of X7, which commit ba5fa2b removed::

   fail pending/*: nothing fails under the pending row ktex_top:slack: remove the row

Its remaining slew pins were mostly the 21 loads of ``net18008``, which the first round's repair had made and estimated from placement (``x8_top_eco.rst``). With the estimate's wire resistance and capacitance 1.5 times the platform's, the repair put 106 buffers on the same 60 nets where it had put 53, and no net that it made is over the limit once routed. The 8 pins left at SS lie on nets from the route stage. The worst, ``place11445/A`` at 100.3 ps, is the far end of a two-pin net that ``_8340_`` (AO21x1) drives 24.5 um down the west strip; the round's repair did not bring it under the limit, and a stronger driver alone does not shorten the wire. The second top's sign-off::

   SIGNOFF OPEN ktex_top (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   fail slew/func/SS: 8 pins over; worst place11445/A 0.1003 ns (at most 0.09), _8340_/Y 0.09978 ns (at most 0.09)

Own checks
----------

At the top, with the second ECO build, flat timing across both netlists passes (setup +12.9 ps at SS, hold +0.1 ps at FF, both modes), all 20 scan chains shift, no control output is unknown after reset, the SLVT share is 5.4%, the widest plain channel 11.958 um, and the IR sum 2.04% on VDD and 2.54% on VSS. Three checks fail, as in X7:

- clock transition: 19 tree pins over 60 ps at SS, 9 at TT and 6 at FF, worst 76.1 ps at ``clknet_1_0__leaf_clk_regs_copy3/A``;
- clock targets: skew 60.7 ps flat over 2,421 sinks and insertion 415.6 ps into the partitions;
- clock routing: 1,439 of 4,094 trunk segments outside a connected cell's footprint at the top, 634 of 2,484 in the partition.

The partition's own checks all pass except its clock-routing report.

The top's figures in ``runs/signoff.csv`` were recorded again on the second top's build, by ``signoff run --record --only size,design,placement,slack,power,bench,goals,exceptions,constrained,routing,parasitics`` (8 minutes). Both top sign-offs had passed their record check against X7's figures.

Timings: partition synthesis to views 62 minutes and its sign-off 11, the top's route stage 46 minutes, one ECO round 39 to 46 minutes, the top's sign-off 37 to 40 minutes, nearly all of it DRC, and the own checks 11 minutes.

What is open
------------

- The top's remaining slew pins, the top's clock tree (transition on the long root nets, skew 60.7 ps flat against 30 ps, insertion 415.6 ps against 350 ps) and the clock-routing exceptions at both levels, each in signoff/pending with its figure.
- A second ECO round is not used, since its route did not converge in R6 or X8.
