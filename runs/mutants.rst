Mutant survivors
================

Sign-off's mutants check at the default seed, on the RTL of commit 9af7f85 with the bench as extended for these survivors, caught 24 of the 30 mutants of the full draw (bar 26) and 15 of the 20 of the control draw (bar 14).
Coverage in the same run was 98.68% of lines and 97.64% of branches, and the ten runs took 3.4 s of simulation.
For every survivor we looked for a port sequence that shows it and found none.
The bench gained checks on the way (the end of a BIST run under traffic, writes that get ERROR during a symbol reset export, the lock report after a fabric reset), which pass on the RTL but do not catch the drawn mutants.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Place and change
     - Why no port shows it
   * - 0
     - pnt_bridge_fab.sv:49, ``~sym_export`` stuck at 1 in launch
     - The slave already answers ERROR at the address phase while STATUS[1] is set, so the bridge launches only when the export rises during an access. The request is then withdrawn after one clk_fab cycle, while the symbol side's own export (8 cycles after release) still keeps it unarmed, so it is never served. The resets run now writes TRACE_CTRL up to the end of the export and checks that no write that got ERROR takes effect. The check passes on the RTL and does not catch this mutant.
   * - 4
     - pnt_mbist.sv:118, ``result_wake`` inverted in busy
     - ``u_mbist.busy`` only feeds the BIST clock gate and the clk_sym root wake. STATUS[8] comes from the fabric side, so only clock activity changes.
   * - 7
     - pnt_capture.sv:117, ``~tgt_write`` stuck at 1 in read_start
     - pnt_bridge_sym raises cap_req for a write only at 0x0100, where memory_hit is 0. A write to 0x4000 to 0x5FFF gets ERROR on the symbol side and never reaches capture.
   * - 13
     - pnt_map_column.sv:18, gate enable stuck on (valid only)
     - This is a clock gate. A disabled, zeroed column then reloads 0 times M on every valid sample, which equals the value it already holds.
   * - 17
     - pnt_commit_fab.sv:71, wake stuck on
     - This is a wake term. It only keeps the clk_fab root open.
   * - 25
     - pnt_handshake.sv:72 (u_mbist.u_request), ``~ack`` stuck at 0 in dst_request
     - The port-B pass returns to idle about 2.1 us after its request. The request has already fallen a few cycles after the acknowledge, unless clk_sym stops in exactly that window for a whole pass. Even then the repeated pass sends a stale result while the next pattern is written, and the result is dropped. At the stated clocks no run ends differently.
   * - 95
     - pnt_sram_trace.sv:29 (u_trace3), write stuck at 1 in the gate enable
     - This is a clock gate only. MEN and WEN of the macro are driven from read and write, not from the gate enable.
   * - 96
     - pnt_irq.sv:72, the value after ``report_valid <= 1'b0`` inverted
     - We read the change as an inversion of the register's next value in the branch without a send, not of the constant alone. A scratch copy of pnt_irq.sv with only the constant inverted fails the new gaps check (STATUS lock must come back after a fabric reset), and this mutant does not. With that reading, report_valid toggles and the report crossing runs again and again while idle. Each report carries no pending event and the current lock, so IRQ_STATUS and STATUS show the same values. A scratch copy written that way passes all ten runs, as the mutant does.
   * - 100
     - pnt_handshake.sv:74 (u_mbist.u_result), dst_busy inverted
     - This is the result_wake term. It feeds only the BIST gate and the clk_sym root wake, so only clock activity changes.
   * - 102
     - pnt_sram_trace.sv:66 (u_trace3), read_done stuck at 1
     - The read register then also loads in cycles with no read. The trace target and BIST take rdata only in the cycle after a read, when both versions hold the same value.
   * - 103
     - pnt_obuf_reader.sv:134 (stream 0), ``~issued[0]`` stuck at 1
     - Bank 0 would be read again only if bank 1 had been issued to its last word while bank 0 was still taken. The writer hands over a bank of fewer than 256 words only when the other bank is free, and read-ahead is 4 words, so this state is never reached.

Sign-off did not replace any of them by a proof of equivalence, so the full draw stays open in the pending list.

A later run of the mutants check alone, on the RTL of commit 4cb4169 with a copy of the configuration whose
``patience`` was 30 instead of 4, drew the same 50 mutants and gave the same verdicts: 24 of 30 and 15 of 20. Each
equivalence proof still ran under a CPU limit of 20 seconds (``prlimit --cpu=20`` in its command file), so patience
does not lengthen them, and none of the six full-draw survivors was decided. The configuration keeps patience 4.
