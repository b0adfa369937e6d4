c02 and c03: partition outline
==============================

The first placement of the channel RTL (c02) used the outline of the plan,
1,059.84 x 948.78 um. The width is that of one macro row, 784.48 um of shape
copy and 236.8 um of descriptor bank with a gap of 38.56 um between them, and
stays. The height came from the plan's estimate of 240,000 um2 of cells, but
synthesis gave 7,355 cells (547 of them buffers, 6,808 without, 1,127
registers), and the placed design held far less::

    FAIL: utilization 38.2% against 48.0% +- 3.0 (cells 141075 um2,
          macros 242615 um2; a height of 754.2 um would give 48.0%)

The outline was then set from this first placed cell area and frozen in
``flow/channel/config.tcl``. 141,075 um2 of cells and 242,615 um2 of SRAM at
48% need 799,354 um2 of core. At the fixed width that is 754.2 um, rounded up
to 200 rows of 3.78 um, so the partition is 1,059.84 x 756.00 um. The band
between the macro rows is 518 um high, of which the pins take 474 um after the
halo and margin.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - utilization
     - WNS (ns)
     - hold WNS (ns)
     - trial global route
   * - c02
     - 1,059.84 x 948.78
     - 38.2%
     - +0.709
     - -0.150
     - not run
   * - c03
     - 1,059.84 x 756.00
     - 47.8%
     - +0.724
     - -0.166
     - 0 overflow, 15.8% of the tracks

The smaller core cost no setup slack, since the paths that bind run between
an SRAM and the registers at its pins. Both figures are at placement on ideal
clocks. The plan's partition of about 1,100 x 920 um is now 1,060 x 756 um,
which the top's floorplan takes from the abstract.

Not checked: the outline leaves 3 points of utilization for the clock tree,
hold buffers and later repair, which may take more if the RTL grows.
