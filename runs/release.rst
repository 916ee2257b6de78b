Frozen release and kit-update ECO
=================================

The RTL changed once after the first freeze, for the frame alignment of the
line engine (commit 9bd1a0c, test plan, section Frame alignment run). The bench
gained the runs ``frame_align`` and ``stream_taps`` and the port reset check,
which changed no RTL. The flow rebuilt the layout from that RTL, with the
frozen outline, through the GDS in 4 min 53 s at 4 threads. Synthesis gave
99,948 cells (99,625 logic, 28,725 registers), and 120,576 were placed with
taps and buffers.

Setup margin
------------

Sign-off read setup +31.5 ps at SS on this layout, against +69.3 ps on
whole-3, and the route check +24.8 ps. The change follows from the new
synthesis, since the line engine's change is two lines. The worst paths now end
at SRAM macros, whose views are typical only and carry the 10% derate::

    +31.5 ps  g_lane[0].u_lane.u_sequencer.next_context[1] to the microcode macro u_code_1
    +32.1 ps  u_line_cache.u_line_engine.entry_write[2] to the cache bank 1 macro
    +33.1 ps  u_line_cache.u_line_engine.entry_write[2] to the cache bank 3 macro

The clock tree's repair stopped at +2.7 ps in its own estimate, short of its
45 ps target, and routing with extraction gave back the rest. No flow setting
was changed for this, because the targets are met and the flow is frozen. The
kit-update ECO spends part of the margin (section ECO below).

Record and DRC
--------------

The release bars compare the figures with ``runs/signoff.csv``, and the
command refuses ``--record`` together with ``--release``. The record was
therefore written by a run of the checks that give the figures (size,
placement, routing, power, slack, constrained, exceptions, sdc, goals), 47
minutes at 7 jobs. Its ``goals`` item failed only because the bench was left
out of that run, so ``bench_lane_slots_per_frame`` was not measured there; the
bench gives it in the release run.

The DRC check judges 255 of the die's 1,271 windows of 10 um, drawn by the
seed. On this layout it passed with seeds 1 and 2 (``--only drc --seed N``,
each with its own ``--out``, 34 minutes at 4 jobs), and in the release run
with its own draw. Three draws of 255 windows were judged in all; how far the
draws overlap was not measured. Every marker lay in the 17 rules that stock
blocks break too (about 372,000 in each draw), which the command does not
judge.

Release run of the frozen block (release-1)
-------------------------------------------

``signoff run signoff/becrux_rvb.toml --release -j 7`` on the final layout
of commit 8404bf3 (RTL 9bd1a0c), 98 minutes, beside CI and the ECO's whole run::

    PASS  slack        39 of 39 items passed, 1588 s
    PASS  gatesim      20 of 20 items passed, 4605 s
    PASS  drc          3 of 3 items passed, 5284 s
            note: the deck ran on 255 of the die's 1271 windows; --seed draws others
            note: 378906 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5851 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lane_slots_per_frame=24000 synth_cells=99948 die_area_um2=1.2241e+05 core_area_um2=80447
             cell_area_um2=20399 wire_length_um=1.059e+06 power_mw=92.417 period_ns=0.868 setup_slack_ns=0.031501
             hold_slack_ns=0.009594 timed_endpoints=1.1964e+05 exceptions=33 excepted_endpoints=1493 max_delays_ns=0.868
    SIGNOFF PASS becrux_rvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other figures of the run: IR drop 0.37% on ``VDD`` and 0.49% on ``VSS``
(static, from the bump points, at the workload's power of 92.4 mW, 64.2 mW of
it the SRAM estimates), coverage 99.23% of lines and 97.34% of branches,
mutants 28 of 30 and 17 of 20 in control logic (survivors 25, 29, 96, 99 and
110, test plan, section Mutation check), gate-level runs 20 of 20 (ten runs on
the synthesized and on the final netlist, each from three random starts and
from all ones), LVS traced (the kit has no LVS deck). The bench runs took 43 s
together in one bench check on the loaded machine, over the 40 s that the
command asks for; they took 36.5 s on a quiet one.

The own checks on the same layout all passed: floorplan and scan (28,719 flops
in 36 chains), SLVT 5.04%, route check, frozen power grid, clock slew (worst
50.8 ps at TT, 54.8 ps at SS), four-state reset on RTL and netlist, scan shift
on the final netlist, and equivalence of the routed netlist with the RTL.

ECO on the final frozen layout (eco-5)
--------------------------------------

``make eco`` on this frozen layout took 47 s with the GDS. The frozen layout
holds no withdrawn cell, so nothing was replaced. With the raised capacitance
the router's timer read setup -1.5 ps at SS on two ends and hold +0.9 ps at FF,
under the repair constraints (macro clock pins with 30 ps of hold uncertainty).
Setup repair added 547 buffers, slew repair 10 and hold repair 11, 568 cells in
all; no frozen cell was resized, moved or removed. 963 nets were opened for
routing and 1,033 rerouted, by comparing each net's wires with the frozen
layout, so the router also changed the wires of 70 nets that the ECO did not
open. The SLVT share went from 4.54% to 4.84%.

.. list-table::
   :header-rows: 1

   * - figure (router's timer, repair constraints, raised rules)
     - frozen layout
     - eco-5
   * - setup WNS at SS
     - -1.5 ps (2 ends)
     - +11.4 ps
   * - hold WNS at FF
     - +0.9 ps
     - +10.1 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0

The own checks passed on eco-5: no withdrawn cell among 121,164 instances,
macros and power grid as frozen, SLVT 4.84%, clock slew at most 55.6 ps at TT
(60.0 ps at SS) with the raised capacitance, and the scan shift simulation
through all 36 chains. The hand-off views of both releases were built in 87 s
(``make -j 2 handoff``).

Whole sign-off of the ECO (eco-whole)
-------------------------------------

``signoff run signoff/becrux_rvb_eco.toml --record -j 4`` on eco-5 ran beside
the frozen release run and CI. When this record was written it had passed 25
checks and was still running gatesim, drc and mutants, so it has no verdict
and wrote no record::

    PASS  frozen       7 of 7 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 618 s
    PASS  lvs          7 of 7 items passed, 1050 s
    PASS  slack        39 of 39 items passed, 1325 s
    PASS  corners      17 of 17 items passed, 1327 s
            note: SS takes the project's own build/tech/eco/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib, ... as given
    PASS  rtl          6 of 6 items passed, 3923 s
    PASS  power        5 of 5 items passed, 4628 s
    PASS  ir           2 of 2 items passed, 5227 s
    PASS  routing      6 of 6 items passed, 5650 s

Its timing reports give setup +18.8 ps at SS and hold +9.9 ps at FF in both
modes, with the restricted libraries and the raised extraction rules. Its IR
logs give 0.37% on ``VDD`` and 0.49% on ``VSS``. The cells of its power table
add up to 28.8 mW, against 28.2 mW on the frozen release, before the SRAM
estimates of 64.2 mW. The frozen check kept outline, pins, pin order, ports,
logic, clock tree and placement. The run was ended unfinished after about 115 minutes, with
64 of its 255 DRC windows and 7 of its mutant runs done, to leave the machine
free; at 4 jobs beside other runs its remaining checks would have taken about
two more hours.

Record and DRC of the ECO
-------------------------

The ECO layout was built again by ``make eco`` in a fresh checkout of commit
aa92298 and came out byte for byte the same as eco-5 (the DEF's checksum), as
did the synthesized netlist and the frozen layout. Its figures were then
recorded the way the frozen block's were, with the checks that give them
(run eco-record, 38 minutes at 4 jobs) and the bench alone (eco-record-bench,
2.5 minutes), commit dbe9d68::

    PASS  slack        39 of 39 items passed, 754 s
    PASS  routing      6 of 6 items passed, 1371 s
    PASS  power        5 of 5 items passed, 1585 s
    figures: synth_cells=99948 die_area_um2=1.2241e+05 core_area_um2=80447 cell_area_um2=20457
             wire_length_um=1.0616e+06 power_mw=92.802 period_ns=0.868 setup_slack_ns=0.018822
             hold_slack_ns=0.009866 timed_endpoints=1.1964e+05 exceptions=33 excepted_endpoints=1493

The ``goals`` item failed in both, as in the frozen block's record run,
because each measured only part of the figures that the goals name. Without
these rows the release run's record check fails, as a run of ``--only
size,record`` showed (``runs/signoff.csv has no row for becrux_rvb_eco``).

DRC on the ECO layout passed with seeds 1 and 2 (``--only drc --seed N``,
each with its own ``--out``), 44 minutes at 3 jobs and 34 minutes at 4 jobs.
Each judged 255 of the 1,271 windows with no violation. About 372,000 markers
in each draw lay in the 17 rules that stock blocks break too, as on the frozen
layout.

Release 1.0 (make signoff)
--------------------------

``make signoff SIGNOFF_FLAGS="--release -j 10"`` ran in a fresh clone and
passed in 143 min 46 s with nothing else on the machine. The clone was made at
commit ff556b2, where ``make gds eco kit-update-record`` built both layouts
from nothing in about 6 minutes. It was then moved forward to commit dbe9d68,
which adds only the ECO's rows to ``runs/signoff.csv``, and ``make signoff``
found both layouts up to date. Both layouts, and the synthesized netlist, have
the same checksums as those of release-1, eco-5 and eco-record.

The frozen block's release run (release-2) gave the figures of release-1 to
the last digit::

    PASS  drc          3 of 3 items passed, 3714 s
    PASS  mutants      2 of 2 items passed, 4156 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's release run (eco-release-1) followed the own checks of the frozen
block::

    PASS  frozen       7 of 7 items passed, 337 s
    PASS  slack        39 of 39 items passed, 527 s
    PASS  ir           2 of 2 items passed, 2704 s
    PASS  gatesim      20 of 20 items passed, 2885 s
    PASS  routing      6 of 6 items passed, 3088 s
    PASS  drc          3 of 3 items passed, 3804 s
            note: the deck ran on 255 of the die's 1271 windows; --seed draws others
            note: 378944 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4144 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lane_slots_per_frame=24000 synth_cells=99948 die_area_um2=1.2241e+05 core_area_um2=80447
             cell_area_um2=20457 wire_length_um=1.0616e+06 power_mw=92.802 period_ns=0.868 setup_slack_ns=0.018822
             hold_slack_ns=0.009866 timed_endpoints=1.1964e+05 exceptions=33 excepted_endpoints=1493 max_delays_ns=0.868
    SIGNOFF PASS becrux_rvb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - frozen block (release-2)
     - ECO (eco-release-1)
   * - setup WNS at SS, func
     - +31.5 ps, into the microcode macro u_code_1
     - +18.8 ps, from macro u_code_0 into u_code_1
   * - hold WNS at FF
     - +9.6 ps
     - +9.9 ps
   * - IR drop, VDD and VSS
     - 0.37% and 0.49%
     - 0.37% and 0.49%
   * - power at TT (SRAM estimates)
     - 92.4 mW (64.2 mW)
     - 92.8 mW (64.3 mW)
   * - cell area, placed cells
     - 20,399 um2, 120,576
     - 20,457 um2, 121,144
   * - clock skew, port skew
     - 25.4 ps, 13.6 ps
     - 29.5 ps, 16.4 ps
   * - frozen items
     - none listed
     - outline, pins, pin order, ports, logic and clock tree, 0 changes
   * - gate-level runs, coverage
     - 20 of 20, 99.23% of lines and 97.34% of branches
     - the same
   * - mutants
     - 28 of 30, 17 of 20 in control
     - the same draw and survivors
   * - bench time in the check
     - 38.5 s
     - 49.5 s
   * - DRC, sampled windows
     - 0 violations
     - 0 violations

The bench check took 49.5 s in the ECO run and 38.5 s in the frozen run, each
beside its run's other checks at 10 jobs. The command asks for 40 s and does
not fail on the time. The cause of the difference was not looked into.
Every own check passed after each run: floorplan and scan, SLVT 5.04% and
4.84%, route check (+24.8 ps and +8.7 ps), power grid and macros as frozen, no
withdrawn cell among 121,164 instances, clock slew at most 50.8 ps and 55.6 ps
at TT, four-state reset on RTL and netlist, scan shift through all 36 chains
on both final netlists, and equivalence of the routed netlist with the RTL.
``make handoff`` then wrote the views of both releases, and ``make
model-check`` compared their timing models with flat timing at a small top
(largest optimism 1.1 ps, hold at ``m_axi_rdata[70]`` at FF, against a bound
of 4 ps).

Runs that ended early
---------------------

The first record runs of both configurations ran side by side and stopped
when the disk filled with earlier build folders, which were then removed. A
second record run of the ECO, again beside the frozen one, reached 42 GB of
the machine's 47 GB of memory and was ended to keep the frozen run alive. Its
slack check had passed: setup +18.8 ps at SS and hold +9.9 ps at FF with the
raised rules, in both modes.
