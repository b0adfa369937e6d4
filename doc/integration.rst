Integration
===========

``epe_top`` is integrated into the chip as one hard block of 2,859.84 x
1,464.12 um on IHP SG13G2 (revision D; 1,562.40 um high in revisions B and
C). It holds four placements of the hardened partition
``epe_channel`` (``u_ch0`` to ``u_ch3``) in two columns beside a north-south
spine, which carries the top's port registers, decoders, run control and the
768-bit sample bus. The block runs on one clock, ``clk``, at 7.142 ns
(140 MHz) in mode ``func`` and at 40 ns in mode ``shift``. A second grade of
the same design runs at 6.250 ns (160 MHz) in mode ``func`` (`160 MHz
grade`_). Both levels are handed off with a full set of views, and the chip
can be timed with the top as one cell or with the whole hierarchy.

Hand-off views
--------------

``make handoff`` (``handoff.mk``) collects the views of both levels of
release 1.0 into ``build/handoff/``, one folder for each level, and those of
the 160 MHz grade into ``build/g160/handoff/`` (`160 MHz grade`_). Each
folder is cleared before the files are copied from the build of each level,
and nothing of an earlier hand-off remains. ``CORNER`` below stands for each
of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and
``LEVEL`` for ``epe_channel`` and ``epe_top``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - file
     - level
     - use
   * - ``epe_channel/epe_channel.gds``
     - partition
     - layout of the partition, with the cells' and SRAMs' layouts
   * - ``epe_top/epe_top.gds``
     - top
     - layout of the whole block, with the partitions' GDS merged in
   * - ``LEVEL/LEVEL.lef``
     - both
     - abstract for placement and routing at the next level: outline, pins
       with their antenna areas, supply pins and obstructions
   * - ``LEVEL/LEVEL_CORNER.lib``
     - both
     - timing view of the level as one cell at one corner
   * - ``LEVEL/LEVEL.v``
     - both
     - routed netlist, for timing with the SPEF and for simulation. The top's
       netlist instantiates ``epe_channel`` four times
   * - ``LEVEL/LEVEL_CORNER.spef``
     - both
     - parasitics of the level's own nets at one corner. The top's nets end
       at the partitions' pins
   * - ``LEVEL/LEVEL.func.sdc``, ``LEVEL/LEVEL.shift.sdc``
     - both
     - constraints of each mode as the flow timed the routed level, for the
       netlist with its SPEF
   * - ``LEVEL/LEVEL.spares.txt``
     - both
     - spare cells of the level (`Spare list`_)
   * - ``eol_derate.tcl``
     - both
     - end-of-life derate script (`End-of-life derate`_)
   * - ``MANIFEST.txt``
     - both
     - size and sha256 of every other file

``scripts/handoff_manifest.py`` writes the manifest and fails if an expected
file is missing or empty or if a file is there that is not expected.

Timing views
~~~~~~~~~~~~

Each Liberty view is written with ``write_timing_model`` from the level's
final layout, in a session of its own with one corner loaded and that
corner's hand-off SPEF read. The top's view is written with the partition's
view of the same corner on its four instances. The constraints are those of
mode ``func``, read with ``no_driving_cell`` set to 1. No driving cell is
counted into the arcs, because a driving cell on ``clk`` would enter every
arc of the view.

``scan_en`` is then freed from the mode's case analysis. The view therefore
carries the setup and hold arcs of ``scan_en`` and the clock-to-output arcs
of the scan chains at ``scan_out``. The integrator must hold ``scan_en`` at 0
in functional mode, as the ``func`` constraints of both levels do, and time
it as an input in shift mode.

A view gives the level's clock insertion delay at ``clk``. The next level's
clock tree is balanced against it, as the top's tree is balanced against the
partitions' views.

Parasitics
~~~~~~~~~~

The SPEF of each corner comes from one nominal extraction of the routed DEF
with OpenROAD's extractor, the kit's extraction rules and the technology
LEF's via resistance (``scripts/extract_spef.tcl``). Every capacitance,
ground and coupling, is then scaled by 1.12 at ``slow_1p08V_125C``, 1.0 at
``typ_1p20V_25C`` and 0.88 at ``fast_1p32V_m40C``
(``scripts/scale_spef.py``), and the resistance is left nominal. The
sign-off reads the layout in the same way. For timing of the whole
hierarchy, the partition's SPEF is read once for each of the four instances
beside the top's.

Constraints
~~~~~~~~~~~

The hand-off SDCs are written by ``write_sdc`` in the last session that
times the routed level, at the slow corner, with that corner's extracted
parasitics read before the constraints of both modes. For the partition this
is the session that follows its extraction (``flow/channel/handoff_sdc.tcl``),
for the top the session that writes its abstract (``flow/top/abstract.tcl``).
They hold the clock and its
uncertainty, the driving cell and loads, the derates and transition limits
as numbers, the case analysis of ``scan_en`` in ``func``, and the port
delays.

The source constraints count each port delay from the mean clock arrival at
the level's registers (`Port budgets`_). ``write_sdc`` writes each such delay
with a ``-reference_pin`` instead, the clock pin of the register nearest
that mean on the routed tree at the slow corner; ``make handoff-check``
compares it with the register that the hand-off netlist and slow parasitics
give. At the fast corner this pin can lie a few ps
from that corner's mean, and a budget read there counts from the pin rather
than from the mean. Because the reference pin lies inside the level, these
files apply to the netlist with its SPEF and not to the Liberty view.

Spare list
~~~~~~~~~~

``LEVEL.spares.txt`` lists every spare cell of the level's final layout, one
line each in name order, after a header line that begins with ``#``. The
clusters are described in the specification (Spare cells). The list is
written by the spare check (``scripts/check_spares.tcl``), and only if that
check passes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - column
     - content
   * - instance
     - ``spare_CC_ROLE``
   * - cell
     - master, such as ``sg13g2_nand2_1``
   * - x_um, y_um
     - lower-left corner of the placed cell in the level's frame, in um
   * - orientation
     - ``R0`` or ``MX``, that of its row
   * - cluster
     - ``CC``
   * - tie_nets
     - the tie nets on the cell's inputs, or the net that a tie cell drives,
       separated by commas

Spares and fill
~~~~~~~~~~~~~~~

The spare clusters lie on a 4 x 4 grid over the partition's logic band, with
four more near the edge extractor, the timing unit and the merge, and on a 3
x 6 grid over the top's spine (specification, Spare cells). A metal-only
change uses a spare by cutting the spare's input pin from its tie net and
joining it to the new net. The tie cell stays where it is, holding the other
pins of its net, and the spare's output is wired to its new loads. A spare
flop needs its ``CLK`` joined to a leaf net of the clock tree and its
``RESET_B`` to the level's registered reset. Spares that are left unused keep their
ties.

Both levels hold fill on every layer that the kit's density rules name
(specification, Fill). The GDS of each level holds its metal, Activ and
GatPoly fill, and the top's GDS holds the partitions' with their own. The
partition's abstract obstructs Metal1 to TopMetal1 over its whole outline,
which covers its fill. The top's TopMetal2 fill crosses the partitions, which
hold no TopMetal2. The hand-off parasitics and timing views leave the fill
out, as the sign-off's extraction does. ``make fill-timing`` gives the slack
with the fill taken as grounded wires.

Checks of the hand-off
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` times the hand-off of both levels in both modes,
setup at the slow corner and hold at the fast corner, and runs three checks.
Each can also be run alone. The reports lie in
``build/handoff_check/LEVEL/CORNER/``.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - target
     - compared
     - tolerance
   * - ``handoff-view-check``
     - slack at every port, read through the level's own Liberty view and
       on the full layout with the hand-off SPEF
     - view at most 20 ps above the layout and 30 ps below it
   * - ``handoff-parasitics-check``
     - worst slack and total negative slack of the full layout on the
       hand-off SPEF and on the sign-off's extraction
       (``build/signoff/LEVEL/parasitics/``)
     - 10 ps worst slack, 50 ps TNS
   * - ``handoff-spare-check``
     - the spare list against a list written anew from the level's final
       layout
     - none, every line equal

For the view check, the full layout is timed first (the top with the
partition's views) and each port's arrival and required times are written
into the constraints as plain numbers, because the view has no reference
pin. A wrapper netlist holding one instance of the view's cell is then timed
with them. A view whose slack stands above the layout's hides misses, while
one below only costs margin. The lower side allows 30 ps because a view
gives each input's wire as a lumped pin capacitance, so the outside driver
sees no shielding by the wire's resistance and is slower than on the layout,
by 20 ps on the top's ``scan_in`` ports (0.19 pF). The timing session stops
if a driver with loads has no parasitics.

``make test-handoff-check`` shows that the view and parasitics checks fail on
a wrong input. It times the partition at the fast corner in mode ``func``. The
view check must pass the fast view and fail the slow one, and the parasitics
check must pass the sign-off's fast parasitics and fail its slow ones, whose
capacitance is 1.12/0.88 times as large. ``make test-spare-check`` shows the
same for the spare list check, which must pass the partition's list and fail
it without its last line.

End-of-life derate
------------------

``constraints/eol_derate.tcl`` applies the end of life of the specification
(section End of life) to constraints that are already read. Each mode's SDC
sources it right after the mode's own ``set_timing_derate``, and the chip's
constraints should source it in the same way, after the chip's own on-chip
variation.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - setting
     - value
     - applies to
   * - late cell derate
     - times 1.05 for aging, so the 1.05 of on-chip variation becomes 1.1025
     - every late cell derate in force, the global one and any on single
       cells. Net derates and cell checks are not changed
   * - maximum transition
     - 0.8 ns
     - the whole design
   * - maximum transition, clock paths
     - 0.4 ns
     - every clock
   * - non-default rule ``clock_trunk``
     - double width and spacing on Metal4 and Metal5, single on the other
       routing layers
     - defined when a layout database is open and holds no rule of that
       name. The script assigns it to no net

The script ages each derate in force exactly once. It records the value it
wrote for each derate, so a second source leaves an aged derate alone, while
a derate that a new read of the constraints has set back is aged again. The
script can therefore be sourced again after the constraints are re-read. The
record lives in the session. The hand-off SDCs already hold 1.1025, and the
script must not follow them in a new session, where it would age them to
1.1576.

The script finds the derates in force by writing the constraints with
``write_sdc`` and reading them back. A reader without ``write_sdc``, such as
the synthesis tool, needs ``timing_derate_late`` set by the calling
constraints beside their ``set_timing_derate -late``, as both levels' SDCs
do. The script ages that value, and stops with an error if it is not set.

Partition
---------

``epe_channel`` is a block of 1,059.84 x 706.86 um in revision D (187 rows;
756.00 um and 200 rows in revisions B and C). The top places it four times,
fixed.

.. list-table::
   :header-rows: 1
   :widths: 20 24 20 36

   * - instance
     - position
     - orientation
     - lower-left corner (um)
   * - ``u_ch0``
     - north-west
     - R0
     - 20.16, 742.14
   * - ``u_ch1``
     - north-east
     - MY
     - 1,779.84, 742.14
   * - ``u_ch2``
     - south-west
     - R0
     - 20.16, 15.12
   * - ``u_ch3``
     - south-east
     - MY
     - 1,779.84, 15.12

The east column is mirrored about the vertical axis to turn its pin edge
towards the spine. A mirrored partition keeps the height and order of its
pins.

Pins
~~~~

Every signal pin lies on the spine edge, which is the east edge in the
partition's own frame. The inputs fill the northern half from the north end
in the order below, each bus from bit 0, and the outputs fill the southern
half from the middle down. ``clk`` lies in the middle of the edge, at
y = 353.64 um. In revision D's abstract the centres of the input pins lie
between y = 355.74 and 566.16 um (2.15 um apart on average) and those of the
outputs between y = 140.70 and 351.96 um (1.59 um apart), 425.46 um of edge
in all, clear of the SRAM rows by their halo and a margin of 10 um. Revision
C's lay on 474.60 um, with ``clk`` at y = 378.0 um. Each signal pin is a shape of 0.2 x 0.72 um at the edge. The
functions of the ports are given in the specification, section Partition
ports.

.. list-table::
   :header-rows: 1
   :widths: 46 14 16 24

   * - ports, in order along the edge
     - pins
     - direction
     - layer
   * - ``clk``
     - 1
     - input
     - Metal5
   * - ``rst_n``, ``mk_data[15:0]``, ``mk_run``, ``mk_first``
     - 19
     - input
     - Metal3
   * - ``tw_en``, ``tw_sel[1:0]``, ``tw_addr[7:0]``, ``tw_data[63:0]``
     - 75
     - input
     - Metal3
   * - ``scan_en``, ``scan_in[3:0]``
     - 5
     - input
     - Metal3
   * - ``sh_data[127:0]``, ``sh_run``, ``sh_err``
     - 130
     - output
     - Metal3
   * - ``scan_out[3:0]``
     - 4
     - output
     - Metal3
   * - ``VDD``, ``VSS``
     - 2
     - supply
     - TopMetal1

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are 21 TopMetal1 straps each, 2.2 um wide, one net
every 25.2 um and each net at a pitch of 50.4 um, running the full height of
the partition (``flow/channel/6_grid.tcl``). The straps join the Metal1 rails
and, through Metal5 straps, the SRAMs' supply pins. The SRAMs' array supply
is ``VDD``. The shapes that the grid generator makes where the rails and the
SRAM straps meet the edge are removed, which leaves the TopMetal1 straps as
the only supply pins. The top's TopMetal2 straps cross them and join them
by vias.

Keep-outs
~~~~~~~~~

The abstract is written with ``-bloat_occupied_layers``. Its obstructions
cover the whole outline on every layer the partition uses, Metal1 to
TopMetal1. Only TopMetal2 is free above a partition, and the top uses it for
its supply straps alone. The top routes signals on Metal2 to TopMetal1, so
no top signal crosses a partition and every pin is reached from the spine.
The top keeps its cells out of the channels between partitions with
placement blockages and has rows only in the spine, 10 um clear of each
partition (`Top floorplan`_).

The top's own abstract, ``epe_top.lef``, is written in the same way. Its 863
input pins lie on the north edge and its 1,308 output pins on the south
edge, on Metal2 and Metal4 by turns, with ``clk`` on Metal4 in the middle of
the north edge. Its supply pins are the TopMetal2 straps (`Power and static
drop`_), and its obstructions cover the die on Metal1 to TopMetal2.

Port budgets
------------

The port delays of both levels count from the mean clock arrival at the
level's own registers, so neither level's insertion delay enters them. An
input budget is the latest time after that clock edge at which the outside
path delivers its data. An output budget is the time that the outside path may
take before the next edge, setup of the capturing register included. The
clock skew between the chip's registers and the block's mean arrival counts
against the chip's share. Every minimum is 0, and no level asks the other
for hold delay. At both levels every input is driven by ``sg13g2_buf_4`` and
every output loads 20 fF, with 0.2 ns of setup and 0.05 ns of hold
uncertainty.

Top budgets
~~~~~~~~~~~

These are the budgets of ``constraints/epe_top.func.sdc`` and
``constraints/epe_top.shift.sdc``, and the chip's paths to and from the block
must meet them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 24 22

   * - ports
     - kind
     - ``func``, max / min
     - ``shift``, max / min
   * - ``rst_n``, ``mk_data``, ``mk_tag``
     - input
     - 2.9 / 0 ns
     - 10 / 0 ns
   * - ``sbus_in``
     - input
     - 3.2 / 0 ns
     - 10 / 0 ns
   * - ``sbus_out``
     - output
     - 3.6 / 0 ns
     - 10 / 0 ns
   * - ``sh_data``, ``sh_run``, ``sh_err``
     - output
     - 3.6 / 0 ns
     - 10 / 0 ns
   * - ``scan_en``, ``scan_in``
     - input
     - 25% / 0 of the period
     - 10 / 0 ns
   * - ``scan_out``
     - output
     - 25% / 0 of the period
     - 10 / 0 ns

In ``shift`` every port has a quarter of the 40 ns period. ``scan_en`` keeps
its budget in ``func`` but is held at 0 there by case analysis.

Partition budgets
~~~~~~~~~~~~~~~~~

The port delays of ``epe_channel`` (``constraints/epe_channel.func.sdc``)
are the share of the period that the top spends outside the partition. The
top registers the marker stream, the reset and the table writes near the
north end of the spine and the shaped samples at its south pins, and every
partition pin faces the spine. The longest top route to or from a partition
pin is about 1.4 mm, from the north registers to the pins of ``u_ch2`` and
from the output pins of ``u_ch0`` to the south registers.

A top path is estimated at ``slow_1p08V_125C`` with the end-of-life derates
(late cells 1.1025, late nets 1.05), timed on a chain of the kit's cells that
carries the load of 200 um of wire (0.173 fF/um) at each stage:

- a top register's clock to output (``sg13g2_dfrbpq_1`` into 38 fF) takes
  0.44 ns,
- 1.4 mm of wire with a ``sg13g2_buf_4`` every 200 um takes 7 x 0.22 ns, or
  1.54 ns,
- a top register's setup takes 0.22 ns, and the top's own uncertainty 0.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 20 16 20

   * - ports
     - kind
     - budget, max / min
     - top path (estimate)
     - left to the top
     - partition path, slack (run c05)
   * - ``rst_n``, ``mk_*``, ``tw_*``
     - input
     - 3.6 / 0 ns
     - 0.44 + 1.54 = 1.98 ns
     - 1.62 ns
     - 3.34 ns available, 2.30 ns slack
   * - ``sh_*``
     - output
     - 4.0 / 0 ns
     - 1.54 + 0.22 + 0.2 = 1.96 ns
     - 2.04 ns
     - 2.94 ns available, 2.05 ns slack
   * - ``scan_*``
     - both
     - 25% / 0 of the period
     -
     -
     -
   * - every port in ``shift``
     - both
     - 10 / 0 ns
     -
     -
     -

The split leaves most of the margin to the top. Its routes run beside the
spine's 1,536 bus flops and were not placed when the split was made, and its
port registers are balanced only to 2% of the period, while every partition
port has its register (``in_q``, the table-write registers, ``out_q``) next
to the pin and needs well under a third of its share. Across the boundary,
flat timing of both routed levels gives +2.216 ns of setup and +0.164 ns of
hold on the paths that cross a partition's edge in the release (run r03),
against +2.420 and +0.182 ns in run t09.

Top floorplan
-------------

The die holds two columns of two partitions on either side of the spine. Its
size follows from the partition outline, the spine width, the channel between
the partitions of a column and a margin to the die edge. Margins, channel and
spine are rounded to the top's tracks (0.48 um across the spine, 0.42 um along
it), so that the partitions' pins lie on the top's tracks in both
orientations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan (um)
     - revision D (um)
   * - partition
     - 1,100 x 920
     - 1,059.84 x 706.86
   * - spine
     - 700
     - 699.84
   * - channel between partitions
     - 20
     - 20.16
   * - margin, west and east
     - 20
     - 20.16
   * - margin, north and south
     - 15
     - 15.12
   * - die width, 2 partitions + spine + 2 margins
     - 2,940
     - 2,859.84
   * - die height, 2 partitions + channel + 2 margins
     - 1,890
     - 1,464.12

The spine width is set by its south edge. Its 1,308 output pins and the empty
slot below ``clk`` take 1,309 slots of one track (0.48 um), on Metal2 and
Metal4 by turns, so that the pins of one layer are two tracks apart. That is
628.32 um, which leaves 35.76 um on either side within the spine, of which
10 um next to each partition holds no rows. The 863 input pins on the north
edge take 414.24 um, centred on ``clk`` in the middle of the spine. Each bit
of ``sbus_in`` lies straight above the same bit of ``sbus_out``, and the
marker streams and samples of the west channels lie west of the bus.

The core reaches 5 um from the die edge, since the partitions must lie inside
it, but rows exist only in the spine. The channels between the partitions of
a column carry placement blockages.

The port registers lie in bands across the spine. The north band holds the
input registers and the first bus stage with their port buffers, the control
band below it the decoders and the run control with the gates between their
registers, and the south band the second bus stage and the output registers.
The north and south bands are as deep as their cells need at a density of
0.5. The control band (y 1,118.0 to 1,283.6 um in revision D, 1,216.6 to
1,382.2 um in revision C) is filled only to 0.3, because the 768 bus nets
from the north band cross it, and it lies beside the north partitions' input
pins (y 1,097.9 to 1,308.3 um in the top's frame). The north band lies at
y 1,283.6 to 1,459.1 um and the south band at y 7.6 to 289.9 um in revision
D, each as deep as its cells need, the placement stage's log giving both. Cells that placement leaves inside a band join
it before each legalization, so that no buffer is pushed to a band's edge.
Global routing takes layer adjustments of 0.40 on Metal2, 0.30 on Metal3 and
0.15 above, lower than the partition's because the spine's rows are filled to
at most half. These figures are those of runs t06 to t09. The top's antenna
repair after global routing and the router's own repair place the few diodes
that the nets need (eight in the released layout), judged with the antenna areas of the
partition's pins (`Antennas across the partition edge`_).

The power grid has TopMetal2 straps of 10 um at a pitch of 60 um across the
whole die, which cover 33% of the layer, above its minimum density of 25%.
They run east-west and meet the partitions' TopMetal1 supply pins directly.
In the spine, TopMetal1 straps of 6 um at a pitch of 40 um (16 pairs) join
the Metal1 rails to TopMetal2 and cover 28% of the spine's TopMetal1.

Power and static drop
---------------------

The block has one supply pair, ``VDD`` and ``VSS``. The chip reaches it at
the top's TopMetal2 straps, which are the supply pins of the top's abstract.

The static drop is shared between the levels as the specification gives it
(section Clock, scan and power): 1.5% inside a partition and 0.5% at the top,
2% in all. Each level's sign-off computes its own drop with the supply
applied at every strap of its supply layer, the top's at every TopMetal2
strap and the partition's, when it is signed off alone, at its TopMetal1 pin
shapes. ``scripts/top_ir_split.tcl`` holds each level's figure to its share
and their sum to 2%.

Neither figure includes bumps, pads or the chip's own grid. The 2% covers the
drop from the TopMetal2 straps down to the cells, and the chip's bump plan
must keep the drop from the bumps to the straps within the chip's own budget.

Antennas across the partition edge
----------------------------------

The partition's abstract states the antenna areas of its own layout at each
pin for the top's check of the nets that cross the edge. Every input pin
carries ``ANTENNAGATEAREA``, the sum of every gate on the pin's net in the
partition, and every output pin carries ``ANTENNADIFFAREA``, the driver's
diffusion. An input whose net holds a diode inside the partition carries
``ANTENNADIFFAREA`` as well. ``write_abstract_lef`` takes these values from
the partition's final layout. The top's antenna repair after global routing
and its check after detailed routing read them. A long top wire into a partition input is thus judged
against the gates behind the pin, and the driver behind a partition output
counts for the top gates it drives.

``make abstract-antenna`` runs ``scripts/check_abstract_antenna.tcl``, which
sums the gate and diffusion areas on each pin's net in the partition's final
database and compares them with the abstract. A stated area passes within
1e-3 um2 or 0.5%. Every input must state its gate area, every output its
diffusion area, and every pin whose net holds a diode its diffusion area. A
pin missing from either side fails. ``make abstract-antenna-bad`` halves the
gate area of ``scan_en`` and removes the section of ``tw_data[16]`` from a
copy of the abstract, and the check must fail on these two pins and on
nothing else.

The kit's antenna deck counts a diode on a net as protection at every metal
level. On the merged top GDS the deck is also run in a strict reading, in
which a diode protects a gate only from the metal level at which it joins the
net. A partition's output driver reaches a top net only through its Metal3
pin and protects none of the top's wire below Metal3.
``make top-antenna-strict`` edits a copy of the kit's deck at run time and
runs it with KLayout. It marks
every net from a ratio of 100, half the kit's limit of 200, so that the worst
ratios are seen, and up to 220 may stand. A ratio above 220 or a marker of
any other rule fails the run.

160 MHz grade
-------------

The grade of the 2.56 GS/s generator runs the same block at 6.250 ns
(160 MHz) in mode ``func``. Mode ``shift``, the pins, outlines, supply pins,
keep-outs, antenna areas, the derate script and the top's port budgets in
nanoseconds are those of release 1.0, and so is the latency of 10 cycles.
``make GRADE=g160 handoff`` (also run by ``make handoff``) writes the grade's
set into ``build/g160/handoff/`` with the same files and manifest as
`Hand-off views`_, its constraints of mode ``func`` at 6.250 ns, and ``make
handoff-check`` covers both grades.

Each level of the grade is its own implementation: it is synthesized against
the grade's constraints, and its partition clocks each SRAM ahead of the
registers that capture its data (specification, 160 MHz grade). The four
SRAMs of a partition are advanced by 0.135 to 0.431 ns at the clock tree
stage. This lies inside the partition and its timing views: the partition's
port registers keep their place in the tree, and its insertion delay, which
the top balances against, is that of its registers. The grade's
timing views therefore differ from release 1.0's, and a top links only the
views of its own grade. The release 1.0 partition views carry a minimum
period of 6.476 ns at ``slow_1p08V_125C``, so a top of the grade built on
them fails at 6.250 ns, and the grade's views carry 6.075 ns.

Partition budgets at 6.250 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top path estimates of `Partition budgets`_ are wire and cell delays and do
not change with the period. The partition's budgets are scaled with the
period (3.6 x 6.250 / 7.142 = 3.15 ns and 4.0 x 6.250 / 7.142 = 3.50 ns), so
that the top and the partition give up the 0.892 ns in the proportion of the
release's split. Flat timing of both routed levels checks the sum
(run g02).

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 20 16 20

   * - ports
     - kind
     - budget, max / min
     - top path (estimate)
     - left to the top
     - partition path, slack (run g02)
   * - ``rst_n``, ``mk_*``, ``tw_*``
     - input
     - 3.15 / 0 ns
     - 1.98 ns
     - 1.17 ns
     - 2.90 ns available, 1.615 ns slack
   * - ``sh_*``
     - output
     - 3.50 / 0 ns
     - 1.96 ns
     - 1.54 ns
     - 2.55 ns available, 1.533 ns slack
   * - ``scan_*``
     - both
     - 25% / 0 of the period
     -
     -
     -

Across the boundary, flat timing of both routed levels of the grade gives
+1.036 ns of setup and +0.210 ns of hold on the paths that cross a
partition's edge (run g02).

Revision D
----------

Revision D is the current base of both grades (release 1.5): revision C's
RTL and function on a partition outline refit to 48% utilization, and a die
shrunk with it. Nothing was added to the logic. What the chip sees changes
in size and pin places alone:

- the partition's abstract is 1,059.84 x 706.86 um (187 rows), with its
  signal pins on 425.46 um of the spine edge, ``clk`` at y = 353.64 um
  (`Pins`_). Its keep-outs are those of revision C: obstructions over the
  whole outline on Metal1 to TopMetal1, TopMetal2 free, and its supply
  pins the TopMetal1 straps, which keep their pitch and run the new height;
- the top places the partitions at y = 15.12 and 742.14 um (`Partition`_),
  and its die is 2,859.84 x 1,464.12 um, 4,187,149 um2, with the spine
  699.84 um wide and 98.28 um shorter than revision C's, the channel 20.16
  um and the margins unchanged (`Top floorplan`_);
- the top's abstract keeps its 863 input and 1,308 output pins on the north
  and south edges at revision C's x places; the north edge moves down by
  98.28 um with the die.

Ports, pin order, port budgets, latency and the derate script are those of
revision C, and the hand-off is the same set in both grades, spare lists
included, checked by ``make handoff-check``. The partition's spare grid
follows the shorter band, and its four unit clusters lie at the mean
register places of revision D's own placement (specification, Spare
cells). ``make mask-record`` writes revision D's per-layer GDS digests and
final DEF hashes beside revision C's.

Power of revision D
~~~~~~~~~~~~~~~~~~~

Power is the sign-off's ``power_mw`` figure on the workload run, in mW, and
the block's is the top's own power with its four partitions'. Release 1.4 is
run r13, revision D run r14. The run words alone (``make power-window``)
draw 18.172 mW per partition and 116.872 mW for the block at 140 MHz, and
20.924 and 135.869 mW at 160 MHz, against 18.367, 119.214, 20.935 and
136.341 mW in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - level
     - grade
     - release 1.4 (mW)
     - revision D (mW)
     - goal (mW)
   * - ``epe_channel``
     - 140 MHz
     - 11.430
     - 11.285
     - 13.0
   * - ``epe_channel``
     - 160 MHz
     - 13.062
     - 13.048
     - 14.7
   * - ``epe_top``, own cells
     - 140 MHz
     - 43.616
     - 42.236
     - 96.0 for the block
   * - ``epe_top``, own cells
     - 160 MHz
     - 50.076
     - 49.716
     - 110.0 for the block
   * - block
     - 140 MHz
     - 89.337
     - 87.377
     - 96.0
   * - block
     - 160 MHz
     - 102.322
     - 101.910
     - 110.0

Revision C
----------

Revision C (release 1.4) was a new base of both grades. It carries the short-pulse rule
(Interface, Shaping, Marker rule) in the RTL, where release 1.3 added it to
revision B by a change of the partition's metal, and lowers the partition's
power (specification, Channel data path and Clock, scan and power). The
ports, pins, pin order, outlines, supply pins, keep-outs, port budgets,
latency and the derate script are those of revision B. The partition is
laid out anew on every layer, and the top's GDS holds it, so revision C takes
new masks on every layer.

The hand-off of revision C is the same set as revision B's in both grades,
spare lists included (`Hand-off views`_), and ``make handoff-check`` checks
it in the same way. Its spare clusters are all complete and keep revision
B's grid, places and mix (specification, Spare cells). ``make mask-record``
writes the per-layer GDS digests and the final DEF hashes of both levels and
grades into ``runs/``, as the record against which a later metal-only change
is compared.

Power
~~~~~

Power is the sign-off's ``power_mw`` figure of each configuration, and the
block's figure is the top's own power with that of its four partitions. Run
p00 builds release 1.3's function in the RTL before the power changes, and
run r13, a clean ``make signoff``, builds revision C. The goals are those of
the four sign-off configurations. The run words alone (``make power-window``)
draw 18.367 mW per partition and 119.214 mW for the block at 140 MHz, and
20.935 and 136.341 mW at 160 MHz, in run r13.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - level
     - grade
     - run p00 (mW)
     - run r13 (mW)
     - goal (mW)
   * - ``epe_channel``
     - 140 MHz
     - 15.003
     - 11.430
     - 13.0
   * - ``epe_channel``
     - 160 MHz
     - 17.237
     - 13.062
     - 14.7
   * - ``epe_top``, own cells
     - 140 MHz
     - 42.944
     - 43.616
     - 96.0 for the block
   * - ``epe_top``, own cells
     - 160 MHz
     - 50.345
     - 50.076
     - 110.0 for the block
   * - block
     - 140 MHz
     - 102.956
     - 89.337
     - 96.0
   * - block
     - 160 MHz
     - 119.294
     - 102.322
     - 110.0

Checked and not checked
-----------------------

Checked, for both grades:

- the whole sign-off of both levels by the machine's ``signoff`` command
  (``make signoff``),
- flat timing of both levels together, setup at the slow corner and hold at
  the fast corner in both modes (``scripts/top_flat_timing.tcl``),
- clock transition at every clock pin of both levels, at every corner and in
  both modes (``scripts/check_clock_slew.tcl``,
  ``scripts/top_clock_slew.tcl``),
- layers and widths of the clock trunk nets of both levels, where a trunk
  net is every tree net that drives a buffer, a clock gate or a partition's
  ``clk`` pin and fails if it also reaches a register's or SRAM's clock pin (``scripts/check_clock_trunk.tcl``,
  ``scripts/top_trunk_report.tcl``, and ``make test-trunk-check`` for a
  failing case),
- the clock arrival at every port register of both levels, within 2% of the
  period of their mean in every mode and corner (``make port-registers``,
  and ``make test-port-registers`` for a failing case),
- the spare clusters of both levels: ties, open outputs, complete clusters
  within reach of every cell, fixed and ``dont_touch``, none on a scan chain
  (``make spare-check``, and ``make test-spare-check`` for failing cases),
- the strict antenna reading on the merged top GDS
  (``make top-antenna-strict``),
- the kit's extra DRC rules at the top (``extra_rules`` in
  ``signoff/epe_top.toml``),
- the kit's density rules on the merged die (``density`` in the top's
  configurations), each layer's density in both levels' GDS (``make
  density-report``), and the Activ budget of each placed level (``make
  channel-activ-budget``, ``top-activ-budget``, and ``make
  test-density-checks`` for failing cases),
- the slack of both levels and of the flat die with the fill's capacitance
  (``make fill-timing``).

Not checked:

- static drop from real bumps or pads,
- the flow platform's own LVS target, which was not run. The sign-off's own
  LVS ran at both levels.
