# ============================================================================
# power_split.tcl
# Power of every instance with its group label
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells as synthesis and sign-off read them
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_db $::env(POWER_ODB)
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# ============================================================================
# Parasitics
# ============================================================================

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER PARASITICS extracted"
} else {
  set ::env(RESULTS_DIR) $::env(POWER_WORK)
  set ::env(REPORTS_DIR) $::env(POWER_WORK)
  source $::env(POWER_COMMON)
  set_kit_rc typ
  estimate_parasitics -placement
  puts "POWER PARASITICS estimated"
}

# ============================================================================
# Activity and power
# ============================================================================

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "POWER ANNOTATION"
report_activity_annotation
puts "POWER REPORT"
report_power -digits 6

# ============================================================================
# Clock and register groups
# ============================================================================

source [file join [file dirname [info script]] clock_groups.tcl]

# Tree cells by name, in the order tried. Pads come before leaf buffers
# because the post-route pads sit between a leaf buffer and its registers,
# where the walk calls every buffer a leaf buffer. clk_trunk also feeds the
# six root gates and is counted with the free clk branch.
set tree_names {
  {^clock_(grt_|fix_)?pad_}   pad
  {^clock_leaf_}              leaf
  {^clock_drive_}             drive
  {^clock_split_}             split
  {^clkbuf_}                  tap
  {^clock_cluster_}           tap
  {_delay_\d+_\d+$}           delay
  {_htree_\d*$}               htree
  {^(clk_trunk|clk_free_root|\w+_drive)$} root
}

array set gate_kind {
  root_gate     root
  gate_enabled  gate_first
  gate_clone    gate_clone
  gate_balance  gate_balance
}

proc tree_group {inst name walk_group} {
  global tree_names gate_kind
  lassign [split $walk_group /] - branch side kind
  if {[get_property $inst ref_name] eq "sg13g2_antennanp"} {
    return "clock/$branch/antenna"
  }
  if {[info exists gate_kind($kind)]} {
    return "clock/$branch/$gate_kind($kind)"
  }
  if {$kind eq "other_load"} {
    return "clock/$branch/other"
  }
  foreach {pattern label} $tree_names {
    if {[regexp $pattern $name]} {
      return "clock/$branch/$label"
    }
  }
  return "clock/$branch/other"
}

# Every instance gets exactly one label here, and the logic cells are
# given their units further down. Labels are kept under the database name,
# which escapes the brackets that the timing name leaves bare.
array set label {}
set block [ord::get_db_block]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set key  [[sta::sta_to_db_inst $inst] getName]
  set cell [get_property $inst ref_name]
  if {[info exists group_of($name)]} {
    set walk_group $group_of($name)
    switch -glob $walk_group {
      macros/* {
        set label($key) $walk_group
      }
      registers/* {
        lassign [split $walk_group /] - branch state unit
        set label($key) "registers/$branch/$unit"
      }
      tree/* {
        set label($key) [tree_group $inst $name $walk_group]
      }
      default {
        set label($key) "other/walk"
      }
    }
  } elseif {[get_property $inst is_memory]} {
    set label($key) "macros/[branch_label $name]"
  } elseif {[string match sg13g2_fill_* $cell]} {
    set label($key) physical/filler
  } elseif {$cell eq "sg13g2_antennanp"} {
    set label($key) physical/antenna
  } elseif {[regexp {^clock_balance_\d+_tie$} $name]} {
    set label($key) other/balance_tie
    set gate [string range $name 0 end-4]
    if {[info exists group_of($gate)]} {
      set label($key) "clock/[lindex [split $group_of($gate) /] 1]/balance_tie"
    }
  } elseif {[get_property $inst is_clock_gate]} {
    set label($key) other/clock_gate
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
    set label($key) other/register
  } elseif {[regexp {^(clock_|clkbuf_|clk_)|_htree_} $name]} {
    set label($key) other/clock_cell
  } elseif {[llength [split $name .]] > 1} {
    set label($key) "logic/[unit_of $name]"
  } else {
    set label($key) logic
  }
}

# ============================================================================
# Units of flat logic cells
# ============================================================================

# Most combinational cells carry a flat name (_12345_, place123, hold45).
# A flat cell takes the unit of the nearest named cell in its fanout, or
# else of the nearest one in its fanin (enable logic in front of a clock
# gate, for example). Cells reached from neither are counted as top.
proc unit_label {name} {
  global label
  if {![info exists label($name)]} {
    return ""
  }
  switch -glob $label($name) {
    logic/* -
    registers/* {
      return "logic/[lindex [split $label($name) /] end]"
    }
    macros/* {
      return "logic/[unit_of $name]"
    }
  }
  return ""
}

proc spread {front own_pin other_pin} {
  global label
  set labeled 0
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set unit [unit_label [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm $own_pin]} {
          continue
        }
        foreach other [$net getITerms] {
          if {![$other $other_pin]} {
            continue
          }
          set adjacent [$other getInst]
          set key [$adjacent getName]
          if {[info exists label($key)] && $label($key) eq "logic"} {
            set label($key) $unit
            lappend next $adjacent
            incr labeled
          }
        }
      }
    }
    set front $next
  }
  return $labeled
}

proc unit_cells {} {
  global label block
  set found {}
  foreach name [lsort [array names label]] {
    if {[unit_label $name] ne ""} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 90 "instance $name is not in the database"
      }
      lappend found $inst
    }
  }
  return $found
}

set backward [spread [unit_cells] isInputSignal isOutputSignal]
set forward  [spread [unit_cells] isOutputSignal isInputSignal]
set flat_left 0
foreach name [array names label] {
  if {$label($name) eq "logic"} {
    set label($name) logic/top
    incr flat_left
  }
}
puts "POWER UNITS backward $backward forward $forward top $flat_left"

# ============================================================================
# Listing
# ============================================================================

set scene [sta::cmd_scene]
set listing [open $::env(POWER_LISTING) w]
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set key  [[sta::sta_to_db_inst $inst] getName]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $listing [join [list $name [get_property $inst ref_name] $label($key) \
    $internal $switching $leakage] \t]
  incr count
}
close $listing
puts "POWER CELLS $count"
