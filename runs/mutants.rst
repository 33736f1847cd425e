Mutant survivors
================

Sign-off's mutants check at the default seed, on the frozen RTL of commit 183a0e8 with the bench as extended below, caught 26 of the 30 mutants of the full draw (bar 26) and 15 of the 20 of the control draw (bar 14).
With the bench before these checks the same draw gave 24 of 30 and 15 of 20.
The numbers below are those of this draw, so the mutants that an earlier record called 17 and 25 are 16 and 24 here.
Coverage with the extended bench was 98.70% of lines and 97.80% of branches, and the ten runs took 3.3 s of simulation.
The extended bench also passed sign-off's gatesim check on the synthesized and the final netlist of r17, from three random starts and from all ones, run with a copy of the configuration that names that build.

On the RTL of commit f6e8a96, in which the held words of four crossings lost their reset, the same check (``make function``, before run r43) again caught 26 of 30 and 15 of 20, with 98.70% of lines and 97.81% of branches.
Its survivors are the same changes as below. The draw shifted with the RTL, so survivors 100, 102 and 103 below are numbered 101, 104 and 105 in it, and survivor 96 sits at pnt_irq.sv:71.

On the RTL of commit 211de1f (the reset export rule of the handshakes), with the main bench of commit bbed305, ``make function`` caught 26 of 30 and 16 of 20, with 98.39% of lines and 97.59% of branches, from the main bench's 12 runs alone.
Its survivors are 4, 7, 12 and 16 of the full draw and 95, 101, 104 and 105 of the control draw, the changes listed below as 4, 7, 13, 16, 95, 100, 102 and 103.
Mutant 4 now sits at pnt_mbist.sv:121 and mutant 101 at pnt_handshake.sv:75.
The change listed as 96, now at pnt_irq.sv:75, is caught by the ``irq_latency`` run.
For mutants 4 and 101 we read again, in the current RTL, only where the changed signals go: ``busy`` of pnt_mbist.sv still feeds only the BIST clock gate and the ``clk_sym`` root wake (bharani.sv, ``sym_wake``), and ``result_wake`` only ``busy``.
The rest of their reasons, and the reasons for the other survivors, were written for the RTL of 183a0e8. The modules of survivors 7, 12, 16, 95, 104 and 105 are unchanged since that commit.

New checks
----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Check, and what it shows
   * - 0
     - pnt_bridge_fab.sv:49, ``~sym_export`` stuck at 1 in launch
     - The resets run writes ARM to ``CAP_CTRL`` 32 times while a 1 ns symbol reset pulse moves in 2 ns steps across 64 ns around the address phase, with ``clk_fab`` at 31.25 MHz, and reads capture IDLE after each reset. The mutant launches the request in the cycle in which the export is first seen. At 31.25 MHz the symbol side's export can end before that request arrives, so the symbol side arms and carries out the ARM that the host saw answered with ERROR. Caught by the resets run, on 6 of the 32 writes.
   * - 24
     - pnt_handshake.sv:72 (u_mbist.u_request), ``~ack`` stuck at 0 in dst_request
     - The BIST run slows ``clk_sym`` to 1 MHz from about 20 ns after the first port-B request until that pass has ended, and ``clk_dec`` to 12.5 MHz for 2 us while the complement pattern is written. The request is then still up when the pass ends. The mutant starts a second pass with the old phase, which reads the complement, and its result arrives while the run waits for the complement pass, so ``bist_fail`` is 1 and ``BIST_RESULT`` reads 0x3C. Caught by the BIST run.

Both checks stay inside the clock relations of the integration notes, section Clocks, where ``clk_fab`` must stay above about 26 MHz (see below).
The second check's times count from the end of the CTRL write and rest on the frozen RTL's cycle counts.
They hold for every start phase that we tried (16 phases, all caught, none failing without the mutant), and the run first checks that a BIST run from the same idle state takes 107.23 us, within 50 ns, so that a change of the run's length fails the run instead of leaving the check silent.

Each new check was seen to fail on a bad input.
The first two fail on mutants 0 and 24 in the sign-off run above.
The check that a symbol reset in the last port-B pass leaves the readers working fails on a scratch copy of the RTL whose BIST loses the reset of ``obuf_hold``, and the length check fails at a ``clk_sym`` period of 9.6 ns.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Why no port shows it
   * - 4
     - pnt_mbist.sv:118, ``result_wake`` inverted in busy
     - ``u_mbist.busy`` feeds only the BIST clock gate and the ``clk_sym`` root wake. The new BIST check resets the symbol domain in the last port-B pass, which leaves the mutant with a result request that its closed gate never acknowledges. That request only keeps the ``clk_dec`` root open, the readers are not held, and the next run's start opens the gate and drops the request. So only clock activity changes.
   * - 7
     - pnt_capture.sv:117, ``~tgt_write`` stuck at 1 in read_start
     - pnt_bridge_sym raises cap_req for a write only at 0x0100, where memory_hit is 0. A write to 0x4000 to 0x5FFF gets ERROR on the symbol side and never reaches capture.
   * - 13
     - pnt_map_column.sv:19, gate enable stuck on (valid only)
     - This is a clock gate. A disabled, zeroed column then reloads 0 times M on every valid sample, which equals the value it already holds.
   * - 16
     - pnt_commit_fab.sv:71, wake stuck on
     - This is a wake term. It only keeps the ``clk_fab`` root open.
   * - 95
     - pnt_sram_trace.sv:29 (u_trace3), write stuck at 1 in the gate enable
     - This is a clock gate only. MEN and WEN of the macro are driven from read and write, not from the gate enable.
   * - 96
     - pnt_irq.sv:72, the value after ``report_valid <= 1'b0`` inverted
     - We read the change as an inversion of the register's next value in the branch without a send, not of the constant alone. A scratch copy of pnt_irq.sv with only the constant inverted fails the gaps check (STATUS lock must come back after a fabric reset), and this mutant does not. With that reading, report_valid toggles and the report crossing runs again and again while idle. Each report carries no pending event and the current lock, so IRQ_STATUS and STATUS show the same values. A scratch copy written that way passes all ten runs, as the mutant does.
   * - 100
     - pnt_handshake.sv:74 (u_mbist.u_result), dst_busy inverted
     - This is the result_wake term, which feeds only the BIST gate and the ``clk_sym`` root wake. Like mutant 4 it reaches the unacknowledged result request after the new BIST check's reset, with no effect but clock activity.
   * - 102
     - pnt_sram_trace.sv:66 (u_trace3), read_done stuck at 1
     - The read register then also loads in cycles with no read. The trace target and BIST take rdata only in the cycle after a read, when both versions hold the same value.
   * - 103
     - pnt_obuf_reader.sv:134 (stream 0), ``~issued[0]`` stuck at 1
     - Bank 0 would be read again only if bank 1 had been issued to its last word while bank 0 was still taken. The writer hands over a bank of fewer than 256 words only when the other bank is free, and read-ahead is 4 words, so this state is never reached.

Mutants 4, 13, 16, 95 and 100 change only when a gated clock runs.
The bench sees the ports alone: sign-off's design check fails a bench that names a signal inside the design (tried on a scratch copy, which failed with "bench/inside"), and the gate-level runs use a flattened netlist whose nets have generated names, so no internal name is common to the RTL and both netlists.
Whether those gates stop in idle, in fallback, with trace off and after BIST shows only in the idle and fallback power figures of the final netlist.

Sign-off did not replace any survivor by a proof of equivalence.
An earlier run of the mutants check alone, on the RTL of commit 4cb4169 with a copy of the configuration whose ``patience`` was 30 instead of 4, gave the same verdicts as with patience 4 and the bench of that time, 24 of 30 and 15 of 20.
Each equivalence proof still ran under a CPU limit of 20 seconds (``prlimit --cpu=20`` in its command file), so patience does not lengthen them. The configuration keeps patience 4.

Reset export against a slow fabric clock
----------------------------------------

A first version of the bridge check ran ``clk_fab`` at 25 MHz.
It also failed on mutants 4, 96 and 100, which change no value at the ports and only shift where later events fall against the clocks.
A sweep of 400 start phases on the unmutated RTL shows the same fault: an ARM that got ERROR is carried out after the symbol reset in 1 of 400 phases at 25 MHz and in 16 of 400 at 23.8 MHz, and in none of the rates from 26.3 MHz to 50 MHz that we tried.
The fabric side can launch a request in the last ``clk_fab`` cycle before it sees the export, up to two ``clk_fab`` periods after the reset pulse.
The symbol side's export ends at the tenth ``clk_sym`` edge after the pin rises, 86 to 95 ns later at 105 MHz.
If that request reaches the symbol side's synchronizer less than about one ``clk_sym`` cycle before that edge, the side arms and serves it.
The bridge is therefore safe only while two ``clk_fab`` periods are shorter than about 77 ns, that is with ``clk_fab`` above about 26 MHz and ``clk_sym`` at 105 MHz.
The specification's clocks (50 MHz) meet this, but the integration notes' statement that the clocks need no frequency relation does not hold for the bridge.
The check now runs at 31.25 MHz, where mutant 0 is caught in about one phase in five and the RTL passed all 400 phases.
