# ============================================================================
# place.tcl
# Global placement, design repair and detailed placement
# ============================================================================

source [file dirname [info script]]/common.tcl

set step $::env(PLACE_STEP)

# ============================================================================
# Global placement
# ============================================================================

# Target density of the free rows. The cells fill about a third of the
# rows left between the halos, so this keeps clusters compact without
# packing the survivor channels.
set place_density 0.55

if {$step eq "global"} {
  load_stage $results_dir/3_pdn.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # One tie cell for each load, placed beside it
  repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
  repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

  global_placement -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

  # Late-change regions: a square of lower density centred on the registers
  # of each unit that a late change touches, found where the first pass put
  # them. The second pass spreads other cells out of the squares.
  set region_size    140.0
  set region_density 0.30

  # The placer fills the blocked share of a partial blockage with dummy
  # cells and then packs real cells up to its own target density, so the
  # blockage must leave that target less the region's density free.
  set blockage_density [expr {1.0 - $place_density + $region_density}]
  set late_change_units {
    context_issue  {(^|[./])u_issue[./]}
    packet_output  {(^|[./])u_ts_out[./]}
    register_file  {^u_regs[./]}
  }

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set half  [expr {$region_size / 2 * $dbu}]
  set entries {}
  foreach {name pattern} $late_change_units {
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 30 "no instance of the $name unit matches $pattern"
    }
    set x0 [expr {min(max($sum_x / $count - $half, [$core xMin]), [$core xMax] - 2 * $half) / $dbu}]
    set y0 [expr {min(max($sum_y / $count - $half, [$core yMin]), [$core yMax] - 2 * $half) / $dbu}]
    set x1 [expr {$x0 + $region_size}]
    set y1 [expr {$y0 + $region_size}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {100 * $blockage_density}]
    lappend entries [format {  {"name": "%s", "instances": %d, "density": %.2f, "box": [%.2f, %.2f, %.2f, %.2f]}} \
      $name $count $region_density $x0 $y0 $x1 $y1]
  }
  set record [open $reports_dir/regions.json w]
  puts $record "\[\n[join $entries ",\n"]\n\]"
  close $record

  # The second pass starts from the first one's locations, because the
  # incremental mode skips a design whose cells are all placed.
  global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven \
    -pad_left 1 -pad_right 1

  # The detailed placer and the placement check take a partial blockage as
  # a hard one and would empty the regions, so the blockages go once the
  # cells are spread. regions.json keeps them for the floorplan check.
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  write_stage 4_global
  exit
}

# ============================================================================
# Design repair
# ============================================================================

load_stage $results_dir/5_stitched.odb
set_kit_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Port buffers
# ============================================================================

# Every data input meets one buffer at its pin, so the integrator sees one
# known load. buffer_ports leaves out inputs under case analysis (scan_en,
# test_mode), and those get their buffer by insert_buffer.
buffer_ports -inputs -buffer_cell sg13g2_buf_2

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set name [$bterm getName]
  if {$name in {clk axi_clk}} {
    continue
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  set load_master ""
  if {[llength $loads] == 1} {
    set load_master [[[lindex $loads 0] getInst] getMaster]
    set load_master [$load_master getName]
  }
  if {![string match sg13g2_buf_* $load_master]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
utl::info FLW 30 "$port_buffers input ports buffered by insert_buffer"

# ============================================================================
# SRAM input buffers
# ============================================================================

# Every SRAM input driven by logic gets a buffer beside its pin. The pins
# take the SRAM's own slew limit, and a weak driver reaching both macros of
# a pair across the channel broke it after routing. The buffer also adds
# hold delay at the data pins, which the early macro clocks need.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    dict set sta_pins [get_property $pin lib_pin_name] $pin
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *CLK $name]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* $driver]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
      -load_pins [dict get $sta_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_buffer -net_name sram_net
    incr sram_buffers
  }
}
utl::info FLW 31 "$sram_buffers SRAM inputs buffered"

estimate_parasitics -placement
report_worst_slack -max > $reports_dir/setup_before_repair.rpt

# The scan enable and the synchronized resets reach every flop, so most of
# the buffers come from here.
repair_design -slew_margin 10 -cap_margin 10

repair_setup -setup_margin 0.0 -max_utilization 60

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell and macro supply pin must reach the grid
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 6_placed
write_def $results_dir/6_placed.def

# ============================================================================
# Timing at the slow corner
# ============================================================================

estimate_parasitics -placement

set timing_report $reports_dir/timing_placed.rpt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $timing_report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
set setup_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]

# Functional view, with both test inputs held low as in the func mode
functional_view
set func_report $reports_dir/timing_placed_func.rpt
report_worst_slack -max > $func_report
report_tns >> $func_report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $func_report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded >> $func_report
set func_wns [expr {1e9 * [sta::worst_slack_cmd max]}]
set func_tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
flow_view

# ============================================================================
# Congestion
# ============================================================================

global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports_dir/congestion.rpt

# ============================================================================
# Records
# ============================================================================

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set record [open $reports_dir/placement.json w]
puts $record "{"
puts $record "  \"cells\": $cell_count,"
puts $record "  \"cell_area_um2\": [format %.0f $cell_area],"
puts $record "  \"macro_area_um2\": [format %.0f $macro_area],"
puts $record "  \"core_area_um2\": [format %.0f $core_area],"
puts $record "  \"utilization\": [format %.4f [expr {($cell_area + $macro_area) / $core_area}]],"
puts $record "  \"place_density\": $place_density,"
puts $record "  \"setup_wns_ns\": [format %.3f $setup_wns],"
puts $record "  \"setup_tns_ns\": [format %.3f $setup_tns],"
puts $record "  \"func_setup_wns_ns\": [format %.3f $func_wns],"
puts $record "  \"func_setup_tns_ns\": [format %.3f $func_tns]"
puts $record "}"
close $record
