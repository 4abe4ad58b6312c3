# ============================================================================
# floorplan.tcl
# Core size, macros, halos and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

read_kit_lefs
read_kit_libs
read_verilog $::env(NETLIST)
link_design odec
read_stage_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Netlist area
# ============================================================================

# Standard-cell area of the netlist, and the exact growth from replacing
# every flop by its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1)
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster sg13g2_s[string range [$master getName] 7 end]]
  if {[regexp {^sg13g2_dfrbp} [$master getName]] && $twin ne "NULL"} {
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}

# ============================================================================
# Macro plan dimensions
# ============================================================================

proc find_macro {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^\\\\?${prefix}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 1 "no macro instance under $prefix"
}

proc macro_size {prefix} {
  set master [[find_macro $prefix] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

set site_width     0.48
set row_height     3.78
set survivor_x     580.0
set pair_channel   100.0
set pair_gap       60.0
set packer_strip   80.0
set halo_pin       10.0
set halo_other     40.0

lassign [macro_size u_surv_a0]    surv_width   surv_height
lassign [macro_size u_dint_bank0] bank_width   bank_height
lassign [macro_size u_cw_buf]     buffer_width buffer_height

set pair_height [expr {2 * $surv_height + $pair_channel}]
set stack       [expr {3 * $pair_height + 2 * $pair_gap}]
set column_east [expr {$survivor_x + $surv_width}]
set east_band_x [expr {$column_east + $halo_other}]
set bank_x      [snap [expr {$east_band_x + $packer_strip + $halo_other}] $site_width]

# ============================================================================
# Core size
# ============================================================================

# The outline is release 1.0's, which the parent level places, so that a
# netlist change moves the utilization and not the footprint. The netlist
# estimate must still fill it to the planned 46% within 2 points.
# Placement repair adds buffers on the scan enable, the resets, long wires
# and ports. The clock tree and later repair are not part of the placed
# utilization target.
set target_utilization 0.46
set aspect_ratio       1.5
set repair_growth      0.05
set core_width         2175.36
set core_height        1451.52

set placed_cell_area [expr {($cell_area + $scan_area) * (1.0 + $repair_growth)}]
set estimate         [expr {($placed_cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($estimate - $target_utilization) > 0.02} {
  utl::error FLW 3 [format "netlist estimate %.1f%% of the frozen core, against %.0f%% +/- 2" \
    [expr {100 * $estimate}] [expr {100 * $target_utilization}]]
}

# The macro plan sets a floor on the outline: the survivor stack with its
# halos, and the east band with the deinterleaver pair and room for the RS
# datapath.
set rs_room     200.0
set min_height  [expr {$stack + 2 * $halo_other + 2 * $row_height}]
set min_width   [expr {max($bank_x + $bank_width + $halo_other + $rs_room,
                           $east_band_x + $halo_other + $buffer_width + $halo_other)}]
if {$core_height < $min_height || $core_width < $min_width} {
  utl::error FLW 2 [format "core %.2f x %.2f um is under the macro plan's %.2f x %.2f um" \
    $core_width $core_height $min_width $min_height]
}

# Rows are 3.78 um high and sites 0.48 um wide. The core origin sits on
# the Metal1 to Metal5 track grid (0.48 by 0.42) and on the row grid.
set margin_x    10.08
set margin_y    11.34
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
                   [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# ============================================================================
# Tracks
# ============================================================================

# One grid of 0.48 um across and 0.42 um upright on every signal layer, in
# both directions, so that the cells' pins lie on tracks of each layer.
# The platform's own tracks miss that grid and slow detailed routing.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ============================================================================
# Macros
# ============================================================================

# Every macro has its Metal2 pins along the bottom edge of its LEF. In R0
# they face south, in MX north. Survivor pairs stack from layer C at the
# bottom to layer A at the top, centred in height.
set stack_y [snap [expr {($core_height - $stack) / 2}] $row_height]

set macro_plan {}
set y0 $stack_y
foreach context {c b a} {
  set y1 [snap [expr {$y0 + $surv_height + $pair_channel}] $row_height]
  lappend macro_plan [list u_surv_${context}0 $survivor_x $y0 MX]
  lappend macro_plan [list u_surv_${context}1 $survivor_x $y1 R0]
  set y0 [snap [expr {$y1 + $surv_height + $pair_gap}] $row_height]
}

# East band: byte packers in a strip beside the column, then the
# deinterleaver pair at mid-height with its own channel.
set bank_y0      [snap [expr {($core_height - 2 * $bank_height - $pair_channel) / 2}] $row_height]
set bank_y1      [snap [expr {$bank_y0 + $bank_height + $pair_channel}] $row_height]
lappend macro_plan [list u_dint_bank0 $bank_x $bank_y0 MX]
lappend macro_plan [list u_dint_bank1 $bank_x $bank_y1 R0]

# Codeword buffer on the south edge, centred in the east band
set buffer_x     [snap [expr {($east_band_x + $core_width - $buffer_width) / 2}] $site_width]
lappend macro_plan [list u_cw_buf $buffer_x 0.0 MX]

foreach entry $macro_plan {
  lassign $entry prefix x y orientation
  set inst [find_macro $prefix]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# ============================================================================
# Halos
# ============================================================================

# A hard placement blockage around each macro: 10 um on the pin edge so
# that the channel keeps 80 um of rows, 40 um elsewhere.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set south $halo_other
  set north $halo_other
  if {[$inst getOrient] eq "R0"} {
    set south $halo_pin
  } else {
    set north $halo_pin
  }
  set x0 [expr {max($margin_x, [$box xMin] / double($dbu) - $halo_other)}]
  set y0 [expr {max($margin_y, [$box yMin] / double($dbu) - $south)}]
  set x1 [expr {min($margin_x + $core_width, [$box xMax] / double($dbu) + $halo_other)}]
  set y1 [expr {min($margin_y + $core_height, [$box yMax] / double($dbu) + $north)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

cut_rows

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set mid_x   [expr {$margin_x + $core_width / 2}]
set mid_y   [expr {$margin_y + $core_height / 2}]
set axi_x0  [expr {$margin_x + $east_band_x}]
set axi_x1  [expr {$margin_x + $core_width - 20}]
set scan_x1 [expr {$margin_x + $buffer_x - $halo_other}]
set scan_x0 [expr {$scan_x1 - 300}]

set_io_pin_constraint -region left:[expr {$mid_y - 350}]-[expr {$mid_y + 350}] \
  -pin_names [ports_matching {sb_* tmcc_*}]
set_io_pin_constraint -region right:[expr {$mid_y - 150}]-[expr {$mid_y + 150}] \
  -pin_names [ports_matching {ts_*}]
set_io_pin_constraint -region top:[expr {$mid_x - 40}]-[expr {$mid_x + 40}] \
  -pin_names {clk rst_n axi_clk axi_rst_n}
set_io_pin_constraint -region top:$axi_x0-$axi_x1 \
  -pin_names [ports_matching {s_axi_* irq}]
set_io_pin_constraint -region bottom:$scan_x0-$scan_x1 \
  -pin_names [ports_matching {test_mode scan_en scan_in* scan_out*}]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2

# ============================================================================
# Records
# ============================================================================

set record [open $reports_dir/floorplan.json w]
puts $record "{"
puts $record "  \"netlist_cell_area_um2\": [format %.0f $cell_area],"
puts $record "  \"flops\": $flop_count,"
puts $record "  \"scan_growth_um2\": [format %.0f $scan_area],"
puts $record "  \"repair_growth\": $repair_growth,"
puts $record "  \"placed_cell_area_estimate_um2\": [format %.0f $placed_cell_area],"
puts $record "  \"macro_area_um2\": [format %.0f $macro_area],"
puts $record "  \"target_utilization\": $target_utilization,"
puts $record "  \"aspect_ratio\": $aspect_ratio,"
puts $record "  \"core_width_um\": [format %.2f $core_width],"
puts $record "  \"core_height_um\": [format %.2f $core_height],"
puts $record "  \"halo_pin_um\": $halo_pin,"
puts $record "  \"halo_other_um\": $halo_other,"
puts $record "  \"pair_channel_um\": $pair_channel"
puts $record "}"
close $record

write_stage 1_floorplan
