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

This is revision E of both grades (release 1.6). Its partition is revision
D's, layout included: revision C's RTL and function (frozen at e699f26,
equivalent to release 1.3's at the partition's ports) on the outline refit to
the requirements' 48% utilization, 187 rows of 1,059.84 x 706.86 um, in a die
of 2,859.84 x 1,464.12 um. Revision E routes the top again with the net into
each partition's `clk` pin on the clock trunk rule (Metal4 and Metal5 at
double width and spacing), since the partition's own root buffer and tree
lie behind that pin, and with the top's transitions repaired 10% under the
limit on the global route's wires. The partition's hand-off SDCs now count
their port budgets from the register nearest the routed tree's mean clock
arrival at the slow corner. Nothing was added to the logic.

![routed top, run r15](runs/r15_top_release.png)

The routed top of revision E at 140 MHz (run r15): the four partitions as
abstracts (`u_ch0` and `u_ch2` in R0 on the west, `u_ch1` and `u_ch3` in MY on
the east) and the spine with its port-register bands, filled. The routed
partition, unchanged since revision D, is in `runs/r14_channel_release.png`.

## Targets and results

Timing is the sign-off's, on extracted parasitics, with 5% OCV, the aging
derate (late cells 1.1025) and the uncertainty, setup at slow_1p08V_125C and
hold at fast_1p32V_m40C. Power is the sign-off's on the locked testbench's
workload run. All figures are from run r15, one `make signoff` of a clean
checkout of commit 869d6ab.

| target | specification | 140 MHz | 160 MHz grade |
| --- | --- | --- | --- |
| partition utilization | 48%, held at 48 +- 0.5 placed with spares (own check; 48 +- 3 at scan stitching) | 47.97% placed with spares; 47.54% at scan stitching, 49.09% routed | 48.10% placed; 47.58% at scan stitching, 49.07% routed |
| outline | at most 753,200 um2 a partition, 4,208,800 um2 the die | 1,059.84 x 706.86 um (749,159 um2); die 2,859.84 x 1,464.12 um (4,187,149 um2) | the same |
| period, mode func | 7.142 ns; 6.250 ns for the grade (its own goal) | 7.142 ns | 6.250 ns |
| setup, end of life | met at the slow corner | +0.854 ns partition, +2.291 ns top; flat +0.853 ns | +0.193 ns partition, +1.430 ns top; flat +0.192 ns |
| hold, end of life | 50 ps uncertainty, fast corner | +0.120 ns partition, +0.142 ns top; flat +0.124 ns | +0.123 ns partition, +0.144 ns top; flat +0.123 ns |
| scan shift mode, `scan_en` timed | 40 ns | flat setup +14.075 ns, hold +0.144 ns from `scan_en` | flat setup +15.585 ns, hold +0.197 ns from `scan_en` |
| power, workload | at most 13.0 and 96.0 mW; 14.7 and 110.0 mW for the grade (own goals); within 2% of release 1.4 or lower | 11.29 mW partition, 87.24 mW block | 13.05 mW partition, 101.83 mW block |
| clock transition | at most 0.4 ns | 0.170 ns partition, 0.250 ns top | 0.146 ns partition, 0.256 ns top |
| data transition | at most 0.8 ns | met at every pin; `scan_en` tree 0.484 ns | met at every pin; `scan_en` tree 0.529 ns |
| clock trunks | Metal4 and Metal5, double width and spacing, from every net and from fill, root to the last buffer before the leaves | 65 partition and 75 top trunk nets, the 4 into the partitions' `clk` pins among them, 0 faults | 72 and 74 (4 into the partitions), 0 faults |
| port registers | within 2% of the period of their mean, every mode and corner (own check) | 0.067 ns partition, 0.057 ns top, of 0.143 ns | 0.058 ns partition, 0.027 ns top, of 0.125 ns |
| throughput, latency | 16 samples per clock; at most 12 cycles, equal on all channels; bus exactly 2 | 16; 10 on all channels; bus 2 | the same |
| short-pulse rule | pulses under 8 samples flag `sh_err` (Interface, Marker rule) | `+test=short` passes on the RTL and on both levels' netlists | the same |
| equivalence with release 1.3 | partition outputs bit-exact from reset, mode func | full proof in 74 s; a copy with two tap lanes swapped fails at cycle 9 | the same RTL |
| spare cells | a complete cluster within 150 um of every cell in the partition, 200 um at the top | 20 clusters in the partition, worst 143.9 um, unit clusters 0.9 to 17.5 um from their units' register means at both grades; 18 at the top, worst 165.7 um | worst 143.7 um and 165.7 um |
| static IR drop | 1.5% partition, 0.5% top, 2% in all | 0.037%, 0.171%, 0.208% | 0.049%, 0.172%, 0.221% |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra DRC rules included; strict antenna reading of the merged GDS worst 199.9 | clean, extra DRC rules included; strict antenna reading worst 199.6 |
| density, merged die | the kit's rules | pass: Activ 36.5%, GatPoly 25.2%, Metal1 to Metal5 44.7 to 51.0%, TopMetal1 39.5%, TopMetal2 58.3% | pass: Activ 36.6%, GatPoly 25.3%, Metal1 to Metal5 44.8 to 51.2%, TopMetal1 39.4%, TopMetal2 58.3% |
| Activ budget, placed layout | 35.7% partition (made again for revision D), 35.5% merged die | 35.72% and 36.49% | 35.74% and 36.50% |
| timing with fill | own run, fill as grounded wires | worst setup +0.811 ns, hold +0.073 ns | worst setup +0.191 ns, hold +0.085 ns |
| cells | | 5,550 per partition at synthesis, 4,380 at the top | 5,663 and 4,385 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20, on the locked testbench | 100% lines and branches; 30 of 30 and 18 of 20 at both levels | the same |
| scan chains | 4 per partition, 4 in the top, at most 1,000 flops; spares off the chains | 20 chains of 191 to 626 flops, all 5,581 flops shifted | the same |
| reset, four-state | no output unknown after reset | none, RTL and routed netlists | none, routed netlists |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels, and the spare lists | 25 files in `build/handoff`; each SDC counts from the register that the routed tree gives at the slow corner | 25 files in `build/g160/handoff`, the same |

### Power before and after

mW on the workload run and on its run words alone (the 2,402 cycles in which
`sh_run` is high), from `make power-window` on each build. Release 1.3's
function in the RTL before any power change is run p00, release 1.4
(revision C) run r13, release 1.5 (revision D) run r14 and revision E run
r15. `runs/p01_power_steps.rst` gives revision C's power steps and the cell
classes.

| level | grade | 1.3, whole run | 1.4, whole run | 1.5, whole run | 1.6, whole run | 1.3, run words | 1.4, run words | 1.5, run words | 1.6, run words |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| partition | 140 MHz | 15.003 | 11.430 | 11.285 | 11.285 | 23.097 | 18.367 | 18.172 | 18.172 |
| top, own cells | 140 MHz | 42.944 | 43.616 | 42.236 | 42.094 | 44.965 | 45.747 | 44.183 | 44.015 |
| block | 140 MHz | 102.956 | 89.337 | 87.377 | 87.235 | 137.353 | 119.214 | 116.872 | 116.703 |
| partition | 160 MHz | 17.237 | 13.062 | 13.048 | 13.048 | 26.549 | 20.935 | 20.924 | 20.924 |
| top, own cells | 160 MHz | 50.345 | 50.076 | 49.716 | 49.634 | 52.824 | 52.603 | 52.171 | 52.085 |
| block | 160 MHz | 119.294 | 102.322 | 101.910 | 101.828 | 159.019 | 136.341 | 135.869 | 135.783 |

Revision D drew less than release 1.4 at every level, grade and span: at 140
MHz the top's own cells, over a spine 98.28 um shorter, 1.38 mW (3.2%) less,
and the partition, with 3.5% less wire, 0.15 mW less. Revision E's partition
is revision D's layout, with the same power; its top draws 0.14 and 0.08 mW
less than revision D's at 140 and 160 MHz (run r15; the change was not
broken down by cause).

## Earlier releases

The specification's lock holds revision C's testbench, revision D's outline
and derivative D1K's limits, so an earlier release is rebuilt in a fresh clone of its own commit,
in a new folder apart from the working checkout, where nothing is compared
with the lock:

    git clone REPOSITORY release && cd release && git checkout COMMIT && make signoff

| release | what | commit | rebuild and record |
| --- | --- | --- | --- |
| 1.0 | the block at 140 MHz | f7ba7cf | `make signoff` (run r03) |
| 1.1 | release 1.0 and the 160 MHz grade | 9d00721 | `make signoff` (runs r04, r06, r07) |
| 1.2 | base revision B of both grades: spare cells and fill | 3424c3e | `make signoff`, configurations `epe_channel`, `epe_top`, `epe_channel-g160`, `epe_top-g160` (runs r09, r12) |
| 1.3 | the short-pulse rule as a metal-only ECO of revision B | 3424c3e | the same `make signoff`, configurations `*-eco` (run r12) |
| 1.4 | base revision C of both grades: the short-pulse rule in the RTL, lower power | 538b9d6 | `make signoff`, configurations `epe_channel`, `epe_top`, `epe_channel-g160`, `epe_top-g160` (run r13) |
| 1.5 | base revision D of both grades: the partition outline refit to 48% utilization | 21cbbaa | `make signoff`, the same four configurations (run r14) |

`make ci` in a fresh clone made this way passed its 14 steps in 12 min 34 s
at 3424c3e (run record r13), its 11 steps in 4 min 6 s at 538b9d6 (run
record r14) and its 11 steps in 3 min 49 s at 21cbbaa (run record r15).

## How to build and test

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels of
both grades, the partition flow through scan stitching with the equivalence
proof of its last netlist, the early sign-off of both levels, the floorplan
check at scan stitching and the test of its open list (a listed passing
item, an unknown name and a moved band must fail), and the directed packet
testbench with its test on a broken decoder, in about five minutes.

`make signoff` rebuilds both levels of the 140 MHz grade and then of the 160
MHz grade from a clean checkout to GDS, runs the whole sign-off of each level
and then the own checks: the floorplan check at scan stitching with the test
of its open list, the utilization at placement with spares (48 +- 0.5, the
band read from the partition's configuration) with its test on a band moved
past the figure, the Activ budget of each placed level, clock
transition, SRAM clock and trunk reports of both levels (at the top the nets
into the partitions' `clk` pins among the trunk nets), flat timing, channel
widths, utilization, the IR split, the power tables by cell class for the
whole run and the run words, the spare cells of both levels, the
port-register check, the end-of-life report, each layer's density in both
levels' GDS, the timing of both levels and of the flat die with the fill's
capacitance, the strict antenna reading of the merged GDS, the antenna areas
of the partition's abstract, the scan shift through every chain, the
four-state reset runs, the equivalence run against release 1.3, and the tests
that the port-register, trunk (a top register's clock on the root net, the
rule taken off the net into a partition's `clk` pin, fill beside a trunk),
spare (a unit cluster moved away from its
unit among them), density, Activ budget, antenna-area, power-table and
equivalence checks fail on a bad input, and that the power window's steps
rerun on their inputs' content and not on file dates (`make
test-power-rerun`). It prints a count of passed and failed steps. `make signoff SIGNOFF_ARGS=--record` also renews the
configurations' rows of `runs/signoff.csv`. A make call builds the 140 MHz
grade by default and the 160 MHz grade with `GRADE=g160`. `build/` holds
every result and can be a link to a cache folder.

`make handoff` builds the hand-off views of both levels into
`build/handoff/` and `build/g160/handoff/`, each with a manifest of sizes and
checksums and a list of each level's spare cells, and `make handoff-check`
reads each level's ports through its own timing view and its hand-off SPEF
against the layout, compares the spare lists with the layouts, and compares
the reference register of each hand-off SDC with the one that the routed
tree's slow-corner arrivals give, for both grades; `make test-handoff-check`
requires each of its checks to fail on a wrong input. `doc/integration.rst` describes the sets. `make mask-record
MASK_SOURCE=...` writes the final DEF hashes and per-layer GDS digests of
both levels and grades into `runs/` (revision E's files beside revisions C's
and D's), the start of a later metal-only change, and stops where the files
exist.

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

Release 1.6 is revision E of both grades, and is signed off. One `make
signoff` of a clean checkout of commit 869d6ab passed all 52 steps with
SIGNOFF PASS at all four configurations, the power goals met, the
equivalence run with release 1.3 proved, and every own check passing with
nothing left in the own checks' open list (`scripts/open_items.txt` names no
item). The four configurations passed `signoff run --release` on that build,
each partition's run ended before its top's, the record rows renewed in the
working build (run d03) came out byte-equal there, and the hand-off sets of
both grades and their checks passed, the reference check among them (run
r15). The commits after 869d6ab change documents and records. The final
DEFs have SHA-256 145f4c4e... (partition, revision D's) and 12a85a58... (top)
at 140 MHz and 2875f5ad... and 62b844aa... for the grade;
`runs/revision_e_layouts.sha256` and `runs/revision_e_masks.csv` (from `make
mask-record` on that build) hold them with each layer's digest, beside
revisions C's and D's records.

Closed in revision E: the net into each partition's `clk` pin is a clock
trunk net at both grades, with the rule of double width and spacing, routed
on Metal4 and Metal5 and listed and judged in the top's trunk report, which
also fails where a partition's clock pin hangs on no trunk net; that report
fails on release 1.5's top layouts (14 and 12 faults on the four nets), and
its test takes the rule off the net into `u_ch0/clk`; the top's transitions
repaired 10% under the limit, after the new routing left five pins at
0.81 ns; the partition's hand-off SDCs written on the routed layout's slow
parasitics, so that they count from the routed tree's reference register,
with every session that reads port budgets on a routed layout reading its
parasitics first, and a reference check in `make handoff-check` that fails
on release 1.5's partition SDCs at both grades and on its test's copy; the
interface's outputs at the edge that takes the first low reset sample, and
the shape contents on which the merge rule's one peak rests; the lock's D1K
limits beside revision D's in `signoff/`; the rebuild of release 1.5 from
its own commit in a fresh clone.

Closed in revision D and kept: the outline of 187 rows held at 48 +- 0.5
placed with spares by both floorplan checks at both grades (design review
P6, D1, D2), the die shrunk with it, the partition's pins, spares, grid,
SRAM clock schedule, chains, fill and Activ budget made for it, the power
window's steps rerunning on content, the unit clusters' distance check, and
revision C's RTL freeze with its equivalence with release 1.3. Releases 1.0
to 1.5 are rebuilt from their commits (Earlier releases above).

Open and not run:

- The fill is extracted for timing as grounded wires, an upper bound, and
  that slack is not the sign-off's, whose extraction passes over fill.
- GatPoly fill has almost no room once Activ is filled; GatPoly stands at
  25% from the cells, above its minimum of 15%.
- The sign-off's release runs leave out the kit's extra DRC rules above
  10,000 placed cells; they passed at both levels of both grades in
  `make signoff`.
- The flow platform's own LVS target was not run; the sign-off's LVS ran at
  both levels.
- Static drop is fed at every TopMetal2 strap, not at real bumps or pads.
- The partition's synthesized size, 5,550 cells, is well under the plan's
  first estimate of 14,000; nothing was added to reach it, and the outline
  was refit to it instead.
- The mutant runs leave two control survivors per level, in reset conditions
  of unchanged logic, listed with their reasons in `doc/verification.rst`.
- The hand-off SDCs give each port budget against a reference register
  chosen on the routed tree at the slow corner, which can lie a few ps from
  the fast corner's mean (`doc/integration.rst`).
- The testbench does not compare the outputs after the second edge of a
  reset, where the interface makes them 0, since its model counts a reset's
  zeros from the edge after; the four-state check covers that edge in every
  reset but the first (`doc/verification.rst`). The locked testbench is not
  changed.
- Derivative D1K has its locked limits in `signoff/`, and no configuration,
  design file or build of its own in this revision.
- The equivalence run holds each SRAM's accesses equal on both sides, so a
  revision that only adds an unused read fails it; clock gates are taken as
  ideal enables, and glitches and timing are out of its scope.
- The power of the run words comes from a simulation without cell delays, as
  the sign-off's does, so glitch power is left out.
- The directed packet testbench reads the decoder's error inside the RTL
  (`dut.packet_err`), so it runs on RTL only, and it repeats about 100 lines
  of the locked testbench's cycle harness, which cannot be changed to share
  them.
