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
   * - ``tb_port_reset_check.sv``, ``tb_reset_window.sv``
     - handshake outputs of every port at each reset, against the edges that
       the interface specification gives
   * - ``tb_case.sv``
     - case loader, runner and checker
   * - ``tb_tests_lane.sv``, ``tb_tests_reset.sv``, ``tb_tests_external.sv``,
       ``tb_tests_frame.sv``, ``tb_tests_taps.sv``
     - directed runs

``clk_core`` takes its period from ``+period_ns`` (the sign-off bench adds
the design file's period: 0.868 from ``design.json``, and 0.833 for the
1.2 GHz grade from ``design_1200.json``, which CI runs on every landing), and ``clk_axi`` and ``clk_reg`` run at 1.0 and 5.0 ns. Each clock
starts at a phase drawn from ``+seed``, so the crossings are met at other
offsets in other runs. The resets are active low and last their minimum
length, the longer of the two that the specification gives in its sections
Clocks and resets and Line cache and AXI4 master: ``rst_core_n`` 13.9 ns (16
``clk_core`` cycles), ``rst_axi_n`` 16 ns (16 ``clk_axi`` cycles) and
``rst_reg_n`` 10 ns.

``bench_pkg.sv`` must be compiled first, so its name sorts ahead of the other
bench files. It also sets the time scale (1 ns, 1 ps precision) of every bench
file after it, because the checks that wait 1 ps after a reset pin falls would
otherwise wait no time in a simulator whose default precision is 1 ns. ``tb/files.f`` lists the bench files in order with the model
folders of ``sim/``.

Running
=======

The sign-off bench builds with Verilator and runs once for each plusargs entry
of ``design.json``. By hand, from the repository root::

   verilator --binary --timing -j 4 --top tb_becrux_rvb -f rtl/files.f -f tb/files.f -o simv
   obj_dir/simv +test=datapath +period_ns=0.868

The directed runs align their frames with ``sin_frame`` while the lanes are
stopped, and a second pulse ends frame 0 soon after the run requests, so frame
1 begins without waiting for a whole frame. Register accesses that must fit in
a frame are planned at 16 ``clk_reg`` cycles each, the longest handshake that
the interface specification allows, because a netlist answers some cycles later
than the RTL.

The four-state simulator, named in ``tools/``, takes the same two file lists
and plusargs. ``+cases=DIR`` takes the case folders from
``DIR`` in place of ``tests/cases``, and ``+watchdog_us=N`` moves the watchdog
(1,500 us of simulated time by default).

A run may name several tests joined by ``+`` (``+test=wb_depth+wb_burst``); they
follow one another in one simulation, each from its own core reset. The
sign-off bench takes twelve runs at most, so the two-lane bench joins
``read_error_beats`` with ``fill_end_writes``. The four-lane bench joins
``wb_depth`` with ``wb_burst``, ``read_error_beats`` with ``delay_writes`` and
``external_pairs`` with ``fill_end_writes``.

Runs
====

The sign-off bench runs the twelve entries of ``design.json`` below, in which
``read_error_beats`` and ``fill_end_writes`` share the entry
``+test=read_error_beats+fill_end_writes``.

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
   * - ``+test=datapath``
     - Two programs in the same three frames. Contexts 0 to 4 of each lane hold
       blocks of ten slots that alternate their tap and node banks, so that
       every node write meets a read of its bank ten slots later. Taps read the
       node of the slot ten slots back (the value before it), eleven slots back
       (the new value) and one frame old, and two contexts read every body node
       back in the same frame. Context 0 ends on the bank that context 1 starts
       reading, and is disabled for one frame and enabled again while the lanes
       run. From context 5, two interleaved chains of four allpasses with their
       lines kept in two banks through ``node_acc``, an accumulator read one,
       two and three slots after its write, a 256-slot looped ramp with stride
       1, looped idle runs that fill the frame, and a modulated interpolated
       pair repeated until slot 23,999 cuts it, so the last pair spans the frame
       boundary while its LFO moves. An LFO phase written while running, read
       back, the overrun flag and the slot count of the full lane, and the delay
       pointers. Lane 1 echoes contexts 6 to 15 from frame 0 on; frame 2, of the
       same parity as frame 0, leaves out the words of contexts 8 to 15, which
       must then read zero, and contexts 7 and 8 are off for frame 2. The LFO
       and ``ext_base`` fields of lane 0 are written in frame 1 and read in
       frame 2.
     - R1, R3, R13, R15, R16
   * - ``+test=inputs``
     - Frames aligned with ``sin_frame``. Every lane echoes all 16 contexts. One
       lane stays stopped, one stops for a frame, one misses a word, one gets a
       word twice, and full-scale words saturate when negated. Dropped-word
       counters and ``in_underrun``. A ``sin_frame`` pulse on time and one off
       time while lanes run (frame slip flag). ``sout_ready`` held low across an
       output burst: the FIFO keeps its first words in order and sets
       ``out_overflow``. The LFO and ``ext_base`` fields of lane 1 are written
       in frame 1 and read in frame 2.
     - R5, R12, S5
   * - ``+test=streams``
     - External streams in a short run (section Short external-stream run):
       write-behind of one block of each of four streams with its AXI4 address,
       attributes and data, a write that fails with SLVERR, four writes in
       flight, an AXI reset alone with writes in flight and another with a read
       in flight, a read that fails and is issued again, taps and an
       interpolated pair that read the block back, lost halves, and every line
       cache and stream register. Also the checks of the register run:
       microcode and pointer writes to a running lane are dropped and flagged,
       microcode reads zero while running and keeps its old contents, error
       injection of one data bit, one check bit, two bits and one bit named
       twice, counters, flags, the armed bit and write-to-clear, a coefficient
       written while running, a lane stopped and started again with its
       pointer, control register bits, and lanes beyond ``LANES`` reading zero.
       Each lane takes a double-bit error in every bit position.
     - R4, R6, R7, R10, R12, S3, S4
   * - ``+test=stream_taps``
     - Every external stream of every lane is tapped in two running frames 16
       frames apart, so each stream reads each of its read-ring halves once.
       Neighbouring streams of a lane have delays of 48 and 32 samples, so in
       any frame they read different halves, and their read rings lie in all
       four banks. No context writes a node, and the frames in between are cut
       short with ``sin_frame`` pulses (section Short external-stream run).
       Every output word against the DRAM word at its sample's address, and
       the stream status and generations, the lane flags and the line cache
       counters 0x1C1 to 0x1C5, which must show no underrun, loss or restart.
     - R2, R10
   * - ``+test=read_error_beats``
     - The first block read of each of lane 0's eight streams answers one R
       beat with an error and the other three with OKAY: SLVERR on beats 0,
       1, 2 and 3, DECERR on beats 0 and 2, EXOKAY on beats 1 and 3. Frames
       are cut short with ``sin_frame`` pulses. Each failed block must be read
       again, 0x1C5 must count the eight beats, and every stream's status bit
       2 must be set, whichever beat carried the error. With the error taken
       from the last beat alone (bad input ``read_error_beats``) it fails on
       the six streams whose error is not on beat 3, at two and four lanes.
     - none
   * - ``+test=delay_writes``
     - Every stream of every lane has its own tap context, a line of 64 words
       and no node writer, so the taps play what DRAM holds. In mid-frame
       (engine frame cycle about 8,500) of a running frame, 134 frames after
       the last enable, every stream's delay is written while it runs: 180
       to 116 and 160 to 32 (the old taps still before the written extent, so
       their halves became ready without a read), 34 to 98 (+64), 101 to 37
       (-64), 35 to 85 (+50), 125 to 38 (-87), 33 to 75 (+42) and 35 to 117
       (+82). The lanes run in the write frame and in frames 1, 4, 16 and 32
       after it, the frames between are cut short with ``sin_frame`` pulses
       and run no tap. Every tap of those frames must play its own sample
       ``k - delay`` (the old delay in the write frame), or, in frames 1 to
       31 after the write, zero with the stream's underrun bit set, and 0x1C1
       must count exactly the underrun bits. In frame 32 every tap is exact
       with no underrun. Then the delay of lane 0's stream 0 alone is
       written again in the same way (116 to 52), and the lanes run in its
       write frame and in frames 1 and 4 after it: stream 0 of lane 0 may
       play zero with an underrun, and every other stream must play its own
       sample with no underrun. From that write on, no other stream may read
       a block from DRAM that it has read since frame 16 after the first
       write, since a stream whose delay stays reads each block of its ring
       once. Generations, delays, lane miss flags and counters 0x1C2 to
       0x1C5 are checked at the end. Before the line cache emptied the halves
       at a delay change it failed at two and four lanes. The single write
       was added for mutant 110 (section Mutation check).
     - none
   * - ``+test=fill_end_writes``
     - Every stream of every lane has its own tap context, a line of 64 words,
       a delay of 32 to 34 and no node writer. In frames cut short, the slave
       sends the first three R beats of each stream fill at once and holds the
       last one. The host then writes the stream's control (1), base, length or
       ring register, the four in turn, with the value that it already holds.
       The last beat is let go at an offset from the rise of ``reg_req`` that
       steps over 15 successive ``clk_axi`` cycles from trial to trial, so that
       in some of the 32 trials the line engine takes it in the cycle in which
       the write lands. At least half of the trials must hand the beat over
       between the rise of ``reg_req`` and that of ``reg_ack``. A write is made
       only in a frame that puts sample 0 in the first word of its write-ring
       half, because a half with words marked as written and no node would be
       lost, and the fills of these delays always come in such frames. The
       lanes then run in frames 36, 44, 52 and 60 after the last trial, so each
       stream reads both of its halves twice. Every tap must play its own
       sample ``k - delay``, no stream may set a status bit, and 0x1C1 must stay
       zero. The generations, one step for each write, and the counters 0x1C2
       to 0x1C5 are checked at the end. A probe bound into the stream table, in
       a build outside the repository, counted 3 trials at two lanes and 5 at
       four lanes in which the write landed in the cycle of the fill's end
       (fill-end-1, seed 1). Before the stream table emptied a half whose fill
       ended in that cycle, the run failed at two and four lanes.
     - none
   * - ``+test=reset_alone``
     - Lanes running with stream and register traffic. A register reset with
       a read in flight and an AXI reset, each alone and each followed by a
       read at once, with the lanes' outputs checked through both. A core
       reset with an input word, an output word and a register read in
       flight: handshake outputs fall at once, the read returns the right
       value, the input word is taken once after the reset, and the frame
       counter restarts. A core reset followed by a register write and an
       input word in the first cycle after it. The echo uses three contexts,
       so every lane's output FIFO has passed twelve words when the core
       reset comes, and in the first running frame after the resets each
       lane must give its two words of context 0 in order.
     - R8
   * - ``+test=reset_cycles``
     - A core reset at minimum length in each ``clk_core`` cycle of a register
       read (the read returns the identification, never cleared data) and of
       a register write. The write must survive when ``reg_req`` stays up one
       ``clk_reg`` period past the core's release, and be cleared when the
       request level had fallen, as the core sees it, before the release; in
       between either outcome is taken. A register reset in each ``clk_reg``
       cycle of a read and of a write, followed by a new access. In test mode
       each reset follows its pin: a register read completes, ``sin_ready``
       follows ``rst_core_n`` at once, and a register reset ends an access.
     - R9, S2
   * - ``+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - Twelve rounds of resets at minimum length, alone and together in every
       combination and at random offsets, from a random start state, with a
       register read and an input word in flight and in the first cycle after.
       No AXI transfer starts without an external stream. After the last
       round every word of every delay bank is read and summed: the sum is
       zero and no SEC-DED error is counted. While the sum is formed, the LFO
       0 rate of every context of every lane must read zero in all 32 bits,
       and every stream's length must read back as written. LFO 1 phases
       written into the even contexts in that frame must read back in the
       next, and those of the odd contexts must still read zero after the
       frame's advance.
     - R8, S2
   * - ``+test=frame_align``
     - ``sin_frame`` pulses in several port frame cycles while the lanes are
       stopped, then external taps that must read exactly their delays
       (section Frame alignment run).
     - S5

The runs below stay outside the sign-off budget. ``cases``, ``external`` and
``axi_reset`` take about 2,060,000 cycles together and run in CI through the
long bench target; ``bank_collide`` and ``registers`` repeat on their own the
checks that ``datapath`` and ``streams`` carry.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15

   * - plusargs
     - checks
     - review
   * - ``+test=cases``
     - Cases ``allpass``, ``bank_collision``, ``input_drop``,
       ``lfo_boundary``, ``overrun``, ``running_writes`` and ``secded`` in
       turn, each from its own reset (``+case_list=`` names others).
     - R1, R3, R5, R13, R15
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
   * - ``+test=bank_collide``
     - Blocks of ten slots that alternate their tap and node banks, so that
       every node write meets a read of its bank ten slots later. Taps read
       the node of the slot ten slots back (the value before it), eleven
       slots back (the new value) and one frame old. Context 0 ends on the
       bank that context 1 starts reading, and is disabled for one frame and
       enabled again while the lanes run. Delay pointers in use are read back,
       two contexts read every body node back, and the LFO and ``ext_base``
       fields of lane 0 are written in one frame and read in the next. The same
       checks run in ``datapath``.
     - R1
   * - ``+test=registers``
     - Microcode and pointer writes to a running lane are dropped and flagged,
       microcode reads zero while running and keeps its old contents. Error
       injection: one data bit, one check bit, two bits, and one bit named
       twice; counters, flags, the armed bit and write-to-clear. A
       coefficient written while running is seen from the next frame. A lane
       stopped for one frame and started again, with its pointer. Control
       register bits, and lanes beyond ``LANES`` reading zero.
     - R12, S4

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
     - low in the cycle that ``rst_core_n`` falls, during the reset and until
       the second ``clk_core`` edge after the pin rises, high from then on; a
       pin that rises on a clock edge is not judged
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
   * - AXI4 IDs
     - an AR or AW never takes an ID whose read or write is still open
   * - every valid, ready and acknowledge output
     - low at each edge that the interface specification lists for a reset
       (section Clocks and resets), at every reset after power-up. An edge in
       the time step of the pin's change is not judged, and where the change
       or the core's release falls on an edge, one edge fewer is judged after
       it. In test mode only the edges with the pin low are judged.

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
reset. The line engine's frame count is the frame number of register 0x202
plus one while no ``sin_frame`` pulse has ended a frame before its cycle 3
(interface specification, section Frame count and DRAM layout), cycle 4 at
four lanes. The
``external`` and ``axi_reset`` runs enable a lane's streams in a frame whose
number plus the lane plus one is a multiple of 16, which makes block 0 start
with the enable frame (DRAM word 0 holds samples 0 to 3), and step the frame
number there with ``sin_frame`` pulses while the lanes are stopped.

An injection can also be planned for a slot of a given frame, where the
register write lands; the next local node write takes it. A stream's extent can
be restarted from a frame on, after which every sample written so far reads as
zero.

The model has no output timing, so the directed runs keep outputs early in
the frame, below one word every three cycles from a lane.
Input words are taken when the lane's run request is set as they arrive. The
directed runs send the words of a frame all before or all after that frame's
run request write, and tell the model which.

Short external-stream run
=========================

A write-behind needs the four words of a ring half, and a node writes one
sample a frame, so a line written in consecutive frames drains only after 16
frames and is read back after 32. The ``streams`` run keeps the lanes stopped
in most frames and cuts those frames short with ``sin_frame`` pulses (160
cycles), so the line engine's frame count, the sweep and the AXI4 traffic go
on while little is simulated. The lanes run in six frames, in which lane 0
writes ring positions 2, 3, 7, 11 and 15 of its four streams. A node write at
position 3 of a word completes the word with the gather register's older
samples, so the half of block 0 is complete in frame 14. Frame numbers count from the
frame in which the streams are enabled, whose number is a multiple of 32, and
no pulse falls in port frame cycles 4 to 14. A core reset after a few frames
comes first, so the line cache's frame counts must start again.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - frame
     - lane 0
     - lane 1
     - events
   * - 0
     - stopped
     - stopped
     - streams 0 to 3 of lane 0 and all eight of lane 1 are enabled, delay 32,
       lines of 32 words; AXI settings 0x5A
   * - 1
     - runs
     - runs
     - lane 0 writes position 2, lane 1 position 3, which completes word 0 of
       each of its streams; register checks
   * - 2
     - runs
     - stopped
     - lane 0 writes position 3; register checks
   * - 6, 10
     - runs
     - runs
     - positions 7 and 11; register checks
   * - 14
     - runs
     - runs
     - position 15 completes the halves of lane 0, which drain. Double-bit
       errors go into every bit position of both lanes, read once in the same
       frame. The slave holds all four write responses until the fourth AW has
       gone, then answers stream 0 with OKAY and stream 1 with SLVERR; an AXI
       reset loses the writes of streams 2 and 3, and a register read during
       the reset sees it
   * - 16
     - stopped
     - stopped
     - the first read of stream 0 block 0 answers SLVERR and is issued again;
       that read is held in R and lost to a second AXI reset, and the block is
       fetched a third time
   * - 22
     - stopped
     - stopped
     - lane 1's node is 8 samples into the next half, so its halves, each one
       word of four, are lost and counted
   * - 34
     - runs
     - runs
     - stream 0's tap and interpolated pair read samples 2 and 1 back through
       DRAM; streams 1 to 3 read zero after their restarts, and a tap in a
       slot of another bank sets ``ext_phase``

At the end every AW and AR is held against the plan (exactly one write of
block 0 of each stream of lane 0, three reads of stream 0 block 0, and no
other transfer but at most one read of block 1 of a stream), ``AxCACHE`` and
``AxPROT`` are the AXI settings, DRAM positions 2 and 3 of every word of stream
0 block 0 hold the written samples, and the counters 0x1C1 to 0x1C6, the
stream status and generations, and write-to-clear are checked.

The specification does not say what a stream does in frames in which its lane
is stopped. The bench takes the reading that the line cache section gives
word for word: no node sample is written, a half without a written word is
empty and is neither drained nor lost, and the frame count and the extent go
on as in any frame. The run therefore plays only positions that a node wrote,
and allows one read of block 1, which the taps first target while it is the
node's previous block and was never written. Positions 0 and 1 of each DRAM
word keep the gather register's contents from reset, which the specification
does not give, and are not judged. The ``stream_taps`` run takes the same
reading further: its streams are enabled in frames that leave both write-ring
halves without a written word, no node is ever written, and every tap within
the extent plays the DRAM word at its sample's address, which the bench's
DRAM model fills with random contents. The stream of a read lost to an AXI reset
keeps a lost bit and generation that are not judged, because the plan and the
interface specification differ on whether that stream is affected.

Frame alignment run
===================

The ``frame_align`` run checks that ``sin_frame`` pulses while every lane is
stopped leave every external delay exact, wherever they fall in the frame.
After the reset, streams 0 to 3 of lane 0 are set up with lines of 32 words and
delays of 32, 36, 40 and 44, and enabled. A pulse then aligns the frame
counter, and more pulses follow in port frame cycles 0 (on time), 2, 4, 9, 14,
15 and 1,000, each counted from the pulse before. The frame number in register
0x202 must have advanced by one for each pulse, and the frame slip flag must
stay clear. ``+frame_pulses=`` replaces the list, for example
``+frame_pulses=2,14``.

Lane 0 then runs in the four frames whose line cache frame count puts the node
at ring positions 3, 7, 11 and 15 of one ring half, so that the half is complete
and drains to DRAM. The bench takes that count as the frame number plus one,
less the frames cut in port frame cycles 1 to 3, which advance no count. From
then on, every frame in which the lane is stopped is cut short at 160 cycles.
In each of the four frames, context 0
writes every stream from the two input words of the frame before, times -1 and
0.5. Thirty-two frames after the last of them, context 1 taps the four streams
once, so stream s reads the sample written 32 + 4 s frames earlier, one from
each of the four frames. Each tap must read exactly that sample (interface
specification, section Frame count and DRAM layout). One block of each stream
must have been written to DRAM, and the stream status, the underrun and
dropped-word counters and ``ext_phase`` must read zero.

The run failed on the line engine in which a frame cut in port frame cycles 4
to 14 advanced the taps' frame count and not the nodes'. The nodes then missed
the positions that complete a word, no block reached DRAM, and every tap read
the random contents of a block that was never written::

   CHECK FAIL frame_align: stream 0 tap (delay 32) in frame 63 reads e7a06d9d, expected e08c67dd written in frame 31; it read no sample that a node wrote
   CHECK FAIL frame_align: stream 0 wrote 0 blocks to DRAM, expected 1

A single pulse in port frame cycle 14, 9 or 4 failed in the same way, and a
single pulse in cycle 15 or 2, or two in cycles 1 and 3, passed. The node count
now copies the tap count, and the run passes with the default list and with
pulses in cycle 2, in cycles 1 and 3, in cycle 14, and in cycles 4 and 9. A
frame cut in cycles 1 to 3 still advances neither count, so the taps keep their
delays and only the layout in DRAM moves by one frame. A copy of the bench that
counted such a frame placed its writes one position early and failed.

Case runs
=========

The bench resets every domain, waits until global status bit 1 and each
lane's control bit 2 read 0, and applies ``setup.hex``. It then pulses
``sin_frame`` in a cycle that it chooses and writes ``start.hex`` at once.
The frame number of this frame -1 is read from register 0x202 at its cycle
3,000, after the run writes that it lists. The lanes are stopped in frame -1,
so once its run writes and input words are in, a second pulse ends it, and
case frame f begins 24,000 x f cycles after that pulse. Input words are presented in their case frame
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

The runs were made on the RTL as it stood at ``LANES`` = 2, with the cases of
``tests/cases``. Times are wall-clock seconds on the shared machine: Verilator
as the sign-off bench check measured them, with several runs at once, and the
four-state simulator one run at a time on two threads.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - Verilator
     - four-state simulator
   * - ``workload`` (``lane_slots_per_frame`` 24000)
     - 104,251
     - pass, 4.5 s
     - pass, 1.2 s
   * - ``wb_depth``
     - 91,469
     - pass, 3.8 s
     - pass, 0.9 s
   * - ``datapath``
     - 96,400
     - pass, 4.9 s
     - pass, 0.4 s
   * - ``inputs``
     - 89,113
     - pass, 4.2 s
     - pass, 0.8 s
   * - ``streams``
     - 166,296
     - fail, 7.7 s
     - fail, 1.2 s
   * - ``stream_taps``, added later
     - 80,801
     - pass, 3.3 s
     - pass, 1.3 s on one thread
   * - ``reset_alone``
     - 59,989
     - pass, 3.6 s
     - pass, 1.0 s
   * - ``reset_cycles`` (76 writes cleared, 30 held over the reset, 9 open)
     - 45,432
     - pass, 2.9 s
     - pass, 1.2 s
   * - ``reset_random``, seed 3
     - 47,851
     - pass, 3.2 s
     - pass, 0.7 s
   * - ``frame_align``
     - 139,545
     - pass, 5.3 s
     - pass, 1.0 s

The eight runs take 34.7 s together in the bench check, against a budget of
40 s. Run one after another on the same machine, they took 27.2 s, where the
nine runs of the previous bench took 30.8 s. With ``frame_align`` added, the
sign-off runs took between 31.9 and 38.3 s in three bench checks on the shared
machine, and 34.8 s in the last. The runs outside the budget, run
two at a time in Verilator, all passed: ``cases`` (677,252 cycles, 27.7 s),
``external`` (950,432, 39.2 s), ``axi_reset`` (437,527, 20.4 s),
``bank_collide`` (75,622, 3.2 s) and ``registers`` (87,293, 3.7 s). The long
target now builds the bench without optimizing its initial processes, and
``cases``, ``external`` and ``axi_reset`` then took 4 min 52 s together with the
build (section Four-state runs gives the other simulator). With ``stream_taps``
added, every run passed the bench check again, and the nine runs' own reports
add up to 36.4 s. With both runs added, the ten runs took 36.5 s together in
the bench check of commit d7cc223.

``streams`` first failed two comparisons of register 0x1C3, which counted only
the writes lost to an AXI reset and not the write that failed with SLVERR, as
the interface specification counts them (section Global registers). The RTL
now counts both, and the sign-off bench check then passed with every run.

The mutation check of the sign-off command, run with those two comparisons
accepting 2 or 3 before the RTL fix, caught 27 of 30 mutants over all modules
and 16 of 20 in control logic, against bars of 26 and 14 and against 16 and 6
with the previous bench. After the fix it passed with the strict comparisons.

Mutation check
==============

The last RTL change (commit 26c0703) moved the draw by one number after mutant
25. In the whole sign-off runs whole-2 and whole-3 (run record Whole sign-off)
the check caught 27 of 30 mutants over all modules and 16 of 20 in control
logic, one of each proved equivalent and replaced. Seven survived.

Mutant 28, the first stage of the AXI reset synchronizer never reset, lets the
AXI domain leave reset one ``clk_axi`` edge early, so ``m_axi_bready`` and
``m_axi_rready`` rise at the third edge after ``rst_axi_n`` rises instead of
the fourth. The port reset check (section Checks in every run) fails on that
edge in ``reset_alone``, ``streams``, ``reset_cycles`` and ``reset_random``. A
run of the design, bench and mutation checks of the sign-off command on commit
3488b14 with this check added caught 28 of 30 mutants over all modules and 16 of 20
in control logic, mutant 28 in ``reset_cycles``, and passed the eight runs in
27.1 s together. The six other survivors are kept as open weaknesses of the
bench: no better test has been written for them yet, and the reasons below
are the bench's reading, not proofs.

The ``stream_taps`` run was added for mutants 98 and 109. Against a bench built
on the whole-3 mutated netlist, with the sign-off's plusargs, it fails with
either mutant selected and passes with none. The sign-off command's bench and
mutation checks, run with it on the same draw, then caught 27 of 30 mutants over
all modules and 18 of 20 in control logic, 98 and 109 among them. Mutants 25,
29, 97 and 100 change nothing that the ports can show while the resets keep
their minimum length and the clocks their periods, for the reasons in the table.
Each reason follows the RTL lines named, and the counts come from probes bound
into a separate RTL build outside the repository, over the nine sign-off runs.
They are not proofs. Mutant 28 is caught by the port reset check, as above.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - outcome
   * - 25
     - the write response FIFO's head register empties unless it is popped in
       the cycle it is loaded
     - Not reachable. The line engine pops a valid head at once unless the core
       side is stopped, which empties the head anyway, or its four-cycle
       recovery walk runs. The walk starts one edge after ``axi_rst_core``
       rises. After an AXI reset it ends while ``axi_rst_core`` is still high
       (at least 16 ns). After a core reset it outlasts the stop by two cycles,
       but the head cannot be loaded before the write pointer has crossed its
       two-flop synchronizer, which that reset also clears. Probe: in all nine
       runs, 0 cycles with a head held without a pop or a stop, and 0 cycles of
       walk with a valid head, against 2 to 693 cycles of walk outside a stop.
   * - 28
     - the first stage of the AXI reset synchronizer is never reset
     - Caught by the port reset check. The AXI4 side leaves reset one
       ``clk_axi`` edge early, and ``m_axi_bready`` and ``m_axi_rready`` rise
       at the third edge after ``rst_axi_n`` rises, where the interface
       specification gives the fourth.
   * - 29
     - the register core loads its unit field in every cycle, not only when it
       takes an access
     - Not reachable. The unit is used one and four cycles after the core takes
       an access (lane strobe and read data). ``rvb_reg_port`` changes the
       request fields only at the second ``clk_reg`` edge after ``req_level``
       falls, 5 ns later, while the last use is at most five ``clk_core``
       edges (4.3 ns) after the last edge that saw ``req_level`` high. Where a
       register reset ends the request, the read data is discarded anyway, as
       the interface specification says. Probe: 0 of 338 to 1,632 uses per run
       differ from the value the mutant would hold.
   * - 97
     - lane 0's delay memory pipeline enable is always on
     - Not reachable. In every gated cycle the valid bits, bank selects, tap
       word, write buffer bypass, SEC-DED and phase flags, output push and
       accumulator strobes are at their idle values, which the extra clock
       edges keep. Only the fields that are not qualified by a slot (such as
       coefficient, fraction and operand copies, ``out_word`` and
       ``ext_wr_data``) move, and those are read only together with a valid
       bit of their own slot. Probe: 0 gated cycles out of 8,497 to 143,296 per
       lane and run with any of those registers away from idle.
   * - 98
     - read-ring half 1 of stream 10 (lane 1) takes, in every cycle, the tag
       that the sweep works out for whichever stream it visits
     - Caught by ``stream_taps``. In the frame in which stream 10 reads half 1,
       its neighbour stream 9 targets the other block, so the sweep sees a tag
       that is never the target and retargets the half in every visit. The tap
       reads zero, and stream 10's underrun bit and counter 0x1C1 are set.
   * - 100
     - the reset value of one LFO's pending flag is inverted
     - Not reachable. The frame counter holds ``frame_start`` high in reset
       (``rvb_frame_counter``), so the first edge after the reset copies the
       waiting phase, zero like the phase in use, and clears the flag. In the
       cycle before that edge both phase outputs read zero, and the serial
       unit's step is still low. Probe: every release of the core reset in
       the nine runs (1 to 233 per run) met ``frame_start`` high.
   * - 109
     - read-ring half 1 of stream 13 (lane 1) takes the sweep's issue state
       (pending, or ready for a block below the extent) in every cycle without a
       reconfiguration, loss or retarget, whatever else happens to it
     - Caught by ``stream_taps``. Once the extent is reached the half stays
       pending, so no read-ahead fills it. In the frame in which stream 13
       reads half 1 the tap reads zero, and its underrun bit and counter 0x1C1
       are set.

The frame-alignment fix of the line engine (commit 9bd1a0c) moved the draw.
In the front-end checks of CI on commit 32ab7b0 the mutation check caught 28 of
30 mutants over all modules and 17 of 20 in control logic. The survivors are 25
and 29 as above, 96 and 99, whose change text equals that of 97 and 100 above
(the reasoning there applies unchanged), and a new one:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - outcome
   * - 110
     - in lane 0's datapath, stage 5 of the destination-accumulator pipeline
       (``acc_dst_at``) keeps loading from stage 4 while the reset is asserted,
       instead of clearing
     - Not reachable. Its load enable is forced to 1, which it already is out
       of reset, so it differs only on reset edges, and from the second one on
       it copies the cleared stage 4. A core reset lasts at least 17 datapath
       clock edges, and ``acc_we_at`` is cleared in every stage anyway. Probe:
       0 cycles out of reset with a different stage 5, over 1 to 233 resets per
       run in the ten sign-off runs, never fewer than 16 reset edges.

The delay-write change of the stream table (commit 7682318) moved the draw
again. In the release runs on it (release-6, release-eco-5 and
release-grade-7, run record Delays written while streams run) the check caught
28 of 30 mutants over all modules and 16 of 20 in control logic, one of each
proved equivalent. The survivors are 25 and 29 as above; 96 and 98, whose
change text equals that of 97 and 100 in the first table, and 109, whose
change text equals that of 110 in the table above, so that the reasoning there
applies unchanged; and a new one:

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - outcome
   * - 110
     - stream 14 (lane 1, stream 6) is retuned, both of its read ring halves
       emptied, at every register write that changes the delay of any stream
     - Caught by ``delay_writes`` since commit 3361718. The run wrote every
       stream's delay in one frame, so stream 14's own write hid the extra
       retune, and the line engine filled its halves again long before its
       next tap. The run now also writes lane 0's stream 0 alone, and fails
       when another stream reads a DRAM block again. With the mutant applied
       by hand to a copy of the RTL it fails at two and four lanes (lane 1
       stream 6 reads block 0x2000E180 again) and passes without it
       (mutant-110-1, run record Delays written while streams run). The
       sign-off command's bench and mutation checks on the frozen block with
       the new run caught 28 of 30 and 17 of 20 in control logic, 110 in
       ``delay_writes`` (mut110-1).

Known misses
============

With the simulator's random initial values at seed 2
(``+verilator+rand+reset+2 +verilator+seed+2``), the assertion
``no_slot_in_clear`` in ``rvb_delay_memory.sv`` fails at time 0, before any
reset has acted, in ``reset_random`` and in ``stream_taps``. The seeds of the
sign-off runs pass. The assertion is not held off until the first reset, and
this has not been changed.

Whole sign-off
==============

In the whole sign-off run whole-3, the bench check passed every run (13 of 13
items), coverage reached 99.23% of lines and 97.34% of branches against 90%,
and the gate-level check passed the eight runs on the synthesized and on the
final netlist, each from three random starts and from all ones (16 of 16).
CI runs coverage with the front-end checks from commit 9e166de on.

In the release run release-1 of the frozen RTL (commit 9bd1a0c), the bench
check passed all ten runs, coverage reached 99.23% of lines and 97.34% of
branches, the gate-level check passed the ten runs on both netlists from four
starts each (20 of 20 items), and the mutation check caught 28 of 30 and 17 of
20 (section Mutation check).

The release runs of release 1.0 (commit dbe9d68), release-2 on the frozen
layout and eco-release-1 on the ECO layout, repeated those results: every
bench run passed, coverage and the mutation check gave the same figures and
survivors, and the gate-level check passed 20 of 20 on each layout's
netlists. The bench check took 38.5 s in the first and 49.5 s in the second.

Other seeds, and ``LANES`` values other than 2, were not run with this bench.

An earlier revision of the RTL at ``LANES`` = 4 ran at about 6,300 core
cycles a second in Verilator, against about 25,000 at two lanes, and its
passing runs took about 100 s. Its profile spent most of the time in the
evaluation of clock triggers, of which every gated register field adds one.

Four-state runs
===============

``make bench-4state`` runs the bench in the four-state simulator named in
``tools/``: the ten sign-off runs and ``cases``, ``external`` and
``axi_reset``. All eleven of the earlier list passed at commit 1c974a7, all
twelve passed once ``frame_align`` was added and again with the port reset
check, and the sign-off runs passed again with ``stream_taps`` (83,237 core
cycles in 1.3 s).

The first four-state runs of ``cases``, ``axi_reset``, ``reset_alone`` and
``reset_random`` failed the check that the AXI4 handshake outputs fall at once
with ``rst_axi_n``. ``m_axi_bready`` and ``m_axi_rready``, and ``m_axi_wvalid``
with a burst in flight, read high 1 ps after the pin fell. The design was not
at fault. Those runs were made without the simulator's time-scale option,
which the make target passes, and ``tb_axi_slave.sv``, compiled ahead of the
time scale in ``tb_becrux_rvb.sv``, then had a precision of 1 ns. Its wait of
0.001 ns before the check rounded to zero, so the check ran in the time step of
the fall, after the synchronizer's flops had been triggered and before their
nonblocking assignments, and read the outputs of the cycle before the reset. A
waveform of ``reset_alone`` without the option shows ``rst_axi_n`` falling at
17,061.276 ns and, in the same time step, both flops of ``u_reset_sync_axi``,
the domain reset and both ready outputs changing, 232 ps before the next
``clk_axi`` edge. The outputs therefore did fall at once, and did not stay high
until that edge.

Without the option the check fails at commit 8f237d5, where the miss was first
listed, in all four runs and at every AXI reset that meets a high ready output,
not only the first. It also fails at commit 3488b14 in ``reset_alone`` and
``reset_random``. With the option every one of these runs passes at both
commits, so no RTL or bench change made the difference. Verilator was not
affected, because the sign-off bench passes the same time scale.
``bench_pkg.sv`` now sets it, and ``reset_alone`` and ``reset_random`` pass
without the option.

Four-lane derivative
====================

Release 2.0 is verified at its two levels. The engine bench runs at four lanes
from ``designs/becrux_rvb4.json``, which sets ``BECRUX_RVB_LANES`` = 4 for the
design and the bench. Its sixteen runs pass at four lanes (top-whole-1) and take
155 s together, against the 40 s asked for: the simulator runs about 6,500
core cycles a second at four lanes, and ``frame_align`` and ``streams`` need
five and six running frames. Every case has an ``_l4`` sibling, written by
``model/gen_cases.py``. The run ``external_pairs`` reads interpolated pairs at
offsets 0 and 1 from the line cache in every lane (review D2); with the
crossbar's reload put back at frame cycle 3 under the define it fails with 20
check failures (bad input ``external_pairs``), where ``stream_taps`` passes.

The mutation check on the four-lane top caught 25 of 30 mutants over all
modules, one short of the 26 required, and 14 of 20 in control logic. Most
survivors sit in lanes 2 and 3, stream 27 or contexts 7 to 9, which the
two-lane runs never reach. Checks were added to ``reset_alone`` and
``reset_random`` for them. Each mutant below marked as caught was applied by
hand to a copy of the RTL, and its run then failed at four lanes. Without the
mutant the two runs pass at two and at four lanes. With these checks, the
sign-off command's mutation check on the top of rebuild-2 (top-mut-1, run
alone) caught 29 of 30 over all modules and 15 of 20 in control logic, one
more proved equivalent; the survivors are 28 over all modules and 91, 93, 97,
105 and 109 in control logic (run record Read errors on any beat).

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - outcome
   * - 4
     - every write to stream 27 inverts bit 11 of its stored length field
     - Caught by ``reset_random``. The length written to stream 27 reads
       back with bit 15 inverted.
   * - 11
     - lane 3 inverts bit 18 of the context field data that it holds for a
       register read
     - Caught by ``reset_random``. Every LFO 0 rate of lane 3 reads
       0x00040000 instead of zero.
   * - 15
     - in lane 3, bit 8 of the waiting phase of context 9, LFO 1, is loaded
       as 1 at every update
     - Caught by ``reset_random``. After frame 1's advance that phase reads
       0x0100 instead of zero.
   * - 26
     - the LFO 0 rate of context 1 in lane 3 resets to 0x0010
     - Caught by ``reset_random``, where the rate reads 0x0010 after the
       resets.
   * - 28
     - the head register of the B-response FIFO (``u_bresp_fifo``) empties
       after one ``clk_core`` cycle unless the next entry is loaded
     - Not reachable. The line engine takes the head in the cycle it appears
       unless the FIFO is stopped, which also empties it, or the AXI reset
       recovery is walking the table. The walk lasts four cycles from the
       rise of the AXI reset on ``clk_core``, and the reset lasts at least 16
       ns. The walk can outlast it only when a core reset ends in the last
       four cycles of an AXI reset, and then no write is outstanding that
       could answer.
   * - 91
     - in lane 3, bank 4 never takes a waiting write from the write buffer
     - Caught by ``wb_burst`` when applied by hand to a copy of the RTL. A
       waiting write to bank 4 stays in the buffer, where the bypass still
       answers reads of it. In that run the three bank 4 writes of lane 3 are
       still held when its ten bank 2 writes arrive. The last of these finds
       all twelve entries taken and is lost, and its word reads back as zero
       (lane 3, word 9). The sign-off command's mutation check caught it with
       this run (top-mut-2).
   * - 93
     - the write flag of lane 2's register request resets to 1
     - Not reachable. A write needs the request flag as well, which resets to
       0, and every access that sets the request flag loads the write flag.
   * - 97
     - stages 1 and up of lane 3's interpolation flag pipeline keep shifting
       during a core reset instead of clearing
     - Not reachable. Stage 0 clears, and the pipeline's clock runs during
       the reset, so every stage is clear after as many reset edges as it has
       stages. A core reset of the minimum length gives 16.
   * - 98
     - lane 3's output FIFO keeps its read pointer through a core reset
     - Caught by ``reset_alone``. Twelve words have left the FIFO before the
       reset, and after it the second word of lane 3 comes from the wrong
       entry.
   * - 105
     - lane 0's delay memory clock gate is always enabled
     - Not reachable. The gate closes only when no slot is in the pipeline,
       no write waits, no bank is active and the clear has ended. Every
       register on that clock then holds the idle value that it would load.
       This is reasoned from the RTL and was not probed.
   * - 109
     - the waiting-phase flag of context 7, LFO 0, in lane 1 resets to 1
     - Not reachable. The phase and the waiting phase both reset to zero, so
       the first frame boundary after the reset copies zero over zero and
       clears the flag. The LFO cannot advance before that boundary, because
       a run request acts only at a frame boundary, and a phase write sets
       the flag anyway.

With mutants 4, 11, 15 and 26 caught, the count over all modules rises to 29 of
30, and with 98 the count in control logic rises to 15 of 20, if the command
gives those verdicts. ``reset_alone`` and ``reset_random`` now take 57 and 74
µs of simulated time at four lanes, against 56 and 61 µs before, and 53 and 53
µs at two lanes, against 52 and 42 µs.

Mutant 91 has a run of its own, ``wb_burst``, which only the four-lane bench
runs. It also passes at two lanes when run by hand.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15

   * - plusargs
     - checks
     - review
   * - ``+test=wb_burst``
     - One running frame in every lane, fed by input words of frame 0. Slots
       0 to 2 write bank 4 and slots 10 to 12 read it, so the three writes
       wait in the write buffer. Slots 20 to 29 write bank 2 and slots 30 to
       39 read it. These ten waiting writes fit in the twelve entries only
       because the bank 4 writes retire in slots 13 to 19. All thirteen words
       are then read back and output, one every four slots, and compared with
       the lane model. No expected word may be zero, because a lost write
       reads as the cleared word. Flags and counters against the model.
     - none

Without the mutant the run passes at two lanes in Verilator (9,798 core
cycles, 8.5 µs of simulated time) and in the four-state simulator, and at four
lanes in the four-state simulator (17,385 core cycles, 15.1 µs), with bench
seeds 1, 2 and 3. At four lanes in Verilator it runs joined with
``wb_depth`` (``+test=wb_depth+wb_burst``, 95,040 core cycles, delay-writes-1). A probe bound
into the write buffer, in a build outside the repository, counted 10 waiting
writes at the peak in every lane, none of them for bank 4. With mutant 91 applied
by hand, lane 3 reached 12, three of them for bank 4, and the run failed at
four lanes with each of the three seeds. The sign-off command's mutation check with this run (top-mut-2) caught 91
in ``wb_burst`` and 16 of 20 in control logic. In that draw 97 was proved
equivalent and replaced by 111 (``a0_valid`` of lane 2's address unit stuck at
1 as the condition of the slot's node address), which survived. 111 is not
reachable at the top's ports, by reasoning from the RTL, not probed: the slot's
node address is read only through the delay memory's node field, which an idle
slot (node bank none) carries to the write buffer, the banks and the lane's
``ext_wr_stream`` with no write. At the top ``ext_wr_stream`` goes only to the
line cache's gather register, whose every use (the stream's enable, the gather
write, the completed word and the dropped-word count) is qualified by
``ext_wr_valid``. The lane's own mutation check sees ``ext_wr_stream`` as a port.

The lane has a bench of its own, ``tb_rvb_lane`` (``tb/lane``), written from
the specification by someone other than the RTL's author (review D3). It drives
one lane through its ports, with stand-ins for the frame counter, the register
bus, the streams and the crossbar's responses, and checks the lane against the
bench's lane model. Its ten runs take 35.5 s together:

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - four contexts of 6,000 slots, input words, LFO pairs, an external pair
       and external node writes; prints ``FIGURE lane_slots_per_frame`` and
       gives the lane's activity for power
   * - ``registers``
     - reset values, field widths, held halves, writes dropped while running,
       flags, the stop request, and read data only in the answer cycle
   * - ``contexts``
     - alignment to 2P = 10 slots, disabled and empty contexts, loops, the
       program wrapping, schedule changes and an overrun
   * - ``taps``
     - whole-frame delays, modulated pairs, the pointer wrapping and a full
       write buffer
   * - ``allpass``
     - two interleaved chains, saturation at both rails, accumulator operands
   * - ``secded``
     - eight injection settings and both error counters past bit 7
   * - ``external``
     - pairs at offsets 0 and 1 in every crossbar phase, misses, a disabled
       stream
   * - ``streams``
     - input and output words, underrun and ``out_overflow``
   * - ``reset``
     - reset mid-frame with an access in flight, a read in the first cycle
       after it, and the clear engine
   * - ``random``
     - random programs over all 16 contexts

The stand-ins first drove the lane's inputs at the rising edge. The RTL and the
synthesized netlist resolved that race in the bench's favour, so the bench had
taken a register answer two cycles after ``bus_valid`` where the lane answers
in the third; the final netlist, whose clock passes the tree's buffers, failed
(lane-whole-1, gate-level runs 10 of 20). The stand-ins now drive after the
edge, and the runs pass on both netlists from every start.

The project's own checks across both levels are make targets of
``flow/checks4.mk``, each seen to fail on its bad input in
``tests/cases/bad_inputs``:

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``flat-timing``
     - both levels' final netlists and parasitics, the lane read for each of its
       four copies, setup at SS and hold at FF in both modes; every boundary
       net annotated on both sides
   * - ``flat-timing-placed``
     - the same on the placed levels with parasitics estimated from placement
   * - ``ir-sum``
     - the drops of both levels added per rail, against 3%
   * - ``vt-share4``
     - SLVT over every instance, each lane counted four times
   * - ``floorplan-check4``
     - the floorplan and scan targets of each level
   * - ``clock-slew4``
     - slew at every clock pin of both levels, SS, TT and FF, both modes
   * - ``scan-shift4``
     - all 76 chains through the top's ports, with four copies of the lane's
       netlist
   * - ``reset-x4-rtl``, ``reset-x4-netlist``
     - four-state reset at four lanes, on the RTL and on both levels' netlists
   * - ``equiv4``
     - each level's routed netlist against its RTL (the top with the lanes as
       black boxes)
   * - ``withdrawn4``
     - no withdrawn cell of the kit update in either final netlist
