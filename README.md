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

This is base revision C of both grades (release 1.4). It has the function of
release 1.3, with the short-pulse rule in the RTL, and draws less power on
the same workload: the merge keeps each edge in compact form, and the shape
copies' output registers and the table-write registers load only when they
are used. Ports, pins, outlines, floorplan, layers, constraints and the spare
grid are those of revision B.

![routed top, run r13](runs/r13_top_release.png)

The routed top of revision C at 140 MHz (run r13): the four partitions as
abstracts (`u_ch0` and `u_ch2` in R0 on the west, `u_ch1` and `u_ch3` in MY on
the east) and the spine with its port-register bands, filled. The routed
partition is in `runs/r13_channel_release.png`.

## Targets and results

Timing is the sign-off's, on extracted parasitics, with 5% OCV, the aging
derate (late cells 1.1025) and the uncertainty, setup at slow_1p08V_125C and
hold at fast_1p32V_m40C. Power is the sign-off's on the locked testbench's
workload run. All figures are from run r13, one `make signoff` of a clean
checkout.

| target | specification | 140 MHz | 160 MHz grade |
| --- | --- | --- | --- |
| period, mode func | 7.142 ns; 6.250 ns for the grade (its own goal) | 7.142 ns | 6.250 ns |
| setup, end of life | met at the slow corner | +0.794 ns partition, +2.340 ns top; flat +0.793 ns | +0.182 ns partition, +1.351 ns top; flat +0.183 ns |
| hold, end of life | 50 ps uncertainty, fast corner | +0.114 ns partition, +0.125 ns top; flat +0.125 ns | +0.109 ns partition, +0.128 ns top; flat +0.109 ns |
| scan shift mode, `scan_en` timed | 40 ns | flat setup +14.396 ns, hold +0.232 ns from `scan_en` | flat setup +15.048 ns, hold +0.172 ns from `scan_en` |
| power, workload | at most 13.0 and 96.0 mW; 14.7 and 110.0 mW for the grade (own goals) | 11.43 mW partition, 89.34 mW block | 13.06 mW partition, 102.32 mW block |
| clock transition | at most 0.4 ns | 0.161 ns partition, 0.269 ns top | 0.152 ns partition, 0.281 ns top |
| data transition | at most 0.8 ns | met at every pin; `scan_en` tree 0.577 ns | met at every pin; `scan_en` tree 0.518 ns |
| clock trunks | Metal4 and Metal5, double width and spacing, from every net and from fill | 66 partition and 75 top trunk nets, 0 faults | 75 and 77, 0 faults |
| port registers | within 2% of the period of their mean, every mode and corner (own check) | 0.060 ns partition, 0.062 ns top, of 0.143 ns | 0.066 ns partition, 0.058 ns top, of 0.125 ns |
| throughput, latency | 16 samples per clock; at most 12 cycles, equal on all channels; bus exactly 2 | 16; 10 on all channels; bus 2 | the same |
| short-pulse rule | pulses under 8 samples flag `sh_err` (Interface, Marker rule) | `+test=short` passes on the RTL and on both levels' netlists | the same |
| equivalence with release 1.3 | partition outputs bit-exact from reset, mode func | full proof in 98 s; a copy with two tap lanes swapped fails at cycle 9 | the same RTL |
| spare cells | a complete cluster within 150 um of every cell in the partition, 200 um at the top | 20 clusters in the partition, worst 145.6 um; 18 at the top, worst 171.3 um | worst 145.4 um and 171.3 um |
| partition utilization | 48% +- 3 at placement (own check) | 44.9% placed with spares, open (Status); 46.1% routed | 45.0% placed, open; 45.9% routed |
| static IR drop | 1.5% partition, 0.5% top, 2% in all | 0.045%, 0.176%, 0.221% | 0.054%, 0.200%, 0.254% |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra DRC rules included; strict antenna reading of the merged GDS worst 199.9 | clean, extra DRC rules included; strict antenna reading worst 200.0 |
| density, merged die | the kit's rules | pass: Activ 36.1%, GatPoly 25.8%, Metal1 to Metal5 45.9 to 51.2%, TopMetal1 39.2%, TopMetal2 58.2% | pass: Activ 36.1%, GatPoly 25.8%, Metal1 to Metal5 45.5 to 51.9%, TopMetal1 39.5%, TopMetal2 58.2% |
| Activ budget, placed layout | 35.2% partition (made again for revision C), 35.5% merged die | 35.27% and 36.03% | 35.27% and 36.01% |
| timing with fill | own run, fill as grounded wires | worst setup +0.774 ns, hold +0.097 ns | worst setup +0.168 ns, hold +0.015 ns |
| cells | | 5,550 per partition at synthesis, 4,380 at the top | 5,663 and 4,385 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20, on the locked testbench | 100% lines and branches; 30 of 30 and 18 of 20 at both levels | the same |
| scan chains | 4 per partition, 4 in the top, at most 1,000 flops; spares off the chains | 20 chains of 191 to 626 flops, all 5,581 flops shifted | the same |
| reset, four-state | no output unknown after reset | none, RTL and routed netlists | none, routed netlists |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels, and the spare lists | 25 files in `build/handoff` | 25 files in `build/g160/handoff` |

### Power before and after

mW on the workload run and on its run words alone (the 2,402 cycles in which
`sh_run` is high), from `make power-window` on each build. Release 1.3's
function in the RTL before any power change is run p00; revision C is run
r13. `runs/p01_power_steps.rst` gives each step and the cell classes.

| level | grade | release 1.3, whole run | revision C, whole run | release 1.3, run words | revision C, run words |
| --- | --- | --- | --- | --- | --- |
| partition | 140 MHz | 15.003 | 11.430 | 23.097 | 18.367 |
| top, own cells | 140 MHz | 42.944 | 43.616 | 44.965 | 45.747 |
| block | 140 MHz | 102.956 | 89.337 | 137.353 | 119.214 |
| partition | 160 MHz | 17.237 | 13.062 | 26.549 | 20.935 |
| top, own cells | 160 MHz | 50.345 | 50.076 | 52.824 | 52.603 |
| block | 160 MHz | 119.294 | 102.322 | 159.019 | 136.341 |

Of the partition's 0.92 mW that the table-write gate saves at 140 MHz, 0.33
mW in the SRAMs' data inputs falls while tables load and none of it in run
words.

## Earlier releases

The specification's lock holds revision C's testbench, so an earlier release
is rebuilt in a fresh clone of its own commit, in a new folder apart from
the working checkout, where its own testbench is not compared with revision
C's:

    git clone REPOSITORY release && cd release && git checkout COMMIT && make signoff

| release | what | commit | rebuild and record |
| --- | --- | --- | --- |
| 1.0 | the block at 140 MHz | f7ba7cf | `make signoff` (run r03) |
| 1.1 | release 1.0 and the 160 MHz grade | 9d00721 | `make signoff` (runs r04, r06, r07) |
| 1.2 | base revision B of both grades: spare cells and fill | 3424c3e | `make signoff`, configurations `epe_channel`, `epe_top`, `epe_channel-g160`, `epe_top-g160` (runs r09, r12) |
| 1.3 | the short-pulse rule as a metal-only ECO of revision B | 3424c3e | the same `make signoff`, configurations `*-eco` (run r12) |

`make ci` in a fresh clone of 3424c3e made this way passed its 14 steps in
12 min 34 s (run record r13).

## How to build and test

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels of
both grades, the partition flow through scan stitching with the equivalence
proof of its last netlist, the early sign-off of both levels, the floorplan
check and the test of its open list, and the directed packet testbench with
its test on a broken decoder, in about five minutes.

`make signoff` rebuilds both levels of the 140 MHz grade and then of the 160
MHz grade from a clean checkout to GDS, runs the whole sign-off of each level
and then the own checks: the Activ budget of each placed level, clock
transition, SRAM clock and trunk reports of both levels, flat timing, channel
widths, utilization, the IR split, the power tables by cell class for the
whole run and the run words, the spare cells of both levels, the
port-register check, the end-of-life report, each layer's density in both
levels' GDS, the timing of both levels and of the flat die with the fill's
capacitance, the strict antenna reading of the merged GDS, the antenna areas
of the partition's abstract, the scan shift through every chain, the
four-state reset runs, the equivalence run against release 1.3, and the tests
that the port-register, trunk, spare, density, Activ budget, antenna-area,
power-table and equivalence checks fail on a bad input. It prints a count of
passed and failed steps. `make signoff SIGNOFF_ARGS=--record` also renews the
configurations' rows of `runs/signoff.csv`. A make call builds the 140 MHz
grade by default and the 160 MHz grade with `GRADE=g160`. `build/` holds
every result and can be a link to a cache folder.

`make handoff` builds the hand-off views of both levels into
`build/handoff/` and `build/g160/handoff/`, each with a manifest of sizes and
checksums and a list of each level's spare cells, and `make handoff-check`
reads each level's ports through its own timing view and its hand-off SPEF
against the layout and compares the spare lists with the layouts, for both
grades. `doc/integration.rst` describes the sets. `make mask-record
MASK_SOURCE=...` writes the final DEF hashes and per-layer GDS digests of
both levels and grades into `runs/`, the start of a later metal-only change.

The sign-off is the machine's `signoff` command, configured in `signoff/`;
only SIGNOFF PASS counts as signed off. A top's sign-off finds its
partition's own report in a folder beside its `--out` (the 160 MHz top's
configuration names it), so the release run (`signoff run --release`) of a
partition must end before that of its top starts, with the two `--out`
folders side by side, and any other run of a top with an `--out` of its own
needs its partition's run beside it too. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the implementation plan, floorplan, clocking,
  registers without reset and spare cells.
- `doc/interface.rst`: ports, packets, tables, runs, reset and concurrent
  requests.
- `doc/integration.rst`: the hand-off views, the derate script, the
  partition's pins and keep-outs, port budgets, power and antennas.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the testbench, its runs, the equivalence run and
  what each covers.
- `runs/README.rst`: the table of runs and a record of each deciding run.

## Status

Release 1.4 is base revision C of both grades, and is signed off. Its RTL is
frozen at commit e699f26: both grades were routed and passed `signoff run` at
all four configurations in the working build (run p03, with the record rows
renewed), and a later RTL change needs a reason from a report, a review or a
failing test. One `make signoff` of a clean checkout of commit 1b57082 passed
all 45 steps with SIGNOFF PASS at all four configurations, the power goals
met, the equivalence run with release 1.3 proved, and every own check passing
with the partition's utilization reported as the one open item (below). The
four configurations passed `signoff run --release` on that build, each
partition's run ended before its top's, the record rows renewed there came
out byte-equal to the committed ones, and the hand-off sets of both grades and their checks
passed (run r13). The commits after 1b57082 change documents and records,
and the header line that `make mask-record` writes. The final DEFs have
SHA-256 e9fddc92... (partition) and d7764637... (top) at 140 MHz and
e2e8bb20... and 617d16e6... for the grade; `runs/revision_c_layouts.sha256`
and `runs/revision_c_masks.csv` (from `make mask-record` on that build) hold
them with each layer's digest.

Closed: the specification and interface of revision C, with the short-pulse
rule in the RTL, the model and the locked testbench; the power changes of the
partition (compact windows with the expansion in P8, the copies' own gates,
the table-write gate, the registers without reset listed in the
specification), each judged by the power tables of run record p01; the
sequential equivalence of the partition's RTL with release 1.3's, a full
proof, and its failing case; mutants and coverage on the locked testbench
alone with no survivor in new logic; both levels of both grades with spare
clusters of revision B's grid and mix, fill, the Activ budget made again,
scan chains and the grade's SRAM clock schedule, taken to GDS and signed off
with the kit's extra DRC rules and, at the top, its density rules; the own
checks of `make signoff`; the hand-off sets of both levels of both grades;
review findings P1 to P5; the rebuild of release 1.3 from its own commit in a
fresh clone. Releases 1.0 to 1.3 are rebuilt from their commits (Earlier
releases above).

Open and not run:

- The partition fills 44.5% of revision B's outline at scan stitching (44.9%
  placed with spares, 46.1% routed), below the floorplan band of 48% +- 3,
  because the logic is 20% smaller and the outline stays revision B's (design
  review, P6). It is listed in `scripts/open_items.txt`, and both floorplan
  checks report it as OPEN.
- The fill is extracted for timing as grounded wires, an upper bound, and
  that slack is not the sign-off's, whose extraction passes over fill.
- GatPoly fill has almost no room once Activ is filled; GatPoly stands at
  26% from the cells, above its minimum of 15%.
- The sign-off's release runs leave out the kit's extra DRC rules above
  10,000 placed cells; they passed at both levels of both grades in
  `make signoff`.
- The flow platform's own LVS target was not run; the sign-off's LVS ran at
  both levels.
- Static drop is fed at every TopMetal2 strap, not at real bumps or pads.
- The partition's synthesized size, 5,550 cells, is well under the plan's
  first estimate of 14,000; nothing was added to reach it.
- The mutant runs leave two control survivors per level, in reset conditions
  of unchanged logic, listed with their reasons in `doc/verification.rst`.
- The hand-off SDCs give each port budget against a reference register
  chosen at the slow corner, which can lie a few ps from the fast corner's
  mean (`doc/integration.rst`).
- The equivalence run holds each SRAM's accesses equal on both sides, so a
  revision that only adds an unused read fails it; clock gates are taken as
  ideal enables, and glitches and timing are out of its scope.
- The power of the run words comes from a simulation without cell delays, as
  the sign-off's does, so glitch power is left out. Its make rules rerun on
  file dates, not on content.
- The directed packet testbench reads the decoder's error inside the RTL
  (`dut.packet_err`), so it runs on RTL only, and it repeats about 100 lines
  of the locked testbench's cycle harness, which cannot be changed to share
  them.
