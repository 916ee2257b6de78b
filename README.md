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

![Routed layout, route-8](runs/layout.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the test
plan in `doc/verification.rst` and the design review in
`doc/design_review.rst`. The runs are recorded in `runs/`, and the tools and
their versions in `tools/README.rst`.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow run at full size through a clean detailed route and a GDS, with setup
met at SS and hold at FF after extraction, but the whole sign-off run,
coverage, DRC and LVS, the hand-off views and the RTL freeze are not done yet,
and the mutation check and the rest of sign-off have not been run whole. Open items stand in
`signoff/pending`, with their figures. Figures below name the record in
`runs/` that holds them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 0.868 ns, 26 ps uncertainty | +61.5 ps WNS, extracted; +14.8 ps after the lost-write counter fix was synthesized again | Clean route, route-8; runs table, commit 7fd46d8 |
| hold at FF, 8 ps uncertainty | met | +10.0 ps (func), +8.5 ps (shift) | Clean route, route-8 |
| fabric and register clocks | 1.0 and 5.0 ns | met (in the WNS above) | Clean route, route-8 |
| sign-off slack and electrical checks | pass | slack 39 of 39, electrical 13 of 13 (those checks alone) | Clean route, route-8 |
| throughput | 24,000 slots a lane a frame | 24,000 (`bench_lane_slots_per_frame`) | sign-off bench |
| lanes | 2 to 5 | 2, set by the first synthesis | Synthesis with the line cache |
| instances | about 85,000 | 99,235 at synthesis (99,215 cells and 20 macros) | commit 672cfc2 |
| outline | L, notch 40% x 35% at the northeast, 62% starting utilization | L of 62% starting utilization from the measured cell area | Clean route |
| pins | streams and register port west, AXI4 south, none on the notch | met (floorplan check) | Clean route |
| layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7, 0 router violations | Clean route |
| SLVT share | at most 28% of cells | 4.7% after placement | First placements |
| static IR drop | 3% per rail | 1.2% VDD, 1.7% VSS (placement estimate on the first grid; not run on the final grid) | First placements |
| full scan | every functional flop | 36 chains; shift simulation passes | First placements |
| equivalence | routed netlist equal to the RTL | equivalent | CI run of commit 0bfb9a5 |
| mutants | 85% of 30, 70% of 20 in control | passed (sign-off mutation check) | run of the testbench commit from a clean worktree |
| sign-off | SIGNOFF PASS | lock, design, bench and the early check pass; the whole run not yet done | |

## Building and testing

`make test` is the test command that CI runs. It runs the sign-off command on
the front end (lock, design, bench and mutants), the long bench runs in the
simulator, synthesis and the flow at full size through detailed routing, the
sign-off early check on the placed design, the floorplan and scan check, the
routed design's check against `signoff/pending` (router violations, unrouted
nets, unconstrained endpoints, setup and hold with extracted wires) and the
equivalence of the routed netlist with the RTL. From a clean checkout of
commit 0bfb9a5 with an empty HOME it passed in 52 minutes on this machine's 15
cores, 18 of them in the mutation check and 17 in building the long bench runs;
its route check read setup +61.7 ps and hold +10.0 ps with extracted wires and
0 router violations.
Other targets:

| target | what it does |
|---|---|
| `make tech` | derives the run-time libraries and macro views under `build/tech` |
| `make synth` | synthesis into `build/synth` |
| `make place` | floorplan through detailed placement into `build/flow` |
| `make route` | clock trees through detailed routing |
| `make route-check` | the routed design's figures against `signoff/pending` |
| `make bench-long` | the bench runs beyond the sign-off budget |
| `make early` | sign-off early check on the placed design |
| `make floorplan-check` | floorplan and scan targets on the placed design |
| `make vt-share` | SLVT share of the placed design |
| `make reset-x-rtl`, `make reset-x-netlist` | four-state reset simulation |
| `make scan-shift` | shift simulation through every chain |
| `make equiv-synth`, `make equiv` | equivalence of the netlists with the RTL |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model` | the Murphi models of the line cache (needs the Debian package rumur) |
| `make signoff` | the whole sign-off run and the own checks on the final layout |

The project needs the sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD (for pictures), Verilator, KLayout and Python 3
with pytest. `build/` may be a link to a folder elsewhere.
