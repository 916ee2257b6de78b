===============================
Becrux-RVB: interface reference
===============================

Register map
============

``reg_addr[15:12]`` selects lane 0 to ``LANES`` - 1, or the global block with
15. Other values read zero and ignore writes. Unused bits of a register read as
zero. "W1C" bits are cleared by writing 1.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - ``reg_addr[11:0]``
     - register
     - access
     - contents
   * - 0x000 to 0x3FF
     - microcode
     - RW while stopped
     - instruction ``addr[9:1]``, half ``addr[0]`` (0 bits 31:0, 1 bits 63:32). Writing the high half writes the instruction. A write while the lane runs is dropped and sets ``ucode_drop``; a read while it runs returns zero
   * - 0x400 + 16 c + 0
     - context c ``enable``
     - RW
     - bit 0
   * - 0x400 + 16 c + 1
     - ``entry``
     - RW
     - bits 8:0
   * - 0x400 + 16 c + 2
     - ``length``
     - RW
     - bits 14:0
   * - 0x400 + 16 c + 3
     - ``base``
     - RW
     - bits 10:0
   * - 0x400 + 16 c + 4
     - ``ext_base``
     - RW
     - bits 2:0
   * - 0x400 + 16 c + 5 to 8
     - ``coef[0]`` to ``coef[3]``
     - RW
     - bits 23:0
   * - 0x400 + 16 c + 9, 10, 11
     - LFO 0 phase, rate, depth
     - RW
     - bits 15:0, 15:0, 10:0. A phase write takes effect at the next frame boundary; a read returns the phase in use
   * - 0x400 + 16 c + 12, 13, 14
     - LFO 1 phase, rate, depth
     - RW
     - as LFO 0
   * - 0x600
     - control
     - RW
     - bit 0 run request (acts at the next frame boundary). Read: bit 0 run request, bit 1 running, bit 2 clear engine busy
   * - 0x601
     - delay pointer
     - RW
     - bits 10:0. A write while the lane runs is dropped and sets ``ptr_drop``
   * - 0x602
     - sticky flags
     - R, W1C
     - bit 0 ``overrun``, 1 ``ucode_drop``, 2 ``ptr_drop``, 3 ``in_underrun``, 4 ``out_overflow``, 5 ``ext_phase``, 6 ``sec_single``, 7 ``sec_double``
   * - 0x603
     - corrected errors
     - R, write clears
     - 16-bit count of corrected single errors
   * - 0x604
     - uncorrectable errors
     - R, write clears
     - 16-bit count of double errors
   * - 0x605
     - dropped input words
     - R, write clears
     - 16-bit count
   * - 0x606
     - error injection
     - RW
     - bits 5:0 first bit, 11:6 second bit, 12 flip first, 13 flip second, 14 armed. The next local node write of the lane flips the selected code word bits, and ``armed`` clears
   * - 0x607
     - slots in the last frame
     - R
     - slots of the last whole frame that belonged to a context run (15 bits)

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - ``reg_addr[11:0]``
     - register
     - access
     - contents
   * - 0x000 to 0x0FF
     - stream table
     - RW
     - stream s at 0x000 + 8 s, fields in the line cache section
   * - 0x100 to 0x1FF
     - line cache and AXI4 settings and counters
     - RW
     - in the line cache section
   * - 0x200
     - global status
     - R, W1C
     - bit 0 frame slip, bit 1 clear engines busy (read only)
   * - 0x201
     - identification
     - R
     - bits 3:0 ``LANES``, bits 31:16 0xBEC5
   * - 0x202
     - frame counter
     - R
     - bits 14:0 frame cycle at the access, bits 31:16 low bits of the frame number
