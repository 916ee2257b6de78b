Clean route
===========

Three runs (route-6 to route-8) took the first route's 249 router violations
to none. Each ran the flow from the floorplan through the GDS at 4 threads;
route-8 is the flow of commit 0bfb9a5.

The first route's violations and shorts had four causes, found in the router's
report and the layout picture: the AXI4 pins packed into 30 um of the south
edge (routing there 124 to 132% full), AXI4 pins on M5 over the VSS straps
(the shorts that stopped extraction), microcode macros touching the row A delay
macros (violations between their blockages at (109.3, 233.3) and
(195.6, 166.6)), and outer rails 17 nm past the die edge. The fixes, all in
the first run: the cache pairs stand 20 um off the south edge, so the AXI4 pins
spread from 5 to 136 um; the pins are placed after the grid, off every M5 and
M7 strap; macros that do not abut keep a 1 um gap; the core is the L drawn
0.27 um inside the die.

route-6 was clean but missed hold in shift by 58.5 ps, because the scan ports
were timed against all three clocks and no stage repaired the scan-input paths,
which the functional constraints never time. route-7 timed each scan port
against its own chain's clock and added a repair in shift mode (82 buffers).
route-8 also buffers the AXI4 ports, which sign-off's electrical check asked
for.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS at SS (ps)
     - hold WNS at FF, func (ps)
     - hold WNS, shift (ps)
     - router violations
     - design area (um2)
   * - first route
     - extraction stopped on 76 faults
     - (-597 at global route, crossings)
     - +1.0
     - -109
     - 249
     - 69,256
   * - route-6
     - GDS
     - +55.0
     - +10.2
     - -58.5
     - 0
     - 69,492
   * - route-7
     - GDS
     - +58.5
     - +10.1
     - +3.8
     - 0
     - 69,506
   * - route-8
     - GDS
     - +61.5
     - +10.0
     - +8.5
     - 0
     - 69,463

Global routing left every edge with free tracks (tightest area 96%); the
edges reported over the adjusted capacity are over the router's 30% reserve
only. On route-8, sign-off's slack check passed 39 of 39 items (setup +69.0 ps,
hold +8.8 ps, both modes, all corners) and its electrical check 13 of 13; on
route-7 its routing, placement, macros and grid checks passed. The clock slew
check passed in both modes at SS, TT and FF. Not run: the whole sign-off,
static IR drop on this grid, DRC and LVS. The shift hold margin of 8.5 ps is
thin.
