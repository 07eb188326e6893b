# ============================================================================
# floorplan.tcl : dill_det_fast macro fields, channels, pins and grid
# ============================================================================

# The grade keeps the production revision's floorplan in the same die: the
# macro fields, channels, corridor, pins and power grid are the base's.

source flow/dill_det/floorplan.tcl
