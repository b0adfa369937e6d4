e01: spare clusters at both levels
==================================

Spare clusters (specification, Spare cells) were added to both levels of both
grades and the layouts rebuilt from the floorplan, on the RTL and netlists of
release 1.1. The clusters are placed in the power-grid stage, before global
placement, FIXED and ``dont_touch``. Both grades give the same clusters, since
the floorplan and the grid stage are the same.

Cause and fix
-------------

A metal-only fix near the edge extractor of about 4 flops and 20 to 40 gates
must be buildable from spares, and no cell may lie farther from a complete
cluster than 150 um in the partition and 200 um at the top. The grid stage of
each level now places a grid of clusters and, in the partition, four more at
the mean register places of the release layout. Two of those were taken by
the grid cluster at the edge extractor and moved to the nearest free place
(``build/epe_channel/6_grid/spares.rpt``)::

    cluster  place                 target            placed    moved
    15       grid         927.36   562.27   927.36   561.33     0.94
    16       u_edge       940.00   567.00   939.84   572.67     5.67  moved, the place was taken
    17       u_edge       940.00   567.00   939.84   549.99    17.01  moved, the place was taken
    18       u_timing     817.00   533.00   816.96   534.87     1.87
    19       u_merge      753.00   323.00   753.12   323.19     0.22

Three steps would have broken on the spares, and now pass over cells named
``spare_*``. The partition's tie repair would have removed the spare inverter
and buffer as cells of a tie chain. ``check_setup`` listed the 40 spare flops'
clock pins as unclocked, which stopped the placement stages. The SRAM clock
schedule's register mean would have taken their missing arrival. The
stitching at both levels leaves them off the chains. Three own checks also
tripped over them on the first build and now leave them out: the floorplan
check (``FAIL: 40 scan enables not driven from scan_en``), the scan tracer
(``ERROR spare_09_flop1: on no chain``) and the port-register check
(``no rising arrival of clk at spare_00_flop0/CLK``).

The first top built with spares failed the sign-off's clock transition at the
typical corner::

    fail slew/func/typ_1p20V_25C: 165.61 ps (at most 150), u_bus.north_q[697]$_DFF_P_/CLK; 72 of 2501 pins over

While any register is off the clock, the tree builder puts none of its new
buffers into the port bands' groups. The legalizer then kept the 131 buffers
of the north band's tree out of the bands, on the row below the control band,
up to 330 um from their registers (``largest slew at a register 291.8 ps, wire
86670 um``, against 153.8 ps and 44,596 um without spares). Moving the spare
flops elsewhere, lifting ``dont_touch`` or adding them to the bands changed
nothing, and taking all of them out mended it. The top's clock tree stage now
takes the spare flops out for ``clock_tree_synthesis`` and creates them again
at their fixed places on their tie nets (``largest slew at a register 142.5
ps, wire 42283 um``). The partition has no groups, and its tree was not
affected. The tool notes' warning that a ``dont_touch`` spare flop stops the
tree builder (ODB-0370) was not met, since the flops' clock pins are on tie
nets.

Results
-------

The spare check (``make spare-check``) on the final layouts of release 1.0::

    spares: 20 clusters, 20 complete, 540 cells of 6785.9 um2; utilization 51.00% with the spares, 50.15% without; worst reach 145.6 um of 150 (FILLER_0_1652 to cluster 02); 0 failures
    spares: 18 clusters, 18 complete, 486 cells of 6107.3 um2; utilization 77.89% with the spares, 77.76% without; worst reach 171.3 um of 200 (FILLER_0_2728 to cluster 00); 0 failures

The grade gives the same counts and reach, with 50.67% and 49.82% in the
partition and 77.93% and 77.79% at the top.

Timing is that of each flow's final reports, on the extracted parasitics of
the routed layout, before the spares (the build of release 1.1) and after.
The figures in brackets are the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - 140 MHz before
     - 140 MHz after
     - 160 MHz before
     - 160 MHz after
   * - partition setup, slow, func
     - +0.669 ns
     - +0.660 ns (+0.660)
     - +0.175 ns
     - +0.206 ns (+0.207)
   * - partition hold, fast
     - +0.107 ns
     - +0.129 ns (+0.129)
     - +0.114 ns
     - +0.098 ns (+0.114)
   * - top setup, slow, func
     - +2.096 ns
     - +2.304 ns (+2.353)
     - +1.046 ns
     - +1.195 ns (+1.325)
   * - top hold, fast, func
     - +0.070 ns
     - +0.131 ns (+0.131)
     - +0.073 ns
     - +0.117 ns (+0.117)
   * - top clock transition at typ (sign-off)
     - 91.1 ps
     - 92.7 ps
     - 86.6 ps
     - 88.4 ps
   * - partition utilization at placement (own check)
     - 48.8%
     - 49.8%
     -
     - 49.7%
   * - spare clusters and cells, partition / top
     -
     - 20, 540 / 18, 486
     -
     - 20, 540 / 18, 486
   * - worst reach, partition / top
     -
     - 145.6 / 171.3 um
     -
     - 145.6 / 171.3 um

No transition, capacitance or fanout limit is broken in the final reports of
either level or grade. The equivalence proofs of ``8_scan_chains``,
``9_detail_place`` and the final netlist pass for both grades, the chains hold
1,127 flops in the partition and 7,009 in the whole chip as before, and the
scan shift and four-state runs pass on both grades' routed netlists. The
partition's floorplan check, clock transition, SRAM clock and trunk reports
pass, as do the top's channel, utilization and trunk checks. ``make
test-spare-check`` passes on both grades, and the hand-off lists of both
grades equal the spares of their layouts (540 and 486 lines). The hand-off
views pass the view check of both grades, and the partition's hand-off
parasitics equal the sign-off's at the fast corner (worst hold +0.1288 ns
both).

The whole sign-off of the 140 MHz partition (``build/signoff_spares/``)
passes every check but ``record``::

    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 1.66e+05, recorded as 1.5884e+05 (within 3.18e+03)
    SIGNOFF FAIL epe_channel (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The cell area rose by 4.5% against the 2% that ``record`` allows, of which
the spares are 6,786 um2. The top and the grade's partition were run with
``--only structure,equiv,rtl,placement,slack,clocks,electrical,constrained,sdc``,
and every one of those checks passes at all three. Their cell areas lie 2.4%
(top), 4.2% (grade's partition) and 2.7% (grade's top) above the recorded
ones.

Not run
-------

- The whole sign-off of the top and of both levels of the grade, and with it
  the flat timing, the port-register check, the IR split, the end-of-life
  report and the strict antenna reading, which read those runs.
- ``runs/signoff.csv`` was not renewed. Every configuration's ``record``
  check will fail on the cell area until the four sign-offs are run with
  ``--record``.
- The parasitics check of the hand-off at the slow corner and at the top,
  which needs those sign-offs.
