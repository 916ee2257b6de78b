===================================
Becrux-RVB interface specification
===================================

The engine is seen from outside through two sample streams and ``sin_frame`` on
``clk_core``, a register port on ``clk_reg`` and an AXI4 master on ``clk_axi``.
The rules below are general in ``LANES``, which is 2 in this design. The
specification describes the design behind the ports, and its sections are cited
by name where a rule comes from them.

Ports
=====

The budget is the part of the clock period that the logic outside the block may
use, given as the input or output delay from the clock at the port registers.
Each port is registered inside the block, with the exceptions that the
specification lists in section Budgets, Ports.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 48 12

   * - port
     - dir
     - width
     - clock
     - meaning
     - budget (ps)
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.152 GHz (0.868 ns)
     -
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI4 clock, 1.0 GHz
     -
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 200 MHz
     -
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
     -
   * - ``rst_axi_n``
     - in
     - 1
     - asynchronous
     - AXI4 interface reset, active low, shared with the interconnect
     -
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
     -
   * - ``sin_valid``
     - in
     - 1
     - ``clk_core``
     - input word valid
     - 350
   * - ``sin_ready``
     - out
     - 1
     - ``clk_core``
     - high while the core is out of reset
     - 350
   * - ``sin_data``
     - in
     - 64
     - ``clk_core``
     - input word (section Sample streams)
     - 350
   * - ``sin_frame``
     - in
     - 1
     - ``clk_core``
     - one-cycle pulse on cycle 0 of the console's sample frame
     - 350
   * - ``sout_valid``
     - out
     - 1
     - ``clk_core``
     - output word valid
     - 350
   * - ``sout_ready``
     - in
     - 1
     - ``clk_core``
     - output word taken
     - 350
   * - ``sout_data``
     - out
     - 64
     - ``clk_core``
     - output word (section Sample streams)
     - 350
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - access request, four-phase
     - 2,250
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - write (1) or read (0), stable while ``reg_req`` is high
     - 2,250
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - register address, stable while ``reg_req`` is high
     - 2,250
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data, stable while ``reg_req`` is high
     - 2,250
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - access done, four-phase
     - 2,250
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
     - 2,250
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk_axi``
     - transaction ID 0 to 3 (bits 3:2 are 0)
     - 500
   * - ``m_axi_awaddr``
     - out
     - 32
     - ``clk_axi``
     - byte address of a 64-byte block
     - 500
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk_axi``
     - 3 (four beats)
     - 500
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk_axi``
     - 4 (16 bytes a beat)
     - 500
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk_axi``
     - 1 (INCR)
     - 500
   * - ``m_axi_awlock``
     - out
     - 1
     - ``clk_axi``
     - 0
     - 500
   * - ``m_axi_awcache``
     - out
     - 4
     - ``clk_axi``
     - global register 0x1C0 bits 3:0 when the request was made
     - 500
   * - ``m_axi_awprot``
     - out
     - 3
     - ``clk_axi``
     - global register 0x1C0 bits 6:4 when the request was made
     - 500
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk_axi``
     - write address valid
     - 500
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk_axi``
     - write address ready
     - 500
   * - ``m_axi_wdata``
     - out
     - 128
     - ``clk_axi``
     - four samples, sample p in bits 32 p + 31 to 32 p
     - 500
   * - ``m_axi_wstrb``
     - out
     - 16
     - ``clk_axi``
     - all ones
     - 500
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk_axi``
     - on the fourth beat of every burst
     - 500
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk_axi``
     - write data valid
     - 500
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk_axi``
     - write data ready
     - 500
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk_axi``
     - write response ID
     - 500
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk_axi``
     - write response, anything but OKAY counts as an error
     - 500
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk_axi``
     - write response valid
     - 500
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk_axi``
     - write response ready
     - 500
   * - ``m_axi_arid``
     - out
     - 4
     - ``clk_axi``
     - transaction ID 0 to 3 (bits 3:2 are 0)
     - 500
   * - ``m_axi_araddr``
     - out
     - 32
     - ``clk_axi``
     - byte address of a 64-byte block
     - 500
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk_axi``
     - 3 (four beats)
     - 500
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk_axi``
     - 4 (16 bytes a beat)
     - 500
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk_axi``
     - 1 (INCR)
     - 500
   * - ``m_axi_arlock``
     - out
     - 1
     - ``clk_axi``
     - 0
     - 500
   * - ``m_axi_arcache``
     - out
     - 4
     - ``clk_axi``
     - global register 0x1C0 bits 3:0 when the request was made
     - 500
   * - ``m_axi_arprot``
     - out
     - 3
     - ``clk_axi``
     - global register 0x1C0 bits 6:4 when the request was made
     - 500
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk_axi``
     - read address valid
     - 500
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk_axi``
     - read address ready
     - 500
   * - ``m_axi_rid``
     - in
     - 4
     - ``clk_axi``
     - read data ID
     - 500
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk_axi``
     - four samples, sample p in bits 32 p + 31 to 32 p
     - 500
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk_axi``
     - read response, anything but OKAY counts as an error
     - 500
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk_axi``
     - last beat of a burst
     - 500
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk_axi``
     - read data valid
     - 500
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk_axi``
     - read data ready
     - 500
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in mode ``func``, 1 in mode ``shift`` (scan enable of every flop, test enable of every clock gate)
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in mode ``func``, 1 in mode ``shift`` (each domain reset follows its pin)
     -
   * - ``scan_in``
     - in
     - 36
     - shift clock
     - chain i starts at ``scan_in[i]``
     - 4,000 of 10,000
   * - ``scan_out``
     - out
     - 36
     - shift clock
     - chain i ends at ``scan_out[i]``, inverted data (section Floorplan, Scan)
     - 4,000 of 10,000

Clocks and resets
=================

The three clocks are asynchronous to each other and may have any phase. In mode
``shift`` every clock port runs at 10 ns from the tester. The setup uncertainty
that the block allows for jitter is 26 ps on ``clk_core``, 30 ps on ``clk_axi``
and 150 ps on ``clk_reg``, and the hold uncertainty 8 ps on each.

Each reset pin may fall and rise at any time and in any order with the others.
Each domain leaves reset on the second edge of its own clock after its pin
rises. A pin must stay low at least as long as the table gives, which covers
the slowest clock that must see the reset and the reset handshake of the line
cache's FIFOs (sections Clocks and resets, Minimum reset length, and Line cache
and AXI4 master, Resets). A shorter pulse is outside this specification.

.. list-table::
   :header-rows: 1

   * - pin
     - minimum low time
     - set by
   * - ``rst_core_n``
     - 13.9 ns
     - 16 ``clk_core`` cycles
   * - ``rst_axi_n``
     - 16 ns
     - 16 ``clk_axi`` cycles
   * - ``rst_reg_n``
     - 10 ns
     - 2 ``clk_reg`` cycles

No port accepts a transfer while the logic behind it is in reset. The
handshake outputs fall in the same instant as their own reset pin, without
waiting for a clock edge, and the table below gives the edges of their clock
at which they are low, as the receiver samples them. A domain's registers take
their first values after a reset at the third edge of its clock after the pin
rises. The valid, ready and acknowledge outputs are registers gated with the
domain reset, so a transfer can move at the fourth edge at the earliest.
``sin_ready`` comes from the domain reset through a gate alone and is high
from the third edge on. The register port sees a core reset through a
two-flop synchronizer on ``clk_reg`` and raises ``reg_ack`` only after four
more edges without it. The core leaves reset at the second ``clk_core`` edge
after ``rst_core_n`` rises.

.. list-table::
   :header-rows: 1

   * - pin
     - outputs
     - clock
     - low at every edge from
     - through
   * - ``rst_core_n``
     - ``sin_ready``
     - ``clk_core``
     - the fall of the pin
     - the second edge after the pin rises
   * - ``rst_core_n``
     - ``sout_valid``
     - ``clk_core``
     - the fall of the pin
     - the third edge after the pin rises
   * - ``rst_core_n``
     - ``reg_ack``
     - ``clk_reg``
     - the fourth edge after the pin falls
     - the sixth edge after the core leaves reset
   * - ``rst_axi_n``
     - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``, ``m_axi_bready``, ``m_axi_rready``
     - ``clk_axi``
     - the fall of the pin
     - the third edge after the pin rises
   * - ``rst_reg_n``
     - ``reg_ack``
     - ``clk_reg``
     - the fall of the pin
     - the third edge after the pin rises

Edges are counted after the change of the pin, or after the ``clk_core`` edge
at which the core leaves reset, and an edge in the same instant as that change
may count on either side. A core reset holds no AXI4 output, because the
master finishes what it has started (section AXI4 master). In mode ``shift``
each reset follows its pin, and the outputs are low while the pin is low.

After a core reset every register holds its reset value. Registers without a
listed value reset to zero. The microcode keeps its contents. The frame counter
starts at frame cycle 0 of frame 0, and every lane's clear engine writes zero
into its delay memory for 2,048 cycles. Global status bit 1 and lane control
bit 2 read 1 until the clear ends, and a lane cannot run before then. The AXI
reset and the register reset leave the lanes and the sample streams running. What the line cache does after an AXI reset is given in
section Requests that meet.

Sample streams
==============

Both streams use a valid and ready handshake. A word moves at a rising edge of
``clk_core`` at which valid and ready are both high.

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
     - frame number when the word left its lane's output FIFO (24 bits, wrapping)

Input stream
------------

``sin_ready`` is high whenever the core is out of reset, and never depends on a
lane, so any number of words can be sent in consecutive cycles. A word is taken
into the input register of its lane, context and channel for the next frame. It
is kept when the lane's run request bit (lane register 0x600 bit 0) is 1 in the
cycle it arrives and no word has been kept for that register in the same frame.
Otherwise it is dropped and counted in lane register 0x605. A word for a lane
number of ``LANES`` or more is dropped without a count.

An input instruction in frame f reads the word kept in frame f - 1, or zero
with the sticky flag ``in_underrun`` when none was kept. The frame of a word is
that of the port frame cycle in which it was accepted (below).

Frame alignment
---------------

The engine counts frame cycles 0 to 23,999 of ``clk_core`` from the core reset.
The port frame runs two cycles ahead of the engine's frame, so port frame cycle
c comes two cycles before engine frame cycle c. A word accepted in port frame
cycle c reaches its lane in engine frame cycle c, so input words are placed by
port frame cycles. At four lanes, see the specification, section Four-lane
derivative.

``sin_frame`` is sampled at every edge. While every lane is stopped (lane
register 0x600 bit 1 is 0 in every lane), a pulse makes its own cycle port frame
cycle 0. The frame counter restarts, the frame number advances and a new frame
begins, as at any frame boundary. A pulse on time changes nothing. While any lane
runs, a pulse in port frame cycle 0 changes nothing and any other pulse is
ignored and sets the frame slip flag (global register 0x200 bit 0). Without
pulses the counter runs freely.

A pulse that ends a frame early also changes the line cache's frame count, as
section Frame count and DRAM layout gives.

Output stream
-------------

The output stream takes one word at a time from the lanes' output FIFOs, in
round-robin order starting after the lane served last. It fetches at most one
word a cycle, and at most one word every three cycles from one lane. ``sout_valid``
and ``sout_data`` hold until ``sout_ready`` is high. The words of one lane leave
in the order of their slots, and the order between lanes is set by the
round-robin. A word carries the number of the frame in which it leaves its
lane's FIFO, which is a later frame than its slot's when the word is pushed near
the end of a frame or waits behind other words. ``sout_ready`` may be held low
for any time, and the lanes' FIFOs (8 words each) then fill and drop further
words with the sticky flag ``out_overflow``.

Register port
=============

The register port is a four-phase handshake. The host raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` valid, and holds them until
``reg_ack`` rises. The block raises ``reg_ack`` with ``reg_rdata`` valid, the
host drops ``reg_req``, and the block drops ``reg_ack``. ``reg_rdata`` holds until
the next access returns data, or a read is carried out again after a core
reset (section Requests that meet).

``reg_ack`` rises 8 to 10 ``clk_reg`` cycles after ``reg_req`` rises, depending
on the clock ratio (9 at 200 MHz and 1.152 GHz), and falls 5 to 6 cycles after
``reg_req`` falls, when no reset intervenes. The cycles are counted from the
edge at which the host changes ``reg_req`` to the first edge at which it samples
the change of ``reg_ack``. A request raised before ``reg_ack`` of the previous
access has fallen waits. One access is carried out at a time, in the order of
the requests.

``reg_addr[15:12]`` selects lane 0 to ``LANES`` - 1, or the global block with 15.
Other values read zero, ignore writes and complete the handshake. Within a
block, an address that the tables below do not list reads zero and ignores
writes, bits that a register does not list read zero, and writes to read-only
bits are ignored. The read data returned for a write carries no information.

AXI4 master
===========

The line cache reads and writes DRAM in blocks of 64 bytes, each one burst of
four 16-byte beats at an address aligned to 64 bytes, so no burst crosses a 4 KB
boundary. The table gives what a slave or an interconnect needs to know of the
master.

.. list-table::
   :header-rows: 1

   * - property
     - value
   * - outstanding transactions
     - at most four, reads and writes together, one for each ID 0 to 3
   * - order
     - responses of different IDs may come in any order, and R beats of different IDs may interleave
   * - write data
     - an AW is issued only when all four beats of its burst are in the master, the W beats follow in AW order, and the W beats of a burst may be presented from the cycle in which its AW is presented, before the AW handshake
   * - ``m_axi_rready``, ``m_axi_bready``
     - may fall while the master's read data or write response queue is filling, and a slave then holds its beat
   * - error responses
     - ``RRESP`` or ``BRESP`` other than OKAY count in global register 0x1C5. A failed read is issued again, and a failed write is handled as a lost write
   * - exclusive access, narrow or wrapping bursts
     - never used

After a core reset the master finishes what it has started. It accepts and
drops the R beats and B responses of every outstanding ID, sends the W beats of
every burst whose AW has gone, and issues no new AR or AW until all of them have
ended. After an AXI reset the master and the interconnect have lost every
transaction, and the line cache accounts for them (section Requests that meet).

External streams
================

The line cache plays ``8 x LANES`` external streams, stream ``s`` of lane ``l``
being global stream ``8 l + s``. A stream is a circular line of ``L`` words of
128 bits in DRAM from the byte address ``base``, each word holding four
consecutive samples. The node of the stream writes one sample a frame and its
tap reads one sample a frame, ``delay`` samples older. The rules for programs
and settings that use streams are in section Programming rules.

Frame count and DRAM layout
---------------------------

The line cache counts frames with a 20-bit count F, and all the slots of a frame
use one value of F for their taps and their nodes. The frame whose number N is
read in global register 0x202 has F = N + 1 - K, where K counts the frames since
the core reset that a ``sin_frame`` pulse ended before their engine frame cycle
3, that is by a pulse in port frame cycles 1 to 3. A frame that a pulse ends
later counts once, wherever it ends, so a pulse in any cycle leaves every delay
exact. Only the DRAM layout of the frames that follow moves with K. At four
lanes, see the specification, section Four-lane derivative, for these frame
cycles and those below.

The samples of a stream are numbered from its last reconfiguring write. Sample 0
belongs to the frame in which the write lands, or to the frame before if the
write lands in engine frame cycles 0 to 15, and sample k to the k-th frame after
that. Let F0 be the count of the frame of sample 0. Sample k of a lane ``l``
stream lies at ring position p = (F0 + ``l`` + k) mod 16 of block
j = floor(((F0 + ``l``) mod 16 + k) / 16) mod (``L`` / 4), at byte address
``base + 64 j + 4 p``. Sample 0 is outside the written extent, and so are the
positions of block 0 before it, whose DRAM words are written with contents that
no tap plays.

In the k-th frame, the node writes sample k, and the tap reads sample
k - ``delay``, or k - ``delay`` - 1 in the second slot of an interpolated pair.
A tap of a sample below 1, or of a sample written before the stream's last
restart, reads zero, so, while its node writes in every frame, neither random
DRAM contents nor those of an earlier configuration are ever played.

A stream's frame count and extent go on in frames in which the lane that writes
its node is stopped. No sample is written in such a frame, and a write-ring half
that no word has reached is neither drained nor lost. A tap within the extent
plays the DRAM word at its sample's address, whatever DRAM holds there.

Crossbar phase
--------------

A tap of lane ``l`` in slot n reaches the cache bank b for which
(b + floor(n / 2)) mod P = ``l``. With P = 3, banks 0 and 3 serve the same lane.
The tap is served when its stream's read ring lies in such a bank, and
otherwise returns zero with the sticky flag ``ext_phase``.

Lane registers
==============

A lane's registers are at ``reg_addr[15:12]`` = lane, with these offsets in
``reg_addr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - offset
     - register
     - access
     - contents
   * - 0x000 to 0x3FF
     - microcode
     - RW while stopped
     - instruction ``addr[9:1]``, half ``addr[0]`` (0 bits 31:0, 1 bits 63:32). A write of the low half is held, and a write of the high half writes the instruction with the last low half held. While the lane runs, a write is dropped and sets ``ucode_drop``, and a read returns zero
   * - 0x400 + 16 c + f
     - context c, field f
     - RW
     - fields in the next table, and f = 15 reads zero
   * - 0x600
     - control
     - RW
     - bit 0 run request, acting at the next frame boundary. Read only: bit 1 running in the current frame, bit 2 clear engine busy
   * - 0x601
     - delay pointer
     - RW
     - bits 10:0, decremented at the end of every frame in which the lane runs. A write while the lane runs is dropped and sets ``ptr_drop``
   * - 0x602
     - sticky flags
     - R, W1C
     - bit 0 ``overrun``, 1 ``ucode_drop``, 2 ``ptr_drop``, 3 ``in_underrun``, 4 ``out_overflow``, 5 ``ext_phase``, 6 ``sec_single``, 7 ``sec_double``
   * - 0x603
     - corrected errors
     - R, write clears
     - 16-bit count of tap reads that corrected a single error
   * - 0x604
     - uncorrectable errors
     - R, write clears
     - 16-bit count of tap reads that found a double error
   * - 0x605
     - dropped input words
     - R, write clears
     - 16-bit count
   * - 0x606
     - error injection
     - RW
     - bits 5:0 first bit, 11:6 second bit, 12 flip first, 13 flip second, 14 armed. The next local node write of the lane flips the selected bits of its 39-bit code word, and bit 14 clears. Bit numbers 39 to 63 select no bit, and a bit selected twice is not flipped
   * - 0x607
     - slots in the last frame
     - R
     - bits 14:0, the slots of the last whole frame in which the lane ran that belonged to a context run

The flags are set by these events:

.. list-table::
   :header-rows: 1

   * - flag
     - set when
   * - ``overrun``
     - at a frame boundary, when a run was cut at slot 23,999, or a runnable context above the last run had no start slot left. It is set at the end of frame cycle 1 of the new frame
   * - ``ucode_drop``, ``ptr_drop``
     - a microcode or pointer write is dropped
   * - ``in_underrun``
     - an input instruction finds no word. It is set at the end of the slot's A1 cycle, frame cycle n + 4 for slot n
   * - ``out_overflow``
     - an output word is dropped at a full FIFO
   * - ``ext_phase``
     - an external tap reaches no bank or a bank other than its stream's read ring
   * - ``sec_single``, ``sec_double``
     - a tap read corrects a single error, or finds a double error

Context fields
--------------

.. list-table::
   :header-rows: 1

   * - f
     - field
     - bits
     - read by the lane
   * - 0
     - ``enable``
     - 0
     - the schedule, at each context start
   * - 1
     - ``entry``
     - 8:0
     - the context start
   * - 2
     - ``length``
     - 14:0
     - the schedule and the context start (a length of 0 is not runnable)
   * - 3
     - ``base``
     - 10:0
     - the context start
   * - 4
     - ``ext_base``
     - 2:0
     - the context start
   * - 5 to 8
     - ``coef[0]`` to ``coef[3]``
     - 23:0, two's complement, read without sign extension
     - every slot
   * - 9, 10, 11
     - LFO 0 phase, rate, depth
     - 15:0, 15:0, 10:0
     - phase and depth at the context start, rate at the frame's phase advance
   * - 12, 13, 14
     - LFO 1 phase, rate, depth
     - as LFO 0
     - as LFO 0

A phase write takes effect at the next frame boundary. A phase read returns the
phase in use, and in frame cycle 0 the phase that takes effect at the end of
that cycle.

Global registers
================

The global block is at ``reg_addr[15:12]`` = 15, with these offsets in
``reg_addr[11:0]``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - offset
     - register
     - access
     - contents
   * - 0x000 + 8 s to 0x007 + 8 s
     - stream s, for s below ``8 x LANES`` (0x000 to 0x07F at two lanes)
     - as listed
     - next table
   * - 0x1C0
     - AXI settings
     - RW
     - bits 3:0 ``AxCACHE`` (reset 0011), bits 6:4 ``AxPROT`` (reset 000)
   * - 0x1C1
     - underruns
     - R, write clears
     - 16-bit count of taps that found their ring half not ready
   * - 0x1C2
     - lost reads
     - R, write clears
     - 16-bit count of reads lost to an AXI reset
   * - 0x1C3
     - lost writes
     - R, write clears
     - 16-bit count of writes lost to an AXI reset or failed with an error response
   * - 0x1C4
     - dropped words
     - R, write clears
     - 16-bit count of node words dropped at a full completed-word register or an overrun of the write ring, and of lost ring halves
   * - 0x1C5
     - error responses
     - R, write clears
     - 16-bit count of R beats and B responses other than OKAY
   * - 0x1C6
     - line cache status
     - R
     - bit 0 AXI reset seen on ``clk_core``, bits 6:4 transactions in flight
   * - 0x200
     - global status
     - R, W1C
     - bit 0 frame slip. Read only: bit 1 a clear engine busy
   * - 0x201
     - identification
     - R
     - bits 3:0 ``LANES``, bits 31:16 0xBEC5
   * - 0x202
     - frame counter
     - R
     - bits 14:0 engine frame cycle at the access, bits 31:16 low bits of the frame number

Stream table
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - offset
     - register
     - access
     - contents
   * - 8 s + 0
     - control
     - RW
     - bit 0 enable. Read only: bits 9:8 generation. A write reconfigures the stream
   * - 8 s + 1
     - status
     - R, W1C
     - bit 0 underrun, bit 1 lost (a write, a word or a ring half), bit 2 error response to a read of the stream
   * - 8 s + 2
     - base
     - RW
     - bits 31:6, DRAM byte address of the line, aligned to 64 bytes. A write reconfigures the stream
   * - 8 s + 3
     - length
     - RW
     - bits 15:0, line length ``L`` in words, a multiple of 16 (bits 3:0 read zero). A write reconfigures the stream
   * - 8 s + 4
     - delay
     - RW
     - bits 17:0, tap delay in samples, effective at once. A write that changes it empties the stream's read ring halves (section Requests that meet)
   * - 8 s + 5
     - rings
     - RW
     - bits 1:0 read-ring bank, 6:2 read-ring index, 9:8 write-ring bank, 14:10 write-ring index. A write reconfigures the stream
   * - 8 s + 6, 8 s + 7
     -
     - R
     - zero

A reconfiguration advances the stream's generation, empties its read-ring
halves, restarts its written extent at the next frame and its block count at 0
(section Line cache and AXI4 master, Registers).

Status and counters
-------------------

Every flag is sticky until written with 1, and every counter stops at 0xFFFF
until written. An event in the cycle of a write that clears its flag or counter
is kept, so the flag stays set and the counter restarts at 1.

Programming rules
=================

The host keeps to these rules. Outcomes that break one are not specified,
except where the table of section Requests that meet gives them.

* A slot's tap and node use different local banks.
* The second slot of an interpolated pair directly follows the first, in the
  same context run.
* An interpolated external pair starts on an even offset in its context, and a
  loop body that reads an external stream is a multiple of 2P slots long.
* The external node writes of one lane are at least 2P slots apart.
* The read ring of a stream lies in the bank that its tap slot reaches
  (section Crossbar phase), and no two rings of any streams overlap. With 8 words
  a ring, a bank holds 32 rings.
* The line length is a multiple of 16 words and at least 32 words, and the
  delay lies between 32 and ``4 L - 65`` samples.
* A stream is disabled together with the context that writes it.
* Microcode and the delay pointer are written while the lane is stopped.

Requests that meet
==================

Where two requests can meet on one register, memory word or resource, the
outcome is as follows. Where it says the order is free, either outcome may be
seen and the host must not depend on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - a tap read and a waiting node write to the same bank and address
     - the tap reads the newest waiting write. A node written by slot n is read
       by taps from slot n + 11 on, and slot n + 10 reads the value before it
   * - two node writes to one address waiting at once
     - only the newer is kept
   * - a register access to a running lane
     - carried out, except microcode and pointer writes, which are dropped and
       flagged, and microcode reads, which return zero. The run request acts at
       the next frame boundary, and a stop lets the slots already issued drain
   * - a microcode write to a running lane
     - dropped with ``ucode_drop``, for either half. A lane runs from the frame
       boundary after its start request to the boundary after its stop request,
       so a write in the frame of a stop request is dropped too
   * - a context field written by the port and updated by the lane in one frame
       (LFO phase)
     - the written phase is used from the next frame boundary on, and that
       boundary's advance is lost. The delay pointer, the other field that the
       lane updates, cannot be written while the lane runs
   * - a context field written while its context starts
     - a start sees a write that lands at least two cycles before it, and a run
       keeps the values it read at its start. Coefficients are read by every
       slot, so a run can see the old value in its early slots and the new one
       in later slots. Within one frame the order is free unless the write lands
       after the frame's last context start
   * - an LFO rate written while its LFO is advanced
     - the rate is used by the frame's advance when it lands before frame cycle
       23,937 + 2 c + j (context c, LFO j), and otherwise one frame later
   * - two input words for one register in one frame
     - the first is kept, the second is dropped and counted in 0x605
   * - an input word and the frame boundary
     - a word accepted in port frame cycle 23,999 belongs to the ending frame,
       and one accepted in port frame cycle 0 to the new frame
   * - an output word pushed into a full output FIFO
     - dropped with ``out_overflow``, unless the head leaves in the same cycle.
       The words already in the FIFO keep their order
   * - output words of several lanes ready at once
     - taken in round-robin order, so the order between lanes is free
   * - an external tap read at a wrong crossbar phase
     - zero, no bank read, sticky ``ext_phase``
   * - an external tap read in its phase before the stream's written extent,
       or of a disabled stream
     - zero, without a flag or a DRAM read
   * - an external tap read within the extent whose ring half is not ready
     - zero, underrun bit of the stream and global counter 0x1C1
   * - a read-ahead and a write-behind of one DRAM block
     - the read-ahead waits for the write's B response, and a write-behind waits
       while any read or write of the block is in flight, so one transaction of a
       block is outstanding at a time and a read returns the block as last written
   * - AXI4 responses outstanding at a core reset
     - the master accepts and drops their R beats and B responses, sends the W
       beats of every burst whose AW has gone, and drops a burst whose AW has
       not. No AR or AW is issued until every one of them has ended. Their error
       responses are not counted in 0x1C5. The stream table is cleared and every
       stream disabled
   * - AXI4 responses outstanding at an AXI reset
     - lost. Lost reads count in 0x1C2 and their ring halves are fetched again.
       Lost writes count in 0x1C3, and each stream with a lost write sets its lost
       bit, advances its generation and restarts its extent. An unfinished drain
       is dropped with its write
   * - a register access outstanding at a core reset, or requested during one
     - ``reg_ack`` stays low during the reset and the access is carried out after
       it, so a read returns the value after the reset. A write whose ``reg_ack``
       had already risen is applied a second time when the block samples the
       fall of ``reg_req`` (one ``clk_reg`` cycle after the host drops it) after
       the first ``clk_core`` edge after the core leaves reset, and is not applied
       again when it samples the fall before the core leaves reset. Between those
       two ``clk_core`` edges the outcome is free. A read in the same case is
       carried out again, and ``reg_rdata`` then takes the value after the reset
   * - a register access outstanding at a register reset
     - ``reg_ack`` falls at once. An access that the core had started is
       completed and its read data discarded, and one that it had not started may
       or may not be carried out. The host repeats the access after the reset
   * - a register access requested during a register reset
     - not started before the reset ends, and then carried out
   * - AXI4 responses outstanding at a register reset
     - not affected
   * - a register access during an AXI reset
     - carried out. The line cache registers stay readable, and 0x1C6 bit 0
       shows the reset
   * - a register access in the first cycle after a reset ends
     - carried out. After a core reset, lane control bit 2 shows the clear
       engine, and a run request set meanwhile acts at the first frame boundary
       after the clear ends
   * - a read of a damaged delay word (SEC-DED)
     - a single error is corrected, counted in 0x603 and flagged
       ``sec_single``. A double error reads as zero, counted in 0x604 and
       flagged ``sec_double``. The word stays damaged until a node rewrites it,
       and every read counts again
   * - a frame whose schedule is longer than 24,000 slots
     - the run in progress is cut after slot 23,999, ``overrun`` is set at the
       boundary, and the next frame starts again with the lowest runnable context
   * - a ``sin_frame`` pulse while a lane runs
     - ignored, and the frame slip flag is set unless the pulse is on time
   * - a ``sin_frame`` pulse and a pending run request
     - the lane starts at the boundary that the pulse makes or, during the
       clear, at the first boundary after the clear ends
   * - a stream reconfigured while its transfers are in flight
     - the generation advances. Reads in flight end normally but their data is
       thrown away, and their ring halves become empty when the last beat
       arrives. A drain already started finishes its burst to the old address.
       The extent restarts, so the taps read zero until the new line is written
   * - a stream's delay written while it runs
     - used at once. A write that changes the delay empties the stream's read
       ring halves, so until they are filled again for the new delay a tap
       reads zero with an underrun; it never plays another sample. From the
       32nd frame after the write on, the taps play exactly, when the DRAM
       answers within the latency that the minimum delay allows
   * - a completed node word for a lane whose completed-word register is still
       full, or for a write-ring word that has not been drained (the ring
       overran)
     - the word is dropped and counted in 0x1C4, the stream sets its lost bit and
       its extent restarts
