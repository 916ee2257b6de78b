First placements
================

Two placements of the synthesized netlist decided the crossing constraints.
Both ran ``make place`` (floorplan, scan swap, pins, grid, global placement,
chain stitching, repair, detailed placement) at 4 threads, at the slow corner
with 5% OCV and the setup uncertainty of each clock. Timing in this record is
from placement estimates of the wires.

Crossings timed as synchronous paths
------------------------------------

The first placement of the whole design (commit 36839f5, constraints without
bounds on the line cache FIFOs) missed ``clk_core`` by 666 ps, with a total of
-859 ns. Every failing path started at FIFO storage written on ``clk_axi`` and
ended on ``clk_core``::

    -666.2 logic 229.0 um  u_line_cache.u_bresp_fifo.memory[3][3]/QN
                           -> u_line_cache.u_req_fifo.memory[2][35]/D
    [WARNING STA-1010] clocks clk_core and clk_axi have no common period in reach.

The timer aligned the two clocks over a common period and took the closest
pair of edges, which says nothing about a FIFO whose storage is read only after
the synchronized pointer shows it. Setup repair spent its effort on these paths
and left the lane's own paths at -136 ps.

The constraints now bound the Gray pointer and acknowledge synchronizers of
the four FIFOs, and the storage reads, to one core period, as for the other
crossings. The second placement then showed one failing endpoint, the enable
of a FIFO storage clock gate, which the storage bound did not reach because it
named registers only. The bound now ends on the reader's clock, so it covers
clock-gate enables too.

Bounded crossings
-----------------

Commit 3f33281, built from a clean checkout:

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - bounded crossings
   * - WNS at ``clk_core`` (ps)
     - -666.2
     - +58.9
   * - TNS (ps)
     - -859,438
     - 0
   * - endpoints over 100 um of wire under 45 ps of slack
     - 673
     - 0
   * - cells (with taps and scan flops)
     - 105,861
     - 113,581
   * - utilization of the L
     - 0.648
     - 0.648
   * - SLVT share of standard cells
     - 9.5%
     - 7.6%

The synthesis also changed between the two: the design is now built flat, so
that the crossing bounds name the same cells in synthesis as in the layout.
The floorplan and scan check passed on the second placement (36 chains,
27,913 flops). Clock trees, routing and extraction were not run.
