Flow bring-up before the RTL
============================

The flow scripts were first run on a throwaway top that had the real port list, the ten SRAMs under their real
instance names and enough arithmetic to fill the outline. That top is not kept. Three faults were found and fixed
there, before the first run on the RTL.

Supply pins on every strap
--------------------------

With ``-extend_to_boundary`` on the TopMetal1 straps, pdngen gave VDD and VSS a pin at both ends of every strap,
46 per rail instead of five::

    VSS pin TopMetal1 71.22 0.0 81.22 1.64
    VSS pin TopMetal1 159.44 1419.64 169.44 1421.28

We now make the taps in ``flow/supply_pins.tcl`` after pdngen (``POST_PDN_TCL``), which removes the strap-end pins
and adds the ten tap pins. The same run showed that the stripe offset counts to the strap centre and that the grid
starts with ground, so the offset and ``-starts_with POWER`` were corrected until the taps sat on their straps.

Parasitics after stitching
--------------------------

Port buffering after ``execute_dft_plan`` stopped the placement stage::

    [ERROR EST-0104] inconsistent parasitics state

The stitcher leaves the parasitic estimate stale. ``flow/scan_stitch.tcl`` now runs ``estimate_parasitics
-placement`` before ``buffer_ports``. Ports are buffered only after stitching (``DONT_BUFFER_PORTS = 1``), because
``execute_dft_plan`` moves ``scan_out`` off the ``scan_in`` feedthrough and buffers put in earlier would stay behind
on the dead net. ``scan_mode`` is held by case analysis, which ``buffer_ports`` skips, so it gets its own buffer.

Keep-outs at global placement
-----------------------------

``scripts/check_floorplan.py`` found cells over SRAM halos after global placement (55 at ``u_cap0``, mostly port
buffers that ``buffer_ports`` puts on the pins in the capture channel). Global placement is not legal yet, and the
rows under every halo are cut, so the legalizer moves them out. At that stage the check now holds the rows to the
keep-outs and leaves the cells to the detailed-placement check.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - supply pins per rail
     - 46
     - 5
   * - placement stage
     - EST-0104
     - completes, 8 chains (6 x 364 to 367, 227, 275 flops)
   * - floorplan check at global placement
     - 14 failed
     - 114 passed, 0 failed

The chains on that top came out in the planned order (``clk_sym`` on 0 to 5, ``clk_dec`` on 6, ``clk_fab`` on 7)
on the existing ``scan_in`` and ``scan_out`` ports. Nothing beyond global placement was run there.
