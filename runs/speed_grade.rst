1.2 GHz speed grade
===================

The grade implements the frozen RTL anew at a 833 ps core clock on the kit
update, inside release 1.0's outline and pins (specification, section Speed
grade). All runs below used 4 threads for synthesis and layout.

Release 1.0 checksums
---------------------

Before the first change to a file that the 1.0 flow reads, ``make gds eco`` ran
in a fresh clone of commit 3c9db4c, and ``scripts/release_checksums.py
--write`` recorded the sha256 of the synthesized netlist, both final DEFs and
both GDS in ``runs/release_1.0.sha256``. The GDS carry their write dates in the
library and structure headers, so they are digested with those dates set to
zero. After the constraints, the stage scripts and the pin stage were changed,
``make release-checksums`` rebuilt all five files to the recorded sums (twice:
after the settings change, and after the pin stage change). The check fails on
a changed netlist, a missing GDS and a GDS with one coordinate moved, and
passes on a GDS whose date alone differs.

Measured first
--------------

``make grade-measure`` timed the released kit-update layout (eco-5, rebuilt)
at 833 ps, at SS under the raised capacitance, with the flow's constraints and
extracted wires, and changed nothing::

    timing func  SS setup worst    -23.6 ps  total    -324.1 ps
    timing func  FF hold  worst     10.1 ps  total       0.0 ps
    ends func  setup 35 hold 0
    timing shift SS setup worst    511.7 ps  total       0.0 ps
    timing shift FF hold  worst     10.1 ps  total       0.0 ps

The 35 failing ends fall into three groups: 14 microcode SRAM inputs (worst
-22.8 ps, TNS -170.3 ps), 11 cache SRAM inputs (-23.6 ps, -86.3 ps) and 10
sequencer and lane register ends behind ``frame_start`` (-16.1 ps, -67.5 ps).
No delay SRAM input, accumulator, multiply, address, crossing or port end
fails. The synthesis estimate of the 1.0 netlist missed 868 ps by 41 ps
(FLOW-040 of its synthesis). Timed as written at 833 ps by the synthesis timer
(``tools/estimate.tcl``), with the domain resets left out, it misses by
161 ps on 4,306 ends, most behind register fields with up to 208 unbuffered
loads, so that figure compares netlists only.

The worst microcode path, ``u_code_0`` ``rd_out[50]`` to ``u_code_1``
``addr_in[7]``, carries six hold buffers (230 ps at SS) on its common tail,
while the pin keeps 52 ps of hold slack at FF. The section Speed grade and the
review (finding S1) give the conclusion: the grade is implemented anew at the
new clock, and no buffer is removed from the released layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - result
   * - grade-1
     - the 1.0 stage scripts with ``GRADE=1200``
     - +57.6
     - +10.3
     - route check clean; sign-off ``frozen`` failed pins (642 changes) and
       pin order (606), because the pin placer ordered the pins by the new
       netlist's connections
   * - grade-2
     - pins copied from the 1.0 final layout (``PIN_SOURCE``)
     - +56.0
     - +9.0
     - route check clean; ``frozen`` passed outline, pins, pin order and
       ports
   * - (not a run)
     - ``make grade-timing`` rebuilt grade-2 from the pin stage through a
       make of release 1.0, which passed its unrestricted library list down
     - +28.6
     - +9.5
     - a fault of the settings, fixed before any sign-off; every exported
       setting of a called make now equals a direct one's, but the ECO's two
       settings that the grade does not read
   * - grade-3
     - grade-2 rebuilt from the floorplan with the fixed settings
     - +56.0
     - +9.0
     - the same figures as grade-2 (the flow repeats at 4 threads); the run
       that sign-off judges

Figures are the route check's (extracted wires, restricted libraries, raised
rules, worst of both modes). The final stage of grade-3 reads +55.9 ps and
+9.0 ps.

Stages of grade-3:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - synthesis (estimate)
     - -84
     - -
     - -
   * - detailed placement
     - +67.2
     - 0
     - -
   * - clock tree repair
     - +0.3
     - 0
     - +10.0
   * - global routing
     - +53.0
     - 0
     - +10.1
   * - detailed routing (route check)
     - +56.0
     - 0
     - +9.0

The synthesis at 833 ps (FLOW-040) gave 100,461 cells, 28,725 of them
registers, and 64,721 um2, against 99,968 cells and 64,708 um2 at 868 ps.
Its estimate misses 833 ps by 84 ps, and ``clk_axi`` by 9 ps, on the port path
from the core reset synchronizer to ``sin_ready``, which layout buffers.

Path groups before and after
----------------------------

Worst setup at SS and hold at FF, functional mode, by ``make grade-measure``
on the released layout and ``make grade-timing`` on grade-3 (ends within
150 ps listed):

.. list-table::
   :header-rows: 1

   * - group
     - setup before
     - setup after
     - hold before
     - hold after
   * - microcode SRAM inputs
     - -22.8
     - +55.9
     - +42.9
     - +32.1
   * - cache SRAM inputs
     - -23.6
     - +65.4
     - +32.8
     - +29.2
   * - delay SRAM inputs
     - over 150
     - over 150
     - +33.6
     - +34.0
   * - accumulator loop
     - +19.0
     - +93.9
     - +13.1
     - +14.1
   * - interpolation and multiply
     - +9.7
     - +59.0
     - +11.2
     - +9.9
   * - address unit
     - +15.2
     - +88.7
     - +10.1
     - +10.9
   * - sequencer and lane registers
     - -16.1
     - +100.6
     - +11.9
     - +10.5
   * - crossings
     - +50.1
     - +137.8
     - +11.8
     - +11.6
   * - ports
     - +45.0
     - +92.8
     - +14.5
     - +14.9

The worst setup path of grade-3 is now the microcode pair again
(``u_code_0`` ``rd_out[50]`` to ``u_code_1`` ``ce_in``, +55.9 ps), and the
worst hold end (+9.0 ps) is a scan path of the write buffer. The SRAM figures
rest on the typical-only views and are estimates.

Typical-only SRAM views
-----------------------

``make grade-timing-sram`` timed grade-3 with the macros' own delays scaled to
the kit's corner spread with the 5% OCV (1.51 late at SS, 0.70 early at FF, in
place of the constraints' 1.10 and 0.90), as an estimate of what SS and FF
views of the macros could show::

    timing func  SS setup worst    -33.5 ps  total    -284.3 ps
    timing func  FF hold  worst      9.0 ps  total       0.0 ps
    ends func  setup 21 hold 0

All 21 failing ends are microcode SRAM inputs fed from the other microcode
macro's read data, and the sequencer and lane register group falls to
+18.5 ps. The cache, delay SRAM and hold figures do not move. The
specification's constraints, and so sign-off, use the 10% derate; this
exposure is a listed weakness of the typical-only views, shared by release
1.0 at its smaller margin.

Sign-off with --record (grade-record)
-------------------------------------

The whole sign-off run of ``signoff/becrux_rvb_1200.toml`` with ``--record``
on grade-3 (commit beaf887's layout, built in the working tree at -j 10)
ended in SIGNOFF PASS in 79 min: 29 checks passed, and antenna, rebuilt,
levels, faults and record had nothing to judge. It wrote the grade's 14
figures to ``runs/signoff.csv`` (commit f7dcd54)::

    PASS  frozen       4 of 4 items passed, 423 s
    PASS  slack        39 of 39 items passed, 874 s
            note: paths that touch fakeram7_2048x39, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 3555 s
    PASS  drc          3 of 3 items passed, 4317 s
            note: the deck ran on 255 of the die's 1271 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 4662 s
    SIGNOFF PASS becrux_rvb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, ECO (eco-release-1)
     - 1.2 GHz grade (grade-record)
   * - ``clk_core`` period
     - 0.868 ns
     - 0.833 ns
   * - setup at SS, worst of both modes
     - +18.8 ps
     - +61.9 ps
   * - hold at FF, both modes
     - +9.9 ps
     - +8.9 ps
   * - power at TT, workload run (SRAM estimates)
     - 92.8 mW (64.3 mW)
     - 96.7 mW (67.0 mW)
   * - static IR drop, VDD and VSS
     - 0.37%, 0.49%
     - 0.42%, 0.52%
   * - cell area (sign-off)
     - 20,457 um2
     - 20,531 um2
   * - synthesized and placed cells
     - 99,948 and 121,144
     - 100,441 and 121,030
   * - clock skew, latency at SS
     - -
     - 28.2 ps, 343.8 ps
   * - wire length
     - 1.062 m
     - 1.056 m
   * - coverage, lines and branches
     - 99.23%, 97.34%
     - 99.23%, 97.34%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20, the same survivors
   * - gate-level runs
     - 20 of 20
     - 20 of 20
   * - bench check time
     - 49.5 s
     - 48 s, against the 40 s asked for

The frozen check kept outline, pins, pin order and ports against the 1.0 final
layout. The worst setup path is a microcode SRAM input; the worst hold end is
a scan path of the write buffer, in both modes. The SRAM power estimates follow
the clock (4.17, 1.57 and 2.61 mW), and the drop lies where 1.0's did, at the
macro clock buffers of a cache bank (``VDD``) and of a delay bank (``VSS``).

The bench check took 48 s against the 40 s that sign-off asks for, as in
release 1.0 (49.5 s in eco-release-1, 38.5 s in release-2). The bench and its
runs are locked; the time was not looked into.

DRC on further windows
----------------------

DRC ran on grade-3 with seeds 1 and 2 (``--only drc --seed N``, each with its
own ``--out``, 3 jobs each, beside other runs): both passed on 255 of the die's
1,271 windows, 0 violations, with 377,890 and 375,795 markers in the 17 rules
that stock blocks break too. With the record run's own draw, three draws of
255 windows are clean. The overlap of the draws was not measured.

Release 1.1 (make signoff)
--------------------------

A fresh clone of commit a4d8592 was built with ``make release-checksums``,
which rebuilt release 1.0's netlist, final DEFs and GDS to their recorded sums
(5 of 5), and ``make GRADE=1200 gds``, whose final DEF equalled the working
tree's grade-3 byte for byte. The clone was then moved forward to commit
f7dcd54, which adds only the grade's rows to ``runs/signoff.csv``, and
``make signoff SIGNOFF_RELEASES=1.1 SIGNOFF_FLAGS="--release -j 10"`` ran
there. A first attempt was killed by the kernel's out-of-memory killer 11 min
in (the sign-off process at 16 GB), while CI and the two DRC seed runs shared
the machine; the second ran alone and passed in 75 min 52 s (grade-release-1)::

    PASS  frozen       4 of 4 items passed, 392 s
    PASS  slack        39 of 39 items passed, 606 s
    PASS  ir           2 of 2 items passed, 2488 s
    PASS  drc          3 of 3 items passed, 4017 s
    PASS  mutants      2 of 2 items passed, 4366 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal grade-record's: setup +61.9 ps at SS, hold +8.9 ps at FF in
both modes, power 96.7 mW, IR drop 0.42% on ``VDD`` and 0.52% on ``VSS``,
gate-level runs 20 of 20, coverage 99.23% and 97.34%, mutants 28 of 30 and 17
of 20. The bench runs took 37.7 s in this run (48 s in grade-record, with other
runs beside it).

The own checks that ``make signoff`` runs after the sign-off command all passed
on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan
     - targets met; starting utilization 62.01% recorded, placed 64.9%;
       28,719 flops in 36 chains
   * - SLVT share of the final layout
     - 8.49%
   * - route check
     - setup +56.0 ps, hold +9.0 ps, 0 router violations, 0 unrouted nets,
       0 unconstrained ends, 0 open supply pins, 0 illegal macros
   * - power grid and supply pins
     - 20 net and layer rows, 372,462 segments, as frozen
   * - clock slew at every clock pin
     - worst 52.6 ps at TT (62.3 ps at SS, 48.8 ps at FF), limit 60 ps at TT
   * - four-state reset, RTL and synthesized netlist
     - pass, 5,556 checks each
   * - equivalence of the routed netlist with the RTL
     - equivalent
   * - scan shift on the final netlist
     - 36 chains, 907 shifts
   * - withdrawn cells
     - none
   * - timing models against flat timing
     - largest hold optimism 0.3 ps at SS, bound 4 ps
