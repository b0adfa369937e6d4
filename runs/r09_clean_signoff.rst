r09: one clean sign-off of release 1.2
======================================

Run r08 left release 1.2 without a single clean ``make signoff`` of its
final layout: the 160 MHz top was rebuilt after the clean run (commit
2b36e60) and its steps were repeated in the same build. This run closes that.

A fresh clone of commit 1b00687 (the record of run r08; its layout and flow
are those of commit 2b36e60) with an empty ``build/`` folder ran, in turn:

- ``make signoff THREADS=8 TOP_THREADS=8``, without ``--record``, so that the
  record check compares every configuration with the rows of
  ``runs/signoff.csv`` committed in run r08;
- ``signoff run --release`` for each of the four configurations, each with its
  own ``--out`` and 3 cores, side by side;
- ``make handoff handoff-check test-handoff-check``.

No sign-off process was running on the machine when the run started.

Verdicts
--------

``make signoff`` ran every step of both grades, the tests included, in 61
minutes 42 seconds::

    38 passed, 0 failed

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed 17 of 17 items in each of the four configurations,
so every recorded figure of run r08 came out again. The final DEFs are the
same byte for byte as those of run r08 (the 140 MHz levels also as run e02),
so the pictures of run r08 show this layout::

    8269c8b06927...  build/epe_channel/final/epe_channel.def
    33bc67267cbe...  build/epe_top/final/epe_top.def
    924994134979...  build/g160/epe_channel/final/epe_channel.def
    295f618b45e3...  build/g160/epe_top/final/epe_top.def

The release runs (``signoff run --release``) gave:

::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults

Each notes that the kit's extra DRC rules were not run, since each level
has over 10,000 cells; the longest, the 160 MHz top, took 14 minutes.

``make handoff`` wrote 25 files in each set (``build/handoff/MANIFEST.txt``
and ``build/g160/handoff/MANIFEST.txt``); ``make handoff-check`` passed at
both levels of both grades, and ``test-handoff-check`` saw both hand-off
checks pass the right input and fail the wrong one.

Own checks
----------

Excerpts of the step logs, 140 MHz first, then the grade::

    flat timing: func_slow, worst max slack 0.660 ns, register to register
    flat timing: func_fast, worst min slack 0.129 ns, register to register
    port registers: pass shift slow_1p08V_125C: 1127 port registers, mean clock arrival 1.127 ns;
        worst tw_data_q[63]$_SDFF_PP0_ at 1.026 ns, 0.101 ns from the mean, limit 0.1428 ns
    spares: 20 clusters, 20 complete, 540 cells of 6785.9 um2; utilization 51.00% with the
        spares, 50.15% without; worst reach 145.6 um of 150; 0 failures
    spares: 18 clusters, 18 complete, 486 cells of 6107.3 um2; ... worst reach 171.3 um of 200
    density: 0 layers outside the kit's global limits
    fill timing: worst setup 0.605 ns, worst hold 0.119 ns with fill, 0 negative
    pass: worst cumulative ratio 200.0, none above 220

    flat timing: func_slow, worst max slack 0.207 ns, register to register
    flat timing: func_fast, worst min slack 0.102 ns, register to register
    clock trunk: 89 nets, 0 failures
    trunk nets: 76, 19423.2 um on Metal4 and Metal5 at double width, ..., 0 faults
    port registers: pass shift slow_1p08V_125C: 1127 port registers, ... 0.070 ns from the mean,
        limit 0.1250 ns
    port registers: pass shift slow_1p08V_125C: 2501 port registers, ... 0.032 ns from the mean,
        limit 0.1250 ns
    density: 0 layers outside the kit's global limits
    fill timing: worst setup 0.196 ns, worst hold 0.069 ns with fill, 0 negative
    pass: worst cumulative ratio 199.8, none above 220

Every figure in the README's table of release 1.2 is the same in this run.
The 160 MHz top's port registers are 0.032 ns from their mean at the slow
corner in mode shift; the README's 0.049 ns is the worst over every corner
and mode, at the fast corner.

Not run
-------

``.ci/run`` did not run on this build; it ran on a fresh clone of the commit
that adds this record. The release runs leave out the kit's extra DRC rules
above 10,000 placed cells; they passed in this run's ``make signoff`` at both
levels of both grades.
