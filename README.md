# Becrux-RVB

Becrux-RVB is the time-multiplexed delay and reverb engine of a console DSP
chip, built as one flat block on ASAP7 at 1.152 GHz (`clk_core`, 0.868 ns).
It has two lanes. Each lane runs a 512-instruction microcode program over up
to 16 effect contexts, one slot per cycle or 24,000 slots in a 48 kHz frame,
with six SEC-DED delay banks of 2048 x 39 and a multiply-accumulate datapath
with linear interpolation. A line cache of four 256 x 128 banks keeps long
comb lines in DRAM over a 128-bit AXI4 master (`clk_axi`, 1.0 GHz). Samples
enter and leave on 64-bit valid/ready streams, and a request/acknowledge
register port (`clk_reg`, 200 MHz) loads microcode, contexts and stream
settings. The design has 20 SRAM macros and about 100,000 synthesized cells.
After the freeze it was moved onto the late kit update by an ECO on the frozen
database. Release 1.1 adds a 1.2 GHz speed grade of the same RTL (0.833 ns),
implemented anew on the updated kit inside the same outline and pins.
Release 2.0, open, is the engine at the four lanes that the requirements plan
(36 macros, about 184,000 synthesized cells), built in two levels on the
updated kit: a hardened lane placed four times, and a top that holds the shared
logic.

![Final layout of the frozen release](runs/layout.png)

The specification is `doc/plan.rst` (its section Kit update gives the ECO,
its section Speed grade the 1.2 GHz grade, and its section Four-lane
derivative release 2.0),
the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, the test plan in `doc/verification.rst` and the design
review in `doc/design_review.rst`. The runs are recorded in `runs/`, and the
tools and their versions in `tools/README.rst`.

## Status

**Release 2.0 (four-lane derivative) is open: its first full pass is done,
and it is not signed off.** Both levels are laid out to GDS on the kit update
and have had a whole sign-off run (run record Four-lane derivative):

- The lane (`make LEVEL=rvb_lane`, 32,784 synthesized cells, 107.73 x
  343.44 um) is signed off at its level: its second whole run, lane-whole-2,
  ended in **SIGNOFF PASS** with 27 checks passed and 7 with nothing to judge
  (setup +29.5 ps at SS, hold +9.6 ps at FF, 41.4 mW at TT, IR drop 0.23%,
  gate-level runs 20 of 20, mutants 27 of 30 and 17 of 20). The first,
  lane-whole-1, had failed its gate-level runs on the final netlist, and with
  them power and drop: the lane's bench drove its inputs at the clock edge, a
  race that the RTL and the synthesized netlist resolved in the bench's favour
  and the clock tree's buffers did not (commit 5390fbc).
- The top (`make LEVEL=becrux_rvb4`, hub 49,406 cells with four lanes) ended
  top-whole-1 (158 min) in **SIGNOFF FAIL** with 22 checks passed: setup
  +48.4 ps at SS and hold +10.0 ps at FF in both modes, clocks, electrical,
  LVS, equivalence, bench (16 runs at four lanes), gate-level runs (22 of 22),
  coverage (99.25% of lines, 97.71% of branches) and routing. Mutants caught 25
  of 30 against 26 (14 of 20 in control passed). The design check
  failed on the lane missing from the design file's macros and the crossings
  check on 52 paths from the scan inputs to the lanes' scan inputs; both are
  mended in commit 6fbdbad. Power and drop failed because the top's run began
  before the lane's had written its report, which they read. After the lane's
  PASS, a run of the top with `--only design,crossings,levels,power,ir`
  (top-rerun-1, commit 102a283) passed design, crossings and the levels check;
  power and drop stay open, because the locked power figures of the top name
  the lane's own memories, which the command requires to be macros of the top's
  layout (listed in `signoff/pending`). DRC found 25,542
  markers of rule M4.W.3 (an M4 vertical shape whose width is an even multiple
  of the minimum) on 527 of the die's 2,632 windows, first at (245.53, 342.87)
  um, at the north edge of lane 2, where the top's wires meet the lane's pins;
  the cause is not yet found, and the lane's own draw was clean.
- The project's flat timing of both routed levels passed: setup +8.2 ps at SS
  and hold +5.0 ps at FF in the functional mode, +529.7 ps and +5.0 ps in
  shift; the worst path between a lane and the hub keeps +43.6 ps (setup) and
  +34.8 ps (hold) (`make flat-timing` on the whole runs).
- The outline is an L with a box of 461.97 x 559.98 um and the notch corner
  at (277.18, 363.96) um, 222,472 um2. Its starting utilization is 55.1%
  against 62%: at 62% the contents of both levels (122,642 um2) would need an
  L of 197,809 um2, but four lanes of 107.73 um in the base, the 27.7 um
  channel that the 412 AXI4 pins need and the 20 um spine that routing needs
  set the box (specification, section Four-lane derivative).

**RTL freeze of release 2.0: commit 8667dca.** The derivative's RTL is the
released RTL with the branch of the define `BECRUX_RVB_LANES`; later RTL
changes need a reason from a report, a review finding or a failing test.
Releases 1.0 and 1.1 still rebuild to their checksums with it
(`make release-checksums`, 8 of 8 files in a clean clone of 2c4cc5b).

Open in release 2.0, each in `signoff/pending` where a check fails: the top's
starting utilization (55.1% against 62%, which four lanes in the base cannot
reach), the top's power and drop (the locked power figures of the top name the
lanes' own memories) and so the sum of both levels' drops, the top's DRC
(M4.W.3 at lane 2's north edge), five surviving mutants at the top, and one
clock pin of the top at 61.5 ps against 60 ps at TT. Weaknesses: the engine
bench takes 158 s at four lanes against the 40 s asked for; CI took 63 min
under load; the flat hold margin is 5.0 ps; a full output FIFO drops a push
in the cycle of the hub's pop, where release 1.0 kept it, and no bench case
aims at it; the hub's chains hold about 530 flops, the lanes' 800; the
placement-stage flat check fails on 267 constant nets that its estimate leaves
unannotated; trial routes of both levels ran before the specification's
section was reviewed; the combined `make signoff` with release 2.0 has not
run in one call.

**Release 1.1 (the 1.2 GHz grade) is commit f7dcd54 (tag release-1.1).**
`make signoff SIGNOFF_RELEASES=1.1` passed on it in a fresh clone: the
sign-off command's release run of the grade (grade-release-1) ended in
**SIGNOFF PASS** with `--release`, 30 checks passed and 4 had nothing to judge
(antenna rules, committed views, hardened blocks, project faults), and every
own check passed on its layout, the model check of its timing views among them
(run record 1.2 GHz speed grade, section Release 1.1). The same clone first
rebuilt release 1.0's netlist, final DEFs and GDS to their recorded checksums.
It was built at commit a4d8592 and moved forward to f7dcd54, which adds only
the grade's rows to the run record file. Later commits change documents,
records and a CI check of the design file. Its DRC judged 255 of 1,271 windows in each of four draws (the record run's,
the release run's and seeds 1 and 2), all clean. `signoff/pending` is empty.

The grade is a new implementation of the frozen RTL at 0.833 ns on the updated
kit, from synthesis on with the restricted libraries and the raised wire
capacitance, in `build/grade_1200` (`GRADE=1200`). It keeps release 1.0's
outline, pins and pin order, ports, macro places, supply grid and supply pins,
and writes the same abstract, byte for byte. The released kit-update layout,
timed at 0.833 ns as it stood, missed setup by 23.6 ps on 35 ends, all SRAM
inputs and register ends behind `frame_start` (`make grade-measure`). The new
implementation met timing on its first routed run (grade-1), whose pins the
placer had ordered anew; with the pins copied from release 1.0 it reads
+56.0 ps in the route check and +61.9 ps at sign-off (grade-2 and grade-3, run
record 1.2 GHz speed grade). Release 1.0 still rebuilds unchanged: `make release-checksums` rebuilds
its netlist, both final DEFs and both GDS to the sha256 recorded from a clean
checkout before the first change (`runs/release_1.0.sha256`), and CI runs it on
every landing.

**Release check of commit d896156.** `make signoff SIGNOFF_FLAGS="--release -j 12"`
ran on commit d896156 for all three configurations in one call, from a fresh
clone with an empty HOME and with the locked limits compared, and passed in
274 min 45 s. The frozen block ended in **SIGNOFF PASS** with 29 checks passed
(setup +31.5 ps, hold +9.6 ps, 92.417 mW), the kit-update ECO in **SIGNOFF
PASS** with 30 (setup +18.8 ps, hold +9.9 ps, 92.802 mW) and the 1.2 GHz grade
in **SIGNOFF PASS** with 30 (setup +61.9 ps, hold +8.9 ps, 96.689 mW). Every
own check passed on all three layouts, and the worst figure of the model check
was 1.1 ps. These figures equal the ones in the table below.

**Release 1.0 is commit dbe9d68.** `make signoff` passed on it in a fresh
clone: the sign-off command's release run of the frozen block (release-2)
and of the kit-update ECO (eco-release-1) both ended in **SIGNOFF PASS** with
`--release`, and every own check passed on both layouts (run record Frozen
release and kit-update ECO, section Release 1.0). The frozen run passed 29
checks, with 5 that had nothing to judge (no frozen items, antenna rules,
committed views, hardened blocks or project faults). The ECO run passed 30,
its frozen check among them, with 4 that had nothing to judge. The clone was
built at commit ff556b2 and moved forward to dbe9d68, which adds only the ECO's
rows to the run record file, before `make signoff` ran. `signoff/pending` is
empty.

The DRC check judged 255 of the die's 1,271 windows in each of three draws on
each layout (the release run's own and seeds 1 and 2), all clean. The ECO
added 568 buffers and moved, resized or removed no frozen cell (eco-5; the
same layout was rebuilt in every later run). The hand-off views of both
releases build with `make handoff`, and their timing models agree with flat
timing at a small top to within 1.1 ps (`make model-check`, in the same
`make signoff`).

Known weaknesses, of both releases where they still stand: five mutants of the
current draw survive (25, 29, 96, 99 and 110; test plan, section Mutation
check), DRC runs on sampled windows only, and SRAM timing, power and IR rest on
typical-only views and the specification's estimates. With the macros' own
delays scaled to the kit's corner spread, the grade's microcode SRAM inputs
would miss setup by 33.5 ps on 21 ends (`make grade-timing-sram`, an estimate
outside the specification's constraints; release 1.0 has less margin on the
same paths). Release 1.0's setup margin fell from +69.3 to +31.5 ps with the
RTL change and to +18.8 ps with the kit update. The bench check takes longer
than the 40 s asked for: 49.5 s in the ECO's release run, 38.5 s in the frozen
one, and 48 s in the grade's record run; the bench is locked, and the cause
was not looked into. The limits in the integration notes (section Known
limits) stand for both releases. Figures below name the run that made them.

The SLVT figure of the frozen release was the placed design's (5.04%), because
`make vt-share` read the detail-placement DEF. It now reads the final layout,
as the ECO's and the grade's checks do, and gives 4.54% on the frozen final
layout (rebuilt at commit 7acb40f and equal by checksum to release 1.0's).

**RTL freeze: commit 9bd1a0c.** It moved from commit 26c0703 for the
frame-alignment fix of the line engine (bench run `frame_align`, which failed
before it). Later RTL changes need a reason from a report, a review finding or
a failing test, named in the commit message. The ECO leaves the RTL and the
frozen flow as they are.

| target | specification | frozen release (1.0) | kit-update ECO (1.0) | 1.2 GHz grade (1.1) | four-lane derivative (2.0, open) |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.868 ns (1.0) or 0.833 ns (1.1), 26 ps uncertainty | +31.5 ps at 0.868 ns, worst path into an SRAM (typical-only view) (release-2) | +18.8 ps at 0.868 ns with the raised capacitance, between two SRAMs (eco-release-1) | +61.9 ps at 0.833 ns with the raised capacitance, between two microcode SRAMs (typical-only view) (grade-release-1) | lane +29.5 ps (lane-whole-2), top +48.4 ps (top-whole-1) at 0.868 ns; flat +8.2 ps (`make flat-timing`) |
| hold at FF, 8 ps uncertainty | met | +9.6 ps, func and shift (release-2) | +9.9 ps, func and shift (eco-release-1) | +8.9 ps, func and shift (grade-release-1) | lane +9.6 ps (lane-whole-2), top +10.0 ps (top-whole-1), flat +5.0 ps, func and shift |
| fabric and register clocks | 1.0 and 5.0 ns | met, in the WNS above (release-2) | met, in the WNS above (eco-release-1) | met, in the WNS above (grade-release-1) | met, in the top's WNS (top-whole-1) |
| crossing bound | one core period | 0.868 ns, met (release-2) | met (eco-release-1) | 0.833 ns, met (grade-release-1) | 0.868 ns, met (top-whole-1) |
| throughput | 24,000 slots a lane a frame | 24,000 at 48 kHz (`bench_lane_slots_per_frame`, release-2) | 24,000 (eco-release-1) | 24,000 at 50 kHz, bench at 0.833 ns (grade-release-1) | 24,000 in every lane (`bench_lane_slots_per_frame`, engine bench at four lanes and lane bench, lane-whole-2, top-whole-1) |
| lanes | 2 to 5 | 2, set by the first synthesis | 2 | 2 | 4 |
| instances | about 85,000 | 99,948 synthesized cells (99,625 logic, 28,725 registers) and 20 macros; 120,576 placed (release-2) | 568 cells added, none removed, resized or moved (eco-5); 121,144 placed (eco-release-1) | 100,441 synthesized cells and 20 macros; 121,030 placed (grade-release-1) | lane 32,784 synthesized cells and 8 macros, hub 49,406 and 4 macros: 180,542 cells and 36 macros in all |
| withdrawn cells | none after the ECO | none in the frozen netlist | none (own check, eco-5) | none (own check, `make signoff`, grade-release-1) | none in either level's final netlist (own check) |
| outline | L, notch 40% x 35% at the northeast, 62% starting utilization | box 304.884 x 401.490 um, notch corner (182.952, 261.090) um, die-area goal 122,409 um2 met, starting utilization 62.0% (floorplan check) | as frozen (frozen check) | as frozen (frozen check, grade-release-1); starting utilization 62.01% recorded (floorplan check) | L, box 461.97 x 559.98 um, notch corner (277.18, 363.96) um; starting utilization 55.1% against 62%, missed (floorplan check, listed) |
| pins | streams and register port west, AXI4 south, none on the notch | met (floorplan check) | as frozen, with pin order (frozen check) | as frozen, with pin order and ports (frozen check, grade-release-1) | met at the top (floorplan check); the lane's on its north edge |
| layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 0 router violations (release-2) | 0 router violations (eco-release-1) | 0 router violations (grade-release-1) | 0 router violations at both levels |
| SLVT share | at most 28% of cells | 4.54% of the final layout (own check at 7acb40f; 5.04% was the placed design's) | 4.84% (own check) | 8.49% of the final layout (own check, `make signoff`, grade-release-1) | 7.10% of every instance, each lane counted four times (own check) |
| static IR drop | 3% per rail | 0.37% VDD, 0.49% VSS at TT, static, from the bump points (release-2) | 0.37% VDD, 0.49% VSS (eco-release-1) | 0.42% VDD, 0.52% VSS (grade-release-1) | lane 0.16% VDD, 0.23% VSS (lane-whole-2); the top's drop and the sum per rail not measured (top-rerun-1, listed) |
| power | reported | 92.4 mW at TT on the workload run, 64.2 mW of it the SRAM estimates (release-2) | 92.8 mW, 64.3 mW of it the SRAM estimates (eco-release-1) | 96.7 mW, 67.0 mW of it the SRAM estimates at 1.2 GHz (grade-release-1) | lane 41.4 mW at TT on its workload, 27.2 mW of it the SRAM estimates (lane-whole-2); the top's not measured (top-rerun-1, listed) |
| clock slew at every clock pin | 60 ps at TT | 50.8 ps (own check) | 55.6 ps (own check, raised capacitance) | 52.6 ps (own check, raised capacitance, `make signoff`, grade-release-1) | lane 55.3 ps; top 61.5 ps at cache bank 3's clock pin at TT, over 60 ps (own check, listed) |
| full scan | every functional flop | 28,719 flops in 36 chains; shift simulation on the final netlist passes | passes on the ECO netlist | 28,719 flops in 36 chains; passes on the final netlist (`make signoff`, grade-release-1) | 76 chains (24 hub, 13 per lane of 800 flops); shift simulation through all with four copies of the lane netlist passes |
| macros, power grid and supply pins | as frozen after the ECO | recorded | as frozen (own checks) | macros in their 1.0 places; grid and supply pins as frozen (own check, `make signoff`, grade-release-1) | no ECO; the top's M8 straps meet each lane's M7 pins at 4 + 10 i um |
| equivalence | final netlist equal to the RTL | equivalent (release-2, own check) | equivalent (sign-off equiv and rtl checks, eco-release-1) | equivalent (sign-off equiv and rtl checks, grade-release-1; own check, `make signoff`, grade-release-1) | both levels' routed netlists equivalent (own check; sign-off equiv at both levels) |
| coverage | 90% of lines and branches | 99.23% of lines, 97.34% of branches (release-2) | the same (eco-release-1) | the same (grade-release-1) | lane 100% of lines, 98.95% of branches (lane-whole-2); top 99.25% and 97.71% (top-whole-1) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 in control; each of the five survivors argued unreachable at the ports, with probe counts, not proofs (release-2) | the same draw and survivors (eco-release-1) | the same draw and survivors (grade-release-1) | lane 27 of 30, 17 of 20 (lane-whole-2); top 25 of 30 (fails, listed) and 14 of 20 in control (top-whole-1) |
| DRC | clean | 255 of 1,271 windows in each of three draws (release-2 and seeds 1, 2) | the same (eco-release-1 and seeds 1, 2) | 255 of 1,271 windows in each of four draws (grade-record, grade-release-1 and seeds 1, 2) | lane clean on 77 of 385 windows (lane-whole-2); top fails rule M4.W.3 with 25,542 markers on 527 of 2,632 windows (top-whole-1), listed |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (release-2, `make signoff` at dbe9d68; also release-1) | SIGNOFF PASS with `--release` (eco-release-1, the same `make signoff`) | SIGNOFF PASS with `--release` (grade-release-1, `make signoff SIGNOFF_RELEASES=1.1` at f7dcd54) | lane SIGNOFF PASS (lane-whole-2), top SIGNOFF FAIL (top-whole-1); not signed off |

## Building and testing

The test command that CI runs is `make -j 3 --output-sync=target test`
(`.ci/run`). It runs, side by side, the sign-off command on the front end
(lock, design, bench, mutants and coverage), the long bench runs in the
simulator, and synthesis with the flow at full size through detailed routing;
then the sign-off early check on the placed design, the floorplan and scan
check, the routed design's check against `signoff/pending` (router violations,
unrouted nets, unconstrained endpoints, supply pins on no supply net, illegal
macros, setup and hold with extracted wires), the frozen power grid and supply
pins, the equivalence of the routed netlist with the RTL, and then the
kit-update ECO on the final layout with its own route check (restricted
libraries, raised capacitance) and the withdrawn-cell check. It compares the
release 1.0 netlist, final DEFs and GDS with their recorded sha256
(`make release-checksums`). Last it builds the 1.2 GHz grade through detailed
routing with the same early, floorplan, route, power grid and equivalence
checks, and runs the grade's design and bench checks, so that the bench runs at
0.833 ns (`make grade-ci`). For release 2.0 it builds the lane and then the
top through detailed routing, each with its route check and early check (the
lane with its floorplan check too), and runs the design and bench checks of
both configurations (`make derivative-ci`), and it compares release 1.1's
netlist, final DEF and GDS with `runs/release_1.1.sha256` as well. `.ci/run` passed from a clean clone of commit 5390fbc
with an empty HOME in 63 min 20 s, with two whole sign-off runs of release 2.0
beside it all the time, over the 40 minutes aimed at; its time on a quiet
machine was not measured with release 2.0 (later commits change documents,
records and the pending list). At commit 559024b it had failed only the top's
design check (32 min 21 s, also under load), mended in commit 6fbdbad.
From a clean clone of commit 48d76ae with an empty HOME,
`.ci/run` passed in 20 min 36 s on an otherwise quiet machine of 15 cores
(29 min 55 s for commit 34963cf with the grade's release run and two DRC runs
beside it; release 1.0's CI took 20 min 43 s). Later commits change only
documents and records. Its route checks read setup +24.8 ps and hold +8.7 ps on
the frozen layout, +11.4 ps and +10.1 ps on the ECO and +56.0 ps and +9.0 ps on
the grade, with 0 router violations, both routed netlists were equivalent to
the RTL, the release 1.0 checksums matched, and the grade's bench passed at
0.833 ns.

`make signoff` builds everything from a clean checkout to the GDS and runs, for
each release in `SIGNOFF_RELEASES` (default `1.0 1.1 2.0`), the sign-off command at
the release bars with every own check: for 1.0 the frozen block and then the
ECO, for 1.1 the grade (with the withdrawn-cell check), for 2.0 the lane's whole
run and then the top's, with the own checks across both levels
(`make checks4`). Release 2.0's runs are whole runs without the release bars
(`SIGNOFF_FLAGS_2_0`, default `-j 8`) until it is signed off. The combined
`make signoff` with release 2.0 has not run in one call. It ends with the
hand-off views and their model check. All three configurations take several
hours: with `SIGNOFF_FLAGS="--release -j 10"`, release 1.0 took 2 h 24 min on
the machine alone, about 70 minutes for each release run, and release 1.1
alone 75 min 52 s with its GDS built beforehand. `make handoff` writes the views of all three layouts.
Other targets:

| target | what it does |
|---|---|
| `make tech` | derives the run-time libraries and macro views under `build/tech` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan through detailed placement into `build/flow` |
| `make route` | clock trees through detailed routing |
| `make route-check` | the routed design's figures against `signoff/pending` |
| `make bench-long` | the bench runs beyond the sign-off budget (`cases`, `external`, `axi_reset`) |
| `make early` | sign-off early check on the placed design |
| `make floorplan-check` | floorplan and scan targets on the placed design |
| `make vt-share` | SLVT share of the final layout |
| `make reset-x-rtl`, `make reset-x-netlist` | four-state reset simulation |
| `make scan-shift` | shift simulation through every chain |
| `make equiv-synth`, `make equiv` | equivalence of the netlists with the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the line cache (needs the Debian package rumur) |
| `make bench-4state` | every bench run in the four-state simulator |
| `make power-grid`, `make freeze-power-grid` | the routed layout's supply wiring against the frozen record, and writing that record |
| `make gds`, `make final-picture` | fill, final netlist and GDS, and the picture of the final layout |
| `make handoff` | hand-off views of the frozen release, the ECO and the 1.2 GHz grade: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session each), netlist, SDC of both modes |
| `make eco`, `make eco-check` | the kit-update ECO on the frozen final layout, and its own checks (withdrawn cells, macros, power grid, SLVT share, clock slew) |
| `make eco-ci`, `make eco-route-check` | the ECO with its route check and withdrawn-cell check, as CI runs them |
| `make kit-update-record`, `make kit-update-timing` | the derived libraries and rules beside the kit's, and a layout's timing under both sets of rules |
| `make clock-slew` | slew at every clock pin in both modes at SS, TT and FF |
| `make model-check` | the timing models of all three layouts against flat timing of the block at a small top, at SS, TT and FF |
| `make signoff` | from a clean checkout: the configurations of the releases in `SIGNOFF_RELEASES` at the release bars and every own check, then the hand-off views and their model check |
| `make GRADE=1200 TARGET` | any flow or check target for the 1.2 GHz grade, in `build/grade_1200` |
| `make release-checksums` | rebuilds release 1.0's netlist, final DEFs and GDS and release 1.1's netlist, final DEF and GDS, and compares them with `runs/release_1.0.sha256` and `runs/release_1.1.sha256` |
| `make grade-ci` | the grade's flow through detailed routing with its checks, and its design and bench checks at 0.833 ns |
| `make grade-measure`, `make grade-timing`, `make grade-timing-sram` | the released kit-update layout and the grade's final layout at 0.833 ns by path group, and the grade with the SRAMs at the kit's corner spread |
| `make withdrawn` | no withdrawn cell in a final netlist |
| `make design-files` | rewrites `design_1200.json` from `design.json` at 0.833 ns |
| `make LEVEL=rvb_lane TARGET`, `make LEVEL=becrux_rvb4 TARGET` | any flow or check target for release 2.0's lane or top, in `build/rvb_lane` or `build/becrux_rvb4` (the lane's hand-off views first: `make LEVEL=rvb_lane gds handoff`) |
| `make derivative-ci` | both levels through detailed routing with their checks, and both configurations' design and bench checks |
| `make signoff-2.0` | release 2.0: both levels to GDS, the lane's whole run, the top's, and `make checks4` |
| `make checks4` | own checks across both levels: `flat-timing`, `ir-sum`, `vt-share4`, `floorplan-check4`, `clock-slew4`, `scan-shift4`, `reset-x4-rtl`, `reset-x4-netlist`, `equiv4`, `withdrawn4` (and `flat-timing-placed` on the placed levels) |

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (for pictures), Verilator, KLayout and Python 3
with pytest. `build/` may be a link to a folder elsewhere.

Own checks stand where the sign-off command measures nothing: the SLVT share,
the floorplan, pins and scan chains, the routed design against the open items,
the frozen power grid and supply pins, the clock slew at every clock pin, the
scan shift and four-state reset simulations, the release 1.0 checksums and the
grade's design file. Each was seen to fail on a bad input: those under
`tests/cases/bad_inputs` (the floorplan check on `tests/cases/floorplan_bad`),
and for the checksums and the design file the cases in run record 1.2 GHz
speed grade and in the commit that added the design-file check. The outline,
pins, pin order and placement that the kit-update ECO must keep, and the
outline, pins, pin order and ports that the grade keeps, are for the sign-off
command's frozen check; it compares no supply wiring and no macro by itself, so
the power grid, the supply pins and the macros have own checks, as have the
withdrawn cells.
