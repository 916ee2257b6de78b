=====================
Becrux-RVB: the plan
=====================

Becrux-RVB is a time-multiplexed delay and reverb engine. It contains ``LANES``
identical lanes (2 in this design, 2 to 5 allowed), a line cache shared by the lanes
in front of external DRAM, two 64-bit sample streams and a register port. Every
lane issues one slot per ``clk_core`` cycle, so a 48 kHz frame of 24,000 cycles
gives 24,000 slots per lane.

This document is the specification. The ports and the register map are in
the interface specification (``doc/interface.rst``). Figures that rest on the
typical-only SRAM views are estimates.

.. contents::
   :local:
   :depth: 1

Names and parameters
====================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module
     - ``becrux_rvb``
   * - lanes
     - parameter ``LANES``, 2 to 5, set to 2 from the first synthesis (section Size)
   * - clocks
     - ``clk_core`` 0.868 ns, ``clk_axi`` 1.000 ns, ``clk_reg`` 5.000 ns, asynchronous to each other
   * - resets, active low
     - ``rst_core_n``, ``rst_axi_n``, ``rst_reg_n``
   * - modes
     - ``func``, and ``shift`` (every clock port at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - scan chains
     - 36 (``scan_in[35:0]``, ``scan_out[35:0]``), distributed over the clock domains by flop count
   * - frame
     - 24,000 ``clk_core`` cycles, frame cycles 0 to 23,999
   * - crossbar phases
     - P = ``LANES`` + 1, each two cycles long

Top-level ports
===============

All ports are listed with their clock and meaning in the interface
specification. The sample streams and ``sin_frame`` are on ``clk_core``, the
register port on ``clk_reg`` and the AXI4 master on ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
   * - ``clk_core``, ``clk_axi``, ``clk_reg``
     - in
     - 1
     -
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_reg_n``
     - in
     - 1
     - asynchronous assertion
   * - ``sin_valid``, ``sin_ready``, ``sin_data``
     - in, out, in
     - 1, 1, 64
     - ``clk_core``
   * - ``sin_frame``
     - in
     - 1
     - ``clk_core``
   * - ``sout_valid``, ``sout_ready``, ``sout_data``
     - out, in, out
     - 1, 1, 64
     - ``clk_core``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - ``clk_reg``
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``clk_reg``
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, ``m_axi_ar*``, ``m_axi_r*``
     - both
     - AXI4, 32-bit address, 128-bit data, 4-bit ID
     - ``clk_axi``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 36
     - shift mode
   * - ``scan_out``
     - out
     - 36
     - shift mode

The AXI4 master drives ``m_axi_awid``, ``awaddr``, ``awlen``, ``awsize``,
``awburst``, ``awlock``, ``awcache``, ``awprot``, ``awvalid``, ``wdata``,
``wstrb``, ``wlast``, ``wvalid``, ``bready``, ``arid``, ``araddr``, ``arlen``,
``arsize``, ``arburst``, ``arlock``, ``arcache``, ``arprot``, ``arvalid`` and
``rready``, and receives ``awready``, ``wready``, ``bid``, ``bresp``,
``bvalid``, ``arready``, ``rid``, ``rdata``, ``rresp``, ``rlast`` and
``rvalid`` (all with the ``m_axi_`` prefix).

Sample words
------------

.. list-table::
   :header-rows: 1

   * - bits
     - ``sin_data``
     - ``sout_data``
   * - 31:0
     - sample (two's complement)
     - sample (two's complement)
   * - 35:32
     - context
     - context
   * - 36
     - channel
     - channel
   * - 39:37
     - lane
     - lane
   * - 63:40
     - ignored
     - frame number (counts frames since core reset, wraps at 2^24)

Lane
====

A lane contains a slot sequencer (``rvb_sequencer``), an address unit
(``rvb_address_unit``), a delay memory (``rvb_delay_memory``) and a datapath
(``rvb_datapath``), and beside them its input registers, its output FIFO and its
register block, all under ``rvb_lane``.

Slot pipeline
-------------

Slot n of a frame is in stage F0 in frame cycle n. Every stage takes one cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle after F0
     - work
   * - F0
     - 0
     - program counter, next address, microcode address register
   * - F1
     - 1
     - microcode read, instruction register
   * - D0
     - 2
     - decode, context read, LFO offset select
   * - A0
     - 3
     - tap and node address add (modulo 2048), bank decode
   * - A1
     - 4
     - address and control registers at the banks; external read request on the crossbar
   * - M0
     - 5
     - bank read
   * - R0
     - 6
     - read multiplexer and write-buffer bypass, capture
   * - E0
     - 7
     - SEC-DED syndrome and correction
   * - I0, I1, I2
     - 8, 9, 10
     - interpolation: b - a, fraction times difference, a + product
   * - X0, X1
     - 11, 12
     - 32x24 multiply
   * - C0
     - 13
     - accumulate and saturate to 56 bits
   * - W0
     - 14
     - node value select, saturation to 32 bits, SEC-DED encode, output FIFO push
   * - W1
     - 15
     - bank write or write-buffer entry; external node write to the gather path

The bank read (M0) and the bank write (W1) are D = 10 cycles apart.

Instruction format
------------------

An instruction is 64 bits. It is written through the register port as two
32-bit halves, low half first; the macro is written when the high half arrives.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``tap_bank``
     - 0 to 5 local bank, 6 external stream, 7 no tap (tap sample 0)
   * - 13:3
     - ``tap_offset``
     - tap offset, 11 bits
   * - 16:14
     - ``node_bank``
     - 0 to 5 local bank, 6 external stream, 7 no node write
   * - 27:17
     - ``node_offset``
     - node offset, 11 bits
   * - 29:28
     - ``lfo_sel``
     - 0 no modulation, 1 LFO 0, 2 LFO 1, 3 no modulation
   * - 30
     - ``interp``
     - second slot of an interpolated pair
   * - 32:31
     - ``mul_src``
     - multiplier operand: 0 tap sample, 1 accumulator ``mul_acc`` saturated to 32 bits, 2 input sample, 3 zero
   * - 34:33
     - ``mul_acc``
     - accumulator read as the operand
   * - 36:35
     - ``coef_sel``
     - context coefficient 0 to 3
   * - 38:37
     - ``acc_dst``
     - destination accumulator
   * - 40:39
     - ``add_src``
     - addend: 0 destination accumulator, 1 tap sample, 2 and 3 zero
   * - 41
     - ``acc_we``
     - write the destination accumulator
   * - 43:42
     - ``node_acc``
     - accumulator whose saturated value is the node and output value
   * - 44
     - ``in_chan``
     - input channel read by ``mul_src`` = 2
   * - 45
     - ``out_en``
     - push the node value to the output FIFO
   * - 46
     - ``out_chan``
     - channel of the output word
   * - 49:47
     - ``ext_stream``
     - external stream, added modulo 8 to the context's ``ext_base``
   * - 50
     - ``loop_begin``
     - first instruction of the loop body; loads the loop counter from ``loop_count``
   * - 51
     - ``loop_end``
     - last instruction of the loop body
   * - 59:52
     - ``loop_count``
     - iterations minus one (read at ``loop_begin``)
   * - 63:60
     - ``stride``
     - loop index multiplier added to both offsets

Arithmetic
----------

All values are two's complement. The tap sample, the input sample and the node
value are 32 bits, coefficients are 24 bits (1.0 is 2^23), and accumulators are
56 bits in the units of a product.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
   * - interpolated tap (second slot of a pair)
     - y = a + ((b - a) * f) >>> 16, with a the first slot's tap sample, b the second's and f the pair's 16-bit fraction (unsigned)
   * - ``sat32(acc)``
     - clamp(acc >>> 23, -2^31, 2^31 - 1)
   * - multiplier operand x
     - tap sample, ``sat32(acc[mul_acc])`` or the input sample
   * - product
     - p = x * c, 56 bits exact, c = ``coef[coef_sel]``
   * - addend
     - ``acc[acc_dst]``, the tap sample shifted left by 23, or 0
   * - accumulate
     - ``acc[acc_dst]`` = clamp(addend + p, -2^55, 2^55 - 1) when ``acc_we``
   * - node value
     - ``sat32(acc[node_acc])`` after this slot's accumulate

An accumulator that slot m writes is seen as a multiplier operand from slot
m + 3 on; slots m + 1 and m + 2 see its value before slot m. As an addend
(``add_src`` = 0) and as the node source it is seen from slot m + 1 on. Each
lane has four accumulators, which are cleared by the core reset and are
otherwise never cleared.

Addresses
---------

Each lane has one circular delay pointer (11 bits), which is decremented by one
at every frame boundary while the lane runs, and which the register port can
write only while the lane is stopped. For slot n of context k, with loop index
i:

* tap address = (ptr + ``base[k]`` + ``tap_offset`` + i * ``stride`` + L) mod 2048,
  where L is the integer part of the selected LFO offset (0 without modulation);
* node address = (ptr + ``base[k]`` + ``node_offset`` + i * ``stride``) mod 2048;
* the second slot of an interpolated pair reads (the first slot's tap address + 1)
  mod 2048 in its own ``tap_bank``, and uses the first slot's fraction.

A sample written by a node at offset o is read by a tap at offset o + M exactly
M frames later. The pointer and the LFO offsets are sampled at a context's
first slot, so they are constant through its run.

LFO
---

Each context has two LFOs. LFO j has a 16-bit phase, a 16-bit rate and an
11-bit depth. At every frame boundary of a running lane the phase advances by
the rate, modulo 2^16. From the phase, t = phase[14:0] when phase[15] is 0 and
t = ~phase[14:0] when it is 1 (a triangle of 15 bits), and the offset is
t * depth * 2, a 27-bit value whose upper 11 bits are the integer part L and
lower 16 bits the fraction f. The offset that a frame uses is computed from the
phase at the start of that frame. A register write to a phase takes effect at the
next frame boundary and wins over that boundary's advance.

Contexts and schedule
---------------------

Each lane has 16 contexts in flip-flops.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``enable``
     - 1
     - context runs
   * - ``entry``
     - 9
     - program address of its first instruction
   * - ``length``
     - 15
     - slots in its run
   * - ``base``
     - 11
     - region base in the delay memory
   * - ``ext_base``
     - 3
     - first external stream of the context
   * - ``coef[0..3]``
     - 4 x 24
     - coefficients
   * - LFO 0, LFO 1
     - 2 x (16 + 16 + 11)
     - phase, rate, depth

Enabled contexts run in ascending order, each for ``length`` slots. A context
starts at the first slot at or after the end of the previous one whose number is
a multiple of 2P; the slots between are idle. The program starts at ``entry``
and runs sequentially. ``loop_begin`` loads the loop counter from
``loop_count`` and sets the loop index to 0; ``loop_end`` jumps back to the
loop's first instruction while the counter is not zero, decrementing the
counter and incrementing the index. The index is 0 outside a loop. A run that
would pass slot 23,999 is cut there, and the lane sets its sticky overrun flag.
Slots after the last context are idle.

A register write to ``enable``, ``entry``, ``length``, ``base`` or
``ext_base`` is seen by the next context start that reads it; a context
already running keeps the values it sampled. Coefficient writes are seen by the
next slot that reads them.

A lane is started and stopped by its run request bit, which acts at the next
frame boundary. A stop lets the slots already issued drain.

Delay memory
------------

Six banks of 2048 words, each word a 32-bit sample and seven check bits of a
Hsiao (39,32) SEC-DED code. A single flipped bit is corrected and counted; a
double error reads as zero and is counted. A slot's tap and node use different
banks (a program rule).

A write that meets a read of its bank waits in the lane's write buffer and is
retired in the next cycle that its bank is not read. The buffer has D + 2 = 12
entries (at least D, see the bound below). A tap read takes the newest waiting
write to its bank and address. A node written by slot n is seen by taps from
slot n + 11 on; slot n + 10 reads the value before it.

After a core reset a clear engine writes the zero code word into every address
of every bank (2048 cycles). A lane cannot start before it finishes.

External streams and line cache
-------------------------------

Each lane owns 8 external streams (32 at four lanes). A tap with ``tap_bank`` =
6 reads the context's stream ``(ext_base + ext_stream) mod 8`` through the
crossbar. In the slot with number n, cache bank b serves requester
(b + floor(n / 2)) mod P, where requesters 0 to ``LANES`` - 1 are the lanes and
requester ``LANES`` is the line engine. A read whose slot reaches no bank, or a
bank other than its stream's, returns zero and sets the lane's sticky phase
flag. A node with ``node_bank`` = 6 writes the stream's next sample through the
gather path and uses no bank phase.

The line cache, its stream table and the AXI4 ordering rules are in the line
cache section of this document.

Streams and register port
=========================

An input word is written into its lane's context input register for the
next frame; the two sets of input registers swap at each frame boundary. An
input instruction reads the sample that arrived in the previous frame, or zero
and a sticky underrun flag if none did. A word for a stopped lane, or a second
word for one register in a frame, is dropped and counted. ``sin_ready`` is high
whenever the core is out of reset.

``sin_frame`` marks frame cycle 0 of the console's sample frame. While every
lane is stopped, a ``sin_frame`` pulse sets the frame counter so that the cycle
in which ``sin_frame`` was sampled high is frame cycle 0. While a lane runs, a
pulse that does not fall on frame cycle 0 is ignored and sets the sticky frame
slip flag. Without pulses the frame counter runs freely from the core reset.

An output instruction pushes a word into its lane's 8-word output FIFO; the
word is dropped with a sticky overflow flag when the FIFO is full. The output
stream takes the lanes in round-robin order.

The register port is a four-phase handshake: the host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block raises ``reg_ack``
with ``reg_rdata`` valid, the host drops ``reg_req``, the block drops
``reg_ack``. ``reg_addr[15:12]`` selects lane 0 to ``LANES`` - 1, or the global
block with 15.

Unit boundaries
===============

Every functional flop resets synchronously from its domain's reset
synchronizer output (``rst`` below, active high). That output asserts at once
when the reset pin falls and is released on the domain's clock, so it also gates
the handshake outputs. Clock gates are ``rvb_clock_gate`` instances (ports
``clk``, ``enable``, ``test_enable``, ``gclk``; ``test_enable`` is ``scan_en``),
and every gate is enabled while its domain is in reset.

Core-side register bus
----------------------

The register port delivers each access to the core as a one-cycle request.
Every unit that owns registers answers in exactly two cycles.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``bus_valid``
     - 1
     - one-cycle request, already decoded for this unit
   * - ``bus_we``
     - 1
     - write
   * - ``bus_addr``
     - 12 (lane) or 9 (line cache)
     - register address within the unit
   * - ``bus_wdata``
     - 32
     - write data
   * - ``bus_rdata``
     - 32
     - read data, valid in the second cycle after ``bus_valid`` (from a register)

``rvb_lane``
------------

Parameters ``LANES`` and ``LANE`` (its number). Clock ``clk`` is ``clk_core``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - core clock, core reset (synchronous, active high), clock-gate test enable
   * - ``frame_cycle``
     - in
     - 15
     - number of the slot now in F0 (the frame counter)
   * - ``frame_start``
     - in
     - 1
     - ``frame_cycle`` is 0
   * - ``frame_number``
     - in
     - 24
     - frames since core reset
   * - ``bus_*``
     - in, out
     -
     - lane register bus, 12-bit address
   * - ``in_valid``, ``in_context``, ``in_channel``, ``in_sample``
     - in
     - 1, 4, 1, 32
     - input word for this lane, one cycle, in the frame cycle ``frame_cycle``
   * - ``out_valid``, ``out_word``
     - out
     - 1, 37
     - head of the output FIFO: {channel, context, sample}
   * - ``out_pop``
     - in
     - 1
     - remove the head
   * - ``ext_rd_valid``, ``ext_rd_stream``, ``ext_rd_older``
     - out
     - 1, 3, 1
     - external tap request, registered, in the slot's A1 cycle; stream is lane-local; older is 1 for the second slot of an interpolated pair
   * - ``ext_rd_data``, ``ext_rd_miss``
     - in
     - 32, 1
     - response in the slot's E0 cycle (three cycles after the request), from a register at the cache end; miss means no bank or the wrong bank (data 0)
   * - ``ext_wr_valid``, ``ext_wr_stream``, ``ext_wr_data``
     - out
     - 1, 3, 32
     - external node write, registered, in the slot's W1 cycle
   * - ``running``, ``clear_busy``
     - out
     - 1, 1
     - lane status

``rvb_line_cache``
------------------

Parameter ``LANES``. It contains the crossbar, the four cache banks, the gather
registers, the stream table, the line engine, the asynchronous FIFOs and the
AXI4 master (``rvb_axi_master``, on ``clk_axi``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``rst_core``
     - in
     - 1
     - core clock and reset (synchronous, active high)
   * - ``clk_axi``, ``rst_axi``
     - in
     - 1
     - AXI clock and reset (synchronous, active high, asserts at once)
   * - ``core_rst_axi``
     - in
     - 1
     - core reset seen on ``clk_axi`` (two-flop synchronizer, both edges synchronous)
   * - ``axi_rst_core``
     - in
     - 1
     - AXI reset seen on ``clk_core`` (two-flop synchronizer, both edges synchronous)
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable
   * - ``frame_cycle``, ``frame_start``
     - in
     - 15, 1
     - as for the lanes
   * - ``ext_rd_*``, ``ext_wr_*``
     - in, out
     - packed, ``LANES`` wide
     - the lanes' external ports, lane l in bits [l*W +: W]
   * - ``bus_*``
     - in, out
     -
     - global register bus for 0x000 to 0x1FF, 9-bit address
   * - ``m_axi_*``
     - both
     -
     - the AXI4 master ports of the top
