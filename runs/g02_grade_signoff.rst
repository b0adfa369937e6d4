g02: the 160 MHz grade signed off
=================================

The grade is built with ``make GRADE=g160`` under ``build/g160``: both levels
synthesized against the grade's constraints of mode ``func`` (6.250 ns), the
partition's SRAM clocks advanced in its clock tree stage, the partition's
trunk spacing mended in its ECO stage, and the top built on the grade's own
partition views. The RTL is that of release 1.0.

Cause and fix
-------------

Run g01 showed that at 6.250 ns only the SRAM reads fail, by up to 0.223 ns,
and that the SRAM inputs keep +0.571 ns (shape copies) and +3.3 ns (descriptor
banks). The read path is the macro's access time and one gate, so the time
comes from the clock: each SRAM's clock pin is moved to an earlier net of its
own branch through buffers of its own (specification, 160 MHz grade). The
clock tree stage's report::

    sram                       captures     read    input out hold  in hold   target
    u_desc.u_bank0.u_ram             11    0.018    3.765    1.711   -0.234    0.182
      chosen: tap clknet_leaf_2_clk, 2 buffers, arrival 1.025 to 0.890 ns, offset 0.135 ns for 0.182
    u_desc.u_bank1.u_ram             11   -0.123    3.715    1.753   -0.103    0.323
      chosen: tap clknet_1_0__f_clk, 1 buffers, arrival 0.964 to 0.653 ns, offset 0.310 ns for 0.323
    u_shape.u_copy0.u_ram            64   -0.156    1.320    1.749   -0.402    0.356
      chosen: tap clknet_1_0__f_clk, 1 buffers, arrival 1.012 to 0.641 ns, offset 0.371 ns for 0.356
    u_shape.u_copy1.u_ram            64   -0.224    1.038    1.770   -0.389    0.424
      chosen: tap clknet_0_clk, 2 buffers, arrival 1.003 to 0.572 ns, offset 0.431 ns for 0.424
    registers' mean clock arrival 1.0924 ns before the schedule, 1.0973 ns after

The merge carry needed no change: synthesized against 6.250 ns, it keeps
+0.598 ns at sign-off, against +0.027 ns on the release netlist.

The first routed partition failed the trunk check on one net::

    clknet_0__00165_  clock_trunk  496.4  1103.3  1597.4  2.3  9.4  0.42  FAIL another net 0.42 um away

One corner of the net lay 0.4197 um diagonally from a VSS via landing on
Metal5, against the rule's 0.42 um. The router keeps the rule's spacing along
parallel runs but not always between corners. The partition's ECO stage now
finds such wires, blocks the supply shape out by the spacing and routes the
net again (``eco: clknet_0__00165_ on Metal5 too near VSS``), after which the
check passes with 75 trunk nets and no failure. Release 1.0 has no such wire
and rebuilds to the same DEF.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at 6.250 ns
     - release layout (g01)
     - ``epe_channel-g160``
     - ``epe_top-g160``
   * - setup, slow corner, func
     - -0.223 ns
     - +0.180 ns
     - +1.047 ns
   * - hold, fast corner
     - +0.115 ns
     - +0.113 ns
     - +0.142 ns
   * - partition views' minimum period
     - 6.476 ns
     - 6.075 ns
     -
   * - flat, register to register
     -
     - setup +0.175 ns, hold +0.114 ns
     - across the edge: +1.036, +0.210 ns
   * - port registers from their mean (own check, worst mode and corner)
     -
     - 0.121 ns (limit 0.125)
     - 0.065 ns
   * - clock transition, worst pin
     -
     - 0.158 ns
     - 0.189 ns
   * - trunk nets, faults
     -
     - 75, 0
     - 75, 0
   * - static drop
     -
     - 0.048%
     - 0.180% (0.228% in all)
   * - power, workload
     -
     - 16.9 mW
     - 117.2 mW, the block
   * - cells at synthesis, placed
     -
     - 7,404, 10,753
     - 4,385, 10,177

::

    SIGNOFF PASS epe_channel-g160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS epe_top-g160: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote the grade's rows of ``runs/signoff.csv`` (``--record``). The
goals check holds the period: ``period_ns: 6.25 (at most 6.25)``. The top ran
the kit's extra DRC rules (862 rules) and passed.

SRAM clocks on the routed partition (``make GRADE=g160
channel-signoff-scripts``), the offset being the capture registers' mean
arrival less the SRAM's::

    slow_1p08V_125C
    sram                        clock captures   offset     read read hold    input  in hold
    u_desc.u_bank0.u_ram        0.967       11    0.258    0.175     4.625    3.510    0.401
    u_desc.u_bank1.u_ram        0.697       11    0.530    0.288     4.488    3.451    0.400
    u_shape.u_copy0.u_ram       0.684       64    0.543    0.253     4.477    1.161    0.400
    u_shape.u_copy1.u_ram       0.607       64    0.584    0.290     4.422    0.751    0.356
    fast_1p32V_m40C
    u_desc.u_bank0.u_ram        0.416       11    0.110    3.892     1.665    4.965    0.134
    u_desc.u_bank1.u_ram        0.300       11    0.227    3.940     1.600    5.000    0.125
    u_shape.u_copy0.u_ram       0.296       64    0.204    3.913     1.620    4.055    0.114
    u_shape.u_copy1.u_ram       0.245       64    0.241    3.949     1.577    3.857    0.127

Read hold at the fast corner keeps 1.58 ns or more, and the macros' own hold
at their inputs +0.114 ns or more.

The routed partition of the grade is ``runs/g02_channel_grade.png`` and its
top ``runs/g02_top_grade.png``.

Thin margin
-----------

The partition's port registers lie 0.121 ns from their mean in mode
``shift`` at the slow corner, against 0.125 ns. Nine ``tw_data_q`` registers
on one leaf arrive at 1.056 to 1.062 ns, the others from 1.09 ns; in release
1.0 the same group lay 0.094 ns from the mean. The check passes, with 4 ps to
spare.

g03: a tighter skew bound, not taken
------------------------------------

To widen that margin, the grade's tree was built with its skew bound scaled
with the period (0.0875 ns for 0.10). At the clock tree stage the registers'
arrivals then spread over 0.134 ns instead of 0.153 ns, and the partition's
port registers lay 0.082 ns from their mean on the sign-off's parasitics
(``signoff run --only slack,clocks``). The new tree, however, led the
schedule to hang three SRAM chains on the root net, which then drove ten
loads, and the whole sign-off failed::

    FAIL  electrical   13 of 19 items passed
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_clk/X 10 (at most 8)

The schedule now passes over a tap net that already drives eight loads. With
that, the tighter tree left the shape copies either short of their target
(0.321 ns for 0.415 ns) or tapped on the partition's clock port (0.580 ns),
which moved the registers' mean arrival by 25 ps (1.021 to 1.047 ns) and took
the stage's setup slack from +0.209 to +0.136 ns. The bound was left at
0.10 ns. The guard stays: it does not change the grade's layout, whose root
net has seven loads before its one tap, and both levels of the grade rebuild
to the DEF of run r04.
