t13 and t14: checks left out at the top, and diodes from the top's repair
==========================================================================

Three checks had not run on the merged top: the kit's extra DRC rules, its
antenna deck in a reading that sees nets across the partition edge, and its
density rules. This record gives each, and the change of the top's antenna
repair that followed. t13 is t12 with that change, t14 t13 with the scan-port
buffers kept in the bands, and t15 t14 with the root clock buffer under the
clk pin.

Extra DRC rules
---------------

The sign-off leaves the extra rules out above 10,000 cells unless the
configuration asks for them. A copy of the top's configuration with them on
ran first on the GDS of t10 (``signoff run --only drc``), in 470 s::

    PASS  drc          3 of 3 items passed, 470 s
          note: black boxes, not checked inside: epe_channel (passed in build/signoff/epe_channel/report.json)

Since that run took eight minutes rather than the hour expected for a die of
this size, ``signoff/epe_top.toml`` now sets ``extra_rules = true`` and every
sign-off of the top runs them: t12 passed in 461 s, t13 in 477 s. The
partition's own sign-off runs them as well, being under 10,000 cells. No
marker was found, so nothing needed a fix.

Strict antenna reading
----------------------

``make top-antenna-strict`` edits a copy of the kit's ``antenna.drc`` at run
time, in ``build/``: the diode flag of a net is cleared, and a layer's area
counts only while no diode (any contacted diffusion) joins the gate at that
layer or below. A partition's driver, joined to a top net only at the
partition's Metal3 pin, then protects none of the top wire below Metal3. The
copy marks every gate from a ratio of 100, half the limit, and
``scripts/antenna_report.py`` sums each marker's layer ratios up to the
marked layer and fails above 220 or on a marker of any other rule. It was
seen to fail on a survey of the partition's GDS with the threshold set to
20 (``FAIL: 7678 ratios above 20``).

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - run
     - diodes at the top
     - markers from 100
     - worst ratio
     - above 200
   * - t10
     - 944, beside every partition pin
     - not surveyed
     - under 200
     - 0
   * - t12
     - 952, beside every partition pin
     - 6,546
     - 199.9
     - 0
   * - t13
     - 7, from the top's repair
     - 8,077
     - 199.6
     - 0
   * - t15 (r03)
     - 8, from the top's repair
     - 7,160
     - 199.5
     - 0

The t10 run used the kit's limit of 200 as the threshold and found no
marker. The worst ratios lie at top gates in the north band, on TopMetal2 as
the last summed layer, just under the repair's own margin.

Antenna areas at the partition edge
-----------------------------------

The partition's abstract, as ``write_abstract_lef`` writes it, already states
``ANTENNAGATEAREA`` on every input pin and ``ANTENNADIFFAREA`` on every output
pin and on the 31 inputs with a diode. ``make abstract-antenna`` compares them
with the partition's final database: all 234 signal pins match::

    PASS: 234 pins, 234 compared, 0 failed, 0 missing from the LEF, 0 missing from the layout, 0 unparsed lines

``make abstract-antenna-bad`` halves the gate area of ``scan_en`` and removes
``tw_data[16]`` from a copy, and the check fails on exactly those two pins.

The top's global route stage had put a diode beside every partition input
and every gate that a partition output drives, on the belief that the
abstract held no antenna values. It now runs ``repair_antennas`` after the
last global route, which judges those nets with the abstract's areas, and
the router's own repair after detailed routing adds the rest. In t13 the
global-route repair reported 120 violations on the global routes, and the
router's repair inserted layer jumpers on 663 and then 285 nets and 4 diodes,
after which ``check_antennas`` found none. 7 diodes stand in the final top,
against 952 in t12, and the strict reading finds no ratio of 200.

Scan-port buffers
-----------------

The view check of the hand-off (run h01) read the top's ``scan_in[15]`` 32 ps
worse through the top's timing view than on the layout. Its port buffer sat
beside the partition pin that it drives, 800 um from the port, and the view
lumps the port's wire into a pin capacitance. The buffers of ports that lead
only to or from partition pins now join the band at their pins (t14): the
view then stays within 23 ps of the layout, and the top's sign-off gives
hold +0.137 ns, setup +2.225 ns and the port registers 0.078 ns from their
mean.

Root clock buffer
-----------------

The trunk report of t14 failed on the top's port net ``clk``::

    trunk nets: 89, 19910.8 um on Metal4 and Metal5 at double width, 802.8 um of pin access in pieces of at most 3.78 um, 1 faults
    FAIL: clk has 29.96 um on Metal5 at 0.20 um

The tree builder had placed the root buffer 350 um south of the pin, and the
router ran the net's end along the die edge on Metal5 for 30 um as taper, at
single width. The clock tree stage now moves the root buffer under the pin,
into the north band (t15, the released layout), so that the port net is 20 um
long and lies on the trunk rule but for pin access. The move adds only to the
clock path that every register shares.

Density
-------

A copy of the configuration with ``density = true`` (``make top-drc-density``)
ran on the GDS of t13 and failed, since neither level has metal or active
fill::

    Activ      Density % = 30.70%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 22.37%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 14.20%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 13.01%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 17.62%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % =  9.18%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 13.18%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 32.64%  [Min = 25.00%,  Max = 70.00%]

The failing rules are AFil.g, M1.j to M5.j, TM1.c and the 800 um window rules
M1Fil.h to M5Fil.h. The block is handed off without fill, and the chip's
fill step must bring these layers to their minimum densities. The density
rules stay out of the sign-off's configuration.
