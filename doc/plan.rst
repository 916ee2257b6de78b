========================
Becrux-RVB specification
========================

Becrux-RVB is a time-multiplexed delay and reverb engine. It contains
``LANES`` identical lanes, a line cache that the lanes share in front of
external DRAM, two 64-bit sample streams and a register port. The design is
built with ``LANES`` = 2, which gives the crossbar P = 3 phases. Every lane
issues one slot per ``clk_core`` cycle, so a 48 kHz frame of 24,000 cycles gives
24,000 slots per lane. The block is closed flat on ASAP7 at 1.152 GHz.

A slot reads one tap from the delay memory, interpolates it with the tap of the
slot before when the pair is modulated, multiplies it by a coefficient into one
of four accumulators and writes one node back. Long lines are kept in DRAM as
external streams, which the line cache fills ahead of the taps and drains
behind the nodes over an AXI4 master. A host loads microcode, contexts and
stream settings through the register port.

The ports and registers are given in the interface specification, and what the
chip needs around the block in the integration notes. Figures that rest on the
typical-only SRAM views are estimates.

Names and parameters
====================

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module
     - ``becrux_rvb``
   * - lanes
     - parameter ``LANES``, 2 to 5 allowed, 2 in this design (section Size)
   * - crossbar phases
     - P = ``LANES`` + 1 (3), each two cycles long
   * - clocks
     - ``clk_core`` 0.868 ns, ``clk_axi`` 1.000 ns, ``clk_reg`` 5.000 ns, asynchronous to each other
   * - resets, active low
     - ``rst_core_n``, ``rst_axi_n``, ``rst_reg_n``
   * - modes
     - ``func``, and ``shift`` (every clock port at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - frame
     - 24,000 ``clk_core`` cycles, frame cycles 0 to 23,999
   * - SRAM macros
     - 8 a lane (6 delay banks, 2 microcode) and 4 line cache banks, 20 in all
   * - external streams
     - 8 a lane, 16 in all
   * - scan chains
     - 36 (``scan_in[35:0]``, ``scan_out[35:0]``), distributed over the clock domains by flop count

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
     - node value select, saturation to 32 bits, SEC-DED encode
   * - W1
     - 15
     - bank write or write-buffer entry; external node write to the gather path; output FIFO push (the FIFO takes the word at the end of W1, and ``out_valid`` rises in the cycle after)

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
     - the tap value (the interpolated tap in the second slot of a pair), ``sat32(acc[mul_acc])`` or the input sample
   * - product
     - p = x * c, 56 bits exact, c = ``coef[coef_sel]``
   * - addend
     - ``acc[acc_dst]``, the tap value (the interpolated tap in the second slot of a pair) shifted left by 23, or 0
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
entries, one more than the D + 1 that section Lane back half derives. A tap
read takes the newest waiting write to its bank and address. A node written by
slot n is seen by taps from slot n + 11 on, and slot n + 10 reads the value
before it.

After a core reset a clear engine writes the zero code word into every address
of every bank (2048 cycles). A lane cannot start before it finishes.

External streams and line cache
-------------------------------

Each lane owns 8 external streams (16 at ``LANES`` = 2). A tap with
``tap_bank`` = 6 reads the context's stream ``(ext_base + ext_stream) mod 8``
through the crossbar. In the slot with number n, cache bank b serves requester
(b + floor(n / 2)) mod P, where requesters 0 to ``LANES`` - 1 are the lanes and
requester ``LANES`` is the line engine. A read whose slot reaches no bank, or a
bank other than its stream's, returns zero and sets the lane's sticky
``ext_phase`` flag. A node with ``node_bank`` = 6 writes the stream's next
sample through the gather path and uses no bank phase.

The line cache, its stream table and the AXI4 ordering rules are given in
section Line cache and AXI4 master.

Streams and register port
=========================

Input words carry a lane, a context and a channel. Each lane keeps two sets of
input registers, one register for each context and channel in a set, and the
sets swap at every frame boundary, so an input instruction reads the word that
arrived in the frame before its own (section Lane front half, Input registers).
Output instructions push tagged words into an 8-word FIFO in each lane, and the
output stream takes the lanes' FIFOs in round-robin order. ``sin_frame`` aligns
the frame counter with the console's sample frame while the lanes are stopped.

The register port is a four-phase handshake on ``clk_reg``. Each access is
carried out on ``clk_core`` through synchronized request and acknowledge levels
(section Clocks and resets, Register port at the core), and ``reg_addr[15:12]``
selects a lane or the global block.

The interface specification gives the word formats, the handshakes, the register
map and the outcome of every pair of requests that can meet on one register or
resource.

.. include:: plan/lane_front.rst

.. include:: plan/lane_back.rst

.. include:: plan/line_cache.rst

.. include:: plan/clocks_resets.rst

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
Every unit that owns registers answers in exactly two cycles. At four lanes, see
section Four-lane derivative.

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

.. include:: plan/technology.rst

Size
====

The run record Synthesis with the line cache gives the size of the whole design
at ``LANES`` = 2 (SS corner, functional constraints, LVT cells).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - macros
     - cell area (um2)
   * - ``u_lane_0``
     - 33,341
     - 8
     - 5,675.1
   * - ``u_lane_1``
     - 33,341
     - 8
     - 5,675.1
   * - ``u_line_cache``
     - 29,285
     - 4
     - 4,213.3
   * - rest (register port, streams, frame counter, global registers, reset synchronizers)
     - 2,423
     - 0
     - 353.2
   * - total
     - 98,390
     - 20
     - 15,916.7

The design has 98,410 instances, 27,919 of them registers, and 64,418.6 um2
with the 49,070.6 um2 of the macros. That is 16% more than the 85,000 instances
planned. Flip-flops set the size. A lane holds 10,116 of them, of which 4,080
are in its contexts and 2,155 in its input registers (run record First
synthesis), and the line cache holds twice its planned 14,900 cells, mostly the
stream table and the gather registers.

``LANES`` follows from this count. A lane costs about 33,300 cells and the rest
of the design about 31,700, so three lanes would need about 132,000 cells, past
the 110,000 synthesized cells to which one sign-off level is limited. Two lanes
is therefore the largest allowed value that fits, and the engine gives
2 x 24,000 slots per frame.

Budgets
=======

The main sizes and margins follow from the measured design and the kit. The
SRAM figures rest on the typical-only views, so every budget that contains them
is an estimate.

Outline
-------

The core area is the area of the macros and the synthesized cells at the
starting utilization of 62%. With the cell area of the netlist that route-8
placed, (49,070.6 + 16,180) / 0.62 = 105,243 um2. The floorplan takes the width
from the south edge and rounds both sides up to the site and the row, which
gives 105,289 um2 (section Floorplan, Outline). The macros then cover 46.6% of
the L and the cells 15.4%. Placement must stay under
70%, so clock buffers, hold buffers, repair and the kit update's resizing have
about 8% of the L between them.

Stage timing
------------

Every pipeline stage has one ``clk_core`` period of 868 ps. The setup
uncertainty takes 26 ps, and a scan flop (``SDFHx1`` at SS) needs about 25 ps of
setup, which leaves 817 ps for clock to output, logic and wire, all under the
5% late derate. A path with more than 100 um of wire keeps another 45 ps for the
kit update (section ECO margin below).

The netlist of Synthesis with the line cache was timed at SS with the functional
constraints, ideal clocks and no wires, before the scan flops are swapped in.
The table gives the worst path into each stage's registers in lane 0, apart from
the reset nets, which layout buffers. The scan flop's setup costs up to 18 ps
more than the plain flop's that these slacks include.

.. list-table::
   :header-rows: 1

   * - stage
     - worst path
     - slack (ps)
   * - F0
     - microcode macro output, loop test, next macro address (macro setup 50 ps)
     - 118
   * - F1
     - LFO partial product, ``f1_depth_1`` to ``d0_low_1``
     - 89
   * - D0
     - sum of the LFO products and the integer part, ``d0_fields`` to ``a0_lfo_integer``
     - 127
   * - A0
     - tap address add, ``a0_base`` to ``slot_tap_addr``
     - 235
   * - A1, W0
     - write buffer compare and bank port register load, ``entry_valid`` to ``port_word``
     - 235
   * - M0
     - bank port register to macro pins
     - 705
   * - R0
     - macro output through the 6:1 and bypass select to ``tap_word`` (timed on a later synthesis of the same RTL)
     - 497
   * - E0
     - SEC-DED syndrome and correction, ``tap_word`` to ``tap_sample``
     - 209
   * - I0
     - b - a, ``previous_sample`` to ``difference``
     - 116
   * - I1
     - difference times fraction in carry-save form, ``frac_at`` to ``interp_sum``
     - 95
   * - I2
     - final add, ``interp_sum`` to ``tap_x0``
     - 144
   * - X0
     - operand select and 32 x 24 carry-save product, ``select_acc`` to ``product_sum``
     - 91
   * - X1
     - final add with the tap row, ``product_sum`` to ``product``
     - 120
   * - C0
     - accumulate and saturate, ``addend_select`` to ``accumulator`` and ``saturated``
     - 110
   * - lookup (line cache)
     - stream lookup, extent and ring checks, crossbar to ``ok``
     - 104

Every stage keeps at least 89 ps for its wire and the scan flop. The tightest are
the LFO partial product, the multiplier and the interpolation product. The
synthesis estimate, which adds wires and a clock tree, misses the clock by 20 ps
on the LFO partial product, so placement decides whether that product needs
another stage.

SRAM read path
--------------

The delay banks' read data leave from the far end of the macro, up to 170 um
from the band (section Delay macro rows). The path in R0 is:

.. list-table::
   :header-rows: 1

   * - part
     - delay (ps)
   * - clock to output, 218 ps in the view with the 10% derate
     - 240
   * - wire allowance from the far end of the channel
     - 125
   * - 6:1 and bypass select, two gates in the netlist
     - 98
   * - scan flop setup
     - 25
   * - total, of 842
     - 488

On M4 (0.189 fF/um and 20.3 ohm/um in the kit's estimates) 170 um of wire has
an Elmore delay of about 55 ps, well inside the allowance. The view's clock to
output does not grow with its load, so the allowance also covers the load that a
real macro would see. The capture register in R0 can therefore sit in the band,
and 354 ps remain.

Accumulator loop
----------------

The accumulate in C0 is a loop of one cycle, because slot m + 1 adds to the
value that slot m wrote (section Arithmetic). The loop holds the select of the
destination accumulator, the 56-bit add of the product, the overflow test and
the clamp, and the load of the accumulator and its 32-bit saturated copy. In the
netlist the path from the one-hot select register to the saturated copy arrives
at 709 ps against 819 ps. 141 ps of that is the select register driving 56 loads
without buffers, which layout splits into a tree of about half that delay. The
four accumulators and the adder sit within a few tens of micrometres, so the
loop has about 100 ps for its wire and the scan flop.

Ports
-----

The external share of each port path is fixed by the specification. The block's
share is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - external (ps)
     - block's share (ps)
     - first or last stage
   * - sample stream inputs and ``sin_frame``
     - 350
     - 868 - 350 - 26 = 492
     - a register at the west edge, except ``sout_ready``, which also loads the output port register and the queue pointer (about 70 loads)
   * - sample stream outputs
     - 350
     - 492
     - registers at the west edge, ``sin_ready`` and ``sout_valid`` through one gate with the reset
   * - AXI4 inputs
     - 500
     - 1000 - 500 - 30 = 470
     - registers at the south edge, except the ready inputs, which load the channel registers
   * - AXI4 outputs
     - 500
     - 470
     - registers at the south edge, valid and ready through one gate with the reset
   * - register port
     - 2,250
     - 5000 - 2250 - 150 = 2,600
     - registers

The tightest port path is ``m_axi_wready``, which loads the next beat of the
burst into about 240 write data flops. The netlist timing gives it 41 ps of
slack without wires, and the synthesis estimate misses it by 165 ps before
buffering, so its buffer tree must stay in the AXI4 block at the south edge.

ECO margin
----------

The kit update raises wire capacitance by 10% on M1 to M3 and by 15% on M4 to
M7. Resistance and cell delays do not change, so a path grows by up to 15% of
the part of its delay that wire capacitance causes. A 150 um segment on M4, at
0.189 fF/um and 20.3 ohm/um, driven by a ``BUFx4f`` (about 1.34 ps/fF at SS),
carries about 38 ps of drive delay and 43 ps of Elmore delay, 81 ps in all. The
45 ps that every path with more than 100 um of wire keeps at freeze therefore
covers 300 ps of wire delay, which is about 550 um of wire buffered every
150 um. Shorter paths gain only a few picoseconds and are repaired in the ECO
itself.

Power and IR drop
-----------------

The macros take the specification's fixed figures, 12 x 4 + 4 x 1.5 + 4 x 2.5 =
64 mW. The logic takes 83 mW at the timer's default activity on the placed
design (section Power grid), which gives 147 mW, or 1.4 W/mm2 over the L. At
0.63 V that is 233 mA, which the 39 VDD and 31 VSS bumps that lie over the L
carry at about 6.0 and 7.5 mA each.

The limit is 3% of the supply on each rail, 18.9 mV at SS. The block is one flat
level fed straight from the chip's bumps, so the whole 3% is its own. The
estimate in section Power grid uses 40% of it on VDD and 57% on VSS. Sign-off
replaces the default activity with the workload's, which the testbench records.

.. include:: plan/floorplan.rst

.. include:: plan/clocking.rst

.. include:: plan/reference_model.rst

Kit update
==========

The late kit update is taken by an ECO on the frozen database, which is the
final layout that ``make final`` builds from the frozen RTL and flow scripts.
The ECO stage (``flow/eco.tcl``, ``make eco``) reads
``build/flow/final/becrux_rvb.odb`` and writes its layout, netlist, parasitics
and GDS to ``build/flow/eco``. It changes no earlier stage and names no cell or
net of a particular build, so it runs on whichever frozen database make has
built last. It uses the restricted libraries, extraction rules and layer values
of section Technology set-up, Kit update.

The ECO is complete when no withdrawn cell remains, every target of the
specification holds with the raised capacitance, and the outline, macros, pins
and power grid equal those of the frozen database.

Derived views
-------------

``make kit-update-record`` reads the derived views back, sets each figure beside
the kit's in ``build/tech/eco/derivation.txt`` and fails if a restricted list
keeps a withdrawn cell or loses another, or if a rules table gains or loses
rows. Capacitance is in fF/um.

.. list-table::
   :header-rows: 1

   * - figure
     - kit
     - derived
     - ratio
   * - cells at each corner and threshold
     - 202
     - 198
     - the four withdrawn cells removed
   * - M2 wire capacitance (layer values)
     - 0.184542
     - 0.202996
     - 1.1000
   * - M5 wire capacitance (layer values)
     - 0.171593
     - 0.197332
     - 1.1500
   * - signal wires (layer values)
     - 0.173323
     - 0.196453
     - 1.1335
   * - clock wires (layer values)
     - 0.144549
     - 0.166231
     - 1.1500
   * - coupling and fringe of every rules row, M1 to M3
     -
     -
     - 1.1000
   * - coupling and fringe of every rules row, M4 to M7
     -
     -
     - 1.1500
   * - M8 and M9 rows, and every resistance
     -
     -
     - 1.0000

Frozen layout under the update
------------------------------

``make kit-update-timing`` counts the withdrawn cells of a layout and times it
in both modes at SS and FF, once with the kit's extraction rules and once with
the raised ones. It loads the kit's full libraries, so that a withdrawn cell is
still timed where it is found. The frozen layout of commit 3488b14 holds none of
the twelve withdrawn cells, because the don't-use list already bars every
``*xp*`` cell. Its worst slacks are:

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - kit rules (ps)
     - raised rules (ps)
   * - ``func``
     - setup at SS
     - 63.8
     - 47.0
   * - ``func``
     - hold at FF
     - 8.6
     - 9.7
   * - ``shift``
     - setup at SS
     - 537.2
     - 521.0
   * - ``shift``
     - hold at FF
     - 8.6
     - 9.7

No end misses, and no slew, capacitance or fanout limit is broken, with either
rules. The raised capacitance takes 16.8 ps of the 45 ps that setup repair kept
for it (section ECO margin). These figures come from the router's own
extraction and timer, and sign-off extracts afresh.

Cell replacement
----------------

A withdrawn cell is replaced in place by cells of its own threshold. Where the
kit has another size with the same function and pins, only the instance's
master changes, and its name and connections stay. The narrowest such size is
taken. For the two-input XOR and XNOR that is the x2 size, because XOR2x2 and
XNOR2x2 are 0.594 um wide against 0.648 um for the x1 size. The 3-3-3
AND-OR-invert and OR-AND-invert cells have no other size. Each becomes the
non-inverting cell of the same inputs, AO333x1 or OA333x1, which keeps the
instance's name and inputs, followed by a new inverter that drives the original
output net. The inverter is INVx1, because the flow's don't-use list bars
INVxp33 and INVxp67 along with every other ``*xp*`` cell.

.. list-table::
   :header-rows: 1

   * - withdrawn cell
     - replacement
     - width before (um)
     - width after (um)
   * - ``XOR2xp5``
     - ``XOR2x2``
     - 0.486
     - 0.594
   * - ``XNOR2xp5``
     - ``XNOR2x2``
     - 0.486
     - 0.594
   * - ``AOI333xp33``
     - ``AO333x1`` and ``INVx1``
     - 0.594
     - 0.810
   * - ``OAI333xp33``
     - ``OA333x1`` and ``INVx1``
     - 0.594
     - 0.810

The ECO counts the withdrawn cells on every run and replaces any that it finds,
because a later frozen database may come from changed RTL or settings.

Placement space
---------------

In the frozen layout, fill (the DECAP and FILLER cells) takes every site that
the cells leave free. The ECO removes the fill first, which frees 34% of the row
area (27,400 of 80,447 um2), and that is the room for wider cells and for the
buffers that repair adds.

Every cell of the frozen database is then locked, apart from the macros and
taps, which are fixed already. Repair therefore adds buffers in free sites
without pushing frozen cells aside, and sizes no frozen cell. A replaced
withdrawn cell is freed again before legalization, so that it can move to the
nearest free sites if it no longer fits. After legalization every cell gets its
frozen placement status back. After routing, the rows are filled again with the
fill cells of the final stage.

Timing repair
-------------

The frozen routes are extracted with the raised rules, and the repair starts
from these parasitics at both corners. The nets that it creates or changes are
estimated with the raised layer values until they are routed again. The SS and
FF libraries are loaded in one session on the functional constraints, with the
same changes as in the flow's repair stages. ``scan_en`` is freed, so that the
shift paths from each QN to the next SI get hold repair, and the macro clock
pins carry 30 ps of hold uncertainty. The shift constraints are not loaded.
Every chain stays inside one clock domain, so the only paths that shift mode
times and the functional mode does not run between the scan ports and the ends
of the chains. The ECO leaves them alone unless it opens one of their nets, and
sign-off times shift mode on the ECO layout.

The repair runs in this order:

#. a buffer of its own for every input port that has none, so that the
   repairs below time it
#. slew, capacitance and fanout, with the flow's 20% margin on the limits
#. setup at SS, with a margin of ``ECO_SETUP_MARGIN_PS`` (10 ps)
#. hold at FF, with a margin of ``HOLD_MARGIN_PS`` (10 ps), at the ends that
   miss it
#. a buffer again for every input port that repair has left without one

Hold repair pads only the ends that miss the margin. In a first run, which
locked no frozen cell, it also padded the ends that met the margin, and added
4,912 buffers and resized 387 frozen cells for the six ends that missed it.
Held to the missing ends it adds 8 buffers. Setup repair moves no cell. The
withdrawn cells are absent from the restricted libraries, so no repair step can
bring one back.

The setup margin is smaller than the 45 ps that the flow keeps (section ECO
margin), because here it covers only the nets that the ECO changes. Every other
net is timed on its extracted wires, so the margin has to cover the gap between
a changed net's estimate and its extraction, and the gap between the router's
timer and sign-off's. In the ECO run eco-4 the worst setup slack at SS and hold
slack at FF after repair, with the changed nets estimated, equalled those after
routing and extraction to 0.1 ps, and sign-off's setup slack at SS was 7.6 ps
above the router's (54.6 against 47.0 ps). 10 ps covers both, and equals the
hold margin.

The repair bounds no threshold. The SLVT share of the frozen layout is 7.95%
(9,525 of 119,750 standard cells), and the specification's limit of 28% leaves
room for about 24,000 more, where the ECO adds a dozen cells. The record gives
the share before and after, and ``eco-vt-share`` fails the ECO above the limit.
A withdrawn 3-3-3 cell that is replaced keeps its threshold, and so does its
new inverter.

Routing
-------

Global routing is opened incrementally before the first repair and closed after
legalization, so that only the changed nets get new guides. Every net that
gained, lost or moved a pin has its detailed wires removed before the global
routing is closed. The detailed router then runs on M2 to M7 with the flow's
settings, and antennas are checked and repaired as in the flow. Fill follows,
then the supply connections of the new cells, and the GDS is merged from the
ECO's DEF by the flow's own script. The supply nets are special nets that
neither the repair nor the router changes.

The router may still rewrite the wires of a net that the ECO did not open. The
record therefore counts the rerouted nets by comparing every net's wires with
the frozen layout's, and gives how many of them the ECO had not opened. In
eco-4 the 22 opened nets were the only ones with new wires, and sign-off's own
count agrees.

On a routed ASAP7 block the detailed router can stop on a pin without an access
point, on a net that the ECO did not open. The stage then removes the wires of
every signal net and routes them all again from their guides, which the
database keeps for every net. On a copy of the eco-4 layout the 123,162 nets
were routed so in 24 s without a violation, and setup at SS and hold at FF came
out 3.8 ps and 0.7 ps below the ECO's own figures. The record says whether the
restart was needed.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - file in ``build/flow/eco``
     - content
   * - ``becrux_rvb.odb``, ``becrux_rvb.def``
     - the ECO layout
   * - ``becrux_rvb.v``
     - netlist without taps, fill and decaps
   * - ``becrux_rvb.spef``
     - parasitics extracted with the raised rules
   * - ``becrux_rvb.gds``
     - the merged GDS
   * - ``eco_record.txt``
     - cells replaced, added, resized, moved and removed, nets opened and
       nets rerouted, whether the router was restarted, the SLVT share before
       and after, every changed cell, and timing on the repair constraints
       before repair, after repair and after routing

``make handoff`` writes the ECO release's views to ``build/flow/eco_handoff``
from the ECO layout, with the restricted libraries and the raised extraction
rules and layer values. The views and their sessions are those of the frozen
release (integration notes, section Hand-off views).

Checks
------

Sign-off judges the ECO with its own configuration,
``signoff/becrux_rvb_eco.toml``. It includes the same limits file and the same
shared settings file as the frozen block's, so the modes, the macro views, the
scan ports inserted in the layout (with ``scan_en`` and ``test_mode`` held at 0
for equivalence), the port drivers and loads, the unread inputs and constant
outputs, and the crossings are the frozen block's. The synthesized netlist of
the freeze stays the reference. The configuration takes the restricted
libraries and the raised extraction rules at SS, TT and FF, and compares the
ECO layout with the frozen final DEF.

That comparison keeps the outline, pins, pin order, ports, logic, clock tree and
placement. It leaves out the netlist, because the ECO adds buffers, and the base
layers, because those buffers take sites that fill held and their nets are
routed there. A frozen database that held a withdrawn 3-3-3 cell would also
fail the logic comparison, since the added inverter is no inverter pair, and
possibly the placement comparison, since a replaced cell may move. Those kinds
must then be left out with that reason.

The project's own checks cover what sign-off does not compare (``make
eco-check``):

.. list-table::
   :header-rows: 1

   * - check
     - target
     - fails when
   * - withdrawn cells
     - ``eco-withdrawn``
     - the ECO netlist contains any cell of ``build/tech/eco/banned.txt``
   * - macros
     - ``eco-macros``
     - a macro differs from the frozen final DEF in name, master, placement
       status, location or orientation, or one is missing or added
   * - power grid
     - ``eco-power-grid``
     - the supply wiring differs from ``signoff/frozen_power_grid.txt``
   * - SLVT share
     - ``eco-vt-share``
     - the SLVT share exceeds the specification's limit
   * - clock slew
     - ``eco-clock-slew``
     - a clock pin's slew exceeds the constraints' clock-path limit, or the
       kit's clock-pin limit at TT, with the raised rules
   * - scan shift
     - ``scan-shift`` on the ECO DEF
     - a chain of the ECO netlist does not shift its pattern through

.. include:: plan/speed_grade.rst

.. include:: plan/four_lane.rst
