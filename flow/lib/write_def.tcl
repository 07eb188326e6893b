# ============================================================================
# write_def.tcl : DEF copy of a stage database
# ============================================================================

source flow/lib/common.tcl
read_views
read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
