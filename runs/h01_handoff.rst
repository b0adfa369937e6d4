h01: hand-off views of both levels
==================================

``make handoff`` builds the views of both levels and collects them into
``build/handoff/``: for each level the GDS (the top's merged with the
partitions'), the abstract LEF, Liberty at slow, typical and fast, the
netlist, the SPEF of each corner and the SDC of each mode, and the derate
script, 23 files with their sizes and sha256 in ``MANIFEST.txt``. The top's
abstract and timing views are written as the partition's are, each corner in
a session of its own and without a driving cell on the ports, with
``scan_en`` freed so that the views carry its arcs. The figures below are
those of the release build (run r03, commit f7ba7cf, from a clean checkout).

Views against the layout
------------------------

``make handoff-view-check`` times each level's full layout on its hand-off
SPEF (the top with the partition's views), writes every port's arrival and
required time as plain numbers into the constraints of a wrapper that holds
one instance of the level's Liberty view, and compares the slack at every
port. A view may read at most 20 ps better than the layout, which would hide
a miss, and 30 ps worse, which only costs margin.

.. list-table::
   :header-rows: 1
   :widths: 18 12 35 35

   * - level
     - mode
     - setup, slow corner: view minus layout
     - hold, fast corner: view minus layout
   * - ``epe_channel``
     - func, shift
     - -0.018 ns at ``tw_data[19]``
     - +0.011 ns at ``tw_data[19]``
   * - ``epe_top``
     - func
     - -0.012 ns at ``sh_data[18]``
     - +0.002 ns at ``scan_in[8]``
   * - ``epe_top``
     - shift
     - -0.016 ns at ``scan_out[12]``
     - +0.002 ns at ``scan_in[8]``

The first run of this check, on the top of t13, failed: ``scan_in[15]`` read
32 ps worse through the view, because its port buffer sat 800 um from the
port beside the partition pin that it drives, and the view gives that wire
as a lumped pin capacitance. Run t14 keeps those buffers in the band at their
pins (``t14_top_checks``).

SPEF against the sign-off
-------------------------

The hand-off SPEF of each corner is the nominal extraction of the routed DEF
by OpenROAD's extractor with the technology LEF's via resistance, scaled in
capacitance by 1.12, 1.0 and 0.88. ``make handoff-parasitics-check`` times
each level on it and on the sign-off's own extraction of the same corner,
with the same netlist and constraints. The tolerance is 10 ps of worst slack
and 50 ps of total negative slack. Every mode and corner of both levels
agrees to the last digit, for example::

    epe_top func slow_1p08V_125C: setup worst slack 2.1737 2.1737 +0.0000, hold 0.4007 0.4007 +0.0000
    epe_top func fast_1p32V_m40C: setup worst slack 2.9080 2.9080 +0.0000, hold 0.1289 0.1289 +0.0000

Before the change of run t12 the hand-off SPEF came from the place-and-route
tool's own extraction with the platform's via resistance, and differed from
the sign-off's by up to 81 ps of setup and 38 ps of hold at the top.

Both checks fail on a wrong input
---------------------------------

``make test-handoff-check`` times the partition at the fast corner in mode
``func``. The view check passes the fast view and fails the slow one read at
the fast corner::

    mk_data[0]: view 0.1169, layout 0.2547, difference -0.1378 ns

The parasitics check passes the sign-off's fast SPEF and fails its slow one::

    FAIL setup worst slack: hand-off 2.4950, sign-off 2.5256, difference -0.0306 ns, over 0.010

Not checked: the views of the typical corner, and the hand-off SDCs read
against the views (they name a reference register inside the level and
serve only the netlist with its SPEF).
