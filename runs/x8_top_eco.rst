Trial X8: the top's ECO against sign-off
========================================

X7 left two sign-off checks of the top open after its two ECO rounds: one setup miss of 1.6 ps from ``west_type[1]`` into the enable of ``clone_1_u_west.u_gate_shared.u_icg``, and 18 data pins over 90 ps at SS. X8 looked for the reason that the ECO stage had seen neither, on X7's routed database, and ran the changed ECO stage on X7's route stage result (``7_route.odb``) at four threads.

Port reference
--------------

The top's port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival`` picks when the SDC is read. The ECO stage read the SDC before the route stage's extraction, so it picked the register on unannotated wires. On X7's final database:

.. list-table::
   :header-rows: 1

   * - order in the session
     - reference register
     - slack at the clock gate enable, func SS
   * - SDC, then extraction (ECO stage up to X7)
     - ``u_west.shared_q[246]``
     - +17.6 ps
   * - extraction, SDC, extraction again
     - ``u_broadcast.row_buffer[277]``
     - -1.6 ps
   * - sign-off
     -
     - -1.6 ps

The ECO stage now reads the extraction before the SDC and again after it (commit e5977ea). Setup also counts as missed within the repair's 5 ps margin, so that a path just above zero here is still repaired.

Slew
----

Most of X7's remaining slew pins were the 32 loads of one net, ``net18605``, which the first ECO round had made. Its buffer ``wire18609`` (BUFx16f) drove the broadcast mux select over 4.6 by 28.9 um::

   25.3   25.1  725.8 v wire18609/Y (BUFx16f_ASAP7_75t_L)
   91.3   29.4  755.2 v _8224_/A (OR2x2_ASAP7_75t_L)

The round's repair logged ``EST-0027 no estimated parasitics. Using wire load models.`` After the extraction is read, the nets that the repair makes get no estimate, and the kit has no wire load, so the repair saw them without wire. On the route stage's database the extraction finds 210 pins over 90 ps at SS or FF, and the global route's estimate only 46, so a repair on global route parasitics would miss most of them. The top's settings now set ``est::set_parasitics_src placement`` before the repair, so that the nets it makes are estimated from placement while the others keep the extraction.

With both changes, X8's first round found the same 60 slew nets and one setup endpoint (+1.8 ps before repair, +7.3 ps estimated after it). After the reroute and extraction the setup path read -2.1 ps and 9 nets were still over the slew limit, against X7's 10.

Second round
------------

X8's second round, in the same session as the first, stopped in the detailed route's second pass at the pin that had stopped R5::

   [ERROR DRT-1231] Pin u_broadcast.row_buffer\[194\]$_DFF_P_/D does not have access point

No cell within 3 um of that register had moved or changed in the round (the legalized database was compared before the route). The same round, started in a session of its own from the first round's database, passed that point, and each ECO round now runs in an openroad session of its own (commit 230f4fb). That session's route still had 15 violations after five passes, and R6's second round, also in a session of its own, kept 16 after five passes (M1 and M2 spacing, and shorts)::

   [INFO DRT-0199]   Number of violations = 16.
   Viol/Layer          M1     M2     M3
   Metal Spacing        3     10      0
   Short                0      2      1

Both were stopped. Violations on M1 point at cells that the round placed against others rather than at the routing, and the second round was not pursued within the session: the top now runs one ECO round (commit c36d9b0), and its remaining slew pins stay open.

The first round still leaves slew misses on nets that its own repair makes. In R6 most are the 21 loads of ``net18008``, driven by ``load_slew18012`` (BUFx16f) over 7.2 by 37.5 um, so the placement estimate, like the missing one before it, reads such a column well under its routed slew. The estimate of the nets that the repair makes now takes 1.5 times the platform's wire resistance and capacitance (commit 96be8f2), and in R6 no net that the round made is over the limit once routed (``r6_release.rst``).

The reorganized stage was checked on R6's partition, whose single round it repeats: the database written equals R6's byte for byte.
