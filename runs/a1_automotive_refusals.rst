Run A1: refusals of the automotive set-up generator
===================================================

The automotive set-up generator (``flow/automotive.tcl``) at 94f21d1 was run by hand against the installed kit (``FLOW_HOME=/opt/orfs/flow``, platform asap7), once with its defaults for each level and once for each option that would loosen the set-up. Outputs went to a scratch folder outside the repository. These runs are not part of CI or of ``make signoff``, and nothing reruns them.

The generator at c35132f compared derates with the kit's only, which sets none (1.0 on both sides). It accepted ``-cell_derate "0.95 1.10"``, ``-net_derate "0.90 1.05"``, ``-macro_derate "0.90 1.20"`` and ``-cell_derate "0.95 1.05"`` with exit 0 and wrote them into the set-up. Commit fd07498 holds each derate to the OCV-plus-aging set (5% OCV, 4% aging on cells, 10% OCV on typical-only macros) on both sides, and 94f21d1 makes a kit value it cannot read an error. The transition and trunk refusals were already in the generator and were only run.

Default output
--------------

Both levels were written with the generator at c35132f and at 94f21d1 and compared. The files are byte-identical, so no flow stage reruns for these commits.

::

   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/after/ktex_pixel.tcl
   automotive: ktex_pixel: derate cells 0.95/1.092, nets 0.95/1.05, macros 0.90/1.144; slew 90/60 ps (kit 227.0); clock trunk M5-M6, leaf M2-M4
   $ tclsh flow/automotive.tcl -level ktex_top -output $SCRATCH/after/ktex_top.tcl
   automotive: ktex_top: derate cells 0.95/1.092, nets 0.95/1.05, macros 0.90/1.144; slew 90/60 ps (kit 227.0); clock trunk M6-M7, leaf M2-M5
   $ diff -s $SCRATCH/before/ktex_pixel.tcl $SCRATCH/after/ktex_pixel.tcl
   Files .../before/ktex_pixel.tcl and .../after/ktex_pixel.tcl are identical
   $ diff -s $SCRATCH/before/ktex_top.tcl $SCRATCH/after/ktex_top.tcl
   Files .../before/ktex_top.tcl and .../after/ktex_top.tcl are identical
   4429ac01628653f0679224bc23016f36afc410b2ce3989b3983b2c201f68d8a2  ktex_pixel.tcl (both)
   4452e6ce8a32348482e68d913242f83619515aea413a0f7ccc9df47c9c5778ad  ktex_top.tcl (both)

Refusals
--------

Each run below changes one option from its default. A refused run exits 1 before it opens its output, so it leaves no file.

::

   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/a.tcl -data_transition 250
   automotive: ERROR: -data_transition 250 ps is looser than the kit's own limit of 227.0 ps (fakeram7_256x32.lib)
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/c.tcl -clock_transition 250
   automotive: ERROR: -clock_transition 250 ps is looser than the kit's own limit of 227.0 ps (fakeram7_256x32.lib)
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/d.tcl -clock_transition 100
   automotive: ERROR: clock transition 100 ps is looser than the data limit 90 ps
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/e.tcl -cell_derate "0.95 1.10"
   automotive: ERROR: -cell_derate {0.95 1.10} is wider than the OCV-plus-aging set {0.95 1.092}
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/f.tcl -cell_derate "0.90 1.092"
   automotive: ERROR: -cell_derate {0.90 1.092} is wider than the OCV-plus-aging set {0.95 1.092}
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/g.tcl -net_derate "0.95 1.092"
   automotive: ERROR: -net_derate {0.95 1.092} is wider than the OCV-plus-aging set {0.95 1.05}
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/h.tcl -net_derate "0.90 1.05"
   automotive: ERROR: -net_derate {0.90 1.05} is wider than the OCV-plus-aging set {0.95 1.05}
   $ tclsh flow/automotive.tcl -level ktex_top -output $SCRATCH/refuse/i.tcl -macro_derate "0.90 1.20"
   automotive: ERROR: -macro_derate {0.90 1.20} is wider than the OCV-plus-aging set {0.9 1.144}
   $ tclsh flow/automotive.tcl -level ktex_top -output $SCRATCH/refuse/j.tcl -macro_derate "0.85 1.144"
   automotive: ERROR: -macro_derate {0.85 1.144} is wider than the OCV-plus-aging set {0.9 1.144}
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/k.tcl -cell_derate "0.95 1.05"
   automotive: ERROR: -cell_derate {0.95 1.05} is narrower than the OCV-plus-aging set {0.95 1.092}
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/l.tcl -trunk_layers "M3 M4"
   automotive: ERROR: trunk M3-M4 is not inside the flow's clock range above its leaf floor (M4-M7)
   $ tclsh flow/automotive.tcl -level ktex_pixel -output $SCRATCH/refuse/m.tcl -trunk_layers "M4 M5"
   automotive: ERROR: trunk M4-M5 is not inside the flow's clock range above its leaf floor (M4-M7)
   $ tclsh flow/automotive.tcl -level ktex_top -output $SCRATCH/refuse/n.tcl -trunk_layers "M7 M8"
   automotive: ERROR: trunk M7-M8 is not inside the flow's clock range above its leaf floor (M4-M7)
   $ tclsh flow/automotive.tcl -level ktex_top -output $SCRATCH/refuse/o.tcl -trunk_layers "M8 M9"
   automotive: ERROR: trunk M8-M9 is not inside the flow's clock range above its leaf floor (M4-M7)

.. list-table::
   :header-rows: 1

   * - case
     - level
     - option given
     - kit or set value
     - result
   * - data transition looser than the kit
     - ktex_pixel
     - ``-data_transition 250``
     - 227 ps
     - refused, exit 1
   * - data transition at the kit's limit
     - ktex_pixel
     - ``-data_transition 227``
     - 227 ps
     - written, exit 0
   * - clock transition looser than the kit
     - ktex_pixel
     - ``-clock_transition 250``
     - 227 ps
     - refused, exit 1
   * - clock transition looser than the data limit
     - ktex_pixel
     - ``-clock_transition 100``
     - 90 ps
     - refused, exit 1
   * - cell derate, late side wider
     - ktex_pixel
     - ``-cell_derate "0.95 1.10"``
     - 0.95 and 1.092
     - refused, exit 1
   * - cell derate, early side wider
     - ktex_pixel
     - ``-cell_derate "0.90 1.092"``
     - 0.95 and 1.092
     - refused, exit 1
   * - net derate, late side wider
     - ktex_pixel
     - ``-net_derate "0.95 1.092"``
     - 0.95 and 1.05
     - refused, exit 1
   * - net derate, early side wider
     - ktex_pixel
     - ``-net_derate "0.90 1.05"``
     - 0.95 and 1.05
     - refused, exit 1
   * - macro derate, late side wider
     - ktex_top
     - ``-macro_derate "0.90 1.20"``
     - 0.90 and 1.144
     - refused, exit 1
   * - macro derate, early side wider
     - ktex_top
     - ``-macro_derate "0.85 1.144"``
     - 0.90 and 1.144
     - refused, exit 1
   * - cell derate without aging
     - ktex_pixel
     - ``-cell_derate "0.95 1.05"``
     - 0.95 and 1.092
     - refused, exit 1
   * - trunk below the clock range
     - ktex_pixel
     - ``-trunk_layers "M3 M4"``
     - M4 to M7
     - refused, exit 1
   * - trunk on the clock floor
     - ktex_pixel
     - ``-trunk_layers "M4 M5"``
     - above M4, up to M7
     - refused, exit 1
   * - trunk above the clock range
     - ktex_top
     - ``-trunk_layers "M7 M8"``
     - M4 to M7
     - refused, exit 1
   * - trunk above the routing range
     - ktex_top
     - ``-trunk_layers "M8 M9"``
     - M4 to M7
     - refused, exit 1

Unread kit values
-----------------

The failures added in 94f21d1 were tried on a scratch copy of the platform made of links to the installed kit, with one file edited at a time. Each run exited 1, and the unedited copy wrote the same partition file as the installed kit.

::

   automotive: ERROR: no time_unit of 1ps or 1ns in .../lib/NLDM/fakeram7_256x32.lib
   automotive: ERROR: fakeram7_256x32 Liberty names no operating condition
   automotive: ERROR: no max_transition in .../lib/NLDM/fakeram7_256x32.lib
   automotive: ERROR: cannot read the derate in setRC.tcl: set_timing_derate -late $x
   automotive: ERROR: -cell_derate {0.95 1.092} is looser than the kit's derate {1.0 1.1}

The last line comes from a kit ``set_timing_derate 1.1`` without ``-early`` or ``-late``, which the generator at c35132f skipped.

Not checked
-----------

- A routing layer without ``DIRECTION`` and a threshold flavour without Liberty files were not provoked.
- The trunk rule also refuses M4 and M5, which lie inside the kit's M4 to M7, because the generator keeps the trunk above the kit's clock floor so that the leaves reach M4. The leaves themselves start at ``MIN_ROUTING_LAYER`` (M2), below the kit's clock floor, and no check holds them to it.
- No flow stage was run, since the set-up files did not change.
