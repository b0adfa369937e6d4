# Gmunden-EPE

Gmunden-EPE is the four-channel marker edge-placement engine of a 2.24 GS/s
arbitrary waveform generator. Each channel takes 16 marker bits per clock,
moves every marker transition by its own descriptor (0 to 7 samples and a
fraction in 1/32 sample), draws it with a step response from a table and
sends 16 shaped 8-bit samples per clock. The block runs at 140 MHz on IHP
SG13G2 with an end-of-life derate, as four hardened partitions of one
channel design (`epe_channel`) under a top (`epe_top`) that decodes in-band
configuration packets, aligns channel starts and carries the sequencer's
768-bit sample bus across the spine.

![routed top, run t09](runs/t09_top_signoff.png)

The routed top of run t09 (the layout of t10 differs only by four gates): the four partitions as abstracts (`u_ch0` and
`u_ch2` in R0 on the west, `u_ch1` and `u_ch3` in MY on the east) and the
spine with its port-register bands. The routed partition is in
`runs/c07_channel_routed.png`.

## Targets and results

Both levels give SIGNOFF PASS: the partition in run c08 and the top in run
t10, on the RTL frozen at commit 9fe7e56 and the flow of commit ae94e32.
Timing is the sign-off's, on extracted parasitics, with 5% OCV, the aging
derate (late cells 1.1025) and the uncertainty, setup at slow_1p08V_125C and
hold at fast_1p32V_m40C. The end-of-life timing and the clock trunk report
are in run r01.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, end of life | 7.142 ns at slow_1p08V_125C | +0.655 ns partition, +2.220 ns top; flat across the levels +0.655 ns | c08, t10 |
| hold, end of life | 50 ps uncertainty, fast corner | +0.118 ns partition, +0.041 ns top; flat +0.041 ns | c08, t10 |
| scan shift mode | 40 ns | setup +27.7 ns or more, hold as in func | r01 |
| derates as read | 1.1025 late cells, 1.05 late nets, 0.95 early | as specified in every mode and corner of both levels | r01 |
| clock transition | at most 0.4 ns | 0.214 ns partition, 0.276 ns top (worst pin of the tree, any corner and mode) | r01 |
| clock trunks | Metal4 and Metal5, double width | 86 partition and 75 top trunk nets at 0.40 um on Metal4 and Metal5, apart from pin access | r01 |
| port registers | within 2% of the period (0.143 ns) of their mean | 0.137 ns from the mean at the top, 0.065 ns in the partition | c08, t10 |
| throughput | 16 samples per clock per channel | 16 | bench `test=workload,seed=1` |
| latency | at most 12 cycles, equal on all channels; bus exactly 2 | 10 on all channels; bus 2 | bench, every run |
| partition utilization | 48% | 48.0% at placement, 48.9% with the tree and repairs | c05, t10 |
| channels between partitions | at most 30 um | 20.16 um | t10 |
| static IR drop | 1.5% partition, 0.5% top, 2% in all | 0.046%, 0.154%, 0.200% | c08, t10 |
| DRC, LVS, antennas | clean | clean at both levels (the kit's extra DRC rules not run at the top) | c08, t10 |
| power, workload | | 14.9 mW per partition, 102.3 mW the whole block | c07, t09 |
| cells | about 14,000 per partition, 9,000 at the top | 7,423 per partition at synthesis (TAPS 8, the largest allowed), 4,380 at the top | c07, t09, s01 |
| testbench | self-checking, against the model | 10 of 10 runs pass on the RTL and on both levels' netlists | c08, t10 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30 and 18 of 20 at both levels | ci |
| scan chains | 4 per partition, 4 in the top, at most 1,000 flops | 20 chains of 281 to 626 flops, all 7,009 flops shifted | v01, c08 |
| reset, four-state | no output unknown after reset | none, RTL and routed netlists | v02, c08 |

## How to build and test

The test command is `make ci` (what `.ci/run` calls). It runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the partition flow through scan stitching with the equivalence proof
of its last netlist, the early sign-off of both levels and the floorplan
check, in about five minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS
(`channel-final`, `channel-abstract`, `top-final`), runs the whole sign-off
of each level and then the own checks: clock transition and trunk reports of
both levels, flat timing, channel widths, utilization, the IR split, the
end-of-life report, the scan shift through every chain and the four-state
reset runs. It prints a count of passed and failed steps. `build/` holds
every result and can be a link to a cache folder.

The sign-off is the machine's `signoff` command, configured in `signoff/`;
only SIGNOFF PASS counts as signed off. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the implementation plan, floorplan and clocking.
- `doc/interface.rst`: ports, packets, tables, runs, reset and concurrent
  requests.
- `doc/integration.rst`: partition budgets and the top floorplan.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the testbench, its runs and what each covers.
- `runs/README.rst`: the table of runs and a record of each deciding run.

## Status

Closed: the specification and interface, the RTL of both levels (frozen),
the reference model and testbench with coverage and mutants in CI, the
constraints of both modes and the end-of-life derate script, and both levels
taken to GDS and signed off by the sign-off command, with the own checks of
`make signoff` (clock transition, trunk layers, flat timing, channel widths,
utilization, IR split, end-of-life report, scan shift and four-state reset).
A clean checkout of commit 69caeaa rebuilt both levels and signed them off
with `make signoff`, 9 of 9 steps passing (run r02).

Open and not run: the kit's extra DRC rules and density checks at the top,
and the stricter antenna deck on the merged GDS, were not run. The top's
port registers lie 0.137 ns from their mean against 0.143 ns, and its hold
slack is +0.041 ns; both pass with little margin. Static drop is fed at every
TopMetal2 strap, not at real bumps or pads. The partition's synthesized size
is about half the plan's estimate of 14,000 cells although TAPS is at its
maximum of 8; nothing was added or removed to reach the estimate. The mutant
runs leave two survivors per level, listed with their reasons in
`doc/verification.rst`.
