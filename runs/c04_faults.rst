c04: checks of the CI flow
==========================

``make ci-channel`` must stop on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro and an unconnected supply. Each fault was
put into its own copy of the project under ``build/f1/fault`` and the target
run there. All five stopped with exit 2, at the stage named.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - fault
     - stage
     - message
   * - ``set_input_delay`` on a port ``mk_valid`` that does not exist
     - 2_floorplan
     - ``port 'mk_valid' not found``, then ``constraints/epe_channel.func.sdc:
       1 warnings while reading``
   * - output delays of ``sh_*`` taken out
     - 7_global_place
     - check_setup lists ``sh_data[0]`` to ``sh_err``, then ``check_setup
       finds unconstrained, unclocked or looped points``
   * - die height of 200 um, too low for two macro rows
     - 3_macros
     - ``Cannot place u_shape.u_copy0.u_ram at (0, 81.22) (784.48, 200),
       outside of the core``
   * - the south shape copy placed 50 um into the north one, with overlap
       allowed
     - 3_macros
     - ``macros u_shape.u_copy0.u_ram and u_shape.u_copy1.u_ram overlap``
       (the flow's own check_macros)
   * - ``VDDARRAY!`` of the SRAMs left off ``VDD``
     - 6_grid
     - ``unconnected supply pin u_desc.u_bank0.u_ram/VDDARRAY!`` and three
       more, then ``4 supply pins are not on a supply net``

The equivalence step was given a copy of the ``7_global_place`` netlist in
which one ``sg13g2_nand2_1`` (``_06474_``) had become a ``sg13g2_nor2_1``.
The proof found the difference at the address pins of ``u_shape.u_copy1``,
named that cell as the one to mend, and the step failed.

``make check-floorplan`` was run once on the database before the scan swap
(``FLOORPLAN_STAGE=4_pins``), where it failed as it should::

    FAIL: utilization 44.6% against 48.0% +- 3.0 (cells 114712 um2, ...)
    FAIL: supply pins on
    FAIL: 0 scan flops, 1127 plain flops or latches

Its first run, on c02, also found two faults of the flow itself: pdngen had
made supply pin shapes on Metal1 and Metal5 where the rails and the SRAM
straps meet the die edge, and the scan enables, buffered through pairs of
inverters, were not traced. The grid stage now keeps the supply pins on
TopMetal1 alone, and the check follows buffers and inverter pairs.
