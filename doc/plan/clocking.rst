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
leaf buffers. Clock gates (``rvb_clock_gate``) are sinks of their parent tree
and the root of a subtree of their own, and the builder balances the gated
subtrees against the free branches. A gate therefore sees its clock well
before the registers it feeds (about 240 ps on ``clk_core``), which the timer
reports as gating skew. This is expected and costs no slack, because the
enable of each gate comes from a register one cycle earlier.

The estimates of the clock stages price clock wires as M5 (19 ohm/um), in
place of the platform's figure for clock wires of 51 ohm/um. Trunks that reach
no register or macro are routed on M4 to M7, and leaf nets on the signal
layers, M2 to M7. M8 and M9 carry only the supply.

SRAM clock pins
---------------

Every SRAM is clocked from the register tree, with the registers around it.
Left to itself, the tree builder puts the macros on a tree of their own, whose
arrivals can differ from the registers' by over 100 ps. Depending on the sign,
that cuts the setup time of the macro inputs or costs hold buffers on the read
data. The clock
stage therefore takes every macro clock pin off its net before the trees are
built. Afterwards each macro gets a copy of the nearest leaf buffer of its own
clock (the lane's gated back-pipeline clock for the delay memory, ``clk_core``
for the microcode and the line cache). The copy is fed from the leaf's input,
so the macro sees the same number of stages as the registers beside it. The
copy is placed at the macro clock pin, which faces the band 1.9 um from the
macro's end. Where the nearest leaf is over 40 um away, the copy is placed
halfway, so that neither wire slows the edge.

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
     - about 400 ps
     - measured, see below

The window for the port registers is the larger of 5% of the period and 30 ps.
A skew bound of 40 ps keeps every register within it with room for routing.
Port delays count from the mean clock arrival at the registers, so the SDC is
read again once the tree stands (``clock_tree_built``), before timing repair.

Timing repair after the tree loads the SS and FF libraries in one session.
Setup is repaired first, at the SS corner, with the margin that the later kit
update needs, and hold afterwards, at the FF corner, with a margin of 5 ps over
the SDC's hold uncertainty.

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

These figures come from the trial run of the four-lane trial netlist (LANES = 4,
36 macros, 41,600 ``clk_core`` sinks) through the stages of this document. They
rest on the typical-only SRAM views and are estimates. The design at LANES = 2
has half the sinks and a smaller outline, so its insertion delay will be lower.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - insertion (ps, SS)
     - tree skew (ps)
     - worst register clock-pin slew (ps, SS)
   * - ``clk_core``
     - 41,348
     - 3,936
     - 383 to 406
     - 23.1
     - 33.7
   * - ``clk_axi``
     - 132
     - 15
     - 249 to 251
     - 2.3
     - 29.6
   * - ``clk_reg``
     - 91
     - 8
     - 90 to 92
     - 1.6
     - 23.4

With the derates, the timer placed the ``clk_core`` registers within 83.5 ps
of each other over all paths and edges. The 36 macro clock copies were placed
between 1.8 and 117 um from their leaves. On the routed and extracted trial
layout, the worst slew at TT was 51.3 ps at a macro clock pin, 25.4 ps at a
register clock pin and 56.9 ps inside the tree (the input of a lane 3 leaf
buffer), all under 60 ps, in both modes.

A bound of 50 um between tree buffers cut the worst slew inside the tree from
78 ps to 62 ps at SS on the placement estimates, but raised the ``clk_core``
insertion to 519 to 539 ps and the spread by the timer to 99.7 ps. More
latency also means more hold buffers under the 5% derates, so the bound is not
used.
