ECO on the routed database of r14
=================================

``flow/eco.tcl`` was tried three times on a copy of the routed database of r14 (RTL of 35d61a6), in the flow
variant eco of that build, at six threads.

Timing view
-----------

The script extracts the routed wires with the platform's rules, scales the capacitance by 1.12 for the slow corner
and by 0.88 for the fast one, and reads each SPEF into its corner. Before any change it reported what sign-off had
reported on the same database (run r14)::

    ECO before
    worst slack max -1.037        sign-off: -1.0374 ns, error-map column
    worst slack min -0.077        sign-off: -0.0747 ns, scan_in[1] in shift mode
    max slew  u_obuf/u_obuf_s0_b0/u_macro/B_BIST_ADDR[0]  3.370   sign-off: 3.37 ns

So the stage judges the same paths and pins as sign-off.

First trial: only the touched nets routed again
-----------------------------------------------

``repair_design`` inserted 125 buffers in 159 nets and resized 47 cells; ``repair_timing`` took setup from -1.037 to
-0.252 ns and hold to +0.050 ns with 70 hold buffers. Changed nets were timed with wire-load models (EST-0027), since
no placement estimate had been made. The wiring of the 2,617 nets on new, resized or moved cells, on the ports and on
the SRAM pins was removed. Detailed routing then started from::

    [INFO DRT-0199]   Number of violations = 812756.    (0th iteration)
    [INFO DRT-0199]   Number of violations = 810820.    (1st iteration)

Metal2 minimum area (306,151) and Metal3 shorts (265,841) led. The count did not fall, so the run was stopped: the
wires of the untouched nets, read back from the database, lack the router's own pin patches.

Second trial: placement estimates for changed nets
--------------------------------------------------

Placement estimates were made for every net before the SPEF was read, so that a changed net is estimated from its
pins. With incremental global routing opened before the repair, ``repair_timing`` stopped with GRT-0703 (no routing
segment reaches the pin position) as soon as it resized a cell.

Third trial: the flow's order, and every net routed again
---------------------------------------------------------

Incremental global routing now brackets only the legalisation, as in the flow's global-route step, and every signal
net loses its wiring and is routed again in detail from its global routes, with the flow's routing arguments and
antenna rounds. Before routing::

    repair_design     48 cells resized, 128 buffers in 159 nets
    repair_timing     setup -1.037 -> +0.002 ns in 94 s (33 cells resized, 37 buffers in, 5 out)
    repair_timing     hold -0.119 (after the setup repair) -> +0.050 ns, 9 hold buffers
    legalisation      310 cells new, resized or moved; 151,398 nets routed again

Detailed routing fell to 27,378 violations after its first iteration, as the flow's own routing does.
It ended its 64 iterations after 53 minutes with 9 violations, all Metal5 shorts of one net,
``u_datapath/pe[24]``, against the VDD and VSS straps. Two antenna rounds (32 nets in the first) kept those 9, and
the trial was stopped in its third round, so it wrote no database. In this trial the incremental global routing
ran without the layer adjustments that flow/pre_grt.tcl gives the flow's own global routing; the script now sets
them, so that a changed net is not routed globally over the Metal5 straps. Whether that was the cause is shown
only by the next run (r17).
