# ============================================================================
# fix.tcl
# Post-route hold and antenna repair on extracted parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/routed.tcl

set ::clock_tree_built 1

set corners     {slow typ fast}
set diode_cell  sg13g2_antennanp
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# Extraction
# ============================================================================

# Extraction drops the router's patches from the database it works on, so
# it runs in a separate session on the written database. That session is
# this script again, with FIX_EXTRACT naming the database.
if {[info exists ::env(FIX_EXTRACT)]} {
  read_db $::env(FIX_EXTRACT)
  extract_routed $::env(FIX_SPEF) $corners
  exit
}

set fix_script [file normalize [info script]]

proc extract_corners {odb name} {
  global corners reports_dir fix_script
  set spef $reports_dir/fix_$name
  exec env FIX_EXTRACT=$odb FIX_SPEF=$spef [info nameofexecutable] \
    -threads 4 -no_init -exit $fix_script >& $reports_dir/fix_extract_$name.log
  foreach corner $corners {
    read_spef -corner $corner ${spef}_$corner.spef
  }
  return $spef
}

# ============================================================================
# Slack and antenna records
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

# Output ports driven by anything but a buffer
proc unbuffered_outputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {$driver ne "" && ![string match sg13g2_buf_* $driver]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Slew, capacitance and fanout misses on the loaded extraction, every
# corner, with scan_en free so that its nets are checked too. route_08's
# last round rerouted a scan_en buffer's net to 309 fF against 300 fF at
# the slow corner, and no round followed because slack was met.
proc electrical_misses {} {
  global reports_dir
  flow_view
  set report $reports_dir/fix_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set stream [open $report]
  set misses [regexp -all {\(VIOLATED\)} [read $stream]]
  close $stream
  return $misses
}

# Antenna diodes count as loads in the fanout limit, but the resizer's
# fanout repair leaves them out and only puts a new buffer in front of all
# the loads, diodes included, which grows a chain of weak buffers round by
# round. Such a net keeps its diodes and its nearest real loads up to the
# limit, and hands the others to buffers of their own, at most a limit of
# loads each.
proc split_diode_fanout {} {
  global reports_dir diode_cell split_count
  set block   [ord::get_db_block]
  set section ""
  set stream  [open $reports_dir/fix_electrical.rpt]
  set lines   [split [read $stream] "\n"]
  close $stream
  set split 0
  foreach line $lines {
    if {[regexp {^max (\S+)} $line -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "fanout"
        || ![regexp {^(\S+)/(\S+)\s+(\d+)\s+\d+\s.*\(VIOLATED\)} $line -> name pin limit]} {
      continue
    }
    set name [string map {\\ ""} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 96 "fanout miss on $name/$pin, which is not in the block"
    }
    set net    [[$inst findITerm $pin] getNet]
    set diodes 0
    set loads  {}
    lassign [$inst getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
        incr diodes
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    if {!$diodes} {
      continue
    }

    # Room left for real loads next to the diodes and one buffer a group
    set loads  [lsort -real -index 1 $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set keep   [expr {$limit - $diodes - $groups}]
    if {$keep < 0 || [llength $loads] <= $keep} {
      utl::warn FLW 97 "[$net getName]: $diodes diodes and [llength $loads] loads leave no room to split"
      continue
    }
    set moved [lrange $loads $keep end]
    for {set first 0} {$first < [llength $moved]} {incr first $limit} {
      set group  [lrange $moved $first [expr {$first + $limit - 1}]]
      set name   fanout_split_[incr split_count]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set output [odb::dbNet_create $block ${name}_net]
      set sum_x  0.0
      set sum_y  0.0
      foreach entry $group {
        lassign $entry iterm distance x y
        $iterm disconnect
        $iterm connect $output
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
      $buffer setPlacementStatus PLACED
      incr split
    }
    utl::info FLW 95 "[$net getName]: [llength $moved] of [llength $loads] loads to new buffers, $keep and $diodes diodes stay"
  }
  return $split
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

# ============================================================================
# Routed database
# ============================================================================

load_stage $results_dir/9_route.odb $corners
set_kit_routing
set block [ord::get_db_block]

set spef [extract_corners $results_dir/9_route.odb before]
set before [slack_record $results_dir/9_route.odb $spef]
set electrical_before [electrical_misses]
check_antennas -report_file $reports_dir/fix_antennas_before.rpt
set antenna_before [antenna_nets $reports_dir/fix_antennas_before.rpt]

# ============================================================================
# ECO helpers
# ============================================================================

# Location and master of every cell
proc cell_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $locations
}

proc cell_place {inst} {
  concat [$inst getLocation] [[$inst getMaster] getName]
}

# Only new and resized cells move, so the routed neighbours keep their wires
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

# The whole wire of a named net goes too, because a diode hooked onto the
# old wire can join it above the layer that breaks the rule.
proc destroy_changed_wires {origin extra_nets} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $origin $name] && [dict get $origin $name] eq [cell_place $inst]} {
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
# Clock balance on the extraction
# ============================================================================

# The tree stage balanced its branches on placement parasitics and the
# global-route stage padded the early pins on its estimate, which still left
# the routed clock 0.07 ns over its insertion limit and 0.09 ns over its skew
# limit (route_04). Here the routed arrivals at the slow corner decide. A
# branch whose latest sink is later than the insertion target loses stages
# of its root delay chain, and then every leaf gate or macro clock pin whose
# earliest sink lies more than the window below the latest sink gets pad
# stages. The arrivals carry the constraints' late derate of 5%, so the
# target and window stand for about 2.50 and 0.50 ns without derate, which
# leaves room for the late changes.
set insertion_target 2.62
set skew_window      0.52
set clock_pad_ns     0.09
set clock_pad_master [[ord::get_db] findMaster sg13g2_buf_2]

proc sink_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  sta::time_sta_ui [$path arrival]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaf gate clock pin above a register, or the macro clock pin itself
proc clock_pad_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return $iterm
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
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

# Root delay chain above a sink, as the list of its stage instances
proc delay_stages_above {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[regexp {_delay_\d+_\d+$} [$driver getName]]} {
      set stages [linsert $stages 0 $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $stages
}

# Tree buffer that drives a leaf gate or macro clock pin, above the pad
# stages of the tree, global-route and post-route stages
proc tap_buffer_above {point} {
  set net [$point getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^clock_(grt_|fix_)?pad_} [$driver getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_sinks {} {
  set block [ord::get_db_block]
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
  return $sinks
}

functional_view
report_worst_slack -max
set sink_arrivals [dict create]
set chain_latest  [dict create]
set chain_of_sink [dict create]
foreach pin [clock_sinks] {
  set arrival [sink_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict set sink_arrivals $iterm $arrival
  set chain [delay_stages_above $iterm]
  dict set chain_of_sink $iterm $chain
  if {[llength $chain]} {
    if {![dict exists $chain_latest $chain] || $arrival > [dict get $chain_latest $chain]} {
      dict set chain_latest $chain $arrival
    }
  }
}

# Stages come off the end of a chain, each worth its own measured delay,
# but no further than the latest sink that no chain can move. A chain cut
# below that gains no insertion delay and leaves its branch early, and the
# pads then needed on the free branches run while the decoder is idle: on
# route_04, a cut to the target (clock_01) moved the free clk branch 0.33 ns
# and padded 229 of its leaf gates, where a cut to the gated branches'
# latest sink moves it 0.17 ns and pads about 20.
set chain_floor $insertion_target
dict for {iterm arrival} $sink_arrivals {
  if {![llength [dict get $chain_of_sink $iterm]]} {
    set chain_floor [expr {max($chain_floor, $arrival)}]
  }
}
utl::info FLW 77 [format "chains cut to %.3f ns, the latest sink without a chain or the target" \
  $chain_floor]
set chain_cut     [dict create]
set removed_count 0
dict for {chain latest} $chain_latest {
  set cut 0.0
  set removed {}
  foreach stage [lreverse $chain] {
    if {$latest - $cut <= $chain_floor} {
      break
    }
    set delay [expr {[sink_arrival [get_pins [$stage getName]/X]] - [sink_arrival [get_pins [$stage getName]/A]]}]
    set cut [expr {$cut + $delay}]
    lappend removed $stage
  }
  dict set chain_cut $chain [list $cut $removed]
  incr removed_count [llength $removed]
  utl::info FLW 74 [format "chain %s: latest %.3f ns, %d stages off, %.3f ns" \
    [[lindex $chain 0] getName] $latest [llength $removed] $cut]
}

set latest_after 0.0
set point_earliest [dict create]
dict for {iterm arrival} $sink_arrivals {
  set chain [dict get $chain_of_sink $iterm]
  if {[dict exists $chain_cut $chain]} {
    set arrival [expr {$arrival - [lindex [dict get $chain_cut $chain] 0]}]
  }
  set latest_after [expr {max($latest_after, $arrival)}]
  set point [clock_pad_point $iterm]
  if {$point eq ""} {
    continue
  }
  if {![dict exists $point_earliest $point] || $arrival < [dict get $point_earliest $point]} {
    dict set point_earliest $point $arrival
  }
}
set clock_pads [dict create]
dict for {point arrival} $point_earliest {
  set stages [expr {int(ceil(($latest_after - $skew_window - $arrival) / $clock_pad_ns))}]
  if {$stages > 0} {
    dict set clock_pads $point $stages
  }
}
flow_view
utl::info FLW 75 [format "clock on extraction: latest %.3f ns after %d stages off, %d pins to pad" \
  $latest_after $removed_count [dict size $clock_pads]]

# After a repair round, on its extraction: the latest sink, and the
# last-level tree buffers of sg13g2_buf_4 above sinks later than a limit.
# The tree stage made those buffers of the free clk and
# axi_clk branches sg13g2_buf_4 for idle power; on route_05 that left the
# leaf gates of layer A's input buffer, about 390 um from their tap, at 2.715 ns
# against 2.7 ns, once the root chain had no stage left to cut. A buffer
# above a sink later than the tap limit gets sg13g2_buf_8 back. The limit of
# 2.75 ns with the late derate stands for about 2.62 ns without it, 80 ps
# under the specification's 2.7 ns, for the late changes' sinks on frozen
# leaves (1 ps on route_04). It lies above the insertion target, because
# each buffer given back costs about 4 uW of idle power, and route_05's idle
# ratio was 14.87% against 15%.
set tap_late_limit 2.75

proc late_tap_buffers {} {
  global tap_late_limit
  functional_view
  # Arrivals are read only after a timing update, which the report makes
  report_worst_slack -max
  set latest 0.0
  set taps [dict create]
  foreach pin [clock_sinks] {
    set arrival [sink_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    if {$arrival <= $tap_late_limit} {
      continue
    }
    set point [clock_pad_point [sta::sta_to_db_pin $pin]]
    if {$point eq ""} {
      continue
    }
    set tap [tap_buffer_above $point]
    if {$tap ne "" && [[$tap getMaster] getName] eq "sg13g2_buf_4"} {
      dict set taps [$tap getName] $tap
    }
  }
  flow_view
  if {$latest <= 0} {
    utl::error FLW 79 "no clock arrival read on the round's extraction"
  }
  return [list $latest [dict values $taps]]
}
set upsize_taps {}
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

# Edits of a repair round, made after its cell snapshot so that the changed
# clock nets are routed again: the chain cuts and pads of the first round,
# and the tap buffers that a round's extraction found late
proc apply_clock_edits {} {
  global chain_cut clock_pads clock_pad_master upsize_taps tap_master
  set block [ord::get_db_block]
  set rerouted_nets {}
  dict for {chain entry} $chain_cut {
    foreach stage [lindex $entry 1] {
      set input  [[$stage findITerm A] getNet]
      set output [[$stage findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {$iterm ne [$stage findITerm X]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $output
      lappend rerouted_nets [$input getName]
    }
  }
  set count 0
  dict for {point stages} $clock_pads {
    lassign [$point getAvgXY] found x y
    for {set k 0} {$k < $stages} {incr k} {
      set name clock_fix_pad_${count}_$k
      set buffer [odb::dbInst_create $block $clock_pad_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set input [$point getNet]
      $point disconnect
      $point connect $output
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  foreach tap $upsize_taps {
    $tap swapMaster $tap_master
  }
  set chain_cut   [dict create]
  set clock_pads  [dict create]
  set upsize_taps {}
  return $rerouted_nets
}
set clock_edits [expr {$removed_count + [dict size $clock_pads]}]

# ============================================================================
# Repair rounds
# ============================================================================

# Each round repairs on the extraction of the wires that the round before
# routed, because the repair cannot see the wires of the nets it changes.
# A margin of 0.03 ns on hold covers those. Parasitics here match
# sign-off's to the ps.
#
# Hold is repaired while any corner is under 0.02 ns, not only below
# zero, to leave room for the late changes' new sinks. Setup is repaired
# while it is under 0.2 ns for the same reason. The first build of
# release 1.1's tree came out of routing at 0.006 ns, which the repair
# then left alone, and ended at 0.018 ns.
set hold_margin    0.03
set hold_floor     0.02
set setup_margin   0.02
set setup_floor    0.2
set repair_rounds  3
set split_count    0
set antenna_margin 10
set antenna_rounds 3
set drc_report     $reports_dir/fix_drc.rpt
set route_args     [list -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]

set record    $before
set outputs   [unbuffered_outputs]
set electrical $electrical_before
utl::info FLW 72 "before: setup [worst_of $before setup] ns, hold [worst_of $before hold] ns,\
  [llength $outputs] unbuffered outputs, $electrical slew, load or fanout misses"
set antenna_nets_left $antenna_before
set rerouted 0
set markers  0
set rounds   0
set repairs  0
set origin   [cell_locations]
set history  {}
set clock_history {}
lappend history [list 0 [worst_of $before setup] [worst_of $before hold]]

if {[worst_of $before setup] < $setup_floor || [worst_of $before hold] < $hold_floor || [llength $outputs]
    || [llength $antenna_nets_left] || $clock_edits || $electrical} {
  remove_fillers
  set origin [cell_locations]
}

while {$repairs < $repair_rounds} {
  set setup_worst [worst_of $record setup]
  set hold_worst  [worst_of $record hold]
  if {$setup_worst >= $setup_floor && $hold_worst >= $hold_floor && ![llength $outputs]
      && ![llength $antenna_nets_left] && !$clock_edits && !$electrical} {
    break
  }
  set round_origin [cell_locations]
  global_route -start_incremental
  set clock_nets_changed {}
  set taps_resized [llength $upsize_taps]
  if {$clock_edits} {
    set clock_nets_changed [apply_clock_edits]
    set clock_edits 0
  }

  # Outputs that switch get a buffer at the pin, and slew and load limits
  # are repaired on the extracted nets
  if {$electrical} {
    split_diode_fanout
  }
  if {[llength $outputs]} {
    buffer_ports -outputs -buffer_cell sg13g2_buf_2
    set outputs {}
  }
  repair_design -slew_margin 5 -cap_margin 5
  if {$setup_worst < $setup_floor} {
    repair_setup -setup_margin [expr {$setup_floor + $setup_margin}] -max_utilization 65
  }
  # Tap buffers given back sg13g2_buf_8 clock their leaves earlier, which
  # the round's record cannot show, so hold is repaired on their wires as
  # extracted, with the new drive
  if {$hold_worst < $hold_floor || $taps_resized} {
    repair_hold -hold_margin $hold_margin -setup_margin 0 -max_utilization 65
  }
  place_new_cells $round_origin
  if {[llength $antenna_nets_left]} {
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
  }
  incr rerouted [destroy_changed_wires $round_origin [concat $antenna_nets_left $clock_nets_changed]]
  global_route -end_incremental
  detailed_route {*}$route_args
  incr rounds

  # Rerouted nets can break the rule again
  for {set pass 1} {$pass < $antenna_rounds} {incr pass} {
    check_antennas -report_file $reports_dir/fix_antennas_route.rpt
    set antenna_nets_left [antenna_nets $reports_dir/fix_antennas_route.rpt]
    if {![llength $antenna_nets_left]} {
      break
    }
    set pass_origin [cell_locations]
    global_route -start_incremental
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    incr rerouted [destroy_changed_wires $pass_origin $antenna_nets_left]
    global_route -end_incremental
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $reports_dir/fix_antennas_route.rpt
  set antenna_nets_left [antenna_nets $reports_dir/fix_antennas_route.rpt]

  incr repairs
  write_db $results_dir/10_fix_round.odb
  set spef [extract_corners $results_dir/10_fix_round.odb round_$repairs]
  set record [slack_record $results_dir/10_fix_round.odb $spef]
  set electrical [electrical_misses]
  lappend history [list $repairs [worst_of $record setup] [worst_of $record hold]]
  utl::info FLW 73 "round $repairs: setup [worst_of $record setup] ns, hold [worst_of $record hold] ns,\
    $electrical slew, load or fanout misses"
  lassign [late_tap_buffers] clock_latest upsize_taps
  lappend clock_history [list $repairs $clock_latest [llength $upsize_taps]]
  utl::info FLW 78 [format "round %d: latest clock sink %.3f ns, %d tap buffers to sg13g2_buf_8" \
    $repairs $clock_latest [llength $upsize_taps]]
  set clock_edits [llength $upsize_taps]
}
file delete -force $results_dir/10_fix_round.odb
set markers [count_markers $drc_report]

if {$rounds} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
}

set buffers 0
set diodes  0
foreach inst [$block getInsts] {
  if {[dict exists $origin [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master eq $diode_cell} {
    incr diodes
  } elseif {![string match sg13g2_fill_* $master]} {
    incr buffers
  }
}

write_stage 10_fix

# ============================================================================
# Results
# ============================================================================

set after $record
check_antennas -report_file $reports_dir/fix_antennas_after.rpt
set antenna_after [antenna_nets $reports_dir/fix_antennas_after.rpt]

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

proc json_names {names} {
  return "\[[join [lmap name $names {string cat \" [string map {\\ \\\\} $name] \"}] {, }]\]"
}

set record [open $reports_dir/fix.json w]
puts $record "{"
puts $record "  \"hold_margin_ns\": $hold_margin,"
puts $record "  \"setup_margin_ns\": $setup_margin,"
puts $record "  \"hold_slack_before_ns\": [json_slacks $before hold],"
puts $record "  \"hold_slack_after_ns\": [json_slacks $after hold],"
puts $record "  \"setup_slack_before_ns\": [json_slacks $before setup],"
puts $record "  \"setup_slack_after_ns\": [json_slacks $after setup],"
puts $record "  \"repair_rounds\": \[[join [lmap entry $history {format {[%d, %s, %s]} {*}$entry}] {, }]\],"
puts $record "  \"clock_rounds\": \[[join [lmap entry $clock_history {format {[%d, %.3f, %d]} {*}$entry}] {, }]\],"
puts $record "  \"buffers_added\": $buffers,"
puts $record "  \"diodes_added\": $diodes,"
puts $record "  \"nets_rerouted\": $rerouted,"
puts $record "  \"route_rounds\": $rounds,"
puts $record "  \"antenna_nets_before\": [json_names $antenna_before],"
puts $record "  \"antenna_nets_after\": [json_names $antenna_after],"
puts $record "  \"electrical_misses_before\": $electrical_before,"
puts $record "  \"electrical_misses_after\": $electrical,"
puts $record "  \"router_markers\": $markers"
puts $record "}"
close $record

utl::info FLW 70 "hold [json_slacks $after hold], setup [json_slacks $after setup],\
  buffers $buffers, diodes $diodes, antenna nets [llength $antenna_after], router markers $markers"

# Hold repair may use setup slack only down to zero
dict for {corner was} [dict get $before setup func] {
  set now [dict get $after setup func $corner]
  if {$now < 0 && $now < $was} {
    utl::error FLW 71 "setup at $corner fell from $was to $now ns"
  }
}
