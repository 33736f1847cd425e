Stream 1's subtree in fallback (r37)
=====================================

r37 is three runs of the ECO stage on r36's routed database (``base/5_route.odb`` of r36, copied into a flow variant
of its own), with the code of the commits named below, and two short probes of incremental global routing on the
same database. The third run was finished (``do-finish do-gds``) and read by ``signoff run`` with a copy of
signoff/bharani.toml whose ``odb`` and ``gds`` name that variant, with ``--only clocks,slack,electrical`` and its own
--out. None of the three is a release build; r38 is (runs/r38_release_build.rst).

Cause
-----

The clock plan (specification, section Clock tree) wants stream 1's subtree to stop whole in fallback, with no
running buffer or padding above its stopped gates that serves only them. On r36's final database ``make clock-power``
found ten such cells on ``clk_dec``, 75 uW in fallback (estimate): the tree builder's buffer
``clkbuf_1_1_0_clk_dec_root`` between the root gate and stream 1's reader gate, its two output-buffer gates and the
BIST result gate; the tree builder's buffer in front of the copy of stream 1's reader gate; two ECO padding buffers in
front of that copy; and two clock-tree-stage and four ECO padding buffers in front of ``_1014_``, the gate of stream
1's reader ``valid`` and ``data`` port registers. ``_1014_`` is clocked from the always-on clock, its enable comes from
``dec1_ready``, and at sign-off's slow corner in r36 that enable had 0.49 ns of setup slack while the six buffers
brought the gate's clock 0.82 ns later: the padding could not simply move below the gate.

Fix
---

flow/clock_fallback.tcl, sourced by the ECO stage (commit 3487ee4):

1. padding in front of a gate that stops in fallback (stream 1's and the BIST's, by instance name) comes out;
2. a tree buffer whose every load is such a gate comes out, if the net above stays within 8 loads;
3. such a gate that hangs from the top of a port branch, behind no copy, hangs from the branch's buffer of ungated
   port registers instead (for ``_1014_``: 2.224 ns at the slow corner in r36, against 2.179 ns with the padding);
4. the port balance on extracted wires puts the padding of such gates below them;
5. at the end, no clock buffer may serve only gates that stop in fallback (``::clock_fallback_check``).

Runs
----

**First run** (edits before the extraction, with the changed nets' wiring taken off). The SDC read after the
extraction chose stream 0's reader ``valid`` as the ``clk_dec`` reference; the port balance then gave its gate two
padding buffers, and it lay 0.440 ns (slow) and 0.174 ns (fast) after each corner's own choice. The input delays then
moved only on the hold side (-0.440 ns), so the setup side stayed 0.440 ns pessimistic, and hold repair stopped at
-0.107 ns against its 0.1 ns margin on ``dec0_ready`` into stream 0's ``valid`` (RSZ-0064). Stopped in detailed
routing. Fix: flow/input_reference.tcl moves the maximum delays earlier by the smallest lateness over the corners, as
it moves the minimum delays by the largest (3487ee4).

**Second run** (the same edits, the new input reference). Hold repair reached +0.021 ns. After routing the stage's
routing check failed: ``clknet_0_clk_dec_root``, the root gate copy's first tree net and the ungated port-register
buffer's net had no wiring. The clock-tree check on extracted wires read ``clk_dec`` port registers at most 0.320 ns
from the mean, with those three nets unextracted.

**Probes.** On r36's routed database, nets changed before ``global_route -start_incremental`` kept the same guides
after ``-end_incremental``, whether their stale guides were kept or cleared and although one load of each was taken
off and put back inside the bracket. Made inside the bracket, the same edits stopped the next ``insert_buffer`` with
EST-0104 (inconsistent parasitics state); with ``estimate_parasitics -placement`` after them, all four nets got new
guides.

**Third run** (commit 3487ee4: edits inside the bracket, every net estimated again, and the extracted parasitics read
again without the four changed nets by scripts/spef_without_nets.py). The SDC chose ``u_mbist/u_portb/pass_phase`` for
``clk_dec`` as in r36, and the inputs moved by at most 0.007 ns. Padding: ``clk_sym`` 2, ``clk_dec`` 10 (3 at the
branch buffer, 1 at the root gate copy, 2 in front of stream 0's ``_990_`` and 4 below the copy of stream 1's reader
gate), ``clk_fab`` 48. Hold repair ended at +0.100 ns with 21 buffers. After routing, on the stage's own extraction:
setup +0.097 ns, hold +0.040 ns, 0 router violations, every net wired; ``clk_dec`` port registers at most 0.441 ns
after the mean (r36: 0.434 ns); the fallback check traced 1,968 clock buffers and found none serving only gates that
stop in fallback. One SRAM output lay over its limit: ``B_DOUT[9]`` of ``u_obuf_s0_b1`` at 68 fF.

Sign-off on the third run: slack **passed** (51 of 51; its figures were not kept, since the clocks run that followed used the same --out), electrical **failed** (25 of 28): ``B_DOUT[9]`` of
``u_obuf_s0_b1`` at 68.23 fF against 64 fF at the slow corner in the three modes. In r36 the worst SRAM output was
``B_DOUT[12]`` of the same SRAM at 58.08 fF; the router rerouted ``B_DOUT[9]`` in this run. Clocks **passed** (33 of 33, run
separately with ``--only clocks``): port-register skew at the slow corner 0.183 / 0.420 / 0.212 ns (``clk_sym`` /
``clk_dec`` / ``clk_fab``; r36: 0.177 / 0.413 / 0.212), worst clock-pin slew 105.18 ps at typical.

Fix: the ECO stage reads the SRAM pins again on its extraction after routing, and an output still over 93% of its
limit gets its buffer in a second bracket of incremental global routing, after which only the changed nets are routed
again (commit e6e323a). It was first run in r38.
