# ============================================================================
# route_repair.tcl : slew, setup and hold repair on extracted wires
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl
set start    $::env(REPAIR_START)
set result   $::env(REPAIR_RESULT)
set spef_dir $::env(REPAIR_SPEF_DIR)
load_stage $start {slow fast} 1
set_dont_use $dont_use_cells
set antenna_cell sg13g2_antennanp

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The wires are read as sign-off extracts them, maximum RC at the slow
# corner and minimum at the fast one, so that the repair sees its misses.
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

proc report_state {when} {
  puts [format "route_repair: %s, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $when \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_state "routed"
report_check_types -max_slew -max_capacitance -violators -format end

# Nets that the repair adds or changes have no extracted wires. They are
# estimated with 1.3 times the platform's wire resistance and capacitance,
# which covers sign-off's maximum RC (1.12) and the detours around the SRAM
# stacks. With the platform's figures the first repair chose sg13g2_buf_1
# for 460 um runs to SRAM pins and left them at 2.1 ns.
set_wire_rc -signal -resistance [expr {1.3 * 2.07259e-3}] -capacitance [expr {1.3 * 1.73072e-4}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source flow/lib/net_wires.tcl

remove_fillers
set before [net_states]
set masters [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# ----------------------------------------------------------------------------
# SRAM pin buffers
# ----------------------------------------------------------------------------

# SRAM inputs allow 0.6 ns of transition at the slow corner and outputs
# 64 fF. Synthesis drives the four LLR banks' port B from shared
# registers, and some capture registers sit 250 um from their SRAM, so the
# repair reached neither limit on such nets. Every SRAM pin that misses a
# limit on the extracted wires gets a buffer of its own beside it, and the
# long wire is repaired behind the buffer. Cells within this distance of
# an input pin (its diode) stay on the pin's side.
set pin_reach 20.0
with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
set missed [dict create]
foreach line [split $checks "\n"] {
  if {[regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
    set inst [[block] findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      dict set missed $inst_name/$pin_name 1
    }
  }
}

# Sign-off times the slow corner at maximum RC, 1.12 times the capacitance
# of the extraction that this stage reads, and the SRAM inputs at typical
# and fast against limits that are 0.80 and 0.64 times the slow one. On
# record 32's base an SRAM output read about 57.7 fF here and 64.68 fF at
# sign-off, against 64 fF, and a BIST input stood at 0.592 ns against
# 0.595 ns here and missed its limit at typical after the ECO revision's
# rounds. A block whose settings folder has sram_pins.tcl sets tighter
# bounds for its SRAM pins there (that file gives the figures), and every
# SRAM pin over them gets a buffer too.
proc sram_pins_over {output_cap input_slew} {
  set over {}
  foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        sta::redirect_string_begin
        report_net -corner slow -digits 5 [get_full_name [get_nets -of_objects [get_pins $name]]]
        set text [sta::redirect_string_end]
        # One figure, or a range of rise and fall loads: the larger counts.
        if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?\s} $text -> cap cap_high]} {
          error "route_repair: no capacitance read for the net of $name"
        }
        if {$cap_high ne ""} {
          set cap [expr {max($cap, $cap_high)}]
        }
        if {$cap > $output_cap} {
          lappend over $name
          puts [format "route_repair: SRAM output %s drives %.2f fF" $name [expr {$cap * 1000.0}]]
        }
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [get_pins $name] slew_max]
        if {![string is double -strict $slew]} {
          error "route_repair: no slew read at $name"
        }
        if {$slew > $input_slew} {
          lappend over $name
          puts [format "route_repair: SRAM input %s at %.3f ns" $name $slew]
        }
      }
    }
  }
  return $over
}
if {[file exists $block_dir/sram_pins.tcl]} {
  source $block_dir/sram_pins.tcl
  set tight [sram_pins_over $sram_output_check_cap $sram_input_check_slew]
  foreach name $tight {
    dict set missed $name 1
  }
  puts [format "route_repair: %d SRAM pins over %.1f fF or %.3f ns" [llength $tight] \
    [expr {$sram_output_check_cap * 1000.0}] $sram_input_check_slew]
}

set pin_buffers 0
proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
global_route -start_incremental
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $missed $pin_name]} continue
    set net [$iterm getNet]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set loads {}
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins $pin_name]
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isOutputSignal]} continue
        lassign [centre [[$other getInst] getBBox]] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $pin_reach} {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
    } else {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          lappend loads [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
        }
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $pin_x $pin_y] \
      -buffer_name "sram_pin_buffer_$pin_buffers" -net_name "sram_pin_net_$pin_buffers"
    incr pin_buffers
  }
}
puts "route_repair: $pin_buffers SRAM pin buffers"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# The wires that the repair adds are read as estimates, which cannot see
# a detour round an SRAM strip. The two weakest buffers are therefore kept
# out of the slew repair. On the first repair 45 of its long-wire buffers
# were sg13g2_buf_1, and the worst reached 2.3 ns on the extracted wires.
# Later an sg13g2_buf_2 drove 430 um round an SRAM into an llr_ram data
# pin, at 0.886 ns against the pin's 0.595 ns, and an SRAM output ended at
# 64.7 fF against 64, hence the wider capacitance margin.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin $slew_margin -cap_margin 20
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_timing -setup -setup_margin 0.05

# The reroute after the second round took up to 0.003 ns of hold slack,
# so the rounds keep 0.01 ns more than the margin wanted at sign-off.
if {$hold_outside_loops} {
  source flow/lib/loops.tcl
  set hold_boxes [report_loops "before hold repair" route_repair]
  set hold_before [inst_names]
}
unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
repair_timing -hold -hold_margin [expr {$hold_margin + 0.01}] -max_buffer_percent 20
set_dont_use $dont_use_cells

# Legalizing a cell under routed wires leaves them diagonal (DRT-1010), so
# every cell that was placed before the repair and kept its size is
# locked while the new and resized ones are legalized.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$hold_outside_loops} {
  place_outside_loops [insts_added $hold_before] $hold_boxes route_repair
  report_loops "after hold repair" route_repair
}
check_placement -verbose

set touched [clear_changed_wires $before]
puts "route_repair: $touched nets routed again"
global_route -end_incremental
report_state "repaired, estimated wires"

set_routing_layers -signal $signal_layers -clock Metal2-Metal5
detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1

for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/antenna_repair.txt

save_stage $result
