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
at 160 MHz in the 2.56 GS/s generator. Release 1.3 adds a marker-rule error
for pulses shorter than eight samples to the taped-out revision B of both
grades, as a change of the partition's metal alone.

![routed top, run r08](runs/r08_top_release.png)

The routed top of release 1.2 at 140 MHz (run r08): the four partitions as
abstracts (`u_ch0` and `u_ch2` in R0 on the west, `u_ch1` and `u_ch3` in MY on
the east) and the spine with its port-register bands, filled. The routed
partition is in `runs/r08_channel_release.png`; release 1.0's top is in
`runs/r03_top_release.png`.

## Targets and results

### Release 1.3

Release 1.3 is revision B of both grades with the short-pulse rule
(`doc/interface.rst`, Shaping, Marker rule) added by a metal-only ECO: 31
gates and 3 flops taken from 34 spare cells of four partition clusters,
wired by metal on Metal1 to Metal5, with every base layer, pin, cell and
place of revision B kept and the top's layout unchanged to the byte. The RTL,
model and testbench changes are patches in `eco/` that make applies to
copies; `make ECO=1` (and `make ECO=1 GRADE=g160`) builds the ECO into
`build/eco/` from revision B's final layouts, and only from a start whose DEF
hash is release 1.2's. It is signed off under four configurations of its own
(`epe_channel-eco`, `epe_top-eco`, `epe_channel-g160-eco`,
`epe_top-g160-eco`) with revision B's locked limits, port budgets and period.
The partitions' configurations carry a `[frozen]` table against revision B's
final partition layout and goals of no cell added, removed or moved. The tops'
configurations sign off the top around the ECO partition's abstract, GDS and
timing views, with no `[frozen]` table, since the top's final layout is
revision B's and a comparison of a layout with itself proves nothing (design
review, E6); `make eco-top-layout` holds the top's final DEF at release 1.2's
SHA-256 and is seen to fail on a DEF with one cell moved by one site.

All four give SIGNOFF PASS from one `make signoff` of a clean checkout (run
r12), and all four pass `signoff run --release` on that build. The figures
came out the same in runs e03, r10, r11 and r12 (r10 to r12 from clean
checkouts); the table names run r12.

| target | specification | 140 MHz ECO | 160 MHz ECO | run |
| --- | --- | --- | --- | --- |
| short-pulse rule | pulses under 8 samples flag `sh_err`, within and across words, not after reset or a STOP and START | `+test=short` and the changed `+test=edges` pass on the patched RTL and both ECO netlists | the same | r12 |
| setup, end of life | met at the slow corner | +0.660 ns partition, +2.353 ns top; flat +0.660 ns | +0.207 ns partition, +1.538 ns top; flat +0.205 ns | r12 |
| hold, end of life | fast corner | +0.129 ns partition, +0.131 ns top; flat +0.129 ns | +0.102 ns partition, +0.057 ns top; flat +0.102 ns | r12 |
| paths through the new logic | | setup +3.757 ns, hold +0.182 ns | setup +2.935 ns, hold +0.192 ns | r12 |
| port registers | within 2% of the period | 0.102 ns partition (1,130 registers in mode shift), 0.064 ns top, of 0.143 ns | 0.069 ns partition, 0.049 ns top, of 0.125 ns | r12 |
| clock trunks | Metal4 and Metal5, double width | 75 partition trunk nets, 0 faults | 76, 0 faults | r12 |
| masks | no change below Metal1 against release 1.2's recorded GDS | 13 layers changed, all Metal1 to Metal5 and Via1 to Via4 wires and metal fill; 0 base layers | the same | r12 |
| cells | none added, removed or moved | 0, 0, 0 in the partition, the sign-off's `frozen` figures; the top's DEF byte-equal to release 1.2's (`make eco-top-layout`) | the same | r12 |
| spares used | fewest and nearest clusters | 34 of clusters 15, 16, 17, 18; 16 clusters left complete, their reach 224.5 um | 34 of clusters 11, 15, 16, 17; reach 257.7 um | r12 |
| latency, throughput | 10 cycles, 16 samples per clock | 10 and 16 | 10 and 16 | bench |
| DRC, LVS, antennas | clean | clean, extra DRC rules at the top; strict antenna reading 200.0 | clean; 199.8 | r12 |
| static IR drop, power | 2% in all | 0.042% + 0.217%; 103.9 mW | 0.050% + 0.218%; 118.8 mW | r12 |

### Release 1.2

Release 1.2 is base revision B of both grades: the RTL, ports, floorplan,
outlines, pins, layers and constraints of release 1.1, with clusters of spare
cells in the base layers of both levels and fill on every layer that the
kit's density rules name. Release 1.0 (140 MHz, 7.142 ns) is the block of the
2.24 GS/s generator, and the 160 MHz grade (6.250 ns) that of the 2.56 GS/s
generator, built with `make GRADE=g160` into `build/g160`. Both are signed off
under the same four configuration names as before (`epe_channel`, `epe_top`,
`epe_channel-g160`, `epe_top-g160`): all four give SIGNOFF PASS from one
`make signoff` of a clean checkout of commit 1b00687, with every own check and
test passing (38 steps) and the record check passing against the rows of
`runs/signoff.csv` renewed in run r08, and all four pass `signoff run
--release` on that build (run r09). Run r09 gave the same final DEFs and
figures as run r08, which the table below names.
Timing is the sign-off's, on extracted parasitics, with 5% OCV, the aging
derate (late cells 1.1025) and the uncertainty, setup at slow_1p08V_125C and
hold at fast_1p32V_m40C. The sign-off's extraction passes over fill, so the
slack with fill is given apart, from `make fill-timing`.

| target | specification | 140 MHz | 160 MHz grade | run |
| --- | --- | --- | --- | --- |
| period, mode func | 7.142 ns; 6.250 ns for the grade (its own goal) | 7.142 ns | 6.250 ns | r08 |
| setup, end of life | met at the slow corner | +0.660 ns partition, +2.353 ns top; flat +0.660 ns | +0.209 ns partition, +1.538 ns top; flat +0.207 ns | r08 |
| hold, end of life | 50 ps uncertainty, fast corner | +0.129 ns partition, +0.131 ns top; flat +0.129 ns | +0.102 ns partition, +0.057 ns top; flat +0.102 ns | r08 |
| scan shift mode, `scan_en` timed | 40 ns | flat setup +14.439 ns, hold +0.261 ns from `scan_en` | flat setup +12.891 ns, hold +0.147 ns from `scan_en` | r08 |
| derates as read | 1.1025 late cells, 1.05 late nets, 0.95 early | in every mode and corner of both levels | in every mode and corner of both levels | r08 |
| clock transition | at most 0.4 ns | 0.189 ns partition, 0.198 ns top | 0.186 ns partition, 0.276 ns top | r08 |
| data transition | at most 0.8 ns | met at every pin; `scan_en` tree 0.613 ns | met at every pin; `scan_en` tree 0.532 ns | r08 |
| clock trunks | Metal4 and Metal5, double width and spacing, from every net and from fill | 77 partition and 75 top trunk nets, 0 faults | 89 and 76, 0 faults | r08 |
| port registers | within 2% of the period of their mean, every mode and corner (own check) | 0.101 ns partition, 0.064 ns top, of 0.143 ns | 0.070 ns partition, 0.049 ns top, of 0.125 ns | r08 |
| SRAM reads at 6.250 ns |  |  | offsets 0.180 to 0.491 ns; reads +0.206 to +0.269 ns routed | r08 |
| throughput | 16 samples per clock per channel | 16 | 16 | bench `test=workload,seed=1` |
| latency | at most 12 cycles, equal on all channels; bus exactly 2 | 10 on all channels; bus 2 | 10 on all channels; bus 2 | bench, every run |
| spare cells | a complete cluster within 150 um of every cell in the partition, 200 um at the top | 20 clusters (540 cells, 6,786 um2) in the partition, worst 145.6 um; 18 (486 cells, 6,107 um2) at the top, worst 171.3 um | the same clusters; worst 145.6 um and 171.3 um | r08 |
| partition utilization | 48% | 48.0% at placement without spares; 51.0% routed with spares, 50.2% without | 49.7% at placement; 50.8% routed with spares, 49.9% without | r08 |
| channels between partitions | at most 30 um | 20.16 um | 20.16 um | r08 |
| static IR drop | 1.5% partition, 0.5% top, 2% in all | 0.042%, 0.217%, 0.259% | 0.050%, 0.218%, 0.268% | r08 |
| DRC, LVS, antennas | clean | clean at both levels, the kit's extra DRC rules included; strict antenna reading of the merged GDS worst 200.0 | clean, extra DRC rules included; strict antenna reading worst 199.8 | r08 |
| density, merged die | the kit's rules: Activ 35%, GatPoly 15%, Metal1 to Metal5 35%, TopMetal 25%, windows of 800 um | pass: Activ 36.5%, GatPoly 25.0%, Metal1 to Metal5 43.7 to 50.8%, TopMetal1 39.3%, TopMetal2 58.2% | pass: Activ 36.5%, GatPoly 25.0%, Metal1 to Metal5 43.4 to 51.2%, TopMetal1 39.4%, TopMetal2 58.2% | r08 |
| Activ budget, placed layout | 35.3% partition, 35.5% merged die (specification, Fill) | 35.85% and 36.46% | 35.83% and 36.43% | r08 |
| timing with fill | own run, fill as grounded wires | setup +0.605 ns partition, +2.285 ns top, flat +0.605 ns; hold +0.132, +0.119, +0.130 ns | setup +0.196 ns partition, +1.482 ns top, flat +0.196 ns; hold +0.117, +0.069, +0.099 ns | r08 |
| power, workload |  | 15.1 mW per partition, 103.8 mW the block | 17.0 mW per partition, 118.6 mW the block | r08 |
| cells | about 14,000 per partition, 9,000 at the top | 7,423 per partition at synthesis, 4,380 at the top | 7,404 and 4,385 | r08 |
| testbench | self-checking, against the model | 10 of 10 runs pass on the RTL and on both levels' netlists | the same on the grade's netlists | r08 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 30 of 30 and 18 of 20 at both levels | the same | r08, ci |
| scan chains | 4 per partition, 4 in the top, at most 1,000 flops; spares off the chains | 20 chains of 281 to 626 flops, all 7,009 flops shifted | the same | r08 |
| reset, four-state | no output unknown after reset | none, RTL and routed netlists | none, routed netlists | r08 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels, and the spare lists | 25 files in `build/handoff`, spare lists included | 25 files in `build/g160/handoff` | r08 |

## Earlier releases

Releases 1.0 and 1.1 carry no spares and no fill, and stay as they were. Each
is rebuilt and signed off from its own commit: `git checkout f7ba7cf && make
signoff` for release 1.0 (run r03), and `git checkout 9d00721 && make signoff`
for release 1.1, both grades (runs r04, r06 and r07). Their figures:

| target | specification | release 1.0, 140 MHz | release 1.1, 160 MHz grade | run |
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
levels of both grades and of both grades' ECO (on the patched copies), the partition flow through scan stitching with the
equivalence proof of its last netlist, the early sign-off of both levels,
the floorplan check, and the directed packet testbench on the RTL and the
ECO's patched sources with its test on a broken decoder, in about six
minutes.

`make signoff` rebuilds both levels of release 1.0 and then of the 160 MHz
grade from a clean checkout to GDS, runs the whole sign-off of each level and
then the own checks: the Activ budget of each placed level, clock
transition, SRAM clock and trunk reports of both levels, flat timing, channel
widths, utilization, the IR split, the spare cells of both levels, the
port-register check, the end-of-life report, each layer's density in both
levels' GDS, the timing of both levels and of the flat die with the fill's
capacitance, the strict antenna reading of the merged GDS, the antenna areas
of the partition's abstract, the scan shift through every chain and the
four-state reset runs, and the tests that the port-register, trunk, spare,
density, Activ budget and antenna-area checks fail on a bad input. It prints a
count of passed and failed steps. It then builds release 1.3's ECO of each grade from
those layouts and runs the same sign-off and own checks on it, with the mask
list, the worst paths through the new logic, the check that the top's layout
is unchanged, the early checks on the ECO's final layouts, the test that
the ECO stops on a changed start and the test that the top-layout check
fails on the top's DEF with one cell moved. `make signoff
SIGNOFF_ARGS=--record` also renews the configurations' rows of
`runs/signoff.csv`. A make call builds release 1.0 by default, the grade with
`GRADE=g160`, and the ECO of either with `ECO=1`. `build/` holds every result
and can be a link to a cache folder.

`make handoff` builds the hand-off views of both levels into
`build/handoff/` for release 1.0 and `build/g160/handoff/` for the grade,
each with a manifest of sizes and checksums and a list of each level's spare
cells, and `make handoff-check` reads each level's ports through its own
timing view and its hand-off SPEF against the layout and compares the spare
lists with the layouts, for both grades. `make ECO=1 handoff handoff-check`
does the same for the ECO's sets in `build/eco/`, which add the change list
and the mask list. `doc/integration.rst` describes the sets.

The sign-off is the machine's `signoff` command, configured in `signoff/`;
only SIGNOFF PASS counts as signed off. A top's sign-off finds its
partition's own report in a folder beside its `--out` (the 160 MHz ECO top's
configuration names it), so the release run (`signoff run --release`) of a
partition must end before that of its top starts, with the two `--out`
folders side by side, and any other run of a top with an `--out` of its own
(`--record`, for one) needs its partition's run beside it too (run r12). The team's synthesis,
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

Release 1.3 is the ECO of commit b3cf8fd on revision B of both grades, and
is signed off. Commit 309b8cb signs off the ECO tops as the top around the
ECO partition (design review, E6) and changes no layout; the commits after
it add the renewed record rows and documents only. One `make signoff` of a
clean checkout of commit 309b8cb passed all 81 steps with SIGNOFF PASS at
all eight configurations, the four ECO configurations passed `signoff run
--release` on that build, each partition's run ended before its top's, and
the hand-off sets and checks of both revisions passed (run r12). The final
DEFs are those of runs r10 and r11: the ECO partitions' have SHA-256
8abedf39... (140 MHz) and de7da19b... (160 MHz), and the tops' are release
1.2's. No pending row remains (`signoff/pending` is gone).

Release 1.2 is the layout of commit 2b36e60: base revision B of both grades.
The commits after it add the renewed record rows and documents only. One
`make signoff` of a clean checkout of commit 1b00687 passed all 38 steps with
SIGNOFF PASS at all four configurations, and the release runs, `make handoff`
and `make handoff-check` passed on that build (run r09). The final
DEFs have SHA-256 8269c8b0... (partition) and 33bc6726... (top) at 140 MHz,
the same in runs e02, r08 and r09, and 92499413... and 295f618b... for the grade, the same in runs r08 and r09. Releases 1.0 (f7ba7cf) and 1.1
(9d00721) are unchanged and are rebuilt from their own commits (Earlier
releases above).

Closed: the specification and interface, the RTL of both levels (frozen, and
the same for both grades and releases), the reference model and testbench
with coverage and mutants in CI for both grades, the constraints of both modes
and grades (with `scan_en` timed in mode shift) and the end-of-life derate
script, both levels of both grades with spare clusters and fill, taken to GDS
and signed off by the sign-off command with the kit's extra DRC rules and, at
the top, its density rules, the grade's SRAM clock schedule and leaf trim, the
own checks of `make signoff`, and the hand-off sets of both levels of both
grades with their spare lists and checks. For release 1.3: the rule in the
interface and the patches of the RTL, model and testbench, review findings E1
to E5, the ECO stage of both grades with its start check, the mask list
against release 1.2's recorded GDS, the spare check with the change list, all
four ECO configurations signed off and passing their release runs, with the
top's unchanged layout held by the own check and its fail-once case (run
r12), review finding E6, the ECO's hand-off sets and the early checks of its
four configurations (runs s02 and r12). The directed packet testbench covers
packets closed by acting words and payload after reserved words, on both the
RTL and the patched sources (run s02).

Open and not run:

- The fill is extracted for timing as grounded wires, an upper bound, and
  that slack is not the sign-off's, whose extraction passes over fill (the
  margins with fill are in the table above, run r08).
- GatPoly fill has almost no room once Activ is filled; GatPoly stands at
  25% from the cells, above its minimum of 15%.
- The sign-off's release runs leave out the kit's extra DRC rules above
  10,000 placed cells; they passed at both levels of both grades in
  `make signoff`.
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
- After a fresh checkout, the top's list of antenna nets
  (`9_detail_route/antenna_nets.txt`) is made again on its script's file
  date, in seconds; the fill stage that reads it reruns only on a change of
  its content. It also does not list the partition's abstract among its
  inputs. Seen on the working build with every tracked file touched (run
  r12's notes); the top's GDS stream, which reran in the same way, now has a
  content key.
- After release 1.3 the partition's reach to a complete spare cluster is
  224.5 um (140 MHz) and 257.7 um (160 MHz) against revision B's 150 um, as a
  metal-only change consumes spares by design; it is reported, not held.
