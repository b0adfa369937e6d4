r12: release 1.3 signed off at all eight configurations
=======================================================

The ECO tops' configurations no longer carry a ``[frozen]`` table or the
goals ``cells_added``, ``cells_removed`` and ``cells_moved``: the ECO leaves
the top's layout as it was, so that table compared the final layout with
itself (design review, E6). ``make eco-top-layout`` holds the top's final DEF
at release 1.2's SHA-256, and ``make ECO=1 test-eco-top-layout``, a new step
of ``make signoff``, shows it failing on the top's DEF with one logic cell
moved by one site. The two rows of ``signoff/pending`` are removed. The
top's GDS stream now reruns on a key of its inputs' content, as the
partition's does: on the working build a fresh checkout had streamed
revision B's top again on file dates alone, to the same bytes.

Before the clean run, the two changed configurations were run on the
working build (run r11's layouts): both gave SIGNOFF PASS, 31 passed.

A fresh clone of commit 309b8cb with an empty ``build/`` folder then ran, in
turn:

- ``make signoff THREADS=8 TOP_THREADS=8``, without ``--record``, so that the
  record check compares all eight configurations with the committed rows of
  ``runs/signoff.csv``;
- ``signoff run --release`` for each ECO partition once its sign-off step in
  ``make signoff`` had passed, and for each ECO top after ``make signoff``
  and its partition's release run had ended, all four ``--out`` folders side
  by side;
- ``signoff run --record`` of both ECO tops, to renew their rows of
  ``runs/signoff.csv`` (see Record rows);
- ``make handoff handoff-check test-handoff-check`` and ``make ECO=1 handoff
  handoff-check``.

No other sign-off process was running when the run started. The sign-off
command was version 1.6d, as in runs r10 and r11.

Verdicts
--------

``make signoff`` ran 81 steps in 105 minutes::

    81 passed, 0 failed

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS epe_top-eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_channel-g160-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS epe_top-g160-eco: 31 passed; not applicable: frozen, rebuilt, faults

The ECO tops' ``frozen`` check is not applicable ("the configuration freezes
nothing"), and their ``goals`` check judges the goals left (3 of 3 passed).
The early steps gave SIGNOFF PARTIAL with 4 passed at each of the four ECO
configurations, as in run r11. The record check passed 17 of 17 items in all
eight. The final DEFs are those of runs r10 and r11::

    8269c8b06927  build/epe_channel/final/epe_channel.def
    33bc67267cbe  build/epe_top/final/epe_top.def
    924994134979  build/g160/epe_channel/final/epe_channel.def
    295f618b45e3  build/g160/epe_top/final/epe_top.def
    8abedf3927dd  build/eco/epe_channel/final/epe_channel.def
    de7da19b57dd  build/eco/g160/epe_channel/final/epe_channel.def
    33bc67267cbe  build/eco/epe_top/final/epe_top.def
    295f618b45e3  build/eco/g160/epe_top/final/epe_top.def

Every figure of the eight sign-off reports equals run r11's but the bench's
own simulation time (``rtl_simulation_s``); the ECO tops' reports hold 85
figures, as in run r11. Every result line of the own checks (spares, mask
lists, ECO paths, top layout, trunks, port registers, density, fill timing,
antennas) is the same as in run r11. The only new lines are those of the new
test::

    moved _02396_ (sg13g2_inv_1) from (1158240 1319220) to (1158720 1319220)
    eco: the top's layout changed
    test-eco-top-layout: the check fails on a top with a moved cell

and the top-layout check itself still reads::

    eco: top layout 33bc67267cbec969ae749e1fddbbd8b46a1e799f10d6b951bc27b4cf674d0a0f
    eco: top layout 295f618b45e3bef6e099d7783a2a9fb3a8c94b84858b0610e3454a292873a1fb

The layouts being those of runs r10 and r11, their pictures stand
(``runs/e03_channel_eco.png``, ``runs/r08_top_release.png``).

Release runs
------------

::

    SIGNOFF PASS epe_channel-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS epe_channel-g160-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS epe_top-eco: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS epe_top-g160-eco: 31 passed; not applicable: frozen, rebuilt, faults

Both tops' ``levels`` check passed. The 140 MHz top took the partition as
passed from the partition's release run beside its own folder
(``release/epe_channel_eco/report.json``), the 160 MHz top from the
partition's report in ``make signoff``'s build, which its configuration
names. As in every release run, the kit's extra DRC rules were left out
above 10,000 cells at the tops; they passed in ``make signoff``.

Record rows
-----------

``signoff run --record`` of ``epe_top-eco`` and ``epe_top-g160-eco`` on the
same build wrote their 15 figures each to ``runs/signoff.csv``, which came
out byte-equal to the committed file: the ECO tops' rows are renewed with the
same values. Both runs gave SIGNOFF PASS with 30 passed (``record`` is not
applicable in a run that writes the record).

The first ``--record`` run of ``epe_top-eco`` had its ``--out`` in a folder
with no partition report beside it, the case of run s02. It failed
``levels`` ("no run of its own has judged this GDS"), ``lvs`` (nothing shows
the macro clean) and ``drc`` (10,240 ``metal1_pin_Offgrid`` hits inside the
partition, in 3,679 s), and wrote a power figure of the top alone
(43.497 mW against 103.937 mW). That file was discarded, and the run was
made again with its ``--out`` beside the partition's release run, as above.
The 160 MHz configuration names the partition's report and is not exposed
to this.

Hand-off
--------

``make handoff handoff-check test-handoff-check`` and ``make ECO=1 handoff
handoff-check`` passed. Each revision B set holds 25 files and each ECO set
28, with their manifests, as in run r11.

Rules that rerun on file dates
------------------------------

After this run, on the working build, ``make top-final handoff`` was run
once to bring it up to date and once more after every tracked file had been
touched. The second call made only the top's list of antenna nets again, at
both grades (``antenna nets: 0 gate pins break a rule``); the GDS stream, now
keyed, was not redone. That rule is left as it is, since changing the flow
after this run would leave the run's commit behind; the README lists it.

Not run
-------

The kit's extra DRC rules in the release runs of the tops, and the flow
platform's own LVS.
