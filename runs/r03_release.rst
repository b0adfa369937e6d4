r03: release 1.0
================

Release 1.0 is commit f7ba7cf. A fresh clone of it, with an empty
``build/`` folder and an empty home folder, ran in turn ``.ci/run``,
``make signoff``, ``make handoff``, ``make handoff-check
test-handoff-check`` and ``signoff run --release`` for each level, each
release run with its own ``--out``. The partition of this build is that of
run c10 and the top is layout t15; a rebuild gives the same DEF byte for byte.

Verdicts
--------

``.ci/run`` passed in 3 minutes 24 seconds (``6 passed, 0 failed``).
``make signoff`` took 20 minutes 39 seconds on 8 threads::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: top-signoff-scripts passed
    signoff: eol-report passed
    signoff: top-antenna-strict passed
    signoff: abstract-antenna passed
    signoff: abstract-antenna-bad passed
    signoff: scan-shift-channel passed
    signoff: scan-shift-top passed
    signoff: xprop-rtl passed
    signoff: xprop-netlist passed
    12 passed, 0 failed

The record check passed at both levels, so the rebuilt figures lie within 2%
of ``runs/signoff.csv``. ``make handoff`` wrote 23 files and their manifest,
and both checks of the hand-off passed, as did the test that each fails on a
wrong input (run h01). The release runs::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults

A release of over 10,000 placed cells leaves the kit's extra DRC rules out
(``note: the kit's extra rules were not run: this is a release of over 10,000
cells``). Both levels have more (10,910 and 10,102), so the extra rules of
the release come from the ``make signoff`` runs of the same commit, where
they passed at both levels.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``epe_channel``
     - ``epe_top``
   * - setup, slow corner, func
     - +0.669 ns
     - +2.220 ns
   * - hold, fast corner
     - +0.115 ns
     - +0.136 ns
   * - port registers from their mean
     - 0.087 ns
     - 0.080 ns
   * - clock skew, latency
     - 0.132 ns, 1.121 ns
     - 0.110 ns, 1.824 ns
   * - worst clock transition, any corner and mode
     - 0.174 ns
     - 0.189 ns
   * - clock trunk nets, faults
     - 81, 0
     - 89, 0
   * - static drop
     - 0.046%
     - 0.168% (0.214% in all)
   * - power, workload
     - 15.1 mW
     - 103.5 mW, the block
   * - placed cells
     - 10,910
     - 10,102

Flat timing of both levels together: setup +0.669 ns at the slow corner and
hold +0.128 ns at the fast corner, register to register; from ``scan_en`` in
mode ``shift`` setup +14.318 ns, hold +0.118 ns, and 0.617 ns of worst
transition on its tree. The strict antenna reading of the merged GDS marked
7,160 gates from a ratio of 100, the worst at 199.5.

End-of-life timing
------------------

Written by ``make eol-report`` from the sign-off's own constraints and
reports::

    level        mode   corner           cell late  net late  early   data tran  clock tran  setup (ns)  hold (ns)
    epe_channel  func   slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400       0.669      0.343
    epe_channel  func   fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400       2.574      0.115
    epe_channel  shift  slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400      17.643      0.343
    epe_channel  shift  fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400      18.930      0.115
    epe_top      func   slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400       2.220      0.401
    epe_top      func   fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400       2.948      0.136
    epe_top      shift  slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400      14.567      0.401
    epe_top      shift  fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400      17.776      0.136

    flat         mode   corner           check  paths                  slack (ns)
    both         func   slow_1p08V_125C  setup  register to register        0.669
    both         shift  slow_1p08V_125C  setup  register to register       33.527
    both         shift  slow_1p08V_125C  setup  from scan_en               14.318
    both         func   fast_1p32V_m40C  hold   register to register        0.128
    both         shift  fast_1p32V_m40C  hold   register to register        0.128
    both         shift  fast_1p32V_m40C  hold   from scan_en                0.118
    end of life: 0 failures

The rows of the typical corner are left out here.

Clock trunks
------------

Every trunk net of both levels carries the rule ``clock_trunk``, 0.40 um
wide and 0.42 um apart on Metal4 and Metal5. The top's report begins with its
port net, now 20 um long, and the band nets::

    clk                          clock_trunk  Metal2         0.20       0.52
    clk                          clock_trunk  Metal3         0.20       0.52
    clk                          clock_trunk  Metal4         0.20       1.68
    clk                          clock_trunk  Metal4         0.40      13.30
    clk                          clock_trunk  Metal5         0.40       5.20
    trunk nets: 89, 19750.1 um on Metal4 and Metal5 at double width, 811.3 um of pin access in pieces of at most 3.78 um, 0 faults

and the partition's ends::

    clock trunk: 81 nets, 0 failures; longest piece off the trunk layers 1.4 um, narrower on them 2.5 um; nearest other net 0.42 um

Not run
-------

The kit's density rules (they fail for lack of fill, run t14), static drop
from real bumps or pads, and the flow platform's own LVS target. The
sign-off's release leaves the extra DRC rules out, as said above.
