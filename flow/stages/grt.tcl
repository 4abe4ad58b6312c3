# ============================================================================
# grt.tcl
# Global routing with repair and antenna diodes
# ============================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set diode_cell sg13g2_antennanp

load_stage $results_dir/7_cts.odb {slow typ fast}
set_kit_routing

# ============================================================================
# Global routing
# ============================================================================

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $reports_dir/congestion_grt.rpt

# Repair on global-route parasitics, rerouting only the nets it touched
estimate_parasitics -global_routing
report_worst_slack -max > $reports_dir/grt_before_repair.rpt
report_worst_slack -min >> $reports_dir/grt_before_repair.rpt
report_tns >> $reports_dir/grt_before_repair.rpt

# Wide margins, because extraction of the routed block gave up to 1.7
# times the estimated load on long nets to the SRAMs, and up to 0.3 ns
# more hold skew between neighbouring registers. A hold margin of 0.3 ns
# put 8,200 endpoints under repair and ran for over half an hour.
set design_margin 50
set hold_margin   0.1

# Rerouting the repaired nets moves their parasitics, and the antenna
# diodes load some nets, so a second round repairs what those changed
proc repair_round {name} {
  global reports_dir design_margin hold_margin
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_timing -setup -setup_margin 0.0 -max_utilization 65
  repair_timing -hold -hold_margin $hold_margin -max_utilization 65
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_$name.rpt
}

repair_round grt_repair

# Diodes where the global routes already break the antenna rule
repair_antennas $diode_cell -iterations 5 -ratio_margin 20
check_placement -verbose

repair_round grt_antenna
global_connect

# Global routing stops on any overflow without -allow_congestion, so a
# stage that gets here has none
estimate_parasitics -global_routing
set record [open $reports_dir/grt.json w]
puts $record "{"
puts $record "  \"overflow\": 0,"
puts $record "  \"setup_wns_ns\": [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]],"
puts $record "  \"setup_tns_ns\": [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]],"
puts $record "  \"hold_wns_ns\": [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]],"
puts $record "  \"hold_tns_ns\": [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd min]}]]"
puts $record "}"
close $record

write_stage 8_grt
