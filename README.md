# Gmunden-EPE

Gmunden-EPE is the four-channel marker edge-placement engine of a 2.24 GS/s
arbitrary waveform generator. Each channel takes 16 marker bits per clock,
moves every marker transition by its own descriptor (0 to 7 samples and a
fraction in 1/32 sample), draws it with a step response from a table and
sends 16 shaped 8-bit samples per clock. The block runs at 140 MHz on IHP
SG13G2 with an end-of-life derate, as four hardened partitions of one
channel design (`epe_channel`) under a top (`epe_top`) that decodes in-band
configuration packets, aligns channel starts and carries the sequencer's
768-bit sample bus across the spine. A second grade of the same design runs
at 160 MHz in the 2.56 GS/s generator.

![routed top, run r03](runs/r03_top_release.png)

The routed top of release 1.0 (run r03, layout t15): the four
partitions as abstracts (`u_ch0` and `u_ch2` in R0 on the west, `u_ch1` and
`u_ch3` in MY on the east) and the spine with its port-register bands. The
routed partition is in `runs/c07_channel_routed.png`, and the 160 MHz grade's
top and partition in `runs/g02_top_grade.png` and
`runs/g02_channel_grade.png`.

## Targets and results

Release 1.1 holds two grades of the same RTL. Release 1.0 (140 MHz, 7.142 ns)
is the block of the 2.24 GS/s generator and is rebuilt unchanged, to the same
DEF at both levels as release 1.0's run r03. The 160 MHz grade (6.250 ns) is
the block of the 2.56 GS/s generator, built with `make GRADE=g160` into
`build/g160` and signed off as `epe_channel-g160` and `epe_top-g160`. All four
configurations give SIGNOFF PASS and pass `signoff run --release`, rebuilt by
one `make signoff` from a clean checkout of commit 9d00721 (runs r04 and
r06). Timing
is the sign-off's, on extracted parasitics, with 5% OCV, the aging derate
(late cells 1.1025) and the uncertainty, setup at slow_1p08V_125C and hold at
fast_1p32V_m40C.

| target | specification | release 1.0, 140 MHz | 160 MHz grade | run |
| --- | --- | --- | --- | --- |
| period, mode func | 7.142 ns; 6.250 ns for the grade (its own goal) | 7.142 ns | 6.250 ns | r04 |
| setup, end of life | met at the slow corner | +0.669 ns partition, +2.220 ns top; flat +0.669 ns | +0.180 ns partition, +1.047 ns top; flat +0.175 ns | r04 |
| hold, end of life | 50 ps uncertainty, fast corner | +0.115 ns partition, +0.136 ns top; flat +0.128 ns | +0.113 ns partition, +0.142 ns top; flat +0.114 ns | r04 |
| scan shift mode, `scan_en` timed | 40 ns | flat setup +14.318 ns, hold +0.118 ns from `scan_en` | flat setup +14.415 ns, hold +0.156 ns | r04 |
| derates as read | 1.1025 late cells, 1.05 late nets, 0.95 early | in every mode and corner of both levels | in every mode and corner of both levels | r04 |
| clock transition | at most 0.4 ns | 0.174 ns partition, 0.189 ns top | 0.158 ns partition, 0.189 ns top | r04 |
| data transition | at most 0.8 ns | met at every pin; `scan_en` tree 0.617 ns | met at every pin; `scan_en` tree 0.504 ns | r04 |
| clock trunks | Metal4 and Metal5, double width; every tree net that drives a buffer is a trunk net | 81 partition and 89 top trunk nets, 0 faults | 75 and 75, 0 faults | r04 |
| port registers | within 2% of the period of their mean, every mode and corner (own check) | 0.094 ns partition, 0.086 ns top, of 0.143 ns | 0.121 ns partition, 0.065 ns top, of 0.125 ns | r04 |
| SRAM reads at 6.250 ns | | -0.223 ns on the release layout (g01) | +0.180 ns with the SRAM clocks advanced by 0.135 to 0.431 ns | g01, r04 |
| throughput | 16 samples per clock per channel | 16 | 16 | bench `test=workload,seed=1` |
| latency | at most 12 cycles, equal on all channels; bus exactly 2 | 10 on all channels; bus 2 | 10 on all channels; bus 2 | bench, every run |
| partition utilization | 48% | 48.0% at placement, 48.8% with the tree and repairs | 48.9% with the tree and repairs | r04 |
| channels between partitions | at most 30 um | 20.16 um | 20.16 um | r04 |
| static IR drop | 1.5% partition, 0.5% top, 2% in all | 0.046%, 0.168%, 0.214% | 0.048%, 0.180%, 0.228% | r04 |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra DRC rules included; strict antenna reading of the merged GDS worst 199.5 | clean, extra DRC rules included; strict antenna reading worst 199.8 | r04 |
| power, workload | | 15.1 mW per partition, 103.5 mW the block | 16.9 mW per partition, 117.2 mW the block | r04 |
| cells | about 14,000 per partition, 9,000 at the top | 7,423 per partition at synthesis, 4,380 at the top | 7,404 and 4,385 | r04 |
| testbench | self-checking, against the model | 10 of 10 runs pass on the RTL and on both levels' netlists | the same on the grade's netlists | r04 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30 and 18 of 20 at both levels | the same | r04, ci |
| scan chains | 4 per partition, 4 in the top, at most 1,000 flops | 20 chains of 281 to 626 flops, all 7,009 flops shifted | the same | r04 |
| reset, four-state | no output unknown after reset | none, RTL and routed netlists | none, routed netlists | r04 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | 23 files in `build/handoff`, the same as release 1.0's; views within 18 ps of the layout, SPEF equal to the sign-off's | 23 files in `build/g160/handoff`; views within 22 ps, SPEF equal to the sign-off's | r04 |

## How to build and test

The test command is `make ci` (what `.ci/run` calls). It runs the
sign-off command's lock, design, bench, coverage and mutant checks on both
levels of both grades, the partition flow through scan stitching with the
equivalence proof of its last netlist, the early sign-off of both levels and
the floorplan check, in about six minutes.

`make signoff` rebuilds both levels of release 1.0 and then of the 160 MHz
grade from a clean checkout to GDS, runs the whole sign-off of each level and
then the own checks: clock transition, SRAM clock and trunk reports of both
levels, flat timing, channel widths, utilization, the IR split, the
port-register check, the spare cells of both levels, the end-of-life report,
the strict antenna reading of the merged GDS, the antenna areas of the
partition's abstract, the scan shift through every chain and the four-state
reset runs, and the tests that the port-register, trunk, spare and
antenna-area checks fail on a bad input. It prints a
count of passed and failed steps. A make call builds release 1.0 by default
and the grade with `GRADE=g160`. `build/` holds every result and can be a
link to a cache folder.

`make handoff` builds the hand-off views of both levels into
`build/handoff/` for release 1.0 and `build/g160/handoff/` for the grade,
each with a manifest of sizes and checksums and a list of each level's spare
cells, and `make handoff-check` reads each level's ports through its own
timing view and its hand-off SPEF against the layout and compares the spare
lists with the layouts, for both grades. `doc/integration.rst` describes the
sets.

The sign-off is the machine's `signoff` command, configured in `signoff/`;
only SIGNOFF PASS counts as signed off. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the implementation plan, floorplan, clocking and
  spare cells.
- `doc/interface.rst`: ports, packets, tables, runs, reset and concurrent
  requests.
- `doc/integration.rst`: the hand-off views, the derate script, the
  partition's pins and keep-outs, port budgets, power and antennas.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the testbench, its runs and what each covers.
- `runs/README.rst`: the table of runs and a record of each deciding run.

## Status

Released as 1.1 at commit 9d00721 (runs r04 and r06): release 1.0 rebuilt
unchanged and the 160 MHz grade, both signed off by one `make signoff`.
Release 1.0 remains the commit f7ba7cf (run r03); its DEF at both levels is
the same in run r06. The commits after 9d00721 add run records and documents
only. Run r07 rebuilt commit 9ee561d on another machine, with the sign-off
command at version 1.6d: `make signoff` 26 passed, 0 failed, the same four
SIGNOFF PASS and the same final DEF at all four levels (`runs/r04_release.rst`).

The commits after 3f1aaaa add spare cells to both levels of both grades (run
e01), so the layouts are no longer those of release 1.1. Every cell lies
within 146 um of a cluster in the partition and 172 um at the top. The flows,
their equivalence proofs, the own checks, the scan shift and the four-state
runs pass on both grades. The 140 MHz partition's sign-off passes every check
but `record`, on a cell area 4.5% above the recorded one, and the timing,
clock, electrical, constraint, placement and equivalence checks of the
sign-off pass on the other three configurations.

Closed: the specification and interface, the RTL of both levels (frozen, and
the same for both grades), the reference model and testbench with coverage
and mutants in CI for both grades, the constraints of both modes and grades
(with `scan_en` timed in mode shift) and the end-of-life derate script, both
levels of both grades taken to GDS and signed off by the sign-off command
with the kit's extra DRC rules, the grade's SRAM clock schedule, the own
checks of `make signoff`, and the hand-off views of both levels of both
grades with their checks.

Open and not run:

- The whole sign-off with the spares was run on the 140 MHz partition alone.
  The top and the grade's levels are not signed off with them, and
  `runs/signoff.csv` keeps the figures of release 1.1, so every
  configuration's `record` check fails on the cell area until its sign-off
  is run with `--record` (run e01).

- The kit's density rules fail on the merged top (Metal1 to Metal5 at 9 to
  22% against 35%, Activ at 31% against 35%), since neither level holds
  metal or active fill; the chip's fill step must add it (run t14). They are
  not part of the sign-off's configuration. They were not run on the grade.
- The sign-off's release runs leave out the kit's extra DRC rules above
  10,000 placed cells; they passed at both levels of both grades in
  `make signoff` of the released commit.
- The grade's partition port registers lie 0.121 ns from their mean in mode
  shift at the slow corner, against 0.125 ns: met, with 4 ps to spare
  (run g02).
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
- The testbench never closes an incomplete shape packet with an acting word
  (`doc/verification.rst`).
