t09: top sign-off
=================

The partition's views and GDS were written anew after its own sign-off, so
the top was rebuilt from the floorplan on them (``make top-final``). Global
routing again overflowed nowhere and detailed routing ended with no
violation. Hold repair now inserted 1,290 hold buffers, against one in t08,
most of them in chains ahead of the registers' data inputs.

.. image:: t09_top_signoff.png

Antenna at a partition input
----------------------------

The first whole sign-off of this layout failed on one net::

    FAIL  antenna      0 of 1 items passed, 70 s
          fail nets: 1 nets break an antenna rule: net4424 on Metal4 at u_ch0/rst_n
          (ratio 225.24, at most 200.00)

The router's own antenna check had found nothing. ``net4424`` runs from a
buffer that the repairs after the first global route had added to the reset
net, 196 um along Metal4 to ``u_ch0/rst_n``. Its diodes had been placed at
the partition pin before the repairs, so they stayed on the buffer's input
net. They also lay no longer beside the pin: the pin is at x 1,080 um, west
of the spine's rows, so a diode placed there lay in no band's box, and the
legalizer moved it out of the north band to the rows below the control band.

Two changes to the global route stage followed:

1. A diode is placed inside the spine's rows, level with its pin, so that it
   joins the band it lies in. The legalization after the diodes moved no cell
   more than 17.1 um.
2. After the repairs the stage adds a diode to every partition input net and
   beside every gate on a partition output net that has none within 50 um (8
   more in this run, 944 in all), before the final global route.

The second whole sign-off passed every check.

Sign-off
--------

``signoff run signoff/epe_top.toml --record --out build/signoff/epe_top``, 4
threads, 6 minutes::

    PASS  antenna      1 of 1 items passed, 40 s
    PASS  routing      6 of 6 items passed, 157 s
    PASS  clocks       10 of 10 items passed, 244 s
    PASS  drc          3 of 3 items passed, 297 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 316 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS epe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - antenna nets
     - 1 (ratio 225.24)
     - 0
   * - setup slack (ns)
     - +2.250
     - +2.265
   * - hold slack (ns)
     -
     - +0.071
   * - port registers' spread from their mean, slow (ns)
     -
     - 0.123
   * - clock slew at registers, typical (ps)
     -
     - 90
   * - static drop (%)
     -
     - 0.193
   * - power (mW)
     -
     - 102.3
   * - verdict
     - FAIL (antenna, record)
     - PASS

The port registers lie within 0.123 ns of their mean at the slow corner,
0.059 ns at typical and 0.032 ns at fast, against 2% of the period (0.143 ns).
The partitions' registers are clocked 0.205 ns before the top's at the slow
corner (mean 1.723 against 1.928 ns) and 0.077 ns before at the fast corner,
from a flat analysis of both levels.

Own checks
----------

``make top-signoff-scripts`` on this run and the partition's last whole
sign-off passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat setup, slow, register to register
     - +0.645 ns (SRAM read inside a partition); +2.420 ns across a partition edge
   * - flat hold, fast, register to register
     - +0.073 ns (scan chain of the top); +0.182 ns across a partition edge
   * - plain channels
     - 20.16 um in each column, at most 30 um
   * - partition utilization
     - 48.8%, placed database of the partition
   * - clock slew on 3,346 pins of the tree
     - 0.320 ns slow, 0.266 ns typical, 0.234 ns fast, at most 0.4 ns
   * - trunk nets
     - 85, 20,773 um on Metal4 and Metal5 at 0.40 um, 774 um of pin access
   * - static drop
     - partition 0.043% of 1.5%, top 0.193% of 0.5%, both 0.237% of 2%

Flat timing judged every path at first, and hold at the fast corner read
-0.012 ns from ``mk_data[6]`` to ``mk_q[6]``. That is a port path: read flat,
the top's constraints take the mean clock arrival over the registers of both
levels (0.676 ns at fast), while the port budgets count from the top's own
registers (0.833 ns). The check now judges register to register paths and
lists the worst port paths without judging them; the top's own sign-off
times the ports.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flat timing
     - the partition's placed netlist with its routed parasitics
     - 980 drivers with loads but without parasitics
   * - channels
     - ``u_ch2`` moved 15.12 um south
     - plain channel of 35.28 um
   * - partition utilization
     - the partition's database after macro placement
     - 44.6%
   * - clock slew
     - the top placed without its tree
     - 11.2 ns at ``u_ch3/clk``, 2,506 pins over
   * - trunk nets
     - the database before detailed routing
     - 85 trunk nets not routed
   * - static drop split
     - a top report of 0.7%; a missing partition report
     - share of 0.5% exceeded; no report

Not run or not checked
----------------------

The kit's extra DRC rules and the density rules were not run, and the
partitions were checked as black boxes in DRC and LVS, on the strength of
their own passing run. The static drop is fed at every TopMetal2 strap, not
at real bumps or pads. The stricter antenna deck of the kit was not run on
the merged GDS. No ECO stage was needed, since the routed layout has no
violation left. The port registers' spread of 0.123 ns leaves 20 ps within
2% of the period.
