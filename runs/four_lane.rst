Four-lane derivative, first full pass
=====================================

Release 2.0 builds the engine at four lanes in two levels, the hardened lane
and the top (specification, section Four-lane derivative). All runs below used
4 threads for synthesis and layout, on the kit update from synthesis on.

Release 1.1 checksums
---------------------

Before the first change to a file that the grade's flow reads, a fresh clone of
commit d896156 was built with ``make build/flow/final/becrux_rvb.def`` and
``make GRADE=1200`` through the GDS (8 min 20 s), and
``scripts/release_checksums.py --write`` recorded the grade's synthesized
netlist, final DEF and GDS in ``runs/release_1.1.sha256``. The same clone's
release 1.0 netlist and final DEF matched ``runs/release_1.0.sha256``. After
the RTL define branch, the synthesis options, the shared stage scripts and both
levels' flows had landed, ``make release-checksums`` in a clean clone of
commit 2c4cc5b matched 5 of 5 files of release 1.0 and 3 of 3 of release 1.1
(12 min 37 s).

Lane ports of the released layout (lane-ports-1)
------------------------------------------------

``scripts/lane_port_timing.py`` found each lane port's launch and capture
registers in the RTL, and ``scripts/lane_port_timing.tcl`` timed them on
release 1.0's kit-update layout at SS (setup) and FF (hold), with the delay
split at the port by placement, an estimate. A repeated-wire test gave
62.0 ps per 100 um on M4 with a BUFx12f every 100 um, so the planned 330 um of
spine costs 205 ps. Against 842 ps a crossing (868 less 26 ps of
uncertainty)::

    frame_start            lane 719 ps  hub  71 ps  spare -152 ps  does not fit
    frame_start to running  crosses twice            spare  -58 ps  does not fit
    bus_addr               lane 697 ps  hub  59 ps  spare -119 ps  does not fit
    bus_valid              lane 588 ps  hub  94 ps  spare  -45 ps  does not fit
    out_word               lane 269 ps  hub 359 ps  spare    9 ps  under 10%
    ext_rd_valid           lane 234 ps  hub  58 ps  spare  346 ps  fits
    ext_rd_data            lane  98 ps  hub 238 ps  spare  302 ps  fits

The full table is ``runs/lane_ports.csv``. The RTL then registered, behind the
define, the frame counter, the input words and the register bus at the lane's
edge, ``out_word`` and ``out_pop``, and replaced ``running`` by the lane's
``run_ready`` flop with the run state kept in the hub (commits dc8e733 and
8667dca). The external-read request and response fit and were left as they
were, so only the frame counter's register moves the crossbar's reload and the
line engine's marks (k = 1).

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - cell area (um2)
     - estimate at 868 ps
   * - lane (``rvb_lane``)
     - 32,784
     - 10,409
     - 5,671.5
     - -28 ps
   * - hub (lanes as black boxes)
     - 49,406
     - 12,368
     - 7,432.1
     - -1 ps

A first hub netlist came out with one lane: the synthesis script split
``defines=BECRUX_RVB_LANES=4`` at every equals sign, so the define lost its
value. The script now splits at the first one (commit cb591c2), and both
levels were synthesized again.

Lane (lane-1, lane-2)
---------------------

The lane's floorplan script derives the outline from its contents: two macro
rows of 166.6 um and a 10 um band give 343.44 um, and the logic column must
hold 1.28 times the synthesized cell area at 70% density beside the two
microcode macros, which gives 107.73 um. The plan's 101 um left the column's
strip beside the microcode macros too narrow for taps. Trial widths of
104.3 um and 100.87 um also routed with 0 violations; at 100.87 um the rows
were 96% full, global routing had about 1,070 congested gcells and the wire
grew by 27%, so 107.73 um was kept.

A provisional hub share of 450 ps on every port made synthesis build slower
logic inside the lane (the LFO path at -115 ps), because the reset and the
register bus took the budget. The shares now come from lane-ports-1
(``signoff/rvb_lane.budgets.toml``).

lane-1 met timing on its first routed run (sign-off ``--only
slack,electrical``: setup +36.2 ps at SS, hold +9.2 ps at FF, router 0
violations), with 13 chains of 800 or 801 flops and an insertion of 275 to
321 ps at SS.

At the top, the lane's timing model counts its own insertion into the arc to
``scan_out``, which reached 973 ps against the functional 868 ps bound on the
scan ports, so the top read -363 ps on 23 ports. lane-2 gives ``scan_out``
240 ps and ``scan_in`` 580 ps of the bound in the lane (868 less 280 ps of the
top's wire and 345 ps of insertion), and starts and ends each chain at the
flop nearest its port (``SCAN_PORT_FLOPS``). The top's worst ``scan_out`` went
to +95.1 ps. lane-2: setup +29.5 ps, hold +9.6 ps at sign-off, route check
+26.9 and +9.9 ps, clock slew 55.3 ps.

Top (top-1 to top-3)
--------------------

The L is set by the lanes: four lanes of 107.73 um, two 1.1 um gaps, a
27.7 um channel for the 412 AXI4 pins at 16.1 a um, core margins and the
lanes' track snap give W = 461.97 um, and a lane with a 20 um spine in 0.65 H
gives H = 559.98 um. The L is 222,472 um2 against 122,642 um2 of contents, a
starting utilization of 55.1% against 62%. The four lanes alone fill 62.6% of
the base. A 15 um spine overflowed global routing by 1,615 tracks at the
notch's inner corner, so the spine is 20 um and the placement density 0.5.
The first fence of the AXI4 port registers also took the three reset
synchronizers to the channel's foot; the fence now names the AXI4 port
registers alone.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - result
   * - top-1
     - first full run
     - -355 (lane ``scan_out``); clk_core +2.0
     - +10.1
     - router 0 violations; cache bank 3 ``addr_in[0]`` -19.3 ps at
       sign-off
   * - top-2
     - lane-2; cache macro clock copies from the leaf that launches their
       address, two fifths of the way to it
     - +57.8
     - +10.2
     - sign-off electrical fails on 4 pins (345 ps against 320 ps at SS);
       flat -2.9 ps on ``scan_in[66]``
   * - top-3
     - the copies halfway to the leaf
     - +50.7 (route check)
     - +10.0
     - the run that the whole sign-off run reads

The cache bank 3 miss came from its clock: the tree is about 500 ps deep,
because it waits for the lanes' insertion, and the macro's clock buffer copied
the nearest leaf, on a branch that splits off at about 224 ps, which lost
about 60 ps to on-chip variation. From the launching registers' leaf the path
keeps +155.0 ps. Halfway to the leaf, bank 3's clock pin reads 61.5 ps of slew
at TT against the kit's 60 ps.

The top's M8 straps cross each lane at 4 + 10 i um (VDD) and 9 + 10 i um
(VSS) above its south edge, in all four lanes; each lane has 455 M7 to M8 VDD
vias and 408 VSS vias. The lane's feed points assumed 4.27 um and were moved
by 0.27 um.

Whole sign-off runs of the first full pass
------------------------------------------

Both whole runs read the layouts of commit 559024b (lane-2 and top-3), at 8
jobs, with ``--record``.

lane-whole-1 (42 min 49 s) ended in SIGNOFF FAIL with 24 checks passed: setup
+29.5 ps at SS, hold +9.6 ps at FF, DRC clean on 77 of 385 windows, LVS,
equivalence and the RTL check, crossings, coverage (100% of lines and
branches) and mutants (27 of 30, 17 of 20). It failed::

    FAIL  gatesim  10 of 20 items passed
          fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
          after: CHECK FAIL context 1 field 7 reads 00000000 while running, expected 00200000
    ERROR power    the workload test=workload fails on the final netlist
    ERROR ir       the workload test=workload fails on the final netlist

Every run passed on the synthesized netlist and failed on the final one. The
lane's bench drove its inputs with nonblocking assignments right after the
rising edge; the RTL and the synthesized netlist took the new value at that
edge, the final netlist, whose clock passes the tree's buffers, at the next.
The bench had therefore been written to a register answer two cycles after
``bus_valid``, where the lane, which registers the bus at its edge, answers in
the third. The stand-ins now drive after the edge (commit 5390fbc); the
gate-level runs then passed 20 of 20 and the workload on the final netlist
11,259 checks with none failed, and a bench that expects the answer in the
second cycle fails on the RTL and the final netlist alike.

lane-whole-2 (61 min 52 s, beside the top's run and CI) read the same lane
layout with the mended bench and ended in **SIGNOFF PASS**, 27 checks passed
and 7 with nothing to judge::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD 0.16186 % (at most 1.5), drop/VSS 0.22886 % (at most 1.5)
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rvb_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults, record

Power is 41.4 mW at TT on the workload, 27.2 mW of it the SRAM estimates;
coverage 100% of lines and 98.95% of branches (the late context read and one
``else`` are not reached); mutants 27 of 30 and 17 of 20.

top-whole-1 (158 min 19 s, the longest part the 527 DRC windows and the
mutants) ended in SIGNOFF FAIL with 22 checks passed: setup (+48.4 ps at SS,
func; +529.6 ps in shift) and hold (+10.0 ps at FF), clocks, electrical, LVS,
equivalence, the RTL check, the bench (16 runs, 158 s), the gate-level runs (22
of 22), coverage (99.25% of lines, 97.71% of branches) and routing. It
failed::

    FAIL  mutants    fail all: 83.333 % (at least 85), 25 of 30 caught
                     survivors 4, 11, 15, 26, 28; control 14 of 20 passed
    FAIL  drc        fail rule/M4.W.3: 25542 of 'M4 vertical width may not be an even
                     integer multiple of its minimum width' at (245.53, 342.87) ...
    ERROR levels     macro.report: there is no file build/rvb_lane/signoff/rvb_lane/report.json

    FAIL  design     fail macros: 1 macros of the RTL are missing from "macros": rvb_lane
    FAIL  crossings  fail unlisted/func: 52 crossings with no [[crossing]] entry:
                     scan_in[75] (asynchronous) to g_lane[3].u_lane.scan_in[12] (clk_core)
    ERROR power      macro.report: there is no file build/rvb_lane/signoff/rvb_lane/report.json
    ERROR ir         the same

The design file now lists the lane among its macros, and the lanes' scan
inputs are listed as static crossings in the functional mode, where
``scan_en`` = 0 deselects them (commit 6fbdbad). The power and drop checks
read the lane's report, which did not exist when the top's run began: the top
was started while the lane's run was still going, to save time.

After lane-whole-2, the top ran again with ``--only
design,crossings,levels,power,ir`` (top-rerun-1, 14 min 27 s)::

    PASS  design       14 of 14 items passed
    PASS  crossings    12 of 12 items passed
          note: listed with a reason, and not verified: static/scan_in
    OPEN  power        error run: power.macro_mw: fakeram7_2048x39 must be a macro of
                       the layout, with a power above zero
    OPEN  ir           the same
    PASS  levels       1 of 1 items passed

The locked power figures of the top list the lanes' delay and microcode
memories, which stand inside the hardened lanes and are counted by the lane's
own run (41.4 mW a copy), while the command requires each listed memory to be
a macro of the top's layout. Both rows stay in ``signoff/pending``; the top's
power and drop, and with them ``make ir-sum``, are not measured.

Flat timing (flat-1)
--------------------

``make flat-timing`` on the two whole runs' final netlists and parasitics,
the lane's read for each of its four copies, one corner a session::

    func SS setup:  worst 0.0082 ns, 0 endpoints failing, 1104 boundary pins
    func FF hold:   worst 0.0050 ns
    shift SS setup: worst 0.5297 ns
    shift FF hold:  worst 0.0050 ns
    FIGURE flat_crossing_func_SS_ps 43.6
    FIGURE flat_crossing_func_FF_ps 34.8
    FLAT TIMING PASS

The worst path between a lane and the hub keeps 43.6 ps of setup and 34.8 ps
of hold; the hold figure of 5.0 ps lies inside a level. Four sessions took
57 s. On the placed levels (``make flat-timing-placed``, parasitics estimated
from placement), setup read -0.9 ps on three hub ends and hold +10.0 ps; that
check fails on annotation, because the estimate leaves out 267 nets held
constant behind tie cells, which the routed check does not meet.

Own checks on the first full pass
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``vt-share4``
     - pass: SLVT 7.10% of every instance, each lane counted four times
   * - ``withdrawn4``
     - pass at both levels
   * - ``floorplan-check4``
     - lane passes (13 chains of 800 or 801 flops); the top fails its
       starting utilization, 0.5513 against 0.62 (listed); placed 0.732
   * - ``clock-slew4``
     - lane passes; the top fails at TT, 61.5 ps at cache bank 3's clock pin
       against 60 ps (listed)
   * - ``scan-shift4``
     - pass: 76 chains, 865 shifts
   * - ``reset-x4-rtl``, ``reset-x4-netlist``
     - pass: 5,556 checks each
   * - ``equiv4``
     - both levels' routed netlists equivalent
   * - ``flat-timing``
     - pass (flat-1)
   * - ``ir-sum``
     - fails: neither whole run has a drop figure
