First synthesis
===============

The RTL of commit ae4ac32 was synthesized at the SS corner with the functional
constraints, ``LANES`` = 2 and LVT cells (``make synth``, netlist in
``build/synth``). The line cache RTL did not exist yet, so ``rvb_line_cache``
was read as a black box with its ports alone. Its cells are missing from every
figure below. Timing rests on the layout estimate of synthesis and on the
typical-only SRAM views, so it is an estimate.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - macros
     - cell area (um2)
   * - ``u_lane_0``
     - 33,583
     - 8
     - 5,687.1
   * - ``u_lane_1``
     - 33,583
     - 8
     - 5,687.1
   * - ``u_line_cache``
     - not synthesized
     - (4)
     -
   * - rest (register port, streams, frame counter, global registers, reset synchronizers)
     - 2,378
     - 0
     - 349.2
   * - total
     - 69,544
     - 16
     - 11,723.4

That is 69,560 instances with the macros, and 54,721.6 um2 with the macro
area. A lane holds 10,116 flops: contexts 4,080, input registers 2,155,
datapath 1,487, delay memory 1,263, address unit 439, output FIFO 307, lane
registers 200, sequencer 179 and LFO unit 6. The plan's budget of 16,800 cells
per lane is exceeded by a factor of two.

With the line cache at its budget of about 14,900 cells (stream table, gather
registers, AXI4 master and FIFOs, crossbar and line engine), the design comes
to about 84,500 instances at two lanes and 118,000 at three. Two lanes is
therefore nearest the planned 85,000, and three would pass the sign-off ceiling
of 110,000 synthesized cells.

Timing
------

The estimate misses the 868 ps clock by 10 ps at ``clk_core``. The latest path
is the LFO offset product in the address unit
(``u_address.f1_depth_0`` to ``u_address.d0_low_0``). The next ones have 10 to
17 ps of slack: the lane register read multiplexer (``u_regs.bus_rdata``), the
frame start into ``u_address.f1_base``, the product sum of the datapath
(``u_datapath.product_sum``) and the interpolation sum
(``u_datapath.interp_sum``). ``clk_axi`` and ``clk_reg`` are met.

The timer on the netlist (SS, ideal clocks, no wires) gives +7.6 ps at
``clk_core``. Its worst path is the core reset, which reaches 214 context
flops from one gate whose buffers are left to layout::

      214  345.7  672.1 ^ g_lane[0].u_lane._50534_/Y (AND2x2_ASAP7_75t_L)
        1  140.4  812.5 ^ g_lane[0].u_lane._53968_/Y (AO332x1_ASAP7_75t_L)
                 820.1   data required time
                   7.6   slack (MET)

Every crossing is bounded, with at least 460 ps to spare
(``u_reg_core.u_req_sync.first_stage``, 399.6 ps of 860.1 ps).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - clk_core (estimate)
     - cells
     - SLVT cells
   * - crossing bounds seen by synthesis
     - -134 ps (at ``clk_reg``)
     - 69,357
     - 0
   * - clocks grouped for synthesis
     - -21 ps
     - 69,529
     - 0
   * - and higher effort (the netlist)
     - -10 ps
     - 69,561
     - 0
   * - and SLVT allowed
     - -10 ps
     - 68,870
     - 3,052

In the first run the estimate charged the crossing bound of the register port's
read data to ``reg_rdata``, which also takes the register domain's own reset,
and reported ``clk_reg`` missed by 134 ps, so the other clocks were built for
area. Synthesis keeps one required time per pin. The synthesis script now
groups the three clocks as asynchronous after reading the constraints, and the
timer checks the bounds on the netlist and the layout. Higher effort gained
11 ps. SLVT did not shorten the latest path, so the netlist stays LVT and
SLVT is left to timing repair.

Checks
------

The early sign-off check (constraints, exceptions, constrained endpoints in
both modes) passed on the whole design with a stand-in line cache, and on this
netlist failed only on the 264 AXI4 outputs that the missing line cache leaves
undriven. It ran with a scratch configuration that adds the macro views and the
port entries listed for the project's sign-off configuration. Not run:
equivalence, hold (synthesis does not time it), scan (the chains are stitched
in the layout) and any check of the line cache.
