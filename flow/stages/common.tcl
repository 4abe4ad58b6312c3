# ============================================================================
# common.tcl
# Kit views, corners and parasitics for the stages
# ============================================================================

set kit        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lef   $kit/sg13g2_stdcell/lef
# Standard-cell timing comes from the flow platform's copy, which synthesis
# and sign-off read too. The kit's own copy is a later revision and reads
# about 0.2 ns slower at the slow corner.
set cell_lib   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lef   $kit/sg13g2_sram/lef
set sram_lib   $kit/sg13g2_sram/lib

set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
}

# Liberty file suffix of each corner, standard cells and SRAMs
array set corner_cells {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m40C
}
array set corner_srams {
  slow  slow_1p08V_125C
  typ   typ_1p20V_25C
  fast  fast_1p32V_m55C
}

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# ============================================================================
# Physical views
# ============================================================================

proc read_kit_lefs {} {
  global cell_lef sram_lef sram_masters
  read_lef $cell_lef/sg13g2_tech.lef
  read_lef $cell_lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_lef/$master.lef
  }
}

# ============================================================================
# Timing views
# ============================================================================

# Placement judges setup at the slow corner alone, because with several
# corners in one session a generated clock's latency mixes them.
proc read_kit_libs {{corners slow}} {
  global cell_lib sram_lib sram_masters corner_cells corner_srams
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set args {}
    if {[llength $corners] > 1} {
      set args [list -corner $corner]
    }
    read_liberty {*}$args $cell_lib/sg13g2_stdcell_$corner_cells($corner).lib
    foreach master $sram_masters {
      read_liberty {*}$args $sram_lib/${master}_$corner_srams($corner).lib
    }
  }
}

# ============================================================================
# Parasitic estimates
# ============================================================================

# Per-unit values of the platform's correlation on IHP SG13G2. Metal1 gets a
# tiny positive capacitance because the fitted value is negative.
array set layer_ohms {
  Metal1  8.54576e-03
  Metal2  2.53519e-03
  Metal3  1.54329e-03
  Metal4  6.31424e-04
  Metal5  6.84051e-04
}
array set layer_farads {
  Metal1  1e-10
  Metal2  1.69121e-04
  Metal3  1.82832e-04
  Metal4  1.66454e-04
  Metal5  8.57431e-05
}

# Sign-off reads one extraction and scales its capacitance by corner, so the
# estimates carry the same factors. Without them the slow corner read 12%
# too little wire load before routing.
array set corner_cap_scale {
  slow  1.12
  typ   1.00
  fast  0.88
}

proc set_kit_rc {{corners slow}} {
  global layer_ohms layer_farads corner_cap_scale
  foreach corner $corners {
    set args {}
    if {[llength $corners] > 1} {
      set args [list -corner $corner]
    }
    set scale $corner_cap_scale($corner)
    foreach layer [array names layer_ohms] {
      set_layer_rc -layer $layer -resistance $layer_ohms($layer) \
        -capacitance [expr {$layer_farads($layer) * $scale}] {*}$args
    }
    set_layer_rc -via Via1      -resistance 2.0e-3 {*}$args
    set_layer_rc -via Via2      -resistance 2.0e-3 {*}$args
    set_layer_rc -via Via3      -resistance 2.0e-3 {*}$args
    set_layer_rc -via Via4      -resistance 2.0e-3 {*}$args
    set_layer_rc -via TopVia1   -resistance 0.4e-3 {*}$args
    set_layer_rc -via TopVia2   -resistance 0.22e-3 {*}$args
    set_wire_rc -signal -resistance 2.07259e-03 -capacitance [expr {1.73072e-04 * $scale}] {*}$args
    set_wire_rc -clock  -resistance 2.48603e-03 -capacitance [expr {1.44812e-04 * $scale}] {*}$args
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set signal_layers  Metal2-Metal5
set clock_layers   Metal2-Metal5

# Metal2 crowds first under the macros' pin rows, so it keeps more spare
# capacity in the estimate than the layers above.
proc set_kit_routing {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.50
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# ============================================================================
# Cells kept from repair
# ============================================================================

set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_antennanp
}

# ============================================================================
# Stage database
# ============================================================================

proc load_stage {odb {corners slow}} {
  global dont_use_cells
  read_db $odb
  read_kit_libs $corners
  read_stage_constraints
  set_kit_rc $corners
  set_dont_use $dont_use_cells
}

# The flow constraints leave scan_en and test_mode free, so that shift
# paths are repaired with the functional ones.
proc read_stage_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# Sign-off times mode func with both test inputs low and mode shift with
# test_mode high, so the stages repair setup in the first and hold in both.
# The flow constraints keep the core period in either view, which changes
# no hold check on clk.
proc functional_view {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc shift_view {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_case_analysis 1 [get_ports test_mode]
}

proc flow_view {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc repair_setup {args} {
  functional_view
  repair_timing -setup {*}$args
  flow_view
}

proc repair_hold {args} {
  foreach view {functional_view shift_view} {
    $view
    repair_timing -hold {*}$args
  }
  flow_view
}

proc write_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
}
