Runs
====

Each row is a run that decided something; its record is the file named in the
last column. Timing is at the slow corner (setup) unless the stage says
otherwise. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ae4ac32
     - synthesis, line cache as a black box
     - -10 (estimate)
     - -
     - -
     - -
     - -
     - 11,723
     - First synthesis
   * - 36839f5
     - synthesis
     - -20 (estimate)
     - -
     - -
     - -
     - -
     - 15,917
     - Synthesis with the line cache
   * - 36839f5
     - detailed placement
     - -666.2
     - -859,438
     - -
     - -
     - -
     - 15,917 (synthesis)
     - First placements
   * - 3f33281
     - detailed placement
     - +58.9
     - 0
     - -
     - -
     - -
     - 15,976 (synthesis)
     - First placements
   * - 672cfc2
     - detailed placement
     - +73.2
     - 0
     - -
     - -
     - -
     - 15,964 (synthesis)
     - First placements
   * - 5aa251d
     - detailed routing (extracted, SS setup, FF hold)
     - +48.6
     - 0
     - +9.3
     - none over real capacity (500 edges over the adjusted capacity)
     - 156
     - 69,103 (with taps and buffers)
     - First route
   * - 0bfb9a5
     - GDS (route-8)
     - +61.5
     - 0
     - +10.0
     - none over real capacity
     - 0
     - 69,463 (with taps and buffers)
     - Clean route
   * - 7fd46d8 with the new bench
     - detailed routing (route check, extracted)
     - +14.8
     - 0
     - +8.5
     - none over real capacity
     - 0
     - -
     - this table (validation run of the lost-write counter fix)
   * - 17abe0b
     - GDS, whole sign-off (whole-1, stopped)
     - -
     - -
     - -2.9 (shift, sign-off)
     - -
     - 0
     - -
     - Whole sign-off
   * - 8ec6b16
     - GDS, whole sign-off (whole-2): FAIL on slack, exceptions, record
     - +59.6
     - 0
     - -1.5 (shift, sign-off)
     - none over real capacity (81 tracks over the adjusted capacity)
     - 0
     - 69,604 (with taps and buffers)
     - Whole sign-off
   * - 0b51190
     - GDS, whole sign-off (whole-3): SIGNOFF PASS
     - +69.3
     - 0
     - +7.6
     - none over real capacity (95 tracks over the adjusted capacity)
     - 0
     - 69,652 (with taps and buffers)
     - Whole sign-off
   * - 3488b14 with the ECO stage
     - kit update ECO (eco-3), sign-off slack and electrical with the raised rules
     - +54.6
     - 0
     - +10.1
     - -
     - 0
     - -
     - Kit update ECO
   * - c6e7e24 with the review's changes
     - kit update ECO (eco-4), sign-off slack, electrical and frozen with the
       raised rules, hand-off views of both releases
     - +54.6
     - 0
     - +10.1
     - -
     - 0
     - -
     - Kit update ECO
   * - 8404bf3 (RTL 9bd1a0c)
     - GDS, sign-off release run (release-1): SIGNOFF PASS
     - +31.5
     - 0
     - +9.6
     - none
     - 0
     - 20,399 (sign-off cell area)
     - Frozen release and kit-update ECO
   * - 32ab7b0
     - kit update ECO on the final frozen layout (eco-5), router's timer with
       the raised rules
     - +11.4
     - 0
     - +10.1
     - -
     - 0
     - -
     - Frozen release and kit-update ECO
   * - dbe9d68 (release 1.0)
     - GDS, sign-off release run (release-2, ``make signoff``): SIGNOFF PASS
     - +31.5
     - 0
     - +9.6
     - none
     - 0
     - 20,399 (sign-off cell area)
     - Frozen release and kit-update ECO
   * - dbe9d68 (release 1.0)
     - kit update ECO, sign-off release run (eco-release-1, ``make signoff``):
       SIGNOFF PASS
     - +18.8
     - 0
     - +9.9
     - none
     - 0
     - 20,457 (sign-off cell area)
     - Frozen release and kit-update ECO
   * - 58712ca
     - released kit-update layout timed at 833 ps, as it stands (``make
       grade-measure``)
     - -23.6
     - -324.1
     - +10.1
     - -
     - -
     - -
     - 1.2 GHz speed grade
   * - 050500a
     - 1.2 GHz grade, GDS (grade-1): pins placed anew, sign-off frozen check
       failed pins and pin order
     - +57.6
     - 0
     - +10.3
     - none
     - 0
     - 16,219 (synthesis)
     - 1.2 GHz speed grade
   * - 599780c
     - 1.2 GHz grade, GDS (grade-2): pins copied from the 1.0 final layout
     - +56.0
     - 0
     - +9.0
     - none
     - 0
     - 16,219 (synthesis)
     - 1.2 GHz speed grade
   * - beaf887
     - 1.2 GHz grade, GDS (grade-3): rebuilt with the grade's own library
       list, equal to grade-2
     - +56.0
     - 0
     - +9.0
     - none
     - 0
     - 16,219 (synthesis)
     - 1.2 GHz speed grade
   * - beaf887
     - 1.2 GHz grade, whole sign-off run with ``--record`` (grade-record):
       SIGNOFF PASS
     - +61.9
     - 0
     - +8.9
     - none
     - 0
     - 20,531 (sign-off cell area)
     - 1.2 GHz speed grade
   * - f7dcd54 (release 1.1)
     - 1.2 GHz grade, sign-off release run (grade-release-1, ``make signoff
       SIGNOFF_RELEASES=1.1``): SIGNOFF PASS
     - +61.9
     - 0
     - +8.9
     - none
     - 0
     - 20,531 (sign-off cell area)
     - 1.2 GHz speed grade
   * - d896156
     - release 1.0 kit-update layout, timing through every lane port
       (lane-ports-1)
     - -152 (frame_start with 330 um of planned wire, estimate)
     - -
     - -
     - -
     - -
     - -
     - Four-lane derivative
   * - 8667dca
     - synthesis of both levels at four lanes: lane, hub
     - -28, -1 (estimates)
     - -
     - -
     - -
     - -
     - 5,671.5, 7,432.1
     - Four-lane derivative
   * - c23e309
     - lane, final (lane-1), sign-off slack and electrical
     - +36.2
     - 0
     - +9.2
     - 80 congested gcells, no overflow left
     - 0
     - -
     - Four-lane derivative
   * - 2c4cc5b
     - top, final (top-1), flow's own extraction
     - -355 (lane scan_out ports)
     - -2,815
     - +10.1
     - 263 edges over the adjusted capacity
     - 0
     - -
     - Four-lane derivative
   * - 63a73cc
     - lane (lane-2) and top (top-2), sign-off slack and electrical
     - +29.5 lane, +57.8 top
     - 0
     - +9.6 lane, +10.2 top
     - -
     - 0
     - -
     - Four-lane derivative
   * - 559024b
     - top (top-3), route check
     - +50.7
     - 0
     - +10.0
     - -
     - 0
     - -
     - Four-lane derivative
   * - 559024b
     - lane, whole sign-off run (lane-whole-1): SIGNOFF FAIL, gatesim, power
       and ir
     - +29.5
     - 0
     - +9.6
     - none
     - 0
     - 7,236.9 (sign-off cell area)
     - Four-lane derivative
   * - 5390fbc
     - lane, whole sign-off run (lane-whole-2): SIGNOFF PASS
     - +29.5
     - 0
     - +9.6
     - none
     - 0
     - 7,236.9 (sign-off cell area)
     - Four-lane derivative
   * - 559024b
     - flat timing of both routed levels (flat-1): pass
     - +8.2
     - 0
     - +5.0
     - -
     - -
     - -
     - Four-lane derivative
   * - 102a283
     - top, sign-off ``--only design,crossings,levels,power,ir`` (top-rerun-1):
       power and drop open
     - -
     - -
     - -
     - -
     - -
     - -
     - Four-lane derivative
   * - 559024b
     - top, whole sign-off run (top-whole-1): SIGNOFF FAIL, design, crossings,
       mutants, power, ir, drc, levels
     - +48.4
     - 0
     - +10.0
     - none
     - 0
     - 9,747.4 (sign-off cell area)
     - Four-lane derivative
   * - 715532a
     - bench run ``read_error_beats`` before and after the line engine's mend,
       two and four lanes (read-errors-1): fails before, passes after
     - -
     - -
     - -
     - -
     - -
     - -
     - Read errors on any beat
   * - 8ea9568
     - every layout to GDS from the mended RTL in a clean clone (rebuild-1),
       frozen block at the flow's final report
     - +66.2
     - -
     - +9.7
     - -
     - 0
     - -
     - Read errors on any beat
   * - 8ea9568
     - frozen block, record run of the figure checks (record-3)
     - +72.4
     - 0
     - +8.8
     - none
     - -
     - 20,241.4 (sign-off cell area)
     - Read errors on any beat
   * - 8ea9568
     - lane, whole sign-off run (lane-whole-4): SIGNOFF PASS
     - +29.5
     - 0
     - +9.6
     - none
     - 0
     - 7,236.9 (sign-off cell area)
     - Read errors on any beat
   * - 8ea9568
     - frozen block, release run (release-3): 24 checks passed, none failed;
       DRC, mutants and record had not ended when the session ended
     - -
     - -
     - -
     - none
     - -
     - -
     - Read errors on any beat
   * - 8ea9568
     - top, whole sign-off run (top-whole-2): electrical failed (slew at
       reset nets), power and drop open; DRC, mutants, levels and record had
       not ended when the session ended
     - +67.8
     - 0
     - +11.4
     - none
     - -
     - -
     - Read errors on any beat
   * - 8ea9568
     - 1.2 GHz grade, record run of size, placement, routing, slack and goals
       (record-grade-2); goals failed without the bench
     - +52.3
     - 0
     - +7.7
     - none
     - -
     - 20,436.1 (sign-off cell area)
     - Read errors on any beat
   * - 3e9e00d
     - kit-update ECO, record run of its figure checks without the bench
       (record-eco-2); goals failed without the bench
     - +63.6
     - 0
     - +9.0
     - none
     - -
     - 20,241.7 (sign-off cell area)
     - Read errors on any beat
   * - a075aee
     - top laid out again with its own global route (rebuild-2), flow's final
       report
     - +13.4
     - 0
     - +6.5
     - none
     - 0 router violations
     - -
     - Read errors on any beat
   * - a075aee
     - top, sign-off electrical check alone (top-elec-1): every corner and
       mode passes
     - -
     - -
     - -
     - -
     - -
     - -
     - Read errors on any beat
   * - 1cde814
     - both levels, own checks (checks4-1), flat timing with four lanes
     - +23.3
     - 0
     - +6.3
     - -
     - -
     - -
     - Read errors on any beat
   * - 3e9e00d
     - frozen block, ECO and grade, own release checks and model check
       (own-checks-1), all pass
     - +66.3 (frozen route check)
     - -
     - +9.7
     - -
     - 0 router violations
     - -
     - Read errors on any beat
   * - 1cde814
     - top, sign-off mutation check alone (top-mut-1): 29 of 30, 15 of 20 in
       control
     - -
     - -
     - -
     - -
     - -
     - -
     - Read errors on any beat
   * - 3e9e00d
     - frozen block, release run (release-4): 21 checks passed, none failed,
       stopped with DRC at 55 of 255 windows
     - -
     - -
     - -
     - -
     - -
     - -
     - Read errors on any beat
   * - 5cd991d
     - CI from a clean clone (ci-1): no target failed, release checksums match
     - -
     - -
     - -
     - -
     - -
     - -
     - Read errors on any beat
   * - 72680ee
     - frozen block, release run (release-5): SIGNOFF PASS
     - +72.4
     - 0
     - +8.8
     - none
     - 0
     - 20,241.4 (sign-off cell area)
     - Read errors on any beat
   * - 72680ee
     - kit-update ECO, release run (release-eco-4): SIGNOFF PASS
     - +63.6
     - 0
     - +9.0
     - none
     - 0
     - 20,241.7 (sign-off cell area)
     - Read errors on any beat
   * - 72680ee
     - 1.2 GHz grade, release run (release-grade-5): SIGNOFF PASS; release-grade-4 killed for memory
     - +52.3
     - 0
     - +7.7
     - none
     - 0
     - 20,436 (sign-off cell area)
     - Read errors on any beat
   * - 72680ee
     - own release checks and model check on the same build (own-checks-2), all pass
     - -
     - -
     - -
     - -
     - 0 router violations
     - -
     - Read errors on any beat
   * - 4fa7b9c
     - top, sign-off bench and mutation checks (top-mut-2): 29 of 30, 16 of 20 in control, 91 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - Read errors on any beat
   * - 7682318
     - bench run ``delay_writes`` before and after the stream table's mend, two and four lanes (delay-writes-1): fails before, passes after
     - -
     - -
     - -
     - -
     - -
     - -
     - Delays written while streams run
   * - 7682318
     - every layout with the line cache from the mended RTL (rebuild-3), frozen block at the flow's final report
     - +72.9
     - -
     - +7.2
     - -
     - 0
     - -
     - Delays written while streams run
   * - 3a36078
     - frozen block, release run (release-6): SIGNOFF PASS
     - +77.6
     - 0
     - +5.6
     - none
     - 0
     - 20,301.4 (sign-off cell area)
     - Delays written while streams run
   * - 3a36078
     - 1.2 GHz grade, release run (release-grade-6): SIGNOFF FAIL, record alone
     - +19.0
     - 0
     - +9.3
     - none
     - 0
     - 20,341.6 (sign-off cell area)
     - Delays written while streams run
   * - 3a36078
     - kit-update ECO, release run (release-eco-5): SIGNOFF PASS
     - +69.2
     - 0
     - +10.2
     - none
     - 0
     - 20,302 (sign-off cell area)
     - Delays written while streams run
   * - 3a36078
     - lane, whole sign-off run (lane-whole-5): SIGNOFF PASS
     - +29.5
     - 0
     - +9.6
     - none
     - 0
     - 7,236.9 (sign-off cell area)
     - Delays written while streams run
   * - 3a36078
     - top, whole run (top-whole-3) stopped for memory after 12 passed checks
     - +76.5
     - 0
     - +9.4
     - -
     - -
     - -
     - Delays written while streams run
   * - 3a36078
     - own release checks and model check on rebuild-3 (own-checks-3), all pass
     - +73 (frozen route check)
     - -
     - +6.9
     - -
     - 0 router violations
     - -
     - Delays written while streams run
   * - e0b3cb6
     - 1.2 GHz grade, release run (release-grade-7): SIGNOFF PASS, record matched
     - +19.0
     - 0
     - +9.3
     - none
     - 0
     - 20,341.6 (sign-off cell area)
     - Delays written while streams run
   * - 3361718
     - bench run ``delay_writes`` with the single write, RTL and mutant 110 by hand, two and four lanes (mutant-110-1): passes on the RTL, fails with the mutant
     - -
     - -
     - -
     - -
     - -
     - -
     - Delays written while streams run
   * - 3361718
     - frozen block, sign-off bench and mutation checks with the single write (mut110-1): 28 of 30, 17 of 20 in control, 110 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - Delays written while streams run
   * - e0b3cb6
     - top, whole run (top-whole-4): SIGNOFF FAIL, record (stale top-whole-1 figures); power, ir, drc open on 'tool:' rows
     - +76.5
     - 0
     - +9.4
     - none
     - 0
     - 9,747.2 (sign-off cell area)
     - Delays written while streams run
   * - 2bc578f
     - top, record run (top-record-1): 9 checks passed, record 14 of 14, SIGNOFF PARTIAL
     - +76.5
     - 0
     - +9.4
     - none
     - 0
     - 9,747.2 (sign-off cell area)
     - Delays written while streams run
   * - 2bc578f
     - own checks across both levels on rebuild-3 (checks4-2): top clock slew 64.9 ps at TT fails (new miss); ir-sum, starting utilization fail as listed; rest pass
     - +10.3 (flat)
     - -
     - +5.6 (flat)
     - -
     - -
     - -
     - Delays written while streams run
   * - 0615fdc, 4fa4428
     - top, routed ECO (low-Vt twins on lane 3's scan_in chains, one clock root SLVT): flat timing on flow parasitics passes, clock slew 57.7 ps at SS, 53.4 ps at TT
     - +33.0 (flat)
     - 0
     - +8.8 (flat)
     - none
     - 0
     - -
     - Reconfiguring writes at a fill's end
   * - c49b231
     - frozen block, release run (release-9): SIGNOFF PASS, 29 passed
     - +83.6
     - 0
     - +6.8
     - none
     - 0
     - 20,394 (sign-off cell area)
     - Reconfiguring writes at a fill's end
   * - c49b231
     - 1.2 GHz grade, release run (release-grade-10): SIGNOFF PASS, 30 passed
     - +64.2
     - 0
     - +9.9
     - none
     - 0
     - 20,438 (sign-off cell area)
     - Reconfiguring writes at a fill's end
   * - 4fa4428
     - top, whole run (top-whole-9): SIGNOFF OPEN, 27 passed; power, ir, drc open on 'tool:' rows
     - +35.6
     - 0
     - +8.6
     - none
     - 0
     - 9,815.8 (sign-off cell area)
     - Reconfiguring writes at a fill's end
   * - 4fa4428
     - kit-update ECO, release run (release-eco-8): stopped after 24 passed checks, no verdict
     - -
     - -
     - -
     - -
     - -
     - -
     - Reconfiguring writes at a fill's end
