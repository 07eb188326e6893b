# ============================================================================
# synth.tcl : yosys synthesis to a flat scan netlist
# ============================================================================

yosys -import
set block_dir [expr {[info exists ::env(FLOW_BLOCK)] ? $::env(FLOW_BLOCK) : "flow/dill_det"}]
source $block_dir/setup.tcl

set netlist     $build_dir/1_synth.v
set report_dir  $build_dir/reports
file mkdir $report_dir

# libraries
set cell_lib    [lindex $slow_libs 0]
foreach lib $slow_libs {
  read_liberty -lib $lib
}
set dont_use [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# elaboration, one module per unit
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, hierarchy kept
synth -top $design -booth -hieropt -noabc
opt -purge

# flip-flops keep their register names
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use
techmap -map flow/lib/scan_map.v
opt

# mapping
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script flow/lib/abc.script -liberty $cell_lib {*}$dont_use -constr $constraints -D $clock_period_ps
opt_clean -purge

# unit counts before flattening
tee -q -o $report_dir/synth_units.txt stat -liberty $cell_lib

# flat netlist
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
