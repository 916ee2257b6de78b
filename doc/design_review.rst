=============
Design review
=============

The plan was reviewed twice before design work, from the requirements and the
plan alone. Each finding below is a failing case worked through the plan, with
the fix that the specification now contains and the test or run that covers it.
A fix whose test has not run yet, or has run and failed, is marked open in the
last column, and the miss is listed in ``signoff/pending`` or ``tb/pending``.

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
