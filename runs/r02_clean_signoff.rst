r02: whole sign-off from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit 69caeaa with an empty
``build/`` folder and an empty home folder, after ``.ci/run`` had passed in
the same clone. It rebuilt both levels from the RTL to GDS, ran the whole
sign-off of each and then the own checks, in about 20 minutes of wall time on 8
threads::

    SIGNOFF PASS epe_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS epe_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: top-signoff-scripts passed
    signoff: eol-report passed
    signoff: scan-shift-channel passed
    signoff: scan-shift-top passed
    signoff: xprop-rtl passed
    signoff: xprop-netlist passed
    9 passed, 0 failed

The sign-off's record check passed at both levels, so the rebuilt figures lie
within 2% of ``runs/signoff.csv`` as runs c08 and t10 recorded it. The
figures of the rebuilt levels equal those of c08 and t10 (setup +0.655 and
+2.220 ns, hold +0.118 and +0.041 ns, 14.9 and 102.3 mW).

The sign-off does not judge frozen, rebuilt or faults here, since the
configurations set no [frozen] start, no committed views and no planted
faults. The kit's extra DRC rules were not run at the top
(``decks.extra_rules = false``, allowed above 10,000 cells), and neither was
the stricter antenna deck on the merged GDS.
