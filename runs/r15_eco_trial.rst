ECO trial on the routed database
================================

``flow/eco.tcl`` was tried on a copy of the routed database of r13 (``5_route.odb``), in a variant of its own. With
the flow's extraction it found setup met and hold at -0.885 ns under the flow's constraints::

    ECO before
    worst slack max 0.910
    worst slack min -0.885

``repair_design`` added 43 buffers on 34 nets for fanout, and ``repair_timing -hold`` added 565 hold buffers and
reached +0.050 ns. Detailed placement moved cells within its limits, and the wiring of 3,495 nets on new, resized or
moved cells was removed.

The first attempt stopped at ``detailed_route``, which no longer takes ``-bottom_routing_layer`` (DRT-0509); the
script now sets the layers with ``set_routing_layers``. The second stopped at the start of detailed routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2527.68, 609.84) end=(2528.16, 610.26), layer Metal3 on net dec0...

The wires that it names end at the decoder port pins on the east edge. Whether the ECO touched those nets was not
read. Nothing was written.

The script now also removes the wiring of every net on a port (commit 8910e1f). In a third trial on the same
database it removed the wiring of 3,646 nets, and detailed routing got past track assignment, where the second had
stopped::

    ECO nets routed again: 3646
    [INFO DRT-0182] Complete track assignment.

That routing was still running when this record was written, so the stage has not yet produced a database, and
the slew, capacitance and hold misses of r13 and r14 wait for it.

That third trial later stopped in detailed routing's first iteration with 78 DRT-1010 errors of the same kind, on
nets that end at SRAM pins (the capture column's east edge at x = 347.85 um, the trace strip's pins at
y = 1561.27 um and the output buffers' pins at y = 511.06 and 1025.01 um), so it wrote no database either. The
trials on the r14 database that followed are in r16.
