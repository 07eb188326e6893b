# ============================================================================
# pins.tcl : pin order read from the interface document
# ============================================================================

# ``name``, ``bus[0:9]`` and ``bus[9:0]`` tokens of a text, bit by bit.
proc expand_pins {text} {
  set names {}
  foreach {-> token} [regexp -all -inline {``([^`]+)``} $text] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      lappend names $token
    }
  }
  return $names
}

# The north-edge groups, west to east, and the west-edge pins, north to
# south, as the pin placement section of the interface document lists them.
proc interface_pins {document} {
  set channel [open $document]
  set text [read $channel]
  close $channel
  if {![regexp {North-edge pin order.*?\n *=+ +=+\n.*?\n *=+ +=+\n(.*?)\n *=+ +=+\n} $text -> rows]} {
    error "pins: no north-edge pin table in $document"
  }
  set groups [dict create]
  foreach line [split $rows \n] {
    if {[regexp {^\s+(\d+)\s+(.*)$} $line -> group names]} {
      dict set groups $group [expand_pins $names]
    } elseif {[string trim $line] ne ""} {
      dict lappend groups $group {*}[expand_pins $line]
    }
  }
  if {![regexp {The west edge holds[^:]*:(.*?)\n\n} $text -> west_text]} {
    error "pins: no west-edge pin list in $document"
  }
  return [list $groups [expand_pins $west_text]]
}
