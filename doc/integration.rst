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
the top. Hold across the boundary is judged once both levels have their
clock trees.

Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF, as at
the top. The timing views of the partition are written from the same
constraints with ``no_driving_cell`` set to 1, because a driving cell on
``clk`` would be counted into every arc of the view.
