First route
===========

Commit 5aa251d, ``make route route-check equiv`` from a clean checkout at 4
threads: clock trees, repair at SS and FF, global and detailed routing, and the
routed design's check with extracted wires. The SRAM clock pins hang on the
register tree, each fed by a copy of its nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, extracted (ps)
     - +48.6
   * - hold WNS at FF, extracted (ps)
     - +9.3
   * - hold buffers added after the tree
     - 4,188 (2,556 endpoints)
   * - global route
     - no edge short of tracks; 500 edges over the adjusted capacity,
       tightest at (40, 5) um, 113%
   * - router violations after detailed routing
     - 156
   * - unrouted nets, unconstrained endpoints
     - 0, 0
   * - equivalence of the routed netlist with the RTL
     - equivalent (32 s)
   * - utilization after repair
     - 65.2%
   * - run time, tree to detailed route
     - 3 min 16 s

Timing meets at both corners, but the layout is not clean. The tightest spot
is at the south edge, where the AXI4 pins are packed into about 40 um, and the
extraction reports AXI4 pin nets touching other metal::

    [WARNING RCX-0572] Net m_axi_arcache[3] touches metal of another net.
    [WARNING RCX-0572] Net m_axi_arlen[2] touches metal of another net.

The pins on M5 overlap the VSS straps there, and the microcode macros touch the
row A delay macros, which gives violations between their blockages. The next
run spreads the AXI4 pins along the south edge off the strap tracks and leaves
the rule spacing between macros. Not run: fill, GDS, the clock slew check, the
hand-off views and sign-off, because the final stage stops on the shorts.
