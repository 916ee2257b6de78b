Delays written while streams run: the line cache's mend, new layouts and sign-off
==================================================================================

The interface specification (section Frame count and DRAM layout) has a tap
read sample ``k - delay`` in the k-th frame, and the specification (section
Line cache, Crossbar) has a tap whose ring half is not ready return zero and
count an underrun. A ring half's tag is bit 5 of the ring position, which
together with the half separates only four consecutive blocks. After a delay
write the sweep retargeted only the halves whose tag differed from the new
target, so a half whose block lay 64 samples, or a multiple of 64, from its new
target stayed ready with the wrong block, and a half that had become ready
without a read (its old block before the extent start) held no data of the
stream at all. The taps then played another sample, or old ring contents, with
no underrun.

The stream table now treats a write that changes a stream's delay like a
retarget of both halves (commit 7682318): a ready or empty half becomes empty,
and a half with a fill in flight is marked so that the late fill is thrown
away. The write counts as a change of the stream for the sweep, whose decision
in flight is dropped, and the sweep compares the delay that it read with the
status against the one read with the configuration. The generation, the extent
and the block count stay. A write of the delay that the stream already has
changes nothing. Like the status bit 2 mend before it, the change lies in the
shared logic of every configuration (the released block of releases 1.0 and
1.1 and the hub of the four-lane top); the hardened lane holds none of it.

Directed run (delay-writes-1)
-----------------------------

The bench run ``delay_writes`` (test plan, section Bench runs, commit 7d0b97b)
writes every stream's delay in mid-frame of a running frame: 180 to 116, 34 to
98, 160 to 32, 35 to 85, 101 to 37, 125 to 38, 33 to 75 and 35 to 117, in every
lane. The lanes run in the write frame and in frames 1, 4, 16 and 32 after it.
It was built in Verilator without optimization (``OPT_FAST=-O0``) from copies
of ``rtl``, ``tb``, ``sim`` and ``tests``, once with the RTL of commit 7d0b97b
(before the mend) and once with that of commit 7682318 (after it), at two
lanes and with ``BECRUX_RVB_LANES=4``, and run from the copy's root with
``+verilator+seed+1 +test=delay_writes +period_ns=0.868``::

    before, 2 lanes  1059839 checks, 33 failed, 353 register accesses, 173399 core cycles  BENCH FAIL
    before, 4 lanes  1217560 checks, 64 failed, 717 register accesses, 198462 core cycles  BENCH FAIL
    after,  2 lanes  1060045 checks, 0 failed, 353 register accesses, 173399 core cycles  BENCH PASS
    after,  4 lanes  1217941 checks, 0 failed, 717 register accesses, 198462 core cycles  BENCH PASS

At two lanes the 33 failures lie in frames 1 (12), 4 (11) and 16 (10) after
the write; frame 32 and the write frame passed. At four lanes the bench printed the
first 40 of its 64 failures, all in frames 1 (23) and 4 (17). The first failure
was the same at both lane counts::

    CHECK FAIL delay_writes: lane 0 stream 0 (delay 180 to 116) played 00000000,
    its sample is 6fa4674d, underrun 0, frame 1 after the write

and at four lanes, for example::

    CHECK FAIL delay_writes: lane 0 stream 1 (delay 34 to 98) played 044b13e1,
    its sample is e9f1b72f, underrun 0, frame 4 after the write

Without optimization the runs took 50 s (two lanes) and 120 s (four lanes) of
wall time. With the same builds after the mend, ``stream_taps``,
``read_error_beats`` and ``workload`` passed at two lanes, and
``wb_depth+wb_burst``, ``read_error_beats+delay_writes``, ``stream_taps`` and
``external_pairs`` at four lanes, the joined runs being the four-lane bench's
new entries (213,883 and 95,040 core cycles).

Layouts from the mended RTL (rebuild-3)
---------------------------------------

In the tree of commit 7682318, with the build folder of the previous layouts,
``make gds`` (release 1.0's frozen block, synthesis included, 6 min), ``make
LEVEL=becrux_rvb4 gds`` (3 min), ``make GRADE=1200 gds`` (4 min) and ``make eco
kit-update-record`` (1 min) ran at the flow's four threads. Every stage whose
input changed ran again from synthesis; the lane's layout and hand-off views
did not change, because the lane holds no part of the line cache. The flow's
own timing of the final layouts, at SS for setup and FF for hold:

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ps)
     - hold (ps)
   * - frozen block (release 1.0)
     - +72.9
     - +7.2
   * - kit-update ECO (release 1.0), repair constraints under the raised rules
     - +63.1
     - +10.4
   * - 1.2 GHz grade (release 1.1)
     - +11.1
     - +9.6
   * - four-lane top (release 2.0)
     - +68.9
     - +9.6

The kit-update ECO added three buffers (one for slew, two for hold), changed no
cell of the frozen layout and rerouted six nets (``build/flow/eco/eco_record.txt``).
The grade's worst setup path lies between lane 0's two microcode macros
(``u_code_1`` to ``u_code_0``), away from the line cache; it was +49.6 ps on the
previous layout (rebuild-1), so the new placement took 38 ps of that margin.
``scripts/release_checksums.py --write`` recorded the release files of 1.0 and
1.1 from this build, and ``--check`` passed on them.

``make final-picture`` (with ``GRADE=1200`` and ``LEVEL=becrux_rvb4``) drew the
final layouts of this build: ``runs/layout.png``, ``runs/layout_1200.png`` and
``runs/layout_top4.png``. The lane's picture ``runs/layout_lane.png`` is of the
lane's unchanged layout.

Release runs on rebuild-3 (release-6, release-grade-6, release-eco-5)
--------------------------------------------------------------------

At commit 3a36078 (RTL 7682318), the three release runs ran side by side from
03:33: ``signoff run signoff/becrux_rvb.toml --release -j 5`` (release-6),
``signoff/becrux_rvb_1200.toml --release -j 5`` (release-grade-6) and
``signoff/becrux_rvb_eco.toml --release -j 4`` (release-eco-5). Beside them the
machine held up to 31 GB of swap, on two 24 GB swap files added under
``/var/cache`` for this session, because the lane's and the top's runs ran too.
Each bench build took over an hour of the run under that load.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power at TT
     - IR drop
   * - release-6 (frozen block)
     - SIGNOFF PASS
     - +77.6 ps
     - +5.6 ps
     - 92.8 mW
     - 0.48%
   * - release-grade-6 (1.2 GHz grade, 0.833 ns)
     - SIGNOFF FAIL: record alone (29 passed), ended 07:22
     - +19.0 ps
     - +9.3 ps
     - 96.4 mW
     - 0.51%
   * - release-eco-5 (kit-update ECO)
     - SIGNOFF PASS (30 passed), ended 07:55
     - +69.2 ps
     - +10.2 ps
     - 93.1 mW
     - 0.48%

release-6: coverage 99.13% of lines and 97.20% of branches; mutants 28 of 30
over all modules and 16 of 20 in control logic, with survivors 25 and 29 (all)
and 96 and 98 (control) among those the log names; the bench's runs took 72 s
in all. release-grade-6 failed only the record check: its setup slack
(0.018996 ns against 0.052315 recorded, tolerance 0.0167) and wire length
(1.0442e6 um against 1.0157e6) moved with the new layout. ``runs/signoff.csv``
now holds the figures of release-6 and release-grade-6; the grade needs another
release run on it. The ECO's rows there hold release-eco-5's figures; its mutants were 28 of 30 and 16 of 20, survivor 25 among them.

Lane and top (lane-whole-5, top-whole-3, top-rest-1)
----------------------------------------------------

The top's levels check reads the lane's whole report, which this build folder
did not hold, so ``signoff run signoff/rvb_lane.toml -j 3 --out
build/rvb_lane/signoff/rvb_lane`` ran on the unchanged lane (lane-whole-5,
04:18 to 06:17): SIGNOFF PASS, 41.4 mW, IR 0.23%, lines 100%, branches 98.95%,
mutants 27 of 30 and 17 of 20, DRC clean on 77 of 385 windows, as lane-whole-4.

The top's whole run (top-whole-3, ``-j 4``, from 04:33) passed lock, size,
placement, structure, design, grid, LVS, crossings, electrical, parasitics,
slack and corners; its timing reports read setup +76.5 ps at SS (func) and hold
+9.4 ps at FF. At 06:04 free memory was under 300 MB with 26 GB in swap, and
the run was stopped by its process ID to protect the release runs. The
remaining checks without DRC (top-rest-1, ``--only`` bench, coverage, mutants,
gatesim, equiv, rtl, macros, routing, antenna, power, ir, clocks, sdc,
constrained, exceptions, levels, goals, faults, record) started at 06:22 and
were stopped at 06:33 before any had ended. No whole run of the top has ended
on rebuild-3, so the top's part of the issue stays open.

Own checks (own-checks-3)
-------------------------

On the same build: ``make release-checks`` (floorplan and scan check, SLVT
7.26%, route check with setup +73 ps and hold +6.9 ps and no violation, frozen
power grid, clock slew 54.6 ps at SS and 45.3 ps at TT, four-state reset on RTL
and netlist, equivalence, scan shift through 36 chains), ``make eco-check``,
scan shift on the ECO netlist, ``make GRADE=1200 release-checks withdrawn`` and
``make model-check MODEL_CHECK_RELEASES='frozen eco 1200'``: every target
ended with status 0.

Release run of the grade (release-grade-7)
------------------------------------------

At commit e0b3cb6 (RTL 7682318), in a new checkout whose build folder held
rebuild-3, ``make GRADE=1200 gds`` and ``make LEVEL=becrux_rvb4 gds`` ran every
stage again (5 and 3 min) and ``scripts/release_checksums.py --check`` passed
on both records (5 of 5 and 3 of 3 files). ``signoff run
signoff/becrux_rvb_1200.toml --release -j 6`` (release-grade-7) ran from 14:41
to 17:12 beside the top's whole run (top-whole-4, ``-j 4``), with no swap used:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power at TT
     - IR drop
   * - release-grade-7 (1.2 GHz grade, 0.833 ns)
     - SIGNOFF PASS (30 passed), release
     - +19.0 ps
     - +9.3 ps
     - 96.4 mW
     - 0.39% VDD, 0.51% VSS

The record check passed its 16 items against the figures that
release-grade-6 had written into ``runs/signoff.csv``, which this run repeated
(setup 0.018996 ns, hold 0.009252 ns, wire length 1.0442e6 um). Coverage was
99.13% of lines and 97.20% of branches, the bench's runs took 52 s, the
gate-level check passed 24 of 24, DRC passed on 255 of 1,271 windows, and the
mutation check caught 28 of 30 and 16 of 20 in control logic, with survivors
25 and 29 (all) and 96, 98, 109 and 110 (control), the same as release-6 and
release-eco-5. Release 1.1 is so signed off on RTL 7682318.

Mutant 110 and the single write (mutant-110-1)
----------------------------------------------

Survivor 110 of that draw is a change to the stream table's new logic: stream
14 (lane 1, stream 6) is retuned at every write that changes any stream's
delay. ``delay_writes`` wrote every stream's delay in one frame, so the extra
retune was hidden. A first version of the added single write (lane 0's stream
0 alone, 116 to 52, with every other stream held exact and free of underruns
in the write frame and frames 1 and 4 after it) still passed with the mutant:
the line engine fills the emptied halves within the write frame, long before
the next tap. A print of the DRAM reads after the write, in a copy of the bench,
then showed the refill (stream 14 read the two blocks of its halves in the
write frame, before its next block was due), and the run now
fails when a stream whose delay stayed reads a block again that it has read
since frame 16 after the first write (commit 3361718).

Built as before (Verilator without optimization, copies of ``rtl``, ``tb``,
``sim`` and ``tests``), once with the RTL of 7682318 and once with line 157 of
``rvb_stream_table.sv`` changed by hand to ``delay_moved && (reg_stream ==
SW'(i) || i == 14)``, and run with ``+verilator+seed+1 +test=delay_writes
+period_ns=0.868``::

    RTL,    2 lanes  1525440 checks, 0 failed, 417 register accesses, 249729 core cycles  BENCH PASS
    mutant, 2 lanes  1525604 checks, 2 failed, 417 register accesses, 249729 core cycles  BENCH FAIL
    RTL,    4 lanes  1708936 checks, 0 failed, 841 register accesses, 278836 core cycles  BENCH PASS
    mutant, 4 lanes  1708989 checks, 2 failed, 841 register accesses, 278836 core cycles  BENCH FAIL

with the same first failure at both lane counts::

    CHECK FAIL delay_writes: lane 1 stream 6 read block 2000e180 again after
    the write of lane 0 stream 0 alone

The single write adds 76,330 core cycles at two lanes (64 s of wall time
without optimization, against 50 s before).

At commit 3361718, ``signoff run signoff/becrux_rvb.toml --only bench,mutants
-j 6 --out build/signoff_mut110`` (mut110-1, 18:11 to about 18:50, beside the
top's whole run) passed the bench (17 of 17 items; the runs took 77 s in all)
and the mutation check on the same draw: 28 of 30 over all modules and 17 of 20
in control logic, mutant 110 caught in ``delay_writes``. The survivors are 25
and 29 (all) and 96, 98 and 109 (control). The verdict of that run is SIGNOFF
PARTIAL, since it ran two checks only; the release runs above ran the bench
before this change.

The top's whole run (top-whole-4) and record run (top-record-1)
---------------------------------------------------------------

At commit e0b3cb6, ``signoff run signoff/becrux_rvb4.toml -j 4 --out
build/becrux_rvb4/signoff/becrux_rvb4`` (top-whole-4) ran from 14:41 to 19:04
on rebuild-3's top and lane-whole-5's lane. It ended in SIGNOFF FAIL with 26
checks passed: lock, size, structure, placement, design, grid, crossings, LVS,
equiv, parasitics, electrical (worst slew 242.6 ps at SS against 320), slack
(setup +76.5 ps at SS, hold +9.4 ps at FF, with the lane's timing views),
corners, bench (17 of 17, 170 s of runs), macros, coverage (99.16% of lines,
97.58% of branches), routing, constrained, clocks, exceptions, sdc, gatesim (24
of 24), rtl, mutants, levels and goals. The mutation check caught 29 of 30 and
16 of 20 in control logic (two more proved equivalent); the survivors are 28
(all) and 93, 105, 108 and 111 (control), whose change texts equal those of
28, 93, 105, 109 and 111 in the test plan's four-lane table. Power, ir and drc
were open on their 'tool:' rows, tried again as asked: power and ir stopped on
``power.macro_mw: fakeram7_2048x39 must be a macro of the layout, with a power
above zero``, and DRC on 527 of 2,632 windows counted 25,331 markers of rule
M4.W.3, the memories' supply pins inside the lanes. The record check failed on
two of 15 figures::

    fail setup_slack_ns: 0.076533, recorded as 0.048417 (within 0.0174)
    fail synth_cells: 51372, recorded as 49406 (within 988)

The top's record held top-whole-1's figures, from the layout of RTL 9bd1a0c;
the hub has grown by 1,966 synthesized cells with the two line-cache changes
(the per-ID error flags and the delay-write logic of 32 streams), and the new
placement has 28 ps more setup slack. ``runs/signoff.csv`` took
top-whole-4's figures (commit 2bc578f), and the checks that give the recorded
figures ran again: ``signoff run signoff/becrux_rvb4.toml --only
size,placement,routing,slack,constrained,exceptions,bench,goals,record -j 8
--out build/becrux_rvb4/signoff_record`` (top-record-1, from 19:11, at commit
2bc578f with the bench of commit 3361718).

It ended at 20:05 with all nine checks passed: size, placement, slack
(setup +76.5 ps, hold +9.4 ps, the same figures), bench (17 of 17; the runs
took 204 s in all, with the single write of ``delay_writes``), routing,
constrained, exceptions, goals and record (14 of 14 items)::

    figures: bench_lane_slots_per_frame=24000 synth_cells=51372 die_area_um2=2.5869e+05
    core_area_um2=2.5814e+05 cell_area_um2=9747.2 wire_length_um=7.7783e+05 period_ns=0.868
    setup_slack_ns=0.076533 hold_slack_ns=0.009375 timed_endpoints=52653 exceptions=33
    excepted_endpoints=1653 max_delays_ns=0.868
    SIGNOFF PARTIAL becrux_rvb4 (not signed off): 9 passed; not run: lock, design, ...

Its verdict is SIGNOFF PARTIAL because it ran nine checks only. Together with
top-whole-4 it shows every check of the top passing except the open rows of
``signoff/pending``; no single whole run of the top has shown that on
rebuild-3.

Own checks across both levels (checks4-2)
-----------------------------------------

``make -k checks4`` on the same build (19:11 to 19:40) gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``flat-timing``
     - pass: setup +10.3 ps at SS (func), hold +5.6 ps at FF (func and shift), 1,104 boundary pins
   * - ``ir-sum``
     - fail, listed: the top's IR check is open, so no drop by rail
   * - ``vt-share4``
     - pass: SLVT 7.07% of standard cells
   * - ``withdrawn4``
     - pass at both levels
   * - ``floorplan-check4``
     - fail, listed: the top's starting utilization; every other item passes
   * - ``clock-slew4``
     - lane pass (45.9 ps at TT); top **fail**: 64.9 ps at TT at
       ``u_line_cache.g_bank[3].u_sram.u_macro/clk`` against 60 ps, in func
       and shift (70.1 ps at SS, 62.2 ps at FF, where no limit applies)
   * - ``scan-shift4``
     - pass: 76 chains, 865 shifts
   * - ``reset-x4-rtl``, ``reset-x4-netlist``
     - pass: 5,556 checks each
   * - ``equiv4``
     - both levels' routed netlists equivalent to the RTL
   * - ``memory-pin-width4``
     - pass: all 225,552 M4 edges of an even multiple of 24 nm lie on memory pins

The top's clock slew at TT was 54.4 ps on rebuild-2 (checks4-1) and is over
the limit on rebuild-3, at one memory clock pin of the line cache. It was not
mended in this session: a change to the top's clock tree needs a new layout
and a new whole run of the top.
