# ============================================================================
# route_07_port_hold.tcl
# Read-only timing query on a routed base: which register the port budgets
# count from, and the worst paths, with one corner or several loaded
# ============================================================================
#
# Run from the project's root after make views, for example:
#
#   RESULTS_DIR=/tmp/q REPORTS_DIR=/tmp/q SDC_FILE=flow/odec.sdc \
#   Q_CORNERS=slow,typ,fast Q_CORNER=fast Q_DELAY=min \
#   openroad -threads 1 -no_init -exit runs/route_07_port_hold.tcl
#
# Q_CORNERS lists the corners loaded into the session, Q_CORNER the one
# reported, Q_DELAY is min (hold) or max (setup), and Q_MODE an SDC mode
# (func or shift; unset gives the flow view). The views' SPEFs are read,
# and nothing is written.

source flow/stages/common.tcl
set ::clock_tree_built 1
if {[info exists ::env(Q_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(Q_MODE)
}

set corners [split $::env(Q_CORNERS) ,]
set corner  $::env(Q_CORNER)
set delay   $::env(Q_DELAY)
if {$corner ni $corners} {
  error "route_07_port_hold: corner $corner is not loaded ($corners)"
}

read_db build/odec/pnr/final.odb
read_kit_libs $corners
read_sdc $::env(SDC_FILE)
set scene {}
foreach c $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $c build/odec/views/odec_$c.spef
    set scene [list -corner $corner]
  } else {
    read_spef build/odec/views/odec_$c.spef
  }
}

foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "reference [lindex [split $key ,] 0] [get_full_name $pin]"
}
report_checks -path_delay $delay {*}$scene -group_path_count 3 -format end
report_checks -path_delay $delay {*}$scene -group_path_count 2 \
  -fields {slew cap} -format full_clock_expanded
