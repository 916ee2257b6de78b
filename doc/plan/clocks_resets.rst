Clocks and resets
=================

The engine runs on three clocks that are asynchronous to each other. Each clock
has its own active-low reset pin, and each pin has a reset synchronizer in its
own domain. Signals pass between the domains only through two-flop
synchronizers, as data held stable behind a synchronized level, or through the
asynchronous FIFOs of the line cache.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - logic
   * - ``clk_core``
     - 0.868 ns
     - lanes, line cache core side, streams, frame counter, core side of the register port, global registers
   * - ``clk_axi``
     - 1.000 ns
     - AXI4 master and the AXI side of the line cache FIFOs
   * - ``clk_reg``
     - 5.000 ns
     - host side of the register port

In mode ``shift`` every clock port runs at 10 ns.

The register port relies on one ratio between the clocks. The request fields
may change one ``clk_reg`` period after the request level falls, and the core
must have seen the fall by then. The core needs at most three ``clk_core``
periods (2.6 ns) for that, well inside the 5 ns of ``clk_reg``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
     - instance
   * - ``clk_reg``
     - ``clk_core``
     - ``req_level``
     - two-flop synchronizer
     - ``u_reg_core.u_req_sync``
   * - ``clk_reg``
     - ``clk_core``
     - ``req_we``, ``req_addr``, ``req_wdata``
     - qualified, taken when the synchronized request starts an access
     - ``u_reg_core`` bus registers
   * - ``clk_core``
     - ``clk_reg``
     - ``ack_level``
     - two-flop synchronizer
     - ``u_reg_port.u_ack_sync``
   * - ``clk_core``
     - ``clk_reg``
     - ``ack_rdata``
     - qualified, taken in the first cycle of the synchronized acknowledge
     - ``u_reg_port`` ``reg_rdata``
   * - ``clk_core``
     - ``clk_axi``
     - core reset (``core_rst_axi``)
     - two-flop synchronizer, both edges synchronous
     - ``u_core_rst_axi_sync``
   * - ``clk_core``
     - ``clk_reg``
     - core reset (``core_rst_reg``)
     - two-flop synchronizer, both edges synchronous
     - ``u_core_rst_reg_sync``
   * - ``clk_axi``
     - ``clk_core``
     - AXI reset (``axi_rst_core``)
     - two-flop synchronizer, both edges synchronous
     - ``u_axi_rst_core_sync``
   * - ``clk_core``
     - ``clk_axi``
     - requests, write data
     - asynchronous FIFOs with Gray pointers
     - ``u_line_cache``
   * - ``clk_axi``
     - ``clk_core``
     - read data, write responses
     - asynchronous FIFOs with Gray pointers
     - ``u_line_cache``
   * - pin
     - each domain
     - ``rst_core_n``, ``rst_axi_n``, ``rst_reg_n``
     - reset synchronizer
     - ``u_reset_sync_core``, ``u_reset_sync_axi``, ``u_reset_sync_reg``

Every synchronizer is an ``rvb_sync`` instance (two flops a bit). A qualified
field is taken at least two ``clk_core`` edges after it settles, so a bound of
one ``clk_core`` period on the crossing paths is sufficient. ``test_mode`` and
``scan_en`` are static in mode ``func``. ``sin_frame`` is a ``clk_core``
input and does not cross.

Resets
------

``rvb_reset_sync`` asserts its active-high output as soon as the pin falls and
releases it on the second clock edge after the pin rises. Its two flops are the
only flops with an asynchronous reset. Every other flop resets synchronously
from its domain's synchronizer output, and every clock gate is enabled while
its domain is in reset. The synchronizer output also gates the handshake
outputs of its domain (``sin_ready``, ``sout_valid``, ``reg_ack``, and the AXI4
valid and ready outputs), so they fall at once with the pin.

A reset that must reach another running domain crosses through an ``rvb_sync``
whose both edges are synchronous to the receiving clock, so no running domain
sees an asynchronous change. These synchronizers take the source domain's
synchronizer output, so the receiving domain sees the reset from two or three
of its own edges after the pin falls until two or three of its own edges after
the source domain has left reset. While the receiving domain is itself in reset
they read as asserted. A domain therefore never leaves its own reset believing
the other domain out of reset before that domain is.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - also seen in
     - ports while asserted
   * - ``rst_core_n``
     - lanes, line cache core side, streams, frame counter, register bus, global registers
     - ``clk_axi`` (``core_rst_axi``), ``clk_reg`` (``core_rst_reg``)
     - ``sin_ready`` and ``sout_valid`` low, ``reg_ack`` low
   * - ``rst_axi_n``
     - AXI4 master, AXI side of the line cache FIFOs
     - ``clk_core`` (``axi_rst_core``)
     - AXI4 valid and ready outputs low
   * - ``rst_reg_n``
     - host side of the register port
     - none
     - ``reg_ack`` low

Core reset alone
~~~~~~~~~~~~~~~~

All ``clk_core`` logic returns to its reset state. The frame counter restarts
at frame cycle 0 of frame 0, the delay memories start their clear engines when
the reset ends, and both streams are closed for the whole reset. The line cache
resets its asynchronous FIFOs as a whole and handles outstanding AXI4
transactions as its own section describes.

A register access is never lost to a core reset. The host side keeps the
request, ``reg_ack`` is masked while the core reset is seen on ``clk_reg``,
and the core performs the access once more after the reset. A read then
returns the value after the reset, and a write is applied after the reset.
A write whose ``reg_ack`` rose shortly before the reset is applied a second
time after the reset when the request level is still high at the first
``clk_core`` edge after the core leaves reset, which the interface
specification gives at the pin. Its effect survives the reset in that case and
is cleared in the other.

AXI reset alone
~~~~~~~~~~~~~~~

The AXI4 master and the AXI side of the FIFOs return to their reset state, and
the core side of the line cache sees ``axi_rst_core``. What the line engine does
with lost transactions is given in the line cache section. The lanes, the
streams and the register port are not affected.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

The host side of the register port returns to its reset state and ``reg_ack``
falls at once. The request level falls at the first ``clk_reg`` edge in reset,
so the core ends the four-phase handshake by itself. An access that the core
had already started is completed and its read data is discarded. An access
that the core had not started when the request fell may or may not be
performed. After the reset the host repeats the access. The core domain is not
reset, and the request fields do not change until one cycle after the request
level has fallen, so the core never takes a partly changed request.

Resets together
~~~~~~~~~~~~~~~

The pins may be asserted and released in any order and at any time. Each
domain leaves reset two edges of its own clock after its pin rises, and sees
the other domain's reset until that domain has left reset, as described above.
A register access started by the host while the core is in reset is performed
after the core reset ends.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low long enough for the slowest clock that must see it.
The synchronizer output of the source domain stays asserted for the pin's low
time plus one to two periods of its own clock. A receiving synchronizer takes
one clean sample if the assertion covers one of its periods plus setup and
hold, and one more period covers a first sample that resolves to the old value.
The minimum is therefore two periods of the slowest clock that must see the
reset.

This also covers the pipelines and handshakes that each reset must clear. All
functional flops reset at the first edge of their clock in reset, and a clock
gate needs one more edge, because its latch is open only in the low phase. The
core reset holds ``ack_level`` low for the whole reset, long enough for
``clk_reg`` to see it fall. A register reset holds the request level low for at
least one ``clk_reg`` period, which the core sees within three of its cycles.

.. list-table::
   :header-rows: 1

   * - reset
     - must be seen by
     - slowest clock
     - minimum low time
   * - ``rst_core_n``
     - ``clk_core``, ``clk_axi``, ``clk_reg``
     - ``clk_reg``, 5 ns
     - 10 ns
   * - ``rst_axi_n``
     - ``clk_axi``, ``clk_core``
     - ``clk_axi``, 1 ns
     - 2 ns
   * - ``rst_reg_n``
     - ``clk_reg``
     - ``clk_reg``, 5 ns
     - 10 ns

The reset handshake of the line cache's FIFOs needs longer pulses of
``rst_core_n`` and ``rst_axi_n`` (section Line cache and AXI4 master, Resets).
The longer figure applies, and the interface specification gives the minimum of
each pin. A pulse shorter than the minimum may reset one domain and not the
other, and is outside the specification.

Register port at the core
-------------------------

The host side registers the request and freezes the request fields. The core
synchronizes the request level, carries out the access as a one-cycle
``bus_valid`` to the selected unit, takes the answer two cycles later, and
returns an acknowledge level. The host side takes the read data in the first
cycle of the synchronized acknowledge and raises ``reg_ack`` only after three
more cycles in which the acknowledge stays high and no core reset is seen.
A core reset during those cycles clears ``ack_level`` and is seen on
``clk_reg`` within three cycles, so data cleared by the reset never reaches
``reg_rdata``.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - event
   * - 1
     - ``clk_reg``
     - ``reg_req`` is sampled high after ``reg_ack`` has fallen and the core's acknowledge is low. The request level rises and the fields are frozen.
   * - 2
     - ``clk_core``
     - the request level is synchronized (two or three cycles)
   * - 3
     - ``clk_core``
     - the bus registers take the fields, and in the next cycle ``bus_valid`` is high for one cycle at the selected unit
   * - 4
     - ``clk_core``
     - two cycles later the read data is taken and ``ack_level`` rises
   * - 5
     - ``clk_reg``
     - the acknowledge is synchronized, and ``reg_rdata`` is taken
   * - 6
     - ``clk_reg``
     - three cycles later ``reg_ack`` rises
   * - 7
     - ``clk_reg``
     - the host drops ``reg_req``, and the request level falls at the next edge
   * - 8
     - ``clk_core``
     - the fall is synchronized and ``ack_level`` falls
   * - 9
     - ``clk_reg``
     - the fall is synchronized and ``reg_ack`` falls

The number of ``clk_reg`` cycles from ``reg_req`` to ``reg_ack`` follows from
these steps and moves with the clock ratio. The interface specification gives
it. ``reg_rdata`` holds its value until the next read data is taken. A write
answers with the data that the unit returns for it.

``reg_addr[15:12]`` selects lane ``l`` when ``l`` < ``LANES``, and the global
block when it is 15. Other units read zero and ignore writes, and still
complete the handshake. The global block passes 0x000 to 0x1FF to the line
cache with the same latency.

Frame counter and stream timing
-------------------------------

The frame counter counts frame cycles 0 to 23,999 on ``clk_core`` and sends
``frame_cycle``, ``frame_start`` (``frame_cycle`` is 0) and the 24-bit
``frame_number`` to the lanes and the line cache. After the core reset it
starts at frame cycle 0 of frame 0, and ``frame_number`` advances at every
frame start.

The engine's frame runs a fixed two cycles behind the frame at the ports. When
``sin_frame`` is high at the pin in a cycle, ``frame_cycle`` is 0 two cycles
later. A word accepted on ``sin_data`` in a cycle reaches its lane two cycles
later, so it arrives with the same ``frame_cycle`` as the port frame cycle in
which it was accepted. At four lanes, see section Four-lane derivative.

While every lane is stopped, each ``sin_frame`` pulse restarts the counter,
which reads 0 two cycles after the pulse and begins a new frame with
``frame_start``. A pulse on time changes nothing. While any lane runs, a pulse
that would not restart the counter at frame cycle 0 is ignored and sets the
frame slip flag (global status bit 0). A slip in the same cycle as a write
that clears the flag leaves it set.

``sin_ready`` is high whenever the core is out of reset. Words for a lane
number of ``LANES`` or more are dropped. The output stream serves the lanes'
output FIFOs in round-robin order. It fetches at most one word a cycle, and at
most one word every three cycles from one lane, because the ``out_valid`` that
it sees is registered and a pop shows in it three cycles after the grant.
Fetched words wait in a four-word queue at the west edge, so the stream runs at
one word a cycle from three or more lanes. ``sout_data[63:40]`` is the frame
number in the cycle the word left its lane's FIFO, and ``sout_data[39:37]`` is
the lane. ``sout_valid`` and ``sout_data`` hold until ``sout_ready`` is high. A
word reaches ``sout_valid`` four cycles after its lane raises ``out_valid`` on
an idle stream.

Wrappers
--------

Synchronizers, reset synchronizers and clock gates are used only through these
modules.

.. list-table::
   :header-rows: 1

   * - module
     - parameters
     - ports
     - function
   * - ``rvb_sync``
     - ``WIDTH`` (1), ``RESET_VALUE`` (0)
     - ``clk``, ``rst``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
     - two flops a bit, both reset synchronously to ``RESET_VALUE``
   * - ``rvb_reset_sync``
     -
     - ``clk``, ``rst_n``, ``test_mode``, ``rst``
     - two flops with asynchronous reset, ``rst`` active high, ``rst`` = ``!rst_n`` while ``test_mode`` is 1
   * - ``rvb_clock_gate``
     -
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - integrated clock gate cell

The reset crossings use ``RESET_VALUE`` = 1, so that they read as asserted
while their own domain is in reset.

Scan and test mode
------------------

``scan_in[35:0]`` is unread and ``scan_out[35:0]`` is tied low in the RTL. The
layout replaces the flops with scan flops after the floorplan and stitches 36
chains by location after global placement, spread over the clock domains by
flop count. The scan flops have only an inverted output, so the chains invert.
The six reset synchronizer flops (``u_reset_sync_*.first_stage`` and
``second_stage``) reset asynchronously and stay out of the chains. The two
stages of every other synchronizer stay together in a chain, and no chain ends
on a first stage.

In mode ``shift`` ``scan_en`` and ``test_mode`` are 1. ``test_mode`` makes each
reset synchronizer output follow its pin, so the tester controls the domain
resets directly. ``scan_en`` is the test enable of every clock gate, so every
gated clock runs during shift.

Clock gating
------------

Clock gates are ``rvb_clock_gate`` instances, which contain the kit's
integrated clock gate ``ICGx2_ASAP7_75t_L``. Its latch is open while ``clk``
is low and takes ``enable`` or ``test_enable``, and ``gclk`` is ``clk`` while
the latch holds 1. The cell is instantiated rather than described as a latch,
so that RTL and gate-level simulation order the gated clock and its flops in
the same way. The x2 size allows 92 fF at ``gclk``, twice the x1 limit, for 6%
more area. Larger groups get buffers behind the gate from the clock tree
builder.

A unit that gates a clock ORs its domain reset into ``enable``. The units of
the top level (streams, register port, frame counter and global registers)
have no clock gates. For the project's own simulations, ``sim/cells`` holds a
behavioural model of each kit cell that the RTL instantiates, written from the
cell's Liberty function. Synthesis and sign-off use the kit's cells.
