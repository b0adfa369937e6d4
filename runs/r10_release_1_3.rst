r10: one clean sign-off of release 1.3
======================================

A fresh clone of commit b3cf8fd (the record of run e03) with an empty
``build/`` folder ran, in turn:

- ``make signoff THREADS=8 TOP_THREADS=8``, without ``--record``, so that the
  record check compares all eight configurations with the committed rows of
  ``runs/signoff.csv``;
- ``signoff run --release`` for each of the ECO's four configurations, each
  with its own ``--out`` and 3 cores, two at a time, and that of
  ``epe_top-eco`` again alone on 8 cores (below);
- ``make handoff handoff-check test-handoff-check`` and ``make ECO=1 handoff
  handoff-check``.

No other sign-off process was running when the run started.

Verdicts
--------

``make signoff`` built revision B of both grades from the sources, then the
ECO of each grade from those layouts, and ran every step in 127 minutes::

    78 passed, 0 failed

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN epe_top-eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults
    SIGNOFF PASS epe_channel-g160-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN epe_top-g160-eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

The record check passed 17 of 17 items in all eight. The ECO tops are open
on the two rows of ``signoff/pending`` alone: ``frozen`` stops because the
top's final layout is its start byte for byte, and the goals that it
measures are then missing (run e03). In their place ``make eco-top-layout``
passed at both grades::

    eco: top layout 33bc67267cbec969ae749e1fddbbd8b46a1e799f10d6b951bc27b4cf674d0a0f
    eco: top layout 295f618b45e3bef6e099d7783a2a9fb3a8c94b84858b0610e3454a292873a1fb

The final DEFs of revision B are release 1.2's, and those of the ECO
partitions are run e03's::

    8269c8b06927...  build/epe_channel/final/epe_channel.def
    33bc67267cbe...  build/epe_top/final/epe_top.def
    924994134979...  build/g160/epe_channel/final/epe_channel.def
    295f618b45e3...  build/g160/epe_top/final/epe_top.def
    8abedf3927dd...  build/eco/epe_channel/final/epe_channel.def
    de7da19b57dd...  build/eco/g160/epe_channel/final/epe_channel.def

The release runs gave::

    SIGNOFF PASS epe_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS epe_channel-g160-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL epe_top-eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults
    SIGNOFF FAIL epe_top-g160-eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

A release may leave nothing open, so the pending rows fail there. Each top
release notes that the kit's extra DRC rules were not run (over 10,000
cells); they passed in ``make signoff``.

The line of ``epe_top-eco`` is that of its second release run, made alone
after the hand-off. Its first, made beside the partition's release run while
``make signoff`` still ran the 160 MHz ECO's steps, failed four more checks::

    fail rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid: ...' at (2798.28, 1462.10) in epe_top ...
    error inside/epe_channel: nothing shows that this macro is clean: give its SPICE as netlist, ...
    fail epe_channel: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 43.497, recorded as 103.94 (within 2.08)

The power is the top's own without the partitions', so that run did not find
the partition's sign-off report. No input of either configuration changed
between the two runs: the hashes that the partition's report holds match
every file afterwards, and no final layout, partition view or sign-off
report under ``build/eco`` was written after the first run began (the
hand-off wrote the top's own abstract, which the sign-off does not read). The
same layouts passed these checks in ``make signoff``, in the second release
run and in the release run of run e03's build. The cause was found later (run
s02): the top reads the partition's own sign-off from a folder beside its
``--out``, and the partition's release run beside it was still running and
had emptied its folder.

Own checks of the ECO
---------------------

Excerpts of the step logs, 140 MHz first, then the grade::

    eco: cluster 16, 17.4 um from the registers     (17, 18.1 um)
    eco: cluster 15, 28.8 um from the registers     (16, 23.5 um)
    eco: cluster 17, 39.6 um from the registers     (15, 29.8 um)
    eco: cluster 18, 129.4 um from the registers    (11, 119.7 um)
    eco: assignment after 4 passes, 2468 um of nets (2301 um)

    eco paths: func slow, worst max slack 3.757 ns through 34 new nets,
        from reset_q$_DFF_P_/Q to u_desc.latch_error_q$_SDFF_PP0_/D       (2.935 ns)
    eco paths: func fast, worst min slack 0.182 ns through 34 new nets,
        from spare_16_flop1/Q to spare_16_flop0/SCD                       (0.192 ns)
    spares: 20 clusters, 16 complete, 540 cells of 6785.9 um2; ... worst reach 224.5 um
        from the complete clusters left, 150 in revision B; change list: 34 spares used
        in 4 clusters, 83 nets; 0 failures                                (257.7 um)
    mask list: 43 layers, 13 changed, 0 failures     (partition)
    mask list: 48 layers, 13 changed, 0 failures     (top)
    shift cycles 1143, chains 4, longest 285
    SCAN SHIFT PASS
    fill timing: worst setup 0.605 ns, worst hold 0.119 ns with fill     (0.192, 0.069 ns)
    pass: worst cumulative ratio 200.0, none above 220                   (199.8)
    density: 0 layers outside the kit's global limits
    test-eco-start: the ECO stops on a changed start

The 13 layers that the mask list finds changed are Metal1 to Metal5 and Via1
to Via4 with the metal fill on Metal2 to Metal5. Every other layer, Activ,
GatPoly and their fill included, reads as release 1.2's recorded digest at
both levels of both grades, and revision B's own GDS reads the same on every
layer (``mask list: 43 layers, 0 changed`` and ``48 layers, 0 changed``).
The port-register, trunk, end-of-life, flat timing, IR split and four-state
steps passed at both ECO grades with the figures of run e03.

Hand-off
--------

``make handoff`` wrote 25 files in each of revision B's sets, and ``make
ECO=1 handoff`` 28 in each ECO set (``build/eco/handoff`` and
``build/eco/g160/handoff``), with the change list and both mask lists.
``make handoff-check`` passed for all four sets, and
``test-handoff-check`` saw both hand-off checks fail the wrong input.

Not run
-------

The early sign-off of the ECO configurations, which have no placement stage
of their own. The flow platform's LVS target, as before.
