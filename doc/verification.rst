============
Verification
============

The top-level testbench ``tb_becrux_rvb`` checks the engine at its ports. It
drives the three clocks and resets, the two sample streams and the register
port, and answers the AXI4 master with a slave that holds its own DRAM model.
It reaches nothing inside ``dut``, overrides no parameter, uses no DPI and
writes no files, so the same bench runs on the RTL, on netlists and in either
simulator.

Expected results come from two places. Case runs replay a folder of
``tests/cases`` that the reference model wrote (specification, section
Reference model). Directed runs build short programs from the instruction
fields and compare every output word with ``tb_lane_model``, a frame-level
model of a lane that the bench carries. It follows the interpretations that the
reference model fixes, so a difference between the two models is a fault in one
of them.

Structure
=========

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb_becrux_rvb.sv``
     - clocks, resets, the ``dut`` instance, checks on unknown outputs, common
       sequences (reset and clear, frame alignment, program loading, output
       comparison), run selection, watchdog and verdict
   * - ``bench_pkg.sv``
     - register addresses, the instruction fields as a packed struct, check
       counting and the random generator
   * - ``tb_reg_port.sv``
     - host side of the four-phase register handshake and its checks
   * - ``tb_sample_in.sv``
     - input stream driver, scheduled by core cycle, and ``sin_frame`` pulses
   * - ``tb_sample_out.sv``
     - output stream monitor and ``sout_ready`` patterns
   * - ``tb_axi_slave.sv``
     - AXI4 slave with random latency, ID reordering and backpressure, and the
       DRAM model
   * - ``tb_lane_model.sv``
     - lane model for the directed runs
   * - ``tb_case.sv``
     - case loader, runner and checker
   * - ``tb_tests_lane.sv``, ``tb_tests_reset.sv``, ``tb_tests_external.sv``
     - directed runs

``clk_core`` takes its period from ``+period_ns`` (the sign-off bench adds
0.868), and ``clk_axi`` and ``clk_reg`` run at 1.0 and 5.0 ns. Each clock
starts at a phase drawn from ``+seed``, so the crossings are met at other
offsets in other runs. The resets are active low and last their minimum
length, the longer of the two that the specification gives in its sections
Clocks and resets and Line cache and AXI4 master: ``rst_core_n`` 13.9 ns (16
``clk_core`` cycles), ``rst_axi_n`` 16 ns (16 ``clk_axi`` cycles) and
``rst_reg_n`` 10 ns.

``bench_pkg.sv`` must be compiled first, so its name sorts ahead of the other
bench files. ``tb/files.f`` lists the bench files in order with the model
folders of ``sim/``.

Running
=======

The sign-off bench builds with Verilator and runs once for each plusargs entry
of ``design.json``. By hand, from the repository root::

   verilator --binary --timing -j 4 --top tb_becrux_rvb -f rtl/files.f -f tb/files.f -o simv
   obj_dir/simv +test=datapath +period_ns=0.868

The four-state simulator, named in ``tools/``, takes the same two file lists
and plusargs. ``+cases=DIR`` takes the case folders from
``DIR`` in place of ``tests/cases``, and ``+watchdog_us=N`` moves the watchdog
(1,500 us of simulated time by default).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 18 52 15

   * - plusargs
     - checks
     - review
   * - ``+test=workload``
     - Case ``workload``: every output word and the reads after the run
       against the reference model. Prints ``FIGURE lane_slots_per_frame N``,
       the smallest lane's slot count (register 0x607) of a whole running
       frame. This run gives the activity for power.
     - R3, R16, S1
   * - ``+test=wb_depth``
     - Case ``wb_depth``: the write buffer at its depth limit.
     - S6
   * - ``+test=cases``
     - Cases ``allpass``, ``bank_collision``, ``input_drop``,
       ``lfo_boundary``, ``overrun``, ``running_writes`` and ``secded`` in
       turn, each from its own reset (``+case_list=`` names others).
     - R1, R3, R5, R13, R15
   * - ``+test=bank_collide``
     - Blocks of ten slots that alternate their tap and node banks, so that
       every node write meets a read of its bank ten slots later. Taps read
       the node of the slot ten slots back (the value before it), eleven
       slots back (the new value) and one frame old. Context 0 ends on the
       bank that context 1 starts reading, and is disabled for one frame and
       enabled again while the lanes run. Delay pointers in use are read back.
     - R1
   * - ``+test=datapath``
     - Two interleaved chains of four allpasses with their lines kept in two
       banks through ``node_acc``. An accumulator read one, two and three slots
       after its write. A 256-slot looped ramp with stride 1, eleven looped
       idle runs that fill the frame, and a modulated interpolated pair
       repeated until slot 23,999 cuts it, so the last pair spans the frame
       boundary while its LFO moves. An LFO phase written while running,
       read back, and the overrun flag and slot count of the full lane.
     - R3, R13, R15, R16
   * - ``+test=inputs``
     - Frames aligned with ``sin_frame``. One lane stays stopped, one stops for
       a frame, one misses a word, one gets a word twice, and full-scale words
       saturate when negated. Dropped-word counters and ``in_underrun``. A
       ``sin_frame`` pulse on time and one off time while lanes run (frame
       slip flag). ``sout_ready`` held low across an output burst: the FIFO
       keeps its first words in order and sets ``out_overflow``.
     - R5, R12, S5
   * - ``+test=registers``
     - Microcode and pointer writes to a running lane are dropped and flagged,
       microcode reads zero while running and keeps its old contents. Error
       injection: one data bit, one check bit, two bits, and one bit named
       twice; counters, flags, the armed bit and write-to-clear. A
       coefficient written while running is seen from the next frame. A lane
       stopped for one frame and started again, with its pointer. Control
       register bits, and lanes beyond ``LANES`` reading zero.
     - R12, S4
   * - ``+test=external``
     - Two streams a lane, 32-word lines and a delay of 32, over a DRAM filled
       with random words, 36 frames. Each node writes its stream, a tap reads
       stream 0 and an interpolated pair reads stream 1 (``ext_rd_older``),
       in slots placed on the bank of each read ring. Block 0 in DRAM holds
       the first 16 samples; no DRAM read comes before the first write-back;
       every tap reads zero until its line has been written and then the
       sample written 32 frames earlier. Context 0 is disabled for one frame,
       which moves the external context by 2P slots and keeps its banks; a
       context that taps from a slot of another bank for one frame sets
       ``ext_phase``. A core reset with a write burst whose AW has gone and
       whose W beats are held: the beats still go out and every transfer
       ends. The lines are then set up again over the old DRAM contents, and
       the taps read zero without a DRAM read.
     - R2, R4, R10
   * - ``+test=axi_reset``
     - The same lines, 18 frames. An AXI reset alone while a write burst
       waits in W with its AW gone, and reads wait in R: lost reads and
       writes are counted and add up to the transfers in flight, the stream
       whose write was lost has its lost bit and a new generation, and the
       AXI outputs fall at once. The emptied ring halves are read again, and
       a core reset meets that read in R; every transfer then ends.
     - R6, R7, S3
   * - ``+test=reset_alone``
     - Lanes running with stream and register traffic. A register reset with
       a read in flight and an AXI reset, each alone and each followed by a
       read at once, with the lanes' outputs checked through both. A core
       reset with an input word, an output word and a register read in
       flight: handshake outputs fall at once, the read returns the right
       value, the input word is taken once after the reset, and the frame
       counter restarts. A core reset followed by a register write and an
       input word in the first cycle after it.
     - R8
   * - ``+test=reset_cycles``
     - A core reset at minimum length in each ``clk_core`` cycle of a register
       read (the read returns the identification, never cleared data) and of
       a register write. The write must survive when ``reg_req`` stays up one
       ``clk_reg`` period past the core's release, and be cleared when the
       request level had fallen, as the core sees it, before the release; in
       between either outcome is taken. A register reset in each ``clk_reg``
       cycle of a read and of a write, followed by a new access.
     - R9, S2
   * - ``+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Twelve rounds of resets at minimum length, alone and together in every
       combination and at random offsets, from a random start state, with a
       register read and an input word in flight and in the first cycle after.
       No AXI transfer starts without an external stream. After the last
       round every word of every delay bank is read and summed: the sum is
       zero and no SEC-DED error is counted.
     - R8, S2

R11 is a layout finding and has no bench run. In the four-state simulator the
random start state comes from its own option instead of the Verilator
plusargs, which it ignores. Another seed of ``reset_random`` gives other
offsets, data and start state.

Checks in every run
===================

.. list-table::
   :header-rows: 1

   * - port
     - rule
   * - every output
     - no unknown bit at any edge of its clock once each domain has been reset
   * - ``sin_ready``
     - low in the cycle that ``rst_core_n`` falls and during the reset, high
       from the third ``clk_core`` edge after the reset ends
   * - ``sout_valid``, ``sout_data``
     - low at once with the core reset; once valid, held with stable data
       until ``sout_ready``
   * - ``reg_ack``, ``reg_rdata``
     - rises only while ``reg_req`` is high and falls only after it, except for
       a core reset; low at once with ``rst_reg_n`` and from the third
       ``clk_reg`` edge of a core reset; ``reg_rdata`` stable while
       ``reg_ack`` is high; ``reg_ack`` within 11 edges of ``reg_req`` and
       falling within 7 edges of its fall, when no reset intervenes
   * - AXI4 AW, W, AR
     - valid held until ready with a stable payload; 16-byte INCR bursts
       that stay inside 4 KB; WLAST on the last beat of each burst and on no
       other; valid and ready outputs low at once with ``rst_axi_n``
   * - AXI4 B, R
     - the slave answers only IDs that were issued, each ID in order

Lane model
==========

The lane model runs a lane one frame at a time, slot by slot, in the order of
the frame schedule: contexts in ascending order on multiples of 2P, the loop
rules, tap and node addresses with the pointer, base, stride and LFO offset,
interpolated pairs, the 32x24 product and saturating accumulate, node
visibility from slot n + 11, operand visibility from slot m + 3, the input
register swap, SEC-DED damage from the injection register, and the status
flags and counters. It gives each output word the frame of its slot.

External streams are modelled at the level of samples: sample k of a stream
belongs to the k-th frame after the frame of its enable write, the enable
frame's own node write is missed, and a tap reads sample k - delay (or k -
delay - 1 as the second slot of a pair) from sample 1 on, and zero before. A
tap whose slot does not reach its stream's read-ring bank reads zero and sets
``ext_phase``. Underruns, lost halves and the AXI timing are not modelled, so
the external runs keep the lines within their delay bounds, fill every
write-ring half from its first word, and compare outputs only before an AXI
reset. The specification does not relate the engine's frame count to the
frame number of register 0x202. The bench enables a lane's streams in a
frame whose number plus the lane plus one is a multiple of 16, which makes
block 0 start with the enable frame (DRAM word 0 holds samples 0 to 3), and
steps the frame number there with ``sin_frame`` pulses while the lanes are
stopped.

The model has no output timing, so the directed runs keep outputs early in
the frame, below one word every three cycles from a lane.
Input words of a frame are taken when the lane's run request is set in that
frame, which holds because the directed runs send them before that frame's
run request write.

Case runs
=========

The bench resets every domain, waits until global status bit 1 and each
lane's control bit 2 read 0, and applies ``setup.hex``. It then pulses
``sin_frame`` in a cycle that it chooses and writes ``start.hex`` at once, so
that case frame f begins 24,000 x (f + 1) cycles after the pulse. The frame
number of that frame is read from register 0x202 at its cycle 3,000, after the
run writes that frame -1 lists. Input words are presented in their case frame
and port cycle, and words that share a cycle follow each other. ``writes.hex``
is applied from its frame cycles in file order, and each write must finish
within 1,500 cycles of its listed cycle. After ``frames_to_run`` frames the
words of each lane are compared in order: bits 39:0 exactly, and bits 63:40
as the frame number less that of case frame 0. Words of later frames are not
compared. ``reads.hex`` is read last. A case made for another ``LANES``
(``meta.hex`` bits 15:12) is replaced by the folder ``NAME_lN`` for the
design's ``LANES`` when there is one, and fails otherwise.

Reading a failure
=================

Each failed check prints ``CHECK FAIL`` with the simulated time in ps and
what was seen against what was expected. The run ends with the count of
checks and failures, the first failure again, and ``BENCH FAIL``. The first
failure is nearly always the cause, and later ones follow from it.

An output word is printed as 64 hexadecimal digits in the layout of
``sout_data``: frame number (six digits), then lane, channel and context in
the next two digits, then the sample. A count that differs from the expected
one means a lost or extra word, and the first differing word shows where. A
register mismatch names the address, the value read, the value expected and
the mask. A watchdog failure means that a handshake stopped: the last
register address printed before it is usually the access that never
completed. A run repeats exactly with its plusargs, and ``+seed`` changes the
clock phases, the data and the AXI timing.

Results
=======

The runs were made on the RTL as it stood at ``LANES`` = 2, including the first
version of the line cache, with the cases of ``tests/cases``. Times are
wall-clock seconds on the shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - Verilator
     - four-state simulator
   * - ``workload`` (``lane_slots_per_frame`` 24000)
     - 123,474
     - pass, 5.5 s
     - pass, 1.8 s
   * - ``wb_depth``
     - 110,369
     - pass, 5.4 s
     - pass, 1.7 s
   * - ``cases``
     - 798,318
     - pass, 41.5 s
     - fail, 4.5 s
   * - ``bank_collide``
     - 78,813
     - pass, 4.8 s
     - pass, 1.6 s
   * - ``datapath``
     - 100,501
     - pass, 5.0 s
     - pass, 1.9 s
   * - ``inputs``
     - 121,440
     - pass, 6.5 s
     - pass, 2.0 s
   * - ``registers``
     - 103,111
     - pass, 5.3 s
     - pass, 2.9 s
   * - ``external``
     - 951,630
     - pass, 47.4 s
     - pass, 4.6 s
   * - ``axi_reset``
     - 438,719
     - pass, 23.3 s
     - fail, 2.0 s
   * - ``reset_alone``
     - 77,454
     - pass, 4.0 s
     - fail, 1.1 s
   * - ``reset_cycles`` (72 writes cleared, 30 held over the reset, 13 open)
     - 42,748
     - pass, 2.2 s
     - pass, 0.9 s
   * - ``reset_random``, seed 3
     - 53,116
     - pass, 4.0 s
     - fail, 1.4 s

The runs take 155 s together in Verilator, against a budget of 40 s.
``cases``, ``external`` and ``axi_reset`` take 112 s of it. The external lines
are slow by nature: a tap reads a written sample only 32 frames (768,000
cycles) after the node wrote it, the minimum delay that the specification
allows, and the first write-back comes 16 frames after a stream is enabled.
``cases`` replays seven cases of three or four frames each.

In the four-state simulator ``cases``, ``axi_reset``, ``reset_alone`` and
``reset_random`` fail at the first AXI reset after power-up: ``m_axi_bready`` and
``m_axi_rready`` (and ``m_axi_wvalid`` while a burst waits) are still high 1 ps
after ``rst_axi_n`` falls, and low at the next ``clk_axi`` edge. There the two
flops of ``u_reset_sync_axi`` keep 0 until that edge, while the same module in
``u_reset_sync_core`` asserts at once, and a bench of the synchronizers alone
asserts both at once. Verilator asserts both at once in the full design. The
cause is not yet known. Nothing else fails there, and no output is unknown
after reset in any run.

In the four-state simulator every directed run also passed with seeds 2 and
4, and at ``LANES`` = 3, 4 and 5 with a scratch copy of the bench top that sets
the parameter, except at ``LANES`` = 5, where the tap of ``external`` that
reaches another bank than its stream's read ring did not set ``ext_phase`` in
lanes 0 to 3. ``bank_collide``, ``datapath`` and ``registers`` fail when the
bench's lane model is changed in a rule that they check (node visibility from
slot n + 11, operand visibility from slot m + 3, the pair's fraction, the
phase write, the pointer decrement).

An earlier revision of the RTL at ``LANES`` = 4 ran at about 6,300 core
cycles a second in Verilator, against about 25,000 at two lanes, and its
passing runs took about 100 s. Its profile spent most of the time in the
evaluation of clock triggers, of which every gated register field adds one.

Known misses
============

Four runs (``cases``, ``axi_reset``, ``reset_alone`` and ``reset_random``) fail
in the machine's four-state simulator at the first AXI reset after power-up:
``m_axi_bready``, ``m_axi_rready`` and at times ``m_axi_wvalid`` stay high after
``rst_axi_n`` falls, until the next ``clk_axi`` edge, because the two flops of
``u_reset_sync_axi`` do not take the asynchronous reset on its edge there. The
same runs pass in Verilator, which the sign-off bench uses, and a bench of the
synchronizers alone asserts both at once in both simulators. The cause is not
found, and the miss stays listed.

The runs ``cases``, ``external`` and ``axi_reset`` take 112 s together and run
outside the sign-off bench budget (``make bench-long``), so the mutation check
does not see the external-stream traffic. It catches 16 of 30 mutants over all
modules and 7 of 20 in control logic, below its bars (open in
``signoff/pending``).
