# ============================================================================
# common.tcl : views, loading and queries shared by the stages
# ============================================================================

# The block's settings: flow/dill_det for the base revision, or the folder
# that FLOW_BLOCK names (flow/dill_det_compact for the derivative).
set block_dir [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/dill_det"}]
source $block_dir/setup.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The kit's LEF and the SRAMs' abstracts.
proc read_lefs {} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# The LEF views and one Liberty set, with no corners defined: for a
# session that judges one corner alone.
proc read_kit {libs} {
  read_lefs
  foreach lib $libs {
    read_liberty $lib
  }
}

# A report script stops with FAIL when one of its inputs is missing.
proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} {
      puts "FAIL missing $file"
      exit 1
    }
  }
}

# A database with its clock tree built, in functional mode as sign-off
# reads it.
proc read_routed {database} {
  global sdc_func
  read_db $database
  set ::clock_tree_built 1
  foreach sdc $sdc_func {
    read_sdc $sdc
  }
}

# With corners named, each gets its own Liberty set; otherwise the slow
# corner alone is read.
proc read_views {{corners {}}} {
  global slow_libs fast_libs
  read_lefs
  if {![llength $corners]} {
    foreach lib $slow_libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  global sdc_func test_ports
  foreach sdc $sdc_func {
    read_sdc $sdc
  }
  foreach port $test_ports {
    unset_case_analysis [get_ports $port]
  }
}

# The flow leaves the test inputs free of case analysis, so that their
# nets are buffered and the shift paths repaired as well. From the clock
# tree on, the SDC propagates the clocks and sets the port budgets
# against the mean register latency.
proc load_stage {name {corners {}} {tree_built 0}} {
  global build_dir platform_dir
  set ::clock_tree_built $tree_built
  read_views $corners
  read_db $build_dir/$name.odb
  read_constraints
  source $platform_dir/setRC.tcl

  # Clock wires are estimated with Metal4's RC. With the platform's clock
  # RC the estimate of the frozen netlist's first layout put the register
  # latency 0.41 ns, and the SRAM branches up to 0.81 ns, above their
  # extracted route at the slow corner. With Metal4's RC each SRAM's
  # advance came within 0.15 ns of the extracted one.
  set_wire_rc -clock -layer Metal4
}

# Cells added by a stage (ties, buffers) join the supply nets here.
proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# The port or clock-gate input that a clock pin traces back to.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
