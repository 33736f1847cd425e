Bharani-PNT specification
=========================

Bharani-PNT tracks the phase noise of the four oscillators of a 2x2 line-of-sight MIMO link and separates its two streams.
It is one flat block in IHP SG13G2 with top module ``bharani`` and ten kit SRAMs, clocked at 105 MHz on the symbol clock.
The requirements estimated about 32,000 instances, but the first synthesis gave 134,644 logic cells, so the planned size is corrected to about 137,000 logic cells (section Size).
Each of the link's four antennas has its own oscillator, so the block tracks four phase-noise processes from two decision streams.
What the ports and registers show, and the outcome wherever two requests meet, is given in the interface specification.

Datapath
--------

In every ``clk_sym`` cycle with ``ant_valid`` high, both receive antennas deliver one complex sample of 10-bit I and Q.
The sample passes through these units in turn:

- two receive rotators, which derotate antenna 0 and 1 by oscillators RX0 and RX1,
- the 2x2 complex equalizer, which forms y = W x,
- two transmit rotators, which derotate stream 0 and 1 by oscillators TX0 and TX1 and give the soft symbol z,
- per stream, a slicer for square QAM from 4 to 1024 points and a decision-directed phase detector,
- the error map, which multiplies the two stream errors by the host-loaded 4x2 matrix M,
- four second-order loops, each with a phase accumulator and a sine-cosine table, which load the operand registers of the rotators.

The LMS unit adapts W beside the loop.
Oscillator k is numbered 0 (RX0), 1 (RX1), 2 (TX0) and 3 (TX1).

Number formats
~~~~~~~~~~~~~~

All arithmetic is two's complement and all phase arithmetic is modulo 2^24, which is one turn.
Two operators are used throughout:

- rnd(v, s) = (v + 2^(s-1)) >>> s, which adds one half and shifts right arithmetically (round half up),
- sat_n(v), which clamps v to the range -2^(n-1) to 2^(n-1) - 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Bits
     - Scale
   * - r, antenna sample
     - 10
     - input LSB
   * - c, s, cosine and sine
     - 12
     - 2047 is 1.0
   * - x, receive rotator output
     - 12
     - about two x LSB per input LSB
   * - W, coefficient
     - 16
     - 1024 is unity gain (z LSB per x LSB)
   * - y, z, equalizer output and soft symbol
     - 14
     - 6 integer and 8 fraction bits, constellation points are odd integers
   * - d, decision
     - 6 per axis
     - odd integer from -31 to 31
   * - e = d - z, slicer error
     - 14
     - 8 fraction bits
   * - pe, stream phase error
     - 16
     - about 256 per radian
   * - M, map entry
     - 16
     - 16384 is 1.0
   * - oe, oscillator error
     - 16
     -
   * - phase, integrator, loop output
     - 24
     - 2^24 is one turn
   * - A, LMS accumulator
     - 24
     - W = A[23:8]

The sine-cosine table holds T[k] = round(2047 sin(2 pi (k + 0.5) / 1024)) for k = 0 to 255, rounded as Python's ``round()`` does, which gives values from 6 to 2047.
For a 10-bit phase p = phase[23:14] with quadrant q = p[9:8] and index i = p[7:0], sin(p) is T[i], T[255-i], -T[i] and -T[255-i] for q = 0, 1, 2 and 3.
The cosine is cos(p) = sin((p + 256) mod 1024).

A rotator turns its input back by the phase of its oscillator, with c and s taken from that oscillator's operand register:

- out_re = in_re c + in_im s,
- out_im = in_im c - in_re s.

Stage table
~~~~~~~~~~~

Edge k is the clock edge that loads the stage-k register for the sample that the input register loaded at edge 0.
Every stage register has a valid bit, and v_k at the next edge takes v_(k-1) in every cycle, so the pipeline shifts and never stalls.
A data register of stage k loads only when v_(k-1) is 1 (clock gate or mux enable) and holds otherwise.
State changes only in a cycle whose stage valid is 1, which covers the loop integrators, phase accumulators, operand registers, LMS accumulators, lock counters and trace counters.
A gap in ``ant_valid`` therefore freezes the loops and the LMS unit, and every latency below is a count of cycles.

From the equalizer products (edge 3) to the LMS update (edge 11), stream i has its own valid chain.
Its stage k works at edge t only if its previous stage held a valid sample and stream i is enabled in the configuration that applies at edge t, and its first stage takes v2.
A stream switched on at activation edge E therefore gives its first word for the sample whose edge 3 is E+1, and nothing left in its registers from before a switch-off is ever used.

.. list-table::
   :header-rows: 1
   :widths: 6 22 72

   * - Edge
     - Register
     - Rule
   * - 0
     - input register
     - Loads ``ant0_i``, ``ant0_q``, ``ant1_i``, ``ant1_q`` and ``ant_pilot`` when ``ant_valid`` is 1, and v0 takes ``ant_valid``.
       It is a port register on the ungated branch of ``clk_sym``.
   * - 1
     - RX rotator products
     - For antenna a and oscillator RXa, the products r_i c, r_q s, r_q c and r_i s, 22 bits each.
   * - 2
     - x_a
     - x_re = rnd(r_i c + r_q s, 10) and x_im = rnd(r_q c - r_i s, 10), 12 bits, which cannot overflow.
   * - 3
     - equalizer products
     - For row i and column j, the four real products of W_ij and x_j, 28 bits each, with W as the LMS accumulators hold it in the cycle before this edge.
   * - 4
     - y_i
     - y_i = sat14(rnd(W_i0 x_0 + W_i1 x_1, 10)), complex.
       clip_y_i is set when re or im saturated.
   * - 5
     - TX rotator products
     - Stream i with oscillator TXi, the products y_re c, y_im s, y_im c and y_re s, 26 bits each.
   * - 6
     - z_i
     - z_re = sat14(rnd(y_re c + y_im s, 11)) and z_im = sat14(rnd(y_im c - y_re s, 11)).
       clip_i = clip_y_i or a saturation here.
   * - 7
     - d_i, e_i
     - Per axis, d = clamp(2 (z >>> 9) + 1, -(L-1), L-1) with L = 2, 4, 8, 16 and 32 for 4, 16, 64, 256 and 1024 QAM, and e = sat14((d << 8) - z).
   * - 8
     - pe_i, output word, lock
     - pe = sat16((z_im d_re - z_re d_im) >>> g) with g = 1, 3, 5, 7 and 9 for 4 to 1024 QAM.
       The output word and the lock counter are updated at the same edge.
   * - 9
     - map products
     - p_ks = M_ks pe_s', 32 bits, where pe_s' is pe_s when stream s holds a valid sample at edge 9 under the configuration of edge 9, and 0 otherwise.
   * - 10
     - oe_k
     - oe_k = sat16(rnd(p_k0 + p_k1, 14)).
   * - 11
     - loop filter
     - If loop k is enabled and v10 is 1, I_k takes I_k + (sext(oe) << ki_k), and u_k takes (sext(oe) << kp_k) + I_k + (sext(oe) << ki_k), both modulo 2^24.
   * - 12
     - phase accumulator
     - If loop k is enabled and v11 is 1, phi_k takes phi_k + u_k modulo 2^24.
   * - 13
     - operand registers
     - If loop k is enabled and v12 is 1, c_k and s_k take the cosine and sine of the new phi_k[23:14], in every rotator that uses oscillator k.

After reset or restart every phi, I and u is 0 and every operand register holds the values for phase 0 (c = T[255] = 2047, s = T[0] = 6).
Every complex product is listed as four real products.
The three-multiplier form gives the same sums, so it may replace them in a stage if first synthesis shows that it is smaller and the stage still meets timing.
The slicer registers each decision as three radix-4 Booth digits instead of d itself, and the edge 8 stage forms z_im d_re - z_re d_im from them as one sum of six partial products, with the saturation decided on the unshifted difference beside the shift.

Loop latency
~~~~~~~~~~~~

The customer's requirements allow at most 14 cycles from a sample's arrival to the phase update that it causes reaching the rotators.
We use 13 registered stages, which leaves one cycle for timing closure.
A sample loaded at edge 0 is turned by the receive rotators with the operand values that stand at edge 1.
With continuous valid, the first sample whose receive rotation uses the update caused by sample n is therefore sample n+13, and for the transmit rotators it is sample n+9.

The input register must stay the only register between the ports and the receive rotator products.
Only then does the RX sample gap at the ports equal the true latency, because a stage added ahead of the receive rotators would not change that gap.
A change ahead of the rotators must keep the single input register or add its stages to the figure.

The loop run measures both sample gaps at the ports and prints the larger as ``FIGURE loop_latency_cycles``, which must print 13.
Sign-off holds the maximum over the runs (``bench_max_loop_latency_cycles``) to 14.

LMS unit
~~~~~~~~

Coefficient W_ij has row i (stream) and column j (antenna), and each has a 24-bit accumulator A_ij with W_ij = A_ij[23:8].
The LMS pipeline runs beside the loop and is not part of its latency.
For a sample with its stage valid set:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Rule
   * - 8
     - Products of e_i and (c + j s), where c and s are the TXi operand values that rotated the same sample at edge 5.
   * - 9
     - eb_i = sat14(rnd(e_re c - e_im s, 11)) + j sat14(rnd(e_re s + e_im c, 11)), the error turned back into the equalizer frame.
   * - 10
     - For the coefficients of the current slot, g = eb_i conj(x_j) with x_j from edge 2 of the same sample, so g_re = eb_re x_re + eb_im x_im and g_im = eb_im x_re - eb_re x_im (27 bits).
   * - 11
     - A_ij takes sat24(A_ij + sat24(g >>> mu)) for each real part, if ``lms_en`` is set and stream i is enabled.

A 2-bit slot counter advances on every valid sample entering edge 10 (v9), whether or not the selected row is enabled, and is cleared by reset and restart.
With ``LMS_ENGINES`` = 1, slots 0 to 3 update W_00, W_01, W_10 and W_11, one coefficient per valid sample.
With ``LMS_ENGINES`` = 2, engine 0 updates W_0j and engine 1 updates W_1j with j = slot[0], so each coefficient is updated every second sample.
Updates of row i are skipped, and its engine gated, while stream i is disabled.
Each engine keeps its own copy of the slot counter, so that its operand selects are driven from beside the multipliers, and the copy always equals the counter.
The equalizer reads W from the accumulators, so with continuous valid an update made at edge 11 of sample n first reaches the equalizer products of sample n+9.

The sign follows e = d - z and A += g, so W moves toward the decision.
As a check, one tap with x = 1, d = 1 and W = 0.9 gives e = +0.1, and W rises toward 1.

Adaptation speed
~~~~~~~~~~~~~~~~

An update adds g / 2^mu to A, so W moves by g / 2^(mu+8) LSB and y_i by that times x_j / 2^10.
With g = eb conj(x_j), the expected step on z is e ``|x_j|^2`` / 2^(mu+18) per update.
Each update therefore removes a fraction b = E ``|x_j|^2`` / 2^(mu+18) of the coefficient's error.
We take E ``|x|^2`` = 2^18 as the reference level (about 362 x LSB rms per axis, an input of about 181 LSB rms per axis), at which b = 2^-mu.

A coefficient is refreshed every R valid samples, with R = 4 for one engine and R = 2 for two, which is 38.1 ns and 19.0 ns with continuous valid.
Its error then decays with a time constant of tau = R / b valid samples.

.. list-table::
   :header-rows: 1

   * - mu
     - b at the reference level
     - tau, one engine
     - tau, two engines
   * - 4
     - 1/16
     - 64 samples (0.61 us)
     - 32 samples (0.30 us)
   * - 6
     - 1/64
     - 256 samples (2.44 us)
     - 128 samples (1.22 us)
   * - 8
     - 1/256
     - 1,024 samples (9.75 us)
     - 512 samples (4.88 us)
   * - 10
     - 1/1024
     - 4,096 samples (39.0 us)
     - 2,048 samples (19.5 us)

Because an update reaches the equalizer nine samples later, a coefficient makes D = 2 (one engine) or D = 4 (two engines) further updates from errors that do not yet see it.
The recursion w(k+1) = w(k) - b w(k-D) is stable for b < 2 sin(pi / (4D + 2)), which is 0.62 for D = 2 and 0.35 for D = 4.
Both coefficients of a row act on one error, so we keep b at or below 1/8 (mu of 3 or more at the reference level).

Convergence bar.
The workload run starts both streams at 1024-QAM with kp = 8 and ki = 0 on every loop and mu set for b of about 1/64 (mu = 5), on the line-of-sight channel [1, -j; -j, 1] / sqrt(2) with a complex Gaussian error of 7% rms on each entry and noise 40 dB below the signal (1.4 LSB rms per axis).
Its W_INIT is the channel inverse with a complex Gaussian error of 3% rms on each coefficient, drawn with the channel and the data from seed 11 of the reference model's case generator.
The slicer error power of a stream is the mean of (256 d - z)^2 over its words, re and im summed, divided by 65536 (symbol units squared).
Over the last 250 words of each stream of the workload case it must be below 0.12 and below 0.6 times the power over the first 250 words.
The reference model gives 0.509 to 0.088 and 0.301 to 0.083 for streams 0 and 1 with one engine, and 0.245 to 0.084 and 0.187 to 0.074 with two.
Over 1000 seeds of the same draw the reference model ends below 0.15 on both streams in 873 runs with one engine and 910 with two.
The other runs stay above 0.55, mostly those whose largest coefficient error exceeds 4.5%, so the bar holds for the workload seed and not for every draw.

The engine count is chosen after first synthesis as the value whose logic cell count, buffers and ties aside, lies nearest 32,000.
The reference model carries the same parameter.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - first synthesis, logic cells without buffers, ``LMS_ENGINES`` = 1 (run r02)
     - 134,644
   * - first synthesis, logic cells without buffers, ``LMS_ENGINES`` = 2 (same settings, run r09)
     - 141,844
   * - ``LMS_ENGINES`` chosen
     - 1

Size
~~~~

Both engine counts lie far above the estimate of 32,000, so the count rule picks ``LMS_ENGINES = 1``.
The cells are set by the products: about 9,800 bit-products in two-input gates, because the kit has no full-adder cell.
The largest units are the equalizer rows, the error-map columns, the LMS error rotators, the transmit rotators and the LMS engine (run r02).
Booth products with the default ABC script cut the count to 98,818 but missed the period by 3.4 ns after repair (run r09), so they are not used.
The planned size is therefore corrected to about 137,000 logic cells, the count of the frozen RTL (137,289 by sign-off's count, run r17).
The cell ceiling is twice that, 275,000, and synthesis may hold 1.5 times the planned size.
Nothing was padded or cut to reach a size.

Lock detector and clip
~~~~~~~~~~~~~~~~~~~~~~

Each stream has a lock detector updated at edge 8.
A sample is small when ``|e_re|`` and ``|e_im|`` are both at most ``lock_thr``.
An 8-bit counter C takes min(C + 1, 255) on a small sample and max(C - 16, 0) otherwise.
Lock is set when C reaches 255 and cleared when C reaches 0.
Reset, restart and the switch-on of the stream clear C and lock.
The clip bit of a word reports saturation at edge 4 or edge 6 of that sample.

Configuration and commit
------------------------

The host writes the configuration into the fabric-domain register file, and it takes effect only on a commit.
A commit copies the whole register file into the symbol domain in one ``clk_sym`` cycle, first into a shadow set.
The shadow set becomes active only if the synchronized fabric reset export stays clear for 4 ``clk_sym`` cycles after the copy, and is discarded otherwise.
The 4 cycles cover the synchronizer delay, so a fabric reset that cleared the register file while it was being copied is always seen before activation.
The running set is therefore always one whole configuration, old or new, and the loop never sees half a matrix.
Only a shadow set that became active is acknowledged, and a discarded copy is taken again while the request stands.

Edge E is the activation edge.
Every stage uses the new values from edge E+1, so a sample in flight can use the old values in early stages and the new ones in later stages, and the reference model does the same with E as a cycle index.
The symbol side records ``CFG_STAMP``, the number of valid samples registered at edge 0 at edges up to and including E, counted from symbol reset.
With continuous valid, sample ``CFG_STAMP`` - 1 was loaded at edge E.

The symbol-side set is ``pnt_config_t`` in the package: ``stream_en[1:0]``, ``loop_en[3:0]``, ``lms_en``, ``qam[1:0]``, ``kp[3:0]``, ``ki[3:0]``, ``mu``, ``lock_thr``, ``map[3:0][1:0]`` (oscillator, stream) and the initial coefficients ``w_init``.

Restart and switching
~~~~~~~~~~~~~~~~~~~~~

A commit with ``RESTART`` clears at activation every loop (I, u, phi and the operand registers to phase 0), sets every LMS accumulator to A = W_INIT << 8, and clears the lock counters and the slot counter.
A stream that a commit switches on gets the same for its row and its lock detector, and a loop that a commit switches on gets it for that loop.
The restart wins at edge E+1.
Every register that it clears takes its cleared value at that edge, and any update that the edge would have made to it is lost.
A word formed at E+1 on a restarted stream therefore carries lock 0, and a restarted loop that updates its phase at E+1 reports and traces phase 0.
A sample that reaches edge 10 at E+1 still uses the slot value from before E+1.
After a symbol reset the symbol side requests the configuration itself, as a commit with ``RESTART``, and ignores samples until it is loaded.

A stream switched off has its phase error forced to 0 at the map input, so no stale error drives the loops.
Its writer then hands over its partial bank, once the reader has the other bank free, and only after that do the stream's gates close.
The writer keeps its bank pointer and bank ownership across a switch-off and switch-on, and only the reset restart handshake clears them, so a stream switched on again never writes into a bank that the reader is still reading.
A loop switched off holds I, u, phi and its operand registers, and its trace stops.

Single-stream fallback runs stream 0 from both antennas with stream 1, its equalizer row and the TX1 loop switched off.
The LMS unit then updates row 0 only, so one engine is gated half of the time, and of two engines the row-1 engine stops.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 32 20 18

   * - Instances
     - Macro
     - Use
     - Clocks
   * - ``u_cap0``, ``u_cap1``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - pilot-block capture, antenna 0 and 1
     - ``clk_sym``
   * - ``u_obuf_s0_b0``, ``u_obuf_s0_b1``, ``u_obuf_s1_b0``, ``u_obuf_s1_b1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - output buffer, two banks per stream
     - port A ``clk_sym`` (write), port B ``clk_dec`` (read)
   * - ``u_trace0`` to ``u_trace3``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - phase trace of RX0, RX1, TX0, TX1
     - ``clk_sym``

Every macro sits in its wrapper (``pnt_sram_cap``, ``pnt_sram_trace``, ``pnt_sram_obuf``) with these rules:

- the wrapper has its own clock gate, enabled for an access in this cycle or the next,
- MEN is low in every cycle without an access,
- A_DLY and B_DLY are tied to 1, as the datasheet requires, and BM is all ones,
- read data is registered beside the macro, and the registered value is the wrapper's output, one cycle after the macro's,
- the BIST pins are brought out of the wrapper.

Read data is registered before any mux because the kit's slow Liberty gives an access of 7.25 to 7.39 ns for the 1024x32 macro, 5.25 to 5.39 ns for the 256x32 two-port and 4.99 to 5.13 ns for the 256x16, against periods of 9.524 ns and 8.0 ns.
These access times come from the kit's Liberty model and are estimates.

Capture stores, once armed, the next sample with ``ant_pilot`` set and the 1023 valid samples after it, as {sext16(i), sext16(q)} at addresses 0 to 1023 of both memories.
It then holds the block until the host releases it, and in continuous mode rearms only then, so a block is never overwritten while it is read.

Trace writes phi_k[23:8] at edge 12, at one pointer for all four memories that counts modulo 256.
One decimation counter advances in every cycle in which any enabled loop updates its phase while ``RUN`` is 1.
The first such sample after ``RUN`` rises is written, and then every 2^K-th (counter mod 2^K = 0).
Memory k is written only if loop k updated its phase in that cycle, and the pointer advances after every written sample.
The register behaviour of capture and trace is in the interface specification.

Output buffers
~~~~~~~~~~~~~~

Each stream has a writer on ``clk_sym``, a reader on ``clk_dec`` and two banks.
The writer owns at most one bank at a time and writes words at addresses 0 upward.
It hands a bank to the reader with its last address in three cases:

- the bank holds 256 words,
- at the edge that ends the 16th consecutive cycle without a word for this stream, or at any later word-less edge, when the bank is not empty and the other bank is free (if the other bank is not free, the writer keeps the bank and goes on filling it when words resume),
- after a commit switched the stream off, at the first word-less cycle in which the other bank is free.

Each bank crosses with two levels.
The writer raises ``full`` (with the 8-bit last address as held data), the reader raises ``taken`` when it takes the bank, the writer then drops ``full``, and the reader drops ``taken`` after the last word of the bank has been accepted.
A bank is free for the writer when both levels are low.

After a hand-over the writer takes the other bank when the reader has returned it.
A word that arrives while the writer owns no bank with space is dropped and counted, and the next word written carries the drop flag.
The reader takes the handed-over banks in order, reads ahead so that with ready high it delivers one word per ``clk_dec`` cycle within a bank, and returns a bank by handshake after its last word is accepted.
The two ports of a macro therefore never access one bank at once, which matters because the macro has no conflict handling.

The 16-cycle rule keeps a short gap in ``ant_valid`` from handing over a nearly empty bank.
Handing over on every gap would let the writer run out of banks while the decoder reads, and lose about 200 words with the decoder ready.
While a hand-over waits, the writer keeps the ``clk_sym`` root open.

After a reset of either domain, seen through the other domain's synchronized reset export, the hand-over restarts at both ends over a separate request and acknowledge pair.
The writer requests a restart after its own reset, on the decoder reset export, and at the start and the end of a BIST hold.
It drops and counts words until the reader, holding no bank, acknowledges, and both sides then start at bank 0.
After a symbol reset the reader still presents every word of the banks it had taken and then returns them.
A decoder reset discards the banks that the reader held.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Period
     - Contents
   * - ``clk_sym``
     - 9.524 ns (105 MHz)
     - input stage, loop, LMS, capture, trace, output writers, configuration copy, bridge target side, memory BIST
   * - ``clk_dec``
     - 8.0 ns (125 MHz)
     - output readers and the decoder ports
   * - ``clk_fab``
     - 20.0 ns (50 MHz)
     - AHB-Lite slave, register file, interrupt, BIST start and status

The three clocks are asynchronous to each other.
Every crossing uses the ``pnt_sync2`` wrapper on a request and acknowledge handshake, and the data that goes with it is held until acknowledged.
Each crossing is bounded by a maximum delay of the smaller period of its two clocks with clock latency ignored, and its hold check is cut.
We use no clock groups.

Each domain has its own reset (``rst_sym_n``, ``rst_dec_n``, ``rst_fab_n``), asserted asynchronously and released through a 2-flop ``pnt_reset_sync`` in its domain, which ``scan_mode`` bypasses to the pin.
Each domain exports its reset state, held for 8 of its own cycles after release, and the other two domains synchronize it.
The hold makes even a 1 ns pulse on a reset pin last at least 64 ns (three ``clk_fab`` periods) as seen from outside.
A reset can cut a handshake short while the other side still answers it, so a side that leaves its reset takes part in a handshake again only once its own export has ended.
By then the other side has seen the export and has finished with what the reset cut short.
The commit, the interrupt report and the BIST port-B pass follow this rule, and the BIST side withdraws a port-B request that waits when it sees the decoder reset export.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset alone
     - Cleared
     - Unaffected
   * - symbol
     - datapath, loops, LMS, capture (IDLE), trace (RUN 0), writers, ``SAMPLES``, ``DROP0``, ``DROP1``, ``CFG_STAMP``, BIST sequencer.
       Samples are ignored until the configuration is loaded, and a BIST run in progress is aborted with no result.
     - register file, BIST results of a finished run, readers (they present the banks already taken and return them), bus
   * - decoder
     - readers, so ``dec0_valid`` and ``dec1_valid`` stay low.
       The writers drop and count words until the restart handshake has ended.
     - datapath, loops, configuration, capture, trace, bus
   * - fabric
     - register file to its defaults, ``IRQ_STATUS``, ``IRQ_ENABLE``, a pending commit, BIST busy, done and results (``BIST_RESULT``, ``bist_done``, ``bist_fail``).
       A BIST run in progress goes on to its end, and its result is lost.
     - datapath with its active configuration, capture, trace, buffers

No port accepts a transfer while the logic behind it is in reset.
A domain's root clock stays open during its own reset until its export has ended, and for ``clk_sym`` until the configuration has been loaded.
Without that, a domain reset while its wake causes are idle would have no clock to finish its reset sequence.

Port budgets
~~~~~~~~~~~~

The requirements give the chip's share of each port path: 4.3 ns for the antenna inputs, 3.2 ns for the decoder outputs and 10 ns each way for the AHB port.
The decoder's ready input gets 4.8 ns, the share of the 8 ns period that the 3.2 ns output budget leaves to the decoder.
The test pins and the BIST pins are timed on ``clk_fab`` with 10 ns each way, as the AHB port is, and in the test modes every port gets 10 ns each way, a quarter of the 40 ns test clock.
The block keeps what the chip's share and the setup uncertainty of 3% of the period leave:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Ports
     - Period (ns)
     - Chip (ns)
     - Uncertainty (ns)
     - Block (ns)
   * - ``ant_valid``, ``ant_pilot``, ``ant0_i``, ``ant0_q``, ``ant1_i``, ``ant1_q``
     - 9.524
     - 4.3 in
     - 0.286
     - 4.94 to the input register
   * - ``dec0_data``, ``dec0_valid``, ``dec1_data``, ``dec1_valid``
     - 8.0
     - 3.2 out
     - 0.24
     - 4.56 from the clock
   * - ``dec0_ready``, ``dec1_ready``
     - 8.0
     - 4.8 in
     - 0.24
     - 2.96 to the output registers
   * - ``ahb_*``, ``irq``, ``bist_*``, ``scan_*``
     - 20.0
     - 10 each way
     - 0.6
     - 9.4
   * - every port in shift and capture
     - 40.0
     - 10 each way
     - 1.2
     - 28.8

Budgets count from the mean clock arrival at the block's port registers, and every minimum delay is 0 ns.
The decoder outputs come straight from registers, and ready enables those registers without a register of its own, which is why it has the smallest share in the block.
In the test modes each chain's ``scan_in`` and ``scan_out`` bit is timed on the clock of its chain.
Each port is driven by ``sg13g2_buf_4`` and loads 20 fF.

Power management
----------------

Idle power is set by the radio's standby budget while the link is down.
The customer's requirements ask for idle standard-cell power of at most 15% of full load, single-stream fallback of at most 60%, at least 95% of flops behind clock gates and idle SRAM power at leakage only.
Full load is both streams at 1024-QAM on random data with LMS, continuous capture and tracing running, and idle means no valid input with the bus alive.
The three power states are these:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - State
     - Configuration
     - What runs
   * - full load
     - ``STREAM`` with both streams, all four loops and ``lms_en`` set, capture armed in continuous mode, trace ``RUN`` 1
     - every unit, with ``ant_valid`` high in every cycle
   * - fallback
     - ``stream_en`` = 1 and ``loop_en`` = 0x7 (TX1 off)
     - both receive rotators, stream 0, row 0 of the equalizer and of the LMS, loops and NCOs 0 to 2
   * - idle
     - any, with ``ant_valid`` low
     - the always-on branches of the three clocks and the logic listed below, the bus when it is used, and every SRAM deselected

The ``clk_sym`` root closes 32 cycles after the last valid sample, once nothing else holds it open, and the ``clk_dec`` root once the readers have returned their banks.

Root gates
~~~~~~~~~~

A root gate (``pnt_clock_gate`` around ``sg13g2_slgcp_1``, test enable on ``scan_en``) sits beside each clock pin.
A root enable is the OR of a port-register term and ``wake_q``, a register on the ungated clock loaded from the OR of the other wake causes (synchronizer second stages and local counters).
Both terms are registers, so the gate latch never sees a pin or a synchronizer first stage.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Root
     - Open while
   * - ``clk_sym``
     - registered ``ant_valid``, a drain count of 32 cycles after the last valid sample, a bridge request pending, a capture or trace read in progress, a commit pending, an interrupt event or lock change not yet reported, BIST running, a reset export of another domain pending, its own reset until its export has ended and the configuration is loaded, a writer with words in its bank, a bank handed over or a restart in progress
   * - ``clk_dec``
     - a bank handed over or being read, a bank return pending, a writer's restart request, the BIST port-B pass and its result crossing, a reset export of another domain, its own reset until its export has ended
   * - ``clk_fab``
     - a registered bus transfer (``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``), a registered ``bist_start``, any event from another domain pending (interrupt source, status change, reset export, bridge acknowledge), its own reset until its export has ended

The drain count of 32 covers the eight edges to the output word and the writer's 16-cycle timeout after the last word, with margin.

Only this logic runs on ungated clocks:

- the ungated port registers of each interface (``ant_valid`` and the gates of the sample registers, the AHB address phase, and the gates of the decoder output registers that ``dec0_ready`` and ``dec1_ready`` enable), on the port branch of their clock (see Clock tree),
- the wake logic and ``wake_q``,
- both stages of every synchronizer that feeds a root enable,
- the reset synchronizers and the reset export counters.

A root enable woken from a synchronizer first stage could see a metastable level and cut a runt clock pulse, which is why both stages and the register after the OR are ungated.
Data port registers hold by a mux enable.

Second-level gates
~~~~~~~~~~~~~~~~~~

Below the roots, a gate covers each of these units:

- each RX rotator, each equalizer row, each TX rotator, each slicer with its detector, each error-map column,
- the LMS unit, one gate per engine,
- each loop with its NCO, each trace memory, capture,
- each output writer, each reader, the configuration copy and BIST.

Synthesis adds register-level gates for the remaining enables.
Every gate is ``sg13g2_slgcp_1`` with its test enable on ``scan_en``.
In fallback, stream 1's TX rotator, slicer, detector, map column, row 1 of the equalizer and the LMS, and the TX1 loop, NCO and trace are stopped by the stream enable.
Stream 1's writer, reader and two banks keep gates of their own whose enables hold the BIST and restart terms but no stream enable term, so they close in fallback only because no word arrives.
A BIST run in fallback therefore holds and restarts both writers and tests all ten memories, and a decoder reset restarts stream 1's writer as well.
The receive rotators and the LMS x delay line keep running in fallback, so the x operands of each equalizer row and of each LMS engine are forced to zero while the stream of that row is disabled.
In each equalizer row the forcing term is the same stream enable that gates the product registers, so no loaded product changes.
In the LMS unit the term is that enable registered beside the engines, which keeps the configuration register off the multiplier paths.
It is 1 in every cycle in which an engine loads, because the edge-9 valid bits are registered only while their stream is enabled, and a simulation check in the engine reports any load with the operands forced.
The same register cannot serve the equalizer rows, whose products load from edge 2, where the valid bit is not yet qualified.
A per-unit power estimate on the first placed netlist shows whether fallback reaches 60%, while RTL changes are still cheap.

Clock tree
~~~~~~~~~~

Each clock has two parts below its pin: a port branch that carries exactly the port registers, and the rest of the tree, which carries the root gate and the ungated logic listed above.
A port register is a flop on a path from an input or to an output with a port delay, in the functional mode with ``scan_en`` and ``scan_mode`` held at 0 and the reset inputs bounded by their maximum delay.
A clock gate whose latch captures an input is not counted, but its registers are (42 on ``clk_sym``, 78 on ``clk_dec`` and 412 on ``clk_fab`` in release 1.0).
The tree is built in the flow from the gates of the netlist, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - Contents
   * - port branch
     - one buffer beside the clock pin, fed from the clock pin's own net rather than from a leaf of the main tree, then the heads: a buffer for the ungated port registers, the gates whose registers are all port registers (moved whole), and copies of the gates in front of port registers that share a gate with other registers
   * - trunk
     - the root gate, the wake logic, the synchronizers and the reset logic, unbalanced
   * - root gate to unit gates
     - the tree that the tree builder makes for the root gate's loads, without latency padding
   * - unit and register gates
     - a tree for each gate's registers, without latency padding
   * - leaves
     - at most eight clock pins within 250 um (half-perimeter with the driver)

A copy of a gate has the same enable and test enable as the gate and is clocked from the copy of the gate above it, so that its registers stop exactly when they would have behind the original.
Stream 1's reader registers ``fifo_count``, ``read_pointer`` and ``transfer_seen`` load from ``dec1_ready`` and sit behind the ``clk_dec`` root gate and the reader gate, so they get copies of both.
In fallback the reader gate's copy stops with the reader gate, but its clock input runs, which the power budget counts.

No buffer or padding runs above a gate that stops in fallback and serves only such gates.
The gates that stop in fallback are stream 1's (instances under ``g_stream[1]`` and the output buffers ``u_obuf_s1_*``) and the BIST's, which stop whenever no BIST runs.
The tree builder and the clock-tree stage's padding leave some: on the clock-tree stage's database of release 1.1 (r36, and r39, which has the same routed database) the buffer between the ``clk_dec`` root gate and stream 1's reader and output-buffer gates, the buffer in front of the copy of stream 1's reader gate, and eight padding buffers in front of that copy and of the gate of stream 1's ``valid`` and ``data`` port registers.
The ECO stage takes them out on the routed database before it extracts it, and hangs their loads from the net above, within the fanout limit of 8.
Padding that the registers of such a gate need then goes below the gate, between it and its registers' tree, so that it stops with the gate.
The gate of stream 1's ``valid`` and ``data`` registers is the one exception to padding below: it runs from the always-on clock, its enable comes from ``dec1_ready`` with 0.49 ns of setup slack at sign-off's slow corner (r36), and the padding in front of it brought its clock 0.82 ns later.
It hangs instead from the chain of the buffer of the ungated ``clk_dec`` port registers, which runs in every active mode for those registers: from the latest net of that buffer's padding, or from its output, that arrives no later than half a padding buffer after the gate's clock input did before its padding came out. The port balance then pads it from there, below the gate. In r36 that net was the buffer's output (2.22 against 2.18 ns at the slow corner); in r44, whose clock-tree stage put nine padding buffers in front of that buffer, it was the net after the fifth (1.772 against 1.763 ns).
The ECO stage checks its result: no clock buffer, traced down through buffers to the first gates and registers, may serve only gates that stop in fallback (``make clock-fallback-check`` repeats it on the final database, and ``make clock-fallback-bad`` runs it on the clock-tree stage's database, where it must name the buffers and padding that the ECO stage takes out).
On ``clk_fab`` most port registers are register-file bits written from ``ahb_hwdata``, so the copy of the ``clk_fab`` root gate carries most of that clock's registers.

Latency padding stands only on the port branches.
The tree builder's own balancing is off, because it pads the levels above the root and unit gates with buffers that run whenever their clock runs, including above gates that stop in fallback and idle.
On a port branch, buffers go in front of a head, or in front of a gate or register buffer below a copy (below the gate, if it stops in fallback), until every port register of the clock lies as close as it can to their mean arrival at both the slow and the fast corner.
A chain at the branch buffer then brings the port registers toward the mean arrival of all registers of the clock, since that mean is where the port skew budget is measured from, and paths between port registers and the rest of the domain then see little skew.
The branch buffer at the clock pin is ``sg13g2_buf_16``, so that the branch can reach that mean without a slow first stage: with ``sg13g2_buf_2`` the ``clk_dec`` port registers arrived 0.9 to 1.7 ns after it at sign-off (r30).
The tree builder takes the branch buffer for one more sink of the clock pin's net and hangs it on a leaf of the main tree, so the flow moves it back onto the pin's net after the tree: in r31 that leaf and the wire back to the pin put the ``clk_dec`` branch 1.7 ns after the pin at sign-off's slow corner.

The wires between the ``clk_dec`` pin, the tree's root and the output buffers' readers detour round the east block's SRAMs, and in r31 extraction read them about 2.5 times heavier than the placement estimates did, which put the ``clk_dec`` port registers 0.87 ns later against the clock's mean at sign-off than in the clock-tree stage.
Padding is therefore placed in two steps.
The clock-tree stage leaves each branch four padding buffers (about 0.54 ns at the slow corner) earlier than the mean on placement estimates.
The ECO stage, on the routed database with extracted wires at the slow and fast corners, adds buffers in front of the branch buffer, the heads and the gates and register buffers below the copies until the port registers lie as near the mean of all registers of their clock as they can at both corners.
The balance in the ECO stage only adds buffers, since a buffer that timing repair takes out of routed wiring leaves global routes that do not end at pins.
An ungated port register that lies more than 0.4 ns after that mean on the extracted wires, before any edit, and whose clock path below the buffer of its branch's ungated registers runs more than 250 um from cell to cell, gets a buffer of its own in the ECO stage, clocked from the clock input of the branch's nearest gate that lies behind no other gate; tree buffers that the move leaves without loads come out. The clock-tree stage places the buffer of the ungated registers at their centre, and the two readers' ``valid`` registers of ``clk_dec`` lie on either side of two output-buffer SRAMs: in r44 the path to stream 0's ran about 490 um across them and put it 0.515 ns after the mean, which padding cannot bring back.
The flow reports each padding buffer with the point it serves.

Registers in different gated subtrees are not balanced to each other.
Hold repair after the tree covers the paths between them, and the scan chains are reordered after the tree so that a hop stays on one leaf or behind one gate where it can, with each chain keeping its flops and its ports.
In the shift and capture modes the first and last flop of each chain are port registers too, held to 1.2 ns from the mean (3% of the 40 ns test clock).
The reorder therefore starts and ends each chain on the flops whose arrival lies nearest the port mean of their clock at both corners, and no chain ends on a synchronizer's first stage or on a register whose data another clock's registers take, since ``scan_out`` would then carry a listed crossing without its qualifier (r32).
The tree is not changed for the chain ends.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Budget
     - Target at sign-off
     - Met by
   * - port skew
     - 0.45 ns (``clk_sym``, ``clk_dec``) and 0.55 ns (``clk_fab``) from the mean, 50 ps inside the limits
     - port branch padding, the last of it on extracted wires in the ECO stage
   * - clock-pin slew at typical
     - 140 ps
     - leaf span of 250 um, leaf buffers of drive 4 and 8
   * - hold
     - 0 ns, every mode and corner
     - repair after the tree and in the ECO stage
   * - setup
     - 0.05 ns, every mode and corner
     - repair after the tree, at global route and in the ECO stage
   * - scan shift
     - every chain shifts
     - chains along the tree, scan enable left free in the flow so that shift hold is repaired

The tree script checks its own result before repair: every port register on its branch, no copy clocking another register, no leaf over its span, no padding from the tree builder, and every port register within the sign-off bound of the mean arrival of all registers of its clock at the slow and fast corners on placement estimates, where the early side of the bound is widened by the reserve of padding plus one buffer.
The ECO stage repeats the whole check, without that allowance, on the extracted wires of its final database.
Global-route estimates read clock-pin slew and ``clk_dec`` skew 90 to 120 ps away from sign-off, more than the margins above, so the margins are confirmed with sign-off's extraction.

Power figures
~~~~~~~~~~~~~

The three figures are taken at the typical corner on the final database, with placement parasitics, and with the activity that the workload, idle and fallback runs give on its netlist (``make power``).
SRAM power in them rests on the kit's Liberty model, so the SRAM share and the idle SRAM figure are estimates.
At the typical corner that model gives a leakage of 0.40 uW for each 1024x32, 0.16 uW for each 256x32 two-port and 0.05 uW for each 256x16, 1.63 uW for the ten.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Placed design, estimate (run r10)
     - Final database, estimate (run r17)
     - Final database, estimate (run r18)
     - Final database, estimate (run r39, release 1.1)
   * - idle standard-cell power / full load
     - at most 15%
     - 0.7%
     - 3.2%
     - 4.0%
     - 2.2%
   * - fallback standard-cell power / full load
     - at most 60%
     - 57.1%
     - 60.1%, over the target
     - 60.2%, over the target
     - 59.0%
   * - flops behind clock gates
     - at least 95%
     - 98.6% (5,479 of 5,554)
     - 98.7% (5,493 of 5,568)
     - 98.7% (5,493 of 5,568)
     - 98.7% (5,493 of 5,568)
   * - idle SRAM power
     - leakage only
     - 1.628 uW, equal to the leakage
     - 1.628 uW, equal to the leakage
     - 1.628 uW, equal to the leakage
     - 1.628 uW, equal to the leakage

The ECO stage's final database of r28, release 1.0, gives idle 4.1%, fallback 60.2%, flops behind clock gates 98.7% (5,493 of 5,568) and idle SRAM power 1.628 uW, equal to the leakage (estimate). On r24 fallback was 60.3%.
The final database of r39, release 1.1, built with the clock structure of section Clock tree, gives full load 92.502 mW of standard-cell power (r28: 98.007 mW), fallback 54.542 mW (59.0%) and idle 2.067 mW (2.2%), estimates from ``make power``; r36, the first build of release 1.1, gave 92.553 mW, 59.0% and 2.3%.

On the final database of r17 full load takes 114.6 mW, 98.4 mW of it in standard cells.
The clock tree raises the fallback share from the placed figure, because the tree keeps 68% of its full-load power in fallback, and its levels above the unit gates (6.1 mW) run in every active mode.
The data logic alone stands at 55.8% of its full-load power, and stream 1's stopped units take almost nothing (run r17 power).

Test
----

Scan is full scan in eight chains, each kept within its clock domain.
``scan_en`` drives the test enable of every clock gate, ``scan_mode`` bypasses the reset synchronizers, and in RTL ``scan_out`` is a wire from ``scan_in`` until the flow stitches the chains.
No chain ends on a synchronizer first stage.
The SRAM macros are outside the chains and are covered by BIST.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 5
     - ``clk_sym``
   * - 6
     - ``clk_dec``
   * - 7
     - ``clk_fab``

The ``clk_sym`` flops are shared out over chains 0 to 5 so that their lengths differ by at most one.
The lengths of the final netlist are in the integration notes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - 9.524, 8.0 and 20.0 ns
   * - shift
     - 1
     - 1
     - 40 ns on every clock port (25 MHz)
   * - capture
     - 1
     - 0
     - 40 ns, one domain pulsed in each pattern

Memory BIST is started by ``CTRL.BIST_START`` or a rising ``bist_start``.
It first holds the writers, capture, trace and the bridge, and waits until the readers have returned their banks.
It then runs March C- on every word of all ten SRAMs through their BIST pins on port A and ``clk_sym``:
up or down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up or down (r0).
For each two-port buffer it then writes an address-unique pattern through port A and reads it back through port B on ``clk_dec``, and does the same with its complement.
The pattern is {addr, ~addr, addr, ~addr} in 8-bit fields, which catches a stuck port-B address bit and a port-B data bit stuck at 0 that March C- alone would pass.
MEN and BIST_MEN are low for two cycles on each side of every change of BIST_EN, where the datasheet asks for one.
The ten memories run March C- at once, the 256-word memories at addresses below 256, which takes about 10,800 ``clk_sym`` cycles, and each port-B pass takes about 270 ``clk_dec`` cycles.
A run ends within 12,000 ``clk_sym`` cycles of the hold being granted.
A decoder reset during a port-B pass, or while BIST waits to send its request, ends the run with the fail bits of the four buffers set, and the request is withdrawn.
After BIST the buffers restart through the reset restart handshake, and samples are taken again only once both writers run, unless a decoder reset holds them back.
Capture is then IDLE and trace ``RUN`` is 0.

Floorplan
---------

The SRAMs take 778,000 um2, from the macro sizes in the kit's LEF:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 416.64 x 336.46
     - 2
     - 280,365
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 4
     - 385,067
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 4
     - 112,508
   * - total
     -
     - 10
     - 777,940

The synthesized cells are estimated at 560,000 to 730,000 um2, because the kit has no full-adder cell and the multipliers cost more cells than elsewhere.
At 53% utilization of cells and macros over the core, the core is (778,000 + cells) / 0.53 = 2.52 to 2.85 mm2.
At 3:2 that is 1,946 x 1,297 um to 2,066 x 1,377 um.
The outline is fixed at RTL freeze from the synthesized area of the frozen RTL at 53% starting utilization.
The die is 2,532.96 x 1,697.22 um (4,298,990 um2, at most 4,300,000) and the core 2,509.92 x 1,674.54 um, a ratio of 1.50.
At 53% the core of 4.20 mm2 holds 2.23 mm2 of cells and macros, so the synthesized cells of the frozen RTL take about 1.45 mm2, twice the upper estimate, for the reason given in section Size.
From then on the floorplan script writes this outline whatever a later synthesis gives, so utilization may rise a little, and it stops if the synthesized cells and SRAMs would fill more than 58% of the core.
The floorplan check holds every build to this outline and its ratio.

Every macro pin sits on one long edge, on Metal2 and Metal3, and the macros block Metal1 to Metal4.
Every SRAM has a 40 um halo, or 10 um on the sides that face an output-buffer channel, and is placed by a script that finds it by name.

Every SRAM input, and every cell input on the net of an SRAM output, has an antenna diode on its own net, placed at the pin and legalised beside it (outside the halo for an SRAM pin).
The gate and wire inside an SRAM count against the antenna limit of the net outside it, and a gate behind an SRAM output is joined to the output's driver only by the metal of the pin.
The kit's deck and check_antennas pass such nets once any diode joins them, while on the GDS a gate that meets its diode only through a higher metal is held to the limit of 200 without one.
Repair can split such a net at the pin and leave its diode on the far side, so the flow places the diodes before global routing, again after the repairs of global routing, and in each round of the ECO stage.
Each time, every pin is paired with a diode of its own net within 150 um, and a pin left without one gets a new diode.
The step cannot choose the metal on which the router joins a diode to its pin, and a diode joined only through Metal5 leaves the lower metals of the pin's side unprotected.
So the ECO stage follows each SRAM input's routed wiring level by level after its first round (``scripts/sram_pin_join.py``): a pin whose outside metal reaches a ratio of 100 over its gate area before a diode or driver joins gets a buffer beside it, which drives the pin and its nearest diode, in the second round.
The bound is half the kit's limit because the SRAM's own wire, which the routed database does not hold, adds to the ratio (40.5 at ``A_ADDR[1]`` of ``u_cap1`` in r45: 230.7 on the GDS against 190.2 outside); the stage stops if a pin is still over the bound after the second round.
``make antenna-gds`` holds the final GDS, SRAM layouts included, to a copy of the kit's antenna deck that credits a diode or driver only from the metal that joins it.

West column.
``u_cap0`` (south) and ``u_cap1`` (north) stand against the west core edge, turned so that their pins face east, 336.46 um wide and 416.64 um tall each.
A 60 um channel separates them, so the column is 2 x 416.64 + 60 = 893.3 um tall and, with the east halo, 376.5 um wide.
The 44 west pins (42 sample, valid and pilot bits, the clock and the reset) sit on the west edge at the channel, where at a pitch of three Metal3 tracks (1.26 um) they take 55.4 um.
Bits that do not fit in the channel cross the column on Metal5 under the TopMetal1 grid.

North strip.
``u_trace0`` to ``u_trace3`` stand in a row along the north core edge from the west corner, pins facing south.
With 40 um between them the strip is 4 x 236.80 + 3 x 40 = 1,067.2 um long and, with its halo, 158.8 um deep.
Below it, the west column with its north and south halos takes 973.3 um of the 1,515.7 um left in the core.

East block.
The four output buffers stand against the east core edge, centred vertically, with stream 1's banks above stream 0's.
Within a pair the two banks face each other across a 160 um channel that opens to the east edge, where that stream's ``dec`` pins sit.
The 10 um halos leave 140 um of rows (37 rows of 3.78 um) for the stream's writer registers, reader and BIST logic, and about 744 macro pins (372 per bank) face each channel.
A pair is 136.97 + 160 + 136.97 = 433.9 um tall, and the block with 40 um above, between and below the pairs is 987.9 um, about 1,000 um, tall and 742.8 um wide.

Loop band.
The loop fills the band between the west column and the east block, 2,509.9 - 376.5 - 742.8 = 1,390.6 um wide.
The input stage and receive rotators lie beside the capture column, the equalizer and LMS in the middle, and the transmit rotators, slicers and detectors next to the output block.
The map, loop filters and NCOs lie between the two rotator sets under the trace strip, and no loop wire crosses an SRAM.
The AHB pins sit on the free part of the north edge east of the trace strip, with the slave and registers below them, and the scan and BIST pins sit on the south edge.

Halos take about 300,000 um2, which leaves about 3.12 mm2 of rows, and the 1.70 mm2 of placed cells of r17 fill them to about 55%.

Power grid
----------

Signals and supply use Metal1 to TopMetal1, and TopMetal2 belongs to the chip.
The chip feeds each rail at five taps from its TopMetal2 straps, three on the north edge at 1/6, 1/2 and 5/6 of the die width and two on the south edge at 1/4 and 3/4.
The block's only supply pins are these taps, on TopMetal1, with VDD and VSS side by side at each place.

- TopMetal1 straps run north to south over the whole core.
- Metal5 straps cross them and the Metal4 supply pins of the output buffers and trace macros.
- The turned capture macros are reached from TopMetal1 through stacked vias, so Metal5 stays free over them for the input bus.
- Metal1 follows the rows.

The requirements allow a static drop of 2% per rail at 1.25 times full-load power.
Static drop is linear in current, so this is 2% / 1.25 = 1.6% at full-load power (19.2 mV at the nominal 1.2 V), and sign-off checks 1.6% at the power of the workload run.
The chip's own drop to the taps is outside this budget, since the levels' drops add.
TopMetal1 straps are 30 um wide in pairs every 1/24 of the die width, so that each tap sits on the end of one pair.
Most of the drop builds up along the five tapped straps, which carry each tap's current into the core.
A PDNSim estimate on a placed database, fed only at the taps with the kit's resistances and 120 mW at the typical corner from a global activity, gave a worst drop of 21.5 mV (1.79%) on VDD with 10 um straps and 11.9 mV (0.99%) with 30 um.
The wider straps put TopMetal1 at about 64% in the densest 200 um window, under the 70% density limit, and each stays under the 35 um at which the kit asks for slits.
The PDNSim figure is an estimate, and the sign-off figure comes from the workload's activity on the final database.
On the final database of r17 sign-off gave 5.91 mV (0.49%) on VDD and 8.12 mV (0.68%) on VSS at 76.67 mW.
That power is the average over the whole workload run (50.1 us), while the full-load window of ``make power`` (20.6 to 30.1 us of the same test) takes 114.6 mW on the same database.
Scaled linearly to that power, the drop at full load is about 0.74% on VDD and 1.01% on VSS, within 1.6%.
Both powers rest in part on the SRAMs' typical-only Liberty, so these drops are estimates.

Status
------

The RTL of commit 183a0e8 was frozen, and a later RTL change needs a reason from a report, a review or a failing test, which its record names.
Commits f6e8a96 and 833d94a are the one such change, for a symbol reset at the end of a BIST run and for the interrupt report after a short symbol reset (run r43).
The build of r14 was made from 35d61a6, whose logic is the same: 183a0e8 only connects the LMS engine's operands through arrays that Icarus can elaborate.
At the freeze the testbench passes all ten runs on the RTL, with 98.7% of lines and 97.7% of branches covered, and coverage runs in CI.

The design has been built to GDS four times, and the routed database of the last build, which a clean checkout built again bit for bit, was finished by the ECO stage six more times.
The build of commit ec384e2 (r13) went through one whole sign-off run whose DRC did not finish, and the build of the frozen RTL with the flow of 35d61a6 (r14) through the checks that read the layout.
The frozen RTL built with the flow of 4cb4169 (r17) went through a whole sign-off run of the flow's own final database in all three modes at the slow, typical and fast corners, DRC and LVS included.
The build of r18 adds wire values fitted to the kit's extraction and timing-driven placement. Its recorded sign-off run, the first with the corrected size, the fixed outline and the committed pending list, passes 27 checks and leaves slack (one scan-input hold path in the test modes), clocks (clock-pin slew on 37 pins) and electrical (two SRAM pins) open.
The ECO stage is now the last step of the flow. ``make final`` runs it on the routed database, where it repairs clock-pin slew, the SRAM pins' limits, setup and hold, routes again only the nets whose pins changed, and finishes the design in the flow variant eco, which sign-off reads.
It ran on r18's routed database as r22 to r28, each followed by sign-off, and each run's misses were fixed in the stage before the next.
r28 is release 1.0 (commit 2a15529). Its ``make signoff SIGNOFF_ARGS=--record`` and ``signoff run --release`` on clean checkouts both gave SIGNOFF PASS, and two own checks stay open: fallback power and the port timing of the models.
Release 1.1 builds the clock structure of section Clock tree in the flow, with the RTL unchanged. Its build, r39, is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit dbf48c9, on the synthesis-to-routing stages that a clean checkout of d8b2a84 built from an empty build (r38): SIGNOFF PASS with setup +0.097 ns, hold +0.042 ns, port-register skew 0.183 / 0.418 / 0.212 ns and clock-pin slew 105.18 ps at typical, fallback power at 59.0% of full load (estimate), and no clock buffer left that serves only gates that stop in fallback. The first build of release 1.1, r36, also signed off, with stream 1's subtree not stopping whole. One own check stays open, the port timing of the models.
The current RTL, with commits f6e8a96 and 833d94a, was laid out again from an empty build in r43, in two parts joined at detailed routing by ``scripts/resume_build.py``. Its ``make signoff SIGNOFF_ARGS=--record`` gives SIGNOFF PASS with setup +0.319 ns and hold +0.048 ns. No release run was made on it.
A clean checkout repeated r18's placement, clock tree, global route and detailed route exactly.
Their results and the items still open are in the run table, the records r13, r14, r16, r17, r18 and r22, and the pending list.
