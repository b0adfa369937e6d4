s02: the ECO tops' open rows, the release-run lookup, early runs and closing packets
====================================================================================

These are sign-off runs on the layouts of run r10, rebuilt in a working
build from release 1.2's layouts (same final DEFs, 8abedf39... and de7da19b...
for the ECO partitions, the tops' equal to release 1.2's). The sign-off
command is version 1.6d, the version of run r10. Each run has its own
``--out``.

Frozen rows of the ECO tops
---------------------------

``signoff run signoff/epe_top_eco.toml --only frozen`` was run three ways:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``frozen.start``
     - result
   * - release 1.2's final DEF, as configured
     - ``error run: frozen.start is the final layout itself``
   * - a byte copy of that DEF in another folder
     - the same error, so the check compares content, not paths
   * - release 1.2's final database (``start/epe_top.odb``)
     - ``openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129``

The top's layout is release 1.2's to the byte, as the plan asks, so no start
that is that layout can pass the check. The rows ``epe_top*-eco:frozen`` and
``epe_top*-eco:goals:cells_*`` stay in ``signoff/pending`` with their 'tool:'
reasons, and ``make eco-top-layout`` stands in.

The release run's lookup of the partition
-----------------------------------------

Run r10's first release run of ``epe_top-eco`` failed four checks more than
its second (the partition's DRC rule count inside the top, ``inside/epe_channel``,
``levels`` and the power figure). The cause is where the top's ``levels``
check finds the partition's own sign-off: in a folder beside its own
``--out``. Two runs of ``--only levels`` on the same layouts show it::

    --out retry/top_eco_levels            (no partition report beside it)
    FAIL  levels       0 of 1 items passed, 2 s
            fail epe_channel: no run of its own has judged this GDS; see 'signoff help levels'

    --out retry/sib/epe_top               (a copy of the ECO partition's report in retry/sib/epe_channel)
    PASS  levels       1 of 1 items passed, 3 s

In run r10 the first top release run had its ``--out`` beside that of the
partition's release run, which was running at the time and had emptied its
folder. The top then found no PASS for the partition's GDS, so ``levels``
failed, the DRC check counted rule hits inside the partition and asked what
shows the macro clean, and the power left the partitions out. Only ``levels``
was rerun in this way; the other three follow the same missing report in run
r10's messages. The second run, made after the partition's release run had
ended, found it.
A top's release run must therefore start only after its partition's release
run has ended, with both ``--out`` folders side by side, as ``make signoff``
does with its own folders.

Early runs of the ECO configurations
------------------------------------

``make ECO=1 eco-early`` and ``make ECO=1 GRADE=g160 eco-early`` run the
sign-off's early checks on the ECO's final DEFs. All four gave SIGNOFF
PARTIAL with 4 passed (lock, exceptions, constrained, sdc), placement not
applicable (the kit needs no taps):

.. list-table::
   :header-rows: 1

   * - configuration
     - timed endpoints
     - exceptions
     - excepted endpoints
   * - ``epe_channel-eco``
     - 6,352
     - 1
     - 0
   * - ``epe_top-eco``
     - 15,905
     - 1
     - 0
   * - ``epe_channel-g160-eco``
     - 6,352
     - 1
     - 0
   * - ``epe_top-g160-eco``
     - 15,905
     - 1
     - 0

``eco-early`` is now a step of ``make signoff`` for both grades' ECO.

Timing views per corner
-----------------------

Each partition and top timing view is written in a session with one corner
loaded (``flow/channel/abstract.tcl``, ``flow/top/abstract.tcl``), so the
fast view does not carry the slow corner's clock-to-output. The clock-to-output
of the output pins' rising-edge arcs (first table entry, 268 arcs in the
partition's views) reads:

.. list-table::
   :header-rows: 1

   * - view
     - fast (ns)
     - typical (ns)
     - slow (ns)
   * - partition, 140 MHz ECO
     - 0.601 to 0.686
     - 0.911 to 1.050
     - 1.455 to 1.719
   * - partition, 160 MHz ECO
     - 0.635 to 0.745
     - 0.972 to 1.166
     - 1.561 to 1.904

The hand-off's view check (``make handoff-check``) times the partition
through each view against its layout at that corner, and its test fails it on
the slow view read at the fast corner (run r10).

Closing packets
---------------

The directed testbench of the verification plan (Closing packets) was run by
``make packet-close test-packet-close``::

    packet-close: RTL
    31 cases, 2157 cycles checked against the model
    PACKET CLOSE PASS
    packet-close: patched RTL and model of the ECO
    31 cases, 2157 cycles checked against the model
    PACKET CLOSE PASS

    PACKET CLOSE FAIL: 928 failed checks
    test-packet-close: the bench fails on the changed decoder, as it must

The RTL, the model and the interface agreed in every case. Seeds 2 to 9 also
passed on both source sets, and seven other changes to a copy of the decoder
(the partial group written, a reserved tag or opcode not closing the packet,
a payload with no packet open not flagged, and a closing ``START``, ``STOP``
or table header ignored) each made the bench fail. Those copies were not
kept, and only the first change is a make target.
