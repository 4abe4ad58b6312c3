# ============================================================================
# idle_power.tcl
# Power of one activity window at the typical corner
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

# Without extracted parasitics the flow's own layer values give an estimate
# from the placement.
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
# Power by clock group
# ============================================================================

source [file join [file dirname [info script]] clock_groups.tcl]

# Totals by group and a listing of every clock and register cell
set scene [sta::cmd_scene]
array set split {}
set listing [open $::env(POWER_WORK)/split_$::env(POWER_NAME).tsv w]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[info exists group_of($name)]} {
    set group $group_of($name)
  } elseif {[get_property $inst is_memory]} {
    set group "macros/[branch_label $name]"
  } else {
    set group logic
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {![info exists split($group)]} {
    set split($group) {0 0.0 0.0 0.0}
  }
  lassign $split($group) count sum_internal sum_switching sum_leakage
  set split($group) [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  if {$group ne "logic"} {
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    set level [expr {[info exists level_of($name)] ? $level_of($name) : ""}]
    set gate [expr {[info exists leaf_of($name)] ? $leaf_of($name) : ""}]
    puts $listing [join [list $name [get_property $inst ref_name] $group $level $gate $x $y \
      $internal $switching $leakage] \t]
  }
}
close $listing

puts "POWER SPLIT"
foreach group [lsort [array names split]] {
  puts [format "%-60s %7d %.6e %.6e %.6e" $group {*}$split($group)]
}
