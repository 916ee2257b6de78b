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
settings. The design has 20 SRAM macros and about 99,000 synthesized cells.

![Final layout, whole-3](runs/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the test
plan in `doc/verification.rst` and the design review in
`doc/design_review.rst`. The runs are recorded in `runs/`, and the tools and
their versions in `tools/README.rst`.

## Status

The whole sign-off run on the final layout of commit 0b51190 (run whole-3,
record Whole sign-off) ended in **SIGNOFF PASS**: 28 checks passed and 5 had
nothing to judge (no frozen items, antenna rules, hardened blocks or project
faults; the record was written by that run). `signoff/pending` is empty. No
`--release` run has been made, and the move to the late kit update by ECO is
still to come. Known weaknesses: seven surviving mutants (test plan, section
Mutation check), DRC run on 255 of 1,271 windows as the sign-off command
chooses, SRAM timing and power from typical-only views and estimates, and the
limits in the integration notes (section Known limits). Figures below name the
record in `runs/` that holds them.

**RTL freeze: commit 26c0703.** From then on an RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.868 ns, 26 ps uncertainty | +69.3 ps WNS, extracted (worst path into an SRAM, whose view is typical only) | whole-3 |
| hold at FF, 8 ps uncertainty | met | +7.6 ps (func and shift) | whole-3 |
| fabric and register clocks | 1.0 and 5.0 ns | met (in the WNS above) | whole-3 |
| throughput | 24,000 slots a lane a frame | 24,000 (`bench_lane_slots_per_frame`) | whole-3 |
| lanes | 2 to 5 | 2, set by the first synthesis | Synthesis with the line cache |
| instances | about 85,000 | 99,758 synthesized cells (99,459 logic, 28,725 registers) and 20 macros; 119,750 placed with taps and fill | whole-3 |
| outline | L, notch 40% x 35% at the northeast, 62% starting utilization | box 304.884 x 401.490 um, notch corner (182.952, 261.090) um, L area 105,289 um2, starting utilization 61.97%, placed 64.8%; frozen from commit 10de882 | whole-3, floorplan check |
| pins | streams and register port west, AXI4 south, none on the notch | met (floorplan check) | whole-3 |
| layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 0 router violations | whole-3 |
| SLVT share | at most 28% of cells | 5.42% | whole-3 (own check) |
| static IR drop | 3% per rail | 0.37% VDD, 0.49% VSS at TT, static, from the bump points | whole-3 |
| power | reported | 91.7 mW at TT on the workload run, 64.2 mW of it the SRAM estimates | whole-3 |
| full scan | every functional flop | 28,719 flops in 36 chains; shift simulation on the final netlist passes | whole-3 (own check) |
| equivalence | final netlist equal to the RTL | equivalent (sign-off and own check) | whole-3 |
| coverage | 90% of lines and branches | 99.23% of lines, 97.34% of branches | whole-3 |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 in control; seven survivors listed in the test plan | whole-3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (not a release run) | whole-3 |

## Building and testing

The test command that CI runs is `make -j 3 --output-sync=target test`
(`.ci/run`). It runs, side by side, the sign-off command on the front end
(lock, design, bench, mutants and coverage), the long bench runs in the
simulator, and synthesis with the flow at full size through detailed routing;
then the sign-off early check on the placed design, the floorplan and scan
check, the routed design's check against `signoff/pending` (router violations,
unrouted nets, unconstrained endpoints, supply pins on no supply net, illegal
macros, setup and hold with extracted wires), the frozen power grid, and the
equivalence of the routed netlist with the RTL. From a clean clone of commit
bfbd26a with an empty HOME, `.ci/run` passed in 19 min 11 s on this machine's
15 cores (17 min 52 s for commit 928104d); the front-end checks with mutants
take nearly all of it, and the long bench runs and the flow run beside them. Its route check read setup
+63.9 ps and hold +8.6 ps with extracted wires, 0 router violations, and the
routed netlist was equivalent to the RTL.

`make signoff` builds everything from a clean checkout to the GDS, runs the
whole sign-off command and then the own checks; the whole run took 73 minutes
at 8 jobs (run whole-3).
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
| `make vt-share` | SLVT share of the placed design |
| `make reset-x-rtl`, `make reset-x-netlist` | four-state reset simulation |
| `make scan-shift` | shift simulation through every chain |
| `make equiv-synth`, `make equiv` | equivalence of the netlists with the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the line cache (needs the Debian package rumur) |
| `make bench-4state` | every bench run in the four-state simulator |
| `make power-grid`, `make freeze-power-grid` | the routed layout's supply wiring against the frozen record, and writing that record |
| `make gds`, `make final-picture` | fill, final netlist and GDS, and the picture of the final layout |
| `make handoff` | hand-off views: GDS, LEF, Liberty at SS, TT and FF (one session each), netlist, SPEF, SDC |
| `make clock-slew` | slew at every clock pin in both modes at SS, TT and FF |
| `make signoff` | from a clean checkout to GDS, then the whole sign-off run and the own checks on the final layout |

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (for pictures), Verilator, KLayout and Python 3
with pytest. `build/` may be a link to a folder elsewhere.

Own checks stand where the sign-off command measures nothing: the SLVT share,
the floorplan, pins and scan chains, the routed design against the open items,
the frozen power grid, the clock slew at every clock pin, the scan shift and
four-state reset simulations. Each was seen to fail on the inputs under
`tests/cases/bad_inputs` (the floorplan check on `tests/cases/floorplan_bad`). The outline, pins and macro placements that the
kit-update ECO must keep are for the sign-off command's frozen check; it
compares no supply wiring, so the power grid has the own check.
