Release 1.6: revision E signed off
==================================

Revision E keeps revision D's partition, layout included, and routes the top
again with the net into each partition's ``clk`` pin on the clock trunk rule.
The partition's hand-off SDCs are written on the routed layout's slow
parasitics. Run d03 is the working build; run r15 is one ``make signoff
THREADS=8 TOP_THREADS=8`` of a clean checkout of commit 869d6ab with an empty
``build/``, followed on that build by the release runs of all four
configurations (each partition's run ended before its top's, with the
``--out`` folders side by side), ``signoff run --record`` of the four,
``make handoff handoff-check test-handoff-check`` and ``make mask-record
MASK_SOURCE="revision E, run r15"``. The sign-off took 52 minutes 38 seconds.

Trunk nets into the partitions
------------------------------

At the top, the tree reaches each partition's ``clk`` pin through a net that
drives no cell of the top. The clock net classification had taken that pin
for a leaf, so those four nets per grade had no trunk rule, no layer range
and no line in the trunk report. It now goes on through a hardened
partition's clock pin. The repaired report, run on release 1.5's top
layouts (the working build rebuilt from 21cbbaa on this machine, final DEFs
bfae63b1... and a3cc99ad..., equal to run r14's), fails:

::

    140 MHz: trunk nets: 75, 4 of them into 4 partition clock pins, 19758.9 um on Metal4 and Metal5
             at double width, 720.5 um of pin access in pieces of at most 3.78 um, 14 faults
    FAIL: clknet_leaf_0_clk has no non-default rule
    FAIL: clknet_leaf_0_clk has 29.96 um on Metal5 at 0.20 um
    FAIL: clknet_leaf_0_clk has 237.80 um on Metal5 at 0.20 um
    FAIL: clknet_leaf_0_clk has 38.42 um on Metal4 at 0.20 um
    ... (the same for clknet_leaf_1_clk to clknet_leaf_3_clk)
    160 MHz: trunk nets: 74, 4 of them into 4 partition clock pins, ..., 12 faults
    FAIL: clknet_leaf_3_clk has 8.84 um on Metal3 at 0.20 um
    ...

On revision E's top (run r15) the four nets carry ``clock_trunk`` and run at
0.40 um on Metal4 and Metal5; the pin access at 0.20 um sums to at most
1.3 um a layer on each net:

::

    clknet_leaf_0_clk            clock_trunk  Metal4         0.40      38.81
    clknet_leaf_0_clk            clock_trunk  Metal5         0.40     268.02
    clknet_leaf_1_clk            clock_trunk  Metal5         0.40     343.46
    clknet_leaf_2_clk            clock_trunk  Metal5         0.40     304.08
    clknet_leaf_3_clk            clock_trunk  Metal4         0.40     144.65
    trunk nets: 75, 4 of them into 4 partition clock pins, 20890.4 um on Metal4 and Metal5
                at double width, 725.6 um of pin access in pieces of at most 3.78 um, 0 faults
    (160 MHz: 74 trunk nets, 4 into partition clock pins, 19533.9 um, 0 faults)

``make test-trunk-check`` now has at the top a port register's clock pin
(``mk_q[0]``) moved onto the root net, which fails as a trunk net reaching a
clock pin, and (``test-trunk-rule``) the rule taken off the net into
``u_ch0/clk``, which fails on that net alone:

::

    FAIL: clknet_leaf_0_clk has no non-default rule
    trunk nets: 75, 4 of them into 4 partition clock pins, ..., 1 faults

Its former top case, a partition's ``clk`` pin on the root net, is no fault
under the rule, and left the test. On release 1.5's layouts
``test-trunk-rule`` cannot run: the net into ``u_ch0/clk`` has no rule to
take off, and the case stops with that error.

Hand-off SDC references
-----------------------

The partition's final stage had written its hand-off SDCs with no
parasitics loaded, so their port budgets counted from the register nearest
the mean clock arrival without wire delay. They are now written after the
extraction, in a session that reads the slow SPEF first. The reference check
(``scripts/check_reference_pin.tcl``), run on release 1.5's partition SDCs
against the same netlist and slow parasitics (the partition's layout is
unchanged), fails at both grades:

::

    FAIL: epe_channel func: the SDC counts from u_shape.u_copy0.rdata_q[32]$_DFF_P_/CLK, the routed
          slow-corner arrivals give tw_data_q[46]$_DFF_P_/CLK
    FAIL: epe_channel func: the SDC counts from u_merge.out_q[108]$_SDFF_PP0_/CLK, the routed
          slow-corner arrivals give u_shape.u_copy0.rdata_q[31]$_DFF_P_/CLK      (160 MHz)
    (mode shift: the same pins)

On revision E's hand-off (run r15) all eight SDCs pass, and the test's copy
fails:

::

    PASS: epe_channel func: the SDC counts from tw_data_q[46]$_DFF_P_/CLK, ... give tw_data_q[46]$_DFF_P_/CLK
    PASS: epe_top func: the SDC counts from u_bus.south_q[587]$_DFF_P_/CLK, ...
    PASS: epe_channel func: ... u_shape.u_copy0.rdata_q[31]$_DFF_P_/CLK                  (160 MHz)
    PASS: epe_top func: ... u_bus.south_q[451]$_DFF_P_/CLK                               (160 MHz)
    FAIL: epe_channel func: the SDC counts from reset_q$_DFF_P_/CLK, the routed slow-corner
          arrivals give tw_data_q[46]$_DFF_P_/CLK                                       (test copy)

Every session that reads port budgets on a routed layout now reads the
parasitics first: the partition's final timing, timing views, clock slew and
SRAM clock checks, and the top's final timing, timing views and clock slew.
The partition's sign-off figures are unchanged.

Run d03
-------

The first ``make signoff SIGNOFF_ARGS=--record`` of the working build failed
two sign-off items and was stopped:

- ``lock`` at every configuration: the specification's lock now also holds
  the limits of derivative D1K (``signoff/epe_channel_d1k.limits.toml``,
  ``signoff/epe_top_d1k.limits.toml``), which were not in ``signoff/``. They
  were copied unchanged; no D1K configuration is built.
- ``electrical`` at the 140 MHz top: five pins over 0.8 ns at the slow corner,
  worst ``_02804_/B2`` at 0.8105 ns, all on one net driven by ``load_slew4230``,
  a ``sg13g2_buf_1`` that the repair at global route had left driving four
  pins over a long wire. The top's repair at global route now holds
  transitions 10% under the limit (``repair_slew_margin``); the final
  layout's own reports then showed no transition over the limit at any
  corner of either grade.

The second ``make signoff SIGNOFF_ARGS=--record`` passed all 52 steps in 47
min 30 s with SIGNOFF PASS at all four and renewed the tops' rows; the
partitions' rows did not change. The top's global route left no overflow at
either grade, with hold +0.108 and +0.128 ns and setup +2.096 and +1.385 ns
on the flow's estimate.

Verdicts of run r15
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
ended before its top's started, in 11 min 53 s in all.

Every sign-off figure of the four configurations equals that of run d03, and
the final DEFs are byte-equal to d03's. ``signoff run --record`` of the four configurations on this build,
partition before top, the grades side by side (14 min 34 s), wrote
``runs/signoff.csv`` byte-equal to the committed file. The own checks gave,
among others:

::

    clock slew: func slow, 3320 pins, worst 0.250 ns at clkbuf_4_0_0_clk/A, 0 over 0.400 ns
    flat timing: func_slow, worst max slack 0.853 ns, register to register
    flat timing: func_fast, worst min slack 0.124 ns, register to register
    port registers: pass shift slow_1p08V_125C: 2501 port registers, ... worst u_dec2.tw_shift[23]$_DFFE_PP_
                    at 1.855 ns, 0.057 ns from the mean, limit 0.1428 ns
    spares: 18 clusters, 18 complete, 486 cells ...; worst reach 165.7 um of 200 ...; 0 failures
    pass: epe_top static drop 0.171% against its share of 0.5%
    pass: worst cumulative ratio 199.9, none above 220            (strict antenna reading, 199.6 at 160 MHz)
    fill timing: worst setup 0.811 ns, worst hold 0.073 ns with fill, 0 negative
    equivalence of rtl with release 1.3: proved for every input sequence from reset (PDR, 74 s)
    (160 MHz: clock slew 0.256 ns, flat +0.192 / +0.123 ns, port registers 0.027 ns, fill timing
     +0.191 / +0.085 ns)

The own checks' open list names no item.

Layouts
-------

Final DEFs (SHA-256), also in ``runs/revision_e_layouts.sha256``, and the
per-layer GDS digests of both levels and grades in
``runs/revision_e_masks.csv``, beside revisions C's and D's records. The
partitions' DEFs are revision D's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - level
     - final DEF
   * - ``epe_channel``
     - ``145f4c4eeb692c3f4711f74b49a57dfb495731cbf4f75f2b61690dc2a37ddc55``
   * - ``epe_top``
     - ``12a85a584769e779e8060478324f0e898348de53d72d58b259da74b3132b42f5``
   * - ``epe_channel``, 160 MHz
     - ``2875f5ad4009dbb1e93cfe971593f8c03c7b9a8eb57645122552144dbabefa1a``
   * - ``epe_top``, 160 MHz
     - ``62b844aae0b0eebdf7e6d57ee5f866a2b3843bc5d833ef1bc907851261aef6e4``

Picture: ``r15_top_release.png``; the partition's is ``r14_channel_release.png``.

Power
-----

mW, the sign-off's figure on the whole workload and ``make power-window`` on
the run words alone, against release 1.5 (run r14):

::

    level, grade              r14 whole   r15 whole   r14 run words   r15 run words   goal
    partition, 140 MHz           11.285      11.285          18.172          18.172   13.0
    top, own cells, 140 MHz      42.236      42.094          44.183          44.015
    block, 140 MHz               87.377      87.235         116.872         116.703   96.0
    partition, 160 MHz           13.048      13.048          20.924          20.924   14.7
    top, own cells, 160 MHz      49.716      49.634          52.171          52.085
    block, 160 MHz              101.910     101.828         135.869         135.783  110.0

The change at the top was not broken down by cause.

Hand-off
--------

``make handoff`` wrote 25 files and a manifest into each of
``build/handoff`` and ``build/g160/handoff``. ``make handoff-check`` read
each level's ports through its own timing view within 25 ps of the layout
(worst: the partition at 140 MHz, slow corner, ``tw_data``), the slack and
TNS through its hand-off SPEF equal to the layout's at every mode and
corner (16 of 16), the spare lists (540 partition and 486 top spares) equal
to the layouts, and each hand-off SDC's reference register equal to the
routed tree's (8 of 8, above); ``make test-handoff-check`` failed the view,
parasitics and reference checks on their wrong inputs.

Reset outputs, traced
---------------------

For the documents' reset sentences, the locked testbench's ``reset`` test ran
on the RTL with its trace from cycle 0 (seed 1, BENCH PASS). At a mid-run
reset whose first low sample is taken at edge 733, the outputs after edge
733 still showed the running word (``sh_run`` 1111, data as the model
expected) and were compared; after edge 734 all outputs were 0 and the
bench did not compare them (its model counts a reset's zeros from edge
735); the same held at edges 795/796 and 857/858.

Release 1.5 rebuilt
-------------------

``make ci`` in a fresh clone of commit 21cbbaa, in a folder apart from the
working checkout and with an empty home, passed all 11 steps in 3 min 49 s,
with the lock check not applicable there. Its ``make signoff`` was not run
again.

CI
--

``.ci/run`` on a fresh clone with an empty home passed all 11 steps in 4 min
0 s at 869d6ab (the commit of run r15), with no lock beside it, and in 3 min
56 s at 0b1a0e1 with the specification's lock beside the clone, where the
lock check passed at every configuration, and in 3 min 58 s at 2a581ce, the
commit of this record and of the README's figures, also with the lock
beside it.

Failed or unchecked
-------------------

- Run d03's first sign-off failed ``lock`` (the D1K limits missing from
  ``signoff/``) and the 140 MHz top's ``electrical`` (0.8105 ns); both were
  mended before the second d03 run and run r15.
- ``make test-trunk-check`` first failed in the working build on the new
  top case: the pin name recorded by the case held escaped brackets that
  the shell's ``read`` took apart; the test now reads it raw.
- The release runs leave out the kit's extra DRC rules above 10,000 cells,
  which passed in ``make signoff``.
- The equivalence run holds the SRAMs' accesses equal and takes clock gates
  as ideal enables. The power of the run words is taken without cell delays.
- The testbench does not compare the outputs after the second edge of a
  reset (above).
