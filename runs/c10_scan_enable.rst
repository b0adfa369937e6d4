c09, c10 and t12: scan_en timed in mode shift
=============================================

Both modes used to hold ``scan_en`` by case analysis (0 in ``func``, 1 in
``shift``), so no sign-off run timed it to the scan flops' enables, the clock
gates' test enables or the scan-out gates, and its buffer tree was held to
nothing after the stage that built it. Mode ``shift`` now leaves it free, as
an input with the port budget of a quarter of the 40 ns period, so that its
arrival at every enable and both the shift and the capture paths are timed at
the slow and fast corners. Mode ``func`` keeps the case analysis. The
partition's and the top's timing views are written with ``scan_en`` freed,
so that the view carries its setup and hold arcs and the chains'
clock-to-output arcs through the scan-out gates.

Before
------

The new constraints were first read on the layouts of c08 and t10, unchanged
(``signoff run --only timing`` of each level, and flat timing of both). The
partition failed::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        29 of 30 items passed
          fail hold/shift/fast_1p32V_m40C: -0.008164 ns (at least 0), scan_en to u_merge.window0_q[222]$_SDFF_PP0_/SCE

The port buffer that global placement puts on ``scan_en`` had been removed by
the setup repair after the clock tree, which rebuffered the port net and hung
four buffers and the enable of ``window0_q[222]`` on it directly. That flop's
clock comes through the gate of ``window0`` and arrives 0.07 ns after the
register that sets the budget's reference, so a port arrival of 0 at the
fast corner missed hold by 8 ps.

Fix
---

- ``constraints/epe_channel.shift.sdc``, ``constraints/epe_top.shift.sdc``:
  no case analysis on ``scan_en``; the reason stands beside it.
- ``flow/channel/7_global_place.tcl``: the port buffer ``scan_en_port`` and
  the port net are kept from every later repair (``set_dont_touch``).
- The flow's repairs already open both modes in a scene of each corner, so
  the hold repair after the clock tree and after global routing now sees the
  ``scan_en`` paths of mode ``shift``, at both levels.
- ``flow/channel/abstract.tcl`` and ``flow/top/abstract.tcl`` free
  ``scan_en`` before ``write_timing_model``. The top reads the partition's
  pin ``scan_en`` as a timed input, and mode ``func`` ties it at the view,
  which the timer notes with STA-3793; that warning is expected for those
  four pins alone.
- ``scripts/top_flat_timing.tcl`` times ``scan_en`` from the top's port
  through both levels' trees in mode ``shift`` and reads the worst transition
  on that tree at the slow corner. It fails where a slack is negative, a
  transition is over 0.8 ns, or the tree does not reach into a partition.
  It was seen to fail on a top netlist whose partition pins ``scan_en`` were
  cut from the top's tree: ``the scan_en tree has 3366 pins, 0 inside a
  partition``.

After
-----

c09 is the partition rebuilt with these changes, c10 and t12 both levels
rebuilt again with the parasitic changes of run t12 (``t12_band_clocks``).
Worst paths from ``scan_en`` in mode ``shift``; the sign-off's figures of
c10 and t12, flat timing of both levels together from their sign-off
netlists and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - item
     - c08 / t10, constraints now
     - c09
     - c10 / t12
   * - partition, setup, slow
     - +17.696 ns
     - +17.981 ns (worst in shift)
     - +17.643 ns, to ``scan_out[1]``
   * - partition, hold, fast
     - -0.008 ns, port buffer missing
     - +0.122 ns (worst in shift, not from ``scan_en``)
     - +0.148 ns, to ``u_merge.out_q[56]``
   * - top, setup, slow
     - +17.343 ns, to ``scan_out[17]``
     - 
     - +13.945 ns, to ``scan_out[8]`` through ``u_ch2``
   * - flat, setup, slow
     - +13.430 ns
     - 
     - +13.689 ns
   * - flat, hold, fast
     - +0.114 ns, to ``u_bus.north_q[557]``
     - 
     - +0.135 ns, to ``u_bus.north_q[599]``
   * - flat, transition on the tree, slow
     - 0.622 ns at ``scan_out[6]``, 9,510 pins
     - 
     - 0.636 ns at ``scan_out[4]``, 9,770 pins

The partition's worst hold in mode ``shift`` is now ``scan_in[2]`` into
``u_merge.out_q[25]`` (+0.115 ns), not a path from ``scan_en``. The top's
setup from ``scan_en`` is 3.4 ns shorter than before because the view now
holds the partition's own path from its pin to the scan-out gates, which the
old view left out. The worst transition is at an output port, behind the
scan-out gate, under the limit of 0.8 ns; the tree's buffers themselves are
below that.

Not checked: the flat run reads the top's constraints for the whole die, so
the ``scan_en`` budget counts from the mean arrival of both levels' registers,
not of the top's alone; each level's own sign-off times it against its own
mean.
