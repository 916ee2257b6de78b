Reference model
===============

The reference model is a bit-exact Python model of the engine at its ports,
written from this specification. Given the register writes and the input
words, it gives every output word of every lane in order with its frame
number, the value of every register that the testbench reads, and the DRAM
words that the external streams write. It runs at the slot level: each slot is
executed whole in its frame cycle, and the pipeline is seen only through the
visibility rules that the specification states. The model lives in ``model/``
and needs Python 3.11 and nothing beyond the standard library.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rvb_model.py``
     - ``Engine`` (register port, sample stream, time), ``run_case``, and the command that checks case folders
   * - ``lane.py``
     - schedule, loop, addresses, LFO, delay memory with write buffer visibility and SEC-DED outcomes, datapath, input registers, output words, lane registers
   * - ``streams.py``
     - stream table, crossbar phases, written extent and the expected DRAM contents
   * - ``isa.py``, ``asm.py``
     - instruction fields, and the assembler for effect programs
   * - ``builder.py``, ``casefile.py``
     - case construction, and the case file format
   * - ``gen_cases.py``
     - the generator of ``tests/cases/``

``tests/test_model.py`` checks the model against values worked by hand from
this specification, checks the allpass case against a plain recurrence of the
allpass equations, and runs every stored case through the model again.

Use
---

Case folders are checked against the model with::

   python3 model/rvb_model.py tests/cases/allpass tests/cases/secded

and the cases are made again with ``python3 model/gen_cases.py`` (all cases,
or the names given). A bench-side script uses the model as a library:

.. code-block:: python

   sys.path.insert(0, "model")
   import casefile, rvb_model
   result = rvb_model.run_case(casefile.load("tests/cases/workload"))
   result.expect      # expected sout_data words, as in expect.hex
   result.outputs     # per lane: (case frame, slot, word)
   result.dram        # {byte address: 32-bit word} of every completed block

``Engine`` can also be driven directly, with ``write``, ``read``,
``input_word``, ``advance(cycle)`` and ``next_frame()``.

Assembler
---------

An effect program has one instruction a line, as tokens separated by spaces,
and ``#`` starts a comment. Fields that are not named are zero, except that an
instruction without ``tap`` or ``node`` has bank 7 there.

.. list-table::
   :header-rows: 1

   * - token
     - fields
   * - ``tap=B:O``, ``node=B:O``
     - local bank B (0 to 5) at offset O; ``tap=xS`` and ``node=xS`` name external stream S
   * - ``aD=X*cK+A``
     - ``acc_we``, ``acc_dst`` D, operand X (``tap``, ``in0``, ``in1``, ``a0`` to ``a3``), coefficient K, addend A (``aD``, ``tap`` or none). ``aD=tap`` and ``aD=0`` have no product
   * - ``nacc=N``
     - ``node_acc`` (the destination accumulator when omitted)
   * - ``lfo=J``, ``interp``
     - ``lfo_sel`` J + 1, and the second slot of a pair
   * - ``out=C``
     - ``out_en`` with ``out_chan`` C
   * - ``loop=N``, ``end``, ``stride=S``
     - ``loop_begin`` with ``loop_count`` N - 1, ``loop_end``, ``stride``
   * - ``nop``
     - nothing

Interpretations
---------------

The model follows the sections Lane front half, Lane back half and Line cache
and AXI4 master. It fixes the following further points.

* Every read of a damaged code word counts, and the word stays damaged until a
  node rewrites it.
* External samples are returned as if every ring half were filled in time, so
  the model never gives an underrun. This holds for the specified tap delays
  when the DRAM answers within the latency that the minimum delay allows.
* The output FIFOs never overflow in the model, which keeps every word. The
  cases are built so that they cannot overflow while ``sout_ready`` is high.
* A second slot of a pair that does not directly follow a slot of the same
  context run, a slot whose tap and node name one local bank, and two external
  node writes of a lane less than 2P slots apart are program errors. The model
  stops with an error on each of them.

Test cases
----------

Each case is built by a function in ``gen_cases.py`` from effect programs in
the assembler's syntax, context and stream fields, input words, register writes
while the lanes run, and the registers to read at the end. The model runs the
case and writes the expected output words, read data and DRAM words. The
generator then reads the files back and runs them again, so the files alone
reproduce the result. It refuses a case that breaks one of the rules below,
because the outcome would then depend on timing that the bench does not control.

* The register writes of a frame in ``writes.hex`` are issued one after another
  from their listed cycles, after the start writes in frame -1. The generator
  runs every case a second time with each write landing as late as 150 cycles an
  access and 1,000 cycles of delay allow, and the outcome must not change.
  Writes that change the schedule come after the last context start of their
  frame, and stream enables land after frame cycle 16. At four lanes, see
  section Four-lane derivative.
* Every lane is stopped by a write early in the last frame, so the registers
  read after the run no longer change.
* Input words stay at least 64 cycles away from a frame boundary, and words in
  frame -1 come at cycle 4,000 or later, after the start writes.
* With ``sout_ready`` held high, no output FIFO holds more than six words, and
  every output word leaves its FIFO at least 32 cycles before its frame ends, so
  the frame of its slot and the frame in ``sout_data`` agree.
* The write buffer never holds more than 12 entries. The generator replays the
  bank reads and writes of every slot and reports the largest fill.

Because the minimum tap delay of an external stream is 32 samples, external
taps return samples only from case frame 32 on. The three-frame cases read
zero from every external tap (before the written extent), and ``ctx_toggle``
runs 38 frames to play external samples.

Case files
----------

Each case is a folder ``tests/cases/<name>/``. Every file begins with a ``//``
line saying that it is generated by ``model/gen_cases.py`` and must not be
edited. Values are hexadecimal with one record a line, and every list except
``meta.hex`` ends with a line of ``f`` digits.

.. list-table::
   :header-rows: 1

   * - file
     - record
     - meaning
   * - ``setup.hex``
     - {addr[15:0], data[31:0]}
     - register writes, applied in order after reset once the clear engines are done
   * - ``start.hex``
     - {addr[15:0], data[31:0]}
     - run-request writes, back to back early in a frame aligned with ``sin_frame``. The lanes start at the next boundary, which begins case frame 0
   * - ``input.hex``
     - {frame[15:0], cycle[15:0], sin_data[63:0]}
     - input word sampled at the port in that frame cycle of that case frame. Frame 0xffff is frame -1
   * - ``writes.hex``
     - {frame[15:0], cycle[15:0], addr[15:0], data[31:0]}
     - register writes while the case runs, each started at that frame cycle of that case frame or when the one before it has finished, in file order
   * - ``expect.hex``
     - sout_data[63:0]
     - expected output words, lane by lane and in order within a lane, with bits 63:40 holding the case frame of the slot
   * - ``reads.hex``
     - {addr[15:0], data[31:0]}
     - registers read after the run, with their expected values
   * - ``dram.hex``
     - {address[31:0], data[31:0]}
     - DRAM words that the external streams must have written once the lanes have stopped and the write-behind has drained
   * - ``meta.hex``
     - {frames_to_run[15:0], flags[15:0]}
     - one line

.. list-table::
   :header-rows: 1

   * - flag bit
     - meaning
   * - 0
     - external streams are used, so the AXI4 slave and its DRAM model must run
   * - 1
     - ``writes.hex`` is present
   * - 2
     - ``reads.hex`` is present
   * - 3
     - case frame 0 must be a frame whose frame number is a multiple of 16, so that the line engine's ring positions are the ones the model assumes. The bench delays the start writes by whole frames, reading the frame number from register 0x202
   * - 4
     - ``dram.hex`` is present
   * - 15:12
     - ``LANES`` that the case was made for

Cases
-----

Every case is made at ``LANES`` = 4 and, with the suffix ``_l2``, at two lanes.
``workload`` and ``ctx_toggle`` are also made at three and five lanes (``_l3``,
``_l5``). A bench runs the cases of the size it is built for, which flag bits
15:12 give. The lane roles below are those of the four-lane cases, and the
two-lane cases keep the roles of lanes 0 and 1.

.. list-table::
   :header-rows: 1

   * - case
     - frames
     - contents
     - review finding
   * - ``workload``
     - 3
     - every lane runs four reverb sends of 6,000 slots each, so every frame is full: input into pre-delay lines, a wet sum of 1,260 taps a channel along the diffuser lines (756 of them modulated interpolated pairs), external comb lines with an interpolated external pair, and 388 allpass stages a channel in interleaved chains
     - R3, R16
   * - ``allpass``
     - 3
     - two interleaved chains of 12 allpasses a lane, every stage output checked
     - R3
   * - ``wb_depth``
     - 3
     - slots 0 to 12 read bank 1 and write bank 0, slots 13 to 26 read bank 0 and write bank 1, so ten writes wait at once, with reads of the newest and the previous value
     - R1
   * - ``bank_collision``
     - 3
     - every slot's write meets the read of the slot ten later in the same bank, across context boundaries, with contexts disabled and enabled at run time
     - R1
   * - ``ctx_toggle``
     - 38
     - contexts disabled and enabled while their interpolated external pairs read streams written by another context, a tap in a slot of the wrong bank, and the DRAM contents
     - R2, R4, R10
   * - ``input_drop``
     - 4
     - a missing word, a late word and two duplicate words on lane 0, lane 1 stopped after frame 0 and started again, lane 2 never started, and a word for lane 7
     - R5, R12
   * - ``lfo_boundary``
     - 4
     - modulated pairs that move at each boundary, a pair in slots 23,998 and 23,999 read in the next frame by slots 0 and 10, and LFO phase writes while the lanes run
     - R13, R15
   * - ``secded``
     - 3
     - a single error armed before the start, a double error armed while running, each read in its own frame and in the next
     -
   * - ``overrun``
     - 3
     - a schedule cut in a run (lane 0), one pushed past the frame end by alignment (lane 1), one ending on the boundary (lane 2) and one just before it (lane 3)
     -
   * - ``running_writes``
     - 3
     - microcode and pointer writes to running lanes are dropped, and coefficient and enable writes act in the next frame
     -

Generating all 24 cases takes about 25 seconds on one core, and checking them
all again with ``rvb_model.py`` about 7 seconds.
