# ===========================================================================
# final_pre.tcl : sheet resistance of the mesh layers
# ===========================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.  The figures are the extraction rules' own.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
