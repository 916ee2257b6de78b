Line cache and AXI4 master
==========================

The line cache holds the near ends of the external streams, which are long
circular lines in DRAM. Each lane owns 8 streams (``8 * LANES`` in all, stream
``s`` of lane ``l`` being global stream ``8 l + s``). For every stream the cache
keeps a read ring, which the line engine fills ahead of the tap from DRAM
(read-ahead), and a write ring, which it empties behind the node into DRAM
(write-behind). Node samples are collected in a gather register until a whole
128-bit word can be written into the write ring, because the 256x128 macros have
no write mask. The lanes reach the four cache banks through a time-division
crossbar, and the line engine reaches DRAM through asynchronous FIFOs and an
AXI4 master on ``clk_axi``.

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``rvb_line_cache``
     - both
     - the units below, the FIFO reset handshake, register decode and counters
   * - ``rvb_crossbar``
     - ``clk_core``
     - tap request registers, tap lookup, bank address multiplexers, check registers, response registers
   * - ``rvb_stream_table``
     - ``clk_core``
     - configuration and state of every stream
   * - ``rvb_gather``
     - ``clk_core``
     - node write registers, 96-bit gather registers, one completed-word register per lane
   * - ``rvb_line_engine``
     - ``clk_core``
     - frame counters, sweep, transaction table, bank accesses of the engine
   * - ``rvb_async_fifo``
     - both
     - request, write data, read data and write response FIFOs (4 entries each, and a head register on the reading side)
   * - ``rvb_axi_master``
     - ``clk_axi``
     - burst buffer, AXI4 channels, outstanding IDs
   * - ``rvb_sram_256x128``
     - ``clk_core``
     - wrapper of ``fakeram_256x128``, four instances

Streams, blocks and rings
-------------------------

A DRAM line is ``L`` words of 128 bits, each holding four consecutive samples,
with sample ``p`` of a word in bits ``32 p + 31`` to ``32 p``. The line is
handled in blocks of 4 words (16 samples, 64 bytes), and every AXI4 transaction
moves exactly one block as a burst of four beats (``AxLEN`` 3, ``AxSIZE`` 4,
``INCR``). Block ``j`` of a stream lies at byte address ``base + 64 j``, so a
burst never crosses a 4 KB boundary.

Each ring is 8 words, that is two halves of one block each. A read ring is placed
in the bank that the stream's tap slot reaches (see Crossbar), at word address
``8 r`` to ``8 r + 7`` for ring index ``r``. A write ring may be placed in any
bank. The two kinds of ring must not overlap, and with 32 rings of 8 words in each
bank a full set of ``8 * LANES`` streams uses at most 640 of the 1,024 words.

The position of a sample in the rings follows the frame count ``F`` that the
line engine keeps, offset by the lane number: the sample of frame ``F`` for a
lane ``l`` stream has ring position ``(F + l) mod 32``, word ``(F + l) mod 32 / 4``
and half ``((F + l) / 16) mod 2``. Because the lanes are offset by one position,
each lane completes its words in a different frame (lanes 0 and 4 share frames
at ``LANES`` = 5). The block index in the line is counted by the line engine from
0 at the stream's enable and wraps at ``L / 4``.

Each stream's tap and node advance one sample per frame. In the ``k``-th frame
after the frame in which the stream was enabled, the node writes sample ``k`` and
a tap reads sample ``k - delay`` (``k - delay - 1`` for ``ext_rd_older``). A tap of
a sample before the start of the stream's written extent reads zero, without a
DRAM read and without a miss.

Timing of the lane ports
------------------------

All frame cycles below are for the slot ``n`` that issues the access.

.. list-table::
   :header-rows: 1

   * - frame cycle
     - stage
     - work
   * - ``n + 4``
     - A1
     - the lane's tap request register (``ext_rd_*``), wire through the corridor
   * - ``n + 5``
     - lookup
     - cache-end request register, stream lookup, ring word address, bank address multiplexer, macro read; the stream's entry is registered
   * - ``n + 6``
     - read
     - macro output, bank and sample select; extent and ring-half checks on the registered entry
   * - ``n + 7``
     - E0
     - response register at the cache end (``ext_rd_data``, ``ext_rd_miss``), wire to the lane
   * - ``n + 15``
     - W1
     - the lane's node write register (``ext_wr_*``)
   * - ``n + 16``
     - gather
     - cache-end node write register, gather register write or completed word

The line engine counts tap frames when slot 0 reaches the lookup stage (frame
cycle 5), and the node frame count takes the tap frame count when slot 0
reaches the gather stage (frame cycle 16). A slot's tap and node therefore
belong to the frame in which the slot was issued, even after a frame that
``sin_frame`` cut between the two stages. At four lanes, see section Four-lane
derivative.
Between the lane registers and the cache-end registers there is only wire, and
there is only the response register between the macro outputs and the wire
back to the lane. In the lookup cycle the request registers are followed only by
the stream table's multiplexers, the 6-bit add of the ring word and the bank
address multiplexers, which leaves most of the cycle to the wires to and from
the stream table. The checks of the read cycle see the stream as it was when
its bank was read, and an underrun reaches the counters one cycle after the
response.

Crossbar
--------

In the lookup cycle of slot ``n``, bank ``b`` serves requester
``(b + floor(n / 2)) mod P``, with ``P = LANES + 1`` and requester ``LANES`` being
the line engine. A tap is served when its stream's read ring lies in a bank that
serves its lane in that cycle. Otherwise it returns zero with ``ext_rd_miss`` = 1
and no bank is read. A served tap always reads its bank, and its response is
zero unless the sample lies within the extent and its ring half is ready. A tap
within the extent whose ring half is not ready (not yet filled, or filled for
another block) returns zero and counts an underrun, both in the stream's status
register and in the global underrun counter.

The line engine has the banks of its own phase, two cycles of every ``2 P``
for each bank (with ``P`` = 3, bank 3 serves the same requester as bank 0). It
uses at most one bank access a cycle, in this order:

#. a completed word from a lane's gather register into its write ring;
#. a beat of read data into a read ring;
#. a write-ring read for the write-behind.

Gather registers
----------------

Node writes do not use a bank phase. A node write at ring position 0, 1 or 2
goes into the stream's 96-bit gather register. The write at position 3 completes
the word, which is moved with the three gathered samples into the lane's
completed-word register and written into the write ring in the line engine's
next phase on that bank. Each write sets the word's bit in the stream's write
mask of that ring half. Enabling or reconfiguring a stream marks the words of
its node's half before the word of sample 0 as written, so its first half
drains whole. Node writes of disabled streams are ignored.

A lane's completed-word register is free again at most ``2 P`` cycles after it
was loaded, so the external node writes of one lane must be at least ``2 P``
slots apart. A word that completes while the register is still full is dropped,
and so is a word whose mask bit is already set (the write ring overran). In both
cases the stream's extent restarts, its lost bit is set and the dropped-word
counter counts the word.

If the node of a running stream misses a frame, the gather register keeps the
older sample of that position, and a missed last sample of a word leaves the
word unwritten, so the half is incomplete and handled as below. A stream should
be disabled together with the context that writes it.

Sweep
-----

The line engine's sweep visits every stream once in ``4 * 8 * LANES`` cycles
(64 at ``LANES`` = 2), four cycles a stream, and decides at most one of these
for the stream in that order: a lost half, a write-behind, a retarget, a
read-ahead. The stream table answers a lookup in the next cycle. The sweep
reads the stream's configuration and write masks in the cycle before its first
step and the ring halves' status and tags in its second step, decides in its
fourth step and applies the decision in the following cycle. A change of the
stream in between (a reconfiguring write, a write that changes its delay, an
overrun, a dropped word or a lost transaction) cancels the decision, and the stream is taken again at its next
visit. The status read ahead is safe because only the sweep moves an empty half
or a tag. A read-ahead request goes into the request FIFO in the apply cycle,
before a write request that is waiting.

Write-behind
------------

The sweep drains a write-ring half whose four mask bits are all set, the other
half first and the node's own half only in the last frame of its block. The
drain reads the four words in the engine's phases, pushes them into the write
data FIFO (which must be empty when the drain starts) and then pushes the write
request. The half's mask is cleared when the drain starts.

A half is lost, its mask cleared and the stream's extent restarted, when

* the node is at least 8 samples into the other half and the half is neither
  empty nor complete (a missed word), or
* the node is back in the half before its last frame and the half is still
  complete (it was never drained).

Read-ahead
----------

For every stream the sweep targets the ring half of the oldest sample that a
tap still reads (``k - delay - 1``) at that sample's block, and the other half at
the following block. A half's tag is bit 5 of the ring position, which together
with the half (bit 4) separates four consecutive blocks. A half whose tag
differs from its target is retargeted: it becomes empty, or, if a fill is in
flight, it is marked so that the late fill is thrown away and the half becomes
empty when the fill's last beat arrives.

An empty half is filled in the following order of checks:

#. A block whose last sample lies before the extent start becomes ready at once,
   without a DRAM read.
#. A block that is the node's current block, or its previous block while that
   half is not yet drained, waits.
#. A block with a write-behind in flight waits for that write's response.
#. Otherwise a read is issued when a transaction ID is free.

A write-behind likewise waits while any read or write of the same block is in
flight, so at most one transaction for a block is outstanding.

Written extent and line length
------------------------------

Each stream keeps the frame at which its extent starts. Enabling or
reconfiguring a stream, a lost write, a dropped word and a lost half each move
the start to the next node frame and advance the stream's generation. A tap is
within the extent when ``F - start >= delay + older``, with the difference taken
as a signed 20-bit value because a restart puts the start one frame ahead. The
sweep sets the stream's full flag once the difference reaches 2^18, after which
every position is within the extent. DRAM contents are therefore played only if
the stream wrote them since its last restart.

The tap delay must satisfy both bounds below, with ``N = 4 L`` samples in the line.

* **Minimum.** The tap reaches the first sample of a block 15 frames after the
  node wrote it plus ``delay - 16`` frames. In that time the last word must reach
  the ring (``2 P`` cycles), the sweep must find it and drain it
  (``32 LANES + 8 P`` cycles), the write must complete (``T_W``), the sweep must
  issue the read (``32 LANES`` cycles) and the read must complete and fill the
  ring (``T_R`` + ``8 P`` cycles), with one more cycle to apply each decision.
  The on-chip parts add up to less than 600 cycles at any allowed ``LANES``
  (184 at two lanes), well under one frame,
  so ``delay >= 17 + N_W + N_R``, where ``N_W`` and ``N_R`` are the write and read
  latencies in whole frames (20.8 us). The specified minimum is **32 samples**,
  which leaves 15 frames (312 us) for both latencies together.
* **Maximum.** The block after the tap's block must not be the node's current or
  previous block in the next lap, and the read-ahead of a block must be issued
  before the next lap's write-behind of the same block. Four blocks (the node's,
  the one draining, the read-ahead target and the tap's) must fit in the line
  between node and tap, so ``delay + 1 <= N - 64``.

Both bounds hold together only for ``N >= 97``. The line length is given in
multiples of 16 words (64 samples), so the **minimum line length is 32 words**
(128 samples, 512 bytes), which allows delays of 32 to 63 samples. Line lengths
must be multiples of 16 words so that a line holds a multiple of four blocks and
the ring tags stay consistent across its wrap.

AXI4 master
-----------

The line engine keeps a table of four transactions, indexed by ID (0 to 3, with
``AxID[3:2]`` = 0), each with its kind, stream, ring half, tag, block and
generation. A request carries the ID, the generation, ``AxCACHE`` and ``AxPROT``
from register 0x1C0, and the block address. The AXI side keeps its own copy of
the generation for every busy ID, and returns it with every read beat and write
response.

.. list-table::
   :header-rows: 1

   * - channel
     - behaviour
   * - AR
     - issued from the request FIFO when the ID is not busy on the AXI side
   * - AW
     - issued only when all four beats of the burst are in the AXI-side burst buffer
   * - W
     - the burst buffer's four beats, after the AW has been issued (``WSTRB`` all ones)
   * - R
     - ready while at most one entry of the read data FIFO is in use, with one register stage; beats of different IDs may interleave
   * - B
     - ready while at most one entry of the write response FIFO is in use, with one register stage

All AXI4 outputs come from registers at the south edge, and their valid and ready
outputs are gated by ``rst_axi``. Read data are written into the ring only if the
entry's generation, the ring half's state (filling) and its tag all still match.
A response with ``RRESP`` or ``BRESP`` other than OKAY counts in the error
counter. A failed read leaves the half empty, so it is fetched again, and a failed
write is handled as a lost write.

Resets
------

The FIFO pointers of a side are cleared at once when the far side's reset is
seen (``axi_rst_core`` or ``core_rst_axi``). A side in its own reset clears its
pointers only after the far side has stopped with its pointers at zero, which it
signals through a synchronized acknowledge. The acknowledge is used only after
8 cycles of the side's own reset, so that it cannot be a late copy from an earlier
reset. While a side is stopped, its synchronized copies of the far pointers are
held at zero. The reading side loads each entry from the storage into a head
register and works only from that copy, which empties whenever its side stops.
FIFO storage has no reset, because the far side may still read entries written
before it saw the reset. The two acknowledge synchronizers have no reset either,
because they must carry the far side's acknowledge while their own side is in
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles and 8 ``clk_axi`` cycles, whichever is longer
   * - ``rst_axi_n``
     - 16 ``clk_axi`` cycles and 8 ``clk_core`` cycles, whichever is longer

The hold of 8 cycles covers three cycles of the far clock and three of the own
clock after a previous release (6.6 ns at the functional clocks). The remaining
cycles cover the far side's synchronizer (three cycles), its acknowledge
register, the way back through the synchronizer and the clear itself.

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - core reset
     - the stream table, gather registers, rings' state, counters and transaction table are cleared and every stream is disabled. The AXI side marks every busy ID for discard, accepts and drops their R and B, still sends the W beats of a burst whose AW has gone, and drops a burst whose AW has not gone. It issues no new request until every discarded transaction has ended.
   * - AXI reset
     - the AXI side and the interconnect lose every transaction. The line engine sees ``axi_rst_core``, walks its table once, counts lost reads (0x1C2) and lost writes (0x1C3), empties the ring halves that waited for lost reads, restarts the extent of every stream with a lost write, sets its lost bit and advances the generation of every affected stream. An unfinished drain is dropped with its write.
   * - both
     - each side clears its pointers when it sees the other's reset, and both resume when neither reset is seen any more.

No request or push is made while a side is stopped, so an access in the first
cycle after a reset ends waits until the far side has also seen the end.

Registers
---------

The stream table lies at global register ``0x000 + 8 s`` for stream ``s`` (to
0x07F at ``LANES`` = 2, and up to 0x13F at ``LANES`` = 5), and the AXI settings
and the counters at 0x1C0 to 0x1C6. The interface specification lists their
fields. Register accesses take effect one cycle after the bus request, and read
data is valid two cycles after it. A write to the control, base, length or ring
register reconfigures the stream: its generation advances, its ring halves are
emptied, its extent restarts and its block count restarts at 0. A write that
changes the delay register takes effect at once and empties both read ring
halves of the stream; a half with a fill in flight is marked, as at a
retarget, so that the late fill is thrown away and the half becomes empty when
the fill's last beat arrives. Its generation, extent and block count stay, and
the sweep fills the halves again for the new delay. A write of the delay that
the stream already has changes nothing. The interface specification gives what
the taps play meanwhile (section Requests that meet). Addresses up to 0x1FF
that hold no register read zero and ignore writes. The counters take their events
one cycle late, and a write that clears a counter or a status bit keeps the
events of its own cycle.

Protocol models
---------------

The protocol was model-checked before the RTL was written, with two Murphi
models in ``murphi/``, run by ``make model`` (rumur, with the generated C
compiled by ``cc -O2 -mcx16``). Idle fields are undefined so that equal states
compare equal, and reading an undefined value is an error, which catches any
read of a FIFO slot or ring word that was never written.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time (2 threads)
   * - ``line_axi``
     - two streams, one version each, one reset of each kind
     - 4,551,132
     - 101 s
   * - ``line_axi_versions``
     - one stream, two versions, two resets of each kind
     - 2,618,637
     - 43 s
   * - ``cache_pipeline``
     - one lane, two streams, AXI latency up to one frame
     - 12,266
     - under 1 s
   * - ``cache_pipeline_stall``
     - as above, one transaction stalled for any time, 400 cycles deep
     - 9,793,727
     - 47 s

The message model (``line_axi.m``) has the line engine, the four FIFOs with
their Gray pointers, synchronized copies, head registers and reset handshake,
the AXI master with its burst buffer and ID table, and a slave that serves IDs
in any order and applies a write only after all its beats. Both resets may be asserted at any
point and held until the handshake has cleared the pointers (the minimum
length). A message that its receiver does not expect is an error. It checks that
every read-ahead returns exactly the line as last written before it was issued,
that a tap never plays random DRAM contents or data older than a lost write,
that bursts are never mixed and an AW never waits for data, that the pointers of
a running pair never disagree, and that from every state all transactions can
end and all FIFOs empty. It leaves out the two-stream case with two versions
(its state space did not finish in five minutes), more than two resets of each
kind, the register port and the cycle timing.

The pipeline model (``cache_pipeline.m``) runs the cache cycle by cycle with one
lane and the line engine (``P`` = 2, two banks), the lane program chosen per
frame from three schedules, the gather, completed-word register, write masks,
write-behind, ring halves and tags, the transaction table, the sweep with its
read and its write-back two cycles later in the RTL's order of decisions, and
the engine's bank priorities. It checks that a
tap returns exactly the sample written ``delay`` frames earlier whenever it
reports data, that the lane and the engine never share a bank, and that no ring
word is read before it was written. It uses words of 2 samples, halves of 2
words and a line of 4 blocks, responses counted in whole frames, no resets and
no reconfiguration. The stall run is bounded at 400 cycles.

Decisions forced by the models
------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - decision
   * - a stale synchronized pointer lets the resumed side read a slot never written
     - synchronized pointer copies are held at zero while their side is stopped
   * - a reset shorter than the handshake leaves one pointer uncleared
     - each reset has a minimum length (above)
   * - a second reset trusts the acknowledge of the first
     - the acknowledge is used only after 8 cycles of the side's own reset
   * - FIFO storage cleared by the writer's reset is read by the other side
     - FIFO storage has no reset
   * - a partial burst survives a core reset in the burst buffer
     - a core reset empties the burst buffer unless its AW has gone
   * - a read-ahead overtakes a write of the same line
     - a read-ahead waits for the write's response
   * - a write overtakes a read of the same line, or an earlier write
     - a write-behind waits for every transaction of the same block
   * - a discarded write lands after a new write of the same line
     - after a core reset no request is issued until every discarded transaction has ended
   * - a lost write leaves older DRAM contents within the extent
     - the extent restarts after a lost write
   * - a reconfiguration drops the block being drained
     - a started drain always finishes its burst
   * - a restart's start lies ahead of the frame count and reads as full
     - the extent difference is signed
   * - an undrained half is drained as the node's new block
     - a half that the node re-enters while it is complete is lost, and the node's own half drains only in its last frame
   * - a fill delayed by a whole lap matches the tag again
     - a half is retargeted at once, and a late fill is discarded
   * - short delays underrun with bounded latency
     - the minimum delay above

The cases are kept as bench case descriptions in ``tests/cases/murphi_*.txt``.
