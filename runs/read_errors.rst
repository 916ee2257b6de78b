Read errors on any beat: the line engine's mend, new layouts and sign-off
=========================================================================

The interface specification (section Stream table) sets a stream's status bit
2 on an error response to a read of the stream, and 0x1C5 counts every R beat
other than OKAY. The line engine took the stream's error from the beat that
ends a fill, so an error on R beat 0, 1 or 2 was counted in 0x1C5 and the
block was read again, but status bit 2 stayed 0. The line engine now keeps an
error flag for each transaction ID, cleared when the ID is allocated and set
by every beat of that ID that carries an error (commit 715532a). The line
engine stands in the shared logic of every configuration: the released block
of releases 1.0 and 1.1, and the hub of the four-lane top. The hardened lane
holds none of it.

Directed run (read-errors-1)
----------------------------

The bench run ``read_error_beats`` (test plan, section Bench runs) answers one
beat of the first block read of each of lane 0's eight streams with an error:
SLVERR on beats 0 to 3, DECERR on beats 0 and 2, EXOKAY on beats 1 and 3. It
was built in the simulator from a copy of ``rtl``, ``tb`` and ``sim`` of
commit 8ea9568, once with the bad input
``tests/cases/bad_inputs/read_error_beats/last_beat_only.patch`` applied (the
error of the last beat alone, as before the mend) and once without it, at two
lanes and with ``BECRUX_RVB_LANES=4``, and run with ``+period_ns=0.868``::

    before, 2 lanes  91990 checks, 6 failed, 72 register accesses, 15006 core cycles  BENCH FAIL
    before, 4 lanes  94822 checks, 6 failed, 74 register accesses, 15472 core cycles  BENCH FAIL
    after,  2 lanes  91990 checks, 0 failed, 72 register accesses, 15006 core cycles  BENCH PASS
    after,  4 lanes  94822 checks, 0 failed, 74 register accesses, 15472 core cycles  BENCH PASS

The six failures are status bit 2 of streams 0, 1, 2, 4, 5 and 6 (SLVERR on
beats 0, 1 and 2, DECERR on beats 0 and 2, EXOKAY on beat 1), for example::

    CHECK FAIL read_error_beats: stream 0 status bit 2, SLVERR on beat 0:
    read f001 gave 00000000, expected 00000004 under mask 00000004

The refetch of each block and the count of eight in 0x1C5 passed before the
mend too. No other outcome of a transaction in the line engine is taken from
the RLAST beat alone: the refetch reads ``entry_bad``, which every error beat
sets, and the write side's outcome comes from its single B response.

Layouts from the mended RTL (rebuild-1)
---------------------------------------

A clean clone of commit 8ea9568, with ``build`` linked to an empty folder,
built every layout at the flow's four threads: ``make tech`` (49 s), ``make
gds`` (release 1.0's frozen block, 8 min 4 s), ``make LEVEL=rvb_lane gds
handoff`` (4 min 10 s), ``make LEVEL=becrux_rvb4 gds`` (7 min 26 s), ``make
GRADE=1200 gds`` (11 min 20 s) and ``make eco kit-update-record`` (2 min 39 s).
The flow's own timing of the final layouts, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ps)
     - hold (ps)
   * - frozen block (release 1.0)
     - +66.2
     - +9.7
   * - kit-update ECO (release 1.0), repair constraints under the raised rules
     - +55.3
     - +10.2
   * - 1.2 GHz grade (release 1.1)
     - +49.6
     - +10.2
   * - four-lane top (release 2.0)
     - +12.1
     - +8.7

The frozen block routed with no router violation. The kit-update ECO on it
replaced no cell and added four buffers, two for slew and two for hold
(``build/flow/eco/eco_record.txt``), against 568 on the earlier layout, and
moved, resized or removed no frozen cell. The lane holds no part of the line
engine. ``scripts/release_checksums.py
--write`` recorded the new release files of 1.0 and 1.1 from this build
(commit 8bc7a8f).

``make final-picture`` drew the final layouts of this build:
``runs/layout.png`` (frozen block), ``runs/layout_1200.png`` (1.2 GHz grade)
and ``runs/layout_top4.png`` (four-lane top; the lanes are drawn as their
abstracts).

.. image:: layout.png

.. image:: layout_top4.png

Record runs
-----------

A release run compares its figures with ``runs/signoff.csv`` within 2% (a
slack within 2% of the period), and the command refuses ``--record`` with
``--release``. Each configuration's figures were therefore written first by a
run of the figure checks with ``--record``, each with its own ``--out``.

record-3, the frozen block, ``--only
size,placement,routing,power,slack,constrained,exceptions,sdc,bench,goals
--record -j 4`` (99 min, beside two other runs)::

    PASS  bench        16 of 16 items passed, 2217 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        39 of 39 items passed, 2943 s
    PASS  power        5 of 5 items passed, 3485 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - figure
     - before (release-2, RTL 9bd1a0c)
     - record-3 (RTL 715532a)
   * - setup WNS at SS
     - +31.5 ps
     - +72.4 ps
   * - hold WNS at FF
     - +9.6 ps
     - +8.8 ps
   * - power at TT
     - 92.42 mW
     - 92.19 mW
   * - cell area
     - 20,398.7 um2
     - 20,241.4 um2
   * - synthesized cells
     - 99,948
     - 99,796
   * - wire length
     - 1,059,040 um
     - 1,016,970 um
   * - timed endpoints
     - 119,639
     - 119,655

Setup moved by 41 ps and wire length by 4%, beyond the record's 2%, so the
earlier record would have failed the release run. The mend itself is a flag
of one bit for each of four IDs; the rest follows from a new synthesis and
placement of the whole block.

The grade's and the ECO's record runs were started beside three other whole
runs, and each was killed for memory (the kernel's log names the run's
processes): the grade's twice, at all ten checks and at five with two jobs,
and the ECO's once. A run of the grade's five checks whose figures move
(size, placement, routing, slack, goals) at one job, record-grade-2, then ran
beside two others (139 min)::

    PASS  slack        39 of 39 items passed, 5298 s
    PASS  routing      6 of 6 items passed, 8361 s
    ERROR goals        1 of 2 items passed, 0 s
    N/A   record       8 figures were written to runs/signoff.csv, not compared

It gave setup +52.3 ps at SS (+61.9 ps before), hold +7.7 ps at FF (+8.9 ps),
cell area 20,436.1 um2 (20,531), 99,981 synthesized cells (100,441) and a wire
length of 1,015,670 um (1,055,570, so 3.8% shorter). The goals item failed because
the bench, which gives one of the goal's figures, was not in the run; the
grade's power, endpoint and bench rows in ``runs/signoff.csv`` are still those
of its earlier record.

The ECO's record run, record-eco-2, ran its figure checks without the bench
(``--only size,placement,routing,power,slack,constrained,exceptions,sdc,goals
--record -j 4 --out build/signoff/record_eco``, 95 min, beside the frozen
block's and the grade's release runs)::

    PASS  slack        39 of 39 items passed, 2162 s
    PASS  routing      6 of 6 items passed, 3648 s
    PASS  power        5 of 5 items passed, 4331 s
    ERROR goals        1 of 2 items passed, 0 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared

It gave setup +63.6 ps at SS (+18.8 ps in the earlier record), hold +9.0 ps at
FF (+9.9 ps), 92.54 mW at TT (92.80), cell area 20,241.7 um2 and a wire length
of 1,016,970 um (1,061,580). As in record-grade-2, goals failed only for want
of the bench's figure, and the ECO's bench row is that of its earlier record.

Lane (lane-whole-4)
-------------------

``signoff run signoff/rvb_lane.toml -j 4 --out build/rvb_lane/signoff/rvb_lane``
(108 min 15 s, beside two and then three other runs)::

    PASS  slack        36 of 36 items passed, 793 s
    PASS  power        3 of 3 items passed, 3331 s
    PASS  ir           2 of 2 items passed, 4167 s
    PASS  gatesim      20 of 20 items passed, 5482 s
    PASS  drc          3 of 3 items passed, 6088 s
    PASS  mutants      2 of 2 items passed, 6482 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rvb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its report gives setup +29.461 ps, hold +9.602 ps, 41.389 mW, an IR drop of
0.229%, 100% of lines, 98.95% of branches and mutants 90% and 85%, the
figures of lane-whole-2.

Frozen block's release run (release-3)
--------------------------------------

``signoff run signoff/becrux_rvb.toml --release -j 4`` on rebuild-1's layout,
after record-3, beside the top's run and the record runs. When the session
ended it had passed 24 checks and failed none::

    PASS  equiv        6 of 6 items passed, 2173 s
    PASS  slack        39 of 39 items passed, 2542 s
    PASS  bench        16 of 16 items passed, 4386 s
    PASS  power        5 of 5 items passed, 7879 s
    PASS  ir           2 of 2 items passed, 8857 s
    PASS  routing      6 of 6 items passed, 11963 s
    PASS  gatesim      22 of 22 items passed, 12839 s

DRC had judged 65 of 255 windows, the mutation check had started 9 of its 50
mutants, and the record check had not run. The run did not end, so it gave no
verdict.

Four-lane top (top-whole-2)
---------------------------

``signoff run signoff/becrux_rvb4.toml -j 4 --record --out
build/becrux_rvb4/signoff/becrux_rvb4``, started after lane-whole-4's PASS,
with the pending list of commit 8ea9568. When the session ended it had passed
22 checks::

    FAIL  electrical   9 of 13 items passed, 2646 s
          fail slew/func/SS: 10 pins over; worst _068224_/A 0.4821 ns (at most 0.32),
          _051372_/A 0.4751 ns (at most 0.32)
          fail slew/func/TT: 2 pins over; worst _068224_/A 0.3376 ns (at most 0.32)
    PASS  slack        39 of 39 items passed, 2650 s
    PASS  bench        17 of 17 items passed, 2792 s
    OPEN  power        0 of 1 items passed, 4533 s
          error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout,
          with a power above zero
    OPEN  ir           0 of 1 items passed, 4533 s
          error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout,
          with a power above zero
    PASS  gatesim      24 of 24 items passed, 10016 s
    PASS  rtl          6 of 6 items passed, 11685 s

The run's timing reports read setup +67.8 ps at SS and hold +11.4 ps at FF in
the functional mode (+484.5 ps and +11.4 ps in shift). The slew failures are
reset nets: ``_013410_``, the output of an INVx1 at (199.2, 365.0) um, reaches
three NOR2 gates at x = 76.2, 135.6 and 219.9 um along the same row, and the
flow's own reports after global and detailed routing list six of the failing
pins. The flow repairs slew at global route before its setup repair (580
endpoints there), and its warning RSZ-9430 named ``_051372_``. No mend was
tried. The power and drop checks still refuse the locked power figures that
name the lanes' memories, with the command's version 1.6d as with the earlier
one. DRC had judged 168 of its 527 windows and the mutation check had started
29 of its 50 mutants; the levels and record checks had not run, and the run
gave no verdict.

Four-lane top's reset nets (rebuild-2, top-elec-1)
--------------------------------------------------

The nets that top-whole-2 failed carry the reset synchronizers' bypass, which
``test_mode`` drives. The functional constraints hold ``test_mode`` at 0, and
the released global route frees only ``scan_en`` for its repairs, so its slew
repair never saw these nets. In a scratch session on the top's shift_repair
database, the released stage with ``test_mode`` also free gave the same ten
pins over the limit before repair (worst 513 ps). Freed for the whole stage,
the setup repair chased the bypass as a functional path (setup -1.7 ns at
global route); freed around ``repair_design`` alone, as the placement repair
does, the stage ended with no slew, capacitance or fanout violator, setup
+28.0 ps and hold +10.2 ps. That is the top's own global route,
``flow/top4/global_route.tcl`` (commit a075aee); the released stage is
unchanged, so the frozen layouts do not move.

The clone's build made the top again with ``make LEVEL=becrux_rvb4 gds``
(rebuild-2: floorplan to GDS, about 16 min beside three sign-off runs). The
flow's final report gives setup +13.4 ps at SS and hold +6.5 ps at FF (+12.1 and
+8.7 in rebuild-1), and its electrical report lists no violator.
``signoff run signoff/becrux_rvb4.toml --only electrical -j 2 --out
build/becrux_rvb4/signoff_elec`` (top-elec-1, 23 min)::

    FAIL  electrical   13 of 14 items passed, 1399 s
          fail pending/*: nothing fails under the pending row becrux_rvb4:electrical: remove the row

Slew and capacitance pass at SS, TT and FF in both modes (worst slew 224.7 ps
at SS, ``rebuffer1854/A``, against 320 ps), so the row was removed (commit
1cde814). ``runs/layout_top4.png`` is redrawn from rebuild-2.

Own checks of release 2.0 (checks4-1)
-------------------------------------

``make -k -f Makefile -f flow/checks4.mk checks4
TOP4_SIGNOFF=build/becrux_rvb4/signoff_elec FLAT_JOBS=1``, which reads the
top's netlist, DEF and extracted parasitics from top-elec-1 and the lane's
from lane-whole-4:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels (four copies of the lane)
     - pass: func setup +23.3 ps at SS, hold +6.3 ps at FF; shift setup
       +484.3 ps, hold +6.3 ps
   * - SLVT share
     - pass: 7.06% of standard cells
   * - withdrawn cells
     - pass at both levels
   * - clock slew
     - pass: lane 45.9 ps at TT (55.3 ps at SS), top 54.4 ps at TT (69.5 ps
       at SS, no limit there)
   * - scan shift, 76 chains
     - pass, 865 shifts
   * - reset to X, RTL and netlist
     - pass, 5,556 checks each
   * - equivalence of each level's routed netlist with its RTL
     - equivalent at both levels
   * - floorplan
     - fails starting utilization only (0.5511 against 0.62, listed)
   * - drop of both levels per rail
     - fails: the top's run holds no drop (listed)
   * - memory pin width
     - failed: 1,846 edges "elsewhere"; see below

The memory pin width check marked the east edges of VIA45 covers that lie
inside a memory's supply pin and end flush with it (lane x = 54.612 um, bank 4
of the delay memory, 434 in each lane, and 110 on the line cache's bank 3),
because KLayout's ``outside_part`` keeps edges on the region's outline. The
check now takes the pins' outline off (commit ee4e7e9), and its bad input
gained a flush shape, which failed before and passes now, and an overhanging
one, which fails. Run again on rebuild-2's top GDS: 225,552 marked edges, all
on memory pins; on the lane's GDS, 52,884, all on memory pins.

Own release checks and model check (own-checks-1)
-------------------------------------------------

In the clone's build of rebuild-1, one call after another: ``make -k
release-checks``, ``make -k eco-check``, ``make -k scan-shift
SCAN_DEF=build/flow/eco/becrux_rvb.def SIM_OUT=build/sim_eco``, ``make -k
GRADE=1200 release-checks withdrawn`` (10 min in all), then ``make model-check
MODEL_CHECK_RELEASES="frozen eco 1200" MODEL_CHECK_JOBS=1``. Every target
passed:

.. list-table::
   :header-rows: 1

   * - check
     - frozen block
     - kit-update ECO
     - 1.2 GHz grade
   * - floorplan
     - pass, starting utilization 0.6199
     - (frozen check: macros and grid as frozen)
     - pass, placed utilization 0.649
   * - SLVT share
     - 5.39%
     - 5.39%
     - 13.56%
   * - route check
     - 0 router violations, setup +66.3 ps, hold +9.7 ps
     - -
     - 0 router violations, setup +49.8 ps, hold +10.2 ps
   * - power grid
     - as frozen, 372,462 segments
     - as frozen
     - as frozen
   * - clock slew at TT (limit 60 ps)
     - 44.2 ps
     - 48.1 ps, raised capacitance
     - 50.9 ps
   * - reset to X, RTL and netlist
     - pass, 5,556 checks
     - -
     - pass, 5,556 checks
   * - equivalence, routed netlist against RTL
     - equivalent
     - -
     - equivalent
   * - withdrawn cells
     - -
     - none of 12 in 118,773 instances
     - none
   * - scan shift, 36 chains
     - pass, 907 shifts
     - pass, 907 shifts
     - pass, 907 shifts
   * - timing views against flat timing, SS, TT and FF (bound 4 ps)
     - pass
     - pass
     - pass

Four-lane top's mutation check (top-mut-1)
------------------------------------------

``signoff run signoff/becrux_rvb4.toml --only mutants -j 4 --out
build/becrux_rvb4/signoff_mut`` on rebuild-2, alone among the top's checks
(84 min; a first start at two jobs was stopped by its process ID for memory)::

    FAIL  mutants      2 of 3 items passed, 5042 s
          fail pending/all: nothing fails under the pending row becrux_rvb4:mutants:all: remove the row

All: 29 of 30 caught (96.7%, at least 85). Control logic: 15 of 20 (75%, at
least 70), one other proved equivalent. Survivors: 28 over all modules (the
B-response FIFO's valid) and 91, 93, 97, 105 and 109 in control logic. The row
was removed (commit 5cd991d).

Release runs of this session
----------------------------

Started together from the clone's build of rebuild-1, each ``--release``:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - how it ended
   * - release-4
     - frozen block, ``-j 4``
     - stopped by its process ID after 3 h 39 min, with 21 checks passed and
       none failed (last: ``sdc`` at 8,624 s); routing, the gate-level runs,
       DRC (55 of 255 windows judged 11 minutes before the stop), the mutation check (about 5 of 50
       mutants), macros, rtl and record had not ended
   * - release-grade-3
     - 1.2 GHz grade, ``-j 4``
     - killed by the kernel for memory 17 minutes in, after its grid check,
       while the top was laid out again beside three whole runs
   * - release-eco-3
     - kit-update ECO, ``-j 4`` and then ``-j 2``
     - stopped by its process ID twice, first as free memory fell to 1 GB
       beside release-4's routing tiles, then because it could not end within
       the session

The pace of the DRC check decided it: one window alone took 117 s (window 0
of release-4, run again by hand with the run's command line; that command
wrote its report over the run's own ``window0.lyrdb``, to the same size), and
in the release run the check shared its four job slots with the gate-level
runs and the mutants, so that 55 windows took 3 h 20 min. At that pace a whole
release run at four jobs takes longer than a session. Release 1.0 and release
1.1 are therefore still not signed off on the mended RTL. A run of the frozen block's DRC
check alone (``--only drc -j 6 --out build/signoff/drc_frozen``), started
beside CI, judged 12 windows in its first 10 minutes and was stopped by its
process ID, since it could not end before the session's runs had to stop; it
gave no verdict.

CI and the top's power (ci-1, top-power-1)
------------------------------------------

``.ci/run`` from a clean clone of commit 5cd991d, with ``env -i`` and an empty
HOME (63 min, beside the top's power run): no make target failed, and the
release checksums matched (5 of 5 files of release 1.0, 3 of 3 of release
1.1). Its exit status was not kept, since it ran in the background.

The top's 'tool:' rows were tried again: ``signoff run
signoff/becrux_rvb4.toml --only power,ir -j 2 --out
build/becrux_rvb4/signoff_power`` on rebuild-2 (22 min) gave, for both checks::

    error run: power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a power above zero

so the rows stay open, and no own check measures the top's power or drop.

Release runs on a new build (release-5, release-eco-4, release-grade-5)
-----------------------------------------------------------------------

On a new machine, ``build`` was linked to an empty folder in the tree of
commit 72680ee, and every layout was built again at the flow's four threads:
``make tech && make gds`` (5 min), then ``make eco kit-update-record``, ``make
GRADE=1200 gds``, ``make LEVEL=rvb_lane gds handoff`` and ``make
LEVEL=becrux_rvb4 gds`` side by side. ``scripts/release_checksums.py --check``
then matched 5 of 5 files of ``runs/release_1.0.sha256`` and 3 of 3 of
``runs/release_1.1.sha256``, so the layouts are those of rebuild-1.

Each release run, ``signoff run CONFIG --release -j N``, read the tree of
commit 72680ee:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - jobs
     - time
     - verdict
   * - release-5
     - frozen block (release 1.0)
     - 10
     - 97 min
     - SIGNOFF PASS, 29 passed
   * - release-eco-4
     - kit-update ECO (release 1.0)
     - 5
     - 161 min, beside release-5 and then release-grade-5
     - SIGNOFF PASS, 30 passed
   * - release-grade-4
     - 1.2 GHz grade (release 1.1)
     - 9
     - killed by the kernel for memory after 7 min (equiv passed), while the
       frozen block's own release checks ran beside release-eco-4's routing
     - none
   * - release-grade-5
     - 1.2 GHz grade (release 1.1)
     - 8
     - 101 min, beside release-eco-4
     - SIGNOFF PASS, 30 passed

Last lines of release-5::

    PASS  drc          3 of 3 items passed, 5097 s
    PASS  mutants      2 of 2 items passed, 5665 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

of release-eco-4::

    PASS  drc          3 of 3 items passed, 8902 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and of release-grade-5::

    PASS  drc          3 of 3 items passed, 5390 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release-5
     - release-eco-4
     - release-grade-5
   * - setup WNS at SS
     - +72.4 ps (0.868 ns)
     - +63.6 ps (0.868 ns)
     - +52.3 ps (0.833 ns)
   * - hold WNS at FF
     - +8.8 ps
     - +9.0 ps
     - +7.7 ps
   * - power at TT, workload run
     - 92.19 mW, 64.25 mW of it the SRAM estimates
     - 92.54 mW, 64.28 mW
     - 96.62 mW, 67.04 mW
   * - static drop, VDD and VSS
     - 0.42% and 0.51%
     - 0.42% and 0.51%
     - 0.42% and 0.51%
   * - coverage, lines and branches
     - 99.23% and 97.34%
     - the same
     - the same
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - the same
     - the same
   * - gate-level runs
     - 22 of 22
     - 22 of 22
     - 22 of 22
   * - DRC
     - 0 on 255 of 1,271 windows
     - the same
     - the same
   * - bench time
     - 45 s
     - 47 s
     - 67 s

The surviving mutants are 25 and 29 over all modules and 96 and 99 in control
logic, the survivors of the earlier draw (test plan, section Mutation check);
mutant 110 was set aside by the command's rule and redrawn. The bench took
longer than the 40 s asked for in every run, as listed in the README.

The own release checks ran again on this build (own-checks-2): ``make
release-checks``, ``make eco-check``, ``make scan-shift
SCAN_DEF=build/flow/eco/becrux_rvb.def SIM_OUT=build/sim_eco``, ``make
GRADE=1200 release-checks withdrawn`` and ``make model-check`` for the frozen,
ECO and grade views. Every target passed with the figures of own-checks-1
(SLVT 5.39%, 5.39% and 13.56%; clock slew at TT 44.2, 48.1 and 50.9 ps; scan
shift 36 chains, 907 shifts; routed netlists equivalent; timing views within
4 ps of flat timing at SS, TT and FF).

Four-lane top's mutation check with ``wb_burst`` (top-mut-2)
------------------------------------------------------------

The bench run ``wb_burst`` (test plan, section Mutation check) was added for
mutant 91 (commit 4fa7b9c). ``signoff run signoff/becrux_rvb4.toml --only
bench,mutants -j 4 --out build/becrux_rvb4/signoff_mut2`` on that commit (75
min)::

    PASS  bench        18 of 18 items passed, 333 s
          note: the runs took 162 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 4534 s
    SIGNOFF PARTIAL becrux_rvb4 (not signed off): 2 passed

All: 29 of 30 caught. Control logic: 16 of 20, two others proved
equivalent. Mutant 91 is caught by ``wb_burst``, and 97 was proved equivalent
in this draw and redrawn as 111 (``a0_valid`` of lane 2's address unit stuck
at 1 as the condition of the slot's node address), which survived. The
survivors are 28 over all modules and 93, 105, 109 and 111 in control logic.
No check has been aimed at 111, and it has not been reasoned about.
