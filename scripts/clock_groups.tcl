# ============================================================================
# clock_groups.tcl
# Clock and register groups from a clock net walk
# ============================================================================

# Groups come from tracing the clock nets from the ports through buffers
# and gates. A gate whose output reaches another gate is a root gate, and a
# gate with an input held at 1 in func is a balance gate. A leaf gate that
# shares its enable with a gate already found on its branch is a clone.
proc net_of {inst direction} {
  get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == $direction"]
}

proc net_loads {net} {
  get_pins -quiet -of_objects $net -filter "direction == input"
}

proc reaches_gate {net} {
  global gate_below
  set key [get_full_name $net]
  if {[info exists gate_below($key)]} {
    return $gate_below($key)
  }
  set found 0
  foreach pin [net_loads $net] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate]} {
      set found 1
      break
    }
    if {([get_property $inst is_buffer] || [get_property $inst is_inverter])
        && [reaches_gate [net_of $inst output]]} {
      set found 1
      break
    }
  }
  set gate_below($key) $found
  return $found
}

# Root gates in the cone of a net above the root gates, with "free" for
# any other sink
proc cone_roots {net} {
  global cone
  set key [get_full_name $net]
  if {[info exists cone($key)]} {
    return $cone($key)
  }
  set roots {}
  foreach pin [net_loads $net] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_clock_gate] && [reaches_gate [net_of $inst output]]} {
      lappend roots [get_full_name $inst]
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      lappend roots {*}[cone_roots [net_of $inst output]]
    } else {
      lappend roots free
    }
  }
  set cone($key) [lsort -unique $roots]
  return $cone($key)
}

proc unit_of {name} {
  set parts [split $name .]
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

proc branch_label {name} {
  set parts [split $name .]
  expr {[llength $parts] > 1 ? [lindex $parts end-1] : $name}
}

# Clock net walk
proc walk {net branch side leaf level {gate ""}} {
  global group_of level_of leaf_of enable_nets
  foreach pin [net_loads $net] {
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[info exists group_of($name)]} {
      continue
    }
    if {[get_property $inst is_memory]} {
      set group_of($name) "macros/[branch_label $name]"
    } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set output [net_of $inst output]
      if {$leaf ne ""} {
        set group_of($name) "tree/$branch/$side/leaf_buffer_$leaf"
      } elseif {$side eq "free"} {
        set roots [cone_roots $output]
        if {[llength $roots] == 1 && $roots ne "free"} {
          set group_of($name) "tree/[branch_label $roots]/above/buffer"
        } else {
          set group_of($name) "tree/$branch/free/buffer"
        }
      } else {
        set group_of($name) "tree/$branch/$side/buffer"
      }
      set level_of($name) $level
      walk $output $branch $side $leaf [expr {$level + 1}] $gate
    } elseif {[get_property $inst is_clock_gate]} {
      set output [net_of $inst output]
      set level_of($name) $level
      if {[reaches_gate $output]} {
        set label [branch_label $name]
        set group_of($name) "tree/$label/above/root_gate"
        walk $output $label below "" [expr {$level + 1}]
        continue
      }
      set kind enabled
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        if {$input ne $pin && [sta::pin_sim_logic_value $input] eq "1"} {
          set kind balance
        }
      }
      if {$kind eq "enabled"} {
        set enable [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]]]
        if {[info exists enable_nets($branch/$enable)]} {
          set kind clone
        }
        set enable_nets($branch/$enable) 1
      }
      set group_of($name) "tree/$branch/$side/gate_$kind"
      walk $output $branch $side $kind [expr {$level + 1}] $name
    } elseif {[get_property $pin is_register_clock]} {
      set state [expr {$side eq "below" ? "gated" : ($leaf eq "balance" || $leaf eq "" ? "clocked" : "leaf_gated")}]
      set group_of($name) "registers/$branch/$state/[unit_of $name]"
      set leaf_of($name) $gate
    } else {
      set group_of($name) "tree/$branch/$side/other_load"
    }
  }
}

set block [ord::get_db_block]
foreach port {clk axi_clk} {
  walk [get_nets [[[$block findBTerm $port] getNet] getName]] $port free "" 0
}
