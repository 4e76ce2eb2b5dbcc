# M8 and M9 resistance

# The platform leaves both at zero, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
