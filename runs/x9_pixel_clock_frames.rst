Trial X9: M3 and M4 frames around the partition's trunk cells
=============================================================

The partition's clock-routing report finds 634 trunk segments on M2-M4 outside a connected cell's footprint (R5). Most are the drop from an M5 trunk into a clock buffer, which the router makes beside the cell. Since P4 the route stage frames each trunk cell with an M4 blockage during the detailed route, and the router then drops below the frame and enters the cell on M3 (``p4_pixel_close.rst``).

X9 framed the trunk cells on M3 as well as M4, with the same reach and holes, and ran the route stage alone on R5's clock tree database at four threads.

The detailed route did not converge. Its violation count after each pass, against R5's route of the same database:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 12
   * - R5, M4 frames
     - 4,506
     - 518
     - 356
     - 24
     - 5
     - 0
     -
   * - X9, M3 and M4 frames
     - 12,923
     - 3,635
     - 2,103
     - 1,369
     - 1,179
     - 1,100
     - 690

The run was stopped after the thirteenth pass with 690 violations, so no database was written and the clock-routing report was not run on it. With M3 closed beside the cells, the cells' own signal pins lose their access across the frame as well, and the frames stay M4 only. The clock-routing exceptions of the partition remain open (``signoff/pending``).
