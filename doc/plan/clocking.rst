Clocking
========

Each of the three clocks has a tree of its own, built from its port by the
clock tree stage after detailed placement. The clocks are asynchronous to each
other, so the trees are not balanced against each other, and each is held only
to its own skew and slew targets.

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - sinks
   * - ``clk_core``
     - west edge
     - 0.868 ns
     - lane and line cache registers, the clock gates, all SRAM clock pins
   * - ``clk_axi``
     - south edge
     - 1.000 ns
     - AXI4 master and the AXI side of the line cache FIFOs
   * - ``clk_reg``
     - west edge
     - 5.000 ns
     - host side of the register port

Tree structure
--------------

The trees are built from LVT buffers of the BUFx12 class (``BUFx8``,
``BUFx12`` and ``BUFx12f``, with ``BUFx12f`` at the root). The builder sizes each
cell by its load and groups the register clock pins into clusters under their
leaf buffers. Its slew aim is scaled by a load ratio of 0.45 (0.6 is neutral),
which keeps the long nets inside the tree under the slew limit as well as the
register pins. Clock gates (``rvb_clock_gate``) are sinks of their parent tree
and the root of a subtree of their own, and the builder balances the gated
subtrees against the free branches. A gate therefore sees its clock well
before the registers it feeds (up to 240 ps on ``clk_core``). The enable of a
gate comes from a register on the late end of the tree, so its path loses that
much of the cycle, and timing repair treats it as any other path.

The estimates of the clock stages price clock wires as M5 (19 ohm/um), in
place of the platform's figure for clock wires of 51 ohm/um. Trunks that reach
no register or macro are routed on M4 to M7, and leaf nets on the signal
layers, M2 to M7. M8 and M9 carry only the supply.

SRAM clock pins
---------------

Every SRAM is clocked from the register tree, with the registers around it. Left
to itself, the tree builder puts the macros on a tree of their own, whose
arrivals can differ from the registers' by over 100 ps. Depending on the sign,
that cuts the setup time of the macro inputs or costs hold buffers on the read
data. The clock stage therefore takes every macro clock pin off its net before
the trees are built. Afterwards each macro gets a copy of the nearest leaf
buffer of its own clock (the lane's gated back-pipeline clock for the delay
memory, ``clk_core`` for the microcode and the line cache). The copy is fed from
the leaf's input, so the macro sees the same number of stages as the registers
beside it. The copy is placed at the macro clock pin, which faces the band 1.9
um from the macro's end. Where the nearest leaf is over 40 um away, the copy is
placed halfway, so that neither wire slows the edge.

The macros' own inputs then need about 50 ps of hold at every corner, which
hold repair meets with a few buffers for each input at the channel mouths.

Targets
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - source
   * - skew bound of each tree (``-max_skew``)
     - 40 ps
     - the port registers' window below
   * - slew at register and macro clock pins, built at SS
     - 60 ps
     - the kit's clock-pin limit at TT
   * - slew at every pin of the clock network at TT
     - 60 ps
     - sign-off clock check, and the project's own check
   * - registers on port paths, from the mean arrival at every corner
     - 43 ps (``clk_core``), 50 ps (``clk_axi``), 250 ps (``clk_reg``)
     - sign-off clock check, 5% of the period or 30 ps
   * - insertion delay of ``clk_core``
     - about 350 ps at SS
     - measured, see below

The window for the port registers is the larger of 5% of the period and 30 ps.
A skew bound of 40 ps keeps every register within it with room for routing.
Port delays count from the mean clock arrival at the registers, so the SDC is
read again once the tree stands (``clock_tree_built``), before timing repair.

Timing repair after the tree, and again on the global routes, loads the SS and
FF libraries in one session. Setup is repaired first, at the SS corner, with the
45 ps margin that the later kit update needs, and hold afterwards, at the FF
corner, with a margin of 10 ps. The macro clock pins carry a hold uncertainty of
30 ps during repair, in place of the SDC's 8 ps, because the hold slack of the
SRAM inputs fell by up to 17 ps from the global to the detailed routes, several
times more than elsewhere. A margin of 20 ps on every end covered that too, but
took 14,900 hold buffers at the first repair, against 5,700 with the wider
uncertainty at the macros alone.

The functional SDC holds ``scan_en`` low, which removes the paths from each
flop's ``QN`` to the next flop's ``SI``. The repair stages release it, so that
these shift paths get hold repair in the same session. The functional SDC also
leaves the scan ports without hold checks, so a stage after the clock tree
repair reads the shift SDC alone and repairs hold from each ``scan_in`` to the
first flop of its chain.

Shift mode
----------

In mode ``shift`` the tester drives all three clock ports with one 100 MHz
waveform, but each port still feeds its own tree, and the insertion delays of
the trees differ by up to 260 ps at SS. Every chain therefore holds the flops
of a single domain, and the domains take fixed blocks of chains, so that each
scan port is timed against the clock of its own chain. Timed against all three
clocks, the scan ports had missed hold by up to 289 ps on run route-5.

.. list-table::
   :header-rows: 1

   * - clock
     - ``scan_in`` and ``scan_out`` indices
   * - ``clk_core``
     - 0 to 31
   * - ``clk_axi``
     - 32 to 34
   * - ``clk_reg``
     - 35

The functional crossings remain in the netlist, and in this mode the timer
sees their clocks as one. The shared constraints bound the reset and register
port crossings in both modes. The line cache FIFO crossings are bounded in the
functional SDC alone, and without an exception in shift their synchronizer
first stages missed hold by up to 109 ps on run route-5, which is the
difference between the trees. While shifting, ``scan_en`` selects ``SI`` at
every scan flop, the synchronizer stages and FIFO heads included, so no
crossing captures data. The shift SDC therefore waives hold from the far
clock's registers at the FIFO pointer and acknowledge synchronizers and from
the FIFO storage into the head registers. Setup stays timed at the shift
period, and the paths from ``QN`` to ``SI`` keep their hold checks.

Clock slew check
----------------

``scripts/check_clock_slew.py`` reads the final DEF in one session for each
mode and corner (``func`` and ``shift``, at SS, TT and FF), extracts the
parasitics, and follows each clock from its source through buffers and clock
gates to the clock pins of registers and macros. It records the slew at every
pin on the way and fails where a slew is over the SDC's clock-path limit
(``set_max_transition -clock_path``), where the SDC sets one, or over 60 ps at
TT. ``make clock-slew`` runs it and writes ``build/flow/final/clock_slew.tsv``.

Measured
--------

The figures below come from run route-8 of the LANES = 2 netlist (26,971
``clk_core`` sinks, 20 macros), from the placement through detailed routing.
They rest on the typical-only SRAM views and are estimates. The insertion
delay and skew are the tree builder's at SS, on the placement.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - insertion (ps)
     - tree skew (ps)
     - worst register clock-pin slew (ps)
   * - ``clk_core``
     - 26,971
     - 2,435
     - 361 to 384
     - 22.9
     - 28.5
   * - ``clk_axi``
     - 1,663
     - 99
     - 213 to 226
     - 12.8
     - 28.1
   * - ``clk_reg``
     - 91
     - 6
     - 91
     - 0.8
     - 21.6

With the derates, the timer placed the ``clk_core`` registers within 78.6 ps
of each other over all paths and edges. The 20 macro clock copies stand 2.5 to
26.5 um from the leaves they copy.

The slew check (``make clock-slew``) passed on the routed layout of run
route-8 in both modes at SS, TT and FF, over 35,199 clock pins. The two modes
gave the same slews.

.. list-table::
   :header-rows: 1

   * - pins
     - worst at TT (ps)
     - worst at SS (ps)
   * - register clock pins
     - 22.6
     - 29.9
   * - macro clock pins
     - 26.0
     - 37.2
   * - clock gate pins
     - 44.5
     - 55.3
   * - inside the trees
     - 45.9
     - 53.8

The sign-off clock check passed on the routed layout of run route-2 in both
modes at all three corners (22 items). It measured a mean ``clk_core`` arrival of 327 ps at SS,
245 ps at TT and 200 ps at FF, a clock skew of 40.4 ps, registers on port paths
within 27.4 ps of the mean arrival, and a worst clock-pin slew of 18.5 ps at TT.

On run route-8 the routed layout, extracted and timed in each mode with the
SS and FF libraries loaded, gave the slacks below. The SRAM inputs met hold at
FF by 23.9 ps. The stage after the clock tree repair had found the paths from
``scan_in`` to the first flops 31 ps short of hold in mode ``shift`` and added
82 buffers.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``func``
     - 61.5
     - 16.2
     - 10.0
   * - ``shift``
     - 471.1
     - 16.2
     - 8.5

The load ratio was chosen on run route-1, which built the tree with the neutral
ratio. There the worst slew inside the tree was 72.6 ps at SS on the placement
estimates, and 61.6 ps at TT on the routed layout, over the limit at two
buffer inputs of a line cache subtree. A ratio of 0.45 brought the estimate down
to 49.1 ps for 28 ps more insertion on ``clk_core`` and 10% more clock wire. A
bound of 100 um between tree buffers, tried on the same placement, left the
worst slew at 69.7 ps.
