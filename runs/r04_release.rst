r04: release 1.1
================

Release 1.1 is commit 9d00721. The run below was made first on commit
b9e93d1 and then again, as run r06, on 9d00721, which adds a fanout guard and
two stops to the SRAM clock schedule (runs g02 and g03). Both runs gave the
same final DEF at all four levels, the same verdicts and the same figures.
A fresh clone, with an empty ``build/`` folder and an empty home folder, ran
in turn ``make signoff``, ``make
handoff``, ``make handoff-check test-handoff-check`` and ``signoff run
--release`` for each of the four configurations, each release run with its
own ``--out``. ``.ci/run`` ran on another fresh clone of the same commit.

Release 1.0 rebuilt unchanged
-----------------------------

The final DEF of both levels of release 1.0 is the same byte for byte as that
of a fresh build of the release 1.0 commit f7ba7cf (run r03). The grade's DEF
is the same in runs r04 and r06::

    a1910f111bd00227bbf957398aa80cd9b2b0773c64e149753fd27cf5b69a1148  build/epe_channel/final/epe_channel.def
    ab5dfa7b7a084f04c6950127a457199ded7dc5f6f595cbce5f58692d8ec79715  build/epe_top/final/epe_top.def
    e67d6e2313b95386f6cfd7b89eef4fe1c9e0856e66498065101ead9f950955cc  build/g160/epe_channel/final/epe_channel.def
    fd8f1b2ec34fe9700dc1d5635680a52075044a3bc9ab0307bf6745c989570955  build/g160/epe_top/final/epe_top.def

The record check passed on the unchanged rows of ``runs/signoff.csv`` (17 of
17 items at each level). Every file of release 1.0's hand-off set
(``build/handoff/``) equals the one that ``make handoff`` writes at f7ba7cf,
apart from the date line of each SPEF. The configuration files of release 1.0
(``signoff/epe_channel.toml``, ``signoff/epe_top.toml``) are unchanged since
f7ba7cf. The scripts that both grades share (the make files, the
configuration of each level's flow, the clock net procedures, the ECO stage
and the checks) changed, and this rebuild shows that none of them moved a
result of release 1.0.

Verdicts
--------

``.ci/run`` passed in 6 minutes 28 seconds (``8 passed, 0 failed``).
``make signoff`` took 45 minutes 7 seconds on 8 threads (43 minutes 37
seconds in run r06)::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults
    26 passed, 0 failed

Each of the 11 steps of a grade (the partition's build, own checks and whole
sign-off, the top's build and whole sign-off, the top's own checks, the
port-register check, the end-of-life report, the strict antenna reading, the
abstract's antenna areas, the scan shift of both levels and the four-state
runs of the netlists) passed for both grades, and so did the failing-input
tests of the antenna-area, port-register and trunk checks and the four-state
runs of the RTL. ``make handoff`` wrote 23 files and their
manifest for each grade, and ``make handoff-check test-handoff-check`` passed
for both. The release runs::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults

A release of over 10,000 placed cells leaves the kit's extra DRC rules out
(``note: the kit's extra rules were not run: this is a release of over 10,000
cells``). All four levels have more, so the extra rules of the release come from the
``make signoff`` runs of the same commit, where they passed at both tops.

Run r07: a rebuild on another machine
-------------------------------------

Run r07 rebuilt commit 9ee561d, which changes no input of a build after
9d00721, on a new machine with the sign-off command at version 1.6d and the
same versions of the four team tools (``make tool-versions``), into an empty
``build/`` folder. ``make signoff`` took 38 minutes 56 seconds on 8 threads and
gave ``26 passed, 0 failed``, with the same four ``SIGNOFF PASS`` lines as
above and the record check at 17 of 17 items at each level. The final DEF of
all four levels has the same SHA-256 as in runs r04 and r06. ``.ci/run`` on a
fresh clone of the same commit, with an empty home folder, passed in 5
minutes 10 seconds (``8 passed, 0 failed``). The hand-off and release runs
were not repeated in r07.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - ``epe_channel``
     - ``epe_top``
     - ``epe_channel-g160``
     - ``epe_top-g160``
   * - period, mode func
     - 7.142 ns
     - 7.142 ns
     - 6.250 ns
     - 6.250 ns
   * - setup, slow corner, func
     - +0.669 ns
     - +2.220 ns
     - +0.180 ns
     - +1.047 ns
   * - hold, fast corner
     - +0.115 ns
     - +0.136 ns
     - +0.113 ns
     - +0.142 ns
   * - flat setup and hold, register to register
     - +0.669, +0.128 ns
     -
     - +0.175, +0.114 ns
     -
   * - port registers from their mean (own check), limit
     - 0.094 of 0.143 ns
     - 0.086 of 0.143 ns
     - 0.121 of 0.125 ns
     - 0.065 of 0.125 ns
   * - clock trunk nets, faults
     - 81, 0
     - 89, 0
     - 75, 0
     - 75, 0
   * - static drop
     - 0.046%
     - 0.168% (0.214% in all)
     - 0.048%
     - 0.180% (0.228% in all)
   * - strict antenna reading of the merged GDS
     -
     - worst 199.5
     -
     - worst 199.8
   * - power, workload
     - 15.1 mW
     - 103.5 mW, the block
     - 16.9 mW
     - 117.2 mW, the block
   * - placed cells
     - 10,910
     - 10,102
     - 10,753
     - 10,177
   * - hand-off views against the layout, worst
     - -0.018 ns
     - -0.016 ns
     - -0.022 ns
     - -0.016 ns

The end-of-life reports (``build/signoff/eol_report.txt`` and
``build/g160/signoff/eol_report.txt``) show the derates as read in every mode
and corner (1.1025 late cells, 1.05 late nets, 0.95 early, 0.8 and 0.4 ns
transitions) and ``end of life: 0 failures`` for both grades. The grade's
flat timing::

    both  func   slow_1p08V_125C  setup  register to register        0.175
    both  shift  slow_1p08V_125C  setup  from scan_en               14.415
    both  func   fast_1p32V_m40C  hold   register to register        0.114
    both  shift  fast_1p32V_m40C  hold   from scan_en                0.156

The grade's trunk reports::

    clock trunk: 75 nets, 0 failures; longest piece off the trunk layers 1.4 um, narrower on them 2.5 um; nearest other net 0.42 um
    trunk nets: 75, 19965.2 um on Metal4 and Metal5 at double width, 753.0 um of pin access in pieces of at most 3.78 um, 0 faults

Not run
-------

The kit's density rules (no fill at either level), the flow platform's own
LVS target, and static drop from real bumps or pads.
