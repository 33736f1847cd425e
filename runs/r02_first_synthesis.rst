First synthesis of the RTL
==========================

The RTL of ``rtl/files.f`` (``LMS_ENGINES = 1``) was synthesized with the flow's settings: hierarchical synthesis,
``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, no adder map, the slow corner's Liberty, and register-level clock gates
mapped to ``sg13g2_slgcp_1``. Yosys reports::

    Chip area for top module '\bharani': 2333021.532200
      of which used for sequential elements: 273161.548800 (11.71%)
        5576 2.73E+05   sg13g2_dfrbpq_1
         167 5.15E+03   sg13g2_slgcp_1

The ABC mapping leaves 7,186 buffers that the floorplan removes (``REMOVE_ABC_BUFFERS``), so the outline is sized
from the netlist without them, as ``scripts/floorplan.py`` prints it:

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - synthesized
   * - logic cells, buffers aside
     - 32,000
     - 134,644
   * - standard-cell area (um2)
     - 560,000 to 730,000
     - 1,431,886
   * - SRAM area (um2)
     - 778,000
     - 777,940
   * - core at 53 % (um)
     - 1,945 x 1,297 to 2,070 x 1,380
     - 2,501.28 x 1,666.98
   * - die (um)
     -
     - 2,524.32 x 1,689.66

The largest units, with their ABC buffers, are the two equalizer rows (185,000 um2 each), the two error-map columns
(115,000), the two LMS error rotators (87,000), the two transmit rotators (82,000), the LMS engine (79,000) and the
two receive rotators (62,000). The kit has no full adder, so every product is built from two-input gates.

The logic cell count is over four times the plan and above the locked ceiling of 64,000 cells. The flow itself
cannot bring it back: the count is set by the number and width of the products. A trial with Booth multipliers is
recorded in r03.
