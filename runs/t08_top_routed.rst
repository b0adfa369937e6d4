t08: routed top
===============

Run t08 takes the top from placement through the clock tree, global and
detailed routing, fill and the final views to a GDS merged with the
partitions' and the SRAMs' layouts (``make top-final``), on the partition's
routed views. Every stage runs on 4 threads; the whole top flow, from the
floorplan to the merged GDS, took 38 s. Two runs from a clean folder gave the
same final DEF.

Clock tree
----------

One tree runs from the ``clk`` pin in the middle of the spine's north edge to
the 2,501 registers of the top and the four partitions' ``clk`` pins, with
leaf clusters of 8 and a skew bound of 80 ps. The tree builder took the
partitions' insertion delay from their timing views, so a partition pin is
reached after three buffers and a top register after six to nine. The 84
trunk nets carry the end-of-life rule of double width and spacing and are
kept to Metal4 and Metal5. Setup and hold are then repaired at both corners
in both modes, with the port budgets counted from the tree's mean arrival.
Hold in mode ``shift`` (scan chains) needed 845 cells resized to delay cells.

Clock arrival at the registers, midway between early and late, from a flat
analysis of both levels' sign-off netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - top registers, mean (ns)
     - partition registers, mean (ns)
     - difference (ns)
   * - ``slow_1p08V_125C``
     - 1.905
     - 1.750
     - -0.155
   * - ``fast_1p32V_m40C``
     - 0.787
     - 0.748
     - -0.039

Routing
-------

Before global routing, an ``sg13g2_antennanp`` is placed beside each of the
396 partition inputs and beside each of the 540 top gates that a partition
drives, since the partition's abstract states no antenna areas. Global
routing then overflows nowhere (run record t06 to t08, Crowding at the band
edges), before and after the repairs on its wires. Detailed routing ended
with no violation and no antenna fault, 2.23 m of wire and 92,339 vias.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` on the final DEF passed (SIGNOFF
PARTIAL, 3 passed)::

    PASS  slack        36 of 36 items passed, 33 s
    PASS  electrical   19 of 19 items passed, 34 s
    PASS  clocks       10 of 10 items passed, 92 s
    figures: period_ns=7.142 setup_slack_ns=1.4991 hold_slack_ns=0.12043

The worst setup path runs from ``mk_tag_q[2]`` through the run control to
``u_ch1/mk_data[11]``. The port registers lie within 55 ps of their mean at
the slow corner (2,129 registers; the specification allows 2% of the period,
143 ps). The worst clock slew at typical is 90 ps.

Own checks
----------

``make top-signoff-scripts``, with the top's figures from the run above and
the partition's from its own sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup, slow, ``func``
     - +0.638 ns, inside the partition (SRAM read to ``rdata_q``)
   * - flat setup across a partition edge
     - +1.531 ns, ``mk_tag_q[2]`` to ``u_ch*/mk_data``
   * - flat hold, fast, both modes
     - +0.081 ns; +0.230 ns across a partition edge
   * - plain channels
     - 20.16 um in each column, at most 30 um
   * - partition utilization
     - 48.0%, placed database of the partition
   * - clock slew on 3,350 pins of the tree
     - 0.295 ns slow, 0.210 ns typical, 0.163 ns fast, at most 0.4 ns
   * - trunk nets
     - 84, 19,821 um on Metal4 and Metal5 at 0.40 um, 763 um of pin access
   * - static drop split
     - not run: no whole sign-off of either level yet

A first flat run defined each mode's scene after reading the parasitics, so
the scenes had none and flat hold read -0.093 ns on the table-write data into
the shape SRAMs. The script now defines the scenes first and fails on any
driver with loads but without parasitics. The global route stage fails when
the router's last congestion table shows an overflow. The checks' failures on
bad inputs are listed in run record t09 (Top sign-off).

Not run or not checked
----------------------

This run had no whole sign-off of the top; that is run t09 (Top sign-off),
on a layout rebuilt from new partition views. The static drop split needs the
whole sign-off of both levels. The trunk nets leave 763 um (3.7%)
of their length as pin access below Metal4 or at single width, each piece at
most one row high. Flat timing reads the top's constraints for the whole die,
so its port delays count from the mean arrival of all registers of both
levels.
