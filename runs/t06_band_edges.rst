t06 to t08: crowding at the band edges
======================================

The trial global route of t05 overflowed on 6,232 gcell edges with the
partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above).
These runs found the cause at placement and global route, before any
detailed routing. t06 ran on the partition views of run c05, t07 and t08 on
the partition's routed views.

Cause
-----

Nearly all of the overflow was vertical, on Metal2 and Metal4, in two
places: a strip just below the control band (y 1,250 to 1,350 um) and the
south band. A count of the cells in the strip (y 1,270 to 1,302 um) found
1,498 cells, of which 850 were buffers and inverters that the timing-driven
global placement had inserted (``rebuffer*``), and most of the rest the
decoders' own gates::

    339 rebuffer sg13g2_buf_1
    187 rebuffer sg13g2_inv_1
    103 rebuffer sg13g2_inv_2
     93 rebuffer sg13g2_inv_4

A band holds only its registers and the gates that feed one of them alone.
The legalizer keeps every cell of no group out of every band, so the cells
that global placement had left inside a band were pushed to the nearest free
row, which for the north and control bands is the row below the control
band. The decoders' logic, wired to the band on every side, was drawn to the
same edge. The strip then reached 122% of what detailed routing can fill.

Fixes
-----

1. Cells of no band that global placement leaves inside a band join that
   band before each legalization (``band_adopt``), also after the clock tree,
   the repairs and the antenna diodes. The maximum displacement of detailed
   placement fell from 284.5 to 16.5 um.
2. The control band takes the gates between the decoders' and the run
   control's registers and the registers, ports and partition pins that feed
   them, 833 cells more (1,569 in all).
3. The control band is filled to 0.3 instead of 0.5 (y 1,216.6 to
   1,382.2 um), because the 768 bus nets from the north band cross it.
4. Global placement is no longer timing-driven. Its buffers stayed outside
   the bands and piled up along the control band's south edge even with the
   fixes above (267 ``rebuffer`` buffers and 158 diodes in y 1,195 to
   1,216 um in t07), while placement without it met setup with 1.7 ns and
   the repairs that follow put their buffers along the nets.
5. The layer adjustments are 0.40 on Metal2, 0.30 on Metal3 and 0.15 above.
   The partition's values are set for logic placed at up to 60% beside its
   SRAMs; the spine's bands are filled to 50% and the rest of the spine to
   about 5%, so its pin access takes less of Metal2.

The global route stage now fails when the last congestion table shows any
overflow.

Results
-------

Overflow is the total of the router's last congestion table, with the
adjustments of the run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - adjustments
     - overflow
     - WNS at placement (ns)
   * - t05
     - (before)
     - 0.65 / 0.5 / 0.15
     - 6,232
     - +2.293
   * - t06
     - fixes 1 and 2
     - 0.65 / 0.5 / 0.15
     - 3,195
     - +2.392
   * - t06
     - fixes 1 and 2
     - 0.40 / 0.30 / 0.15
     - 2
     - +2.392
   * - t07
     - routed partition views, clock tree, control band at 0.5
     - 0.40 / 0.30 / 0.15
     - 11
     - +1.979
   * - t07
     - control band at 0.3
     - 0.40 / 0.30 / 0.15
     - 3, then 1 to 5 after the repairs
     - +2.411
   * - t08
     - placement without the timing drive
     - 0.40 / 0.30 / 0.15
     - 0, and 0 after the repairs
     - +1.722

With fixes 1 and 2 alone the strip was gone, and the overflow left lay in
the south band (y 50 to 300 um, 2,270 of 3,195). The spine has about 1,600
nets across every horizontal line through the south band against about
1,960 vertical tracks after the partition's adjustments, so there the
adjustment decided.

Not checked
-----------

The adjustments were judged at global route. The detailed route of t08
(Routed top) ended with no violation. The layer
adjustments were not tried per region (the bands apart from the rest of the
spine).
