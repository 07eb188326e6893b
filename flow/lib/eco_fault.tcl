# ============================================================================
# eco_fault.tcl : a copy of the ECO database that breaks its checks
# ============================================================================

source flow/dill_det/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $::env(FAULT_FROM)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One macro moved by one placement site
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(0.48 * $dbu)}] $y
    $inst setPlacementStatus $status
    puts "eco_fault: moved [$inst getName]"
    break
  }
}

# A stray grid wire on Metal1 and one on Metal5
set swire [lindex [[$block findNet VDD] getSWires] 0]
foreach layer {Metal1 Metal5} {
  set tech_layer [[$db getTech] findLayer $layer]
  odb::dbSBox_create $swire $tech_layer 0 0 [expr {10 * $dbu}] [expr {2 * $dbu}] STRIPE
}
puts "eco_fault: added a VDD wire on Metal1 and Metal5"

# 4,000 cells resized
set larger [$db findMaster sg13g2_nand2_2]
set resized 0
foreach inst [$block getInsts] {
  if {$resized < 4000 && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    $inst swapMaster $larger
    incr resized
  }
}
puts "eco_fault: resized $resized cells"

# 4,000 cells moved by one site
# The O21AI cells keep their master and none of them was resized by the ECO,
# so the own check counts them as moved only. Alone they exceed the budget.
set moved 0
foreach inst [$block getInsts] {
  if {$moved < 4000 && [[$inst getMaster] getName] eq "sg13g2_o21ai_1"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(0.48 * $dbu)}] $y
    incr moved
  }
}
puts "eco_fault: moved $moved cells"

# 12,000 delay cells added
set delay [$db findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 12000} {incr index} {
  set inst [odb::dbInst_create $block $delay hold_fault_$index]
  $inst setLocation 0 0
  $inst setPlacementStatus PLACED
}
puts "eco_fault: added 12000 delay cells"

write_db $::env(FAULT_TO)
