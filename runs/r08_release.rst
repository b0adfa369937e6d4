r08: release 1.2, base revision B
=================================

Release 1.2 is base revision B of both grades: the layouts of release 1.1
with spare clusters (run e01) and fill (run e02). ``make signoff
SIGNOFF_ARGS=--record`` ran on a clean clone of commit 54bfe6a with an empty
build folder, on 8 threads, and renewed the rows of all four configurations in
``runs/signoff.csv``. The first such run, on commit d54df08, and the record
run e02 before it found the faults below, which were mended before it.

Causes and fixes
----------------

The 160 MHz top failed the sign-off's antenna check on one net::

    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: net4476 on Metal4 at
          u_ch3/mk_data[15] (ratio 264.59, at most 200.00)

The router's own check read the same net at 194.43 and passed it, since the
two checks split the net's wires by layer differently (tools/README.rst,
Antennas). The net runs 1.2 mm from a repair buffer in the north of the spine
to the partition pin in the south. The top's fill stage now reads the
sign-off's check of the routed DEF (``scripts/antenna_nets.tcl``), places a
diode beside each gate pin that it lists and routes those nets again. On the
160 MHz top it placed one diode, on the 140 MHz top none.

The 160 MHz partition failed the port-register check in mode shift at the
slow corner, where every register is a port register::

    FAIL shift slow_1p08V_125C: 1127 port registers, mean clock arrival 1.132 ns;
        worst u_merge.window_rise_q[1]$_SDFF_PP0_ at 0.993 ns, 0.138 ns from the
        mean, limit 0.1250 ns (2% of 6.25 ns); 6 beyond

The spares moved the cells under the tree, and six registers on short leaves
(``tw_data_q[33]`` to ``[37]`` on one leaf, ``u_merge.window_rise_q[1]`` on
another) came 0.131 to 0.138 ns ahead of the mean. The clock tree stage of the
grade now gives a leaf one more buffer where its registers lie more than 40%
of the limit ahead of the mean on the placement's wires (specification, 160
MHz grade). A first trial at 60% buffered four leaves and left
``u_merge.window_rise_q[1]`` at 0.141 ns after routing. At 40% fifteen leaves
get the buffer.

``make test-port-registers`` failed, because its bad input was not bad on the
new layout: the clock leaf that it slows 400 times was short, and left its
register 0.087 ns from the mean, within the limit. It now slows that leaf 4000
times, which puts the register 1.8 ns from the mean, and the check fails there
as it must.

Results
-------

The clean run passed every step of release 1.0 and every test (22 steps).
Its sign-off of the 160 MHz partition then refused to run::

    SIGNOFF ERROR: build/g160/signoff/epe_channel holds files that signoff did not write; give another --out

A sign-off process of the stopped first run had outlived it and written its
logs, by absolute path, into the new clone's folder; its own verdict line is
also in the run's log. The folder was removed and the grade's steps run again
in the same build with the record renewed: 15 passed and one failed, as
below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 140 MHz
     - 160 MHz
   * - sign-off, four configurations
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - ``signoff run --release``, own ``--out`` each
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS (the top of commit 2b36e60)
   * - setup, partition / top / flat
     - +0.660 / +2.353 / +0.660 ns
     - +0.209 / +1.538 / +0.207 ns
   * - hold, partition / top / flat
     - +0.129 / +0.131 / +0.129 ns
     - +0.102 / +0.057 / +0.102 ns
   * - slack with fill, setup / hold at worst
     - +0.605 / +0.119 ns
     - +0.196 / +0.069 ns
   * - port registers (own check)
     - 0.101 partition, 0.064 top, of 0.143 ns
     - 0.070 partition, 0.049 top, of 0.125 ns
   * - density of the merged die
     - every rule passes
     - every rule passes
   * - Activ, placed / final
     - 36.46 / 36.51%
     - 36.43 / 36.50%
   * - spare clusters, worst reach
     - 20 / 18, 145.6 / 171.3 um
     - the same
   * - antenna diodes of the top's fill stage
     - 0
     - 2, and 0 with the tree of commit 2b36e60
   * - final DEF, SHA-256
     - 8269c8b0..., 33bc6726...
     - 92499413..., 295f618b...

The 140 MHz DEFs equal those of run e02. ``make handoff`` wrote 25 files in
each set, spare lists included.

The 160 MHz top then failed the own port-register check, the only step of
the grade that failed::

    FAIL shift slow_1p08V_125C: 2501 port registers, mean clock arrival 1.835 ns;
        worst u_dec3.tw_shift[3]$_DFFE_PP_ at 2.028 ns, 0.193 ns from the mean,
        limit 0.1250 ns (2% of 6.25 ns); 372 beyond

The 372 registers are those of the decoders and the run control. In mode
func only the port bands count, and the worst was 0.042 ns. The same
registers lay 0.086 ns from the mean at the typical corner and 0.019 ns at the
fast one. Their branch runs through four ``sg13g2_buf_2`` stages, whose delay
grows most at the slow corner, where the port bands' branches use
``sg13g2_buf_8`` and ``sg13g2_buf_16``. The grade's top now builds its tree
without ``sg13g2_buf_2`` (commit 2b36e60), which left every register within
0.049 ns of the mean on the flow's own parasitics. The top's steps of the
grade were run again on that build:

all twelve steps passed, among them SIGNOFF PASS of ``epe_top-g160`` with the
record renewed, the port-register check (worst 0.049 ns in mode shift at the
fast corner), the density rules, the fill timing and the strict antenna
reading. The table below holds the figures of that build. ``make GRADE=g160
handoff handoff-check`` passed on it, as ``make handoff handoff-check`` did on
the 140 MHz levels.

Not run
-------

The whole ``make signoff`` was not repeated from a clean checkout of commit
2b36e60: the 140 MHz levels, the tests and the 160 MHz partition come from the
clean run of commit 54bfe6a, and the 160 MHz top from its steps run again on
that build. Release 1.0's flow is unchanged by commit 2b36e60, whose setting
holds for the grade alone.

