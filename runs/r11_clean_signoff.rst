r11: one clean sign-off of release 1.3 with the ECO's early step
================================================================

A fresh clone of commit a347b84 (the directed packet testbench and the
ECO's early step) with an empty ``build/`` folder ran, in turn:

- ``make signoff THREADS=8 TOP_THREADS=8``, without ``--record``;
- ``signoff run --release`` for each of the ECO's four configurations, each
  with its own ``--out`` in one folder, each partition's run once its
  sign-off step in ``make signoff`` had passed (later steps still ran, in
  folders of their own), and each top's run only after its partition's
  release run had ended (run s02);
- ``make handoff handoff-check test-handoff-check`` and ``make ECO=1 handoff
  handoff-check``.

No other sign-off process was running when the run started. The sign-off
command was version 1.6d, as in run r10.

Verdicts
--------

``make signoff`` ran 80 steps in 112 minutes::

    80 passed, 0 failed

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN epe_top-eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults
    SIGNOFF PASS epe_channel-g160-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN epe_top-g160-eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

The two new steps, ``eco:eco-early`` and ``g160-eco:eco-early``, gave
SIGNOFF PARTIAL with 4 passed at each of the four ECO configurations. The
record check passed 17 of 17 items in all eight. The final DEFs are those of
run r10::

    8269c8b06927  build/epe_channel/final/epe_channel.def
    33bc67267cbe  build/epe_top/final/epe_top.def
    924994134979  build/g160/epe_channel/final/epe_channel.def
    295f618b45e3  build/g160/epe_top/final/epe_top.def
    8abedf3927dd  build/eco/epe_channel/final/epe_channel.def
    de7da19b57dd  build/eco/g160/epe_channel/final/epe_channel.def
    33bc67267cbe  build/eco/epe_top/final/epe_top.def
    295f618b45e3  build/eco/g160/epe_top/final/epe_top.def

Every figure of the eight sign-off reports equals run r10's but the bench's
own simulation time (``rtl_simulation_s``), and every result line of the own
checks (spares, mask lists, ECO paths, trunks, port registers, density, fill
timing, antennas) is the same as in run r10. The layout pictures of run r10
therefore stand (``runs/e03_channel_eco.png``, ``runs/r08_top_release.png``).
From the ECO's own checks::

    eco paths: func slow, worst max slack 3.757 ns through 34 new nets, from reset_q$_DFF_P_/Q to u_desc.latch_error_q$_SDFF_PP0_/D
    eco paths: func fast, worst min slack 0.182 ns through 34 new nets, from spare_16_flop1/Q to spare_16_flop0/SCD
    eco paths: func slow, worst max slack 2.935 ns through 34 new nets, from reset_q$_DFF_P_/Q to u_desc.latch_error_q$_SDFF_PP0_/D
    eco paths: func fast, worst min slack 0.192 ns through 34 new nets, from spare_17_flop0/Q to spare_16_flop1/SCD
    mask list: 43 layers, 13 changed, 0 failures
    mask list: 48 layers, 13 changed, 0 failures
    eco: top layout 33bc67267cbec969ae749e1fddbbd8b46a1e799f10d6b951bc27b4cf674d0a0f
    eco: top layout 295f618b45e3bef6e099d7783a2a9fb3a8c94b84858b0610e3454a292873a1fb

Release runs
------------

::

    SIGNOFF PASS epe_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS epe_channel-g160-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL epe_top-eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults
    SIGNOFF FAIL epe_top-g160-eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

With the partition's release run ended first, both top release runs failed
only the pending rows, which a release may not leave open. The partitions'
power in the top's report was counted (103.94 mW at 140 MHz).

Hand-off
--------

``make handoff handoff-check test-handoff-check`` and ``make ECO=1 handoff
handoff-check`` passed. Each revision B set holds 25 files and each ECO set
28, with their manifests.

Not run
-------

The kit's extra DRC rules in the release runs of the tops (over 10,000
cells; they passed in ``make signoff``), and the flow platform's own LVS.
