Power grid, first estimate
==========================

The grid of ``flow/pdn.tcl`` was checked on the globally routed database of r07. ``check_power_grid`` finds every
shape of VDD and VSS connected, and ``scripts/check_floorplan.py`` finds five taps per rail on TopMetal1 at 1/6,
1/2 and 5/6 of the width on the north edge and 1/4 and 3/4 on the south edge, no other supply pin and no
TopMetal2.

The drop was estimated with ``analyze_power_grid`` at the slow corner, fed from the ten tap pins, with the power
that OpenSTA gives for its default input activity. This is not the sign-off figure, which uses the workload's
activity at the typical corner::

    Total                  1.24e-01   1.58e-01   1.22e-04   2.81e-01 100.0%
    Average IR drop  : 3.46e-02 V
    Worstcase IR drop: 2.29e-01 V
    Percentage drop  : 21.20 %            (VSS: 23.31 %)

A trial in a scratch session with TopMetal1 straps of 20 um instead of 10 um (Metal5 unchanged) gave:

.. list-table::
   :header-rows: 1

   * - grid
     - average drop, VDD
     - worst drop, VDD / VSS
   * - TopMetal1 10 um pairs every 1/24 of the width, Metal5 2 um every 30.24 um
     - 34.6 mV
     - 21.2 % / 23.3 %
   * - TopMetal1 20 um, Metal5 unchanged
     - 17.8 mV
     - 18.0 % / 16.1 %

Wider Metal5 straps (4 and 6 um) stopped pdngen with ``PDN-0179 Unable to repair all channels``, because they
block the stacked vias from the Metal1 rails to TopMetal1.

Most of the core sits within 1.00 to 1.06 V (VDD, 250 um bins), and the worst drop is a local spot in the LMS engine
near (1,505, 416) um, where the voltage falls to 0.85 V. The rails there reach TopMetal1 only every 105 um. Even the
average drop is above the 1.6 % of the specification at this power. Five taps per rail carry about 52 mA each here,
so the grid needs more Metal1-to-TopMetal1 connection and a stronger east-west layer before the sign-off run, and
the limit needs the workload's real power to be judged at all. The grid of the repository is unchanged.
