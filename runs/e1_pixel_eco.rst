Partition ECO round
===================

Run E1 took the routed partition of the release run R1 (commit d4cf6f6) through the ECO stage of commit c5fd1a9 and then through the full ``signoff run signoff/ktex_pixel.toml``. R1 had left one data pin over the 90 ps limit, ``hold2282/Y`` at 92.2 ps, a BUFx2 SLVT hold buffer at the mouth of a pin channel that drives ``addr_in[7]`` of ``u_palette.u_buffer_a1`` about 40 um up the channel. The threshold swap cannot help an SLVT driver, and R1's sign-off ended ``SIGNOFF OPEN ktex_pixel: 26 passed; open: electrical``.

Cause and fix
-------------

The ECO round existed but ran only on request, since on an earlier layout its reroute had left 7 router markers. Three tries on R1's routed partition found why and what serves:

.. list-table::
   :header-rows: 1

   * - try
     - round
     - result
   * - 1
     - slew repair at a 5% margin
     - 20 buffers in 10 nets, 30 nets rerouted, 0 router markers, slew clean, but hold -1.5 ps at FF from ``u_filter.product[189]`` to the scan input of ``u_filter.partial_high[117]``, and overlapping fill
   * - 2
     - slew repair at no margin, hold repair in every round
     - 1 buffer in 1 net, 2 nets rerouted, 0 router markers, setup +23.8 ps, hold +5.9 ps, no slew miss; sign-off LVS then found 11 n-wells without a tap
   * - 3
     - as 2, with every row refilled before the final database
     - ``SIGNOFF PASS``

In the first try the 5% margin also split the output net of ``product[189]``, which then lost the load that gave its scan path hold margin (clock-to-output 41.8 ps before, 30.3 ps after). Without the margin the repair touches only the net over the limit. In the second try the round wrote the final database before the clock pin rows were filled, the fault that run S3 had met once already. The stage now refills every row, those rows included, before it writes the database, with or without a round. The partition runs one round by default (``eco_rounds`` in its settings).

Sign-off
--------

::

   PASS  lvs          7 of 7 items passed, 77 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  drc          3 of 3 items passed, 526 s
   SIGNOFF PASS ktex_pixel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - R1
     - E1
   * - setup slack, func SS
     - +22.3 ps
     - +22.0 ps
   * - hold slack, func FF
     - +5.8 ps
     - +5.9 ps
   * - data pins over 90 ps
     - 1
     - 0
   * - cells
     - 31,695
     - 31,696
   * - clock skew
     - 25.5 ps
     - 25.1 ps
   * - IR drop
     - 0.78%
     - 0.77%
   * - router markers, DRC
     - 0, clean
     - 0, clean

The clock-routing report and the project's other own checks were not run on E1. A clean rebuild of this flow is run R2.
