# ============================================================================
# floorplan.tcl : dill_det_compact macro fields, channels, pins and grid
# ============================================================================

# The first trial keeps the base's arrangement in the derivative's outline:
# the macro fields, channels, corridor, pins and power grid are drawn by
# the base's floorplan from the outline that flow/lib/floorplan.tcl made.

source flow/dill_det/floorplan.tcl
