# ============================================================================
# handoff_sdc.tcl : one mode's constraints, resolved on the layout
# ============================================================================

source flow/lib/handoff_session.tcl

set mode   $::env(HANDOFF_MODE)
set output $::env(HANDOFF_OUTPUT)

set channel [open $::env(HANDOFF_MODES)]
set modes [json::json2dict [read $channel]]
close $channel
if {![dict exists $modes $mode]} {
  error "handoff: the sign-off configuration has no mode $mode"
}

# The port budgets are set against the registers' mean clock arrival, so
# the SDC is read on the extracted layout at the slow corner, and the
# written copy holds the register that it chose as its reference pin.
load_corner slow_1p08V_125C $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
dict for {name value} [dict get $modes $mode vars] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach sdc [dict get $modes $mode sdc] {
  read_sdc $sdc
}

write_sdc -no_timestamp $output.tmp
file rename -force $output.tmp $output
puts "handoff_sdc: $mode, [llength [all_clocks]] clocks, written to $output"
