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

![routed top, run r03](runs/r03_top_release.png)

The routed top of the release (run r03, layout t15): the four
partitions as abstracts (`u_ch0` and `u_ch2` in R0 on the west, `u_ch1` and
`u_ch3` in MY on the east) and the spine with its port-register bands. The
routed partition is in `runs/c07_channel_routed.png`.

## Targets and results

Release 1.0. Both levels give SIGNOFF PASS and pass `signoff run --release`,
rebuilt with `make signoff` from a clean checkout of commit f7ba7cf (run
r03). Timing is the sign-off's, on extracted parasitics, with 5% OCV, the
aging derate (late cells 1.1025) and the uncertainty, setup at
slow_1p08V_125C and hold at fast_1p32V_m40C. The end-of-life timing and the
clock trunk report of the release are in run r03.

| target | specification | measured | run |
| --- | --- | --- | --- |
| setup, end of life | 7.142 ns at slow_1p08V_125C | +0.669 ns partition, +2.220 ns top; flat across the levels +0.669 ns | r03 |
| hold, end of life | 50 ps uncertainty, fast corner | +0.115 ns partition, +0.136 ns top; flat +0.128 ns | r03 |
| scan shift mode, `scan_en` timed | 40 ns | from `scan_en`: setup +17.643 ns partition, +14.567 ns top, +14.318 ns flat; hold +0.118 ns flat | r03, c10 |
| derates as read | 1.1025 late cells, 1.05 late nets, 0.95 early | as specified in every mode and corner of both levels | r03 |
| clock transition | at most 0.4 ns | 0.174 ns partition, 0.189 ns top (worst pin of the tree, any corner and mode) | r03 |
| data transition | at most 0.8 ns | met at every pin (sign-off electrical); `scan_en` tree 0.617 ns | r03 |
| clock trunks | Metal4 and Metal5, double width | 81 partition and 89 top trunk nets at 0.40 um on Metal4 and Metal5, apart from pin access | r03 |
| port registers | within 2% of the period (0.143 ns) of their mean | 0.080 ns at the top, 0.087 ns in the partition | r03, t12 |
| throughput | 16 samples per clock per channel | 16 | bench `test=workload,seed=1` |
| latency | at most 12 cycles, equal on all channels; bus exactly 2 | 10 on all channels; bus 2 | bench, every run |
| partition utilization | 48% | 48.0% at placement, 48.8% with the tree and repairs | c05, r03 |
| channels between partitions | at most 30 um | 20.16 um | r03 |
| static IR drop | 1.5% partition, 0.5% top, 2% in all | 0.046%, 0.168%, 0.214% | r03 |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra DRC rules included; strict antenna reading of the merged GDS below 200 | r03, t14 |
| power, workload | | 15.1 mW per partition, 103.5 mW the whole block | r03 |
| cells | about 14,000 per partition, 9,000 at the top | 7,423 per partition at synthesis (TAPS 8, the largest allowed), 4,380 at the top | r03, s01 |
| testbench | self-checking, against the model | 10 of 10 runs pass on the RTL and on both levels' netlists | r03 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30 and 18 of 20 at both levels | ci |
| scan chains | 4 per partition, 4 in the top, at most 1,000 flops | 20 chains of 281 to 626 flops, all 7,009 flops shifted | v01, r03 |
| reset, four-state | no output unknown after reset | none, RTL and routed netlists | v02, r03 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 23 files from `make handoff`; views within 18 ps of the layout, SPEF equal to the sign-off's | h01, r03 |

## How to build and test

The test command is `make ci` (what `.ci/run` calls). It runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the partition flow through scan stitching with the equivalence proof
of its last netlist, the early sign-off of both levels and the floorplan
check, in about four minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS
(`channel-final`, `channel-abstract`, `top-final`), runs the whole sign-off
of each level and then the own checks: clock transition and trunk reports of
both levels, flat timing, channel widths, utilization, the IR split, the
end-of-life report, the strict antenna reading of the merged GDS, the
antenna areas of the partition's abstract, the scan shift through every
chain and the four-state reset runs. It prints a count of passed and failed
steps. `build/` holds every result and can be a link to a cache folder.

`make handoff` builds the hand-off views of both levels into
`build/handoff/` with a manifest of sizes and checksums, and
`make handoff-check` reads each level's ports through its own timing view
and its hand-off SPEF against the layout. `doc/integration.rst` describes the
set.

The sign-off is the machine's `signoff` command, configured in `signoff/`;
only SIGNOFF PASS counts as signed off. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the implementation plan, floorplan and clocking.
- `doc/interface.rst`: ports, packets, tables, runs, reset and concurrent
  requests.
- `doc/integration.rst`: the hand-off views, the derate script, the
  partition's pins and keep-outs, port budgets, power and antennas.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the testbench, its runs and what each covers.
- `runs/README.rst`: the table of runs and a record of each deciding run.

## Status

Released as 1.0 at commit f7ba7cf (run r03). The commits after it add the
run records and documents, and move one check that flat timing and the
hand-off timing shared into a file of its own; both were run again on the
release build and passed with the same figures.

Closed: the specification and interface, the RTL of both levels (frozen),
the reference model and testbench with coverage and mutants in CI, the
constraints of both modes (with `scan_en` timed in mode shift) and the
end-of-life derate script, both levels taken to GDS and signed off by the
sign-off command with the kit's extra DRC rules, the own checks of
`make signoff`, and the hand-off views of both levels with their checks.

Open and not run:

- The kit's density rules fail on the merged top (Metal1 to Metal5 at 9 to
  22% against 35%, Activ at 31% against 35%), since neither level holds
  metal or active fill; the chip's fill step must add it (run t14). They are
  not part of the sign-off's configuration.
- The sign-off's release runs leave out the kit's extra DRC rules above
  10,000 placed cells; they passed at both levels in `make signoff` of the
  released commit.
- The flow platform's own LVS target was not run; the sign-off's LVS ran at
  both levels.
- Static drop is fed at every TopMetal2 strap, not at real bumps or pads.
- The partition's synthesized size is about half the plan's estimate of
  14,000 cells although TAPS is at its maximum of 8; nothing was added or
  removed to reach the estimate.
- The mutant runs leave two survivors per level, listed with their reasons
  in `doc/verification.rst`.
- The hand-off SDCs give each port budget against a reference register
  chosen at the slow corner, which can lie a few ps from the fast corner's
  mean (`doc/integration.rst`).
