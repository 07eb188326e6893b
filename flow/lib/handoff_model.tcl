# ============================================================================
# handoff_model.tcl : Liberty timing model of the block at one corner
# ============================================================================

source flow/lib/handoff_session.tcl

set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)

load_corner $corner $::env(HANDOFF_DATABASE) $::env(HANDOFF_SPEF)

# The model is made from the written functional SDC without its driving
# cells. write_timing_model keeps a port's driving cell and would count it
# into every arc, and the chip's own drivers are counted again at the top.
# Port delays, loads and derates are set aside by the tool itself.
set channel [open $::env(HANDOFF_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set model_sdc [file rootname $output].sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $model_sdc

puts [format "handoff_model: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
write_timing_model -library_name dill_det_$corner -cell_name dill_det $output.tmp
file rename -force $output.tmp $output
puts "handoff_model: $corner written to $output"
