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

![placed top, run t05](runs/t05_top_placed.png)

The placed top of run t05: the four partitions as abstracts (`u_ch0` and
`u_ch2` in R0 on the west, `u_ch1` and `u_ch3` in MY on the east) and the
spine with its north and south port-register bands.

## Targets and results

Placement figures come from commit 3a7a617 (runs c05 and t05), and the
bench, coverage and mutant figures from commit b8e7428. Timing is at
placement on ideal clocks; nothing is routed or signed off yet.

| target | specification | measured | run |
| --- | --- | --- | --- |
| sample clock | 7.142 ns at slow_1p08V_125C | partition +0.762 ns, top +2.293 ns worst setup slack at placement, with OCV, aging derate and uncertainty | c05, t05 |
| hold | 50 ps uncertainty, fast corner | not judged before the clock tree (ideal-clock misses of 0.203 ns at the partition's SRAM inputs) | c05 |
| throughput | 16 samples per clock per channel | 16 | bench `test=workload,seed=1` |
| latency | at most 12 cycles, equal on all channels; bus exactly 2 | 10 on all channels; bus 2 | bench `test=workload,seed=1`, every run |
| partition utilization | 48% | 48.0% of 1,059.84 x 756 um | c05 |
| cells | about 14,000 per partition, 9,000 at the top | 7,427 per partition (TAPS 8, the largest allowed), 10,335 at the top after placement | c05, t05 |
| channel between partitions | at most 30 um | 20.16 um | t05 |
| testbench | self-checking, against the model | 10 of 10 runs pass | bench |
| coverage | 90% lines and branches | 100% and 100% at both levels | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 at both levels | signoff mutants |
| static IR drop | 1.5% partition, 0.5% top | not run | |
| DRC, LVS, antennas | clean | not run | |

## How to build and test

The test command is `make ci` (what `.ci/run` calls). It runs the
sign-off command's lock, design, bench and mutant checks on both levels,
the partition flow through global placement with the equivalence proof of
its last netlist, the early sign-off of both levels and the floorplan check.
`make channel-place`, `make top-place` and `make channel-abstract` build the
placed levels and the partition's views. `build/` holds every result and
can be a link to a cache folder.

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

Closed: the specification, the RTL of both levels, the reference model and
testbench (passing, with coverage and mutants), the constraints of both
modes and the derate script, and both levels placed on their floorplans with
setup met at placement.

Open: scan stitching, clock trees, routing, GDS and the full sign-off runs
of both levels; the scan-shift and four-state simulations of the netlists;
flat timing across the hierarchy; the IR split. The partition's synthesized
size is about half the plan's estimate of 14,000 cells although TAPS is at
its maximum of 8; nothing was added or removed to reach the estimate.
