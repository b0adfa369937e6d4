Interface
=========

The engine is seen from outside through the ports of ``epe_top``. It has one
clock, ``clk``, and one reset, ``rst_n``, which is active low and synchronous
to ``clk``. Every input is sampled on the rising edge of ``clk``. Every output
is driven from a register clocked by ``clk``.

The 160 MHz grade has exactly this interface, with the same latency, and
differs only in its clock period.

In this document a word is the set of values sampled on one rising edge. Word
``k`` of a stream is sampled at edge ``E(k)``, and the next word at
``E(k) + 1``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 70

   * - port
     - width
     - dir
     - function
   * - ``clk``
     - 1
     - in
     - Sample clock, 140 MHz in functional mode (160 MHz in the 160 MHz
       grade), 25 MHz in scan shift.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low. See `Reset`_.
   * - ``mk_data``
     - 64
     - in
     - Marker stream of channel ``c`` in bits ``16c+15`` to ``16c``. Bit
       ``16c`` is the earliest sample (lane 0), bit ``16c+15`` the latest
       (lane 15).
   * - ``mk_tag``
     - 8
     - in
     - Word type of channel ``c`` in bits ``2c+1`` to ``2c``: 0 samples, 1
       header, 2 payload, 3 reserved.
   * - ``sbus_in``
     - 768
     - in
     - Sample bus from the sequencer.
   * - ``sbus_out``
     - 768
     - out
     - ``sbus_in`` delayed by exactly two clocks. Bits are not changed.
   * - ``sh_data``
     - 512
     - out
     - Shaped samples. Channel ``c`` lane ``l`` is in bits ``128c+8l+7`` to
       ``128c+8l``, unsigned, 0 is the low level and 255 the high level.
   * - ``sh_run``
     - 4
     - out
     - Bit ``c`` is high when the word on ``sh_data`` carries a run word of
       channel ``c``.
   * - ``sh_err``
     - 4
     - out
     - Sticky error of channel ``c``. Cleared only by reset.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Held low in functional mode. In scan mode it is
       timed like every other input, a quarter of the 40 ns period from the
       mean clock arrival, and may change between any two clocks.
   * - ``scan_in``
     - 20
     - in
     - Scan chain inputs, bits ``4c+3`` to ``4c`` for the four chains of
       channel ``c``, bits 19 to 16 for the top's four chains.
   * - ``scan_out``
     - 20
     - out
     - Scan chain outputs, numbered as ``scan_in``.

Word types
----------

Each channel's marker stream carries its own words, typed by its two
``mk_tag`` bits. The streams of the four channels are decoded independently,
except that a START or STOP header on any stream can address any channel.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - tag
     - type
     - meaning
   * - 0
     - samples
     - 16 marker samples. Shaped when the channel is running, ignored when it
       is idle.
   * - 1
     - header
     - A command. Bits 15 to 12 hold the opcode.
   * - 2
     - payload
     - Table data for the packet opened by the last header on the same stream.
   * - 3
     - reserved
     - Ignored, and sets ``sh_err`` of the channel.

Headers
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 54

   * - opcode
     - name
     - argument
     - action
   * - 1
     - ``DESC_WR``
     - bits 8 to 0: start index
     - Opens a descriptor packet on this stream's channel.
   * - 2
     - ``SHAPE_WR``
     - bits 7 to 0: start address
     - Opens a shape packet on this stream's channel.
   * - 3
     - ``START``
     - bits 3 to 0: channel mask
     - Starts each masked idle channel. See `Runs`_.
   * - 4
     - ``STOP``
     - bits 3 to 0: channel mask
     - Stops each masked running channel. See `Runs`_.
   * - other
     - reserved
     - none
     - Ignored, and sets ``sh_err`` of this stream's channel.

Argument bits that the table does not name are ignored. Every header closes
the packet that was open on its stream, as does every word that is not a
payload word.

Tables
------

Each channel holds a descriptor table of 512 entries and a shape table of 256
entries. Tables are written only by packets and are never read from outside.
Their contents are undefined after power-up, and reset does not change them.

Descriptor
~~~~~~~~~~

Descriptor ``n`` gives the placement of the channel's edge number ``n``
counted from the start of a run, modulo 512.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - bits
     - field
     - meaning
   * - 4 to 0
     - ``frac``
     - Fractional delay in 1/32 sample.
   * - 7 to 5
     - ``delay``
     - Whole delay, 0 to 7 samples.
   * - 10 to 8
     - ``slew``
     - Slew code, selects one of eight step responses.
   * - 15 to 11
     - reserved
     - Stored and ignored.

Shape entry
~~~~~~~~~~~

Shape entry ``a`` holds the step response for slew ``a[7:5]`` at phase
``a[4:0]`` (in 1/32 sample). It holds ``TAPS`` taps of 8 bits, tap ``i`` in bits
``8i+7`` to ``8i`` of the 64-bit entry. Tap ``i`` is the level, from 0 to 255,
of a rising edge in the ``i``-th lane from the lane in which the edge is placed.
Bits above ``8 x TAPS`` are not used for shaping, and their content is
undefined. ``TAPS`` is 8 in this build. A pulse has one peak and no step or
notch where every entry's taps never decrease and its last tap is 255; the
engine loads any content and draws it as it stands.

Packets
~~~~~~~

A descriptor packet is a ``DESC_WR`` header followed by any number of payload
words. Payload word ``j`` writes descriptor ``(start + j) mod 512`` with its 16
bits.

A shape packet is a ``SHAPE_WR`` header followed by payload words in groups of
``ceil(TAPS / 2)`` (4 here). Word ``j`` of a group carries tap ``2j`` in bits 7
to 0 and tap ``2j+1`` in bits 15 to 8. Group ``g`` writes shape entry
``(start + g) mod 256`` when its last word arrives. Where ``TAPS`` is odd, the
upper byte of the last word is stored in the unused byte.

A table write completes within three clocks of the edge that samples its last
payload word. It therefore lands before the first table read of any run that a
later ``START`` begins.

Packet errors
~~~~~~~~~~~~~

Each of these sets ``sh_err`` of the stream's channel. Like every word that
is not an accepted payload word, the word closes the open packet:

- a reserved tag, or a header with a reserved opcode;
- a ``DESC_WR`` or ``SHAPE_WR`` header, or a payload word, while the channel's
  word is a run word (see `Runs`_);
- a payload word with no packet open;
- a shape packet closed with an incomplete group. The words of that group are
  discarded. The error is counted on the word that closes the packet, which
  otherwise acts as it would without the open packet.

A word of the first three kinds writes nothing and starts or stops nothing.

The error bit of ``sh_err`` rises two edges after the edge that samples the
offending word, and stays high until reset.

Runs
----

A channel is either idle or running. While it is idle, ``sh_run`` is low and
each lane of ``sh_data`` holds the settled level of the channel's last run (0
after reset). While it runs, each sample word of its stream is shaped, and the
shaped word appears on ``sh_data`` with ``sh_run`` high exactly 10 clocks after
the edge that sampled it.

Every word of a channel is one of these kinds, decided from the words before
it:

- idle: the channel is idle;
- first: the first word of a run;
- running: a later word of the run;
- flush: the word after a ``STOP``; it is the last run word.

Word ``k + 1`` of channel ``c`` is decided as follows, where word ``k`` is a
first or running word ("live"), and the masks are combined over the headers of
all four streams in word ``k``:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - in word ``k``
     - word ``k`` live
     - word ``k + 1``
   * - ``STOP`` masks ``c``
     - yes
     - flush
   * - ``STOP`` masks ``c``
     - no
     - as if neither header were there
   * - ``START`` masks ``c``, ``STOP`` does not
     - no
     - first
   * - ``START`` masks ``c``, ``STOP`` does not
     - yes
     - running (the ``START`` is ignored)
   * - neither
     - yes
     - running
   * - neither
     - no
     - idle

A ``STOP`` and a ``START`` for one channel in one word leave only the
``STOP``. A flush word is not live, so a ``START`` in the flush word makes the
next word the first of a new run.

First, running and flush words are run words. The channel shapes a marker word
for each run word:

- a sample word of a first or running word is shaped as it is;
- every other run word (a header, a payload, a reserved word, and every flush
  word) is shaped as 16 copies of the held level, which is the last sample of
  the channel's latest shaped sample word (0 after reset).

Such words leave the run and its latency undisturbed. Sample words on an idle
channel are ignored.

Shaping
-------

The channel keeps its state across words: the marker level ``L`` (0 after
reset), the edge index ``n``, the placement of the latest edge ``P``, and the
carry ``C[0..15]``, 16 lanes of 8 bits (0 after reset). A first word resets
``n`` to 0 and ``P`` to none. It leaves ``L`` and ``C``, which continue from
the settled idle level.

For each run word ``m[0..15]``:

1. Transitions: lane ``l`` has a transition where ``m[l]`` differs from
   ``m[l-1]`` (``L`` for lane 0). Let ``N`` be their number. The first
   transition is kept. The second is kept only if ``N`` is even. More than two
   transitions break the marker rule: ``sh_err`` rises with the shaped word.
   A kept transition is an edge, rising where ``m[l]`` is 1. ``L`` becomes
   ``m[15]``.
2. Descriptors: the kept edges take descriptors ``n`` and ``n + 1`` in order,
   and ``n`` advances by the number kept, modulo 512.
3. Placement: an edge at lane ``l`` with descriptor ``frac``, ``delay`` has the
   time ``t = (l + delay) x 32 + frac``, in 1/32 sample from lane 0 of the
   word. With ``S = 32 x TAPS`` (256 here), the first kept edge is placed at
   ``t0' = max(t0, P + S)``, and the second at
   ``t1' = min(735, max(t1, t0' + S))``. ``P`` is the placed time of the
   channel's latest edge, counted from lane 0 of this word; an edge placed at
   ``t'`` in a word is at ``t' - 512`` from the next word. Where ``P`` is none
   the first term alone counts. So an edge never starts before its
   predecessor's taps have ended, across words too.
4. Windows: an edge placed at ``t'`` starts in lane ``s = t'[9:5]`` (0 to 22),
   and its taps come from shape entry ``{slew, t'[4:0]}``. Its window ``W`` has
   32 lanes: a rising edge gives 0 below lane ``s``, tap ``i - s`` in lanes
   ``s`` to ``s + TAPS - 1``, and 255 above; a falling edge gives 255, then
   ``255 - tap``, then 0.
5. Merge: the base ``B`` has 32 lanes, ``B[i] = C[i]`` for ``i`` below 16 and
   ``C[15]`` above. Each kept edge in order is merged as ``B = max(B, W)`` for
   a rise and ``B = min(B, W)`` for a fall. Lanes 0 to 15 of ``B`` are the
   shaped word, and lanes 16 to 31 the new carry ``C``.

For an idle word the channel sends its carry lanes ``C[0..15]`` with
``sh_run`` low; the flush word before it has settled every carry lane to the
held level. Idle words change no state.

Legal markers have pulses of at least eight samples, so at most two
transitions fall in a word and the second rule of step 3 never needs its
limit of 735. The edges of a shorter pulse are still shaped by steps 1 to 5
and spaced by ``S`` where the limit allows.

Marker rule
~~~~~~~~~~~

Two consecutive transitions of a channel less than eight samples apart break
the marker rule, so every pulse shorter than eight samples is flagged. A word
with more than two transitions (step 1) always holds two such transitions and
breaks the rule as well. Releases before 1.3 flagged only words with more than
two transitions. From release 1.3 on, the short-pulse rule is part of the
design in both grades.

The distance is counted in samples along the channel's run words, in the same
way within a word and across a word boundary. Transitions in lanes ``a`` and
``b`` of one word are ``b - a`` samples apart. A transition in lane ``a`` of
one word and the next in lane ``b`` of the following word are ``16 - a + b``
samples apart, for every split of the pulse between the two words. Exactly
eight samples is legal.

Every run word that is not shaped as it is (a header, payload or reserved
word during a run, and every flush word) counts as 16 samples of the held
level without a transition, and so does every idle word. Reset sets the
distance to eight or more, so the first transition after reset is never
short. Runs are separated by at least the flush word, so the first transition
of a run is never short either, also where ``START`` follows ``STOP`` within 1
to 10 clocks. For example, a rise in lane 14 of the last sample word before
a ``STOP``, the flush word, and a fall in lane 0 of the first word of the next
run are 18 samples apart.

The error counts with the word that holds the later of the two transitions.
The marker-rule bit of ``sh_err`` rises with that word's shaped word, that is
after edge ``E + 9`` for a word sampled at edge ``E`` (see `Latency and
throughput`_). The word is shaped as any other. Because ``sh_err`` stays high
until reset, only the first error of a channel after reset is seen.

Latency and throughput
----------------------

A marker word sampled at edge ``E`` gives its shaped word on ``sh_data``,
``sh_run`` and the marker-rule bit of ``sh_err`` after edge ``E + 9``, so a
receiver samples it at ``E + 10``. The latency is 10 clocks on every channel,
and every channel delivers 16 samples per clock. ``sbus_out`` shows
``sbus_in`` sampled at ``E`` after edge ``E + 1``.

Reset
-----

``rst_n`` must be sampled low on at least 16 consecutive edges. Reset ends
every run at once without a flush word. It clears the marker level, edge
index, placement and carry of every channel, every open packet and every
error bit. It does not change the tables or the sample bus registers.

At the edge that takes the first low sample of ``rst_n``, the outputs
``sh_data``, ``sh_run`` and ``sh_err`` still show what the latency and error
rules give; they are 0 after the next edge, and stay 0 until words sampled
after the reset reach them. The first word sampled with ``rst_n`` high is accepted like any
later word: a ``START`` header in it makes the next word the first of a run. A
table write whose last payload word was sampled before the first low sample
of ``rst_n`` completes. Words sampled while ``rst_n`` is low are ignored.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - requests in one word
     - outcome
   * - ``START`` and ``STOP`` for one channel
     - ``STOP`` alone acts.
   * - ``START`` or ``STOP`` headers on several streams
     - Their masks are combined.
   * - ``START`` for a live channel
     - Ignored, no error.
   * - ``STOP`` for a channel that is not live
     - Ignored, no error.
   * - a table write and a ``START`` for its channel from another stream
     - The write is accepted, and lands before the run's first read.
   * - a table write and the channel's run word
     - The write is dropped and ``sh_err`` is set.

Each stream writes only its own channel's tables, so two writes never meet on
one table. Within a channel, a table read and a table write never meet on one
memory in one cycle, because writes are accepted only on words that are not
run words, and the last read of a run happens before the first such write can
land.
