# ============================================================================
# engine_pops.tcl : every stream buffer pop finds a word available
# ============================================================================

yosys -import

set work $::env(EQUIV_WORK)

# kit views, macros and clock gates left unmodelled
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_dir/${master}_slow_1p08V_125C.lib
}

read_slang --top engine --keep-hierarchy --ignore-assertions {*}$::env(EQUIV_FILES)
hierarchy -top engine
yosys proc

# stream buffer instances
tee -q -o $work/buffers.txt select -list engine/t:stream_buffer*
set channel [open $work/buffers.txt]
set buffers [lmap line [split [string trim [read $channel]] "\n"] {lindex [split $line /] end}]
close $channel
if {[llength $buffers] == 0} {
  error "no stream buffer found in the engine"
}

# kept through flattening even where nothing reads them
setattr -set keep 1 stream_buffer*/w:pop stream_buffer*/w:available
flatten
memory
async2sync

# One step from any state: a pop is never asserted without a word.
foreach buffer $buffers {
  log "buffer $buffer"
  sat -seq 1 -ignore_unknown_cells -set $buffer.pop 1 -prove $buffer.available 1 -verify engine
}
