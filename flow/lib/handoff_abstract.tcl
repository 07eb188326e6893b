# ============================================================================
# handoff_abstract.tcl : abstract, port connections and netlists
# ============================================================================

source flow/dill_det/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)

set work $::env(HANDOFF_WORK)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Only the pins of this abstract are kept. handoff_lef.py draws the
# obstructions again, clear of the pins, and adds the antenna areas.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# ----------------------------------------------------------------------------
# Port connections and layer pitches for handoff_lef.py
# ----------------------------------------------------------------------------

set channel [open $work/ports.tsv w]
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  puts $channel "lef\t$lef"
}
set dbu [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $channel "pitch\t[$layer getName]\t[expr {double([$layer getPitch]) / $dbu}]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    puts $channel "connects\t[$bterm getName]\t[$master getName]\t[[$iterm getMTerm] getName]"
  }
}
close $channel

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog $work/dill_det.v
write_verilog -include_pwr_gnd $work/dill_det_power.v
puts "handoff_abstract: [llength [$block getBTerms]] ports written to $work"
