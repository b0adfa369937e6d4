s01: taps per edge
==================

``TAPS`` may be set from 6 to 8 to bring the partition nearest the plan's
estimate of 14,000 cells. The partition was synthesized at each value with
the flow's synthesis step (``make build/epe_channel/1_synth/epe_channel.v``,
4 threads), on a copy of commit 57dbc57 with only ``rtl/epe_config.vh``
changed for 6 and 7.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - area (um2, with the SRAMs)
   * - 6
     - 7,172
     - 1,095
     - 353,384
   * - 7
     - 7,365
     - 1,111
     - 356,262
   * - 8
     - 7,427 (run c05)
     - 1,127
     - 357,302

The count moves little with the taps, since the 32-lane windows of P7 and
the merge of P8 are as wide at every value and only the shifters' inputs
and the shape registers shrink. ``TAPS`` stays at 8, which is both the plan's
value and the nearest to the estimate. The design remains at about half of
the estimate, and nothing was added to reach it.
