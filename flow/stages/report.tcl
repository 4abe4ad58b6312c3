# ============================================================================
# report.tcl
# Timing and clock figures at one corner
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routed.tcl

set stage  $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
array set stage_db {
  cts    7_cts
  grt    8_grt
  final  final
}

# One corner a session, because with several loaded the generated clock's
# latency mixes them
set ::clock_tree_built 1
load_stage $results_dir/$stage_db($stage).odb $corner
set_kit_routing

# ============================================================================
# Parasitics
# ============================================================================

# The routed block is extracted as sign-off extracts it, and both modes are
# judged at this corner in sessions of their own
if {$stage eq "final"} {
  extract_routed $results_dir/final $corner
  read_spef $results_dir/final_$corner.spef
  set judged [judge_slacks $results_dir/final.odb $results_dir/final $corner]
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Paths
# ============================================================================

# Paths in the flow view, with scan_en and test_mode free
set base $reports_dir/timing_${stage}_$corner
set report $base.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set hold_wns  [expr {1e9 * [sta::worst_slack_cmd min]}]
set hold_tns  [expr {1e9 * [sta::total_negative_slack_cmd min]}]

# ============================================================================
# Clock arrival
# ============================================================================

# Every register and macro clock pin of both clocks, by the late and early
# latency of its active edge. Insertion delay is the latest late arrival
# and skew the spread of the arrivals midway between early and late.
set late_max  -1e9
set early_min 1e9
set mid_min   1e9
set mid_max   -1e9
set sinks     0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set late  [dict values [::clock_arrival::edges $vertex $edge max]]
  set early [dict values [::clock_arrival::edges $vertex $edge min]]
  if {![llength $late] || ![llength $early]} {
    continue
  }
  set late  [tcl::mathfunc::max {*}$late]
  set early [tcl::mathfunc::min {*}$early]
  set mid   [expr {($late + $early) / 2}]
  set late_max  [expr {max($late_max, $late)}]
  set early_min [expr {min($early_min, $early)}]
  set mid_min   [expr {min($mid_min, $mid)}]
  set mid_max   [expr {max($mid_max, $mid)}]
  incr sinks
}
set insertion [expr {1e9 * $late_max}]
set earliest  [expr {1e9 * $early_min}]
set skew      [expr {1e9 * ($mid_max - $mid_min)}]

# ============================================================================
# Records
# ============================================================================

set record [open $base.json w]
puts $record "{"
puts $record "  \"stage\": \"$stage\","
puts $record "  \"corner\": \"$corner\","
puts $record "  \"setup_wns_ns\": [format %.3f $setup_wns],"
puts $record "  \"setup_tns_ns\": [format %.3f $setup_tns],"
puts $record "  \"hold_wns_ns\": [format %.3f $hold_wns],"
puts $record "  \"hold_tns_ns\": [format %.3f $hold_tns],"
if {$stage eq "final"} {
  foreach kind {setup hold} {
    foreach mode $slack_modes {
      puts $record "  \"${kind}_${mode}_ns\": [dict get $judged $kind $mode $corner],"
    }
  }
}
puts $record "  \"clock_sinks\": $sinks,"
puts $record "  \"insertion_delay_ns\": [format %.3f $insertion],"
puts $record "  \"earliest_arrival_ns\": [format %.3f $earliest],"
puts $record "  \"skew_ns\": [format %.3f $skew]"
puts $record "}"
close $record
utl::info FLW 50 "$stage $corner: setup [format %.3f $setup_wns] / [format %.3f $setup_tns],\
  hold [format %.3f $hold_wns] / [format %.3f $hold_tns], insertion [format %.3f $insertion],\
  skew [format %.3f $skew] over $sinks sinks"
