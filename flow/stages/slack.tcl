# ============================================================================
# slack.tcl
# Worst setup and hold of one mode and corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set spef   $::env(SLACK_SPEF)

# ============================================================================
# Timing view
# ============================================================================

read_kit_libs $corner
read_db $::env(SLACK_ODB)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. The extraction is read
# first so that they choose it on the routed wires, and read again after
# them so that their port loads reach every net.
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_stage_constraints
read_spef $spef

# ============================================================================
# Record
# ============================================================================

set record [open $::env(SLACK_RECORD) w]
foreach {delay kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 90 "no $kind path in mode $mode at $corner"
  }
  set path [lindex $paths 0]
  puts $record [list $kind [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $record
