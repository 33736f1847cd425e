Bharani-PNT interface
=====================

The block takes two antenna samples per symbol clock cycle, delivers one 32-bit word per stream to the decoder, and is controlled over a 32-bit AHB-Lite slave.
It has three asynchronous clock domains (``clk_sym``, ``clk_dec``, ``clk_fab``), each with its own active-low reset.
The function behind the ports is given in the specification.
Port timing and placement are in the integration notes.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 12 44

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_sym``
     - in
     - 1
     -
     - symbol clock, 105 MHz
   * - ``rst_sym_n``
     - in
     - 1
     - async
     - symbol domain reset
   * - ``ant_valid``
     - in
     - 1
     - ``clk_sym``
     - both antenna samples are valid in this cycle
   * - ``ant_pilot``
     - in
     - 1
     - ``clk_sym``
     - the sample belongs to a pilot block, read only with ``ant_valid``
   * - ``ant0_i``, ``ant0_q``, ``ant1_i``, ``ant1_q``
     - in
     - 10
     - ``clk_sym``
     - antenna samples, signed
   * - ``clk_dec``
     - in
     - 1
     -
     - decoder clock, 125 MHz
   * - ``rst_dec_n``
     - in
     - 1
     - async
     - decoder domain reset
   * - ``dec0_data``, ``dec1_data``
     - out
     - 32
     - ``clk_dec``
     - output word of stream 0 and 1
   * - ``dec0_valid``, ``dec1_valid``
     - out
     - 1
     - ``clk_dec``
     - word valid
   * - ``dec0_ready``, ``dec1_ready``
     - in
     - 1
     - ``clk_dec``
     - decoder takes the word
   * - ``clk_fab``
     - in
     - 1
     -
     - fabric clock, 50 MHz
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - fabric domain reset
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - ``clk_fab``
     - AHB-Lite select, direction, previous transfer done
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_fab``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fab``
     - transfer type
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fab``
     - transfer size, only 3'b010 is served
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fab``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fab``
     - read data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - ``clk_fab``
     - slave ready, error response
   * - ``irq``
     - out
     - 1
     - ``clk_fab``
     - OR of ``IRQ_STATUS & IRQ_ENABLE``
   * - ``bist_start``
     - in
     - 1
     - ``clk_fab``
     - a rise starts memory BIST, and a level already high when the fabric reset ends starts nothing
   * - ``bist_done``
     - out
     - 1
     - ``clk_fab``
     - high from the end of a BIST run until the next start or a fabric reset
   * - ``bist_fail``
     - out
     - 1
     - ``clk_fab``
     - OR of the fail bits, valid while ``bist_done`` is high, else 0
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static in func
     - scan shift enable, test mode
   * - ``scan_in``
     - in
     - 8
     - test clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - test clock
     - chain outputs

In functional mode ``scan_en`` and ``scan_mode`` must be 0, and ``scan_out`` has no function.
In RTL ``scan_out`` is wired to ``scan_in``, and the flow stitches the chains between them, so that in the built block each bit shows the last flop of its chain.
With ``scan_in`` held, ``scan_out`` therefore holds its value in idle while no sample or bus transfer arrives.
Resets are asserted asynchronously and released by a 2-flop synchronizer in their own domain.
A domain's reset ends at the second rising edge of its clock after the pin rises, or the third if the pin rises within the synchronizer's setup window.

Samples
-------

A sample is taken at a ``clk_sym`` edge with ``ant_valid`` high, and the other inputs are ignored at edges with ``ant_valid`` low.
Samples are also ignored, wholly, while the symbol domain is in reset, until its configuration is loaded after reset, and while BIST runs.
An ignored sample is not counted in ``SAMPLES``, not captured, and gives no word.
There is no back-pressure toward the antennas, and a sample is never refused in any other way.

Decoder output
--------------

Each stream has its own valid and ready pair with the usual rules:

- ``decN_data`` and ``decN_valid`` change only after an edge at which ``decN_valid`` was low or ``decN_ready`` was high,
- a word is transferred at a ``clk_dec`` edge with both ``decN_valid`` and ``decN_ready`` high,
- ``decN_valid`` does not wait for ``decN_ready``, and ``decN_ready`` may be high or low at any time.

Words of a stream are delivered in sample order, each once.
Within a bank the reader delivers one word per ``clk_dec`` cycle while ready is high, and a few idle cycles can separate two banks.
``decN_valid`` is low while the decoder domain is in reset and until the reader has a bank.

.. list-table:: Output word
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 31
     - pilot
     - ``ant_pilot`` of the sample
   * - 30
     - lock
     - lock state of the stream after this sample's update
   * - 29
     - drop
     - 1 on the first word written after one or more words of the stream were dropped
   * - 28
     - clip
     - saturation at the equalizer output or the transmit rotator for this sample
   * - 27:14
     - z_re
     - soft symbol, real part, 6 integer and 8 fraction bits
   * - 13:0
     - z_im
     - soft symbol, imaginary part

A word is formed for every valid sample of an enabled stream.
With ``ant_valid`` high in every cycle and ``decN_ready`` high, both streams deliver every word and drop none, since the reader runs at 125 MHz against 105 MHz.
The workload run prints ``FIGURE stream_symbols_per_cycle``, the smaller over the two streams of words accepted divided by valid samples, counted after the buffers have drained, and sign-off requires at least 1.0.

AHB-Lite slave
--------------

The slave serves 32-bit word transfers.
A transfer is taken at a ``clk_fab`` edge with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high, and IDLE or BUSY transfers get a zero-wait OKAY and do nothing.
Write data is taken in the data phase, as AHB-Lite has it.
These transfers get the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and change nothing:

- ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` other than 0,
- an unmapped address,
- a write to a read-only register,
- the other cases named under the registers and the ordering rules.

Fabric-domain registers answer with zero wait states.
Symbol-domain addresses (0x0100 to 0x01FF and 0x4000 to 0x6FFF) are carried into ``clk_sym`` by the bridge, with wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low) until the answer arrives.
A bridge access takes about 110 ns.
It ends with ERROR while ``STATUS[1]`` is set, while BIST runs, or if no answer has come within 64 ``clk_fab`` cycles of the address phase, and a late answer is then discarded.
``STATUS[1]`` is set while the symbol domain is in reset, and also in the first ``clk_fab`` cycle after a fabric reset, before the fabric side has seen the symbol domain running.
Reserved bits read as 0 and are ignored on writes.

Fabric-domain registers
~~~~~~~~~~~~~~~~~~~~~~~

Every RW register resets to 0 on a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x424E5431
   * - 0x004
     - ``CTRL``
     - RW
     - commit, restart, BIST start
   * - 0x008
     - ``STATUS``
     - RO
     - commit pending, domains in reset, lock, BIST
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - interrupt sources
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - interrupt enables, same bits
   * - 0x014
     - ``BIST_RESULT``
     - RO
     - fail bit per memory
   * - 0x020
     - ``STREAM``
     - RW
     - stream and loop enables, LMS enable, QAM orders
   * - 0x024
     - ``LOOP_GAIN``
     - RW
     - kp and ki per oscillator
   * - 0x028
     - ``LMS``
     - RW
     - step size mu
   * - 0x02C
     - ``LOCK``
     - RW
     - lock threshold
   * - 0x040 + 4 (2k + s)
     - ``MAP_k_s``
     - RW
     - map entry M for oscillator k = 0 to 3 and stream s = 0 to 1
   * - 0x060 + 4 (2i + j)
     - ``WINIT_ij``
     - RW
     - initial coefficient for row i and column j

Addresses 0x020 to 0x07F hold the configuration.
Unlisted addresses up to 0x00FF, and all addresses from 0x0200 to 0x3FFF and from 0x7000 up, are unmapped and answered in the fabric domain.

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Behaviour
   * - 0
     - ``COMMIT``
     - Writing 1 starts a commit of the configuration. Reads 1 while the commit is pending.
   * - 1
     - ``RESTART``
     - Sent with a commit, which then also restarts every loop, the LMS accumulators, the lock counters and the slot counter. Reads the value sent with the pending commit, else 0. A commit that a symbol reset turns into a restart still reads the value sent. The configuration load after a symbol reset reads 1. Ignored without ``COMMIT``.
   * - 8
     - ``BIST_START``
     - Writing 1 starts memory BIST. Reads 0.

.. list-table:: STATUS (0x008)
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Meaning
   * - 0
     - commit pending, also during the configuration load after a symbol reset
   * - 1
     - symbol domain in reset (its synchronized reset export)
   * - 2
     - decoder domain in reset (its synchronized reset export)
   * - 4, 5
     - lock of stream 0 and 1, synchronized. A change of lock reaches these bits within 6 ``clk_sym`` and 12 ``clk_fab`` cycles of the ``clk_sym`` edge that updates the lock detector. During a symbol reset they keep their last value, and they read 0 within 12 ``clk_sym`` and 10 ``clk_fab`` cycles after ``rst_sym_n`` rises. That bound covers the reset export, which the first report after the reset waits for, and one handshake.
   * - 8
     - BIST busy
   * - 9
     - BIST done
   * - 10
     - BIST fail

.. list-table:: IRQ_STATUS (0x00C, write 1 to clear) and IRQ_ENABLE (0x010)
   :header-rows: 1
   :widths: 10 45 45

   * - Bits
     - Source
     - Set
   * - 0
     - capture done (capture entered HELD)
     - within 6 ``clk_sym`` and 12 ``clk_fab`` cycles of the ``clk_sym`` edge that enters HELD. With no report in flight, within 1 ``clk_sym`` and 5 ``clk_fab`` cycles.
   * - 1
     - commit done (a commit, or the configuration load after a symbol reset, has ended)
     - one ``clk_fab`` cycle after ``STATUS[0]`` falls
   * - 2
     - BIST done (``bist_done`` rose)
     - one ``clk_fab`` cycle after ``bist_done`` rises
   * - 3
     - words dropped (a word of either stream was dropped)
     - within 6 ``clk_sym`` and 12 ``clk_fab`` cycles of the ``clk_sym`` edge that drops the word. With no report in flight, within 1 ``clk_sym`` and 5 ``clk_fab`` cycles.

.. list-table:: BIST_RESULT (0x014)
   :header-rows: 1
   :widths: 10 90

   * - Bits
     - Fail bit of
   * - 0, 1
     - ``u_cap0``, ``u_cap1``
   * - 2, 3
     - ``u_obuf_s0_b0``, ``u_obuf_s0_b1``
   * - 4, 5
     - ``u_obuf_s1_b0``, ``u_obuf_s1_b1``
   * - 6 to 9
     - ``u_trace0`` to ``u_trace3``

The fail bits are held from the end of a run until the next start or a fabric reset, and a read gets ERROR while ``STATUS[1]`` is set.

.. list-table:: STREAM (0x020)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``stream_en``
     - stream 1 and 0 enabled
   * - 7:4
     - ``loop_en``
     - loops of RX0, RX1, TX0, TX1 (bits 4 to 7) enabled
   * - 8
     - ``lms_en``
     - LMS adaptation enabled
   * - 18:16
     - ``qam0``
     - stream 0 order, 0 to 4 for 4, 16, 64, 256 and 1024 QAM (5 to 7 are stored as 4)
   * - 22:20
     - ``qam1``
     - stream 1 order, coded as ``qam0``

.. list-table:: Other configuration registers
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Bits
     - Field
   * - ``LOOP_GAIN``
     - [8k+3:8k], [8k+7:8k+4]
     - kp and ki of oscillator k, each a left shift from 0 to 15
   * - ``LMS``
     - 4:0
     - mu, a right shift from 0 to 31
   * - ``LOCK``
     - 13:0
     - ``lock_thr``, compared with the magnitude of each axis of e
   * - ``MAP_k_s``
     - 15:0
     - M_ks, signed, 16384 is 1.0
   * - ``WINIT_ij``
     - 15:0, 31:16
     - W_INIT_ij real and imaginary part, signed, 1024 is unity

Symbol-domain registers and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are reached through the bridge.
Writes to read-only addresses, and any access to an unlisted address from 0x0100 to 0x01FF, get ERROR from the symbol side.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 52

   * - Address
     - Name
     - Access
     - Contents
   * - 0x100
     - ``CAP_CTRL``
     - RW
     - write: [0] ARM, [1] CONTINUOUS (stored), [2] RELEASE. Read: [1] CONTINUOUS, [5:4] state (0 IDLE, 1 ARMED, 2 CAPTURING, 3 HELD)
   * - 0x104
     - ``TRACE_CTRL``
     - RW
     - [0] RUN, [7:4] K. Read adds [8] WRAPPED and [23:16] pointer
   * - 0x108
     - ``CFG_STAMP``
     - RO
     - valid samples registered at edges up to and including the last activation edge
   * - 0x10C
     - ``SAMPLES``
     - RO
     - valid samples since symbol reset, 32 bits, wrapping
   * - 0x110, 0x114
     - ``DROP0``, ``DROP1``
     - RO
     - words dropped per stream, 32 bits, saturating
   * - 0x120 + 4 (2i + j)
     - ``W_ij``
     - RO
     - current coefficient, [15:0] re, [31:16] im
   * - 0x130 + 4k
     - ``PHASE_k``
     - RO
     - [23:0] phi_k
   * - 0x4000 + 4a
     - ``CAP0``
     - RO
     - capture word a = 0 to 1023 of antenna 0, [31:16] i, [15:0] q, sign-extended
   * - 0x5000 + 4a
     - ``CAP1``
     - RO
     - the same for antenna 1
   * - 0x6000 + 0x400 k + 4a
     - ``TRACE_k``
     - RO
     - trace entry a = 0 to 255 of oscillator k, [15:0] phi_k[23:8]

The symbol-domain counters and state (``SAMPLES``, ``DROP0``, ``DROP1``, ``CFG_STAMP``, capture and trace state) are cleared by a symbol reset only.
A read of ``W_ij`` or ``PHASE_k`` returns both halves or all 24 bits from one ``clk_sym`` cycle.

Capture
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - IDLE
     - ARM goes to ARMED. Memory reads are served.
   * - ARMED
     - The next valid sample with ``ant_pilot`` set starts the capture and goes to CAPTURING. Memory reads get ERROR.
   * - CAPTURING
     - That sample and the next 1023 valid samples are written to addresses 0 to 1023 of both memories, then HELD is entered and ``IRQ_STATUS[0]`` is set. Memory reads get ERROR.
   * - HELD
     - RELEASE goes to ARMED if the CONTINUOUS bit of the same write is 1 or ARM is 1, else to IDLE. Memory reads are served.

ARM acts in IDLE only, and RELEASE in HELD only.
CONTINUOUS is stored on every write of ``CAP_CTRL``.
A symbol reset or a BIST run returns capture to IDLE, and memory contents are then undefined.
CONTINUOUS is cleared by a symbol reset and keeps its value through a BIST run.

Trace
~~~~~

A write of ``TRACE_CTRL`` stores ``RUN`` and K.
When ``RUN`` rises, the decimation counter, the pointer and WRAPPED are cleared, and writing ``RUN`` = 1 while it is 1 clears nothing.
A new K written while ``RUN`` is 1 applies from the next sample and does not clear the counter.
The pointer is the address of the next entry, and WRAPPED is set when the pointer first wraps from 255 to 0.
Trace reads are served while ``RUN`` is 0 and get ERROR while it is 1.
Which sample is traced first follows the specification, section Memories, so a bit-exact check starts trace while ``ant_valid`` is low.

Where requests meet
-------------------

Each row gives the outcome where two requests can meet on one address or resource, or says that the order is free.

Bridge and memories
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Bridge read of ``CAP0`` or ``CAP1`` against a capture write
     - Cannot meet. Capture writes only in CAPTURING, and reads in ARMED or CAPTURING get ERROR without touching the memory.
   * - Bridge read of ``TRACE_k`` against a trace write
     - Cannot meet. Trace writes only while ``RUN`` is 1, and reads then get ERROR. After a write of ``RUN`` = 0 has been answered, no further trace entry is written, so a later read sees every entry.
   * - ARM against a pilot sample in flight
     - Order free for a pilot sample that arrives while the write crosses into ``clk_sym``. Capture starts at the first pilot sample registered after the symbol side carries out the write, so the host arms ahead of the pilot block.
   * - RELEASE with CONTINUOUS against the next pilot
     - The block is released first, so the next pilot starts a new block only after the release.
   * - Bridge read of ``W_ij``, ``PHASE_k``, ``SAMPLES``, ``DROP0``, ``DROP1`` during traffic
     - The value of the cycle in which the symbol side serves the request. Which cycle that is, is free.
   * - Two bridge accesses
     - Cannot meet. The bridge carries one access at a time, in bus order.

Commit and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Commit during traffic
     - Nothing stalls and no sample is lost or repeated. The new set is active from edge E+1 in every stage, as in the specification, section Configuration and commit. ``CFG_STAMP`` tells E, exactly when ``ant_valid`` is high around it, and activation comes within 64 ``clk_sym`` cycles of the CTRL write with both clocks running.
   * - Configuration write (0x020 to 0x07F) while a commit is pending
     - ERROR, and the register keeps its value. Pending starts with the CTRL write that starts the commit, so a configuration write whose address phase lies in that write's data phase already gets ERROR. Writes before it are part of the commit. Reads are served.
   * - ``COMMIT`` written while a commit is pending
     - Ignored with OKAY. The pending commit keeps its ``RESTART`` value.
   * - ``COMMIT`` and ``BIST_START`` in one write
     - Both start, and their order is free.
   * - Commit against a bridge write
     - Independent paths, and their order is free.
   * - Commit while the symbol domain is in reset
     - The commit stays pending and is carried out when the symbol reset export has ended, always with a restart, in place of the configuration load after reset.
   * - Symbol reset during a pending commit
     - The commit is carried out after the reset, with a restart, or was acknowledged before it and the symbol side then loads the configuration again after the reset. Either way the register file is active after the reset and commit done is set.
   * - Configuration load after a symbol reset
     - It loads the register file as it stands when the load starts, including writes made since the last commit. It shows as a pending commit with ``RESTART`` (``STATUS[0]``, ``CTRL``), so configuration writes get ERROR meanwhile, and ends with commit done. Samples are taken from the edge after its activation edge, so its ``CFG_STAMP`` reads 0.
   * - Fabric reset during a commit
     - The running set is either the old one or the whole new one, never a mix. The new set becomes active only if the synchronized fabric reset export stays clear for 4 ``clk_sym`` cycles after the copy. The register file, ``STATUS[0]`` and ``IRQ_STATUS`` return to 0 either way.
   * - Fabric reset during a bridge access
     - The transfer ends with OKAY and read data 0 as the slave is reset, and a late answer is discarded. The fabric reset clears the request, but not its held address, write bit and data. An access that the symbol side has already started is carried out, and one that it has not yet started is either not started or carried out whole (order free).
   * - Symbol reset during a bridge access
     - ERROR, or OKAY if the answer crossed before the reset was seen (order free). A read answered OKAY returns the value read. A write may or may not have taken effect before the reset cleared it.
   * - Event and clear on one ``IRQ_STATUS`` bit in one cycle
     - The bit stays set.
   * - Event from another domain while the fabric domain is in reset
     - A capture done or drop event that occurs during the fabric reset is held on the symbol side and sets its ``IRQ_STATUS`` bit after the reset export ends. An event recorded just before the reset is cleared with ``IRQ_STATUS``, or, if its report had not been acknowledged, recorded again after the reset (order free). A BIST run that ends during the reset sets no bit (see BIST). The lock bits of ``STATUS`` are sent again after every fabric reset.
   * - Event from the symbol domain against a symbol reset
     - A report that is crossing when the reset arrives can be lost, whole or in part. Events not yet reported are lost.

BIST
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - BIST start during traffic
     - BIST holds the writers, capture, trace and the bridge at once. It then waits until the readers have returned every bank they have taken, that is until every word of those banks has been accepted at the decoder port, and only then tests. Samples are ignored from the hold to the end of the run, so the loops and the LMS keep their state and no word is formed or counted. Words in a writer's partial bank at the hold, and the words of samples still in the pipeline then, are lost without being counted in ``DROPN`` or flagged. A bank handed over in the last few cycles before the hold and not yet taken by the reader is either taken and delivered whole or lost whole without being counted (order free).
   * - Bridge access against BIST on a capture or trace memory
     - Cannot meet. A capture or trace read that the symbol side has started before the hold is served from the memory, and BIST raises BIST_EN only after that read has ended. A bridge access that reaches the symbol side from the hold on gets ERROR without touching a memory, and the fabric side refuses every bridge access while ``STATUS[8]`` is set.
   * - Reader or writer against BIST on an output buffer
     - Cannot meet. BIST writes through port A only after both writers are held, and reads through port B only after the readers have returned their banks. During the port-B pass the readers take no bank and acknowledge no restart.
   * - After a BIST run
     - Capture is IDLE, ``RUN`` is 0, memory contents are undefined, and the buffers restart through the reset restart handshake before the first word. The loops and the configuration are unchanged. K, the trace pointer and WRAPPED keep their values.
   * - Bridge access while BIST runs
     - ERROR at every bridge address while ``STATUS[8]`` is set, and after a fabric reset in a run until that run has ended.
   * - Fabric reset during BIST
     - The run goes on to its end and its result is lost. ``STATUS[8]``, ``STATUS[9]``, ``STATUS[10]``, ``BIST_RESULT``, ``bist_done`` and ``bist_fail`` read 0 from the reset on, and the run sets no BIST done interrupt. A start after the reset is taken, and its run begins when the old run has ended.
   * - Start while BIST runs
     - ``BIST_START`` and a rise of ``bist_start`` are ignored.
   * - Start while the symbol domain is in reset
     - Taken (``STATUS[8]`` is set at once), and the run begins when the symbol reset export has ended.
   * - Symbol reset during BIST
     - The run is aborted, and busy, done and the fail bits are cleared. A reset in the last cycles of a run either aborts it or lets it end with its whole result, and which of the two happens is free. A port-B pass that the decoder side has begun runs to its end, about 2.1 us, and the readers acknowledge the writers' restart after the reset only then, so the writers drop and count words until that time.
   * - Decoder reset during BIST
     - A reset whose export the symbol side sees while it waits for a port-B pass ends the run with the fail bits of the four buffers set, and that pass is not run after the reset. A decoder reset at any other time in a run does not change its result. A decoder reset while the run waits for the writers to restart at its end ends that wait, and the writers then restart under the decoder reset's rules.
   * - Decoder ready held low at a BIST start
     - The run waits for the decoder, because handed-over words are delivered before the test.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fabric domain in reset
     - ``ahb_hreadyout`` is 1, ``ahb_hresp`` 0, ``ahb_hrdata`` 0, ``irq`` 0, ``bist_done`` and ``bist_fail`` 0. A transfer is not taken, so it sees a zero-wait OKAY with read data 0 and changes nothing. The datapath runs on with its active set.
   * - Symbol domain in reset
     - Samples are ignored, bridge accesses and ``BIST_RESULT`` reads get ERROR, and the writers take no word. The readers present the banks they had already taken and then return them.
   * - Decoder domain in reset
     - ``decN_valid`` is 0 and ``decN_ready`` is ignored. The writers drop and count every word until the restart handshake ends after the reset, and words in the writer's partial bank and in the banks that the reader held are lost without being counted.
   * - First transfer after a fabric reset
     - A transfer whose address phase is in the first ``clk_fab`` cycle after the reset ends is served (``ID`` reads 0x424E5431). A bridge access or a ``BIST_RESULT`` read in that cycle gets ERROR, because ``STATUS[1]`` reads 1 in its data phase (``STATUS[2]`` reads 1 too). A ``COMMIT`` in that cycle is taken and crosses once the fabric reset export has ended. A bridge access in the second cycle is served.
   * - First accesses after a symbol reset
     - A sample in the first ``clk_sym`` cycle after the reset ends is ignored. Samples are taken from the configuration load on, which is active within 64 ``clk_sym`` cycles after the reset export ends, with ``clk_fab`` running and the fabric domain out of reset. Bridge accesses are served from the first cycle in which ``STATUS[1]`` reads 0. ``STATUS[0]`` rises up to 3 ``clk_fab`` cycles after ``STATUS[1]`` falls, so the end of the load is shown by commit done (``IRQ_STATUS[1]``), not by ``STATUS[1:0]`` = 0.
   * - First cycle after a decoder reset
     - ``decN_ready`` may be high, and ``decN_valid`` stays 0 until a bank has been handed over after the restart.
   * - Pulse of 1 ns on a reset pin
     - Acts as a full reset of that domain, and the other domains see it for at least 64 ns.

Output buffers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Buffer overflow
     - A word that arrives while its writer owns no bank with space is dropped. ``DROPN`` counts it (saturating at 0xFFFFFFFF), ``IRQ_STATUS[3]`` is set, and the next word written has drop = 1.
   * - Short gap in ``ant_valid`` with the decoder ready
     - A bank is handed over on a gap only when the other bank is free, so a gap never costs a word while the decoder keeps up.
   * - Stream switched off while the reader reads
     - No word is formed for a sample whose edge 8 comes after E. The partial bank is handed over once the other bank is free, the reader delivers every word handed to it, and then ``decN_valid`` falls.
   * - Stream switched on again while a bank is still being read
     - The writer kept its bank pointer and ownership, so it writes only into a bank that it owns. Words that find no free bank are dropped and counted as in an overflow.
   * - Hand-over against a bank return in one cycle
     - Order free. A bank returned in the same cycle may be seen as free at that edge or the next.
   * - Hand-over against a symbol reset or a BIST hold
     - The writer withdraws every bank that it has handed over. A bank that the reader has already taken is delivered whole and then returned. A bank handed over in the last few cycles and not yet taken is either taken and delivered whole or lost whole without being counted (order free).
   * - Hand-over against a decoder reset
     - Every bank handed over and every bank that the reader held is lost without being counted, and so is the writer's partial bank.
   * - Restart request against banks that the reader holds
     - The reader acknowledges the restart only after it has returned every bank it holds, so the restart waits for as long as the decoder holds ``decN_ready`` low. The writer drops and counts every word until the acknowledge arrives, and then starts at bank 0.

Outside BIST the two streams are independent, and nothing at one decoder port depends on the other.
A BIST start waits for both readers, so ``decN_ready`` held low at one port delays the test and the samples of both streams.

BIST and restarts with stream 1 off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In single-stream fallback (``stream_en`` = 1, ``loop_en`` = 0x7) the stream enable stops only stream 1's datapath units.
Stream 1's writer, reader and two banks sit behind clock gates of their own, and no enable of these gates holds the stream enable.
The writer's gate takes only the one-cycle pulse of a switch-off.
These gates rest in fallback because no stream 1 word arrives, and BIST and the restart handshake open them as with both streams on:

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Clock gate
     - Opened for BIST by
     - Opened for a restart by
   * - ``clk_sym`` root
     - the start request and the run, until the result crossing is at rest
     - a writer restarting, the decoder reset export
   * - ``clk_dec`` root
     - the port-B request, the port-B pass and its result crossing
     - a writer's restart request, a reader's acknowledge
   * - writer, each stream
     - a change of the BIST hold that the writer has not yet followed
     - the decoder reset export, the writer's own restart
   * - reader, each stream
     - the writer's restart requests at the start and the end of the hold
     - the restart request and the acknowledge
   * - bank port A (``clk_sym``) and port B (``clk_dec``), each bank
     - BIST_EN of that port
     - none
   * - BIST sequencer (``clk_sym``) and port-B pass (``clk_dec``)
     - the start, the run and the port-B request
     - none

A BIST run in fallback is therefore the same run as with both streams on.
Both writers are held and restarted, March C- and the port-B pass test all ten memories, and ``BIST_RESULT`` bits 4 and 5 report stream 1's banks.
A decoder reset in fallback restarts both writers, stream 1's included, although its gate was closed when the reset came.
The host sees the following:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event in fallback
     - Outcome
   * - Fallback committed during traffic
     - Stream 1's last word is for sample ``CFG_STAMP`` - 9, with samples numbered from 0 in the order that ``SAMPLES`` counts them. Every stream 1 word up to it is delivered, and then ``dec1_valid`` stays low.
   * - BIST by register or by pin
     - ``STATUS[8]``, then ``bist_done``, ``STATUS[9]``, ``bist_fail`` and ``BIST_RESULT`` as with both streams on, so a fault in ``u_obuf_s1_b0`` or ``u_obuf_s1_b1`` sets ``bist_fail``. Stream 0 behaves as in BIST start during traffic. No stream 1 word appears and ``DROP1`` keeps its value.
   * - Decoder reset
     - Stream 0 behaves as in Decoder domain in reset, and the first stream 0 word written after the restart has drop = 1. Stream 1 has no word to drop, so ``DROP1`` keeps its value and ``dec1_valid`` stays low.
   * - Stream 1 switched on after a BIST run or a decoder reset
     - Stream 1's writer starts at bank 0. With ``ant_valid`` high around the activation edge, the first stream 1 word is for sample ``CFG_STAMP`` - 3, the sample whose edge 3 is E+1. From it on every stream 1 word is delivered in order with drop = 0, and stream 0 goes on without a gap.

We checked these outcomes by simulation with good memories and with one read bit of ``u_obuf_s1_b1`` stuck at 0 on port A or port B, on the RTL and on the final netlist of release 1.0 (``make stream-off``, ``make stream-off-gates``).
On both, a BIST start with the readers empty took 107.2 us to ``bist_done``, as long as the testbench's BIST run from idle with both streams on takes on the release 1.0 netlist (run r28).
