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

# ============================================================================
# Clock balance on global-route parasitics
# ============================================================================

# The tree stage balanced its branches on placement parasitics, and after
# routing a branch ended 0.1 ns later and the macro pins stayed 0.3 ns
# ahead. Here every leaf gate and macro clock pin whose earliest sink lies
# more than the window below the latest sink gets pad stages in front of
# it, measured at the slow corner on the global routes. Those read clock
# arrivals about 10% later than the extraction of route_03 did (2.92
# against 2.65 ns at the latest sink), so the window of 0.58 ns comes to
# about 0.53 ns after routing.
set sink_window 0.58
set pad_ns      0.09
set pad_master  [[ord::get_db] findMaster sg13g2_buf_2]
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]

proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

# The pad point of a register clock pin is the clock pin of the leaf gate
# above it, and a macro clock pin is its own
proc pad_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [$driver findITerm CLK]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

estimate_parasitics -global_routing
report_worst_slack -max
set earliest [dict create]
set latest   0.0
set sinks [sta::all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[string match *CLK [get_property $pin lib_pin_name]]} {
        lappend sinks $pin
      }
    }
  }
}
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set latest [expr {max($latest, $arrival)}]
  set point [pad_point $iterm]
  if {$point eq ""} {
    continue
  }
  if {![dict exists $earliest $point] || $arrival < [dict get $earliest $point]} {
    dict set earliest $point $arrival
  }
}

set histogram [dict create]
dict for {point arrival} $earliest {
  set bucket [expr {int(($latest - $arrival) / 0.05)}]
  dict incr histogram $bucket
}
foreach bucket [lsort -integer [dict keys $histogram]] {
  utl::info FLW 52 [format "pad points %.2f to %.2f ns below the latest sink: %d" \
    [expr {0.05 * $bucket}] [expr {0.05 * ($bucket + 1)}] [dict get $histogram $bucket]]
}

set pad_count 0
set pad_cells 0
dict for {point arrival} $earliest {
  set stages [expr {int(ceil(($latest - $sink_window - $arrival) / $pad_ns))}]
  if {$stages < 1} {
    continue
  }
  lassign [$point getAvgXY] found x y
  for {set k 0} {$k < $stages} {incr k} {
    set name clock_grt_pad_${pad_count}_$k
    set buffer [odb::dbInst_create $block $pad_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set input [$point getNet]
    $point disconnect
    $point connect $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr pad_cells
  }
  incr pad_count
}
utl::info FLW 51 [format "latest sink %.3f ns, %d clock pins padded with %d cells" $latest $pad_count $pad_cells]

# The pads change clock nets only, so a full global route follows. The
# estimate goes back to placement first, because the estimator stops with
# EST-0104 when the global routes under its parasitics are replaced.
if {$pad_cells} {
  detailed_placement
  estimate_parasitics -placement
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/congestion_grt_clock.rpt
}

# ============================================================================
# Repair
# ============================================================================

# Repair on global-route parasitics, rerouting only the nets it touched
estimate_parasitics -global_routing
report_worst_slack -max > $reports_dir/grt_before_repair.rpt
report_worst_slack -min >> $reports_dir/grt_before_repair.rpt
report_tns >> $reports_dir/grt_before_repair.rpt

# Wide margins, because extraction of the routed block gave up to 1.7
# times the estimated load on long nets to the SRAMs, and up to 0.3 ns
# more hold skew between neighbouring registers. A hold margin of 0.3 ns
# put 8,200 endpoints under repair and ran for over half an hour. On
# route_03 the enable paths into cloned leaf gates lost 0.35 ns of setup
# from global to detailed routing, and the setup margin keeps part of it.
set design_margin 50
set setup_margin  0.1
set hold_margin   0.1

# Rerouting the repaired nets moves their parasitics, and the antenna
# diodes load some nets, so a second round repairs what those changed
proc repair_round {name} {
  global reports_dir design_margin setup_margin hold_margin
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  repair_setup -setup_margin $setup_margin -max_utilization 65
  repair_hold -hold_margin $hold_margin -max_utilization 65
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
