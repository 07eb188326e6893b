# ============================================================================
# handoff_session.tcl : one corner's views, database and parasitics
# ============================================================================

source flow/dill_det/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)

set corner_libs_of [dict create \
  slow_1p08V_125C [corner_libs slow_1p08V_125C slow_1p08V_125C] \
  typ_1p20V_25C   [corner_libs typ_1p20V_25C typ_1p20V_25C] \
  fast_1p32V_m40C [corner_libs fast_1p32V_m40C fast_1p32V_m55C]]

# Exactly one corner is loaded in a session. With several, OpenSTA gives a
# fast view the slow corner's clock latency.
proc load_corner {corner database spef} {
  global tech_lef cell_lef macro_lefs corner_libs_of
  foreach file [list $database $spef] {
    if {![file exists $file]} {
      error "handoff: missing $file"
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [dict get $corner_libs_of $corner] {
    read_liberty $lib
  }
  read_db $database
  read_spef $spef
}
