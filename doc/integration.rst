=============================
Becrux-RVB integration notes
=============================

Becrux-RVB is delivered as one flat hard block on ASAP7 with ``LANES`` = 2. Its
outline is an L whose northeast corner is left to the sample-rate converter
bank. The sample streams, ``sin_frame`` and the register port have their pins
on the west edge, facing the routing matrix and the register bus. The AXI4
master has its pins on the south edge toward the NoC router, and no pin lies on
the notch. Signals use M2 to M7 inside the block, and M8 and M9 carry only its
supply grid, which takes power from the chip's bumps over the block. The chip
carries two such engines.

The block comes in two releases. The frozen release is the layout that the
flow builds from the frozen RTL and scripts. The ECO release is that layout
after the late kit update, which withdraws four cells and raises wire
capacitance (specification, section Kit update). The ECO keeps the outline,
the macros, the pins and the supply grid of the frozen layout, so both releases
have the same abstract and fit the same place in the chip. A chip built on the
updated kit takes the ECO release.
Both releases are part of release 1.0, laid out from RTL commit dd2b4e4
(rebuild-4, release checksums of commit a3e026b). The frozen block passed the
sign-off release run on its layout (release-9; run record Reconfiguring writes
at a fill's end); the ECO's release run on that build did not end (release-eco-8),
and the ECO last passed it on RTL 7682318 (release-eco-5). A stream's status bit 2 is set by an error response on any R
beat of a read of that stream, and a write that changes a stream's delay
empties its read ring halves, so a tap never plays another sample.

Release 1.1, laid out from RTL commit dd2b4e4 (rebuild-4, release checksums of
commit a3e026b) and signed off by its release run (release-grade-10), adds a
1.2 GHz speed grade of the same RTL, built on the updated
kit (specification, section Speed grade). It keeps the outline, the pins and
their order, the ports, the macros' places, the supply grid and the supply pins
of release 1.0, and its abstract is the same file, byte for byte. The chip can
therefore take either grade in the same place. What differs for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - 1.2 GHz grade (release 1.1)
   * - ``clk_core``
     - 1.152 GHz, 868 ps
     - 1.2 GHz, 833 ps (24,000 x 50 kHz), with the crossing bounds at 833 ps
   * - ``clk_axi``, ``clk_reg``, port budgets
     - 1.0 GHz, 200 MHz, interface specification, section Ports
     - the same
   * - timing models
     - frozen and ECO views
     - the grade's own views, written from its layout with the restricted
       libraries and raised extraction rules
   * - power at TT, workload run
     - 93.1 mW (ECO, release-eco-5)
     - 96.4 mW (release-grade-7); the SRAM estimates follow the clock
       (4.17, 1.57 and 2.61 mW a macro)
   * - kit
     - frozen: the kit as installed; ECO: the updated kit
     - the updated kit

Outline and keep-outs
=====================

The die is a box of 304.884 x 401.490 um without its northeast corner. The
notch spans x = 182.952 to 304.884 um and y = 261.090 to 401.490 um (0.4 of the
width and 0.35 of the height) and holds no shape of the block on any layer.

The abstract's size is the bounding box, because a LEF macro is a rectangle,
but its obstructions cover only the L, on every layer from the wells to M9.
The kit has no overlap layer, so the chip's placer must be told that the
sample-rate converter bank may stand inside the block's box, for example by
placing the bank as a fixed instance. Chip wiring must not cross the L on any
layer. The block's grid fills M8 and M9 over the L, and the chip connects to it
only through the bumps of section Supply.

Pins
====

Every signal pin lies on the west or the south edge, on the layers below.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span (um)
     - ports
   * - west
     - M4
     - y = 171.7 to 229.8
     - ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, the sample
       streams, ``sin_frame``, the register port, ``scan_en``, ``test_mode``,
       ``scan_in[35:0]`` and ``scan_out[35:0]`` (294 pins)
   * - south
     - M5 and M7
     - x = 26.2 to 135.8
     - ``clk_axi`` (M7), ``rst_axi_n`` and the AXI4 master (412 pins, 252 on
       M5 and 160 on M7)

The north and east edges and the edges of the notch have no pin. The pin
positions of each port are in the abstract.

Supply
======

``VDD`` and ``VSS`` are pins on M9, as vertical straps 2 um wide. The 31
``VDD`` straps stand at x = 3.27 + 10 i um and the 31 ``VSS`` straps at
x = 8.27 + 10 i um. West of the notch they run the full height of the block,
and under the notch they end at y = 260.09 um.

The block was designed to be fed from the chip's bumps over it, on a 50 um
grid: ``VDD`` bumps at (25 + 50 i, 25 + 50 j) um and ``VSS`` bumps at
(50 i, 50 j) um in the block's coordinates, each with a 16 um pad over its own
straps. The 39 ``VDD`` and 31 ``VSS`` bumps whose pads lie wholly inside the L
feed it (specification, section Floorplan, Power grid). From those points the
frozen block's static drop was 0.37% on ``VDD`` and 0.49% on ``VSS`` at the
workload's activity (run release-1, run record Frozen release and kit-update
ECO). The 1.2 GHz grade has the same grid and pins, and dropped 0.42% on
``VDD`` and 0.52% on ``VSS`` at its higher power (run grade-record, run record
1.2 GHz speed grade). The specification's limit is 3% of the supply for each
rail, and the chip's own drop down to the bumps comes on top of the block's.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - pin edge
   * - ``clk_core``
     - 1.152 GHz (24,000 x 48 kHz); 1.2 GHz (24,000 x 50 kHz) for the
       1.2 GHz grade
     - audio PLL
     - west
   * - ``clk_axi``
     - 1.0 GHz
     - fabric clock of the AXI4 interconnect
     - south
   * - ``clk_reg``
     - 200 MHz
     - register bus clock
     - west

The three clocks are asynchronous to each other and need no phase relation. The
jitter that each may have is the setup uncertainty that the interface
specification gives in section Clocks and resets. The
register port needs one ratio. ``clk_reg`` must be slower than three ``clk_core``
periods (2.6 ns), because the host side changes its request fields one
``clk_reg`` period after the request level falls, and the core must have seen
the fall by then (specification, section Clocks and resets). ``clk_core`` must
run whenever the register port is used, and ``clk_core`` and ``clk_axi`` both
run while external streams are in use.

In mode ``shift`` every clock port takes the tester's 100 MHz shift clock, with
``scan_en`` and ``test_mode`` at 1. The clocks are buffered inside the block, and
the timing models carry each tree's insertion delay. The raised capacitance of
the kit update lengthens it, so a chip that balances its clocks against the
block must take the figures of the release that it uses. For ``clk_core`` the
late insertion delay in the SS models of commit 32ab7b0, at the fifth input
slew of their tables, is 341.2 ps in the frozen release and 352.9 ps in the ECO
release.

Resets
======

``rst_core_n``, ``rst_axi_n`` and ``rst_reg_n`` are active low and may be
asserted and released at any time and in any order. Each is synchronized inside
the block, so the chip needs no reset synchronizer of its own for them.
``rst_axi_n`` must be the reset of the AXI4 interconnect that the master is
attached to, because a master and its slave must be reset together. Each pin
must stay low for at least the time below (interface specification, section
Clocks and resets), and a shorter pulse can leave one domain reset and another
not.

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

After a core reset the delay memories are cleared for 2,048 ``clk_core`` cycles
(1.8 us). Global status bit 1 reads 1 until then, and a lane whose run request
is set meanwhile starts at the first frame boundary after the clear.

Port timing
===========

Each port's budget in the interface specification, section Ports, is the
external share of the period, counted from the mean clock arrival at the block's
port registers. The block was timed with every input driven by a ``BUFx2`` cell
and every output loaded with 5 fF, or 10 fF on the AXI4 master. ``scan_en`` and
``test_mode`` are static in each mode and have no budget.

The clock trees keep the port registers of each clock within a narrow window
around the mean arrival (specification, section Clocking), so one budget holds
for every port of a clock.

Frame alignment
===============

``sin_frame`` tells the engine where the console's sample frame begins. The
chip pulses it for one ``clk_core`` cycle in port frame cycle 0 of every frame,
that is every 24,000 cycles. Because ``clk_core`` is 24,000 times the sample
rate from the same PLL, the pulses then stay on time. The engine's own frame
runs two cycles behind the port frame, and input words are placed by port frame
cycles.

The frame is aligned while every lane is stopped. After a core reset:

#. Wait until global status bit 1 reads 0, when the clear engines are done.
#. Load microcode, contexts and stream settings.
#. Let one ``sin_frame`` pulse pass, which aligns the frame counter.
#. Set the run request bit of each lane, which starts the lane at the next
   frame boundary, that is at the next pulse.
#. Send the first input words in the frame before the lanes start, so that the
   first running frame has them.

While a lane runs, a pulse that is not on time is ignored and sets the frame
slip flag (global register 0x200 bit 0). The chip's frame and the engine's have
then parted, and the host realigns them by stopping every lane, waiting until
control bit 1 reads 0 in every lane, and starting them again after the next
pulse.

Register access
===============

The register port carries one access at a time. The host holds ``reg_we``,
``reg_addr`` and ``reg_wdata`` from the rise of ``reg_req`` until ``reg_ack``
rises. An access takes about 16 ``clk_reg`` cycles from request to the fall of
the acknowledge (80 ns at 200 MHz), so a lane's full program of 512
instructions, written as 1,024 halves, loads in about 82 us, or four frames.

* Microcode and the delay pointer are written only while the lane is stopped.
  Writes to a running lane are dropped and flagged. Each instruction is written
  low half first, then high half.
* A context start reads the context's fields at its first slot, so writes that
  change the schedule of a running lane should land after the frame's last
  context start, or while the lane is stopped. Coefficients may change at any
  time and take effect from the next slot that reads them.
* A run request acts at the next frame boundary, and a stop lets the slots
  already issued drain. Lanes start and stop only at frame boundaries.
* A stream is set up with its base, length, rings and delay first and its enable
  last. Every write to the control, base, length or rings register restarts the
  stream, and its taps read zero until the new line has been written. A stream
  is disabled together with the context that writes it.
* Sticky flags are cleared by writing 1, and counters by any write.
* During a core reset an access is held and carried out after the reset. After
  a register reset the host repeats the access that was in progress.

External memory
===============

Each external stream reads one 64-byte block and writes one 64-byte block every
16 frames, so the 16 streams of the engine move about 3.1 MB/s in each direction
at 48 kHz. The master has at most four transactions outstanding. The shortest
allowed tap delay of 32 samples leaves 15 frames (312 us) for a write and the
following read of one block together, which bounds the DRAM latency that the
interconnect may add. AXI4 responses of different IDs may come in any order.

Hand-off views
==============

``make handoff`` builds the views of all three layouts. The frozen release
comes from the final layout, with its GDS in ``build/flow/final`` and its other
views in ``build/flow/handoff``. The ECO release comes from the ECO layout,
which the same command builds first if needed, with its GDS in
``build/flow/eco`` and its other views in ``build/flow/eco_handoff``. The
1.2 GHz grade comes from its own final layout, with its GDS in
``build/grade_1200/flow/final`` and its other views in
``build/grade_1200/flow/handoff``. The ECO and grade views are written with the
restricted libraries and the raised extraction rules and layer values. Every
file name starts with ``becrux_rvb``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - layout
     - ``.gds``
     - the SRAM macros are empty cells, because the kit has only their abstracts
   * - abstract
     - ``.lef``
     - the same file in all three
   * - netlist
     - ``.v``
     - without taps, fill and decaps, with the scan flops stitched into 36
       chains
   * - timing models
     - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one corner each, mode ``func``
   * - parasitics
     - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted from the routed layout for each corner
   * - constraints
     - ``_func.sdc``, ``_shift.sdc``
     - one for each mode, as the block was timed

Each corner is written in a session of its own, because with several corners
loaded the fast model would take the slow clock-to-output. The models are
written from a copy of the constraints without ``set_driving_cell``, so that no
arc counts a port driver. Both releases were built together in 60 to 79 s,
with two sessions at a time, and the frozen release alone in 31 s.

ASAP7 has one set of extraction rules, so the three parasitics files of a
release carry the same wires. Every net has the same total capacitance in all
three, and they differ only in the order of some coupling entries, which the
extraction writes in a different order from session to session.

The constraints views are each mode written out by the router's timer, with
every object named (13 to 16 MB), and they keep the port drivers and loads that
the block was timed with. The source constraints in ``constraints/`` are the
readable form.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - corner
     - libraries
     - supply and temperature
   * - SS
     - slow
     - 0.63 V, 100 C
   * - TT
     - typical
     - 0.70 V, 25 C
   * - FF
     - fast
     - 0.77 V, 0 C

A model holds the arcs at the ports: setup and hold at the inputs against their
clock, clock to output at the outputs, each clock's insertion delay, minimum
period and pulse width. Paths inside the block, the clock-domain crossings and
the reset synchronizers are closed in the block and are not in the models. The
models leave out:

* mode ``shift``, which the chip times with the netlist, the parasitics and the
  shift constraints
* ``scan_en`` and ``test_mode``, which are held constant in mode ``func``, the
  inputs that the design ignores (``sin_data[63:40]``) and the outputs that
  are tied to a constant (the fixed AXI4 fields)
* power and leakage

The models were compared with flat timing of the block at a small top, in
which a kit flop launches every used input and captures every used output on
the port's clock (``make model-check``). The flat side reads the block's
netlist and parasitics, with each port net joined to the top's pins. No model
gave more slack than flat timing by more than the check's bound of 4 ps, half
the hold uncertainty (the model check of the release 1.0 run of ``make
signoff``, run record Frozen release and kit-update ECO, and for the grade the
model check of its views in run record 1.2 GHz speed grade).

.. list-table::
   :header-rows: 1

   * - release
     - largest setup optimism (ps)
     - largest hold optimism (ps), at ``m_axi_rdata[70]``
   * - frozen
     - 0.0 at SS, TT and FF
     - 0.7 at SS, 0.8 at TT, 1.0 at FF
   * - ECO
     - 0.0 at SS, TT and FF
     - 0.7 at SS, 0.7 at TT, 1.1 at FF
   * - 1.2 GHz grade
     - 0.0 at SS, TT and FF
     - 0.3 at SS, 0.2 at TT and FF, at ``reg_addr[10]`` and ``reg_wdata[31]``

The setup and hold arcs of the inputs include the block's derates, but the
clock-to-output arcs are written without them, so the chip must derate the
model as it derates any cell. With the model held at a derate of 1.0, every
output came out optimistic against flat timing, by up to 30 ps at SS and 18 ps
at FF.

Known limits
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - limit
     - consequence
   * - ``LANES`` = 2
     - releases 1.0 and 1.1 give 48,000 slots per frame and 16 external
       streams, where four lanes were planned. Three lanes would exceed the
       cell count that one sign-off level fits (specification, section Size).
       Release 2.0, not yet signed off, builds four lanes in two levels
       (specification, section Four-lane derivative)
   * - typical-only SRAM views
     - timing, power and IR figures that involve the macros are estimates.
       With the macros' delays scaled to the kit's corner spread, the grade's
       microcode SRAM inputs would miss setup by up to 33.5 ps (run record
       1.2 GHz speed grade, section Typical-only SRAM views)
   * - ``m_axi_wready``
     - the port path with the least slack inside the block (specification,
       section Budgets, Ports)
   * - power and IR drop
     - measured at the workload's activity on all three layouts (run records
       Frozen release and kit-update ECO, and 1.2 GHz speed grade), with the
       SRAMs at the specification's estimates
   * - abstract size
     - the kit has no overlap layer, so a placer that reads only the abstract
       takes the whole box, notch included, as the block's (section Outline
       and keep-outs)
   * - timing models
     - compared with flat timing only at a stand-in top that has no wires and
       no clock tree of its own, so the chip's wiring and clock balance at the
       ports are not covered (section Timing models)
