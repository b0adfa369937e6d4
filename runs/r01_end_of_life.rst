r01: end-of-life timing and clock trunks
========================================

This record holds the two results that the hand-off names: end-of-life
timing, and the layers and widths of every clock trunk net. Both come from
the whole sign-off runs of c08 (partition) and t10 (top) and from the own
checks of ``make signoff``, at commit ae94e32.

End-of-life timing
------------------

The table below is written by ``scripts/eol_report.py`` (``make
eol-report``) from the constraints as the sign-off read them
(``timing/MODE/CORNER/effective.sdc``) and its setup and hold reports. It is
copied here unchanged. Every mode and corner of both levels reads the aged
late cell derate of 1.1025, the 5% net and early derates, and the transition
limits of 0.8 and 0.4 ns. Setup is met at the slow corner and hold at the
fast corner, in both modes::

    level        mode   corner           cell late  net late  early   data tran  clock tran  setup (ns)  hold (ns)
    epe_channel  func   slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400       0.655      0.351
    epe_channel  func   typ_1p20V_25C       1.1025    1.0500  0.9500      0.800       0.400       2.328      0.209
    epe_channel  func   fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400       2.567      0.118
    epe_channel  shift  slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400      28.675      0.351
    epe_channel  shift  typ_1p20V_25C       1.1025    1.0500  0.9500      0.800       0.400      29.116      0.209
    epe_channel  shift  fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400      29.355      0.118
    epe_top      func   slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400       2.220      0.200
    epe_top      func   typ_1p20V_25C       1.1025    1.0500  0.9500      0.800       0.400       2.684      0.100
    epe_top      func   fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400       2.951      0.041
    epe_top      shift  slow_1p08V_125C     1.1025    1.0500  0.9500      0.800       0.400      27.711      0.200
    epe_top      shift  typ_1p20V_25C       1.1025    1.0500  0.9500      0.800       0.400      28.570      0.100
    epe_top      shift  fast_1p32V_m40C     1.1025    1.0500  0.9500      0.800       0.400      28.995      0.041
    end of life: 0 failures

The script fails when a folder, report or derate is missing, or a derate or
limit differs. It was seen to fail on a copy of the partition's timing
folder whose slow-corner constraints had the unaged late cell derate of 1.05
(``FAIL: epe_channel func slow_1p08V_125C: derates are not 1.1025, 1.05 and
0.95``).

Flat timing of both levels together (``make top-signoff-scripts``, final
netlists and SPEF of c08 and t10) gives +0.655 ns of setup at the slow corner
and +0.041 ns of hold at the fast corner, register to register. The check was
seen to fail on a bad input in run t09.

Clock trunks
------------

Every trunk net (root to the last buffer before the leaves) carries the
rule ``clock_trunk`` of the derate script, 0.40 um wide and 0.42 um apart on
Metal4 and Metal5, twice the layers' own values. The partition's report
(``build/epe_channel/checks/clock_trunk.rpt``) begins::

    rule clock_trunk on Metal4: width 0.40 um (2.0x), spacing 0.42 um (2.0x)
    rule clock_trunk on Metal5: width 0.40 um (2.0x), spacing 0.42 um (2.0x)
    net                 rule            Metal4    Metal5    double     taper     other     gap  result
    clk                 clock_trunk       10.9     175.9     185.2       1.6       1.0    0.54  pass
    clknet_0_clk        clock_trunk      261.9     515.0     774.6       2.3      10.0    0.54  pass
    clock trunk: 86 nets, 0 failures; longest piece off the trunk layers 1.4 um, narrower on them 2.5 um; nearest other net 0.44 um

The top's (``build/epe_top/checks/trunk.rpt``) ends::

    trunk nets: 75, 19812.3 um on Metal4 and Metal5 at double width, 725.7 um of pin access in pieces of at most 3.78 um, 0 faults

The pieces off the trunk layers are via stacks into pins and tapers where a
double-width wire meets a pin. Clock transition at every pin of both trees,
in both modes and at every corner, is at most 0.214 ns in the partition
(1,826 pins) and 0.276 ns at the top (3,324 pins), against 0.4 ns.

Not checked
-----------

The sign-off's routing check holds trunk nets to the LEF's spacing, so the
double spacing rests on the partition's own trunk check, which leaves via
enclosures out. The top's trunk report measures widths and layers, not the
gap to other nets.
