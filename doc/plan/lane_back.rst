Lane back half
==============

The back half of a lane takes the slot bundle (``slot_*``) in the slot's A1
cycle, reads the tap, corrects and interpolates it, multiplies and accumulates,
and writes the node. It consists of two units that ``rvb_lane`` connects by
name.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rvb_delay_memory``
     - the back pipeline clock gate, six banks with their port registers (``rvb_dm_bank`` around ``rvb_sram_2048x39``), the write buffer (``rvb_write_buffer``), the read multiplexer, the node pipeline, SEC-DED encoding and error injection, the clear engine, the external read request and the external node write
   * - ``rvb_datapath``
     - SEC-DED correction (``rvb_secded_decode``), interpolation, the 32 x 24 multiplier, the four accumulators, the node value and the output word
   * - ``rvb_dp_booth_rows``, ``rvb_dp_csa_tree``
     - radix-4 Booth partial products from encoded digits and 3:2 carry-save reduction, used by
       both multipliers and by the LFO product of the address unit
   * - ``rvb_secded_encode``, ``rvb_secded_decode``
     - the Hsiao (39,32) code

Both units take the bundle fields they need under their ``slot_*`` names.
The other lane ports are divided as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - inputs
     - outputs
   * - ``rvb_delay_memory``
     - ``clk``, ``rst``, ``scan_en``, ``inject_armed``, ``inject_mask``
     - ``ext_rd_valid``, ``ext_rd_stream``, ``ext_rd_older``, ``ext_wr_valid``, ``ext_wr_stream``, ``ext_wr_data``, ``inject_taken``, ``clear_busy``
   * - ``rvb_datapath``
     - ``rst``, ``ext_rd_data``, ``ext_rd_miss``
     - ``out_push``, ``out_word``, ``sec_single``, ``sec_double``, ``ext_phase``

The two units share three signals besides the lane ports.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from
     - meaning
   * - ``back_clk``
     - 1
     - ``rvb_delay_memory``
     - gated clock of the back pipeline, the banks and the write buffer
   * - ``tap_word``
     - 39
     - ``rvb_delay_memory``
     - code word of the slot's local tap, registered, valid in E0 (the zero word for an idle slot, an external tap and bank 7)
   * - ``node_value``
     - 32
     - ``rvb_datapath``
     - node value of the slot in W0, a 4:1 select of registers

Pipeline
--------

The bundle registers hold the slot during A1. Every stage below is one cycle,
and a register named after a stage is loaded at the end of that stage.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle after F0
     - delay memory
     - datapath
   * - A1
     - 4
     - bank decode, write buffer compare for the bypass, external read request, and each bank's port registers loaded with the read, a node write or a retired write
     - bundle fields captured
   * - M0
     - 5
     - port registers drive the macro, which reads at the end of the cycle, and the bypass word is read from the matched entry
     -
   * - R0
     - 6
     - macro output through the 6:1 select or the bypass word into ``tap_word``
     -
   * - E0
     - 7
     -
     - syndrome and correction, or the external sample, and the status pulses
   * - I0
     - 8
     -
     - base, difference b - a and the Booth digits of the fraction
   * - I1
     - 9
     -
     - difference times fraction plus the base x 2^16, reduced to two rows
   * - I2
     - 10
     -
     - final add, the tap value is bits 47:16; multiplier operand select with the C0 bypass, Booth
       digits of the coefficient
   * - X0
     - 11
     -
     - partial products of the 32 x 24 multiply and the tap addend row, reduced to three rows
   * - X1
     - 12
     -
     - last carry-save level and final add
   * - C0
     - 13
     -
     - accumulate and saturate to 56 bits, and the 32-bit saturated copy
   * - W0
     - 14
     - SEC-DED encode and injection, then a direct write into the port registers or a write buffer entry
     - node value from the saturated copy of ``node_acc``
   * - W1
     - 15
     - bank write, with ``ext_wr_*`` and ``inject_taken`` valid
     - ``out_push`` and ``out_word`` valid

The bank read happens at the end of M0 and a direct bank write at the end of
W1, D = 10 cycles apart. Every port register drives its macro pin without
further logic. The macro output is used only in R0, where 240 ps of macro
delay and up to 125 ps of wire leave the rest of the cycle for the 6:1 select.

``ext_rd_valid``, ``ext_rd_stream`` and ``ext_rd_older`` are decoded from the
bundle registers in A1, so the crossbar sees them from flops through one gate.
``ext_rd_data`` and ``ext_rd_miss`` are taken at the end of E0 in place of the
corrected local sample. External samples bypass SEC-DED, and the crossbar
returns zero data with a miss, which sets ``ext_phase``. A tap of bank 7 reads
zero.

Interpolation and products
--------------------------

Every slot passes I0 to I2. The second slot of a pair takes the previous
slot's tap sample as a and its own as b. Any other slot uses its own sample as
a and a difference of zero, so its tap value is its sample. The result
a + ((b - a) x f) >>> 16 lies between a and b, so it is computed modulo 2^48
and bits 47:16 hold it exactly.

Both multiplies use radix-4 Booth digits that are encoded one stage before the
partial products (the fraction in I0, the coefficient in I2), each digit as four
one-hot selects of +x, +2x, -x and -2x. Sign extension is folded into the rows,
so there is no constant row, and the +1 of a negative digit goes into a free low
bit of the next row. The interpolation has 8 digit rows, because the top digit
of the unsigned fraction (bit 15 at weight 2^16) is folded into the base, which
is then b instead of a. Its 9 rows are reduced to two in I1. The product has 12
digit rows and the tap addend row, reduced to three in X0 and to two in X1
before the final add.

The tap sample as an addend (``add_src`` = 1) joins the product in X0 instead
of C0. Because the magnitude of x x c is at most 2^54 and that of tap x 2^23 is
below 2^54, their sum stays inside 56 bits, and the accumulate of C0 gives the
same result as clamp(tap x 2^23 + p) of section Arithmetic.

The accumulate loop in C0 selects the destination accumulator by a one-hot
select registered in X1. Each accumulator has a 32-bit saturated copy, written
in the same cycle from the clamped sum. The multiplier operand is selected in
I2, which is the C0 cycle of the slot three earlier. When that C0 writes the
accumulator that the operand names, the operand is taken from the clamped sum
instead of the copy, so an accumulator written by slot m is an operand from
slot m + 3 on and slots m + 1 and m + 2 see its value before slot m. The
operand register has two copies, one for each half of the digit rows, to halve
its fan-out. The node value in W0 sees the slot's own accumulate, and the C0 of
the next slot sees it as an addend.

Timing
------

The stages from I0 to X1 are balanced so that none holds more than about
700 ps of logic at the slow corner, which leaves the rest of the 868 ps period
for wire, setup and uncertainty. The digit selects and the operand come
straight from registers, and each of I1 and X0 holds a digit select of four
terms and four carry-save levels. I2 holds the 48-bit add and the operand
select, X1 one carry-save level and the 56-bit add. The C0 bypass puts one
select behind the saturation, on the path from the accumulate loop to the
operand register.

Write buffer
------------

The write of slot n reaches W0 in the cycle in which slot n + 10 is in A1. In
that cycle the delay memory loads each bank's port registers for the next
cycle, in this order of priority:

#. the clear engine, while it runs,
#. the read of the slot in A1,
#. the node write in W0, directly, when its bank is not read,
#. a waiting write of that bank, when the bank is neither read nor written
   directly.

A local node write whose bank is read in the same cycle is entered into the
buffer instead. Every entry holds a bank, an address and a code word. A node
write, direct or entered, removes any waiting entry with the same bank and
address, so the buffer holds at most one write for an address, and it is the
newest. Each bank retires at most one entry per cycle, and all banks retire in
parallel.

The buffer has ``DEPTH`` = D + 2 = 12 entries, a local parameter derived from
``DISTANCE`` = D. An assertion checks that no write is entered while every
entry is full, and another that no more than D entries wait.

**Bound.** The write of slot n to bank b arrives in cycle n + 14. Slot n read a
different bank in its own A1, cycle n + 4, because a slot's tap and node use
different banks, so bank b was free ten cycles before the arrival. Arrivals
come at most one per cycle.

*Each bank.* Let q be the number of writes for bank b waiting after cycle t,
and let u be the first cycle of the run of cycles up to t after each of which
writes for b wait. In every cycle of [u, t] in which b is not read, b takes
exactly one write, either the arriving one or a waiting one, because one is
there. So q = A - F, where A counts the arrivals for b in [u, t] and F the
cycles of [u, t] in which b is not read. The arrivals are matched one to one
with free cycles of b in [u - 10, t - 10], of which at most 10 lie before u,
so A <= 10 + F and q <= D.

*All banks.* A write is entered only in a cycle in which its bank r is read.
In that cycle no direct write takes place, so every other bank with a waiting
write retires one. The count therefore grows only when every waiting write
belongs to bank r, and then it is bounded by the bank bound. The buffer never
holds more than D writes.

The bound is reached. If slots n to n + 9 read bank 1 and write bank 0, and
slots n + 10 to n + 19 read bank 0, each of the ten writes meets a read of
its bank and all ten wait after cycle n + 23. The depth must therefore follow D
whenever the stages I0 to X1 are rebalanced. At D = 13 a buffer of 12 would
lose a write. An entry is allocated only from entries free at the start of the
cycle, so D + 1 entries are needed and the twelfth is spare.

Bypass
------

A tap read compares its bank and address in A1 with the entries held in that
cycle and registers the one-hot match. The matched word is read out in M0 and
replaces the macro output in R0.

The write of slot n is either loaded into a port register at the end of cycle
n + 14 or entered into the buffer at that edge. Slot n + 10 compares in cycle
n + 14 and reads the macro at the end of cycle n + 15, so it sees neither and
reads the value before the write. A slot n + k with k >= 11 compares in cycle
n + k + 4 or later: the write is then waiting and matched, or it was loaded
into a port register by the end of cycle n + k + 3 and written at the end of
cycle n + k + 4, before the read. A node written by slot n is therefore seen
by taps from slot n + 11 on.

The matched entry keeps its word through M0. It cannot retire at the end of
A1 because its bank is being read. The node write that arrives in the same
cycle may remove it, but an entry is allocated only from entries free at the
start of a cycle, so its word is not replaced before the end of M0.

Clear engine
------------

After reset the clear engine writes the zero code word into address 0 to 2047
of all six banks at once, one address per cycle, for 2,048 cycles.
``clear_busy`` is 1 from reset until the port registers hold the last clear
write, which reaches the banks in the next cycle. No slot may be issued while
``clear_busy`` is 1 (checked by an assertion). The write buffer is empty after
reset, so the retire path drives zero data during the clear.

SEC-DED code
------------

A code word holds the sample in bits 31:0 and check bits 0 to 6 in bits 38:32.
The column of data bit i is the i-th 7-bit value with exactly three bits set,
in increasing order, leaving out 07h, 0Bh and 70h. Bit 0 has column 0Dh and bit
31 has 68h. Check bit j is the XOR of the data bits whose column has bit j set.
The zero sample encodes to the zero word.

.. list-table::
   :header-rows: 1

   * - check bit
     - data bits (mask)
   * - 0
     - ``112C4B2D``
   * - 1
     - ``22549556``
   * - 2
     - ``4499269B``
   * - 3
     - ``88E238E3``
   * - 4
     - ``0F03C0FC``
   * - 5
     - ``F003FF00``
   * - 6
     - ``FFFC0000``

The syndrome is the stored check bits XOR the check bits of the stored data.

.. list-table::
   :header-rows: 1

   * - syndrome
     - tap sample
     - pulse
   * - zero
     - stored data
     - none
   * - one bit set (a check bit flipped)
     - stored data
     - ``sec_single``
   * - column of data bit i
     - stored data with bit i inverted
     - ``sec_single``
   * - any other value (two or more flipped bits)
     - zero
     - ``sec_double``

``sec_single``, ``sec_double`` and ``ext_phase`` are one-cycle pulses in the
slot's I0 cycle.

Error injection
---------------

``inject_mask`` is XORed into the code word of the next local node write whose
W0 sees ``inject_armed`` high, direct or through the buffer, and
``inject_taken`` pulses in that write's W1. The register block clears
``inject_armed`` at the end of the pulse cycle, so the delay memory ignores
``inject_armed`` in that cycle and only one write takes the mask.

Clock gating
------------

One ``rvb_clock_gate`` drives ``back_clk`` for every register of both units
and the six macros. It is enabled while any of these holds:

* ``rst``, so that every register sees the reset
* ``clear_busy``
* a valid slot in A1, or in any stage from M0 to W1
* a write waiting in the buffer
* a bank port register holding an access for the next edge

Waiting writes keep the clock running after the last slot has left, and the
pulse outputs of W1 return to zero on the edge that the W1 stage still
enables.
