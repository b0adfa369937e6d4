Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone and working concrete cases through it. A second round worked more
cases through the plan and the requirements. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. A finding whose test has not run yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reset held low at power-up closes every idle channel's data-path gate,
       so the synchronous reset never clocks the gated flops and ``sh_run``
       and ``sh_err`` come out unknown.
     - high
     - Every gate enable includes the registered reset. Minimum reset length
       16 cycles.
     - Bench run ``test=reset,seed=8``, and the power-up reset of every run.
   * - R2
     - A STOP with words in flight strands them in gated stages, and resetting
       ``last_q`` and the carry at the START edge corrupts them (an old edge
       at t = 735 clamps a new lane-0 edge).
     - high
     - ``run`` and ``first`` travel with each word. Each stage is gated by its
       own word's run bit, and run state restarts when the first word reaches
       the stage.
     - Bench run ``test=restart,seed=3``.
   * - R3
     - The last word's spill stays in the carry and never leaves, so the output
       ends at the wrong level.
     - high
     - STOP ends the run with one flush word at the held level, marked
       ``sh_run``.
     - Bench run ``test=run_end,seed=4``.
   * - R4
     - A header on a running stream is taken as samples. A mask of 0b0010 gives
       a rise and a fall and shifts the edge index by two.
     - high
     - Non-sample words on a running stream pass as 16 copies of the held
       level, with the run kept.
     - Bench run ``test=streams,seed=5``.
   * - R5
     - The idle-channel gate stops the SRAM clocks, so a table write to an
       idle channel is lost.
     - high
     - SRAM clocks and table-write registers are not gated. The SRAMs use
       their own enables.
     - Bench run ``test=tables,seed=2``.
   * - R6
     - TopMetal2 runs horizontally like the Metal1 rails, so no via stack joins
       them, and a strap per rail is below TopMetal2's pitch. The top's cells
       are unpowered.
     - high
     - The spine gets vertical TopMetal1 straps joined to the rails and to
       TopMetal2, within the top's 0.5% drop.
     - Top-level sign-off, run t09: grid, ir (0.193% static drop against
       0.5%) and lvs pass.
   * - R7
     - A START that waits for writes to drain makes the first run word depend
       on unrelated traffic and can lose a later STOP. START and STOP in one
       cycle had no winner.
     - medium
     - START in word k starts word k+1. Writes land within three cycles,
       before the first read of a run. STOP wins over START.
     - Bench runs ``test=tables,seed=2`` and ``test=streams,seed=5``.
   * - R8
     - Gating a slot's window by its valid bit leaves the previous word's edge
       in the register. With the valid bit also gated, the stale fall is
       merged again.
     - medium
     - Only the 256 window bits are gated by valid. Valid and polarity are
       clocked with the stage, and P8 merges a slot only when it is valid.
     - Bench run ``test=edges,seed=6``.
   * - R9
     - The derate script also set OCV, though the requirement lets it add only
       aging. With replacing derates, either the aging or the other blocks'
       OCV is lost.
     - medium
     - OCV stays in each mode's constraints. The script multiplies the late
       cell derate in force by 1.05 and sets only transitions and the trunk
       rule besides.
     - Sign-off sdc check of both levels (runs c07, t09), and the end-of-life
       report of the derates as read in every mode and corner (run r01).
   * - R10
     - "First two kept" contradicts the odd and even rule. Rise, fall, rise in
       one word leaves the output low while the marker is high.
     - low
     - P2 keeps the first transition, and the second only for an even count.
       The edge index advances by the number kept.
     - Bench runs ``test=edges,seed=6`` and ``test=errors,seed=7``.
   * - R11
     - The SRAMs have no -40 C view, so fast-corner hold at the SRAMs mixes
       temperatures.
     - low
     - The fast corner uses the SRAMs' -55 C view, the nearest one shipped,
       as the specification notes.
     - Fast-corner timing of the sign-off runs c07 and t09, which read the
       SRAMs' -55 C view. The specification notes it.
   * - R12
     - Port registers balanced to the partitions' insertion delay would leave
       about 0.1 ns on 1,308 outputs and need hold padding on 861 inputs.
     - medium, not taken as stated
     - Budgets count from the mean clock arrival at the port registers, and
       the top's port registers are balanced as one group within 2% of the
       period of their mean.
     - Top-level sign-off clocks and sdc checks (run t09: port registers
       within 0.123 ns of their mean at the slow corner, against 0.143 ns),
       and flat timing across the levels (run t09).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A STOP from another stream ends a run whose last sample word spills
       into the flush word. P8 is then gated with the ramp in ``out_q``, and
       ``sh_data`` repeats the ramp every clock instead of the settled level.
     - high
     - P8 is clocked for one more word after the run bit falls and loads
       ``out_q`` from the settled carry.
     - Bench run ``test=run_end,seed=4``.
   * - S2
     - The level from which a run starts was undefined. If it restarts at 0
       after a run that ended high, the output drops and rises again without
       shaping, and every later edge takes another descriptor.
     - medium
     - A first word restarts only the edge index and ``last_q``. The marker
       level and the carry continue from the settled idle level, which is 0
       after reset.
     - Bench run ``test=restart,seed=3``.
   * - S3
     - A legal pulse whose rise is placed late (t = 255) and whose fall early
       (t = 256) overlaps, and the minimum of the two curves is a runt.
     - high
     - Each edge is placed no earlier than its predecessor plus ``TAPS``
       samples. Legal edges are eight lanes apart, so placements stay in lanes
       0 to 22.
     - Bench run ``test=run_end,seed=4``.
   * - S4
     - The first word sampled with ``rst_n`` high is cleared by the registered
       reset still in force, so a START in it is lost without an error, and
       the bus word of that edge too.
     - medium
     - The ``mk_*`` input registers and the bus registers have no reset. A
       word sampled with ``rst_n`` high is accepted.
     - Bench run ``test=reset,seed=8``.

Closure
-------

Cases found while closing the signed-off layouts, worked through the
constraints, the clock tree and the hand-off in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Both modes held ``scan_en`` by case analysis, so its tree was timed
       nowhere. Timed in mode ``shift``, the partition of c08 missed hold by
       8 ps from ``scan_en`` to a flop's enable, because repair had removed
       the port buffer and hung the flop on the port net.
     - high
     - Mode ``shift`` times ``scan_en`` as an input with a quarter of the
       period. The port buffer is kept from repair, and both levels' timing
       views carry the arcs of ``scan_en``.
     - Sign-off of mode ``shift`` at both levels and flat timing from
       ``scan_en`` (runs c10 and t12).
   * - C2
     - The top's tree reached the south band through branches of six and
       seven levels, so its registers arrived 0.2 ns apart: port registers
       0.137 ns from their mean against 0.143 ns, and hold +0.041 ns on scan
       shifts between them.
     - medium
     - Each port band hangs from one buffer at its centre, below which the
       tree spans that band alone.
     - Top sign-off clocks and slack (runs t11 and t12).
   * - C3
     - The platform's RC script set the via resistance to a tenth of the
       technology LEF's, for estimates and extraction, and the flow's own
       extraction differed from the sign-off's on the wide trunk nets. The
       partition's views and the flow's hold repair saw a faster clock tree
       than the sign-off did.
     - medium
     - The LEF's cut resistance is restored after the RC script, and the
       final parasitics are extracted as the sign-off extracts them.
     - Hand-off parasitics against the sign-off's (``make handoff-check``,
       run h01) and the before-and-after figures of run t12.
   * - C4
     - Nets from the top into a partition pin, or from a partition output
       into a top gate, could break the antenna rule in the merged GDS while
       each level's own check passed, because the kit's deck counts a
       diffusion joined only on a higher metal as protection.
     - medium
     - The partition's abstract states the gate and diffusion areas of its
       pins, checked against its layout, and the top's repair judges nets
       across the edge with them. The merged GDS is read with a strict copy
       of the deck.
     - ``make abstract-antenna`` and ``make top-antenna-strict`` (run
       t13).
   * - C5
     - The kit's extra DRC rules never ran at the top.
     - low
     - The top's sign-off runs them on every run.
     - Top sign-off drc (runs t12 and t13).


160 MHz grade
-------------

The plan of the 160 MHz grade was reviewed against the requirements and the
sign-off reports of release 1.0 (run r03).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An SRAM clock tapped straight from a trunk net, such as the root net
       ``clknet_0_clk``, made the flow call that net a leaf, because it
       reached a macro clock pin. The net then lost the trunk rule, and both
       trunk reports left it out and still showed no failure.
     - high
     - Each advanced SRAM clock leaves the tree through a buffer of its own
       at the tap point. A tree net that drives any buffer, clock gate or
       partition ``clk`` pin is a trunk net, and both trunk checks fail a
       trunk net that also reaches a register's or SRAM's clock pin.
     - Trunk reports of both grades in ``make signoff``, and ``make
       test-trunk-check``, which hangs an SRAM clock pin and a top port
       register's clock pin on the root net and expects each check to fail
       there.
   * - G2
     - The locked period of 7.142 ns binds first, so a grade that closed only
       at 6.9 ns would still pass.
     - high
     - The grade's configurations add a goal of ``period_ns`` at most 6.250,
       with design files whose target is 6.250 ns.
     - Goals check of both grade configurations (run g02).
   * - G3
     - Giving release 1.0 a variant name would rename its record rows, stop
       writing ``build/signoff/epe_channel`` that the own checks read, and let
       a pending row under the file's name hide a regression of release 1.0.
     - high
     - The release configurations stay byte for byte. The grade has
       configuration files of its own, named ``epe_channel-g160`` and
       ``epe_top-g160``, built under ``build/g160``, and any pending row of
       the grade names the grade.
     - Release 1.0 rebuilt by the same ``make signoff`` to the same DEF with
       the record check passing, and the lock check (run r04).
   * - G4
     - No script held the port registers to 2% of the period, since the
       sign-off's bar with macros is 3% or 0.5 ns. A schedule that delayed the
       SRAM capture registers instead of advancing the SRAM clocks would move
       the mean that every port budget counts from.
     - medium
     - Only SRAM clock pins are advanced and no register is delayed.
       ``make port-registers`` measures the clock arrival at every port
       register of both levels, in every mode and corner on the sign-off's
       parasitics, and fails beyond 2% of the period from their mean.
     - ``make port-registers`` for both grades in ``make signoff``, and
       ``make test-port-registers``, which slows one port register's clock
       and expects the check to fail on it.

Base revision B
---------------

The plan's section on base revision B was reviewed against the requirements,
the layout and reports of release 1.1 and the kit's density deck. The spares'
effect on utilization, the partition's cluster count, the tied spare pins in
the constraint and crossing checks and the abstract's obstructions over the
fill were worked through and are not faults.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - Activ has no room: the rows are full of cells and filler cells, fill
       may not put a device layer over a cell, and outside the cells, macros
       and halos little area is free. Activ stays at 32.6% in the partition
       and 30.7% on the merged die against 35%, so AFil.g fails at both
       grades.
     - high
     - Each level has an Activ budget in the specification (Activ budget)
       and fills the area without rows: the SRAM halos and the gap between
       the SRAMs in a partition, the die margins, channels and spine halo at
       the top. Filler cells carry Activ in their tap strips, so gaps in
       rows would gain nothing. The budget is checked on the placed layout.
     - ``make channel-activ-budget`` and ``top-activ-budget`` for both
       grades, ``make test-density-checks`` (the top's budget fails with a
       partition without Activ fill), and the density rules of both top
       configurations.
   * - B2
     - TopMetal density cannot pass as planned: the partition's GDS has no
       TopMetal2 and 8.7% TopMetal1, the abstract obstructs TopMetal1 over
       the partitions, and TopMetal fill covers at most about half of an
       area, so TopMetal1 on the merged die stays near 23.5% even with every
       free area of the top filled.
     - high
     - The partition fills TopMetal1 between its straps, the top fills
       TopMetal2 over the whole die and TopMetal1 outside the partitions.
       Density is judged in the top configurations on the merged die, and
       the partition configurations leave it out with the reason.
     - The density rules of both top configurations, and ``make
       density-report`` of both levels.
   * - B3
     - A top with 7 or 8 clusters cannot keep a cluster within 150 um of
       every cell of the 678 by 1,546 um spine, so the reach check fails at
       the top and a fix in most of the spine has no spare in reach.
     - medium
     - Spares are sized by reach: 150 um in the partition (at least 16
       clusters) and 200 um at the top (at least 18, 3 columns by 6 rows).
     - ``make spare-check`` at both levels of both grades, and ``make
       test-spare-check``, which moves a spare input onto a logic net, loads a
       spare output and removes a cell from a cluster, and expects the check
       to fail on each.
   * - B4
     - In the frozen check of the planned metal-only ECO, an exception that
       names the spares matches no change, since a spare neither moves nor
       changes type when its pins are rewired, and the check fails on an
       exception that matches nothing.
     - low
     - The ECO's frozen table keeps base layers, pins, pin order and outline
       and names no spare in its exceptions. The ECO's own report names the
       spares that it uses.
     - The four ECO configurations of release 1.3, whose frozen tables
       name no exception, and the ECO's change list
       (``15_eco/changes.txt``), run r10. These checks left main with
       release 1.3's ECO and are run from commit 3424c3e.

Release 1.3
-----------

The plan of release 1.3 (the short-pulse rule as a metal-only ECO on
revision B) was reviewed against the requirements, the RTL of the edge
extractor and error pipeline, the spare mix and the spare report, for
faults in operation, at reset and mode changes, against the sign-off's
checks and against the spares in reach.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A state that holds the samples since the last transition, with reset
       value 0, reads as a transition just before reset: after reset,
       ``START`` and the sample word 0xFFF0 (a rise in lane 4) give
       0 + 4 < 8 and set the sticky error on a legal stream. A spare flop's
       reset is tied inactive, so it has no reset value of its own either.
     - high
     - The state is the deficit d = 8 - min(distance, 8), with 0 for
       saturated, cleared by the registered reset through its D input. A
       word is short where l0 < d, or where l1 - l0 < 8.
     - ``+test=short``: the first transition after reset in every lane 0 to
       15 on every channel, on the patched RTL and both ECO netlists, and the
       four-state reset runs of the ECO netlists (``make ECO=1
       xprop-netlist``), run r10. The runs on the ECO netlists left main
       with release 1.3's ECO and are run from commit 3424c3e.
   * - E2
     - State flops on the edge lanes' gated clock miss the flush word while
       P1 is idle: a rise in lane 14, ``STOP`` (flush word), idle, and
       ``START`` with a fall in lane 0 is 18 samples, but the held state
       gives 2 + 0 < 8 and flags it. On the free clock instead, a netlist
       that differs from an RTL that gates the state fails equivalence.
     - high
     - The state flops are on the free-running leaf of ``edge_valid``, in
       the RTL patch as well. Every P2 word without a valid edge, idle words
       included, saturates the state.
     - ``+test=short``: ``STOP`` then ``START`` 1 to 10 clocks later with a
       transition in lanes 8 to 15 before it, and the sign-off's equivalence
       of both ECO netlists with the patched RTL, run r10. The equivalence
       of the ECO netlists left main with release 1.3's ECO and is run from
       commit 3424c3e.
   * - E3
     - The rule takes 32 to 47 spare cells, more than the 30 logic cells of
       clusters 16 to 18, so a grid cluster is taken, and a cell near the
       spine edge is then 180 to 227 um from the nearest complete cluster.
       The reach of 150 um breaks without notice.
     - medium
     - The logic is mapped onto the cluster mix before routing, the fewest
       and nearest clusters first, and the specification lists each cluster
       and role used. The reach is a property of revision B's base and is
       reported after the ECO with its figure, not held.
     - The ECO's change list and ``make ECO=1 spare-check`` of both grades,
       run r10. These checks left main with release 1.3's ECO and are run
       from commit 3424c3e.
   * - E4
     - A mask list that compares the ECO with a fresh rebuild of revision B
       misses a drifted script, since that rebuild need not be the
       taped-out base.
     - medium
     - The ECO stage runs only on a start whose DEF hash equals release
       1.2's record (``runs/release_1_2_layouts.sha256``). Release 1.2's
       per-layer GDS checksums are recorded (``runs/release_1_2_masks.csv``)
       and the mask list compares with them.
     - ``make test-eco-start`` (the ECO stops on revision B's layout less
       one fill shape), ``make mask-list`` at both levels of both grades and
       of both ECOs, and ``make test-mask-list``, run r10. These checks
       left main with release 1.3's ECO and are run from commit 3424c3e.
   * - E5
     - The testbench's segment expectations of which channels flag an error
       assume no short-pulse rule, so a segment that holds a short pulse of
       two transitions flags on the ECO and the frozen bench fails.
     - medium
     - The testbench patch changes only the expectations that the rule
       changes, each named in the patch, and adds the rule's cases. The
       revision B configurations keep the frozen bench.
     - The bench of the four ECO configurations on the RTL and both
       netlists, run r10. One expectation changes (``+test=edges``). The
       ECO configurations left main with release 1.3's ECO and are run from
       commit 3424c3e.
   * - E6
     - The ECO tops' configurations carried a ``[frozen]`` table that keeps
       the whole top, with revision B's final top layout as its start, and
       goals of no cell added, removed or moved. The ECO leaves that layout
       byte-equal (DEF 33bc6726... at 140 MHz, 295f618b... at 160 MHz), so
       the start is the final layout, the sign-off's ``frozen`` check stops
       with "frozen.start is the final layout itself", and both ECO tops
       stay SIGNOFF OPEN (runs r10, s02 and r11). The check is right: a level
       that the ECO does not change has no change to compare.
     - medium
     - The ``[frozen]`` table and the cell goals stand in the ECO
       partitions' configurations only. The ECO tops' configurations sign
       off the top around the ECO partition's abstract, GDS and timing
       views, and ``make eco-top-layout`` holds the top's final DEF at
       release 1.2's SHA-256. The pending rows of the ECO tops are removed.
     - Both ECO tops' sign-off in one clean ``make signoff``, run r12, and
       ``make ECO=1 test-eco-top-layout``, in which the top-layout check
       fails on the top's final DEF with one logic cell moved by one site.
       These checks left main with release 1.3's ECO and are run from
       commit 3424c3e.

Revision C
----------

The plan of revision C (release 1.3's rule in the RTL, the power changes of
the merge, the shape copies and the table-write registers, and the Activ
budget) was reviewed against the requirements, the testbench lock, release
1.3's own checks and the power reports of run p00.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An older release rebuilt in the working checkout, by ``git checkout``
       of its commit and ``make signoff``, has its testbench compared with
       the lock, which now holds revision C's testbench. The lock check
       fails on releases 1.0 to 1.3.
     - high
     - Each release is rebuilt from a fresh clone of its own commit, apart
       from the working checkout.
     - The rebuild commands of the README, tried once by ``make ci`` in a
       fresh clone of 3424c3e, with its record in ``runs/``.
   * - P2
     - A testbench beside the locked one counts for mutants and coverage in
       a working run but not in a release run. A mutant drawn in new logic
       that only the extra testbench catches passes the working build and
       fails the release bar.
     - medium
     - Mutants and coverage are judged on the locked testbench alone from
       the first RTL change on. A better test for a survivor in new logic
       is a patch of the testbench, committed and listed.
     - The release runs and the mutant runs of CI. Run p03 catches 30 of 30
       drawn mutants at both levels and 18 of 20 control mutants, whose two
       survivors lie in reset conditions of unchanged logic, with 100% of
       lines and branches covered.
   * - P3
     - Release 1.3's own checks (the mask list against release 1.2, the
       top-layout hash, the ECO's start hash and the change list) cannot pass
       on revision C, whose base layers change.
     - medium
     - The checks leave main with the ECO. Revision C keeps revision B's own
       checks, and ``make mask-record`` records its final DEF hashes and
       per-layer GDS digests.
     - ``make signoff`` of revision C, and the digests that ``make
       mask-record`` records.
   * - P4
     - A clock gate that closes only while tables are loaded would count
       toward the power goal and leave a sustained run as hot as before.
       Run words fill cycles 1,593 to 3,994 of the testbench's 4,019.
     - medium
     - The power table by unit gives the whole run and the run words
       alone. Every new gate closes during run words, and a saving that
       falls only while tables load is reported apart.
     - The power tables of run record p01 (the table-write gate's 0.33 mW in
       the SRAMs' data inputs falls only while tables load).
   * - P5
     - The power breakdown of the top in the plan did not add up.
     - low
     - Corrected from the instance reports of the sign-off's power.
     - Run record p01, whose first tables are release 1.3's function before
       any power change (run p00), the top's own cells by class among them.
   * - P6
     - The plan put revision C's partition at about 46.5% utilization. Built,
       it holds 113,587 um2 of cells at scan stitching in revision B's
       outline, 44.5% of the core, below the floorplan band of 48% +- 3.
     - low
     - None within the plan, which keeps the outline and floorplan, and no
       logic is added to reach a size. The item is listed open in
       ``scripts/open_items.txt``, and both floorplan checks report it as
       open and fail if it ever passes.
     - ``make check-floorplan`` in CI and ``make top-signoff-scripts``, run
       p03 (44.5% and 44.9% at 140 MHz, 45.0% placed at 160 MHz). Closed by
       revision D's outline (below): run r14, a clean ``make signoff``,
       holds the partition at 47.97% (140 MHz) and 48.10% (160 MHz)
       placed with spares, and the item has left the open list.

Revision D
----------

Findings on the plan of revision D (revision C's RTL and testbench on a
partition outline refit to the requirements' 48% utilization, and a die
shrunk with it), read against the requirements, the specification's limits,
the floorplan, pin, spare and check scripts of both levels and the records of
runs r13, c02, t05 and t06.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 26 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The test of the open list ran the floorplan check without its list and
       required the utilization to fail. Once the outline is refit the check
       passes, so the test stops and continuous integration fails on every
       landing; kept in the list instead, the passing item fails both checks
       as listed open.
     - high
     - The outline, the removal of the utilization item from
       ``scripts/open_items.txt`` and a new test land in one commit. The
       test's failing cases need no live miss: a list naming the passing
       item fails as listed open, an unknown name stops the check, and the
       band moved by one point past the figure fails; with the list empty
       the check passes.
     - ``make test-open-items``, a step of ``make ci`` and, at both grades,
       of ``make signoff`` (run r14).
   * - D2
     - Both floorplan checks held a tolerance of 3 points written into the
       scripts, at scan stitching in continuous integration and at
       placement at sign-off, so 45% to 51% passed and the refit would
       never be held to 48%. A band of 0.5 at scan stitching, where the
       spares and repairs are not yet placed, passes 187 rows by 0.05
       points and fails 188, which the limit allows.
     - high
     - Target and tolerances are settings of the partition's configuration
       (``flow/channel/config.tcl``) that both checks read: 48 +- 0.5 at
       placement with spares, at both grades, where the requirements'
       figure is read; 48 +- 3 at scan stitching, whose figure is printed.
       The row count is derived from the recorded areas of both grades
       (specification, Floorplan).
     - Both checks at both grades in ``make signoff``
       (``check-floorplan``, ``top-signoff-scripts``), each with a case
       that must fail: ``make test-open-items`` and ``make
       test-utilization-placed`` move the band by one point past the
       figure (run r14).

Also checked for revision D: the unit spare places of revision B would still
fit in the shorter outline, so a forgotten update would move nothing; they
are taken from revision D's own placement, and the spare check reports each
unit cluster's distance from its unit's register mean. ``make mask-record``
stops where a record exists, so revision D writes its own files beside
revision C's.
