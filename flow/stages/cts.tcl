# ============================================================================
# cts.tcl
# Clock trees, post-tree repair and legalization
# ============================================================================

source [file dirname [info script]]/common.tcl
package require json

load_stage $results_dir/6_placed.odb {slow typ fast}
set_kit_routing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Net editing
# ============================================================================

set trunk_places {}

# New clock cells are placed at a point given in um
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]
}

# Items with places in dbu ({item x y} each) are halved along the longer
# side of their spread until each group has at most limit members and
# spans at most span um
proc split_places {placed limit {span 1e9}} {
  if {[llength $placed] < 2} {
    return [list [lmap entry $placed {lindex $entry 0}]]
  }
  set xs [lmap entry $placed {lindex $entry 1}]
  set ys [lmap entry $placed {lindex $entry 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $placed] <= $limit && max($span_x, $span_y) <= $span * $dbu} {
    return [list [lmap entry $placed {lindex $entry 0}]]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $placed]
  set half [expr {[llength $sorted] / 2}]
  concat [split_places [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_places [lrange $sorted $half end] $limit $span]
}

proc groups_by_place {loads limit {span 1e9}} {
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $iterm $x $y]
  }
  split_places $placed $limit $span
}

# A buffer placed at x, y takes over the given loads of net (all of
# them when loads is empty) and drives them on a new net
proc split_net {net name x y {loads {}} {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  if {![llength $loads]} {
    set loads [input_loads $net]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  place_at $buffer $x $y
  return $output
}

proc trunk_buffer {net name x y {loads {}} {master sg13g2_buf_16}} {
  lappend ::trunk_places $name $x $y
  split_net $net $name $x $y $loads $master
}

# A chain of buffers, each a fixed delay, ahead of every load of net
proc delay_chain {net name count x y} {
  for {set k 0} {$k < $count} {incr k} {
    set net [trunk_buffer $net ${name}_$k [expr {$x + 3.84 * $k}] $y {} sg13g2_buf_8]
  }
  return $net
}

# ============================================================================
# Clock trunk
# ============================================================================

set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box   [$clock_pin getBBox]
set core      [$block getCoreArea]
set row       3.78
set root_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y    [expr {[$core yMax] / double($dbu) - 2 * $row}]

# The six root gates go in a row just inside the core below the clk pin,
# each followed by a strong buffer, because a gate cell drives only the
# short wire to that buffer well.
set root_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" u_clock_ctrl.u_cg_*]
if {[llength $root_gates] != 6} {
  utl::error FLW 40 "[llength $root_gates] root clock gates found, 6 expected"
}
set root_names [lmap gate $root_gates {get_full_name $gate}]

set branch_nets {}
set x [expr {$root_x - 30.0}]
foreach name $root_names {
  set inst [$block findInst $name]
  place_at $inst $x $root_y
  set gated [[$inst findITerm GCLK] getNet]
  set branch [regsub -all {\W} [$gated getName] _]
  dict set branch_nets $branch [trunk_buffer $gated ${branch}_drive $x [expr {$root_y - $row}]]
  set x [expr {$x + 10.0}]
}

# The clk pin drives one buffer for the root gates and one for the free
# branch. axi_clk starts at its own pin.
set clock_net [[$block findBTerm clk] getNet]
set gate_pins [lmap name $root_names {[$block findInst $name] findITerm CLK}]
set free_pins {}
foreach iterm [input_loads $clock_net] {
  if {[lsearch -exact $gate_pins $iterm] < 0} {
    lappend free_pins $iterm
  }
}
set trunk [trunk_buffer $clock_net clk_trunk $root_x [expr {$root_y - 3 * $row}]]
dict set branch_nets clk_free [trunk_buffer $trunk clk_free_root $root_x [expr {$root_y - 4 * $row}] $free_pins]
dict set branch_nets axi_clk [[$block findBTerm axi_clk] getNet]

# ============================================================================
# Leaf structure
# ============================================================================

# Every register sits behind a clock gate, one drive buffer and one leaf
# buffer, so that the trees above see only gate clock pins and every sink
# has the same depth below them. The delay of sg13g2_slgcp_1 doubles from
# one load to seven, so a gate drives only the short wire to its drive
# buffer, which feeds up to eight leaf buffers of seven registers each.
# Where a gate drove one leaf buffer (route_07), registers lie so sparse
# that a leaf held three on average, and the 1,777 leaf gates with the
# tap trees above them took 11.6 of the 18.4 mW of clock power. Registers
# without a leaf gate get a balance gate whose enable is tied high. Macro
# clock pins stay on the tree above the gates, so they are clocked a little
# early, which their read paths use.
set leaf_size     7
set leaf_span     60
set drive_fanout  8
set gate_span     160
set drive_master  sg13g2_buf_8
set gate_master   [[ord::get_db] findMaster sg13g2_slgcp_1]
set tie_master    [[ord::get_db] findMaster sg13g2_tiehi]
set scan_enable   [$block findNet scan_en]

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"
        && [[$iterm getMTerm] getName] in {CLK GATE GATE_N}}
}

proc register_loads {net} {
  set registers {}
  foreach iterm [input_loads $net] {
    if {[is_register_clock $iterm]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Leaves of registers, then gate groups of leaves
proc gate_groups {registers span} {
  global leaf_size drive_fanout gate_span
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach leaf [groups_by_place $registers $leaf_size $span] {
    lassign [centre_of $leaf] x y
    lappend placed [list $leaf [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  split_places $placed $drive_fanout $gate_span
}

proc group_registers {group} {
  concat {*}$group
}

# Gate, drive buffer and leaf buffers of a group
set drive_count 0
set leaf_count  0
proc build_leaves {gate group} {
  global drive_count leaf_count drive_master
  set output [[$gate findITerm GCLK] getNet]
  lassign [centre_of [group_registers $group]] x y
  place_at $gate $x $y
  set drive [split_net $output clock_drive_$drive_count [expr {$x + 4.0}] $y {} $drive_master]
  incr drive_count
  foreach leaf $group {
    split_net $drive clock_leaf_$leaf_count {*}[centre_of $leaf] $leaf sg13g2_buf_4
    incr leaf_count
  }
}

# Gate cloning
set leaf_gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master && [lsearch -exact $root_names [$inst getName]] < 0} {
    lappend leaf_gates $inst
  }
}
set clone_count 0
foreach gate [lrange $leaf_gates 0 end] {
  set registers [register_loads [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set groups [gate_groups $registers $leaf_span]
  foreach group [lrange $groups 1 end] {
    set name clock_clone_$clone_count
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_net]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm [group_registers $group] {
      $iterm disconnect
      $iterm connect $clone_net
    }
    build_leaves $clone $group
    lappend leaf_gates $clone
    incr clone_count
  }
  build_leaves $gate [lindex $groups 0]
}

# Balance gates
proc balance_gate {net group} {
  global block gate_master tie_master scan_enable balance_count leaf_gates
  set name clock_balance_$balance_count
  set gate [odb::dbInst_create $block $gate_master $name]
  set tie  [odb::dbInst_create $block $tie_master ${name}_tie]
  set enable [odb::dbNet_create $block ${name}_enable]
  [$tie findITerm L_HI] connect $enable
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm CLK] connect $net
  set gate_net [odb::dbNet_create $block ${name}_net]
  $gate_net setSigType CLOCK
  [$gate findITerm GCLK] connect $gate_net
  foreach iterm [group_registers $group] {
    $iterm disconnect
    $iterm connect $gate_net
  }
  build_leaves $gate $group
  lassign [$gate getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  place_at $tie [expr {$x / double($dbu) - 2.0}] [expr {$y / double($dbu)}]
  lappend leaf_gates $gate
  incr balance_count
}

# Registers without a leaf gate are few and scattered, and at the leaf span
# of 60 um they held under two a leaf, whose clock pins and leaf buffers
# ran on while the block idled (0.77 mW on route_03). Their leaves may span
# 150 um, which costs a few ps inside the leaf.
set balance_span  150
set balance_count 0
dict for {branch net} $branch_nets {
  set registers [register_loads $net]
  if {![llength $registers]} {
    continue
  }
  foreach group [gate_groups $registers $balance_span] {
    balance_gate $net $group
  }
}
utl::info FLW 44 "[llength $leaf_gates] leaf gates ($clone_count clones, $balance_count balance gates), $drive_count drive buffers, $leaf_count leaf buffers"

detailed_placement

# ============================================================================
# H-trees
# ============================================================================

# A tree built from a branch's root alone left leaf wires of up to 600 um
# and 0.6 ns of skew at the gates, so every branch gets an H-tree with
# equal wires to its taps. The tree spans the box of the branch's own sinks
# and has one level for each doubling of the sinks above twelve, so that a
# tap holds about twelve gates. The free clk branch, which runs while the
# decoder idles, gets one level less, and its H-tree and that of axi_clk
# use sg13g2_buf_8 throughout.
#
# A tap whose gates need more cluster buffers than the fanout limit of 8
# got a further level of split buffers below it (FLW 43), each at the
# centre of up to seven cluster buffers however far apart. In route_08 the
# free clk taps with that level were 0.10 to 0.25 ns later than those
# without, and held the latest sinks of the run (2.593 ns at slow against
# 2.197 ns for the earliest of the branch); the latest sat 460 um of wire
# away from their tap through a split buffer. Such a tap is halved again
# instead, at most two levels further, so that its buffers sit at the
# centres of the halves. Only those taps deepen: a whole branch deepened
# until every tap was within the limit took the free clk tree from three
# levels to five, 24 more free-running buffers.
set htree_depth 4
set htree_extra 2
set tap_fanout  8
set deep_taps   0
set tap_nets    {}

# A buffer at x, y on net, driving a new net with no loads yet
proc tree_buffer {net name x y master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  place_at $buffer $x $y
  lappend ::trunk_places $name $x $y
  return $output
}

# The box is halved across its longer side, and the sinks with it: a list
# of half box, sinks in it, for the lower half and then the upper
proc halve_sinks {box sinks} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2.0}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    set axis 0
  } else {
    set middle [expr {($y0 + $y1) / 2.0}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    set axis 1
  }
  set lower {}
  set upper {}
  foreach iterm $sinks {
    if {[lindex [[$iterm getInst] getLocation] $axis] < $middle * $dbu} {
      lappend lower $iterm
    } else {
      lappend upper $iterm
    }
  }
  list [lindex $halves 0] $lower [lindex $halves 1] $upper
}

proc htree {net name box sinks depth {strong 1}} {
  lassign $box x0 y0 x1 y1
  set master [expr {$depth >= 2 && $strong ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set output [tree_buffer $net $name [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $master]
  if {$depth <= 0} {
    set clusters [llength [groups_by_place $sinks $::leaf_size 150]]
    if {$clusters <= $::tap_fanout || $depth <= -$::htree_extra || [llength $sinks] < 2} {
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
      }
      lappend ::tap_nets [$output getName]
      if {$depth < 0} {
        incr ::deep_taps
      }
      return
    }
  }
  foreach {half part} [halve_sinks $box $sinks] suffix {0 1} {
    if {[llength $part]} {
      htree $output ${name}$suffix $half $part [expr {$depth - 1}] $strong
    }
  }
}

# Box around the sinks of a branch, in um
proc sink_box {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
}

dict for {branch net} $branch_nets {
  set sinks [input_loads $net]
  set box [sink_box $sinks]
  set depth [expr {max(1, min($htree_depth, round(log([llength $sinks] / 12.0) / log(2))))}]
  set strong 1
  if {$branch eq "clk_free"} {
    incr depth -1
    set strong 0
  } elseif {$branch eq "axi_clk"} {
    set strong 0
  }
  set ::deep_taps 0
  htree $net ${branch}_htree_ $box $sinks $depth $strong
  utl::info FLW 53 [format "%s: H-tree of %d levels over %.0f %.0f %.0f %.0f um, %d sinks, %d taps deeper" \
    $branch $depth {*}$box [llength $sinks] $::deep_taps]
}
utl::info FLW 48 "[llength $tap_nets] H-tree taps"

# ============================================================================
# Tap clusters
# ============================================================================

# Every tap drives its gates through one level of cluster buffers, up to
# seven gates within 150 um each. The tree builder put two levels below a
# tap of eight gates (route_07), and the latest sinks lay below those.
set cluster_master sg13g2_buf_8
set cluster_count  0
foreach name $tap_nets {
  set net [$block findNet $name]
  foreach group [groups_by_place [input_loads $net] $leaf_size 150] {
    split_net $net clock_cluster_$cluster_count {*}[centre_of $group] $group $cluster_master
    incr cluster_count
  }
}
utl::info FLW 54 "$cluster_count cluster buffers below [llength $tap_nets] taps"

# Trunk and tree buffers go back to their places, and only then do the
# long clock wires get repeaters, so that none lands between a gate and its
# buffer.
foreach {name x y} $trunk_places {
  place_at [$block findInst $name] $x $y
}
repair_clock_nets

# ============================================================================
# Clock fanout
# ============================================================================

# Loads of a clock net over the library's fanout limit are split by
# position into groups of seven.
set fanout_limit 8

proc clock_nets {} {
  set block [ord::get_db_block]
  set pending {}
  foreach port {clk axi_clk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [$inst findITerm X]
      } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

set split_count 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [clock_nets] {
    set loads [input_loads $net]
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    foreach group [groups_by_place $loads $leaf_size] {
      split_net $net clock_split_$split_count {*}[centre_of $group] $group sg13g2_buf_8
      incr split_count
    }
    set changed 1
  }
}
utl::info FLW 43 "$split_count clock buffers added for the fanout limit"

# ============================================================================
# Free-running tap trees
# ============================================================================

# The clk branch outside the root gates and the axi_clk branch keep running
# while every layer is idle. In the idle-power split of route_04 the tap
# trees of the free clk branch took 1.68 of the 5.01 mW idle, half of it
# the internal power of sg13g2_buf_8. Their last level, the buffers that
# drive gates and leaf buffers but no other buffer, therefore becomes
# sg13g2_buf_4. On route_04's routed database that swap took 0.43 mW off
# the idle power and made the free branch's latest sink 0.18 ns later at
# the slow corner, with no slew miss; the branch balance below and the
# post-route balance take up the delay. H-tree and trunk buffers stay.
proc free_tap_leaves {net} {
  set found {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set below [free_tap_leaves $output]
    set drives_buffer 0
    foreach load [input_loads $output] {
      if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        set drives_buffer 1
      }
    }
    if {!$drives_buffer && [lsearch -exact $::trunk_places [$inst getName]] < 0
        && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
      lappend found $inst
    }
    set found [concat $found $below]
  }
  return $found
}

set tap_leaves {}
foreach key {clk_free axi_clk} {
  set tap_leaves [concat $tap_leaves [free_tap_leaves [dict get $branch_nets $key]]]
}
set small [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst $tap_leaves {
  $inst swapMaster $small
}
utl::info FLW 76 "[llength $tap_leaves] last-level tap buffers of the free clk and axi_clk branches to sg13g2_buf_4"
detailed_placement

# ============================================================================
# Branch balance
# ============================================================================

# Clock branch of a gate clock pin: the root gate or port found by walking
# up through buffers
proc branch_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $::root_names [$inst getName]] >= 0} {
      return [$inst getName]
    }
    foreach input {A CLK} {
      set upstream [$inst findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        return [branch_of [$upstream getNet]]
      }
    }
  }
  return ""
}

# Mean clock arrival at the leaf gates of each branch, slow corner
proc branch_means {} {
  estimate_parasitics -placement
  report_worst_slack -max
  set sums {}
  foreach gate $::leaf_gates {
    set clock_iterm [$gate findITerm CLK]
    set branch [branch_of [$clock_iterm getNet]]
    set pin [get_pins [$gate getName]/CLK]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    dict lappend sums $branch [sta::time_sta_ui [$path arrival]]
  }
  if {![dict size $sums]} {
    utl::error FLW 47 "no clock arrival found at the leaf gates"
  }
  set means {}
  dict for {branch arrivals} $sums {
    dict set means $branch [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
  }
  return $means
}

set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]

# Branches that arrive early get buffer stages at their root. A stage of
# sg13g2_buf_8 adds about 0.13 ns at the slow corner, and the second round
# corrects what the first one missed.
set stage_ns 0.13
set root_of_branch {}
foreach name $root_names {
  set gated [[[$block findInst $name] findITerm GCLK] getNet]
  dict set root_of_branch $name [regsub -all {\W} [$gated getName] _]
}
dict set root_of_branch clk clk_free
dict set root_of_branch axi_clk axi_clk

for {set round 0} {$round < 2} {incr round} {
  set means [branch_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  dict for {branch mean} $means {
    set stages [expr {int(($latest - $mean) / $stage_ns)}]
    utl::info FLW 45 [format "round %d: %-32s mean %.3f ns, %d stages added" $round $branch $mean $stages]
    if {$stages < 1} {
      continue
    }
    set key [dict get $root_of_branch $branch]
    set net [dict get $branch_nets $key]
    set index [llength $trunk_places]
    dict set branch_nets $key [delay_chain $net ${key}_delay_${round} $stages \
      [expr {$root_x - 60.0 + 3.84 * ($index % 12)}] [expr {$root_y - (5 + $index / 12) * $row}]]
  }
  detailed_placement
}

set final_means [branch_means]
dict for {branch mean} $final_means {
  utl::info FLW 46 [format "%-32s mean %.3f ns at the leaf gates" $branch $mean]
}

# ============================================================================
# Early sinks
# ============================================================================

# A few gates near a tap, and the macros closest to their taps, come out
# well ahead of the rest. Each such clock pin gets short buffer stages in
# front of it, so that it lies within the window below the latest gate. The
# registers sit a fixed 0.3 ns below their gates, and the macros may stay
# up to 0.5 ns ahead of the latest register.
set gate_window  0.42
set macro_window 0.21
set pad_ns       0.09

proc clock_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 49 "no clock arrival at $pin_name"
  }
  sta::time_sta_ui [$path arrival]
}

proc pad_pin {iterm name count master} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set k 0} {$k < $count} {incr k} {
    split_net [$iterm getNet] ${name}_$k [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [list $iterm] $master
  }
}

estimate_parasitics -placement
report_worst_slack -max
set gate_arrivals {}
foreach gate $leaf_gates {
  dict set gate_arrivals $gate [clock_arrival [$gate getName]/CLK]
}
set latest [tcl::mathfunc::max {*}[dict values $gate_arrivals]]

set pad_count 0
dict for {gate arrival} $gate_arrivals {
  set stages [expr {int(ceil(($latest - $gate_window - $arrival) / $pad_ns))}]
  if {$stages > 0} {
    pad_pin [$gate findITerm CLK] clock_pad_$pad_count $stages sg13g2_buf_2
    incr pad_count
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set arrival [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
    set stages [expr {int(ceil(($latest - $macro_window - $arrival) / $pad_ns))}]
    if {$stages > 0} {
      pad_pin $iterm clock_pad_$pad_count $stages sg13g2_buf_4
      incr pad_count
    }
  }
}
utl::info FLW 50 [format "latest gate %.3f ns, %d early clock pins padded" $latest $pad_count]
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement

set pre_repair $reports_dir/cts_before_repair.rpt
report_worst_slack -max > $pre_repair
report_worst_slack -min >> $pre_repair
report_tns >> $pre_repair
report_clock_skew >> $pre_repair

set hold_margin 0.05

repair_design -slew_margin 10 -cap_margin 10
repair_setup -setup_margin 0.0 -max_utilization 60
repair_hold -hold_margin $hold_margin -max_utilization 60

# repair_timing can leave long chains of rebuffer cells on a side path,
# so their count goes to the log
set rebuffers [lmap cell [get_cells -quiet rebuffer*] {get_full_name $cell}]
utl::info FLW 41 "[llength $rebuffers] rebuffer cells after repair"

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_stage 7_cts

# ============================================================================
# Leaf occupancy
# ============================================================================

# A leaf is a net whose loads are all register or macro clock pins
set leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [lsearch -exact $leaves $net] < 0} {
    lappend leaves $net
  }
}

set regions [json::json2dict [read [open $reports_dir/regions.json]]]
set entries {}
foreach region $regions {
  lassign [dict get $region box] x0 y0 x1 y1
  set largest 0
  set count   0
  set free    {}
  foreach net $leaves {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    incr count
    set largest [expr {max($largest, $sinks)}]
    set clock [branch_of $net]
    set clock [expr {$clock eq "axi_clk" ? "axi_clk" : "clk"}]
    if {$sinks < 8 && [lsearch -exact $free $clock] < 0} {
      lappend free $clock
    }
  }
  lappend entries [format {  {"name": "%s", "leaves": %d, "most_sinks": %d, "clocks_with_room": [%s]}} \
    [dict get $region name] $count $largest [join [lmap clock $free {format {"%s"} $clock}] {, }]]
  utl::info FLW 42 "[dict get $region name]: $count leaves, at most $largest sinks, room on: $free"
}
set record [open $reports_dir/clock_leaves.json w]
puts $record "\[\n[join $entries ",\n"]\n\]"
close $record
