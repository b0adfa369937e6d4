Partition budgets
-----------------

The port delays of ``epe_channel`` are the share of the period that the top
spends outside the partition. Like the top's own budgets they count from the
mean clock arrival at the registers of each level, so neither level's
insertion delay enters them. The top registers the marker stream, the reset
and the table writes near the north end of the spine and the shaped samples at
its south pins, and every partition pin faces the spine. The longest top route
to or from a partition pin is about 1.4 mm, from the north registers to the
pins of ``u_ch2`` and from the output pins of ``u_ch0`` to the south
registers.

A top path is estimated at ``slow_1p08V_125C`` with the end-of-life derates
(late cells 1.1025, late nets 1.05), timed on a chain of the kit's cells that
carries the load of 200 um of wire (0.173 fF/um) at each stage:

- a top register's clock to output (``sg13g2_dfrbpq_1`` into 38 fF) takes
  0.44 ns;
- 1.4 mm of wire with a ``sg13g2_buf_4`` every 200 um takes 7 x 0.22 ns, or
  1.54 ns;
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
spine's 1,536 bus flops and are not placed yet, and its port registers are
balanced only to 2% of the period, while every partition port has its
register (``in_q``, the table-write registers, ``out_q``) next to the pin and
needs well under a third of its share. A minimum of 0 asks no hold delay of
the top. Across the boundary, flat timing of both routed levels (run t09)
gives +2.420 ns of setup and +0.182 ns of hold.

Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF, as at
the top. The timing views of the partition are written from the same
constraints with ``no_driving_cell`` set to 1, because a driving cell on
``clk`` would be counted into every arc of the view.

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
     - frozen partition (um)
   * - partition
     - 1,100 x 920
     - 1,059.84 x 756.00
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
     - 1,562.40

The spine width is set by its south edge. Its 1,308 output pins and the empty
slot below ``clk`` take 1,309 slots of one track (0.48 um), on Metal2 and
Metal4 by turns, so that the pins of one layer are two tracks apart. That is
628.32 um, which leaves 35.76 um on either side within the spine, of which
10 um next to each partition holds no rows. The 863 input pins on the north
edge take 414.24 um, centred on ``clk`` in the middle of the spine. Each bit
of ``sbus_in`` lies straight above the same bit of ``sbus_out``, and the
marker streams and samples of the west channels lie west of the bus.

The core reaches 5 um from the die edge, since the partitions must lie inside
it, but rows exist only in the spine. The channels carry placement blockages
as well.

The port registers lie in bands across the spine. The north band holds the
input registers and the first bus stage with their port buffers, the control
band below it the decoders and the run control with the gates between their
registers, and the south band the second bus stage and the output registers.
The north and south bands are as deep as their cells need at a density of
0.5. The control band (y 1,216.6 to 1,382.2 um) is filled only to 0.3,
because the 768 bus nets from the north band cross it, and it lies beside the
north partitions' input pins. Cells that placement leaves inside a band join
it before each legalization, so that no buffer is pushed to a band's edge.
Global routing takes layer adjustments of 0.40 on Metal2, 0.30 on Metal3 and
0.15 above, lower than the partition's because the spine's rows are filled to
at most half. An antenna diode sits in the spine's rows level with each
partition input pin, and beside each gate that a partition output drives,
since the partition's abstract carries no antenna values. These figures are
those of runs t06 to t09.

The power grid has TopMetal2 straps of 10 um at a pitch of 60 um across the
whole die, which cover 33% of the layer, above its minimum density of 25%.
They meet the partitions' TopMetal1 supply pins directly. In the spine,
TopMetal1 straps of 6 um at a pitch of 40 um (16 pairs) join the Metal1 rails
to TopMetal2 and cover 28% of the spine's TopMetal1.
