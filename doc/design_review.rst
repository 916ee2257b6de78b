=============
Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone, and its sections Kit update and Speed grade once more after they
were written. Each
finding below is a failing case worked through the plan, with the fix that the
specification now contains and the test or run that covers it. A fix whose
test has not run yet, or has run and failed, is marked open in the last column,
and a failed test's miss is listed in ``signoff/pending`` or ``tb/pending``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot 20 reads bank 3 and writes bank 2, slot 30 reads bank 2. Both keep
       the bank rule, yet the write of slot 20 and the read of slot 30 meet on
       bank 2 in one cycle. Disabling a context changes which slots are ten apart.
     - serious
     - A write buffer of D + 2 entries per lane holds a write whose bank is
       being read and retires it in the bank's next free cycle. Taps bypass from
       it by address, so a node is seen from slot n + 11 on.
     - bench run ``datapath`` (which holds the bank collision checks); buffer overflow assertion in
       ``rvb_write_buffer``
   * - R2
     - The crossbar phase was tied to the absolute cycle, so disabling a context
       moved another context's external tap onto another stream's bank, and the
       second read of an interpolated external pair always reached another bank.
     - serious
     - Two-cycle phases, contexts start on multiples of 2P slots,
       interpolated external pairs start on an even offset, and a read that
       reaches no bank or the wrong bank returns zero with a sticky flag.
     - bench run ``external``
   * - R3
     - The second slot of an allpass needs v at X0, two to three cycles before
       C0 of the first slot produces it.
     - serious
     - Four accumulators, an accumulator operand saturated to 32 bits seen from
       slot m + 3, the tap sample as addend, and interleaved allpasses.
     - bench runs ``datapath`` and ``workload`` against the reference model
   * - R4
     - The 256x128 cache macro has no write mask, so a 32-bit node write into a
       four-sample word clobbers three samples.
     - serious
     - A 96-bit gather register per write stream; only whole 128-bit words
       enter the write ring.
     - bench run ``external`` (DRAM contents against the model)
   * - R5
     - An input FIFO that ignores context tags rotates words between contexts
       after one underrun, and a stopped lane blocks ``sin_ready`` for all.
     - serious
     - Input registers per context and channel, swapped at the frame boundary;
       words for a stopped lane or duplicates are dropped and counted.
     - bench run ``inputs``
   * - R6
     - A core reset cleared only the core pointer of each asynchronous FIFO, so
       the AXI side replayed stale commands and W beats fell out of step.
     - serious
     - Either reset clears each FIFO as a whole after the other side has
       stopped. Whole bursts are held before AW, and responses outstanding at a
       core reset are discarded.
     - message-level Murphi model; bench runs ``external`` (core reset with W
       beats held) and ``axi_reset`` (R in flight), outside the sign-off bench
       budget (``make bench-long``)
   * - R7
     - An AXI reset alone left the line engine waiting for a B that was dropped.
     - serious
     - The line engine clears its in-flight table, counts lost transfers,
       releases waiting read-aheads and bumps the stream generations.
     - message-level Murphi model; bench run ``axi_reset`` (``make bench-long``)
   * - R8
     - Scan flops have no reset pin, so resets are synchronous; valid outputs
       stayed high into reset, and gated registers missed the reset.
     - serious
     - Synchronous functional resets, every clock gate enabled in reset, and
       handshake outputs gated by the synchronizer output.
     - bench runs ``reset_alone`` and ``reset_random``; sign-off gate-level
       runs on the synthesized and the final netlist (16 of 16 in the whole
       sign-off run whole-3); the four-state reset simulation
   * - R9
     - A core reset during a register read returned cleared data.
     - serious
     - The core reset, seen on ``clk_reg``, masks ``reg_ack``, and the core
       performs the still-requested access after the reset.
     - bench run ``reset_cycles``
   * - R10
     - External lines played random power-up or stale DRAM contents.
     - serious
     - Each stream counts the words written since it was enabled, and a tap
       outside that extent reads zero without a DRAM read.
     - bench run ``external`` with random DRAM contents
   * - R11
     - Hold buffers and clock pins deep in 14 um channels that get no taps.
     - serious
     - Macros turned so that clock, control and address face the band;
       placement blocked in channels beyond 30 um and in strips under 14 um.
     - floorplan check in CI (keep-outs, macro orientation); the project's
       clock slew check at every clock pin, macro pins included, in both modes
       at SS, TT and FF on the final layout of the whole sign-off run whole-3
       (worst 53.1 ps against 60 ps), and sign-off's clock check there (run
       record Whole sign-off)
   * - R12
     - Stopping a lane mid-frame shifts its external accesses onto other banks.
     - minor
     - Start and stop at a frame boundary only.
     - bench runs ``inputs`` and ``streams`` (which holds the register checks)
   * - R13
     - A register write to an LFO phase could be lost to the frame update.
     - minor
     - Such writes take effect at the next frame boundary and win.
     - bench run ``datapath``
   * - R14
     - A chain could end on the first stage of a synchronizer.
     - minor
     - Synchronizer stages stay together and never end a chain.
     - scan stitching script and the floorplan and scan check
   * - R15
     - The modulated address could change between the two slots of a pair.
     - minor
     - The second slot reuses the first slot's address and fraction.
     - bench run ``datapath``
   * - R16
     - A loop without an index repeats its addresses.
     - minor
     - The loop index times a stride is added to both offsets.
     - bench run ``workload`` (24,000 slots a lane a frame)
   * - R17
     - The instance estimate did not add up, and orientations contradicted the
       pairing.
     - minor
     - Budget recomputed per unit; orientations given per row.
     - synthesis record in runs/
   * - R18
     - Sign-off power adds the macro power to the views' own clock-pin power.
     - minor
     - Run-time macro views without internal power.
     - technology set-up; power check of the whole sign-off run whole-3
       (run record Whole sign-off), in which the macros' power is the
       specification's estimate alone

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An allpass line in one bank must be read and written by the same slot,
       which the bank rule forbids; a run of such slots fills the write buffer.
     - serious
     - The node value comes from any accumulator (``node_acc``), so v is
       written by an interleaved slot that reads another bank.
     - bench run ``workload`` (allpass chains through ``node_acc``)
   * - S2
     - A reset synchronizer output that asserts asynchronously in another
       running domain changes its flops on different edges.
     - serious
     - Resets entering another running domain pass a two-flop synchronizer
       with both edges synchronous; the FIFO pointers are cleared after that
       side has stopped; ``reg_ack`` is masked from a ``clk_reg`` flop.
     - message-level Murphi model; bench runs ``reset_cycles`` and
       ``reset_random``
   * - S3
     - After an AXI reset, a lost write leaves an old word inside the extent,
       so random or stale DRAM contents are played.
     - serious
     - A stream that loses a write restarts its extent at the first word
       written after the reset.
     - message-level Murphi model; bench run ``axi_reset``
   * - S4
     - Contexts sharing a bank with different delay pointers overlap.
     - serious
     - One delay pointer per lane, writable only while the lane is stopped;
       region base per context.
     - bench run ``streams`` (pointer write to a running lane dropped)
   * - S5
     - The engine's frame cannot be aligned with the console's sample frame.
     - serious
     - A ``sin_frame`` input aligns the frame counter while the lanes are
       stopped and flags a slip otherwise.
     - every case run aligns with ``sin_frame``; bench run ``inputs``
   * - S6
     - At D = 13 a 12-entry write buffer loses a write.
     - serious
     - The buffer depth is D + 2 and follows D in the RTL.
     - bench run ``wb_depth``

Defects after the RTL freeze
============================

Two defects stood in the integration notes and the test plan after the first
freeze, and seven mutants survived the bench. Each defect got a bench run or
check that failed first, and then its fix or its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A ``sin_frame`` pulse in port frame cycles 4 to 14 while the lanes are
       stopped ends a frame after the line engine has counted its taps and
       before it has counted its nodes. Every external delay is then one frame
       off until the next core reset.
     - serious
     - The node frame count copies the tap frame count at the gather stage, so
       both count a cut frame once (interface specification, section Frame
       count and DRAM layout).
     - bench run ``frame_align``, which failed before the fix (8 checks) and
       passes with it
   * - F2
     - ``m_axi_bready`` and ``m_axi_rready`` read high after ``rst_axi_n`` fell,
       in four runs of the four-state simulator.
     - serious until explained
     - None in the design. The bench's AXI slave, compiled without a time
       scale, checked 0 ps after the fall instead of 1 ps, before the
       synchronizer's flops had taken the reset. The bench now sets its time
       scale, and the interface specification gives, for each reset pin, the
       clock edges at which each valid or ready output is low (section Clocks
       and resets).
     - port reset check in every bench run, at every valid and ready output
       for each reset; it catches mutant 28 (the AXI reset synchronizer's first
       stage without reset)
   * - F3
     - Seven mutants survived the bench (25, 28, 29, 97, 98, 100 and 109).
     - moderate
     - None in the design. ``stream_taps`` reads every external stream's read
       ring with the node lanes stopped, and the port reset check holds each
       valid and ready output to the edges of the interface specification.
       25, 29, 97 and 100, and 110 of the draw that the frozen RTL gives,
       change nothing that the ports show at the stated reset lengths and clock
       periods (test plan, section Mutation check).
     - bench run ``stream_taps`` (98 and 109), port reset check (28)

Kit update review
=================

Section Kit update of the specification was reviewed on its own after it was
written, by a reviewer who had only the requirements and that section. The
failing cases were worked on the open flow's small example design for ASAP7,
since the review had no database of this block. Each row gives the case as
found, and the fix or the reason why none was made, with this block's figures
where they answer it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Repair swaps thresholds by default and nothing in the ECO bounds the
       SLVT share. A frozen block at 27.9% would pass the 28% limit after 86
       more SLVT cells, and each replaced 3-3-3 cell brings a new inverter of
       its own threshold.
     - serious
     - The record gives the SLVT share before and after the ECO. No bound was
       put into the repair, because the frozen layout is at 7.95% (9,525 of
       119,750 standard cells) and the ECO adds a dozen cells, and because
       ``eco-vt-share`` fails the ECO above the limit.
     - ``eco-vt-share`` on the ECO DEF (7.95%, run record Kit update ECO,
       eco-4)
   * - E2
     - The repair loads only the functional constraints, so a hold path that
       only shift mode times is never repaired, for example a chain link from
       a ``clk_axi`` flop to a ``clk_core`` flop.
     - moderate
     - None. Every chain stays inside one clock domain, so that link does not
       exist, and the repair frees ``scan_en``, so the QN to SI links are
       repaired with the functional clocks. The paths that only shift mode
       times run between the scan ports and the ends of the chains, which the
       ECO leaves alone, and sign-off times shift mode after the ECO.
     - sign-off slack on eco-4 (hold in shift at FF +10.1 ps);
       ``kit-update-timing`` in both modes; ``scan-shift`` on the ECO DEF
       (36 chains)
   * - E3
     - The outputs had no LEF abstract and no timing models, and a model
       written with several corners loaded, or from constraints with
       ``set_driving_cell``, carries wrong delays.
     - moderate
     - ``make handoff`` builds both releases. The ECO's views come from the ECO
       layout with the restricted libraries and the raised rules, with one
       session for each corner's model and parasitics and one for each mode's
       constraints, from a copy of the constraints without
       ``set_driving_cell``.
     - ``make handoff`` (run record Kit update ECO, eco-4); open: no chip-level
       timing has read the models yet
   * - E4
     - The frozen comparison was not stated, and placement and logic would fail
       because legalization moves resized cells and fill is removed.
     - moderate
     - None. Section Kit update, Checks gives the kinds kept and left out, and
       the configuration starts from the frozen DEF. Frozen cells are locked,
       so none moves, and the comparison passes on placement and logic. The
       case of a replaced 3-3-3 cell is stated there. Sign-off's own checks
       are not tested by the project.
     - sign-off ``frozen`` on eco-3 and eco-4 (7 of 7)
   * - E5
     - The router can stop on a pin without an access point on a net that the
       ECO did not open, and the stage had no step for it.
     - moderate
     - When the router stops, every signal net loses its wires and is routed
       again from its guides. The record says whether this happened.
     - trial on a copy of the eco-4 layout (0 violations in 24 s, slack 3.8 ps
       lower); the stop itself was not reproduced
   * - E6
     - Port buffers added after hold repair are not timed, and nothing times the
       layout after routing or mends ends that hold repair leaves.
     - moderate
     - Input ports are buffered before the repair as well as after it. Timing
       after routing, extracted with the raised rules at SS and FF, was
       already in the record, which now also gives the timing after repair. No
       step was added for ends left by hold repair, because none was left.
     - ``eco_record.txt`` of eco-4 (0 ends missing at either corner after
       routing); sign-off slack on eco-4
   * - E7
     - The replacement of withdrawn cells never runs, because the frozen layout
       holds none.
     - moderate
     - None. The replacement was tried once on a scratch copy of the frozen
       database with seven withdrawn cells, which were replaced and routed
       without violations. The requirements leave tests of the build scripts
       out of scope. Every ECO run counts the withdrawn cells, and
       ``eco-withdrawn`` fails on any that remains.
     - run record Kit update ECO; ``eco-withdrawn`` on the ECO netlist
   * - E8
     - The router rewrote the wires of nets that the ECO never opened, so
       the count of rerouted nets and the claim that every other net keeps its
       wires can be wrong.
     - minor
     - The record counts the rerouted nets by comparing every net's wires with
       the frozen layout, and gives how many of them were not opened. The
       claim was replaced by that measurement.
     - ``eco_record.txt`` of eco-4 (22 nets, all opened); sign-off's own count
       (22)
   * - E9
     - The equivalence set-up of the ECO configuration was not stated. Without
       the scan ports and ``scan_en`` held low, equivalence fails.
     - minor
     - None in the configuration, which includes the frozen block's shared
       settings file with those entries. Section Kit update, Checks now says
       so.
     - ``make equiv`` on the ECO DEF (equivalent, eco-3, whose netlist eco-4
       repeats byte for byte); open: sign-off's ``equiv`` and ``rtl`` on the
       ECO run only in the whole run
   * - E10
     - ``ECO_SETUP_MARGIN_PS`` had no derivation.
     - minor
     - Section Kit update, Timing repair gives the value (10 ps) and its
       reason, from the gaps measured in eco-4.
     - ``eco_record.txt`` of eco-4 (timing after repair and after routing
       equal to 0.1 ps)

Speed grade review
==================

Section Speed grade of the specification was reviewed before the grade's first
routed run by a reviewer who had only the requirements and that section. The
job itself had been reviewed before it started, with findings G1 to G5 in the
design review record, section Speed grade 1.2 GHz. Both sets are answered here.
Run names are those of ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The grade edits shared constraints and stage scripts, and no checksum
       of the 1.0 netlist or layouts was committed, so a landing that moved a
       1.0 layout would still pass CI.
     - major
     - ``runs/release_1.0.sha256`` holds the sha256 of the synthesized
       netlist, both final DEFs and both GDS (dates zeroed), written from a
       clean build at CI's thread count. It was first written before the
       grade's first change, and now holds the build of the mended RTL (run
       record Read errors on any beat, rebuild-1).
       ``make release-checksums`` compares them.
     - CI on every landing; ``make release-checksums`` after the
       constraint, flow and pin changes (5 of 5 match)
   * - G2
     - The RTL was not locked, so the grade could be signed off on other RTL.
     - major
     - ``rtl/`` and ``sim/macros/`` were locked as frozen at commit 9bd1a0c
       for release 1.1. Release 2.0 changes ``rtl/`` behind its own define, so
       the lock now holds ``sim/macros/`` only, and the RTL of releases 1.0
       and 1.1 is guarded by their checksums: any change that reaches their
       synthesized netlists or layouts fails the comparison.
     - ``make release-checksums`` (both releases) in CI on every landing;
       sign-off ``lock`` check for ``sim/macros/``
   * - G3
     - A new synthesis has another cell area, so the starting utilization
       check either fails or is set to the measured value.
     - moderate
     - The outline stays release 1.0's. The floorplan check records the
       grade's starting utilization (62.01%) without judging it and keeps the
       placed-density ceiling, and sign-off's frozen check compares the
       outline.
     - ``make GRADE=1200 floorplan-check`` in CI; sign-off ``frozen`` of the
       grade
   * - G4
     - SRAM power follows the clock, so the 1.152 GHz estimates understate
       power and drop, and the power sources were left out.
     - moderate
     - The grade's limits scale the estimates by 1.2 / 1.152, and its
       configuration includes the power sources.
     - sign-off ``power`` and ``ir`` of the grade's whole run
   * - G5
     - A second full flow pushes CI past 30 minutes.
     - minor
     - CI builds and route-checks the grade and runs its design and bench
       checks. Its time is recorded in the README.
     - CI time in the README
   * - S1
     - The six hold buffers on the microcode path are not all surplus: at
       20 to 23 ps each at FF against 42.9 to 52 ps of hold slack, only one or
       two could be removed, and hold repair after setup repair puts buffers
       on the same common tail.
     - major
     - Agreed for the released layout, so no buffer is removed from it. The
       grade is a new implementation at 833 ps, in which hold repair does not
       put a buffer where it would break setup. The section now says so and
       names no removal.
     - grade's routed runs: microcode SRAM inputs by path group in the run
       record, setup and hold at sign-off
   * - S2
     - The typical-only SRAM views with a 10% derate are 59 to 74 ps optimistic
       at SS against the kit's own corner spread (1.37 to 1.44), and the
       section did not mark its SRAM figures as estimates.
     - moderate
     - The figures are marked as estimates. The derates are stated (late at
       SS, early at FF). ``make grade-timing-sram`` times the grade with the
       macros' delays at 1.51 late and 0.70 early, as an estimate of the
       exposure. The specification's derate is unchanged, and the gap stays a
       listed weakness.
     - ``grade-timing-sram`` in the run record
   * - S3
     - The kept outline conflicts with 62% starting utilization and the 70%
       ceiling if the new netlist is larger, and the plan has no area budget.
     - major
     - Measured: 16,219 um2 of cells against 16,176 um2, 62.01% at the start
       and 64.9% placed (grade-release-1). As G3.
     - floorplan check of the grade's runs
   * - S4
     - Synthesis cannot size the ``engine_owns`` select tree for its real load,
       because it leaves high-fanout nets to layout.
     - moderate
     - Agreed. The section now gives the tree to placement repair at the new
       clock with the raised wire values, as layout builds it.
     - cache SRAM inputs by path group in the run record
   * - S5
     - The grade's sign-off does not look for withdrawn cells.
     - minor
     - ``make withdrawn`` checks the grade's final netlist and is part of
       ``make signoff``.
     - ``make GRADE=1200 withdrawn``
   * - S6
     - The plan counts 20 macros where the requirements name 36.
     - minor
     - The block has two lanes (section Size), which the section now states.
       The IR drop uses the 20 macros that the layout holds.
     - sign-off ``ir`` of the grade

Four-lane derivative review
===========================

The plan of release 2.0 was reviewed before any work started, with findings D1
to D4 in the design review record, section Four-lane derivative. Section
Four-lane derivative of the specification was then reviewed by a reviewer who
had only the requirements and that section, with findings R1 to R18. Trial
routes of both levels had run by then (lane-1 and top-1 in ``runs/runs.rst``);
the first full pass (the routed runs that the whole sign-off runs read) came
after it. Run names are those of ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - The first lane outline (95 x 330 um) could not hold its contents, and
       the shared logic was undercounted at 36,000 cells.
     - major
     - The lane is sized from its contents and the L drawn around four lanes
       in the base with the hub in the arm. Measured: lane 107.73 x 343.44 um,
       hub 49,406 cells, L 461.97 x 559.98 um at 55.1% (section Four-lane
       derivative, Outline).
     - floorplan check of both levels (``make floorplan-check4``): the lane
       passes, the top fails its starting utilization, listed in
       ``signoff/pending``
   * - D2
     - A register on the external-read request or on the frame counter's
       outputs splits an interpolated external pair across two bank phases
       while the crossbar still reloads at frame cycle 3.
     - major
     - The lanes register the frame counter (k = 1), and the crossbar's reload
       moves to frame cycle 4 and the line engine's marks to 6 and 17 under
       the same define. No register was added on the request or the data.
     - engine bench run ``external_pairs`` at four lanes, which fails with
       the reload put back at 3 (bad input ``external_pairs``); lane bench
       runs ``external`` and ``workload``
   * - D3
     - Testing the lane where it stands puts four lane netlists into every
       gate-level run of the top.
     - major
     - The lane has a bench of its own (``tb/lane``), written from the
       specification, with stand-ins for the hub.
     - the lane's whole sign-off run (bench, gate-level runs, coverage,
       mutants)
   * - D4
     - Deleting the lane's ``LANE`` parameter breaks releases 1.0 and 1.1.
     - minor
     - ``LANE`` stays as an unused default; only the define's branch of the
       top instantiates the lane without an override.
     - ``make release-checksums`` (both releases, 8 of 8 files) on a clean
       clone of 2c4cc5b and in CI
   * - R1
     - The 842 ps crossing rule leaves out clock OCV on the two trees, which
       share little of their path (hub registers at 561 ps, lane pins at
       257 to 264 ps, lane tree 275 to 321 ps).
     - major
     - Agreed that the shares are estimates. Each crossing is judged by flat
       timing with both levels' trees and 5% OCV, not by the shares.
     - ``make flat-timing`` on the whole runs
   * - R2
     - With the hub's registers at 561 ps of latency, the stream outputs
       cannot meet the 350 ps output delay against an ideal clock.
     - major
     - None. Port budgets count from the mean clock arrival at the port
       registers, as sign-off times them; the top's stream ports pass
       there.
     - sign-off ``slack`` of the top
   * - R3
     - A register on the external-read response does not move the lookup, so
       moving the reload with it splits every pair.
     - major
     - Agreed. No register is planned on the request or the response; the
       section no longer names one.
     - engine bench run ``external_pairs``
   * - R4
     - The top's drop analysis counted only its own macros, not the lanes'
       current.
     - major
     - Sign-off counts each copy of a hardened block with its own run's
       power at the top. The 1.5% and 1.5% split follows the 3% limit per
       rail, since the drops add.
     - sign-off ``power`` and ``ir`` of the top; ``make ir-sum``
   * - R5
     - The tree is balanced to the latest lane insertion only; lane registers
       sit 30 ps early to 24 ps late against the hub's mean.
     - moderate
     - Measured on the routed top, where hold and setup across the boundary
       are judged flat.
     - ``make flat-timing``; sign-off ``clocks`` at both levels
   * - R6
     - The clock that the hub's shares refer to was not stated.
     - moderate
     - The shares count from the mean clock arrival at the lane's registers,
       as sign-off's port budgets do. The section says so.
     - sign-off ``slack`` of the lane
   * - R7
     - With ``out_pop`` registered, a push into a full output FIFO in the
       cycle of the hub's pop is dropped, where release 1.0 kept it.
     - moderate
     - Kept, and stated in the section: the output FIFO is then full because
       the output stream is held, and the word is flagged by
       ``out_overflow`` as any other dropped word. No bench case aims at that
       cycle.
     - not covered (listed weakness)
   * - R8
     - A word pushed at the end of a frame may be tagged with the next frame.
     - moderate
     - None. A word carries the frame in which it leaves its lane's FIFO
       (interface specification, Output stream); the tag is taken from the
       frame number delayed to the lanes' frame.
     - engine bench runs ``streams`` and ``workload`` at four lanes
   * - R9
     - A copy of the reset synchronizer's last stage at the spine would put
       wire between synchronizer stages.
     - moderate
     - No copy is made. The reset crossing met at the routed top (hub to lane
       3 at +66.6 ps in the top's own timing).
     - ``make flat-timing``
   * - R10
     - The 48 ps stated for the external-read response does not follow from
       its row.
     - moderate
     - The figure came from the lane's first routed layout at a provisional
       share. The section now gives the measured crossings of the routed
       levels.
     - ``make flat-timing``
   * - R11
     - 62% cannot be reached with four lanes in the base: the base is 75.6%
       of the L, and lanes, channel and spine need more than 62% of it.
     - moderate
     - Agreed. The miss is listed in ``signoff/pending`` with the figure
       (55.1%) and its causes, and the lane is held to its cell density.
     - floorplan check of the top
   * - R12
     - The requirements' flow is a flat close, a freeze and an ECO; the
       derivative is two levels on the kit update.
     - moderate
     - None. Release 2.0 is the four-lane engine that the requirements plan
       for a later release, built on the kit update from its start, so it
       needs no ECO; one RTL serves every release through the define.
     - release checksums of 1.0 and 1.1
   * - R13
     - The spine width (20 um) was not derived.
     - moderate
     - It was set by global routing: 15 um overflowed by 1,615 tracks at the
       notch's inner corner, 20 um routes with 0 violations.
     - top-1 global and detailed route
   * - R14
     - A gate-level bench of the top with four lane netlists exceeds one level.
     - moderate
     - None needed: sign-off simulates a hardened block as its RTL at the top.
     - sign-off ``gatesim`` of the top
   * - R15
     - The logic column's width did not follow from its contents.
     - minor
     - The lane's floorplan script derives it and prints the derivation; the
       section gives the result.
     - ``flow/lane/floorplan.tcl`` log of the first full pass
   * - R16
     - ``equiv4`` would fail on ``scan_out``, which the RTL ties low.
     - minor
     - None: equivalence holds ``scan_en`` at 0 and removes the scan outputs.
     - ``make equiv4`` (both levels equivalent)
   * - R17
     - The clock slew check named no corners or modes.
     - minor
     - It reads every clock pin at SS, TT and FF in both modes and holds TT
       to the kit's 60 ps; the section says so.
     - ``make clock-slew4``
   * - R18
     - The cell ceilings were undefined and the channel figure was rounded
       without saying so.
     - minor
     - The ceilings are the specification's limits, twice the planned cells;
       the channel is given with its rounding to the site grid.
     - ``signoff run`` size check at both levels
