# layer_rc.tcl    Global-route estimate of Metal2 to Metal5 and their vias,
#                 fitted to trial-26's routed extraction
#
# fit_layer_rc.py on trial-26's route stage (14,497 nets of over 20 um):
# 0.44 ohm/um on every layer, 20 ohm a via, and 0.168, 0.193, 0.182 and
# 0.212 fF/um on Metal2 to Metal5 at the slow corner (the extraction's
# capacitance times 1.12); the fast corner takes 0.88 of the typical
# capacitance. Values in set_layer_rc's units (kohm/um, pF/um, kohm).
foreach {layer capacitance} {Metal2 1.6820e-04 Metal3 1.9282e-04 Metal4 1.8178e-04 Metal5 2.1220e-04} {
  set_layer_rc -layer $layer -resistance 4.40e-04 -capacitance $capacitance -corner slow
  set_layer_rc -layer $layer -resistance 4.40e-04 -capacitance [expr {$capacitance * 0.88 / 1.12}] -corner fast
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0e-02 -corner slow
  set_layer_rc -via $via -resistance 2.0e-02 -corner fast
}
