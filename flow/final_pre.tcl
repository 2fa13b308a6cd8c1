# Ahead of the final report: the platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. These values let it run; only the supply straps lie on M8 and M9, and sign-off's drop analysis
# takes the kit's own resistances whatever is set here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
