# Resistance of the top grid layers

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, because the power grid analysis stops on a layer without it
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
