Floorplan
=========

The block is an L, a box of width W and height H without its northeast corner,
0.4 W wide and 0.35 H high, which the sample-rate converter bank holds. The L
is the die and the core alike, so rows, straps and pins exist only inside it.
Each lane's six delay macros stand upright in one row of three pairs. Row A
holds lane 0 and hangs from the north edge at the west end. Row B holds lane 1
and stands on the south edge at the east end, under the notch. Each row's clock
and address end faces the open middle of the block, where lane 0's logic sits
below row A and lane 1's above row B. The line cache's four macros stand west
of row B, 20 um above the south edge, with the line cache logic and the AXI4
master beside and below them. The AXI4 pins take the south edge west of row B,
and the stream and register pins are on the west edge.

.. code-block:: text

   401.5 +------------------------------------+---+
         | row A: lane 0, 6 macros            |   |              notch
         | clock ends down                    |   |
   234.8 +--------------------+------+--------+   +--------------------------+ 261.1
         |                    |ucode |                                       |
         |                    +------+                                       |
         | lane 0's band                             lane 1's band           |
         |        +-----------------+            +------+                    |
         |        | cache, 2 pairs  |            |ucode |                    |
   166.6 |        |                 |   +--------+------+--------------------+
         |        |                 |   | row B: lane 1, 6 macros            |
         |        +-----------------+   | clock ends up                      |
    20.0 |        AXI4 master           |                                    |
       0 +-AXI4 pins--------------------+------------------------------------+
         0        40               121  141       183                    304.9

Outline
-------

The core area is the macro area plus the synthesized cell area at the
specification's starting utilization of 62%. The floorplan stage measures the
cell area from the netlist's cell outlines, so the outline followed every
synthesis until the RTL freeze. Since commit 10de882 the height is frozen at
401.490 um (``DIE_HEIGHT``), the value that the rule below gave for the frozen
RTL, and the outline no longer moves with the netlist.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_2048x39`` (delay memory)
     - 20.33 x 166.60
     - 12
     - 40,643.8
   * - ``fakeram_256x64`` (microcode)
     - 16.72 x 42.00
     - 4
     - 2,809.0
   * - ``fakeram_256x128`` (line cache)
     - 16.72 x 84.00
     - 4
     - 5,617.9
   * - all macros
     -
     - 20
     - 49,070.6

The south edge sets W. It carries row B (6 x 20.33 + 3 x 14 = 163.98 um), a 20
um gap, the cache block (4 x 16.72 + 14 = 80.88 um) and 40 um west of it for
the AXI4 master, 304.86 um in all, rounded up to the 0.054 um site. H then
gives the L its area, H = area / (W (1 - 0.4 x 0.35)), rounded up to the 0.27
um row. The notch corner (x_n, y_n) is at 0.6 W and 0.65 H, rounded to the
nearest site and row.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cell area of the frozen RTL's synthesis (run whole-3)
     - 16,176 um2
   * - L area
     - 105,289 um2
   * - box W x H
     - 304.884 x 401.490 um
   * - notch corner (x_n, y_n)
     - (182.952, 261.090) um
   * - starting utilization
     - 61.97%
   * - core (the L drawn 0.27 um inside the die)
     - box 0.27 to 304.614 x 0.27 to 401.220 um, notch corner (182.682,
       260.820) um, 104,907 um2
   * - placed utilization of the L (cells with taps, and macros; run whole-3)
     - 64.8%

The rows set the limits of this outline. Row A, 163.98 um wide, fits under
x_n = 182.95 um with a 19 um strip to spare. Lane 1's band above row B is
y_n - 166.6 = 94.5 um high, and the flow stops if it falls under 60 um, which
happens below 7,600 um2 of cells.

The die is the L, and the core is the same L drawn 0.27 um (one row, five
sites) inside it. The rails of the outer rows and the via stacks on them are
centered on the row edge, so with the core equal to the die they reached up to
17 nm outside it. The macros stand flush with the die edge, over that margin.

Delay macro rows
----------------

Each 2048x39 macro has all its signal pins on the left edge in M4, with the
read data at the bottom (0 to 67.5 um in R0) and the write data, address, write
enable, chip enable and clock above them. The clock pin is 1.9 um below the
top.
The macros are paired so that the pin edges of a pair face a 14 um channel,
and pairs stand back to back. Each row is turned so that its clock, control
and address end faces the lane's logic: the clock pin is then 1.9 um and the
address pins 8.3 to 26.0 um from the band, while the read data leave from the
far end, where the 240 ps clock-to-output leaves time for up to 170 um of wire.

.. list-table::
   :header-rows: 1

   * - row
     - place
     - macros
     - orientation (pins right, pins left)
   * - A
     - flush with the north and west edges
     - banks 0 to 5 of lane 0, west to east
     - R180, MX
   * - B
     - flush with the south and east edges, from x_B = W - 163.98
     - banks 0 to 5 of lane 1, west to east
     - MY, R0

Macro k of a row (k = 0 at the west) sits at 54.66 floor(k / 2) +
34.33 (k mod 2) from the row's west end, where 54.66 um is a pair with its
channel. Row A is moved down, and row B and the cache up, by less than one
48 nm track, so that every signal pin lies on an M4 track. All positions are
on the 1 nm manufacturing grid. The macros are found by master name and the
lane by the ``g_lane[n]`` or ``u_lane_n`` part of the instance path, and the
floorplan stops with an error for any other number of lanes or macros.

Microcode and cache macros
--------------------------

Each lane's two microcode macros stand back to back under the middle of its
row, between the third and fourth delay macros of row A for lane 0 and between
the second and third of row B for lane 1. They are turned like their row (MX
and R180 under row A, R0 and MY on row B), so that their clock and address ends
face the band, and their pins face the channel mouths on either side. A pair is
33.44 um wide against a 40.66 um pair of delay macros, so each mouth opens into
a placement area 21.2 um wide. The pair stands 1 um (``MACRO_GAP``) away from
its row. Every macro carries a full obstruction on M1 to M4, and a microcode
pair is narrower than the delay pair beside it, so an abutted pair left
obstruction corners closer than the spacing rules allow. Only the back-to-back
pairs, whose whole edges meet, abut.

The four cache macros stand in two back-to-back pairs (R0, MY), 14 um apart,
so that the inner pin edges face a channel like the delay macros' and the
outer ones face open area. Their clocks face north. The block ends 20 um west
of row B, which leaves the gap beside row B's first macro wide enough for a
tapped row. It stands 20 um (``CACHE_LIFT``) above the south edge, and the
strip below it holds the AXI4 port registers, so that the AXI4 pins can spread
along the whole edge west of row B.

Keep-outs
---------

A channel's rows are 12 um long between 1 um halos, with tap cells at their
ends, but nothing deep in a channel needs a cell. Placement is kept within
30 um of the band in every channel, which covers the clock, control and
address pins (up to 26 um) with the hold buffers and the bank registers that
drive them. The rows are cut as well as blocked, so that taps and end caps are
not placed in the blocked parts either.

.. list-table::
   :header-rows: 1

   * - keep-out
     - extent
   * - channels of row A
     - from 30 um above the row's lower edge to the north edge
   * - channels of row B
     - from the south edge to 30 um below the macros' top
   * - channel of the cache
     - from the cache's lower edge to 30 um below its top
   * - strip between row A and the notch
     - beyond 30 um from the band
   * - narrow strip
     - any gap under 14 um between two macros (such as the 1 um between a
       microcode pair and its row), or between a macro and the edge
   * - macro halo
     - 1 um around every macro
   * - row under the notch
     - the row directly below the core's notch edge

The last entry is a workaround. The grid drops the rail that lies on the
notch's south edge, which would leave that row's cells without supply.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge and extent
     - layers
     - count
   * - ``sin_*``, ``sout_*``, ``reg_*``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west edge, from 5 um above the top of row B to 5 um below row A
     - M4
     - 294
   * - ``m_axi_*``, ``clk_axi``, ``rst_axi_n``
     - south edge, from 5 um to 5 um short of row B, off the M5 and M7 straps
     - M5, M7
     - 412

At two tracks a pin, the west extent (58 um) holds about 600 pins. The south
edge carries M5 and M7 supply straps, and a pin on a strap shorts to it, so
the pins are placed after the power grid and the span of every strap on those
layers, widened by 0.1 um on each side, is excluded. Of the 130.9 um of the
AXI4 extent, 69.5 um remain, which hold 723 pins on M5 (96 nm apart) or 542 on
M7 (128 nm). No pin is placed on the notch's edges. The pin placer orders the
pins by a trial placement of the cells.

Routing layers
--------------

Signals and clocks route on M2 to M7. M8 and M9 carry only the supply grid.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - use
   * - M1
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M2
     - horizontal
     - 0.018
     - 0.54
     - over the rails
   * - M5
     - vertical
     - 0.216
     - 2.16
     - straps, also over the macros, which take them on their M4 supply stripes
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - straps
   * - M7
     - vertical
     - 0.544
     - 8.64
     - straps
   * - M8
     - horizontal
     - 2.0
     - 10
     - straps, two fifths of the layer
   * - M9
     - vertical
     - 2.0
     - 10
     - straps and block pins

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9, and
each macro's M4 supply stripes to the M5 straps that cross it. The cut pitch is
0.078 um between M6 and M7 and 0.114 um between M8 and M9, because the default
arrays break the cut spacing rules there.

The supply is fed from the chip's bumps over the block, on a 50 um grid with
VDD bumps at (25 + 50 i, 25 + 50 j) and VSS bumps at (50 i, 50 j), each with a
16 um pad. The M8 and M9 straps of each net pass under its bumps. A bump feeds
the block only where its pad lies wholly inside the L, which the current
outline gives 39 VDD and 31 VSS bumps. For the IR-drop analysis each bump gives
five source points on its M9 strap, 3.5 um apart along the pad. The grid stage
writes them to ``build/flow/pdn/sources.toml`` in the form of the sign-off
configuration's ``[power]`` table.

The specification allows 3% of static drop on each rail. The estimate takes
the placed design at the slow corner, the logic at the timer's default
activity and each macro at the specification's power (4, 1.5 and 2.5 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power of the logic (default activity)
     - 83 mW
   * - power of the macros
     - 64 mW
   * - worst drop, VDD
     - 1.20%
   * - worst drop, VSS
     - 1.70%

The worst drop lies in the densest arithmetic of the bands, where the M1 and
M2 rails carry the current to the nearest M5 strap. Halving the M5 pitch from
the kit's 5.4 um and widening its straps did most of the work, and the wide
straps on the free M8 and M9 layers the rest. These figures rest on the typical-only SRAM
views and the default activity, so they are estimates. Sign-off's IR check at
the workload's activity replaces them.

Clock plan
----------

``clk_core`` enters on the west edge beside the stream and register pins and
is built into a tree from there across both bands, which hold nearly all its
registers. The macros' clock pins are taken off the clock net before the tree
is built and hung on the register tree afterwards, so that each macro is
clocked with the registers that drive and capture it. A delay macro's clock
pin is 1.9 um from its band and within the channel's open 30 um, so a leaf
buffer at the channel mouth drives it within the 60 ps slew limit. Clock wires
are estimated on M5, where they will be routed.

``clk_axi`` enters on the south edge among the AXI4 pins and clocks the AXI4
master and the AXI side of the asynchronous FIFOs, next to those pins.
``clk_reg`` enters on the west edge and clocks the host side of the register
port beside it.

Scan
----

After the floorplan, every functional flop (``DFFHQNx1`` to ``x3`` of any Vt)
is replaced by the ``SDFH`` flop of the same drive and Vt, with its scan enable
on ``scan_en``. Flops with an asynchronous reset, which are the reset
synchronizers' stages, have no scan twin and stay out of the chains. The stage
lists them in ``build/flow/scan_swap/unscanned.txt``.

After the first global placement the chains are stitched by location. Each
clock domain has a fixed number of chains (``SCAN_DOMAIN_CHAINS``), close to
its share of the flops, so that the shift constraints can name each domain's
scan ports. The chains of a domain differ by at most one flop. A domain's flops
are split across the longer side, again and again, into regions of equal count,
and each region is walked in stripes that run east and west in turn. A
synchronizer's two stages (the ``first_stage`` register of ``rvb_sync`` and the
flop that it feeds) stay next to each other, first stage first, so no chain
ends on a first stage. Each domain takes a block of port indices, and inside
the block the chains are numbered from south to north in the order of their
``scan_in`` pins. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. ``SDFH``
has only QN, so every flop inverts the shifted data. The stage writes each
chain's flops, in shift order, to ``build/flow/scan_stitch/chains.txt``.

.. list-table::
   :header-rows: 1

   * - domain
     - chains
     - scan flops (run route-8)
     - flops a chain
   * - ``clk_core``
     - 0 to 31
     - 26,969
     - 842 or 843
   * - ``clk_axi``
     - 32 to 34
     - 1,661
     - 553 or 554
   * - ``clk_reg``
     - 35
     - 89
     - 89

``scan_en`` gets its buffer tree in the design repair after stitching. The
functional constraints hold it by case analysis, so the repair runs with the
enable free. The clock gates' test enables are ``scan_en`` already in the RTL.

Placement
---------

Global placement is timing driven at a target density of 0.6 on the functional
constraints at the slow corner. Cells that it draws toward the far ends of the
channels stand where no row is left, so they are legalized at once, before the
chains are stitched. Every port then gets a buffer of its own, so that no port
meets logic directly. The design repair fixes slew, capacitance and fanout, and
the setup repair aims at 45 ps of slack, the delay that the kit update's 15% of
wire capacitance adds to the longest nets. A final detailed placement follows.
The placed cells, taps and macros must stay under 70% of the L, which leaves
room for the clock tree, the hold buffers and the kit update's resizing. The
last stage lists every path with less than 45 ps of slack in
``build/flow/detail_place/margin.txt``, as a macro, wire or logic path with its
wire length.

Checks
------

``scripts/check_floorplan.py`` holds the floorplan and placed DEFs and the
flow's settings to this section. It checks the L and its proportions, the
starting and placed utilization, the macro rows, orientations, channels and
tracks, the gap between macros that do not abut, the keep-outs, the pin edges
and layers and the routing layers. Of the chains it checks that there is one
for each ``scan_in`` and ``scan_out`` pair, that each stays within one clock
domain, that every scan flop is in one chain and no plain flop is left, that
synchronizer stages stay together (repair buffers and inverters between them
are passed over) and that the listing equals the stitched order.
``tests/cases/floorplan_bad`` keeps a faulty placement that it fails on.
