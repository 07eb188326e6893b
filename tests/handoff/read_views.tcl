# ============================================================================
# read_views.tcl : hand-off views read back by OpenROAD
# ============================================================================

source flow/dill_det/setup.tcl

set views $::env(CHECK_VIEWS)

# ----------------------------------------------------------------------------
# Netlist against the kit's cells
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views/dill_det.v
link_design dill_det
puts "read_views: netlist linked, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $views/dill_det.lef
set master [[ord::get_db] findMaster dill_det]
if {$master eq "NULL" || $master eq ""} {
  error "read_views: no master dill_det in $views/dill_det.lef"
}
puts "read_views: LEF master dill_det, [llength [$master getMTerms]] pins, class [$master getType]"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  read_liberty $views/dill_det_$corner.lib
  set cell [get_lib_cells dill_det_$corner/dill_det]
  puts "read_views: Liberty dill_det_$corner, [llength [get_lib_pins -of_objects $cell]] pins"
}
