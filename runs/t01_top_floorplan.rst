t01 and t02: top floorplan
==========================

The floorplan that these runs set up is derived in the integration notes
(Top floorplan).

Stand-in runs
-------------

t01 and t02 ran the top's stages before the partition's views existed, on a
stand-in LEF of 1,100 x 920 um with the partition's pins and TopMetal1 supply
straps, and a stand-in Liberty whose arcs were the partition's port budgets
(setup of 3.542 ns at the inputs, 3.142 ns from ``clk`` to the outputs). Their
figures say nothing of the design.

t01 first read the kit's LEF files from the PDK. The early sign-off could not
read the placed DEF, since it reads the flow platform's technology LEF, whose
via rules have other names::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

Every stage now reads the platform's LEF and Liberty files, as the partition
flow does. t02 took the netlist of the project's synthesis script (4,384
cells, 2,501 registers) and met setup with 0.600 ns. The worst path ran from
``rst_n_q`` through ten buffers and inverters to ``u_ch3/rst_n``, against the
stand-in's setup of 3.542 ns.
