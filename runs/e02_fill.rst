e02: fill of both levels
========================

Both levels of both grades were filled for the kit's density rules
(specification, Fill) on the layouts with spare cells (run e01). The merged
die of release 1.1 failed every minimum but GatPoly and TopMetal2, read by the
kit's density deck on ``build/epe_top/final/epe_top.gds``:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - layer
     - release 1.1
     - minimum
     - windows of 800 um below 25%
   * - Activ
     - 30.71%
     - 35%
     - none
   * - GatPoly
     - 25.19%
     - 15%
     -
   * - Metal1
     - 22.38%
     - 35%
     - 19
   * - Metal2 to Metal5
     - 14.14, 13.03, 17.67, 9.15%
     - 35%
     - 21 each
   * - TopMetal1
     - 13.22%
     - 25%
     -
   * - TopMetal2
     - 32.64%
     - 25%
     -

Findings on the way
-------------------

Filler cells are not empty of Activ. Their substrate and well tap strips cover
37% of a ``sg13g2_fill_8`` and 24% of a ``sg13g2_fill_1``, close to the 35%
minimum. A gap left in one row holds Activ fill only about 1.5 um high between
the neighbouring rows' contacts and NWell, no more than the filler cell it
would replace, so no gaps were left. The Activ fill goes into the area without
rows: 26,525 um2 in the partition's SRAM halos and macro gap, and 148,057 um2
in the top's margins, channels and spine halo.

The first Activ fill of the partition broke the filler rules at sign-off::

    fail rule/AFil.a1: 172 of 'Min. Activ:filler width = 1.00'
    fail rule/AFil.b: 381 of 'Min. Activ:filler space = 0.42'
    fail rule/GFil.c: 1 of 'Min. GatPoly:filler space = 0.80'

Each tile size filled what the larger sizes had left, and that remainder
reached to the larger tiles' edges, so smaller tiles were set against them and
merged into notched shapes. The remainder is now kept the filler spacing from
every placed tile, and the partition's sign-off passed with its fill. The same
script had also left the unused tile cells in the GDS as extra top cells,
which it now deletes, and it stops if a second top cell remains.

The first merged die with fill (Metal2 and Metal4 fill 1 um from other
metal) passed every global minimum and failed one window rule::

    fail rule/M2Fil.h: 6 of 'Min. Metal2 and Metal2:filler coverage ratio for
        any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 400.00),
        (1200.00, 800.00), (1600.00, 400.00) and 3 more

The six windows lie over the spine. There the sample bus runs north to south
on Metal2 and Metal4 on every other track, 467 wires in a 660 um cut with a
median gap of 0.76 um, which leaves no room for a fill square of 1 um with 1
um on each side. The window from x = 1,200 to 2,000 um held 22.9% of Metal2:
19.9% over the spine (15.2% of wires and 4.7% of fill), 29.8% over the
partition's spine end. Fill on Metal2 and Metal4 now keeps the rules' own
0.42 um from other metal, which is also the clock trunk rule's spacing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Metal2 fill
     - 1 um from metal
     - 0.42 um
     - change
   * - over the spine (x 1,200 to 1,780 um, y 400 to 1,200 um)
     - 4.9%
     - 9.5%
     - +4.6
   * - partition's spine end (x 860 to 1,060 um)
     - 14.3%
     - 24.7%
     - +10.4
   * - partition, whole
     - 26.4%
     - 34.5%
     - +8.1

With that change every density rule passed on the merged die of release 1.0
(kit deck on the build of commit 5abeca2), Activ 36.51%, GatPoly 25.03%,
Metal1 to Metal5 46.57, 43.88, 43.65, 47.28 and 50.84%, TopMetal1 39.34% and
TopMetal2 58.20%.

Fill and timing
---------------

The sign-off's extraction passes over fill in the database (tools/README.rst,
Fill), so ``make fill-timing`` extracts each level again with every fill shape
as a grounded wire, an upper bound on the fill's capacitance. On release 1.0
with spares and the final fill rules (commit 5abeca2) that raised the total net
capacitance by 12.5% in the partition (76.48 to 86.06 pF) and 11.9% at the top
(323.16 to 361.64 pF), and the slack changed as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 18 18 18

   * - level
     - mode
     - check
     - no fill (ns)
     - fill (ns)
     - change (ns)
   * - partition
     - func
     - setup
     - +0.660
     - +0.605
     - -0.055
   * - partition
     - func
     - hold
     - +0.129
     - +0.132
     - +0.003
   * - top, partition views
     - func
     - setup
     - +2.304
     - +2.285
     - -0.019
   * - top, partition views
     - func
     - hold
     - +0.131
     - +0.119
     - -0.012
   * - top, partition views
     - shift
     - setup
     - +14.432
     - +14.197
     - -0.235
   * - flat
     - func
     - setup
     - +0.660
     - +0.605
     - -0.055
   * - flat
     - func
     - hold
     - +0.129
     - +0.130
     - +0.001

The figures of both grades from ``make signoff`` are in run r08 and the
README.

Not run
-------

The fill was not extracted as floating conductors, which no extractor here
offers, so the change above is an upper bound. Density was judged on the
merged die only, as the kit's rules take it, and not on either partition
alone.
