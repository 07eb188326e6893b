# ============================================================================
# path_classes.tcl : worst setup slack by path class
# ============================================================================

# CLASS_DESIGN names the database and CLASS_CORNER the corner. CLASS_SPEF,
# if set, gives extracted parasitics; otherwise CLASS_PARASITICS chooses
# placement or global_routing estimates. The block's functional SDC is read.

source flow/lib/common.tcl

set design_file $::env(CLASS_DESIGN)
set corner      $::env(CLASS_CORNER)
require_files [list $design_file {*}[expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]]
read_kit [set ${corner}_libs]
read_db $design_file
set ::clock_tree_built 1
foreach sdc $sdc_func {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4

if {[info exists ::env(CLASS_SPEF)]} {
  read_spef $::env(CLASS_SPEF)
} elseif {[info exists ::env(CLASS_PARASITICS)] && $::env(CLASS_PARASITICS) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Pins of each class
# ----------------------------------------------------------------------------

set macro_clocks {}
set macro_inputs {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend macro_clocks [get_pins $pin_name]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend macro_inputs [get_pins $pin_name]
    }
  }
}

set classes [list \
  "forward loops"          [list -to [get_pins u_engine*.u_forward.alpha_data*E_P*/D]] \
  "backward loops"         [list -to [get_pins u_engine*.u_backward.out_beta*/D]] \
  "training loops"         [list -to [get_pins u_engine*.u_training.state*/D]] \
  "metric stream buffers"  [list -to [get_pins u_engine*.u_*_metric_buffer.entry*/D]] \
  "SRAM read"              [list -from $macro_clocks] \
  "SRAM inputs"            [list -to $macro_inputs] \
  "input ports"            [list -from [all_inputs]] \
  "output ports"           [list -to [all_outputs]] \
  "crossing bounds"        [list -to [get_pins {u_sample_fifo.u_wr_gray_sync.stage1*/D u_sample_fifo.u_rd_gray_sync.stage1*/D}]] \
  "all paths"              {}]

# ----------------------------------------------------------------------------
# Worst path of each class
# ----------------------------------------------------------------------------

# One path per path group comes back, so the worst of them is taken.
foreach {class arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts [format "class %-22s %s no path" $class $corner]
    continue
  }
  set path_end [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $paths] 0]
  puts [format "class %-22s %s slack %7.3f ns, %s -> %s" $class $corner [expr {[$path_end slack] * 1e9}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
