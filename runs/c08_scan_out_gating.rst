c08 and t10: scan outputs gated by scan_en
==========================================

Every ``scan_out`` port of both levels is now driven through an
``sg13g2_and2_1`` of the chain's last flop and ``scan_en``, so that it is 0
in mode ``func`` and follows the chain in mode ``shift``. The gates are added
where the chains are stitched (``8_scan_chains`` in the partition, the
stitching step of ``5_global_place`` at the top), not in the RTL, which ties
``scan_out`` to 0. c08 is the partition rebuilt from ``8_scan_chains`` on
(``make channel-final channel-abstract``), and t10 the top rebuilt on its
views (``make top-final``). Both were signed off in full.

Cause
-----

The four-state reset run of the netlists failed (``make xprop-netlist``)
because ``scan_out[0]``, ``[4]``, ``[8]`` and ``[12]`` stayed unknown after a
legal reset of 16 edges::

    idle cycle 3: unknown bits in sh_run 0000 sh_err 0000 scan_out 0110000x000x000x000x sh_data 0 sbus_out 0
    reset cycles 16, idle cycles 24, cycles checked 25, with unknown outputs 22, with nonzero outputs 0

Chain 0 of each partition ends on ``tw_data_q[12]``, which has no reset and
loads the top's payload shift register on every clock. That register has no
reset either, so the port is unknown until a payload word arrives.

Gates
-----

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - A
     - B
     - drives
   * - ``epe_channel``
     - ``scan_out_gate0`` to ``scan_out_gate3``
     - last flop of chain k
     - a leaf of the ``scan_en`` tree (one buffer serves all four after repair)
     - the output buffer of ``scan_out[k]``
   * - ``epe_top``
     - ``scan_out_gate_16`` to ``scan_out_gate_19``
     - last flop of the top's chain
     - the net on that flop's ``SCE``
     - the output buffer of ``scan_out[16]`` to ``[19]``

Each gate is placed at its output buffer. In the partition the buffers, and
so the gates, lie within 5 um of their pins. At the top the buffers of ``scan_out[19:16]`` lie 26 to
53 um north of the south edge and up to 117 um along it from their pins, as
before, and the gates sit beside them. The top's ``scan_out[15:0]`` are
driven from the partitions' pins through one or two ``sg13g2_buf_1`` (one
``sg13g2_buf_2``) and nothing else, so they were left ungated.

Three further changes were needed:

1. ``8_scan_chains`` now repairs the design after stitching with the case
   analysis on ``scan_en`` lifted, so that its tree is repaired with the gates
   on it (5 slew and 3 fanout violations, 57 buffers inserted and 6 cells
   resized). ``scan_en`` is held in both modes, so no later repair sees its
   nets, and the flow's own slew reports leave them out. The first sign-off of c08 failed on them::

       FAIL  electrical   17 of 19 items passed, 62 s
             fail slew/func/slow_1p08V_125C: 53 pins over; worst
             u_desc.u_bank1.rdata_q[5]$_SDFF_PP0_/SCE 1.03 ns (at most 0.8)

   ``rebuffer690`` (``sg13g2_inv_1``) drove eight ``SCE`` pins over 390 um
   from ``7_global_place`` on, and the clock tree moved one of its clock
   gates 364 um west. With the case lifted, the databases of
   ``9_detail_place`` of c07 and of c08 before this change both had 44 pins
   over 0.8 ns at placement. In c07 the setup repair of ``10_clock_tree``
   rebuilt those nets by chance and left none over. After the change no
   stage from ``8_scan_chains`` to ``13_eco`` has a pin over the limit with
   the case lifted.
2. The partition's timing views hold ``B`` of the four gates at 1. Written in
   mode ``func`` with ``scan_en`` at 0, the views had no arc to
   ``scan_out``, and the top's ``6_detail_place`` listed ``scan_out[15:0]``
   as unconstrained. Lifting the case on ``scan_en`` instead gave it arcs,
   and the top's constraints then stopped ``8_global_route`` (``STA-3793``,
   tied pins on a model). The views now carry the same arcs as before.
3. The chain check of ``check_floorplan`` and the tracer of the scan-shift
   runs step over an ``and2`` whose other input comes from ``scan_en``
   through buffers, and nowhere else.

The stitching logs read::

    scan chain 0: 282 flops, scan_in[0] to scan_out[0] through scan_out_gate0
    stitch: chain from scan_in[19] to scan_out[19], 626 flops, through scan_out_gate_19

Results
-------

``make xprop-rtl xprop-netlist``, seed 1, with the final netlists of c08
(sha256 35757e230491) and t10 (2fbe0583f9b2):

.. list-table::
   :header-rows: 1

   * - design
     - reset traffic
     - c07 and t09, with unknown bits
     - c08 and t10, with unknown bits
   * - RTL
     - mixed
     - 0 of 25 cycles
     - 0 of 25 cycles
   * - RTL
     - sample words
     - 0 of 25 cycles
     - 0 of 25 cycles
   * - netlists
     - mixed
     - 0 of 25 cycles
     - 0 of 25 cycles
   * - netlists
     - sample words
     - 22 of 25 cycles, fail
     - 0 of 25 cycles
   * - netlists, sample words
     - shortest passing reset
     - 12 edges
     - 2 edges, as the RTL

``make scan-shift-channel scan-shift-top`` passed on the same netlists with
the figures of run v01 (4 and 20 chains, 1,127 and 7,009 flops, no bit
wrong). ``make check-floorplan`` passed, and the netlists of
``8_scan_chains``, ``9_detail_place`` and the final stage were proved equal to
the RTL with ``scan_en`` held at 0 and the scan outputs removed.

Sign-off figures that moved, from ``signoff run`` of each level with
``--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - c07
     - c08
     - t09
     - t10
   * - cells without fill
     - 10,865
     - 10,799
     - 12,028
     - 10,862
   * - cell area (um2)
     - 157,904
     - 157,633
     - 237,568
     - 232,782
   * - setup WNS (ns)
     - +0.645
     - +0.655
     - +2.265
     - +2.220
   * - hold WNS (ns)
     - +0.120
     - +0.118
     - +0.071
     - +0.041
   * - timed endpoints
     - 5,204
     - 5,200
     - 13,404
     - 13,400
   * - clock skew, port skew (ns)
     - 0.138, 0.074
     - 0.120, 0.065
     - 0.185, 0.123
     - 0.226, 0.137
   * - power (mW)
     - 14.87
     - 14.92
     - 102.29
     - 102.30
   * - static drop (%)
     - 0.043
     - 0.046
     - 0.193
     - 0.154
   * - verdict
     - PASS
     - PASS (second run)
     - PASS
     - PASS

The four endpoints fewer at each level are the gated ``scan_out`` ports,
which are constant in mode ``func`` now. Hold repair at the top inserted 153
hold buffers in t10 against 1,290 in t09, and the hold WNS of the top fell to
+0.041 ns (fast corner, both modes). The port registers' spread of 0.137 ns
leaves 6 ps within 2% of the period.

``make channel-signoff-scripts top-signoff-scripts`` passed on these runs:
clock slew at most 0.214 ns in the partition and 0.276 ns at the top, no
trunk fault (86 and 75 nets), flat setup +0.655 ns and hold +0.041 ns
register to register, plain channels of 20.16 um, partition utilization
48.9%, and a static drop of 0.046% and 0.154% (0.200% for both levels).

Not checked
-----------

Capture through the gates and a run with ``scan_en`` raised after reset are
not simulated. The views hold the gates open in both modes, so the top times
the partitions' ``scan_out`` pins in mode ``func`` too, where they are 0. The
top's buffers of ``scan_out[19:16]`` were not moved nearer their pins. Why the
top needed fewer hold buffers was not looked into. Later stages can
still stretch the ``scan_en`` nets (the clock tree moves clock gates) with no
repair seeing it. The slew check with the case lifted, which found no pin
over the limit in c08, was run by hand and is not part of the flow.
