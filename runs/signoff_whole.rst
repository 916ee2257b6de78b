Whole sign-off
==============

The sign-off command ran whole (``signoff run signoff/becrux_rvb.toml -j 8``)
on the final layout of three commits, one run at a time, each from a worktree
whose flow had been run from synthesis through the GDS at 4 threads. Both modes
(``func``, ``shift``) were timed at SS, TT and FF with extracted wires.

whole-1: the route-check commit 17abe0b
---------------------------------------

This run was stopped once the RTL had changed, after 18 of its checks had
reported. It found four misses, each mended before the next run:

- ``crossings``: 31,177 crossings without an entry. 29,842 of them were the
  reset pins reaching every register of their domains, because synthesis had
  merged the synchronizer bypass (``test_mode ? !rst_n : second_stage``) into
  the reset logic of the loads, where ``test_mode`` = 0 leaves the pin term
  present but unsensitized. The bypass terms are now nets of their own
  (commit 26c0703, the last RTL change), and the rest of the crossings are
  listed by scheme (commit 443b12e).
- ``structure``: 60 constant outputs (the fixed AXI4 fields) and 24 unread
  inputs (``sin_data[63:40]``), which the interface specification fixes or
  ignores; listed with their reasons.
- ``electrical``: five ``m_axi_rdata`` inputs met logic with no buffer.
  Global placement had buffered them, the port buffering took that buffer as
  the port's, and setup repair then took it out. Each repair stage now puts a
  buffer back (commit 3270c0e).
- ``slack``: hold in shift mode at FF, -2.9 ps, from ``scan_in[25]``.

whole-2: commit 8ec6b16
-----------------------

SIGNOFF FAIL in 70 minutes: 26 checks passed, 5 had nothing to judge, and
three failed:

- ``slack``: hold in shift mode, ``scan_in[23]`` to the scan input of
  ``g_lane[0].u_lane.u_address.a0_coef[16]``, -1.4 ps at SS, -1.1 ps at TT and
  -1.5 ps at FF (1 of 59,467 endpoints). No stage after the shift repair times
  the scan inputs, and routing had moved the chain head's clock 47 ps after
  the inputs' reference pin. The shift repair now gives the scan inputs 20 ps
  more hold margin (commit 0db80ab).
- ``exceptions``: the false path from the reset pins to the outputs in the
  functional constraints matched no path, since the RTL change above. Removed
  (commit 0b51190).
- ``record``: ``runs/signoff.csv`` did not exist yet; the next run records it.

Its other figures: setup +59.6 ps at SS (func), hold +8.1 ps at FF (func),
power 91.6 mW, IR drop 0.49%, 0 DRC violations.

whole-3: commit 0b51190
-----------------------

``signoff run signoff/becrux_rvb.toml -j 8 --record``, 73 minutes::

    PASS  slack        39 of 39 items passed, 657 s
    PASS  gatesim      16 of 16 items passed, 2852 s
    PASS  drc          3 of 3 items passed, 4009 s
            note: the deck ran on 255 of the die's 1271 windows; --seed draws others
            note: 376009 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4354 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS becrux_rvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The five checks with nothing to judge: ``frozen`` (this configuration freezes
nothing; the kit-update ECO's will), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` and ``levels`` (no hardened block), ``faults`` (no
project fault listed), and ``record``, whose figures this run wrote
(``runs/signoff.csv``, committed as b7b2c91).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +69.3 ps; worst path from the line cache's read-data FIFO head
       (``u_line_cache.u_rdat_fifo.rd_data[132]``) into cache bank 3, whose
       view is typical only
   * - hold slack, func at FF; shift at SS / FF
     - +7.6 ps (``sin_data[8]`` into ``u_stream_in.port_data[8]``); +22.6 ps /
       +7.6 ps
   * - clock latency, skew, worst slew (sign-off clock check)
     - 327 ps (``clk_core`` at SS), 27 ps, 23.3 ps
   * - cells
     - 99,758 synthesized (99,459 logic, 28,725 registers); 119,750 placed
       with taps, fill and repair; cell area 20,372 um2
   * - outline
     - die box 304.884 x 401.490 um (L of 105,289 um2); the sign-off
       command's core figure is 80,447 um2 of rows, utilization 86.6% of it
   * - wire
     - 1.051 m on M2 to M7, 0 router violations
   * - power at TT on the ``workload`` run
     - 91.7 mW: macros 64.2 mW (the specification's estimates, counted once),
       clock 10.5 mW, leakage 0.19 mW
   * - static IR drop at 0.7 V
     - VDD 0.37% (2.62 mV), VSS 0.49% (3.4 mV), from the bump points of
       the grid stage
   * - DRC
     - 0 violations in the 258 rules judged, on 255 of 1,271 windows
   * - coverage
     - 99.23% of lines, 97.34% of branches
   * - mutants
     - 27 of 30 caught, 16 of 20 in control logic; seven survivors
       (test plan, section Mutation check)
   * - gate-level runs
     - the eight runs on the synthesized and the final netlist, from three
       random starts and from all ones: all pass

The project's own checks on the same layout (``make floorplan-check vt-share
route-check power-grid clock-slew reset-x-rtl reset-x-netlist equiv`` and the
scan shift simulation on the final netlist) all passed: SLVT 5.42% of
standard cells, placed utilization 64.8% of the L, clock slew worst 53.1 ps at
SS against 60 ps, 36 chains of 28,719 flops shifted without error, 5,556
four-state reset checks on the RTL and on the synthesized netlist, and the
routed netlist equivalent to the RTL. ``make handoff`` built the hand-off
views in 71 s.

Not run or not judged: the DRC deck on the other 1,016 windows, antenna rules
(none in the kit), the inside of the SRAM macros (abstracts only, empty in the
GDS), LVS beyond the traced metal and vias (the kit has no LVS deck), and
glitch power. The macro timing views are typical only, so paths through the
SRAMs are estimates.

The picture ``layout.png`` now shows the frozen block as rebuilt from the
mended RTL (run record Read errors on any beat, rebuild-1), not this run's
layout.
