v02: four-state reset of the top
================================

The top was simulated from unknown state, in four states, once as RTL
(``make xprop-rtl``) and once as the final netlists of both levels
(``make xprop-netlist``, the same netlists as run v01). Each target makes
two runs with seed 1. Reset is held for the specification's minimum of 16
edges with every input driven, ``scan_en`` low, and is followed by 24 cycles
of sample words on idle channels. The streams carry random words of every
type during reset in the first run (as the bench does), and sample words
alone in the second. From the last reset edge on, every cycle is checked for
unknown bits on ``sh_run``, ``sh_err``, ``scan_out``, ``sh_data`` and
``sbus_out``, and for a one on ``sh_run``, ``sh_err`` or ``sh_data``.

.. list-table::
   :header-rows: 1

   * - design
     - reset traffic
     - cycles checked
     - with unknown bits
     - result
     - wall time of the target
   * - RTL
     - mixed
     - 25
     - 0
     - pass
     - 1.9 s for both runs
   * - RTL
     - sample words
     - 25
     - 0
     - pass
     -
   * - netlists
     - mixed
     - 25
     - 0
     - pass
     - 2.2 s for both runs
   * - netlists
     - sample words
     - 25
     - 22
     - fail
     -

::

    idle cycle 3: unknown bits in sh_run 0000 sh_err 0000 scan_out 0110000x000x000x000x sh_data 0 sbus_out 0
    reset cycles 16, idle cycles 24, cycles checked 25, with unknown outputs 22, with nonzero outputs 0
    ERROR: tests/xprop/xprop_tb.sv:106: XPROP FAIL

Cause
-----

``scan_out[0]``, ``[4]``, ``[8]`` and ``[12]`` of the netlist stay unknown
in mode ``func``. Chain 0 of the partition ends on ``tw_data_q[12]``, which
takes the decoder's ``tw_data`` on every clock. The decoder's payload shift
register has no reset and loads only on payload words, so it stays unknown
until a payload word arrives on the stream. In the RTL ``scan_out`` is tied
to 0 and the fault cannot be seen. Verification, Testbench asks for no
unknown bit on any output, so ``xprop-netlist`` fails until one of these is
done: a reset on the payload shift register, chain 0 ended on a flop with a
reset, or ``scan_out`` in mode ``func`` excluded from that rule in the
documents. The same four bits failed on the netlists at first stitching
(``8_scan_chains`` and ``5_global_place``). Runs c08 and t10 gate every
``scan_out`` with ``scan_en`` where the chains are stitched, and both runs of
``xprop-netlist`` pass on their netlists (record c08 and t10: scan outputs
gated by scan_en).

With mixed reset traffic the netlist passes because stream 0 saw a payload
word during reset. The reset length was swept on seed 1 with the plusarg
``reset_cycles``: the RTL passes from 2 edges, the netlist from 12, and
with 11 edges ``scan_out[0]`` was still unknown.

Bad input
---------

``make xprop-rtl XPROP_PLUSARGS=+reset_cycles=1`` fails both runs, because
``sh_err`` is sticky and keeps its unknown state:

::

    idle cycle 3: unknown bits in sh_run 0000 sh_err xxxx scan_out 00000000000000000000 sh_data 0 sbus_out 0
    reset cycles 1, idle cycles 24, cycles checked 25, with unknown outputs 24, with nonzero outputs 0

Not checked
-----------

One seed per run. ``scan_en`` high during reset, a run after reset and
table writes are not simulated here, which the bench covers on the RTL.
Unknown SRAM contents are never read in these runs, since every channel
stays idle.
