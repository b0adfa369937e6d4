Verification
============

The engine is verified at the ports of ``epe_top`` by one self-checking
testbench, ``epe_tb``, against a reference model written from the interface
specification (Interface). The testbench drives the four marker streams, the
sample bus and the reset, and compares every output bit in every cycle with
the model once reset has acted. The same testbench serves the partition
(``epe_channel``), which it reaches as ``dut.u_ch0`` to ``dut.u_ch3``.

Reference model
---------------

The model (``epe_model_pkg``) is untimed. The testbench calls it once per
rising edge with the word sampled on that edge, and it keeps the history of
the last 16 edges. It holds one channel object per channel and the top's
decoding around them.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - content
   * - channel
     - Descriptor and shape tables, marker level, edge index, latest
       placement and carry. Shapes one run word by steps 1 to 5 of
       Interface, Shaping, and sends the carry for an idle word. From
       release 1.3 on it also counts the samples since the latest transition
       for the marker rule (Interface, Shaping, Marker rule).
   * - packet decoding
     - Open packet, start, count and shape group per stream. Table writes
       take effect at once, which the interface allows because a write
       lands before any later read.
   * - run control
     - The kind of each channel's next word (idle, first, running, flush),
       from the combined ``START`` and ``STOP`` masks of all four streams.
   * - error record
     - The first packet error and the first marker-rule error of each
       channel since the latest reset, and the record from before it.

The model also counts the reads of every table entry and the reads of entries
that were never loaded. A run that reads an unloaded entry fails, so every
entry that a run uses is loaded through packets in that run, and the contents
of the memories at power-up never matter.

Testbench
---------

Inputs change at the falling edge of ``clk`` and outputs are compared at the
next falling edge. Each stream carries one word per clock, taken in this
order: a word placed by the test for that clock, the next word of a queued
packet, a legal marker word while the channel runs, and otherwise a random
sample word. Packets are queued whole. While ``rst_n`` is low every stream
carries random words of random type, which the engine must ignore.

The marker source of each channel keeps the pulse length, so generated words
are legal (pulses of at least eight samples) across header words and idle
gaps. Tests set its shortest and longest pulse, and place illegal words on
purpose. Header arguments carry random bits where the interface says they are
ignored, and descriptors carry random reserved bits.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - output
     - compared
     - expected value
   * - ``sh_data``, ``sh_run``
     - every cycle from the second edge after the first low ``rst_n``
     - the shaped word of the word sampled nine edges before, and 0 from the
       second edge of a reset until words sampled after it arrive
   * - ``sh_err``
     - as ``sh_data``
     - packet errors from two edges after the offending word, marker-rule
       errors from nine edges after it, held until the second edge of a
       reset
   * - ``sbus_out``
     - every cycle from the second edge
     - ``sbus_in`` sampled one edge before
   * - all outputs
     - as ``sh_data``
     - no unknown bit, which a four-state simulation checks

At the edge that takes the first low sample of ``rst_n`` the outputs are
compared, and show what the latency and error rules give (Interface, Reset).
The outputs after the next edge, the second of the reset, are not compared,
though the interface makes them 0 there: the model counts a reset's zeros from
the edge after it. The check for unknown bits covers that edge in every reset
but the first. Beside the model, the runs make these checks of their own:

- An idle channel holds 0 or 255 in every lane for at least ten words after a
  run ends (Interface, Runs).
- An eight-sample pulse with a late rise and an early fall reaches full level
  with one peak, which needs shape entries that end at 255.
- The latency from the edge that samples a first word to the clock at which
  ``sh_run`` is sampled high is equal on all channels and 10.
- The ``sbus_in`` word of the first edge after reset appears on ``sbus_out``
  two clocks later.

Runs
----

Each run starts with a reset held for 16 to 30 cycles and ends with twenty
idle cycles. The seed plusarg seeds every process that draws random numbers.
A run prints a line for each group of checks, ``FIGURE cycles``, and
``BENCH PASS`` or ``BENCH FAIL`` as its last line. A watchdog ends a run after
12,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 8 52 20

   * - plusargs
     - cycles
     - checks
     - covers
   * - ``+test=workload +seed=1``
     - 4,000
     - Every descriptor and shape entry loaded on four channels, then one
       START for all and 2,400 words of random legal markers on each. Prints
       the throughput and latency figures.
     - Interface, Latency and throughput
   * - ``+test=tables +seed=2``
     - 2,300
     - Both tables loaded whole through packets cut at random places, with
       wrap at 512 and 256 and four payload words per shape entry. The last
       payload word of stream 3 shares its word with the START of stream 0,
       one word after the others' last payload. A run then reads every
       descriptor and every shape entry of every channel. Entries are
       rewritten while idle and read again.
     - R5, R7, Interface, Packets
   * - ``+test=restart +seed=3``
     - 1,200
     - On each channel, STOP then START after 1 to 10 words while the other
       channels run. Each run ends with an edge placed at 735 and a clamped
       edge in flight, and a run that ended high starts with an all-ones
       word.
     - R2, S2
   * - ``+test=run_end +seed=4``
     - 1,700
     - Runs ending with spilling rises and falls, stopped from their own
       stream and from another stream in the spilling word. Eight-sample
       pulses with rise at delay 7, fraction 31 and fall at delay 0, fraction
       0, within a word and across two words.
     - R3, S1, S3
   * - ``+test=streams +seed=5``
     - 1,500
     - START and STOP on two streams at once, STOP with START for one channel
       in one word (live and not live), START for live channels, and 500
       words of random headers on running and idle streams. Table writes in
       the word of a START from another stream. Payload and table headers on
       four running streams.
     - R4, R7, Interface, Concurrent requests
   * - ``+test=edges +seed=6``
     - 2,500
     - Idle channel ignores illegal words. Two-edge words followed by one-edge
       words. Every two-transition lane pair from both edge index parities,
       with short then long delays. Words with three, four and up to sixteen
       transitions, and short pulses that reach the limit of 735.
     - R8, R10, Interface, Shaping
   * - ``+test=errors +seed=7``
     - 2,100
     - Reserved tag, each reserved opcode, payload without a header, shape
       packets cut short (the group is discarded), table headers and payload
       on first, running and flush words, dropped payloads that close their
       packet, and the marker rule with the third transition in every lane.
       A reset before each group, so each error's first cycle is compared.
     - R10, Interface, Packet errors
   * - ``+test=reset +seed=8``
     - 1,250
     - Power-up reset of 16 cycles with a START in the first word after it.
       Resets of 16 cycles in mid-traffic, with a table write completed just
       before, a shape group cut by the reset, an error word just before, and
       idle channels at the high level. An access in the first word after
       each reset.
     - R1, S4, Interface, Reset
   * - ``+test=random +seed=9``
     - 3,300
     - 2,400 words of mixed traffic: packets on idle streams, random START
       and STOP, error words, illegal markers and random resets.
     - all of the above
   * - ``+test=random +seed=10``
     - 3,300
     - As above with another seed.
     - all of the above
   * - ``+test=short +seed=11``
     - 5,500
     - The short-pulse rule, see `Short-pulse rule`_.
     - Interface, Shaping, Marker rule

Every run checks R1 at its power-up reset, with its outputs known and 0 from
the second edge. Review findings R6, R9, R11 and R12 concern the layout,
constraints and timing, which the sign-off checks.

The same runs check both grades. Each grade's sign-off runs them on the RTL
and on that grade's netlists, and CI runs the function checks of all four
configurations (``make ci``). The RTL, the testbench and the model are the
same for both grades.

The netlists of release 1.2 hold the spare cells (specification, Spare cells),
and every run on a netlist, the scan shift and the four-state reset runs take
them in. The spare flops stay unknown in a four-state run, since their clock
is tied low, and they drive nothing, so no output sees them.

Short-pulse rule
----------------

Release 1.3 added the marker rule for pulses shorter than eight samples
(Interface, Shaping, Marker rule) to revision B as a metal-only change, with
the RTL, model and testbench changes kept as patches. Revision C carries the
rule in ``rtl/``, ``model/`` and ``tb/``, and its testbench is the locked one.

The model counts, per channel, the samples since the latest transition up to
eight. Reset and idle words set the count to eight, and every run word adds
its 16 lanes in order, so a header, payload, reserved or flush word adds 16
samples of the held level. A transition with fewer than eight samples before
it sets the marker-rule error of its word.

The run ``+test=short +seed=11`` holds five segments. Each ends with the
testbench's own account of the word at which each channel must first flag,
or that it must not flag, which is checked against the model's error record.
The model is compared with ``sh_err`` in every cycle as in every run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - segment
     - content and expectation
   * - first transition after reset
     - 16 resets, each with a transition in lanes 8 to 15 in the word sampled
       just before ``rst_n`` falls. A ``START`` in the first word after reset
       and the run's first transition in the next word, in every lane 0 to
       15 on every channel (lane 4 from level 0 is the word 0xFFF0). No
       channel flags.
   * - eight-sample pulses
     - Pulses of exactly eight samples from every lane, twice, within a word
       from lanes 0 to 7 and across the boundary from lanes 8 to 15. At
       times the word before the boundary holds a legal transition before
       the pulse, or the word after it a legal transition after the pulse.
       No channel flags.
   * - ``STOP`` then ``START``
     - On each channel, ``STOP`` then ``START`` 1 to 10 words later, with a
       transition in lanes 8 to 15 in the ``STOP``'s word or the word before,
       and one in lanes 0 to 7 of the new run's first word. The gap of one
       word holds the closest case, a rise in lane 14 of the ``STOP``'s word
       and a fall in lane 0 of the first word, 18 samples apart. No channel
       flags.
   * - header words
     - A transition in lanes 8 to 15, one to three ``START`` headers for the
       running channels on their own streams, then a transition in lanes 0
       to 7. No channel flags.
   * - short pulses
     - Pulses of 1 to 7 samples from every lane on every channel, one pulse
       per channel after each of 112 resets. Per channel, 84 lie within a
       word and 28 across the boundary, at every split. In turn the pulse
       follows quiet words, lies in the first word after reset, or lies in
       the first word of a run started 1 to 10 words after a ``STOP``. The
       same legal neighbours as for the eight-sample pulses are added at
       times. Every channel flags at the word that holds the later
       transition.

One expectation of the earlier runs changes with the rule. In
``+test=edges``, the words of every lane pair were expected to give no error
before the illegal words. Each channel now must flag at its first pair closer
than eight samples, or at its first pair whose first transition lies closer
than eight samples to the latest transition of the generated word before it.
The segment expectations of ``+test=errors`` stay as they were, because the
channels that a segment expects not to flag carry no run words, and every
other channel is expected to flag already.

These runs were made with the simulator on release 1.3's patched copies of
the RTL, model and testbench. Revision C holds the rule's logic, the model and
the testbench unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - RTL, model and testbench
     - runs
     - result
   * - all three patched
     - the ten earlier runs of `Runs`_ and ``+test=short +seed=11``
     - all pass
   * - frozen RTL, patched model and testbench
     - the same eleven runs
     - ``short``, ``edges`` and ``errors`` fail on ``sh_err``, where the
       model expects the rule, and the other eight pass
   * - all frozen
     - the ten earlier runs of `Runs`_
     - all pass
   * - all three patched, other seeds
     - ``edges`` with seeds 21 to 30, and every other test with seeds 21 to
       23 and 31 to 36 (91 runs)
     - all pass
   * - patched model and testbench, seven variants of the patched rule logic
       in ``epe_edge_extract``
     - ``+test=short +seed=11``
     - every variant fails

The variants were a count held on words without edges, a count not reset
and cleared only on run words, ``<=`` for ``<`` in either comparison, the
distance taken from the first edge only, and either comparison dropped.
These runs were made on the RTL by themselves. In run e03 the sign-off of
the four ECO configurations then ran the eleven runs on the patched RTL and
on the ECO netlists of both grades, with coverage (100% of lines and
branches) and mutants (30 of 30, and 18 of 20 control mutants). The survivors
are those of the list below at both levels (91 and 95 at the top, 101 and 103
in the partition), none of them in the new logic. The scan shift and the
four-state reset runs passed on the ECO netlists of both grades, and the
four-state runs on the patched RTL. The mutant reports were not searched for
mutants drawn in the new logic, so the seven variants above are what shows
that the bench sees a wrong rule.

Three limits hold for the rule. Because ``sh_err`` stays high until reset, a
channel's short pulses after its first error are not seen at the ports, so
every flagged case takes a reset of its own. A payload or reserved word
inside a run is a packet error and sets ``sh_err`` at once, so its count as
16 samples is seen in the model only. At the ports, header and flush words
are checked. The model counts from the last transition of every word, while
the RTL counts from the kept edges. The two differ only after a word with
more than two transitions, which has flagged already.

Equivalence with release 1.3
----------------------------

Revision C changes the partition's registers for power but not what it does.
``make equiv`` proves that the partition's RTL gives the same ``sh_data``,
``sh_run`` and ``sh_err`` as release 1.3's RTL (a copy in
``equiv/release_1_3``) in every cycle from reset, for every input sequence,
in mode ``func`` (``scan_en`` held at 0, ``scan_out`` not compared).
Registers are not paired, so the compact windows, the new gates and the
registers without reset are all within its reach. Both sides start from the
state that two cycles of reset leave, in which every register without reset
is free and independent on the two sides. The four SRAMs are held to the
same access on both sides in every cycle, and each read returns the same
free word to both, so the proof covers any table contents. The miter is
built with Yosys and proved by ABC's PDR, a full proof and not a bounded one,
in 83 to 90 s. A behavioural SRAM model on both sides left the prover without
an answer in 12 minutes, and bounded runs stalled near cycle 12, short of 40.
The partition holds no sum wider than 10 bits.

``make test-equiv`` swaps tap lanes 0 and 1 of edge 0 at the merge's input
in a copy of the RTL and requires the check to fail with a counterexample,
which it gives at cycle 9 in about 10 s. Both are steps of ``make signoff``.
The check fails on a change that only adds an unused SRAM read, and it takes
clock gates as ideal enables, so glitches and timing lie outside it.

Revision D
----------

Revision D keeps revision C's RTL (frozen at e699f26) and the locked
testbench, and changes the partition's outline and the die alone. The
function checks of ``make ci`` and the release runs (lock, design, bench on
the RTL and on each level's netlists, coverage and mutants) therefore run as
for revision C, and ``make equiv`` with its failing case stays a step of
``make signoff``. What the refit adds are checks of the layout, each with a
case that must fail:

- the floorplan check at scan stitching and its open list (``make
  check-floorplan``, ``make test-open-items``): with the list empty the
  check passes and prints the utilization; a list naming that passing item
  fails as listed open; a name that no check reports stops the check; the
  band moved by one point past the figure fails. Both run in ``make ci`` at
  140 MHz and in ``make signoff`` at both grades;
- the utilization at placement with spares, 48 +- 0.5 (``make
  top-signoff-scripts``), whose band moved by one point past the figure
  fails (``make test-utilization-placed``), at both grades in ``make
  signoff``;
- each unit spare cluster's distance from its unit's register mean (``make
  spare-check``), which fails with the first unit cluster moved 100 um west
  (``make test-spare-check``, case ``unit``).

On revision D (run r14, a clean ``make signoff``, and ``make ci`` of its
commit) every level and grade caught 30 of 30 drawn mutants and 18 of 20
control mutants with 100% of lines and branches covered, as on revision C,
the equivalence run gave a full proof in 80 s and its failing case a
counterexample, and the checks above passed on revision D's layouts and
failed on their bad inputs at both grades. The port-register check's failing
case (a slowed clock leaf) had required the ``sh_err`` register to be the
worst; in revision D's layout that leaf also clocks the ``sh_run`` register,
which came out worst, so the case now requires the worst register to be one
of the slowed leaf's, which it lists.

Clock trunks into the partitions and hand-off references
--------------------------------------------------------

The top's trunk report (``scripts/top_trunk_report.tcl``, in ``make
top-signoff-scripts`` at both grades) takes the net into each partition's
``clk`` pin as a trunk net, judges its rule, layers, widths and spacing like
every other trunk net, and fails where a partition's clock pin hangs on no
trunk net. ``make test-trunk-check`` has three top cases, each of which must
fail on its own net alone: a port register's clock pin moved onto the root
net (a trunk net that reaches a register), the rule taken off the net into
``u_ch0/clk`` (``test-trunk-rule``), and fill beside the root net's longest
wire.

``make handoff-check`` compares the ``-reference_pin`` of each level's
hand-off SDC, in both modes, with the register that the hand-off netlist and
the slow corner's hand-off parasitics give (``scripts/check_reference_pin.tcl``,
one level and mode a session, at each grade). ``make test-handoff-check``
gives it a copy of the partition's ``func`` SDC whose reference is another
register (``tests/cases/reference_pin_bad.py``), which must fail on that
line.

Closing packets
---------------

A second, directed testbench, ``packet_close_tb`` (``tests/packet``), sends
the packet cases that ``epe_tb`` leaves out and checks them against the same
model and against the interface (Interface, Packets and Packet errors). Each
case has its own 16-cycle reset, fresh table entries on its channel and
descriptors 0 to 3 pointing at them, so that a run afterwards reads every
entry that the case may have written.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - packet before the closing word
     - closing words
     - expected
   * - a shape header alone
     - ``SHAPE_WR``, ``DESC_WR``, ``START``, ``STOP``, a sample word on a first
       word
     - no error, the word acts
   * - 1, 2 or 3 words of a group
     - each of the five
     - ``sh_err`` two edges after the closing word, the group not written, the
       word acts
   * - a complete group and 1 to 3 words of the next
     - each of the five
     - the complete group written, the rest as above
   * - a descriptor packet, 3 words of a group or a complete group, then a
       reserved tag or opcode (15, 0, 7)
     - the reserved word, then payload words
     - an error on the reserved word and on each payload word after it, no
       table written

Every cycle compares ``sh_data``, ``sh_run`` and ``sh_err`` of all channels
with the model, and ``sh_err`` with the interface's rise two edges after the
offending word on that channel alone. The decoder's own error
(``dut.packet_err``) is compared with the model's for each word, because a
payload word after a reserved word cannot show at the ports once ``sh_err``
is set. The bench therefore runs on RTL only. A closing ``START`` and
``STOP`` are checked on ``sh_run``, and a closing sample word must come out
shaped. The 31 cases take 2,157 checked cycles.

``make packet-close`` runs it on the RTL, and ``make test-packet-close`` runs it on a copy of the decoder
that no longer flags an incomplete group, where it must report failures. Both
are steps of ``make ci``. In run s02 both passed on release 1.2's RTL and on
release 1.3's patched sources, and the changed decoder gave 928 failed
checks. On revision C's RTL (run p03) the bench passed and the changed decoder
gave 928 failed checks again.

Figures
-------

The workload run (``test=workload,seed=1``) prints two figures.
``samples_per_clock`` is the smallest count, over the four channels, of shaped
samples that matched the model with ``sh_run`` high, per clock of the window
from the first run word to the flush word. Exactly 16 is expected.
``latency_cycles`` is the latency measured on each channel from the edge that
samples the first run word, and must be 10 on every channel.

Limits
------

The testbench does not drive scan (``scan_en`` is held low and ``scan_in``
carries random bits) and does not check ``scan_out``. It never closes an
incomplete shape packet with a word that has an effect of its own (a table
header, ``START``, ``STOP``, or a sample word on a run word), and never sends a
payload word right after a reserved tag or reserved opcode with a packet open.
The directed testbench of `Closing packets`_ covers these cases.

Mutant survivors
----------------

Mutants and coverage are judged on the locked testbench alone, as a release
run judges them. On revision C (run p03, ``make ci`` of the working build)
every level and grade caught 30 of 30 drawn mutants and 18 of 20 control
mutants, with 100% of lines and branches covered (238 lines and 89 branches
in the partition, 314 and 120 at the top). Of the mutants drawn in the new
logic of P7 and P8, the shape copies and the table-write registers, all were
caught but one, which the mutant check proved equivalent: the group term of
lane 24's settled level in slot 1 held at 1, which differs only for a start
lane of 24 or more, and the start lane never exceeds 22. No survivor lies in
new logic, so no testbench patch is pending. Each survivor is listed here with
the reason it cannot be seen at the ports under legal use. None was proved
equivalent by the mutant check, so each stays a survivor.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - level, number
     - change
     - why no run sees it
   * - top, 91
     - the reset term of P2's gate enable inverted in ``u_ch3``
     - P2's data registers are not cleared in reset, but P1 is, and the gate
       then opens on every cycle, so the level and slots reload from the
       cleared P1 on the first cycle after reset, before any run word can
       reach P2.
   * - top, 95
     - the reset of P2's run bit lost in ``u_ch0``
     - The run bit follows P1's run bit on the free clock, which reset
       clears, so it is 0 one cycle into any reset of the specified 16
       cycles.
   * - channel, 100
     - ``first`` ignored when P5 forms the placement bound
     - A first word always follows a flush word or a reset. The flush word
       has no edge and leaves the bound at 0, as reset does, so restarting it
       at a first word changes nothing at the ports.
   * - channel, 102
     - the reset of P8's run bit lost
     - As for top 95, one cycle into reset the bit follows its cleared input.

Survivors 91, 95 and 102 would show only with a reset shorter than the
specified minimum, which no run applies because the interface does not
define it. Survivor 100 marks logic that the protocol never exercises. They
are the survivors of release 1.2 (numbered 101 and 103 in the partition
there), drawn again.
