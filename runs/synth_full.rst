Synthesis with the line cache
=============================

Commit 36839f5, ``make synth`` (SS corner, functional constraints, LVT,
``LANES`` = 2). The line cache RTL is now in, so this is the first synthesis of
the whole design. Timing rests on the synthesis estimate and the typical-only
SRAM views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - macros
     - cell area (um2)
   * - ``u_lane_0``
     - 33,341
     - 8
     - 5,675.1
   * - ``u_lane_1``
     - 33,341
     - 8
     - 5,675.1
   * - ``u_line_cache``
     - 29,285
     - 4
     - 4,213.3
   * - rest
     - 2,423
     - 0
     - 353.2
   * - total
     - 98,390
     - 20
     - 15,916.7

The design has 98,410 instances, 27,919 of them registers, and 64,418.6 um2
with the macros. That is 16% over the planned 85,000. The line cache alone is
twice its budget of 14,900 cells, mostly the stream table and the gather
registers, whose data flops carry a synchronous reset. Three lanes would give
about 132,000 cells, past the 110,000 that one sign-off level fits on this
machine, so ``LANES`` stays at 2.

The estimate misses the clock by 20 ps (2.3%) at ``clk_core``. The latest path
is still the LFO offset product in the address unit
(``u_address.f1_depth_0`` to ``u_address.d0_low_0``)::

    Note: [FLOW-040] 98410 cells, 27919 of them registers, area 64418.6; the
    clock of 868 ps is missed by 20 ps, at clk_core, by an estimate of the layout

Placement, which times the real wires, decides whether this path needs
another stage.
