Lane front half
===============

The front half of a lane turns the frame schedule and the microcode into one
slot per cycle. For each slot it reads the instruction, forms the tap and node
addresses and registers the slot bundle (``slot_*``) that the delay memory and
the datapath take in the slot's A1 cycle. Beside it sit the input registers,
the output FIFO and the lane register block, all under ``rvb_lane``.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rvb_sequencer``
     - frame schedule, program counter and loop, the two microcode macros (``rvb_sram_256x64``), instruction register
   * - ``rvb_context_file``
     - the 16 contexts, one gated register (``rvb_seq_field``) for each field, and the context read multiplexers
   * - ``rvb_lfo_unit``
     - serial LFO phase advance
   * - ``rvb_address_unit``
     - delay pointer, LFO offsets, tap and node addresses, slot bundle registers
   * - ``rvb_input_regs``
     - the two sets of input registers
   * - ``rvb_output_fifo``
     - the 8-word output FIFO
   * - ``rvb_lane_regs``
     - the lane registers on the core-side register bus

Each context holds 255 bits in flip-flops: the 221 bits of section Contexts and
schedule, and for each LFO a 16-bit waiting phase and its flag. The 16 contexts take 4,080 flip-flops, and the input registers take
2 x 16 x 2 x 32 = 2,048.

Frame schedule
--------------

Slot n of a frame is in F0 in frame cycle n. Whether the lane runs in a frame
is decided in frame cycle 0, from the run request bit and the clear engine in
that cycle, and holds for the whole frame. The ``running`` output and control
bit 1 give this state from frame cycle 0 on.

A context is runnable when its ``enable`` is 1 and its ``length`` is not 0. In
a running frame the lowest runnable context starts in slot 0. When a run has
issued ``length`` slots, the next slot whose number is a multiple of 2P
(P = ``LANES`` + 1) is the start slot of the next context. The lowest runnable
context above the one that ran starts there. If there is none at that slot,
the schedule of the frame ends and the remaining slots are idle, even if a
context is enabled later in the frame.

The run in progress at the end of the frame is cut after slot 23,999. The
sticky ``overrun`` flag is set at the frame boundary when a run was cut, or
when the last run ended and a runnable context above it had no start slot left
in the frame.

The lane counts the slots that belong to a context run. At each frame boundary
that ends a frame in which the lane ran, the count goes to register 0x607,
which keeps its value while the lane is stopped.

Fetch and loop
--------------

In F0 the sequencer chooses the microcode address: the context's ``entry`` for
a start slot, the loop's first instruction for a branch back, and otherwise the
next address modulo 512. Address bit 8 selects the macro, and the macro
registers the address at the end of F0. The instruction appears at the macro
output in F1, and the instruction register takes it at the end of F1.

The loop is resolved on the macro output in F1, so that the next F0 can branch
without an idle slot. The loop state is a counter, an index and the address of
the loop's first instruction.

* A context start clears the counter and the index.
* ``loop_begin`` on an instruction reached in sequence or at a context start
  loads the counter from ``loop_count``, sets the index to 0 and records the
  instruction's address.
  Reached by the branch back, it loads nothing, so a body of one instruction
  is allowed.
* ``loop_end`` with the counter not 0 branches back, decrements the counter
  and increments the index. With the counter at 0 it clears the index, so
  ``loop_end`` outside a loop has no effect.

The slot's index is the value before its own ``loop_end`` acts. On the first
slot of a ``loop_begin`` it is 0.

Contexts
--------

Each field is a register behind its own clock gate, which is enabled by a
write to that field and during reset. A write lands at the end of the cycle
after ``bus_valid``. The fields are read at these points:

.. list-table::
   :header-rows: 1

   * - field
     - read
   * - ``enable``, ``length`` (whether runnable)
     - by the schedule search, which registers the next context one cycle before the start slot
   * - ``entry``, ``length``, ``base``, ``ext_base``, LFO phase and depth
     - in F0 of the start slot, and kept for the run
   * - ``coef``
     - in D0 of every slot
   * - LFO rate
     - by the serial phase advance

A write therefore reaches a context start that comes two or more cycles after
it lands, and a run already started keeps the values it read.

LFO
---

Each LFO holds the phase in use, a waiting phase and a flag. A register write
to a phase goes to the waiting phase and sets the flag, whether the lane runs
or not. In every frame in which the lane runs, the serial unit visits LFO
j = 2c + l (context c, LFO l) in frame cycle 23,937 + j. If no write waits, it
stores phase + rate (modulo 2^16) as the waiting phase and sets the flag. At
the next frame boundary every waiting phase becomes the phase in use, so a
register write wins over the advance.

The copy is made at the end of frame cycle 0. During frame cycle 0 the context
start and register reads already see the waiting phase, so every boundary
behaves alike, including one that ``sin_frame`` moves while the lanes are
stopped. A read of a phase register returns the phase in use. A rate write
is used by the advance of the frame in which it lands only when it lands
before its LFO is visited, and otherwise one frame later.

The offset of LFO j is t x depth x 2, with t the triangle of the phase as
section LFO defines it. It is formed when a context starts, from
the phases in use at that time:

.. list-table::
   :header-rows: 1

   * - stage of the start slot
     - work
   * - F0
     - read phase and depth, form t and the Booth digits of the depth
   * - F1
     - t x depth as two carry-save rows for each LFO, and ``ptr + base`` modulo 2048
   * - D0
     - the upper rows of the LFO that ``lfo_sel`` names join the tap address sum, and the lower
       rows are added to give the fraction and the carry into L
   * - A0
     - final add of the tap address

Because the phases in use change only at frame boundaries, every context of a
frame uses the offsets of the phases at that frame's start.

Addresses
---------

The delay pointer is decremented at the end of frame cycle 23,999 of every
frame in which the lane runs. For slot n of context k with loop index i, the
address unit forms these values:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - D0
     - ``ptr + base``, ``tap_offset``, i x ``stride`` as four shifted rows and the upper LFO rows
       reduced to two rows, and the same without the LFO rows for ``node_offset``
   * - D0
     - context read of ``coef[coef_sel]``, input register read, ``(ext_base + ext_stream)`` modulo 8
   * - A0
     - final adds of the tap address (with the carry out of the fraction) and the node address,
       modulo 2048
   * - A0, end
     - slot bundle registered for A1

``ptr + base`` is formed in F1 of the start slot and kept for the run. The
pointer cannot change between F0 and F1 of a start, because no start falls on
frame cycle 23,999 and a pointer write is dropped while the lane runs.

A slot with ``interp`` = 1 takes the previous valid slot's tap address plus 1
and its fraction. Its own ``lfo_sel``, ``tap_offset`` and ``stride`` do not
change its tap address. The fraction of any other slot is the low 16 bits of
its offset, or 0 without modulation.

In an idle slot ``slot_valid`` is 0, both bank fields are 7, and
``slot_acc_we``, ``slot_out_en`` and ``slot_interp`` are 0. The other fields
keep the values of the last valid slot.

Input registers
---------------

The input registers are indexed by set, context and channel. Each 32-bit
register has its own clock gate and a present flag. Frames alternate in parity.
A word that arrives in a frame of parity p is written into set p, and a slot of
a frame of parity p reads set 1 - p, so an input instruction reads the word
that arrived in the frame before its own. A slot's parity is that of the frame
in which it was in F0.

The last slot of a frame reads in its D0 cycle, which is frame cycle 1 of the
next frame. To keep that read intact, a word is written one cycle after it
arrives, and the present flags of the new frame's set are cleared at the end of
frame cycle 1. A word that arrives in frame cycle 0 is still written and kept.

A word is taken when the lane's run request bit is 1 in the cycle it arrives,
so words sent in the frame before a start feed the first running frame. A word
that arrives while the bit is 0, or a second word for one register in a frame,
is dropped and counted in register 0x605. A slot with ``mul_src`` = 2 whose
register has no word reads zero and sets ``in_underrun``.

Output FIFO
-----------

The output FIFO holds 8 words of {channel, context, sample}. A push while the
FIFO is full is taken when the head leaves in the same cycle, and is otherwise
dropped with the sticky ``out_overflow`` flag. Each entry has its own clock
gate.

Lane register block
-------------------

The block takes the register bus with ``bus_valid`` in cycle 0. Writes land at
the end of cycle 1, and ``bus_rdata`` holds the read data in cycle 2 and zero in
every other cycle. Two requests must be at least two cycles apart.

* Microcode accesses drive the macros in cycle 0, straight from the bus, so that
  the read data is registered in cycle 1. They are carried out only while the
  lane is stopped in the current frame. A write of a low half goes to a 32-bit
  holding register, and a write of a high half writes the instruction with the
  last low half held.
* Context reads use the row multiplexer that also serves the context start.
  The read takes it in cycle 0, or in cycle 1 when a start holds it in cycle
  0. Starts are at least 2P cycles apart, so one of the two cycles is free.
  The choice is made in cycle 0 and registered.
* The read is decoded from the bus in cycle 0 into one-hot selects, which are
  registered. In cycle 1 ``bus_rdata`` takes the selected register, the held
  context value of an early read or the row multiplexer of a late one.
* A pointer write while the lane runs is dropped and sets ``ptr_drop``.
* A status event in the cycle of a write that clears its flag or counter is
  kept. The flag stays set, and the counter restarts at 1. The counters stop at
  0xFFFF. A dropped input word is counted at the end of the second cycle after
  it reaches the lane.
* A write to 0x606 in the cycle of ``inject_taken`` arms the injection again.
  Bit numbers 39 to 63 select no bit, and a bit selected twice is not flipped.

Timing
------

Two paths set the structure at 0.868 ns. The branch decision runs from the
macro output (218 ps clock to output) through the loop counter test to the
macro address of the next F0. The context start drives the row multiplexer,
whose outputs feed the macro address, the run counter, the F1 registers of the
address unit and the register reads.

To keep the row multiplexer path short, its select comes from flops through
few gates. An aligned start is decided one cycle ahead into a register, so only
a frame start is decided in its own cycle. The register block registers which
of its two cycles a context read takes. The run counter loads ``length``
without arithmetic, the F1 registers take the phase and depth with one level of
encoding, and ``ptr + base`` is added in F1.

No stage holds a whole product and an address add. The LFO product is in
carry-save form after F1, its integer part is summed with base, offset and loop
step in carry-save form in D0, and A0 holds only the final adds. The A0
registers load in every cycle, without the enable of a valid slot, because the
slot bundle keeps its own fields for idle slots.
