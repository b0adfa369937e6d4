c06 and c07: routed partition
=============================

The partition flow now runs from the placement of c05 to a GDS: scan chains
stitched after global placement (``8_scan_chains``), the clock tree
(``10_clock_tree``), global and detailed routing, an ECO stage on the routed
database (``13_eco``), fill cells and the final views (``make channel-final
channel-abstract channel-signoff-scripts``). Every stage runs on 8 threads,
and the whole flow after synthesis took 37 s. c06 is the first routed
layout, and c07 the same flow with the two fixes below. Both were signed off
in full.

Scan chains and clock tree
--------------------------

The 1,127 scan flops are cut into four bands of rows, 282 flops each (281 in
the last). A chain leaves the spine edge along the northern half of its band
and comes back along the southern half, in columns 20 um wide, so that both
ends lie near the scan pins. ``check_floorplan`` now traces each chain from
``scan_in`` to ``scan_out`` through buffers and inverter pairs, and the
stitched netlist was proved equal to the RTL with ``scan_en`` held at 0.

One tree runs from ``clk`` through the ten clock gates to 1,127 flops and the
four SRAMs, with leaf clusters of 8 within 60 um and a skew bound of 0.1 ns.
The 75 trunk nets (root to the last buffer before the leaves, the clock
gates included) carry the rule ``clock_trunk`` of the end-of-life script.
Setup and hold are repaired in both modes at both corners with a hold margin
of 0.1 ns, and again on the global routes and on the extracted routes in
``13_eco``. Global routing ended with no overflow (Metal2 26%, Metal3 23%,
Metal4 20%, Metal5 12% of the tracks); its tightest spot, at 92% of what
detailed routing can fill, lies in the middle of the band, between the
western ends of the two descriptor banks. Detailed routing left no violation and no
antenna fault.

Tie chains behind reset pins (c06)
----------------------------------

The sign-off of c06 failed the data transition limit at 33 reset pins::

    FAIL  electrical   17 of 19 items passed, 43 s
            fail slew/func/slow_1p08V_125C: 33 pins over; worst
            u_shape.u_copy0.rdata_q[12]$_SDFF_PP0_/RESET_B 1.009 ns (at most 0.8)

Every flop has an asynchronous reset pin that the RTL does not use, so it is
tied high. Timing-driven global placement had put buffers and inverter pairs
behind the tie cells, and one ``sg13g2_buf_1`` drove eight ``RESET_B`` pins
of ``u_shape.u_copy0.rdata_q`` over 624 um of wire, from x = 142 um to
728 um. The flow's own slew reports did not list these pins, seemingly
because its timer takes a tied net for a constant. ``9_detail_place`` now removes every buffer and inverter behind a
tie cell (226 in c07) and gives each pin behind them a tie cell of its own
beside it (1,126 pins).

Trunk nets off the trunk layers (c06)
-------------------------------------

``set_routing_layers -clock Metal4-Metal5`` did not keep the trunk on its
layers. The own trunk check, run afterwards on the c06 database, failed 17 of
76 nets; ten of them had no wire on Metal4 or Metal5 at all::

    clknet_0_clk      clock_trunk  348.2  508.6  855.7  1.1  50.8  FAIL 9.9 um in one piece off Metal4 and Metal5
    _00162_           clock_trunk    0.0    0.0    0.0  0.0  13.2  FAIL no double-width wire on Metal4 Metal5, 9.7 um ...
    clock trunk: 76 nets, 17 failures

The short nets from a clock gate to its first buffer, and some that span two
or three routing cells, were routed on Metal2 and Metal3. From c07 the routing
stages give the trunk nets their layers through the router's own per-net
setting (a hook under ``tools/``). Every trunk net then lies on Metal4 and
Metal5 at 0.40 um, apart from via stacks into pins (at most 2.1 um in one
piece) and tapers at pins (at most 2.5 um), and no wire of another net comes
nearer than 0.44 um.

Results
-------

Sign-off figures are from ``signoff run signoff/epe_channel.toml``; the
clock and trunk figures from ``make channel-signoff-scripts``. Setup is at
``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``, both in mode ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - c06
     - c07
   * - cells without fill
     - 9,948
     - 10,865
   * - cell area, utilization of the die
     - 152,575 um2, 49.3%
     - 157,904 um2, 50.0%
   * - clock buffers, hold buffers
     - 333, 582
     - 323, 605
   * - setup WNS, sign-off
     - +0.638 ns
     - +0.645 ns
   * - hold WNS, sign-off
     - +0.117 ns
     - +0.120 ns
   * - data transition over 0.8 ns
     - 33 pins, worst 1.009 ns
     - none
   * - clock transition, worst of six views
     - 0.190 ns
     - 0.221 ns
   * - trunk nets failing the own check
     - 17 of 76
     - 0 of 75
   * - clock skew, port skew (sign-off)
     - 0.157 ns, 0.092 ns
     - 0.138 ns, 0.074 ns
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - drc, lvs
     - pass, pass
     - pass, pass

The 1,126 new tie cells account for most of the added area. The flow's own
timing of c07 on the extracted parasitics, scaled for each corner as the
sign-off scales them, read +0.643 ns of setup and +0.124 ns of hold.

Own checks
----------

Each check was run once on a bad input and failed:

- the clock transition check on the database of ``9_detail_place``, before
  the tree: 1,105 of 1,152 clock pins over 0.4 ns, worst 4.521 ns at the
  window registers behind one clock gate;
- the trunk check on the c06 database, as above, and in its final form,
  which also measures the gap to other nets, on the database of
  ``11_global_route``, which has no detailed wires (``75 nets, 75
  failures``);
- the picture on a DEF cut off after 3 MB (``ODB-0421``, DEF parser error);
- the GDS merge without the SRAMs' GDS (``cells without layout:
  RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist``);
- the chain check of ``check_floorplan`` on the database of
  ``7_global_place``, before stitching (``4 chains hold 0 of 1127 scan
  flops``).

Sign-off of c07
---------------

The whole sign-off of c07 passed, with the figures recorded in
``runs/signoff.csv``. The GDS is written without time stamps, so that a
rebuild gives the same file as the one signed off::

    PASS  electrical   19 of 19 items passed, 53 s
    PASS  slack        30 of 30 items passed, 53 s
    PASS  clocks       10 of 10 items passed, 76 s
    PASS  routing      6 of 6 items passed, 110 s
    PASS  lvs          11 of 11 items passed, 232 s
    PASS  drc          3 of 3 items passed, 372 s
    SIGNOFF PASS epe_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The workload drew 14.9 mW, with a static drop of 0.04% on each supply. In c06
the testbench's workload had failed on the RTL and on both netlists
(``measured window holds 10 of 2402 cycles``), which failed bench, coverage,
gatesim, mutants, power and ir there. On c07 it passed, after a change of the
test list in the design's description, with the same RTL.

Failed or not checked
---------------------

Nothing failed in the sign-off of c07. The extraction rules hold one nominal
model. The flow repairs on it, and the hand-off SPEF of each corner is that
extraction with its capacitance scaled by 1.12 (slow) and 0.88 (fast), as the
sign-off scales it. The timing views rest on those.

The sign-off's routing check holds nets with a non-default rule to the LEF's
spacing, so the double spacing of the trunk rests on the own trunk check. It
measures the gap from each double-width trunk wire to the wires and supply
shapes of other nets (0.44 um at the nearest, against the rule's 0.42 um),
but leaves via enclosures out. Metal density was not checked. The hold margin of 0.1 ns applies to every endpoint, not
only to the SRAM inputs, and costs 605 hold buffers. No scan shift was
simulated through the chains, and the ECO stage ran only the repairs, with no
functional change.
