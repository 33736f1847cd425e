# WIRE PARASITICS FOR THE ESTIMATES
# Values per um and per cut, fitted to the kit's extraction rules on the routed nets of r17 (runs/r18_correlation.rst).
# The platform's own table has Metal5 at half the extracted capacitance and its vias at a tenth of the technology
# LEF's 20 ohm, so long nets on Metal5 came out up to three times heavier after routing than the repair saw.
# Setup is repaired at the slow corner with the capacitance 12% high and hold at the fast corner with it 12% low,
# the factors by which sign-off's slow and fast extractions scale the kit's nominal capacitance (1.12 and 0.88).
set wire_layers {
  Metal2 0.424e-3 0.1535e-3
  Metal3 0.444e-3 0.1504e-3
  Metal4 0.432e-3 0.1501e-3
  Metal5 0.440e-3 0.1711e-3
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-3 -capacitance 1e-10
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3

  # Placement estimates have no layers. The median net over 100 um has a cut every 13 um, so 1.96 ohm/um.
  set_wire_rc -corner $corner -signal -resistance 1.96e-3 -capacitance [expr {0.155e-3 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 1.96e-3 -capacitance [expr {0.155e-3 * $scale}]
}
