# Ahead of the final report: the platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis. These values let it run; only the supply straps lie on M8 and M9, and sign-off's drop analysis
# takes the kit's own resistances whatever is set here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# Supplies of every cell, the dont_touch ones too. The stock final step's global_connect passes over
# dont_touch cells, and the scan_clk chains' delay stages are added (and made dont_touch) after the
# clock-tree stage's own connect: sign-off's grid check found their 10 supply pins on no net in full
# pass 5.
source [file join [file dirname [info script]] global_connect.tcl]
