t11 and t12: port registers on one branch per band
===================================================

Run t10 passed with thin margins at the top: hold +0.041 ns at the fast
corner, and the port registers 0.137 ns from their mean against 0.143 ns.
t11 clocks each port band from one buffer. t12 also brings the flow's
parasitics to the sign-off's, on both levels (c10 is the partition of t12).

Cause
-----

The worst hold paths of t10 were scan shifts inside the south band, from one
bus register to the next on its chain::

    Startpoint: u_bus.south_q[161]$_DFF_P_
    Endpoint: u_bus.south_q[192]$_DFF_P_
         0.0904 ^ clkbuf_0_clk/X (sg13g2_buf_16)
         0.5678 ^ clkbuf_6_4__f_clk/X (sg13g2_buf_2)
         0.6487 ^ clkbuf_leaf_26_clk/X (sg13g2_buf_2)
         0.6500 ^ u_bus.south_q[161]$_DFF_P_/CLK (launch, early)
         0.7407 ^ clkbuf_7_22__f_clk/X (sg13g2_buf_2)
         0.8431 ^ clkbuf_leaf_329_clk/X (sg13g2_buf_2)
         0.8454 ^ u_bus.south_q[192]$_DFF_P_/CLK (capture, late)
        -0.0528    clock reconvergence pessimism
         0.0408    slack (MET)

The tree is rooted at the middle of the north edge, 1.3 mm from the south
band, and reached the band's registers through branches of six and of seven
levels that part just below the root. The clock arrivals of the south band's
1,288 registers spread from 1.866 to 2.071 ns at the slow corner (late
arrivals on the final layout), those of the north band from 1.852 to 1.945
ns. That spread is the port-register figure, and on a register-to-register
path with 0.14 ns of data delay it leaves hold to the repair, at the fast
corner with 5% OCV on some 0.6 ns of clock path that launch and capture do
not share. The database of t09, whose repair had inserted 1,290 hold
buffers, was not kept, so its paths could not be read; t10 inserted 153.

A second cause lay in the flow's parasitics. The platform's RC script sets
the via resistance to 2 ohm and less, a tenth of the technology LEF's (20
ohm for Via1 to Via4), and it also overwrites the cut resistance that
extraction reads. The flow's own extraction gave the double-width trunk nets
17% more capacitance and 26% less resistance than the sign-off's extractor.
The flow therefore saw the clock tree and the hold paths differently from the
sign-off, and its repair margin of 0.05 ns ended as 0.041 ns there.

Fix
---

- ``flow/top/7_clock_tree.tcl``: ahead of the tree, the registers of the
  north and of the south port band are moved onto one ``sg13g2_buf_16`` at
  the band's centre (``north_ports_clock``, ``south_ports_clock``). The tree
  builder takes each buffer as a sink of the main tree and builds the band's
  own tree below it, so the registers of a band share their clock path down
  to that buffer.
- ``flow/common/kit.tcl``: after the platform's RC script, every cut layer
  gets the technology LEF's resistance back, for estimates and extraction.
- ``scripts/extract_spef.tcl``: the final parasitics of each level, from which
  the partition's timing views, the flow's final timing and the hand-off
  SPEF come, are extracted by OpenROAD from the DEF, as the sign-off does.
  They now equal the sign-off's net for net (total capacitance 76.78 pF and
  resistance 1.708 Mohm on the partition's 11,047 nets, in both files).

No target was eased and no exception added. The repair's hold margin stays
at 0.05 ns.

Results
-------

Sign-off of the top at each run, and flat timing of both levels together:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - item
     - t10
     - t11
     - t12
   * - port registers from their mean (limit 0.143 ns)
     - 0.137 ns
     - 0.063 ns
     - 0.072 ns
   * - hold, fast corner
     - +0.041 ns
     - +0.103 ns
     - +0.133 ns
   * - setup, slow corner
     - +2.220 ns
     - +2.314 ns
     - +2.325 ns
   * - clock skew
     - 0.226 ns
     - 0.104 ns
     - 0.141 ns
   * - clock latency
     - 1.868 ns
     - 2.028 ns
     - 1.869 ns
   * - hold buffers, clock tree and global route stages
     - 153 in all
     - 2 and 100
     - 152 and 82
   * - flat hold, fast, register to register
     - +0.041 ns
     - not run
     - +0.128 ns
   * - flat setup, slow, register to register
     - +0.655 ns
     - not run
     - +0.669 ns

At t11 the worst hold path was a partition output into ``sh_data_q[508]``
(+0.103 ns); at t12 it is again a bus scan shift, now within one band's tree
(``u_bus.south_q[716]`` to ``south_q[739]``, +0.133 ns). The south band's
registers arrived within 0.016 ns of one another at the clock tree stage of
t11 (2.246 to 2.262 ns at the slow corner, on estimated wires). More hold
buffers at the clock tree stage of t12 follow from the higher via
resistance, which the flow now sees as the sign-off does.

t11 was signed off only for ``slack``, ``clocks``, ``electrical``,
``parasitics``, ``corners``, ``sdc`` and ``constrained`` (all passed), on a
snapshot of its layout. t12 ran the whole sign-off.
