# ============================================================================
# equiv.tcl : one released unit against its faster twin
# ============================================================================

yosys -import

set top    $::env(EQUIV_TOP)
set method $::env(EQUIV_METHOD)

# released unit
read_slang --top $top {*}$::env(EQUIV_GOLD)
hierarchy -top $top
yosys proc
flatten
opt_clean
yosys rename $top gold
design -stash released

# faster unit
read_slang --top $top {*}$::env(EQUIV_GATE)
hierarchy -top $top
yosys proc
flatten
opt_clean
yosys rename $top gate
design -copy-from released -as gold gold

if {$method eq "miter"} {
  # every input at once
  miter -equiv -flatten -make_assert gold gate miter
  hierarchy -top miter
  sat -verify -prove-asserts -timeout 600 miter
} else {
  # registers paired by name
  async2sync
  equiv_make gold gate equiv
  hierarchy -top equiv
  equiv_simple
  equiv_induct
  equiv_status -assert
}
