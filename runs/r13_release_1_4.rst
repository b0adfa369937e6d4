Release 1.4: revision C signed off
==================================

Run r13 is one ``make signoff THREADS=8 TOP_THREADS=8`` of a clean checkout
of commit 1b57082 with an empty ``build/``, followed on that build by the
release runs of all four configurations (each partition's run ended before
its top's, with the ``--out`` folders side by side), ``make handoff
handoff-check test-handoff-check`` and ``make mask-record MASK_SOURCE="revision
C, run r13"``. The sign-off took 56 minutes.

Verdicts
--------

::

    45 passed, 0 failed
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

Every sign-off figure of the four configurations equals that of the working
build of run p03, whose record rows were renewed before this run, and the
final DEFs are byte-equal to p03's. ``signoff run --record`` of the four
configurations on this build, partition before top, wrote
``runs/signoff.csv`` byte-equal to the committed file. Among the own checks, the partition's
utilization is reported as open at both grades, as listed, and the
equivalence run and its failing case gave:

::

    OPEN: partition utilization 44.9% against 48.0% +- 3.0 (revision C keeps revision B's outline ...)
    OPEN: partition utilization 45.0% against 48.0% +- 3.0 (revision C keeps revision B's outline ...)
    equivalence of rtl with release 1.3: proved for every input sequence from reset (PDR, 98 s)
    test-equiv: the swapped taps fail the check, as they must

Layouts
-------

Final DEFs (SHA-256), also in ``runs/revision_c_layouts.sha256``, and the
per-layer GDS digests of both levels and grades in
``runs/revision_c_masks.csv`` (43 layers in the partition, 48 at the top):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - final DEF
   * - ``epe_channel``
     - ``e9fddc92d96cfd5f58ca3bf6c2b5f5fd3b904cc1a3465e21871ee251421b9558``
   * - ``epe_top``
     - ``d7764637783b040b11cfbe8f04a74aafbed9a29368312dc400e77e22178f1dd6``
   * - ``epe_channel``, 160 MHz
     - ``e2e8bb20f9873088286ef2c14230f18c7ceefbdb628835a8cacf60945e1a8b95``
   * - ``epe_top``, 160 MHz
     - ``617d16e653439f6a6cdf7f08c2412544a947fd19dd0bd5f6d02d35d19d25627e``

Power
-----

mW, the sign-off's figure on the whole workload and ``make power-window`` on
the run words alone, against release 1.3's function before the power changes
(run p00, run record p01).

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 16 10

   * - level, grade
     - p00 whole
     - r13 whole
     - p00 run words
     - r13 run words
     - goal
   * - partition, 140 MHz
     - 15.003
     - 11.430
     - 23.097
     - 18.367
     - 13.0
   * - block, 140 MHz
     - 102.956
     - 89.337
     - 137.353
     - 119.214
     - 96.0
   * - partition, 160 MHz
     - 17.237
     - 13.062
     - 26.549
     - 20.935
     - 14.7
   * - block, 160 MHz
     - 119.294
     - 102.322
     - 159.019
     - 136.341
     - 110.0

The partition's largest registers at 140 MHz are now ``carry_q`` (0.938
mW), ``out_q`` (0.830), ``window0_taps_q`` (0.387), the copy 0 output
register (0.321), ``window1_taps_q`` (0.198) and ``tw_data_q`` (0.172); the
window registers of p00 drew 2.623 mW. The whole-run power of the window
simulation came within 0.23% of the sign-off's at every level.

Worst paths at 160 MHz
----------------------

Setup at 6.250 ns, slow corner, with the derates, from the sign-off's
timing report of the partition:

::

    +0.182 ns  u_desc.u_bank0.rdata_q  <- u_desc.u_bank0.u_ram/A_DOUT
    +0.200 ns  u_shape.u_copy1.rdata_q <- u_shape.u_copy1.u_ram/A_DOUT
    +0.204 ns  u_shape.u_copy0.rdata_q <- u_shape.u_copy0.u_ram/A_DOUT
    +0.237 ns  u_desc.u_bank1.rdata_q  <- u_desc.u_bank1.u_ram/A_DOUT
    +0.442 ns  u_merge.carry_q         <- u_merge.carry_q
    +0.602 ns  u_merge.out_q           <- u_merge.window_rise_q
    +0.709 ns  u_merge.carry_q         <- u_merge.window0_group_q

The flat die reads +0.183 ns of setup and +0.109 ns of hold at 160 MHz, and
+0.793 ns and +0.125 ns at 140 MHz.

Hand-off
--------

``make handoff`` wrote 25 files and a manifest into each of
``build/handoff`` and ``build/g160/handoff``. ``make handoff-check`` read
each level's ports through its own timing view within 18 ps of the layout
and its hand-off SPEF equal to the sign-off's, and the spare lists equal to
the layouts; ``make test-handoff-check`` failed both checks on their wrong
inputs.

Release 1.3 rebuilt
-------------------

``make ci`` in a fresh clone of commit 3424c3e, in a folder apart from the
working checkout, passed all 14 steps in 12 min 34 s, with the lock check
not applicable there, so release 1.3's own testbench was not compared with
revision C's. Its ``make signoff`` was not run again.

CI
--

``.ci/run`` on a fresh clone of 1b57082 with an empty home passed all 11
steps in 4 min 22 s.

Failed or unchecked
-------------------

The partition's utilization of 44.5% at scan stitching and 44.9% placed is
below the floorplan band of 48% +- 3 and stays open (design review, P6).
The equivalence run holds the SRAMs' accesses equal and takes clock gates as
ideal enables. The power of the run words is taken without cell delays. The
release runs leave out the kit's extra DRC rules above 10,000 cells, which
passed in ``make signoff``.
