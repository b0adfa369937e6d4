Marker edge-placement engine
============================

The engine turns four marker streams of 16 bits per clock into four streams of
16 shaped 8-bit samples per clock, for a 2.24 GS/s waveform generator. Each
marker transition is moved by its own descriptor (a delay of 0 to 7 samples
and a fraction in 1/32 sample) and drawn with a step response taken from a
table. The block runs on one clock, ``clk``, at 140 MHz (7.142 ns), a
sixteenth of the DAC rate, and is built on IHP SG13G2 as four hardened
partitions of one design, ``epe_channel``, under a top, ``epe_top``.

What is seen at the ports, the packet format and the table formats are given
in the interface specification (Interface). This document gives the
implementation of base revision D in both grades: levels, pipeline,
floorplan, clocking, scan and power. Revision D is revision C's RTL on a
partition outline refit to 48% utilization (Floorplan).

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - name
   * - levels
     - ``epe_channel`` (partition, instances ``u_ch0`` to ``u_ch3``),
       ``epe_top``
   * - clock
     - ``clk``: 7.142 ns in mode ``func``, 40 ns in mode ``shift``
   * - reset
     - ``rst_n``, active low, synchronous to ``clk``
   * - modes
     - ``func`` (``scan_en`` held at 0), ``shift`` (``scan_en`` timed as an
       input, high while the chains shift and low for a capture clock)
   * - corners
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``. The SRAMs
       have no -40 C view and are timed at the fast corner by their
       ``fast_1p32V_m55C`` view.
   * - sizing parameter
     - ``TAPS``, taps per edge, 6 to 8, set to 8 (``rtl/epe_config.vh``)

Partition ports
---------------

Every partition pin lies on the edge that faces the spine, inputs in its
northern half and outputs in its southern half, in the order of the data
flow.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - port
     - width
     - use
   * - ``clk``, ``rst_n``
     - 1 each
     - clock on Metal5; reset as registered by the top
   * - ``mk_data``, ``mk_run``, ``mk_first``
     - 16, 1, 1
     - the channel's marker word, whether it is a run word, and whether it is
       the first of a run
   * - ``tw_en``, ``tw_sel``, ``tw_addr``, ``tw_data``
     - 1, 2, 8, 64
     - table write: ``tw_sel`` 0 and 1 the descriptor banks (``tw_data`` bits
       15 to 0), 2 both shape copies, 3 nothing
   * - ``sh_data``, ``sh_run``, ``sh_err``
     - 128, 1, 1
     - shaped word, its run bit, and the marker-rule error of its word
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - four scan chains

Channel data path
-----------------

Each word carries its ``run`` bit from P1 to P8, and its ``first`` bit to
P5, the last stage that restarts on it. An edge slot
holds an edge's lane (0 to 15), polarity and valid bit. Pulses are at least
eight samples long, so a word holds at most two transitions, and at most two
edges overlap any output lane.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - stage
     - register
     - work
   * - P1
     - ``in_q``
     - marker word with its ``run`` and ``first`` bits, at the pins
   * - P2
     - edge slots
     - transitions against the marker level; the first is kept, the second
       only where the word's count is even; the edge index advances by the
       number kept; marker-rule error for more than two, and the short-pulse
       flag (Short-pulse rule)
   * - P3
     - descriptor SRAM input latch
     - edge index ``n`` reads bank ``n mod 2`` at address ``(n / 2) mod 256``;
       the two slots of one word always hit different banks
   * - P4
     - ``desc_q`` at the SRAM pins
     - descriptor: ``frac`` [4:0], ``delay`` [7:5], ``slew`` [10:8]
   * - P5
     - shape SRAM input latch, ``last_q``
     - time ``t = (lane + delay) x 32 + frac``, 10 bits; placement
       ``t0' = max(t0, last + S)``, ``t1' = min(735, max(t1, t0' + S))`` with
       ``S = 32 x TAPS``; ``last_q`` holds the earliest start allowed to the
       next word's first edge, the latest placement plus ``S`` less 512,
       floored at 0; shape address ``{slew, t'[4:0]}``
   * - P6
     - ``u_shape.u_copy0.rdata_q`` and ``u_copy1.rdata_q`` at the SRAM
       pins, ``shape_start0``, ``shape_start1``
     - ``TAPS`` taps of 8 bits per edge, copy 0 for slot 0, copy 1 for slot
       1, and each edge's start lane ``t'[9:5]`` (0 to 22). A copy's
       registers load only on a word that holds that slot's edge
   * - P7
     - ``window0_taps_q``, ``window0_group_q``, ``window0_mask_q`` and the
       same for slot 1
     - each edge in compact form (Windows, below): its taps rotated within a
       group of eight lanes, the start lane's group and a byte mask; a fall
       uses 255 minus each tap
   * - P8
     - ``out_q``, ``carry_q``
     - each edge expanded to a 32-lane window, then lanes 0 to 15 merged
       with the carry of the previous word, a slot only where its valid bit
       is set; the upper half kept as the next carry

Merge rule. Each edge is merged into the running curve by the maximum for a
rise and the minimum for a fall. Placement keeps every edge at least ``TAPS``
samples after its predecessor, so the predecessor has reached its settled
level before the next edge begins. The lanes after an edge's last tap take
255 (0 for a fall), so a legal pulse always reaches full level and has no
runt. Where every shape entry's taps never decrease and end at 255 (Interface,
Shape entry), the pulse also has one peak and no step or notch, however the
descriptors of a legal pulse are chosen.

Placement range. An edge at lane ``l`` has ``t`` at most ``32 l + 255``. By
induction over the edges of a legal marker (transitions at least eight lanes
apart), the placement never exceeds ``32 l + 255`` either, so every placed
edge starts in lanes 0 to 22 and its taps end by lane 29. The limit of 735 in
the second slot only acts on illegal markers, whose pulses are shorter than
eight samples.

Windows. Lane ``l`` of a window is byte ``l mod 8`` of the 8-lane group
``l / 8``. An edge that starts in lane ``s`` has eight tap bytes in lanes
``s`` to ``s + 7``, of which those from tap ``TAPS`` up hold the settled
level. P7 keeps the taps rotated by ``s[2:0]``, so that tap ``j`` lies in
byte ``(s + j) mod 8``, and beside them the group ``s[4:3]`` as a one-hot of
4 bits and a mask of 8 bits whose bit ``b`` is set where ``b >= s[2:0]``. P8
rebuilds each edge's window lane by lane. A lane takes its byte of the
rotated taps where it lies in the start's group with its mask bit set, or in
the next group with its mask bit clear. A lane before ``s`` takes the level
before the edge (0 for a rise, 255 for a fall), and a lane after the taps the
settled level (255 for a rise, 0 for a fall). This is the window of
Interface, Shaping, step 4, so the merge and its output are unchanged. An
edge starts at most in group 2, and the group after it always lies in the
window. An edge takes 76 flops (64 of taps, 4 of group and 8 of mask) in
place of a full window's 256, so P7 holds 152 flops for both slots instead
of 512.

P7 and P8 share the expansion because of the 160 MHz grade. A full
expansion in P8, a shift of the taps across 32 lanes ahead of the merge,
does not fit in 6.250 ns. The rotation therefore runs in P7, behind the P6
registers, and leaves P8 a choice between a tap and a settled level in each
lane before the merge. The RTL of the carry recurrence (``carry_q`` to
``carry_q``) is unchanged. Run p03, a working build of revision C, gives the
worst setup slack of each path below at 6.250 ns, at the slow corner with the
derates. At 140 MHz the merge paths keep about +1.28 ns in the same run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - path at 160 MHz
     - setup slack (run p03)
   * - SRAM read, ``u_desc.u_bank0``
     - +0.182 ns
   * - carry recurrence, ``carry_q`` to ``carry_q``
     - +0.442 ns
   * - ``window_rise_q`` to ``out_q``
     - +0.602 ns
   * - ``window0_group_q`` to ``carry_q``
     - +0.709 ns
   * - ``window1_group_q`` to ``out_q``
     - +0.751 ns

Run state. The state of a run (P2 edge index, P5 ``last_q``) restarts when
the word marked ``first`` reaches that stage, not at the ``START``, so words
still in the pipeline finish with their own state. The P2 marker level and
the P8 carry continue from the settled idle level, which is 0 after reset, so
a run that starts where the previous one ended high draws no false edge, and
descriptor 0 always belongs to the first real transition of the run.

Idle output. ``out_q`` is clocked for one more word after the run bit falls,
and loads the carry, which the flush word has settled and which is not
clocked again. ``sh_data`` then holds the settled level in every lane while the channel is idle, even
where the run was stopped from another stream and its last sample word spilled
into the flush word.

SRAMs. Both SRAM outputs go straight into a register placed at the macro
pins. Clock to output at the slow corner is about 5.2 ns, 5.7 ns with the
derates, so no logic can stand between. A table write takes the SRAM port for
one cycle; the read enables come from the slots' valid bits, and the two never
meet (Interface, Concurrent requests).

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

The registers below have no reset. Each is read only under a valid bit or
write enable that is itself reset, and loads in the same clock that sets
that bit, so the bit is never set over stale or unknown contents. After
reset they stay unknown until their first load, and no output shows them.

.. list-table::
   :header-rows: 1
   :widths: 40 10 25 25

   * - register (RTL)
     - bits
     - loads with
     - read only under
   * - ``u_merge.window0_taps_q``, ``window0_group_q``, ``window0_mask_q``
     - 64, 4, 8
     - ``shape_valid[0]``
     - ``window_valid_q[0]``
   * - ``u_merge.window1_taps_q``, ``window1_group_q``, ``window1_mask_q``
     - 64, 4, 8
     - ``shape_valid[1]``
     - ``window_valid_q[1]``
   * - ``u_shape.u_copy0.rdata_q``, ``u_shape.shape_start0``
     - 64, 5
     - ``place_valid[0]``
     - ``shape_valid[0]``
   * - ``u_shape.u_copy1.rdata_q``, ``u_shape.shape_start1``
     - 64, 5
     - ``place_valid[1]``
     - ``shape_valid[1]``
   * - ``tw_addr_q``, ``tw_data_q``
     - 8, 64
     - ``tw_en`` at the pin
     - ``tw_en_q``

Every other register keeps its reset. The marker level ``level_q``,
``out_q``, ``carry_q`` and the short-pulse deficit ``u_edge.deficit_q`` set
the outputs after reset and the state from which the first run starts, and
the four-state reset runs need them known. Every valid, run and error bit is
reset, since each one qualifies registers without reset or drives an output.

Short-pulse rule
----------------

The channel flags every marker pulse shorter than eight samples (Interface,
Shaping, Marker rule). Release 1.3 added the rule to revision B as a
metal-only change, and revision C carries it in the RTL.

The rule is formed in P2 from the edge slots and a 3-bit state, the deficit
``d = 8 - min(distance, 8)``, where the distance is the count of samples
from the last transition to the end of the word before. A word is short
where its first edge is valid and ``l0 < d``, or where its second edge is
valid and ``l1 - l0 < 8`` (with ``l1 > l0``, that is ``l1[3] = l0[3]`` or
``l1[2:0] < l0[2:0]``). After each word ``d`` takes the low three bits of
the lane of its last valid edge where that lane's bit 3 is set, and 0
otherwise, also for a word without a valid edge. The flag joins the D input
of ``latch_error_q`` in P3, so the error keeps latency 10.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - register (RTL)
     - reset
     - clock and use
   * - ``u_edge.deficit_q[2:0]``
     - 0
     - free-running ``clk``. Idle and flush words hold no valid edge and
       clear it, so the first transition of a run is never short.

Top
---

``epe_top`` registers ``mk_data``, ``mk_tag`` and ``rst_n`` at the north pins.
The input registers of ``mk_*`` and the two bus stages have no reset, so the
first word sampled with ``rst_n`` high is kept; the control behind them is
reset.

- ``epe_cfg_decode``, one per channel, decodes headers and payload words on
  its stream, assembles table writes and drives the channel's ``tw_*``
  register, and flags packet errors.
- ``epe_run_ctrl`` combines the ``START`` and ``STOP`` masks of all four
  streams, keeps each channel's word kind (idle, first, running, flush) and
  held level, and drives each channel's ``mk_data``, ``mk_run`` and
  ``mk_first`` from the input register. Non-sample run words and flush words
  are replaced by 16 copies of the held level.
- ``epe_bus_pipe``: ``sbus_in`` to ``sbus_out`` through exactly two registers,
  the first near the north pins, the second near the south pins.
- Output registers for ``sh_data``, ``sh_run`` and ``sh_err`` near the south
  pins. ``sh_err`` is sticky: each bit collects its channel's marker-rule
  errors and packet errors until reset.

Latency from ``mk_data`` to ``sh_data``, counted in registers: top input 1,
partition P1 to P8 8, top output 1, 10 in all, the same on every channel. Two
spare stages remain within the limit of 12. A table write passes the decoder's
register and the partition's table-write register and lands in the SRAM at the
third edge after its last payload word is sampled.

Floorplan
---------

The die holds two columns of two partitions beside a north-south spine:
``u_ch0`` north-west and ``u_ch2`` south-west in R0, ``u_ch1`` and ``u_ch3``
on the east in MY, so every partition's pins face the spine. The channel
between the two partitions of a column is 20 um wide and holds no cells.

A partition of revision D is 1,059.84 x 706.86 um, 187 rows of 3.78 um, at
48% utilization. The width is one macro row with a 38.6 um gap between its
two macros. Utilization is the floorplan checks': cells and SRAMs over the
core, which is the partition's die, filler and decap cells aside. The plan's
estimate of 14,000 cells and 240,000 um2 per partition was high: synthesis
gives about 7,400 cells at ``TAPS`` = 8, the largest value allowed. Revision
C synthesizes to 5,554 cells with 770 registers before scan, spares and
repair, against 7,458 cells and 1,130 registers for release 1.3's function in
the RTL (runs p03 and p00).

Revisions B and C had 200 rows (756.00 um), set from revision B's first
placed cell area and frozen; revision C's smaller logic filled 44.9% of that
outline. Revision D keeps the width and takes the row count whose
utilization at placement with spares lies nearest 48.0% at both grades. It is
derived from the areas that run r13 recorded in revision C's layouts, not
from rounded percentages: 113,587 um2 of cells and 242,615 um2 of SRAMs at
scan stitching (356,202 um2), and 116,920 and 117,765 um2 of cells with the
spares placed at 140 and 160 MHz (359,535 and 360,380 um2). One row is
4,006.20 um2 of core (1,059.84 x 3.78 um), and moves the figure by about 0.26
points.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - area of run r13 (um2)
     - 186 rows
     - 187 rows
     - 188 rows
   * - 356,202, scan stitching
     - 47.80%
     - 47.55%
     - 47.29%
   * - 359,535, placed, 140 MHz
     - 48.25%
     - 47.99%
     - 47.74%
   * - 360,380, placed, 160 MHz
     - 48.36%
     - 48.10%
     - 47.85%

187 rows lie nearest 48.0% at both grades, and both grades share the outline.
The count was settled at placement of revision D, which reads (run r14):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - 140 MHz
     - 160 MHz
     - band
   * - scan stitching
     - 47.54% (113,531 um2 of cells)
     - 47.58% (113,797 um2)
     - 48 +- 3
   * - placement with spares
     - 47.97% (116,764 um2)
     - 48.10% (117,755 um2)
     - 48 +- 0.5
   * - routed, final layout
     - 49.09% (125,174 um2)
     - 49.07% (125,010 um2)
     - reported

The clock tree, hold buffers and antenna diodes add about 1.1 points after
placement, as in revision C (44.9% placed, 46.1% routed).

The utilization target and its tolerances are settings of the partition's
configuration (``flow/channel/config.tcl``), read by both floorplan checks:
48 +- 0.5 at placement with spares, where the requirements' figure is read,
at both grades; 48 +- 3 at scan stitching, which continuous integration
checks before the spares, tie cells and repairs are placed, with its figure
printed. The limits allow up to 188 rows (753,200 um2); 187 rows take
749,159 um2.

The shape copies (784.5 x 118.8 um) lie
along the north and south edges at the far end from the
spine, and the descriptor banks (236.8 x 118.8 um) beside them at the spine
end, all with their pins facing the logic band between the two rows. Data
enters at the spine edge, passes the descriptor banks, runs away from the
spine to the shape copies, and the merged word returns to the spine edge.

The spine is 699.84 um wide, set by the 1,308 pins on its south edge. Its
input registers lie at the north end, the second bus stage and the output
registers at the south end, and the decoders and run control near the north
partitions. The die of revision D is 2,859.84 x 1,464.12 um (4,187,149 um2,
against the limit of 4,208,800 um2), derived by the top's floorplan script
from the partition outline, as the integration notes give (Top floorplan);
revisions B and C had 1,562.40 um. The spine is 98.28 um shorter than
revision C's.

Clock, scan and power
---------------------

The clock enters at the middle of the spine's north edge. Trunk nets, from the
root to the last buffer before the leaves, run on Metal4 and Metal5 at double
width and spacing at both levels. At the top, the net into each partition's
``clk`` pin is a trunk net, since the partition's own root buffer and tree lie
behind the pin. Each partition's tree is balanced by the top
against the latency that its timing views give. At the top, the registers of
the north and of the south port band each hang from one buffer at the band's
centre, and the tree below that buffer spans its band alone, so the registers
of a band share their whole clock path down to it. The top's root buffer sits
in the north band under the ``clk`` pin. Clock nets have at most 0.4 ns
of transition and data nets 0.8 ns, at every corner.

Every flop is a scan flop. Clock gates (``sg13g2_slgcp_1`` behind
``epe_clock_gate``, test enable on ``scan_en``) gate each stage's registers by
the run bit of the word entering the stage, each edge slot's registers in P6
and P7 by the slot's valid bit, and the table-write address and data by the
write. The run, valid and polarity bits are clocked with their stage's free
clock, so a stage whose data is held still passes a cleared run or valid bit
on. A gate in front of registers with reset has the registered reset in its
enable, so the synchronous reset reaches every one of them. The gates of the
registers without reset have no such term. The top has no clock gates. The
SRAM clocks are not gated, and the SRAMs use their own enables.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - gate
     - enable
     - registers
   * - ``u_edge.u_input_gate``
     - ``mk_run`` or reset
     - ``in_q`` (P1)
   * - ``u_edge.u_edge_gate``
     - ``in_run_q`` or reset
     - marker level, edge lanes and edge index (P2)
   * - ``u_desc.u_latch_gate``
     - ``edge_run`` or reset
     - lanes and bank order beside the SRAM inputs (P3)
   * - ``u_desc.u_data_gate``
     - ``latch_run_q`` or reset
     - descriptors at the SRAM pins, lanes and bank order (P4)
   * - ``u_timing.u_stage_gate``
     - ``desc_run`` or reset
     - ``last_q``, ``place_start0``, ``place_start1`` (P5)
   * - ``u_shape.u_copy0_gate``, ``u_shape.u_copy1_gate``
     - ``place_valid[0]``, ``place_valid[1]``
     - the copy's ``rdata_q`` and ``shape_start0`` or ``shape_start1`` (P6)
   * - ``u_merge.u_window0_gate``, ``u_merge.u_window1_gate``
     - ``shape_valid[0]``, ``shape_valid[1]``
     - the slot's taps, group and mask (P7)
   * - ``u_merge.u_carry_gate``
     - ``window_run_q`` or reset
     - ``carry_q``
   * - ``u_merge.u_out_gate``
     - ``window_run_q`` or ``out_run_q`` or reset
     - ``out_q``
   * - ``u_write_gate``
     - ``tw_en`` at the pin
     - ``tw_addr_q``, ``tw_data_q``

The gates of the copies and windows close on every run word without their
slot's edge. The write gate closes whenever no table write is in progress,
which holds for every run word, since tables are written only to idle
channels (Interface, Concurrent requests). Chains are stitched by placement,
four per partition and four in the top, at most 1,000 flops each.

The reset must be held for at least 16 cycles. The top registers ``rst_n``
and each partition registers it again, so a partition leaves reset one clock
after the top.

Partitions route signals on Metal1 to Metal5, with their grid on Metal5 and
TopMetal1 and supply pins on TopMetal1. The SRAMs' Metal4 supply pins are
crossed by Metal5 straps. The top routes signals up to TopMetal1 and carries
power on TopMetal2, joined to the partitions' TopMetal1 pins. The spine's
cells get Metal1 rails and vertical TopMetal1 straps joined to TopMetal2.
Static drop is 1.5% inside a partition and 0.5% at the top, 2% in all.

Port budgets count from the mean clock arrival at the port registers, so the
top balances its north and south port registers as one group, within 2% of
the period of their mean at every corner, and the partitions' insertion delay
does not enter the budgets.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later fix can be made in
the metal layers alone. Revision D keeps revision B's grid and mix, with every
cluster complete, as the start of any later metal-only change; the grid
follows the shorter outline, and the four unit places are taken from revision
D's own placement.
Every cluster holds the same cells, all of them cells that the design already
uses. Each logic cell has a ``sg13g2_tielo`` of its own that holds all of its
inputs low on a net of its own, and one
``sg13g2_tiehi`` holds the reset of both flops inactive. Every output is
left open.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - cell
     - count
     - role
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - ``flop0``, ``flop1``: ``D``, ``SCD``, ``SCE`` and ``CLK`` tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_a22oi_1``, ``sg13g2_inv_1``,
       ``sg13g2_buf_4``
     - 1 each
     - ``and``, ``or``, ``xor``, ``mux``, ``aoi``, ``inv``, ``buf``
   * - ``sg13g2_tielo``
     - 13
     - ``tie_ROLE``, beside the logic cell of that role
   * - ``sg13g2_tiehi``
     - 1
     - ``tiehi``, on both flops' ``RESET_B``

A cell is named ``spare_CC_ROLE``, with ``CC`` the cluster's two-digit
number. The tie nets are ``spare_CC_ROLE_tied`` and, for the resets,
``spare_CC_reset_tied``. A cluster is 89.76 um of cells (339.3 um2), laid in
three rows of about 31 um with the widest cells spread over the rows.

The clusters are placed at the end of the power-grid stage, before any other
cell, at the settings ``spare_*`` of ``flow/channel/config.tcl`` and
``flow/top/config.tcl`` (``flow/common/spares.tcl``). They are FIXED, and
every spare and tie net is ``dont_touch``, so that no repair, later change or
fill sizes, moves or removes them. A place that a macro, a blockage or another
cluster takes moves to the nearest free place within 60 um, and the stage's
``spares.rpt`` gives the distance.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - places
     - reach
   * - partition
     - a 4 x 4 grid over the band between the SRAM rows (1,059.84 x 442.26
       um, the extent of the rows), and four clusters at the mean register
       places of revision D's placement: two at the edge extractor
       (962, 521), one at the timing unit (813, 488) and one at the merge
       (787, 312) um. 20 clusters
     - every cell within 150 um of a cluster's centre. The farthest point
       of a grid cell from its centre is 143.5 um (half the diagonal of
       264.96 x 110.57 um)
   * - top
     - a 3 x 6 grid over the spine's rows (679.68 x 1,451.5 um), port bands
       included. 18 clusters
     - every cell within 200 um. Half the diagonal of a grid cell (226.56 x
       241.9 um) is 165.7 um

The four extra clusters serve a fix near the edge extractor of about 4
flops and 20 to 40 gates. Their places are the mean places of each unit's
registers in revision D's first placement with spares (run d01), the mean of
both grades, since both grades share the configuration: the edge extractor's
57 registers at (958.2, 523.0) and (965.8, 518.2) um at 140 and 160 MHz, the
timing unit's 26 at (827.8, 483.0) and (799.0, 493.0), the merge's 420 at
(797.3, 309.0) and (776.3, 314.9). Revisions B and C had (940, 567),
(817, 533) and (753, 323), from revision B's layout. The spare check reports
each unit cluster's distance from the mean of its unit's registers in the
layout it reads, and fails one farther than the 60 um within which a
cluster may move from its place; run r14's figures are in the run record.

The spare flops are scan flops, since the scan swap runs before the
power-grid stage, but they stay out of the scan chains. Their clock is tied
low, so a four-state simulation leaves them unknown, and they drive nothing.
The scan stitching, the partition's tie repair, the SRAM clock schedule's
register mean and the own checks that count flops or clock arrivals pass
over cells named ``spare_*``. The top's clock tree stage takes the spare
flops out while the tree is built and puts them back at their places, since
the tree builder otherwise keeps its buffers out of the port bands (run
e01).

The spare check holds the reach of 150 um in the partition and 200 um at the
top on revision D's layouts. A metal-only change consumes spares, so after
one the reach is a property of the base that it changed. ``make
mask-record`` writes revision D's per-layer GDS digests and final DEF hashes
of both levels and grades into ``runs/``, beside revision C's, against which
such a change is compared.

Fill
----

The kit's density rules are judged on the merged die, which the generator
takes: Activ at least 35%, GatPoly 15%, Metal1 to Metal5 35% and TopMetal1 and
TopMetal2 25% of the die each, at most 55%, 60% and 70%, and Activ and Metal1
to Metal5 at least 25% in any window of 800 x 800 um. Both levels are filled
on every one of these layers except where noted below. The partition holds
no TopMetal2, which belongs to the top, so a partition alone can never meet
that minimum. The partition's configurations therefore leave the density rules
out, and ``make density-report`` lists each layer's density in its GDS.

Metal fill is placed in each level's fill stage, after the filler cells, from
the rules in ``flow/channel/fill.json`` and ``flow/top/fill.json``. It is a
layout object of the database, so the router's checks, the GDS and the
partition's abstract all hold it. Activ and GatPoly fill is added to each
level's GDS as it is streamed (``scripts/device_fill.py``), since the database
has no device layers, and lies in the top cell outside the layout extent of
every cell, SRAM and partition.

.. list-table::
   :header-rows: 1
   :widths: 18 26 28 28

   * - layer
     - where
     - shapes
     - kept from
   * - Metal1, Metal3, Metal5
     - partition; top outside the partitions
     - squares of 5, 3, 2 and 1 um, 0.6 um apart
     - 1 um from every wire, pin and obstruction, 0.5 um on Metal1
   * - Metal2, Metal4
     - partition; top outside the partitions
     - squares of 5, 3, 2 and 1 um, 0.42 um apart
     - 0.42 um from every wire, pin and obstruction
   * - TopMetal1
     - partition between its straps; top outside the partitions
     - squares of 10 and 5 um, 3.05 um apart
     - 3.05 um from TopMetal1
   * - TopMetal2
     - top, over the whole die
     - squares of 10 and 5 um, 3.05 um apart
     - 3.05 um from TopMetal2
   * - Activ
     - both levels, outside every cell
     - squares of 5, 3.4, 2, 1.4 and 1 um, 0.45 um apart
     - 0.42 um from Activ, 1.1 um from GatPoly and contacts, 1 um from NWell
       edges
   * - GatPoly
     - where the Activ fill leaves room
     - bars of 5 x 1.4, 2 x 1 and 1 x 0.7 um, 0.8 um apart
     - 1.1 um from Activ, Activ fill, GatPoly, contacts and implants

These sizes lie within the kit's filler rules (metal fill 1 to 5 um wide and
0.42 um from metal, top metal fill 5 to 10 um wide and 3 um apart, Activ fill
1 to 5 um wide and 0.42 um apart). The spine's sample bus runs north to south
on Metal2 and Metal4 on every other track, 0.76 um apart, which leaves no room
for fill at 1 um. With the rules' own 0.42 um on those two layers, each window
of 800 um over the spine reaches the minimum of 25% on Metal2. Fill keeps at
least the clock trunk rule's 0.42 um from the trunk nets on Metal4 and 1 um on
Metal5, and both trunk checks count fill as a neighbour.

Activ budget
~~~~~~~~~~~~

Filler cells carry Activ in their substrate and well tap strips (37% of a
``sg13g2_fill_8``), so rows of filler cells are already near the minimum.
Leaving gaps in a row would not help: a gap in one row holds fill only about
1.5 um high between the neighbouring rows' contacts and NWell, no more Activ
than the filler cell it replaces. The Activ that each level lacks is placed in
the area that holds no rows. A level's budget is checked on its placed layout,
with filler cells in its rows and the Activ fill that its GDS will get
(``make channel-activ-budget``, ``make top-activ-budget``), and the top's on
the merged die with the partition's final layout.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - level
     - room for Activ fill
     - Activ fill
     - Activ
     - budget
   * - partition
     - the SRAM halos and the gap between the two SRAMs of a row
     - 26,525 um2
     - 35.72% of the partition
     - 35.7%
   * - top
     - the die margins, the channels between the partitions and the spine's
       halo
     - 146,256 um2
     - 36.49% of the merged die
     - 35.5%

The figures are those of revision D at 140 MHz in run r14 (35.74% and
36.50% at 160 MHz), where the partition's fill takes 26,525 of its 32,055 um2
of room. The partition's budget was set again for revision C at 35.2%, since
revision C has fewer flops and the filler cells in their place carry less
Activ (about 23 um2 where a flop carries about 31 um2), so its placed layout
read 35.27% against revision B's 35.85%. Revision D's outline holds 13 fewer
rows of filler cells beside the same SRAM halos and fill, so its placed
layout reads 35.72%, and the budget was set again at 35.7%.

Timing with fill
~~~~~~~~~~~~~~~~

The sign-off's extraction passes over fill. ``make fill-timing`` therefore
extracts each level again with every fill shape as a grounded wire, which
bounds the capacitance of the floating fill from above, and times each level
alone, the top on the partition's views, and the die flat, against the same
extraction without fill. The figures are in the README and in the run record.

End of life
-----------

Each mode's constraints set the specification's on-chip variation: 5% early
and late on cells and nets. One script, handed over with the partition views,
tightens the kit and changes nothing else: it multiplies the late cell derate
in force by 1.05 for aging (1.1025 here), sets the transition limits of 0.8
and 0.4 ns, and defines the non-default rule for trunk nets. Every mode's
constraints and every flow stage read it. Setup is signed off at the slow
corner and hold at the fast corner with these derates.

160 MHz grade
-------------

The block also runs at 160 MHz (6.250 ns), a sixteenth of the DAC rate of the
2.56 GS/s generator. This grade is a second implementation of the same RTL
beside release 1.0, built with ``make GRADE=g160`` into ``build/g160`` and
signed off as ``epe_channel-g160`` and ``epe_top-g160``. Only the period of
mode ``func`` changes. Mode ``shift`` stays at 40 ns, the top's port budgets
stay in nanoseconds, and the floorplan, pins, layers, latency (10 cycles) and
interface are those of release 1.0. Each level is synthesized against the
grade's own constraints. The partition's port budgets are derived again in the
integration notes (Port budgets).

At 6.250 ns the release layout misses setup only on the SRAM reads (128
shape copy endpoints at -0.223 ns and 22 descriptor bank endpoints at
-0.134 ns, run g01). An SRAM read is the macro's access time, the reset gate
in front of the capture register and that register's setup, so no logic can
be taken out of it. The grade therefore clocks each SRAM earlier than its
capture registers. In the clock tree stage, once the tree is built,
``flow/channel/sram_clock.tcl`` finds each SRAM and the registers that capture
its data by timing queries and reads both sides of the macro in both modes at
the slow and fast corners. The target offset is half of the setup slack that
the macro's inputs keep above its read path, at most what gives the read path
0.20 ns, and it leaves at least 0.30 ns of hold on the read path. The hold
at the macro's inputs only gains from an earlier macro clock, so it bounds
nothing, and the typical corner lies between the two. The SRAM's
clock pin is then moved to an earlier net of its own branch of the tree,
through one or two ``sg13g2_buf_8`` of its own, the first placed at the tap
point. Every tap and chain length on the branch is timed, and the offset
nearest the target is kept. A tap net that already drives eight loads, the
kit's fanout limit, is passed over. Only SRAM clock pins move, so the mean clock
arrival at the registers, from which the port budgets count, and the
insertion delay that the top balances stay put: the stage of release 1.2 reads
the mean arrival at 1.083 ns before the schedule and 1.089 ns after it, the
6 ps coming from the load of the new buffers on the tap nets. A tree net that drives a
buffer is a trunk net, so no SRAM clock pin hangs on a trunk net.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 14 12 12

   * - SRAM
     - read (ns)
     - inputs (ns)
     - target (ns)
     - offset (ns)
     - tap
     - read, routed
     - read hold, fast
   * - ``u_desc.u_bank0``
     - +0.010
     - +3.472
     - 0.190
     - 0.180
     - ``clknet_leaf_2_clk``, 1 buffer
     - +0.206
     - +1.625
   * - ``u_desc.u_bank1``
     - -0.106
     - +3.755
     - 0.306
     - 0.327
     - ``clknet_leaf_0_clk``, 1 buffer
     - +0.246
     - +1.588
   * - ``u_shape.u_copy0``
     - -0.205
     - +1.748
     - 0.405
     - 0.397
     - ``clknet_leaf_0_clk``, 1 buffer
     - +0.207
     - +1.627
   * - ``u_shape.u_copy1``
     - -0.290
     - +1.331
     - 0.490
     - 0.491
     - ``clknet_0_clk``, 2 buffers
     - +0.269
     - +1.601

The read and input slacks, the target and the offset are those of the clock
tree stage of release 1.2, on wires estimated from the placement. The last
two columns are the read setup slack at ``slow_1p08V_125C`` and the read hold
slack at ``fast_1p32V_m40C`` on the routed layout's parasitics, from ``make
channel-signoff-scripts`` (``build/g160/epe_channel/checks/sram_clock_*.rpt``),
which also reads the macro's own setup and hold at its inputs at every corner
(run e02). The schedule of release 1.1 gave offsets of 0.135 to 0.431 ns on
its own tree (run g02).

Revision D's shorter outline gives the partition a new tree, and the stage
made the schedule again for it (run r14): ``u_desc.u_bank0`` read -0.026 ns
before it, target 0.226, offset 0.219 ns (one buffer on
``clknet_leaf_3_clk``); ``u_desc.u_bank1`` -0.054, 0.254, 0.212 ns (two
buffers on ``clknet_leaf_2_clk``); ``u_shape.u_copy0`` -0.078, 0.278, 0.301 ns
and ``u_shape.u_copy1`` -0.034, 0.234, 0.262 ns (one buffer each on
``clknet_leaf_2_clk``). On the routed layout the reads keep +0.192 to +0.266
ns of setup at the slow corner and the read holds +1.608 to +1.670 ns at the
fast corner, the macros' inputs +1.074 ns of setup and +0.123 ns of hold or
more (``sram_clock_*.rpt``). The registers' mean clock arrival moves from
1.164 to 1.166 ns.

In mode ``shift`` every register of the partition is a port register, so the
whole tree must lie within 2% of the period of its mean, 0.125 ns at the
grade's period. After the schedule, the clock tree stage gives each leaf
whose registers lie more than 40% of that (0.050 ns) ahead of the mean one
``sg13g2_buf_2`` more, and the nets above those buffers become trunk nets.
Without it the tree of release 1.2 left six registers 0.131 to 0.138 ns ahead
of the mean at the slow corner. Fifteen leaves get the buffer, and the worst
register then lies 0.070 ns from the mean (run r08).

The top of the grade builds its clock tree from ``sg13g2_buf_4`` upward. In
mode ``shift`` all 2,501 of its registers count as port registers, and a
branch of ``sg13g2_buf_2`` stages, whose delay grows most at the slow corner,
put the decoders and the run control 0.193 ns behind the mean there (run
r08). Without that cell the worst register lies 0.049 ns from the mean.

The merge carry, a one-cycle recurrence with +0.027 ns on the release
layout at 6.250 ns, keeps +0.598 ns at sign-off once the partition is
synthesized against the grade's period, so it needs no change of placement
or RTL. In revision C it keeps +0.442 ns (run p03, Channel data path).

RTL freeze
----------

The RTL of releases 1.0 to 1.2 was frozen at commit 9fe7e56, on which both
levels were first routed and signed off (runs c07 and t09). Revision C
changes the RTL for the short-pulse rule and for power, and its RTL is
frozen at commit e699f26. Both grades were routed on it and passed the
sign-off at all four configurations (``epe_channel``, ``epe_top``,
``epe_channel-g160`` and ``epe_top-g160``) in run p03, whose record runs
renewed the rows of ``runs/signoff.csv``. A later change to the RTL needs a
reason from a sign-off report, a review finding or a failing test, named in
its commit, and reruns the whole sign-off of both levels. Revision D changes
no RTL: the freeze at e699f26 stands, and ``make equiv`` proves the
partition's RTL equivalent to release 1.3's in every run of ``make
signoff``.
