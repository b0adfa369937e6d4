c05: channel RTL at placement
=============================

The whole CI part, ``make ci-channel``, rebuilt ``build/epe_channel`` from
nothing in 6.5 s of wall time (172 MB), equivalence proof included.
``make channel-place channel-abstract check-floorplan`` took 5.1 s more, and
``make early`` about 20 s for both levels.

Synthesis gave 7,427 cells, of which 613 are buffers (6,814 without) and
1,127 registers, all of them scan flops after ``5_scan``. Placement repair
added 94 input and 130 output port buffers, 536 tie cells in place of two
shared ones, and 44 buffers. The placed design fills 48.0% of the
1,059.84 x 756.00 um core, every check of ``check_floorplan`` passed, and the
netlist of ``8_detail_place`` was proved equal to the RTL with ``scan_en``
held at 0. The early sign-off of the placed DEF passed its lock, sdc,
constrained and exceptions checks (SIGNOFF PARTIAL, the best an early run
gives).

Setup
-----

Setup holds with 0.762 ns at ``slow_1p08V_125C`` in ``func``, with the
derates in force as written back by the timer::

    set_timing_derate -early 0.9500
    set_timing_derate -cell_delay -late 1.1025
    set_timing_derate -net_delay -late 1.0500

Every endpoint under 1.7 ns of slack is a register at an SRAM's output. The
worst is a shape copy's read::

    5.694  u_shape.u_copy0.u_ram/A_DOUT[39] (RM_IHPSG13_1P_256x64_c2_bm_bist)
    5.847  _12297_/X (sg13g2_and2_1)
    0.334  library setup time (sg13g2_sdfrbpq_1)
    0.762  slack (MET)

The descriptor banks follow with 0.95 ns. The first path of logic alone ends
at ``u_merge.carry_q[73]`` with 1.78 ns, from the last lane of the carry
through both merge steps of P8. No path at placement is an RTL problem. Two
points are left for the RTL owners, neither of which needs a change now:

- The wrappers' synchronous reset of ``rdata_q`` puts an ``sg13g2_and2_1``
  (0.15 ns) between ``A_DOUT`` and the register, on the path with the least
  slack in the partition.
- ``rdata_q`` is clocked by the gated ``out_clk`` and the SRAM by the free
  clock. The gate's delay after the tree is built helps setup on this path and
  costs hold.

The port paths keep 2.30 ns (``tw_data[19]`` to ``tw_data_q``) and 2.05 ns
(``u_merge.out_q[5]`` to ``sh_data[5]``) against the budgets of 3.6 and 4.0 ns.
``shift`` holds with 28.76 ns. No slew, capacitance or fanout limit is broken
in either mode or corner. A trial global route of the placed database
(adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15 above) ended with no
overflow, 17.2% of the tracks used and 0.763 ns of slack.

Hold
----

Hold misses by up to 0.203 ns at ``fast_1p32V_m40C``, all at SRAM inputs: 88
``A_DIN`` pins of the shape copies, 9 of the descriptor banks and 5
``A_ADDR`` pins. The worst comes from ``tw_data_q[57]`` (0.215 ns of arrival
against 0.368 ns of the SRAM's hold time). These misses are on ideal clocks
and are for the hold repair after the clock tree, with a margin of about
0.1 ns at the SRAMs.

Not run or not checked
----------------------

No clock tree, routing, extraction or full sign-off run yet. The abstract's
timing views were written from this placement with ideal clocks, so their
clock pin loads the whole register set (0.39 pF) and they hold no insertion
delay. They serve the top's floorplan only.
