Runs
====

Runs of the partition flow of ``epe_channel``, judged at placement. Setup is
timed at ``slow_1p08V_125C`` in mode ``func`` with 5% OCV, the aging derate
(late cells 1.1025) and 0.2 ns of uncertainty, hold at ``fast_1p32V_m40C``
with 0.05 ns, both on ideal clocks and on wires estimated from the placement.
The overflow is that of a global route run by hand on the placed database,
since the flow has no routing stage yet, and no run has a DRC count.
Area is that of the cells and the four SRAMs, with the utilization of the core
in brackets.

.. list-table::
   :header-rows: 1
   :widths: 6 16 12 8 6 8 8 7 15 14

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - c01
     - stand-in, 5,694 cells
     - timing at placement
     - +0.584
     - 0
     - -0.130
     - not run
     - not run
     - 366,620 (36%)
     -
   * - c02
     - channel RTL, 7,355 cells
     - timing at placement
     - +0.709
     - 0
     - -0.150
     - not run
     - not run
     - 382,819 (38.2%)
     - c02_outline
   * - c03
     - channel RTL, 7,355 cells
     - timing at placement
     - +0.724
     - 0
     - -0.166
     - 0
     - not run
     - 382,014 (47.8%)
     - c02_outline
   * - c04
     - four faulty copies
     - stopped as meant
     -
     -
     -
     -
     -
     -
     - c04_faults
   * - c05
     - channel RTL, 7,427 cells
     - timing at placement
     - +0.762
     - 0
     - -0.203
     - 0
     - not run
     - 384,668 (48.0%)
     - c05_placed
   * - c06
     - channel RTL, 7,423 cells
     - partition GDS
     - +0.638
     - 0
     - +0.117
     - 0
     - 0
     - 395,190 (49.3%)
     - c06_routed
   * - c07
     - channel RTL, 7,423 cells
     - partition GDS
     - +0.645
     - 0
     - +0.120
     - 0
     - 0
     - 400,519 (50.0%)
     - c06_routed
   * - c08
     - channel RTL, 7,423 cells, gated scan outputs
     - partition sign-off, PASS
     - +0.655
     - 0
     - +0.118
     - 0
     - 0
     - 400,249 (50.0%)
     - c08_scan_out_gating
   * - c09
     - channel RTL, 7,423 cells, ``scan_en`` timed in mode shift
     - partition sign-off, all passed but the record
     - +0.654
     - 0
     - +0.122
     - 0
     - 0
     - not kept
     - c10_scan_enable
   * - c10
     - as c09, LEF via resistance, final parasitics as the sign-off's
     - partition sign-off, PASS
     - +0.670
     - 0
     - +0.115
     - 0
     - 0
     - 401,461 (50.1%)
     - c10_scan_enable
   * - t01
     - top, trial netlist, stand-in views
     - top placement
     - +1.280
     - 0
     - not judged
     - not run
     - not run
     -
     - t01_top_floorplan
   * - t02
     - top RTL, 4,384 cells, stand-in views
     - top placement
     - +0.600
     - 0
     - not judged
     - not run
     - not run
     -
     - t01_top_floorplan
   * - t03
     - top RTL, 4,384 cells, c05 views
     - top placement
     - +1.884
     - 0
     - +0.147
     - 49,178
     - not run
     - 221,945 (21.3%)
     - t05_spine_congestion
   * - t04
     - top RTL, 4,384 cells, c05 views
     - top placement
     - +1.915
     - 0
     - +0.147
     - 20,519
     - not run
     - not kept
     - t05_spine_congestion
   * - t05
     - top RTL, 4,384 cells, c05 views
     - top placement
     - +2.293
     - 0
     - +0.087
     - 94
     - not run
     - 223,033 (21.4%)
     - t05_spine_congestion
   * - t06
     - top RTL, 4,384 cells, c05 views
     - top placement
     - +2.392
     - 0
     - +0.087
     - 3,195 (2)
     - not run
     - not kept
     - t06_band_edges
   * - t07
     - top RTL, 4,384 cells, routed partition views
     - global route
     - +2.093
     - 0
     - +0.085
     - 3
     - not run
     - not kept
     - t06_band_edges
   * - t08
     - top RTL, 4,384 cells, routed partition views
     - top GDS
     - +1.499
     - 0
     - +0.120
     - 0
     - 0
     - 232,073 (22.3%)
     - t08_top_routed
   * - t09
     - top RTL, 4,380 cells, rerouted partition views
     - top sign-off, PASS
     - +2.265
     - 0
     - +0.071
     - 0
     - 0
     - 237,568 (22.8%)
     - t09_top_signoff
   * - t10
     - top RTL, 4,380 cells, c08 views, gated scan outputs
     - top sign-off, PASS
     - +2.220
     - 0
     - +0.041
     - 0
     - 0
     - 232,782 (22.3%)
     - c08_scan_out_gating
   * - t11
     - top RTL, c09 views, port bands on one branch each
     - top timing and clocks of the sign-off, passed
     - +2.314
     - 0
     - +0.103
     - 0
     - 0
     - not kept
     - t12_band_clocks
   * - t12
     - as t11, c10 views, LEF via resistance
     - top sign-off, all passed but levels and record
     - +2.325
     - 0
     - +0.133
     - 0
     - 0
     - 233,629 (22.4%)
     - t12_band_clocks
   * - t13
     - as t12, diodes from the top's repair
     - top sign-off, all passed but levels and record
     - +2.325
     - 0
     - +0.133
     - 0
     - 0
     - 228,518 (21.9%)
     - t14_top_checks
   * - t14
     - as t13, scan-port buffers in the bands
     - top sign-off, PASS
     - +2.225
     - 0
     - +0.137
     - 0
     - 0
     - 229,115 (21.9%)
     - t14_top_checks
   * - t15
     - as t14, root clock buffer under the clk pin (release 1.0)
     - top sign-off and release, PASS
     - +2.220
     - 0
     - +0.136
     - 0
     - 0
     - 230,075 (22.0%)
     - r03_release
   * - g01
     - release 1.0 layouts, constraints at 6.250 ns
     - timing only, SRAM reads fail
     - -0.223
     - -25.9
     - +0.115
     - 0
     - 0
     - as c10 and t15
     - g01_grade_paths
   * - g02
     - 160 MHz grade, both levels, SRAM clocks advanced
     - both levels' sign-off, PASS
     - +0.180 / +1.047
     - 0
     - +0.113 / +0.142
     - 0
     - 0
     - 156,751 (48.9%) partition
     - g02_grade_signoff
   * - g03
     - as g02, skew bound 0.0875 ns for the grade
     - partition sign-off, fanout fails; not taken
     - +0.212
     - 0
     - +0.102
     - 0
     - 0
     - not kept
     - g02_grade_signoff
   * - e03
     - release 1.2 partition, short-pulse ECO, reset and scan enable from the registers' own nets
     - partition sign-off, fanout and frozen fail
     - +0.660
     - 0
     - +0.129
     - 0
     - 0
     - 166,001 (51.0%)
     - e03_short_pulse_eco
   * - e04
     - as e03, reset and scan enable from tree nets with room, both grades
     - partitions PASS, tops OPEN (frozen, tool)
     - +0.660 / +0.207
     - 0
     - +0.129 / +0.102
     - 0
     - 0
     - 166,001 (51.0%) at 140 MHz
     - e03_short_pulse_eco
   * - p00
     - release 1.3's function in the RTL, 7,458 cells
     - partitions, sign-off power and slack
     - +0.659 / +0.184
     - 0
     - +0.116 / +0.114
     - 1 / 8
     - 0
     - not taken
     - p01_power_steps
   * - p01
     - p00 with the compact windows
     - partitions, sign-off power and slack
     - +0.682 / +0.173
     - 0
     - +0.122 / +0.114
     - 9 / 2
     - 0
     - not taken
     - p01_power_steps
   * - p02
     - p01 with the copies' own gates
     - partitions, sign-off power and slack
     - +0.788 / +0.167
     - 0
     - +0.104 / +0.116
     - 4 / 1
     - 0
     - not taken
     - p01_power_steps
   * - p03
     - revision C, 5,550 cells
     - both levels, whole sign-off; record rows renewed
     - +0.794 / +0.182
     - 0
     - +0.114 / +0.109
     - 1 / 4
     - 0
     - 126,502 (46.1%) at 140 MHz
     - p01_power_steps
   * - r13
     - revision C, clean checkout of 1b57082
     - both levels of both grades, SIGNOFF PASS and release runs PASS
     - +0.794 / +0.182
     - 0
     - +0.114 / +0.109
     - 1 / 4
     - 0
     - 126,502 (46.1%) at 140 MHz
     - r13_release_1_4
   * - d01
     - revision D's outline, 187 rows, revision C's unit spare places
     - placement at both grades
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 116,835 (47.98%) placed at 140 MHz
     - r14_release_1_5
   * - d02
     - revision D, unit spare places from d01
     - both levels of both grades, whole sign-off; record rows renewed
     - +0.854 / +0.193
     - 0
     - +0.120 / +0.123
     - 5 / 1
     - 0
     - 125,174 (49.09%) at 140 MHz
     - r14_release_1_5
   * - r14
     - revision D, clean checkout of e607305
     - both levels of both grades, SIGNOFF PASS and release runs PASS
     - +0.854 / +0.193
     - 0
     - +0.120 / +0.123
     - 5 / 1
     - 0
     - 125,174 (49.09%) at 140 MHz
     - r14_release_1_5
   * - d03
     - revision E: revision D's partition, the top routed again with the
       trunk rule into the partitions' ``clk`` pins
     - both levels of both grades, whole sign-off; record rows renewed
     - +0.854 / +0.193
     - 0
     - +0.120 / +0.123
     - 5 / 1
     - 0
     - 125,174 (49.09%) at 140 MHz
     - r15_release_1_6
   * - r15
     - revision E, clean checkout of 869d6ab
     - both levels of both grades, SIGNOFF PASS and release runs PASS
     - +0.854 / +0.193
     - 0
     - +0.120 / +0.123
     - 5 / 1
     - 0
     - 125,174 (49.09%) at 140 MHz
     - r15_release_1_6

g01 to g03 are runs of the 160 MHz grade, timed at 6.250 ns; where two
figures stand, the first is the partition's and the second the top's. e03
and e04 are runs of release 1.3's metal-only ECO on release 1.2's final
partition. Their ECO routes only the changed nets, so their overflow is that
of the incremental route, and where two figures stand the first is the 140
MHz ECO's and the second the 160 MHz ECO's.

p00 to p03 are the builds of revision C's power steps, each at both grades,
and r13 the clean run of revision C; d01 and d02 are the working builds of
revision D's outline and r14 its clean run; d03 is the working build of
revision E, whose partition is revision D's, and r15 its clean run;
where two figures stand, the first is the 140 MHz partition's and the second
the 160 MHz partition's, and the overflow is that of the partition's own
global route, which detailed routing cleared.

From c06 on, the partition is routed. Its WNS and hold are the sign-off's on
the extracted layout with propagated clocks, the overflow is that of the
flow's own global route, and the DRC count is the router's, with the
sign-off's drc passed as well.

c01 ran a stand-in with the partition's ports and SRAMs, built under
``build/f1`` before the RTL arrived, to bring every stage up end to end. Its
figures say nothing of the design.

t01 to t05 are runs of the top's flow. Their area is that of the top's own
cells, with the utilization of the spine's rows in brackets, and their trial
global route takes the platform's layer adjustment of 0.05.

From t06 on, the overflow is that of a global route with the top's
adjustments (0.40 on Metal2, 0.30 on Metal3 and 0.15 above). The first figure
of t06 was taken with the partition's adjustments and the one in brackets
with the top's. The DRC count is the router's, and the timing of t08 and t09 that of
the sign-off on the routed top.

Records of other kinds:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - record
     - content
   * - s01_taps
     - synthesized size of the partition at each ``TAPS`` value
   * - v01_scan_shift
     - scan shift through every chain of both levels
   * - v02_four_state_reset
     - four-state reset runs of the RTL and the routed netlists
   * - r01_end_of_life
     - end-of-life timing of every mode and corner, and the clock trunk reports
   * - r02_clean_signoff
     - ``make signoff`` from a clean checkout, both levels SIGNOFF PASS
   * - c10_scan_enable
     - ``scan_en`` timed in mode shift, worst paths before and after
   * - t12_band_clocks
     - cause and fix of the top's thin hold and port-register margins
   * - t14_top_checks
     - the kit's extra DRC rules, the strict antenna reading and the density
       rules at the top; diodes from the top's repair
   * - h01_handoff
     - the hand-off views of both levels, checked against the layout
   * - r03_release
     - release 1.0: ``make signoff`` and ``make handoff`` from a clean
       checkout, and the release runs of both levels
   * - g01_grade_paths
     - release 1.0 timed at 6.250 ns: the failing and near endpoints by group
   * - g02_grade_signoff
     - the 160 MHz grade: SRAM clock schedule, trunk spacing in the ECO stage,
       both levels signed off
   * - r04_release
     - release 1.1: release 1.0 rebuilt unchanged and the 160 MHz grade, from
       one clean ``make signoff``, with the hand-off and release runs of all
       four configurations (runs r04 and r06), and the rebuild of run r07
   * - e01_spares
     - spare clusters at both levels of both grades: places, reach, timing
       before and after, and the partition's sign-off
   * - e02_fill
     - fill of both levels: density of the merged die before and after, the
       filler-rule and window failures on the way, the Activ budget and the
       slack with fill
   * - r08_release
     - release 1.2, base revision B of both grades: ``make signoff`` from a
       clean checkout with the record renewed, the antenna diodes of the 160
       MHz top, the hand-off and the release runs of all four configurations
   * - r09_clean_signoff
     - release 1.2: one ``make signoff`` from a clean checkout of the final
       commit, all four configurations SIGNOFF PASS, with the release runs
       and the hand-off on that build
   * - e03_short_pulse_eco
     - release 1.3's metal-only ECO of both grades: the mapping onto the
       spare clusters, the fanout and frozen failures on the way, the own
       checks taught to the used spares, and the figures before and after
   * - r10_release_1_3
     - release 1.3: one ``make signoff`` of all eight configurations from a
       clean checkout, the ECO's release runs and both hand-offs
   * - s02_eco_signoff_rows
     - the ECO tops' frozen rows tried again, why run r10's first top release
       run failed four more checks, the early runs of the ECO
       configurations and the first runs of the directed packet testbench
   * - r11_clean_signoff
     - release 1.3 with the ECO's early step: one ``make signoff`` of all eight
       configurations from a clean checkout (80 steps), the ECO's release runs
       in order, partition before top, and both hand-offs
   * - r12_release_1_3
     - release 1.3 signed off: the ECO tops without a frozen table, one
       ``make signoff`` of all eight configurations from a clean checkout
       (81 steps, all SIGNOFF PASS), the ECO's four release runs, the ECO
       tops' record rows and both hand-offs
   * - p01_power_steps
     - revision C's power steps p00 to p03 at both grades: power by cell
       class for the whole run and the run words, the 160 MHz paths, the
       utilization and the Activ budget
   * - r13_release_1_4
     - release 1.4, revision C signed off: one ``make signoff`` of a clean
       checkout (45 steps, all four SIGNOFF PASS), the four release runs, the
       record rows, both hand-offs, the recorded DEF hashes and mask digests,
       the power before and after, and the rebuild of release 1.3 in a fresh
       clone
   * - r14_release_1_5
     - release 1.5, revision D signed off: the outline derived and judged at
       placement and global route (d01, d02), one ``make signoff`` of a
       clean checkout (all four SIGNOFF PASS), the four release runs, the
       record rows, both hand-offs, the recorded DEF hashes and mask
       digests, utilization by stage and grade, power against release 1.4,
       the 160 MHz paths, and the rebuild of release 1.4 in a fresh clone
   * - r15_release_1_6
     - release 1.6, revision E signed off: the trunk report on release 1.5's
       tops and on revision E's, the hand-off SDC references before and
       after, run d03's failed first sign-off, one ``make signoff`` of a
       clean checkout (all four SIGNOFF PASS), the four release runs, the
       record rows, both hand-offs, the recorded DEF hashes and mask
       digests, power against release 1.5, a traced reset, and the rebuild
       of release 1.5 in a fresh clone
