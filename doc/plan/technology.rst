Technology set-up
=================

The design is built on the ASAP7 kit of the installed flow
(``$FLOW_HOME/platforms/asap7``). ``scripts/tech_setup.py`` reads the kit and
writes every run-time view that the flow, the constraints and sign-off need
under ``build/tech``. Nothing from the kit is committed, and the script only
reads the kit. Relative paths in its lists count from the repository root.

Cell libraries
--------------

Each corner has a list of NLDM Liberty files in the order AO, INVBUF, OA, SEQ,
SIMPLE, first for LVT, then SLVT, then RVT. Packed files are unpacked into
``build/tech/lib``.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - use
     - list
   * - SS
     - 0.63 V, 100 C
     - setup, synthesis
     - ``SS.libs``
   * - TT
     - 0.70 V, 25 C
     - power, clock slew
     - ``TT.libs``
   * - FF
     - 0.77 V, 0 C
     - hold
     - ``FF.libs``

``SS_LVT.libs`` and the other single-threshold lists hold one threshold alone.
LVT is the base threshold and gives the flops and the clock buffers. SLVT is
used only where timing repair needs it, because the specification caps it at
28% of the standard-cell instances. RVT serves leakage recovery on paths with
slack.

``dont_use.txt`` lists the cells that no step may place: the kit's own list
(``*x1p*``, ``*xp*``, scan flops and clock gates, which the RTL instantiates
where it needs them) and the flops that have no scan twin, DFFHQx4 and DFFLQx4,
because every functional flop is later swapped for an SDFH cell.

SRAM views
----------

The three macros have one Liberty view each, characterized at 0.70 V and 25 C.
The kit has no slow or fast view, so the same view serves every corner, and the
constraints derate its delays by 10% early and late in place of the 5% that the
cells get. Timing figures that rest on these views are estimates.

Sign-off adds the specification's macro power to the power that a view itself
carries. The kit's views carry 1.345 pJ of clock-pin energy per edge (about
3.1 mW at 1.152 GHz) and 0.13 mW of leakage, so the copies in
``build/tech/macros`` have every ``internal_power`` group removed and
``cell_leakage_power`` set to zero. Each macro then counts at exactly the
specified figure.

.. list-table::
   :header-rows: 1

   * - macro
     - specified power
     - view
   * - ``fakeram7_2048x39``
     - 4.0 mW
     - ``build/tech/macros/fakeram7_2048x39.lib``
   * - ``fakeram_256x64``
     - 1.5 mW
     - ``build/tech/macros/fakeram_256x64.lib``
   * - ``fakeram_256x128``
     - 2.5 mW
     - ``build/tech/macros/fakeram_256x128.lib``

Kit update
----------

The late kit update withdraws four cells in all three thresholds and raises wire
capacitance. The script derives the ECO's views in ``build/tech/eco`` from the
installed kit.

The withdrawn cells are XOR2xp5, XNOR2xp5, AOI333xp33 and OAI333xp33 (suffix
``_ASAP7_75t_L``, ``_SL`` and ``_R``). They are the only minimum-drive two-input
XOR and XNOR cells and the only 3-3-3 AND-OR-invert and OR-AND-invert cells of
the kit. The script checks that each name exists at every corner and threshold,
removes its ``cell`` group from the AO, OA and SIMPLE libraries, and stops if a
name is missing or left behind. ``eco/SS.libs`` and the other ECO lists name
these restricted copies beside the unchanged INVBUF and SEQ files, and
``eco/banned.txt`` lists the twelve cell names for the ECO's checks.

Wire capacitance rises by 10% on M1 to M3 and by 15% on M4 to M7. M8 and M9
carry only power and keep their values.

.. list-table::
   :header-rows: 1

   * - file
     - derived from
     - change
   * - ``eco/rcx_patterns.rules``
     - ``rcx_patterns.rules``
     - coupling and fringe capacitance of every table row of M1 to M7 scaled by the layer's factor; resistance tables unchanged
   * - ``eco/setRC.tcl``
     - ``setRC.tcl``
     - per-layer capacitance of M1 to M7 scaled; signal wires x1.1335, clock wires x1.15

The signal and clock wire values of ``setRC.tcl`` are averages over layers, so
each is scaled by the mean factor of the layers it stands for, weighted by the
kit's own per-layer capacitance. Signals route on M2 to M7, whose capacitances
add up to 0.3385 fF/um on M2 and M3 and 0.6842 fF/um on M4 to M7, which gives
(1.10 x 0.3385 + 1.15 x 0.6842) / 1.0227 = 1.1335. The clock is routed on M4
and above, where every layer rises by 15%.
