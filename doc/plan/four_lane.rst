Four-lane derivative
====================

Release 2.0 is the engine at the size that the requirements plan: four lanes,
36 macros and 4 x 24,000 slots in a 48 kHz frame, at 1.152 GHz. Function,
interface and register map are those of release 1.0 with ``LANES`` = 4, so P =
5 and a context starts on a multiple of 10 slots. Like the speed grade it is
built on the kit update from synthesis on, with the restricted libraries and
the raised wire values in every step, and it needs no ECO. Releases 1.0 and 1.1
are not changed by it.

Partition
---------

At four lanes the engine holds about 181,000 synthesized cells, well beyond the
110,000 that one sign-off level fits on this machine. It is therefore built in
two levels. The lane (``rvb_lane``) is hardened once and placed four times, as
``g_lane[0].u_lane`` to ``g_lane[3].u_lane``, in a top level that holds the
shared logic, the hub. The hub contains the line cache (its four banks, the
crossbar with its register stages, the stream table, the gather registers, the
line engine, the asynchronous FIFOs and the AXI4 master), the stream units, the
register port, the frame counter, the global registers and the reset
synchronizers.

Synthesis of both levels at SS, on the kit update's libraries, gives the
figures below. The ceilings are the specification's limits, twice the planned
cells of each level.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flip-flops
     - macros
     - cell area (um2)
     - ceiling (cells)
   * - lane (``rvb_lane``)
     - 32,784
     - 10,409
     - 6 x 2048x39, 2 x 256x64
     - 5,671.5
     - 68,000
   * - hub (``becrux_rvb`` with the lanes as black boxes)
     - 49,406
     - 12,368
     - 4 x 256x128
     - 7,432.1
     - 100,000
   * - engine (hub and four lanes)
     - 180,542
     - 54,004
     - 36
     - 30,118.1
     -

The lane count comes from the define ``BECRUX_RVB_LANES``, which only the
derivative's design files (``designs/rvb_lane.json`` and
``designs/becrux_rvb4.json``) and the synthesis settings of its two levels set.
A parameter cannot carry it, because sign-off allows no parameter override on a
hardened block's instance or in a bench. Without the define every RTL file
reads as in release 1.0, so the released design files still synthesize to the
released netlists, which the release checksums hold (``make
release-checksums``). ``rvb_lane`` takes ``LANES``, and with it the context
alignment of 2P = 10 slots, from the define. Its ``LANE`` parameter stays as an
unused default, because release 1.0's top overrides it. In the define's branch
``becrux_rvb`` instantiates the lane with no override, and the released text
stands unchanged in the other branch.

``LEVEL`` selects the level on every make target, for example ``make
LEVEL=rvb_lane gds`` or ``make LEVEL=becrux_rvb4 place``.

.. list-table::
   :header-rows: 1

   * - item
     - lane
     - top
   * - settings
     - ``flow/rvb_lane.mk``
     - ``flow/becrux_rvb4.mk``
   * - stage scripts of its own
     - ``flow/lane/``
     - ``flow/top4/``
   * - build folder
     - ``build/rvb_lane``
     - ``build/becrux_rvb4``
   * - constraints
     - ``constraints/rvb_lane_func.sdc``, ``constraints/rvb_lane_shift.sdc``
     - ``constraints/becrux_rvb4_func.sdc``, ``constraints/becrux_rvb4_shift.sdc``
   * - design file
     - ``designs/rvb_lane.json``
     - ``designs/becrux_rvb4.json``
   * - sign-off configuration
     - ``signoff/rvb_lane.toml``, which includes the locked
       ``signoff/rvb_lane.limits.toml`` and the port budgets
       ``signoff/rvb_lane.budgets.toml``
     - ``signoff/becrux_rvb4.toml``, which includes the locked
       ``signoff/becrux_rvb4.limits.toml`` and takes ``rvb_lane`` as a hardened
       block from the lane's hand-off views

Lane ports
----------

The lane keeps the ports of section Unit boundaries, ``rvb_lane``, with the
differences below. A lane frame cycle is the value of ``frame_cycle`` one cycle
earlier (section Frame timing at four lanes).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - at four lanes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13, 13
     - chain ports, ``scan_in[c]`` to ``scan_out[c]`` for chain c, stitched in
       the layout (``scan_out`` is tied low in the RTL)
   * - ``frame_cycle``, ``frame_start``
     - in
     - 15, 1
     - registered at the lane's edge, so slot n is in F0 in the cycle after
       ``frame_cycle`` reads n
   * - ``frame_number``
     -
     -
     - not a port
   * - ``in_valid``, ``in_context``, ``in_channel``, ``in_sample``
     - in
     - 1, 4, 1, 32
     - registered at the lane's edge, so a word offered while ``frame_cycle``
       reads c is taken in lane frame cycle c
   * - ``bus_valid``, ``bus_we``, ``bus_addr``, ``bus_wdata``
     - in
     - 1, 1, 12, 32
     - registered at the lane's edge, so a write takes effect one cycle later
       and a read's ``bus_rdata`` comes in the third cycle after ``bus_valid``,
       in place of the second
   * - ``out_word``
     - out
     - 37
     - the FIFO head of the cycle before, from a register. It equals the head
       from the cycle after ``out_valid`` rises and from the third cycle after
       a pop. The hub raises ``out_pop`` for a lane at most every third cycle
       and not before the second cycle after ``out_valid`` rises, and takes
       ``out_word`` in the cycle of ``out_pop``
   * - ``out_pop``
     - in
     - 1
     - registered at the lane's edge, so the FIFO's read pointer and count
       move one cycle after the pop. ``out_valid`` leaves out the word just
       popped, so it is never offered twice
   * - ``running``
     -
     -
     - not a port, replaced by ``run_ready``
   * - ``run_ready``
     - out
     - 1
     - the lane's run request bit while its clear engine is idle, from a
       register. The hub takes it in the cycle of ``frame_start``, and the lane
       runs in the frame that starts one cycle later when it was 1

At four lanes the FIFO's head leaves in the cycle after ``out_pop``, so a push
into a full FIFO in the cycle of ``out_pop`` is dropped with ``out_overflow``
(release 1.0 keeps it). The external ports keep their timing against the
lane's own slot stages. The request leaves a register in the slot's A1 cycle,
and the response arrives in its E0 cycle, three cycles later.

Every signal between a lane and the hub leaves a flip-flop on one side and
enters a flip-flop on the other, with no more logic on either side than release
1.0 has at that port, so that each crossing is mainly wire. A crossing has one
period less the setup uncertainty, 868 - 26 = 842 ps, which is split into a
lane share and a hub share. The lane's constraints take the hub share as the
input or output delay of the port.

The budgets follow from the wire between the lane's north edge and the hub. The
hub's logic sits in the arm of the L, and the lane pins are on the lanes' north
edges along the spine, so the longest crossing (lane 3, around the notch's
inner corner) has about 330 um of wire. In the timer at SS, with the kit
update's raised wire values, a wire on M4 repeated by ``BUFx12f`` every 100 um
takes 62 ps for each 100 um, so 330 um takes about 205 ps. A scan flip-flop
(``SDFHx1``) gives about 70 ps from clock to output into a few femtofarads at
SS and needs about 25 ps of setup, and the 5% late derate adds about 15 ps. A
crossing that is flip-flop, wire and flip-flop therefore needs about 315 ps of
its 842 ps, and the rest is left to the logic that release 1.0 has on each side
of the port. A crossing whose logic and planned wire leave less than 10% of the
period (84 ps) gets a register in the derivative only, behind the define.

The lane share of an input is its logic and wire from the pin to the capturing
register plus setup, and that of an output is the launching register's clock to
output and its logic and wire to the pin. The hub share is the rest, wire
included, and every row adds up to 842 ps. The table gives the registers on
either side at four lanes, the timing through each port measured on release
1.0's kit-update layout (run lane-ports-1, the worse of the two lanes), and the
lane's need, which is the lane's part of the path on its first routed layout.
In the lane a port's register can stand up to the lane's height from its pin on
the north edge, so the lane needs far more than the flat release did. The hub
share is the hub's own logic at the port on the released layout plus the 205 ps
of planned wire, and what the lane's need leaves over is split between the two.
``signoff/rvb_lane.budgets.toml`` holds the hub shares, and the lane's
constraints are written from it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - driving register
     - capturing register
     - logic, lane and hub
     - released setup at SS, hold at FF (ps)
     - lane's need (ps)
     - lane and hub share (ps)
   * - ``rst``
     - in
     - 1
     - ``u_reset_sync_core``
     - every lane register (synchronous reset) and clock-gate enable
     - 5 levels and the lane's buffer tree, none
     - not measured
     - 573
     - 582, 260
   * - ``frame_cycle``, ``frame_start``
     - in
     - 16
     - ``u_frame_counter``
     - ``local_frame_cycle``, ``local_frame_start``, added
     - none (up to 19 levels in release 1.0), none
     - 13.3, 72.1
     - 283
     - 422, 420
   * - ``bus_valid``, ``bus_we``, ``bus_addr``, ``bus_wdata``
     - in
     - 46
     - ``u_reg_core``
     - ``local_bus_*``, added
     - none (up to 17 levels in release 1.0), none
     - 33.9, 33.1
     - 375
     - 482, 360
   * - ``in_valid``, ``in_context``, ``in_channel``, ``in_sample``
     - in
     - 38
     - ``u_stream_in``
     - ``local_in_*``, added
     - an enable, none
     - 459.9, 51.5
     - 317
     - 402, 440
   * - ``out_pop``
     - in
     - 1
     - ``u_stream_out``
     - ``pop_seen``, added
     - none (8 levels in release 1.0), none
     - 188.2, 50.3
     - 295
     - 412, 430
   * - ``ext_rd_data``, ``ext_rd_miss``
     - in
     - 33
     - ``u_crossbar`` response
     - ``u_datapath`` tap sample and ``ext_phase``
     - a 2:1 multiplexer, none
     - 431.9, 26.4
     - 352
     - 382, 460
   * - ``bus_rdata``
     - out
     - 32
     - ``u_regs`` read data
     - ``u_reg_core`` ``ack_rdata``
     - none, 3 levels (read multiplexer)
     - 240.1, 30.5
     - 331
     - 422, 420
   * - ``out_valid``
     - out
     - 1
     - ``u_outputs`` count and ``pop_seen``
     - ``u_stream_out`` head valid
     - 3 levels (count compare), none
     - 570.6, 43.5
     - 298
     - 462, 380
   * - ``out_word``
     - out
     - 37
     - ``out_word``, added
     - ``u_stream_out`` queue
     - none (6 levels in release 1.0), lane select and queue load
     - 156.1, 40.9
     - 306
     - 292, 550
   * - ``ext_rd_valid``, ``ext_rd_stream``, ``ext_rd_older``
     - out
     - 5
     - ``u_address`` A1 registers
     - ``u_crossbar`` request registers
     - up to 2 levels, none
     - 382.1, 45.3
     - 337
     - 452, 390
   * - ``ext_wr_valid``, ``ext_wr_stream``, ``ext_wr_data``
     - out
     - 36
     - ``u_delay_memory`` node write registers
     - ``u_gather`` registers
     - none, none
     - 406.6, 16.1
     - 343
     - 462, 380
   * - ``run_ready``
     - out
     - 1
     - ``run_ready``, added
     - hub's run state and the frame counter's restart
     - none, select and OR of the lanes
     - 185.5, 81.0 (``running``)
     - 293
     - 462, 380
   * - ``clear_busy``
     - out
     - 1
     - ``u_delay_memory`` clear engine
     - ``u_global_regs``
     - none, 3 levels
     - 332.5, 85.6
     - 268
     - 382, 460

``clk`` and ``scan_en`` are not budgeted as data. ``clk`` is a clock pin of the
top's tree (section Clocks at four lanes), and ``scan_en`` is held by case
analysis in mode ``func``. ``rst`` is the core reset from the hub's
synchronizer. It reaches every register of the lane through a buffer tree of
its own, which takes most of the crossing.

On the released layout, with the planned wire, four paths do not fit their 842
ps: ``frame_start`` (-152 ps), ``bus_addr`` (-119 ps), ``bus_valid`` (-45 ps),
and the round trip in which the lane's ``running`` output returned to the frame
counter's restart in the cycle in which ``frame_start`` left it (-58 ps). Six
more keep less than 84 ps: ``out_word`` (9 ps), ``bus_we`` (12 ps), ``out_pop``
(32 ps), ``running`` (50 ps), ``frame_cycle`` (51 ps) and ``bus_wdata`` (74
ps). Each of them gets a register at four lanes. The frame counter and the
register bus are registered at the lane's edge, and the input words with them,
so that they keep their place in the lane's frame (section Frame timing at four
lanes). ``out_word`` is a register copy of the FIFO head, and ``out_pop`` is
registered before it moves the FIFO's pointer and count. The lane sends
``run_ready`` from a register in place of ``running``, and the hub keeps the
run state. The external-read request and response keep 229 ps or more, so no
register was added there, and the crossbar's phase moves only with the frame
counter's register.

On the lane's first routed layout three crossings kept less than 84 ps by
these shares: ``out_word``, behind which the hub selects among the lanes' words
with 359 ps of logic, the external-read response, and ``rst``, whose buffer
tree in the lane takes 573 ps. The shares are estimates, because they leave out
the on-chip variation of the two clock trees, which share little of their path.
Every crossing is therefore judged by the project's flat timing of both routed
levels, with both trees and 5% OCV (section Verification of the derivative).
There the reset into lane 3 keeps 66.6 ps in the top's own timing, and no
crossing between a lane and the hub is among the worst paths. No register is
added on the reset, on ``out_word``'s hub side or on the external-read request
or response. A register on the response would not move the lookup, so it could
not be answered by moving the crossbar's reload, and would lengthen the lane's
schedule.

The shares count from the mean clock arrival at the registers of each side, as
sign-off times port budgets. The lane's registers see the latency at its clock
pin plus its own insertion delay.

The registers added at four lanes, all behind the define, are these:

.. list-table::
   :header-rows: 1

   * - register
     - level
     - bits
     - crossing
   * - ``local_frame_cycle``, ``local_frame_start``
     - lane
     - 16
     - frame counter into the lane
   * - ``local_in_valid``, ``local_in_context``, ``local_in_channel``,
       ``local_in_sample``
     - lane
     - 38
     - input words into the lane
   * - ``out_word``
     - lane
     - 37
     - output FIFO head out of the lane
   * - ``pop_seen``
     - lane
     - 1
     - output FIFO pop into the lane
   * - ``local_bus_valid``, ``local_bus_we``, ``local_bus_addr``,
       ``local_bus_wdata``
     - lane
     - 46
     - register bus into the lane
   * - ``run_ready`` and its delayed copy
     - lane
     - 2
     - run state out of the lane
   * - ``running_frame``
     - hub
     - 4
     - the hub's copy of each lane's run state
   * - ``lane_frame_number``
     - hub
     - 24
     - frame number that tags the output words

Frame timing at four lanes
--------------------------

The lane registers the frame counter (``frame_cycle`` and ``frame_start``) at
its edge, because ``frame_start`` reached every lane's sequencer, LFO registers
and register read multiplexer in one cycle and was among the worst ends of the
released layout when it was timed at 833 ps (section Speed grade). With the
planned wire it misses its crossing by 152 ps. The lane therefore runs k = 1
cycle behind the hub's frame counter. Slot n is in F0 in the lane's own frame
cycle n, which is the hub's frame cycle n + 1. The input words are registered
at the lane's edge too, so a word accepted in port frame cycle c still reaches
the input registers in the lane's frame cycle c. ``frame_number`` is not a lane
port at four lanes, since the lane never used it.

The hub's parts that meet the lanes at a fixed frame cycle move by the same k
under the define. The crossbar reloads its phase at frame cycle 4 in place of
3, and the line engine marks frame cycles 6 and 17 in place of 5 and 16. The
output stream tags each word with the frame number delayed by one cycle, which
is the number that the lanes see, so the tags equal those of release 1.0 while
the words leave one cycle later.

.. list-table::
   :header-rows: 1

   * - event, in the hub's frame cycles
     - release 1.0
     - four lanes
   * - slot n in F0
     - n
     - n + 1
   * - lane's tap request register (A1)
     - n + 4
     - n + 5
   * - crossbar phase reload, compared on the counter
     - 3
     - 4
   * - lookup at the cache end, and the tap frame count (slot 0)
     - n + 5, and 5
     - n + 6, and 6
   * - response register at the cache end, taken by the lane in E0
     - n + 7
     - n + 8
   * - lane's node write register (W1)
     - n + 15
     - n + 16
   * - gather, and the node frame count (slot 0)
     - n + 16, and 16
     - n + 17, and 17

The reload must move with the lanes. In the lookup cycle of slot n, bank b
serves requester (b + floor(n / 2)) mod P, and each phase lasts two cycles. A
context starts on a multiple of 2P slots and an interpolated external pair
starts on an even offset, so the two reads of a pair at offsets 0 and 1 fall in
one phase and both reach their stream's bank. Were the lanes delayed by one
cycle and the crossbar not, slot 2m would look up in the second cycle of a
phase and slot 2m + 1 in the first cycle of the next, and the second read of
every pair would reach another bank and return zero with ``ext_phase`` set. The
line engine's marks count tap and node frames from slot 0's lookup and gather
stages, which move by the same cycle. A register of k cycles added later on the
external-read request, on its response or on the frame counter's outputs moves
the reload and the marks by k as well, and the reference model and both benches
carry the same latency.

The lane's ``running`` output is replaced by ``run_ready``, a lane register
that holds the run request while the clear engine is idle. The hub keeps each
lane's run state from it, taking ``run_ready`` at the counter's frame start, so
frame alignment and the slip flag see a lane start or stop in the counter's
boundary cycle as before. The lane itself decides at its own boundary, one
cycle later, from ``run_ready`` delayed by one more register, so the hub's copy
and the lane's state agree exactly. A run request is therefore taken from the
value held one cycle before the counter's frame cycle 0, where release 1.0 took
the value held in frame cycle 0.

A lane answers a register access in three cycles, one more than the two of
section Unit boundaries, Core-side register bus, because the bus is registered
at its edge. The register core takes a lane's answer one cycle later than the
global unit's, so the register port behaves as in release 1.0 apart from one
more ``clk_core`` cycle of access time.

Inside a lane, every frame cycle that the specification names counts the lane's
own frame (sections Lane, Lane front half and Lane back half), so those
statements hold at four lanes as written. The statements below count the hub's
frame, the port frame or the lane's answer time, and read differently at four
lanes.

.. list-table::
   :header-rows: 1

   * - statement
     - release 1.0
     - four lanes
   * - Line cache and AXI4 master, Timing of the lane ports
     - frame cycles n + 4 to n + 16, marks at 5 and 16
     - frame cycles n + 5 to n + 17, marks at 6 and 17
   * - Reference model, rules for the cases: stream enables land after
     - frame cycle 16
     - frame cycle 17
   * - Clocks and resets, Frame counter and stream timing: a word accepted at
       the port reaches its lane
     - two cycles later, in the engine's frame cycle equal to the port frame
       cycle
     - three cycles later, in the lane's frame cycle equal to the port frame
       cycle
   * - interface specification, Frame count and DRAM layout: the frame count
       skips a frame that a ``sin_frame`` pulse ends in port frame cycles
     - 1 to 3
     - 1 to 4
   * - a pulse ends a frame between the line engine's tap and node counts in
       port frame cycles
     - 4 to 14
     - 5 to 15
   * - interface specification, Frame count and DRAM layout: sample 0 of a
       stream belongs to the frame before when its write lands in engine frame
       cycles
     - 0 to 15
     - 0 to 16
   * - interface specification, Lane registers: ``overrun`` and ``in_underrun``
       are set at the end of frame cycle
     - 1, and n + 4 for slot n
     - 2, and n + 5 for slot n
   * - a lane's run request acts at a frame boundary from the value held in
     - the counter's frame cycle 0
     - the counter's frame cycle 23,999 of the frame before
   * - Unit boundaries, Core-side register bus: a lane answers in
     - two cycles
     - three cycles

Outline
-------

The outline is an L, a box W x H without its northeast corner (0.4 W x 0.35 H),
which the sample-rate converter bank holds. Its area is the contents of both
levels at the specification's starting utilization of 62%, with each lane
counted as its own contents.

.. list-table::
   :header-rows: 1

   * - contents
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_2048x39`` (delay memory)
     - 20.33 x 166.60
     - 24
     - 81,287.5
   * - ``fakeram_256x64`` (microcode)
     - 16.72 x 42.00
     - 8
     - 5,617.9
   * - ``fakeram_256x128`` (line cache)
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - lane cells (synthesized)
     -
     - 4 x 5,671.5
     - 22,686.0
   * - hub cells (synthesized)
     -
     -
     - 7,432.1
   * - all
     -
     -
     - 122,641.4

At 62% the contents need 197,809 um2 of L, which is a box of 230,010 um2. The
width is set by the base, which holds the four lanes side by side with the
central channel between lanes 1 and 2. H is then the larger of the height that
gives the L its area and the height at which the base (0.65 H) holds a lane and
the spine. The floorplan stage derives both from the synthesized netlists and
the lane's abstract, prints the derivation in
``build/becrux_rvb4/flow/floorplan/outline.txt``, and rounds W to the site and
H to the row.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - lane outline
     - 107.730 x 343.440 um
   * - central channel, 412 AXI4 pins at 16.1 a um with 1 um margins,
       rounded up to the site grid and the lanes' track snap
     - 27.702 um
   * - W, four lanes with two 1 um gaps, the channel, the core margins and
       room to put the lanes on track
     - 461.970 um
   * - H for 197,809 um2 of L
     - 497.890 um
   * - H for a lane and a 20 um spine in 0.65 H
     - 559.554 um
   * - box W x H
     - 461.970 x 559.980 um
   * - notch corner (x_n, y_n)
     - (277.182, 363.960) um
   * - L area
     - 222,472 um2
   * - starting utilization
     - 55.1%

The base, not the area, sets H. A lane of two rows of three delay macros is
343.44 um tall, so with the spine the base needs H of at least 559.6 um, and
the four lanes with the channel set W. The L is therefore 12% larger than 62%
asks, and the starting utilization is 55.1%. At that height 62% needs W of
about 411 um, and the four measured lanes with the channel take 51 um more. The
derivative therefore misses the specification's 62%, and the figure stays
listed as a weakness until the lane or the outline changes.

Floorplan
---------

.. code-block:: text

    560.0 +---------------------------------------+
          | arm: hub                              |
          | cache banks above the channel,        |        notch
    west  | crossbar, line engine, stream table,  |   (0.4 W x 0.35 H)
    pins  | gather registers, streams,            |
          | register port, frame counter          |
    364.0 +---------------------------------------+-----------------------+
          | spine, from the hub to every lane's north edge                |
    343.7 +--------------+--------------+----+--------------+-------------+
          | lane 0       | lane 1       | c  | lane 2       | lane 3      |
          | R0           | MY           | h  | R0           | MY          |
          |              |              | a  |              |             |
          |              |              | n  |              |             |
          |              |              | n  |              |             |
          |              |              | e  |              |             |
          |              |              | l  |              |             |
      0.0 +--------------+--------------+----+--------------+-------------+
          0                          AXI4 pins                        462.0

A lane is a rectangle. Its six delay macros stand in two rows of three, each
row a facing pair with its 14 um channel and a single, 74.99 um wide. The rows
are 333.2 um tall together, with a 10 um band between them that takes the
pairs' channel mouths and the macros' clock, control and address ends. The
macros are turned so that those ends face the band (the south row MY, R0, MY,
the north row R180, MX, R180). A logic column beside the rows holds the two
microcode macros, one on each side of the band, the sequencer, the datapath and
the rest of the cells, with the port registers at its north end. The column is
the narrowest that holds the placed cells at 70% density after the channels,
with the placed area taken as 1.28 times the synthesized cell area for scan,
taps, repair and the tree.

.. list-table::
   :header-rows: 1

   * - quantity (lane floorplan stage)
     - value
   * - height, 2 x 166.60 um of macro and a 10 um band, on rows
     - 343.440 um
   * - row of three macros, 3 x 20.33 um and a 14 um channel
     - 74.990 um
   * - placed cells, 1.28 x 5,671.5 um2
     - 7,259.6 um2
   * - area needed at 70% density
     - 10,370.8 um2
   * - logic column
     - 32.724 um
   * - lane outline
     - 107.730 x 343.440 um
   * - cells and macros over the outline
     - 74.0%

The four lanes stand side by side in the base, on the south edge, with lanes 1
and 3 mirrored (MY), so that lanes 0 and 1, and lanes 2 and 3, turn the same
side to each other. The central channel between lanes 1 and 2 runs from the
spine to the south edge. It carries the AXI4 wires and holds the AXI4 pin
registers at its south end. The spine is a strip of 20 um along the lanes'
north edges, under the arm and the notch, through which the hub reaches every
lane port. Lanes 2 and 3 reach the hub only along the spine, around the notch's
inner corner. The arm holds the hub. Its four cache macros stand in two
back-to-back pairs above the spine, over the central channel, with their clock
and address ends facing the spine, and the hub's logic spreads around them. The
arm is far larger than the hub needs, so the hub's cells are spread for
routing. The top's signal wires cross no lane.

.. list-table::
   :header-rows: 1

   * - ports
     - place
     - count
   * - ``sin_*``, ``sout_*``, ``reg_*``, ``clk_core``, ``clk_reg``,
       ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - west edge of the arm
     - 374
   * - ``m_axi_*``, ``clk_axi``, ``rst_axi_n``
     - south edge, at the foot of the central channel
     - 412
   * - every lane port, ``clk``, ``scan_en`` and the 13 chain port pairs
       included
     - north edge of the lane, on M5, in groups by where they go in the hub
     - 276

No pin is placed on the notch's edges.

The other arrangements were costed from the same contents. A lane of one row of
six macros is at least 164 um wide and about 230 um tall. Two rows of two such
lanes, with the hub in the arm, need a box of about 340 x 735 um, 57%
utilization, a little more than the measured L. It was not taken, because the
lower row's ports would stand about 230 um further from the hub, beyond the 330
um on which the crossing budgets rest, and their wires would have to pass
between the upper lanes. No lane of either shape fits in the arm (277 x 196 um
in the present outline), so all four lanes stand in the base and the arm takes
the hub.

Clocks at four lanes
--------------------

The lane builds its own ``clk_core`` tree from its port ``clk`` with release
1.0's settings (section Clocking): a 40 ps skew bound, the 60 ps slew target at
SS, clock wires estimated on M5, and the macros' clock pins hung on the
register tree. The insertion delay at each corner is written into the lane's
timing model, and the top balances against that figure. The first routed lane
gives the following, read from its timing views at 40 ps of slew on ``clk``
(``build/rvb_lane/flow/handoff/insertion.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - rising edge, min to max (ps)
     - falling edge, min to max (ps)
   * - SS
     - 274.6 to 320.7
     - 279.1 to 332.8
   * - TT
     - 203.5 to 242.3
     - 209.7 to 252.8
   * - FF
     - 163.4 to 197.2
     - 169.6 to 207.0

The top's tree drives the four lane clock pins and the hub's registers. It is
balanced so that the latency to each lane pin plus the lane's insertion delay
from its timing model equals the latency of the hub's registers, so that a
crossing sees the two ends clocked together. On the top's tree at placement the
lane pins see their rising edge 256.8 to 264.0 ps after the root at SS. With
the lane's latest insertion of 320.7 ps that puts the lane registers at 577.5
to 584.7 ps, 17 to 24 ps after the mean of 561.0 ps at the hub's registers.
``clk_axi`` and ``clk_reg`` exist at the top only. The lane's timing views are
written one corner in each session, because with several corners loaded the
fast view takes the slow clock to output. Their constraints set no driving cell
on the clock port, because the timing model would count that driver into every
arc.

Hold on the crossings is checked flat, from both levels' netlists and
parasitics. Hold inside a block reads 4 to 6 ps worse in flat timing than in
the block alone, so the lane repairs hold at FF with the release's 10 ps
margin, which covers that difference.

Scan at four lanes
------------------

Each lane has 13 chains in ``clk``, stitched by location in its own layout,
with ``scan_in[12:0]``, ``scan_out[12:0]`` and ``scan_en`` on its north edge.
The hub has 24 chains of its own, in blocks by clock domain as in release 1.0.
Every chain has its own pair of top ports, 76 in all, so ``scan_in`` and
``scan_out`` are 76 bits wide at the top. The RTL connects each lane's chain
ports straight to its top ports. The figures below are from the first placement
of each level.

.. list-table::
   :header-rows: 1

   * - chains
     - top port index
     - flops a chain
   * - hub, ``clk_core``
     - 0 to 19
     - 530 or 531
   * - hub, ``clk_axi``
     - 20 to 22
     - 553 or 554
   * - hub, ``clk_reg``
     - 23
     - 89
   * - lane l, chain c (l = 0 to 3, c = 0 to 12)
     - 24 + 13 l + c
     - 800 or 801

Supply and IR drop
------------------

The lane has its own grid: M1 and M2 rails, the release's M5 and M6 straps,
which also cross the macros and meet their M4 supply stripes, and M7 straps at
an 8.64 um pitch that carry the lane's supply pins. The lane routes signals on
M2 to M7 and uses neither M8 nor M9. The top builds the hub's grid in the arm
and spine as release 1.0 does, and its M8 and M9 straps run over the lanes too.
The M8 straps join the lanes' M7 supply pins where they cross them, every 10
um, and those crossings are the lane's feed points for its own IR analysis. The
top is fed from the chip's bumps on release 1.0's 50 um grid.

The drops of the two levels add, because the lane's current flows through the
top's grid to the bumps. The specification's 3% a rail (18.9 mV at SS) is
therefore shared out as 1.5% to the lane and 1.5% to the top, each judged by
its own sign-off run, and the sum by the project's own check. Each macro counts
at the specification's power estimate.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - macro power (mW)
     - IR limit a rail
   * - lane
     - 6 x 2048x39 at 4.0 mW, 2 x 256x64 at 1.5 mW
     - 27.0
     - 1.5% (9.45 mV)
   * - top, hub's own macros
     - 4 x 256x128 at 2.5 mW
     - 10.0
     - 1.5% (9.45 mV)
   * - engine
     - 36
     - 118.0
     - 3% (18.9 mV), lane and top added

Verification and sign-off
-------------------------

The lane has a bench of its own (``tb/lane/``), written from the specification
by someone other than the RTL's author. It drives one lane through its ports,
with stand-ins for the frame counter, the register bus, the streams and the
crossbar's responses at the derivative's timing, checks the lane against the
reference model, and has a workload run that gives the lane's power. Testing
the lane where it stands would instead put all four copies of its netlist into
every gate-level run of the lane level, about 131,000 cells with the hub's RTL.
The top keeps the engine bench at four lanes. Its run ``external_pairs`` places
external interpolated pairs at offsets 0 and 1 in every lane and checks the
interpolated values against the model, so it fails when the crossbar's phase
and the lanes' slots drift apart. The workload run prints ``FIGURE
lane_slots_per_frame``, the least of the four lanes, which must reach 24,000.

The lane's whole sign-off run comes first (``signoff/rvb_lane.toml``), then the
top's (``signoff/becrux_rvb4.toml``), whose levels check needs the lane's PASS
on the same GDS and RTL. Sign-off times the top by the lane's Liberty and does
not judge flat timing or whether the two levels' budgets match, so the
project's own checks cover what lies across the levels. ``flow/checks4.mk``
holds them, and ``make checks4`` runs them all.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - fails when
   * - flat timing of the whole engine, from each level's final netlist and
       parasitics (the lane's read once for each of the four instances), at SS
       and FF in both modes
     - ``flat-timing``
     - a setup slack at SS or a hold slack at FF is negative and not listed in
       ``signoff/pending``
   * - IR drop of both levels added per rail
     - ``ir-sum``
     - the lane's and the top's drop on ``VDD`` or ``VSS`` add up to over 3%
   * - SLVT share over every instance, each lane counted four times
     - ``vt-share4``
     - the share exceeds 28%
   * - floorplan and scan targets of both levels
     - ``floorplan-check4``
     - either level breaks its outline, utilization, macro, keep-out, pin,
       layer or chain targets
   * - clock slew at every clock pin of both levels
     - ``clock-slew4``
     - at SS, TT or FF in either mode, a pin's slew exceeds the constraints'
       clock-path limit, or 60 ps at TT
   * - scan shift through all 76 chains of the top, with four copies of the
       lane's netlist
     - ``scan-shift4``
     - a chain does not shift its pattern through
   * - four-state reset at four lanes, on the RTL and on both levels' netlists
     - ``reset-x4-rtl``, ``reset-x4-netlist``
     - a control output is unknown after reset
   * - equivalence of each level's routed netlist with its RTL, the top with
       the lane as a black box
     - ``equiv4``
     - either level is not proved equal
   * - withdrawn cells of the kit update
     - ``withdrawn4``
     - either final netlist contains a withdrawn cell
