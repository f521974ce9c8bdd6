source $platform/setRC.tcl

# the platform leaves the supply layers without resistance, which stops any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
