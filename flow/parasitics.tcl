# Wire parasitics for placement estimates

# Scale the platform's per-layer values
# The platform's per-layer values are scaled to the PDK's maximum and minimum extraction rules
# (resistance 1.35 and 0.75, capacitance 1.07 and 0.93 of nominal), so the slow corner sees max RC.
set layer_rc {
  li1  7.176e-02 1.499e-04
  met1 8.929e-04 1.72375e-04
  met2 8.929e-04 1.36233e-04
  met3 1.567e-04 2.14962e-04
  met4 1.567e-04 1.48128e-04
  met5 1.781e-05 1.54087e-04
}
foreach {corner r_scale c_scale} {slow 1.35 1.07 fast 0.75 0.93} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
  }
  set_layer_rc -corner $corner -via mcon -resistance [expr {9.249146e-3 * $r_scale}]
  set_layer_rc -corner $corner -via via -resistance [expr {4.5e-3 * $r_scale}]
  set_layer_rc -corner $corner -via via2 -resistance [expr {3.368786e-3 * $r_scale}]
  set_layer_rc -corner $corner -via via3 -resistance [expr {0.376635e-3 * $r_scale}]
  set_layer_rc -corner $corner -via via4 -resistance [expr {0.00580e-3 * $r_scale}]
}
# Estimate signal wires on met3 across and met2 up
# Global routing puts long horizontal runs on met3, whose capacitance is half again that of met2, and
# with met2 alone the placement estimate read setup about 3 ns better than global routing did.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -signal -layers {met3 met2}
  set_wire_rc -corner $corner -clock -layer met4
}
