Input reference, diode fanout and hold below new padding (r34, r35)
===================================================================

r34 is ``make final`` on a clean checkout of commit 5c19315, the first build with the chain-end rule of 56544e5,
followed by ``signoff run signoff/bharani.toml --only timing`` with its own --out. r35 is the ECO stage of commit
98074b8 on r34's routed database, in the same checkout, and the ``make signoff SIGNOFF_ARGS=--record`` that follows.
Synthesis to routing are r34's for both.

r34: synthesis to routing and the ECO stage of 5c19315
------------------------------------------------------

The clock-tree stage built the same structure as r32 (886 hold buffers, against 893) and global routing added 25
(r32: 69). The ECO stage padded ``clk_sym`` with 2 buffers, ``clk_dec`` with 9 and ``clk_fab`` with 48, buffered 4
clock pins (3 buffers) and added 8 hold buffers. On its own extraction after routing it read -0.114 ns of setup and
+0.001 ns of hold.

``signoff run signoff/bharani.toml --only timing --out build/so-r34``: slack failed, every other timing check passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r32
     - r34
   * - setup (func, slow)
     - +0.351 ns
     - **-0.114 ns**, ``g_stream[0].u_slicer/d_re_booth[4]`` to ``u_phase_detector/pe[13]``; 5 endpoints
   * - hold (func, fast)
     - -0.116 ns (typ)
     - **-0.082 ns**, ``dec0_ready`` to stream 0's reader ``valid``; -0.054 ns at typical; the same in every mode
   * - hold of stream 1's reader ``fifo[2][3]`` to ``data[3]`` (func, fast)
     - -0.0097 ns
     - +0.0009 ns
   * - port-register skew ``clk_sym`` / ``clk_dec`` / ``clk_fab`` (func, slow)
     - 0.188 / 0.421 / 0.205 ns
     - 0.190 / 0.410 / 0.212 ns
   * - the same at typical and fast
     - 0.087 / 0.271 / 0.131 and 0.049 / 0.215 / 0.095 ns
     - 0.087 / 0.279 / 0.134 and 0.048 / 0.213 / 0.099 ns
   * - clock-pin slew at typical
     - 105.33 ps
     - 105.46 ps

Causes
------

The ECO stage's timing equals sign-off's where it holds one corner: an OpenROAD session on r34's final database with
the stage's own extraction of the fast corner alone read -0.082 ns on the ``dec0_ready`` path and -0.114 ns on the
phase detector path, as sign-off did. Three causes were read off the paths:

- **Input reference.** The SDC's input delays count from the register that ``at_mean_arrival`` finds nearest the
  clock's mean. The ECO session holds the slow and fast corners and chooses one register for both; sign-off holds
  one corner a session and chooses for it alone. On r34's final database the two-corner choice for ``clk_dec`` was
  stream 0's reader ``data[23]``, 0.084 ns after the fast corner's mean, and the stage read the ``dec0_ready`` path
  at +0.022 ns where one corner reads -0.082 ns. The stage's own choice is made when the SDC is read, before its
  extraction: in r35 it was ``u_mbist/u_portb/check1``, 0.389 ns after the slow corner's own choice on the
  extracted wires. r33's comparison read the register of a later ``at_mean_arrival`` call in the same session, not
  the one that the input delays count from, and so found no shift.
- **Diodes counted as fanout.** The routing stage's antenna repair leaves up to 16 diodes on a net. The timer of the
  ECO stage counts them against the kit's fanout limit of 8; sign-off counts them as capacitance only. Design repair
  in the ECO stage split 21 such nets with ``sg13g2_buf_1`` fanout buffers, and the one on ``d_re_booth[4]`` took
  0.859 ns on a path that the stage had read at +0.124 ns before its edits.
- **New padding on estimates.** Hold repair left stream 1's reader ``data[3]``, below seven of the stage's new
  padding buffers, at +0.100 ns on placement estimates; routed and extracted it read +0.001 ns.

Fixes (commit 98074b8)
----------------------

- flow/input_reference.tcl takes the reference register of each clock as the SDC chose it, finds at each loaded
  corner the register that the corner alone would choose, and moves the minimum input delays earlier by the largest
  amount that the SDC's register lies after it, and the maximum delays later by the largest amount that it lies
  before it. The ECO stage applies it after its padding, before setup and hold repair.
- Nets over the fanout limit only by antenna diodes are kept out of the ECO stage's design repair.
- Each register below the ECO stage's new padding gets 15 ps of hold uncertainty for each padding buffer above it,
  on top of the SDC's 0.05 ns, for the stage's repair only (the stage writes no constraint).

r35: the ECO stage of 98074b8 on r34's routed database
------------------------------------------------------

The stage read the SDC's ``clk_dec`` reference register ``u_mbist/u_portb/check1`` 0.389 ns after the slow corner's
own choice and 0.222 ns after the fast corner's, and moved the ``dec0_ready`` and ``dec1_ready`` minimum input delays
to -0.389 ns; the ``clk_fab`` inputs moved by -0.033 ns, and the ``clk_sym`` maximum delays by +0.070 ns. It kept 22
nets out of design repair (over the fanout limit only by diodes) and gave 468 registers below its 59 new padding
buffers between 0.065 and 0.155 ns of hold uncertainty. Setup repair found nothing below its 0.1 ns margin. Hold repair
started from -0.258 ns on 177 endpoints and ended at -0.008 ns against its 0.1 ns margin (RSZ-0064), on stream 0's
reader ``valid``; so that endpoint is expected near +0.09 ns before routing.

The run was stopped in its first detailed-routing iteration when the session ran out of time; it has no final
database, no extraction and no sign-off figures. The three fixes are therefore not yet shown on a routed database.

Open
----

- r35's ECO stage and a whole ``make signoff SIGNOFF_ARGS=--record`` on its result: the next build starts from r34's
  routed database (same commit of synthesis to routing) or from a clean checkout.
- The moved input delays are one value for both corners, so the fast corner is held 0.167 ns more strictly than
  sign-off holds it on the ``clk_dec`` inputs; the setup paths from those inputs had 0.38 ns or more at the slow corner
  in r34.
- The 15 ps for each new padding buffer is taken from one register of r34 (seven buffers, 0.099 ns lost once
  routed); it is not confirmed on other registers.
