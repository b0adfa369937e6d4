Release 1.5: revision D signed off
==================================

Revision D is revision C's RTL (frozen at e699f26) on a partition outline
refit to 48% utilization and a die shrunk with it. Runs d01 and d02 are
working builds of the refit; run r14 is one ``make signoff THREADS=8
TOP_THREADS=8`` of a clean checkout of commit e607305 with an empty
``build/``, followed on that build by the release runs of all four
configurations (each partition's run ended before its top's, with the
``--out`` folders side by side), ``make handoff handoff-check
test-handoff-check`` and ``make mask-record MASK_SOURCE="revision D, run
r14"``. The sign-off took 55 minutes 34 seconds.

Outline
-------

The row count was derived from run r13's recorded areas (specification,
Floorplan): 187 rows give 47.99% and 48.10% placed with spares at 140 and
160 MHz, 186 rows 48.25% and 48.36%, 188 rows 47.74% and 47.85%. Run d01
placed revision C's RTL at 187 rows (1,059.84 x 706.86 um) at both grades
with revision C's unit spare places, and read 47.98% and 48.07% placed with
spares. Its mean register places gave the unit places of revision D, the
mean of both grades:

::

    unit      registers  140 MHz (um)      160 MHz (um)      place (um)
    u_edge           57  (958.2, 523.0)    (965.8, 518.2)    (962, 521), two clusters
    u_timing         26  (827.8, 483.0)    (799.0, 493.0)    (813, 488)
    u_merge         420  (797.3, 309.0)    (776.3, 314.9)    (787, 312)

Run d02 placed, routed and signed off both levels of both grades with those
places, in the working build. It was judged at placement and global route
before its results were taken:

- utilization at placement with spares 47.97% and 48.10%, within 48 +- 0.5,
  and 47.54% and 47.58% at scan stitching;
- the partition's global route left 5 and 1 tracks of overflow on single
  gcell edges after its passes, none of them short of tracks, tightest area
  86% of what detailed routing can fill at both grades (revision C in run
  r13: 1 and 4 tracks, 91% and 88%); detailed routing ended with 0
  violations;
- the top's global route left 1 track at both grades, tightest 93% (98% in
  run r13); its hold after global route read +0.108 and +0.128 ns on the
  flow's estimate (+0.081 and +0.106 ns in run r13);
- the partition's picture shows the logic in the half next to the spine and
  the pins on 425 um of its east edge; the 160 MHz paths are below.

Its first ``make signoff`` (before the record rows were renewed) failed the
sign-off's record item at the partition, on the new core and die areas and
wire length, as it must, and was stopped at the top's sign-off. ``make signoff SIGNOFF_ARGS=--record`` then gave
SIGNOFF PASS at all four and renewed the rows; one own step failed there,
``test-port-registers`` (Failed or unchecked, below), and was mended before
run r14. Run d02 also showed that the power window's comparison read the
sign-off's ``report.json`` without keying on it, which the content key now
holds.

Verdicts of run r14
-------------------

::

    52 passed, 0 failed
    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults

The release runs (``signoff run --release``):

::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults

The two grades ran side by side with 4 cores each, each partition's run
ended before its top's started, in 12 min 18 s in all.

Every sign-off figure of the four configurations equals that of run d02,
whose record rows were renewed before this run, and the final DEFs are
byte-equal to d02's. ``signoff run --record`` of the four configurations on
this build, partition before top, wrote ``runs/signoff.csv`` byte-equal to
the committed file. The own checks gave, among others:

::

    pass: utilization 47.54% at scan stitching against 48.00% +- 3.00 (cells 113531 um2, macros 242615 um2, ...)
    pass: utilization 47.58% at scan stitching against 48.00% +- 3.00 (cells 113797 um2, macros 242615 um2, ...)
    pass: partition utilization 47.97% at placement with spares against 48.00% +- 0.50 (cells 116764 um2, macros 242615 um2)
    pass: partition utilization 48.10% at placement with spares against 48.00% +- 0.50 (cells 117755 um2, macros 242615 um2)
    test-open-items: the empty list passes; a listed passing item, an unknown name and the band moved by one point fail
    test-utilization-placed: the band moved by one point past the figure fails
    spares: unit cluster 16 of u_edge at (961.9, 519.8) um, 6.2 um from the mean of its 57 registers at (961.4, 525.9), at most 60
    spares: unit cluster 17 of u_edge at (961.9, 508.4) um, 17.5 um from the mean of its 57 registers at (961.4, 525.9), at most 60
    spares: unit cluster 18 of u_timing at (813.1, 489.5) um, 10.9 um from the mean of its 26 registers at (823.5, 492.9), at most 60
    spares: unit cluster 19 of u_merge at (787.2, 311.9) um, 11.4 um from the mean of its 420 registers at (798.6, 312.4), at most 60
    (160 MHz: 1.5, 9.9, 15.0 and 0.9 um)
    test-port-registers: pass, the check fails on the slowed clock leaf, worst at u_merge.out_run_q$_SDFF_PP0_
    test-power-rerun: a copy and touched inputs rerun nothing; a changed report reruns the comparison alone
    equivalence of rtl with release 1.3: proved for every input sequence from reset (PDR, 80 s)
    test-equiv: the swapped taps fail the check, as they must

The own checks' open list names no item, and no floorplan check printed
an ``OPEN:`` line.

Utilization by stage and grade
------------------------------

Cells and SRAMs (242,615 um2) over the core of 749,159 um2, filler and decap
cells aside:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - 140 MHz
     - 160 MHz
     - band
   * - scan stitching
     - 47.54% (113,531 um2 of cells)
     - 47.58% (113,797 um2)
     - 48 +- 3
   * - placement with spares
     - 47.97% (116,764 um2)
     - 48.10% (117,755 um2)
     - 48 +- 0.5
   * - routed, final layout
     - 49.09% (125,174 um2)
     - 49.07% (125,010 um2)
     - reported

Layouts
-------

Final DEFs (SHA-256), also in ``runs/revision_d_layouts.sha256``, and the
per-layer GDS digests of both levels and grades in
``runs/revision_d_masks.csv``, beside revision C's records:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - final DEF
   * - ``epe_channel``
     - ``145f4c4eeb692c3f4711f74b49a57dfb495731cbf4f75f2b61690dc2a37ddc55``
   * - ``epe_top``
     - ``bfae63b190e352c0f5e7cc1982ec9acb854a75e58829009a4ac3796aef55ebbd``
   * - ``epe_channel``, 160 MHz
     - ``2875f5ad4009dbb1e93cfe971593f8c03c7b9a8eb57645122552144dbabefa1a``
   * - ``epe_top``, 160 MHz
     - ``a3cc99ad42bf07eb166d530fe26e12139a487e5aca3be598d053b3618e7115e7``

The partition is 1,059.84 x 706.86 um, its signal pins on y = 140.70 to
566.16 um of the spine edge and ``clk`` at y = 353.64 um; the top places the
partitions at y = 15.12 and 742.14 um in a die of 2,859.84 x 1,464.12 um. The
top's north band lies at y 1,283.6 to 1,459.1 um, its control band at 1,118.0
to 1,283.6 um, beside the north partitions' inputs (1,097.9 to 1,308.3 um),
and its south band at 7.6 to 289.9 um. Pictures: ``r14_top_release.png``
and ``r14_channel_release.png``.

Power against release 1.4
-------------------------

mW, the sign-off's figure on the whole workload and ``make power-window`` on
the run words alone, against release 1.4 (run r13):

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 16 10

   * - level, grade
     - r13 whole
     - r14 whole
     - r13 run words
     - r14 run words
     - goal
   * - partition, 140 MHz
     - 11.430
     - 11.285
     - 18.367
     - 18.172
     - 13.0
   * - top, own cells, 140 MHz
     - 43.616
     - 42.236
     - 45.747
     - 44.183
     -
   * - block, 140 MHz
     - 89.337
     - 87.377
     - 119.214
     - 116.872
     - 96.0
   * - partition, 160 MHz
     - 13.062
     - 13.048
     - 20.935
     - 20.924
     - 14.7
   * - top, own cells, 160 MHz
     - 50.076
     - 49.716
     - 52.603
     - 52.171
     -
   * - block, 160 MHz
     - 102.322
     - 101.910
     - 136.341
     - 135.869
     - 110.0

Every level is lower than in release 1.4, whole run and run words. The whole
run of the window simulation came within 0.23% of the sign-off's at every
level.

Worst paths at 160 MHz
----------------------

Setup at 6.250 ns, slow corner, with the derates, the worst endpoint of each
register pair in the sign-off's timing of the partition:

::

    +0.193 ns  u_desc.u_bank1.rdata_q  <- u_desc.u_bank1.u_ram
    +0.212 ns  u_desc.u_bank0.rdata_q  <- u_desc.u_bank0.u_ram
    +0.261 ns  u_shape.u_copy0.rdata_q <- u_shape.u_copy0.u_ram
    +0.265 ns  u_shape.u_copy1.rdata_q <- u_shape.u_copy1.u_ram
    +0.454 ns  u_merge.out_q           <- u_merge.window0_group_q
    +0.518 ns  u_merge.carry_q         <- u_merge.window0_group_q
    +0.645 ns  u_merge.out_q           <- u_merge.window0_mask_q
    +0.679 ns  u_merge.carry_q         <- u_merge.carry_q
    +0.772 ns  u_merge.out_q           <- u_merge.window_rise_q

The flat die reads +0.192 ns of setup and +0.123 ns of hold at 160 MHz, and
+0.853 ns and +0.124 ns at 140 MHz. The SRAM clock schedule of the grade was
made again for revision D's tree (specification, 160 MHz grade).

Hand-off
--------

``make handoff`` wrote 25 files and a manifest into each of
``build/handoff`` and ``build/g160/handoff``. ``make handoff-check`` read
each level's ports through its own timing view within 25 ps of the layout
(worst: the partition at 140 MHz, slow corner) and the slack and TNS through
its hand-off SPEF equal to the layout's at every mode and corner, and found
the spare lists (540 partition and 486 top spares) equal to the layouts;
``make test-handoff-check`` failed both checks on their wrong inputs. The
top's abstract keeps every pin's x place of revision C; its north pins lie
98.28 um lower with the die's north edge.

Power window on content
-----------------------

``make test-power-rerun`` (a step of ``make signoff``) copies the power
window's outputs and the layout files it reads with their dates, and
requires a call on the copy to rerun nothing, a call with every input
touched to rerun nothing, and a call with two lines of the partition's
sign-off instance report swapped (the same figures in other bytes) to rerun
the comparison alone. It passed in the working build and in run r14. Run
once in the working build with the keys holding the inputs' paths again (a
copy of ``power.mk`` with ``cut`` taken out of the key), it failed as the
copy reran a step ("test-power-rerun: the copy reran a step"); that run
rewrote the working build's keys, so its power window ran again there, with
the same figures. Its first try had stopped in the comparison, which read
the sign-off's ``report.json`` beside the instance report without keying on
it; the key now holds it.

Release 1.4 rebuilt
-------------------

``make ci`` in a fresh clone of commit 538b9d6, in a folder apart from the
working checkout, passed all 11 steps in 4 min 6 s, with the lock check not
applicable there, so release 1.4's limits and testbench were not compared
with the lock, which now holds revision D's outline. Its ``make signoff``
was not run again.

CI
--

``.ci/run`` on a fresh clone with an empty home passed all 11 steps in 4 min
46 s at e607305, in 4 min 40 s at 2692963 (the commit in which the outline,
the emptied open list and the new test of the list land together, design
review D1), and in 4 min 47 s at 87afbea, whose later commits change
records and documents.

Failed or unchecked
-------------------

- ``test-port-registers`` failed in run d02: the check failed on its bad
  input (a clock leaf slowed 4000 times) as it must, but named the ``sh_run``
  register as the worst, which revision D's tree hangs on the same leaf as
  the ``sh_err`` register that the test named. The test now takes the
  slowed leaf's registers from the case and requires the worst to be one of
  them.
- The release runs leave out the kit's extra DRC rules above 10,000 cells,
  which passed in ``make signoff``.
- The equivalence run holds the SRAMs' accesses equal and takes clock gates
  as ideal enables. The power of the run words is taken without cell delays.
