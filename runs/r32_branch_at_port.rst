Port branches on the port's net, padded on extracted wires (r32, r33)
=====================================================================

r32 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 5e4d08b, pulled before the clock-tree
stage to df5ce9c and before the ECO stage to abde47c. Synthesis, the floorplan and placement are those of 5e4d08b; no
input of them changed in the pulls. It is the first build with the port branches taken onto the clock ports' nets
and with the last of their padding placed in the ECO stage.

Cause and fix
-------------

r31 (runs/r31_branch_drive.rst) left the ``clk_dec`` port registers 1.109 ns after the clock's mean at sign-off's
slow corner, while the clock-tree stage had read them 0.24 ns after it. Its sign-off database showed two causes:

- The tree builder takes the branch buffer ``clock_port_clk_dec`` for one more sink of the clock port's net and hung
  it on a leaf of the main tree. The branch so began after four levels of the main tree and a 700 um wire from that
  leaf back to the port: 1.68 ns after the clock edge at sign-off, against 0.52 ns at the port.
- The wires round the east block's SRAMs detour. The net from the ``clk_dec`` reset synchronizer's hold buffer, 434 um
  between its pins, carries 0.36 pF at sign-off, and the clock nets near the port 2.5 to 3 times the capacitance that
  the placement estimates give them.

The fixes, commits 1229dad to abde47c:

- After the tree builder, each branch buffer is moved onto its clock port's net (``::clock_tap_at_port``).
- The clock-tree stage leaves each branch four padding buffers early (``::clock_reserve``), and its check allows for
  them on the early side.
- The ECO stage first pads the branches on its extracted wires, at the branch buffer, the heads and the gates and
  register buffers below the copies, until the port registers lie as near the mean of all registers of their clock as
  they can at the slow and fast corners (``::clock_balance_routed``). It then runs the tree script's whole check on
  its extracted wires with the specification's limits.
- The ECO stage buffers each standard cell that is still over its capacitance limit after design repair.
- Antenna diodes on a clock net are no clock pins for the tree script: the first ECO trial of the new stage, on r31's
  routed database, found a routing diode 1,023 um from its leaf's driver.

Clock-tree stage and global route
---------------------------------

Flow estimates (placement parasitics, slow / fast corner):

.. list-table::
   :header-rows: 1

   * - figure
     - r31
     - r32
   * - ``clk_dec`` port registers from the mean of all its registers, before the padding at the port
     - +0.238 / +0.129 ns
     - -0.500 / -0.220 ns
   * - port registers after / before the mean, script's check (``clk_sym``, ``clk_dec``, ``clk_fab``, slow)
     - 0.170, 0.425, 0.547 ns (largest distance)
     - -0.213 / 0.451, -0.313 / 0.630, 0.472 / 0.234 ns
   * - hold buffers of the tree's repair
     - 670
     - 893
   * - global route: overflow, setup before and after repair, hold buffers added
     - none, -1.321 / -0.012 ns, 156
     - none, -0.979 / +0.006 ns, 69

ECO stage
---------

On its extracted wires the ECO stage read -0.591 ns of setup and -0.275 ns of hold before its edits. It then put 2
padding buffers on the ``clk_sym`` branch, 13 on ``clk_dec`` (6 of them at the branch buffer) and 49 on ``clk_fab``,
and expected the port registers within 0.167, 0.253 and 0.208 ns of their clocks' means. It buffered 4 clock pins
(3 buffers) and 9 SRAM pins (8 buffers), found no standard cell over its capacitance limit (the unconnected input
``ahb_htrans[0]`` is reported over its driving cell's limit and left alone), and added 131 hold buffers
(893 + 69 + 131 = 1,093 in the build, against 498 in r18). After routing and extraction it read +0.351 ns of setup
and -0.010 ns of hold, and its check of the tree passed with the port registers at most 0.198, 0.442 and 0.215 ns
after the mean at the slow corner.

Sign-off
--------

``signoff run signoff/bharani.toml --out build/signoff/bharani --record``: **SIGNOFF FAIL**, 27 checks passed,
crossings and slack failed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r31
     - r32
     - target of release 1.1
   * - setup (func, slow)
     - +0.304 ns
     - +0.351 ns
     - at least +0.05 ns
   * - hold (worst of every mode and corner)
     - -0.063 ns
     - **-0.116 ns** (typ), ``dec0_ready`` to stream 0's reader ``transfer_seen``; 3 to 4 endpoints at each corner
     - at least +0.03 ns
   * - removal (func, fast)
     - +0.221 ns
     - +0.014 ns
     - at least 0
   * - port-register skew ``clk_sym`` / ``clk_dec`` / ``clk_fab`` (func, slow)
     - 0.152 / 1.109 / 0.543 ns
     - 0.188 / **0.421** / 0.205 ns
     - 0.45 / 0.45 / 0.55 ns
   * - the same at typical and fast
     - ``clk_dec`` 0.809 and 0.635 ns
     - 0.087 / 0.271 / 0.131 and 0.049 / 0.215 / 0.095 ns
     - as above
   * - clock-pin slew at typical
     - 103.9 ps
     - 105.33 ps
     - at most 140 ps
   * - workload power at typical (sign-off's power check, estimate)
     - not run
     - 72.016 mW, 13.19 mW of it in the clock network
     - -

The own checks of ``make signoff`` ran in full. All passed (the tree check and its six breaks, scan shift, BIST on
both netlists, the reset run, the stream-off runs, the floorplan check, the views) except ``views-ports``, the listed
miss of release 1.0, which fails at every corner as before. ``make power`` gave full load 92.574 mW of standard-cell
power (release 1.0: 98.007 mW), fallback 54.612 mW (59.0%), idle 2.105 mW (2.3%), flops behind clock gates 98.7% and
idle SRAM power 1.628 uW, equal to their leakage; all are estimates on the SRAMs' typical-only Liberty.

Port skew is met with margin at every corner for the first time since the structure was built. Two checks fail:

- **Hold.** Three input paths, ``dec0_ready`` and ``dec1_ready`` into stream 0's and stream 1's reader
  ``transfer_seen`` and stream 0's ``valid``, miss by up to 0.116 ns at every corner, and one register path,
  stream 1's reader ``fifo[2][3]`` to ``data[3]``, by 0.0097 ns at the fast corner. The ECO stage had read the input
  paths as met and the register path at -0.010 ns. The input delays count from the register that ``at_mean_arrival``
  chooses as nearest the clock's mean: sign-off, one corner at a time, chose ``u_mbist/u_portb/bist_ren`` at its fast
  corner (0.980 ns), and the ECO session, which holds the slow and fast corners and chose before its own padding,
  took ``b_rdata[10]`` of ``u_obuf_s1_b1`` (0.883 ns at fast after the padding, read in r33). That launches the inputs
  earlier in the ECO stage than at sign-off, so the reference choice does not explain the input misses; their cause
  is not found yet. The register path is consistent with the stage timing its new padding on placement estimates.
- **Crossings.** Chain 0 ends on ``u_irq/report_events[1]``, which the reorder chose because its clock arrives
  0.062 ns from the ``clk_sym`` port mean. That register holds a word for ``clk_fab``, a listed qualified crossing,
  and ``scan_out[0]`` takes it without the qualifier.

Changes after r32
-----------------

- 56544e5: the chain reorder ends no chain on a flop whose data another clock's registers take. On r32's tree
  database the new test marks ``u_irq/report_events[1]`` and ``report_lock[1]`` and leaves ``s_edge7[6]`` of the
  error rotator and ``in0_i[0]`` of the input stage. It acts in the clock-tree stage, so it takes a new build from that
  stage, which has not been made.
- ce88db9 and 37de2f1 added to the ECO stage a shift of the minimum input delays by the difference between the
  session's reference register and the fast corner's own choice, and a second round of setup and hold repair with its
  own legalization, routing and extraction. c720f86 takes both out again after r33 (below).

r33: the ECO stage of 37de2f1 on r32's routed database
------------------------------------------------------

r33 is ``make final`` on a clean checkout of 37de2f1 with r32's synthesis to routing results copied in. Its first
round repeated r32's ECO stage exactly (the same padding, 250 cells new or changed, +0.351 ns setup and -0.010 ns hold
after extraction). Before the second round the input shift moved only the ``clk_fab`` inputs (by 0.028 ns): for
``clk_dec`` the session's reference ``b_rdata[10]`` arrived at 0.883 ns and the fast corner's own choice,
``bist_ren``, at 0.980 ns, later, which is sign-off's own choice on r32 and so no cause of r32's misses. The second
round then stopped in its first repair with EST-0104 (inconsistent parasitics state), after the fillers had been
removed and incremental global routing opened on a session that had read SPEF. r33 has no final database and no
sign-off run.

Open
----

- Hold on the ``dec0_ready`` and ``dec1_ready`` inputs into the readers' ``transfer_seen`` and ``valid`` (up to
  -0.116 ns) and on one reader register path (-0.0097 ns): cause of the input misses not found.
- The chain-end fix of 56544e5 is built in no database yet.
- A second ECO round needs the parasitics estimated again after the first round's SPEF (EST-0104), as the clock-tree
  stage needed after its database edits.
- Hold buffers: 1,093 in r32 against 498 in r18 and 840 in r31.
