e03: short-pulse rule as a metal-only ECO
==========================================

Release 1.3 adds the short-pulse marker rule (Interface, Shaping, Marker
rule) to revision B of both grades by metal alone. The ECO stage
(``eco/short_pulse.tcl``) ran with ``make ECO=1`` and ``make ECO=1
GRADE=g160`` on the final partition databases of a build whose DEFs are
release 1.2's (8269c8b0... and 92499413...). The stage checks that hash
itself: it writes the database it has read as a DEF and stops on any other
hash (``make test-eco-start`` runs it on revision B less one fill shape and
sees it stop).

.. image:: e03_channel_eco.png

The partition after the ECO at 140 MHz. The change lies in clusters 15 to 18
right of centre and is too small to be seen at this scale. The change list,
``build/eco/epe_channel/15_eco/changes.txt``, gives every cell and net.

Mapping
-------

The rule needs 31 gates and 3 flops, with four each of XOR, MUX, AOI and
inverter, so four clusters are the fewest. The stage took the complete
clusters nearest the mean place of the registers that the rule reads and
writes, then swapped cells of a role between them while the estimated wire
length fell::

    eco: cluster 16, 17.4 um from the registers
    eco: cluster 15, 28.8 um from the registers
    eco: cluster 17, 39.6 um from the registers
    eco: cluster 18, 129.4 um from the registers
    eco: first assignment, 2647 um of nets
    eco: assignment after 4 passes, 2468 um of nets

The 160 MHz grade took clusters 17, 16, 15 and 11 (11 at 119.7 um), 2301 um
of nets after four passes. The cells of each gate are listed in the
specification (Release 1.3: short-pulse rule). Each grade used 34 spares,
cut 34 tie nets, made 34 new nets and changed 49 (the design nets that the
gates read, the old D net of ``latch_error_q``, the clock leaf, two scan
enable nets, the chain's scan-in net and the tie nets cut). The router
rerouted only those: in the DEF of the 140 MHz ECO no other net, no special
net and no component differs from release 1.2's.

Cause and fix
-------------

The first partition sign-off of the ECO (the gates' reset from the AND gate
in front of ``latch_error_q``, the flops' scan enable from the valid
register's) failed two checks::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer1722/X 10 (at most 8)
    fail fanout/shift/slow_1p08V_125C: 2 pins over; worst rebuffer3083/X 11 (at most 8), rebuffer1722/X 10 (at most 8)
    fail layer/Metal1: 76 changes: _06435_ (Via1_XY new at 961.44 524.58), ...

Both nets already drove eight loads. The stage now takes the inverted reset
from the net of the reset tree nearest the registers with room for two more
loads, and each flop's scan enable from the nearest net of the ``scan_en``
tree with room for one, through buffers, delay cells and inverters (the
``scan_en`` port first drives a delay cell). The frozen table's ``layers``
names the layers that must stay as they were, not those that change, so it
now holds TopVia1 and TopMetal1.

Four own checks needed the ECO taught to them: the scan tracer skipped every
spare flop and broke the chain at the new flops (36 flops on no chain), the
port-register check left the clocked spares out, the IR split refused the
ECO's report names, and the change list first gave cell centres and bare
roles where the spare check reads lower-left corners and full roles. Each
now treats a spare as unused only while it is on its tie net, and revision
B's results of the four are unchanged.

The ECO top's ``frozen`` check stops before judging::

    ERROR frozen       0 of 1 items passed, 3 s
            error run: frozen.start is the final layout itself

The top's final DEF is byte-equal to release 1.2's, since the ECO changes
only the partition. A start read from the database is refused for another
reason (its schema is newer than the sign-off's reader). The check and the
goals ``cells_added``, ``cells_removed`` and ``cells_moved``, which it
measures, stand in ``signoff/pending`` with the reason 'tool:', and ``make
eco-top-layout`` (the top's DEF hash equal to release 1.2's) stands in. Both
ECO tops therefore give SIGNOFF OPEN, not PASS.

Results
-------

Sign-off figures, revision B (run r09) and the ECO (this run):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - 140 MHz, B
     - 140 MHz, ECO
     - 160 MHz, B
     - 160 MHz, ECO
   * - partition verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - top verdict
     - PASS
     - OPEN (frozen, tool)
     - PASS
     - OPEN (frozen, tool)
   * - partition setup, slow
     - +0.660 ns
     - +0.660 ns
     - +0.209 ns
     - +0.207 ns
   * - partition hold, fast
     - +0.129 ns
     - +0.129 ns
     - +0.102 ns
     - +0.102 ns
   * - top setup / hold
     - +2.353 / +0.131 ns
     - +2.353 / +0.131 ns
     - +1.538 / +0.057 ns
     - +1.538 / +0.057 ns
   * - flat setup / hold (own)
     - +0.660 / +0.129 ns
     - +0.660 / +0.129 ns
     - +0.207 / +0.102 ns
     - +0.205 / +0.102 ns
   * - worst path through the new nets (own, final parasitics)
     -
     - +3.757 ns setup, +0.182 ns hold
     -
     - +2.935 ns setup, +0.192 ns hold
   * - port registers, partition (own)
     - 0.101 of 0.143 ns
     - 0.102 of 0.143 ns
     - 0.070 of 0.125 ns
     - 0.069 of 0.125 ns
   * - partition wire
     - 540,968 um
     - 543,376 um
     - 530,088 um
     - 532,271 um
   * - power, block
     - 103.8 mW
     - 103.9 mW
     - 118.6 mW
     - 118.8 mW
   * - fill timing setup / hold (own)
     - +0.605 / +0.119 ns
     - +0.605 / +0.119 ns
     - +0.196 / +0.069 ns
     - +0.192 / +0.069 ns
   * - strict antenna, merged top
     - 200.0
     - 200.0
     - 199.8
     - 199.8
   * - spares, partition
     - 20 complete, reach 145.6 um
     - 16 complete, reach 224.5 um
     - 20 complete, reach 145.6 um
     - 16 complete, reach 257.7 um

At the ECO stage, on the router's own extraction, the worst setup path
through the new logic read +3.852 ns and the worst hold path into the state
flops +0.249 ns at 140 MHz. The sign-off's parasitics give +3.757 ns and
+0.182 ns, where the hold path is the scan shift from one state flop into the
next. No spare buffer or inverter was needed for repair. Every other
partition check passed at both grades: DRC, LVS, antennas, routing, the
bench with ``+test=short`` on the patched RTL and the ECO netlist, equivalence
with the patched RTL (also by the flow's own proof), 30 of 30 and 18 of 20
mutants, coverage 100%, and ``cells_added``, ``cells_removed`` and
``cells_moved`` at 0 with ``nets_rerouted`` 84. The trunk reports find 0
faults, the scan shift passes through every chain with the longest chain at
285 flops, the four-state reset runs of the patched RTL and the ECO netlists
pass, and the mask list finds 13 changed layers at each level of each grade,
all from Metal1 to Metal5, and none below Metal1.

Not run here
------------

The ECO hand-off and its check, the release runs and a clean ``make
signoff`` are recorded in run r10. The early sign-off of the ECO
configurations is not run: they have no placement stage of their own, and
their constraints are revision B's, which CI's early runs judge.
