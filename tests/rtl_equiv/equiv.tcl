# ============================================================================
# equiv.tcl : one unit's mapped netlist against its RTL
# ============================================================================

yosys -import
source flow/dill_det/setup.tcl

set unit      $::env(EQUIV_UNIT)
set work      $::env(EQUIV_WORK)
set netlist   $::env(EQUIV_NETLIST)
set synth_log $::env(EQUIV_SYNTH_LOG)
set fault     [expr {[info exists ::env(EQUIV_FAULT)] ? $::env(EQUIV_FAULT) : ""}]
set cell_lib  [lindex $slow_libs 0]
file mkdir $work

# Yosys prints a selection but does not return it to Tcl.
proc names {args} {
  global work
  tee -q -o $work/names.txt select -list {*}$args
  set channel [open $work/names.txt]
  set result [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not $result {}]
}

proc count {text pattern} {
  if {[regexp $pattern $text -> number]} {
    return $number
  }
  return 0
}

# ----------------------------------------------------------------------------
# Context that the hierarchical optimization took from the parent
# ----------------------------------------------------------------------------

# Output bits that the parent leaves unread were cut from the synthesized
# unit, so they are left out of the comparison. Constant or tied inputs
# would change what the unit must do and are not modelled here.
set channel [open $synth_log]
set unread {}
foreach line [split [read $channel] "\n"] {
  if {![string match "* in module '$unit'" $line]} {
    continue
  }
  if {[regexp {^Disconnected unused output terminal '\\(\S+) \[(\d+):(\d+)\]'} $line -> port high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend unread "$port\[$bit\]"
    }
  } elseif {[regexp {^Disconnected unused output terminal '\\(\S+) \[(\d+)\]'} $line -> port bit]} {
    lappend unread "$port\[$bit\]"
  } elseif {[regexp {terminal|tie-together} $line]} {
    log -stderr "rtl_equiv: context not modelled: $line"
    exit 1
  }
}
close $channel

# ----------------------------------------------------------------------------
# RTL, elaborated as synthesis does
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
  read_liberty -lib $lib
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design
hierarchy -top $unit
yosys proc
memory
flatten -noscopeinfo
opt_clean
yosys rename $unit gold
design -stash rtl

# ----------------------------------------------------------------------------
# Mapped unit before flattening, cells read with their functions
# ----------------------------------------------------------------------------

# The clock gate has no function in the library and stays a black box.
read_liberty -ignore_miss_func $cell_lib
read_liberty -lib -nooverwrite $cell_lib
read_rtlil -nooverwrite $netlist
hierarchy -top $unit

if {$fault ne ""} {
  set register [lindex [names $unit/w:$fault {%ci1:+[Q]} $unit/t:sg13g2_* %i] 0]
  yosys cd $unit
  connect -port [lindex [split $register /] 1] D 1'0
  yosys cd ..
  log -stderr "rtl_equiv: fault, D of $register tied low"
}

# Instance and cell-internal names are made private, so that the unit's
# own wire names label every net that a flattened cell drives.
yosys rename -hide sg13g2_* */t:sg13g2_* */t:sg13g2_slgcp_1 %d
flatten -noscopeinfo
opt_clean
yosys rename $unit gate
design -copy-from rtl -as gold gold

# ----------------------------------------------------------------------------
# Functional mode and unread outputs
# ----------------------------------------------------------------------------

foreach side {gold gate} {
  if {[llength [names $side/w:scan_en]] > 0} {
    yosys cd $side
    delete -port w:scan_en
    connect -set scan_en 1'b0
    yosys cd ..
  }
}

splitnets -ports gold gate
splitnets gold gate
foreach bit $unread {
  delete -port gold/w:$bit gate/w:$bit
}

# ----------------------------------------------------------------------------
# Registers on one global tick
# ----------------------------------------------------------------------------

# Registers of the RTL with the same type, clock, reset and data are merged,
# as synthesis merges them. They hold one value from any start state in
# which they agree.
opt_expr gold gate
opt_dff gold gate
simplemap gold/t:$*dff*
set gold_registers [names {gold/t:$_*DFF*} {%co1:+[Q]} gold/w:* %i]
set gate_registers [names {gate/t:$_*DFF*} {%co1:+[Q]} gate/w:* %i]
opt_merge gold
dffunmap gold gate
opt_clean gold gate
set gold_wires [names gold/w:*]
set gate_wires [names gate/w:*]

techmap -map tests/rtl_equiv/tick_map.v gold gate
foreach side {gold gate} {
  select -assert-none $side/t:$*dff* $side/t:$*DFF* %u $side/t:$*ff* %u $side/t:$*FF* %u \
    $side/t:$*latch* %u $side/t:$*LATCH* %u $side/t:$*mem* %u $side/t:\$dff %d
}
opt_clean gold gate

# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

set channel [open $work/blacklist.txt w]
puts $channel [join $unread "\n"]
close $channel

equiv_make -blacklist $work/blacklist.txt gold gate equiv
hierarchy -top equiv
select -assert-none equiv/t:* equiv/t:$* %d equiv/t:sg13g2_slgcp_1 %d

# ----------------------------------------------------------------------------
# Registers fed by a multiplier, proved through BDDs in ABC
# ----------------------------------------------------------------------------

# SAT needs minutes for each bit of an 8 x 11 product against its Booth
# netlist. The next-state functions of these registers depend on about 20
# inputs, so ABC collapses the miter into global BDDs instead. The miter
# takes every other point as equal, as equiv_simple does.
set gold_products [names equiv/t:\$mul {%co*:-$dff[Q]} equiv/t:\$dff %i {%co1:+$dff[Q]} equiv/w:*_gold %i]
set gate_registers_q [names equiv/t:\$dff {%co1:+$dff[Q]} equiv/w:*_gate %i]
set products {}
foreach wire $gold_products {
  set name [regsub {^equiv/(.*)_gold$} $wire {\1}]
  if {![string match {$*} $name] && [lsearch -exact $gate_registers_q equiv/${name}_gate] >= 0} {
    lappend products $name
  }
}
set product_points 0

if {[llength $products] > 0} {
  design -save matched
  yosys cd equiv
  equiv_remove -gold
  yosys rename -enumerate -pattern cut_% t:\$dff {%co:+$dff[Q]} w:\$* %i
  expose -evert-dff
  expose -evert t:sg13g2_slgcp_1
  foreach wire $products {
    equiv_add ${wire}_gold.d ${wire}_gate.d
  }
  yosys cd ..
  equiv_miter -trigger products equiv/t:\$equiv
  yosys cd products
  delete t:\$equiv
  delete -port o:* o:trigger %d
  yosys cd ..
  hierarchy -top products
  techmap
  opt_clean
  setundef -undriven -expose
  aigmap
  write_aiger -zinit $work/products.aig

  set abc_log $work/products_abc.log
  if {[catch {exec timeout 600 yosys-abc -c "read_aiger $work/products.aig; print_stats; collapse; strash; print_stats; iprove" >$abc_log 2>@1}]
      || ![regexp {\mUNSATISFIABLE\M} [exec cat $abc_log]]} {
    log -stderr "rtl_equiv: the multiplier registers were not proved, see $abc_log"
    exit 1
  }

  design -load matched
  select -set product_wires {*}[lmap wire $products {string cat equiv/w:${wire}_gold}]
  set product_points [llength [names @product_wires %co1 equiv/t:\$equiv %i]]
  equiv_remove -gold @product_wires %co1 equiv/t:\$equiv %i
}

# ----------------------------------------------------------------------------
# Remaining points
# ----------------------------------------------------------------------------

tee -q -o $work/status_start.txt equiv_status
equiv_simple -seq 1
tee -q -o $work/status_simple.txt equiv_status
equiv_induct -ignore-unknown-cells -seq 1
tee -q -o $work/status_end.txt equiv_status

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set start  [exec cat $work/status_start.txt]
set simple [exec cat $work/status_simple.txt]
set end    [exec cat $work/status_end.txt]
set points [count $start {Found (\d+) \$equiv cells}]
set after_simple [count $simple {proven and (\d+) are unproven}]
set unproven [count $end {proven and (\d+) are unproven}]
set failing [lmap {- wire} [regexp -all -inline -line {Unproven \$equiv \S+ \\(\S+)_gold } $end] {set wire}]

set gold_only {}
foreach wire $gold_registers {
  set name [string range $wire 5 end]
  if {![string match {$*} $name] && [lsearch -exact $gate_wires gate/$name] < 0} {
    lappend gold_only $name
  }
}
set gate_only {}
foreach wire $gate_registers {
  set name [string range $wire 5 end]
  if {![string match {$*} $name] && [lsearch -exact $gold_wires gold/$name] < 0} {
    lappend gate_only $name
  }
}

set channel [open $work/summary.txt w]
puts $channel [format "%-8s %s" result [expr {$unproven == 0 ? "PASS" : "FAIL"}]]
puts $channel [format "%-8s %d" points [expr {$points + $product_points}]]
puts $channel [format "%-8s %d" bdd $product_points]
puts $channel [format "%-8s %d" simple [expr {$points - $after_simple}]]
puts $channel [format "%-8s %d" induct [expr {$after_simple - $unproven}]]
puts $channel [format "%-8s %d %s" unproven $unproven [join $failing " "]]
puts $channel [format "%-8s %s" unread [join $unread " "]]
puts $channel [format "%-8s %s" rtl-only [join $gold_only " "]]
puts $channel [format "%-8s %s" net-only [join $gate_only " "]]
close $channel

equiv_status -assert
