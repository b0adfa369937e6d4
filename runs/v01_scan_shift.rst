v01: scan shift through every chain
===================================

The chains of both levels were traced in the stitched netlists and flushed in
simulation (``make scan-shift-channel``, ``make scan-shift-top``). The
netlists were those of the final stage of each level,
``build/epe_channel/final/epe_channel.v`` (sha256 73670cc35073) and
``build/epe_top/final/epe_top.v`` (6127f610537b), with the partition's netlist
in all four instances of the top. The same targets were run on the netlists
where the chains are first stitched (``8_scan_chains`` and ``5_global_place``)
with the same figures.

The tracer (``tests/scan/scan_chains.py``) follows each ``scan_out`` bit back
through buffers and inverters, Q to SCD, until it reaches a ``scan_in`` port.
At the top it steps over a partition instance by the chain traced in the
partition's netlist. It fails on a broken chain, a chain of more than 1,000
flops, a flop on no chain or on two, a sequential cell that is no scan flop,
and a flop, clock gate or partition whose SCE does not come from ``scan_en``
through buffers. Its lengths go to the testbench, which shifts a walking one,
a walking zero and a random segment, each one flop longer than the longest
chain, with ``scan_en`` high at the shift clock of 40 ns, and compares every
bit at ``scan_out`` exactly the chain's length later.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops on chains
     - lengths
     - shift cycles
     - wall time of the target
   * - ``epe_channel``
     - 4 (``scan_in[k]`` to ``scan_out[k]``)
     - 1,127 of 1,127, 10 clock gates
     - 282, 282, 282, 281
     - 1,131
     - 3.1 s
   * - ``epe_top`` with four partitions
     - 20
     - 7,009 of 7,009
     - 16 through the partitions (282 or 281, no top flop on them), 4 of the
       top's own (625, 625, 625, 626)
     - 2,507
     - 4.2 s

::

    scan_in[9] -> scan_out[9]: 282 flops through u_ch2:scan_out[1]<-scan_in[1](282)
    chains 20, flops on chains 7009 of 7009, shortest 281, longest 626, limit 1000
    chain 19: 626 flops, 1881 bits compared, 0 wrong
    SCAN SHIFT PASS

Simulator
---------

The simulator (the version in the tool notes) ran the kit's own cell and SRAM models with
specify blocks off, four-state from unknown flops, on one thread. It shifted
through the routed clock trees and the clock gates without losing a bit, so no
model of our own was needed. Icarus was tried and refused the testbench's
unpacked array parameters. Verilator with models from the Liberty files was
not tried.

Bad inputs
----------

Each check was seen to fail on a copy of a netlist with one pin tied to 0
(``tests/scan/fault_netlist.py``), and on a lowered limit.

.. list-table::
   :header-rows: 1

   * - input
     - target
     - result
   * - SCD of ``u_edge.next_index_q[2]`` tied to 0
     - ``scan-shift-channel``
     - tracer fails: ``scan_out[0]: broken: tied to 1'b0`` after 38 flops,
       244 flops on no chain
   * - CLK of the same flop tied to 0
     - ``scan-shift-channel``
     - tracer passes, shift fails: chain 0, 849 of 849 bits wrong
   * - ``SCAN_LIMIT=281``
     - ``scan-shift-channel``
     - tracer fails: three chains of 282 flops, more than 281
   * - ``scan_in[1]`` of ``u_ch2`` tied to 0 in the top's netlist
     - ``scan-shift-top``
     - tracer fails: ``scan_out[9]: broken: tied to 1'b0``
   * - length of chain 1 raised to 283 in the generated table
     - shift testbench alone
     - shift fails: 151 of 849 bits wrong

Not checked
-----------

Capture is not simulated, nor the chains at the shift clock's timing: the
cells have no delays here. The tracer does not check the clock pins, which
the shift simulation covers. Lockup latches would be reported as sequential
cells that are no scan flops, since none is expected.
