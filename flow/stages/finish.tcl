# ============================================================================
# finish.tcl
# Final database, DEF, netlist and routing records
# ============================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $results_dir/10_fix.odb
set_kit_routing

set block [ord::get_db_block]

# ============================================================================
# Views
# ============================================================================

# Written before any extraction, which drops the router's patches
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $results_dir/final.v

# ============================================================================
# Routing records
# ============================================================================

set markers 0
if {[file exists $reports_dir/route_drc.rpt]} {
  set stream [open $reports_dir/route_drc.rpt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $stream
}

set antenna_nets [check_antennas -report_file $reports_dir/antennas_final.rpt]

set diodes 0
set fills  0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_antennanp"} {
    incr diodes
  } elseif {[string match sg13g2_fill_* $master]} {
    incr fills
  }
}

set record [open $reports_dir/route.json w]
puts $record "{"
puts $record "  \"router_markers\": $markers,"
puts $record "  \"antenna_nets\": $antenna_nets,"
puts $record "  \"antenna_diodes\": $diodes,"
puts $record "  \"fill_cells\": $fills"
puts $record "}"
close $record
utl::info FLW 60 "router markers $markers, antenna nets $antenna_nets, diodes $diodes, fill cells $fills"
