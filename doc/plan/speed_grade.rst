Speed grade
===========

The 1.2 GHz speed grade is a second implementation of the frozen RTL with
``clk_core`` at 833 ps, at which 24,000 slots a lane fill a 50 kHz frame. It
keeps the outline, pins, pin order and ports of release 1.0, and the supply
connections that the chip sees (the M8 and M9 grid and the supply pins), so the
chip can take either block in the same place. It is built on the late kit
update from synthesis on, with the restricted libraries and the raised wire
values in every step, and needs no ECO. Its targets are the specification's
with the core clock and the crossing bound at 0.833 ns and the SRAM power
estimates scaled by 1.2 / 1.152 (4.17, 1.57 and 2.61 mW).

The grade uses the stage scripts of release 1.0. ``GRADE=1200`` on any make
target selects its settings (``flow/grade_1200.mk``) and its build folder
(``build/grade_1200``). Only the core period and the kit differ:

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.0
     - speed grade
   * - constraints
     - ``func.sdc``, ``shift.sdc`` (``core_period`` 868)
     - ``func_1200.sdc``, ``shift_1200.sdc``, which set ``core_period`` to 833
       and read the mode's file
   * - libraries (``LIBRARY_DIR``)
     - the kit's
     - the restricted libraries of the kit update
   * - layer values and extraction rules (``LAYER_RC``, ``RCX_RULES``)
     - the kit's
     - the raised ones of the kit update
   * - sign-off configuration
     - ``becrux_rvb.toml``, ``becrux_rvb_eco.toml``
     - ``becrux_rvb_1200.toml``

Starting point
--------------

Before any work on the grade, the released kit-update layout was timed at
833 ps as it stands (``make grade-measure``), at SS under the raised
capacitance, with the flow's functional constraints and extracted wires. It
misses setup by 23.6 ps on 35 ends (TNS -324.1 ps). Hold at FF keeps 10.1 ps in
both modes, and the shift mode's setup keeps 512 ps.

.. list-table::
   :header-rows: 1

   * - path group
     - failing ends
     - worst (ps)
     - total (ps)
   * - microcode SRAM inputs
     - 14
     - -22.8
     - -170.3
   * - cache SRAM inputs
     - 11
     - -23.6
     - -86.3
   * - sequencer address and lane register read data
     - 10
     - -16.1
     - -67.5
   * - delay SRAM inputs, accumulator loop, interpolation and multiply,
       address unit, crossings, ports
     - 0
     -
     -

The synthesis estimate of the frozen netlist misses 868 ps by 41 ps. Timed as
written at 833 ps, without the buffers that layout adds, the worst end misses
by 161 ps, behind register fields that drive up to 208 loads unbuffered. The
estimate is therefore only a comparison between runs.

Where the time comes from
-------------------------

The worst paths of each group on the released layout at 833 ps, with ends
down to 150 ps of slack listed (``make grade-measure``):

.. list-table::
   :header-rows: 1

   * - path group
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - microcode SRAM inputs
     - -22.8, ``next_context`` to ``u_code_1`` address
     - 42.9
   * - cache SRAM inputs
     - -23.6, ``engine_owns`` to bank 0 write data
     - 32.8
   * - delay SRAM inputs
     - above 150
     - 33.6
   * - accumulator loop
     - 19.0, ``addend_select`` to ``saturated``
     - 13.1
   * - interpolation and multiply
     - 9.7, ``operand`` to ``product_partial``
     - 11.2
   * - address unit
     - 15.2, ``frame_start`` to the LFO wave register
     - 10.1
   * - sequencer and lane registers
     - -16.1, ``frame_start`` to the register read data
     - 11.9
   * - crossings
     - 50.1
     - 11.8
   * - ports
     - 45.0, ``sin_valid``
     - 14.5

Every figure that contains an SRAM's own delay rests on its typical-only view
and is an estimate (section Typical-only SRAM views below).

**Microcode SRAM inputs.** One worst path runs from one microcode macro's read
data through the next-address select into the other macro's address
(``u_code_0`` ``rd_out[50]`` to ``u_code_1`` ``addr_in[7]``). The macro's clock
to output is 240 ps with the 10% derate on its typical-only view. Seven gates
follow, and six hold buffers, which take 230 ps at SS. They stand on the common
tail of several paths, where hold repair on the frozen clock put them, and the
kit update's raised wires then took the setup slack that they had left. In the
grade, hold repair runs at 833 ps and does not put a buffer where it would break
setup, and setup repair may take buffers out. The fix is therefore a new
implementation at the new clock, not a removal of buffers from the released
layout, which would leave too little hold margin: with 42.9 ps of hold slack at
this group's worst pin, only one or two of the six could go.

**Cache SRAM inputs.** The crossbar's ownership register (``engine_owns``)
selects the write data of all four banks, 128 bits each, and its fanout tree
crosses the cache row. Synthesis leaves high-fanout nets to layout, so the tree
is built by placement repair, as in release 1.0, but at the new clock and with
the raised wire values.

**Sequencer and lane registers, address unit.** The frame counter's
``frame_start`` reaches every lane's next-address logic, LFO registers and
register read multiplexer, and gains from the same repair at the new clock.

**Accumulator loop, interpolation and multiply.** None fails at 833 ps on the
released layout, but the multiply keeps only 9.7 ps. Synthesis at the new clock
and threshold swaps in repair must keep it.

**Crossings and ports.** The crossing bounds become 833 ps, and the port
budgets are fixed shares of the other clocks, or of the core clock less the
specification's 350 ps. Both keep over 40 ps on the released layout.

SLVT
----

Repair may swap any cell to SLVT. Release 1.0 ends at 4.84% SLVT on its final
layout (run eco-release-1). The grade was expected near 8% and ends at 8.49%
(run grade-release-1), well inside the specification's 28%, which the own SLVT
check holds on the final layout.

Outline and area
----------------

The outline, with its height and notch, is release 1.0's. Synthesis at 833 ps
on the restricted libraries gives 16,219 um2 of cells against 16,176 um2 for
release 1.0, so the starting utilization in that outline is 62.01%. The
floorplan check records that figure without judging it, and sign-off's frozen
check compares the outline. The placed-density ceiling of 70% is kept.

Macro placement
---------------

The 20 macros keep their release 1.0 places. The worst microcode and cache
paths lose their time to hold buffers and a wide select, not to distance: the
sequencer's registers stand beside the microcode pair, and the crossbar sits
between the cache banks. Kept macros also keep the whole supply grid, the
macro grid's M4 to M5 connections included, equal to the frozen record, which
the power grid check compares together with the supply pins.

Pins
----

The pin stage copies every signal pin's shapes from release 1.0's final layout
(``PIN_SOURCE``), because the pin placer orders pins by the netlist's
connections, which a new synthesis changes. Sign-off's frozen check compares
pins and pin order.

Clock tree
----------

The trees are built with the release 1.0 settings: a 40 ps skew bound, M5 clock
wires and the macro clock pins hung on the register tree. Skew is not used for
timing, so hold rests on repair alone.

Repair margins
--------------

Setup is repaired at SS with a margin of 45 ps. Release 1.0 kept that for the
later kit update, which the grade carries in its libraries and wire values from
the start. The grade keeps the value as its allowance for the change from
estimated to extracted wires and gives no part of the specification's
uncertainty or derate away. Violations that remain on the detailed routes would
be repaired on the routed database by a scripted stage with extracted wires.

Hold at FF
----------

Hold is repaired at FF with a 10 ps margin, and 30 ps of hold uncertainty on the
macro clock pins, as in release 1.0. The shift-mode repair stage reads the
shift constraints alone and repairs hold from every scan input with 20 ps of
margin. More SLVT makes fast paths faster at FF, so the hold repair after the
last setup repair, and sign-off at FF in both modes, decide.

Typical-only SRAM views
-----------------------

The SRAM views exist at the typical corner only and are used at every corner,
with a 10% late derate at SS and a 10% early derate at FF on the macros' own
delays. The kit's cells are 1.37 to 1.44 times slower at SS than at TT, so a
macro built in the same process would be slower still at SS than its derated
view. That gap is not covered by any corner of the specification and stays a
listed weakness of both releases. The grade's run record gives the SRAM groups'
slack with the macros' delays scaled by the cells' ratio, as an estimate of
the exposure.

IR drop and power
-----------------

The block has two lanes (section Size), so 20 macros: 12 delay banks, 4
microcode and 4 cache macros. They take 12 x 4.17 + 4 x 1.57 + 4 x 2.61 = 66.8 mW, against 64.0 mW at
1.152 GHz. The cells took 28.8 mW on release 1.0 and scale with the clock to
about 30 mW, so the grade is near 97 mW. The static drop on release 1.0 was
0.37% on ``VDD`` and 0.49% on ``VSS`` at 92.8 mW. The grid is unchanged, so the
drop scales to about 0.39% and 0.51%, within the 3% per rail.
