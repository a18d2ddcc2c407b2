# ============================================================================
# handoff_common.tcl : read a good view, write its damaged copy
# ============================================================================

# The case folder links to the good views, so a damaged view replaces its link.
proc read_view {name} {
  set input [open [file join $::env(KMTT_VIEWS) $name] r]
  set text [read $input]
  close $input
  return $text
}

proc write_view {name text} {
  set path [file join $::env(KMTT_VIEWS) $name]
  file delete $path
  set output [open $path w]
  puts -nonewline $output $text
  close $output
}
