# ============================================================================
# check_clock_tree.tcl : clock insertion delay and skew, every mode and corner
# ============================================================================

set insertion_limit 350.0
set skew_limit      80.0
set modes           {func shift}
set clocks          {clk ring_clk}
set time_limit_s    1800

# Corners and the flow's Liberty lists; the SRAM views are typical only
set corners {
  SS WC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
}
set macro_libraries ADDITIONAL_LIBS

# Estimated clock wires take the flow's clock wire RC
set clock_rc [file join [file dirname [file dirname [file normalize [info script]]]] flow cts_wire_rc.tcl]

set lines {}
proc report {{text ""}} {
  global lines
  lappend lines $text
  puts $text
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  report "    fail: $message"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

set odb         [setting KMTT_ODB]
set spef        [setting KMTT_SPEF]
set output      [setting KMTT_REPORT]
if {$output eq ""} {
  puts "check_clock_tree: FAIL, no report file given (KMTT_REPORT)"
  exit 1
}

report "Clock insertion delay and skew"
report "  database     $odb"
report "  limits       insertion at most $insertion_limit ps, skew at most $skew_limit ps, every mode and corner"
report "  insertion    late rising arrival at the clock pin, from the clock port"
report "  skew         larger of the late and the early spread over the pins of one clock"
report "  SRAM views   typical only, so the same view serves every corner"
report ""
if {$odb eq "" || ![file exists $odb]} {
  fail "no database '$odb' (KMTT_ODB)"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics file '$spef' (KMTT_SPEF)"
}
if {$spef eq "" && ![file exists [setting FLOW_HOME]/platforms/asap7/setRC.tcl]} {
  fail "no layer RC file for estimated parasitics (FLOW_HOME)"
}
if {$spef eq "" && ![file exists $clock_rc]} {
  fail "no clock wire RC file $clock_rc"
}

set libraries {}
foreach {corner variable} $corners {
  set files [concat [setting $variable] [setting $macro_libraries]]
  foreach vt {LVT SLVT} {
    if {![llength [lsearch -all -glob $files *_${vt}_*]]} {
      fail "$corner corner: no $vt Liberty in $variable"
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    if {![llength [lsearch -all -glob $files */$macro.lib]]} {
      fail "$corner corner: no $macro Liberty in $macro_libraries"
    }
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "$corner corner: no Liberty file $file"
    }
  }
  dict set libraries $corner $files
}

# ----------------------------------------------------------------------------
# One session per mode and corner, in parallel
# ----------------------------------------------------------------------------
set scene_script [file join [file dirname [file normalize [info script]]] clock_tree_scene.tcl]
set work         [file rootname $output]_scenes
file mkdir $work

set pending {}
if {![llength $failures]} {
  foreach mode $modes {
    foreach {corner variable} $corners {
      lappend pending [list $mode $corner]
      file delete $work/${mode}_$corner.data
    }
  }
}
set slots    [expr {max(1, [sta::thread_count])}]
set running  {}
set started  [clock seconds]
set statuses {}

proc start_scene {} {
  global pending running work scene_script libraries odb spef clock_rc
  lassign [lindex $pending 0] mode corner
  set pending [lrange $pending 1 end]
  set ::env(KMTT_ODB)          $odb
  set ::env(KMTT_SPEF)         $spef
  set ::env(KMTT_CLOCK_RC)     $clock_rc
  set ::env(KMTT_CLOCK_MODE)   $mode
  set ::env(KMTT_CLOCK_LIBS)   [dict get $libraries $corner]
  set ::env(KMTT_CLOCK_DATA)   $work/${mode}_$corner.data
  set command [list [info nameofexecutable] -no_init -no_splash -exit -threads 1 $scene_script]
  set channel [open |[concat $command [list 2>@1]] r]
  set log     [open $work/${mode}_$corner.log w]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list scene_output $channel $log $mode $corner]
  dict set running $channel [list $mode $corner]
}

proc scene_output {channel log mode corner} {
  global pending running statuses started
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status [catch {close $channel} message]
  dict set statuses "$mode $corner" [list $status $message]
  dict unset running $channel
  puts "$mode $corner: session ended after [expr {[clock seconds] - $started}] s, exit [expr {$status ? "non-zero" : 0}]"
  if {[llength $pending]} {
    start_scene
  } elseif {![dict size $running]} {
    set ::scenes_done 1
  }
}

if {[llength $pending]} {
  while {[llength $pending] && [dict size $running] < $slots} {
    start_scene
  }
  set timer [after [expr {$time_limit_s * 1000}] {set ::scenes_done timeout}]
  vwait ::scenes_done
  after cancel $timer
  if {$::scenes_done eq "timeout"} {
    fail "sessions stopped after the time limit of $time_limit_s s"
    dict for {channel scene} $running {
      foreach process [pid $channel] {
        catch {exec kill $process}
      }
    }
  }
}
set elapsed [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Figures of a set of pins
# ----------------------------------------------------------------------------
# entries: {late early pin} in ps
proc spread {entries} {
  set late  [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set early [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set count [llength $late]
  return [dict create \
    count      $count \
    late_min   [lindex $late 0] \
    late_mean  [expr {[tcl::mathop::+ {*}$late] / $count}] \
    late_max   [lindex $late end] \
    early_min  [lindex $early 0] \
    early_mean [expr {[tcl::mathop::+ {*}$early] / $count}] \
    early_max  [lindex $early end] \
    skew       [expr {max([lindex $late end] - [lindex $late 0], [lindex $early end] - [lindex $early 0])}]]
}

proc spread_lines {label figures} {
  report [format "    %-16s %6d %9.2f %9.2f %9.2f %9.2f" "$label, late" [dict get $figures count] \
    [dict get $figures late_min] [dict get $figures late_mean] [dict get $figures late_max] \
    [expr {[dict get $figures late_max] - [dict get $figures late_min]}]]
  report [format "    %-16s %6s %9.2f %9.2f %9.2f %9.2f" "$label, early" "" \
    [dict get $figures early_min] [dict get $figures early_mean] [dict get $figures early_max] \
    [expr {[dict get $figures early_max] - [dict get $figures early_min]}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set table {}
foreach mode $modes {
  foreach {corner variable} $corners {
    set scene "$mode $corner"
    set data  $work/${mode}_$corner.data
    report ""
    report "$mode mode, $corner corner"
    if {![dict exists $statuses $scene]} {
      fail "$scene: not run"
      continue
    }
    lassign [dict get $statuses $scene] status message
    set content {}
    if {[file exists $data]} {
      set channel [open $data r]
      set content [split [string trim [read $channel]] \n]
      close $channel
    }
    if {$status || [lindex $content end] ne "done"} {
      fail "$scene: could not be loaded, see $work/${mode}_$corner.log"
      set channel [open $work/${mode}_$corner.log r]
      foreach line [split [read $channel] \n] {
        if {[regexp {^(Error|\[ERROR)} $line]} {
          report "    $line"
        }
      }
      close $channel
      continue
    }

    # Pins by clock, and the session's notes
    set pins       {}
    set no_arrival {}
    set unclocked  {}
    foreach line $content {
      switch -- [lindex $line 0] {
        parasitics {
          report "  parasitics   [lindex $line 1]"
        }
        note {
          report "  note         [lindex $line 1]"
        }
        error {
          fail "$scene: [lindex $line 1]"
        }
        unclocked {
          lappend unclocked [lindex $line 1]
        }
        pin {
          lassign $line - clock kind name late early
          if {$late eq "" || $early eq ""} {
            dict lappend no_arrival $clock $name
          } else {
            dict lappend pins $clock,$kind [list $late $early $name]
          }
        }
      }
    }
    if {[llength $unclocked]} {
      fail "$scene: [llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
    }

    foreach clock $clocks {
      set flops  {}
      set macros {}
      if {[dict exists $pins $clock,flop]} {
        set flops [dict get $pins $clock,flop]
      }
      if {[dict exists $pins $clock,macro]} {
        set macros [dict get $pins $clock,macro]
      }
      set missing {}
      if {[dict exists $no_arrival $clock]} {
        set missing [dict get $no_arrival $clock]
      }
      report ""
      report "  clock $clock: [llength $flops] flop pins, [llength $macros] macro pins"
      if {[llength $missing]} {
        fail "$scene $clock: [llength $missing] clock pins without arrival, first [lindex $missing 0]"
      }
      if {![llength $flops]} {
        fail "$scene $clock: no flop clock pins with an arrival"
        continue
      }
      set all  [concat $flops $macros]
      set both [spread $all]
      set flop_figures [spread $flops]

      report [format "    %-16s %6s %9s %9s %9s %9s" "" pins "min ps" "mean ps" "max ps" "skew ps"]
      spread_lines "all pins" $both
      spread_lines "flops" $flop_figures
      set offset ""
      if {[llength $macros]} {
        set macro_figures [spread $macros]
        spread_lines "macros" $macro_figures
        set offset [format %.2f [expr {[dict get $macro_figures late_mean] - [dict get $flop_figures late_mean]}]]
        report "    macro mean minus flop mean, late: $offset ps"
      }

      report [format "    %-14s %9s %9s" "latest pins" "late ps" "early ps"]
      foreach entry [lrange [lsort -real -decreasing -index 0 $all] 0 4] {
        lassign $entry late early name
        report [format "    %-14s %9.2f %9.2f  %s" "" $late $early $name]
      }
      report [format "    %-14s %9s %9s" "earliest pins" "late ps" "early ps"]
      foreach entry [lrange [lsort -real -increasing -index 1 $all] 0 4] {
        lassign $entry late early name
        report [format "    %-14s %9.2f %9.2f  %s" "" $late $early $name]
      }

      # Limits
      set result PASS
      if {[dict get $both late_max] > $insertion_limit} {
        set latest [lindex [lsort -real -decreasing -index 0 $all] 0]
        fail [format "%s %s: insertion %.2f ps over %.0f ps at %s" $scene $clock \
          [lindex $latest 0] $insertion_limit [lindex $latest 2]]
        set result FAIL
      }
      if {[dict get $both skew] > $skew_limit} {
        fail [format "%s %s: skew %.2f ps over %.0f ps" $scene $clock [dict get $both skew] $skew_limit]
        set result FAIL
      }
      if {[llength $missing]} {
        set result FAIL
      }
      lappend table [list $mode $corner $clock [llength $flops] [llength $macros] \
        [dict get $both late_min] [dict get $both late_mean] [dict get $both late_max] \
        [dict get $both skew] [dict get $flop_figures skew] $offset $result]
    }
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report ""
report "Summary: late insertion, skew as above, ps"
report [format "%-6s %-6s %-9s %6s %6s %8s %8s %8s %8s %9s %10s  %s" \
  mode corner clock flops macros min mean max skew "flop skew" "macro-flop" result]
foreach row $table {
  lassign $row mode corner clock flops macros minimum mean maximum skew flop_skew offset result
  if {$offset ne ""} {
    set offset [format %.2f $offset]
  }
  report [format "%-6s %-6s %-9s %6d %6d %8.2f %8.2f %8.2f %8.2f %9.2f %10s  %s" \
    $mode $corner $clock $flops $macros $minimum $mean $maximum $skew $flop_skew $offset $result]
}
report ""
report "sessions: $elapsed s for [dict size $statuses] mode and corner pairs, $slots at a time"

if {[llength $failures]} {
  report "check_clock_tree: FAIL, [llength $failures] failures, each on a line above"
} else {
  set worst_insertion 0.0
  set worst_skew      0.0
  foreach row $table {
    set worst_insertion [expr {max($worst_insertion, [lindex $row 7])}]
    set worst_skew      [expr {max($worst_skew, [lindex $row 8])}]
  }
  report [format "check_clock_tree: PASS, %d modes and corners, insertion at most %.2f ps, skew at most %.2f ps" \
    [dict size $statuses] $worst_insertion $worst_skew]
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
exit [expr {[llength $failures] ? 1 : 0}]
