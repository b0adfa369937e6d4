Revision C power steps
======================

Revision C lowers the partition's power in three steps, each built at both
grades from a fresh clone and measured by the sign-off's power check on the
locked testbench's workload run. ``make power-table`` sums the sign-off's
instance report by cell class, unit and register, and ``make power-window``
gives the same classes for the whole run and for the run words alone (the
2,402 cycles in which ``sh_run`` is high), from a simulation of the final
netlists and the sign-off's parasitics. Its whole-run figures came within
0.23% of the sign-off's in every build below, so the run-word figures rest on
the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - run
     - RTL
     - build
   * - p00
     - release 1.3's function folded into the RTL (commit 617cc26)
     - fresh clone, 4 threads, sign-off power and slack
   * - p01
     - p00 with the compact windows of P7 and the expansion in P8
     - fresh clone, 3 threads, sign-off power and slack
   * - p02
     - p01 with the shape copies' output registers and start lanes behind
       their own copy's gate, without reset
     - fresh clone, 3 threads, sign-off power and slack
   * - p03
     - p02 with the table-write address and data behind a write gate,
       without reset (commit e699f26)
     - working build, 4 threads, the whole ``make signoff``

The final DEFs of p03 built with 4 and with 8 threads are byte-equal
(``e9fddc92...`` partition, ``d7764637...`` top at 140 MHz).

Power by step
-------------

Sign-off power on the whole workload and the run words alone, in mW. The
block is the top's own cells and four partitions.

.. list-table::
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - level, grade
     - span
     - p00
     - p01
     - p02
     - p03
   * - partition, 140 MHz
     - whole
     - 15.003
     - 12.544
     - 12.345
     - 11.430
   * -
     - run words
     - 23.097
     - 19.223
     - 18.861
     - 18.367
   * - partition, 160 MHz
     - whole
     - 17.237
     - 14.461
     - 14.008
     - 13.062
   * -
     - run words
     - 26.549
     - 22.159
     - 21.318
     - 20.935
   * - block, 140 MHz
     - whole
     - 102.956
     - 93.513
     - 92.499
     - 89.337
   * -
     - run words
     - 137.353
     - 122.235
     - 120.576
     - 119.214
   * - block, 160 MHz
     - whole
     - 119.294
     - 108.610
     - 106.280
     - 102.322
   * -
     - run words
     - 159.019
     - 141.795
     - 138.151
     - 136.341

The compact windows save 2.46 mW of the partition's whole run at 140 MHz and
3.87 mW of its run words, the copies' gates 0.20 and 0.36 mW. The write gate
saves 0.92 mW of the whole run but only 0.49 mW of the run words. The rest,
0.33 mW in the SRAMs, is their data inputs, which no longer follow the table
bus, and the table bus moves only while tables are loaded. It is reported
here apart; the goals are held on the whole run, as the sign-off measures it.

Partition by class
------------------

mW at 140 MHz (160 MHz in brackets), sign-off on the whole run and the run
words alone.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - class
     - p00 whole
     - p03 whole
     - p00 run words
     - p03 run words
   * - flops
     - 6.409 (7.355)
     - 3.932 (4.509)
     - 9.724 (11.169)
     - 5.911 (6.772)
   * - SRAMs
     - 3.599 (4.111)
     - 3.269 (3.734)
     - 6.119 (6.990)
     - 6.121 (6.992)
   * - clock tree
     - 1.711 (2.077)
     - 1.328 (1.558)
     - 2.456 (2.946)
     - 1.846 (2.102)
   * - repair buffers
     - 1.383 (1.531)
     - 0.893 (1.034)
     - 1.935 (2.132)
     - 1.301 (1.522)
   * - hold and delay cells
     - 0.264 (0.262)
     - 0.258 (0.271)
     - 0.177 (0.216)
     - 0.271 (0.284)
   * - other logic
     - 1.637 (1.901)
     - 1.752 (1.955)
     - 2.686 (3.097)
     - 2.917 (3.262)
   * - total
     - 15.003 (17.237)
     - 11.430 (13.062)
     - 23.097 (26.549)
     - 18.367 (20.935)

In p00 the window registers ``window0_q`` and ``window1_q`` (512 flops)
draw 2.62 mW at 140 MHz, 7.1 and 3.1 uW a flop, ``tw_data_q`` 0.46 mW and the
copies' output registers 0.59 mW. In p03 the 152 flops of the compact
windows replace the 512, and P8's expansion shows as the rise of other logic
by 0.12 mW. The repair buffers fall with the flops they served (1,554 cells
in p00, 1,160 in p03), and the hold and delay cells stay at about 0.26 mW.
Spare, tie, antenna and fill cells draw less than 1 uW in every build.

The top's own cells
-------------------

The top's RTL is unchanged. Its own cells draw 42.944 mW in p00 and 43.616
mW in p03 at 140 MHz (50.345 and 50.076 mW at 160 MHz), of which flops
24.257 and 24.299 mW (``u_bus`` and ``sh_data_q``), repair buffers 11.243 and
11.464, the clock tree 4.923 and 5.069, hold and delay cells 1.572 and 1.772,
and other logic 0.949 and 1.012. The run words add about 5% at the top,
whose bus registers move on every cycle. The differences between the builds
come from the top's repair against the new partition's timing views.

Paths at 160 MHz
----------------

Worst setup slack of p03 at 6.250 ns, slow corner, with the derates, from the
sign-off's report. The carry recurrence is the same RTL as in p00.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - p00
     - p03
   * - SRAM reads into their output registers
     - +0.184 ns
     - +0.182 ns
   * - ``carry_q`` to ``carry_q``
     - not taken
     - +0.442 ns
   * - ``window_rise_q`` to ``out_q``
     - not taken
     - +0.602 ns
   * - ``window0_group_q`` to ``carry_q``
     - (no such register)
     - +0.709 ns

At 140 MHz the merge paths of p03 keep about +1.28 ns, and the worst setup
slack is +0.794 ns on an SRAM read.

Utilization and Activ
---------------------

Revision C's partition holds 113,587 um2 of cells at scan stitching against
141,075 um2 at revision B's RTL freeze, in revision B's outline. Its
utilization is 44.5% there and 44.9% placed with the spares, below the
floorplan band of 48% +- 3; routed with the tree and repairs it is 46.1%.
The item is listed open in ``scripts/open_items.txt``. Activ on the placed
partition fell from 35.85% to 35.27% with fewer flops, so the partition's
budget is set to 35.2%; the merged die reads 36.03% against its 35.5%.

Not run or unchecked
--------------------

p00 to p02 ran the sign-off's power and slack checks alone. Their layouts
were once overwritten by a power-window call from the working checkout that
named their build folders, which rebuilt them from the working RTL; they were
rebuilt in their own clones, and the whole-run figures above agree with the
sign-off reports of the original layouts within 0.23%. The slack of p00's
merge paths at 160 MHz was not extracted.
