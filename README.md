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
database.

![Final layout of the frozen release](runs/layout.png)

The specification is `doc/plan.rst` (its section Kit update gives the ECO),
the ports and registers are in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, the test plan in `doc/verification.rst` and the design
review in `doc/design_review.rst`. The runs are recorded in `runs/`, and the
tools and their versions in `tools/README.rst`.

## Status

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

Known weaknesses: five mutants of the current draw survive (25, 29, 96, 99 and
110; test plan, section Mutation check), DRC runs on sampled windows only, SRAM
timing, power and IR rest on typical-only views and the specification's
estimates, the setup margin fell from +69.3 to +31.5 ps with the RTL change
and to +18.8 ps with the kit update, the bench check took 49.5 s in the ECO's
release run against the 40 s asked for (38.5 s in the frozen one), and the
limits in the integration notes (section Known limits). Figures below name the
run that made them.

**RTL freeze: commit 9bd1a0c.** It moved from commit 26c0703 for the
frame-alignment fix of the line engine (bench run `frame_align`, which failed
before it). Later RTL changes need a reason from a report, a review finding or
a failing test, named in the commit message. The ECO leaves the RTL and the
frozen flow as they are.

| target | specification | frozen release | kit-update ECO |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.868 ns, 26 ps uncertainty | +31.5 ps, worst path into an SRAM (typical-only view) (release-2) | +18.8 ps with the raised capacitance, between two SRAMs (eco-release-1) |
| hold at FF, 8 ps uncertainty | met | +9.6 ps, func and shift (release-2) | +9.9 ps, func and shift (eco-release-1) |
| fabric and register clocks | 1.0 and 5.0 ns | met, in the WNS above (release-2) | met, in the WNS above (eco-release-1) |
| throughput | 24,000 slots a lane a frame | 24,000 (`bench_lane_slots_per_frame`, release-2) | 24,000 (eco-release-1) |
| lanes | 2 to 5 | 2, set by the first synthesis | 2 |
| instances | about 85,000 | 99,948 synthesized cells (99,625 logic, 28,725 registers) and 20 macros; 120,576 placed (release-2) | 568 cells added, none removed, resized or moved (eco-5); 121,144 placed (eco-release-1) |
| withdrawn cells | none after the ECO | none in the frozen netlist | none (own check, eco-5) |
| outline | L, notch 40% x 35% at the northeast, 62% starting utilization | box 304.884 x 401.490 um, notch corner (182.952, 261.090) um, die-area goal 122,409 um2 met, starting utilization 62.0% (floorplan check) | as frozen (frozen check) |
| pins | streams and register port west, AXI4 south, none on the notch | met (floorplan check) | as frozen, with pin order (frozen check) |
| layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 0 router violations (release-2) | 0 router violations (eco-release-1) |
| SLVT share | at most 28% of cells | 5.04% (own check) | 4.84% (own check) |
| static IR drop | 3% per rail | 0.37% VDD, 0.49% VSS at TT, static, from the bump points (release-2) | 0.37% VDD, 0.49% VSS (eco-release-1) |
| power | reported | 92.4 mW at TT on the workload run, 64.2 mW of it the SRAM estimates (release-2) | 92.8 mW, 64.3 mW of it the SRAM estimates (eco-release-1) |
| clock slew at every clock pin | 60 ps at TT | 50.8 ps (own check) | 55.6 ps (own check, raised capacitance) |
| full scan | every functional flop | 28,719 flops in 36 chains; shift simulation on the final netlist passes | passes on the ECO netlist |
| macros and power grid | as frozen after the ECO | recorded | as frozen (own checks) |
| equivalence | final netlist equal to the RTL | equivalent (release-2, own check) | equivalent (sign-off equiv and rtl checks, eco-release-1) |
| coverage | 90% of lines and branches | 99.23% of lines, 97.34% of branches (release-2) | the same (eco-release-1) |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 in control; each of the five survivors argued unreachable at the ports, with probe counts, not proofs (release-2) | the same draw and survivors (eco-release-1) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (release-2, `make signoff` at dbe9d68; also release-1) | SIGNOFF PASS with `--release` (eco-release-1, the same `make signoff`) |

## Building and testing

The test command that CI runs is `make -j 3 --output-sync=target test`
(`.ci/run`). It runs, side by side, the sign-off command on the front end
(lock, design, bench, mutants and coverage), the long bench runs in the
simulator, and synthesis with the flow at full size through detailed routing;
then the sign-off early check on the placed design, the floorplan and scan
check, the routed design's check against `signoff/pending` (router violations,
unrouted nets, unconstrained endpoints, supply pins on no supply net, illegal
macros, setup and hold with extracted wires), the frozen power grid, the
equivalence of the routed netlist with the RTL, and then the kit-update ECO on
the final layout with its own route check (restricted libraries, raised
capacitance) and the withdrawn-cell check. From a clean clone of commit 0468591
with an empty HOME, `.ci/run` passed in 20 min 43 s on an otherwise quiet
machine of 15 cores (26 min 14 s for commit 32ab7b0 with two sign-off runs
beside it). Its route check read setup +24.8 ps and hold +8.7 ps, the ECO's
+11.4 ps and +10.1 ps, with 0 router violations, the routed netlist was
equivalent to the RTL, and the layout equalled the one the release run judged.

`make signoff` builds everything from a clean checkout to the GDS, runs the
sign-off command on the frozen block at the release bars with every own
check, then the ECO, its sign-off at the release bars and its own checks, and
last the hand-off views and their model check. With `SIGNOFF_FLAGS="--release
-j 10"` it took 2 h 24 min on the machine alone (release 1.0), about 70 minutes
for each release run. `make handoff` writes the views of both releases in about
90 s.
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
| `make handoff` | hand-off views of the frozen release and of the ECO: GDS, LEF, Liberty and SPEF at SS, TT and FF (one session each), netlist, SDC of both modes |
| `make eco`, `make eco-check` | the kit-update ECO on the frozen final layout, and its own checks (withdrawn cells, macros, power grid, SLVT share, clock slew) |
| `make eco-ci`, `make eco-route-check` | the ECO with its route check and withdrawn-cell check, as CI runs them |
| `make kit-update-record`, `make kit-update-timing` | the derived libraries and rules beside the kit's, and a layout's timing under both sets of rules |
| `make clock-slew` | slew at every clock pin in both modes at SS, TT and FF |
| `make model-check` | both releases' timing models against flat timing of the block at a small top, at SS, TT and FF |
| `make signoff` | from a clean checkout: both configurations at the release bars and every own check, frozen block and ECO |

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (for pictures), Verilator, KLayout and Python 3
with pytest. `build/` may be a link to a folder elsewhere.

Own checks stand where the sign-off command measures nothing: the SLVT share,
the floorplan, pins and scan chains, the routed design against the open items,
the frozen power grid, the clock slew at every clock pin, the scan shift and
four-state reset simulations. Each was seen to fail on the inputs under
`tests/cases/bad_inputs` (the floorplan check on `tests/cases/floorplan_bad`). The outline, pins, pin order and placement that the
kit-update ECO must keep are for the sign-off command's frozen check; it
compares no supply wiring and no macro by itself, so the power grid and the
macros have own checks, as have the withdrawn cells.
