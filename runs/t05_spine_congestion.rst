t03 to t05: spine congestion at placement
=========================================

These runs placed the top on the partition views of run c05 (a copy of
``build/epe_channel/abstract`` taken when they were written), with the
netlist of the project's synthesis script: 4,384 cells, 2,501 registers and
the four partitions. Each run went through ``make top-place``, from the
floorplan to detailed placement, in under 10 s on 4 threads. Setup is timed at
``slow_1p08V_125C`` and hold at ``fast_1p32V_m40C``, on ideal clocks and wires
estimated from the placement, with the derates and uncertainty of the
constraints. The overflow comes from a trial global route of the placed
database outside the flow, with the platform's layer adjustment of 0.05.

Rail stacks under the straps (t03)
----------------------------------

Timing met with 1.884 ns, but the trial route of t03 overflowed on 49,178
tracks, nearly all of them on the vertical layers in the spine::

    Metal2          246900        151394           61.32%             0 / 19 / 18236
    Metal4          288078        190207           66.03%             0 / 19 / 20858
    TopMetal1        12832         12384           96.51%             0 /  5 / 8635

Each rail was joined to each TopMetal1 strap above it by a stack of vias as
wide as the strap (6 um, 14 cuts). These stacks stand every 3.78 um under
every strap, so they closed 12 tracks of Metal2 and Metal4 under each of the
32 straps over the spine's whole height. The stacks were cut to two columns
of cuts (``add_pdn_connect -max_columns 2``), which left the TopMetal1 straps
as they were. In t04 the overflow fell to 20,519.

Port buffers outside the bands (t04)
------------------------------------

What remained lay across the south band (y 100 to 300 um) and the north and
control bands (y 1,300 to 1,400 um). A count of the nets whose pins lie on
both sides of a line across the spine showed 4,026 nets at y = 225 um, in
the south band, against 1,350 at y = 275 um just above it::

    cut 225: 4026 nets
       netN 2515 sbus_out 768 sh_data 512 _N_ 202 scan_out 20 sh_err 4 sh_run 4 clk 1

Every output port's net crossed the band: the 1,308 output buffers stood
between y = 249 and 261 um, just outside it, and the 861 input buffers just
below the control band. The placer and the legalizer keep every cell that is
not in a band's group out of all bands, so the buffers of ``buffer_ports``
were pushed out, and each register's output went up to its buffer and back
down to its pin.

The ports are now buffered before global placement, and each band takes its
registers, the port buffer in front of or behind each of them, and each gate
that drives one of its registers and nothing else (the ``sg13g2_and2_1`` of
the output registers' synchronous reset). The bands grew from 2,501 to 5,514
cells. The scan inputs of the top's four chains have no load when the ports
are buffered, so the chain stitching gives each its buffer at the head of its
chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - hold WNS (ns)
     - overflow
     - wire length (m)
   * - t03
     - real views
     - +1.884
     - +0.147
     - 49,178
     - 4.04
   * - t04
     - two-column rail stacks
     - +1.915
     - +0.147
     - 20,519
     - 3.80
   * - t05
     - port buffers and gates in the bands
     - +2.293
     - +0.087
     - 94
     - 2.72

With the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, which
the partition uses, t05 overflows on 6,232 tracks. The remaining crowding in
t05 lies just below the control band (y 1,282 to 1,310 um, up to 122% of what
detailed routing can fill), where the decoders' logic outside the band sits.

The worst paths of t05 by kind, at placement:

.. list-table::
   :header-rows: 1

   * - paths
     - worst endpoint
     - slack (ns)
   * - output registers to ports
     - ``sbus_out[91]``
     - +2.293
   * - top registers to partition pins
     - ``u_ch2/rst_n``, from ``rst_n_q`` in the north band
     - +2.692
   * - input ports to registers
     - ``u_bus.north_q[724]``
     - +3.193
   * - first to second bus stage
     - ``u_bus.south_q[195]``
     - +4.279
   * - partition pins to registers
     - ``sh_data_q[47]``, from ``u_ch0/sh_data[47]``
     - +4.284
   * - hold, ``fast_1p32V_m40C``
     - ``u_bus.north_q[660]/SCD``, from ``scan_in[19]``
     - +0.087

No path at placement points to the RTL. Every output path is a register's
clock to output, a buffer and the port buffer, about 1.05 ns against 3.34 ns.
The partition views were written from constraints that set the derates. If
their arcs hold the derates, the top applies the late one a second time,
which would cost about 0.07 ns on the partition's output arc of 0.77 ns;
this was not checked.

The top holds 10,335 cells in 223,033 um2 (21.4% of the spine's rows): 2,501
scan flops, 3,276 buffers and 3,309 inverters, most of the last two from the
timing-driven placement and the port buffers. Placement without the timing
drive met with 1.590 ns only, and its repair inserted 2,515 buffers anyway.
No slew, capacitance or fanout limit is broken. The early sign-off of the
placed DEF (``make top-early``) passed lock, sdc, constrained and exceptions
(SIGNOFF PARTIAL).

Not run or not checked
----------------------

No clock tree, routing, extraction, IR drop or full sign-off run. The 16 scan
outputs of the partitions have no arc in their views, since the partition's
chains are not stitched yet; the placement stage lists them in
``unstitched.rpt`` and the early sign-off allows them as undriven scan pins.
The views were written from the partition's placement on ideal clocks, so
they hold no insertion delay. The top's grid was checked for connection only,
not for drop or design rules.
