# ============================================================================
# eco.tcl
# Functional ECO on the routed base database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routed.tcl

set ::clock_tree_built 1

set corners     {slow typ fast}
set diode_cell  sg13g2_antennanp
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set base_odb    $::env(ECO_BASE_ODB)
set edit_script $::env(ECO_EDIT)
set max_added   $::env(ECO_MAX_ADDED)
set max_moved   $::env(ECO_MAX_MOVED)

# ============================================================================
# Extraction
# ============================================================================

# As in the post-route stage, extraction runs in a session of its own on a
# written database, because it drops the router's patches.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  extract_routed $::env(ECO_SPEF) $corners
  exit
}

set eco_script [file normalize [info script]]

proc extract_corners {odb name} {
  global corners reports_dir eco_script
  set spef $reports_dir/eco_$name
  exec env ECO_EXTRACT=$odb ECO_SPEF=$spef [info nameofexecutable] \
    -threads [ord::thread_count] -no_init -exit $eco_script >& $reports_dir/eco_extract_$name.log
  foreach corner $corners {
    read_spef -corner $corner ${spef}_$corner.spef
  }
  return $spef
}

# ============================================================================
# Slack records
# ============================================================================

# Setup and hold in modes func and shift, each corner in a session of its
# own on the written database and its extraction
proc slack_record {odb spef} {
  global corners
  set record [judge_slacks $odb $spef $corners]
  foreach corner $corners {
    file delete ${spef}_$corner.spef
  }
  return $record
}

proc worst_of {record kind} {
  set worst 1e9
  dict for {mode slacks} [dict get $record $kind] {
    set worst [tcl::mathfunc::min $worst {*}[dict values $slacks]]
  }
  return $worst
}

# ============================================================================
# Placement and wire helpers
# ============================================================================

proc is_fill {master} {
  string match sg13g2_fill_* $master
}

proc cell_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_fill $master]} {
      dict set locations [$inst getName] [concat [$inst getLocation] $master]
    }
  }
  return $locations
}

proc cell_place {inst} {
  concat [$inst getLocation] [[$inst getMaster] getName]
}

# Unchanged cells are locked, so only new and resized cells move
proc place_new_cells {origin} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $origin $name] && [dict get $origin $name] eq [cell_place $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc destroy_changed_wires {origin extra_nets} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origin $name] && [dict get $origin $name] eq [cell_place $inst]} {
      continue
    }
    if {[is_fill [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

proc antenna_nets {report} {
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $stream
  return [lsort -unique $names]
}

# Gate pins that break the rule, as {net inst pin} triples
proc antenna_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst term]} {
      set pin [list $net $inst $term]
    } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# A diode on the gate's own site, which placement then moves to the nearest
# free one
proc place_pin_diodes {pins} {
  global diode_cell
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set placed 0
  foreach pin $pins {
    lassign $pin net_name inst_name term
    set inst [$block findInst $inst_name]
    set net  [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      continue
    }
    set diode [odb::dbInst_create $block $master eco_antenna_[incr ::antenna_diodes_placed]]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr placed
  }
  return $placed
}

proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*violation type:} $line]} {
        incr markers
      }
    }
    close $stream
  }
  return $markers
}

# ============================================================================
# Base database
# ============================================================================

load_stage $base_odb $corners
set_kit_routing
set block [ord::get_db_block]

set spef [extract_corners $base_odb base]
set before [slack_record $base_odb $spef]
utl::info FLW 80 "base: setup [worst_of $before setup] ns, hold [worst_of $before hold] ns"

remove_fillers
set origin [cell_locations]

# ============================================================================
# Netlist edit
# ============================================================================

global_route -start_incremental
source $edit_script
utl::info FLW 81 "edit: [llength $eco_new_cells] cells added, [llength $eco_touched_nets] nets touched"

# A new cell that the edit joins straight to an input port moves behind the
# cell that the port drives in the base (its buffer, or the hold cell ahead
# of it), and a port that was unread gets a buffer of its own
set new_cell_names [lmap cell $eco_new_cells {$cell getName}]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {clk axi_clk}} {
    continue
  }
  set port_net [$bterm getNet]
  set port_buffer ""
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    set load [$iterm getInst]
    if {[$load getName] in $new_cell_names} {
      lappend port_loads $iterm
    } elseif {[[$load getMaster] getName] ne $diode_cell && $port_buffer eq ""} {
      set port_buffer $load
    }
  }
  if {![llength $port_loads]} {
    continue
  }
  if {$port_buffer ne ""} {
    set buffered [[$port_buffer findITerm X] getNet]
    foreach iterm $port_loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    lappend eco_touched_nets [$buffered getName]
  } else {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$port_net getName] \
      -buffer_name eco_port_buffer -net_name eco_port_net
  }
  lappend eco_touched_nets [$port_net getName]
  incr port_buffers
}

# Loads that the edit adds to existing nets can pass the fan-out limit
repair_design -slew_margin 5 -cap_margin 5
utl::info FLW 87 "$port_buffers input ports moved behind a buffer"

# New cells go in beside the logic that they join
place_new_cells $origin
set rerouted [destroy_changed_wires $origin $eco_touched_nets]
global_route -end_incremental

set drc_report $reports_dir/eco_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
set rounds 1

# ============================================================================
# Post-route repair
# ============================================================================

# The hold margin of the post-route stage of the base
set hold_margin    0.03

write_db $results_dir/eco_routed.odb
set spef [extract_corners $results_dir/eco_routed.odb routed]
set routed [slack_record $results_dir/eco_routed.odb $spef]
utl::info FLW 82 "routed: setup [worst_of $routed setup] ns, hold [worst_of $routed hold] ns"

# Each round repairs on the extraction of the wires that the round before
# routed. Setup is repaired with a margin, because on ECO 1 one round at
# 0.02 ns estimated +0.071 ns and read -0.000 ns after routing. Slack is
# rounded to the ps, so a setup within 5 ps of the base's is repaired too.
# Setup is repaired below 0.2 ns and hold below 0.02 ns, the margins that
# the base keeps, or below the base's own slack where that is less. With
# a floor of zero, ECO 1 on route_09 stopped at 0.092 ns.
set setup_base    [expr {min(0.2, [worst_of $before setup])}]
set hold_base     [expr {min(0.02, [worst_of $before hold])}]
set setup_margin  0.08
set repair_rounds 3

for {set repair 0} {$repair < $repair_rounds} {incr repair} {
  set repair_setup [expr {[worst_of $routed setup] < $setup_base + 0.005}]
  set repair_hold  [expr {[worst_of $routed hold] < $hold_base}]
  if {!$repair_setup && !$repair_hold} {
    break
  }
  set round_origin [cell_locations]
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  if {$repair_setup} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin [expr {$setup_base + $setup_margin}] -max_utilization 65
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_utilization 65
  }
  place_new_cells $round_origin
  incr rerouted [destroy_changed_wires $round_origin {}]
  global_route -end_incremental
  detailed_route {*}$route_args
  incr rounds

  write_db $results_dir/eco_routed.odb
  set spef [extract_corners $results_dir/eco_routed.odb repair_$repair]
  set routed [slack_record $results_dir/eco_routed.odb $spef]
  utl::info FLW 86 "repair round [expr {$repair + 1}]: setup [worst_of $routed setup] ns,\
    hold [worst_of $routed hold] ns"
}

# ============================================================================
# Antenna repair
# ============================================================================

# Rerouted long nets, above all those of buffers that the repair adds, can
# break the antenna rule again. The margin grows every round. A net that
# keeps its violation through a round of diodes, whose diodes then sit too
# far from the gate, also gets a diode beside each violating pin.
set antenna_margin       10
set antenna_margin_step  10
set antenna_margin_limit 50
set antenna_rounds       8
set antenna_report       $reports_dir/eco_antennas_route.rpt
set antenna_diodes_placed 0
set antenna_tried        {}

for {set round 0} {1} {incr round} {
  check_antennas -report_file $antenna_report
  set antenna_nets_left [antenna_nets $antenna_report]
  if {![llength $antenna_nets_left] || $round == $antenna_rounds} {
    break
  }
  set margin [expr {min($antenna_margin + $round * $antenna_margin_step, $antenna_margin_limit)}]
  set stubborn {}
  foreach pin [antenna_pins $antenna_report] {
    if {[lindex $pin 0] in $antenna_tried} {
      lappend stubborn $pin
    }
  }
  utl::info FLW 85 "antenna round [expr {$round + 1}]: [llength $antenna_nets_left] nets,\
    ratio margin $margin%, [llength $stubborn] pins given their own diode"

  set round_origin [cell_locations]
  global_route -start_incremental
  repair_antennas $diode_cell -iterations 1 -ratio_margin $margin
  if {[place_pin_diodes $stubborn]} {
    place_new_cells $round_origin
  }
  incr rerouted [destroy_changed_wires $round_origin $antenna_nets_left]
  global_route -end_incremental
  detailed_route {*}$route_args
  incr rounds
  lappend antenna_tried {*}$antenna_nets_left
}
set antenna_route_left [llength $antenna_nets_left]
set markers [count_markers $drc_report]

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Cell counts
# ============================================================================

set added 0
set moved 0
set added_by_master [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    continue
  }
  if {![dict exists $origin $name]} {
    incr added
    dict incr added_by_master $master
  } elseif {[lrange [dict get $origin $name] 0 1] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name place} $origin {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# An edit over the limits, or with an antenna violation left, is kept aside
# for inspection, never as final
if {$added > $max_added || $moved > $max_moved} {
  write_db $results_dir/eco_rejected.odb
  utl::error FLW 84 "$added cells added ($max_added allowed), $moved moved ($max_moved allowed)"
}
if {$antenna_route_left} {
  write_db $results_dir/eco_rejected.odb
  utl::error FLW 86 "$antenna_route_left antenna nets left after $antenna_rounds rounds,\
    see $antenna_report"
}

# ============================================================================
# Views
# ============================================================================

write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v


set spef [extract_corners $results_dir/final.odb after]
set after [slack_record $results_dir/final.odb $spef]
set antenna_after [check_antennas -report_file $reports_dir/antennas_final.rpt]
if {$antenna_after} {
  utl::error FLW 87 "$antenna_after antenna nets in the final database, see $reports_dir/antennas_final.rpt"
}

proc json_slacks {record kind} {
  set modes {}
  dict for {mode slacks} [dict get $record $kind] {
    set fields {}
    dict for {corner slack} $slacks {
      lappend fields "\"$corner\": $slack"
    }
    lappend modes "\"$mode\": {[join $fields {, }]}"
  }
  return "{[join $modes {, }]}"
}

set record [open $reports_dir/eco.json w]
puts $record "{"
puts $record "  \"cells_added\": $added,"
puts $record "  \"cells_added_by_master\": {[join [lmap {m n} $added_by_master {string cat \"$m\": " " $n}] {, }]},"
puts $record "  \"cells_moved\": $moved,"
puts $record "  \"cells_removed\": $removed,"
puts $record "  \"max_added\": $max_added,"
puts $record "  \"max_moved\": $max_moved,"
puts $record "  \"nets_rerouted\": $rerouted,"
puts $record "  \"route_rounds\": $rounds,"
puts $record "  \"router_markers\": $markers,"
puts $record "  \"antenna_nets\": $antenna_after,"
puts $record "  \"setup_slack_base_ns\": [json_slacks $before setup],"
puts $record "  \"hold_slack_base_ns\": [json_slacks $before hold],"
puts $record "  \"setup_slack_ns\": [json_slacks $after setup],"
puts $record "  \"hold_slack_ns\": [json_slacks $after hold]"
puts $record "}"
close $record

utl::info FLW 83 "cells added $added, moved $moved, removed $removed, router markers $markers,\
  antenna nets $antenna_after, setup [worst_of $after setup] ns, hold [worst_of $after hold] ns"

