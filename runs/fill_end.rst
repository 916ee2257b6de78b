Reconfiguring writes at a fill's end: the stream table's mend, the top's clock tree and sign-off
================================================================================================

The interface specification (section Requests that meet, a stream reconfigured
while its transfers are in flight) has reads in flight end normally, their
data thrown away and their ring halves empty when the last beat arrives. In
the stream table, a write to a stream's control, base, length or ring register
turned a half with a fill in flight into a half marked for discard, and did so
even in the cycle in which the line engine took that fill's last beat, or lost
its read after an AXI reset. The half then stayed marked with no fill left to
end it, the sweep never filled it again, and every tap in its blocks played
zero with an underrun until a core reset. The branch now empties such a half
(commit dd2b4e4). The branches for a delay change and a retarget already
checked the fill's end, and lie below the loss in priority, and the sweep does
not act on a stream in the cycle of a loss. As before, the change lies in the
shared logic of every configuration; the hardened lane holds none of it.

Directed run (fill-end-1)
-------------------------

The bench run ``fill_end_writes`` (test plan, section Runs) holds the last R
beat of a stream's fill, rewrites one of the four registers with the value it
holds, and lets the beat go at an offset from the write's request that steps
over 15 ``clk_axi`` cycles, in 32 trials; every tap is then checked against its
sample in four frames. It was built in Verilator (``OPT_FAST=-O0``) from copies
of ``rtl``, ``tb``, ``sim`` and ``tests``, with the stream table of commit
631a263 (before the mend) and of dd2b4e4 (after), at two lanes and
with ``BECRUX_RVB_LANES=4``, and run with ``+period_ns=0.868`` and seed 1::

    before, 2 lanes  fill_end_writes                   893138 checks, 12 failed  BENCH FAIL
    after,  2 lanes  read_error_beats+fill_end_writes  982317 checks,  0 failed  BENCH PASS
    before, 4 lanes  fill_end_writes                  1033535 checks,  8 failed  BENCH FAIL
    after,  4 lanes  external_pairs+fill_end_writes   1372910 checks,  0 failed  BENCH PASS

The first failures::

    CHECK FAIL fill_end_writes: stream 8 (lane 1 stream 0, 2 reconfiguring writes,
    the last in frame 48) played 00000000, its sample 5 is b4748f4e, underrun 1,
    frame 36 after the last trial
    CHECK FAIL fill_end_writes: stream 24 (lane 3 stream 0, 1 reconfiguring writes,
    the last in frame 29) played 00000000, its sample 17 is 4004a5c0, underrun 1,
    frame 44 after the last trial

At two lanes streams 13 and 5 failed in the same way, at four lanes stream 19.
In 20 of the 32 trials the beat was taken between the rise of ``reg_req`` and
that of ``reg_ack``. A probe bound into the stream table, in those builds only,
counted the trials whose write landed in the very cycle of the fill's end: 3
at two lanes and 5 at four after the mend, 3 and 2 before it, and each such
trial before the mend left a failing stream. ``delay_writes`` and
``read_error_beats`` passed on the mended RTL at two lanes. The four-state
simulator was not run on the new test outside the sign-off command's runs.

The top's clock tree (rebuild-4)
--------------------------------

The top laid out from RTL 7682318 had a clock slew of 64.9 ps at TT at line-cache
bank 3's memory clock pin against the 60 ps that the specification requires
(checks4-2). Laid out again from the mended RTL with the same tree script, it
had 61.2 ps there and 61.2 ps at the input of clk_axi's first tree level
(``make LEVEL=becrux_rvb4 clock-slew``). Both were single long wires: all four
cache memories hang on one leaf, 61.9 to 142.8 um away, and the one copy of the
leaf buffer stood halfway, 71 um from bank 3's pin; the tree builder drove
clk_axi's first level 115.6 um from its root with the strongest buffer.

A memory far from its leaf now gets a chain of copies, evenly spaced on the
line from the pin to the leaf, with no wire longer than 50 um (two copies for
banks 2 and 3), and a load farther than 90 um from its tree driver gets a
repeater halfway (three on clk_core's trunk and three on clk_axi's; commit
631a263).

.. list-table::
   :header-rows: 1

   * - top layout
     - worst clock slew at TT
     - at SS
     - flow setup at SS
     - flow hold at FF
   * - mended RTL, old tree
     - 61.2 ps, bank 3 memory and clk_axi level 1 (over 60)
     - 66.5 ps
     - -
     - -
   * - mended RTL, new tree (rebuild-4)
     - 54.9 ps, a leaf buffer's input
     - 60.9 ps
     - +48.7 ps
     - +7.3 ps

rebuild-4 is every layout built again in a new build folder, from the RTL of
commit dd2b4e4 and the flow of commit 631a263: ``make gds eco``, ``make GRADE=1200 gds``, ``make LEVEL=rvb_lane
gds handoff`` and ``make LEVEL=becrux_rvb4 gds`` (10, 8, 4 and 5 minutes). The
kit-update ECO added two hold buffers to the new frozen layout and replaced no
withdrawn cell. The lane's layout is the lane's RTL and flow unchanged.
``scripts/release_checksums.py --write`` recorded release 1.0's and 1.1's files
from this build (commit a3e026b).

Record runs
-----------

The record check allows 2% of each main figure. Before the release runs, the
checks that give the figures ran with ``--record`` on each layout of rebuild-4
(``--only size,placement,routing,slack,record``, and ``power`` for the blocks,
``-j 3``). top-record-2 (03:33 to 04:35) passed all four checks and wrote the
top's figures: setup +35.6 ps at SS (was +76.5), hold +7.0 ps at FF (was
+9.4), 50,268 synthesized cells (was 51,372) and 800,466 um of wire (was
777,834). The top's worst setup path is now a clk_axi input, ``m_axi_wready``,
whose budget counts from the mean clock arrival, into a register clocked 57 ps
before that mean.

Own checks across both levels (checks4-3) and the top's routed ECO
--------------------------------------------------------------------

``make checks4`` on rebuild-4 (15:00 to 15:19, ``FLAT_JOBS=1``, one target at a
time beside four sign-off runs) passed the SLVT share (7.06%), withdrawn
cells, both levels' clock slew (lane 55.3 ps at SS and 45.9 ps at TT; top
60.9 ps at SS and 54.9 ps at TT, the kit's limit being 60 ps at TT), scan
shift, the four-state reset on RTL and netlist, both levels' equivalence with
the RTL and the memory pin width. The floorplan check failed on the top's
starting utilization alone, a listed row. Flat timing failed: in the
functional mode, where ``scan_in`` carries no data and its paths are bound by
one core period that ignores clock latency, the chain from ``scan_in[68]`` into
lane 3 was 15.5 ps short at SS (-47.8 ps with the flow's own parasitics of the
top). Lane 3 is the lane farthest from the scan pins on the west edge, and
each of its 13 chains crosses the top in six buffers of about 120 ps. The top's
repair could not see it: it times each lane through its timing model, whose
setup arc at a scan input credits the lane's clock insertion.

A routed ECO stage of the top (``flow/top4/route_eco.tcl``, commits 0615fdc and
4fa4428) gives the 73 RVT buffers of those 13 chains their low-Vt twins, and
the root buffer of the tree behind one clock gate of the line cache's gather
(``u_line_cache.u_gather.g_lane[0].g_stream[2].u_gate``; the root
``clkbuf_0__013375_`` drives seven leaf buffers over a 65 um net, which read
60.9 ps at SS at one of their inputs) its super-low-Vt twin. The
twins have the same outline and pins, so no cell moves and no wire changes;
the stages before the ECO repeated bit for bit (same SHA-256 of the routed and
final DEF before it). With the flow's parasitics of the top and the lane's
sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - top layout
     - flat setup at SS, func
     - scan_in[68] at SS, func
     - flat hold at FF
     - worst clock slew SS / TT / FF
     - flow setup / hold
   * - rebuild-4
     - -47.8 ps (FAIL)
     - -47.8 ps
     - +7.0 ps (sign-off parasitics, checks4-3)
     - 60.9 / 54.9 / 53.8 ps
     - +48.7 / +7.3 ps
   * - rebuild-4 with the routed ECO
     - +33.0 ps (PASS)
     - +133.3 ps
     - +8.8 ps
     - 57.7 / 53.4 / 53.0 ps
     - +48.7 / +8.8 ps

Release and whole runs
----------------------

At commit c49b231 (layouts of rebuild-4, records as at a3e026b and 93d8a5c),
``signoff run signoff/becrux_rvb.toml --release -j 5`` (release-9) and
``signoff run signoff/becrux_rvb_1200.toml --release -j 5`` (release-grade-10)
ran from 19:47, and at commit 4fa4428 (the top with its routed ECO)
``signoff run signoff/becrux_rvb4.toml -j 5`` (top-whole-9) from 20:14, all
three side by side with up to 25 GB in swap; top-whole-7 and top-whole-8 had
been stopped by their process IDs when the routed ECO changed the top.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup at SS
     - hold at FF
     - power at TT
     - IR drop
     - lines / branches
   * - release-9 (frozen block, release 1.0)
     - SIGNOFF PASS, 29 passed, release, ended 02:15
     - +83.6 ps
     - +6.8 ps
     - 92.6 mW
     - 0.49%
     - 99.23% / 97.35%
   * - release-grade-10 (1.2 GHz grade, release 1.1)
     - SIGNOFF PASS, 30 passed, release
     - +64.2 ps at 0.833 ns
     - +9.9 ps
     - 96.4 mW
     - 0.51%
     - 99.23% / 97.35%
   * - top-whole-9 (four-lane top, release 2.0)
     - SIGNOFF OPEN, 27 passed; open: power, ir, drc, each on its listed row; ended 02:18
     - +35.6 ps
     - +8.6 ps
     - not measured (listed)
     - not measured (listed)
     - 99.26% / 97.72%

The kit-update ECO's release run (release-eco-8, ``signoff run
signoff/becrux_rvb_eco.toml --release -j 4``, from 21:30 at commit 4fa4428)
passed lock, size, placement, structure, grid, design, frozen, equiv,
crossings, lvs, bench, parasitics, electrical, slack, corners, coverage, power,
exceptions, constrained, clocks, sdc, ir, routing and macros, and was stopped
by its process ID at 02:37, before gatesim, rtl, drc, mutants and record had
ended, so that the session could land. The ECO of rebuild-4 therefore has no
ended release run, and release 1.0 is not shown signed off on this build as a
whole: its frozen block is.

The top's DRC check counted 25,305 M4.W.3 markers, on the memories' supply
pins inside the lanes (its 'tool:' row). The own checks across both levels were
not run again on the top with its routed ECO beyond ``make LEVEL=becrux_rvb4
clock-slew`` and flat timing on the flow's parasitics (above); the own release
checks of the blocks and the model check were not run on rebuild-4.

Last lines of release-9, release-grade-10 and top-whole-9::

    PASS  drc          3 of 3 items passed, 22507 s
    PASS  mutants      2 of 2 items passed, 23253 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 20779 s
    PASS  mutants      2 of 2 items passed, 21788 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS becrux_rvb_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

    OPEN  power        0 of 1 items passed, 9410 s
    OPEN  ir           0 of 1 items passed, 9410 s
    OPEN  drc          3 of 4 items passed, 21626 s
    PASS  mutants      2 of 2 items passed, 21823 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN becrux_rvb4 (not signed off): 27 passed; open: power, ir, drc; not applicable: frozen, antenna, rebuilt, faults

