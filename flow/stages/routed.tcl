# ============================================================================
# routed.tcl
# Routed extraction and slack by mode and corner
# ============================================================================

# ============================================================================
# Routed extraction
# ============================================================================

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Sign-off's cut resistances in ohms, set before extraction
array set cut_ohms {
  Cont     22.0
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1   4.0
  TopVia2   2.2
}

# Sign-off extracts once and scales the capacitance unit by corner, so
# ${spef}_CORNER.spef gets the same copies
proc extract_routed {spef corners} {
  global rcx_rules cut_ohms corner_cap_scale
  set tech [ord::get_db_tech]
  foreach {layer ohms} [array get cut_ohms] {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  # The unscaled file is named by the corners of this session, because the
  # report sessions of the routed block run side by side, one corner each,
  # with one prefix: in route_10 the fast session deleted the slow one's
  # file while the slow session read it.
  set raw ${spef}_[join $corners _]_unscaled.spef
  write_spef $raw

  set stream [open $raw]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    utl::error FLW 94 "no capacitance unit in $raw"
  }
  foreach corner $corners {
    set scaled [format %g [expr {$value * $corner_cap_scale($corner)}]]
    set stream [open ${spef}_$corner.spef w]
    puts -nonewline $stream [regsub -line {^\*C_UNIT\s+.*$} $text "*C_UNIT $scaled $unit"]
    close $stream
  }
  file delete $raw
}

# ============================================================================
# Slack by mode and corner
# ============================================================================

set stage_dir   [file dirname [file normalize [info script]]]
set slack_modes {func shift}

# Slack is judged in one session for each mode and corner, as sign-off
# judges it, because the port budgets count from a register that the
# constraints choose as they are read. A repair session chooses it over
# three corners, before extraction and before its own clock edits, and on
# route_07 that read setup 85 ps low at slow. The sessions of one mode run
# side by side with one thread each. The result is a dict of kind (setup,
# hold), mode and corner.
proc judge_slacks {odb spef corners} {
  global stage_dir slack_modes reports_dir
  set record {}
  foreach mode $slack_modes {
    set sessions {}
    foreach corner $corners {
      set base $reports_dir/slack_[file tail $spef]_${mode}_$corner
      file delete $base.txt
      set command [list env SLACK_ODB=$odb SLACK_SPEF=${spef}_$corner.spef SLACK_MODE=$mode \
        SLACK_CORNER=$corner SLACK_RECORD=$base.txt [info nameofexecutable] -threads 1 \
        -no_init -exit $stage_dir/slack.tcl >& $base.log]
      lappend sessions $corner $base [open |$command w]
    }
    foreach {corner base channel} $sessions {
      if {[catch {close $channel}] || ![file exists $base.txt]} {
        utl::error FLW 91 "slack session of mode $mode at $corner failed, see $base.log"
      }
      set stream [open $base.txt]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line kind slack
        if {$kind ni {setup hold} || ![string is double -strict $slack]} {
          utl::error FLW 92 "unreadable line in $base.txt: $line"
        }
        dict set record $kind $mode $corner $slack
      }
      close $stream
      foreach kind {setup hold} {
        if {![dict exists $record $kind $mode $corner]} {
          utl::error FLW 93 "no $kind slack of mode $mode at $corner in $base.txt"
        }
      }
    }
  }
  return $record
}

