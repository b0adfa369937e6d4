g01: release 1.0 timed at 6.250 ns
===================================

Before any change for the 160 MHz grade, the layouts of release 1.0 (the DEF
of run r03 at both levels) were timed with the grade's constraints of mode
``func``: ``signoff run signoff/epe_channel_g160.toml -D build=build --only
timing``, and the same for the top, each with its own ``--out``. Every
endpoint below 0.3 ns of setup slack at ``slow_1p08V_125C`` was grouped by its
start and end registers.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 14 16

   * - group
     - endpoints
     - plan's slack
     - worst slack
     - below 0
   * - shape copy read, ``u_shape.u_copy1.u_ram/A_DOUT`` to ``rdata_q``
     - 64
     - -0.223
     - -0.223
     - 64
   * - shape copy read, ``u_shape.u_copy0.u_ram/A_DOUT`` to ``rdata_q``
     - 64
     -
     - -0.200
     - 64
   * - descriptor bank read, ``u_desc.u_bank1.u_ram/A_DOUT`` to ``rdata_q``
     - 11
     - -0.134
     - -0.134
     - 11
   * - descriptor bank read, ``u_desc.u_bank0.u_ram/A_DOUT`` to ``rdata_q``
     - 11
     -
     - -0.033
     - 11
   * - merge carry, ``u_merge.carry_q`` to ``carry_q``
     - 15
     - +0.027
     - +0.027
     - 0

::

    fail setup/func/slow_1p08V_125C: -0.2225 ns (at least 0), u_shape.u_copy1.u_ram/A_DOUT[32] to
         u_shape.u_copy1.rdata_q[32]$_SDFF_PP0_/D; 150 of 2468 endpoints miss, by 25.9 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.2225 hold_slack_ns=0.11527 timed_endpoints=6337
    SIGNOFF FAIL epe_channel-g160 (not signed off): 7 passed; failed: slack

The plan's table is confirmed: the shape copy reads (128 endpoints, worst
-0.223 ns), the descriptor bank reads (22, -0.134 ns) and the merge carry
recurrence (+0.027 ns; 15 of its endpoints lie below 0.3 ns, not 16). No other
endpoint lies below 0.3 ns. The SRAM inputs keep +0.571 ns (shape copy
address) and +3.337 ns (descriptor bank address) of setup, and the hold at
the SRAM inputs at the fast corner is +0.128 ns at its worst.

Top
---

::

    figures: period_ns=6.25 setup_slack_ns=1.3278 hold_slack_ns=0.1364 timed_endpoints=15905
    fail min_period/func/slow_1p08V_125C: -0.2255 ns (at least 0), u_ch0/clk; 4 of 4 endpoints miss, by 0.902 ns in all

The top's own paths keep +1.328 ns. It fails only on the partition views'
minimum period of 6.476 ns, so the grade's top must be built on the grade's
own partition views.

Not run
-------

Only the timing checks ran. The layouts were not changed.
