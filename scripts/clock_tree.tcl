# ============================================================================
# clock_tree.tcl
# Clock arrival at every sink for one corner
# ============================================================================

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells as synthesis and sign-off read them
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner $::env(CLOCK_CORNER)

array set cell_suffix {
  slow     slow_1p08V_125C
  typical  typ_1p20V_25C
  fast     fast_1p32V_m40C
}
array set sram_suffix {
  slow     slow_1p08V_125C
  typical  typ_1p20V_25C
  fast     fast_1p32V_m55C
}

read_db $::env(CLOCK_ODB)
read_liberty $platform_lib/sg13g2_stdcell_$cell_suffix($corner).lib
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}

set ::env(SIGNOFF_MODE) func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrivals are the tree's own, so the derates of the constraints are taken
# off here.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ============================================================================
# Parasitics
# ============================================================================

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "CLOCK PARASITICS extracted"
} else {
  set ::env(RESULTS_DIR) $::env(CLOCK_WORK)
  set ::env(REPORTS_DIR) $::env(CLOCK_WORK)
  source $::env(CLOCK_COMMON)
  set_kit_rc [string map {typical typ} $corner]
  estimate_parasitics -placement
  puts "CLOCK PARASITICS estimated"
}

# A heavy load on one root gate's output makes its branch late, for the
# judge's self-test
if {$::env(CLOCK_LATE_BRANCH) ne ""} {
  set gate_pin [get_pins $::env(CLOCK_LATE_BRANCH)/GCLK]
  set_load 1.0 [get_nets -of_objects $gate_pin]
  puts "CLOCK LATE BRANCH $::env(CLOCK_LATE_BRANCH)"
}

# ============================================================================
# Sinks
# ============================================================================

report_worst_slack -max

set sinks [all_registers -clock_pins]
set table [open $::env(CLOCK_TABLE) w]
puts $table "clock\tkind\tpin\tarrival_ns\troot_gate\tleaf_gates"
set missing 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    puts "CLOCK NO ARRIVAL [get_full_name $pin]"
    incr missing
    continue
  }

  # Gates on the path from the port, nearest the sink first
  set root "-"
  set leaves {}
  foreach step [$path pins] {
    set cell [$step instance]
    if {$cell eq "NULL" || [get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
      continue
    }
    set name [get_full_name $cell]

    # Balance gates have their enable tied high and only match the delay
    # of a leaf gate
    if {[string match clock_balance_* $name]} {
      continue
    }
    if {[lsearch -exact $leaves $name] >= 0 || $name eq $root} {
      continue
    }
    if {[string match u_clock_ctrl.u_cg_* $name]} {
      set root $name
    } else {
      lappend leaves $name
    }
  }

  set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "macro" : "flop"}]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set arrival [sta::time_sta_ui [$path arrival]]
  puts $table [format "%s\t%s\t%s\t%.4f\t%s\t%s" [join $clocks ,] $kind [get_full_name $pin] \
    $arrival $root [expr {[llength $leaves] ? [join $leaves ,] : "-"}]]
}
close $table
puts "CLOCK SINKS [llength $sinks] MISSING $missing"
