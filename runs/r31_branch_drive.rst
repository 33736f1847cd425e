Port branch drive and sign-off's port skew measure (r31)
=========================================================

r31 is ``make final`` on a clean checkout of commit ac894c0, followed by ``signoff run signoff/bharani.toml --only
clocks,slack`` with its own ``--out`` and ``make power``. It is a routed trial, not a release build: the other
checks of sign-off and the own checks were not run on it.

Cause and fix
-------------

r30 failed sign-off on ``clk_dec`` port skew (1.688 ns against 0.5 ns) and, through it, on one setup path
(runs/r30_clock_structure.rst). Sign-off measures each port register from the mean arrival of every register of
its clock; the tree script measured from the port registers' own mean, and the branch's ``sg13g2_buf_2`` at the
clock pin took 0.98 ns at sign-off's slow corner. ac894c0 drives each branch with ``sg13g2_buf_16`` and makes the
script's check measure as sign-off does.

Clock-tree stage and global route
---------------------------------

Flow estimates (placement parasitics, slow and fast corners), against r30 on the same placed database:

.. list-table::
   :header-rows: 1

   * - figure
     - r30
     - r31
   * - ``clk_dec`` port registers from the mean of all its registers, before padding (slow / fast)
     - +0.624 / +0.222 ns
     - +0.238 / +0.129 ns
   * - port registers from the mean of all registers, script's check (``clk_sym``, ``clk_dec``, ``clk_fab``, slow)
     - not measured this way
     - 0.170, 0.425, 0.547 ns (bounds 0.5, 0.5, 0.6)
   * - hold buffers of the tree's repair
     - 795
     - 670
   * - global route: overflow, setup before and after repair, hold buffers added
     - none, -0.927 / +0.005 ns, 134
     - none, -1.321 / -0.012 ns (1 endpoint), 156

ECO stage and sign-off
----------------------

The ECO stage read -0.367 ns setup before its repair (a recovery path through a hold buffer that drives 0.36 pF) and
+0.176 ns setup and +0.040 ns hold after it, with 14 more hold buffers (670 + 156 + 14 = 840 in the build). It
buffered 4 clock pins (3 buffers) and 17 SRAM pins, and left one capacitance miss: ``hold27242/X`` drives 0.358 pF
against 0.300 pF. Sign-off's electrical check, which would judge it, was not run on r31.

``signoff run --only clocks,slack --out build/signoff/trial``: **SIGNOFF FAIL** on both.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r30
     - r31
     - target of release 1.1
   * - setup (func, slow)
     - -0.1445 ns
     - +0.304 ns
     - at least +0.05 ns
   * - hold (fast, every mode)
     - +0.067 ns
     - -0.063 ns, ``dec0_ready`` to stream 0's reader ``fifo_count[2]`` (2 endpoints)
     - at least +0.03 ns
   * - port-register skew ``clk_sym`` / ``clk_dec`` / ``clk_fab`` (func, slow)
     - 0.210 / 1.688 / 0.439 ns
     - 0.152 / **1.109** / 0.543 ns
     - 0.45 / 0.45 / 0.55 ns
   * - ``clk_dec`` port skew at typical and fast
     - 1.079 and 0.749 ns
     - 0.809 and 0.635 ns
     - 0.45 ns
   * - clock-pin slew at typical
     - 101.67 ps
     - 103.9 ps
     - at most 140 ps
   * - standard cells, full load / fallback / idle (``make power``, estimate)
     - 92.404 / 54.463 / 1.925 mW (58.9%, 2.1%)
     - 92.423 / 54.530 / 1.976 mW (59.0%, 2.1%)
     - fallback at most 59.5%

Findings
--------

- The strong branch buffer took 0.58 ns off the ``clk_dec`` port skew at the slow corner, but the ungated port
  registers of the branch (stream 0's reader ``valid`` at 4.104 ns against the mean of 2.994 ns) still arrive
  1.1 ns late. The script's estimate for the same registers was 0.425 ns: on this branch the placement estimates
  still read 0.7 ns earlier than sign-off, so the check on estimates cannot hold this budget alone. The path of
  that register at sign-off is the next thing to read, as was done for r30.
- The hold miss on ``dec0_ready`` follows the same branch: the reader's registers now capture earlier than in r30,
  and the input path lost the margin that the late capture clock had given it.
- ``clk_fab`` lies 7 ps inside the 0.55 ns target. The balancing pads the port registers towards their own mean
  and shifts the branch only when the whole branch is early; balancing each point towards the mean of all registers,
  as sign-off measures, is the change that would address both clocks.
- Power, clock-pin slew and ``clk_sym`` stay as in r30.
